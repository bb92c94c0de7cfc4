import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 8
BALANCE = 1
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$")
FLOP = re.compile(r"(ASYNC_)?(S?DFF|SDF|DH|DL)\w*_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_(L|SL|R)$")
CLOCK_GATE = re.compile(r"ICG\w*_ASAP7_75t_(L|SL|R)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)\b")
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.VERBOSE | re.DOTALL)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


# NETLIST
class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.ports = {}              # name -> (direction, msb, lsb)
        self.vectors = {}            # name -> (msb, lsb)
        self.instances = {}          # name -> (master, {pin: [bit nets]}, {pin: (start, end)})
        self.aliases = {}
        self.constant_nets = set()
        self.tokens = self.tokenize()
        self.position = 0
        self.parse()

    def tokenize(self):
        tokens = []
        position = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != position:
                raise NetlistError(f"unparsed text at offset {position}: {self.text[position:position + 40]!r}")
            position = match.end()
            kind = match.lastgroup
            if kind == "space":
                continue
            value = match.group()
            if kind == "escaped":
                kind = "name"
                if SIMPLE_NAME.match(value[1:]):
                    value = value[1:]
            tokens.append((kind, value, match.start(), match.end()))
        if position != len(self.text):
            raise NetlistError(f"unparsed text at offset {position}")
        return tokens

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("unexpected end of netlist")
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected {expected!r}, found {token[1]!r} at offset {token[2]}")
        self.position += 1
        return token

    def take_name(self):
        token = self.take()
        if token[0] != "name":
            raise NetlistError(f"expected a name, found {token[1]!r} at offset {token[2]}")
        return token[1]

    def take_int(self):
        token = self.take()
        if token[0] != "number" or not token[1].isdigit():
            raise NetlistError(f"expected an integer, found {token[1]!r} at offset {token[2]}")
        return int(token[1])

    def parse(self):
        modules = 0
        while self.position < len(self.tokens):
            self.take("module")
            modules += 1
            if modules > 1:
                raise NetlistError("more than one module: only a flat netlist is read")
            self.module = self.take_name()
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                self.statement()
            self.take("endmodule")

    def statement(self):
        keyword = self.peek()[1]
        if keyword in ("input", "output", "inout", "wire"):
            self.declaration()
        elif keyword == "assign":
            self.take()
            left = self.expression()
            self.take("=")
            right = self.expression()
            self.take(";")
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
            for target, source in zip(left, right):
                if source.startswith("'"):
                    self.constant_nets.add(target)
                else:
                    self.aliases[target] = source
        else:
            self.instance()

    def declaration(self):
        direction = self.take()[1]
        msb = lsb = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take_int()
            self.take(":")
            lsb = self.take_int()
            self.take("]")
        while True:
            name = self.take_name()
            if msb is not None:
                self.vectors[name] = (msb, lsb)
            if direction != "wire":
                self.ports[name] = (direction, msb, lsb)
            if self.take()[1] == ";":
                break

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self):
        token = self.peek()
        if token[1] == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take()[1] == "}":
                    return bits
        if token[0] == "number":
            self.take()
            value = token[1]
            if "'" not in value:
                raise NetlistError(f"unsized constant {value} at offset {token[2]}")
            width, digits = value.split("'")
            return ["'" + digits] * int(width or 32)
        name = self.take_name()
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take_int()
            if self.peek()[1] == ":":
                raise NetlistError(f"part-select of {name} at offset {token[2]}")
            self.take("]")
            return [f"{name}[{index}]"]
        return self.bits(name)

    def instance(self):
        master = self.take_name()
        name = self.take_name()
        self.take("(")
        pins = {}
        spans = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take_name()
            self.take("(")
            start = self.peek()[2]
            pins[pin] = [] if self.peek()[1] == ")" else self.expression()
            end = self.tokens[self.position - 1][3] if pins[pin] else start
            spans[pin] = (start, end)
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.instances:
            raise NetlistError(f"instance {name} appears twice")
        self.instances[name] = (master, pins, spans)


