#!/usr/bin/env python3
"""Block-sort stream encoder with a sorted-block limit, table count and planted marker patterns."""

import argparse
import heapq
import random
import sys

from bsd_model import (
    BLOCK_MARKER,
    END_MARKER,
    GROUP_SIZE,
    MAX_BLOCK,
    MAX_CODE_LENGTH,
    block_crc,
    combine_crc,
    expand_runs,
    unsort,
)

RUNA = 0
RUNB = 1
LONGEST_RUN = 4 + 255


class BitWriter:
    def __init__(self):
        self.parts = []
        self.size = 0

    def write(self, count, value):
        if count:
            self.parts.append(format(value, f"0{count}b"))
            self.size += count

    def write_bits(self, bits):
        self.parts.append(bits)
        self.size += len(bits)

    def bits(self):
        return "".join(self.parts)

    def to_bytes(self):
        bits = self.bits()
        bits += "0" * (-len(bits) % 8)
        return int(bits, 2).to_bytes(len(bits) // 8, "big") if bits else b""


# first run-length stage

def first_stage(data, limit):
    """Split data into sorted-block inputs of at most `limit` symbols each.

    Returns (block, source) pairs, where source is the slice of data the block
    expands to. A run that does not fit is cut, and its rest starts the next block.
    """
    blocks = []
    block = bytearray()
    start = 0
    index = 0
    while index < len(data):
        byte = data[index]
        end = index
        while end < len(data) and data[end] == byte and end - index < LONGEST_RUN:
            end += 1
        length = end - index
        coded = bytes([byte]) * length if length < 4 else bytes([byte] * 4 + [length - 4])
        space = limit - len(block)
        if len(coded) <= space:
            block += coded
            index = end
        else:
            # only a literal part of the run fits, at most three bytes
            take = min(space, length, 3)
            block += bytes([byte]) * take
            index += take
            blocks.append((bytes(block), data[start:index]))
            block = bytearray()
            start = index
    if block:
        blocks.append((bytes(block), data[start:]))
    return blocks


# sort, move-to-front and zero runs

def sort_block(block):
    """Sort all rotations; return the last column and the row of the block itself."""
    size = len(block)
    doubled = bytes(block) * 2
    order = sorted(range(size), key=lambda row: doubled[row:row + size])
    last = bytes(block[row - 1] for row in order)
    return last, order.index(0)


def run_symbols(count):
    symbols = []
    while count:
        if count & 1:
            symbols.append(RUNA)
            count = (count - 1) >> 1
        else:
            symbols.append(RUNB)
            count = (count - 2) >> 1
    return symbols


def mtf_symbols(last, used):
    front = list(used)
    symbols = []
    zeros = 0
    for byte in last:
        position = front.index(byte)
        if position == 0:
            zeros += 1
            continue
        symbols += run_symbols(zeros)
        zeros = 0
        front.insert(0, front.pop(position))
        symbols.append(position + 1)
    symbols += run_symbols(zeros)
    symbols.append(len(used) + 1)
    return symbols


def symbols_to_block(symbols, used):
    """Inverse of mtf_symbols, used for blocks built from chosen symbols."""
    front = list(used)
    block = bytearray()
    run = 0
    weight = 1
    for symbol in symbols[:-1]:
        if symbol <= RUNB:
            run += weight << symbol
            weight <<= 1
            continue
        block += bytes([front[0]]) * run
        run = 0
        weight = 1
        byte = front.pop(symbol - 1)
        front.insert(0, byte)
        block.append(byte)
    block += bytes([front[0]]) * run
    return bytes(block)


# code lengths

def huffman_lengths(weights):
    heap = [(weight, symbol, None) for symbol, weight in enumerate(weights)]
    heapq.heapify(heap)
    parent = {}
    serial = len(weights)
    while len(heap) > 1:
        first = heapq.heappop(heap)
        second = heapq.heappop(heap)
        node = ("node", serial)
        parent[first[1] if first[2] is None else first[2]] = node
        parent[second[1] if second[2] is None else second[2]] = node
        heapq.heappush(heap, (first[0] + second[0], serial, node))
        serial += 1
    lengths = []
    for symbol in range(len(weights)):
        depth = 0
        node = symbol
        while node in parent:
            node = parent[node]
            depth += 1
        lengths.append(max(depth, 1))
    return lengths


def limited_lengths(frequencies, max_length=MAX_CODE_LENGTH):
    """Huffman lengths; weights are halved until the longest code fits."""
    weights = [max(frequency, 1) for frequency in frequencies]
    while True:
        lengths = huffman_lengths(weights)
        if max(lengths) <= max_length:
            return lengths
        weights = [1 + weight // 2 for weight in weights]


def deep_length_set(count):
    """A complete set of `count` lengths whose longest two codes are 17 bits.

    A balanced code on `base` leaves has one of its deepest leaves replaced by
    a chain down to 17 bits. Fewer than 18 symbols only allow a shorter chain.
    """
    if count < MAX_CODE_LENGTH + 1:
        return list(range(1, count)) + [count - 1]
    base = count
    while True:
        depth = (base - 1).bit_length()
        if base + MAX_CODE_LENGTH - depth == count:
            break
        base -= 1
    deepest = 2 * (base - 2 ** (depth - 1))
    lengths = [depth - 1] * (base - deepest) + [depth] * (deepest - 1)
    lengths += list(range(depth + 1, MAX_CODE_LENGTH + 1)) + [MAX_CODE_LENGTH]
    return sorted(lengths)


def deep_lengths(frequencies):
    """Give the deep set to symbols by frequency; the two 17-bit codes go to used symbols."""
    order = sorted(range(len(frequencies)), key=lambda symbol: (-frequencies[symbol], symbol))
    used = [symbol for symbol in order if frequencies[symbol]]
    rarest = used[-2:] if len(used) >= 2 else []
    order = [symbol for symbol in order if symbol not in rarest] + rarest
    lengths = [0] * len(frequencies)
    for symbol, length in zip(order, deep_length_set(len(frequencies))):
        lengths[symbol] = length
    return lengths


def canonical_codes(lengths):
    codes = [0] * len(lengths)
    code = 0
    previous = 0
    for symbol in sorted(range(len(lengths)), key=lambda symbol: (lengths[symbol], symbol)):
        code <<= lengths[symbol] - previous
        previous = lengths[symbol]
        codes[symbol] = code
        code += 1
    return codes


def default_table_count(symbol_count):
    for limit, count in ((200, 2), (600, 3), (1200, 4), (2400, 5)):
        if symbol_count < limit:
            return count
    return 6


def choose_tables(symbols, alpha_size, table_count, deep=False, passes=4):
    """Assign each group of 50 symbols to a table and build the tables' lengths."""
    groups = [symbols[start:start + GROUP_SIZE] for start in range(0, len(symbols), GROUP_SIZE)]
    group_counts = []
    for group in groups:
        counts = {}
        for symbol in group:
            counts[symbol] = counts.get(symbol, 0) + 1
        group_counts.append(counts)
    build = deep_lengths if deep else limited_lengths

    selectors = [index * table_count // len(groups) for index in range(len(groups))]
    for step in range(passes + 1):
        tables = []
        for table in range(table_count):
            frequencies = [0] * alpha_size
            for counts, selector in zip(group_counts, selectors):
                if selector == table:
                    for symbol, count in counts.items():
                        frequencies[symbol] += count
            tables.append(build(frequencies))
        if step == passes:
            break
        selectors = [
            min(range(table_count),
                key=lambda table: sum(tables[table][symbol] * count for symbol, count in counts.items()))
            for counts in group_counts
        ]
    return tables, selectors


# bitstream

def write_block_header(writer, crc, orig_ptr, used, tables, selectors):
    writer.write(48, BLOCK_MARKER)
    writer.write(32, crc)
    writer.write(1, 0)
    writer.write(24, orig_ptr)

    ranges = sorted({byte >> 4 for byte in used})
    writer.write(16, sum(1 << (15 - high) for high in ranges))
    for high in ranges:
        writer.write(16, sum(1 << (15 - (byte & 15)) for byte in used if byte >> 4 == high))

    writer.write(3, len(tables))
    writer.write(15, len(selectors))
    recent = list(range(len(tables)))
    for table in selectors:
        index = recent.index(table)
        writer.write(index + 1, (1 << (index + 1)) - 2)
        recent.insert(0, recent.pop(index))

    for lengths in tables:
        current = lengths[0]
        writer.write(5, current)
        for length in lengths:
            while current < length:
                writer.write(2, 0b10)
                current += 1
            while current > length:
                writer.write(2, 0b11)
                current -= 1
            writer.write(1, 0)


def write_symbols(writer, tables, selectors, symbols, first_index=0):
    codes = [canonical_codes(lengths) for lengths in tables]
    for index, symbol in enumerate(symbols, first_index):
        table = selectors[index // GROUP_SIZE]
        writer.write(tables[table][symbol], codes[table][symbol])


def block_parts(block, table_count=None, deep=False):
    """Everything a block needs before it is written: orig_ptr, used, tables, selectors, symbols."""
    last, orig_ptr = sort_block(block)
    used = sorted(set(block))
    symbols = mtf_symbols(last, used)
    count = table_count or default_table_count(len(symbols))
    tables, selectors = choose_tables(symbols, len(used) + 2, count, deep)
    return orig_ptr, used, tables, selectors, symbols


def write_stream_header(writer, level):
    writer.write_bits(bit_text(b"BZh" + str(level).encode()))


def write_stream_end(writer, combined):
    writer.write(48, END_MARKER)
    writer.write(32, combined)


def bit_text(data):
    return "".join(format(byte, "08b") for byte in data)


def encode_blocks(writer, data, block_limit, table_count, deep, combined):
    for block, source in first_stage(data, block_limit):
        crc = block_crc(source)
        orig_ptr, used, tables, selectors, symbols = block_parts(block, table_count, deep)
        write_block_header(writer, crc, orig_ptr, used, tables, selectors)
        write_symbols(writer, tables, selectors, symbols)
        combined = combine_crc(combined, crc)
    return combined


def encode(data, block_limit=MAX_BLOCK, table_count=None, deep=False, level=1):
    """Compress data into one stream whose sorted blocks hold at most block_limit symbols."""
    writer = BitWriter()
    write_stream_header(writer, level)
    combined = encode_blocks(writer, data, block_limit, table_count, deep, 0)
    write_stream_end(writer, combined)
    return writer.to_bytes()


# planted marker patterns

PLANT_SYMBOLS = 40
PLANT_BYTES = bytes(range(0x61, 0x61 + 26)) + bytes(range(0x30, 0x30 + 10)) + b" .,\n"


def plant_table():
    """Crafting table for a 40-byte alphabet: short codes for move-to-front symbols.

    The zero-run symbols get 15 and 16 bits and the end of block 17 bits, all
    under the prefix 11111, so a parse of chosen bits rarely lands on them.
    """
    lengths = [15, 16] + [4] * 2 + [5] * 27 + list(range(6, 15)) + [17, 17]
    assert len(lengths) == PLANT_SYMBOLS + 2
    return lengths


def whole_block_bits(rng):
    """A complete block of one to three bytes, from its marker to its end-of-block code."""
    data = bytes(rng.choice(PLANT_BYTES) for _ in range(rng.randint(1, 3)))
    [(block, source)] = first_stage(data, MAX_BLOCK)
    orig_ptr, used, tables, selectors, symbols = block_parts(block, 2)
    writer = BitWriter()
    write_block_header(writer, block_crc(source), orig_ptr, used, tables, selectors)
    write_symbols(writer, tables, selectors, symbols)
    return writer.bits()


def plant_bits(kind, rng):
    """The bits to plant: a marker and, for block markers, the header that follows.

    Each failing kind breaks exactly one field of the dispatch check. A "near-N"
    kind is the block marker with its bit N (0 is the least significant) inverted,
    followed by a header that would pass. A "whole" kind is a complete small block.
    """
    if kind == "end":
        return format(END_MARKER, "048b")
    if kind == "whole":
        return whole_block_bits(rng)
    pattern = BLOCK_MARKER
    if kind.startswith("near-"):
        pattern ^= 1 << int(kind[5:])
        kind = "block-pass"
    marker = format(pattern, "048b") + format(rng.getrandbits(32), "032b")
    low_pointer = "0" * 12 + format(rng.getrandbits(12), "012b")
    high_pointer = format(rng.randrange(1 << 12, 1 << 24), "024b")
    symbol_map = format(rng.randrange(1, 1 << 16), "016b")
    fields = {
        "block": "1" + low_pointer + symbol_map,
        "block-pointer": "0" + high_pointer + symbol_map,
        "block-map": "0" + low_pointer + "0" * 16,
        "block-pass": "0" + low_pointer + symbol_map,
    }
    if kind not in fields:
        raise ValueError(f"unknown plant kind {kind}")
    return marker + fields[kind]


def parse_bits(bits, decode_tree, allowed):
    """Split bits into codewords of the crafting table; None if a symbol is not allowed."""
    symbols = []
    position = 0
    while position < len(bits):
        prefix = ""
        while prefix not in decode_tree:
            if position < len(bits):
                prefix += bits[position]
                position += 1
            else:
                prefix += "0"
        symbol = decode_tree[prefix]
        if symbol not in allowed:
            return None
        symbols.append(symbol)
    return symbols


def planted_block(plants, block_start, rng, tail_symbols=40):
    """Choose the symbols of a block so that each plant lands at its word offset.

    `plants` is a list of (kind, offset) with offset the bit within a 64-bit word,
    and `block_start` the stream bit where the block marker goes. Returns the
    sorted block, orig_ptr, used bytes, tables, selectors and symbols.
    """
    used = sorted(PLANT_BYTES)
    lengths = plant_table()
    codes = canonical_codes(lengths)
    decode_tree = {format(code, f"0{length}b"): symbol
                   for symbol, (code, length) in enumerate(zip(codes, lengths))}
    filler = [symbol for symbol in range(2, PLANT_SYMBOLS + 1) if lengths[symbol] <= 5]
    allowed = set(range(2, PLANT_SYMBOLS + 1))
    other_table = limited_lengths([1] * len(lengths))
    planted = [(kind, offset, plant_bits(kind, rng)) for kind, offset in plants]

    ending_groups = (tail_symbols + GROUP_SIZE) // GROUP_SIZE
    group_count = 2
    for _ in range(8):
        writer = BitWriter()
        write_block_header(writer, 0, 0, used, [lengths, other_table],
                           [0] * (group_count - 1) + [1] * ending_groups)
        position = block_start + writer.size
        symbols = []
        for kind, offset, bits in planted:
            target = position + 16
            target += (offset - target) % 64
            while target - position >= 8:
                symbol = rng.choice(filler)
                symbols.append(symbol)
                position += lengths[symbol]
            gap = target - position
            for _ in range(64):
                lead = format(rng.getrandbits(gap), f"0{gap}b") if gap else ""
                parsed = parse_bits(lead + bits, decode_tree, allowed)
                if parsed is not None:
                    break
            else:
                raise RuntimeError(f"{kind} plant cannot be parsed")
            symbols += parsed
            position += sum(lengths[symbol] for symbol in parsed)
        needed = len(symbols) // GROUP_SIZE + 2
        if needed == group_count:
            break
        group_count = needed
    else:
        raise RuntimeError("plant layout does not settle")

    # Free symbols fill the crafting groups and the last groups, which use the
    # other table. We keep only a block whose links form one cycle, so that the
    # decoded bytes sort back to this same block.
    free = GROUP_SIZE * (group_count - 1) - len(symbols)
    selectors = [0] * (group_count - 1) + [1] * ending_groups
    for _ in range(20000):
        filling = [rng.choice(filler) for _ in range(free)]
        ending = [rng.randrange(2, PLANT_SYMBOLS + 1) for _ in range(tail_symbols)]
        chosen = symbols + filling + ending + [PLANT_SYMBOLS + 1]
        block = symbols_to_block(chosen, used)
        if single_cycle(block):
            break
    else:
        raise RuntimeError("no single-cycle block found")
    orig_ptr = rng.randrange(len(block))
    return block, orig_ptr, used, [lengths, other_table], selectors, chosen


def single_cycle(block):
    """True if the sorted block is the sort of some block, not of a repeated one."""
    starts = [0] * 256
    for byte in block:
        starts[byte] += 1
    total = 0
    for byte in range(256):
        starts[byte], total = total, total + starts[byte]
    links = [0] * len(block)
    for index, byte in enumerate(block):
        links[starts[byte]] = index
        starts[byte] += 1
    row = links[0]
    steps = 1
    while row != 0:
        row = links[row]
        steps += 1
    return steps == len(block)


def encode_planted(head, plants, tail=b"", block_limit=MAX_BLOCK, table_count=None, seed=1, level=1,
                   tail_symbols=40):
    """Stream of head, one crafted block carrying the plants, then tail.

    The crafted block ends with tail_symbols free symbols after its plants.
    Returns the stream and the bytes it decodes to.
    """
    rng = random.Random(seed)
    writer = BitWriter()
    write_stream_header(writer, level)
    combined = encode_blocks(writer, head, block_limit, table_count, False, 0)

    block, orig_ptr, used, tables, selectors, symbols = planted_block(plants, writer.size, rng,
                                                                      tail_symbols)
    output = bytes(expand_runs(unsort(block, orig_ptr)))
    crc = block_crc(output)
    write_block_header(writer, crc, orig_ptr, used, tables, selectors)
    write_symbols(writer, tables, selectors, symbols)
    combined = combine_crc(combined, crc)

    combined = encode_blocks(writer, tail, block_limit, table_count, False, combined)
    write_stream_end(writer, combined)
    return writer.to_bytes(), head + output + tail


def parse_plants(text):
    plants = []
    for item in text.split(","):
        kind, offset = item.split("@")
        plants.append((kind, int(offset)))
    return plants


def main(arguments):
    parser = argparse.ArgumentParser(description="Write a block-sort stream.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--limit", type=int, default=MAX_BLOCK, help="sorted symbols per block")
    parser.add_argument("--tables", type=int, choices=range(2, 7), help="tables per block")
    parser.add_argument("--deep", action="store_true", help="codes down to 17 bits in every table")
    parser.add_argument("--level", type=int, default=1, choices=range(1, 10))
    parser.add_argument("--plant", type=parse_plants,
                        help="crafted block after the data, e.g. block@0,end@63,block-pass@17")
    parser.add_argument("--seed", type=int, default=1)
    options = parser.parse_args(arguments)

    with open(options.input, "rb") as source:
        data = source.read()
    if options.plant:
        stream, output = encode_planted(data, options.plant, b"", options.limit, options.tables,
                                        options.seed, options.level)
    else:
        stream = encode(data, options.limit, options.tables, options.deep, options.level)
        output = data
    with open(options.output, "wb") as target:
        target.write(stream)
    print(f"{len(output)} bytes as a stream of {len(stream)} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
