#!/usr/bin/env bash
set -o pipefail

usage="usage: scripts/ram_writes.sh [--out DIR] [--patch FILE] [--jobs N] [PLUSARGS ...]"
out=build/checks/ram_writes
patch_file=
jobs=4
runs=()
while (($#)); do
  case $1 in
    --out) out=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage"; echo "RAM WRITES FAIL: unknown option $1"; exit 2 ;;
    *) runs+=("$1"); shift ;;
  esac
done

fail() {
  echo "RAM WRITES FAIL: $*"
  exit 1
}

# TOOLS
for tool in verilator make python3 patch timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# SOURCES
mapfile -t design_fields < <(python3 -c 'import json
design = json.load(open("design.json"))
print(" ".join(design["files"]))
print(" ".join(design["bench"]["files"]))
print(design["clocks"][0]["period_ns"])
print("\n".join(design["bench"]["plusargs"]))')
((${#design_fields[@]} >= 4)) || fail "cannot read the files, clock and runs from design.json"
read -r -a rtl_files <<< "${design_fields[0]}"
read -r -a bench_files <<< "${design_fields[1]}"
period_ns=${design_fields[2]}
if ((${#runs[@]} == 0)); then
  runs=("${design_fields[@]:3}")
fi
clock_gate_models=(tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/ICGx5p33DC_ASAP7_75t_L.sv)
binds=tb/dpd_ram_binds.sv

mkdir -p "$out"
rm -rf "$out/src" "$out/obj"
rm -f "$out"/*.log

# A bad input is a patch on a copy of the RTL, never on the checkout
if [[ -n $patch_file ]]; then
  [[ -f $patch_file ]] || fail "no patch $patch_file"
  mkdir -p "$out/src"
  cp --parents "${rtl_files[@]}" "$out/src" || fail "cannot copy the RTL"
  patch -s -p1 -d "$out/src" < "$patch_file" || fail "$patch_file does not apply"
  rtl_files=("${rtl_files[@]/#/$out/src/}")
  echo "ram_writes: RTL patched by $patch_file"
fi

for file in "${clock_gate_models[@]}" "${rtl_files[@]}" "${bench_files[@]}" "$binds"; do
  [[ -f $file ]] || fail "missing $file"
done

# BUILD
# The bind file puts a write probe on each of the training engine's RAM macros
if ! verilator --binary --timing --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
    --top-module dpd_tb -Mdir "$out/obj" "${clock_gate_models[@]}" "${rtl_files[@]}" "${bench_files[@]}" "$binds" \
    > "$out/build.log" 2>&1; then
  grep -m 20 -E '%Error|error:' "$out/build.log"
  fail "verilator could not build the bench (log $out/build.log)"
fi

# RUNS
failed=0
for run in "${runs[@]}"; do
  read -r -a plusargs <<< "$run"
  name=$(echo "${plusargs[*]}" | sed 's/+//g; s/ /,/g')
  log=$out/$name.log
  timeout 300 "$out/obj/Vdpd_tb" "${plusargs[@]}" +period_ns="$period_ns" +ram_probes=1 > "$log" 2>&1
  status=$?

  problem=
  if ((status == 124)); then
    problem="timed out after 300 s"
  elif ((status != 0)); then
    problem="the bench exited with $status"
  elif grep -q '^BENCH FAIL' "$log"; then
    problem="$(grep -c '^MISMATCH' "$log") mismatches, $(grep -c '^MISMATCH .*RAM: word' "$log") of them RAM writes"
  elif [[ $(grep -E '^BENCH (PASS|FAIL)' "$log") != "BENCH PASS" ]]; then
    problem="no BENCH PASS"
  fi

  writes=$(grep '^SUMMARY ' "$log" | grep -o 'ram_writes=[0-9/]*' | tr '\n' ' ')
  if [[ -z $problem ]]; then
    echo "ram_writes: $name PASS, $writes"
  else
    echo "ram_writes: $name FAIL: $problem (log $log)"
    grep -m 3 '^MISMATCH' "$log"
    failed=$((failed + 1))
  fi
done

if ((failed > 0)); then
  fail "$failed of ${#runs[@]} runs failed"
fi
echo "RAM WRITES PASS: ${#runs[@]} runs, no write to the capture or result RAM after edge a + 3 of a reset before the next arm"
