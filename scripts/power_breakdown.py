import argparse
import collections
import csv
import json
import os
import re
import sys
import time
import tomllib

from openroad import Design, Tech

CORNERS = ("SS", "TT")
# The TT total must match sign-off's recorded figure within this, in mW
SIGNOFF_TOLERANCE_MW = 0.05
PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_\w+$")
REGISTER = re.compile(r"(SDF|DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"TIE(HI|LO)\w*_ASAP7_75t_\w+$")
THRESHOLD = re.compile(r"_ASAP7_75t_(SL|L|R)$")
THRESHOLD_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# Names that the flow gives the cells it adds
HOLD_NAME = re.compile(r"hold\d+$")
PORT_NAME = re.compile(r"(input|output)\d+$|scan_(in|out)_\d+_buffer$")
REPAIR_NAME = re.compile(r"(place|load_slew|wire|rebuffer|clone)\d+$")
SYNTHESIS_NAME = re.compile(r"_\d+_$")
REGISTER_NAME = re.compile(r"(\[\d+\])*_reg$")

# Macro clock pins and the enable that qualifies each
CLOCK_PINS = ("CLK", "clk", "rclk", "wclk")
PORT_ENABLES = {"rclk": ("ren_in",), "wclk": ("wen_in",), "clk": ("ce_in", "we_in")}

UNIT_LABELS = {
    "u_timebase": "timebase (u_timebase)",
    "u_framer": "framer (u_framer)",
    "u_forward": "forward transform (u_forward)",
    "u_equalizer": "equalizer (u_equalizer)",
    "u_inverse": "inverse transform (u_inverse)",
    "u_outbuf": "output buffer (u_outbuf)",
    "u_predistorter": "predistorter outside the taps",
    "u_train": "training engine (u_train)",
    "u_config": "configuration (u_config)",
    "top": "top level, dpd's own logic",
    "clock": "top level, clock tree",
    "shared": "serves more than one unit",
}
CLASSES = ("clock tree", "clock gate", "registers", "combinational logic", "hold buffers", "scan_en buffers",
           "port buffers", "repair buffers", "tie cells", "other")
GROUPS_SHOWN = 40
FLOW_CLASSES = ("hold buffers", "port buffers", "scan_en buffers", "repair buffers")


def fail(message):
    print(f"FAIL power_breakdown: {message}", flush=True)
    sys.exit(1)


def tcl_word(text):
    return "{" + text + "}"


# evalTclString hands back an error message as if it were a result, so each command
# runs under catch.
def tcl(design, command):
    status = design.evalTclString("set ::breakdown_status [catch {" + command + "} ::breakdown_result]")
    result = design.evalTclString("set ::breakdown_result")
    if status != "0":
        raise RuntimeError(result)
    return result


# NETLIST
def plain(name):
    return name.replace("\\", "")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet():
            return iterm.getNet()
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []


def is_sink(inst):
    master = inst.getMaster()
    return master.isBlock() or bool(REGISTER.match(master.getName()) or CLOCK_GATE.match(master.getName()))


def is_repeater(inst):
    name = inst.getMaster().getName()
    return bool(BUFFER.match(name) or INVERTER.match(name))


def named_unit(name):
    tap = re.match(r"u_predistorter\.g_tap\[(\d+)\]\.u_tap\.", plain(name))
    if tap:
        return f"tap{tap.group(1)}"
    return plain(name).split(".")[0] if "." in plain(name) else "top"


def clock_network(block):
    port = block.findBTerm("core_clk")
    if port is None or port.getNet() is None:
        fail("the database has no core_clk port net")
    cells, gates, nets, pending = set(), set(), set(), [port.getNet()]
    while pending:
        net = pending.pop()
        nets.add(net.getId())
        for iterm in loads(net):
            inst = iterm.getInst()
            if CLOCK_GATE.match(inst.getMaster().getName()):
                if iterm.getMTerm().getName() != "CLK":
                    continue
                gates.add(inst.getName())
            elif is_repeater(inst):
                cells.add(inst.getName())
            else:
                continue
            if output_net(inst):
                pending.append(output_net(inst))
    return port.getNet(), cells, gates, nets


def clock_iterms(inst):
    master = inst.getMaster()
    if not (master.isBlock() or REGISTER.match(master.getName()) or CLOCK_GATE.match(master.getName())):
        return []
    return [iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() in CLOCK_PINS]


# Every register, clock gate and macro clock pin must hang on the clock network,
# or its power would be counted in the wrong class
def check_clock_reach(block, clock_nets):
    stray = []
    for inst in block.getInsts():
        for iterm in clock_iterms(inst):
            if iterm.getNet() is None or iterm.getNet().getId() not in clock_nets:
                stray.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
    if stray:
        fail(f"clock pins not reached from core_clk through buffers, inverters and clock gates: {len(stray)}, "
             f"first {', '.join(stray[:5])}")


# Registers, macros and gates behind each clock gate, up to the next gate
def gated_sinks(block, gates):
    sinks = {}
    for name in gates:
        found, pending = [], [output_net(block.findInst(name))]
        while pending:
            net = pending.pop()
            if net is None:
                continue
            for iterm in loads(net):
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if CLOCK_GATE.match(inst.getMaster().getName()) or (pin in CLOCK_PINS and clock_iterms(inst)):
                    found.append((inst, pin))
                elif is_repeater(inst):
                    pending.append(output_net(inst))
        sinks[name] = found
    return sinks


# Buffers between each port and its first other cell, through hold and repair
# buffers too
def port_chains(block, clock_cells):
    found = set()
    for bterm in block.getBTerms():
        pending = [bterm.getNet()] if bterm.getNet() else []
        while pending:
            net = pending.pop()
            if bterm.getIoType() == "INPUT":
                candidates = [iterm.getInst() for iterm in loads(net)]
            else:
                candidates = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
            for inst in candidates:
                if not BUFFER.match(inst.getMaster().getName()) or inst.getName() in clock_cells:
                    continue
                found.add(inst.getName())
                if bterm.getIoType() == "INPUT":
                    pending.append(output_net(inst))
                else:
                    pending.append(next((iterm.getNet() for iterm in inst.getITerms()
                                         if iterm.isInputSignal() and iterm.getNet()), None))
            pending = [net for net in pending if net]
    return found


def scan_enable_tree(block, ports):
    bterm = block.findBTerm("scan_en")
    if bterm is None or bterm.getNet() is None:
        fail("the database has no scan_en port net")
    found, pending = set(), [bterm.getNet()]
    while pending:
        for iterm in loads(pending.pop()):
            inst = iterm.getInst()
            if not BUFFER.match(inst.getMaster().getName()):
                continue
            if inst.getName() not in ports and not HOLD_NAME.match(inst.getName()):
                found.add(inst.getName())
            pending.append(output_net(inst))
    return found


def classify(inst, clock_cells, gates, ports, scan_enable):
    name, master = inst.getName(), inst.getMaster().getName()
    if name in clock_cells:
        return "clock tree"
    if name in gates:
        return "clock gate"
    if REGISTER.match(master):
        return "registers"
    if HOLD_NAME.match(name) and BUFFER.match(master):
        return "hold buffers"
    if name in ports:
        return "port buffers"
    if name in scan_enable:
        return "scan_en buffers"
    if REPAIR_NAME.match(name):
        return "repair buffers"
    if TIE.match(master):
        return "tie cells"
    if SYNTHESIS_NAME.match(name):
        return "combinational logic"
    return "other"


# Units reached forward through combinational cells, up to register, clock gate and
# macro pins and output ports
def forward_units(inst, memo):
    key = inst.getId()
    if key in memo:
        return memo[key]
    memo[key] = frozenset()
    found = set()
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        net = iterm.getNet()
        if any(bterm.getIoType() == "OUTPUT" for bterm in net.getBTerms()):
            found.add("top")
        for load in loads(net):
            target = load.getInst()
            found |= {named_unit(target.getName())} if is_sink(target) else forward_units(target, memo)
    memo[key] = frozenset(found)
    return memo[key]


# A hold buffer's endpoints, forward through buffers and inverters
def hold_endpoints(inst):
    net = output_net(inst)
    if net is None:
        return {"unloaded"}
    found = {"output port"} if any(b.getIoType() == "OUTPUT" for b in net.getBTerms()) else set()
    for load in loads(net):
        target = load.getInst()
        pin = load.getMTerm().getName()
        if is_repeater(target):
            found |= hold_endpoints(target)
        elif is_sink(target) and pin == "SI":
            found.add("scan input")
        elif is_sink(target) and pin == "SE":
            found.add("scan enable")
        else:
            found.add("data")
    return found


# Where a hold buffer's signal comes from, backward through buffers and inverters
def hold_source(inst):
    while True:
        net = next((iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()), None)
        if net is None:
            return "nothing"
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return "input port"
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return "nothing"
        if not is_repeater(drivers[0]):
            return "register" if is_sink(drivers[0]) else "logic"
        inst = drivers[0]


def hold_category(ends, source):
    if source == "input port" or "output port" in ends or "scan enable" in ends:
        return "port"
    if "scan input" in ends:
        return "scan shift"
    return "functional"


# Buffer chains with a single load each, from the entry buffer's output down each branch
def trunk_chains(entry):
    chains = []
    for first in loads(output_net(entry)):
        chain, inst = [], first.getInst()
        while is_repeater(inst):
            chain.append(inst)
            following = loads(output_net(inst))
            if len(following) != 1:
                break
            inst = following[0].getInst()
        chains.append((chain, inst))
    return chains


def clock_part(inst, entry, trunk, behind_gate):
    name = inst.getName()
    net = output_net(inst)
    if name == entry.getName():
        return "entry buffer"
    if name in trunk:
        return "trunk (single-load chains after the entry)"
    if net is None or not loads(net):
        return "dummy loads (no output load)"
    if any(load.getInst().getMaster().isBlock() for load in loads(net)):
        return "macro leaf buffers"
    return f"tree behind {plain(behind_gate[name])}" if name in behind_gate else "register tree"


def behind_clock_gate(gates, block):
    found = {}
    for name in gates:
        pending = [output_net(block.findInst(name))]
        while pending:
            for iterm in loads(pending.pop()):
                inst = iterm.getInst()
                if is_repeater(inst):
                    found[inst.getName()] = name
                    pending.append(output_net(inst))
    return found


# REPORT
def table(headers, rows):
    cells = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[k]) for row in cells) for k in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milliwatts(watts):
    return f"{1e3 * watts:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


