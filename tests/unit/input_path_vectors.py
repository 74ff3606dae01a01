#!/usr/bin/env python3
"""Input beats, lane truths and expected merge records for the input_path testbench.

Streams are built from blocks of single-block bz2 streams, laid end to end behind
one stream header and closed with the end marker and combined CRC. The lane stubs
in the bench do not decode: each candidate carries a truth (ends after so many bits,
fails after so many bits, or runs past the packet end), found by the stub from the
header bits after its marker. The expected records follow the block resolution rules.
"""

import argparse
import bz2
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import bsd_model  # noqa: E402

BLOCK_MARKER = format(0x314159265359, "048b")
END_MARKER = format(0x177245385090, "048b")
ENDS, FAILS, RUNS = 0, 1, 2
WORDS = ("the", "of", "block", "sort", "lane", "marker", "stream", "and", "to", "a",
         "decoder", "symbol", "table", "in", "is", "with", "bits", "run", "front", "list")


def text(rng, size):
    out = []
    while sum(len(word) + 1 for word in out) < size:
        out.append(rng.choice(WORDS))
    return " ".join(out).encode()[:size]


def noise(rng, size):
    return bytes(rng.randrange(256) for _ in range(size))


class Block:
    def __init__(self, data):
        bits = bsd_model.bit_string(bz2.compress(data))
        decoded = bsd_model.decode_block(bits, 32)
        self.bits = bits[32:decoded.end]
        self.crc = decoded.crc


def stream_bits(blocks, header=b"BZh9"):
    bits = bsd_model.bit_string(header)
    starts = []
    combined = 0
    for block in blocks:
        starts.append(len(bits))
        bits += block.bits
        combined = bsd_model.combine_crc(combined, block.crc)
    end_at = len(bits)
    bits += END_MARKER + format(combined, "032b")
    bits += "0" * (-len(bits) % 8)
    return bits, starts, end_at, combined


def plant(bits, position, rng):
    """Write a marker and a header that passes the dispatch check at `position`."""
    fields = (BLOCK_MARKER + format(rng.getrandbits(32), "032b") + "0" + "0" * 12
              + format(rng.getrandbits(12), "012b") + format(rng.randrange(1, 1 << 16), "016b"))
    return bits[:position] + fields + bits[position + len(fields):]


class Case:
    def __init__(self, name, bits, truths):
        self.name = name
        self.bits = bits
        self.truths = truths


def find_truths(bits, given):
    truths = {}
    for start in bsd_model.find_candidates(bits):
        if start in given:
            truths[start] = given[start]
            continue
        try:
            block = bsd_model.decode_block(bits, start)
            truths[start] = (ENDS, block.end - start)
        except bsd_model.DecodeError as error:
            if error.code == bsd_model.TRUNCATED:
                truths[start] = (RUNS, 0)
            else:
                truths[start] = (FAILS, max(error.where - start, 1))
    return truths


def expected(bits, truths):
    """Merge records and event counts of one stream."""
    counts = {"discarded": 0, "format": 0, "decode": 0}
    records = []
    packet = bytes(int(bits[i:i + 8], 2) for i in range(0, len(bits), 8))
    if not (len(packet) >= 4 and packet[:3] == b"BZh" and 0x31 <= packet[3] <= 0x39):
        counts["format"] += 1
        return records + [("end", 0, 0)], counts
    candidates = sorted(truths)
    position = 32
    index = 0
    while True:
        while index < len(candidates) and candidates[index] < position:
            counts["discarded"] += 1
            index += 1
        if index < len(candidates) and candidates[index] == position:
            kind, amount = truths[position]
            index += 1
            if kind == ENDS:
                records.append(("block", position, 0))
                position += amount
                continue
            counts["decode"] += 1
            records.append(("end", 0, 0))
            return records, counts
        if bsd_model.end_marker_at(bits, position):
            records.append(("end", 1, int(bits[position + 48:position + 80], 2)))
        else:
            counts["format"] += 1
            records.append(("end", 0, 0))
        return records, counts


