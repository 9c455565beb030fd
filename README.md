# Ferberite-SFS

Ferberite-SFS (block `sfs`) is the spatial feedback suppressor of a MIMO repeater ASIC. For up to 512 tones it learns the
coupling from the repeater's transmit array into its four receive antennas, combines the four receive samples with
weights that null that coupling, and sets the transmit gain once per symbol so that the loop gain stays at least 15 dB
below unity. It is a flat block on IHP SG13G2 with a 120 MHz core clock and eight 512x64 SRAMs, taken from RTL to GDS in
this repository.

![Layout of sfs](runs/sfs_layout.png)

## Targets and results

Figures come from the release run of release 1.2: `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
348a64e with an empty build folder, recorded in [release_1_2.rst](runs/release_1_2.rst), which also gives the figures
before the register clock gates. The figures of releases 1.1 and 1.0.1 are in [release_1_1.rst](runs/release_1_1.rst)
and [release_1_0_1.rst](runs/release_1_0_1.rst).

| Target | Specification | Measured | From |
|---|---|---|---|
| Setup, clk_core 120 MHz | met at slow (1.08 V, 125 C), 3% uncertainty, 5% derate | +0.164 ns (recovery of the reset's clear into the phase synchronizer, bounded at 12 ns), +0.752 ns on setup paths, 42 of 42 slack items | sign-off |
| Divided and test clocks | clk_half 60 MHz, clk_qtr 30 MHz, scan_clk 25 MHz | timed in func and shift, 16 of 16 clock items | sign-off |
| Hold | met at slow and fast, 50 ps uncertainty | +0.094 ns (fast, func and shift, a scan input of `u_solver.u_input.r_q`), +0.381 ns at slow | sign-off |
| Clock gating checks | timed in both modes at both corners, no exception | setup +2.867 ns (slow), hold +0.272 ns (fast), at the register gates' enables | sign-off, slack by class |
| Port budgets | 15 ns in and 14 ns out on clk_qtr, 9 ns in and 8 ns out on clk_half | met, the constraints checked against the limits (19 of 19 items); the hand-off timing models meet every budget at both corners | sign-off, hand-off model check |
| Clock insertion, every sink | 2.7 ns at most, dividers included | 2.328 ns (clk_core, slow) | project clock check |
| Clock skew, every sink | 0.6 ns within and between functional clocks | 0.567 ns (slow, SRAM pins 0.30 ns ahead by design), 0.316 ns over registers; each gated bank's offset per corner in the check's report | project clock check |
| Crossings among functional clocks | timed at their intended edge pairs, no exception | six pairs timed at their intended edges at slow and fast, gate enables among the endpoints (three gates), none untimed, except the clear of the phase synchronizer from `s_axi_aresetn`, which is bounded at 12 ns | [crossings.rst](runs/crossings.rst) |
| Loop gain after combining | at least 15 dB below unity | met where the transmit signal is independent of the donor (model test test_review_case5_loop_settles_at_15_db). In the repeater's own loop, with G held after learning: **300 tones at AVG_COUP 13 met** (worst -22.8 dB in five minutes of service, hourly fit -21.5 dB at worst over three seeds; at 12 also met, -20.2 and -18.2 dB), **512 tones at AVG_COUP 13 met** (worst -21.8 dB in five minutes, hourly fit -18.6 dB at worst); not during learning, after a change of the coupling or of G (see Open). Against the bit-exact block model at 13 the fast model's rms was 0.17 dB lower and its worst the same (48 tones, four average lengths). Release 1.0.1 (AVG_COUP up to 8) misses it in service by 6 to 8 dB | fast model, five-minute runs (run record [own_loop_long_service.rst](runs/own_loop_long_service.rst)); model test test_slow_longest_coupling_average_holds_48_tones_below_15_db_for_one_length |
| Latency (latency_cycles) | 16 core cycles at most | 16 | bench run `workload` |
| Throughput (solve_cycles) | one tone per 16 core cycles | 16.000 | bench run `workload` |
| Utilization | 53% at the start | 52.97% at the floorplan, 59.5% routed | floorplan check, sign-off |
| Outline | 1.25:1, wider than tall; die area goal 4,360,000 um2 | die 2,281.92 x 1,825.74 um, 1.2499:1, 4,166,216 um2 (release 1.1: 2,334.24 x 1,867.32 um) | sign-off goal, floorplan check |
| Static IR drop | 3% per rail at most | 0.11% (1.3 mV) on VDD, 0.05% (0.7 mV) on VSS, with ideal supplies at the TopMetal1 pins | sign-off |
| DRC and LVS | no violation | 0 markers on the kit's main and extra rules (862 rules), LVS 10 of 10 (density rules not run, SRAMs as black boxes) | sign-off |
| Final netlist against the RTL | equal | rtl check 7 of 7 items, 29,263 of 29,927 points proved, the other 664 (multiplier product bits and solver operands) with no difference in 64 random runs of 20,000 cycles; the equivalence checker proves the hand-off netlist equal | sign-off, project equivalence proof |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% lines, 98.9% branches, 30 of 30 and 20 of 20 mutants | sign-off |
| Power | (recorded only); project goal 64.0 mW | 60.46 mW on the workload, typical corner, glitches not counted: clock 10.15, sequential 28.47, combinational 19.95, macro 1.89 mW (88.17 mW without the register gates, 89.7 mW at release 1.1) | sign-off |
| Register clock gates | one per bank of 8 bits or more with one load condition | 176 gates, 6,051 of 9,186 flip-flops behind them | specification, Register clock gates |
| Cells | about 33,000 estimated by the requirements; the plan corrects it to about 68,000 from the solver's in-flight state (specification, section Size); the locked limits plan 66,000; project goal 57,300 synthesized | 55,864 after synthesis (69,038 without the register gates), 69,349 placed (79,449 without) | cell report, sign-off |
| SRAMs | eight 512x64 | eight | sign-off |
| Hold delay cells | about 550 planned | 1,043, 42 of them on the register port's outputs and the reset's clear for the hand-off models (263 without the register gates) | final DEF |

The cell count of the requirements was a planning estimate of about 33,000 cells that counted two or three of the
solver's tones in flight. The solver's latency of 123 cycles keeps eight or nine in flight, and the plan was corrected to
the synthesized size. The sign-off's size check passes against the locked limits.

## Status

Release 1.2 is commit 348a64e: register clock gates on release 1.1's function, on a new layout. Its release run on a
clean clone gave **SIGNOFF PASS** for `sfs` (30 checks passed; frozen, levels and faults do not apply, and `--record`
wrote the figures), and every project check passed in the same run: clock insertion and skew over every sink at three
corners with each gated bank's offset, the scan shift through all eight chains with the gates held open by `scan_en`,
the floorplan and outline check, the four-state check, the hand-off views read back, the hand-off netlist proved equal
to the RTL by the equivalence checker, the hand-off SDC timed alone against the sign-off's slacks, the crossing report
with the gate enables as endpoints, and the integration tables. The release bars (`signoff run signoff/sfs.toml
--release`) on the same build gave SIGNOFF PASS as well (31 passed, the figures within the record); they leave the kit's extra DRC
rules out at this size, which the release run's drc check ran.

Main carries release 1.1's function on its own sources: release 1.1's patch (`eco/release_1_1.patch`) is applied, so the
RTL, testbench, vectors, model and `design.json` are release 1.1's and the ID register reads 0x53465302. `make signoff`
builds and signs off the one layout `sfs`; the functional ECO's scripts stay in `flow/func_eco.mk` for a next ECO and
run only with `ECO_PATCH` set. Releases 1.1 (commit 3cabb85) and 1.0.1 (commit 7607259) stay rebuildable (sections
Release 1.1 and Release 1.0.1).

The sign-off's rtl check had failed at release 1.0 on the solver's take flag chain. Its RTL reader numbers a one-bit
unpacked array from the last element, so the names of the copies met the netlist's on the wrong registers. The schedule
generator now writes the copies as a packed vector, which is the same logic, and the check passes
([take_flag_pairing.rst](runs/take_flag_pairing.rst)).

The RTL was frozen at commit a9b9d0f. It has changed three times since: at commit 3d09a8e for the failing rtl check of
the release 1.0 run (the take flag chain's declaration, with the logic proved unchanged), at commit b1602cb for release
1.1's coupling average (its patch applied to the sources), and for release 1.2's register clock gates, with the
function kept and the locked testbench passing. A later RTL change needs a reason from a report, a review or a failing
test.

Open:

- The loop gain in the repeater's own loop. When the transmit reference is the repeater's own output, the loop
  gain left after nulling does not depend on G but on the coupling average: about 1 / sqrt(2^(AVG_COUP + 1) - 1) rms
  per tone. No rule on G can hold it at a target, so the host holds G (GAIN_MIN = GAIN_MAX) and sets AVG_COUP long.
  Release 1.0.1 stops at AVG_COUP 8, where the worst tone over an hour of service reaches -7 to -9 dB in the model.
  Release 1.1 takes AVG_COUP up to 13 by a functional ECO; in the fast model 300 and 512 tones at 13, and 300 tones at
  12, meet the bound over an hour (figures in the loop gain row). It stays open in these cases: while the weights
  learn after a reset (the worst tone peaks at -4 dB at G 0x100 and above unity at 0x400), after a change of the
  coupling (at 13 one seed kept a tone above -15 dB for more than 3.5 s), after a step of G (1.5 to 2.6 s to
  recover at 13), and for channels, donor levels and seeds that the model has not run. The hourly figures are fits
  carried from five minutes to an hour, one decade beyond the runs. The fast model's figures stand beside the bit-exact block model's: at 13,
  over the same 34,816 symbols on 48 tones, the block model's rms was 0.17 dB higher (at most 0.46 dB in one
  average length) and its worst the same. Model runs `python3 -m model.own_loop_tail`
  (specification, section Gain unit, Own loop and Long service; integration notes, section Loop gain in the
  repeater's own loop; run record [own_loop_long_service.rst](runs/own_loop_long_service.rst)); the model test
  `test_repeater_own_output_loop_settles_below_15_db` of release 1.0.1 stays an expected failure at its settings.
- The kit's density rules have not been run on the block, which carries no fill; every metal layer is below the kit's
  minimum density and the chip's fill must reach into the block (integration notes, Fill and density). DRC and LVS
  take the SRAMs as black boxes.
- Power is given without glitches, because the workload's activity comes from a simulation without cell delays.
- The timing models carry no derate on their clock-to-output and clock-tree arcs, and they can't express the divided
  clocks' edges; the integration notes give the multicycles and the derate that the chip's constraints must add.
- The port budgets leave the chip a narrow window at the fast corner in func mode: its register that drives
  `s_axi_aresetn` may be clocked at most 16 ps earlier than the block's reference register, before its own
  clock-to-output (integration notes, Views and constraints). It was 25 ps at release 1.1 and 0.10 ns at release 1.0;
  the deeper gated clock tree took the rest.
- The clock skew over every sink meets its 0.6 ns limit with 33 ps to spare at slow. The tree builder's estimate
  leaves out the vias' resistance, which spreads the gated tree's arrivals in sign-off's extraction, so the tree's
  bound was chosen from three runs (run record Release 1.2) and a change of the netlist can move the skew either way.
- The rtl check's proof leaves 664 compare points of the netlist to random runs (802 at release 1.1, 430 at release
  1.0.1); the equivalence checker proves the hand-off netlist equal to the RTL in full.
- The mouth of the west pair's channel is the tightest spot of global routing. Detailed routing is clean.

## Release 1.2

Release 1.2 is commit 348a64e. It keeps release 1.1's function and registers and adds register clock gates: every bank
of at least 8 bits that loads on one condition is clocked through an `sfs_clock_gate` with `scan_en` as its test
enable, 176 gates holding 6,051 of the 9,186 flip-flops (specification, Register clock gates). The bank loses its load
multiplexer, so synthesis gives 55,864 cells instead of 69,038, and power on the workload falls from 88.17 to
60.46 mW (-31%), most of it in the clock and sequential groups. The die was sized again from the gated synthesis at
53% and 1.25:1, 2,281.92 x 1,825.74 um, with the pins on the same edges in the same order and the SRAMs in the same
arrangement; the integration notes give the new pin places. Every gate drives one buffer, the tree builder balances the
gate's clock pin against the ungated registers, and the SRAM pins move ahead of register leaves only. The crossing
report lists every gate enable as an endpoint of its gate's clock, and `make slack-classes` gives the gating checks as
classes of their own. The project's goals on power (64.0 mW) and synthesized cells (57,300) were set from the first
gated layout with about 5% and 2% room.

Its release run is recorded in [release_1_2.rst](runs/release_1_2.rst), with the before and after figures, the three
attempts on the clock tree's skew and the delay cells that the hand-off models asked for: `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of 348a64e took 91 minutes and gave SIGNOFF PASS (30 passed) with every
project check passing, its final DEF and record byte for byte those of the working build. The release bars on the same build, with an output folder of their own,
gave SIGNOFF PASS (31 passed, record 17 of 17). The hand-off views (`handoff/`, and the GDS, netlist and
parasitics in `build/sfs/handoff/`) and the integration notes' tables come from its layout. To rebuild the release from
a clean checkout, with `build/` empty or a link to an empty folder:

    git checkout 348a64e
    make signoff SIGNOFF_FLAGS=--record

