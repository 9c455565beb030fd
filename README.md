# Ferberite-SFS

Ferberite-SFS (block `sfs`) is the spatial feedback suppressor of a MIMO repeater ASIC. For up to 512 tones it learns the
coupling from the repeater's transmit array into its four receive antennas, combines the four receive samples with
weights that null that coupling, and sets the transmit gain once per symbol so that the loop gain stays at least 15 dB
below unity. It is a flat block on IHP SG13G2 with a 120 MHz core clock and eight 512x64 SRAMs, taken from RTL to GDS in
this repository.

![Layout of sfs](runs/sfs_layout.png)

## Targets and results

Figures come from the whole sign-off run of `make signoff` at commit 0ecdf76 (RTL of commit a9b9d0f), recorded in
[signoff_pass.rst](runs/signoff_pass.rst), unless the last column names another run.

| Target | Specification | Measured | From |
|---|---|---|---|
| Setup, clk_core 120 MHz | met at slow (1.08 V, 125 C), 3% uncertainty, 5% derate | +0.231 ns (recovery into the phase synchronizer), +0.426 ns on setup paths, 42 of 42 slack items | sign-off |
| Divided and test clocks | clk_half 60 MHz, clk_qtr 30 MHz, scan_clk 25 MHz | timed in func and shift, 16 of 16 clock items | sign-off |
| Hold | met at slow and fast, 50 ps uncertainty | +0.082 ns (fast, both modes), +0.382 ns at slow | sign-off |
| Port budgets | 15 ns in and 14 ns out on clk_qtr, 9 ns in and 8 ns out on clk_half | met, the constraints checked against the limits (21 of 21 items) | sign-off |
| Clock insertion, every sink | 2.7 ns at most, dividers included | 1.948 ns (clk_core, slow) | project clock check |
| Clock skew, every sink | 0.6 ns within and between functional clocks | 0.496 ns (slow, SRAM pins 0.25 ns ahead by design), 0.268 ns over registers | project clock check |
| Crossings among functional clocks | timed at their intended edge pairs, no exception | six pairs timed at their intended edges, none untimed, except the clear of the phase synchronizer from `s_axi_aresetn`, which is bounded at 12 ns | [crossings.rst](runs/crossings.rst) |
| Latency (latency_cycles) | 16 core cycles at most | 16 | bench run `workload` |
| Throughput (solve_cycles) | one tone per 16 core cycles | 16.000 | bench run `workload` |
| Utilization | 53% at the start | 53.1% at the floorplan, 58.5% after routing | [die_outline.rst](runs/die_outline.rst), sign-off |
| Outline | 1.25:1, wider than tall | die 2,334.2 x 1,867.3 um, 1.2500:1 | sign-off, floorplan check |
| Static IR drop | 3% per rail at most | 0.11% (1.3 mV) on VDD, 0.10% on VSS, with ideal supplies at the TopMetal1 pins | sign-off |
| DRC and LVS | no violation | DRC 0 markers on the kit's main rules, and 0 on its extra rules in a separate run; LVS 10 of 10 (density rules not run, SRAMs as black boxes) | sign-off, [signoff_pass.rst](runs/signoff_pass.rst) |
| Final netlist against the RTL | equal | proved equal by the equivalence checker (`make equiv` on the final netlist); the sign-off's own comparison proves it except 430 of 29,903 points, which pass its random runs | [signoff_pass.rst](runs/signoff_pass.rst), sign-off |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% lines, 99.3% branches, 30 of 30 and 20 of 20 mutants | sign-off |
| Power | (recorded only) | 87.9 mW on the workload, typical corner, glitches not counted | sign-off |
| Cells | about 33,000 estimated by the requirements; the plan corrects it to about 68,000 from the solver's in-flight state (specification, section Size); the locked limits plan 66,000 | 68,380 after synthesis, 79,672 placed | cell report, sign-off |
| SRAMs | eight 512x64 | eight | sign-off |
| Hold delay cells | about 550 planned | 328, of which 185 lie on paths into SRAM inputs | final DEF at commit 0ecdf76 |

## Status

`make signoff` at commit 0ecdf76 gave **SIGNOFF PASS**, and the project's checks (clock insertion and skew over every
sink at three corners, the scan shift through all eight chains, the floorplan and outline check, the four-state check)
passed with it. The RTL is frozen at commit a9b9d0f. A later RTL change needs a reason from a report, a review or a
failing test.

Open:

- The gain unit's known limit. When the transmit reference is the repeater's own output, a single beat reads its tone
  with the donor signal divided by |s|, about 1/G too high, so G stays at GAIN_MIN: the loop gain stays below -15 dB,
  but the repeater's gain does not rise in its own loop. The model test `test_repeater_own_output_loop_settles_below_15_db`
  shows it and stands as an expected failure (specification, section Gain unit, Limits of the rule). Its fix, a coherent
  average of y s* over several symbols, is planned after release 1.0.
- The kit's density rules have not been run on the layout (no fill is placed yet), and DRC and LVS take the SRAMs as
  black boxes.
- Power is given without glitches, because the workload's activity comes from a simulation without cell delays.
- The sign-off's comparison of the final netlist with the RTL leaves 430 of 29,903 points, in the combiner's multipliers
  among others, to its random runs. The equivalence checker proves the same netlist equal to the RTL.
- The mouth of the west pair's channel is the tightest spot of global routing (119%). Detailed routing is clean.

## How to run

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, unit testbenches, the block testbench in both simulators, the four-state check, the sign-off's function checks, placement with its floorplan checks, equivalence and early sign-off |
| `make synth` | synthesis of `sfs` and the cell report |
| `make final` | synthesis to GDS, stage by stage (floorplan, place, cts, hold, route, eco, final) |
| `make signoff` | `make final`, then the sign-off command and the project's clock, scan, outline and four-state checks |
| `make handoff` | the hand-off views: GDS, LEF, Liberty (slow and fast), netlist, SPEF and SDC, in `build/sfs/handoff/` |
| `make crossing-report` | every path between the functional clocks with its launch and capture edges |

## Tools

- `signoff`, the sign-off command
- the synthesis, place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst)
- OpenROAD, KLayout and Verilator
- Python 3 with numpy and pytest

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model, its tests and the vector generator |
| `tests/cases/` | test vectors written by the model, and bad inputs for the project's checks |
| `tests/unit/` | unit testbenches |
| `tests/scan/`, `tests/sim/` | scan shift simulation and the four-state check |
| `constraints/` | timing constraints, one file per mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts and settings |
| `scripts/` | cell report, floorplan, clock tree and scan checks, netlist preparation for equivalence |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, ports and registers, integration notes, design review |
| `runs/` | table of layout runs and records of the runs that decided something |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
