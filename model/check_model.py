#!/usr/bin/env python3
"""Self-check of the reference model: decode every segment back and compare."""

import argparse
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


def check_block(coeffs, band):
    """Return a failure message, or None."""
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
            rebuilt = model.mq_encode(decisions)
        if rebuilt != data:
            return f"records do not give the segment of plane {plane} pass {pass_type}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", type=int, default=240)
    parser.add_argument("--seed", type=int, default=20)
    arguments = parser.parse_args()

    failures = []
    if not known_answer():
        failures.append("MQ coder known-answer sequence")
    if not raw_cases():
        failures.append("raw packer cases")

    rng = random.Random(arguments.seed)
    blocks = [([0] * (model.SIZE * model.SIZE), model.LL)]
    for index in range(arguments.blocks - 1):
        generator = GENERATORS[index % len(GENERATORS)]
        top = rng.randrange(model.PLANES)
        blocks.append((generator(rng, top), rng.randrange(4)))

    for index, (coeffs, band) in enumerate(blocks):
        message = check_block(coeffs, band)
        if message:
            failures.append(f"block {index} band {band}: {message}")

    for failure in failures:
        print("FAIL", failure)
    verdict = "FAIL" if failures else "PASS"
    print(f"check_model: {verdict}, {len(blocks)} blocks, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