def resolve(netlist, net):
    seen = set()
    while net in netlist.aliases:
        if net in seen:
            raise NetlistError(f"assign loop through {net}")
        seen.add(net)
        net = netlist.aliases[net]
    return net


# CHAIN TRACE
class Design:
    def __init__(self, netlist):
        self.netlist = netlist
        self.loads = {}
        self.output_nets = {}
        for name, (master, pins, _) in netlist.instances.items():
            for pin, nets in pins.items():
                if len(nets) == 1:
                    self.loads.setdefault(resolve(netlist, nets[0]), []).append((name, pin))
        for port, (direction, _, _) in netlist.ports.items():
            if direction == "output" and port == "scan_out":
                for bit in netlist.bits(port):
                    self.output_nets.setdefault(resolve(netlist, bit), []).append(bit)

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        if not nets or len(nets) != 1 or nets[0].startswith("'"):
            return None
        return resolve(self.netlist, nets[0])

    def successors(self, net):
        # Scan inputs and scan_out bits reached from net through buffers and inverters
        found = []
        frontier = [(net, 0)]
        visited = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.output_nets.get(net, []):
                found.append(("port", port, inversions))
            for instance, pin in self.loads.get(net, []):
                master = self.netlist.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        frontier.append((output, inversions + (1 if INVERTER.match(master) else 0)))
        return found

    def trace(self, k):
        start = resolve(self.netlist, f"scan_in[{k}]")
        chain = []
        inversions = 0
        net = start
        on_chain = set()
        while True:
            found = self.successors(net)
            where = f"after {chain[-1]}" if chain else f"at scan_in[{k}]"
            if not found:
                raise NetlistError(f"chain {k} breaks {where}: no scan input or scan_out follows")
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:4])
                raise NetlistError(f"chain {k} forks {where}: {names}")
            kind, target, path_inversions = found[0]
            inversions += path_inversions
            if kind == "port":
                if target != f"scan_out[{k}]":
                    raise NetlistError(f"chain {k} ends at {target}, not at scan_out[{k}]")
                return chain, inversions % 2 == 1
            if target in on_chain:
                raise NetlistError(f"chain {k} loops back to {target}")
            on_chain.add(target)
            chain.append(target)
            inversions += 1                  # SDFH and SDFL drive QN only
            net = self.pin_net(target, "QN")
            if net is None:
                raise NetlistError(f"chain {k} breaks after {target}: QN is not connected")


# CLOCK GATES
# Every clock gate's test enable comes from scan_en through buffers at most, so that
# shifting opens every gate
def check_clock_gates(netlist):
    buffered = {}
    for name, (master, pins, _) in netlist.instances.items():
        if BUFFER.match(master) and len(pins.get("A", [])) == 1 and len(pins.get("Y", [])) == 1:
            buffered[resolve(netlist, pins["Y"][0])] = resolve(netlist, pins["A"][0])
    gates = sorted(name for name, (master, _, _) in netlist.instances.items() if CLOCK_GATE.match(master))
    problems = []
    for gate in gates:
        nets = netlist.instances[gate][1].get("SE", [])
        net = resolve(netlist, nets[0]) if len(nets) == 1 else None
        seen = set()
        while net in buffered and net not in seen:
            seen.add(net)
            net = buffered[net]
        if net != resolve(netlist, "scan_en"):
            problems.append(f"clock gate {gate}: test enable SE is not driven from scan_en")
    return gates, problems


def trace_chains(netlist_path):
    netlist = Netlist(netlist_path)
    for port in ("scan_in", "scan_out", "scan_en", "core_clk"):
        if port not in netlist.ports:
            raise NetlistError(f"the netlist has no port {port}")
    width = len(netlist.bits("scan_in"))
    if width != CHAINS or len(netlist.bits("scan_out")) != CHAINS:
        raise NetlistError(f"scan_in and scan_out must have {CHAINS} bits, not {width}")

    design = Design(netlist)
    flops = {name for name, (master, _, _) in netlist.instances.items() if FLOP.match(master)}
    scan_flops = {name for name in flops if SCAN_FLOP.match(netlist.instances[name][0])}
    chains = []
    problems = []
    for k in range(CHAINS):
        try:
            chains.append(design.trace(k))
        except NetlistError as error:
            problems.append(str(error))
            chains.append(None)
    return netlist, flops, scan_flops, chains, problems


