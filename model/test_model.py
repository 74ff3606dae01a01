"""Encoder and model checks against Python's bz2."""

import bz2
import random
import unittest

import bsd_encode
import bsd_model


def text(size, seed):
    rng = random.Random(seed)
    words = ["block", "sort", "stream", "lane", "table", "marker", "code", "the", "a", "of", "and"]
    out = []
    while sum(len(word) + 1 for word in out) < size:
        out.append(rng.choice(words))
    return " ".join(out).encode()[:size]


def flip(packet, position):
    data = bytearray(packet)
    data[position // 8] ^= 0x80 >> (position % 8)
    return bytes(data)


def put(packet, position, width, value):
    bits = bsd_model.bit_string(packet)
    bits = bits[:position] + format(value, f"0{width}b") + bits[position + width:]
    return int(bits, 2).to_bytes(len(packet), "big")


def samples():
    rng = random.Random(7)
    return {
        "empty": b"",
        "one byte": b"Z",
        "text": text(20000, 1),
        "random": bytes(rng.randrange(256) for _ in range(12000)),
        "runs": b"a" * 1000 + b"b" * 4 + b"c" * 259 + b"d" * 260 + b"e" * 3 + b"a" * 5,
        "two values": bytes(rng.choice(b"xy") for _ in range(6000)),
        "all values": bytes(range(256)) * 12,
    }


class Bz2StreamsTest(unittest.TestCase):
    def test_small_bz2_streams_decode(self):
        for name, data in samples().items():
            for level in (1, 9):
                stream = bz2.compress(data[:4000], level)
                with self.subTest(name=name, level=level):
                    result = bsd_model.decode_stream(stream)
                    self.assertEqual(result.output, data[:4000])
                    self.assertEqual(result.counters["streams_ok"], 1)
                    self.assertEqual(result.counters["bytes_out"], len(data[:4000]))

    def test_block_over_limit_is_refused(self):
        for seed in range(40):
            data = text(4500, seed)
            stream = bz2.compress(data)
            candidates = bsd_model.find_candidates(bsd_model.bit_string(stream))
            if candidates == [32]:
                break
        else:
            self.fail("no stream with a dispatchable oversized block")
        result = bsd_model.decode_stream(stream)
        self.assertEqual(result.error_code, bsd_model.OVERFLOW)
        self.assertEqual(result.counters["decode_errors"], 1)
        self.assertEqual(result.counters["streams_failed"], 1)
        self.assertEqual(result.output, b"")


class EncoderTest(unittest.TestCase):
    def check(self, data, **options):
        stream = bsd_encode.encode(data, **options)
        self.assertEqual(bz2.decompress(stream), data)
        result = bsd_model.decode_stream(stream)
        self.assertEqual(result.output, data)
        self.assertEqual(result.counters["streams_ok"], 1)
        self.assertEqual(result.counters["blocks_ok"], len(result.blocks))
        return result

    def test_round_trip(self):
        for name, data in samples().items():
            with self.subTest(name=name):
                result = self.check(data)
                for block in result.blocks:
                    self.assertLessEqual(len(block.sorted_block), bsd_model.MAX_BLOCK)

    def test_block_limit(self):
        for limit in (1, 5, 100, 1000):
            for name, data in samples().items():
                with self.subTest(limit=limit, name=name):
                    result = self.check(data[:3000], block_limit=limit)
                    lengths = [len(block.sorted_block) for block in result.blocks]
                    self.assertTrue(all(length <= limit for length in lengths))

    def test_full_blocks(self):
        result = self.check(text(30000, 3))
        lengths = [len(block.sorted_block) for block in result.blocks]
        self.assertEqual(lengths[:-1], [bsd_model.MAX_BLOCK] * (len(lengths) - 1))

    def test_table_counts(self):
        data = samples()["random"][:5000]
        for count in range(2, 7):
            with self.subTest(tables=count):
                result = self.check(data, table_count=count)
                self.assertEqual({block.table_count for block in result.blocks}, {count})

    def test_deep_codes(self):
        data = samples()["all values"]
        for count in (2, 6):
            with self.subTest(tables=count):
                result = self.check(data, table_count=count, deep=True)
                self.assertEqual(result.blocks[0].longest_code, 17)

    def test_deep_length_sets_are_complete(self):
        for count in range(3, 259):
            lengths = bsd_encode.deep_length_set(count)
            self.assertEqual(len(lengths), count)
            self.assertEqual(sum(2.0 ** -length for length in lengths), 1.0)
            self.assertLessEqual(max(lengths), bsd_model.MAX_CODE_LENGTH)


class PlantTest(unittest.TestCase):
    def positions(self, bits, marker):
        pattern = format(marker, "048b")
        found = []
        start = bits.find(pattern)
        while start >= 0:
            found.append(start)
            start = bits.find(pattern, start + 1)
        return found

    def test_markers_land_at_offsets(self):
        head = text(1500, 4)
        plants = [("block", 0), ("end", 63), ("block-map", 30), ("end", 0)]
        stream, output = bsd_encode.encode_planted(head, plants, text(700, 5), block_limit=800, seed=3)
        self.assertEqual(bz2.decompress(stream), output)
        result = bsd_model.decode_stream(stream)
        self.assertEqual(result.output, output)
        self.assertEqual(result.counters["streams_ok"], 1)
        self.assertEqual(result.counters["candidates_discarded"], 0)

        bits = bsd_model.bit_string(stream)
        starts = [block.start for block in result.blocks]
        inside = [position % 64 for position in self.positions(bits, bsd_model.BLOCK_MARKER)
                  if position not in starts]
        ends = [position % 64 for position in self.positions(bits, bsd_model.END_MARKER)
                if position != result.end_at]
        self.assertEqual(inside, [0, 30])
        self.assertEqual(ends, [63, 0])

    def test_passing_candidates_are_discarded(self):
        plants = [("block-pass", 5), ("block-pass", 63)]
        stream, output = bsd_encode.encode_planted(text(900, 6), plants, text(900, 7), seed=9)
        self.assertEqual(bz2.decompress(stream), output)
        result = bsd_model.decode_stream(stream)
        self.assertEqual(result.output, output)
        self.assertEqual(result.counters["candidates_discarded"], 2)
        self.assertEqual(result.counters["blocks_ok"], 3)


class StreamRulesTest(unittest.TestCase):
    def setUp(self):
        self.data = text(3000, 8)
        self.stream = bsd_encode.encode(self.data, block_limit=1000)
        self.good = bsd_model.decode_stream(self.stream)
        self.blocks = self.good.blocks

    def test_block_crc_mismatch_keeps_bytes(self):
        result = bsd_model.decode_stream(flip(self.stream, self.blocks[1].start + 60))
        self.assertEqual(result.output, self.data)
        self.assertEqual(result.counters["block_crc_errors"], 1)
        self.assertEqual(result.counters["stream_crc_errors"], 0)
        self.assertEqual(result.counters["blocks_ok"], 2)
        self.assertEqual(result.counters["streams_failed"], 1)

    def test_combined_crc_mismatch(self):
        result = bsd_model.decode_stream(flip(self.stream, self.good.end_at + 70))
        self.assertEqual(result.counters["stream_crc_errors"], 1)
        self.assertEqual(result.counters["streams_failed"], 1)
        self.assertEqual(result.output, self.data)

    def test_missing_block_is_format_error(self):
        result = bsd_model.decode_stream(flip(self.stream, self.blocks[1].start + 3))
        self.assertEqual(result.counters["format_errors"], 1)
        self.assertEqual(result.output, self.blocks[0].output)

    def test_truncated_stream(self):
        cut = (self.blocks[2].start + 400) // 8
        result = bsd_model.decode_stream(self.stream[:cut])
        self.assertEqual(result.error_code, bsd_model.TRUNCATED)
        self.assertEqual(result.counters["decode_errors"], 1)
        self.assertEqual(len(result.blocks), 2)

    def test_bad_stream_header(self):
        result = bsd_model.decode_stream(b"BZh0" + self.stream[4:])
        self.assertEqual(result.counters["format_errors"], 1)
        self.assertEqual(result.counters["candidates_discarded"], 0)
        self.assertEqual(result.output, b"")

    def test_trailing_byte_is_format_error(self):
        result = bsd_model.decode_stream(self.stream + b"\0")
        self.assertEqual(result.counters["format_errors"], 1)
        self.assertEqual(result.output, self.data)

    def test_bad_table_count(self):
        for count in (0, 1, 7):
            damaged = put(self.stream, self.blocks[0].table_count_at, 3, count)
            result = bsd_model.decode_stream(damaged)
            self.assertEqual(result.error_code, bsd_model.TABLE_COUNT)
            self.assertEqual(result.counters["decode_errors"], 1)


class BeatTest(unittest.TestCase):
    def test_packets_round_trip(self):
        packets = [b"", b"x", bytes(range(8)), bytes(range(21))]
        lines = []
        for packet in packets:
            beats = bsd_model.output_words(packet)
            self.assertEqual(len(beats), max(1, -(-len(packet) // 8)))
            lines += [bsd_model.beat_line(beat) for beat in beats]
        self.assertTrue(all(len(line) == 20 for line in lines))
        self.assertEqual(lines[0], "01000000000000000000")
        self.assertEqual(bsd_model.read_beats(lines), packets)


if __name__ == "__main__":
    unittest.main()
