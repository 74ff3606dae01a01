#!/usr/bin/env python3
"""Flow gate: fail a level whose final layout or timing reports show a miss.

Reads what the flow's final stage writes under build/LEVEL: reports/7_final_layout.rpt,
the timing report of each mode and corner, the unconstrained endpoints of each mode,
and the timing sessions' logs for SDC lines that matched nothing. The levels are those
given, or else every level in flow/levels, which CI lays out. A row 'LEVEL:flow:ITEM
reason' in flow/flow_gate.pending lets that item miss; each such row is printed with
its reason.
"""
import argparse
import re
import sys
from pathlib import Path

LEVELS = Path("flow/levels")
MODES = ("func", "shift")
CORNERS = ("ss", "ff")
LAYOUT_ITEMS = {
    "macro_faults": "macro_placement",
    "placement_faults": "placement",
    "unconnected_supply_pins": "supply_pins",
    "power_grid_faults": "power_grid",
    "unrouted_nets": "unrouted_nets",
    "wiring_faults": "wiring",
    "router_violations": "router_violations",
    "overflow_markers": "overflow",
}
# Warnings of the timer's SDC reader for an object or list that is empty
UNMATCHED = re.compile(r"\[WARNING STA-(0366|0349|0350|0351|0352|0353|0471)\]|not found\.|does nothing")


class Unreadable(Exception):
    pass


def read_values(path, keys):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2 and parts[0] in keys:
            try:
                values[parts[0]] = float(parts[1])
            except ValueError:
                raise Unreadable(f"{path}: '{line.strip()}' is not a number")
    absent = [key for key in keys if key not in values]
    if absent:
        raise Unreadable(f"{path} lacks {', '.join(absent)}")
    return values


def timing_name(mode, corner):
    return f"7_final_{mode}" + ("" if corner == "ss" else f"_{corner}")


def level_items(build):
    """Yield (item, measured, passed) for one level; raise Unreadable on a bad report."""
    reports = build / "reports"
    layout = read_values(reports / "7_final_layout.rpt", LAYOUT_ITEMS)
    for key, item in LAYOUT_ITEMS.items():
        yield item, f"{layout[key]:g}", layout[key] == 0

    for mode in MODES:
        ends = read_values(reports / f"7_final_{mode}_endpoints.rpt", ["unconstrained_endpoints"])
        count = ends["unconstrained_endpoints"]
        yield f"unconstrained/{mode}", f"{count:g}", count == 0
        for corner in CORNERS:
            name = timing_name(mode, corner)
            timing = read_values(reports / f"{name}.rpt", ["setup_wns_ps", "hold_wns_ps"])
            yield f"setup/{mode}/{corner}", f"{timing['setup_wns_ps']:.1f} ps", timing["setup_wns_ps"] >= 0
            yield f"hold/{mode}/{corner}", f"{timing['hold_wns_ps']:.1f} ps", timing["hold_wns_ps"] >= 0
            log = build / "logs" / f"{name}.log"
            if not log.is_file():
                raise Unreadable(f"{log} is missing")
            text = log.read_text(errors="replace")
            if "read " not in text or f"{mode}.sdc" not in text:
                raise Unreadable(f"{log} does not show the {mode} constraints being read")
            unmatched = [line for line in text.splitlines() if UNMATCHED.search(line)]
            yield f"sdc_unmatched/{mode}/{corner}", f"{len(unmatched)}", not unmatched


def read_pending(path):
    pending = {}
    if path.is_file():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                pending[key] = reason.strip()
    return pending


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build", type=Path, help="folder holding one folder a level")
    parser.add_argument("--pending", default="flow/flow_gate.pending", type=Path)
    parser.add_argument("levels", nargs="*", help=f"levels to read instead of those in {LEVELS}")
    args = parser.parse_args()

    levels = args.levels
    if not levels:
        if not LEVELS.is_file():
            print(f"FAIL flow gate: {LEVELS} is missing")
            return 1
        levels = LEVELS.read_text().split()
        if not levels:
            print(f"FAIL flow gate: {LEVELS} names no level")
            return 1

    pending = read_pending(args.pending)
    for key, reason in sorted(pending.items()):
        if ":flow:" in key:
            print(f"allowed miss {key}: {reason}")

    passed = failed = allowed = 0
    for level in levels:
        try:
            items = list(level_items(args.build / level))
        except Unreadable as problem:
            print(f"FAIL {level}:flow:reports  {problem}")
            failed += 1
            continue
        for item, measured, ok in items:
            key = f"{level}:flow:{item}"
            if ok:
                passed += 1
                print(f"pass {key}  {measured}")
            elif key in pending:
                allowed += 1
                print(f"PENDING {key}  {measured}  ({pending[key]})")
            else:
                failed += 1
                print(f"FAIL {key}  {measured}")
    print(f"flow gate: {passed} checks met, {failed} missed, {allowed} pending")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
