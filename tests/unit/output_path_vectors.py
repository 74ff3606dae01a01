#!/usr/bin/env python3
"""Vectors for the output path testbench: merge records, lane words and the
expected m_axis beats and events, with block CRCs taken from Python's bz2."""

import argparse
import bz2
import os
import random

LANES = 8


def block_crc(data):
    # bz2 writes a single block for inputs this small, and its header's block CRC
    # sits in bytes 10 to 13 after "BZh9" and the block marker.
    stream = bz2.compress(data)
    assert stream[4:10] == bytes.fromhex("314159265359")
    return int.from_bytes(stream[10:14], "big")


def reference_crc(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ 0x04C11DB7) if crc & 0x80000000 else crc << 1
            crc &= 0xFFFFFFFF
    return crc ^ 0xFFFFFFFF


def text_bytes(rng, length):
    words = [b"block", b"sort", b"lane", b"merge", b"the", b"of", b"and", b"bytes", b"\n"]
    out = bytearray()
    while len(out) < length:
        out += rng.choice(words) + b" "
    return bytes(out[:length])


def random_bytes(rng, length):
    kind = rng.randrange(3)
    if kind == 0:
        return text_bytes(rng, length)
    if kind == 1:
        return bytes(rng.randrange(256) for _ in range(length))
    return bytes([rng.randrange(256)]) * length


def make_streams(rng, count):
    lengths = [1, 7, 8, 9, 15, 16, 17, 4500, 64, 3, 5]
    streams = []
    # Named cases first, then random ones
    streams.append({"blocks": [(b"hello, output path\n", True)], "fail": None})
    streams.append({"blocks": [], "fail": None})
    streams.append({"blocks": [(text_bytes(rng, 8), True), (text_bytes(rng, 16), True)], "fail": None})
    streams.append({"blocks": [(text_bytes(rng, 5), True), (text_bytes(rng, 3), False)], "fail": None})
    streams.append({"blocks": [(text_bytes(rng, 100), True)], "fail": "format"})
    streams.append({"blocks": [(text_bytes(rng, 77), True), (text_bytes(rng, 1), True)], "fail": "crc"})
    streams.append({"blocks": [], "fail": "format"})
    streams.append({"blocks": [(text_bytes(rng, 4500), True)] * 3, "fail": None})
    for _ in range(count):
        blocks = []
        for _ in range(rng.randrange(1, 6)):
            length = rng.choice(lengths) if rng.random() < 0.5 else rng.randrange(1, 700)
            blocks.append((random_bytes(rng, length), rng.random() < 0.85))
        fail = rng.choice([None] * 6 + ["format", "crc"])
        streams.append({"blocks": blocks, "fail": fail})
    return streams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--streams", type=int, default=40)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    assert block_crc(b"abc") == reference_crc(b"abc")
    streams = make_streams(rng, args.streams)

    # The stream picked for the core reset test is sent but not checked
    interrupted = len(streams) - 3
    streams[interrupted] = {"blocks": [(text_bytes(rng, 4000), True)] * 2, "fail": None}

    records, words, beats, events = [], [], [], []
    total_bytes = 0
    last_lane = 0
    for stream_id, stream in enumerate(streams):
        combined = 0
        out = bytearray()
        for block_index, (data, crc_ok) in enumerate(stream["blocks"]):
            # Consecutive blocks on one lane now and then, to check the credit order
            lane = last_lane if block_index and rng.random() < 0.2 else rng.randrange(LANES)
            last_lane = lane
            crc = block_crc(data)
            combined = ((combined << 1) | (combined >> 31)) & 0xFFFFFFFF
            combined ^= crc
            first = len(words)
            for offset in range(0, len(data), 8):
                chunk = data[offset:offset + 8]
                last = offset + 8 >= len(data)
                value = int.from_bytes(chunk, "little")
                word = (value | (len(chunk) << 64) | (int(last) << 68)
                        | ((crc if last else 0) << 69) | (int(last and crc_ok) << 101))
                words.append(word)
            records.append((stream_id, 0, lane, 0, 0, first, len(words) - first))
            events.append((stream_id, 1 if crc_ok else 2))
            out += data
        stream_ok = stream["fail"] != "format"
        stream_crc = combined if stream["fail"] != "crc" else combined ^ 0x00010000
        records.append((stream_id, 1, 0, int(stream_ok), stream_crc, 0, 0))
        blocks_ok = all(crc_ok for _, crc_ok in stream["blocks"])
        if stream_ok and stream_crc == combined and blocks_ok:
            events.append((stream_id, 3))
        elif stream_ok and stream_crc == combined:
            events.append((stream_id, 4))
        elif stream_ok:
            events.append((stream_id, 5))
        else:
            events.append((stream_id, 4))
        if stream_id != interrupted:
            total_bytes += len(out)
        if not out:
            beats.append((stream_id, 1, 0, 0))
        for offset in range(0, len(out), 8):
            chunk = out[offset:offset + 8]
            last = offset + 8 >= len(out)
            beats.append((stream_id, int(last), (1 << len(chunk)) - 1, int.from_bytes(chunk, "little")))

    os.makedirs(args.out_dir, exist_ok=True)

    def write(name, lines):
        with open(os.path.join(args.out_dir, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # stream 8, kind 4, lane 4, ok 4, crc 32, first word 20, count 16
    write("records.hex", [
        f"{s:02x}{k:01x}{l:01x}{o:01x}{c:08x}{f:05x}{n:04x}" for s, k, l, o, c, f, n in records])
    write("words.hex", [f"{w:026x}" for w in words])
    write("beats.hex", [f"{s:02x}{l:01x}{k:02x}{d:016x}" for s, l, k, d in beats])
    write("events.hex", [f"{s:02x}{e:01x}" for s, e in events])
    write("sizes.hex", [f"{x:08x}" for x in (len(records), len(words), len(beats), len(events),
                                               total_bytes, interrupted)])
    print(f"{len(streams)} streams, {len(records)} records, {len(words)} lane words, "
          f"{len(beats)} beats, {total_bytes} bytes")


if __name__ == "__main__":
    main()
