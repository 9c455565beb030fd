#!/bin/sh
# Builds and runs the control unit testbenches: run.sh [clkgen|regs|ingress|egress|freeze|port_reset|status_reset|core_reset_solve|port_release ...]
# Verilator always runs. SIM_RUN (tools/simulate.sh) runs each bench in the
# four-state simulator as well.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/control/unit}
rtl_dir=${RTL_DIR:-$root/rtl}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${SEED:-1}
benches=${*:-clkgen regs ingress egress freeze port_reset status_reset core_reset_solve port_release}
failed=""

mkdir -p "$out"
out=$(cd "$out" && pwd)
printf '`verilator_config\nlint_off -file "%s/*"\n' "$kit" > "$out/kit.vlt"

for bench in $benches; do
  case $bench in
    clkgen)  rtl="sfs_clock_mux sfs_clock_gate sfs_reset_sync sfs_clkgen" ; cells=1 ;;
    regs)    rtl="sfs_clock_gate sfs_revision sfs_regs" ; cells=3 ;;
    ingress) rtl="sfs_clock_gate sfs_ingress sfs_egress" ; cells=3 ;;
    egress)  rtl="sfs_clock_gate sfs_egress" ; cells=3 ;;
    freeze|port_reset|status_reset|core_reset_solve|port_release)
             rtl=$(sed -n 's|^rtl/\(.*\)\.sv$|\1|p' "$root/rtl/files.f") ; cells=2 ;;
    *) echo "unknown bench $bench"; exit 2 ;;
  esac
  top=sfs_${bench}_tb
  dir=$out/$bench
  mkdir -p "$dir"

  list=$dir/files.f
  : > "$list"
  # The register clock gates run on the project's gate model, as in the block testbench.
  if [ $cells = 3 ]; then
    echo "$root/tests/sim/sg13g2_cells.sv" >> "$list"
  elif [ $cells != 0 ]; then
    echo "$kit/sg13g2_udp.v" >> "$list"
    echo "$kit/sg13g2_stdcell.v" >> "$list"
  fi
  # The whole-block benches need the memory model.
  defines=""
  if [ $cells = 2 ]; then
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" >> "$list"
    echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" >> "$list"
    defines=-DFUNCTIONAL
  fi
  for module in $rtl; do
    echo "$rtl_dir/$module.sv" >> "$list"
  done
  echo "$root/tests/unit/control/$top.sv" >> "$list"

  # VERILATOR
  if verilator --binary --timing -j 4 $defines -Wno-fatal -Wno-lint -Wno-SPECIFYIGN --timescale 1ns/1ps \
       "$out/kit.vlt" -f "$list" --top-module $top -Mdir "$dir/verilator" > "$dir/verilator_build.log" 2>&1 \
     && "$dir/verilator/V$top" +verilator+seed+$seed > "$dir/verilator.log" 2>&1 \
     && grep -q "^TEST PASS" "$dir/verilator.log"; then
    echo "PASS $bench (verilator)"
  else
    echo "FAIL $bench (verilator), see $dir"
    failed="$failed $bench:verilator"
  fi

  # FOUR-STATE SIMULATOR
  if [ -n "${SIM_RUN:?SIM_RUN must name the four-state simulation script}" ]; then
    if (cd "$dir" && SIM_SEED=$seed SIM_DEFINES="${defines#-D}" "$SIM_RUN" "$list" $top > "$dir/sim.log" 2>&1) \
       && grep -q "^TEST PASS" "$dir/sim.log"; then
      echo "PASS $bench (four-state)"
    else
      echo "FAIL $bench (four-state), see $dir/sim.log"
      failed="$failed $bench:four-state"
    fi
  fi
done

if [ -n "$failed" ]; then
  echo "FAILED:$failed"
  exit 1
fi
