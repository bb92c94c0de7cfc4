import argparse
import math
import os
import re
import sys
import tempfile

import odb
from openroad import Design, Tech

# TARGETS
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.03
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
INSERTION_PS = 350.0
SKEW_PS = 80.0
SLVT_SHARE = 0.28
CHAINS = 8
CHIP_LAYERS = {"M8", "M9", "V7", "V8"}
PHYSICAL_ONLY = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
CHAIN_CELLS = re.compile(r"(BUF|HB)\w*_ASAP7_75t_\w+$")

results = []


def check(name, passed, figure):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {figure}", flush=True)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def master_area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


# OUTLINE
def check_outline(block, settings):
    core = box_um(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros += master_area(block, master)
        elif master.getType() != "CORE_SPACER":
            cells += master_area(block, master)
    routed = any(net.getWire() for net in block.getNets())
    utilization = (cells + macros) / core_area if core_area else 0.0
    check("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"{100 * utilization:.1f}% of the core ({cells:.1f} um2 of cells and {macros:.1f} um2 of macros over "
          f"{core_area:.1f} um2, {'routed' if routed else 'not routed'}; target {100 * UTILIZATION:.0f} "
          f"+- {100 * UTILIZATION_TOLERANCE:.0f})")

    # Outline that the target utilization and aspect give, rounded up to sites and rows
    site, row, margin = settings["site_width"], settings["row_height"], settings["core_margin"]
    needed = (cells + macros) / UTILIZATION
    sized_width = math.ceil(math.sqrt(needed / ASPECT) / site - 1e-6) * site
    sized_height = math.ceil(ASPECT * sized_width / row - 1e-6) * row
    print(f"INFO outline_at_target: core {sized_width:.3f} x {sized_height:.3f} um, "
          f"die {sized_width + 2 * margin:.3f} x {sized_height + 2 * margin:.3f} um "
          f"({100 * UTILIZATION:.0f}% and aspect {ASPECT} from this database's cell and macro area, "
          f"core margin {margin} um)")

    aspect = height / width if width > 0 else 0.0
    check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
          f"core {width:.3f} x {height:.3f} um, height/width {aspect:.3f} (target {ASPECT} +- {ASPECT_TOLERANCE})")


# CLOCK TREE
# Arrivals count from the clock edge at core_clk, through the constraints' port
# driver, with the derates removed: the figure is the tree's own delay at SS, not
# the sign-off margin. The sinks are the register and macro clock pins, gated ones
# included. A clock gate's own clock pin is no sink.
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_\w+$")
CLOCK_TCL = r"""
# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, so
# such a pin is set to an unknown value, as the flow does
proc time_held_clock_gates {} {
  foreach cell [get_cells -hierarchical *] {
    if {[string match ICG* [get_property $cell ref_name]]} {
      foreach name {ENA SE} {
        set pin [get_pins -of_objects $cell -filter "lib_pin_name == $name"]
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
          set_logic_dc $pin
        }
      }
    }
  }
}

proc sink_arrivals {macros} {
  unset_timing_derate
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  foreach name $macros {
    foreach pin [get_pins -of_objects [sta::find_instance $name]] {
      if {[get_property $pin is_clock] && [lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
  set lines {}
  foreach pin $sinks {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set arrival [expr {$path eq "NULL" ? "none" : [$path arrival]}]
    lappend lines "[get_full_name $pin] $arrival [get_full_name [get_nets -of_objects $pin]]"
  }
  return [join $lines \n]
}

proc wire_capacitance {net_name} {
  sta::redirect_string_begin
  report_net -digits 3 $net_name
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance: ([-0-9.e]+)} $text -> capacitance]} {
    error "no wire capacitance reported for $net_name"
  }
  return $capacitance
}
"""


def tcl_word(text):
    return "{" + text + "}"


# evalTclString hands back an error message as if it were a result, so each command
# runs under catch.
def tcl(design, command):
    status = design.evalTclString("set ::check_status [catch {" + command + "} ::check_result]")
    result = design.evalTclString("set ::check_result")
    if status != "0":
        raise RuntimeError(f"{command.strip().splitlines()[0]}: {result}")
    return result


def read_liberty(design):
    tcl(design, r"""
      foreach vt $vt_tags {
        foreach group $lib_groups {
          set path $lib_dir/asap7sc7p5t_${group}_[dict get $vt_names $vt]_SS_nldm_[dict get $lib_dates $group].lib
          if {[file exists $path.gz]} {
            append path .gz
          }
          read_liberty $path
        }
      }
      read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_[dict get $lib_dates INVBUF].lib.gz
      foreach master $macro_masters {
        read_liberty $lib_dir/$master.lib
      }
    """)


def read_timing(design, arguments, block):
    tcl(design, f"read_sdc {tcl_word(arguments.sdc)}")
    tcl(design, "time_held_clock_gates")
    # Clock nets get parasitics only once their clocks are propagated
    tcl(design, "set_propagated_clock [all_clocks]")
    tcl(design, "source $platform_dir/setRC.tcl")
    if arguments.spef:
        tcl(design, f"read_spef {tcl_word(arguments.spef)}")
        return f"SPEF {arguments.spef}"
    if any(net.getWire() for net in block.getNets()):
        # Extraction reaches the timer only through a SPEF
        rules = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "rcx_patterns.rules")
        tcl(design, "define_process_corner -ext_model_index 0 X")
        tcl(design, f"extract_parasitics -ext_model_file {tcl_word(rules)}")
        with tempfile.TemporaryDirectory() as folder:
            spef = os.path.join(folder, "extracted.spef")
            tcl(design, f"write_spef {tcl_word(spef)}")
            tcl(design, f"read_spef {tcl_word(spef)}")
        return "extracted from the routing"
    tcl(design, "if {[info exists clock_wire_layer]} { set_wire_rc -clock -layer $clock_wire_layer }")
    tcl(design, "estimate_parasitics -placement")
    return "estimated from placement"


