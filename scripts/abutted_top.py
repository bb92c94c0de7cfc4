import argparse
import re
import sys

# Instances west to east, with their strapped IDs
INSTANCES = (("u_west", "west", "2'b00"), ("u_east", "east", "2'b01"))
HOP_OUT = "cfg_out_"
HOP_IN = "cfg_in_"


def read_ports(path, module):
    ports = []
    inside = False
    for line in open(path):
        if not inside:
            inside = re.match(rf"\s*module\s+{module}\b", line) is not None
            continue
        found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?([A-Za-z_]\w*)\s*;", line)
        if found:
            ports.append((found.group(1), found.group(2) or "", found.group(3)))
        elif ports and line.strip():
            break
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="dpd")
    parser.add_argument("--top", default="dpd_pair")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports = read_ports(arguments.netlist, arguments.module)
    names = {name for _, _, name in ports}
    hops = sorted(name[len(HOP_OUT):] for name in names if name.startswith(HOP_OUT))
    if not ports or "core_clk" not in names or "inst_id" not in names or not hops \
            or any(HOP_IN + hop not in names for hop in hops):
        sys.exit(f"{arguments.netlist}: no module {arguments.module} with core_clk, inst_id and matching chain ports")
    ranges = {name: bits for _, bits, name in ports}

    top_ports = ["core_clk"]
    declarations = ["  input core_clk;"]
    for hop in hops:
        declarations.append(f"  wire {ranges[HOP_OUT + hop]}hop_{hop};")
    instances = []
    for instance, side, strap in INSTANCES:
        connections = [".core_clk(core_clk)", f".inst_id({strap})"]
        for direction, bits, name in ports:
            if name in ("core_clk", "inst_id"):
                continue
            if side == "west" and name.startswith(HOP_OUT):
                connections.append(f".{name}(hop_{name[len(HOP_OUT):]})")
            elif side == "east" and name.startswith(HOP_IN):
                connections.append(f".{name}(hop_{name[len(HOP_IN):]})")
            else:
                top_ports.append(f"{side}_{name}")
                declarations.append(f"  {direction} {bits}{side}_{name};")
                connections.append(f".{name}({side}_{name})")
        instances.append(f"  {arguments.module} {instance} (\n    " + ",\n    ".join(connections) + ");")

    with open(arguments.out, "w") as out:
        out.write(f"module {arguments.top} (\n  " + ",\n  ".join(top_ports) + ");\n")
        out.write("\n".join(declarations) + "\n\n")
        out.write("\n\n".join(instances) + "\nendmodule\n")
    print(f"{arguments.out}: {arguments.top} with {len(top_ports)} ports, chain joined on {', '.join(HOP_OUT + hop for hop in hops)}")


main()
