#!/usr/bin/env python3
"""Reference model of the Plumbago-BSD decompressor, one stream per input packet."""

import sys

BLOCK_MARKER = 0x314159265359
END_MARKER = 0x177245385090
MAX_BLOCK = 4096
MAX_CODE_LENGTH = 17
GROUP_SIZE = 50
CHECKED_HEADER_BITS = 121
STREAM_HEADER_BITS = 32

COUNTER_NAMES = (
    "streams_ok",
    "streams_failed",
    "blocks_ok",
    "block_crc_errors",
    "stream_crc_errors",
    "decode_errors",
    "format_errors",
    "candidates_discarded",
    "bytes_out",
)

# lane error codes
HEADER_FIELD = 1
TABLE_COUNT = 2
SELECTOR = 3
CODE_LENGTH = 4
NO_CODE = 5
OVERFLOW = 6
POINTER = 7
TRUNCATED = 8


class DecodeError(Exception):
    def __init__(self, code, where):
        super().__init__(f"error {code} at bit {where}")
        self.code = code
        self.where = where


def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = (crc << 1) ^ 0x04C11DB7 if crc & 0x80000000 else crc << 1
        table.append(crc & 0xFFFFFFFF)
    return table


CRC_TABLE = _crc_table()


def block_crc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24) ^ byte]
    return crc ^ 0xFFFFFFFF


def combine_crc(combined, crc):
    return (((combined << 1) | (combined >> 31)) & 0xFFFFFFFF) ^ crc


def bit_string(data):
    if not data:
        return ""
    return format(int.from_bytes(data, "big"), f"0{8 * len(data)}b")


class BitReader:
    def __init__(self, bits, position):
        self.bits = bits
        self.position = position

    def read(self, count):
        end = self.position + count
        if end > len(self.bits):
            raise DecodeError(TRUNCATED, len(self.bits))
        value = int(self.bits[self.position:end], 2)
        self.position = end
        return value


class HuffmanTable:
    """Canonical code decoded by limit per length, as in the format's decoder."""

    def __init__(self, lengths):
        self.min_length = min(lengths)
        self.max_length = max(lengths)
        self.symbols = sorted(range(len(lengths)), key=lambda symbol: (lengths[symbol], symbol))
        self.first = {}
        self.limit = {}
        self.offset = {}
        code = 0
        index = 0
        for length in range(1, self.max_length + 1):
            count = lengths.count(length)
            self.first[length] = code
            self.limit[length] = code + count - 1
            self.offset[length] = index
            code = (code + count) << 1
            index += count

    def decode(self, reader):
        start = reader.position
        length = self.min_length
        code = reader.read(length)
        while code > self.limit[length]:
            length += 1
            if length > self.max_length:
                raise DecodeError(NO_CODE, start)
            code = (code << 1) | reader.read(1)
        index = self.offset[length] + code - self.first[length]
        if not 0 <= index < len(self.symbols):
            raise DecodeError(NO_CODE, start)
        return self.symbols[index]


def unsort(block, orig_ptr):
    """Invert the block sort by following the pointer from each row to the next."""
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
    output = bytearray(len(block))
    row = links[orig_ptr]
    for index in range(len(block)):
        output[index] = block[row]
        row = links[row]
    return output


def expand_runs(block):
    """Undo the first run-length stage: four equal bytes are followed by a count."""
    output = bytearray()
    previous = -1
    repeats = 0
    index = 0
    while index < len(block):
        byte = block[index]
        index += 1
        output.append(byte)
        repeats = repeats + 1 if byte == previous else 1
        previous = byte
        if repeats == 4 and index < len(block):
            output.extend(bytes([byte]) * block[index])
            index += 1
            previous = -1
            repeats = 0
    return output


class Block:
    def __init__(self, start):
        self.start = start
        self.end = None
        self.stored_crc = None
        self.orig_ptr = None
        self.used = []
        self.table_count_at = None
        self.table_count = None
        self.mtf_positions = set()
        self.longest_code = None
        self.data_at = None
        self.sorted_block = None
        self.output = None
        self.crc = None


