#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, net_name, read_liberty

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SHIFT_PERIOD = 40
EXTRA_BITS = 128
REGISTER_DELAY = 0.1


def fail(message):
    print("FAIL scan_shift: " + message)
    sys.exit(1)


def liberty_path():
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib",
                        "sg13g2_stdcell_slow_1p08V_125C.lib")


# nets reached from a net through buffers, inverters and assignments, with their inversion
def spread(net, loads, netlist, cells):
    reached = {net: 0}
    pending = [net]
    hits = []
    while pending:
        current = pending.pop()
        parity = reached[current]
        if current.startswith("scan_out[") and netlist.ports.get(current) == "output":
            hits.append(("port", current, parity))
        for name, pin in loads.get(current, []):
            if name == "=":
                following = [(pin, 0)]
            else:
                master = netlist.instances[name][0]
                cell = cells[master]
                if pin == cell.scan_in:
                    hits.append(("cell", name, parity))
                    continue
                repeater = cell.repeater()
                if not repeater or repeater[0] != pin:
                    continue
                output = net_name(netlist.instances[name][1].get(repeater[1], ""))
                following = [(output, repeater[2])] if output else []
            for target, inverts in following:
                if target not in reached:
                    reached[target] = parity ^ inverts
                    pending.append(target)
    return hits


def clock_source(net, drivers, netlist, cells):
    for _ in range(200):
        if not net:
            return "unconnected"
        if netlist.ports.get(net) == "input":
            return net
        driver = drivers.get(net)
        if driver is None:
            return "undriven " + net
        name, pin = driver
        if name == "=":
            net = pin
            continue
        master, pins = netlist.instances[name]
        cell = cells[master]
        repeater = cell.repeater()
        if repeater and repeater[1] == pin:
            net = net_name(pins.get(repeater[0], ""))
        elif cell.gate_out == pin and cell.gate_clock:
            net = net_name(pins.get(cell.gate_clock, ""))
        else:
            return "%s of %s" % (name, master)
    return "too deep " + net


def trace(netlist, cells):
    loads, drivers = netlist.connectivity(cells)
    width = [key for key in netlist.ports if key.startswith("scan_in[")]
    chains = []
    used = {}
    for index in range(len(width)):
        start = "scan_in[%d]" % index
        end = "scan_out[%d]" % index
        members = []
        parity = 0
        net = start
        while True:
            hits = spread(net, loads, netlist, cells)
            if len(hits) != 1:
                where = members[-1][0] if members else start
                names = ", ".join(hit[1] for hit in hits) or "nothing"
                raise ValueError("chain %d: after %s the scan path reaches %s" % (index, where, names))
            kind, name, inverts = hits[0]
            parity ^= inverts
            if kind == "port":
                if name != end:
                    raise ValueError("chain %d ends at %s" % (index, name))
                break
            if name in used:
                raise ValueError("chain %d: %s is already in chain %d" % (index, name, used[name]))
            used[name] = index
            master, pins = netlist.instances[name]
            cell = cells[master]
            clock = clock_source(net_of(pins, cell.clock_pins), drivers, netlist, cells)
            members.append((name, master, clock))
            outputs = [(net_name(pins[pin]), inverted) for pin, inverted in cell.scan_out.items() if net_name(pins.get(pin, ""))]
            found = [(output, inverted) for output, inverted in outputs
                     if spread(output, loads, netlist, cells)]
            if len(found) != 1:
                raise ValueError("chain %d: %s has %d scan outputs in use" % (index, name, len(found)))
            net, inverted = found[0]
            parity ^= inverted
        chains.append({"index": index, "members": members, "parity": parity})
    scan_cells = [name for name, (master, _) in netlist.instances.items()
                  if master in cells and cells[master].scan_in]
    unchained = [name for name in scan_cells if name not in used]
    return chains, len(scan_cells), unchained


def net_of(pins, clock_pins):
    for pin in clock_pins:
        if pin in pins:
            return net_name(pins[pin]) or ""
    return ""


