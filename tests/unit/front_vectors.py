#!/usr/bin/env python3
"""Link words and expected Huffman symbols for the lane front end testbench."""

import argparse
import bz2
import random

BLOCK_MAGIC = 0x314159265359


class BitStream:
    def __init__(self, bits):
        self.bits = bits
        self.pos = 0

    def get(self, count):
        if self.pos + count > len(self.bits):
            raise EOFError("stream ended")
        value = int(self.bits[self.pos:self.pos + count], 2) if count else 0
        self.pos += count
        return value


def to_bits(data):
    return "".join(f"{byte:08b}" for byte in data)


def decode_block(bits):
    """Huffman stage of one block, as bzip2's decoder does it, from the block marker."""
    stream = BitStream(bits)
    fields = {}
    assert stream.get(48) == BLOCK_MAGIC
    fields["crc"] = stream.get(32)
    assert stream.get(1) == 0
    fields["orig_ptr"] = stream.get(24)

    used = []
    in_use16 = stream.get(16)
    for i in range(16):
        if in_use16 & (0x8000 >> i):
            submap = stream.get(16)
            for j in range(16):
                if submap & (0x8000 >> j):
                    used.append(16 * i + j)
    alpha = len(used) + 2
    fields["used"] = used
    fields["alpha"] = alpha
    fields["map_end"] = stream.pos

    groups = stream.get(3)
    selector_count = stream.get(15)
    fields["groups"] = groups
    fields["selector_count"] = selector_count
    fields["selectors_at"] = stream.pos
    order = list(range(groups))
    selectors = []
    for _ in range(selector_count):
        j = 0
        while stream.get(1):
            j += 1
        value = order.pop(j)
        order.insert(0, value)
        selectors.append(value)

    fields["lengths_at"] = stream.pos
    tables = []
    for _ in range(groups):
        current = stream.get(5)
        lengths = []
        for _ in range(alpha):
            while True:
                assert 1 <= current <= 20
                if not stream.get(1):
                    break
                current += -1 if stream.get(1) else 1
            lengths.append(current)
        tables.append(lengths)
    fields["tables"] = tables
    fields["tables_end"] = stream.pos

    decode = []
    for lengths in tables:
        min_len, max_len = min(lengths), max(lengths)
        perm = [j for n in range(min_len, max_len + 1) for j in range(alpha) if lengths[j] == n]
        base = [0] * 23
        for n in lengths:
            base[n + 1] += 1
        for i in range(1, 23):
            base[i] += base[i - 1]
        limit = [0] * 23
        vec = 0
        for i in range(min_len, max_len + 1):
            vec += base[i + 1] - base[i]
            limit[i] = vec - 1
            vec <<= 1
        for i in range(min_len + 1, max_len + 1):
            base[i] = ((limit[i - 1] + 1) << 1) - base[i]
        decode.append((min_len, limit, base, perm))

    symbols = []
    group = -1
    left = 0
    while True:
        if left == 0:
            group += 1
            left = 50
            min_len, limit, base, perm = decode[selectors[group]]
        left -= 1
        length = min_len
        code = stream.get(length)
        while code > limit[length]:
            length += 1
            code = (code << 1) | stream.get(1)
        symbol = perm[code - base[length]]
        symbols.append(symbol)
        if symbol == alpha - 1:
            break
    fields["symbols"] = symbols
    fields["block_bits"] = stream.pos
    return fields


def link_words(bits, start_bit, rng, cut_bits=None):
    """Pack the marker-aligned bits behind start_bit filler bits into 64-bit words."""
    filler = "".join(rng.choice("01") for _ in range(start_bit))
    body = filler + bits
    if cut_bits is not None:
        body = body[:start_bit + cut_bits]
    body_bytes = (len(body) + 7) // 8
    body = body.ljust(body_bytes * 8, "0")
    words = []
    for at in range(0, len(body), 64):
        chunk = body[at:at + 64]
        valid = len(chunk) // 8
        chunk = chunk.ljust(64, "0" if rng.random() < 0.5 else "1")
        words.append([int(chunk, 2), valid])
    return words


