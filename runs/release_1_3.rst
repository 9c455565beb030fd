Releases 1.3 and 1.3.1
======================

Release 1.3 is a new layout of release 1.2's function that can take a fix in metal alone. It carries
75 groups of spare cells, the ID register's low byte comes from eight pairs of tie cells behind
``sfs_revision``, and its clock tree is balanced on a wire model fitted to sign-off's extraction.
Release 1.3.1 is the first such fix: AVG_COUP resets to 13 and the ID reads 0x53465303, made on
release 1.3's routed database without adding, removing or moving a cell. One make run builds both
layouts and signs off both (``sfs`` and ``sfs_eco``).

Release 1.3's figures come from the release run of commit 7a40cea (section Release run), and release
1.3.1's from the release run of commit 718e390 (section Release run of release 1.3.1), unless a row names
another run; the second run rebuilt release 1.3 with the same recorded figures. The release 1.2 figures are those of its own release run (run record Release 1.2).

Release 1.3
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Synthesized cells (cell report), standard-cell area
     - 55,864, 895,068 um2
     - 55,759, 893,660 um2
   * - Spare groups, cells, area (share of the placed standard-cell area)
     - none
     - 75, 1,275, 14,697 um2 (1.32%)
   * - Revision cells
     - none (a constant in the read multiplexer)
     - 16, in pairs beside their read multiplexer cells, fixed
   * - Utilization at the floorplan (floorplan check)
     - 52.97%
     - 52.94%
   * - Die
     - 2,281.92 x 1,825.74 um
     - the same, pins, SRAMs and grid unchanged
   * - Power at typical on the workload
     - 60.46 mW
     - 61.15 mW (clock 10.54, sequential 28.73, combinational 19.99, macro 1.89)
   * - Setup at slow (worst item)
     - +0.164 ns (recovery into the phase synchronizer)
     - +0.066 ns (recovery into the phase synchronizer), +0.632 ns on setup paths
   * - Hold (worst item)
     - +0.094 ns (fast)
     - +0.095 ns (fast, at a scan input of ``u_solver``)
   * - Insertion over every sink, slow / typical / fast
     - 2.328 / 1.537 / 1.085 ns
     - 2.379 / 1.572 / 1.103 ns
   * - Skew over every sink, slow / typical / fast
     - 0.567 / 0.373 / 0.282 ns
     - 0.512 / 0.358 / 0.265 ns
   * - Skew over registers at slow, SRAM lead at slow
     - 0.316 ns, 0.296 ns
     - 0.290 ns, 0.337 ns
   * - Hold delay cells (every delay cell of the final DEF, spares left out)
     - 1,043
     - 688

Spare cells and revision field
------------------------------

The place stage inserts the spare groups after the chains are stitched and the design is globally
placed, and locks the revision pairs beside their read multiplexer cells before the first
legalization. Both are fixed from then on, and their nets are held against the repairs and the
constant-net pass (review finding R20). In the release run the floorplan check finds, on the placed
layout, all 16 revision cells in pairs within 20 um of their read multiplexer cells and every group's
two ties among its cells, and the case that removes one revision cell fails it. The integration
check compares the generated table of groups and revision cells with both final layouts. The scan check traces
9,186 scan flops in 8 chains with the 75 spare flip-flops present, which it leaves out by their prefix
(R23).

Clock tree
----------

The tree builder prices the trunks by the values of the Metal4 and Metal5 layers and the leaves by
the signal wire values, and reads no via resistance. A least-squares fit of sign-off's extraction of
release 1.2's routed clock nets gave 0.44 ohm/um on every layer and 20 ohms a cut, and the vias
outweigh the wire (run record Clock wire model). The fitted model folds each net's via stack into its
length: 0.744 ohm/um for the trunks and 1.042 ohm/um for the leaves, with the capacitance per layer
and corner. The tree bound is the 0.54 ns goal less the specification's 0.30 ns SRAM lead, 0.24 ns.
Estimate against extraction on the release 1.3 layout, extracted over estimated, typical corner:

.. list-table::
   :header-rows: 1

   * - Net class
     - Platform model, R / C / RC
     - Fitted model, R / C / RC
   * - Trunk (228 nets)
     - 2.70 / 0.91 / 2.34
     - 2.39 / 0.97 / 2.16
   * - Gate branches (438 nets)
     - 2.95 / 1.09 / 2.83
     - 2.65 / 1.02 / 2.45
   * - Leaves (1,341 nets)
     - 1.93 / 0.72 / 1.80
     - 3.84 / 0.98 / 4.24

