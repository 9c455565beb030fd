Take flag pairing in the rtl check: cause and fix
=================================================

Release 1.0 (commit c585f9e) ended SIGNOFF OPEN on the rtl check alone. The check found no
partner for ``u_solver.u_input.valid`` and reported the solver's take flag copies and the
registers after them as different, although synthesis keeps every one of them under its RTL
name (run record Take flag chain in the rtl check). We found the cause in the way the check's
RTL reader names a one-bit unpacked array, and changed the schedule generator so that the
copies form a packed vector. The logic is unchanged and the rtl check now passes.

The check's folder
------------------

The rtl folder of the release 1.0 run holds ``points.txt``, the three read scripts
(``read_verilog-written``, ``read_slang-written``, ``read_slang-optimised``) and the proof's
command and log. For the chain, ``points.txt`` gives::

    unmatched registers u_solver.g_schedule.u_schedule.valid_copy[1]
    differs registers u_solver.g_schedule.u_schedule.valid_copy[2]
    ...
    differs registers u_solver.g_schedule.u_schedule.valid_copy[8]
    differs registers u_solver.wt_wr_valid
    only in the final netlist: u_solver.u_input.valid

The 32 bits of ``u_solver.solve_count`` are also listed as different. The folder names the
registers on both sides by one name only, so it shows which netlist register went without a
partner, but not which RTL register each of the others was held against. The netlist that the
read script writes is not kept. We ran ``read_slang-optimised/read.ys`` again, unchanged but
for its output file, on the release 1.0 RTL, and read the names on each register's output and
the registers in its input cone. The reader turns ``logic [0:0] valid_copy [9]`` into a
vector whose element 0 is its top bit and names each register by its bit:

==============================  ==========================================  =================================
Netlist register                RTL register of the same name in the        Paired as
                                reader's netlist
==============================  ==========================================  =================================
``u_input.valid``               none (that register is named                no partner
                                ``valid_copy[8]``, the alias of element 0)
``valid_copy[1]`` (copy 1)      ``valid_copy[1]``, copy 7                   unmatched
``valid_copy[k]``, k = 2 to 7   ``valid_copy[k]``, copy 8 - k               differs
``valid_copy[8]`` (copy 8)      ``valid_copy[8]``, the input stage's        differs
                                ``valid``
==============================  ==========================================  =================================

In the reader's netlist the register named ``valid_copy[7]`` loads from ``in_valid`` and
``valid_copy[0]`` is the last copy, so every pairing by name lands on the wrong copy. The
take flag's consumers (``solve_count``, ``wt_wr_valid``) then differ too. Arrays with more
than one bit a copy (``tone_copy``, the value store) or without a packed dimension
(``keep_copy``) come out of the reader under names of another form (``tone_copy[72]``,
``keep_copy[0][3]``), which meet no netlist name, and the check pairs them by other means.
Every one of them passed.

What was run
------------

Each RTL form was proved equal to the release 1.0 final netlist (``build/sfs/handoff/sfs.v``
of the release run) by ``make equiv`` with that netlist as ``EQ_NETLIST``, and then judged by
the rtl check alone against the unchanged release 1.0 layout, each in a clone of its own with
its own build folder::

    signoff run signoff/sfs.toml --only rtl --out OUT

======================================  ===============  ====================================================
RTL form of the copies                  Equivalence      rtl check
======================================  ===============  ====================================================
release 1.0: ``logic [0:0] valid_copy   (release run)    OPEN, 5 of 6 items, 838 s; 41 of 9242 registers
[9]``, element 0 assigned from                           differ, ``u_input.valid`` has no partner
``in_valid``
unpacked, registers only: ``logic       EQUIVALENT,      OPEN, 5 of 6 items, 181 s; 40 of 9242 registers
[0:0] valid_copy [1:8]``, copy 1 loads  exit 0           differ, ``valid_copy[8]`` has no partner
from ``in_valid``
packed, with the alias: ``logic [8:0]   not run          PASS, 7 of 7 items, 410 s; 430 points left to
valid_copy``, bit 0 assigned from                        random runs
``in_valid``
packed, registers only: ``logic [8:1]   EQUIVALENT,      PASS, 7 of 7 items, 364 s; 431 points left to
valid_copy``, copy 1 loads from         exit 0           random runs, 0 differences in 64 random runs of
``in_valid``                                             20,000 cycles
======================================  ===============  ====================================================

Taking the alias out alone did not help, and a packed vector passed with or without it. The
cause is the unpacked one-bit array, whose element order the reader reverses, not the
register's four names.

Fix
---

The schedule generator (``model/solver.py``) now declares the take flag's copies as a packed
vector of registers, ``valid_copy[8:1]`` with seven multipliers and ``valid_copy[9:1]`` with
eight, whose first bit loads from ``in_valid``. Each register then goes by one name, and
the netlist's register names read the same in the check's reader. Both schedule files were
written again, and a model test now fails when a committed schedule file differs from what
the generator writes. It was seen to fail once on a schedule file with one line changed.

The release 1.0 final netlist is equal to the changed RTL (the last table row), so the
change is one of form. The solver's unit benches at seven and eight multipliers pass in both
simulators.

Synthesis and layout
--------------------

The design as synthesis reads it changes in one place: eight one-bit nets become one
eight-bit vector. Synthesis numbers its internal nets from that reading, so the mapping
comes out differently in every unit, not only in the solver. Synthesis of the release 1.0
RTL in a clean clone gives the release 1.0 netlist again, so the difference comes from the
change and not from the tool's run.

=======================================  ================  ================
Synthesis                                Release 1.0       Changed RTL
=======================================  ================  ================
register list (9,279 lines, with fates)  same              same
registers                                9,178             9,178
cells                                    68,388            68,548
standard cell area (um2)                 998,363           998,901
solver cells                             43,287            43,426
combiner, covariance, gain cells         4,869, 11,742,    4,965, 11,686,
                                         6,533             6,509
=======================================  ================  ================

The layout was therefore built again. It routed with no router violation, and setup,
electrical and clock checks passed on it before the release run. Its figures are those of
the release 1.0.1 run (run record Release 1.0.1).

Not checked
-----------

- The packed form with the alias was judged by the rtl check only. It was not proved equal or
  taken into the RTL.
- We did not look inside the check beyond its read script. The pairing in the table above is
  by name, from the reader's netlist and ``points.txt``, and matches every line that the
  folder reports.