`--record` is needed at that commit because its `runs/signoff.csv` still holds release 1.1's figures; the later
commits carry the record that the release run wrote, so on them a plain `make signoff` compares its figures with it.
The commits after 348a64e change documents only: the README, run records, the specification, the integration notes
and the tools' notes.

## Release 1.1

Release 1.1 is commit 3cabb85. It widens AVG_COUP to 1 to 13, at which 512 tones meet the loop-gain bound in the
model, and reads ID 0x53465302; at AVG_COUP 1 to 8 it is bit-exact with release 1.0.1. It is a functional ECO on
the routed database of release 1.0.1: the RTL and scripts of release 1.0.1 are unchanged, `eco/release_1_1.patch`
holds the RTL and test change, and `make eco-final` applies it to a copy of the sources, synthesizes it with the
release's settings and carries the changed logic into the routed database (`flow/func_eco.mk`). Its release run is
recorded in [release_1_1.rst](runs/release_1_1.rst): `make signoff SIGNOFF_FLAGS=--record` on a clean clone of 3cabb85
took 132 minutes and gave SIGNOFF PASS for `sfs` (29 passed) and `sfs_eco` (31 passed) with every project check
passing, and the release bars on `sfs_eco` gave SIGNOFF PASS (32 passed, record 17 of 17). The ECO added 3,352 cells
(2,615 of the changed logic with 8 new scan flops, 737 repair buffers), removed 2,230, moved and resized none, and
routed 7,169 nets again; setup at the slow corner went from +0.976 to +0.546 ns, and hold from +0.092 to +0.093 ns. In the
model, with G held after learning, both carriers meet the loop-gain bound at AVG_COUP 13 over five minutes and in the
hourly fit (loop gain row above); the integration notes give the setting per carrier and its cost in learning and
tracking time.

