#!/usr/bin/env python3
"""Symbol streams and expected middle results for the lane_middle testbench.

Each case is compressed with Python's bz2 module, and the single block is parsed
back to its RUNA/RUNB/MTF symbol sequence. The expected block store, running
sums and pointer slots follow bzip2's decoder. Error cases edit the stream.
"""

import argparse
import bz2
import os
import random
import sys

BLOCK_MAGIC = 0x314159265359
MAX_BLOCK = 4096


class BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0

    def bits(self, count):
        value = 0
        for _ in range(count):
            byte = self.data[self.position >> 3]
            value = (value << 1) | ((byte >> (7 - (self.position & 7))) & 1)
            self.position += 1
        return value


def parse_block(stream):
    """Return the header fields and the symbol sequence of the first block."""
    assert stream[:3] == b"BZh"
    reader = BitReader(stream[4:])
    assert reader.bits(48) == BLOCK_MAGIC
    crc = reader.bits(32)
    assert reader.bits(1) == 0
    orig_ptr = reader.bits(24)

    # symbol map
    groups_used = reader.bits(16)
    used = []
    for group in range(16):
        if groups_used & (0x8000 >> group):
            bits = reader.bits(16)
            for offset in range(16):
                if bits & (0x8000 >> offset):
                    used.append(group * 16 + offset)
    alpha_size = len(used) + 2

    # selectors
    table_count = reader.bits(3)
    selector_count = reader.bits(15)
    order = list(range(table_count))
    selectors = []
    for _ in range(selector_count):
        position = 0
        while reader.bits(1):
            position += 1
        table = order.pop(position)
        order.insert(0, table)
        selectors.append(table)

    # code lengths and canonical codes
    tables = []
    for _ in range(table_count):
        length = reader.bits(5)
        lengths = []
        for _ in range(alpha_size):
            while reader.bits(1):
                length += -1 if reader.bits(1) else 1
            lengths.append(length)
        codes = {}
        code = 0
        for size in range(1, 21):
            for symbol in range(alpha_size):
                if lengths[symbol] == size:
                    codes[(size, code)] = symbol
                    code += 1
            code <<= 1
        tables.append(codes)

    # symbols
    symbols = []
    end_code = alpha_size - 1
    while True:
        codes = tables[selectors[len(symbols) // 50]]
        size = 0
        code = 0
        while (size, code) not in codes:
            code = (code << 1) | reader.bits(1)
            size += 1
            assert size <= 20
        symbol = codes[(size, code)]
        symbols.append(symbol)
        if symbol == end_code:
            break
    return orig_ptr, crc, used, alpha_size, symbols


def decode_symbols(used, symbols):
    """Zero runs and move-to-front: the block store contents (BWT last column)."""
    order = list(used)
    block = []
    run = 0
    weight = 1
    for symbol in symbols[:-1]:
        if symbol < 2:
            run += weight << symbol
            weight <<= 1
            continue
        if run:
            block += [order[0]] * run
            run = 0
            weight = 1
        value = order.pop(symbol - 1)
        order.insert(0, value)
        block.append(value)
    block += [order[0]] * run
    return block


def run_digits(length):
    """RUNA (0) and RUNB (1) digits of a run, lowest digit first."""
    digits = []
    while length > 0:
        if length & 1:
            digits.append(0)
            length = (length - 1) >> 1
        else:
            digits.append(1)
            length = (length - 2) >> 1
    return digits


def build_vector(block):
    counts = [0] * 256
    for value in block:
        counts[value] += 1
    sums = []
    total = 0
    for value in range(256):
        sums.append(total)
        total += counts[value]
    next_slot = list(sums)
    slots = [0] * len(block)
    for index, value in enumerate(block):
        slots[next_slot[value]] = index
        next_slot[value] += 1
    return sums, slots


def unrle(chased):
    out = bytearray()
    index = 0
    same = 0
    last = None
    while index < len(chased):
        value = chased[index]
        index += 1
        out.append(value)
        same = same + 1 if value == last else 1
        last = value
        if same == 4 and index < len(chased):
            out += bytes([value]) * chased[index]
            index += 1
            same = 0
            last = None
    return bytes(out)


def chase(block, slots, orig_ptr):
    pointer = slots[orig_ptr]
    chased = []
    for _ in range(len(block)):
        chased.append(block[pointer])
        pointer = slots[pointer]
    return chased


def text_like(size, seed):
    """English-like prose from the interpreter's own module documentation."""
    import pydoc
    import textwrap
    names = ["collections", "functools", "itertools", "os", "random", "string",
             "textwrap", "json", "argparse", "logging", "pathlib"]
    parts = []
    for name in names:
        module = __import__(name)
        for attribute in sorted(dir(module)):
            doc = getattr(getattr(module, attribute), "__doc__", None)
            if isinstance(doc, str) and len(doc) > 200:
                parts.append(textwrap.dedent(doc))
    random.Random(seed).shuffle(parts)
    text = "\n".join(parts).encode("ascii", "replace")
    return text[:size]


def fit_block(data):
    """Trim data so that its block holds at most 4,096 symbols."""
    while True:
        stream = bz2.compress(data, 9)
        orig_ptr, crc, used, alpha_size, symbols = parse_block(stream)
        block = decode_symbols(used, symbols)
        if len(block) <= MAX_BLOCK:
            return data, stream
        data = data[:len(data) - (len(block) - MAX_BLOCK) - 1]


def make_inputs(seed):
    generator = random.Random(seed)
    cases = []
    cases.append(("text", fit_block(text_like(4400, seed))[0]))
    cases.append(("random", fit_block(bytes(generator.getrandbits(8) for _ in range(4090)))[0]))
    cases.append(("one_byte", b"a"))
    cases.append(("short", b"hello, world"))
    cases.append(("zeros", bytes(3000)))
    cases.append(("all_values", bytes(range(256)) * 3))
    cases.append(("pattern", fit_block(b"abcabcabd" * 450)[0]))
    cases.append(("small_alphabet", fit_block(bytes(generator.choice(b"ab") for _ in range(4000)))[0]))
    runs = bytearray()
    while len(runs) < 3900:
        runs += bytes([generator.getrandbits(8)]) * generator.randint(1, 40)
    cases.append(("runs", fit_block(bytes(runs))[0]))
    cases.append(("text_small", text_like(700, seed + 1)))
    return cases


def emit_case(handle, name, orig_ptr, crc, used, alpha_size, symbols, error, block):
    assert error or 0 < len(block) <= MAX_BLOCK, name
    symbol_map = 0
    for value in used:
        symbol_map |= 1 << value
    handle.write(f"# {name}\n")
    handle.write(f"{orig_ptr:x} {crc:08x} {alpha_size:x} {error:x} {len(symbols):x} {len(block):x}\n")
    handle.write(f"{symbol_map:064x}\n")
    for symbol in symbols:
        handle.write(f"{symbol:x}\n")
    if error:
        return
    sums, slots = build_vector(block)
    for value in block:
        handle.write(f"{value:x}\n")
    for value in sums:
        handle.write(f"{value:x}\n")
    for value in slots:
        handle.write(f"{value:x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--stats", action="store_true")
    arguments = parser.parse_args()

    with open(arguments.out, "w") as handle:
        count = 0
        for name, data in make_inputs(arguments.seed):
            stream = bz2.compress(data, 9)
            orig_ptr, crc, used, alpha_size, symbols = parse_block(stream)
            block = decode_symbols(used, symbols)
            sums, slots = build_vector(block)
            assert unrle(chase(block, slots, orig_ptr)) == data, name
            if arguments.stats:
                segments = 0
                for word in range(0, len(block), 8):
                    piece = block[word:word + 8]
                    segments += 1 + sum(piece[j] != piece[j - 1] for j in range(1, len(piece)))
                runs = 1 + sum(block[j] != block[j - 1] for j in range(1, len(block)))
                print(f"{name}: input {len(data)} block {len(block)} symbols {len(symbols)} "
                      f"alphabet {alpha_size} runs {runs} word segments {segments}", file=sys.stderr)
            emit_case(handle, name, orig_ptr, crc, used, alpha_size, symbols, 0, block)
            count += 1

        # error cases built from the text block
        name, data = make_inputs(arguments.seed)[0]
        orig_ptr, crc, used, alpha_size, symbols = parse_block(bz2.compress(data, 9))
        block = decode_symbols(used, symbols)
        end_code = symbols[-1]
        bad = symbols[:-1] + [2] * (MAX_BLOCK - len(block) + 1) + [end_code]
        emit_case(handle, "too_many", orig_ptr, crc, used, alpha_size, bad, 6, block)
        bad = symbols[:-1] + [1] * 12 + [end_code]
        emit_case(handle, "long_run", orig_ptr, crc, used, alpha_size, bad, 6, block)
        emit_case(handle, "thirteen_digits", 0, crc, used, alpha_size, [0] * 13 + [end_code], 6, [])
        # a literal first, so that the new digits start a run of their own
        fill = [2] + run_digits(MAX_BLOCK - len(block) - 1)
        bad = symbols[:-1] + fill + [2, end_code]
        emit_case(handle, "literal_after_full", orig_ptr, crc, used, alpha_size, bad, 6, block)
        emit_case(handle, "empty", 0, crc, used, alpha_size, [end_code], 7, [])
        emit_case(handle, "orig_ptr", len(block), crc, used, alpha_size, symbols, 7, block)
        count += 6

        # blocks that end exactly at 4,096 symbols
        good = symbols[:-1] + [2] * (MAX_BLOCK - len(block)) + [end_code]
        emit_case(handle, "full_literals", orig_ptr, crc, used, alpha_size, good, 0,
                  decode_symbols(used, good))
        good = symbols[:-1] + fill + [end_code]
        emit_case(handle, "full_run", orig_ptr, crc, used, alpha_size, good, 0,
                  decode_symbols(used, good))
        for name, good in (("twelve_digits", [0] * 12), ("run_only", [1] + [0] * 11)):
            good = good + [end_code]
            emit_case(handle, name, 0, crc, used, alpha_size, good, 0, decode_symbols(used, good))
        count += 4
    print(f"{count} cases written to {arguments.out}")


if __name__ == "__main__":
    main()
