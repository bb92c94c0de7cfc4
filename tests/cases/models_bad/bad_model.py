import argparse
import re
import sys

# One arc moved beyond the 10 ps that the model check allows: by default the rising
# setup constraint of cfg_in_data[3], 15 ps later
parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--pin", default="cfg_in_data[3]")
parser.add_argument("--check", default="setup", choices=("setup", "hold"))
parser.add_argument("--shift-ps", type=float, default=15.0)
args = parser.parse_args()

with open(args.model) as model:
    lines = model.read().split("\n")
state = "search"
for index, line in enumerate(lines):
    if state == "search" and line.strip() == f'pin("{args.pin}") {{':
        state = "pin"
    elif state != "search" and line.strip().startswith("pin("):
        break
    elif state == "pin" and f"timing_type : {args.check}_rising;" in line:
        state = "check"
    elif state == "check" and line.strip().startswith("rise_constraint("):
        state = "table"
    elif state == "table" and line.strip().startswith("values("):
        value = float(re.search(r'values\("([-0-9.]+)"\)', line).group(1))
        lines[index] = re.sub(r'values\("[-0-9.]+"\)', f'values("{value + args.shift_ps:.5f}")', line)
        state = "done"
        break
if state != "done":
    sys.exit(f"bad_model: no rising {args.check} constraint of {args.pin} in {args.model}")
with open(args.out, "w") as out:
    out.write("\n".join(lines))
print(f"bad_model: {args.check} of {args.pin} (rise) moved from {value:.1f} to {value + args.shift_ps:.1f} ps in {args.out}")
