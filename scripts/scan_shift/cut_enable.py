#!/usr/bin/env python3
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, read_liberty
from scan_shift import liberty_path, trace

# copy a stitched netlist with the scan enable of one register in the middle of chain 0 tied low
if len(sys.argv) != 3:
    sys.exit("usage: cut_enable.py NETLIST COPY")
source, copy = sys.argv[1:]
cells = read_liberty(liberty_path())
chains, _, _ = trace(Netlist(source, "delavan"), cells)
members = chains[0]["members"]
name, master, _ = members[len(members) // 2]
enable = cells[master].scan_enable

with open(source) as handle:
    text = handle.read()
start = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
if not start:
    sys.exit("cut_enable.py: %s not found in %s" % (name, source))
pin = re.compile(r"\." + enable + r"\s*\([^()]*\)").search(text, start.end())
text = text[:pin.start()] + "." + enable + "(1'b0)" + text[pin.end():]
with open(copy, "w") as handle:
    handle.write(text)
print("%s: %s of %s, register %d of %d in chain 0, tied low" % (copy, enable, name, len(members) // 2 + 1, len(members)))