class Sum:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.power = {corner: [0.0, 0.0, 0.0] for corner in CORNERS}

    def add(self, row):
        self.count += 1
        self.area += row["area"]
        for corner in CORNERS:
            self.power[corner] = [a + b for a, b in zip(self.power[corner], row["power"][corner])]

    def dynamic(self, corner):
        return self.power[corner][0] + self.power[corner][1]

    def leakage(self, corner):
        return self.power[corner][2]

    def total(self, corner):
        return sum(self.power[corner])


def group(rows, key):
    sums = collections.defaultdict(Sum)
    for row in rows:
        sums[key(row)].add(row)
    return sums


def power_rows(labels, sums, whole):
    rows = []
    for key, label in labels:
        part = sums.get(key, Sum())
        rows.append([label, part.count, f"{part.area:.1f}", milliwatts(part.dynamic("SS")),
                     milliwatts(part.leakage("SS")), milliwatts(part.dynamic("TT")), milliwatts(part.leakage("TT")),
                     milliwatts(part.total("TT")), share(part.total("TT"), whole.total("TT"))])
    rows.append(["total", whole.count, f"{whole.area:.1f}", milliwatts(whole.dynamic("SS")),
                 milliwatts(whole.leakage("SS")), milliwatts(whole.dynamic("TT")), milliwatts(whole.leakage("TT")),
                 milliwatts(whole.total("TT")), "100.0%"])
    return rows


