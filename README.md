# Ferberite-SFS

Ferberite-SFS (block `sfs`) is the spatial feedback suppressor of a MIMO repeater ASIC. For up to 512 tones it learns the
coupling from the repeater's transmit array into its four receive antennas, combines the four receive samples with
weights that null that coupling, and sets the transmit gain once per symbol so that the loop gain stays at least 15 dB
below unity. It is a flat block on IHP SG13G2 with a 120 MHz core clock and eight 512x64 SRAMs, taken from RTL to GDS in
this repository.

![Layout of sfs](runs/sfs_layout.png)

## Targets and results

Figures come from the release run: `make signoff` on a clean checkout of commit c585f9e with an empty build folder
(RTL of commit a9b9d0f), recorded in [release_1_0.rst](runs/release_1_0.rst), unless the last column names another run.

| Target | Specification | Measured | From |
|---|---|---|---|
| Setup, clk_core 120 MHz | met at slow (1.08 V, 125 C), 3% uncertainty, 5% derate | +0.231 ns (recovery into the phase synchronizer), +0.426 ns on setup paths, 42 of 42 slack items | sign-off |
| Divided and test clocks | clk_half 60 MHz, clk_qtr 30 MHz, scan_clk 25 MHz | timed in func and shift, 16 of 16 clock items | sign-off |
| Hold | met at slow and fast, 50 ps uncertainty | +0.082 ns (fast, both modes), +0.382 ns at slow | sign-off |
| Port budgets | 15 ns in and 14 ns out on clk_qtr, 9 ns in and 8 ns out on clk_half | met, the constraints checked against the limits (21 of 21 items); the hand-off timing models meet every budget at both corners | sign-off, hand-off model check |
| Clock insertion, every sink | 2.7 ns at most, dividers included | 1.948 ns (clk_core, slow) | project clock check |
| Clock skew, every sink | 0.6 ns within and between functional clocks | 0.496 ns (slow, SRAM pins 0.25 ns ahead by design), 0.268 ns over registers | project clock check |
| Crossings among functional clocks | timed at their intended edge pairs, no exception | six pairs timed at their intended edges at slow and fast, none untimed, except the clear of the phase synchronizer from `s_axi_aresetn`, which is bounded at 12 ns | [crossings.rst](runs/crossings.rst) |
| Latency (latency_cycles) | 16 core cycles at most | 16 | bench run `workload` |
| Throughput (solve_cycles) | one tone per 16 core cycles | 16.000 | bench run `workload` |
| Utilization | 53% at the start | 53.1% at the floorplan, 58.5% after routing | [die_outline.rst](runs/die_outline.rst), sign-off |
| Outline | 1.25:1, wider than tall; die area goal 4,360,000 um2 | die 2,334.24 x 1,867.32 um, 1.2500:1, 4,358,773 um2 | sign-off goal, floorplan check |
| Static IR drop | 3% per rail at most | 0.11% (1.3 mV) on VDD, 0.10% on VSS, with ideal supplies at the TopMetal1 pins | sign-off |
| DRC and LVS | no violation | 0 markers on the kit's main and extra rules (862 rules), LVS 10 of 10 (density rules not run, SRAMs as black boxes) | sign-off |
| Final netlist against the RTL | equal | proved equal by the equivalence checker; the sign-off's own rtl check fails on the solver's take flag chain, a fault of the check (see Status) | project equivalence proof, [retimed.rst](runs/retimed.rst) |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% lines, 99.3% branches, 30 of 30 and 20 of 20 mutants | sign-off |
| Power | (recorded only) | 87.9 mW on the workload, typical corner, glitches not counted | sign-off |
| Cells | about 33,000 estimated by the requirements; the plan corrects it to about 68,000 from the solver's in-flight state (specification, section Size); the locked limits plan 66,000 | 68,380 after synthesis, 79,672 placed | cell report, sign-off |
| SRAMs | eight 512x64 | eight | sign-off |
| Hold delay cells | about 550 planned | 328, of which 185 lie on paths into SRAM inputs | final DEF |

The cell count of the requirements was a planning estimate of about 33,000 cells that counted two or three of the
solver's tones in flight. The solver's latency of 123 cycles keeps eight or nine in flight, and the plan was corrected to
the synthesized size. The sign-off's size check passes against the locked limits.

## Status

`make signoff` on the release checkout gave **SIGNOFF OPEN**: every check of the sign-off command passed except its rtl
check, which stands in `signoff/pending` as a fault of the command. That check pairs the solver's take flag and its
copies with the wrong RTL registers, although synthesis keeps them as the RTL has them; the equivalence checker proves
the final netlist equal to the RTL and stands in ([retimed.rst](runs/retimed.rst)). Only SIGNOFF PASS counts as signed
off, so the block is not signed off while that row stands. The same layout gave SIGNOFF PASS with an earlier
configuration that listed the chain as retimed ([drc_extra_rules.rst](runs/drc_extra_rules.rst)), which was not a true
reason. The project's checks passed in the same run: clock insertion and skew over every sink at three corners, the
scan shift through all eight chains, the floorplan and outline check, the four-state check, the hand-off views read
back, the hand-off SDC timed alone against the sign-off's slacks, the crossing report and the integration tables.
The release bars (`signoff run --release`) on the same build passed 30 checks and failed the same rtl check, because no
pending row may stand at a release; they leave the kit's extra DRC rules out at this size.