# EDITS
# An edit file names flops by chain and position in the netlist as traced, so that it
# holds for any netlist of the design. Lines: "swap_si A I B J" exchanges the scan
# inputs of two flops, "tie PIN A I VALUE" ties a pin of a flop to 0 or 1, and
# "tie_gate PIN K VALUE" a pin of the K-th clock gate by name.
def apply_edits(netlist_path, edit_path, edited_path):
    netlist, _, _, chains, problems = trace_chains(netlist_path)
    if problems:
        raise NetlistError("the netlist to edit does not trace: " + problems[0])
    replacements = []

    def flop(chain, position):
        return chains[int(chain)][0][int(position)]

    def gate(index):
        return sorted(name for name, (master, _, _) in netlist.instances.items() if CLOCK_GATE.match(master))[int(index)]

    def span(instance, pin):
        spans = netlist.instances[instance][2]
        if pin not in spans:
            raise NetlistError(f"{instance} has no pin {pin}")
        return spans[pin]

    lines = [line.split() for line in open(edit_path) if line.strip()]
    if not lines or "deliberate test bug" not in " ".join(lines[0]):
        raise NetlistError(f"{edit_path} does not begin with 'deliberate test bug'")
    for words in lines[1:]:
        if words[0] == "swap_si" and len(words) == 5:
            first, second = flop(words[1], words[2]), flop(words[3], words[4])
            first_span, second_span = span(first, "SI"), span(second, "SI")
            replacements.append((first_span, netlist.text[second_span[0]:second_span[1]]))
            replacements.append((second_span, netlist.text[first_span[0]:first_span[1]]))
        elif words[0] == "tie" and len(words) == 5 and words[4] in ("0", "1"):
            replacements.append((span(flop(words[2], words[3]), words[1]), "1'b" + words[4]))
        elif words[0] == "tie_gate" and len(words) == 4 and words[3] in ("0", "1"):
            replacements.append((span(gate(words[2]), words[1]), "1'b" + words[3]))
        else:
            raise NetlistError(f"{edit_path}: cannot read the edit {' '.join(words)!r}")
        print(f"scan: edit {' '.join(words)}")

    text = netlist.text
    for (start, end), value in sorted(replacements, reverse=True):
        text = text[:start] + value + text[end:]
    with open(edited_path, "w") as edited:
        edited.write(text)


