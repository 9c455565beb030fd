Release 1.5
===========

Release 1.5 mends two faults of release 1.4's RTL and lays the block out again, signed off at both
speed grades as ``sfs`` (120 MHz) and ``sfs_133`` (133.33 MHz) on the same files. The register map,
the ID (0x53465303), the outline, the pins and every cycle count of the ports stay.

Unless a row names another run, the figures come from the release run of commit 7250a12 (section
Release run). The "before" figures are release 1.4's, from its release run (run record Release 1.4).

The solver's q floor
--------------------

The input stage registers q_bias at the end of frame time 4, at the same slot[4] edge at which the
schedule's q_bias chain loaded its copy 0 from that register. The generator listed q_bias as a unit
result, so every copy held the q_bias of the tone one interval earlier, and the diagonal scale read
the previous tone's value at frame time 69 (M = 7) or 70 (M = 8). The q floor then judged each tone
with its neighbour's scale. After a tone with receive samples and no transmit (q_bias of -10 or less)
the next tone never wrote its weights, and a tone whose p^H A^-1 p was near 2^-14 wrote them after an
ordinary tone.

``model/solver.py`` now takes q_bias as a register of the input stage, like the tone and the take
flag: that register is copy 0, and the chain holds copies 1 on (seven flops fewer). Both schedules
were written again and the committed files equal the generator's output (model test). The other
values that the schedule takes from the input stage were checked: the tone and the take flag were
already taken this way, the keep flag joins its chain at copy 1 from the input stage's register, and
the normalized values and the pivot floor come from the shifters' outputs at their write times.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.4's schedules
     - Release 1.5
   * - Solver unit bench, ``tests/cases/solver_q_floor`` (M = 7 and 8, both simulators)
     - fails: no weight write for tone 21 after silent tone 20, with and without a core reset between
       them; tone 100 writes weights that the model keeps
     - passes
   * - Block bench, case ``q_floor_after_silent``
     - fails: beat 2 (tone 21) gives 0x00001770 (4 x0), expected 0x00020001
     - passes
   * - Block bench, case ``q_floor_below``
     - fails on three of four trials: the tone below the floor no longer gives 4 x0
     - passes

The third trial of ``q_floor_below`` can't show the fault, because the dither rounds its p to zero.
The locked block bench can't assert ``rst_n`` alone between two beats of a case, so the case with a
reset between the tones runs in the solver unit bench and in the whole-block control bench
``core_reset_solve`` (tones 20 and 21, then 60 and 61). Before the mend that bench reports ``weights
of tone 21 written 0 times after B`` and ``C gave y (6000, 0), expected (-1, 2)``; the expected value
comes from the model started afresh after the reset, as the block's sweep and dither reset leave it.
Both trials start from the same state after the reset, so the second varies only the addresses and
the release phase. It runs after the release run's commit and changes no layout input.

The resets' clears
------------------

``s_axi_aresetn`` alone cleared the configuration registers between clk_half edges, while the
ingress copies them into its ``sym_*`` registers at the clk_qtr edge that accepts a symbol's first
beat. A fall of the reset within that flop's aperture could give a symbol a mix of old and reset bits
(TONE_COUNT 0 or 812, LOADING 14, AVG_COUP 14 or 15). ``rst_n`` alone cleared GAIN, RESIDUAL,
SOLVE_COUNT and SYMBOL_COUNT between core edges, while the register port's read data register went
on sampling them.

The configuration registers, and the write state that they sample (the AW and W held flags,
``response_due``, ``port_live``), now clear at clk_half edge A+2 from a synchronized copy of
``s_axi_aresetn``, and at once only while both resets are low. The write channels may take a valid
that falls with the reset at A, so no write is carried out from A+1 until the synchronizer's first
stage sees the release. The status registers and the pulses ahead of them clear at core edge F+2
from ``status_run``, a copy of the core reset two edges late, and SOLVE_COUNT counts from a register
one cycle after the solve's output frame time. The AXI outputs and the read side of the port still
fall at once with ``s_axi_aresetn``, because only flops that it clears at once sample them.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.4's RTL
     - Release 1.5
   * - Control bench ``regs``: configuration kept through A+1, reset after A+2, first write after the
       release kept (8 resets)
     - fails: ``cfg_ctrl=0 just after s_axi_aresetn fell`` and 191 more
     - passes
   * - Control bench ``port_reset`` (block): a symbol started at A to A+4 takes the old or the reset
       configuration (10 trials)
     - fails: ``trial 4 (beat at A+2, early fall): symbol took TONE_COUNT=12c, expected the old value
       30`` and 287 more
     - passes
   * - Control bench ``status_reset`` (block): status reads accepted at F to F+3 (16 trials)
     - fails: ``GAIN read at H2, late fall: read accepted at F+2 returned 10, expected a0`` and 11 more
     - passes
   * - Locked block bench (12 runs, both simulators)
     - passes
     - passes

