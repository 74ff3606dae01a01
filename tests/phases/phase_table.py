#!/usr/bin/env python3
"""Cycles per lane phase from the PHASES lines of bench logs.

Each argument is LOG or LOG@BLOCK, where BLOCK is the stream block to show in full.
"""

import argparse
import pathlib
import re
import statistics
import sys

FULL_BLOCK = 4096

# name, first timestamp, last timestamp
PHASES = [
    ("words wait for the ring", "start", "ring_first"),
    ("receive, own words", "ring_first", "ring_last"),
    ("tables", "header", "tables_done"),
    ("  header and symbol map", "header", "selectors"),
    ("  selectors", "selectors", "lengths"),
    ("  code lengths", "lengths", "length_end"),
    ("  enumeration, first to last table", "enumerate_first", "enumerate_last"),
    ("  after the last code length", "length_end", "tables_done"),
    ("  move-to-front list, overlapped", "middle", "mtf_ready"),
    ("decode", "decode", "front_done"),
    ("running sums", "decode_done", "sums_done"),
    ("vector build", "vector", "vector_done"),
    ("chase", "vector_done", "chase_done"),
    ("drain beyond the chase", "chase_done", "drain_done"),
]

COUNTS = [
    ("symbols", "symbols"),
    ("sorted symbols", "sorted"),
    ("alphabet size", "alpha_size"),
    ("tables", "table_count"),
    ("selectors", "selector_count"),
    ("block bits", "bits"),
    ("own words", "own_words"),
    ("enumeration cycles", "enumerate_cycles"),
    ("input buffer waits", "input_waits"),
    ("table waits for the drain", "table_waits"),
    ("decoder waits for the middle", "credit_stalls"),
    ("decoder waits for bits", "starved"),
    ("drain waits for the grant", "drain_stalls"),
    ("output words", "output_words"),
]

DEFAULT_PICKS = {"workload": 24, "incompressible": 7}


def read_blocks(path):
    blocks = []
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.startswith("PHASES lane=") or " block=" not in line:
            continue
        fields = dict(item.split("=", 1) for item in line.split()[1:])
        lane = int(re.search(r"g_lane\[(\d+)\]", fields.pop("lane")).group(1))
        block = {name: int(value) for name, value in fields.items()}
        block["lane"] = lane
        blocks.append(block)

    blocks.sort(key=lambda block: block["start"])
    for order, block in enumerate(blocks):
        block["stream_block"] = order
    by_lane = {}
    for block in blocks:
        by_lane.setdefault(block["lane"], []).append(block)
    for lane_blocks in by_lane.values():
        for block, following in zip(lane_blocks, lane_blocks[1:] + [None]):
            block["period"] = following["start"] - block["start"] if following else None
            block["ring_period"] = following["ring_first"] - block["ring_first"] if following else None
    return blocks


def span(block, first, last):
    if block[first] < 0 or block[last] < 0:
        return None
    return block[last] - block[first]


def measures(block):
    values = [(name, span(block, first, last)) for name, first, last in PHASES]
    values.append(("start to next start, same lane", block["period"]))
    values.append(("ring to next ring, same lane", block["ring_period"]))
    values += [(name, block[key]) for name, key in COUNTS]
    return values


def steady(blocks):
    """Full blocks after each lane's first, with a following block on the same lane."""
    return [block for block in blocks
            if block["block"] > 0 and block["sorted"] == FULL_BLOCK and block["period"] is not None
            and not block["cancelled"]]


def rates(blocks):
    """Whole run as the bench counts it, and the part from each lane's third block on."""
    lanes = len({block["lane"] for block in blocks})
    symbols = sum(block["sorted"] for block in blocks)
    whole = symbols * 1000 / (max(block["drain_done"] for block in blocks) - blocks[0]["start"]) / lanes
    later = [block for block in blocks if block["block"] >= 2]
    if len(later) < 2:
        return lanes, whole, None
    first, last = later[0]["stream_block"], later[-1]["stream_block"]
    inside = sum(block["sorted"] for block in blocks[first:last])
    steady_rate = inside * 1000 / (blocks[last]["start"] - blocks[first]["start"]) / lanes
    return lanes, whole, (steady_rate, first, last)


def summary(label, blocks, pick):
    chosen = next(block for block in blocks if block["stream_block"] == pick)
    runs = steady(blocks)
    rows = []
    for index, (name, value) in enumerate(measures(chosen)):
        spread = [measures(block)[index][1] for block in runs]
        spread = [value for value in spread if value is not None]
        if spread:
            low, middle, high = min(spread), statistics.median(spread), max(spread)
            rows.append((name, value, f"{low} / {middle:g} / {high}"))
        else:
            rows.append((name, value, "-"))
    print(f"{label}: stream block {pick} on lane {chosen['lane']} (its block {chosen['block']}),"
          f" then min / median / max over {len(runs)} steady full blocks")
    width = max(len(row[0]) for row in rows)
    for name, value, spread in rows:
        shown = "-" if value is None else str(value)
        print(f"  {name:<{width}}  {shown:>8}  {spread}")

    lanes, whole, steady_part = rates(blocks)
    print(f"  sorted bytes per 1,000 cycles a lane, first start to last drain: {whole:.1f}"
          f" ({lanes} lanes, {len(blocks)} blocks)")
    if steady_part:
        rate, first, last = steady_part
        print(f"  the same from stream block {first} to {last}, each lane past its second block: {rate:.1f}")
    print()


def block_list(label, blocks):
    print(f"{label}: every block in stream order")
    keys = ["stream_block", "lane", "block", "start", "ring_first", "header", "tables_done", "decode",
            "front_done", "vector", "vector_done", "chase_done", "drain_done", "period", "sorted"]
    print("  " + " ".join(f"{key:>12}" for key in keys))
    for block in blocks:
        print("  " + " ".join(f"{str(block[key]):>12}" for key in keys))
    print()


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("logs", nargs="+", help="bench log, optionally LOG@BLOCK")
    parser.add_argument("--list", action="store_true", help="also list every block")
    options = parser.parse_args(arguments)

    for argument in options.logs:
        path, _, pick = argument.partition("@")
        label = pathlib.Path(path).stem
        blocks = read_blocks(path)
        if not blocks:
            print(f"{label}: no PHASES lines in {path}")
            return 1
        summary(label, blocks, int(pick) if pick else DEFAULT_PICKS.get(label, 0))
        if options.list:
            block_list(label, blocks)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
