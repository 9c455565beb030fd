Release 1.0.1
=============

Release 1.0.1 is commit 7607259, with the RTL of commit 3d09a8e. It differs from release 1.0
in the take flag chain's declaration (run record Take flag pairing in the rtl check), the
layout and hand-off views rebuilt from it, the configuration's ``patience`` and the removal
of the rtl check's pending row. We cloned the commit into a new folder with ``build`` linked to
an empty folder and the locked limits beside it, as CI has them, and ran::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/sfs.toml --release

``make signoff`` rebuilt everything from the committed files and took 54 minutes on 15 cores:
2.5 for synthesis and the layout, 2.5 for the hand-off views with their read-back checks, 46
for the sign-off command, whose drc check with the kit's extra rules ran 2,737 s, and 4 for the
project's checks. The release bars ran afterwards on the same build. Their output folder was
the default one, so they replaced the first run's ``build/signoff/sfs`` once the project's
checks had read it.

The final DEF is byte for byte the DEF of a build of the same commit in the working folder,
on which the sign-off's slack, electrical and clocks checks had passed before this run.
``--record`` renewed ``runs/signoff.csv`` with this run's figures.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        42 of 42 items passed, 278 s
    PASS  clocks       16 of 16 items passed, 490 s
    PASS  ir           2 of 2 items passed, 711 s
    PASS  rtl          7 of 7 items passed, 945 s
            note: not a full proof: 430 of 29903 compare points rest on 20000 random cycles
                  (u_combiner.u_mult_ii.product[10], ... and 427 more)
    PASS  lvs          10 of 10 items passed, 991 s
    PASS  drc          3 of 3 items passed, 2737 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sfs: 30 passed; not applicable: frozen, levels, faults, record

Every check passed. The rtl check proved 8,749 of 9,179 registers' next states, every output,
clock, reset and macro input, and found no difference from the RTL in 64 random runs of 20,000
cycles on the other 430 points, all of them multiplier product bits from bit 6 up (run record
Take flag chain in the rtl check, The 430 points left to random runs). The drc check ran the
kit's 862 main and extra rules with no marker.

The release bars on the same build took 16 minutes and passed too, with the extra DRC rules
left out as they are for every release of over 10,000 cells, and the figures compared with the
renewed record::

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  rtl          7 of 7 items passed, 853 s
    PASS  lvs          10 of 10 items passed, 905 s
    PASS  drc          3 of 3 items passed, 921 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfs: 31 passed; not applicable: frozen, levels, faults

A plain ``make signoff`` on a clean clone of commit fc39007, which carries the renewed record
and changes only documents, the model's tests and the tools' notes after the release commit,
gave the same final DEF and SIGNOFF PASS with the record compared (31 passed, ``record`` 17 of
17 items) in 52 minutes, and every project check passed.

Project checks
--------------

All of them passed in the same run.

=====================================  ===================================================
Check                                  Result
=====================================  ===================================================
clock insertion and skew, every sink   clk_core 1.977 ns and 0.525 ns at slow (registers
(three corners)                        0.254 ns), 1.260 and 0.314 at typical, 0.867 and
                                       0.229 at fast; clk_half and clk_qtr below
scan shift, eight chains               1,147 or 1,148 flops each, 128 of 128 bits intact
floorplan and outline                  die 2,334.24 x 1,867.32 um, 1.2500:1, 53.08% of the
                                       core for the synthesized cells and the SRAMs
four-state check after reset           1 passed, 0 failed
hand-off LEF against the DEF           307 of 307 pins, supplies on TopMetal1,
                                       obstructions Metal1 to TopMetal1, TopMetal2 free
hand-off models against the SDCs       every budget met in func and shift at slow and fast
hand-off netlist                       equal to the RTL (equivalence checker, exit 0), and
                                       the same file as the final netlist
hand-off SDC timed alone               36 of 36 worst slacks within 1.1 ps of the
                                       sign-off's (tolerance 2% of the period)
crossing report                        six clock pairs timed at their intended edges at
                                       slow and fast, no endpoint untimed
integration tables                     pin table, metal density and clock figures equal
                                       to the committed ones
=====================================  ===================================================

Against release 1.0
-------------------

=================================  ==========================  ==========================
Figure                             Release 1.0 (c585f9e)       Release 1.0.1 (7607259)
=================================  ==========================  ==========================
sign-off verdict                   OPEN, rtl open              PASS
synthesized cells                  68,380                      68,540
placed cells                       79,672                      78,748
setup slack, slow (recovery)       +0.231 ns                   +0.603 ns
setup slack on setup paths         +0.426 ns                   +0.976 ns
hold slack, fast                   +0.082 ns                   +0.092 ns
clock insertion, clk_core slow     1.948 ns                    1.977 ns
skew with SRAM pins, slow          0.496 ns                    0.525 ns
power, workload, typical           87.9 mW                     88.9 mW
IR drop, worst rail                0.11%                       0.08%
delay cells (on SRAM input paths)  328 (185)                   234 (148)
drc check time                     3,044 s                     2,737 s
whole make signoff                 60 minutes                  54 minutes
=================================  ==========================  ==========================

The hand-off window narrowed at the fast corner in func mode: the chip's register that drives
``s_axi_aresetn`` may be clocked up to 26 ps earlier than the block's reference register, where
release 1.0 allowed 0.10 ns (integration notes, Views and constraints). In shift mode at the
fast corner it widened from 2 ps to 31 ps later.

Time-outs
---------

Each KLayout deck job of the drc check may run 180 minutes times ``patience`` on a die over
1 mm2 (the sign-off command's installed source; its logs give only the start and end of each
job). In the release 1.0 run at patience 6 the longest job, the extra rules on one core, took
2,354 s, 3.6% of its 1,080 minutes, and the next longest tool, the LVS extraction, 419 s. A
clean checkout of release 1.0 on another machine of this kind took 5,026 s in
the drc check against 3,044 s here, 1.65 times as long, which puts that job at about 65 minutes.
This release sets patience 2, so the job may run 360 minutes, over five times that. In this run
the whole drc check took 2,737 s. The release bars replaced its folder, so the job's own time
was not kept.

Not run or not judged
---------------------

- the kit's density rules, because the block carries no fill
- the insides of the SRAMs, which DRC and LVS take as the kit's black boxes
- glitch power, because the workload's activity comes from a simulation without cell delays
- the netlists with ``scan_en`` at 1, which both comparisons hold at 0 (the scan check of
  the project shifts every chain instead)
- the bad-input cases of the project's own checks, which did not change in this release and
  were last run for release 1.0
