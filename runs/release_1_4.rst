Release 1.4
===========

Release 1.4 is a new layout of release 1.3.1's function that serves both speed grades of the chip.
It is synthesized and laid out against 7.5 ns and signed off twice on the same files, as ``sfs`` at
120 MHz and as ``sfs_133`` at 133.33 MHz. The RTL is release 1.3.1's, folded into the main sources
from ``eco/release_1_3_1.patch`` as it stood, and no cycle count changed.

Unless a row names another run, the figures come from the release run of commit d4b51dd (section
Release run). The "before" figures come from a layout of the same sources built as release 1.3 was,
against 8.333 ns, and timed by ``signoff run signoff/sfs_133.toml --only timing`` and ``signoff run
signoff/sfs.toml --only timing``, each with its own output folder. ``python3 scripts/path_classes.py``
reads both runs' timing facts.

Worst paths by class
--------------------

Worst setup slack at slow and worst hold slack at fast in func mode, in ns. Crossings are named by
launch and capture clock and timed at their tightest edge pair, one core period between the core and
a divided clock.

.. list-table::
   :header-rows: 1

   * - Class
     - Before, 7.5 ns
     - Release 1.4, 7.5 ns
     - Before, 8.333 ns
     - Release 1.4, 8.333 ns
   * - Solver operand select
     - -0.408 / +0.104
     - +0.261 / +0.133
     - +0.425 / +0.104
     - +1.094 / +0.133
   * - Solver reciprocal
     - -0.237 / +0.102
     - +0.807 / +0.150
     - +0.596 / +0.102
     - +1.640 / +0.150
   * - Reset clear from ``s_axi_aresetn`` (recovery, removal)
     - -0.172 / +0.227
     - +0.122 / +0.218
     - -0.172 / +0.227
     - +0.122 / +0.218
   * - Solver multipliers and accumulators
     - -0.101 / +0.120
     - +0.421 / +0.138
     - +0.732 / +0.120
     - +1.254 / +0.138
   * - Covariance blend and field
     - -0.093 / +0.117
     - +0.566 / +0.144
     - +0.740 / +0.117
     - +1.399 / +0.144
   * - Combiner
     - -0.092 / +0.092
     - +0.399 / +0.158
     - +0.741 / +0.092
     - +1.232 / +0.158
   * - SRAM reads
     - +0.045 / +2.050
     - +0.094 / +2.095
     - +0.878 / +2.050
     - +0.927 / +2.095
   * - SRAM address, data and enables
     - +1.296 / +0.140
     - +1.052 / +0.107
     - not read
     - not read
   * - Clock-gate enables
     - +0.418 / +0.307
     - +1.251 / +0.321
     - not read
     - not read
   * - Crossing clk_qtr to clk_core
     - +2.684 / +0.150
     - +0.489 / +0.157
     - not read
     - not read
   * - Input ports, output ports
     - +1.260, +2.021
     - +1.289, +2.162
     - not read
     - not read

Each cell gives setup / hold. The 8.333 ns columns are the same layouts timed by ``signoff/sfs.toml``;
rows marked not read were not taken from that run. The full tables of both modes come from
``python3 scripts/path_classes.py BEFORE AFTER`` on the runs' output folders.

Before the change the grade missed in five classes, all inside the core clock: the solver's operand
select, its reciprocal, its multipliers and accumulators, the combiner's multipliers and the
covariance blend. Synthesis and layout against 7.5 ns closed every one of them with the RTL
unchanged, so no path was retimed, no stage went into the covariance loop and the solver kept its
cycles (WT_VISIBLE 155). The SRAM reads and the reset's clear became the tightest classes.

The reset's clear
-----------------

