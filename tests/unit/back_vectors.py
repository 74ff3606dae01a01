#!/usr/bin/env python3
"""Vectors for the lane back-end testbench.

Each case is a sorted block built here: the input bytes get bzip2's first
run-length stage, the block is sorted with a plain rotation sort, and the T
vector is built as the middle builds it. The expected output is the input
itself, and the block CRC and origPtr are checked against what Python's bz2
module writes for the same input.
"""

import argparse
import bz2
import random
import sys

BLOCK_LIMIT = 4096


def crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else (crc << 1)
        table.append(crc & 0xFFFFFFFF)
    return table


CRC_TABLE = crc_table()


def block_crc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24) ^ byte]
    return crc ^ 0xFFFFFFFF


def first_run_length(data):
    """bzip2's initial run-length stage: runs of 4 to 255 become 4 bytes and a count."""
    out = []
    i = 0
    while i < len(data):
        run = 1
        while i + run < len(data) and data[i + run] == data[i] and run < 255:
            run += 1
        if run >= 4:
            out += [data[i]] * 4 + [run - 4]
        else:
            out += [data[i]] * run
        i += run
    return out


def expand(symbols):
    """Final run expansion as the decoder does it."""
    out = []
    count = 0
    last = None
    for s in symbols:
        if count == 4:
            out += [last] * s
            count = 0
        elif count and s == last:
            out.append(s)
            count += 1
        else:
            out.append(s)
            last = s
            count = 1
    return out


def sort_block(block):
    n = len(block)
    doubled = bytes(block) * 2
    order = sorted(range(n), key=lambda i: doubled[i:i + n])
    last_column = [block[(i - 1) % n] for i in order]
    return last_column, order.index(0)


def vector(last_column):
    counts = [0] * 256
    for s in last_column:
        counts[s] += 1
    cftab = [0] * 256
    total = 0
    for b in range(256):
        cftab[b] = total
        total += counts[b]
    t = [0] * len(last_column)
    for i, s in enumerate(last_column):
        t[cftab[s]] = i
        cftab[s] += 1
    return t


def chase(last_column, t, orig_ptr):
    out = []
    p = t[orig_ptr]
    for _ in range(len(last_column)):
        out.append(last_column[p])
        p = t[p]
    return out


def bz2_header(data):
    """Block CRC and origPtr of the single block that bz2 writes for data."""
    stream = bz2.compress(bytes(data), 9)
    assert stream[4:10] == bytes.fromhex("314159265359")
    crc = int.from_bytes(stream[10:14], "big")
    bits = int.from_bytes(stream[14:18], "big")
    orig_ptr = (bits >> 7) & 0xFFFFFF
    return crc, orig_ptr


def text_like(rng, length):
    words = ("the of and to in is that for it as was with be by on not he this are or his "
             "from at which but have an they you were her she there been one all we their "
             "block sort decoder lane chase pointer vector symbol table output buffer word "
             "credit merger stream header length count move front zero run huffman code "
             "module register clock reset signal timing path cycle latch macro bank row").split()
    out = []
    line = 0
    while len(out) < length:
        word = rng.choice(words)
        if rng.random() < 0.08:
            word = word.capitalize()
        piece = word + (", " if rng.random() < 0.07 else ". " if rng.random() < 0.05 else " ")
        line += len(piece)
        if line > 70:
            piece += "\n"
            line = 0
        out += piece.encode()
    return out[:length]


def run_heavy(rng, length):
    out = []
    while len(out) < length:
        kind = rng.random()
        byte = rng.randrange(256) if rng.random() < 0.5 else rng.choice(b"ab \n")
        if kind < 0.4:
            out += [byte] * rng.randint(4, 12)
        elif kind < 0.5:
            out += [byte] * rng.randint(250, 270)
        else:
            out += [byte] * rng.randint(1, 3)
    return out[:length]


class Case:
    def __init__(self, name, symbols, expected, grant, credit_latency, cancel=0,
                 crc_error=False, check_bz2=None):
        self.name = name
        self.symbols = symbols
        self.last_column, self.orig_ptr = sort_block(symbols)
        self.t = vector(self.last_column)
        assert chase(self.last_column, self.t, self.orig_ptr) == list(symbols), name
        assert expand(symbols) == list(expected), name
        self.expected = list(expected)
        self.crc = block_crc(expected)
        if check_bz2 is not None:
            crc, orig_ptr = bz2_header(check_bz2)
            assert crc == self.crc, name
            if len(set(bytes(symbols[i:]) + bytes(symbols[:i]) for i in range(len(symbols)))) == len(symbols):
                assert orig_ptr == self.orig_ptr, name
        self.stored_crc = self.crc ^ (0x00010000 if crc_error else 0)
        self.grant = grant
        self.credit_latency = credit_latency
        self.cancel = cancel