# Sinks reached from each clock gate's output through buffers and inverters
def gated_sinks(block):
    found = set()
    for gate in block.getInsts():
        if not CLOCK_GATE.match(gate.getMaster().getName()):
            continue
        pending = [pin.getNet() for pin in gate.getITerms() if pin.isOutputSignal() and pin.getNet()]
        while pending:
            for iterm in pending.pop().getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                if re.match(r"(BUF|INV|CKINV|HB)", inst.getMaster().getName()):
                    pending += [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()]
                elif iterm.getMTerm().getSigType() == "CLOCK" and not CLOCK_GATE.match(inst.getMaster().getName()):
                    found.add(f"{inst.getName()}/{iterm.getMTerm().getName()}".replace("\\", ""))
    return found


def check_clock(design, arguments, block):
    tcl(design, CLOCK_TCL)
    basis = read_timing(design, arguments, block)
    macros = [inst.getName() for inst in block.getInsts() if inst.getMaster().isBlock()]
    found = tcl(design, f"sink_arrivals [list {' '.join(tcl_word(name) for name in macros)}]")
    rows = [re.match(r"(\S+) (\S+) (\S+)$", line) for line in found.splitlines()]
    if not rows or any(row is None for row in rows):
        check("clock_sinks", False, "no clock sinks could be read from the timer")
        return
    unclocked = [row.group(1) for row in rows if row.group(2) == "none"]
    port_net = block.findBTerm("core_clk").getNet()
    port_loads = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}".replace("\\", "")
                  for iterm in port_net.getITerms()} if port_net else set()
    on_port = [row.group(1) for row in rows if row.group(1).replace("\\", "") in port_loads]
    arrivals = sorted((1e12 * float(row.group(2)), row.group(1), row.group(3)) for row in rows if row.group(2) != "none")
    macro_names = {name.replace("\\", "") for name in macros}
    macro_pins = sum(1 for row in rows if row.group(1).rsplit("/", 1)[0].replace("\\", "") in macro_names)
    gated = gated_sinks(block)
    behind_gates = sum(1 for row in rows if row.group(1).replace("\\", "") in gated)
    check("clock_sinks", not unclocked and arrivals,
          f"{len(rows)} clock pins ({macro_pins} on macros, {behind_gates} behind clock gates), "
          f"{len(unclocked)} without a clock arrival" + (f", first {unclocked[:3]}" if unclocked else ""))
    check("clock_tree", not on_port, f"{len(on_port)} clock pins on the core_clk port net")
    if not arrivals:
        return
    earliest, latest = arrivals[0], arrivals[-1]
    capacitance = float(tcl(design, f"wire_capacitance {tcl_word(latest[2])}"))
    check("clock_parasitics", capacitance > 0,
          f"{capacitance:.3f} fF of wire on {latest[2]}, the clock net of {latest[1]} (parasitics {basis})")
    mean = sum(arrival[0] for arrival in arrivals) / len(arrivals)
    check("insertion", latest[0] <= INSERTION_PS,
          f"SS arrival from the clock edge min {earliest[0]:.1f} ps, max {latest[0]:.1f} ps, mean {mean:.1f} ps "
          f"(target {INSERTION_PS:.0f} ps at most; latest {latest[1]})")
    check("skew", latest[0] - earliest[0] <= SKEW_PS,
          f"{latest[0] - earliest[0]:.1f} ps over {len(arrivals)} clock pins (target {SKEW_PS:.0f} ps at most; "
          f"earliest {earliest[1]})")


