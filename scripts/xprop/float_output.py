#!/usr/bin/env python3
import re
import sys

# copy a flat netlist with one output port cut from its driver, so that the port floats
if len(sys.argv) != 4:
    sys.exit("usage: float_output.py NETLIST COPY PORT")
source, copy, port = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

inner = port + "_cut"
pattern = re.compile(r"\(\s*\\?" + re.escape(port) + r"\s*\)")
text, connections = pattern.subn("(" + inner + ")", text)
text, assigns = re.subn(r"^\s*assign\s+\\?" + re.escape(port) + r"\s*=\s*([^;]+);",
                        lambda m: "  assign " + inner + " = " + m.group(1) + ";", text, flags=re.M)
text, renamed = re.subn(r"=\s*\\?" + re.escape(port) + r"\s*;", "= " + inner + ";", text)
header = re.search(r"^module\s+delavan\s*\(.*?\);", text, re.S | re.M)
if not header or connections + assigns == 0:
    sys.exit("float_output.py: %s has no module delavan or no connection of %s" % (source, port))
text = text[:header.end()] + "\n  wire " + inner + ";" + text[header.end():]
with open(copy, "w") as handle:
    handle.write(text)
print("%s: %s cut from %d pin connections and %d assignments" % (copy, port, connections, assigns))