The clear of the phase synchronizer by ``s_axi_aresetn`` missed recovery by 0.172 ns in the first
layout, at both periods, since it is bounded at 12 ns whatever the period. Its budget counts from the
mean clk_half arrival at the registers, about 2.0 ns at slow, so only about 0.95 ns are left inside
the block, of which the flop's recovery takes 0.21 to 0.23 ns. The delay cell that gives the chip its
hold on the port at fast takes 0.33 ns. In front of it the repair had put a hold buffer pair and a
sg13g2_buf_16 between the port buffer and the branch. The ECO stage now runs setup repair once more
after the port delay cells, takes this branch straight from the port buffer (following it back
through any buffers) and gives its inverter and gate their smallest size. That trades about 50 ps of
recovery at slow for 25 ps of hold at fast.

In the release run the clear's recovery is +0.122 ns at slow at both grades and the hand-off models
leave the chip's register driving ``s_axi_aresetn`` 86 ps earlier than the reference at fast. The
branch now reads::

    s_axi_aresetn (in)                                  11.02
    hold20344/X (sg13g2_buf_1)                  0.17    11.19
    _2005_/Y (sg13g2_inv_1)                     0.07    11.26
    s_axi_aresetn_hold24064/X (dlygate4sd2_1)   0.34    11.60
    _2015_/Y (sg13g2_nand2b_1)                  0.12    11.73