These are zero-delay simulations. They show at which edge each register clears, not that no mix of
bits can arise, which no simulation of the RTL shows.

Layout
------

The mended RTL gave 56,381 cells at first. On its layout the reset's clear into the phase
synchronizer kept +0.006 ns of recovery at slow: the inverter in front of its delay cell also drove
the port's new open-flag clear, which shares the inversion of ``s_axi_aresetn``. The ECO stage now
moves a gate's other loads to a copy of it, so that the branch drives its delay cell alone (+0.090 ns
in the release run). The second RTL, with writes held off while the port's synchronizer sees the
reset, gives 56,487 cells and 901,463 um2, 53.14% at the floorplan, inside the band, so release 1.3's
outline, pins and grid stay. The spare grid gives 78 groups on this placement.

On that tree ``u_wt_mem1``'s clock pin came 0.10 ns ahead of every other SRAM pin (1.795 ns against
1.897 ns for the next) and set the skew over every sink at 0.548 ns, over the 0.54 ns goal. Behind a
buffer of its own, as the south-west and west pairs already are, the skew is 0.432 ns. Its reads keep
more than 0.3 ns at 7.5 ns.

Figures
-------

Worst setup slack at slow and worst hold slack at fast in func mode by class, in ns, from ``python3
scripts/path_classes.py`` on each release run's ``sfs_133`` output folder (7.5 ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.4
     - Release 1.5
   * - Reset clear from ``s_axi_aresetn`` (recovery, removal)
     - +0.122 / +0.218
     - +0.090 / +0.307
   * - SRAM reads
     - +0.094 / +2.095
     - +0.101 / +2.061
   * - Solver operand select
     - +0.261 / +0.133
     - +0.540 / +0.130
   * - Solver multipliers and accumulators
     - +0.421 / +0.138
     - +0.552 / +0.111
   * - Combiner
     - +0.399 / +0.158
     - +0.581 / +0.124
   * - Covariance blend and field
     - +0.566 / +0.144
     - +0.715 / +0.111
   * - Solver reciprocal
     - +0.807 / +0.150
     - +0.946 / +0.106
   * - SRAM address, data and enables
     - +1.052 / +0.107
     - +1.846 / +0.065
   * - Clock-gate enables
     - +1.251 / +0.321
     - +1.244 / +0.247

