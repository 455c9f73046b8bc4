#!/usr/bin/env python3
"""Record and expected segment word files for the pass engine testbench."""

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import ebc_model as model  # noqa: E402

SLOTS = {model.SPP: 8, model.MRP: 4, model.CUP: 10}
LABELS = {
    model.SPP: list(range(14)),
    model.MRP: [14, 15, 16],
    model.CUP: list(range(14)) + [17, 18],
}


# record and word formats of the testbench

def record_word(count, decisions, raw, last, plane, empty_block=False):
    word = 0
    for slot, (context, bit) in enumerate(decisions):
        word |= (context & 0x1F) << (5 * slot)
        word |= (bit & 1) << (50 + slot)
    word |= count << 60
    word |= int(raw) << 64
    word |= int(last) << 65
    word |= plane << 66
    word |= int(empty_block) << 70
    return word


def segment_words(data, plane, pass_type):
    words = []
    chunks = [data[i:i + 8] for i in range(0, len(data), 8)] or [b""]
    for index, chunk in enumerate(chunks):
        last = index == len(chunks) - 1
        value = int.from_bytes(chunk.ljust(8, b"\0"), "little")
        value |= (len(data) if last else 0) << 64
        value |= int(last) << 80
        value |= plane << 81
        value |= pass_type << 85
        words.append(value)
    return words


class Stream:
    def __init__(self, pass_type):
        self.pass_type = pass_type
        self.records = []
        self.expect = []
        self.decisions = 0
        self.long_shifts = 0
        self.carry_into_fe = 0

    def add_pass(self, plane, raw, columns):
        """columns: list of decision lists, one record each."""
        for index, column in enumerate(columns):
            last = index == len(columns) - 1
            self.records.append(record_word(len(column), column, raw, last, plane))
        flat = [decision for column in columns for decision in column]
        self.decisions += len(flat)
        if raw:
            data = model.raw_encode([bit for _, bit in flat])
        else:
            data = model.mq_encode(flat)
            counter = CountingEncoder()
            for context, bit in flat:
                counter.encode(context, bit)
            counter.flush()
            self.long_shifts += counter.long_shifts
            self.carry_into_fe += counter.carry_into_fe
        self.expect += segment_words(data, plane, self.pass_type)
        return data

    def add_marker(self):
        self.records.append(record_word(0, [], False, True, 0, True))
        self.expect += segment_words(b"", 0, model.EMPTY)

    def write(self, prefix):
        with open(prefix + ".records.hex", "w") as handle:
            handle.write(f"{len(self.records):018x}\n")
            for word in self.records:
                handle.write(f"{word:018x}\n")
        with open(prefix + ".expect.hex", "w") as handle:
            handle.write(f"{len(self.expect):022x}\n")
            for word in self.expect:
                handle.write(f"{word:022x}\n")


# decision sources

def split(rng, flat, slots, empty_share=0.3):
    """Cut a decision list into records, with empty records in between."""
    columns = []
    position = 0
    while position < len(flat):
        if rng.random() < empty_share:
            columns.append([])
            continue
        size = rng.randint(1, slots)
        columns.append(flat[position:position + size])
        position += size
    if not columns:
        columns.append([])
    return columns


def random_decisions(rng, labels, length):
    bias = {label: rng.choice((0.02, 0.1, 0.3, 0.5, 0.9, 0.98)) for label in labels}
    favourite = rng.sample(labels, min(3, len(labels)))
    flat = []
    for _ in range(length):
        label = rng.choice(favourite) if rng.random() < 0.5 else rng.choice(labels)
        flat.append((label, int(rng.random() < bias[label])))
    return flat


class CountingEncoder(model.MqEncoder):
    """MqEncoder that counts the byte-out cases the RTL treats apart."""

    def __init__(self):
        super().__init__()
        self.long_shifts = 0
        self.carry_into_fe = 0

    def _byte_out(self):
        if self.b == 0xFE and self.c >= 0x8000000:
            self.carry_into_fe += 1
        super()._byte_out()

    def encode(self, context, decision):
        stuffed = self.ct == 1 and self.b == 0xFF and self.byte_outs > 0
        lps = decision != self.mps[context]
        qe = model.QE_TABLE[self.index[context]][0]
        super().encode(context, decision)
        self.long_shifts += int(stuffed and lps and qe == 1)


def r11_decisions(target, others, seed):
    """An LPS at Qe 0x0001 with CT 1 right after a 0xFF byte.

    MPS decisions take the target context up to state 45 (a long pass), then
    random decisions in the other contexts move C until CT is 1 and the
    pending byte is 0xFF. The LPS then shifts C by 15 bits with byte-outs
    after shifts 1 and 8, the first one stuffed. A third byte-out would need
    0xFF right after 0xFF, which the MQ coder never emits.
    """
    encoder = model.MqEncoder()
    flat = []
    while encoder.index[target] != 45:
        bit = encoder.mps[target]
        encoder.encode(target, bit)
        flat.append((target, bit))
    for attempt in range(20):
        rng = random.Random(seed * 1000 + attempt)
        trial = copy.deepcopy(encoder)
        trial_flat = list(flat)
        bias = {label: rng.random() for label in others}
        for _ in range(100000):
            if trial.ct == 1 and trial.data and trial.data[-1] == 0xFF:
                before = trial.byte_outs
                bit = trial.mps[target] ^ 1
                trial.encode(target, bit)
                trial_flat.append((target, bit))
                assert trial.byte_outs - before == 2
                return trial_flat
            label = rng.choice(others)
            bit = int(rng.random() < bias[label])
            trial.encode(label, bit)
            trial_flat.append((label, bit))
    raise RuntimeError("no R11 decision sequence found")


