Release 1.6
===========

Release 1.6 mends a fault of release 1.5's register port and lays the block out again, signed off at
both speed grades as ``sfs`` (120 MHz) and ``sfs_133`` (133.33 MHz) on the same files. The register
map, the ID (0x53465303), the outline, the pins and every cycle count of the ports stay.

Unless a row names another run, the figures come from the release run of commit 73be71a (section
Release run). The "before" figures are release 1.5's, from its release run (run record Release 1.5).

A write split across the port clear
-----------------------------------

Release 1.5 cleared the AW and W held flags, ``response_due`` and the configuration registers at
clk_half edges from ``~reset_sync_n``, the third flop of the port's reset synchronizer. After
``s_axi_aresetn`` is released that clear acts up to the third edge after the release (E3), while the
port opens at the first (E1) and accepts at the second (E2). A handshake at E2 set its held flag,
which the clear dropped at E3 unless its partner was accepted at E2 as well, so that the write was
carried out there. With AW at E2 and W at E3 the write was never carried out, W was never accepted
again and BVALID never rose. The same held after both resets with ``s_axi_aresetn`` released after
S, whenever the port opened before E3.

The port clear is now ``~reset_meta_n & ~reset_sync_n``. It still starts at A+2 and now ends at E2,
where an acceptance takes priority over it. It acts only while ``reset_meta_n`` is low, when no write
is carried out, so it can no longer meet a held flag, a response or a configuration write of the open
port. Ready outputs, acceptance edges and the configuration's reset edge are unchanged. The clear of
``port_live`` takes the port clear only while ``s_axi_aresetn`` is low, so it ends at the release
and needed no change.

The status clear of ``rst_n`` (``status_run``) has the same form and was checked for the same fault.
It acts up to core edge R+3, and no beat after ``rst_n`` is accepted before R+514, so no status
update can be under way while it acts.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.5's RTL
     - Release 1.6
   * - Control bench ``port_release`` (block, 63 trials): a write from E1 with W 0 to 3 cycles after
       AW and AW 1 to 3 cycles after W, after ``s_axi_aresetn`` alone (low across 4 and 2 edges) and
       after both resets with ``s_axi_aresetn`` released from S+2 to S+40
     - fails in both simulators, 84 errors: ``port reset alone, 4 edges low, W 1 after AW: no
       response to the write to GAIN_MIN within 40 clk_half cycles of E1 (AW accepted at E2, W at
       E3)`` and ``GAIN_MIN read 00000010, expected 00000123``
     - passes
   * - Control benches ``regs``, ``port_reset``, ``status_reset``, ``core_reset_solve``
     - pass
     - pass
   * - Locked block bench (12 runs, both simulators)
     - passes
     - passes

Writes with AW and W accepted at the same edge, and releases at S+2 and S+4 (the port opens at S+8),
pass on both RTLs. The bench in the tree builds the block with its default of seven solver
multipliers. A copy of it that sets ``SOLVER_MULTS`` to 8, run once outside the tree, gave the same
84 errors on release 1.5's RTL and passed on release 1.6's in both simulators. These are zero-delay
simulations.

Layout
------

The mended RTL gives 56,137 cells and 897,443 um2 (release 1.5: 56,487 and 901,463 um2, the
difference mostly in buffers), 53.03% at the floorplan, so release 1.3's outline, pins and grid
stay. The spare grid gives 75 groups on this placement (47 on the base grid, 28 in the busy units).
The flow ran once through with the settings of release 1.5, and its first layout met every class at
both grades in the sign-off's timing check, so it is the release layout. After its timing repair,
global routing left 326 gcell edges over the adjusted capacity by 365 tracks (12 edges by 12 tracks
at release 1.5), all with free tracks, in small spots of the solver and the covariance unit.
Detailed routing ended with 0 violations and 0 antenna violations.

