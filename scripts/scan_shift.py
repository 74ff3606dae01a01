#!/usr/bin/env python3
"""Scan shift simulation of a level's placed or final netlist."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGES = ["7_final", "6_route", "5_cts", "4_place"]
DESIGNS = {"lane": "lane", "plumbago": "plumbago", "lane_fast": "lane", "plumbago_fast": "plumbago",
           "lane_b0": "lane", "plumbago_b0": "plumbago", "plumbago_b1": "plumbago", "plumbago8": "plumbago"}
# Chains of a level without blocks; a level with blocks has one chain for
# each chain of each block instance, and where it is listed here as well, the
# two counts must agree
CHAIN_COUNTS = {"lane": 4, "lane_fast": 4, "lane_b0": 4, "plumbago8": 32}
BLOCKS = {"plumbago": ["lane"], "plumbago_fast": ["lane_fast"], "plumbago_b0": ["lane_b0"], "plumbago_b1": ["lane_b0"],
          "plumbago8": ["lane_b0"]}
# Levels with spare flops (spare_*), each of which must be in a chain
SPARE_LEVELS = {"lane_b0", "plumbago_b0", "plumbago_b1", "plumbago8"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


class CheckError(Exception):
    pass


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = {}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_statements(text):
    """Split on ';' outside escaped names."""
    statements = []
    start = 0
    i = 0
    length = len(text)
    while i < length:
        char = text[i]
        if char == "\\":
            while i < length and not text[i].isspace():
                i += 1
            continue
        if char == ";":
            statements.append(text[start:i])
            start = i + 1
        i += 1
    return statements


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token.split()[0]
    return re.sub(r"\s+", "", token)


def split_top_level(text, separator):
    parts = []
    depth = 0
    current = []
    i = 0
    while i < len(text):
        char = text[i]
        if char == "\\":
            end = i
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[i:end] + " ")
            i = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        i += 1
    parts.append("".join(current))
    return [part for part in parts if part.strip()]


def expand_bits(expression, ports):
    """Nets of a connection, most significant bit first."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1], ","):
            bits.extend(expand_bits(part, ports))
        return bits
    name = net_name(expression)
    if name in ports and ports[name][1] > 1:
        width = ports[name][1]
        low = ports[name][2]
        return [f"{name}[{low + width - 1 - k}]" for k in range(width)]
    return [name]


def parse_pins(body):
    pins = {}
    for part in split_top_level(body, ","):
        match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", part, flags=re.S)
        if match:
            pins[match.group(1)] = match.group(2)
    return pins


def read_netlist(path):
    text = strip_comments(Path(path).read_text())
    modules = {}
    module = None
    for statement in split_statements(text):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
            module = None
            if not statement:
                continue
        match = re.match(r"module\s+(\S+)\s*\(", statement)
        if match:
            module = Module(match.group(1))
            modules[module.name] = module
            continue
        if module is None:
            continue
        match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?(.*)$", statement, flags=re.S)
        if match:
            width = 1
            low = 0
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                width = abs(high - low) + 1
                low = min(high, low)
            for name in match.group(5).split(","):
                module.ports[net_name(name)] = (match.group(1), width, low)
            continue
        if statement.startswith(("wire", "reg", "supply")):
            continue
        match = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
        if match:
            left = expand_bits(match.group(1), module.ports)
            right = expand_bits(match.group(2), module.ports)
            for target, source in zip(left, right):
                module.aliases[target] = source
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if match:
            name = match.group(2)
            module.instances.append((match.group(1), name, parse_pins(match.group(3))))
    return modules


# Chain tracing

