import argparse
import os
import re
import subprocess
import sys
import time

LIMIT_PS = 10.0
CORNERS = ("ss", "tt", "ff")
KINDS = {
    "setup": "setup",
    "hold": "hold",
    "through_max": "latest input-to-output",
    "through_min": "earliest input-to-output",
    "output_max": "latest clock-to-output",
    "output_min": "earliest clock-to-output",
    "latency_min": "clock latency min",
    "latency_max": "clock latency max",
    "slew_min": "clock slew min",
    "slew_max": "clock slew max",
}
# The port driver's slew at the clock pin, kept to time the port arcs from the pin
SLEWS = ("slew_min", "slew_max")
MEASURE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_models.tcl")


# WRAPPER
# A top holding one instance of the model, with the model's own ports, so that the
# constraints' drivers and loads apply to the model as to the macro
def write_wrapper(model, path):
    with open(model) as liberty:
        text = liberty.read()
    cell = re.search(r'^  cell \("?(\w+)"?\)', text, re.M)
    if not cell:
        raise RuntimeError(f"{model} defines no cell")
    widths = {}
    for group in re.finditer(r'type \("?(\w+)"?\) \{(.*?)\}', text, re.S):
        bounds = re.search(r"bit_from : (\d+);\s*bit_to : (\d+);", group.group(2))
        if bounds:
            widths[group.group(1)] = (int(bounds.group(1)), int(bounds.group(2)))
    ports = []
    for port in re.finditer(r'^    (pin|bus)\("([^"]+)"\) \{\s*(?:bus_type : \w+;\s*)?direction : (\w+);', text, re.M):
        kind, name, direction = port.groups()
        if kind == "pin" and "[" in name:
            continue
        if kind == "bus" and name not in widths:
            raise RuntimeError(f"{model}: bus {name} has no type")
        ports.append((name, direction, widths[name] if kind == "bus" else None))
    names = {name for name, _, _ in ports}
    if "core_clk" not in names or len(ports) < 2:
        raise RuntimeError(f"{model}: no core_clk or no data ports")
    lines = [f"module {cell.group(1)}_model ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, bounds in ports:
        lines.append(f"  {direction} {'[%d:%d] ' % bounds if bounds else ''}{name};")
    lines.append(f"  {cell.group(1)} u_{cell.group(1)} ("
                 + ", ".join(f".{name}({name})" for name, _, _ in ports) + ");")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def measure(side, corner, settings, table, log):
    env = dict(os.environ, SIDE=side, CORNER=corner, TABLE=table, **settings)
    with open(log, "w") as out:
        status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", MEASURE], env=env,
                                stdout=out, stderr=subprocess.STDOUT).returncode
    with open(log) as out:
        done = "MODEL MEASUREMENT DONE" in out.read()
    if status or not done:
        raise RuntimeError(f"the {side} measurement at {corner} did not finish (log {log})")
    figures = {}
    with open(table) as rows:
        for row in rows:
            fields = row.split()
            if len(fields) != 7 or fields[1] not in KINDS:
                raise RuntimeError(f"{table}: cannot read line {row.strip()!r}")
            mode, kind, port, rf, value, estimate, where = fields
            figures[(mode, kind, port, rf)] = (float(value), estimate == "1", where)
    if not figures:
        raise RuntimeError(f"{table} holds no figures")
    return figures


def describe(key):
    mode, kind, port, rf = key
    return f"{KINDS[kind]} {port} {rf} ({mode})"


def compare(corner, macro, model):
    failures = []
    worst = None
    for key in sorted(set(macro) | set(model)):
        if key[1] in SLEWS:
            continue
        if key not in model:
            failures.append(f"FAIL {corner}: {describe(key)} is missing from the model (macro {macro[key][0]:.1f} ps)")
            continue
        if key not in macro:
            failures.append(f"FAIL {corner}: {describe(key)} is in the model ({model[key][0]:.1f} ps) but not at the macro")
            continue
        difference = model[key][0] - macro[key][0]
        estimate = macro[key][1]
        if abs(difference) > LIMIT_PS:
            failures.append(f"FAIL {corner}: {describe(key)} is {model[key][0]:.1f} ps in the model against "
                            f"{macro[key][0]:.1f} ps at the macro, {abs(difference):.1f} ps apart"
                            + (" (estimate: SRAM typical Liberty)" if estimate else ""))
        if worst is None or abs(difference) > abs(worst[1]):
            worst = (key, difference)
    return failures, worst


