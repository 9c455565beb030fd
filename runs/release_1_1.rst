Release 1.1
===========

Release 1.1 widens AVG_COUP from 1 to 8 to 1 to 13 and changes the ID register to 0x53465302. It is
made as a functional ECO on the signed-off layout of release 1.0.1: the RTL and scripts of release
1.0.1 stay as they are and rebuild its routed database, the RTL and test change is the patch
``eco/release_1_1.patch``, applied by make to a copy of the sources, and a scripted stage carries
the changed logic into the routed database (specification, Covariance unit; architecture of the
ECO in ``flow/func_eco.mk``). At AVG_COUP 1 to 8 the block is bit-exact with release 1.0.1.

Release 1.1 is commit 3cabb85. A clean clone of it, with ``build`` linked to an empty folder and
the locked limits beside it, as CI has them, ran::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/sfs_eco.toml --release --out build/signoff/sfs_eco_release

``make signoff`` rebuilt release 1.0.1's layout and the ECO's from the committed files, wrote the
hand-off views from the ECO's layout, and signed off both, ``sfs`` and ``sfs_eco``, side by side
with the project's checks on each. It took 132 minutes on 15 cores that it shared with the model's
runs of this release, most of it in the drc checks with the kit's extra rules (6,946 s and 6,822
s); it ended with exit status 0. ``--record`` renewed ``runs/signoff.csv``, and the renewed file
is byte for byte the committed one, whose ``sfs_eco`` rows came from a run of the same commit in
the working build. The release bars ran afterwards on the same build with an output folder of
their own (33 minutes).

