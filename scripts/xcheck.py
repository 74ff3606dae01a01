#!/usr/bin/env python3
"""Four-state reset check of the top's control outputs, on the synthesized netlist and on the RTL."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import ROOT, CheckError, run_simulation, write_cell_models  # noqa: E402

TESTBENCH = ROOT / "scripts" / "xcheck_tb.sv"
# Registers read over the bus with --registers, and the bits named in the result
REGISTERS = ("IRQ_STATUS", "IRQ_ENABLE", "CONFIG")
NAMED_BITS = {"IRQ_STATUS": [6], "IRQ_ENABLE": [6]}
# With --lanes the bench runs under this top, which reads the lane count off
# the scan ports (four chains a lane), so that a define that did not take is seen
LANE_PROBE = """module xcheck_lanes;
  xcheck_tb bench ();
  initial $display("XCHECK lanes %0d", $bits(bench.dut.scan_in) / 4);
endmodule
"""


def rtl_files(levels):
    files = sorted((ROOT / "rtl" / "common").glob("*.sv"))
    for level in levels:
        files.extend(sorted((ROOT / "rtl" / level).glob("*.sv")))
    return files


def check(name, folder, files, registers=False, defines=(), lanes=None):
    folder.mkdir(parents=True, exist_ok=True)
    for path in files:
        if not Path(path).exists():
            raise CheckError(f"{name}: {path} is missing")
    log = folder / "sim.log"
    options = ["+read_registers"] if registers else []
    files = list(files) + [TESTBENCH]
    top = "xcheck_tb"
    if lanes is not None:
        probe = folder / "xcheck_lanes.sv"
        probe.write_text(LANE_PROBE)
        files.append(probe)
        top = "xcheck_lanes"
    code = run_simulation(folder, files, top, log, options, defines)
    text = log.read_text()
    results = re.findall(r"XCHECK output (\S+) unknown_cycles (\d+) first_edge (-?\d+)", text)
    reads = re.findall(r"XCHECK register (\S+) reads (\d+) value (\S+) unknown_bits (\S+)", text)
    if (code != 0 or "XCHECK done" not in text or len(results) != 9
            or (registers and [read[0] for read in reads] != list(REGISTERS))):
        print(text[-3000:])
        raise CheckError(f"{name}: the simulation did not finish (exit {code}), see {log}")
    failures = []
    if lanes is not None:
        found = re.search(r"XCHECK lanes (\d+)", text)
        if not found:
            raise CheckError(f"{name}: the lane count was not printed, see {log}")
        print(f"XCHECK {name}: {found.group(1)} lanes")
        if int(found.group(1)) != lanes:
            failures.append(f"{name}: {found.group(1)} lanes, {lanes} expected")
    for output, cycles, first in results:
        if int(cycles):
            failures.append(f"{name}: {output} unknown in {cycles} cycles, first after edge {first}")
    # Every bit of each register read must be known once both resets are released
    for register, count, value, unknown in reads:
        if int(count) == 0:
            failures.append(f"{name}: {register} was never read")
            continue
        unknown = int(unknown, 16)
        bits = [index for index in range(32) if unknown >> index & 1]
        for index in NAMED_BITS.get(register, []):
            state = "unknown" if index in bits else "known"
            print(f"XCHECK {name}: {register} bit {index} {state} after reset (read {count} times, last 0x{value})")
        if bits:
            listed = ", ".join(str(index) for index in reversed(bits))
            failures.append(f"{name}: {register} bit{'s' if len(bits) > 1 else ''} {listed} unknown after reset")
    print(f"XCHECK {name}: {re.search(r'XCHECK done (.*)', text).group(1)}, "
          f"{sum(int(cycles) for _, cycles, _ in results)} unknown samples")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", help="the top's synthesized netlist")
    parser.add_argument("--lane-netlist", help="the lane's synthesized netlist, empty for none")
    parser.add_argument("--lane-rtl", action="store_true", help="simulate the lanes as RTL under the top's netlist")
    parser.add_argument("--runs", default="netlist,rtl", help="netlist, rtl or both")
    parser.add_argument("--rtl", nargs="+", type=Path,
                        help="RTL of both levels, in place of rtl/common, rtl/lane and rtl/top")
    parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE",
                        help="a define of the RTL run, such as the lane count")
    parser.add_argument("--lanes", type=int, help="lanes that both runs must have")
    parser.add_argument("--registers", action="store_true",
                        help="also read IRQ_STATUS, IRQ_ENABLE and CONFIG after reset, every bit known")
    parser.add_argument("--out", help="output folder")
    args = parser.parse_args()

    build = Path(os.environ.get("BUILD_ROOT", ROOT / "build"))
    folder = Path(args.out or build / "checks" / "xcheck")
    folder.mkdir(parents=True, exist_ok=True)
    top_netlist = Path(args.top_netlist or build / "plumbago" / "1_synth.v")
    lane_netlist = build / "lane" / "1_synth.v" if args.lane_netlist is None else args.lane_netlist
    runs = args.runs.split(",")

    failures = []
    try:
        if "netlist" in runs:
            files = write_cell_models(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), folder)
            if args.lane_rtl:
                files.extend(rtl_files(["lane"]))
                print(f"XCHECK netlist: {top_netlist} with the lanes as RTL")
            elif not lane_netlist:
                print(f"XCHECK netlist: {top_netlist} alone")
            else:
                files.append(Path(lane_netlist))
                print(f"XCHECK netlist: {top_netlist} with lanes from {lane_netlist}")
            files.append(top_netlist)
            failures += check("netlist", folder / "netlist", files, args.registers, lanes=args.lanes)
        if "rtl" in runs:
            files = args.rtl or rtl_files(["lane", "top"])
            files.extend(sorted((ROOT / "sim" / "cells").glob("*.v")))
            files.extend(sorted((ROOT / "sim" / "macros").glob("*.v")))
            if args.define:
                print(f"XCHECK rtl: defines {' '.join(args.define)}")
            failures += check("rtl", folder / "rtl", files, args.registers, args.define, args.lanes)
    except CheckError as error:
        print(f"XCHECK FAIL {error}")
        return 1

    for failure in failures:
        print(f"XCHECK FAIL {failure}")
    if failures:
        return 1
    print(f"XCHECK PASS {' and '.join(runs)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
