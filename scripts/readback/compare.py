import argparse
import re
import sys

# under half of the block's smallest hold slack at sign-off (52 ps), so that no chip-level
# hold miss hides in the model, and well above the few ps that the slew tables leave
TOLERANCE = 0.020

# the resets are asserted asynchronously and have no hold check in either run
NO_HOLD = {"resets"}

ALLOWED_UNANNOTATED = re.compile(r"^chip_(d|rst_n)$|^(launch|capture)_\w+/\w+$|^block/clkload\d+/[XY]$|^block/\S+\.macro/[AB]_DOUT\[\d+\]$")


class Failure(Exception):
    pass


def lef_pins(path):
    pins = {}
    name = None
    with open(path) as lef:
        for line in lef:
            fields = line.split()
            if fields[:1] == ["PIN"]:
                name = fields[1]
                pins[name] = {}
            elif name and fields[:1] == ["DIRECTION"]:
                pins[name]["direction"] = fields[1].lower()
            elif name and fields[:1] == ["USE"]:
                pins[name]["use"] = fields[1].lower()
            elif name and fields[:2] == ["END", name]:
                name = None
    if not pins:
        raise Failure(f"no PIN in {path}")
    return pins


def liberty_pins(path):
    with open(path) as liberty:
        text = liberty.read()
    widths = {name: int(width) for name, width in re.findall(r'type \("(\w+)"\) \{[^}]*?bit_width : (\d+);', text)}
    buses = dict(re.findall(r'bus\("(\w+)"\) \{\s*bus_type : (\w+);', text))
    pins = dict(re.findall(r'pin\("([^"]+)"\) \{\s*direction : (\w+);', text))
    if not pins:
        raise Failure(f"no pin in {path}")
    for bus, bus_type in buses.items():
        members = [pin for pin in pins if pin.startswith(bus + "[")]
        if bus_type not in widths or len(members) != widths[bus_type]:
            raise Failure(f"{path}: bus {bus} declares {widths.get(bus_type)} bits and has {len(members)} pins")
    return pins


def netlist_pins(path):
    with open(path) as netlist:
        header = netlist.read(200000)
    module = re.search(r"^module delavan\s*\(.*?\);(.*?)^\s*wire ", header, re.S | re.M)
    if not module:
        raise Failure(f"no module delavan header in {path}")
    pins = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    pins[f"{name}[{index}]"] = direction
            else:
                pins[name] = direction
    return pins


def check_pins(lef, liberties, netlist):
    lef = lef_pins(lef)
    signal = {name: pin["direction"] for name, pin in lef.items() if pin.get("use") not in ("power", "ground")}
    supplies = sorted(set(lef) - set(signal))
    problems = []
    sources = [(path, liberty_pins(path)) for path in liberties] + [(netlist, netlist_pins(netlist))]
    for path, pins in sources:
        pins = {name: direction for name, direction in pins.items() if name not in supplies}
        for name in sorted(set(signal) | set(pins)):
            if name not in pins:
                problems.append(f"{name}: in the LEF, not in {path}")
            elif name not in signal:
                problems.append(f"{name}: in {path}, not in the LEF")
            elif pins[name] != signal[name]:
                problems.append(f"{name}: {signal[name]} in the LEF, {pins[name]} in {path}")
    if problems:
        raise Failure(f"{len(problems)} pin mismatches: " + "; ".join(problems[:5]))
    buses = len({name.split("[")[0] for name in signal if "[" in name})
    singles = len([name for name in signal if "[" not in name])
    views = "the Liberty view" if len(liberties) == 1 else f"{len(liberties)} Liberty views"
    return f"{len(signal)} signal pins ({buses} buses, {singles} single pins) and the supplies {', '.join(supplies)} agree in the LEF, the netlist and {views}"


def read_session(path):
    session = {"ports": {}, "path": path}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"no session result: {error}")
    if not lines or not lines[0].startswith("session ") or lines[-1] != "end":
        raise Failure(f"{path}: no session line or no end line, the run did not finish")
    session["header"] = dict(zip(lines[0].split()[0::2], lines[0].split()[1::2]))
    for line in lines[1:-1]:
        fields = line.split("\t")
        if fields[0] == "port":
            if len(fields) != 14 or fields[8] != "setup" or fields[11] != "hold":
                raise Failure(f"{path}: unparsed line: {line}")
            port = fields[1]
            values = {}
            for check, value in ((fields[8], fields[9]), (fields[11], fields[12])):
                values[check] = None if value == "none" else float(value)
            session["ports"][port] = {"group": fields[3], "clock": fields[5], "values": values,
                                      "pin": fields[10] if fields[10] != "-" else fields[13]}
        elif line.split()[0] in ("block", "insertion"):
            session[line.split()[0]] = line
        else:
            raise Failure(f"{path}: unparsed line: {line}")
    if not session["ports"]:
        raise Failure(f"{path}: no port results")
    return session


