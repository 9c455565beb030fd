Take flag chain in the rtl check
================================

The solver's take flag is registered twice in the input stage (``u_solver.u_input.valid_q``
on slot 0, then ``u_solver.u_input.valid`` on slot 4) and then passes through eight copies
along the schedule (``u_solver.g_schedule.u_schedule.valid_copy[1]`` to ``[8]``), each
loaded on slot 4 from the one before. The sign-off configuration lists
``u_solver.u_input.valid`` and the copies under ``[[retimed]]``, with the reason that
synthesis pairs them apart from their RTL names. We checked whether synthesis changes these
registers, and what the rtl check reports with and without the entry.

What was run and read
---------------------

We read the synthesis run that wrote ``build/synth/sfs_synth.v``, with its log, its register
list and its 25 stage netlists, and the rtl and equiv folders of the signed-off run in
``build/signoff/sfs``. The rtl check compares the final layout
(``build/sfs/final/sfs_final.def``) with the RTL, not the synthesized netlist. We then ran
the rtl check alone on the same layout, once with the configuration as committed and once
with a copy in ``build/rtl_check`` that lacks only the ``[[retimed]]`` entry::

    signoff run signoff/sfs.toml --only rtl -j 4 --out build/rtl_check/with_entry
    signoff run build/rtl_check/sfs_without_entry.toml --only rtl -j 4 --out build/rtl_check/with_entryout

Both runs read the DEF of the signed-off run (same SHA-256). The committed configuration
now has patience 6, where the signed-off run had 3, but the proof kept its limit of 3000
conflicts. The run with the entry left the same 430 points undecided as the signed-off run,
line for line. The lines that
synthesis wrote about these registers are quoted in
``tools/logs/synth_schedule_registers.txt``.

Synthesis keeps the chain
-------------------------

Synthesis changes none of the ten registers. Its register list gives each of them the
fate "kept", under its own RTL name, with the same polarity. In each of the 25 stage
netlists, from the design as read to the last, we found every one of the ten as exactly
one flip-flop. Each copy takes its D input from the register before it, enabled by
``u_solver.slot[4]``, as in the RTL. The final netlist holds 9,178 flip-flops, one for
each kept register, and in it ``valid_copy[1]`` is loaded from ``u_solver.u_input.valid``.
Of the 74 RTL registers that synthesis removes as unused, none is in the input stage's
flags or in the copies. The sign-off's own equiv check, from the final netlist to the
synthesized one, proves every register::

    registers   9179 of 9179 registers' next states proved equal to the synthesised netlist

The run record First whole sign-off run says that synthesis joined the second copy with
the input stage's valid register. Neither the register list nor the netlists show that.

The rtl check without the entry
-------------------------------

Without the entry the rtl check fails, with the same count and the same first register as
in the first whole run::

    FAIL  rtl          5 of 6 items passed, 190 s
            fail registers: 41 of 9242 registers' next states differ from the RTL:
                 u_solver.g_schedule.u_schedule.valid_copy[2], ... and 36 more
            note: 1 registers of the final netlist have no partner: u_solver.u_input.valid

Its ``points.txt`` leaves ``valid_copy[1]`` unmatched. It finds that ``valid_copy[2]`` to
``[8]``, the 32 bits of ``u_solver.solve_count`` and ``u_solver.wt_wr_valid`` differ. All of
them lie downstream of the flag. The RTL does have ``u_solver.u_input.valid``, but that
register goes by three more names: ``u_solver.in_valid``, the schedule's ``in_valid``, and
``valid_copy[0]``, because the schedule's copy array begins with
``assign valid_copy[0] = in_valid``. We did not look inside the check. It is likely that
this alias throws its pairing one stage out, but the reports do not say so.

=====================================  ==============================  ==============================
rtl check                              With ``[[retimed]]``            Without
=====================================  ==============================  ==============================
result                                 PASS, 7 of 7 items              FAIL, 5 of 6 items
registers                              8749 of 9179 proved             41 of 9242 differ
netlist registers with no partner      none reported                   ``u_solver.u_input.valid``
points left undecided                  430                             580
random runs                            64 runs of 20,000 cycles,       not run
                                       no difference
conflict limit of the proof            3000                            100
time                                   453 s                           190 s
=====================================  ==============================  ==============================

The 430 points left to random runs
----------------------------------

With the entry, every point left to random runs is a product bit of one of the block's
multipliers. No bit below bit 6 is among them, so the low bits of every product are
proved. None of the 430 is in the take flag chain.

==========================================================  ==========  ======
Registers                                                   Bits        Points
==========================================================  ==========  ======
``u_solver.g_schedule.u_schedule.u_unit0`` to ``u_unit6``,  6 to 35     210
``u_mult.product``
``u_combiner.u_mult_ii``, ``_iq``, ``_qi`` and ``_qq``,     6 to 27     88
``product``
``u_cov.g_mult[0]`` to ``[3]``, ``u_mult.product``          6 to 23     72
``u_gain.u_mult_0`` and ``u_mult_1``, ``partial_high``      6 to 19     28
``u_gain.u_mult_0.partial_low``                             6 to 19     14
``u_gain.u_mult_1.partial_low``                             6 to 18     13
``u_cov.u_square.product``                                  12 to 16    5
total                                                                   430
==========================================================  ==========  ======

The proof gives up on these points because of its SAT conflict limit. The pairing and the
sequential depth play no part, because each point is the next state of a register whose D
input is a multiplier that synthesis built in another form. The check's proof of the
signed-off run, and of ours, stops at 3000 conflicts::

    &r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000; &w abc.rest.aig; ...

The output of that proof has exactly 430 miter outputs that are not constant, out of
5353. The signed-off run reported the same note::

    note: not a full proof: 430 of 29903 compare points rest on 20000 random cycles
          (u_combiner.u_mult_ii.product[10], u_combiner.u_mult_ii.product[11], ...)

Decision
--------

We removed the ``[[retimed]]`` entry, because synthesis did not move, merge or rename
these registers and the entry's reason was not true. In its place a pending row on
``sfs:rtl:registers`` records the check's pairing as a fault of the sign-off tool. The
equivalence checker's proof of the final netlist against the RTL stands in. ``make signoff``
runs it on the final netlist (``build/sfs/7_eco.v``), which is written with the DEF that
the rtl check reads, and the take flag reaches the weight memory's write pins and the
``solve_count`` read-back that the proof compares.

With the row, the sign-off ends OPEN rather than PASS. The failing rtl check then runs no
random cycles, so its 580 undecided points rest on the equivalence checker's proof alone.

Not checked
-----------

- We did not rerun synthesis, the layout or the equivalence checker. Their results are
  read from the runs named above.
- The equivalence checker compares outputs and macro pins from reset with registers free,
  so it proves the chain's effect but pairs no registers.
- Why the rtl check pairs the flag wrongly was not established beyond its report lines. The
  run record Take flag pairing in the rtl check later found the cause and mended it.