def build_cases(rng):
    cases = []

    def fresh(*sizes):
        return [Block(text(rng, size)) for size in sizes]


    bits, starts, _, _ = stream_bits(fresh(300))
    cases.append(Case("one_block", bits, find_truths(bits, {})))

    bits, starts, _, _ = stream_bits(fresh(900, 150, 1200))
    cases.append(Case("three_blocks", bits, find_truths(bits, {})))

    bits = bsd_model.bit_string(bz2.compress(b""))
    cases.append(Case("empty", bits, find_truths(bits, {})))

    # chance candidates at word offsets 0, 63 and across a word boundary
    long_block = Block(noise(rng, 700))
    blocks = [fresh(300)[0], long_block, fresh(150)[0]]
    bits, starts, _, _ = stream_bits(blocks)
    given = {start: (ENDS, len(block.bits)) for start, block in zip(starts, blocks)}
    base = starts[1] + 600
    places = [base - base % 64 + 64, base - base % 64 + 64 * 12 + 63, base - base % 64 + 64 * 24 + 40]
    planted = {places[0]: (FAILS, 300), places[1]: (RUNS, 0), places[2]: (ENDS, 2000)}
    for place in places:
        bits = plant(bits, place, rng)
    given.update(planted)
    assert max(places) + 121 < starts[2]
    cases.append(Case("chance", bits, find_truths(bits, given)))

    # the second block's marker damaged, so a block is missing
    blocks = fresh(900, 150, 1200)
    bits, starts, _, _ = stream_bits(blocks)
    given = {start: (ENDS, len(block.bits)) for start, block in zip(starts, blocks)}
    bits = bits[:starts[1] + 5] + ("1" if bits[starts[1] + 5] == "0" else "0") + bits[starts[1] + 6:]
    del given[starts[1]]
    cases.append(Case("missing_block", bits, find_truths(bits, given)))

    # damaged end marker
    bits, starts, end_at, _ = stream_bits(fresh(300, 900))
    bits = bits[:end_at + 20] + ("1" if bits[end_at + 20] == "0" else "0") + bits[end_at + 21:]
    cases.append(Case("end_damaged", bits, find_truths(bits, {})))

    # a lane reports an error in the second block; the third is not counted
    bits, starts, _, _ = stream_bits(fresh(900, 150, 1200))
    given = {starts[1]: (FAILS, 200)}
    cases.append(Case("lane_error", bits, find_truths(bits, given)))

    # stream header with a bad digit
    bits, starts, _, _ = stream_bits(fresh(300, 900), header=b"BZh0")
    cases.append(Case("bad_header", bits, find_truths(bits, {})))

    # one byte after the end marker's pad
    bits, starts, _, _ = stream_bits(fresh(300, 900))
    bits += format(rng.randrange(256), "08b")
    cases.append(Case("extra_byte", bits, find_truths(bits, {})))

    # short packets
    cases.append(Case("three_bytes", bsd_model.bit_string(b"BZh"), {}))
    cases.append(Case("header_only", bsd_model.bit_string(b"BZh9" + noise(rng, 5)), {}))

    # more candidates inside one block than free lanes
    big = Block(noise(rng, 2600))
    blocks = [big, fresh(60)[0]]
    bits, starts, _, _ = stream_bits(blocks)
    given = {start: (ENDS, len(block.bits)) for start, block in zip(starts, blocks)}
    for number in range(11):
        place = starts[0] + 400 + 1500 * number + rng.randrange(64)
        bits = plant(bits, place, rng)
        given[place] = (RUNS, 0) if number % 3 else (ENDS, 900)
        assert place + 121 < starts[1]
    cases.append(Case("crowded", bits, find_truths(bits, given)))

    # a clean stream after all that
    bits, starts, _, _ = stream_bits(fresh(1200, 300))
    cases.append(Case("last_clean", bits, find_truths(bits, {})))
    return cases


def check_against_model(case):
    """Where every truth is the model's own, the counts must agree with the model."""
    packet = bytes(int(case.bits[i:i + 8], 2) for i in range(0, len(case.bits), 8))
    result = bsd_model.decode_stream(packet)
    records, counts = expected(case.bits, case.truths)
    assert counts["discarded"] == result.counters["candidates_discarded"], case.name
    assert counts["format"] == result.counters["format_errors"], case.name
    assert counts["decode"] == result.counters["decode_errors"], case.name
    assert sum(1 for record in records if record[0] == "block") == len(result.blocks), case.name


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--break-record", action="store_true",
                        help="write one wrong expected record, to see the bench fail")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    cases = build_cases(rng)
    for case in cases:
        if case.name in ("one_block", "three_blocks", "empty", "missing_block", "end_damaged",
                         "bad_header", "extra_byte", "three_bytes", "header_only", "last_clean"):
            check_against_model(case)

    os.makedirs(arguments.out, exist_ok=True)
    beats = []
    truth_lines = []
    record_lines = []
    keys = set()
    totals = {"discarded": 0, "format": 0, "decode": 0}
    summary = []
    for packet_index, case in enumerate(cases):
        bits = case.bits
        assert len(bits) % 8 == 0
        data = bytes(int(bits[i:i + 8], 2) for i in range(0, len(bits), 8))
        for offset in range(0, len(data), 8):
            chunk = data[offset:offset + 8]
            last = 1 if offset + 8 >= len(data) else 0
            beats.append(f"{last:x} {(1 << len(chunk)) - 1:02x} {int.from_bytes(chunk, 'little'):016x}")

        for start, (kind, amount) in sorted(case.truths.items()):
            key = (start % 64, bits[start + 48:start + 121])
            assert key not in keys, f"{case.name}: two candidates share a key"
            keys.add(key)
            truth_lines.append(f"{start % 64:02x} {int(key[1], 2):019x} {kind:x} {amount:08x} "
                               f"{packet_index:04x} {start:08x}")

        records, counts = expected(bits, case.truths)
        for name in totals:
            totals[name] += counts[name]
        for kind, value, crc in records:
            if kind == "block":
                record_lines.append(f"0 {packet_index:04x} {value:08x} 00000000")
            else:
                record_lines.append(f"1 {packet_index:04x} {value:08x} {crc:08x}")
        summary.append(f"{case.name}: {len(data)} bytes, {len(case.truths)} candidates, "
                       f"{sum(1 for r in records if r[0] == 'block')} blocks, {counts}")

    if arguments.break_record:
        fields = record_lines[1].split()
        fields[2] = f"{int(fields[2], 16) + 1:08x}"
        record_lines[1] = " ".join(fields)

    def write(name, lines):
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    write("input_path_beats.hex", beats)
    write("input_path_truths.hex", truth_lines)
    write("input_path_records.hex", record_lines)
    write("input_path_counts.hex", [f"{totals[name]:08x}" for name in ("discarded", "format", "decode")])
    for line in summary:
        print(line)
    print(f"{len(beats)} beats, {len(truth_lines)} candidates, {len(record_lines)} records, totals {totals}")


if __name__ == "__main__":
    main()