def check_annotation(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Failure(f"no parasitic annotation report: {error}")
    counts = {}
    drivers = {"unannotated": [], "partially": []}
    loads = []
    kind = None
    for line in lines:
        match = re.match(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line)
        if match:
            kind = match.group(2).split()[0]
            counts[kind] = int(match.group(1))
        elif kind and re.match(r"^ \S", line):
            drivers[kind].append(line.strip())
        elif kind == "partially" and re.match(r"^  \S", line):
            loads.append(line.strip())
        elif line.strip():
            raise Failure(f"{path}: unparsed line: {line}")
    if set(counts) != {"unannotated", "partially"}:
        raise Failure(f"{path}: no annotation counts")
    for kind in counts:
        if len(drivers[kind]) != counts[kind]:
            raise Failure(f"{path}: {counts[kind]} {kind} drivers counted, {len(drivers[kind])} listed")
    stray = [name for name in drivers["unannotated"] if not ALLOWED_UNANNOTATED.match(name)]
    if stray:
        raise Failure(f"{path}: {len(stray)} drivers without parasitics in the block, {' '.join(stray[:5])}")
    if sorted(drivers["partially"]) != ["clk_core", "clk_out"] or not all(re.match(r"^(launch|capture)_\w+/CLK$", load) for load in loads):
        raise Failure(f"{path}: partly annotated nets other than the chip registers' clocks")
    return counts


def compare(corner, blackbox, flat, inputs):
    for key in ("corner", "stepping"):
        if blackbox["header"].get(key) != flat["header"].get(key):
            raise Failure(f"{corner}: the runs differ in {key}")
    if blackbox["header"]["corner"] != corner or blackbox["insertion"] != flat["insertion"]:
        raise Failure(f"{corner}: the runs do not see the same chip side")
    if set(blackbox["ports"]) != set(flat["ports"]):
        raise Failure(f"{corner}: the runs timed different ports")
    groups = {}
    failures = []
    for port in blackbox["ports"]:
        model, real = blackbox["ports"][port], flat["ports"][port]
        key = (model["group"], model["clock"], "in" if port in inputs else "out")
        group = groups.setdefault(key, {"bits": 0, "setup": None, "hold": None})
        group["bits"] += 1
        for check in ("setup", "hold"):
            a, b = model["values"][check], real["values"][check]
            if a is None and b is None:
                if not (check == "hold" and model["group"] in NO_HOLD):
                    failures.append(f"{port} {check}: no path in either run")
                continue
            if a is None or b is None:
                failures.append(f"{port} {check}: a path in the {'flat' if a is None else 'black-box'} run only")
                continue
            entry = group[check] or {"model": a, "real": b, "gap": 0.0, "port": port}
            entry["model"] = min(entry["model"], a)
            entry["real"] = min(entry["real"], b)
            if abs(a - b) >= abs(entry["gap"]):
                entry["gap"], entry["port"] = a - b, port
            group[check] = entry
            if abs(a - b) > TOLERANCE:
                failures.append(f"{port} {check}: {a:+.4f} black box, {b:+.4f} flat")
    return groups, failures


def table(corner, groups):
    rows = [f"{corner} corner, slack in ns, gap is the largest black-box minus flat difference of one bit",
            "",
            f"{'group':<15} {'clock':<9} {'dir':<4} {'bits':>4}  {'setup, box':>10} {'setup, flat':>11} {'gap':>8}  {'hold, box':>9} {'hold, flat':>10} {'gap':>8}  worst bit"]
    for (group, clock, direction), entry in groups.items():
        cells = []
        worst = []
        for check in ("setup", "hold"):
            value = entry[check]
            if value is None:
                cells += ["none", "none", ".."]
            else:
                cells += [f"{value['model']:+.4f}", f"{value['real']:+.4f}", f"{value['gap']:+.4f}"]
                worst.append(f"{value['port']} ({check})")
        rows.append(f"{group:<15} {clock:<9} {direction:<4} {entry['bits']:>4}  {cells[0]:>10} {cells[1]:>11} {cells[2]:>8}  {cells[3]:>9} {cells[4]:>10} {cells[5]:>8}  {', '.join(worst)}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", nargs=3, action="append", metavar=("CORNER", "BLACKBOX", "FLAT"), required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failed = []
    inputs = set()
    try:
        lines.append(f"pins  {check_pins(args.lef, args.liberty, args.netlist)}")
        inputs = {name for name, direction in netlist_pins(args.netlist).items() if direction == "input"}
    except Failure as failure:
        failed.append(f"pins: {failure}")
    for corner, blackbox_path, flat_path in args.run:
        try:
            blackbox, flat = read_session(blackbox_path), read_session(flat_path)
            counts = check_annotation(flat_path + ".annotation")
            groups, failures = compare(corner, blackbox, flat, inputs)
        except Failure as failure:
            failed.append(f"{corner}: {failure}")
            continue
        lines += ["", f"{corner}  {blackbox['block']}", f"{corner}  {flat['block']}",
                  f"{corner}  {flat['insertion']}",
                  f"{corner}  flat parasitics on every block net but {counts['unannotated']} drivers (chip side, dummy clock loads, unused macro outputs), chip register clocks left out", ""]
        lines += table(corner, groups)
        if failures:
            failed.append(f"{corner}: {len(failures)} checks beyond {TOLERANCE * 1000:.0f} ps, " + "; ".join(failures[:4]))
    lines.append("")
    if failed:
        lines += [f"FAIL readback: {failure}" for failure in failed]
    else:
        lines.append(f"PASS readback: every port within {TOLERANCE * 1000:.0f} ps at {', '.join(run[0] for run in args.run)}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


sys.exit(main())
