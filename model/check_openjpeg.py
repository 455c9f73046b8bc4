#!/usr/bin/env python3
"""Cross-check of the model against the OpenJPEG decoder (Debian package libopenjp2-7)."""

import argparse
import ctypes
import ctypes.util
import os
import random
import struct
import sys
import tempfile

import check_model
import ebc_model as model

# Planes of every band: guard bits + exponent - 1 (ISO/IEC 15444-1, E.1)
BAND_PLANES = 15
PRECISION = 24

# Code-block style: bypass, reset, terminate every pass, vertically causal
STYLE = 0x0F


# Library binding

class ImageComponent(ctypes.Structure):
    _fields_ = [(name, ctypes.c_uint32) for name in
                ("dx", "dy", "w", "h", "x0", "y0", "prec", "bpp", "sgnd", "resno_decoded", "factor")]
    _fields_ += [("data", ctypes.POINTER(ctypes.c_int32)), ("alpha", ctypes.c_uint16)]


class Image(ctypes.Structure):
    _fields_ = [("x0", ctypes.c_uint32), ("y0", ctypes.c_uint32),
                ("x1", ctypes.c_uint32), ("y1", ctypes.c_uint32),
                ("numcomps", ctypes.c_uint32), ("color_space", ctypes.c_int),
                ("comps", ctypes.POINTER(ImageComponent)),
                ("icc_profile_buf", ctypes.c_void_p), ("icc_profile_len", ctypes.c_uint32)]


def load_library():
    name = ctypes.util.find_library("openjp2") or "libopenjp2.so.7"
    library = ctypes.CDLL(name)
    pointer = ctypes.c_void_p
    library.opj_create_decompress.restype = pointer
    library.opj_stream_create_default_file_stream.restype = pointer
    library.opj_stream_create_default_file_stream.argtypes = [ctypes.c_char_p, ctypes.c_int]
    library.opj_set_default_decoder_parameters.argtypes = [pointer]
    library.opj_setup_decoder.argtypes = [pointer, pointer]
    library.opj_read_header.argtypes = [pointer, pointer, ctypes.POINTER(ctypes.POINTER(Image))]
    library.opj_decode.argtypes = [pointer, pointer, ctypes.POINTER(Image)]
    library.opj_end_decompress.argtypes = [pointer, pointer]
    library.opj_image_destroy.argtypes = [ctypes.POINTER(Image)]
    library.opj_stream_destroy.argtypes = [pointer]
    library.opj_destroy_codec.argtypes = [pointer]
    return library


def decode(library, codestream, directory):
    handle, path = tempfile.mkstemp(suffix=".j2k", dir=directory)
    os.write(handle, codestream)
    os.close(handle)
    # The parameter block is filled by the library, so a generous buffer stands in for its struct.
    parameters = ctypes.create_string_buffer(1 << 16)
    library.opj_set_default_decoder_parameters(parameters)
    codec = library.opj_create_decompress(0)
    stream = library.opj_stream_create_default_file_stream(path.encode(), 1)
    image = ctypes.POINTER(Image)()
    samples = None
    if (library.opj_setup_decoder(codec, parameters)
            and library.opj_read_header(stream, codec, ctypes.byref(image))
            and library.opj_decode(codec, stream, image)):
        library.opj_end_decompress(codec, stream)
        component = image.contents.comps[0]
        samples = component.data[:component.w * component.h]
    if image:
        library.opj_image_destroy(image)
    library.opj_stream_destroy(stream)
    library.opj_destroy_codec(codec)
    os.unlink(path)
    return samples


# Codestream writer (ISO/IEC 15444-1, Annexes A and B)

class HeaderBits:
    def __init__(self):
        self.data = bytearray()
        self.value = 0
        self.count = 0
        self.width = 8

    def put(self, value, count=1):
        for shift in range(count - 1, -1, -1):
            self.value = (self.value << 1) | ((value >> shift) & 1)
            self.count += 1
            if self.count == self.width:
                self.data.append(self.value)
                self.width = 7 if self.value == 0xFF else 8
                self.value = 0
                self.count = 0

    def finish(self):
        if self.count:
            self.data.append(self.value << (self.width - self.count))
        if self.data and self.data[-1] == 0xFF:
            self.data.append(0)
        return bytes(self.data)


def put_pass_count(bits, count):
    # Table B.4
    if count == 1:
        bits.put(0)
    elif count == 2:
        bits.put(0b10, 2)
    elif count <= 5:
        bits.put(0b1100 + count - 3, 4)
    elif count <= 36:
        bits.put(0b1111, 4)
        bits.put(count - 6, 5)
    else:
        bits.put(0b111111111, 9)
        bits.put(count - 37, 7)