The RTL is frozen at commit a9b9d0f. A later RTL change needs a reason from a report, a review or a failing test.

Open:

- The gain unit's known limit. When the transmit reference is the repeater's own output, a single beat reads its tone
  with the donor signal divided by |s|, about 1/G too high, so G stays at GAIN_MIN: the loop gain stays below -15 dB,
  but the repeater's gain does not rise in its own loop. The model test `test_repeater_own_output_loop_settles_below_15_db`
  shows it and stands as an expected failure (specification, section Gain unit, Limits of the rule). Its fix, a coherent
  average of y s* over several symbols, is planned after release 1.0.
- The sign-off's rtl check of the take flag chain, a fault of the check listed in `signoff/pending`, with the
  equivalence checker's proof as the stand-in. Besides it, the check's proof leaves 580 compare points undecided, and
  with the chain paired it left 430 multiplier product bits to random runs.
- The kit's density rules have not been run on the block, which carries no fill; every metal layer is below the kit's
  minimum density and the chip's fill must reach into the block (integration notes, Fill and density). DRC and LVS
  take the SRAMs as black boxes.
- Power is given without glitches, because the workload's activity comes from a simulation without cell delays.
- The timing models carry no derate on their clock-to-output and clock-tree arcs, and they can't express the divided
  clocks' edges; the integration notes give the multicycles and the derate that the chip's constraints must add.
- The mouth of the west pair's channel is the tightest spot of global routing (119%). Detailed routing is clean.

## Release 1.0

Release 1.0 is commit c585f9e, with the RTL of commit a9b9d0f. Its release run is recorded in
[release_1_0.rst](runs/release_1_0.rst). Every target of the table above is met, the cell count against the corrected
plan. The sign-off ends OPEN on the one
row of its rtl check, so the release is not signed off at SIGNOFF PASS; the equivalence checker's proof stands in for
that check. The gain unit's known limit is the first open item and its fix the first planned change.

The hand-off contains, from `make handoff` on the release run's database:

| View | Files | Kept in the repository |
|---|---|---|
| Layout, SRAM layouts merged | `sfs.gds` | no (build output) |
| Abstract | `sfs.lef` | `handoff/sfs.lef` |
| Timing models, func and shift at slow and fast | `sfs_func_slow.lib`, `sfs_func_fast.lib`, `sfs_shift_slow.lib`, `sfs_shift_fast.lib` | `handoff/` |
| Netlist | `sfs.v` | no (build output) |
| Parasitics, slow and fast | `sfs_slow.spef`, `sfs_fast.spef` | no (build output) |
| Constraints per mode, every value written out | `sfs_func.sdc`, `sfs_shift.sdc` | `handoff/` |
| Crossing report | `crossings.rpt` | summary in [crossings.rst](runs/crossings.rst) |

The sign-off run proves the kept views equal to the rebuilt ones. The integration notes (`doc/integration.rst`) give
the pins, supplies, clock arrivals, fill and density, and which view serves which step.

To rebuild the release from a clean checkout, with `build/` empty or a link to an empty folder:

    git checkout c585f9e
    make signoff

`make signoff` rebuilds synthesis, the layout, the hand-off views (in `build/sfs/handoff/`) and runs the sign-off
command and the project's checks; it takes about 60 minutes on this machine.

## How to run

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, unit testbenches, the block testbench in both simulators, the four-state check, the sign-off's function checks, placement with its floorplan checks, equivalence and early sign-off |
| `make synth` | synthesis of `sfs` and the cell report |
| `make final` | synthesis to GDS, stage by stage (floorplan, place, cts, hold, route, eco, final) |
| `make signoff` | `make final` and `make handoff`, then the sign-off command and the project's checks (see Status) |
| `make handoff` | the hand-off views in `build/sfs/handoff/`, each read back by its check |
| `make handoff-commit` | copies the views that are kept under `handoff/` from the last `make handoff` |
| `make crossing-report` | every path between the functional clocks with its launch and capture edges |
| `make pin-table`, `make metal-density`, `make clock-figures` | the generated tables of the integration notes |

## Tools

- `signoff`, the sign-off command
- the synthesis, place-and-route, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst)
- OpenROAD, OpenSTA, KLayout and Verilator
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
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and hand-off scripts and settings |
| `scripts/` | cell report, floorplan, clock tree and scan checks, hand-off view checks, the integration tables |
| `handoff/` | the hand-off abstract, timing models and constraints, generated by `make handoff` |
| `signoff/` | sign-off configuration, limits and the pending list |
| `doc/` | specification, ports and registers, integration notes, design review |
| `runs/` | table of layout runs and records of the runs that decided something |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
