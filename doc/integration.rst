===============================
Ferberite-SFS integration notes
===============================

``sfs`` is a hard block of the repeater, placed between the FFT and IFFT
neighbours and reached from the control fabric over AXI4-Lite. It takes the chip
clock and the chip's sync strobe, makes its own half-rate and quarter-rate
clocks from them, and expects its neighbours to be phased by the same strobe.
The ports themselves are specified in the ports and registers document.

Release 1.6 serves both speed grades of the chip with one layout: grade 120
runs ``clk_core`` at 120 MHz and grade 133 at 133.33 MHz (7.5 ns), with the
divided clocks at a half and a quarter of it. The GDS, the abstract, the
netlist and the parasitics are the same for both. The timing models and the
constraints are given for each grade (section Views and constraints). Release
1.6 supersedes release 1.5 and keeps its register map and ID (0x53465303). It
stores and answers a write whose address and data are accepted at different
edges right after the release of ``s_axi_aresetn``, which release 1.5 dropped
without a response. Release 1.5 superseded release 1.4, whose solver judged a
tone's q floor with the previous tone's scale and whose resets cleared the
configuration and status registers between edges.


Clock and sync strobe
=====================

``clk_core`` comes from the chip clock tree at 120 MHz or 133.33 MHz. The insertion delay
from the ``clk_core`` pin to any sink in the block is at most 2.7 ns for all
three functional clocks, dividers included. The table below gives what the
signed-off layout measures, from the project's clock check with the sign-off's
parasitics. Its times are late arrivals, with the 5% derate and the port's
driving cell, and the insertion limit is judged on them.

Every port budget counts from the clock's mean arrival at the block's
registers, taken midway between early and late as the sign-off takes it. The
hand-off SDC names a reference register for each clock and gives that mean in
its comments: 1.972 ns after the ``clk_core`` pin edge at the slow corner,
0.871 ns at the fast corner and 1.275 ns at the typical corner for clk_core,
and within 130 ps of those for clk_half and clk_qtr, at both grades. The chip's tree should
clock the neighbours' port registers at that arrival.

.. include:: clock_figures.rst

The SRAM clock pins are taken ahead of the register leaves on purpose (the
SRAM lead column), because the SRAM's clock-to-output is long. The chip needs
no allowance for that lead, because no SRAM pin is a port.

``sync_in`` is an ordinary input on ``clk_core``, sampled by a register on a
balanced leaf of the core tree. It may arrive up to 4.0 ns after the block's
mean register arrival at both grades, so the chip has 4.0 ns for its own
launch and wiring at both grades. The chip must drive it as a strobe one ``clk_core``
cycle wide, from the same strobe that phases the neighbours' dividers.

A strobe is required after every block reset, because the clk_half and clk_qtr
domains, and with them ``in_ready`` and the AXI ready outputs, stay in reset
until the first strobe after the core reset ends. It must be sampled at the
fourth ``clk_core`` edge after ``rst_n`` rises or later. A periodic strobe that
finds the dividers in phase changes nothing, so the chip may send it at any
rate.


Divided clock phases
====================

clk_half and clk_qtr rise on fixed ``clk_core`` edges counted from the strobe,
as the ports and registers document, section Clocks, gives. The control fabric
must launch and capture the register port on exactly the clk_half edges, and
the FFT and IFFT the ingress and egress on exactly the clk_qtr edges. The port
budgets hold only at that phase, because every port on a divided clock is timed
against the block's own generated clock.


Transmit reference
==================

The transmit reference s in each ingress beat must be tapped after the transmit
chain's multiplication by ``out_gain`` (0x100 is unity), and aligned with the
receive samples of the same beat, as the ports and registers document, section
Transmit reference, specifies. The transmit chain may apply a new ``out_gain``
at any point, because the reference follows it.


Loop gain in the repeater's own loop
====================================

When the transmit chain repeats the block's own output, the loop gain that is
left after combining is set by the coupling average and not by G, and the
gain rule reads it far too high and keeps G at GAIN_MIN (specification,
section Gain unit, Own loop). The chip must then set the operating gain
itself and program the registers below. The figures of this section are from
the model runs named there: ``python3 -m model.loop_gain_table`` (seed 401,
block model of commit 158fa15) at AVG_COUP 8, and ``python3 -m
model.own_loop_tail`` (floating-point model, seeds 401 to 403) for long
service, start-up and changes, in the model's channel with its 16-QAM donor
at -14 dBFS per antenna. Every figure is a model figure.