POWER_HEADERS = ["", "cells", "area um2", "SS dynamic mW", "SS leakage mW", "TT dynamic mW", "TT leakage mW",
                 "TT total mW", "TT share"]


def reconcile(name, sums, whole):
    count = sum(part.count for part in sums.values())
    area = sum(part.area for part in sums.values())
    if count != whole.count or abs(area - whole.area) > 1e-6 * whole.area:
        fail(f"the {name} split holds {count} cells and {area:.3f} um2, the design {whole.count} and {whole.area:.3f}")
    for corner in CORNERS:
        for k, kind in enumerate(("internal", "switching", "leakage")):
            parts = sum(part.power[corner][k] for part in sums.values())
            if abs(parts - whole.power[corner][k]) > 1e-12 + 1e-9 * abs(whole.power[corner][k]):
                fail(f"the {name} split gives {1e3 * parts:.6f} mW of {kind} power at {corner}, "
                     f"the design {1e3 * whole.power[corner][k]:.6f} mW")


def read_power(out_dir):
    power = {}
    for corner in CORNERS:
        path = os.path.join(out_dir, f"instances_{corner}.tsv")
        with open(path) as file:
            for number, row in enumerate(csv.reader(file, delimiter="\t"), 1):
                if number == 1:
                    continue
                if len(row) != 5:
                    fail(f"{path} line {number} has {len(row)} fields")
                try:
                    values = [float(value) for value in row[2:]]
                except ValueError:
                    fail(f"{path} line {number} has a power that is not a number: {row}")
                power.setdefault(row[0], {})[corner] = values
    return power


# Lines of the activity file that the timer has already accepted
def read_activity(path):
    activity = {}
    setter = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for line in file:
            found = setter.match(line.rstrip("\n"))
            if found:
                activity[re.sub(r"\\(.)", r"\1", found.group(1))] = (float(found.group(2)), float(found.group(3)))
    return activity


def read_clock_pins(out_dir):
    with open(os.path.join(out_dir, "clock_pins_TT.tsv")) as file:
        return {row["pin"]: float(row["power_w"]) for row in csv.DictReader(file, delimiter="\t")}


def group_name(name):
    return REGISTER_NAME.sub("", name)


def signoff_figure(path):
    if path.endswith(".json"):
        with open(path) as file:
            figures = json.load(file).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{path} has no power_mw figure")
        return float(figures["power_mw"])
    with open(path) as file:
        for row in csv.DictReader(file):
            if row.get("name") == "dpd" and row.get("figure") == "power_mw":
                return float(row["value"])
    fail(f"{path} has no power_mw figure of dpd")


