import argparse
import re
import sys

TOP_PORTS = ("clk_core", "clk_out", "scan_en", "scan_mode")


def chip_pins(top):
    pins = {}
    with open(top) as netlist:
        for line in netlist:
            match = re.match(r"\s*\S+ (launch|capture)_(\w+) \(.*\.(D|Q)\((\w+)\)", line)
            if match:
                kind, _, pin, net = match.groups()
                pins[net] = (f"{kind}_{net}:{'Q' if kind == 'launch' else 'D'}", "O" if kind == "launch" else "I")
    if not pins:
        sys.exit(f"FAIL chip_spef: no chip registers in {top}")
    return pins


def bit_net(bit):
    return re.sub(r"\W", "_", bit).rstrip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("top")
    parser.add_argument("out")
    parser.add_argument("--instance", default="block")
    args = parser.parse_args()

    pins = chip_pins(args.top)
    prefix = args.instance + "/"
    ports = {}
    section = None
    with open(args.spef) as source:
        for line in source:
            if line.startswith("*"):
                section = line.split()[0]
            elif section == "*PORTS" and line.strip() and line.split()[0] not in TOP_PORTS:
                name = line.split()[0]
                ports[name] = pins.get(bit_net(name))
                if ports[name] is None:
                    sys.exit(f"FAIL chip_spef: block port {name} has no chip register in {args.top}")
    if len(ports) != len(pins):
        sys.exit(f"FAIL chip_spef: {len(ports)} block ports in {args.spef}, {len(pins)} chip registers in {args.top}")

    section = None
    nets = 0
    joined = set()
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            if line.startswith("*"):
                head = line.split()[0]
                if head in ("*NAME_MAP", "*PORTS", "*D_NET", "*CONN", "*CAP", "*RES", "*END"):
                    section = head
            if line.startswith("*DESIGN "):
                line = '*DESIGN "delavan_chip"\n'
            elif section == "*NAME_MAP" and re.match(r"\*\d+ ", line):
                index, name = line.split()
                if name in TOP_PORTS:
                    pass
                elif name in ports:
                    line = f"{index} {bit_net(name)}\n"
                else:
                    line = f"{index} {prefix}{name}\n"
            elif section == "*PORTS" and line.strip() and not line.startswith("*"):
                if line.split()[0] in ports:
                    continue
            elif section == "*D_NET" and line.startswith("*D_NET"):
                nets += 1
                net_index = line.split()[1]
                own_nodes = set()
                port_net = False
            elif section == "*CONN" and (line.startswith("*P ") or line.startswith("*I ")):
                name = line.split()[1]
                if name in ports:
                    pin, direction = ports[name]
                    line = f"*I {pin} {direction}\n"
                    joined.add(name)
                    port_net = True
                    name = pin
                own_nodes.add(name)
            elif section in ("*CAP", "*RES") and line[:1].isdigit():
                fields = line.split()
                nodes = [ports[node][0] if node in ports else node for node in fields[1:-1]]
                # OpenSTA leaves out the coupling of a joined port net (4.5 of 9.4 fF on scan_in[3]),
                # so it is grounded at the net's own node, where the block's sessions count it
                if section == "*CAP" and port_net and len(nodes) == 2:
                    nodes = [node for node in nodes if node in own_nodes or node.startswith(net_index + ":")][:1]
                    if not nodes:
                        sys.exit(f"FAIL chip_spef: coupling in net {net_index} touches none of its nodes: {line.strip()}")
                line = " ".join([fields[0]] + nodes + [fields[-1]]) + "\n"
            out.write(line)
    missing = sorted(set(ports) - joined)
    if missing:
        sys.exit(f"FAIL chip_spef: {len(missing)} port nets not found: {' '.join(missing[:5])}")
    print(f"{args.out}: {nets} nets, {len(joined)} port nets joined to chip registers")


main()