# THRESHOLD VOLTAGE
def check_slvt(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_ONLY]
    slvt = sum(1 for name in cells if name.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    check("slvt", bool(cells) and share <= SLVT_SHARE,
          f"{slvt} of {len(cells)} standard cells SLVT, {100 * share:.1f}% (target {100 * SLVT_SHARE:.0f}% at most)")


# SCAN CHAINS
def next_in_chain(net):
    # Scan inputs and output ports reached from a net through buffers and delay cells
    found_si, found_ports = [], [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI":
            found_si.append(inst)
        elif CHAIN_CELLS.match(inst.getMaster().getName()):
            output = next((pin for pin in inst.getITerms() if pin.isOutputSignal()), None)
            if output and output.getNet():
                more_si, more_ports = next_in_chain(output.getNet())
                found_si += more_si
                found_ports += more_ports
    return found_si, found_ports


def check_scan(block):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().findMTerm("SI")}
    scan_inputs = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getName().startswith("scan_in["))
    check("scan_ports", len(scan_inputs) == CHAINS,
          f"{len(scan_inputs)} scan_in ports (target {CHAINS} chains)")
    lengths, members = [], set()
    for k in range(len(scan_inputs)):
        bterm = block.findBTerm(f"scan_in[{k}]")
        net = bterm.getNet() if bterm else None
        length, end = 0, "nothing"
        while net:
            found_si, found_ports = next_in_chain(net)
            if len(found_si) == 1 and not found_ports and found_si[0].getName() not in members:
                flop = found_si[0]
                members.add(flop.getName())
                length += 1
                output = flop.findITerm("QN") or flop.findITerm("Q")
                net = output.getNet() if output else None
                end = f"{flop.getName()} with no output net"
            else:
                if len(found_si) == 0 and len(found_ports) == 1:
                    end = found_ports[0]
                else:
                    end = f"{len(found_si)} scan inputs and ports {found_ports}"
                break
        check("scan_chain", end == f"scan_out[{k}]" and length > 0,
              f"chain {k}: {length} flops from scan_in[{k}] to {end}")
        lengths.append(length)
    spread = max(lengths) - min(lengths) if lengths else 0
    check("scan_balance", lengths and spread <= 1 and members == scan_flops,
          f"{len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
          f"{len(members)} of {len(scan_flops)} scan flops on a chain (target within one flop, every scan flop)")


# EAST AND WEST PINS
def pin_shapes(block, bterm):
    return sorted((box.getTechLayer().getName(), *box_um(block, box))
                  for bpin in bterm.getBPins() for box in bpin.getBoxes())


def check_twins(block):
    die = box_um(block, block.getDieArea())
    west = {bterm.getName()[len("cfg_in_"):]: bterm for bterm in block.getBTerms() if bterm.getName().startswith("cfg_in_")}
    east = {bterm.getName()[len("cfg_out_"):]: bterm for bterm in block.getBTerms() if bterm.getName().startswith("cfg_out_")}
    check("twin_names", west and set(west) == set(east),
          f"{len(west)} cfg_in pins, {len(east)} cfg_out pins, unmatched {sorted(set(west) ^ set(east))}")
    mismatched = []
    for name in sorted(set(west) & set(east)):
        west_shapes, east_shapes = pin_shapes(block, west[name]), pin_shapes(block, east[name])
        on_edges = (west_shapes and east_shapes and all(abs(shape[1] - die[0]) < 1e-6 for shape in west_shapes)
                    and all(abs(shape[3] - die[2]) < 1e-6 for shape in east_shapes))
        same = len(west_shapes) == len(east_shapes) and all(
            w[0] == e[0] and abs(w[2] - e[2]) < 1e-6 and abs(w[4] - e[4]) < 1e-6
            for w, e in zip(sorted(west_shapes, key=lambda s: s[2]), sorted(east_shapes, key=lambda s: s[2])))
        if not (on_edges and same):
            mismatched.append(name)
            print(f"  cfg_in_{name} {west_shapes} against cfg_out_{name} {east_shapes}")
    example = sorted(set(west) & set(east))[:1]
    figure = ""
    if example:
        shape = pin_shapes(block, west[example[0]])[0]
        figure = f", e.g. cfg_in_{example[0]} on {shape[0]} at y {shape[2]:.3f} to {shape[4]:.3f} um"
    check("twin_pins", west and not mismatched,
          f"{len(west) - len(mismatched)} of {len(west)} cfg_out pins match their cfg_in twin in layer, "
          f"offset and width{figure}" + (f"; mismatched {mismatched}" if mismatched else ""))