The reset's clear at 8.333 ns is the same path with the same slack, and the other classes gain the
0.833 ns of the period (SRAM reads +0.934 ns at grade 120).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (both grades)
     - Release 1.5, grade 120
     - Release 1.5, grade 133
   * - Synthesized cells (cell report), area
     - 56,232, 897,631 um2 (sign-off counts 56,224)
     - 56,487, 901,463 um2 (sign-off counts 56,479)
     - the same
   * - Placed cells, utilization routed
     - 71,686, 60.1%
     - 72,913, 60.4%
     - the same
   * - Die, utilization at the floorplan
     - 2,281.92 x 1,825.74 um, 53.04%
     - the same outline and pins, 53.14%
     - the same
   * - Spare groups
     - 77
     - 78
     - the same
   * - Setup at slow (worst item)
     - +0.122 ns (recovery) at 120, +0.094 ns (SRAM read) at 133
     - +0.090 ns (recovery), +0.934 ns on setup paths
     - +0.090 ns (recovery), +0.101 ns (SRAM read)
   * - Hold (worst item, fast)
     - +0.107 ns
     - +0.065 ns (SRAM address)
     - +0.065 ns
   * - Clock insertion, skew over every sink at slow / typical / fast
     - 2.241 ns, 0.453 / 0.266 / 0.193 ns
     - 2.334 ns, 0.432 / 0.296 / 0.217 ns
     - the same
   * - SRAM lead, skew over registers (slow)
     - 0.239 ns, 0.281 ns
     - 0.211 ns, 0.282 ns
     - the same
   * - Power on the workload at typical
     - 61.03 mW (120), 67.79 mW (133)
     - 61.76 mW: clock 10.14, sequential 28.30, combinational 21.44, macro 1.89
     - 68.61 mW: clock 11.26, sequential 31.44, combinational 23.81, macro 2.10
   * - Energy of the workload
     - 17,227 nJ
     - 17,433 nJ over 282.3 us
     - 17,433 nJ over 254.1 us
   * - Static IR drop, VDD / VSS
     - 0.095% / 0.074% (120)
     - 0.120% / 0.070%
     - 0.133% / 0.078%
   * - Hold delay cells (final DEF, spares left out)
     - 1,156
     - 981 (138 dlygate4sd1, 159 dlygate4sd2, 684 dlygate4sd3)
     - the same
   * - Chip's port window at fast, func (earlier / later)
     - 86 ps / 93 ps
     - 85 ps / 75 ps
     - 85 ps / 75 ps
   * - Chip's port window at fast, shift
     - 0.19 ns / 27 ps
     - 0.15 ns / 51 ps
     - 0.15 ns / 51 ps
   * - Crossing clk_qtr to clk_core, setup at slow (crossing report)
     - +1.332 / +0.499 ns over 599 endpoints
     - +1.456 ns over 593 endpoints
     - +0.623 ns
   * - solve_cycles, latency_cycles
     - 15.984, 16
     - 15.984, 16
     - 15.984, 16

The crossings now count 42 endpoints from clk_core to clk_half and 12 back (37 and 6 at release 1.4):
the status and configuration registers' new clears. Every crossing is timed at its intended edge pair,
with 0 untimed endpoints at both corners, and the worst crossing hold is +0.168 ns at fast
(clk_qtr to clk_half).

Release run
-----------

A clean clone of commit 7250a12, ``build/`` linked to an empty folder, the lock beside it::

    make signoff SIGNOFF_FLAGS=--record        # exit 0 after 2,563 s

It built the layout once; its final DEF is byte for byte the working build's, and the hand-off
netlist is the final netlist. Sign-off:

- ``SIGNOFF PASS sfs: 30 passed; not applicable: frozen, levels, faults, record``
- ``SIGNOFF PASS sfs_133: 30 passed; not applicable: frozen, levels, faults, record``

Every project check passed at each grade in the same run: the clock check at three corners, the scan
shift through 8 chains (128 of 128 bits intact in each), the floorplan check (18 of 18), the
four-state check (no control output unknown in 913 core cycles after reset), the hand-off views (the
abstract check, the model check against each grade's constraints, and the equivalence checker's
proof of the hand-off netlist), the hand-off SDC timed alone against each grade's sign-off slacks,
the crossing report at each grade, the integration tables and the outline check against release
1.3's abstract (309 pins, 0 recorded differences). The rebuilt check found the committed views
equal to the run's at each grade. The rtl check proved 8,758 of 9,188 register next states and left
430 to random runs with no difference; coverage is 100% of lines and 99.0% of branches (488 of 493),
mutants 30 of 30 and 20 of 20, DRC 0 markers on 862 rules, LVS 10 of 10.

The release bars, each with its own output folder on that build::

    signoff run signoff/sfs.toml --release --out build/signoff/sfs_release
    signoff run signoff/sfs_133.toml --release --out build/signoff/sfs_133_release

gave ``SIGNOFF PASS sfs: 31 passed`` and ``SIGNOFF PASS sfs_133: 31 passed`` (not applicable: frozen,
levels, faults), the record check 17 of 17 at each against the renewed ``runs/signoff.csv``.

Not checked: the kit's density rules (no fill), the SRAMs' insides in DRC and LVS, glitch power, and
any mix of bits at a reset's clear (section The resets' clears).