(the eco stage's own report at slow, 12.00 less 0.23 ns of recovery required).

Outline and SRAM clocks
-----------------------

The 7.5 ns synthesis has 56,232 cells and 897,631 um2 in the cell report (sign-off counts 56,224),
3,971 um2 above release 1.3's, within the floorplan check's band. Sized from the utilization, the core
came out one site wider, and the outline check against release 1.3's abstract failed on the outline
and on every pin of the south edge, each 0.48 um to the east. The floorplan now keeps release 1.3's
core width of 2,232.00 um (53.04% at the floorplan), and the check then found no difference.

On that layout the skew over every sink was 0.599 ns at slow, over the 0.54 ns goal. The earliest
sinks were the clock pins of the south-west pair (``u_coup_mem0``, ``u_coup_mem1``, 1.681 ns) and the
west pair (``u_cov_mem2``, ``u_cov_mem3``, 1.713 ns), which the tree takes one level ahead of a
register leaf near the root, against 1.870 ns for the north-west pair. The latest were the gated
branches of ``u_cov.hold_r`` (2.280 ns). Those two pairs' clock pins now hang behind a small buffer of
their own beside their feed (``SRAM_CLOCK_RETARD``).

Clock figures of the release run, project clock check on sign-off's parasitics (slow):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - First layout at 7.5 ns, outline kept
     - Release 1.4
   * - Skew over every sink (goal 0.54 ns, limit 0.6 ns)
     - 0.512 ns
     - 0.599 ns
     - 0.453 ns
   * - Skew over registers
     - 0.290 ns
     - 0.305 ns
     - 0.281 ns
   * - SRAM lead (register mean less SRAM mean)
     - 0.337 ns
     - 0.341 ns
     - 0.239 ns
   * - Insertion, latest sink
     - 2.379 ns
     - 2.280 ns
     - 2.241 ns

At typical and fast the skew over every sink is 0.266 and 0.193 ns. The retarded pairs read
their data 0.19 ns later than before, which leaves the SRAM reads +0.094 ns at 7.5 ns, the worst setup
item of grade 133.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - Release 1.4, grade 120
     - Release 1.4, grade 133
   * - Synthesized cells (cell report), area
     - 55,804, 894,251 um2
     - 56,232, 897,631 um2 (sign-off counts 56,224)
     - the same
   * - Placed cells, utilization routed
     - 70,408, 59.8%
     - 71,686, 60.1%
     - the same
   * - Die, utilization at the floorplan
     - 2,281.92 x 1,825.74 um, 52.94%
     - the same outline and pins, 53.04%
     - the same
   * - Spare groups
     - 75
     - 77
     - the same
   * - Setup at slow (worst item)
     - +0.066 ns (recovery)
     - +0.122 ns (recovery), +0.927 ns on setup paths
     - +0.094 ns (SRAM read), +0.122 ns recovery
   * - Hold (worst item, fast)
     - +0.095 ns
     - +0.107 ns
     - +0.107 ns
   * - Power on the workload at typical
     - 61.15 mW at 8.333 ns
     - 61.03 mW: clock 9.80, sequential 28.58, combinational 20.76, macro 1.89
     - 67.79 mW at 7.5 ns: clock 10.88, sequential 31.75, combinational 23.07, macro 2.10
   * - Energy of the workload
     - not read
     - 17,227 nJ over 282.3 us
     - 17,226 nJ over 254.1 us
   * - Static IR drop, VDD / VSS
     - 0.10% / 0.09%
     - 0.095% / 0.074%
     - 0.106% / 0.082%
   * - Hold delay cells (final DEF, spares left out)
     - 688
     - 1,156 (211 dlygate4sd1, 212 dlygate4sd2, 733 dlygate4sd3)
     - the same
   * - Chip's port window at fast, func (earlier / later)
     - 37 ps / 0.10 ns
     - 86 ps / 93 ps
     - 86 ps / 93 ps
   * - Chip's port window at fast, shift
     - 0.12 ns / 44 ps
     - 0.19 ns / 27 ps
     - 0.19 ns / 27 ps
   * - solve_cycles, latency_cycles
     - 16, 16
     - 15.984, 16
     - 15.984, 16

Crossings of the release run at their edge pairs, worst setup and hold at slow (crossing report of
each grade, sign-off extraction):

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Endpoints
     - Grade 120 setup (edges)
     - Grade 133 setup (edges)
     - Hold
   * - clk_qtr to clk_core
     - 599 (1 gate enable)
     - +1.332 (0 to 8.333)
     - +0.499 (0 to 7.5)
     - +0.627
   * - clk_core to clk_half
     - 37
     - +2.455 (8.333 to 16.666)
     - +1.872 (7.5 to 15.0)
     - +0.616
   * - clk_half to clk_core
     - 6
     - +2.759 (0 to 8.333)
     - +2.176 (0 to 7.5)
     - +0.792
   * - clk_core to clk_qtr
     - 149 (2 gate enables)
     - +5.367 (24.999 to 33.332)
     - +4.534 (22.5 to 30.0)
     - +0.569
   * - clk_half to clk_qtr
     - 65
     - +13.461 (16.666 to 33.332)
     - +11.795 (15.0 to 30.0)
     - +0.555
   * - clk_qtr to clk_half
     - 5
     - +15.079 (0 to 16.666)
     - +13.413 (0 to 15.0)
     - +0.522

At fast the worst crossing hold is +0.158 ns (clk_qtr to clk_core), and no path is untimed. The
qtr-to-core crossings keep +0.499 ns at 7.5 ns without any placement or clock change of their own.
Hold delay cells rose by 468 against release 1.3, mostly sg13g2_dlygate4sd3_1, with the faster
repair at 7.5 ns and the SRAM clocks now nearer the registers; their count was not a target.

Release run
-----------

A clean clone of commit d4b51dd, ``build/`` linked to an empty folder, the lock beside it::

    make signoff SIGNOFF_FLAGS=--record        # exit 0 after 2,713 s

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
equal to the run's at each grade. The rtl check proved 8,758 of 9,187 register next states and left
429 to random runs; coverage is 100% of lines and 98.9% of branches (460 of 465), mutants 30 of 30
and 20 of 20, DRC 0 markers on 862 rules, LVS 10 of 10.

The release bars, each with its own output folder on that build::

    signoff run signoff/sfs.toml --release --out build/signoff/sfs_release
    signoff run signoff/sfs_133.toml --release --out build/signoff/sfs_133_release

gave ``SIGNOFF PASS sfs: 31 passed`` and ``SIGNOFF PASS sfs_133: 31 passed`` (not applicable: frozen,
levels, faults), the record check 17 of 17 at each against the renewed ``runs/signoff.csv``.

Not checked: the kit's density rules (no fill), the SRAMs' insides in DRC and LVS, glitch power.