def clock_slews(figures):
    keys = [("func", kind, "core_clk", rf) for rf in ("rise", "fall") for kind in SLEWS]
    if any(key not in figures for key in keys):
        raise RuntimeError("the routed macro's measurement gives no clock slew at the pin")
    return " ".join(f"{figures[key][0]:.3f}" for key in keys)


def slew_text(figures):
    return " / ".join(f"{figures[('func', 'slew_max', 'core_clk', rf)][0]:.1f}" for rf in ("rise", "fall"))


def latency_text(figures):
    parts = []
    for kind in ("latency_min", "latency_max"):
        value, estimate, _ = figures[("func", kind, "core_clk", "rise")]
        parts.append(f"{value:.1f}" + ("*" if estimate else ""))
    return " / ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with dpd.v, dpd_CORNER.spef and dpd_CORNER.lib")
    parser.add_argument("--model", action="append", default=[], help="CORNER=PATH in place of the built model")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--sdc", default="constraints/func.sdc", help="constraints that give port drivers and loads")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    models = {corner: os.path.join(args.views, f"dpd_{corner}.lib") for corner in args.corners}
    for entry in args.model:
        corner, _, path = entry.partition("=")
        models[corner] = path

    failed = 0
    for corner in args.corners:
        started = time.time()
        netlist = os.path.join(args.views, "dpd.v")
        spef = os.path.join(args.views, f"dpd_{corner}.spef")
        try:
            for path in (netlist, spef, models[corner], args.sdc):
                if not os.path.isfile(path):
                    raise RuntimeError(f"{path} does not exist")
            wrapper = os.path.join(args.out, f"dpd_{corner}_wrapper.v")
            write_wrapper(models[corner], wrapper)
            design = {"NETLIST": netlist, "SPEF": spef, "SDC": args.sdc}
            clock = measure("macro", corner, dict(design, STEPS="latency"),
                            os.path.join(args.out, f"macro_{corner}_clock.txt"),
                            os.path.join(args.out, f"macro_{corner}_clock.log"))
            slews = clock_slews(clock)
            macro = measure("macro", corner, dict(design, STEPS="arcs", CLOCK_SLEWS=slews),
                            os.path.join(args.out, f"macro_{corner}.txt"), os.path.join(args.out, f"macro_{corner}.log"))
            macro.update(clock)
            model = measure("model", corner, {"MODEL": models[corner], "WRAPPER": wrapper, "SDC": args.sdc,
                                              "STEPS": "arcs latency", "CLOCK_SLEWS": slews},
                            os.path.join(args.out, f"model_{corner}.txt"), os.path.join(args.out, f"model_{corner}.log"))
        except RuntimeError as error:
            print(f"FAIL {corner}: {error}", flush=True)
            failed += 1
            continue

        failures, worst = compare(corner, macro, model)
        for line in failures:
            print(line)
        estimates = sorted(describe(key) for key, figure in macro.items() if figure[1])
        compared = sum(1 for key in macro if key[1] not in SLEWS)
        key, difference = worst
        print(f"{'FAIL' if failures else 'PASS'} {corner}: worst difference {difference:+.1f} ps at {describe(key)}, "
              f"{len(failures)} of {compared} figures beyond {LIMIT_PS:.0f} ps; clock latency min / max "
              f"{latency_text(model)} ps in the model, {latency_text(macro)} ps at the routed macro; "
              f"{time.time() - started:.0f} s", flush=True)
        print(f"INFO {corner}: port arcs timed from core_clk at the pin with the port driver's slew there, "
              f"rise / fall {slew_text(macro)} ps at the routed macro ({slew_text(model)} ps into the model's pin)")
        if estimates:
            print(f"INFO {corner}: {len(estimates)} figures rest on the SRAMs' typical Liberty and are estimates "
                  f"(marked *): {', '.join(estimates)}")
        failed += bool(failures)

    print(f"MODELS {'FAILED' if failed else 'PASSED'}: {failed} of {len(args.corners)} corners failed "
          f"(tables and logs in {args.out})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
