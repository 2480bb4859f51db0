import re

TRIPLE = r"\((?:([-\d.]*)::([-\d.]*))?\)"
IOPATH = re.compile(r"^\s*\(IOPATH (\S+) (\S+) " + TRIPLE + r"(?: " + TRIPLE + r")?\)+\s*$")
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) " + TRIPLE + r"(?: " + TRIPLE + r")?\)\s*$")


def sdf_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def pick_value(low, high, pick):
    value = low if pick == "min" else high
    return value or None


def pin_of(path):
    instance, _, pin = path.rpartition("/")
    match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
    if match:
        return sdf_name(instance), match.group(1), int(match.group(2))
    return sdf_name(instance), pin, -1


# the delays of one corner as the annotator reads them: cells with their unconditional paths, then nets
def write_delays(source, target, pick):
    dropped = []
    conditional = 0
    cells = 0
    with open(source) as handle, open(target, "w") as out:
        paths = {}
        nets = []
        instance = None
        previous = ""

        def flush():
            if instance is None or not paths:
                return
            out.write("cell %s\n" % instance)
            for (source_pin, target_pin), (rise, fall) in paths.items():
                out.write("path %s %s %s %s\n" % (source_pin, target_pin, "-" if rise is None else rise,
                                                   "-" if fall is None else fall))

        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE"):
                flush()
                paths = {}
                cells += 1
                instance = sdf_name(stripped[len("(INSTANCE"):].rstrip(")").strip())
            elif stripped.startswith("(IOPATH"):
                match = IOPATH.match(line)
                if not match:
                    raise ValueError("unread SDF line: " + stripped)
                if previous.startswith("(COND"):
                    # the unconditional line of the same arc carries the delay the model can take
                    conditional += 1
                else:
                    source_pin, target_pin = match.group(1), re.sub(r"\[\d+\]$", "", match.group(2))
                    rise = pick_value(match.group(3), match.group(4), pick)
                    fall = pick_value(match.group(5), match.group(6), pick) if match.group(0).count("(") >= 3 else rise
                    # a memory's bus path takes the extreme of its bits
                    if (source_pin, target_pin) in paths:
                        old_rise, old_fall = paths[(source_pin, target_pin)]
                        choose = min if pick == "min" else max
                        rise = choose(float(rise), float(old_rise)) if rise and old_rise else rise or old_rise
                        fall = choose(float(fall), float(old_fall)) if fall and old_fall else fall or old_fall
                    paths[(source_pin, target_pin)] = (rise, fall)
            elif stripped.startswith("(INTERCONNECT"):
                match = INTERCONNECT.match(line)
                if not match:
                    raise ValueError("unread SDF line: " + stripped)
                rise = pick_value(match.group(3), match.group(4), pick)
                fall = pick_value(match.group(5), match.group(6), pick) if match.group(0).count("(") >= 3 else rise
                if "/" not in match.group(1) or "/" not in match.group(2):
                    # a wire to or from a port of the block itself has no cell pin on one side
                    dropped.append((match.group(1), match.group(2), max(float(rise or 0), float(fall or 0))))
                    continue
                nets.append("net %s %s %d %s %s %d %s %s\n" % (pin_of(match.group(1)) + pin_of(match.group(2)) +
                                                               (rise or "-", fall or "-")))
            previous = stripped
        flush()
        out.writelines(nets)
    return {"cells": cells, "nets": len(nets), "conditional": conditional, "dropped": dropped}


CHECK = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL) (\(COND (\w+) )?\((posedge|negedge) ([\w\[\]]+)\)\)?"
                   r" (\(COND (\w+) )?\((posedge|negedge) ([\w\[\]]+)\)\)? \(([-\d.]+)::([-\d.]+)\)\)\s*$")
# a check on a data pin without an edge holds for both edges
BARE_CHECK = re.compile(r"^\s*\((SETUP|HOLD|RECOVERY|REMOVAL) ([\w\[\]]+) \((posedge) ([\w\[\]]+)\) \(([-\d.]+)::([-\d.]+)\)\)\s*$")
WIDTH = re.compile(r"^\s*\(WIDTH \((posedge|negedge) ([\w\[\]]+)\) \(([-\d.]+)::([-\d.]+)\)\)\s*$")


# per instance: {"master", "windows": {(data, clock, cond, kind): {edge: {"setup"|"hold": value}}},
# "widths": {(pin, edge): value}}
def read_checks(path, pick):
    index = 0 if pick == "min" else 1
    cells = {}
    master = instance = None
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(CELLTYPE"):
                master = stripped.split('"')[1]
            elif stripped.startswith("(INSTANCE"):
                instance = sdf_name(stripped[len("(INSTANCE"):].rstrip(")").strip())
            elif stripped == "(TIMINGCHECK":
                inside = True
                cell = cells.setdefault(instance, {"master": master, "windows": {}, "widths": {}})
            elif inside and stripped == ")":
                inside = False
            elif inside:
                match = CHECK.match(line)
                if match:
                    kind, _, data_cond, edge, data, _, clock_cond, clock_edge, clock = match.groups()[:9]
                    value = float(match.groups()[9 + index])
                    if clock_edge != "posedge" or data_cond != clock_cond:
                        raise ValueError("%s: unexpected check %s" % (instance, stripped))
                    family = "reset" if kind in ("RECOVERY", "REMOVAL") else "data"
                    side = "setup" if kind in ("SETUP", "RECOVERY") else "hold"
                    window = cell["windows"].setdefault((data, clock, data_cond, family), {})
                    window.setdefault(edge, {})[side] = value
                    continue
                match = BARE_CHECK.match(line)
                if match:
                    kind, data, _, clock = match.groups()[:4]
                    value = float(match.groups()[4 + index])
                    family = "reset" if kind in ("RECOVERY", "REMOVAL") else "data"
                    side = "setup" if kind in ("SETUP", "RECOVERY") else "hold"
                    window = cell["windows"].setdefault((data, clock, None, family), {})
                    for edge in ("posedge", "negedge"):
                        window.setdefault(edge, {}).setdefault(side, value)
                    continue
                match = WIDTH.match(line)
                if match:
                    edge, pin = match.group(1), match.group(2)
                    cell["widths"][(pin, edge)] = float(match.group(3 + index))
                    continue
                raise ValueError("unread SDF timing check: " + stripped)
    return cells