The block takes AVG_COUP 1 to 13. A write of 14 or 15 stores 13 and a write of
0 stores 1. Releases 1.3.1 to 1.6 reset AVG_COUP to 13 and read ID 0x53465303.
Releases 1.1 to 1.3 reset it to 4 and read ID 0x53465302, and release 1.0.1
reads ID 0x53465301 and stores 8 for writes of 9 to 15, so software that
writes 0xF to AVG_COUP gets 13 from release 1.1 on and 8 on release 1.0.1. At
1 to 8 the block is bit-exact with release 1.0.1.

At the old reset value 4 every usable G misses the bound once the weights have
learned (worst tone -13.6 dB at 0x040 and -6.2 dB at 0x100), so a host had to
write AVG_COUP before raising G. At 13 a host that follows the stepped
bring-up below and writes only G meets the bound up to 0x100. The reset value
does not make a held G from reset safe, and the stepped bring-up stays
required.

=========================  ==================  =====================================
Register                   Value               Reason
=========================  ==================  =====================================
AVG_COUP                   12 for up to 300    the bound holds over an hour in the
                           tones, 13 for 512   model; each step lowers the loop gain
                           tones               by 3 dB and halves the tracking rate
AVG_COV                    any (reset 4)       no effect on the loop gain
GAIN_MIN, GAIN_MAX         both the operating  the rule can't raise G in this loop,
                           G                   and a changing G shortens the
                                               coupling average
CTRL                       FREEZE_WEIGHTS 0    the weights must learn the coupling
=========================  ==================  =====================================

The operating G must be high enough for the weights to learn the coupling and
not the donor. At AVG_COUP 8 a G at which the strongest tone's coupling before
nulling gave -27 dB cost the donor less than 2 dB, and one at -39 dB cost it
14 to 15 dB.

Per carrier, with G held at 0x100 or 0x400 after learning (five minutes of
service after learning per seed and G, and the fit of the worst tone against
time carried to an hour; specification, section Gain unit, Long service):

.. list-table::
   :header-rows: 1

   * - Carrier
     - AVG_COUP
     - Worst in 5 minutes
     - Hourly worst, seeds 401, 402, 403
     - Bound
   * - 300 tones (5 MHz)
     - 12
     - -20.2 dB
     - -26.0, -24.6, -18.2 dB
     - met
   * - 300 tones (5 MHz)
     - 13
     - -22.8 dB
     - -28.8, -27.2, -21.5 dB
     - met
   * - 512 tones
     - 13
     - -21.8 dB
     - -18.6, -28.3, -23.2 dB
     - met
   * - 512 tones
     - 12
     - -17.7 dB
     - -14.8, -22.3, -18.7 dB
     - missed by 0.2 dB
   * - 300 tones (5 MHz)
     - 8
     - -10.3 dB in 0.6 s
     - -10.8, -12.7, -2.9 dB
     - missed
   * - 512 tones
     - 8
     - -11.8 dB in 0.6 s
     - -7.0, -7.9, -8.8 dB
     - missed

The rows at 8 come from runs of 32 average lengths (0.6 s), since release
1.0.1 stops there. The figures are the fast model's. Against the bit-exact
block model at AVG_COUP 13 over the same symbols (48 tones, four average
lengths) its rms was 0.17 dB lower, at most 0.46 dB in one length, and its
worst the same.

What the longer average costs (512 tones, fast model):

.. list-table::
   :header-rows: 1

   * - Event
     - AVG_COUP 8
     - AVG_COUP 12
     - AVG_COUP 13
   * - Learning from reset at a held G: the worst tone at or below -15 dB after
     - about 262 symbols (18.7 ms)
     - 241 to 898 symbols (17 to 64 ms)
     - 288 to 942 symbols (21 to 67 ms)
   * - Peak of the worst tone while learning from reset at a held G
     - not run
     - -2 to -4 dB at 0x100, +3 to +5 dB at 0x400
     - -3.6 to -4.1 dB at 0x100, +1.1 to +4.0 dB at 0x400
   * - Start-up by 3 dB steps from 0x040 to 0x100 (peak -12 to -14 dB at 0x040)
     - not run
     - 3.5 s, steps of 12,288 symbols
     - 2.3 s, steps of 8,192 symbols
   * - Recovery after a 3 dB step of G, within 0.5 dB of the settled rms
     - not run
     - 0.7 to 0.9 s
     - 1.5 to 2.6 s
   * - Coupling change (one antenna +6 dB, 90 degrees) at 0x100: back below -15 dB after
     - 72 to 93 ms
     - up to 0.35 s
     - up to 0.53 s on two seeds, more than 3.5 s on seed 401
   * - Same at 0x400 (peak +3 dB)
     - 48 to 97 ms
     - up to 1 s
     - 0.84 to 1.4 s
   * - sigma_t^2 below the solver's floor after the transmit stops
     - 150 ms
     - 2.4 s
     - 4.8 s

