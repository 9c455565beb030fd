# Ferberite-SFS

Ferberite-SFS (block `sfs`) is the spatial feedback suppressor of a MIMO repeater ASIC. For up to 512 tones it learns the
coupling from the repeater's transmit array into its four receive antennas, combines the four receive samples with
weights that null that coupling, and sets the transmit gain once per symbol so that the loop gain stays at least 15 dB
below unity. It is a flat block on IHP SG13G2 with eight 512x64 SRAMs, taken from RTL to GDS in this repository. One
layout serves two speed grades of the chip: `clk_core` at 120 MHz (grade 120, signed off as `sfs`) and at 133.33 MHz
(grade 133, signed off as `sfs_133`).

![Layout of sfs, release 1.6](runs/sfs_layout.png)

## Targets and results

Figures come from the release run of release 1.6: `make signoff SIGNOFF_FLAGS=--record` on a clean checkout of
commit 73be71a with an empty build folder, which builds the layout once and signs it off at both grades, recorded in
[release_1_6.rst](runs/release_1_6.rst). The figures of earlier releases are in
[release_1_5.rst](runs/release_1_5.rst), [release_1_4.rst](runs/release_1_4.rst), [release_1_3.rst](runs/release_1_3.rst), [release_1_2.rst](runs/release_1_2.rst),
[release_1_1.rst](runs/release_1_1.rst) and [release_1_0_1.rst](runs/release_1_0_1.rst).

