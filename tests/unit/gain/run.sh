#!/bin/sh
# Gain unit test in Verilator and in the four-state simulator.
set -e
cd "$(dirname "$0")/../../.."
: "${SIM_RUN:?SIM_RUN must name the four-state simulation script}"
build=${BUILD:-build/unit/gain}
mkdir -p "$build"

# RTL_DIR runs the bench on another copy of the RTL.
list=$build/files.f
sed "s|^rtl/|${RTL_DIR:-rtl}/|" tests/unit/gain/files.f > "$list"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module sfs_gain_tb \
  -Mdir "$build/verilator" -o tb_gain -f "$list" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }
"$build/verilator/tb_gain" > "$build/verilator_run.log" 2>&1 || { tail -20 "$build/verilator_run.log"; exit 1; }
grep "^PASS" "$build/verilator_run.log"

SIM_SEED=3 "$SIM_RUN" "$list" sfs_gain_tb > "$build/fourstate.log" 2>&1 \
  || { tail -20 "$build/fourstate.log"; exit 1; }
grep "^PASS" "$build/fourstate.log"