So the bound holds only once the weights have learned and while the coupling
and G stay put. The chip must allow for the following:

- While the weights learn after a reset, the worst tone rises to -4 dB at
  0x100 and above unity at 0x400, at every AVG_COUP. The bring-up must
  therefore hold G at 0x040 and raise it in 3 dB steps of 2^13 symbols. From
  the reset values of release 1.3.1, writing only G, every tone stays at or
  below -15 dB from symbol 71 to 307 on (5 to 22 ms, by seed and tone count),
  up to 0x100, after a learning peak of -12.1 to -14.6 dB at 0x040 (table
  below). The steps towards 0x400 raised a tone to -4.6 to -8.7 dB again in
  five of six runs at 13.
- After a change of the coupling the weights learn again, at half the rate
  for each step of AVG_COUP. At 13 one seed kept a tone above -15 dB for more
  than 3.5 s.
- A step of G raises the loop gain of every tone by the step until the
  coupling average has followed, 1.5 to 2.6 s at 13 for 3 dB. A rise of
  0x010 per symbol at AVG_COUP 8 took the worst tone to -9.3 dB; keep G
  held.
- After the transmit stops, the weights go on being solved until sigma_t^2
  has fallen below the solver's floor, 4.8 s at 13.
- The figures are the fast model's, for one channel statistic, one donor
  level, LOADING 6 and three seeds, carried from five minutes to an hour.

Stepped bring-up from the reset values of release 1.3.1 (AVG_COUP 13, AVG_COV
4, LOADING 6), G from 0x040 up in 3 dB steps of 8,192 symbols to 0x100 and
held there for 8,192 symbols, worst tone over each step in dB, from ``python3
-m model.bring_up --avg-coup 13`` (fast model):

=====  ====  ======  ======  ======  ======  ======  ===============  =============
Tones  Seed  0x040   0x05a   0x080   0x0b4   0x100   Every tone at    Learning peak
                                                     -15 dB or below  (symbol)
                                                     from symbol
=====  ====  ======  ======  ======  ======  ======  ===============  =============
300    401   -14.6   -27.4   -22.8   -27.8   -20.4   207              -14.6 (180)
300    402   -12.6   -23.1   -29.0   -28.9   -26.4   223              -12.6 (65)
300    403   -13.0   -26.5   -23.5   -20.5   -17.4   307              -13.0 (16)
512    401   -14.0   -25.9   -22.9   -19.0   -16.8   71               -14.0 (41)
512    402   -14.1   -24.5   -26.9   -26.6   -21.5   174              -14.1 (27)
512    403   -12.1   -26.6   -23.6   -20.7   -17.6   181              -12.1 (30)
=====  ====  ======  ======  ======  ======  ======  ===============  =============

At AVG_COUP 4 the same sequence never holds the bound, and the worst tone
reaches -0.7 to -2.7 dB at 0x100. The margin at 0x100 is small (-16.8 dB for
512 tones of seed 401), and only one dwell of 8,192 symbols was run there.


Resets
======

``rst_n`` resets the block except the configuration registers and the AXI
handshake state of the register port. Only ``s_axi_aresetn`` resets those, so
it must be asserted at power-up together with ``rst_n``. After ``rst_n`` alone
the configuration is kept, including a write that the port accepted while its
ready outputs were closing. We suggest this order after power-up or a chip
reset:

1. Assert ``rst_n``, and ``s_axi_aresetn`` with the control fabric.
2. Release ``rst_n``.
3. Send the sync strobe from the fourth ``clk_core`` edge after that.
4. Release ``s_axi_aresetn`` on a clk_half edge of the fabric.

