import argparse
import re
import sys

CLOCKS = ("clk_core", "clk_out")
STATIC = ("scan_en", "scan_mode")
FLOP = "sg13g2_dfrbpq_1"


def block_ports(netlist):
    with open(netlist) as source:
        text = source.read()
    module = re.search(r"^module delavan\s*\((.*?)\);(.*?)^\s*(?:wire|[a-z]\w* \S+ \()", text, re.S | re.M)
    if not module:
        sys.exit(f"FAIL top_netlist: no module delavan header in {netlist}")
    ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(2), re.M):
        for name in names.split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 0
            ports.append((name.strip(), direction, width))
    if not ports:
        sys.exit(f"FAIL top_netlist: no port declarations in {netlist}")
    return ports


def clock_of(name):
    if name.startswith("out_") or name in ("rst_out_n", "scan_in[7]", "scan_out[7]"):
        return "clk_out"
    return "clk_core"


def bits(name, width):
    if width == 0:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def net(bit):
    return re.sub(r"\W", "_", bit).rstrip("_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    args = parser.parse_args()

    ports = block_ports(args.netlist)
    lines = []
    connections = []
    wires = []
    flops = []
    for name, direction, width in ports:
        if name in CLOCKS or name in STATIC:
            connections.append(f".{name}({name})")
            continue
        nets = [net(bit) for bit in bits(name, width)]
        wires += nets
        if width:
            connections.append(f".{name}({{{', '.join(reversed(nets))}}})")
        else:
            connections.append(f".{name}({nets[0]})")
        for bit, wire in zip(bits(name, width), nets):
            clock = clock_of(bit)
            if direction == "input":
                flops.append(f"  {FLOP} launch_{wire} (.CLK({clock}), .D(chip_d), .RESET_B(chip_rst_n), .Q({wire}));")
            else:
                flops.append(f"  {FLOP} capture_{wire} (.CLK({clock}), .D({wire}), .RESET_B(chip_rst_n), .Q());")

    lines.append("module delavan_chip (clk_core, clk_out, chip_rst_n, chip_d, scan_en, scan_mode);")
    lines.append("  input clk_core, clk_out, chip_rst_n, chip_d, scan_en, scan_mode;")
    for wire in wires:
        lines.append(f"  wire {wire};")
    lines.append("")
    lines.append("  delavan block (" + ",\n    ".join(connections) + ");")
    lines.append("")
    lines += flops
    lines.append("endmodule")
    with open(args.top, "w") as top:
        top.write("\n".join(lines) + "\n")
    print(f"{args.top}: {len(flops)} chip registers on {len(ports)} block ports")


main()