The capacitance now agrees within 3% in every class. The resistance can't agree in sum and in delay at
once, because most of it sits in the via stacks at the loads, which only one pin sees. The wire
model alone did not bring the skew down. These were the attempts, each read by the project's clock
check on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - Layout
     - Skew, every sink, slow
     - Cause of the latest sinks
   * - Release 1.2 (platform model, bound 0.25 ns)
     - 0.567 ns
     - via resistance in the gated branches
   * - Fitted model, vias folded by the routed nets' delay
     - not signed off, the flow's insertion 2.738 ns
     - long trunk wires priced four times too high, three levels more
   * - Fitted model, vias folded as a stack (kept)
     - 0.568 ns
     - the branch of ``u_cov.g_hold_r[2]`` routed 2,080 um round ``u_cov_mem3``
   * - The same with trunks on TopMetal1 as well
     - 0.977 ns
     - more detours
   * - Clock trunks routed first, alone (kept)
     - 0.468 ns without spares, 0.631 ns with them
     - with spares, the SRAM pins' early buffer placed at the SRAMs, 575 um from the small buffer that
       feeds it (0.403 ns stage)
   * - The early buffer beside its feed buffer (kept)
     - 0.512 ns
     - the branch of ``u_cov.g_hold_r[2]``, which still straddles ``u_cov_mem3``

The trunk-first route gives a trunk net its route on a die without signals back when the full route
is more than a quarter and 100 um longer, because the signals filled the upright lane beside
``u_cov_mem3`` and pushed a double-width trunk round the die's margin. The release run's layout gave
one net back. The goal of 0.54 ns holds with 28 ps to spare; the branches that straddle an SRAM are
what it rests on.

Last repair rounds
------------------

The first full sign-off of this layout failed its electrical check: ``u_cov.off_field[7][6]`` drove a
net of 1.6 mm (407 fF at slow against 300, 2.76 ns of slew against 2.51), because the eco stage's
setup repair had put a buffer across ``u_cov_mem3`` from its driver and the route went round the macro.
The flow's own limits report showed the same five pins. The eco stage now extracts after its routes and
repairs slew, capacitance and hold alone, on the extracted wires, until none is left. On this layout
the first round buffered that net and took the hold at ``u_cov_mem2``'s ``A_DIN[22]`` to 0.02 ns at
fast, and the second restored it to 0.133 ns; the electrical check then passed (19 of 19 items).

The hand-off timing models also missed hold at fast by 4 ps for ``s_axi_aresetn`` into the phase
synchronizer's clear, because the new tree clocks it 20 ps later. That branch takes
sg13g2_dlygate4sd2_1 instead of sg13g2_dlygate4sd1_1, which gives the chip a window of 37 ps at fast
and leaves recovery at slow +0.066 ns.

Release 1.3.1
-------------

The ECO stage compares the routed netlist with the synthesized netlist of the patched RTL register by
register and finds four reset values that flip, bits 0 and 3 of ``u_regs.cfg_avg_coup`` and of
``u_ingress.sym_avg_coup``, and revision bit 0. Each register takes two spare inverters, one ahead of D
and one behind Q, and the revision pair swaps nets:

.. list-table::
   :header-rows: 1

   * - Spare
     - From the register
     - Use
     - Worst setup at slow, hold at fast
   * - spare_17_inv_2_2
     - 49.6 um
     - D of ``u_ingress.sym_avg_coup[0]``
     - +14.277, +0.228 ns
   * - spare_17_inv_2_3
     - 50.6 um
     - Q of ``u_ingress.sym_avg_coup[0]``
     - +5.832, +0.204 ns
   * - spare_10_inv_2_0
     - 26.4 um
     - D of ``u_ingress.sym_avg_coup[3]``
     - +14.475, +0.158 ns
   * - spare_10_inv_2_1
     - 28.3 um
     - Q of ``u_ingress.sym_avg_coup[3]``
     - +6.381, +0.227 ns
   * - spare_10_inv_2_2
     - 13.9 um
     - D of ``u_regs.cfg_avg_coup[0]``
     - +11.682, +0.319 ns
   * - spare_10_inv_2_3
     - 15.8 um
     - Q of ``u_regs.cfg_avg_coup[0]``
     - +12.408, +0.228 ns
   * - spare_17_inv_2_1
     - 95.1 um
     - D of ``u_regs.cfg_avg_coup[3]``
     - +11.475, +0.389 ns
   * - spare_17_inv_2_0
     - 97.0 um
     - Q of ``u_regs.cfg_avg_coup[3]``
     - +12.532, +0.158 ns