def set_bits(bits, at, width, value):
    return bits[:at] + format(value, f"0{width}b") + bits[at + width:]


def text_like(rng, size):
    syllables = ["th", "e", "an", "re", "on", "at", "en", "nd", "ti", "es", "or", "te",
                 "of", "ed", "is", "it", "al", "ar", "st", "to", "nt", "ng", "se", "ha",
                 "as", "ou", "io", "le", "ve", "co", "me", "de", "hi", "ri", "ro", "ic"]
    words = ["".join(rng.choice(syllables) for _ in range(rng.randint(1, 4))) for _ in range(300)]
    text = []
    while sum(len(w) + 1 for w in text) < size:
        word = rng.choice(words)
        if rng.random() < 0.1:
            word = word.capitalize()
        if rng.random() < 0.05:
            word += rng.choice([".", ",", ";", "\n"])
        text.append(word)
    return " ".join(text).encode()[:size]


def make_inputs(rng):
    inputs = []
    inputs.append(("tiny", b"a"))
    inputs.append(("two_tables", b"Plumbago is a genus of flowering plants. " * 6))
    inputs.append(("runs", b"a" * 700 + b"b" * 300 + bytes(rng.choice(b"abc") for _ in range(200))))
    inputs.append(("full_alphabet", bytes(range(256)) * 2 + bytes(rng.randrange(256) for _ in range(300))))
    inputs.append(("text_6_tables", text_like(rng, 4000)))
    inputs.append(("random_6_tables", bytes(rng.randrange(256) for _ in range(4000))))
    inputs.append(("skewed", bytes(min(255, int(rng.expovariate(0.05))) for _ in range(3000))))
    return inputs