The reset's clear into the phase synchronizer keeps +0.028 ns of recovery at slow, against +0.090 ns
at release 1.5, on the same branch from the port buffer through an inverter and the delay cell.
``u_wt_mem0``'s clock pin now comes first among the SRAM pins (1.855 ns at slow, 42 ps ahead of the
next), which sets the skew over every sink at 0.511 ns, within the 0.54 ns goal.

Figures
-------

Worst setup slack at slow and worst hold slack at fast in func mode by class, in ns, from ``python3
scripts/path_classes.py`` on each release run's ``sfs_133`` output folder (7.5 ns):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.5
     - Release 1.6
   * - Reset clear from ``s_axi_aresetn`` (recovery, removal)
     - +0.090 / +0.307
     - +0.028 / +0.298
   * - SRAM reads
     - +0.101 / +2.061
     - +0.125 / +2.021
   * - Solver operand select
     - +0.540 / +0.130
     - +0.447 / +0.141
   * - Solver multipliers and accumulators
     - +0.552 / +0.111
     - +0.476 / +0.129
   * - Crossing clk_qtr to clk_core
     - +0.743 / +0.196
     - +0.612 / +0.198
   * - Combiner
     - +0.581 / +0.124
     - +0.667 / +0.132
   * - Covariance blend and field
     - +0.715 / +0.111
     - +0.655 / +0.092
   * - Solver reciprocal
     - +0.946 / +0.106
     - +0.806 / +0.135
   * - SRAM address, data and enables
     - +1.846 / +0.065
     - +1.677 / +0.152
   * - Clock-gate enables
     - +1.244 / +0.247
     - +2.325 / +0.288

The reset's clear at 8.333 ns is the same path with the same slack, and the other classes gain the
0.833 ns of the period (SRAM reads +0.958 ns at grade 120).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (both grades)
     - Release 1.6, grade 120
     - Release 1.6, grade 133
   * - Synthesized cells (cell report), area
     - 56,487, 901,463 um2 (sign-off counts 56,479)
     - 56,137, 897,443 um2 (sign-off counts 56,129)
     - the same
   * - Placed cells, utilization routed
     - 72,913, 60.4%
     - 72,884, 60.4%
     - the same
   * - Die, utilization at the floorplan
     - 2,281.92 x 1,825.74 um, 53.14%
     - the same outline and pins, 53.03%
     - the same
   * - Spare groups
     - 78
     - 75
     - the same
   * - Setup at slow (worst item)
     - +0.090 ns (recovery), +0.934 ns on setup paths at 120, +0.101 ns (SRAM read) at 133
     - +0.028 ns (recovery), +0.958 ns on setup paths (SRAM read)
     - +0.028 ns (recovery), +0.125 ns (SRAM read)
   * - Hold (worst item, fast)
     - +0.065 ns (SRAM address)
     - +0.092 ns (covariance blend and field)
     - the same
   * - Clock insertion, skew over every sink at slow / typical / fast
     - 2.334 ns, 0.432 / 0.296 / 0.217 ns
     - 2.366 ns, 0.511 / 0.347 / 0.270 ns
     - the same
   * - SRAM lead, skew over registers (slow)
     - 0.211 ns, 0.282 ns
     - 0.207 ns, 0.277 ns
     - the same
   * - Power on the workload at typical
     - 61.76 mW (120), 68.61 mW (133)
     - 62.87 mW: clock 10.57, sequential 28.91, combinational 21.50, macro 1.89
     - 69.84 mW: clock 11.74, sequential 32.11, combinational 23.89, macro 2.10
   * - Energy of the workload
     - 17,433 nJ
     - 17,746 nJ over 282.3 us
     - 17,745 nJ over 254.1 us
   * - Static IR drop, VDD / VSS
     - 0.120% / 0.070% (120), 0.133% / 0.078% (133)
     - 0.087% / 0.063%
     - 0.097% / 0.070%
   * - Hold delay cells (final DEF, spares left out)
     - 981
     - 948 (196 dlygate4sd1, 134 dlygate4sd2, 618 dlygate4sd3)
     - the same
   * - Chip's port window at fast, func (earlier / later)
     - 85 ps / 75 ps
     - 83 ps / 90 ps
     - 83 ps / 90 ps
   * - Chip's port window at fast, shift
     - 0.15 ns / 51 ps
     - 0.13 ns / 33 ps
     - 0.13 ns / 33 ps
   * - Crossing clk_qtr to clk_core, setup at slow (crossing report)
     - +1.456 / +0.623 ns over 593 endpoints
     - +1.452 ns over 597 endpoints
     - +0.619 ns
   * - solve_cycles, latency_cycles
     - 15.984, 16
     - 15.984, 16
     - 15.984, 16

