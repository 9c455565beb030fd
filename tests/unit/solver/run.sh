#!/bin/sh
# Solver unit tests at 7 and 8 multipliers, in Verilator and in the simulator.
set -e
# The four-state simulator is run through SIM_RUN (tools/simulate.sh, set by the make include of the tools).
: "${SIM_RUN:?SIM_RUN must name the four-state simulation script}"
cd "$(dirname "$0")/../../.."
list=${1:-tests/unit/solver/files.f}
build=${SOLVER_BUILD:-build/solver}/unit
mkdir -p "$build"
files=$(grep -v '^#' "$list")

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module sfs_solver_unit_tb -Mdir "$build/verilator_unit" $files > "$build/verilator_unit.log"
"$build/verilator_unit/Vsfs_solver_unit_tb"
"$SIM_RUN" "$list" sfs_solver_unit_tb

# The random tones, then the q floor cases
for mults in 7 8; do
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GSOLVER_MULTS=$mults \
        --top-module sfs_solver_tb -Mdir "$build/verilator$mults" $files > "$build/verilator$mults.log"
    for vectors in tests/cases/solver/tones.hex tests/cases/solver_q_floor/tones.hex; do
        "$build/verilator$mults/Vsfs_solver_tb" +vectors=$vectors
        SIM_PARAMS="SOLVER_MULTS=$mults" "$SIM_RUN" "$list" sfs_solver_tb +vectors=$vectors
    done
done