def synthetic_block(used, tables, selectors, symbols, orig_ptr=0, crc=0x12345678):
    """Block bits from chosen code lengths and symbols, for cases bz2 never writes."""
    bits = format(BLOCK_MAGIC, "048b") + format(crc, "032b") + "0" + format(orig_ptr, "024b")
    groups16 = sorted({b // 16 for b in used})
    bits += "".join("1" if i in groups16 else "0" for i in range(16))
    for i in groups16:
        bits += "".join("1" if 16 * i + j in used else "0" for j in range(16))
    bits += format(len(tables), "03b") + format(len(selectors), "015b")
    order = list(range(len(tables)))
    for value in selectors:
        j = order.index(value)
        bits += "1" * j + "0"
        order.insert(0, order.pop(j))
    codes = []
    for lengths in tables:
        current = lengths[0]
        bits += format(current, "05b")
        for n in lengths:
            while current != n:
                bits += "10" if n > current else "11"
                current += 1 if n > current else -1
            bits += "0"
        table_codes = {}
        code = 0
        for n in range(1, 18):
            for j, m in enumerate(lengths):
                if m == n:
                    table_codes[j] = format(code, f"0{n}b")
                    code += 1
            code <<= 1
        codes.append(table_codes)
    for index, symbol in enumerate(symbols):
        if isinstance(symbol, str):
            bits += symbol
        else:
            bits += codes[selectors[index // 50]][symbol]
    return bits + "0" * 64


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    cases = []
    for name, data in make_inputs(rng):
        stream = bz2.compress(data, 9)
        bits = to_bits(stream)[32:]
        fields = decode_block(bits)
        start_bit = rng.randrange(64)
        cases.append((name, link_words(bits, start_bit, rng), start_bit, 0, fields))

    text = bz2.compress(text_like(rng, 2000), 9)
    bits = to_bits(text)[32:]
    fields = decode_block(bits)

    bad = set_bits(bits, 48 + 32, 1, 1)
    cases.append(("randomised", link_words(bad, 5, rng), 5, 1, fields))
    bad = set_bits(bits, 48 + 32 + 1, 24, 5000)
    cases.append(("orig_ptr_range", link_words(bad, 17, rng), 17, 1, fields))
    bad = set_bits(bits, fields["map_end"], 3, 7)
    cases.append(("seven_tables", link_words(bad, 40, rng), 40, 2, fields))
    bad = set_bits(bits, fields["map_end"] + 3, 15, 0)
    cases.append(("no_selectors", link_words(bad, 63, rng), 63, 3, fields))
    bad = set_bits(bits, fields["map_end"] + 3, 15, 129)
    cases.append(("many_selectors", link_words(bad, 0, rng), 0, 3, fields))
    bad = set_bits(bits, fields["selectors_at"], fields["groups"] + 1, (1 << (fields["groups"] + 1)) - 2)
    cases.append(("selector_range", link_words(bad, 9, rng), 9, 3, fields))
    bad = set_bits(bits, fields["lengths_at"], 5, 0)
    cases.append(("length_zero", link_words(bad, 33, rng), 33, 4, fields))
    bad = set_bits(bits, fields["lengths_at"], 5, 18)
    cases.append(("length_high", link_words(bad, 12, rng), 12, 4, fields))
    cut = (fields["tables_end"] + fields["block_bits"]) // 2
    cases.append(("truncated", link_words(bits, 21, rng, cut), 21, 8, fields))
    cases.append(("truncated_header", link_words(bits, 50, rng, 100), 50, 8, fields))

    # lengths 1 to 17 in one table, with 17-bit codes at the end of each group
    used = list(range(0x40, 0x50))
    deep = list(range(1, 18)) + [17]
    shallow = [5] * 18
    shallow[0] = 4
    shallow[1] = 4
    symbols = []
    for group in range(7):
        symbols += [rng.choice([16, 15, 14, 0, 1, 2, 3]) for _ in range(48)] + [rng.randrange(17), 16]
    symbols += [3, 17]
    selectors = [0, 1, 0, 0, 1, 1, 0, 1]
    bits = synthetic_block(used, [deep, shallow], selectors, symbols, orig_ptr=77)
    fields = decode_block(bits)
    cases.append(("lengths_1_to_17", link_words(bits, 31, rng), 31, 0, fields))

    # incomplete code: 111 matches no symbol
    bits = synthetic_block([0x61], [[1, 2, 3], [1, 2, 3]], [0], [0, 1, "111"])
    fields = {"orig_ptr": 0, "crc": 0x12345678, "alpha": 3, "used": [0x61], "groups": 2,
              "block_bits": 0, "symbols": []}
    cases.append(("no_match", link_words(bits, 3, rng), 3, 5, fields))

    # more groups than selectors
    bits = synthetic_block([0x61], [[1, 2, 2], [2, 2, 1]], [1], [0] * 50 + ["0000"])
    cases.append(("selectors_short", link_words(bits, 44, rng), 44, 3, fields))
    with open(args.out, "w") as out:
        for name, words, start_bit, error, fields in cases:
            symbols = fields["symbols"] if error == 0 else []
            out.write(f"case {name} {len(words)} {start_bit} {error} {len(symbols)} "
                      f"{fields['groups']} {fields['alpha']}\n")
            for index, (word, valid) in enumerate(words):
                last = index == len(words) - 1
                out.write(f"w {1 if index == 0 else 0} {1 if last else 0} {valid} {word:016x}\n")
            symbol_map = sum(1 << b for b in fields["used"])
            out.write(f"h {fields['orig_ptr']:06x} {fields['crc']:08x} {fields['alpha']} "
                      f"{fields['block_bits']} {symbol_map:064x}\n")
            for index, symbol in enumerate(symbols):
                out.write(f"s {symbol} {1 if index == len(symbols) - 1 else 0}\n")
    print(f"{len(cases)} cases written to {args.out}")


if __name__ == "__main__":
    main()