def arrival_ps(design, pin, corner):
    text = tcl(design, f"sta::redirect_string_begin; report_arrival -scene {corner} -digits 1 [get_pins {tcl_word(pin)}]; "
                       "sta::redirect_string_end")
    found = re.search(r"\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)", text)
    if not found:
        fail(f"no rising clock arrival reported at {pin} ({corner}): {text.strip()}")
    return float(found.group(2))


def main():
    started = time.time()
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef-ss", required=True)
    parser.add_argument("--spef-tt", required=True)
    parser.add_argument("--activity", required=True, help="sign-off's activity file of the workload run")
    parser.add_argument("--ports", required=True, help="sign-off's port loads and drivers for its power check")
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--signoff-figures", default="runs/signoff.csv")
    parser.add_argument("--limits", default="signoff/dpd.limits.toml")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    inputs = [arguments.odb, arguments.spef_ss, arguments.spef_tt, arguments.activity, arguments.ports,
              *arguments.macro_liberty, arguments.signoff_figures, arguments.limits]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail(f"input {', '.join(missing)} does not exist")
    os.makedirs(arguments.out, exist_ok=True)
    os.environ.setdefault("BUILD_DIR", os.path.dirname(arguments.odb))
    os.environ.setdefault("THREADS", "4")
    os.environ.setdefault("FLOW_HOME", "/opt/orfs/flow")

    # TIMER
    tech = Tech()
    design = Design(tech)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_breakdown.tcl")
    settings = {
        "odb_path": arguments.odb,
        "activity_path": arguments.activity,
        "ports_path": arguments.ports,
        "out_dir": arguments.out,
        "macro_libs": " ".join(tcl_word(path) for path in arguments.macro_liberty),
        "spef_paths": f"SS {tcl_word(arguments.spef_ss)} TT {tcl_word(arguments.spef_tt)}",
    }
    try:
        for name, value in settings.items():
            tcl(design, f"set ::{name} [list {value}]" if name in ("macro_libs", "spef_paths")
                else f"set ::{name} {tcl_word(value)}")
        tcl(design, f"source {tcl_word(script)}")
    except RuntimeError as error:
        fail(str(error))
    power = read_power(arguments.out)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()

    # CLASSES
    clock_net, clock_cells, gates, clock_nets = clock_network(block)
    check_clock_reach(block, clock_nets)
    on_port_chains = port_chains(block, clock_cells)
    ports = {name for name in on_port_chains if PORT_NAME.match(name)}
    scan_enable = scan_enable_tree(block, ports)
    entry_load = loads(clock_net)
    if len(entry_load) != 1 or not is_repeater(entry_load[0].getInst()):
        fail(f"core_clk drives {len(entry_load)} pins, not one entry buffer")
    entry = entry_load[0].getInst()
    chains = trunk_chains(entry)
    trunk = {inst.getName() for chain, _ in chains for inst in chain}
    delay_buffers = [inst for chain, _ in chains for inst in chain if inst.getName().startswith("delaybuf")]
    behind_gate = behind_clock_gate(gates, block)
    memo = {}
    sys.setrecursionlimit(100000)
    rows, macros, physical = [], [], collections.Counter()
    physical_area, physical_power = 0.0, 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        values = power.get(plain(inst.getName()))
        if values is None or set(values) != set(CORNERS):
            fail(f"the timer gave no power for {inst.getName()} ({master.getName()})")
        area = master.getWidth() * master.getHeight() / units / units
        if master.getType() in PHYSICAL:
            physical[master.getName()] += 1
            physical_area += area
            physical_power += sum(sum(values[corner]) for corner in CORNERS)
            continue
        row = {"name": plain(inst.getName()), "master": master.getName(), "area": area, "power": values, "inst": inst}
        if master.isBlock():
            macros.append(row)
            continue
        row["class"] = classify(inst, clock_cells, gates, ports, scan_enable)
        if row["class"] in ("registers", "clock gate"):
            row["unit"] = named_unit(inst.getName())
        elif row["class"] == "clock tree":
            row["unit"] = "clock"
            row["part"] = clock_part(inst, entry, trunk, behind_gate)
        else:
            reached = forward_units(inst, memo)
            row["unit"] = next(iter(reached)) if len(reached) == 1 else "shared"
        vt = THRESHOLD.search(master.getName())
        row["vt"] = THRESHOLD_NAMES[vt.group(1)] if vt else "none"
        if row["class"] == "hold buffers":
            row["ends"] = hold_endpoints(inst)
            row["source"] = hold_source(inst)
            row["category"] = hold_category(row["ends"], row["source"])
        rows.append(row)
    if physical_power != 0.0:
        fail(f"tap, end cap and filler cells carry {1e3 * physical_power:.6f} mW")

    # TOTALS
    whole = Sum()
    for row in rows:
        whole.add(row)
    by_unit = group(rows, lambda row: row["unit"])
    by_class = group(rows, lambda row: row["class"])
    reconcile("unit", by_unit, whole)
    reconcile("class", by_class, whole)
    macro_sum = Sum()
    for row in macros:
        macro_sum.add(row)
    limits = tomllib.load(open(arguments.limits, "rb"))
    adders = limits.get("power", {}).get("macro_mw", {})
    adder_mw = sum(float(adders.get(row["master"], 0.0)) for row in macros)
    total_mw = {corner: 1e3 * (whole.total(corner) + macro_sum.total(corner)) + adder_mw for corner in CORNERS}
    recorded_mw = signoff_figure(arguments.signoff_figures)
    if abs(total_mw["TT"] - recorded_mw) > SIGNOFF_TOLERANCE_MW:
        fail(f"TT total {total_mw['TT']:.4f} mW (logic {1e3 * whole.total('TT'):.4f}, macros "
             f"{1e3 * macro_sum.total('TT'):.4f}, macro adders {adder_mw:.4f}) differs from sign-off's "
             f"{recorded_mw:.4f} mW in {arguments.signoff_figures} by more than {SIGNOFF_TOLERANCE_MW} mW")

    # CLOCK PINS, ENABLES AND REGISTER GROUPS
    activity = read_activity(arguments.activity)
    clock_pin_power = read_clock_pins(arguments.out)
    entry_density = activity.get(f"{plain(entry.getName())}.A", (0.0, 0.0))[0]
    cycles_per_second = entry_density / 2.0

    def per_cycle(density):
        return density / cycles_per_second if cycles_per_second else float("nan")

    sinks = gated_sinks(block, gates)
    gate_of = {f"{plain(inst.getName())}.{pin}": plain(name) for name, found in sinks.items() for inst, pin in found}

    groups = {}
    for row in rows:
        if row["class"] != "registers":
            continue
        inst = row["inst"]
        output = next(iterm.getMTerm().getName() for iterm in inst.getITerms() if iterm.isOutputSignal())
        change = per_cycle(activity.get(f"{row['name']}.{output}", (0.0, 0.0))[0])
        key = group_name(row["name"])
        register_group = groups.setdefault(key, {"flops": 0, "clock": 0.0, "total": 0.0, "changes": [],
                                                 "gates": set(), "unit": row["unit"]})
        register_group["flops"] += 1
        register_group["clock"] += clock_pin_power.get(f"{row['name']}.CLK", 0.0)
        register_group["total"] += sum(row["power"]["TT"])
        register_group["changes"].append(change)
        register_group["gates"].add(gate_of.get(f"{row['name']}.CLK", ""))
    # A bit changes at half the loads when each load brings new data at even odds, so
    # twice the busiest bit's change share estimates the load duty
    for register_group in groups.values():
        register_group["highest"] = max(register_group["changes"])
        register_group["mean"] = sum(register_group["changes"]) / len(register_group["changes"])
        register_group["idle"] = register_group["clock"] * (1.0 - min(1.0, 2.0 * register_group["highest"]))

    # CLOCK TRUNK
    try:
        tcl(design, "create_clock -name core_clk -period 1.0 [get_ports core_clk]; set_propagated_clock [all_clocks]; "
                    "set_cmd_units -time ps")
        trunk_pins = [f"{plain(entry.getName())}/Y"] + [f"{plain(inst.getName())}/Y" for chain, _ in chains
                                                         for inst in chain]
        arrivals = {pin: {corner: arrival_ps(design, pin, corner) for corner in CORNERS} for pin in trunk_pins}
    except RuntimeError as error:
        fail(f"clock arrivals: {error}")

    # REPORT
    unit_keys = [key for key in UNIT_LABELS if key not in ("top", "clock", "shared")]
    taps = sorted((key for key in by_unit if key.startswith("tap")), key=lambda key: int(key[3:]))
    ordered = unit_keys[:7] + taps + unit_keys[7:]
    ordered += sorted(key for key in by_unit if key not in ordered and key not in ("top", "clock", "shared"))
    ordered += ["top", "clock", "shared"]
    labels = [(key, f"predistorter tap {key[3:]} (g_tap[{key[3:]}].u_tap)" if key.startswith("tap")
               else UNIT_LABELS.get(key, key)) for key in ordered]
    report = []
    report.append("Logic power by unit, workload activity, SS and TT Liberty with the corners' parasitics\n")
    report.append(table(["unit"] + POWER_HEADERS[1:], power_rows(labels, by_unit, whole)))
    report.append("\nLogic power by class\n")
    report.append(table(["class"] + POWER_HEADERS[1:], power_rows([(name, name) for name in CLASSES], by_class, whole)))

    flow_rows = []
    for key, label in labels:
        counts = [sum(1 for row in rows if row["unit"] == key and row["class"] == name) for name in FLOW_CLASSES]
        flow_power = sum(sum(row["power"]["TT"]) for row in rows if row["unit"] == key and row["class"] in FLOW_CLASSES)
        flow_rows.append([label] + counts + [milliwatts(flow_power)])
    flow_rows.append(["total"] + [by_class[name].count for name in FLOW_CLASSES]
                     + [milliwatts(sum(by_class[name].total("TT") for name in FLOW_CLASSES))])
    report.append("\nFlow-inserted buffers by the unit that they serve\n")
    report.append(table(["unit", "hold", "port", "scan_en", "repair", "TT mW"], flow_rows))

    holds = [row for row in rows if row["class"] == "hold buffers"]
    hold_rows = []
    for category in ("scan shift", "functional", "port"):
        members = [row for row in holds if row["category"] == category]
        hold_rows.append([category, len(members), f"{sum(row['area'] for row in members):.1f}",
                          milliwatts(sum(sum(row["power"]["TT"]) for row in members))])
    hold_rows.append(["total", len(holds), f"{sum(row['area'] for row in holds):.1f}",
                      milliwatts(sum(sum(row["power"]["TT"]) for row in holds))])
    report.append("\nHold buffers by the endpoints that they serve\n")
    report.append(table(["category", "buffers", "area um2", "TT mW"], hold_rows))
    detail = collections.Counter((" + ".join(sorted(row["ends"])), row["source"]) for row in holds)
    report.append("\nHold buffers by endpoint pins reached and by source\n")
    report.append(table(["endpoints reached", "source", "buffers"],
                        [[ends, source, count] for (ends, source), count in detail.most_common()]))

    clock_rows = [row for row in rows if row["class"] == "clock tree"]
    masters = collections.Counter(row["master"] for row in clock_rows)
    report.append("\nClock tree by cell type\n")
    report.append(table(["cell", "count", "area um2", "TT mW"],
                        [[master, count, f"{sum(r['area'] for r in clock_rows if r['master'] == master):.1f}",
                          milliwatts(sum(sum(r["power"]["TT"]) for r in clock_rows if r["master"] == master))]
                         for master, count in masters.most_common()]))
    parts = collections.Counter(row["part"] for row in clock_rows)
    report.append("\nClock tree by part\n")
    report.append(table(["part", "cells", "TT mW"],
                        [[part, count, milliwatts(sum(sum(r["power"]["TT"]) for r in clock_rows if r["part"] == part))]
                         for part, count in parts.most_common()]))
    trunk_rows = []
    for inst in [entry] + [inst for chain, _ in chains for inst in chain]:
        pin = f"{plain(inst.getName())}/Y"
        trunk_rows.append([pin, inst.getMaster().getName(), len(loads(output_net(inst))), arrivals[pin]["SS"],
                           arrivals[pin]["TT"]])
    report.append("\nClock trunk from the entry buffer, rising arrival from the clock edge at the pin (ps)\n")
    report.append(table(["pin", "cell", "loads", "SS", "TT"], trunk_rows))
    if delay_buffers:
        first, last = delay_buffers[0], delay_buffers[-1]
        before = [inst for chain, _ in chains for inst in chain]
        previous = f"{plain(entry.getName())}/Y" if before.index(first) == 0 else \
            f"{plain(before[before.index(first) - 1].getName())}/Y"
        for corner in CORNERS:
            delay = arrivals[f"{plain(last.getName())}/Y"][corner] - arrivals[previous][corner]
            report.append(f"INFO delay buffers {', '.join(plain(inst.getName()) for inst in delay_buffers)}: "
                          f"{delay:.1f} ps at {corner} from {previous}")

    vt_sums = group(rows, lambda row: row["vt"])
    vt_rows = []
    for vt in ("SLVT", "LVT", "RVT", "none"):
        part = vt_sums.get(vt, Sum())
        if vt == "none" and not part.count:
            continue
        vt_rows.append([vt, part.count, share(part.count, whole.count), f"{part.area:.1f}", share(part.area, whole.area),
                        milliwatts(part.leakage("SS")), share(part.leakage("SS"), whole.leakage("SS")),
                        milliwatts(part.leakage("TT")), share(part.leakage("TT"), whole.leakage("TT"))])
    report.append("\nThreshold voltage shares of the standard cells\n")
    report.append(table(["flavour", "cells", "share", "area um2", "share", "SS leakage mW", "share",
                         "TT leakage mW", "share"], vt_rows))

    macro_rows = []
    for row in sorted(macros, key=lambda row: row["name"]):
        macro_rows.append([row["name"], row["master"]] + [milliwatts(value) for value in row["power"]["TT"]]
                          + [milliwatts(sum(row["power"]["SS"])), milliwatts(sum(row["power"]["TT"])),
                             f"{float(adders.get(row['master'], 0.0)):.3f}"])
    macro_rows.append(["total", ""] + [milliwatts(value) for value in macro_sum.power["TT"]]
                      + [milliwatts(macro_sum.total("SS")), milliwatts(macro_sum.total("TT")), f"{adder_mw:.3f}"])
    report.append("\nSRAM macros, typical Liberty at both corners\n")
    report.append(table(["instance", "macro", "TT internal mW", "TT switching mW", "TT leakage mW", "SS total mW",
                         "TT total mW", "sign-off adder mW"], macro_rows))

    ram_rows = []
    ram_total = 0.0
    for row in sorted(macros, key=lambda row: row["name"]):
        inst = row["inst"]
        pins = sorted((iterm.getMTerm().getName() for iterm in clock_iterms(inst)), key=CLOCK_PINS.index)
        for pin in pins:
            watts = clock_pin_power.get(f"{row['name']}.{pin}", 0.0)
            ram_total += watts
            density = activity.get(f"{row['name']}.{pin}", (0.0, 0.0))[0]
            enables = [name for name in PORT_ENABLES.get(pin, ()) if f"{row['name']}.{name}" in activity]
            duties = [activity[f"{row['name']}.{name}"][1] for name in enables]
            ram_rows.append([row["name"], pin, f"{per_cycle(density) / 2:.3f}", milliwatts(watts),
                             ", ".join(enables) or "-", ", ".join(f"{duty:.3f}" for duty in duties) or "-",
                             milliwatts(watts * duties[0]) if duties else "-",
                             gate_of.get(f"{row['name']}.{pin}", "-")])
    ram_rows.append(["total", "", "", milliwatts(ram_total), "", "", "", ""])
    report.append("\nMacro clock pins as the macro Liberty charges them at TT, and the duty of each port's enable\n")
    report.append(table(["instance", "pin", "clocked share", "TT mW", "enable", "enable duty", "TT mW at enable duty",
                         "clock gate"], ram_rows))

    gate_rows = []
    for name in sorted(gates, key=plain):
        inst = block.findInst(name)
        label = plain(name)
        found = sinks[name]
        behind = sum(clock_pin_power.get(f"{plain(sink.getName())}.{pin}", 0.0) for sink, pin in found)
        registers = sum(1 for sink, _ in found if REGISTER.match(sink.getMaster().getName()))
        macro_pins = sum(1 for sink, _ in found if sink.getMaster().isBlock())
        nested = sum(1 for sink, _ in found if CLOCK_GATE.match(sink.getMaster().getName()))
        tree = sum(1 for cell, gate in behind_gate.items() if gate == name)
        enable = activity.get(f"{label}.ENA", (0.0, 0.0))[1]
        test = activity.get(f"{label}.SE", (0.0, 0.0))[1]
        clocked = per_cycle(activity.get(f"{label}.GCLK", (0.0, 0.0))[0]) / 2
        gate_rows.append([label, inst.getMaster().getName(), f"{enable:.3f}", f"{test:.3f}", f"{clocked:.3f}",
                          registers, macro_pins, nested, tree, milliwatts(sum(power[label]["TT"])), milliwatts(behind)])
    report.append("\nClock gates, the duty of their enables and what they clock\n")
    report.append(table(["gate", "cell", "ENA duty", "SE duty", "clocked share", "registers", "macro pins", "gates",
                         "tree cells", "gate TT mW", "clock pins TT mW"], gate_rows))

    unit_rows = []
    for key, label in labels:
        members = [register_group for register_group in groups.values() if register_group["unit"] == key]
        if not members:
            continue
        unit_rows.append([label, sum(register_group["flops"] for register_group in members),
                          milliwatts(sum(register_group["clock"] for register_group in members)),
                          milliwatts(sum(register_group["total"] for register_group in members)),
                          milliwatts(sum(register_group["idle"] for register_group in members))])
    unit_rows.append(["total", sum(register_group["flops"] for register_group in groups.values()),
                      milliwatts(sum(register_group["clock"] for register_group in groups.values())),
                      milliwatts(sum(register_group["total"] for register_group in groups.values())),
                      milliwatts(sum(register_group["idle"] for register_group in groups.values()))])
    report.append("\nRegisters by unit, clock-pin power and the part of it estimated idle\n")
    report.append(table(["unit", "flops", "clock pins TT mW", "registers TT mW", "idle estimate TT mW"], unit_rows))

    ranked = sorted(groups.items(), key=lambda item: -item[1]["idle"])
    group_rows = []
    for name, register_group in ranked[:GROUPS_SHOWN]:
        gated = sorted(gate for gate in register_group["gates"] if gate)
        group_rows.append([name, register_group["flops"], milliwatts(register_group["clock"]),
                           milliwatts(register_group["total"]), f"{register_group['highest']:.3f}",
                           f"{register_group['mean']:.3f}", milliwatts(register_group["idle"]),
                           ", ".join(gated) or "-",
                           ", ".join(f"{activity.get(gate + '.ENA', (0.0, 0.0))[1]:.3f}" for gate in gated) or "-"])
    report.append(f"\nRegister groups by the clock-pin power estimated idle, the first {GROUPS_SHOWN} "
                  f"of {len(groups)}\n")
    report.append(table(["group", "flops", "clock pins TT mW", "TT mW", "highest bit change", "mean bit change",
                         "idle estimate TT mW", "clock gate", "ENA duty"], group_rows))
    with open(os.path.join(arguments.out, "register_groups.tsv"), "w") as file:
        file.write("group\tunit\tflops\tclock_pins_mw\ttotal_mw\thighest_change\tmean_change\t"
                   "idle_estimate_mw\tclock_gate\n")
        for name, register_group in ranked:
            gated = ",".join(sorted(gate for gate in register_group["gates"] if gate)) or "-"
            file.write("\t".join([name, register_group["unit"], str(register_group["flops"]),
                                  f"{1e3 * register_group['clock']:.6f}", f"{1e3 * register_group['total']:.6f}",
                                  f"{register_group['highest']:.4f}", f"{register_group['mean']:.4f}",
                                  f"{1e3 * register_group['idle']:.6f}", gated]) + "\n")

    total_rows = []
    for corner in CORNERS:
        internal, switching, leakage = (1e3 * (whole.power[corner][k] + macro_sum.power[corner][k]) for k in range(3))
        total_rows.append([corner, f"{1e3 * whole.total(corner):.3f}", f"{1e3 * macro_sum.total(corner):.3f}",
                           f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{adder_mw:.3f}",
                           f"{total_mw[corner]:.3f}"])
    report.append("\nTotals\n")
    report.append(table(["corner", "logic mW", "macros mW", "internal mW", "switching mW", "leakage mW",
                         "macro adders mW", "total mW"], total_rows))
    report.append(f"\nINFO sign-off's figure {recorded_mw:.4f} mW ({arguments.signoff_figures}), this TT total "
                  f"{total_mw['TT']:.4f} mW, difference {total_mw['TT'] - recorded_mw:+.4f} mW")
    report.append(f"INFO physical cells without power: "
                  + ", ".join(f"{count} {kind}" for kind, count in sorted(physical.items()))
                  + f", {physical_area:.1f} um2")
    empty = [name for name in CLASSES if name not in by_class]
    report.append(f"INFO empty classes: {', '.join(empty) if empty else 'none'}")
    scan_holds = sum(1 for row in holds if row["category"] == "scan shift")
    report.append(f"INFO hold buffers on scan shift paths: {scan_holds} of {len(holds)}")
    split = collections.Counter(row["class"] for row in rows if f"{row['name']}.CLK" in clock_pin_power)
    split["macro pins"] = sum(1 for row in macros for pin in CLOCK_PINS if f"{row['name']}.{pin}" in clock_pin_power)
    report.append("INFO clock pins split at TT: " + ", ".join(f"{count} {name}" for name, count in split.most_common())
                  + f", {1e3 * sum(clock_pin_power.values()):.3f} mW")
    report.append(f"INFO activity per cycle from {plain(entry.getName())}/A at {entry_density:.4g} edges per second")
    misplaced = sorted(row["name"] for row in rows if PORT_NAME.match(row["name"]) and row["class"] != "port buffers")
    chain_classes = collections.Counter(row["class"] for row in rows if row["name"] in on_port_chains)
    report.append(f"INFO buffers between the ports and their first other cell: "
                  + ", ".join(f"{count} {name}" for name, count in chain_classes.most_common())
                  + f"; cells with a port buffer's name elsewhere: {', '.join(misplaced) if misplaced else 'none'}")
    others = sorted(row["name"] for row in rows if row["class"] == "other")
    if others:
        report.append(f"INFO class other: {', '.join(others[:20])}")
    shared = collections.Counter(row["class"] for row in rows if row["unit"] == "shared")
    report.append("INFO cells that serve more than one unit: "
                  + ", ".join(f"{count} {name}" for name, count in shared.most_common()))
    report.append(f"INFO unit split by name for registers, the clock gate and macros, by the units reached "
                  f"forward for the rest: {by_unit['shared'].count if 'shared' in by_unit else 0} cells serve "
                  f"more than one unit")

    text = "\n".join(report) + "\n"
    with open(os.path.join(arguments.out, "report.rst"), "w") as file:
        file.write(text)
    with open(os.path.join(arguments.out, "classes.tsv"), "w") as file:
        file.write("instance\tcell\tclass\tunit\n")
        for row in rows:
            file.write(f"{row['name']}\t{row['master']}\t{row['class']}\t{row['unit']}\n")
    print(text, end="")
    print(f"PASS power_breakdown: units, classes and design agree; TT total {total_mw['TT']:.2f} mW against "
          f"sign-off's {recorded_mw:.2f} mW; {time.time() - started:.0f} s", flush=True)


main()