def packet(blocks):
    """One packet of a single layer, one code-block per band, every pass its own segment."""
    bits = HeaderBits()
    bits.put(1)
    body = b""
    for segments in blocks:
        if segments[0][1] == model.EMPTY:
            bits.put(0)
            continue
        bits.put(1)
        bits.put(0, BAND_PLANES - 1 - segments[0][0])
        bits.put(1)
        put_pass_count(bits, len(segments))
        width = max(3, max(len(data) for _, _, data in segments).bit_length())
        bits.put((1 << (width - 3)) - 1, width - 3)
        bits.put(0)
        for _, _, data in segments:
            bits.put(len(data), width)
        body += b"".join(data for _, _, data in segments)
    return bits.finish() + body


def codestream(size, levels, packets):
    bands = 1 + 3 * levels
    guard = 1 + levels
    stream = b"\xff\x4f"
    stream += b"\xff\x51" + struct.pack(">HHIIIIIIIIH", 41, 0, size, size, 0, 0, size, size, 0, 0, 1)
    stream += bytes([0x80 | (PRECISION - 1), 1, 1])
    stream += b"\xff\x52" + struct.pack(">HBBHBBBBBB", 12, 0, 0, 1, 0, levels, 3, 3, STYLE, 1)
    stream += b"\xff\x5c" + struct.pack(">HB", 3 + bands, guard << 5)
    stream += bytes([(BAND_PLANES + 1 - guard) << 3] * bands)
    data = b"".join(packets)
    stream += b"\xff\x90" + struct.pack(">HHIBB", 10, 0, 14 + len(data), 0, 1)
    return stream + b"\xff\x93" + data + b"\xff\xd9"


# Reversible 5/3 synthesis (ISO/IEC 15444-1, F.3.8.1), rows first as the decoder does

def synthesis_1d(signal):
    size = len(signal)
    values = list(signal)

    def at(index):
        if index < 0:
            index = -index
        if index >= size:
            index = 2 * (size - 1) - index
        return values[index]

    for index in range(0, size, 2):
        values[index] -= (at(index - 1) + at(index + 1) + 2) >> 2
    for index in range(1, size, 2):
        values[index] += (at(index - 1) + at(index + 1)) >> 1
    return values


def synthesis(bands):
    size = 2 * model.SIZE
    grid = [[0] * size for _ in range(size)]
    for band, values in enumerate(bands):
        row_offset = band >> 1
        column_offset = band & 1
        for row in range(model.SIZE):
            for column in range(model.SIZE):
                grid[2 * row + row_offset][2 * column + column_offset] = values[row * model.SIZE + column]
    grid = [synthesis_1d(row) for row in grid]
    columns = [synthesis_1d([grid[row][column] for row in range(size)]) for column in range(size)]
    return [columns[column][row] for row in range(size) for column in range(size)]


def random_block(rng, index):
    generator = check_model.GENERATORS[index % len(check_model.GENERATORS)]
    return generator(rng, rng.randrange(model.PLANES))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=30)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    try:
        library = load_library()
    except OSError:
        print("check_openjpeg: FAIL, libopenjp2 cannot be loaded")
        return 1

    rng = random.Random(arguments.seed)
    directory = tempfile.mkdtemp(prefix="check_openjpeg.")
    failures = 0
    for trial in range(arguments.trials):
        # LL block without transform
        block = random_block(rng, trial)
        if trial % 8 == 3:
            block = [0] * (model.SIZE * model.SIZE)
        stream = codestream(model.SIZE, 0, [packet([model.code_block(block, model.LL)])])
        if decode(library, stream, directory) != block:
            failures += 1
            print(f"FAIL trial {trial}: LL block without transform")

        # One level, a block in every band, checked through the synthesis
        bands = [random_block(rng, trial + band) for band in range(4)]
        if trial % 8 == 7:
            bands[trial // 8 % 4] = [0] * (model.SIZE * model.SIZE)
        segments = [model.code_block(values, band) for band, values in enumerate(bands)]
        stream = codestream(2 * model.SIZE, 1, [packet(segments[:1]), packet(segments[1:])])
        if decode(library, stream, directory) != synthesis(bands):
            failures += 1
            print(f"FAIL trial {trial}: one level, all four bands")
    os.rmdir(directory)

    verdict = "FAIL" if failures else "PASS"
    print(f"check_openjpeg: {verdict}, {arguments.trials} trials, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