class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.drivers = {}
        self.chained = set()
        for cell, name, pins in module.instances:
            block = blocks.get(cell)
            for pin, expression in pins.items():
                if block is not None:
                    if pin not in block.module.ports or block.module.ports[pin][0] != "output":
                        continue
                    nets = expand_bits(expression, module.ports)
                    width = block.module.ports[pin][1]
                    for k, net in enumerate(nets):
                        self.drivers[net] = (cell, name, pins, f"{pin}[{width - 1 - k}]" if width > 1 else pin)
                elif pin in OUTPUT_PINS:
                    self.drivers[net_name(expression)] = (cell, name, pins, pin)

    def input_of(self, pins, pin):
        return net_name(pins.get(pin, ""))

    def block_input(self, block, pins, port_bit):
        match = re.match(r"(\w+)\[(\d+)\]$", port_bit)
        pin, index = match.group(1), int(match.group(2))
        width = block.module.ports[pin][1]
        nets = expand_bits(pins.get(pin, ""), self.module.ports)
        return nets[width - 1 - index] if len(nets) == width else ""

    def trace(self, scan_in, scan_out):
        """Walk back from a scan output to its scan input: flops, inversion, blocks passed."""
        flops = 0
        invert = 0
        passed = []
        net = scan_out
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"{scan_out}: the chain loops at net {net}")
            seen.add(net)
            if net == scan_in:
                return flops, invert, passed
            if net in self.module.aliases:
                net = net_name(self.module.aliases[net])
                continue
            if net in self.module.ports:
                raise CheckError(f"{scan_out}: the chain starts at port {net}, not {scan_in}")
            if net not in self.drivers:
                raise CheckError(f"{scan_out}: net {net} has no driver")
            cell, name, pins, pin = self.drivers[net]
            if cell in self.blocks:
                block = self.blocks[cell]
                match = re.match(r"scan_out\[(\d+)\]$", pin)
                if not match:
                    raise CheckError(f"{scan_out}: the chain leaves block {name} at {pin}")
                index = int(match.group(1))
                block_flops, block_invert = block.chains[index]
                flops += block_flops
                invert ^= block_invert
                passed.append((name, index))
                net = self.block_input(block, pins, f"scan_in[{index}]")
            elif cell.startswith("SDFH") and pin == "QN":
                flops += 1
                invert ^= 1
                self.chained.add(name)
                net = self.input_of(pins, "SI")
            elif re.match(r"(BUF|HB)", cell):
                net = self.input_of(pins, "A")
            elif cell.startswith("INV"):
                invert ^= 1
                net = self.input_of(pins, "A")
            else:
                raise CheckError(f"{scan_out}: the chain passes through {cell} {name}")


def chain_ports(module):
    scan_in = module.ports.get("scan_in")
    scan_out = module.ports.get("scan_out")
    if not scan_in or not scan_out:
        return 0
    if scan_in[1] != scan_out[1]:
        raise CheckError(f"{module.name}: {scan_in[1]} scan inputs but {scan_out[1]} scan outputs")
    return scan_in[1]


def port_bit(module, name, index):
    return f"{name}[{index}]" if module.ports[name][1] > 1 else name


def learn_chains(level):
    count = chain_ports(level.module)
    chains = []
    for index in range(count):
        chains.append(level.trace(port_bit(level.module, "scan_in", index), port_bit(level.module, "scan_out", index)))
    return chains


# Testbench

def pattern(chain, length):
    """0011 repeated (phase set by the chain), then a walking one among zeros."""
    bits = [(k + chain) % 4 >= 2 for k in range(32)]
    walk = [False] * 24
    walk[chain % 24] = True
    bits.extend(walk)
    return [int(bit) for bit in bits[:length]]


def tie_value(name):
    if name in ("scan_en", "scan_mode"):
        return "'1"
    if re.search(r"rst_n$|reset_n$", name):
        return "'1"
    return "'0"