def decode_block(bits, start):
    """Decode the block whose marker starts at bit `start`; raises DecodeError."""
    block = Block(start)
    reader = BitReader(bits, start + 48)

    # header
    block.stored_crc = reader.read(32)
    randomised = reader.read(1)
    block.orig_ptr = reader.read(24)
    if randomised or block.orig_ptr >= MAX_BLOCK:
        raise DecodeError(HEADER_FIELD, start)

    # symbol map
    ranges = reader.read(16)
    for high in range(16):
        if ranges >> (15 - high) & 1:
            row = reader.read(16)
            for low in range(16):
                if row >> (15 - low) & 1:
                    block.used.append(16 * high + low)
    if not block.used:
        raise DecodeError(TABLE_COUNT, reader.position)
    alpha_size = len(block.used) + 2
    end_of_block = alpha_size - 1

    # table count and selectors
    block.table_count_at = reader.position
    table_count = block.table_count = reader.read(3)
    if not 2 <= table_count <= 6:
        raise DecodeError(TABLE_COUNT, block.table_count_at)
    selector_count = reader.read(15)
    if selector_count == 0:
        raise DecodeError(SELECTOR, reader.position)
    recent = list(range(table_count))
    selectors = []
    for _ in range(selector_count):
        index = 0
        while reader.read(1):
            index += 1
            if index >= table_count:
                raise DecodeError(SELECTOR, reader.position)
        block.mtf_positions.add(index)
        table = recent.pop(index)
        recent.insert(0, table)
        selectors.append(table)

    # code lengths, delta coded; every step must stay in range
    tables = []
    for _ in range(table_count):
        length = reader.read(5)
        lengths = []
        for _ in range(alpha_size):
            while True:
                if not 1 <= length <= MAX_CODE_LENGTH:
                    raise DecodeError(CODE_LENGTH, reader.position)
                if not reader.read(1):
                    break
                length += -1 if reader.read(1) else 1
            lengths.append(length)
        tables.append(HuffmanTable(lengths))
    block.longest_code = max(table.max_length for table in tables)

    # symbols, zero runs and move-to-front
    block.data_at = reader.position
    front = list(block.used)
    sorted_block = bytearray()
    run = 0
    run_weight = 1
    group = 0
    left_in_group = 0
    while True:
        if left_in_group == 0:
            if group >= selector_count:
                raise DecodeError(SELECTOR, reader.position)
            table = tables[selectors[group]]
            group += 1
            left_in_group = GROUP_SIZE
        left_in_group -= 1
        symbol = table.decode(reader)

        if symbol <= 1:
            run += run_weight << symbol
            run_weight <<= 1
            if run > MAX_BLOCK - len(sorted_block):
                raise DecodeError(OVERFLOW, reader.position)
            continue
        if run:
            sorted_block.extend(bytes([front[0]]) * run)
            run = 0
            run_weight = 1
        if symbol == end_of_block:
            break
        if len(sorted_block) >= MAX_BLOCK:
            raise DecodeError(OVERFLOW, reader.position)
        byte = front.pop(symbol - 1)
        front.insert(0, byte)
        sorted_block.append(byte)

    block.end = reader.position
    if not sorted_block or block.orig_ptr >= len(sorted_block):
        raise DecodeError(POINTER, block.end)

    block.sorted_block = bytes(sorted_block)
    block.output = bytes(expand_runs(unsort(sorted_block, block.orig_ptr)))
    block.crc = block_crc(block.output)
    return block


def find_candidates(bits):
    """Marker offsets whose following header passes the dispatch check."""
    pattern = format(BLOCK_MARKER, "048b")
    candidates = []
    start = bits.find(pattern)
    while start >= 0:
        if (
            start + CHECKED_HEADER_BITS <= len(bits)
            and bits[start + 80] == "0"
            and bits[start + 81:start + 93] == "0" * 12
            and bits[start + 105:start + 121] != "0" * 16
        ):
            candidates.append(start)
        start = bits.find(pattern, start + 1)
    return candidates


def end_marker_at(bits, position):
    """True if the end marker starts here and its CRC and pad fill the packet."""
    if bits[position:position + 48] != format(END_MARKER, "048b"):
        return False
    trailer_end = position + 80
    return trailer_end <= len(bits) and (trailer_end + 7) // 8 * 8 == len(bits)