# SIMULATION
def simulate(netlist, netlist_path, chains, out, kit_dir):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise NetlistError(f"{tool} not found")
    kit_models = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v")))
    if len(kit_models) < 5 or not os.path.isfile(os.path.join(kit_dir, "empty.v")):
        raise NetlistError(f"no ASAP7 cell models in {kit_dir}")
    macro_models = sorted(glob.glob("tb/models/*.sv"))
    if not macro_models or not os.path.isfile("tb/scan_shift_tb.sv"):
        raise NetlistError("the bench or the macro models are missing")

    # The kit's models carry the R flavour only, and every flavour has the same function
    simulated = os.path.join(out, "netlist_sim.v")
    with open(simulated, "w") as copy:
        copy.write(FLAVOUR.sub("_ASAP7_75t_R", open(netlist_path).read()))
    modules = set()
    for path in kit_models + [os.path.join(kit_dir, "empty.v")] + macro_models:
        modules.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.MULTILINE))
    masters = {}
    for master, pins, _ in netlist.instances.values():
        master = FLAVOUR.sub("_ASAP7_75t_R", master)
        masters[master] = masters.get(master, False) or bool(pins)
    missing = sorted(master for master, connected in masters.items() if connected and master not in modules)
    if missing:
        raise NetlistError("no simulation model for " + ", ".join(missing[:8]))

    # Taps, fillers and decaps without a model stand as empty modules
    physical = os.path.join(out, "physical_cells.v")
    with open(physical, "w") as stubs:
        for master in sorted(master for master in masters if master not in modules):
            stubs.write(f"module {master};\nendmodule\n")

    build_log = os.path.join(out, "compile.log")
    command = ["iverilog", "-g2012", "-o", os.path.join(out, "scan_shift.vvp"), "-s", "scan_shift_tb",
               "tb/scan_shift_tb.sv", simulated, physical] + kit_models + [os.path.join(kit_dir, "empty.v")] + macro_models
    with open(build_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise NetlistError(f"iverilog could not build the netlist (log {build_log})")

    plusargs = []
    for k, (chain, inverts) in enumerate(chains):
        plusargs += [f"+length{k}={len(chain)}", f"+invert{k}={int(inverts)}"]
    run_log = os.path.join(out, "simulation.log")
    try:
        result = subprocess.run(["vvp", "-n", os.path.join(out, "scan_shift.vvp")] + plusargs,
                                capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise NetlistError("the shift simulation timed out after 900 s")
    with open(run_log, "w") as log:
        log.write(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("CHAIN", "MISMATCH", "ERROR")):
            print(f"scan: {line}")
    passed = [line for line in lines if re.match(r"CHAIN \d+ PASS ", line)]
    if result.returncode != 0 or "SCAN PASS" not in lines or len(passed) != CHAINS:
        raise NetlistError(f"the shift simulation failed (log {run_log})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/dpd/3_3_placed.v")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--edit", help="edit file applied to a copy of the netlist (a bad input)")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()
    started = time.time()

    try:
        if not os.path.isfile(args.netlist):
            raise NetlistError(f"no netlist {args.netlist}")
        os.makedirs(args.out, exist_ok=True)
        for stale in ("netlist_edited.v", "netlist_sim.v", "physical_cells.v", "compile.log", "scan_shift.vvp",
                      "simulation.log"):
            if os.path.isfile(os.path.join(args.out, stale)):
                os.remove(os.path.join(args.out, stale))
        netlist_path = args.netlist
        if args.edit:
            netlist_path = os.path.join(args.out, "netlist_edited.v")
            apply_edits(args.netlist, args.edit, netlist_path)

        # STRUCTURE
        netlist, flops, scan_flops, chains, problems = trace_chains(netlist_path)
        print(f"scan: {netlist_path}: {len(netlist.instances)} cells, {len(flops)} flops, "
              f"{len(scan_flops)} of them scan flops")
        for k, traced in enumerate(chains):
            if traced is not None:
                chain, inverts = traced
                polarity = "inverting" if inverts else "non-inverting"
                print(f"scan: chain {k} scan_in[{k}] -> scan_out[{k}] {len(chain)} flops, {polarity}")
        if not problems:
            lengths = [len(chain) for chain, _ in chains]
            on_chains = set().union(*(chain for chain, _ in chains))
            if sum(lengths) != len(on_chains):
                problems.append("a flop lies on two chains")
            if flops - on_chains:
                problems.append(f"{len(flops - on_chains)} flops lie on no chain, for example "
                                f"{sorted(flops - on_chains)[0]}")
            if max(lengths) - min(lengths) > BALANCE:
                problems.append(f"chains are not balanced within {BALANCE} flop: {min(lengths)} to {max(lengths)}")
        if not flops:
            problems.append("no flops found")
        gates, gate_problems = check_clock_gates(netlist)
        problems += gate_problems
        for problem in problems:
            print(f"scan: FAIL {problem}")
        if problems:
            raise NetlistError("the scan structure does not hold")
        print(f"scan: {len(on_chains)} of {len(flops)} flops on {CHAINS} chains, "
              f"lengths {min(lengths)} to {max(lengths)}")
        print(f"scan: {len(gates)} clock gates, each with its test enable from scan_en")

        # SHIFT
        simulate(netlist, netlist_path, chains, args.out, args.kit)
    except (NetlistError, OSError) as error:
        print(f"SCAN FAIL: {error} ({time.time() - started:.0f} s)")
        return 1
    print(f"SCAN PASS: {CHAINS} chains shift their length with the traced polarity ({time.time() - started:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
