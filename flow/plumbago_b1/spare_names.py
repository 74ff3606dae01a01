"""Rename, in a copy of B1's netlist, the spare flops that the ECO took to the
names of the registers of the patched RTL that they hold.

B1 keeps B0's names, and the 14 new registers sit in spare flops named
spare_*. The equivalence run pairs registers by name first, so it reads the
ECO's own list of the flops that it took (reports/7_eco_spares.txt) and gives
each one its register's name, as B1's own synthesis of the patched RTL names
it. Only instance names change, no connection. A list that lacks one of the
14 registers, names a flop twice, or a flop that the netlist does not hold
stops the script.

Usage: spare_names.py SPARE_REPORT NETLIST_IN NETLIST_OUT
"""
import re
import sys

# The counters in the order of the patch's last_count, saturated and counted
COUNTERS = ["streams_failed", "block_crc_errors", "stream_crc_errors", "decode_errors", "format_errors"]
PREFIX = "u_register_file.u_event_counters."


def register_names(report):
    """Map each spare flop in the ECO's list to its register's netlist name."""
    lines = open(report).read().splitlines()
    wanted = {}
    for index, counter in enumerate(COUNTERS):
        wanted["flag of %s" % counter] = "%ssaturated[%d]$_SDFF_PP0_" % (PREFIX, index)
        wanted["counted event of %s" % counter] = "%scounted[%d]$_SDFF_PP0_" % (PREFIX, index)
    wanted["IRQ_STATUS bit 6"] = PREFIX + "irq_status[6]$_SDFF_PP0_"
    wanted["clear mask bit 6"] = "u_register_file.clear_mask[6]$_DFFE_PP_"
    wanted["write data bit 6"] = "u_register_file.write_data[6]$_DFFE_PP_"
    wanted["IRQ_ENABLE bit 6"] = "u_register_file.irq_enable[6]$_DFFE_PP_"
    found = {}
    for line in lines:
        # a line may hold several "label: flop" items, separated by commas
        for item in line.split(", "):
            label, sep, flop = item.partition(": ")
            if sep and label in wanted:
                if label in found:
                    sys.exit("spare_names: %s named twice in %s" % (label, report))
                if not re.fullmatch(r"spare_\w+", flop):
                    sys.exit("spare_names: %s is not a spare flop in %s" % (item, report))
                found[label] = flop
    missing = [label for label in wanted if label not in found]
    if missing:
        sys.exit("spare_names: %s lacks %s" % (report, ", ".join(missing)))
    flops = list(found.values())
    if len(set(flops)) != len(flops):
        sys.exit("spare_names: one flop holds two registers in %s" % report)
    return {found[label]: wanted[label] for label in wanted}


def main():
    report, source, target = sys.argv[1:]
    names = register_names(report)
    text = open(source).read()
    for flop, register in names.items():
        if re.search(r"[\s\\]%s[\s(]" % re.escape(register), text):
            sys.exit("spare_names: %s already holds %s" % (source, register))
        pattern = re.compile(r"^(\s*SDFH\w+\s+)%s(\s*\()" % re.escape(flop), re.M)
        text, count = pattern.subn(lambda m: "%s\\%s %s" % (m.group(1), register, m.group(2)), text)
        if count != 1:
            sys.exit("spare_names: %d scan flops named %s in %s" % (count, flop, source))
    open(target, "w").write(text)
    print("spare_names: %d spare flops renamed" % len(names))


if __name__ == "__main__":
    main()
