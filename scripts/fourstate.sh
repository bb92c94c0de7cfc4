#!/usr/bin/env bash
set -o pipefail

usage="usage: scripts/fourstate.sh [--out DIR] [--patch FILE] [TEST ...]"
out=build/checks/fourstate
patch_file=
tests=()
while (($#)); do
  case $1 in
    --out) out=$2; shift 2 ;;
    --patch) patch_file=$2; shift 2 ;;
    -h|--help) echo "$usage"; exit 0 ;;
    -*) echo "$usage"; echo "FOURSTATE FAIL: unknown option $1"; exit 2 ;;
    *) tests+=("$1"); shift ;;
  esac
done
if ((${#tests[@]} == 0)); then
  tests=(reset startup)
fi

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

# TOOLS
for tool in iverilog vvp python3 patch timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
version=$(iverilog -V 2>&1 | head -n 1)
echo "fourstate: $version"

# The bench returns from tasks, which Icarus accepts from version 13
[[ $version =~ version\ ([0-9]+)\. ]] && ((BASH_REMATCH[1] >= 13)) || fail "Icarus Verilog 13 or later is needed"

# SOURCES
mapfile -t design_fields < <(python3 -c 'import json
design = json.load(open("design.json"))
print(" ".join(design["files"]))
print(" ".join(design["bench"]["files"]))
print(design["clocks"][0]["period_ns"])')
((${#design_fields[@]} == 3)) || fail "cannot read the files and clock from design.json"
read -r -a rtl_files <<< "${design_fields[0]}"
read -r -a bench_files <<< "${design_fields[1]}"
period_ns=${design_fields[2]}
clock_gate_models=(tb/cells/ICGx1_ASAP7_75t_L.sv tb/cells/ICGx5p33DC_ASAP7_75t_L.sv)

mkdir -p "$out"
rm -rf "$out/src"
rm -f "$out/dpd_tb.vvp" "$out/compile.log"

# A bad input is a patch on a copy of the RTL, never on the checkout
if [[ -n $patch_file ]]; then
  [[ -f $patch_file ]] || fail "no patch $patch_file"
  mkdir -p "$out/src"
  cp --parents "${rtl_files[@]}" "$out/src" || fail "cannot copy the RTL"
  patch -s -p1 -d "$out/src" < "$patch_file" || fail "$patch_file does not apply"
  rtl_files=("${rtl_files[@]/#/$out/src/}")
  echo "fourstate: RTL patched by $patch_file"
fi

for file in "${clock_gate_models[@]}" "${rtl_files[@]}" "${bench_files[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# BUILD
if ! iverilog -g2012 -o "$out/dpd_tb.vvp" -s dpd_tb "${clock_gate_models[@]}" "${rtl_files[@]}" "${bench_files[@]}" \
    > "$out/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/compile.log" | head -n 20
  fail "iverilog could not build the bench (log $out/compile.log)"
fi

# RUNS
# Icarus starts every variable at X, and nothing here initializes the design.
failed=0
for test in "${tests[@]}"; do
  log=$out/$test.log
  start=$SECONDS
  timeout 600 vvp -n "$out/dpd_tb.vvp" +test="$test" +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  mismatches=$(grep -c '^MISMATCH' "$log")
  unknown=$(grep -E '^MISMATCH' "$log" | grep -c -E 'unknown|=[0-9a-fA-F]*[xXzZ]')
  control_unknown=$(grep -c 'unknown control output' "$log")

  problem=
  if ((status == 124)); then
    problem="timed out after 600 s"
  elif ((status != 0)); then
    problem="vvp exited with $status"
  elif ! grep -q "^SUMMARY test=$test " "$log"; then
    problem="no summary from the bench"
  elif ((unknown > 0)); then
    problem="$unknown unknown values reported ($control_unknown on control outputs)"
  elif ((mismatches > 0)) || grep -q '^BENCH FAIL' "$log"; then
    problem="$mismatches mismatches"
  elif ! grep -qx 'BENCH PASS' "$log"; then
    problem="no BENCH PASS"
  fi

  if [[ -z $problem ]]; then
    echo "fourstate: test=$test PASS in $seconds s"
  else
    echo "fourstate: test=$test FAIL in $seconds s: $problem (log $log)"
    grep -m 3 '^MISMATCH' "$log"
    failed=$((failed + 1))
  fi
done

if ((failed > 0)); then
  fail "$failed of ${#tests[@]} runs failed"
fi
echo "FOURSTATE PASS: ${#tests[@]} runs from an all-X start, no unknown output after reset"
