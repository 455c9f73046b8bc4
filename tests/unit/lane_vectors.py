#!/usr/bin/env python3
"""Blocks, expected column records and expected segments for the lane testbench."""

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import ebc_model as model  # noqa: E402

SIZE = 32


def laplacian_block(rng, band, top=11, zero_share=0.0):
    """Laplacian magnitudes scaled so that the largest has its top bit in plane top."""
    values = []
    for _ in range(SIZE * SIZE):
        if rng.random() < zero_share:
            values.append(0.0)
            continue
        magnitude = -math.log(1.0 - rng.random())
        values.append(magnitude if rng.random() < 0.5 else -magnitude)
    largest = max(abs(v) for v in values)
    target = rng.randint(1 << top, (2 << top) - 1)
    coeffs = [int(round(v * target / largest)) for v in values]
    limit = (2 << top) - 1
    coeffs = [max(-limit, min(limit, v)) for v in coeffs]
    if model.top_plane(coeffs) != top:
        coeffs[rng.randrange(SIZE * SIZE)] = target
    return coeffs


def r1_block():
    """Isolated samples on row 3 of stripes 0 to 6, top plane 11."""
    coeffs = [0] * (SIZE * SIZE)
    for stripe in range(7):
        row = 4 * stripe + 3
        column = 5 + 3 * stripe
        coeffs[row * SIZE + column] = 0x800 + 37 * stripe
    coeffs[3 * SIZE + 5] = -0xABC
    return coeffs


def r1_lower_block():
    """The R1 pattern in plane 8, below a top plane 11 set far away, so that an SPP runs."""
    coeffs = [0] * (SIZE * SIZE)
    for stripe in range(7):
        row = 4 * stripe + 3
        column = 5 + 3 * stripe
        coeffs[row * SIZE + column] = -0x100 - 3 * stripe if stripe % 2 else 0x100 + 5 * stripe
    coeffs[31 * SIZE + 0] = 0x800
    return coeffs


def r4_block():
    """First coded plane with a column of four samples holding the top bit."""
    coeffs = [0] * (SIZE * SIZE)
    for row in range(8, 12):
        coeffs[row * SIZE + 20] = (0x400 | (row * 3)) * (-1 if row % 2 else 1)
    coeffs[0] = 5
    return coeffs


def full_block(rng):
    """Fifteen coded planes with magnitudes up to 0x7FFF and mixed signs."""
    coeffs = []
    for _ in range(SIZE * SIZE):
        magnitude = rng.choice([0x7FFF, rng.randrange(1 << 15), rng.randrange(1 << 8), 0])
        coeffs.append(-magnitude if rng.random() < 0.5 else magnitude)
    return coeffs


def blocks(seed, count):
    rng = random.Random(seed)
    result = [
        ("r1", r1_block(), model.LL),
        ("r1_lower", r1_lower_block(), model.HL),
        ("zero", [0] * (SIZE * SIZE), model.HL),
        ("full", full_block(rng), model.HH),
        ("r4", r4_block(), model.LH),
        ("one_plane", [rng.choice([0, 1, -1]) for _ in range(SIZE * SIZE)], model.HL),
        ("five_planes", laplacian_block(rng, model.HH, top=4), model.HH),
        ("zero", [0] * (SIZE * SIZE), model.LL),
    ]
    for index in range(count):
        band = index % 4
        zero_share = 0.5 if index % 3 == 2 else 0.0
        result.append((f"natural_{index}", laplacian_block(rng, band, 11, zero_share), band))
    return result


def case_blocks(path):
    """Blocks of a generated case file: count, then a band word and 256 beats per block."""
    with open(path) as stream:
        words = [int(line.split("//")[0], 16) for line in stream if line.split("//")[0].strip()]
    result = []
    name = os.path.basename(path).split(".")[0]
    for index in range(words[0]):
        base = 1 + 257 * index
        band = words[base] & 3
        coeffs = [0] * (SIZE * SIZE)
        for beat in range(256):
            stripe, column = divmod(beat, SIZE)
            for offset in range(4):
                sample = (words[base + 1 + beat] >> (16 * offset)) & 0xFFFF
                value = sample & 0x7FFF
                coeffs[(4 * stripe + offset) * SIZE + column] = -value if sample & 0x8000 else value
        result.append((f"{name}_{index}", coeffs, band))
    return result


def record_word(block, plane, raw, last, empty, decisions):
    word = len(decisions)
    word |= raw << 4
    word |= last << 5
    word |= empty << 6
    word |= plane << 8
    word |= (block & 0xFFFF) << 16
    for slot, (context, decision) in enumerate(decisions):
        word |= decision << (32 + slot)
        word |= context << (64 + 5 * slot)
    return word


def write_hex(path, words, digits, count=None):
    with open(path, "w") as stream:
        stream.write(f"{len(words) if count is None else count:0{digits}x}\n")
        for word in words:
            stream.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--natural", type=int, default=8)
    parser.add_argument("--case", help="take the blocks of a generated case file instead")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    if arguments.case:
        block_list = case_blocks(arguments.case)
    else:
        block_list = blocks(arguments.seed, arguments.natural)
    inputs = []
    records = [[], [], []]
    segments = [[], [], []]
    names = []
    for index, (name, coeffs, band) in enumerate(block_list):
        planes = model.top_plane(coeffs) + 1
        names.append(f"{name} {planes} {band}")
        inputs.append((planes << 4) | band)
        inputs += model.block_words(coeffs)

        columns = model.column_records(coeffs, band)
        if planes == 0:
            records[model.CUP].append(record_word(index, 0, 0, 1, 1, []))
        for position, (plane, pass_type, raw, count, decisions) in enumerate(columns):
            last = int(position % 256 == 255)
            records[pass_type].append(record_word(index, plane, int(raw), last, 0, decisions))

        for plane, pass_type, data in model.code_block(coeffs, band):
            stream = model.CUP if pass_type == model.EMPTY else pass_type
            header = (0x5E << 56) | (pass_type << 48) | (plane << 40) | (len(data) << 24) | index
            segments[stream].append(header)
            padded = data + bytes(-len(data) % 8)
            for offset in range(0, len(padded), 8):
                segments[stream].append(int.from_bytes(padded[offset:offset + 8], "little"))

    write_hex(os.path.join(arguments.folder, "blocks.hex"), inputs, 16, len(block_list))
    for pass_type, label in ((model.SPP, "spp"), (model.MRP, "mrp"), (model.CUP, "cup")):
        write_hex(os.path.join(arguments.folder, f"records_{label}.hex"), records[pass_type], 32)
        write_hex(os.path.join(arguments.folder, f"segments_{label}.hex"), segments[pass_type], 16)
    with open(os.path.join(arguments.folder, "names.txt"), "w") as stream:
        stream.write("\n".join(names) + "\n")
    print(f"{len(block_list)} blocks, records {[len(r) for r in records]}")


if __name__ == "__main__":
    main()
