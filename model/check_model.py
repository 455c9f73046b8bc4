#!/usr/bin/env python3
"""Self-check of the reference model: decode every segment back and compare."""

import argparse
import collections
import glob
import os
import random
import sys

import ebc_model as model

SLOTS = {model.SPP: 8, model.MRP: 4, model.CUP: 10}

# ITU-T T.88, Annex H.2: the MQ coder test sequence, one context starting in
# state 0. The expected bytes leave out the 0xFF 0xAC marker that JBIG2 adds
# after its flush, because JPEG 2000 terminates without it.
KNOWN_INPUT = bytes.fromhex(
    "00 02 00 51 00 00 00 C0 03 52 87 2A AA AA AA AA"
    "82 C0 20 00 FC D7 9E F6 BF 7F ED 90 4F 46 A3 BF")
KNOWN_OUTPUT = bytes.fromhex(
    "84 C7 3B FC E1 A1 43 04 02 20 00 00 41 0D BB 86"
    "F4 31 7F FF 88 FF 37 47 1A DB 6A DF")


def known_answer():
    encoder = model.MqEncoder()
    encoder.index[0] = 0
    for byte in KNOWN_INPUT:
        for shift in range(7, -1, -1):
            encoder.encode(0, (byte >> shift) & 1)
    return encoder.flush() == KNOWN_OUTPUT


def raw_cases():
    cases = [
        ([], b""),
        ([1] * 8, b""),
        ([1] * 15, b"\xff\x7f"),
        ([1] * 16, b"\xff\x7f\x80"),
        ([1, 0, 1], b"\xa0"),
        ([1] * 8 + [0] * 7 + [1], b"\xff\x00\x80"),
    ]
    return all(model.raw_encode(bits) == data for bits, data in cases)


# Block generators

def laplacian(rng, top):
    scale = (1 << top) / rng.uniform(3.0, 12.0)
    values = []
    for _ in range(model.SIZE * model.SIZE):
        magnitude = min(int(rng.expovariate(1.0) * scale), (1 << (top + 1)) - 1)
        values.append(-magnitude if rng.random() < 0.5 else magnitude)
    return values


def sparse(rng, top):
    values = [0] * (model.SIZE * model.SIZE)
    for _ in range(rng.randrange(1, 40)):
        magnitude = rng.randrange(1, 1 << (top + 1))
        values[rng.randrange(len(values))] = -magnitude if rng.random() < 0.5 else magnitude
    return values


def uniform(rng, top):
    return [rng.randrange(-(1 << (top + 1)) + 1, 1 << (top + 1))
            for _ in range(model.SIZE * model.SIZE)]


def extreme(rng, top):
    full = (1 << model.PLANES) - 1
    return [rng.choice((full, -full, 0, 1, -1)) for _ in range(model.SIZE * model.SIZE)]


GENERATORS = (laplacian, sparse, uniform, extreme)


# Blocks of the generated cases

def block_coeffs(beats):
    coeffs = [0] * (model.SIZE * model.SIZE)
    for index, word in enumerate(beats):
        stripe, column = divmod(index, model.SIZE)
        for offset in range(4):
            sample = (word >> (16 * offset)) & 0xFFFF
            magnitude = sample & 0x7FFF
            coeffs[(4 * stripe + offset) * model.SIZE + column] = -magnitude if sample & 0x8000 else magnitude
    return coeffs


def case_blocks(folder):
    """(name, coefficients, band) of every block of every NAME.in.hex."""
    blocks = []
    for path in sorted(glob.glob(os.path.join(folder, "*.in.hex"))):
        name = os.path.basename(path)[:-len(".in.hex")]
        with open(path) as handle:
            words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
        for index in range(words[0]):
            start = 1 + index * 257
            beats = words[start + 1:start + 257]
            coeffs = block_coeffs(beats)
            if model.block_words(coeffs) != beats:
                raise ValueError(f"{path}: block {index} does not read back")
            blocks.append((f"{name} block {index}", coeffs, words[start] & 3))
    return blocks


def mq_encode_counted(decisions, byte_outs):
    """One terminated segment, with the byte-outs of each decision tallied."""
    encoder = model.MqEncoder()
    for context, bit in decisions:
        before = encoder.byte_outs
        encoder.encode(context, bit)
        byte_outs[encoder.byte_outs - before] += 1
    return encoder.flush()


def check_block(coeffs, band, byte_outs):
    """Return a failure message, or None. Byte-outs per decision go into byte_outs."""
    segments = model.code_block(coeffs, band)
    decoded = model.decode_block(segments, band)
    if decoded != coeffs:
        wrong = sum(1 for a, b in zip(decoded, coeffs) if a != b)
        return f"{wrong} coefficients decode wrong"

    records = model.column_records(coeffs, band)
    if not records:
        return None if segments == [(0, model.EMPTY, b"")] else "records missing"
    if len(records) != 256 * len(segments):
        return "record count"
    for index, (plane, pass_type, data) in enumerate(segments):
        group = records[256 * index:256 * (index + 1)]
        raw = group[0][2]
        decisions = []
        for record in group:
            if record[:3] != (plane, pass_type, raw) or record[3] != len(record[4]):
                return f"record header in plane {plane} pass {pass_type}"
            if record[3] > SLOTS[pass_type]:
                return f"record of {record[3]} decisions in pass {pass_type}"
            decisions += record[4]
        if raw:
            rebuilt = model.raw_encode([bit for _, bit in decisions])
        else:
            rebuilt = mq_encode_counted(decisions, byte_outs)
        if rebuilt != data:
            return f"records do not give the segment of plane {plane} pass {pass_type}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=240)
    parser.add_argument("--seed", type=int, default=20)
    cases_folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--cases", default=cases_folder)
    parser.add_argument("--byte-outs", type=int, default=2, help="most byte-outs allowed in one decision")
    arguments = parser.parse_args()

    failures = []
    if not known_answer():
        failures.append("MQ coder known-answer sequence")
    if not raw_cases():
        failures.append("raw packer cases")

    rng = random.Random(arguments.seed)
    blocks = [("block 0", [0] * (model.SIZE * model.SIZE), model.LL)]
    for index in range(1, arguments.blocks):
        generator = GENERATORS[(index - 1) % len(GENERATORS)]
        top = rng.randrange(model.PLANES)
        blocks.append((f"block {index}", generator(rng, top), rng.randrange(4)))

    cases = case_blocks(arguments.cases)
    if not cases:
        failures.append(f"no case in {arguments.cases}")
    blocks += cases

    # A decision gives at most two byte-outs (ISO/IEC 15444-1, C.2).
    byte_outs = collections.Counter()
    for name, coeffs, band in blocks:
        counts = collections.Counter()
        message = check_block(coeffs, band, counts)
        if message:
            failures.append(f"{name} band {band}: {message}")
        most = max(counts, default=0)
        if most > arguments.byte_outs:
            failures.append(f"{name} band {band}: {counts[most]} decisions with {most} byte-outs")
        byte_outs += counts

    decisions = sum(byte_outs.values())
    print(f"byte-outs per decision: at most {max(byte_outs, default=0)}, {byte_outs[2]} of {decisions} decisions give two")
    for failure in failures:
        print("FAIL", failure)
    verdict = "FAIL" if failures else "PASS"
    print(f"check_model: {verdict}, {len(blocks)} blocks ({len(cases)} from the cases), {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
