Release 1.2
===========

Release 1.2 puts integrated clock gates on the register banks of release 1.1's function and lays the
block out anew. Release 1.1's patch was applied to the sources first (commit b1602cb), so the RTL,
testbench and vectors are release 1.1's and the ID register reads 0x53465302. Every bank of at least
8 bits that loads on one condition is clocked through its own ``sfs_clock_gate`` with ``scan_en`` as
the test enable (specification, Register clock gates): 176 register gates hold 6,051 of the 9,186
flip-flops. The die was sized again from the gated synthesis at 53% and 1.25:1.

Figures before and after come from sign-off runs on two layouts of the same flow:

- before: the sources of commit b1602cb (release 1.1's function, no register gate) through
  ``make final``, then ``signoff run signoff/sfs.toml --only power`` and ``--only size,slack,clocks``,
  each with an output folder of its own, and the project's clock check on that run's parasitics;
- after: ``make signoff SIGNOFF_FLAGS=--record`` on commit 348a64e in the working build, which
  the release run then repeated on a clean clone (section Release run).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (no register gate)
     - After (176 register gates)
   * - Power at typical on the workload, total
     - 88.17 mW
     - 60.46 mW
   * - Clock group
     - 18.01 mW
     - 10.15 mW
   * - Sequential group
     - 46.90 mW
     - 28.47 mW
   * - Combinational group
     - 21.38 mW
     - 19.95 mW
   * - Macro group
     - 1.89 mW
     - 1.89 mW
   * - Synthesized cells (cell report; sign-off's count)
     - 69,038 (69,030)
     - 55,864 (55,856)
   * - Synthesized standard-cell area
     - 1,002,000 um2
     - 895,068 um2
   * - Register clock gates, flip-flops behind them
     - 0, none
     - 176, 6,051 of 9,186 (66%)
   * - Placed cells in the routed layout
     - 79,449
     - 69,349
   * - Die, area
     - 2,339.04 x 1,871.10 um, 4,376,516 um2 (over the 4,360,000 um2 goal)
     - 2,281.92 x 1,825.74 um, 4,166,216 um2
   * - Utilization at the floorplan, after routing
     - 52.9%, 58%
     - 52.97%, 59%
   * - Setup at slow, func (worst item)
     - +0.463 ns (recovery into the phase synchronizer), +0.699 ns on setup paths
     - +0.164 ns (recovery into the phase synchronizer), +0.752 ns on setup paths
   * - Hold (worst item)
     - +0.101 ns (fast)
     - +0.094 ns (fast, at a scan input of ``u_solver.u_input.r_q``)
   * - Gating setup, gating hold (worst, func)
     - +6.005 ns, +0.518 ns (the clock root's gates only)
     - +2.867 ns (slow), +0.272 ns (fast), at the register gates
   * - Insertion at slow, over every sink
     - 1.977 ns
     - 2.328 ns
   * - Skew over every sink, slow / typical / fast
     - 0.464 / 0.282 / 0.198 ns
     - 0.567 / 0.373 / 0.282 ns
   * - Skew over registers at slow, SRAM lead
     - 0.207 ns, 0.279 ns
     - 0.316 ns, 0.296 ns

The before layout was not signed off in full, and its die exceeds the die-area goal: the folded RTL of
release 1.1 synthesizes to 490 more cells than release 1.0.1, whose die release 1.1's ECO kept.

The power fell by 27.71 mW (31.4%). The clock group falls because the gated branches toggle
only when their banks load, and the sequential group because a gated flip-flop's clock pin no longer
toggles every cycle. The combinational group changes little: the load multiplexers go, but the data in
front of the banks still moves. The clock tree has more cells and wire than before (1,651
clock buffers from the tree builder and the 176 behind the gates, against 1,416 buffers, and 333,000 um
of clock wire against 185,000 um), because every gate drives a
branch of its own.

Slack by class
--------------

From ``make slack-classes`` with the before run's report beside the after run's, worst item per class
in ns (func mode unless named):

.. list-table::
   :header-rows: 1

   * - Class, corner
     - Before
     - After
     - Endpoint after
   * - setup, slow
     - +0.699
     - +0.752
     - ``u_cov.off_field[11][12]``
   * - recovery, slow
     - +0.463
     - +0.164
     - ``u_clkgen.u_sync_phase.stage1`` (the reset's clear, with its delay cell)
   * - hold, fast
     - +0.101
     - +0.094
     - a scan input of ``u_solver.u_input.r_q[73]`` (func and shift)
   * - removal, fast
     - +0.224
     - +0.248
     - ``u_clkgen.sync_q``
   * - gating setup, slow
     - +6.005
     - +2.867
     - ``u_solver.u_gate_count``
   * - gating hold, fast
     - +0.518
     - +0.272
     - ``u_regs.u_gate_read_data``
   * - gating setup, shift, slow
     - +36.722
     - +13.905
     - ``u_gain.u_gate_previous``
   * - removal, shift, fast
     - +0.142
     - +0.107
     - ``u_clkgen.u_sync_phase.stage2``

Before the register gates only the clock root's three gates had gating checks. The sign-off's own
report counts the register gates' checks among setup and hold; the table takes them from its timing
facts. The bad inputs of the project's checks still fail: the crossing report on an untimed gate
enable (``false_path_gate_enable.sdc``), the clock check on a gate moved to the die's far corner, the
scan check on a gate whose test enable is tied low and on a gate model without its latch, and the
slack table on a run with a gate and no gating check.

Clock tree
----------

The tree builder balances each gate's clock pin against the ungated registers: it counts the gate and
the branch below it as the pin's delay, and every gate drives one buffer (``CTS_GATE_BUFFER``,
sg13g2_buf_8) that the flow puts behind it before the tree is built. At first the tree builder copied
that buffer, so that a gate drove two (CTS-0908, 730 copies); it now makes no copies. The SRAM pins
move one level ahead of a leaf that drives only registers and SRAMs, and none had to be moved away
from a leaf that fed a gate.

The first gated layout (168 gates, the tree builder's skew bound at 0.3 ns) passed the sign-off's
slack, clocks, electrical, size and power checks, but the project's clock check read 0.635 ns over every sink at slow, over the 0.6 ns limit
(``u_cov_mem1`` at 1.872 ns to ``u_solver.u_input.r_q[92]`` at 2.507 ns). The registers alone spread
over 0.418 ns, against 0.207 ns before the gates. Three attempts followed:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Skew, every sink, slow
     - Registers
     - SRAM lead
     - Sign-off slack
   * - first gated layout
     - 168 gates, bound 0.3 ns
     - 0.635 ns (fail)
     - 0.418 ns
     - 0.323 ns
     - 42 of 42
   * - split banks
     - the four banks of 124 to 256 flops take one gate per group of at most 64 (176 gates)
     - 0.620 ns (fail)
     - 0.447 ns
     - 0.262 ns
     - 41 of 42 (removal of ``s_axi_aresetn`` at fast in shift mode, -0.025 ns)
   * - LEF via resistance
     - the estimator's vias at the LEF's 20 ohms, not the platform's 2
     - 0.620 ns (fail), the layout unchanged to the last figure
     - 0.447 ns
     - 0.262 ns
     - not rerun
   * - bound 0.2 ns
     - tree builder's skew bound 0.2 ns
     - 0.605 ns (fail)
     - 0.427 ns
     - 0.115 ns
     - 42 of 42
   * - bound 0.25 ns
     - tree builder's skew bound 0.25 ns
     - 0.566 ns (pass)
     - 0.317 ns
     - 0.296 ns
     - 42 of 42

The cause is the difference between the tree builder's estimate and the sign-off's extraction. On
the same layout the sign-off's parasitics hold three to four times the resistance of the flow's on
the clock nets (the LEF gives 20 ohms a via, the platform's estimate 2), and the gated tree has more
levels and twice the wire, so the late arrivals move further than before: the covariance unit's sinks
arrive 0.15 ns later on average than the tree builder estimated, the solver's 0.11 ns, and those of
the gain unit, the register port, the ingress and the egress within 0.04 ns. The tree builder reads no via resistance, so the third attempt changed nothing. The
layout takes the bound of 0.25 ns, which keeps the SRAM lead of the specification and meets the limit
with 33 ps to spare at slow; the bound of 0.2 ns had cut the SRAM lead to 0.115 ns. The flow is
deterministic, so the release run rebuilt this tree exactly.

Insertion and skew per clock and corner, in ns, over every sink (SRAM clock pins included), from
the project's clock check on each run's sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Clock or pair
     - Corner
     - Insertion before
     - Insertion after
     - Skew before
     - Skew after
   * - clk_core
     - slow
     - 1.977
     - 2.328
     - 0.464
     - 0.567
   * - clk_half
     - slow
     - 1.829
     - 2.169
     - 0.049
     - 0.065
   * - clk_qtr
     - slow
     - 1.847
     - 2.178
     - 0.098
     - 0.099
   * - clk_core-clk_half
     - slow
     - -
     - -
     - 0.464
     - 0.567
   * - clk_core-clk_qtr
     - slow
     - -
     - -
     - 0.464
     - 0.567
   * - clk_half-clk_qtr
     - slow
     - -
     - -
     - 0.098
     - 0.099
   * - clk_core
     - typical
     - 1.261
     - 1.537
     - 0.282
     - 0.373
   * - clk_half
     - typical
     - 1.140
     - 1.371
     - 0.031
     - 0.048
   * - clk_qtr
     - typical
     - 1.185
     - 1.379
     - 0.087
     - 0.068
   * - clk_core-clk_half
     - typical
     - -
     - -
     - 0.282
     - 0.373
   * - clk_core-clk_qtr
     - typical
     - -
     - -
     - 0.282
     - 0.373
   * - clk_half-clk_qtr
     - typical
     - -
     - -
     - 0.087
     - 0.068
   * - clk_core
     - fast
     - 0.875
     - 1.085
     - 0.198
     - 0.282
   * - clk_half
     - fast
     - 0.760
     - 0.914
     - 0.020
     - 0.042
   * - clk_qtr
     - fast
     - 0.816
     - 0.922
     - 0.080
     - 0.054
   * - clk_core-clk_half
     - fast
     - -
     - -
     - 0.198
     - 0.282
   * - clk_core-clk_qtr
     - fast
     - -
     - -
     - 0.198
     - 0.282
   * - clk_half-clk_qtr
     - fast
     - -
     - -
     - 0.080
     - 0.054

The clock check gives each gate's bank against the ungated registers of its clock. At slow the banks'
means lie between -0.087 and +0.119 ns of the ungated mean and their latest between -0.249 and +0.049
ns of the ungated latest; at fast within -0.039 and +0.055 ns, and -0.159 and +0.036 ns.

Port hold in the hand-off models
--------------------------------

The hand-off timing models of the gated layout missed their hold budgets at the fast corner, by
0.084 ns at ``s_axi_aresetn`` in func mode, 0.026 ns in shift mode, and 0.004 ns at ``s_axi_bresp[1]``
in shift mode, while the layout's own session of both corners read those ports met by 0.15 to 0.18
ns. The reset's short path is its clear of the phase synchronizer, which the constraints cut for hold
and the models keep. The ECO stage now puts the smallest delay cell (sg13g2_dlygate4sd1_1, 0.15 ns at
fast and 0.33 ns at slow) on the reset's leg into that clear and beside the buffers of the register
port's 41 outputs (``PORT_HOLD_PORTS``). The model check then passed. The reset's clear of the phase
synchronizer, bounded at 12 ns, keeps +0.164 ns of setup at slow.

Release run
-----------

Release 1.2 is commit 348a64e. A clean clone of it, with ``build`` linked to an empty folder and the
locked files beside it, as CI has them, ran::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/sfs.toml --release --out build/signoff/sfs_release

``make signoff`` rebuilt synthesis and the layout from the committed files, wrote the hand-off views,
signed off ``sfs`` and ran the project's checks. It took 91 minutes on 15 cores that it shared with a
CI run and the end of the working build's sign-off, most of it in the drc check with the kit's
extra rules (4,727 s), and ended with exit status 0. The final DEF is byte for byte the working
build's, and the ``runs/signoff.csv`` that ``--record`` renewed is byte for byte the committed one,
so the figures above are the release run's. Its sign-off, in part::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  lock         3 of 3 items passed, 4 s
    PASS  slack        42 of 42 items passed, 249 s
    PASS  clocks       16 of 16 items passed, 594 s
    PASS  power        4 of 4 items passed, 862 s
    PASS  ir           2 of 2 items passed, 1075 s
    PASS  rtl          7 of 7 items passed, 1424 s
            note: not a full proof: 664 of 29927 compare points rest on 20000 random cycles
    PASS  lvs          10 of 10 items passed, 1561 s
    PASS  drc          3 of 3 items passed, 4727 s
            note: density was not checked
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfs: 30 passed; not applicable: frozen, levels, faults, record

The project's checks in the same run::

    clock check slow: PASS        (skew 0.567 ns over every sink, insertion 2.328 ns)
    clock check typical: PASS     (0.373 ns)
    clock check fast: PASS        (0.282 ns)
    scan check: PASS              (8 chains, 176 register gates, every gate's test enable from scan_en)
    PASS utilization: 52.97 % of the core for the synthesized cells and the SRAMs
    Verdict: EQUIVALENT (exit 0)  (hand-off netlist against the RTL)
    model check: PASS             (hand-off timing models against the port budgets)
    hand-off SDC timing: PASS
    crossing report: PASS
    doc/clock_figures.rst matches the layout

The release bars ran afterwards on the same build with an output folder of their own (29 minutes)
and compared the figures with the renewed record::

    PASS  drc          3 of 3 items passed, 1724 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfs: 31 passed; not applicable: frozen, levels, faults

The same commit passed CI (``.ci/run`` on a clean clone with an empty HOME and the lock beside it)
in 37 minutes. The working build's ``make signoff SIGNOFF_FLAGS=--record`` on the same commit had
given the same figures in 74 minutes.

Not done or not checked
-----------------------

- The rtl check leaves 664 of 29,927 compare points to random runs; the equivalence checker proves
  the hand-off netlist equal to the RTL in full.
- Density rules are not run (no fill), the SRAMs are black boxes in DRC and LVS, and glitch power is
  not counted, as at release 1.1.
- The gate enables that take a chip input (``s_axi_wvalid``, ``s_axi_arvalid``, ``in_valid``,
  ``out_ready``) are timed as gating checks against their port budgets; no other analysis of them
  was made.
- The skew limit is met with 33 ps at slow; the tree builder's estimate does not see the via
  resistance that sets the spread, so a change of the netlist can move it either way.
