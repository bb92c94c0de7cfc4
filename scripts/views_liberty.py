import argparse
import re
import sys

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
# Held at 0 in mode func, so its arcs come from the model of mode shift
SHIFT_PORTS = ("scan_en",)
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);)$')
INDEX = re.compile(r'^(\s*index_1\(")([^"]*)("\);)$')


def fail(message):
    print(f"views_liberty: {message}", file=sys.stderr)
    sys.exit(1)


def read_outputs(path):
    tables = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 6 or fields[1] not in ("rise", "fall") or fields[2] not in ("max", "min"):
                fail(f"{path}: cannot read line {line.strip()!r}")
            port, rf, min_max = fields[:3]
            load, arrival, slew = (float(value) for value in fields[3:])
            tables.setdefault((port, rf, min_max), []).append((load, arrival, slew))
    if not tables:
        fail(f"{path} holds no output")
    loads = None
    for key, rows in tables.items():
        if loads is None:
            loads = [row[0] for row in rows]
        if [row[0] for row in rows] != loads or loads != sorted(set(loads)):
            fail(f"{path}: {key[0]} {key[1]} {key[2]} is not measured at the loads {loads}")
        other = (key[0], key[1], "max" if key[2] == "min" else "min")
        if other not in tables:
            fail(f"{path}: {key[0]} {key[1]} has no {other[2]} arrival")
        if key[2] == "min":
            for (_, earliest, _), (_, latest, _) in zip(rows, tables[other]):
                if earliest > latest + 0.001:
                    fail(f"{path}: {key[0]} {key[1]} arrives earlier on the latest path ({latest} ps) than on the earliest")
    return tables


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"group at line {start + 1} is not closed")


# SHIFT ARCS
# A port's setup and hold arcs against core_clk, from the model of mode shift
def shift_arcs(lines, port, path):
    opened = [index for index, line in enumerate(lines) if line.strip() == f'pin("{port}") {{']
    if len(opened) != 1:
        fail(f"{path} has no pin {port}")
    end = group_end(lines, opened[0])
    arcs = []
    index = opened[0] + 1
    while index < end:
        if re.match(r"\s*timing\(\) \{$", lines[index]):
            last = group_end(lines, index)
            arcs.append(lines[index:last + 1])
            index = last + 1
        else:
            index += 1
    kinds = set()
    for arc in arcs:
        text = "\n".join(arc)
        kind = re.search(r"timing_type : (\w+);", text)
        if not kind or kind.group(1) not in ("setup_rising", "hold_rising") or 'related_pin : "core_clk";' not in text:
            fail(f"{path}: {port} has an arc other than setup or hold on core_clk")
        kinds.add(kind.group(1))
        arc[0] = arc[0].replace("timing() {", "timing() { /* mode shift */")
    if kinds != {"setup_rising", "hold_rising"}:
        fail(f"{path}: {port} has no setup or no hold arc")
    return [line for arc in arcs for line in arc]


