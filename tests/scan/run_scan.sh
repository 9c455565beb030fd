#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:?netlist}
cases=""
if [ "${2:-}" = "--cases" ]; then
  cases=${3:?cases folder}
fi
build=${SCAN_DIR:-build/checks/scan}
kit=${PDK_ROOT:?PDK_ROOT}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
udp=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
mkdir -p "$build"

if [ -z "${SIM_RUN:-}" ]; then
  echo "FAIL scan: SIM_RUN is not set"
  exit 1
fi
if [ ! -r "$netlist" ]; then
  echo "FAIL scan: no netlist $netlist"
  exit 1
fi

# The clock gate cell alone, from model files $2 on, in the same simulation as the netlist; returns 0
# only when every check of the bench passes.
gate_cell() {
  local name=$1
  shift
  local work="$build/$name"
  mkdir -p "$work"
  printf '%s\n' "$@" tests/scan/sfs_gate_cell_tb.sv > "$work/files.f"
  SIM_GATES=1 SIM_THREADS=1 "$SIM_RUN" "$work/files.f" sfs_gate_cell_tb > "$work/sim.log" 2>&1
  local status=$?
  grep -E '^gate cell:|GATE CELL (PASS|FAIL)' "$work/sim.log"
  [ $status -eq 0 ] && grep -q 'GATE CELL PASS' "$work/sim.log" && ! grep -q 'GATE CELL FAIL' "$work/sim.log"
}

# One simulation of a netlist; prints its chain summary and returns 0 only on a clean pass, 2 when the
# chains can't be traced, 3 when the shift fails and 4 when only a register gate's check failed.
flush() {
  local name=$1 design=$2
  local work="$build/$name"
  local gates=0
  mkdir -p "$work"
  python3 scripts/scan_flush.py "$design" --models "$cells" $sram_models --liberty "$liberty" \
      --chains-out "$work/chains.args" > "$work/trace.log"
  case $? in
    0) ;;
    3) gates=1 ;;
    *) grep FAIL "$work/trace.log" | head -3; return 2 ;;
  esac
  grep -E '^chain|chains traced|register gates|^gate |^FAIL gate' "$work/trace.log"
  { echo "$cells"; echo "$udp"
    for model in $sram_models; do echo "$model"; done
    echo "$design"; echo tests/scan/sfs_scan_tb.sv; } > "$work/files.f"
  SIM_GATES=1 SIM_THREADS=4 "$SIM_RUN" "$work/files.f" sfs_scan_tb $(cat "$work/chains.args") > "$work/sim.log" 2>&1
  local status=$?
  grep -E '^chain [0-9]+:|SCAN (PASS|FAIL)' "$work/sim.log"
  if [ $status -eq 0 ] && grep -q 'SCAN PASS' "$work/sim.log" && ! grep -q 'SCAN FAIL' "$work/sim.log"; then
    return $((gates ? 4 : 0))
  fi
  echo "simulator exit $status, see $work/sim.log"
  tail -5 "$work/sim.log"
  return 3
}

if [ -z "$cases" ]; then
  gate_cell gate_cell "$cells" "$udp"
  cell=$?
  flush netlist "$netlist"
  status=$?
  if [ $cell -eq 0 ] && [ $status -eq 0 ]; then
    echo "scan check: PASS"
    exit 0
  fi
  echo "scan check: FAIL"
  exit 1
fi

# BAD INPUTS
# Each case ties one pin of a chain flop, or of the first register gate for chain 'gate', in a copy of
# the netlist, and names how the check must fail: trace (the chain can't be traced) or shift (the
# simulation loses the pattern). Each bad model of the gate cell must fail the gate cell bench.
failures=0
for model in "$cases"/gate_cell_*.v; do
  name=$(basename "$model" .v)
  if [ ! -e "$model" ]; then
    echo "FAIL cases: no bad gate cell model in $cases"
    failures=$((failures + 1))
    continue
  fi
  if gate_cell "$name" "$model"; then
    echo "FAIL case $name: the gate cell bench passed a bad model"
    failures=$((failures + 1))
  else
    echo "PASS case $name: the gate cell bench fails"
  fi
done
for case in "$cases"/scan_*.txt; do
  name=$(basename "$case" .txt)
  read -r chain pin value < <(sed -e 's/#.*//' "$case" | awk '$1 == "break" {print $2, $3, $4}')
  expect=$(sed -e 's/#.*//' "$case" | awk '$1 == "expect" {print $2}')
  mkdir -p "$build/$name"
  if ! python3 scripts/scan_flush.py "$netlist" --models "$cells" $sram_models --liberty "$liberty" \
      --chains-out "$build/$name/good.args" --break-chain "$chain" "$pin" "$value" \
      --broken-out "$build/$name/broken.v" > "$build/$name/break.log" || [ ! -s "$build/$name/broken.v" ]; then
    echo "FAIL case $name: the good netlist can't be broken"
    cat "$build/$name/break.log" | tail -3
    failures=$((failures + 1))
    continue
  fi
  grep 'broken copy' "$build/$name/break.log"
  flush "$name" "$build/$name/broken.v"
  status=$?
  if { [ "$expect" = trace ] && [ $status -eq 2 ]; } || { [ "$expect" = shift ] && [ $status -eq 3 ]; }; then
    echo "PASS case $name: fails at $expect"
  else
    echo "FAIL case $name: expected to fail at $expect, status $status"
    failures=$((failures + 1))
  fi
done
if [ $failures -ne 0 ]; then
  echo "scan cases: FAIL ($failures)"
  exit 1
fi
echo "scan cases: PASS"
exit 0