Step 4 must come before step 2 or after step 3, because clk_half runs at an
arbitrary phase between them. The register port opens eight core cycles after the
strobe, or at the release of ``s_axi_aresetn`` if that is later. ``in_ready``
rises once the memory initialization sweep of 512 core cycles is done.
Configuration written before the first beat is accepted applies from the first
symbol.

``rst_n`` alone keeps clk_half running, so the fabric may reset the block during
register traffic. An accepted transfer still gets its response, and the
configuration need not be written again.


``rst_n`` is asserted asynchronously. The constraints bound it at half a core
period from the pin to every reset input of the block (4.0 ns at grade 120 and
3.75 ns at grade 133), so that its assertion reaches every
synchronizer within one core cycle, and the chip must route it so that it
arrives at the pin at most one core half-period after its source. Its release
is taken up by the synchronizers and needs no timing.


Test pins
=========

``scan_mode`` is static. It is 0 in function and changes only while ``rst_n``
is asserted, because the clock mux is not glitch-free. ``scan_en`` is 0 in
function, and ``scan_clk`` may then be held low. ``scan_in[7:0]`` and
``scan_out[7:0]`` are the eight chains, stitched by location after global
placement, and the hand-off netlist gives their order.


Outline and pins
================

The block's abstract is a LEF macro of class BLOCK, 2,281.92 x 1,825.74 um,
with its origin at the lower-left corner of the die. Signal pins are on three
edges only. The ingress bus is on the west edge and the egress bus on the east
edge, both on Metal3, and the register port, clock, reset, sync and test pins
are on the south edge on Metal2. The tables below are generated from the final
DEF. Release 1.2 is smaller than release 1.1 (2,334.24 x 1,867.32 um), because
its register clock gates took the load multiplexers out and the die was sized
again at the same starting utilization and aspect ratio. Every pin stays on
its edge, on its layer and in its order, and only the positions move.

.. include:: pins.rst

Pins must be reached from outside the block's edge on their own layer, because
the abstract obstructs every layer up to TopMetal1 over the whole outline,
including the area around the pins.


Outline and pins against release 1.3
====================================

We keep release 1.3's abstract as the reference for the releases after it,
and ``make outline-compare`` sets the outline of a new layout and the edge,
layer, position and order along the edge of every pin against it. The check
fails on a difference that is not recorded below and on a recorded one that it
does not find. A row names the item as ``outline``, ``pin NAME`` or
``order EDGE``, gives both values as the check prints them and says why they
differ.

No difference is recorded.


Spare cells and revision field
==============================

The block carries 75 groups of spare cells for fixes in metal alone, fixed on
a grid over the standard-cell area and denser beside the register port, the
gain unit, the clock and reset logic and the ingress control (specification,
section Spare cells and revision field). Every input of a spare is tied to its
group's own tie cells and every output is open. The flip-flop of each group
is held in reset with its clock tied low, so no spare loads a clock net or
times a path. Spare instances and nets are named ``spare_N_``.

The ID register's low byte comes from eight pairs of tie cells beside the read
multiplexer, so that a metal fix can set the revision. Release 1.3.1 was such
a fix on release 1.3's layout. Release 1.4 took its function into the RTL,
so the revision cells read 0x03 as laid out and every spare is unused. The
tables below are generated from release 1.6's final DEF, whose placement
gives 75 groups. The next metal-only fix starts from this layout and is
signed off at both grades.

.. include:: spares.rst


Supplies and routing over the block
===================================

The block's supply pins are the vertical TopMetal1 straps, 25 for VDD and 25
for VSS, 3.2 um wide at a pitch of 91.2 um (supply table above). The chip grid
crosses them with TopMetal2 and connects through TopVia2 where it crosses, and
every strap must be fed. TopMetal2 and TopVia2 over the block are free for the
chip, and the chip may route signals on TopMetal2 there. Metal1 to Metal5 and
TopMetal1 belong to the block. The block routes signals on Metal2 to Metal5
and its own grid on Metal1, Metal5 and TopMetal1.

The static IR-drop limit of 3% per rail applies to the block's own drop,
measured from its TopMetal1 pins. The chip's drop up to those pins adds to it,
so the chip budget must leave the block its 3% out of the chip's total.


Fill and density
================

The block carries no metal fill and no filler beyond its standard-cell rows.
The chip fills it with the rest of the die. The table below is measured from
the hand-off GDS with the SRAM layouts merged, by ``make metal-density``. Every
layer is below the kit's global minimum density without fill, and the windows
that lie over the SRAMs' Metal2 to Metal5 are nearly empty, so the chip's fill
must reach into the block on every metal layer. TopMetal2 is empty, as the
chip's layer.

