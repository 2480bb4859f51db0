#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_shift"))
from netlist import Netlist, read_liberty
BENCH = os.path.join(ROOT, "scripts", "xprop", "delavan_xprop_tb.sv")
OUTPUTS = ["in_ready", "bist_ready", "out_valid", "out_first", "out_last"]
CORE_CYCLES = 800
REGISTER_DELAY = 0.1


def kit_models(with_all_macros):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    models = [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")]
    if with_all_macros:
        models += sorted(glob.glob(os.path.join(sram, "*.v")))
    else:
        with open(os.path.join(ROOT, "design.json")) as handle:
            masters = json.load(handle)["macros"]
        models += [os.path.join(sram, master + ".v") for master in masters]
        models.append(os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    return models


def fail(message):
    print("FAIL xprop: " + message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="gate-level netlist; the RTL of design.json when absent")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "xprop"))
    parser.add_argument("--timeout", type=float, default=600.0)
    args = parser.parse_args()

    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    if args.netlist:
        if not os.path.isfile(args.netlist):
            fail("missing input " + args.netlist)
        liberty = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib",
                               "sg13g2_stdcell_slow_1p08V_125C.lib")
        delayed = os.path.join(args.build, "netlist_delayed.v")
        registers = Netlist(args.netlist, "delavan").write_with_register_delay(delayed, read_liberty(liberty),
                                                                               REGISTER_DELAY)
        design = [delayed]
        models = kit_models(True)
        label = "netlist %s, %d register outputs delayed by %g ns against zero-delay races" % (
            args.netlist, registers, REGISTER_DELAY)
    else:
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = [os.path.join(ROOT, name) for name in json.load(handle)["files"]]
        models = kit_models(False)
        label = "RTL of design.json"
    sources = [BENCH] + design + models
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        fail("missing input " + ", ".join(missing))
    print("xprop on " + label)

    # zero-delay run, so the specify blocks of the kit models are left out
    image = os.path.join(args.build, "xprop.vvp")
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-gno-specify",
               "-s", "delavan_xprop_tb", "-o", image] + sources
    start = time.time()
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("iverilog timed out after %.0f s" % args.timeout)
    with open(os.path.join(args.build, "compile.log"), "w") as handle:
        handle.write(compiled.stdout + compiled.stderr)
    kit_root = os.path.realpath(os.environ["PDK_ROOT"])
    messages = (compiled.stdout + compiled.stderr).splitlines()
    kit_messages = [line for line in messages if os.path.realpath(line.split(":")[0]).startswith(kit_root)]
    own_messages = [line for line in messages if line not in kit_messages]
    print("compile: %.1f s, %d messages from the kit's models, %d from the design and bench"
          % (time.time() - start, len(kit_messages), len(own_messages)))
    unsupported = {}
    for line in own_messages:
        match = re.match(r"^(\S+):(\d+): sorry: (.*)$", line)
        if match:
            place = "%s:%s" % (os.path.relpath(match.group(1), ROOT), match.group(2))
            unsupported.setdefault(match.group(3), []).append(place)
        else:
            print("  " + line)
    for construct, places in unsupported.items():
        print("  not supported by Icarus (%s) at %s" % (construct.rstrip("."), ", ".join(places)))
    if compiled.returncode != 0 or not os.path.isfile(image):
        fail("iverilog exited with %d" % compiled.returncode)

    start = time.time()
    try:
        run = subprocess.run(["vvp", "-n", image],
                             capture_output=True, text=True, timeout=args.timeout, cwd=args.build)
    except subprocess.TimeoutExpired:
        fail("vvp timed out after %.0f s" % args.timeout)
    log = run.stdout + run.stderr
    with open(os.path.join(args.build, "run.log"), "w") as handle:
        handle.write(log)
    print("simulation: %.1f s" % (time.time() - start))
    if run.returncode != 0:
        fail("vvp exited with %d" % run.returncode)

    # every figure the bench prints must be found and read
    samples = re.search(r"^xprop: samples clk_core (\d+) clk_out (\d+)$", log, re.M)
    ready = re.search(r"^xprop: in_ready first high at clk_core cycle (-?\d+)$", log, re.M)
    found = {m.group(1): (int(m.group(2)), float(m.group(3)))
             for m in re.finditer(r"^xprop: output (\w+) unknown (\d+) first (-?[\d.]+)$", log, re.M)}
    if not samples or not ready or sorted(found) != sorted(OUTPUTS) or not re.search(r"^xprop: done$", log, re.M):
        fail("the bench summary is incomplete, see " + os.path.join(args.build, "run.log"))
    core_samples, out_samples = int(samples.group(1)), int(samples.group(2))
    ready_cycle = int(ready.group(1))

    print("samples after reset: %d on clk_core, %d on clk_out" % (core_samples, out_samples))
    print("%-12s %8s %14s" % ("output", "unknown", "first (ns)"))
    for name in OUTPUTS:
        count, first = found[name]
        print("%-12s %8d %14s" % (name, count, "%.3f" % first if count else ".."))
    print("in_ready first high at clk_core cycle %s" % (ready_cycle if ready_cycle >= 0 else "never"))

    failures = []
    if core_samples != CORE_CYCLES or out_samples < CORE_CYCLES * 7 // 8:
        failures.append("too few samples")
    unknown = [name for name in OUTPUTS if found[name][0]]
    if unknown:
        failures.append("X or Z on " + ", ".join(unknown))
    if ready_cycle < 0:
        failures.append("in_ready never rose, so the run never left the erasure-store clear")
    if failures:
        fail("; ".join(failures))
    print("PASS xprop")


if __name__ == "__main__":
    main()
