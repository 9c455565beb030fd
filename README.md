# Ferberite-SFS

Ferberite-SFS (block `sfs`) is the spatial feedback suppressor of a MIMO repeater ASIC. For up to 512 tones it learns the
coupling from the repeater's transmit array into its four receive antennas, combines the four receive samples with
weights that null that coupling, and sets the transmit gain once per symbol so that the loop gain stays at least 15 dB
below unity. It is a flat block on IHP SG13G2 with a 120 MHz core clock and eight 512x64 SRAMs, taken from RTL to GDS in
this repository.

![Layout of sfs](runs/sfs_layout.png)

## Targets and results

Figures come from the release run of release 1.3.1: `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit 718e390 with an empty build folder, which builds release 1.3's layout and release 1.3.1's metal-only ECO on it
and signs off both, recorded in [release_1_3.rst](runs/release_1_3.rst). Release 1.3's figures in that run are those
of its own release run of commit 7a40cea, whose recorded figures it repeated. Where the two differ, the
table gives release 1.3.1 (`sfs_eco`), whose hand-off views the repository keeps, and release 1.3 (`sfs`) beside it.
The figures of earlier releases are in [release_1_2.rst](runs/release_1_2.rst), [release_1_1.rst](runs/release_1_1.rst)
and [release_1_0_1.rst](runs/release_1_0_1.rst).

| Target | Specification | Measured | From |
|---|---|---|---|
| Setup, clk_core 120 MHz | met at slow (1.08 V, 125 C), 3% uncertainty, 5% derate | +0.066 ns (recovery of the reset's clear into the phase synchronizer, bounded at 12 ns), +0.632 ns on setup paths, 42 of 42 slack items | sign-off |
| Divided and test clocks | clk_half 60 MHz, clk_qtr 30 MHz, scan_clk 25 MHz | timed in func and shift, 16 of 16 clock items | sign-off |
| Hold | met at slow and fast, 50 ps uncertainty | +0.095 ns (fast, func and shift, a scan input of `u_solver` operand registers), +0.405 ns at slow | sign-off |
| Electrical | slew, capacitance and fanout limits of the kit | 19 of 19 items | sign-off |
| Port budgets | 15 ns in and 14 ns out on clk_qtr, 9 ns in and 8 ns out on clk_half | met (19 of 19 constraint items); the hand-off timing models meet every budget at both corners, with a window of 37 ps at fast for the chip's register driving `s_axi_aresetn` | sign-off, hand-off model check |
| Clock insertion, every sink | 2.7 ns at most, dividers included | 2.379 ns (clk_core, slow) | project clock check |
| Clock skew, every sink | 0.6 ns within and between functional clocks; goal 0.54 ns at slow | 0.512 / 0.358 / 0.265 ns at slow / typical / fast (SRAM pins 0.337 ns ahead at slow by design), 0.290 ns over registers; each gated bank's offset per corner in the check's report | project clock check |
| Crossings among functional clocks | timed at their intended edge pairs, no exception | six pairs timed at their intended edges, gate enables among the endpoints, none untimed, except the clear of the phase synchronizer from `s_axi_aresetn`, which is bounded at 12 ns | crossing report |
| Spare cells | 1 to 2% of the standard-cell area, denser by the register port, gain unit and control | 75 groups of 17 cells, 14,697 um2, 1.32% of the placed standard-cell area, fixed, ties and revision cells present and in place | floorplan check, integration check |
| Metal-only ECO (release 1.3.1) | no cell added, removed or moved; TopVia1 and TopMetal1 unchanged | 0 cells added, removed, moved or resized, 19 nets routed again by sign-off's count (the ECO stage routes 20, on Metal1 to Metal4, one of them to the same shape), frozen 10 of 10 items; 8 spare inverters and one revision cell wired in | sign-off frozen check, `make eco-masks` |
| Loop gain after combining | at least 15 dB below unity | met where the transmit signal is independent of the donor (model test test_review_case5_loop_settles_at_15_db). In the repeater's own loop, with G held after learning: **300 tones at AVG_COUP 13 met** (worst -22.8 dB in five minutes of service, hourly fit -21.5 dB at worst over three seeds), **512 tones at AVG_COUP 13 met** (worst -21.8 dB in five minutes, hourly fit -18.6 dB at worst); release 1.3.1 resets AVG_COUP to 13, and its stepped bring-up from 0x040 holds every tone at or below -15 dB from symbol 71 to 307 on, up to 0x100; not during learning, after a change of the coupling or of G (see Open) | fast model (run records [own_loop_long_service.rst](runs/own_loop_long_service.rst), [release_1_3.rst](runs/release_1_3.rst)); model tests |
| Latency (latency_cycles) | 16 core cycles at most | 16 | bench run `workload` |
| Throughput (solve_cycles) | one tone per 16 core cycles | 16.000 | bench run `workload` |
| Utilization | 53% at the start | 52.94% at the floorplan (spares beside it), 59.8% routed | floorplan check, sign-off |
| Outline | 1.25:1, wider than tall; die area goal 4,360,000 um2 | die 2,281.92 x 1,825.74 um, 1.2499:1, 4,166,216 um2, as release 1.2 | sign-off goal, floorplan check |
| Static IR drop | 3% per rail at most | 0.10% (1.24 mV) on VDD, 0.09% (1.08 mV) on VSS, with ideal supplies at the TopMetal1 pins | sign-off |
| DRC and LVS | no violation | 0 markers on the kit's main and extra rules (862 rules), LVS 10 of 10, on both layouts (density rules not run, SRAMs as black boxes) | sign-off |
| Final netlist against the RTL | equal | rtl check 7 of 7 items, 429 of 29,927 compare points on each layout (648 and 672 in the release run of 7a40cea) left to 64 random runs of 20,000 cycles with no difference; the equivalence checker proves both hand-off netlists equal to their RTL | sign-off, project equivalence proof |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% lines, 98.9% branches (460 of 465), 30 of 30 and 20 of 20 mutants, on release 1.3's sources and on release 1.3.1's patched copy | sign-off |
| Power | (recorded only); project goal 64.0 mW | 61.15 mW on the workload, typical corner, glitches not counted: clock 10.54, sequential 28.73, combinational 19.99, macro 1.89 mW (60.46 mW at release 1.2); the same to 0.01 mW for release 1.3.1 | sign-off |
| Register clock gates | one per bank of 8 bits or more with one load condition | 176 gates, 6,051 of 9,186 flip-flops behind them | specification, Register clock gates |
| Cells | about 33,000 estimated by the requirements; the plan corrects it to about 68,000 from the solver's in-flight state (specification, section Size); the locked limits plan 66,000; project goal 57,300 synthesized | 55,759 after synthesis (sign-off's count 55,751; 55,804 for release 1.3.1), 70,408 placed with the 1,275 spare cells | cell report, sign-off |
| SRAMs | eight 512x64 | eight | sign-off |
| Hold delay cells | about 550 planned | 688 (1,043 at release 1.2), spares left out | final DEF |

The cell count of the requirements was a planning estimate of about 33,000 cells that counted two or three of the
solver's tones in flight. The solver's latency of 123 cycles keeps eight or nine in flight, and the plan was corrected to
the synthesized size. The sign-off's size check passes against the locked limits.

## Status

Release 1.3 is commit 7a40cea: spare cells, a revision field and a clock tree balanced on a wire model fitted to
sign-off's extraction, on a new layout of release 1.2's function. Its release run on a clean clone (`make signoff
SIGNOFF_FLAGS=--record`, 86 minutes) gave **SIGNOFF PASS** for `sfs` (29 checks passed; frozen, rebuilt, levels,
faults and record do not apply at this level), and every project check passed in the same run: clock insertion and
skew over every sink at three corners with each gated bank's offset, the scan shift through all eight chains, the
floorplan and outline check with the spare and revision cells, the four-state check, the hand-off views read back and
proved equal to the RTL, the hand-off SDC timed alone against the sign-off's slacks, the crossing report, and the
integration tables. Its final DEF is byte for byte the working build's.

Release 1.3.1 is commit 718e390: AVG_COUP resets to 13 and ID reads 0x53465303, made in metal alone on release 1.3's
routed database. Its release run on a clean clone (`make signoff SIGNOFF_FLAGS=--record`, 40 minutes) rebuilt release
1.3 and the ECO on it and gave **SIGNOFF PASS** for `sfs_eco` (31 checks passed, frozen 10 of 10 with 0 cells added,
removed, moved or resized and 19 nets routed again; levels, faults and record do not apply) and **SIGNOFF PASS** for
`sfs` (29 checks passed), and every project check passed on both layouts in the same run: the clock check at three
corners, the scan shift through all eight chains (128 of 128 bits intact in each), the floorplan check, the four-state
check on each level's sources, the hand-off views read back and proved equal to their RTL, the hand-off SDC, the
crossing report and the integration tables. The sign-off's rebuilt check found the committed hand-off views equal to
the run's, and the renewed `runs/signoff.csv` differs from the one of 7a40cea's run only in the ECO's power (61.1465 to
61.1463 mW), reset recovery (0.066453 to 0.066441 ns) and wire length (4.82149e6 to 4.8215e6 um), the ECO being the
fixed one.

The first release run of 1.3.1, on commit 7a40cea, had failed the project's scan check: chain 2 shifted inverted,
because the ECO had moved a hold buffer that fed both the chain and the logic behind `u_regs.cfg_avg_coup[0]` onto the
new inverter. The ECO stage now keeps the chain's hold buffers on the register's own Q and moves only their logic
loads (commit 569ca2e).

The release bars, each with its own output folder on the release run's build of 718e390, gave SIGNOFF PASS for
`sfs_eco` (`signoff run signoff/sfs_eco.toml --release`, 32 passed, record 17 of 17) and for `sfs` (`signoff run
signoff/sfs.toml --release`, 30 passed, record 17 of 17). Release 1.3's release bars on the build of
7a40cea had given the same for `sfs` (30 passed, record 17 of 17).

Open:

- The loop gain in the repeater's own loop. When the transmit reference is the repeater's own output, the loop
  gain left after nulling does not depend on G but on the coupling average: about 1 / sqrt(2^(AVG_COUP + 1) - 1) rms
  per tone. No rule on G can hold it at a target, so the host holds G (GAIN_MIN = GAIN_MAX) and sets AVG_COUP long.
  In the fast model 300 and 512 tones at AVG_COUP 13 meet the bound over an hour, and release 1.3.1 resets AVG_COUP
  to 13. It stays open in these cases: while the weights learn after a reset (the worst tone peaks at -4 dB at a held
  G of 0x100 and above unity at 0x400, and at -12.1 to -14.6 dB in the stepped bring-up from 0x040), after a change of
  the coupling (at 13 one seed kept a tone above -15 dB for more than 3.5 s), after a step of G (1.5 to 2.6 s to
  recover at 13), and for channels, donor levels and seeds that the model has not run. The hourly figures are fits
  carried from five minutes to an hour, one decade beyond the runs, and the bring-up was run for one dwell of 8,192
  symbols at 0x100, where its margin is small (-16.8 dB for 512 tones of seed 401). Model runs `python3 -m
  model.own_loop_tail` and `python3 -m model.bring_up` (specification, section Gain unit, Own loop and Long service;
  integration notes, section Loop gain in the repeater's own loop); the model test
  `test_repeater_own_output_loop_settles_below_15_db` of release 1.0.1 stays an expected failure at its settings.
- The clock skew meets its 0.54 ns goal with 28 ps at slow. The tree builder still builds gated branches across the
  SRAMs, whose routed length varies from run to run, and the flow's own extraction reads such a branch's slew at
  about half of sign-off's, so its limit check can pass a tree that sign-off fails (run record Clock wire model).
- The kit's density rules have not been run on the block, which carries no fill; every metal layer is below the kit's
  minimum density and the chip's fill must reach into the block (integration notes, Fill and density). DRC and LVS
  take the SRAMs as black boxes.
- Power is given without glitches, because the workload's activity comes from a simulation without cell delays.
- The timing models carry no derate on their clock-to-output and clock-tree arcs, and they can't express the divided
  clocks' edges; the integration notes give the multicycles and the derate that the chip's constraints must add.
- The port budgets leave the chip a narrow window at the fast corner in func mode: its register that drives
  `s_axi_aresetn` may be clocked at most 37 ps earlier than the block's reference register, before its own
  clock-to-output (integration notes, Views and constraints).
- The rtl check's proof leaves 429 of 29,927 compare points of each netlist to random runs in the release run of
  718e390 (648 and 672 in that of 7a40cea); the equivalence checker proves the hand-off netlists equal to the RTL in
  full.
- Outside the solver, gates of banks with an asynchronous reset also open while the reset is asserted, so that the
  unit testbenches, which hold the reset from time zero, reset them.

## Release 1.3.1

Release 1.3.1 resets AVG_COUP to 13 instead of 4 and reads ID 0x53465303; the clamp, the range and every other reset
value are release 1.3's. At the old reset value every usable G misses the loop-gain bound once the weights have
learned, and 13 is the one value that meets it over an hour for 300 and 512 tones; with the stepped bring-up of the
integration notes a host that writes only G now meets it up to 0x100. The new value does not make a held G from reset
safe, and the stepped bring-up stays required. `eco/release_1_3_1.patch` holds the RTL, testbench, vectors, model and
unit tests of the change, which make applies to a copy of the sources; the documents of the checkout describe release
1.3.1 and say how release 1.3 differs.

It is a metal-only ECO on release 1.3's routed database (`flow/metal_eco.mk`). The stage compares the routed netlist
with the synthesized netlist of the patched RTL, finds the four register bits whose reset value flips (bits 0 and 3 of
`u_regs.cfg_avg_coup` and `u_ingress.sym_avg_coup`) and revision bit 0, wires a spare inverter ahead of D and one
behind Q of each register from the nearest group, keeps the scan chain on the register's own Q, and moves bit 0's net
to the tie-high cell of its pair. No cell is added, removed or moved; only the 20 nets whose pins changed are routed again, on
Metal1 to Metal4, and TopVia1 and TopMetal1 keep every shape. The masks that changed are Metal1 to Metal4 and Via1 to
Via3, and Via4 and Metal5 by the removal of two old wires; the worst changed path has +5.83 ns of setup at slow and
+0.158 ns of hold at fast. The sign-off's frozen table keeps the base layers, clock tree, ports, pins, pin order and
outline of release 1.3 and every shape on TopVia1 and above. The hand-off views (`handoff/`, and the GDS, netlist and
parasitics in `build/sfs_eco/handoff/`) and the integration notes' tables come from this layout.

![Layout of sfs at release 1.3.1, the spare and revision cells that the ECO wired in marked](runs/sfs_eco_layout.png)

To rebuild release 1.3, and release 1.3.1 with the fixed ECO stage, from a clean checkout of main, with `build/`
empty or a link to an empty folder:

    make signoff

`make signoff` builds release 1.3 to GDS and the ECO on it, writes the hand-off views of both and runs the sign-off
command and the project's checks on both, side by side, each into its own log under `build/signoff/`. At commit
718e390 it rebuilds both as signed off; at commit 7a40cea, release 1.3 as signed off and the ECO before its fix.

## Release 1.3

Release 1.3 is a new layout of release 1.2's function and ID (0x53465302) that can take a fix in metal alone
(specification, section Spare cells and revision field):

- 75 groups of spare cells (four inverters, two NAND2, two NOR2, an AOI21 and an OAI21, a multiplexer, an XOR, a
  buffer, a delay cell of another master than the hold repair's, and a non-scan flip-flop, with their own tie-high
  and tie-low), 14,697 um2 or 1.32% of the placed standard-cell area, on a 200 um grid and a 100 um grid over the
  register port, the gain unit and the control logic, inserted after scan stitching and global placement, fixed and
  named `spare_`; the scan, clock and hold counts leave them out;
- the ID register's low byte from eight pairs of tie-high and tie-low cells behind `sfs_revision`, kept by synthesis,
  locked beside their read multiplexer cells; the constant-net pass and the repairs leave spare and revision cells and
  their nets alone, and the floorplan check confirms that they are all there and in place;
- the tree builder's wire model fitted to sign-off's extraction of the routed clock nets (0.744 and 1.042 ohm/um for
  trunks and leaves, the via stacks folded in, capacitance within 3%), the tree bound set from it at 0.24 ns, the
  clock trunks routed first and given their own route back when the signals push them round an SRAM, and the SRAM
  pins' early buffer placed beside its feed buffer. Skew over every sink at slow went from 0.567 to 0.512 ns, within
  the 0.54 ns goal; the attempts on the way are in the run record;
- after its repairs and routes the eco stage repairs slew, capacitance and hold alone on the extracted wires until
  none is left, because a repair buffer placed across an SRAM from its driver left a net of 1.6 mm that the
  electrical check failed.

Outline, pins, SRAMs and grid are release 1.2's, and the die-area, power and cell goals hold. Its figures are in the
run record [release_1_3.rst](runs/release_1_3.rst), and its clock table, which its integration check compares, in
[release_1_3_clock_figures.rst](runs/release_1_3_clock_figures.rst).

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
| `make test` | what CI runs: model tests, unit testbenches, the block testbench in both simulators, the four-state check, the sign-off's function checks on the sources and on release 1.3.1's patched copy, placement with its floorplan checks, the cases of the ECO's edits, equivalence and early sign-off |
| `make synth` | synthesis of `sfs` and the cell report |
| `make final` | synthesis to GDS, stage by stage (floorplan, place, cts, hold, clock routes, route, eco, final) |
| `make signoff` | release 1.3 and release 1.3.1 to GDS with their hand-off views, then the sign-off command and the project's checks on both, side by side (see Status) |
| `make handoff` | the hand-off views in `build/sfs/handoff/`, each read back by its check |
| `make handoff-commit` | copies the views that are kept under `handoff/` from the last `make handoff` |
| `make crossing-report` | every path between the functional clocks with its launch and capture edges, clock-gate enables included |
| `make clock-check`, `make scan-check` | clock insertion and skew over every sink with each gated bank's offset; the scan shift through every chain |
| `make slack-classes` | the sign-off's slack items by class, with clock-gating setup and hold as classes of their own |
| `make pin-table`, `make metal-density`, `make clock-figures`, `make spare-table` | the generated tables of the integration notes |
| `make eco-final`, `make signoff-eco` | release 1.3.1: the patch `eco/release_1_3_1.patch` applied to a copy of the sources, the metal-only ECO on release 1.3's routed database, and its sign-off with the project's checks |
| `make eco-masks`, `make eco-image`, `make metal-eco-cases` | the ECO's changed shapes per mask layer, its picture with the cells that it wired in, and the cases of its edits |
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
| `flow/` | floorplan, power grid, placement with spare cells, clock tree, routing, ECO and hand-off scripts and settings |
| `eco/` | the patches of the functional changes made on a routed layout (releases 1.1 and 1.3.1) |
| `scripts/` | cell report, floorplan, clock tree and scan checks, hand-off view checks, the integration tables |
| `handoff/` | the hand-off abstract, timing models and constraints, generated by `make handoff` |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, ports and registers, integration notes, design review |
| `runs/` | table of layout runs and records of the runs that decided something |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