def write_testbench(path, module, chains, cycles_extra):
    count = len(chains)
    patterns = [pattern(index, cycles_extra) for index in range(count)]
    longest = max(flops for flops, _, _ in chains)
    lines = ["`timescale 1ns/1ps", "module scan_tb;", ""]
    lines.append(f"  localparam int CHAINS = {count};")
    lines.append(f"  localparam int BITS = {cycles_extra};")
    lines.append(f"  localparam int CYCLES = {longest + cycles_extra};")
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic [CHAINS-1:0] scan_in = '0;")
    lines.append("  wire [CHAINS-1:0] scan_out;")
    lines.append("  int length [CHAINS];")
    lines.append("  bit invert [CHAINS];")
    lines.append("  bit [CHAINS-1:0] stimulus [BITS];")
    lines.append("  int errors [CHAINS];")
    lines.append("")
    connections = []
    for name, (direction, width, _) in module.ports.items():
        if name == "clk":
            connections.append(".clk(clk)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({tie_value(name)})")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  initial begin")
    for index, (flops, invert, _) in enumerate(chains):
        lines.append(f"    length[{index}] = {flops}; invert[{index}] = {invert};")
    for bit in range(cycles_extra):
        word = "".join(str(patterns[chain][bit]) for chain in reversed(range(count)))
        lines.append(f"    stimulus[{bit}] = {count}'b{word};")
    lines.append("""
    foreach (errors[chain]) errors[chain] = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      scan_in = cycle < BITS ? stimulus[cycle] : '0;
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = cycle - length[chain];
        if (bit_index >= 0 && bit_index < BITS) begin
          if (scan_out[chain] !== (stimulus[bit_index][chain] ^ invert[chain])) begin
            if (errors[chain] < 3)
              $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], stimulus[bit_index][chain] ^ invert[chain]);
            errors[chain]++;
          end
        end
      end
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d invert %0d errors %0d", chain, length[chain], invert[chain], errors[chain]);
    $display("SCAN done");
    $finish;
  end

endmodule""")
    Path(path).write_text("\n".join(lines) + "\n")


# Cell and macro models

def write_cell_models(platform, folder):
    """The kit ships RVT models only: copies renamed for each threshold in use."""
    source = Path(platform) / "verilog" / "stdcell"
    models = sorted(source.glob("asap7sc7p5t_*.v"))
    if not models:
        raise CheckError(f"no cell models in {source}")
    own = {path.stem for path in (ROOT / "sim" / "cells").glob("*.v")}
    files = []
    for vt in ("L", "SL"):
        text = "\n".join(path.read_text() for path in models)
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
        for name in own:
            text = re.sub(rf"(?ms)^module {re.escape(name)}\b.*?^endmodule\s*$", "", text)
        target = Path(folder) / f"cells_{vt}.v"
        target.write_text(text)
        files.append(target)
    fillers = Path(folder) / "fillers.v"
    fillers.write_text("".join(
        f"module {name}_ASAP7_75t_{vt};\nendmodule\n"
        for vt in ("L", "SL")
        for name in ("TAPCELL", "FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")))
    files.append(fillers)
    files.extend(sorted((ROOT / "sim" / "cells").glob("*.v")))
    files.extend(sorted((ROOT / "sim" / "macros").glob("*.v")))
    return files


# Running

def latest_netlist(build, level):
    for stage in STAGES:
        path = build / level / f"{stage}.v"
        if path.exists():
            return path
    raise CheckError(f"no placed netlist of {level} under {build / level}")


