# Ferberite-SFS

Ferberite-SFS (block `sfs`) is the spatial feedback suppressor of a MIMO repeater ASIC. For up to 512 tones it learns the
coupling from the repeater's transmit array into its four receive antennas, combines the four receive samples with
weights that null that coupling, and sets the transmit gain once per symbol so that the loop gain stays at least 15 dB
below unity. It is a flat block on IHP SG13G2 with a 120 MHz core clock and eight 512x64 SRAMs, taken from RTL to GDS in
this repository.

![Layout of sfs](runs/sfs_layout.png)

## Targets and results

Figures come from the release run of release 1.1: `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit
3cabb85 with an empty build folder, which rebuilt release 1.0.1's layout and the ECO's and signed off both, recorded in
[release_1_1.rst](runs/release_1_1.rst). They are the ECO's layout (`sfs_eco`) unless the last column names another run;
the figures of release 1.0.1 are in [release_1_0_1.rst](runs/release_1_0_1.rst).

| Target | Specification | Measured | From |
|---|---|---|---|
| Setup, clk_core 120 MHz | met at slow (1.08 V, 125 C), 3% uncertainty, 5% derate | +0.546 ns (the new blend logic of the covariance unit, `u_cov.old_b[0]` to `u_cov.off_field[9][12]`), +0.602 ns recovery into the phase synchronizer, 42 of 42 slack items | sign-off |
| Divided and test clocks | clk_half 60 MHz, clk_qtr 30 MHz, scan_clk 25 MHz | timed in func and shift, 16 of 16 clock items | sign-off |
| Hold | met at slow and fast, 50 ps uncertainty | +0.093 ns (fast, shift mode, removal of `s_axi_aresetn` at the phase synchronizer), +0.120 ns in func mode at fast, +0.384 ns at slow | sign-off |
| Port budgets | 15 ns in and 14 ns out on clk_qtr, 9 ns in and 8 ns out on clk_half | met, the constraints checked against the limits (21 of 21 items); the hand-off timing models meet every budget at both corners | sign-off, hand-off model check |
| Clock insertion, every sink | 2.7 ns at most, dividers included | 2.000 ns (clk_core, slow) | project clock check |
| Clock skew, every sink | 0.6 ns within and between functional clocks | 0.549 ns (slow, SRAM pins 0.29 ns ahead by design), 0.278 ns over registers | project clock check |
| Crossings among functional clocks | timed at their intended edge pairs, no exception | six pairs timed at their intended edges at slow and fast, none untimed, except the clear of the phase synchronizer from `s_axi_aresetn`, which is bounded at 12 ns | [crossings.rst](runs/crossings.rst) |
| Loop gain after combining | at least 15 dB below unity | met where the transmit signal is independent of the donor (model test test_review_case5_loop_settles_at_15_db). In the repeater's own loop, release 1.1 with G held after learning: **300 tones at AVG_COUP 13 met** (worst -22.8 dB in five minutes of service, hourly fit -21.5 dB at worst over three seeds; at 12 also met, -20.2 and -18.2 dB), **512 tones at AVG_COUP 13 met** (worst -21.8 dB in five minutes, hourly fit -18.6 dB at worst); not during learning, after a change of the coupling or of G (see Open). Against the bit-exact block model at 13 the fast model's rms was 0.17 dB lower and its worst the same (48 tones, four average lengths). Release 1.0.1 (AVG_COUP up to 8) misses it in service by 6 to 8 dB | fast model, five-minute runs (run record [own_loop_long_service.rst](runs/own_loop_long_service.rst)); model test test_slow_longest_coupling_average_holds_48_tones_below_15_db_for_one_length |
| Latency (latency_cycles) | 16 core cycles at most | 16 | bench run `workload` |
| Throughput (solve_cycles) | one tone per 16 core cycles | 16.000 | bench run `workload` |
| Utilization | 53% at the start | 53.1% at the floorplan, 58.8% after the ECO | [die_outline.rst](runs/die_outline.rst), sign-off |
| Outline | 1.25:1, wider than tall; die area goal 4,360,000 um2 | die 2,334.24 x 1,867.32 um, 1.2500:1, 4,358,773 um2 | sign-off goal, floorplan check |
| Static IR drop | 3% per rail at most | 0.09% (1.1 mV) on VDD, 0.08% (1.0 mV) on VSS, with ideal supplies at the TopMetal1 pins | sign-off |
| DRC and LVS | no violation | 0 markers on the kit's main and extra rules (862 rules), LVS 10 of 10 (density rules not run, SRAMs as black boxes) | sign-off |
| Final netlist against the RTL | equal | against the patched RTL: rtl check 7 of 7 items, 29,125 of 29,927 points proved, the other 802 (488 multiplier product bits, 314 registers and SRAM data inputs of the covariance unit and solver operands) with no difference in 64 random runs of 20,000 cycles; the equivalence checker proves the hand-off netlist equal | sign-off, project equivalence proof |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | on the patched sources: 100% lines, 99.3% branches, 30 of 30 and 20 of 20 mutants | sign-off |
| Power | (recorded only) | 89.7 mW on the workload, typical corner, glitches not counted | sign-off |
| Cells | about 33,000 estimated by the requirements; the plan corrects it to about 68,000 from the solver's in-flight state (specification, section Size); the locked limits plan 66,000 | 69,030 after synthesis of the patched RTL (68,540 at release 1.0.1), 79,870 placed after the ECO (78,748) | cell report, sign-off |
| SRAMs | eight 512x64 | eight | sign-off |
| Hold delay cells | about 550 planned | 237, three of them added by the ECO | final DEF |

The cell count of the requirements was a planning estimate of about 33,000 cells that counted two or three of the
solver's tones in flight. The solver's latency of 123 cycles keeps eight or nine in flight, and the plan was corrected to
the synthesized size. The sign-off's size check passes against the locked limits.

## Status

Main is on its way to release 1.2, register clock gating on a new layout of release 1.1's function. Release 1.1's
patch (`eco/release_1_1.patch`) is applied to the sources, so the RTL, testbench, vectors, model and `design.json` are
release 1.1's and the ID register reads 0x53465302. `make signoff` now builds and signs off one layout, `sfs`, from
these sources; the functional ECO's scripts stay in `flow/func_eco.mk` for a next ECO and run only with `ECO_PATCH`
set. The figures below are still those of release 1.1 until the release 1.2 run replaces them.

Release 1.1 is commit 3cabb85: the functional ECO that widens AVG_COUP to 1 to 13 on the routed database of release
1.0.1. Its release run on a clean clone gave **SIGNOFF PASS** for both designs: `sfs`, release 1.0.1's layout rebuilt
(29 checks passed; frozen, rebuilt, levels and faults do not apply, and `--record` wrote the figures), and `sfs_eco`,
the ECO's layout (31 passed; levels and faults do not apply, and `--record` wrote the figures). The project's checks
passed on both layouts in the same run: clock insertion and skew over every sink at three corners, the scan shift
through all eight chains, the four-state check, the floorplan and outline check on `sfs`, and on `sfs_eco` the hand-off
views read back, the hand-off netlist proved equal to the patched RTL by the equivalence checker, the hand-off SDC
timed alone against the sign-off's slacks, the crossing report and the integration tables. The release bars
(`signoff run signoff/sfs_eco.toml --release`) on the same build gave SIGNOFF PASS for `sfs_eco` as well (32 passed,
the figures within the record); they leave the kit's extra DRC rules out at this size. Release 1.0.1 (commit 7607259)
stays rebuildable as it was (section Release 1.0.1).

The sign-off's rtl check had failed at release 1.0 on the solver's take flag chain. Its RTL reader numbers a one-bit
unpacked array from the last element, so the names of the copies met the netlist's on the wrong registers. The schedule
generator now writes the copies as a packed vector, which is the same logic, and the check passes
([take_flag_pairing.rst](runs/take_flag_pairing.rst)).

The RTL was frozen at commit a9b9d0f. It has changed once since, at commit 3d09a8e, for the failing rtl check of the
release 1.0 run: the take flag chain's declaration, with the logic proved unchanged. A later RTL change needs a reason
from a report, a review or a failing test.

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
  `s_axi_aresetn` may be clocked at most 25 ps earlier than the block's reference register, before its own
  clock-to-output (integration notes, Views and constraints). At release 1.0 that margin was 0.10 ns.
- The rtl check's proof leaves 802 compare points of the ECO's netlist to random runs (430 of release 1.0.1's in its
  release run, 587 in the release run of release 1.1); the equivalence checker proves the hand-off netlist equal to the
  patched RTL in full.
- The mouth of the west pair's channel is the tightest spot of global routing. Detailed routing is clean.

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
| `make final` | synthesis to GDS, stage by stage (floorplan, place, cts, hold, route, eco, final) |
| `make signoff` | `make final` and `make handoff`, then the sign-off command and the project's checks (see Status) |
| `make handoff` | the hand-off views in `build/sfs/handoff/`, each read back by its check |
| `make handoff-commit` | copies the views that are kept under `handoff/` from the last `make handoff` |
| `make crossing-report` | every path between the functional clocks with its launch and capture edges |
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