# OUTPUT TABLES
# write_timing_model's delay and slew tables of a clock-to-output arc give way to the
# latest or earliest arrival and slew measured on the routed macro at each load. The
# earliest copy of the arc carries an sdf_cond of its own, since OpenSTA keeps only the
# last of two timing groups with the same pins, type and conditions; it takes the later
# of two parallel arcs on a max path and the earlier on a min path.
def measured_arc(group, port, tables, min_max):
    arc = [group[0]]
    if min_max == "min":
        arc = [group[0].replace("timing() {", "timing() { /* earliest clock-to-output */")]
    kind = None
    for line in group[1:]:
        arc.append(line)
        if min_max == "min" and line.strip() == "timing_type : rising_edge;":
            arc.append(line.replace("timing_type : rising_edge;", 'sdf_cond : "earliest";'))
            continue
        opened = re.match(r"\s*(cell|rise_transition|fall_transition)(_rise|_fall)?\(", line)
        if opened:
            kind = ("delay", opened.group(2)[1:]) if opened.group(1) == "cell" else ("slew", opened.group(1)[:4])
            continue
        index = INDEX.match(line)
        values = VALUES.match(line)
        if kind and (index or values):
            rows = tables.get((port, kind[1], min_max))
            if rows is None:
                fail(f"no {min_max} arrival measured at {port} ({kind[1]})")
            if index:
                numbers = [row[0] for row in rows]
                arc[-1] = index.group(1) + ", ".join(f"{v:.5f}" for v in numbers) + index.group(3)
            else:
                numbers = [row[1] if kind[0] == "delay" else row[2] for row in rows]
                arc[-1] = values.group(1) + ",".join(f"{v:.5f}" for v in numbers) + values.group(3)
    return arc


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--model", required=True, help="write_timing_model output, mode func")
    parser.add_argument("--shift-model", required=True, help="write_timing_model output, mode shift")
    parser.add_argument("--outputs", required=True, help="latest and earliest arrival and slew at each output and load")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.model) as model:
        lines = model.read().split("\n")
    tables = read_outputs(args.outputs)
    outputs = {port for port, _, _ in tables}
    with open(args.shift_model) as model:
        shift_lines = model.read().split("\n")
    shifted = {port: shift_arcs(shift_lines, port, args.shift_model) for port in SHIFT_PORTS}
    text = "\n".join(lines)
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+);", text)
    temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+);", text)
    if not voltage or not temperature:
        fail(f"{args.model} states no nominal voltage or temperature")
    tag = CORNERS[args.corner]

    result = []
    pin = None
    arcs_doubled = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith('  comment '):
            line = '  comment : "Generated by flow/views_model.tcl and scripts/views_liberty.py (make views); do not edit.";'
        area = re.match(r"(\s*area : [0-9.]+)\s*$", line)
        if area:
            line = area.group(1) + ";"
        if re.match(r"\s*nom_voltage\s*:", line):
            result.append(line)
            result.append(f"  voltage_map (VDD, {voltage.group(1)});")
            result.append("  voltage_map (VSS, 0.0);")
            index += 1
            continue

        supply = re.match(r'(\s*)pin\("(VDD|VSS)"\) \{$', line)
        if supply:
            end = group_end(lines, index)
            name = supply.group(2)
            kind = "primary_power" if name == "VDD" else "primary_ground"
            result += [f'{supply.group(1)}pg_pin("{name}") {{',
                       f"{supply.group(1)}  voltage_name : {name};",
                       f"{supply.group(1)}  pg_type : {kind};",
                       f"{supply.group(1)}}}"]
            index = end + 1
            continue

        if re.match(r'\s*bus\("[^"]+"\) \{$', line):
            pin = None
        opened = re.match(r'\s*pin\("([^"]+)"\) \{$', line)
        if opened:
            pin = opened.group(1)

        # The measured tables hold the macro's own wire and pin, so the pin adds no load of its own
        capacitance = re.match(r"(\s*capacitance : )[0-9.]+;$", line)
        if capacitance and pin in outputs:
            line = capacitance.group(1) + "0.0000;"
        if opened and pin in shifted:
            end = group_end(lines, index)
            if any("timing()" in entry for entry in lines[index:end]):
                fail(f"{pin} already has arcs in {args.model}")
            result += lines[index:end] + shifted.pop(pin) + [lines[end]]
            index = end + 1
            continue
        if re.match(r"\s*timing\(\) \{$", line) and pin is not None:
            end = group_end(lines, index)
            group = lines[index:end + 1]
            if pin in outputs:
                if not any(entry.strip() == "timing_type : rising_edge;" for entry in group):
                    fail(f"{pin} has an arc other than clock-to-output in {args.model}, which has no measured table")
                result += measured_arc(group, pin, tables, "max") + measured_arc(group, pin, tables, "min")
                arcs_doubled.add(pin)
            else:
                result += group
            index = end + 1
            continue
        result.append(line)
        index += 1

    missing = sorted(outputs - arcs_doubled)
    if missing:
        fail(f"outputs without a clock-to-output arc in {args.model}: {' '.join(missing)}")
    if shifted:
        fail(f"no pin {' '.join(shifted)} in {args.model}")

    header = [
        "/*",
        f" * dpd at {tag} ({voltage.group(1)} V, {temperature.group(1)} C), generated by make views from the",
        " * routed database and its extracted parasitics: flow/views_model.tcl (write_timing_model)",
        " * and scripts/views_liberty.py. Do not edit.",
        " *",
        " * The arcs carry no on-chip variation, which the top applies. Each output has a latest",
        " * and an earliest clock-to-output arc, the earliest marked sdf_cond \"earliest\" so that",
        " * OpenSTA keeps both. Their tables are measured on the routed macro with each load on",
        " * the pin, so they hold the macro's own output wire, and the output pins state no",
        " * capacitance of their own. core_clk states the clock latency from the pin as",
        " * min_clock_tree_path and max_clock_tree_path. One set of arcs serves both modes",
        " * (func, shift). scan_en, which mode func holds at 0, has the setup and hold arcs",
        " * of mode shift. The SRAMs have a typical Liberty only, so figures through them",
        " * are estimates.",
        " */",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(header + result))
    print(f"views_liberty: {args.out} with {len(arcs_doubled)} outputs given measured latest and earliest arcs and "
          f"{' '.join(SHIFT_PORTS)} its arcs of mode shift")


if __name__ == "__main__":
    main()