Release run
-----------

A clean clone of commit 73be71a, ``build/`` linked to an empty folder, the lock beside it::

    make signoff SIGNOFF_FLAGS=--record        # exit 0 after 2,972 s, with CI running beside it

It built the layout once, and the hand-off netlist is the final netlist. The record it wrote,
``runs/signoff.csv``, is the one committed after it. Sign-off:

- ``SIGNOFF PASS sfs: 30 passed; not applicable: frozen, levels, faults, record``
- ``SIGNOFF PASS sfs_133: 30 passed; not applicable: frozen, levels, faults, record``

Every project check passed at each grade in the same run: the clock check at three corners, the scan
shift through 8 chains (128 of 128 bits intact in each), the floorplan check (18 of 18), the
four-state check (no control output unknown in 913 core cycles after reset), the hand-off views (the
abstract check, the model check against each grade's constraints, and the equivalence checker's
proof of the hand-off netlist), the hand-off SDC timed alone against each grade's sign-off slacks,
the crossing report at each grade, the integration tables and the outline check against release
1.3's abstract (309 pins, 0 recorded differences). The rebuilt check found the committed views
equal to the run's at each grade. The rtl check proved 8,757 of 9,188 register next states and left
431 to random runs with no difference; coverage is 100% of lines and 99.0% of branches (488 of 493),
DRC 0 markers on 862 rules, LVS 10 of 10.

Mutants: 30 of 30 in the whole draw and 18 of 20 in the control draw, above the limits of 85% and
70%. The sign-off's draw changes with the RTL. Its two survivors change the port clear itself, and
the locked block bench, whose ``reset_port`` run does not look at each clk_half edge of the clear,
does not tell them apart. The project's control benches catch both, in both simulators, each run on
a copy of the RTL that carries one of them:

.. list-table::
   :header-rows: 1

   * - Survivor of the sign-off's draw
     - Control bench ``regs``
     - Control bench ``port_reset``
   * - 100: ``port_clear`` stuck at 0 as the condition of ``cfg_loading``'s reset
     - fails: ``cfg_loading=12 after clk_half edge A+2, the first edge after the release``
     - fails: ``LOADING=c after clk_half edge A+2, trial 0 (beat at A+0, early fall), expected 6``
   * - 101: ``~reset_sync_n`` stuck at 1 in the port clear, so that it starts at A+1
     - fails: ``cfg_ctrl=0 after clk_half edge A+1``
     - fails: ``CTRL=0 after clk_half edge A+1, trial 0 (beat at A+0, early fall), expected 1``

The release bars, each with its own output folder on that build::

    signoff run signoff/sfs.toml --release --out build/signoff/sfs_release
    signoff run signoff/sfs_133.toml --release --out build/signoff/sfs_133_release

gave ``SIGNOFF PASS sfs: 31 passed`` and ``SIGNOFF PASS sfs_133: 31 passed`` (not applicable: frozen,
levels, faults), the record check 17 of 17 at each against the renewed ``runs/signoff.csv``.

Not checked: the kit's density rules (no fill), the SRAMs' insides in DRC and LVS, glitch power, and
any mix of bits at a reset's clear, which no simulation of the RTL shows.