Sign-off of ``sfs`` (release 1.0.1's layout, rebuilt)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 462 s
    PASS  clocks       16 of 16 items passed, 1126 s
    PASS  ir           2 of 2 items passed, 1742 s
    PASS  rtl          7 of 7 items passed, 2077 s
            note: not a full proof: 587 of 29903 compare points rest on 20000 random cycles
                  (u_combiner.sum_i[5], u_combiner.u_mult_ii.product[10], ... and 584 more)
    PASS  lvs          10 of 10 items passed, 2408 s
    PASS  drc          3 of 3 items passed, 6946 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off of ``sfs_eco`` (the ECO's layout)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 8 s
    PASS  slack        42 of 42 items passed, 567 s
    PASS  frozen       7 of 7 items passed, 1342 s
            note: clock_tree: frozen.except allows 8 changes
            note: placement: frozen.except allows 2230 changes
    PASS  ir           2 of 2 items passed, 1889 s
    PASS  rtl          7 of 7 items passed, 2240 s
            note: not a full proof: 802 of 29927 compare points rest on 20000 random cycles
                  (u_combiner.sum_i[5], u_combiner.u_mult_ii.product[10], ... and 799 more)
    PASS  lvs          10 of 10 items passed, 2592 s
    PASS  drc          3 of 3 items passed, 6822 s
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfs_eco: 31 passed; not applicable: levels, faults, record

Release bars on ``sfs_eco``, the extra DRC rules left out as for every release of over 10,000
cells, and the figures compared with the renewed record::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  frozen       7 of 7 items passed, 1028 s
    PASS  rtl          7 of 7 items passed, 1757 s
            note: not a full proof: 802 of 29927 compare points rest on 20000 random cycles
    PASS  lvs          10 of 10 items passed, 1874 s
    PASS  drc          3 of 3 items passed, 1962 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfs_eco: 32 passed; not applicable: levels, faults

Every check of both designs passed, and the drc checks ran the kit's 862 main and extra rules with
no marker. The rtl check gives the compare points that its proof leaves undecided to random runs,
and which points those are changes from run to run. On ``sfs`` it left 587 here (``points.txt``
of the check: 488 multiplier product bits, 99 registers of the covariance unit and the solver
and SRAM data inputs), against 430 product bits in the release run of release 1.0.1, on a layout
with the same recorded figures; this run shared the machine with about 20 other processes. On
``sfs_eco`` it left 802 (488 product bits, 314 registers of the covariance unit, SRAM data
inputs, solver operands and ``u_combiner.sum_i[5]``), in this run as in the working build. None
of them differed from the RTL in 64 random runs of 20,000 cycles. The equivalence checker proves
the hand-off netlist of the ECO equal to the patched RTL in full (below).

Project checks, in the same run
-------------------------------

=====================================  ===================================================
Check                                  Result
=====================================  ===================================================
clock insertion and skew, every sink   ``sfs``: clk_core 1.977 ns and 0.525 ns at slow
(three corners)                        (registers 0.254 ns); ``sfs_eco``: 2.000 ns and
                                       0.549 ns (registers 0.278 ns), 1.283 and 0.336 at
                                       typical, 0.869 and 0.229 at fast; PASS on both
scan shift, eight chains               ``sfs``: 9,178 flops; ``sfs_eco``: 9,186 flops,
                                       1,147 to 1,153 a chain; 128 of 128 bits intact in
                                       every chain of both
floorplan and outline (``sfs``)        15 of 15 checks pass, die 2,334.24 x 1,867.32 um,
                                       1.2500:1
four-state check                       no control output unknown in 913 core cycles after
                                       reset, on the RTL of release 1.0.1 and on the
                                       patched RTL
hand-off netlist and equivalence       the hand-off netlist is the ECO's final netlist;
                                       the equivalence checker proves it equal to the
                                       patched RTL (exit 0)
hand-off views                         abstract check and model check PASS; the hand-off
                                       SDC timed alone agrees with the sign-off's slacks
                                       within 1 ps in 36 of 36 items
crossings (``sfs_eco``)                six pairs of functional clocks timed at their
                                       intended edges at slow and fast, none untimed
integration notes' tables              pins, clock figures and metal density match the
                                       ECO's layout
=====================================  ===================================================

The ECO
-------

The stage elaborates the RTL of release 1.0.1 and the patched RTL bit by bit and compares the logic
in front of every register bit, output and macro input: 541 registers changed and 8 are new
(``u_cov.coup_less[3]``, ``u_cov.k_less[3]``, ``u_cov.sigma_dither[12:8]`` and
``u_ingress.sym_avg_coup[3]``). It copies their cones from the netlist that synthesis makes of the
patched RTL with the release's script, cut where the routed database has an equal net (1,549 of
4,388 cone nets), adds the new registers as scan flops on clock leaves that drive fewer than eight
sinks, removes the gates that fed only the changed registers, places the new cells with every cell
of the release held in place, repairs setup on the new paths at global route with a margin,
routes incrementally, and repairs once more on the extracted layout. The stage takes about 90 s.

=================================  ==============  ============  ==========================
Figure                             Goal            ECO           From
=================================  ==============  ============  ==========================
cells added, repair buffers too    at most 3,450   3,352         sign-off goals
cells removed                      at most 2,460   2,230         sign-off goals
cells of the release moved         0               0             sign-off goals
cells of the release resized       0               0             sign-off goals
nets routed again                  at most 7,600   7,169         sign-off goals
registers added (new clock sinks)  named           8             sign-off frozen
frozen ports, pins, pin order,     no change       none          sign-off frozen
outline, clock tree, placement
                                   but the named
                                   excepts
router violations                  0               0             ECO stage log
=================================  ==============  ============  ==========================

The goals were set from the first run of the prepared ECO at AVG_COUP 12 with about 10% room; the
stage at 13 stays within them. ``signoff/sfs_eco_frozen.toml``, generated by
``scripts/eco_frozen.py`` from the stage's cell report, names the 8 new sinks and the 2,230 removed
cells, and ``make eco-frozen-check`` fails when the committed list is not what the layout gives.

Slack by class, from the sign-off's slack check on the layout of release 1.0.1 (``sfs``) and on the
ECO's (``sfs_eco``) in the same working build, ``python3 scripts/slack_by_class.py
build/signoff/sfs/report.json build/signoff/sfs_eco/report.json`` (excerpt; every other item of the
42 moved by 0.033 ns or less)::

    item (class/mode/corner)                     before ns  after ns  change
    recovery/func/slow_1p08V_125C                    0.603     0.602  -0.001
    setup/func/slow_1p08V_125C                       0.976     0.546  -0.430
    hold/func/slow_1p08V_125C                        0.383     0.384  +0.001
    setup/func/typ_1p20V_25C                         2.991     2.989  -0.002
    hold/func/typ_1p20V_25C                          0.234     0.236  +0.002
    setup/func/fast_1p32V_m40C                       3.279     3.277  -0.002
    hold/func/fast_1p32V_m40C                        0.120     0.120  -0.000
    removal/shift/fast_1p32V_m40C                    0.092     0.093  +0.001
    hold/shift/fast_1p32V_m40C                       0.120     0.120  -0.000
    42 items, smallest after the change 0.093 ns

Setup at the slow corner now ends on the new logic, ``u_cov.old_b[0]`` to
``u_cov.off_field[9][12]`` through the wider blend of unit B, at +0.546 ns. The ECO stage's own
timing agreed: +0.544 ns setup before and +0.359 ns after at the slow corner with its extraction,
hold +0.102 ns before and +0.104 ns after at the fast corner.

Clock figures, from the project's clock check over every sink with the sign-off's parasitics
(integration notes, clock table):

==================  =============================  =============================
Figure              Release 1.0.1                  Release 1.1
==================  =============================  =============================
clk_core registers  8,730                          8,737
clk_core slow       insertion 1.977 ns, skew       insertion 2.000 ns, skew
                    0.254 ns over registers,       0.278 ns over registers,
                    0.525 ns with the SRAM pins    0.549 ns with the SRAM pins
clk_core fast       0.867 ns, 0.128 ns, 0.229 ns   0.869 ns, 0.128 ns, 0.229 ns
clk_qtr registers   302                            303
clk_qtr slow        1.836 ns, skew 0.068 ns        1.907 ns, skew 0.139 ns
==================  =============================  =============================

The new register of the ingress, ``u_ingress.sym_avg_coup[3]``, hangs on a clk_qtr leaf and is
the latest clk_qtr sink at 1.907 ns; the latest clk_core sink is a register of the release
(``u_cov.dout[3][45]``). Insertion stays below 2.7 ns and skew below 0.6 ns.

.. image:: sfs_eco_layout.png

The picture (``make eco-image``) is the routed die with a white dot on each of the 2,615 cells of
the copied cones and new registers; the 737 buffers of the repairs are not marked. Most lie in the
channel between the west SRAM pairs and at its mouth, beside the covariance unit, and a few near
the south edge.

Model figures
-------------

All loop-gain figures of this release are the model's; none is measured on silicon.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Model
     - Run
   * - 512 tones, AVG_COUP 13: worst in five minutes -21.8 dB, hourly fit -18.6, -28.3, -23.2 dB (met)
     - fast model
     - ``own_loop_tail --stages service --k-max 13``
   * - 300 tones, AVG_COUP 12: worst in five minutes -20.2 dB, hourly fit -26.0, -24.6, -18.2 dB (met)
     - fast model
     - ``own_loop_tail --stages service --k-max 12 --service-tones 300``
   * - 300 tones, AVG_COUP 13: worst in five minutes -22.8 dB, hourly fit -28.8, -27.2, -21.5 dB (met)
     - fast model
     - ``own_loop_tail --stages service --k-max 13 --service-tones 300``
   * - convergence of the covariance unit at 13 with a 13-bit draw: pass (0.1%, 0.2%)
     - bit-exact unit model
     - ``own_loop_tail --stages convergence --k-max 13``
   * - learning, start-up, steps of G, coupling change and sigma_t^2 decay at 13
     - fast model
     - ``own_loop_tail --stages events --k-max 13``
   * - 48 tones, one average length after 2,048 symbols of learning at 13: worst -25.7 dB, rms -36.7 dB (passes)
     - bit-exact block model
     - model test test_slow_longest_coupling_average_holds_48_tones_below_15_db_for_one_length
   * - block model against fast model (R13), 48 tones, four average lengths after 2,048 symbols of learning at 13: block rms 0.17 dB above the fast model's (at most 0.46 dB in one length), worst the same (-25.69 dB); below 0.5 dB, so the long-service figures stand
     - both
     - ``own_loop_tail --stages compare --k-max 13`` (commit 69849de)

The run record Loop gain in the own loop over long service gives the tables and the rules that were
fixed before the runs.

Not run or not judged
---------------------

- the kit's density rules, because the block carries no fill
- the insides of the SRAMs, which DRC and LVS take as the kit's black boxes
- glitch power, because the workload's activity comes from a simulation without cell delays
- the netlists with ``scan_en`` at 1, which the sign-off's comparisons hold at 0; the project's
  scan check shifts through the final netlist
- the rtl check's proof on the ECO's netlist leaves 802 of 29,927 compare points (488 multiplier
  product bits, 314 registers of the covariance unit, SRAM data inputs and solver operands) to 64
  random runs of 20,000 cycles, against 430 at release 1.0.1's release run. The equivalence checker proves the same netlist equal to the patched RTL in
  full (hand-off equivalence, exit 0).
- the loop gain in service beyond five minutes, which the fits carry to an hour, and channels,
  donor levels, LOADING values and seeds other than the model's