class StreamResult:
    def __init__(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.output = bytearray()
        self.blocks = []
        self.failure = None
        self.error_code = None
        self.end_at = None
        self.symbols = 0


def decode_stream(packet):
    """Decode one packet as one stream and return its output and counters."""
    result = StreamResult()
    counters = result.counters
    bits = bit_string(packet)

    def fail(kind, code=None):
        result.failure = kind
        result.error_code = code
        counters[kind] += 1
        counters["streams_failed"] += 1

    header_ok = len(packet) >= 4 and packet[:3] == b"BZh" and 0x31 <= packet[3] <= 0x39
    if not header_ok:
        fail("format_errors")
        return result

    candidates = find_candidates(bits)
    next_candidate = 0
    position = STREAM_HEADER_BITS
    combined = 0
    crc_missed = False

    while True:
        while next_candidate < len(candidates) and candidates[next_candidate] < position:
            counters["candidates_discarded"] += 1
            next_candidate += 1

        if next_candidate < len(candidates) and candidates[next_candidate] == position:
            next_candidate += 1
            try:
                block = decode_block(bits, position)
            except DecodeError as error:
                fail("decode_errors", error.code)
                break
            result.blocks.append(block)
            result.output += block.output
            result.symbols += len(block.sorted_block)
            combined = combine_crc(combined, block.crc)
            if block.crc == block.stored_crc:
                counters["blocks_ok"] += 1
            else:
                counters["block_crc_errors"] += 1
                crc_missed = True
            position = block.end
            continue

        if end_marker_at(bits, position):
            result.end_at = position
            if int(bits[position + 48:position + 80], 2) != combined:
                counters["stream_crc_errors"] += 1
                crc_missed = True
            if crc_missed:
                counters["streams_failed"] += 1
            else:
                counters["streams_ok"] += 1
        else:
            fail("format_errors")
        break

    counters["bytes_out"] = len(result.output) & 0xFFFFFFFF
    return result


def output_words(data):
    """Pack bytes into (tdata, tkeep, tlast) beats; an empty packet is one empty beat."""
    if not data:
        return [(0, 0, 1)]
    beats = []
    for offset in range(0, len(data), 8):
        chunk = data[offset:offset + 8]
        tlast = 1 if offset + 8 >= len(data) else 0
        beats.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, tlast))
    return beats


def beat_line(beat):
    tdata, tkeep, tlast = beat
    return f"{tlast:02x}{tkeep:02x}{tdata:016x}"


def read_beats(lines):
    """Split hex beat lines back into packets of bytes."""
    packets = []
    packet = bytearray()
    for line in lines:
        line = line.strip()
        if not line:
            continue
        word = int(line, 16)
        tdata = word & (2**64 - 1)
        tkeep = (word >> 64) & 0xFF
        tlast = (word >> 72) & 1
        width = bin(tkeep).count("1")
        packet += tdata.to_bytes(8, "little")[:width]
        if tlast:
            packets.append(bytes(packet))
            packet = bytearray()
    return packets


class Model:
    """Runs packets through the decoder and keeps the counters as the hardware does."""

    def __init__(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.symbols = 0
        self.results = []

    def run(self, packet):
        result = decode_stream(packet)
        for name in COUNTER_NAMES:
            self.counters[name] += result.counters[name]
        self.counters["bytes_out"] &= 0xFFFFFFFF
        self.symbols += result.symbols
        self.results.append(result)
        return result


def main(arguments):
    if not arguments:
        print("usage: bsd_model.py IN.bin|CASE.in.hex ...", file=sys.stderr)
        return 2
    model = Model()
    for name in arguments:
        if name.endswith(".hex"):
            with open(name) as source:
                packets = read_beats(source)
        else:
            with open(name, "rb") as source:
                packets = [source.read()]
        for packet in packets:
            model.run(packet)
    total = sum(len(result.output) for result in model.results)
    print(f"decoded_bytes {total}")
    for name in COUNTER_NAMES:
        print(f"{name} {model.counters[name]}")
    print(f"sorted_symbols {model.symbols}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