# CHIP LAYERS
def via_layers(via):
    return {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer()}


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    names = set()
    segments = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.RECT)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return names
        if opcode in segments and decoder.getLayer():
            names.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            names |= via_layers(decoder.getTechVia())
        elif opcode == odb.dbWireDecoder.VIA:
            names |= via_layers(decoder.getVia())


def check_chip_layers(block):
    found = {}

    def note(kind, layers):
        for layer in layers & CHIP_LAYERS:
            found[(kind, layer)] = found.get((kind, layer), 0) + 1

    for net in block.getNets():
        if net.getWire():
            note("signal wiring", wire_layers(net.getWire()))
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    note("special wiring", via_layers(via))
                else:
                    note("special wiring", {box.getTechLayer().getName()})
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            note("pin", {box.getTechLayer().getName() for box in bpin.getBoxes()})
    for fill in block.getFills():
        note("fill", {fill.getTechLayer().getName()})
    for master in {inst.getMaster().getName(): inst.getMaster() for inst in block.getInsts()}.values():
        layers = {box.getTechLayer().getName() for box in master.getObstructions() if box.getTechLayer()}
        for mterm in master.getMTerms():
            for mpin in mterm.getMPins():
                layers |= {box.getTechLayer().getName() for box in mpin.getGeometry() if box.getTechLayer()}
        note(f"cell {master.getName()}", layers)
    shapes = sum(found.values())
    check("chip_layers", shapes == 0,
          f"{shapes} shapes on M8, M9, V7 or V8"
          + (": " + ", ".join(f"{count} {kind} on {layer}" for (kind, layer), count in sorted(found.items()))
             if found else " (wires, vias, pins, special wires, fill and cell geometry read)"))


def read_settings(design, paths):
    for path in paths:
        tcl(design, f"source {tcl_word(path)}")
    return {name: float(tcl(design, f"set {name}")) for name in ("site_width", "row_height", "core_margin")}


def main():
    parser = argparse.ArgumentParser()
    layout = parser.add_mutually_exclusive_group(required=True)
    layout.add_argument("--odb")
    layout.add_argument("--def", dest="def_file")
    parser.add_argument("--spef", help="parasitics of the routed database; extracted or estimated without it")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--settings", nargs="+", default=["flow/settings/common.tcl", "flow/settings/floorplan.tcl"])
    arguments = parser.parse_args()

    for path in (arguments.odb, arguments.def_file, arguments.sdc, *arguments.settings, arguments.spef):
        if path and not os.path.isfile(path):
            check("inputs", False, f"{path} does not exist")
            sys.exit(1)
    os.environ.setdefault("BUILD_DIR", os.path.dirname(arguments.odb or arguments.def_file))
    os.environ.setdefault("THREADS", "4")

    tech = Tech()
    design = Design(tech)
    tcl(design, f"set ::env(BUILD_DIR) {tcl_word(os.environ['BUILD_DIR'])}")
    tcl(design, f"set ::env(THREADS) {os.environ['THREADS']}")
    settings = read_settings(design, arguments.settings)
    tcl(design, f"set_thread_count {os.environ['THREADS']}")
    read_liberty(design)
    if arguments.odb:
        tcl(design, f"read_db {tcl_word(arguments.odb)}")
    else:
        tcl(design, "read_lef $tech_lef")
        tcl(design, "foreach vt {L SL} { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }")
        tcl(design, "foreach master $macro_masters { read_lef $lef_dir/$master.lef }")
        tcl(design, f"read_def {tcl_word(arguments.def_file)}")
    block = design.getBlock()

    sections = [
        ("outline", lambda: check_outline(block, settings)),
        ("clock", lambda: check_clock(design, arguments, block)),
        ("slvt", lambda: check_slvt(block)),
        ("scan", lambda: check_scan(block)),
        ("twins", lambda: check_twins(block)),
        ("chip_layers", lambda: check_chip_layers(block)),
    ]
    for name, section in sections:
        try:
            section()
        except Exception as error:
            check(name, False, f"section stopped: {type(error).__name__}: {error}")

    failed = results.count(False)
    print(f"TARGETS CHECK {'PASSED' if not failed else 'FAILED'}: {failed} of {len(results)} checks failed")
    sys.exit(1 if failed else 0)


main()