def bench(netlist, chains, patterns, cycles, path):
    buses = {key[4:]: value for key, value in netlist.ports.items() if key.startswith("bus ")}
    lines = ["`timescale 1ns/1ps", "", "module delavan_scan_tb;", ""]
    for name, (direction, high, low) in sorted(buses.items()):
        kind = "logic" if direction == "input" else "wire"
        span = "[%s:%s] " % (high, low) if high is not None else ""
        lines.append("  %s %s%s;" % (kind, span, name))
    lines += ["", "  delavan dut ("]
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name in sorted(buses)))
    lines += ["  );", ""]
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(patterns[chain["index"]]))
        lines.append("  localparam logic [%d:0] PATTERN_%d = %d'b%s;" % (cycles - 1, chain["index"], cycles, bits))
    half = SHIFT_PERIOD // 2
    lines += ["",
              "  always #%d begin" % half,
              "    clk_core = ~clk_core;",
              "    clk_out = ~clk_out;",
              "  end",
              "",
              "  initial begin"]
    for name, (direction, high, low) in sorted(buses.items()):
        if direction == "input":
            lines.append("    %s = '0;" % name)
    lines += ["    scan_mode = 1'b1;",
              "    scan_en = 1'b1;",
              "    rst_core_n = 1'b1;",
              "    rst_out_n = 1'b1;",
              "    for (int cycle = 0; cycle < %d; cycle++) begin" % cycles,
              "      #%d;" % (half // 2)]
    for chain in chains:
        lines.append("      scan_in[%d] = PATTERN_%d[cycle];" % (chain["index"], chain["index"]))
    lines += ["      #%d;" % half,
              "      $write(\"shift %0d\", cycle + 1);"]
    for chain in chains:
        lines.append("      $write(\" %%b\", scan_out[%d]);" % chain["index"])
    lines += ["      $write(\"\\n\");",
              "      #%d;" % (half - half // 2),
              "    end",
              "    $display(\"shift done\");",
              "    $finish;",
              "  end",
              "",
              "endmodule",
              ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def models():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = os.path.join(kit, "sg13g2_stdcell", "verilog")
    sram = os.path.join(kit, "sg13g2_sram", "verilog")
    found = [os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v")]
    found += sorted(os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".v"))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "checks", "scan_shift"))
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--timeout", type=float, default=900.0)
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    os.makedirs(args.build, exist_ok=True)
    if not os.path.isfile(args.netlist):
        fail("missing netlist " + args.netlist)

    start = time.time()
    cells = read_liberty(liberty_path())
    scan_masters = sorted(name for name, cell in cells.items() if cell.scan_in and cell.scan_enable and cell.scan_out)
    print("scan cells in the Liberty: " + " ".join(scan_masters))
    netlist = Netlist(args.netlist, "delavan")
    if netlist.unread:
        fail("%d netlist statements not understood, the first: %s" % (len(netlist.unread), netlist.unread[0][:120]))
    unknown = sorted({master for master, _ in netlist.instances.values() if master not in cells
                      and not master.startswith("RM_IHPSG13_")})
    if unknown:
        fail("masters without a Liberty cell: " + " ".join(unknown))
    try:
        chains, scan_count, unchained = trace(netlist, cells)
    except ValueError as error:
        fail(str(error))
    print("netlist %s: %d instances, %d scan cells, traced in %.1f s"
          % (args.netlist, len(netlist.instances), scan_count, time.time() - start))

    failures = []
    if len(chains) != args.chains:
        failures.append("%d chains for %d" % (len(chains), args.chains))
    for chain in chains:
        clocks = sorted({member[2] for member in chain["members"]})
        chain["clocks"] = clocks
        if len(clocks) != 1 or not chain["members"]:
            failures.append("chain %d has clocks %s" % (chain["index"], ", ".join(clocks) or "none"))

    # shift a random pattern through every chain at once
    longest = max(len(chain["members"]) for chain in chains)
    cycles = longest + EXTRA_BITS
    generator = random.Random(1)
    patterns = {chain["index"]: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    bench_path = os.path.join(args.build, "delavan_scan_tb.sv")
    bench(netlist, chains, patterns, cycles, bench_path)
    delayed = os.path.join(args.build, "netlist_delayed.v")
    registers = netlist.write_with_register_delay(delayed, cells, REGISTER_DELAY)
    print("register outputs delayed by %g ns against zero-delay races: %d" % (REGISTER_DELAY, registers))
    image = os.path.join(args.build, "scan_shift.vvp")
    start = time.time()
    command = ["iverilog", "-g2012", "-gno-specify", "-s", "delavan_scan_tb", "-o", image,
               bench_path, delayed] + models()
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail("iverilog timed out")
    with open(os.path.join(args.build, "compile.log"), "w") as handle:
        handle.write(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        fail("iverilog exited with %d, see %s/compile.log" % (compiled.returncode, args.build))
    try:
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=args.timeout,
                             cwd=args.build)
    except subprocess.TimeoutExpired:
        fail("vvp timed out")
    with open(os.path.join(args.build, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    print("simulation of %d shift cycles at %d ns: %.1f s" % (cycles, SHIFT_PERIOD, time.time() - start))
    if run.returncode != 0 or "shift done" not in run.stdout:
        fail("vvp exited with %d before the end of the shift" % run.returncode)

    samples = {}
    for match in re.finditer(r"^shift (\d+)((?: [01xz])+)$", run.stdout, re.M):
        samples[int(match.group(1))] = match.group(2).split()
    if sorted(samples) != list(range(1, cycles + 1)):
        fail("the shift log has %d of %d cycles" % (len(samples), cycles))

    print("%5s %-9s %7s %8s %8s %9s  %s" % ("chain", "clock", "length", "checked", "wrong", "measured", "first and last cell"))
    for position, chain in enumerate(chains):
        length = len(chain["members"])
        pattern = patterns[chain["index"]]
        seen = [samples[edge][position] for edge in range(1, cycles + 1)]
        wrong = sum(1 for edge in range(length, cycles + 1)
                    if seen[edge - 1] != str(pattern[edge - length] ^ chain["parity"]))
        measured = "none"
        for delay in range(1, cycles - EXTRA_BITS // 2 + 1):
            if all(seen[edge - 1] == str(pattern[edge - delay] ^ chain["parity"]) for edge in range(delay, cycles + 1)):
                measured = str(delay)
                break
        checked = cycles - length + 1
        print("%5d %-9s %7d %8d %8d %9s  %s .. %s" % (chain["index"], ",".join(chain["clocks"]), length, checked,
                                                      wrong, measured, chain["members"][0][0], chain["members"][-1][0]))
        if wrong:
            failures.append("chain %d: %d of %d bits wrong at scan_out" % (chain["index"], wrong, checked))
    print("scan cells in no chain: %d%s" % (len(unchained), " (" + ", ".join(unchained[:5]) + ")" if unchained else ""))
    if failures:
        fail("; ".join(failures))
    print("PASS scan_shift")


if __name__ == "__main__":
    main()
