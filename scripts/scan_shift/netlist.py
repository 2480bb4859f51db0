import re


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = {}
        self.clock_pins = set()
        self.scan_in = None
        self.scan_enable = None
        self.scan_out = {}
        self.gate_clock = None
        self.gate_out = None
        self.flip_flop = False

    # buffers and inverters give (input, output, inverts)
    def repeater(self):
        if len(self.inputs) != 1 or len(self.outputs) != 1:
            return None
        source = next(iter(self.inputs))
        output, function = next(iter(self.outputs.items()))
        function = (function or "").replace(" ", "").replace("(", "").replace(")", "")
        if function == source:
            return source, output, 0
        if function in ("!" + source, source + "'"):
            return source, output, 1
        return None


def groups(text, keyword):
    for match in re.finditer(r"\b" + keyword + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise ValueError("unbalanced braces after " + match.group(0))
            depth += 1 if brace.group(0) == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def top_level(body):
    # the part of a group outside its nested groups
    flat = []
    depth = 0
    for piece in re.split(r"([{}])", body):
        if piece == "{":
            depth += 1
        elif piece == "}":
            depth -= 1
        elif depth == 0:
            flat.append(piece)
    return "".join(flat)


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    cells = {}
    for name, body in groups(text, "cell"):
        cell = Cell(name)
        test = ""
        for test_name, test_body in groups(body, "test_cell"):
            test = test_body
        main = body.replace(test, "") if test else body
        cell.flip_flop = re.search(r"\bff\s*\(", main) is not None
        for pin, pin_body in groups(main, "pin"):
            own = top_level(pin_body)
            direction = attribute(own, "direction")
            if direction == "input":
                cell.inputs.add(pin)
                if attribute(own, "clock") == "true":
                    cell.clock_pins.add(pin)
                if attribute(own, "clock_gate_clock_pin") == "true":
                    cell.gate_clock = pin
            elif direction == "output":
                cell.outputs[pin] = attribute(own, "function")
                if attribute(own, "clock_gate_out_pin") == "true":
                    cell.gate_out = pin
        for pin, pin_body in groups(test, "pin"):
            kind = attribute(top_level(pin_body), "signal_type")
            if kind == "test_scan_in":
                cell.scan_in = pin
            elif kind == "test_scan_enable":
                cell.scan_enable = pin
            elif kind == "test_scan_out":
                cell.scan_out[pin] = 0
            elif kind == "test_scan_out_inverted":
                cell.scan_out[pin] = 1
        cells[name] = cell
    return cells


IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def net_name(expression):
    expression = expression.strip()
    match = re.fullmatch(r"(\\\S+)", expression)
    if match:
        return match.group(1)
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?", expression)
    if match:
        return match.group(1) + (match.group(2) or "").replace(" ", "")
    return None


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not module:
            raise ValueError("%s has no module %s" % (path, top))
        body = module.group(1)
        self.prefix = text[:module.start(1)]
        self.suffix = text[module.end(1):]
        self.statements = []
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.unread = []
        header = body.index(";")
        self.header = body[:header + 1]
        for raw in body[header + 1:].split(";"):
            self.statements.append(raw)
            statement = raw.strip()
            if not statement:
                continue
            declaration = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)",
                                       statement, re.S)
            if declaration:
                direction, _, high, low, names = declaration.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports["%s[%d]" % (name, bit)] = direction
                    self.ports.setdefault("bus " + name, (direction, high, low))
                continue
            if re.match(r"(wire|reg|supply0|supply1|tri)\b", statement):
                continue
            alias = re.fullmatch(r"assign\s+(\S+(?:\s*\[\s*\d+\s*\])?)\s*=\s*(\S+(?:\s*\[\s*\d+\s*\])?)", statement)
            if alias:
                left, right = net_name(alias.group(1)), net_name(alias.group(2))
                if left and right:
                    self.aliases.append((right, left))
                else:
                    self.unread.append(statement)
                continue
            instance = re.fullmatch(r"(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)", statement, re.S)
            if instance:
                master, name, connections = instance.groups()
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                    pins[pin] = expression.strip()
                self.instances[name] = (master, pins)
                continue
            self.unread.append(statement)

    def connectivity(self, cells):
        loads = {}
        drivers = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, expression in pins.items():
                net = net_name(expression)
                if net is None:
                    continue
                if cell and pin in cell.outputs:
                    drivers[net] = (name, pin)
                elif cell and pin in cell.inputs:
                    loads.setdefault(net, []).append((name, pin))
        for source, target in self.aliases:
            loads.setdefault(source, []).append(("=", target))
            drivers[target] = ("=", source)
        return loads, drivers

    # zero-delay runs race through a clock tree of buffers, so every flip-flop output is
    # moved behind a small assignment delay, which leaves the logic as it was
    def write_with_register_delay(self, path, cells, delay_ns):
        statements = []
        wires = []
        assigns = []
        for raw in self.statements:
            instance = re.fullmatch(r"\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*", raw, re.S)
            cell = cells.get(instance.group(1)) if instance else None
            if cell and cell.flip_flop:
                def delay(match):
                    pin, expression = match.group(1), match.group(2).strip()
                    if pin not in cell.outputs or net_name(expression) is None:
                        return match.group(0)
                    inner = "register_output_%d" % len(wires)
                    wires.append("  wire %s;" % inner)
                    assigns.append("  assign #%g %s = %s;" % (delay_ns, expression, inner))
                    return ".%s(%s)" % (pin, inner)
                raw = re.sub(r"\.(\w+)\s*\(([^()]*)\)", delay, raw)
            statements.append(raw)
        body = "\n".join([self.header] + wires) + ";".join(statements) + "\n" + "\n".join(assigns) + "\n"
        with open(path, "w") as handle:
            handle.write("`timescale 1ns/1ps\n" + self.prefix + body + self.suffix)
        return len(wires)
