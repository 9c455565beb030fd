#!/bin/sh
set -e
# The four-state simulator is run through SIM_RUN (tools/simulate.sh, set by the make include of the tools).
: "${SIM_RUN:?SIM_RUN must name the four-state simulation script}"
cd "$(dirname "$0")/../../.."
files=${1:-tests/unit/cov/files.f}
build=${BUILD:-build/unit/cov}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
mkdir -p "$build"

verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --top-module tb_cov \
  -Mdir "$build/verilator" -o tb_cov -f "$files" > "$build/verilator.log" 2>&1 \
  || { cat "$build/verilator.log"; exit 1; }

# AVG_COUP up to 8, then above 8
for cases in tests/cases/cov tests/cases/cov_long; do
  "$build/verilator/tb_cov" +cases=$cases
  SIM_DEFINES=FUNCTIONAL "$SIM_RUN" "$files" tb_cov +cases=$cases > "$build/fourstate.log" 2>&1 \
    || { cat "$build/fourstate.log"; exit 1; }
  grep "PASS tb_cov" "$build/fourstate.log"
done