.. include:: density.rst

The sign-off's DRC of the block does not run the density rules, so density is
judged only at the chip level.


Views and constraints
=====================

``make handoff`` writes every view from the routed database. The LEF and, for
each grade, the four timing models and the two SDC files are also kept in the
repository under ``handoff/``, and each grade's sign-off run proves them equal
to the ones rebuilt from the design.

==========================  =========================================  =========  ==============================
View                        Files                                      Grades     Used for
==========================  =========================================  =========  ==============================
Layout                      ``sfs.gds``, SRAM layouts merged           both       chip GDS merge, DRC and LVS
Abstract                    ``sfs.lef``                                both       chip floorplan, placement and
                                                                                  routing
Netlist                     ``sfs.v``                                  both       chip LVS and gate-level
                                                                                  simulation, flat timing
Parasitics                  ``sfs_slow.spef``, ``sfs_fast.spef``       both       flat timing with the netlist
Timing, functional mode     ``grade_120/sfs_func_slow.lib``,           120        chip timing in func mode
                            ``grade_120/sfs_func_fast.lib``
Timing, shift mode          ``grade_120/sfs_shift_slow.lib``,          120        chip timing in shift mode
                            ``grade_120/sfs_shift_fast.lib``
Constraints                 ``grade_120/sfs_func.sdc``,                120        the block's own timing with
                            ``grade_120/sfs_shift.sdc``                           the netlist and parasitics
Timing and constraints      the same names under ``grade_133/``        133        as for grade 120
==========================  =========================================  =========  ==============================

The timing models of the two grades have the same arcs, since the extracted
delays do not depend on the period. They differ in the constraints that each
was written and checked against, and the SDC files differ in the periods and
in the two budgets derived from the core period. The shift mode's files are
the same at both grades.

The timing models are written at the slow corner (1.08 V, 125 C) and the fast
corner (1.32 V, -40 C; the SRAM's fast view is at -55 C), each from one mode's
constraints, with the cell libraries that the sign-off reads. A typical model
is not delivered. The hand-off SDC files are the block's constraints with every
clock, case analysis, port delay, derate and exception written out with its
value. Each port delay counts from the arrival of its clock at one reference
register of the block, named by ``-reference_pin``, and the file's comments give
the mean arrival that the register stands for at each corner. Timed alone on
the final netlist and the sign-off's parasitics, these files give the sign-off's
worst slacks within 2 ps in both modes and at every corner.

Three things the timing models can't say must be carried by the chip's own
constraints:

- Every arc of the func models counts from the rising edge at the ``clk_core``
  pin. A port on clk_qtr is launched and captured at the ``clk_core`` edge at
  which clk_qtr rises, every fourth edge counted from the sync strobe, and a
  port on clk_half at every second edge. The chip's SDC must give the ingress,
  egress and ``in_ready``/``out_ready`` paths a multicycle of 4 for setup and 3
  for hold against ``clk_core``, and the register port's paths 2 and 1.
- The models' clock-to-output and clock-tree arcs carry no on-chip variation
  derate, while their setup and hold arcs do. The chip's derate must be applied
  to the model's arcs as to its own cells.
- The budgets hold with the chip's port registers clocked within a window
  around the block's reference registers. In func mode that is up to 0.36 ns
  earlier or 0.31 ns later at the slow corner, and up to 83 ps earlier or
  90 ps later at the fast corner, at both grades. Both fast-corner limits come
  from hold, of ``s_axi_aresetn`` into the block and of ``out_data`` into the
  chip. In shift mode the fast corner allows 0.13 ns earlier and 33 ps later,
  set by ``scan_in`` and ``out_data``. The window takes the chip's
  launching register as having no clock-to-output, which it adds to the hold
  margin of every input. Outputs are judged at the 20 fF load of the
  constraints.

DRC and LVS of the block take the SRAMs as the kit's black boxes: their pins,
spacing and shorts to their metal are checked, and their insides are the kit's.


Port drivers and loads
======================

The block is timed with an sg13g2_buf_4 driving every input and 20 fF on every
output. A stronger load or a weaker driver at the chip level must be timed at
the chip level against the port budgets of the ports and registers document.