The hand-off views of release 1.1 (`handoff/`, and the GDS, netlist and parasitics in `build/sfs_eco/handoff/`)
come from the ECO's layout; the integration notes' tables too. To rebuild the release from a clean checkout, with
`build/` empty or a link to an empty folder:

    git checkout 3cabb85
    make signoff SIGNOFF_FLAGS=--record

`make signoff` rebuilds release 1.0.1's layout and then the ECO's, and signs off both, `sfs` and `sfs_eco`, with
the project's checks on each. The sign-off's lock check compares a rebuild with the lock of its time, which held the
limits alone (`signoff/sfs.limits.toml`, `signoff/sfs_eco.limits.toml`); the testbench and vectors of release 1.1 are
locked since, as `eco/release_1_1.patch` makes them, and 3cabb85 keeps release 1.0.1's unpatched bench in `tb/`. The commits up to f51cfd2 carry the record that the release run wrote, so on them a plain
`make signoff` compares its figures with it. Of the later commits, only 69849de and 4112f33 touch sources: the block model looks G up by
bisection, with a test (`model/tests/test_out_gain.py`) that holds it equal to the former scan; the RTL, the layout's
scripts and the vectors are unchanged.

![Layout of sfs at release 1.1, the ECO's cells marked](runs/sfs_eco_layout.png)

## Release 1.0.1

Release 1.0.1 is commit 7607259, with the RTL of commit 3d09a8e. Its release run is recorded in
[release_1_0_1.rst](runs/release_1_0_1.rst): `make signoff` gave SIGNOFF PASS, so the block is signed off at this
release. Every target of the table above is met, the cell count against the corrected plan, except the loop gain in
the repeater's own loop with more than 300 tones, which no register setting holds below -15 dB; it is the first open
item.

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
the pins, supplies, clock arrivals, fill and density, the register settings for the repeater's own loop, and which
view serves which step.

To rebuild the release from a clean checkout, with `build/` empty or a link to an empty folder:

    git checkout 7607259
    make signoff SIGNOFF_FLAGS=--record

As for release 1.1, a rebuild compares with the lock of its time, the limits alone.
`--record` is needed at that commit because its `runs/signoff.csv` still holds the figures of release 1.0; the release
run wrote the new ones, which later commits carry, so on them a plain `make signoff` compares its figures with the
record. `make signoff` rebuilds synthesis, the layout, the hand-off views (in `build/sfs/handoff/`) and runs the sign-off
command and the project's checks. It took 54 minutes on this machine, most of it in the drc check with the
kit's extra rules (2,737 s). A clean checkout of release 1.0 took 101 minutes on another machine of this kind, against
60 here.

## Release 1.0

Release 1.0 is commit c585f9e, with the RTL of commit a9b9d0f, recorded in [release_1_0.rst](runs/release_1_0.rst). The
commands `git checkout c585f9e` and `make signoff` rebuild it. Its sign-off ends SIGNOFF OPEN on the rtl check of the take
flag chain, which stands in its `signoff/pending` with the equivalence checker's proof as the stand-in
([retimed.rst](runs/retimed.rst)). Its figures are in its run record.

## How to run

| Command | What it does |
|---|---|
| `make test` | what CI runs: model tests, unit testbenches, the block testbench in both simulators, the four-state check, the sign-off's function checks, placement with its floorplan checks, equivalence and early sign-off |
| `make synth` | synthesis of `sfs` and the cell report |
| `make final` | synthesis to GDS, stage by stage (floorplan, place, cts, hold, clock routes, route, eco, final) |
| `make signoff` | `make final` and `make handoff`, then the sign-off command and the project's checks (see Status) |
| `make handoff` | the hand-off views in `build/sfs/handoff/`, each read back by its check |
| `make handoff-commit` | copies the views that are kept under `handoff/` from the last `make handoff` |
| `make crossing-report` | every path between the functional clocks with its launch and capture edges, clock-gate enables included |
| `make clock-check`, `make scan-check` | clock insertion and skew over every sink with each gated bank's offset; the scan shift through every chain |
| `make slack-classes` | the sign-off's slack items by class, with clock-gating setup and hold as classes of their own |
| `make pin-table`, `make metal-density`, `make clock-figures` | the generated tables of the integration notes |
| `python3 -m model.loop_gain_table` | the loop gain table of the repeater's own loop (specification, Gain unit, Own loop), about 17 minutes on four cores |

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
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, ports and registers, integration notes, design review |
| `runs/` | table of layout runs and records of the runs that decided something |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
