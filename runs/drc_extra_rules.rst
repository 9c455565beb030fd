Extra DRC rules and the outline goal in the sign-off run
========================================================

The configuration of the signed-off run at commit 0ecdf76 left the kit's extra DRC rules
out with ``[decks] extra_rules = false``, and gave as its reason that a release of this
size leaves them out too. No run supported that reason. The only evidence was a separate
``--only drc`` run on the same GDS, which passed in 46 minutes. The locked limits have
since gained the die area of the frozen outline as a goal (at most 4,360,000 um2).

We took the entry out and raised ``patience`` from 3 to 6, so that every tool's time-out
allows for the extra rules on one core. We then ran the whole sign-off command on the
layout of commit 0ecdf76, with the configuration of commit a957d68, which still carried the
``[[retimed]]`` entry of the take flag chain (run record Take flag chain in the rtl check)::

    signoff run signoff/sfs.toml --out build/signoff/extra_full

Result
------

The run gave SIGNOFF PASS in 52 minutes, with the extra rules inside the drc check and the
outline goal judged::

    PASS  drc          3 of 3 items passed, 3133 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sfs: 30 passed; not applicable: frozen, rebuilt, levels, faults

==============================  ==========================  ==========================
Item                            Run of commit 0ecdf76       This run
==============================  ==========================  ==========================
extra DRC rules                 left out                    862 rules run, 0 markers
drc check time                  (main rules only)           3,133 s
goal die_area_um2               not in the limits           4,358,773 um2 (at most
                                                            4,360,000)
goals bench_solve_cycles and    16 and 16 (at most 16)      16 and 16
bench_latency_cycles
whole run                       about 17 minutes            52 minutes
==============================  ==========================  ==========================

The other checks and every recorded figure are as in the run of commit 0ecdf76, because the
layout is the same. The extra rules ran in the sign-off command at patience 6, so no
pending row is needed for them.

Not checked
-----------

- The kit's density rules, because the block carries no fill (integration notes, Fill and
  density).
- The insides of the SRAMs, which DRC takes as the kit's black boxes.