def from_input(name, data, **kwargs):
    symbols = first_run_length(list(data))
    assert 0 < len(symbols) <= BLOCK_LIMIT, (name, len(symbols))
    return Case(name, symbols, list(data), check_bz2=list(data), **kwargs)


def crafted(name, symbols, **kwargs):
    assert 0 < len(symbols) <= BLOCK_LIMIT, (name, len(symbols))
    return Case(name, symbols, expand(symbols), **kwargs)


def make_cases(seed):
    rng = random.Random(seed)
    cases = []
    text = text_like(rng, 4096)
    # Merger waiting: grant before vector_done
    cases.append(from_input("text_full", text, grant=-50, credit_latency=6))
    cases.append(from_input("single", b"A", grant=3, credit_latency=2))
    cases.append(from_input("pair", b"zy", grant=-1, credit_latency=1))
    cases.append(from_input("run_of_4", b"aaaa", grant=0, credit_latency=3))
    cases.append(from_input("run_ends_block", b"abcqqqqqqq", grant=5, credit_latency=4))
    cases.append(from_input("ends_in_run_of_3", b"hello worlddd", grant=20, credit_latency=4))
    cases.append(from_input("count_251", b"start" + b"x" * 255 + b"end", grant=10, credit_latency=5))
    # bzip2 writes counts up to 251, but the decoder takes any count up to 255
    cases.append(crafted("count_255", list(b"startxxxx") + [255] + list(b"end"),
                         grant=10, credit_latency=5))
    cases.append(crafted("count_0_and_255", list(b"mmmm") + [0] + list(b"kkkk") + [255] + list(b"nnnn")
                         + [0] + list(b"pq") * 9, grant=-3, credit_latency=9, crc_error=True))
    # A count at every position of a group of four
    pattern = []
    for lead in range(8):
        pattern += list(b"xyz"[:lead % 4]) + [65 + lead] * (4 + lead * 3)
    cases.append(from_input("count_positions", pattern * 3, grant=40, credit_latency=3))
    # Four equal bytes at the block end and no count byte after them
    crafted_tail = list(b"tail of a block with four equal at the end ") + [0x55] * 4
    cases.append(crafted("ends_after_four", crafted_tail, grant=7, credit_latency=2))
    cases.append(from_input("binary", bytes(rng.randrange(256) for _ in range(3000)),
                            grant=100, credit_latency=7))
    cases.append(from_input("run_heavy", run_heavy(rng, 9000), grant=-20, credit_latency=6))
    # Late grant: the output buffer fills and the drain waits
    cases.append(from_input("late_grant", text_like(rng, 3000), grant=6000, credit_latency=12))
    # Cancel in the chase and in the drain; the next case must still pass
    cases.append(from_input("cancel_chase", text_like(rng, 2000), grant=-5, credit_latency=4,
                            cancel=700))
    cases.append(from_input("after_cancel", text_like(rng, 1500), grant=30, credit_latency=4))
    cases.append(from_input("cancel_drain", b"q" * 40000, grant=-5, credit_latency=3, cancel=900))
    # Every symbol in a repeat of 255
    cases.append(crafted("all_counts", (list(b"rrrr") + [255]) * 819 + [0x72], grant=-2,
                         credit_latency=2))
    for index in range(6):
        length = rng.choice([5, 17, 64, 333, 1200, 4000])
        maker = rng.choice([text_like, run_heavy])
        data = maker(rng, length)
        if len(first_run_length(data)) > BLOCK_LIMIT:
            data = data[:BLOCK_LIMIT // 2]
        cases.append(from_input(f"mixed_{index}", data, grant=rng.randint(-30, 400),
                                credit_latency=rng.randint(1, 16)))
    return cases


def write(cases, path):
    with open(path, "w") as f:
        f.write(f"{len(cases):x}\n")
        for case in cases:
            f.write(f"{len(case.symbols):x} {case.orig_ptr:x} {case.stored_crc:08x} {case.crc:08x} "
                    f"{len(case.expected):x} {case.grant & 0xFFFFFFFF:x} {case.credit_latency:x} "
                    f"{case.cancel:x}\n")
            f.write(" ".join(f"{s:02x}" for s in case.last_column) + "\n")
            f.write(" ".join(f"{p:03x}" for p in case.t) + "\n")
            f.write(" ".join(f"{b:02x}" for b in case.expected) + "\n")
            f.write(case.name + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    cases = make_cases(args.seed)
    write(cases, args.output)
    for case in cases:
        print(f"{case.name}: {len(case.symbols)} symbols, {len(case.expected)} bytes, crc {case.crc:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
