Release 1.0
===========

Release 1.0 is commit c585f9e, with the RTL of commit a9b9d0f. We cloned that commit into a
new folder with ``build`` linked to an empty folder and the locked limits beside it, as CI
has them, and ran::

    make signoff SIGNOFF_FLAGS=--record
    signoff run signoff/sfs.toml --release --out build/signoff/release

``make signoff`` rebuilt everything from the committed files: synthesis, every layout stage
from the floorplan to the final GDS, and the hand-off views with their read-back checks. It
then ran the whole sign-off command, with the kit's extra DRC rules, and the project's own
checks on the same layout. The release bars ran afterwards on the same build. The whole
``make signoff`` took 60 minutes on 15 cores: about 8 for synthesis, the layout and the
hand-off views, about 51 for the sign-off command, whose drc check with the extra rules ran
3,044 s, and the rest for the project's checks. The release bars took 19 minutes.

The final DEF is byte for byte the DEF of the layout signed off at commit 0ecdf76, and
``--record`` left ``runs/signoff.csv`` unchanged.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  slack        42 of 42 items passed, 270 s
    PASS  clocks       16 of 16 items passed, 579 s
    PASS  ir           2 of 2 items passed, 829 s
    OPEN  rtl          5 of 6 items passed, 838 s
            fail registers: 41 of 9242 registers' next states differ from the RTL: ...
            note: 1 registers of the final netlist have no partner: u_solver.u_input.valid
    PASS  lvs          10 of 10 items passed, 1126 s
    PASS  drc          3 of 3 items passed, 3044 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sfs (not signed off): 29 passed; open: rtl; not applicable: frozen, levels, faults, record

Every check passed except rtl, which is open on the one row of ``signoff/pending``. That
check pairs the solver's take flag and its copies with the wrong RTL registers, although
synthesis keeps them as the RTL has them (run record Take flag chain in the rtl check). The
equivalence checker's proof of the hand-off netlist, which is the final netlist, stands in. It
proved the hand-off netlist equal to the RTL with ``scan_en`` held at 0 and exited with 0 in
51 s (``make handoff-equiv``), and ``make signoff`` confirmed that the hand-off netlist is the
final netlist.

The release bars gave the same result, with the extra DRC rules left out as they are for
every release of over 10,000 cells, and no row allowed to stand::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  drc          3 of 3 items passed, 1126 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    FAIL  rtl          5 of 6 items passed, 829 s
    SIGNOFF FAIL sfs (not signed off): 30 passed; failed: rtl; not applicable: frozen, levels, faults

The release is therefore not signed off at SIGNOFF PASS. What keeps it from that is the
rtl check's pairing of the take flag chain, a fault of the sign-off command, with the
equivalence proof standing in.

Project checks
--------------

All of them passed in the same run.

=====================================  ===================================================
Check                                  Result
=====================================  ===================================================
clock insertion and skew, every sink   clk_core 1.948 ns and 0.496 ns at slow (registers
(three corners)                        0.268 ns), 1.287 and 0.344 at typical, 0.918 and
                                       0.264 at fast; clk_half and clk_qtr below
scan shift, eight chains               1,147 or 1,148 flops each, 128 of 128 bits intact
floorplan and outline                  die 2,334.24 x 1,867.32 um, 1.2500:1
four-state check after reset           1 passed, 0 failed
hand-off LEF against the DEF           307 of 307 pins, supplies on TopMetal1,
                                       obstructions Metal1 to TopMetal1, TopMetal2 free
hand-off models against the SDCs       every budget met in func and shift at slow and fast
hand-off netlist                       equal to the RTL (equivalence checker)
hand-off SDC timed alone               36 of 36 worst slacks within 1.1 ps of the
                                       sign-off's (tolerance 2% of the period)
crossing report                        six clock pairs timed at their intended edges at
                                       slow and fast, no endpoint untimed
integration tables                     pin table, metal density and clock figures equal
                                       to the committed ones
=====================================  ===================================================

The project's own checks were each seen to fail on their bad inputs, run on the same layout
in the working folder after the release run: 26 of 26 cases of the LEF and model checks
(``make handoff-view-cases``), 5 of 5 of the hand-off SDC timing (``make handoff-sdc-cases``),
2 of 2 of the crossing report and 2 of 2 of the pin table.

Hand-off
--------

``make handoff`` wrote the GDS with the SRAM layouts merged, the LEF, timing models for func
and shift at the slow and fast corners, the netlist, SPEF at both corners and the SDC per
mode into ``build/sfs/handoff``. The LEF, the four models and the two SDC files equal the
ones kept under ``handoff/``, which the sign-off's rebuilt check confirmed (7 of 7 items).

Before this release we ran the same sequence on commit 41c3d95. Its hand-off SPEF came from
the router's own extraction, and the means of the clock arrivals behind the hand-off SDC and
the timing models moved away from the sign-off's:

=============================================  ===================  ===================
Figure                                         Router's extraction  OpenROAD's, as at
                                                                    this release
=============================================  ===================  ===================
clk_core mean arrival, fast (sign-off 0.719)   0.659 ns             0.719 ns
clk_half mean arrival, slow (sign-off 1.619)   1.672 ns             1.619 ns
largest gap of a hand-off SDC slack to the     9 ps                 1.1 ps
sign-off's
=============================================  ===================  ===================

With OpenROAD's parasitics the model check failed once, on output hold of the AXI read data
in the shift model at the fast corner: -0.030 ns at the lightest load of the table, where the
sign-off has +0.098 ns at the constraints' 20 fF. At 20 fF the check passes, with the chip's
port registers allowed 2 ps later than the block's reference register.

OpenROAD's extraction with the same rules writes the sign-off's parasitics exactly, so it
now writes the hand-off SPEF. The model check now judges output hold at the 20 fF of the
constraints, as the block's own timing does, and the integration notes leave a lighter load
to the chip's timing.

Not run or not judged
---------------------

- the kit's density rules, because the block carries no fill
- the insides of the SRAMs, which DRC and LVS take as the kit's black boxes
- glitch power, because the workload's activity comes from a simulation without cell delays
- the rtl check's random runs, which a failing rtl check does not reach; its proof left 580
  points undecided, and it noted four RTL registers with no partner (``hold_p[59:56]``,
  which synthesis removes as unused)
- the netlists with ``scan_en`` at 1, which both comparisons hold at 0 (the scan check of
  the project shifts every chain instead)