def carry_decisions(labels, seed):
    """Random decisions up to a carry into a pending 0xFE, which makes it 0xFF."""
    for attempt in range(100):
        rng = random.Random(seed * 1000 + attempt)
        encoder = CountingEncoder()
        flat = []
        for _ in range(20000):
            label = rng.choice(labels)
            bit = int(rng.random() < 0.4)
            encoder.encode(label, bit)
            flat.append((label, bit))
            if encoder.carry_into_fe:
                return flat + random_decisions(rng, labels, 50)
    raise RuntimeError("no carry into 0xFE found")


def laplacian_block(rng, top):
    scale = (1 << top) / 6.0
    values = []
    for _ in range(model.SIZE * model.SIZE):
        magnitude = min(int(rng.expovariate(1.0 / scale)), (1 << (top + 1)) - 1)
        values.append(-magnitude if rng.random() < 0.5 else magnitude)
    values[rng.randrange(len(values))] = (1 << top) | rng.randrange(1 << top)
    return values


def block_passes(stream, coeffs, band):
    """Feed the records of one block for this engine's pass, expect code_block's bytes."""
    records = [r for r in model.column_records(coeffs, band) if r[1] == stream.pass_type]
    segments = [s for s in model.code_block(coeffs, band) if s[1] == stream.pass_type]
    groups = [records[i:i + 256] for i in range(0, len(records), 256)]
    assert len(groups) == len(segments)
    for group, (plane, _, data) in zip(groups, segments):
        raw = group[0][2]
        columns = [list(record[4]) for record in group]
        assert stream.add_pass(plane, raw, columns) == data


# cases

def build(pass_type, seed, quick):
    rng = random.Random(seed)
    slots = SLOTS[pass_type]
    labels = LABELS[pass_type]
    stream = Stream(pass_type)
    raw_allowed = pass_type != model.CUP
    notes = []

    # short random passes, MQ and raw
    for index in range(12 if quick else 60):
        raw = raw_allowed and rng.random() < 0.35
        flat = random_decisions(rng, labels, rng.choice((1, 5, 40, 300)))
        stream.add_pass(rng.randrange(15), raw, split(rng, flat, slots))

    # back-to-back decisions in one context
    for label in labels:
        flat = [(label, int(rng.random() < 0.1)) for _ in range(slots * 30)]
        columns = [flat[i:i + slots] for i in range(0, len(flat), slots)]
        stream.add_pass(3, False, columns)

    # full records only, including CUP records of ten decisions
    flat = random_decisions(rng, labels, slots * 200)
    stream.add_pass(5, False, [flat[i:i + slots] for i in range(0, len(flat), slots)])

    # empty passes: MQ gives its flushed bytes, raw gives an empty segment
    stream.add_pass(7, False, [[] for _ in range(256)])
    if raw_allowed:
        stream.add_pass(1, True, [[] for _ in range(256)])
        stream.add_pass(0, True, [[]])

    # raw 0xFF stuffing: long runs of ones, then a final 0xFF that is dropped
    if raw_allowed:
        ones = [(0, 1)] * (slots * 40 + 3)
        stream.add_pass(2, True, split(rng, ones, slots, 0.1))
        stream.add_pass(2, True, [[(0, 1)] * 4, [(0, 1)] * 4])
        mixed = [(0, int(rng.random() < 0.9)) for _ in range(2000)]
        stream.add_pass(1, True, split(rng, mixed, slots, 0.2))

    # R11: three byte-outs in one decision after a stuffed byte
    if not quick:
        target = labels[1]
        others = [label for label in labels if label != target]
        flat = r11_decisions(target, others, seed)
        stream.add_pass(9, False, split(rng, flat, slots, 0.05))
        notes.append(f"R11 sequence of {len(flat)} decisions")

    # carries into a pending 0xFE
    for index in range(1 if quick else 3):
        flat = carry_decisions(labels, seed + index)
        stream.add_pass(8, False, split(rng, flat, slots, 0.1))

    # a long MQ pass
    if not quick:
        flat = random_decisions(rng, labels, 30000)
        stream.add_pass(11, False, split(rng, flat, slots, 0.2))

    # records of whole blocks, with the all-zero marker between them on the CUP
    for index in range(1 if quick else 3):
        top = rng.choice((3, 5, 6))
        band = rng.randrange(4)
        block_passes(stream, laplacian_block(rng, top), band)
        if pass_type == model.CUP:
            stream.add_marker()

    # empty records streaming at one per cycle, then a marker
    stream.add_pass(4, False, [[] for _ in range(64)] + [[(labels[0], 1)]])
    if pass_type == model.CUP:
        stream.add_marker()
        stream.add_marker()

    return stream, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pass-type", type=int, choices=(0, 1, 2), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    stream, notes = build(args.pass_type, args.seed, args.quick)
    stream.write(args.out)
    print(f"pass {args.pass_type}: {len(stream.records)} records, {stream.decisions} decisions, "
          f"{len(stream.expect)} segment words, {stream.carry_into_fe} carries into 0xFE, "
          f"{stream.long_shifts} LPS at Qe 0x0001 with CT 1 after 0xFF" + "".join(f"; {note}" for note in notes))


if __name__ == "__main__":
    main()