The slacks are the worst through each spare's output, in func mode, with sign-off's parasitics of the
fixed ECO's layout (an OpenSTA session on its final DEF in the working build, with the parasitics of
the sign-off run of that layout).
Revision bit 0's net ``u_regs._0077_`` moved from ``u_regs.u_revision.g_bit[0].u_low`` to ``u_high``.
The fixed ECO (section Release run) routed 20 nets again, on Metal1 to Metal4, and 19 of them changed
shape. The masks that changed, from ``make eco-masks`` on the fixed layout (shapes of the changed nets in
the two final DEFs):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes removed
     - Shapes added
     - Nets
   * - Metal1, Via1
     - 30
     - 38
     - 19
   * - Metal2
     - 114
     - 162
     - 19
   * - Via2
     - 38
     - 44
     - 18
   * - Metal3
     - 91
     - 114
     - 18
   * - Via3
     - 13
     - 15
     - 8
   * - Metal4
     - 28
     - 23
     - 8
   * - Via4, Metal5
     - 5, 10
     - none
     - 2
   * - TopVia1, TopMetal1, TopVia2, TopMetal2
     - none
     - none
     - none

Two of the changed nets had Metal5 wires before, which the ECO removed, so Via4 and Metal5 change by
removals only. The base layers, the clock tree, the ports, the pins, their order and the outline are
unchanged, and TopVia1 and TopMetal1 keep every shape, as the sign-off's frozen check confirms
(10 of 10 items in the release run, with 0 cells added, removed, moved or resized and 19 nets routed again).