def run_simulation(folder, files, top, log, plusargs=(), defines=()):
    command = os.environ.get("SIM_RUN")
    if not command:
        raise CheckError("SIM_RUN is not set: run through make (tools/checks.mk)")
    file_list = Path(folder).resolve() / "files.f"
    file_list.write_text("".join(f"+define+{define}\n" for define in defines)
                         + "".join(f"{Path(path).resolve()}\n" for path in files))
    argv = shlex.split(command) + ["-f", str(file_list), "--top", top] + list(plusargs)
    with open(log, "w") as out:
        result = subprocess.run(argv, stdout=out, stderr=subprocess.STDOUT, cwd=folder)
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(DESIGNS))
    parser.add_argument("--netlist", action="append", default=[],
                        help="LEVEL=FILE in place of the latest stage's netlist")
    parser.add_argument("--chains", type=int, help="chains expected at the level")
    parser.add_argument("--out", help="output folder")
    parser.add_argument("--bits", type=int, default=56, help="pattern bits shifted through each chain")
    args = parser.parse_args()

    build = Path(os.environ.get("BUILD_ROOT", ROOT / "build"))
    folder = Path(args.out or build / "checks" / f"scan_{args.level}")
    folder.mkdir(parents=True, exist_ok=True)
    given = dict(item.split("=", 1) for item in args.netlist)

    try:
        netlists = {}
        for level in BLOCKS.get(args.level, []) + [args.level]:
            path = Path(given[level]) if level in given else latest_netlist(build, level)
            if not path.exists():
                raise CheckError(f"netlist {path} is missing")
            netlists[level] = path
            print(f"SCAN netlist {level}: {path}")

        blocks = {}
        for level in BLOCKS.get(args.level, []):
            module = read_netlist(netlists[level]).get(DESIGNS[level])
            if module is None:
                raise CheckError(f"{netlists[level]} has no module {DESIGNS[level]}")
            block = Level(module, {})
            block.chains = [chain[:2] for chain in learn_chains(block)]
            blocks[DESIGNS[level]] = block
            print(f"SCAN block {level}: {len(block.chains)} chains of "
                  f"{', '.join(str(flops) for flops, _ in block.chains)} flops")

        module = read_netlist(netlists[args.level]).get(DESIGNS[args.level])
        if module is None:
            raise CheckError(f"{netlists[args.level]} has no module {DESIGNS[args.level]}")
        level = Level(module, blocks)
        block_chains = sum(len(blocks[master].chains) for master, _, _ in module.instances if master in blocks)
        if args.chains is not None:
            expected = args.chains
        elif args.level in CHAIN_COUNTS:
            expected = CHAIN_COUNTS[args.level]
            if blocks and block_chains != expected:
                raise CheckError(f"{module.name}: its blocks have {block_chains} chains, {expected} expected")
        else:
            expected = block_chains
        chains = learn_chains(level)
        if not chains:
            raise CheckError(f"{module.name} has no scan chains")
        if len(chains) != expected:
            raise CheckError(f"{module.name} has {len(chains)} chains, {expected} expected")
        failures = []
        if args.level in SPARE_LEVELS:
            spares = {name for cell, name, _ in module.instances
                      if cell.startswith("SDFH") and name.lstrip("\\").startswith("spare_")}
            print(f"FIGURE scan_spare_flops {len(spares & level.chained)}/{len(spares)}")
            if not spares:
                failures.append("no spare flops (spare_*) in the netlist")
            for name in sorted(spares - level.chained)[:10]:
                failures.append(f"spare flop {name} is in no chain")
        for index, (flops, invert, passed) in enumerate(chains):
            if flops == 0:
                failures.append(f"chain {index} holds no flops")
            if blocks:
                lane_chains = len(next(iter(blocks.values())).chains)
                want = (index // lane_chains, index % lane_chains)
                got = [(int(re.search(r"\[(\d+)\]", name).group(1)), chain) for name, chain in passed]
                if got != [want]:
                    failures.append(f"chain {index} passes block chains {got}, expected {[want]}")

        files = write_cell_models(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), folder)
        files.extend(netlists.values())
        testbench = folder / "scan_tb.sv"
        write_testbench(testbench, module, chains, args.bits)
        files.append(testbench)
        log = folder / "sim.log"
        code = run_simulation(folder, files, "scan_tb", log)
        text = log.read_text()
        results = re.findall(r"SCAN chain (\d+) length (\d+) invert (\d+) errors (\d+)", text)
        if code != 0 or "SCAN done" not in text or len(results) != len(chains):
            print(text[-3000:])
            raise CheckError(f"the simulation did not finish (exit {code}), see {log}")
        for line in re.findall(r"SCAN chain \d+ cycle .*", text):
            print(line)
        for index, flops, invert, errors in results:
            print(f"FIGURE scan_chain_{index}_flops {flops}")
            if int(errors):
                failures.append(f"chain {index} ({flops} flops) shifted {errors} wrong bits")
        print(f"FIGURE scan_chains {len(chains)}")
        print(f"FIGURE scan_flops {sum(flops for flops, _, _ in chains)}")
    except CheckError as error:
        print(f"SCAN FAIL {args.level}: {error}")
        return 1

    for failure in failures:
        print(f"SCAN FAIL {args.level}: {failure}")
    if failures:
        return 1
    print(f"SCAN PASS {args.level}: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
