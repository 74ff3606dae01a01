"""Copy a flat netlist with some output ports of its top module turned into plain wires."""
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
if not header:
    sys.exit("strip_ports: no module %s in %s" % (top, source))
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit("strip_ports: %s has no port %s" % (top, " ".join(missing)))
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[: header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text, count = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"\1wire\2 %s;" % port, text, count=1, flags=re.M)
    if count != 1:
        sys.exit("strip_ports: no output declaration of %s" % port)
open(target, "w").write(text)