The model runs the own loop from release 1.3.1's reset values with the stepped bring-up, writing only G
(``python3 -m model.bring_up --avg-coup 13``, fast model, 300 and 512 tones, seeds 401 to 403). Every
tone stays at or below -15 dB from symbol 71 to 307 on, up to 0x100, after a learning peak of -12.1 to
-14.6 dB at 0x040; at the old reset value 4 no run holds the bound. The table per step is in the
integration notes (section Loop gain in the repeater's own loop), and the model test
``test_stepped_bring_up_at_long_coupling_average_stays_below_15_db`` holds the sequence on 8 tones.

Release run
-----------

The release run took a clean clone of commit 7a40cea, linked ``build/`` to an empty folder, put the
lock beside it and ran ``make signoff SIGNOFF_FLAGS=--record`` (86 minutes, exit 2). It built release
1.3 to GDS and the ECO on it, and signed off both side by side. Its final DEFs are byte for byte the
working build's. Excerpts of the two sign-off logs::

    PASS  electrical   19 of 19 items passed, 509 s
    PASS  slack        42 of 42 items passed, 519 s
    PASS  rtl          7 of 7 items passed, 1566 s
    PASS  lvs          10 of 10 items passed, 1689 s
    PASS  drc          3 of 3 items passed, 4468 s
    SIGNOFF PASS sfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  rebuilt      7 of 7 items passed, 8 s
    PASS  frozen       10 of 10 items passed, 824 s
    PASS  drc          3 of 3 items passed, 4446 s
    SIGNOFF PASS sfs_eco: 31 passed; not applicable: levels, faults, record

Every project check passed on release 1.3: the clock check at three corners, the scan shift through
all eight chains, the floorplan check, the four-state check, the hand-off views, models and
equivalence proof, the hand-off SDC against the sign-off's slacks, the crossing report and the
integration tables (against ``runs/release_1_3_clock_figures.rst``). On release 1.3.1 the scan check
failed::

    chain 2: 1148 flops, 0 of 128 bits intact, 128 mismatches, 0 known values before the first bit
    ERROR: tests/scan/sfs_scan_tb.sv:154: SCAN FAIL: 1 of 8 chains

The chain shifted inverted. ``u_regs.cfg_avg_coup[0]`` drives a hold buffer that feeds both the next
register's scan data pin and the logic, and the ECO stage had moved that buffer, with the rest of Q's
logic loads, onto the new inverter. The sign-off command does not trace chains, so it passed. The ECO
stage now keeps the buffers and delay cells on the chain's way on Q and moves only their logic loads to
the inverter (commit 569ca2e). On the fixed layout the scan check passes through all eight chains
(128 of 128 bits intact in each), and the ECO routes 20 nets again.

On the fixed layout, in the working build (whose release 1.3 database is the release run's byte for
byte), ``signoff run signoff/sfs_eco.toml`` with every check but drc, mutants, goals and record, an
output folder of its own, gave 28 passed and nothing failed, frozen 10 of 10 with 0 cells added,
removed, moved or resized and 19 nets rerouted (``SIGNOFF PARTIAL sfs_eco (not signed off): 28
passed``). The project's clock check at three corners, the scan check, the four-state check on the
patched sources, the hand-off SDC check, the crossing report and the integration tables passed on it
as well. The full release run of the fixed layout follows.

The release bars of release 1.3 (``signoff run signoff/sfs.toml --release --out
build/signoff/sfs_release``) gave SIGNOFF PASS (30 passed, record 17 of 17), on the release run's
build.

Release run of release 1.3.1
----------------------------

The release run of release 1.3.1 took a clean clone of commit 718e390, linked ``build/`` to an empty
folder, put the lock beside it and ran ``make signoff SIGNOFF_FLAGS=--record`` (40 minutes, no make error,
on a machine whose drc ran in about half the time of the first run's). It rebuilt release 1.3 and the
fixed ECO on it and signed off both side by side. The ECO stage's log::

    registers compared: 9186, reset values flipped: 4
    nets routed again: 20
    router violations: 0
    cells added, removed, moved or resized: 0
    antenna violations: 0
    after the change, slow corner: setup WNS 0.008 ns, TNS 0.000 ns, hold WNS 0.375 ns, TNS 0.000 ns
    after the change, fast corner: setup WNS 1.771 ns, TNS 0.000 ns, hold WNS 0.133 ns, TNS 0.000 ns

The spare inverters and distances were those of the table in section Release 1.3.1. Excerpts of the
two sign-off logs::

    PASS  electrical   19 of 19 items passed, 165 s
    PASS  slack        42 of 42 items passed, 169 s
    PASS  lvs          10 of 10 items passed, 752 s
    PASS  rtl          7 of 7 items passed, 783 s
    PASS  drc          3 of 3 items passed, 1970 s
    SIGNOFF PASS sfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  electrical   19 of 19 items passed, 180 s
    PASS  slack        42 of 42 items passed, 184 s
    PASS  frozen       10 of 10 items passed, 342 s
    PASS  lvs          10 of 10 items passed, 804 s
    PASS  rtl          7 of 7 items passed, 835 s
            note: not a full proof: 429 of 29927 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 2013 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS sfs_eco: 31 passed; not applicable: levels, faults, record

The frozen check's figures: 0 cells added, removed, resized or moved, 19 nets rerouted (goal 25 at
most). The rtl check left 429 compare points of each netlist to random runs in this run, against 648
and 672 in the run of 7a40cea. Every project check passed on both layouts: the clock check at three
corners (skew 0.512, 0.358 and 0.265 ns, insertion 2.379 ns at slow, as release 1.3), the scan check
(128 of 128 bits intact in each of the eight chains), the floorplan check, the four-state check
(``XCHECK PASS: no control output unknown in 913 core cycles after reset``), the hand-off views with
the equivalence proof, the hand-off SDC, the crossing report and the integration tables. The
renewed ``runs/signoff.csv`` differs from the one of 7a40cea's run only in the ECO's power (61.1465 to
61.1463 mW), reset recovery (0.066453 to 0.066441 ns) and wire length.

The release bars, each with its own output folder on this run's build::

    signoff run signoff/sfs_eco.toml --release --out build/signoff/sfs_eco_release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfs_eco: 32 passed; not applicable: levels, faults

    signoff run signoff/sfs.toml --release --out build/signoff/sfs_release
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfs: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run or open
---------------

- The kit's density rules (no fill), the SRAMs' insides in DRC and LVS, and glitch power are left out,
  as at release 1.2.
- The skew goal holds with 28 ps. The tree builder still builds gated branches across SRAMs, and the
  routed length of the ``u_cov.g_hold_r[2]`` branch varied from 1,476 to 1,812 um on the same tree.
- The flow's own extraction reads that branch's slew at about half of sign-off's, so the cts and eco
  stages' skew limit can pass a tree that sign-off fails.
- The bring-up figures are the fast model's, for one dwell of 8,192 symbols at 0x100; the margin there is
  small (-16.8 dB for 512 tones of seed 401).