| Target | Specification | Grade 120 (`sfs`) | Grade 133 (`sfs_133`) | From |
|---|---|---|---|---|
| Setup at slow (1.08 V, 125 C), 5% derate | met; clk_core 8.333 / 7.5 ns, uncertainty 0.25 ns | +0.028 ns (recovery of the reset's clear into the phase synchronizer, bounded at 12 ns), +0.958 ns on setup paths (SRAM read) | +0.028 ns recovery, +0.125 ns (SRAM read of `u_cov_mem3` into `u_cov.dout`); 42 of 42 slack items | sign-off |
| Divided and test clocks | clk_half and clk_qtr at a half and a quarter of clk_core, scan_clk 25 MHz | timed in func and shift, 16 of 16 clock items | the same | sign-off |
| Hold | met at slow and fast, 50 ps uncertainty | +0.092 ns (fast, covariance blend and field), 42 of 42 slack items | the same | sign-off |
| Electrical | slew, capacitance and fanout limits of the kit | 19 of 19 items | 19 of 19 items | sign-off |
| Port budgets | 15 ns in and 14 ns out on clk_qtr, 9 ns in and 8 ns out on clk_half, at both grades | met; the hand-off timing models meet every budget at both corners, with a window of 83 ps earlier and 90 ps later at fast for the chip's port registers | the same | sign-off, hand-off model check |
| Clock insertion, every sink | 2.7 ns at most | 2.366 ns (slow) | the same layout | project clock check |
| Clock skew, every sink | 0.6 ns; goal 0.54 ns at slow | 0.511 / 0.347 / 0.270 ns at slow / typical / fast for clk_core with its SRAM pins (SRAM lead 0.207 ns at slow), 0.277 ns over registers | the same layout | project clock check |
| Crossings among functional clocks | timed at their intended edge pairs, no exception | six pairs timed at their intended edges, gate enables among the endpoints, none untimed; clk_qtr to clk_core +1.452 ns over 597 endpoints; the reset's clear of the phase synchronizer is bounded at 12 ns | the same pairs at 7.5, 15 and 30 ns; clk_qtr to clk_core +0.619 ns | crossing report per grade |
| Latency (latency_cycles) | 16 core cycles at most | 16 | 16 | bench run `workload` |
| Throughput (solve_cycles) | one tone per 16 core cycles | 15.984 | 15.984 | bench run `workload` |
| Weight visibility | within the 160 cycles of the locked vectors | 155 cycles (WT_VISIBLE) | the same | model test |
| Power | (recorded only); project goals 64.0 mW (120) and 71.5 mW (133) | 62.87 mW on the workload at typical, glitches not counted: clock 10.57, sequential 28.91, combinational 21.50, macro 1.89 mW | 69.84 mW on the workload at 7.5 ns: clock 11.74, sequential 32.11, combinational 23.89, macro 2.10 mW | sign-off |
| Utilization | 53% at the start | 53.03% at the floorplan, 60.4% routed | the same layout | floorplan check, sign-off |
| Outline | 1.25:1, wider than tall; die-area goal 4,360,000 um2 | die 2,281.92 x 1,825.74 um, 1.2499:1, release 1.3's outline and pins, no difference recorded | the same layout | floorplan check, outline check |
| Static IR drop | 3% per rail at most | 0.087% (1.05 mV) on VDD, 0.063% on VSS, with ideal supplies at the TopMetal1 pins | 0.097% (1.16 mV) on VDD, 0.070% on VSS | sign-off |
| DRC and LVS | no violation | 0 markers on the kit's main and extra rules (862 rules), LVS 10 of 10 (density rules not run, SRAMs as black boxes) | the same, run again on the same GDS | sign-off |
| Final netlist against the RTL | equal | rtl check 7 of 7 items, 8,757 of 9,188 register next states proved and 431 left to random runs with no difference; the equivalence checker proves the hand-off netlist equal to the RTL | the same | sign-off, project equivalence proof |
| Coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% lines, 99.0% branches (488 of 493), 30 of 30 and 18 of 20 mutants (the two survivors fail the control benches `regs` and `port_reset`) | the same | sign-off |
| Cells | about 33,000 estimated by the requirements; the plan corrects it to about 68,000 (specification, section Size); project goal 57,300 synthesized | 56,137 after synthesis (sign-off's count 56,129), 72,884 placed with the spare cells | the same | cell report, sign-off |
| Spare cells | 1 to 2% of the standard-cell area | 75 groups of 17 cells, ties and revision cells present and in place | the same layout | floorplan check, integration check |
| SRAMs | eight 512x64 | eight | eight | sign-off |
| Hold delay cells | about 550 planned | 948 (981 at release 1.5), spares left out | the same layout | final DEF |
| Loop gain after combining | at least 15 dB below unity | as release 1.3.1: met where the transmit signal is independent of the donor; in the repeater's own loop with G held after learning, 300 and 512 tones at AVG_COUP 13 met over an hour in the fast model (worst hourly fit -21.5 and -18.6 dB); not during learning, after a change of the coupling or of G (see Open) | the same function | fast model, model tests |

The cell count of the requirements was a planning estimate of about 33,000 cells that counted two or three of the
solver's tones in flight. The solver's latency of 123 cycles keeps eight or nine in flight, and the plan was corrected to
the synthesized size. The sign-off's size check passes against the locked limits.

## Status

Release 1.6 is commit 73be71a: release 1.5 with a fault of its register port's reset mended, laid out again for both
speed grades. Its release run on a clean clone (`make signoff SIGNOFF_FLAGS=--record`, 50 minutes, with CI beside it) gave **SIGNOFF
PASS** for `sfs` at 120 MHz (30 checks passed; frozen, levels, faults and record do not apply) and **SIGNOFF PASS** for
`sfs_133` at 133.33 MHz (30 checks passed), and every project check passed at each grade in the same run: the clock
check at three corners, the scan shift through all eight chains (128 of 128 bits intact in each), the floorplan
check, the four-state check, the hand-off views read back (abstract, each grade's timing models against its
constraints, the netlist proved equal to the RTL), each grade's hand-off SDC timed alone against its sign-off's
slacks, the crossing report at each grade, the integration tables and the outline check against release 1.3's
abstract. The sign-off's rebuilt check found the committed hand-off views equal to the run's at both grades. The release bars, each with its own output folder on the release run's build of 73be71a,
gave SIGNOFF PASS for `sfs` (`signoff run signoff/sfs.toml --release`, 31 passed, record 17 of 17) and for `sfs_133`
(`signoff run signoff/sfs_133.toml --release`, 31 passed, record 17 of 17). CI passed on a clean clone of 73be71a; the commits after it
renew the record and change documents only.

Closed in release 1.6:

- After the release of `s_axi_aresetn`, alone or after both resets, the port clear acted up to the third clk_half
  edge while the port opens at the first, so a write whose address and data were accepted at different edges lost
  its first held flag and was never carried out or answered. The port clear now ends at the second edge after the
  release, where a handshake takes priority over it, and acts only while no write can be carried out (control
  specification, section Reset of each register group). The new control bench `port_release` fails 84 times on
  release 1.5's RTL and passes; the status clear of `rst_n` was checked for the same fault and ends long before the
  first beat can be accepted.

Open:

- The reset's clear into the phase synchronizer is the tightest setup item at both grades: its recovery at slow
  (+0.028 ns, +0.090 ns at release 1.5) and the chip's hold window on `s_axi_aresetn` at fast (83 ps) share one
  branch, whose delay cell sets the one against the other. Both are met, with little to give either way.
- The SRAM reads hold +0.125 ns at 7.5 ns with three SRAM clock groups delayed to keep the skew within its goal
  (0.511 ns, 29 ps to spare, set by `u_wt_mem0`'s clock pin, which comes 42 ps ahead of the next SRAM's). Either
  figure can only be bought from the other.
- The sign-off's control draw of mutants leaves two of 20 alive (90%, limit 70%): both change the port clear, and
  the locked block bench does not look at each clk_half edge of it. The control benches `regs` and `port_reset` fail
  on each of them (run record Release 1.6).
- The resets' clears are shown at their edges by zero-delay simulations of the RTL. No check shows that no register
  takes a mix of old and reset bits, since the sign-off does not judge reset-domain crossings and no simulation of
  the RTL shows a clear landing within a flop's aperture.
- The solver case with a core reset between two tones runs in the solver unit bench and in the whole-block control
  bench `core_reset_solve`, not among the block bench's cases, because the locked block bench can't assert `rst_n`
  alone between two beats of a case. One of the four trials of the block case `q_floor_below` can't show the fault,
  since the dither rounds its p to zero.
- The loop gain in the repeater's own loop. When the transmit reference is the repeater's own output, the loop
  gain left after nulling does not depend on G but on the coupling average: about 1 / sqrt(2^(AVG_COUP + 1) - 1) rms
  per tone. No rule on G can hold it at a target, so the host holds G (GAIN_MIN = GAIN_MAX) and sets AVG_COUP long.
  In the fast model 300 and 512 tones at AVG_COUP 13 meet the bound over an hour, and releases 1.3.1 to 1.6 reset
  AVG_COUP to 13. It stays open in these cases: while the weights learn after a reset (the worst tone peaks at -4 dB
  at a held G of 0x100 and above unity at 0x400, and at -12.1 to -14.6 dB in the stepped bring-up from 0x040), after a
  change of the coupling (at 13 one seed kept a tone above -15 dB for more than 3.5 s), after a step of G (1.5 to 2.6 s
  to recover at 13), and for channels, donor levels and seeds that the model has not run. The hourly figures are fits
  carried from five minutes to an hour, one decade beyond the runs, and the bring-up was run for one dwell of 8,192
  symbols at 0x100, where its margin is small (-16.8 dB for 512 tones of seed 401). Model runs `python3 -m
  model.own_loop_tail` and `python3 -m model.bring_up` (specification, section Gain unit, Own loop and Long service;
  integration notes, section Loop gain in the repeater's own loop); the model test
  `test_repeater_own_output_loop_settles_below_15_db` of release 1.0.1 stays an expected failure at its settings.
- The kit's density rules have not been run on the block, which carries no fill; every metal layer is below the kit's
  minimum density and the chip's fill must reach into the block (integration notes, Fill and density). DRC and LVS
  take the SRAMs as black boxes.
- Power is given without glitches, because the workload's activity comes from a simulation without cell delays.
- The timing models carry no derate on their clock-to-output and clock-tree arcs, and they can't express the divided
  clocks' edges; the integration notes give the multicycles and the derate that the chip's constraints must add. In
  shift mode the fast-corner window allows the chip's registers only 33 ps later than the reference (`out_data`).
- The rtl check's proof leaves 431 of 9,188 register next states of the netlist to random runs; the equivalence
  checker proves the hand-off netlist equal to the RTL in full.
- Outside the solver, gates of banks with an asynchronous reset also open while the reset is asserted, so that the
  unit testbenches, which hold the reset from time zero, reset them.
- Branch coverage is 99.0% (488 of 493); five branches of the combiner and the solver's input stage are not reached.
- The next metal-only ECO starts from release 1.6's database and must be signed off at both grades. The ECO stages
  in the tree (`flow/func_eco.mk` with `eco/release_1_1.patch`, and `flow/metal_eco.mk` with
  `eco/release_1_3_1.patch` and `signoff/sfs_eco.toml`) describe one grade and the layouts of releases 1.0.1 and 1.3;
  they run at the commits of releases 1.1 (3cabb85) and 1.3.1 (718e390), and neither `make signoff` nor CI runs
  them (`make test` runs only the cases of the metal ECO's edit finder).

## Release 1.6

Release 1.6 supersedes release 1.5 with the same register map, ID (0x53465303), outline, pins and cycle counts. Its
RTL mends one fault of the register port, and its layout is new.

- Register port: the port clear, which `s_axi_aresetn` drives through the port's synchronizer, is now
  `~reset_meta_n & ~reset_sync_n`. It still starts at clk_half edge A+2 and now ends at the second edge after the
  release instead of the third. The ready outputs still rise at the first edge after the release and a valid from
  that edge is still accepted at the next, so a write whose address and data are accepted apart is carried out once
  both are held and answered OKAY.
- Tests: the whole-block control bench `port_release` drives a write from the first edge after the release with W 0
  to 3 cycles after AW and AW 1 to 3 cycles after W, after `s_axi_aresetn` alone and after both resets with
  `s_axi_aresetn` released from S+2 to S+40 (63 trials). It fails 84 times on release 1.5's RTL in both simulators.
- Layout: 56,137 synthesized cells at 53.03%, so release 1.3's outline, pins and grid stay; 75 spare groups. The flow
  ran once with release 1.5's settings and met every class at both grades. Power on the workload rose to 62.87 mW at
  grade 120 and 69.84 mW at grade 133, within the goals of 64.0 and 71.5 mW.

The figures, the test before and after, the mutants and the worst paths by class against release 1.5 are in the run
record [release_1_6.rst](runs/release_1_6.rst), and the layout run in [runs/README.rst](runs/README.rst).

## Release 1.5

Release 1.5 is commit 7250a12, superseded by release 1.6; in a clean checkout of 7250a12 with `build/` empty,
`make signoff` rebuilds it and signs it off at both grades. It superseded release 1.4 with the same register map, ID
(0x53465303), outline and pins. Its RTL mended two faults, and its layout was new.

- Solver: the schedule's q_bias chain loaded its first copy from the input stage's register at the edge at which
  that register loads, so the diagonal scale read the previous tone's q_bias. `model/solver.py` now takes q_bias, like
  the tone and the take flag, as a register of the input stage, and both schedules are written again. The other
  values that the schedule takes from the input stage were checked and are taken at the right copy.
- Resets: the configuration registers and the write state that they sample clear at clk_half edge A+2 from a
  synchronized copy of `s_axi_aresetn`, and no write is carried out from A+1 until the release is seen, so a valid
  that falls with the reset is never stored. The status registers clear at core edge F+2 from a copy of the core
  reset, and SOLVE_COUNT counts one cycle after a solve's output frame time. Both clear at once only while both
  resets are low, and the AXI outputs still fall at once.
- Layout: 56,487 synthesized cells at 53.14%, so release 1.3's outline, pins and grid stayed; 78 spare groups. The
  ECO stage gives the reset clear's delay cell a gate of its own, and `u_wt_mem1`'s clock pin hangs behind a buffer
  of its own, which took the skew over every sink from 0.548 to 0.432 ns at slow. Release 1.6 keeps both.

The solver unit vectors `tests/cases/solver/tones.hex` were written again by their generator, which they no longer
matched. The figures, the tests before and after and the layout runs are in the run record
[release_1_5.rst](runs/release_1_5.rst) and in [runs/README.rst](runs/README.rst).

## Release 1.4

Release 1.4 is commit d4b51dd, superseded by release 1.5; in a clean checkout of d4b51dd with `build/` empty,
`make signoff` rebuilds it and signs it off at both grades. It superseded release 1.3.1
with the same function, register map and ID (0x53465303). Its RTL is release
1.3.1's: the first commit of the release applies `eco/release_1_3_1.patch` to the main sources as it stood, with the
speed grade's limits `signoff/sfs_133.limits.toml`, which differ from the specification's in the three periods alone.

- The func SDC takes the grade from `SFS_GRADE` (120 or 133), set by each sign-off configuration's mode and, for the
  layout, fixed at 133. `sync_in` keeps 4.0 ns and the reset's clear 12 ns; the `rst_n` bound and the scan pins'
  func budgets are half a core period, 3.75 ns at grade 133 (specification, section Speed grades).
- Release 1.3.1's sources laid out as before missed 7.5 ns by up to 0.408 ns in five classes of the core clock (solver
  operand select, reciprocal, multipliers, combiner, covariance blend). Synthesis and layout against 7.5 ns closed all
  of them with the RTL unchanged, so every cycle count stays, the covariance loop keeps its steps and WT_VISIBLE stays
  155 within the locked 160.
- The reset's clear missed recovery by 0.172 ns at both periods on the new placement; the ECO stage now runs setup
  repair after the port delay cells, takes that branch straight from the port buffer and sizes its two gates down.
- The 7.5 ns synthesis (56,232 cells, 897,631 um2) stays within the utilization band, so the floorplan keeps release
  1.3's core width and with it the outline, pins and grid; the outline check against release 1.3's abstract passes
  with no recorded difference, and a moved pin fails it.
- The south-west and west SRAM pairs' clock pins hang behind a small buffer of their own, which took the skew over
  every sink from 0.599 to 0.453 ns at slow.
- Power and cell goals of both grades were set from the first layout of the 7.5 ns synthesis: 64.0 mW stays at grade
  120 (61.20 mW measured there), 71.5 mW at grade 133 (67.98 mW), and 57,300 synthesized cells at both.
- Hand-off: `handoff/sfs.lef` serves both grades, the timing models and SDCs of each grade are under
  `handoff/grade_120/` and `handoff/grade_133/`; the GDS, netlist and SPEF in `build/sfs/handoff/` are shared.

The figures, the worst paths by class before and after at both periods, the crossings at their edge pairs and the
port windows are in the run record [release_1_4.rst](runs/release_1_4.rst), and the layout runs on the way in
[runs/README.rst](runs/README.rst).

## Release 1.3.1

Release 1.3.1 is commit 718e390, a metal-only ECO of release 1.3 that reset AVG_COUP to 13 and set the ID to
0x53465303 (run record [release_1_3.rst](runs/release_1_3.rst)). Release 1.4 carries its function in the RTL and
supersedes it. Releases 1.3 and 1.3.1 stay rebuildable from their commits: in a clean checkout of 718e390, with
`build/` empty or a link to an empty folder, `make signoff` builds release 1.3 to GDS and the fixed ECO on it and
signs off both, side by side. Such a rebuild compares against the lock of its time, whose limits and bench were
release 1.3's, so its lock check fails against the current lock, which holds release 1.3.1's bench and the speed
grade's limits.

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
run record [release_1_3.rst](runs/release_1_3.rst), and its clock table in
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
| `make test` | what CI runs: model tests, unit testbenches, the block testbench in both simulators, the four-state check, the sign-off's function checks, placement with its floorplan checks, the cases of the ECO's edits and of the outline check, equivalence and early sign-off |
| `make synth` | synthesis of `sfs` and the cell report |
| `make final` | synthesis to GDS against grade 133, stage by stage (floorplan, place, cts, hold, clock routes, route, eco, final) |
| `make signoff` | the layout to GDS with its shared hand-off views, then, for grades 120 and 133 side by side, each grade's timing models and SDCs, the sign-off command (`signoff/sfs.toml`, `signoff/sfs_133.toml`) and the project's checks, each into `build/signoff/sfs.log` and `sfs_133.log` (see Status) |
| `make handoff` | the hand-off views in `build/sfs/handoff/` (shared) and `build/sfs/handoff/grade_120/`, `grade_133/`, each read back by its check |
| `make handoff-commit` | copies the views that are kept under `handoff/` from the last `make handoff` |
| `make outline-compare` | the outline and pins against release 1.3's abstract, every difference to be recorded in the integration notes |
| `python3 scripts/path_classes.py RUN [RUN]` | worst setup and hold slack by path class from one or two sign-off runs' output folders |
| `make crossing-report` | every path between the functional clocks with its launch and capture edges, clock-gate enables included |
| `make clock-check`, `make scan-check` | clock insertion and skew over every sink with each gated bank's offset; the scan shift through every chain |
| `make slack-classes` | the sign-off's slack items by class, with clock-gating setup and hold as classes of their own |
| `make pin-table`, `make metal-density`, `make clock-figures`, `make spare-table` | the generated tables of the integration notes |
| `make eco-final ECO_PATCH=FILE`, `make signoff-eco` | a metal-only ECO: the patch applied to a copy of the sources, the ECO on the routed database, and its sign-off with the project's checks (release 1.3.1's patch is already in the sources; the next ECO is to be signed off at both grades) |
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
| `eco/` | the patches of the functional changes made on a routed layout (releases 1.1 and 1.3.1, both now in the sources) |
| `scripts/` | cell report, floorplan, clock tree and scan checks, hand-off view checks, the integration tables |
| `handoff/` | the hand-off abstract, the timing models and constraints of each grade, and release 1.3's abstract for the outline check, generated by `make handoff` |
| `signoff/` | sign-off configuration and limits |
| `doc/` | specification, ports and registers, integration notes, design review |
| `runs/` | table of layout runs and records of the runs that decided something |
| `tools/` | everything specific to the synthesis, place-and-route, simulation and equivalence tools |
