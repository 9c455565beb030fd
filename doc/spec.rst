===========================
Ferberite-SFS specification
===========================

Ferberite-SFS (block ``sfs``) is the spatial feedback suppressor of the MIMO
repeater. The repeater receives on four antennas beside its own transmit array,
and part of what it transmits comes back into them. For every tone the block
learns the coupling from the transmit reference into the four receive samples,
combines the four samples with weights that null that coupling, and sends one
combined sample to the IFFT. Once per symbol it sets the transmit gain, so that
the loop gain that remains after combining stays at least 15 dB below unity.

The block is a single flat level on IHP SG13G2 with a 120 MHz core clock and
eight 512x64 SRAMs. Synthesis gives 68,540 cells at SOLVER_MULTS = 7, and the
plan's size is corrected from the requirements' estimate of 33,000 cells to
about 68,000, because of the state that the weight solver keeps for its tones
in flight (section Size). We
keep it flat because a partition would add a second tree level against the
2.7 ns insertion cap. It serves up to 512 tones at 15 kHz spacing
(a 5 MHz carrier uses 300), one tone per slot of 16 core cycles. 512 tones take
8,192 of the 8,568 core cycles in a 71.4 us symbol.


Data flow
=========

A tone arrives as one ingress beat on clk_qtr. The beat carries four receive
samples (x0 to x3) and the transmit reference s, each as 12-bit I and Q, and the
tone index. The block then works on the tone for one slot of 16 core cycles,
which is four clk_qtr cycles or 133.3 ns:

- The ingress register holds the beat for the whole slot and marks the beats
  that start and complete a symbol.
- The covariance unit reads the tone's covariance R, coupling vector p and
  transmit power sigma_t^2, blends in the products of the new beat and writes
  them back at the last edge of the slot. The updated values also go to a
  one-tone holding register, together with the beat's LOADING and
  FREEZE_WEIGHTS.
- The weight solver takes a tone from the holding register on its own start
  grid and writes the tone's new weights w.
- The combiner reads the tone's weights and forms y = w^H x.
- The gain unit measures the coupling left after combining on every tone,
  from y and s, and at each symbol end sets the transmit gain G from the
  largest of these residuals.
- The egress register sends y with its tone index, and ``out_gain`` carries G.

The combiner always applies the weights last written for the tone. In steady
state these were solved from the tone's beat one symbol earlier. A symbol is
the run of beats between two symbol starts, and all configuration reaches the
datapath at a symbol start. The rules that start and end a symbol are given in
the ports and registers document, section Symbols.


Slot and latency
----------------

Core edges are numbered from the clk_qtr edge that accepts an ingress beat (C0).
Every SRAM read for the beat happens at C1 with the tone index straight from
the ingress register as address, and the read data is registered at C2 in flops
placed at the macro pins.

=============  ===============================================================
Core edge      Step
=============  ===============================================================
C0             Ingress beat accepted and held, configuration taken if the beat
               starts a symbol
C1             Reads of covariance, coupling and weight words
C2             Read data registered at the macro pins
C11            y registered in the core domain (``y_valid`` high for four core
               cycles, so exactly one clk_qtr edge sees it)
C12            Egress register loads y, ``out_valid`` rises
C15            Holding register loads the updated R, p and sigma_t^2
C16            Covariance and coupling words written back, egress beat with
               ``out_ready`` high, earliest next ingress beat
=============  ===============================================================

The latency from ingress beat to egress beat is therefore exactly 16 core
cycles without contention, which is the limit of the block implementation
specification with no margin. Both crossings between clk_qtr and the core are
single-stage and are timed at one core period. The next beat can be accepted
at C16 at the earliest, so the sustained rate is one tone per 16 core cycles.

A tone may come back in the very next slot. The covariance write-back is at
C16, and a beat accepted at C16 reads at C17, so the second beat reads the
words that the first beat wrote, and no bypass is needed. The tone's new
weights reach the weight memory at most WT_VISIBLE core cycles after C0, which
the section Weight solver derives from the solver's interval and latency.


Units
=====

The unit sections below give each unit's formats, cycle schedule and limits.
The block-level module ``sfs`` holds only instances and wires.

.. include:: spec/cov.rst

.. include:: spec/solver.rst


Size
----

The block implementation specification estimated about 33,000 cells, with
about 2,000 flip-flops for the tones in flight in the solver. The synthesized
design corrects that estimate, and the plan is now about 68,000 cells. The
cause is the solver's in-flight state, derived below.

The table gives each unit as synthesized for release 1.2 (register clock
gates, slow corner, before scan, the clock tree and repair), from the cell
report that ``make synth`` writes, beside the same RTL without its register
gates (release 1.1's function, first commit of release 1.2). Area is
standard-cell area.

==================  ======  ======  ==========  =======  ===========  ===========
Unit                Cells   Gates   Flip-flops  Gated    Area (um2)   Ungated
                                                                      area (um2)
==================  ======  ======  ==========  =======  ===========  ===========
``u_solver``        34,454  112     5,659       3,830    553,471      623,899
``u_cov``           10,440  27      1,803       995      169,513      185,697
``u_gain``          5,179   22      916         722      85,604       96,761
``u_combiner``      4,634   2       351         105      57,671       60,275
``u_regs``          557     6       144         116      10,833       12,541
``u_ingress``       325     5       205         201      11,204       14,820
``u_egress``        216     2       96          82       5,745        6,899
``u_clkgen``        16      3       12          0        700          700
``sfs`` (ports)     35      0       0           0        327          408
Total               55,864  179     9,186       6,051    895,068      1,002,000
==================  ======  ======  ==========  =======  ===========  ===========

Gates counts the clock root's three in ``u_clkgen`` and the 176 register clock
gates (section Register clock gates). Without them the block synthesizes to
69,038 cells. With the revision cells of release 1.3 it synthesizes to 55,759
cells (893,660 um2), and with release 1.3.1's patch to 55,804 (894,251 um2).

The eight SRAMs add 1,200,819 um2. Placement adds scan, the clock tree, hold
cells and repair, which bring the block to 69,349 cells in the routed layout of
release 1.2 (79,449 without the register gates).

In-flight state of the solver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tone is taken at frame time 0 and its weights leave at frame time 123
(section Weight solver, Modulo schedule), and a new tone can start every
II = 15 cycles. A tone therefore stays 124 cycles in the solver, and
124 / 15 = 8.3 tones are in flight, eight or nine at any cycle. The plan had
assumed two or three. Each value of a tone is kept in a register chain from
its write to its last read, one copy for every interval that it waits, so the
stored bits grow with the latency and not with the number of multipliers. The
solver's 5,659 flip-flops divide as follows:

====================================================  ==========
Part                                                  Flip-flops
====================================================  ==========
Value chains (the model counts 3,325 bits)            3,318
Valid, keep and tone fields along the chains          89
Seven multiplier units (operands, pipeline, sums)     1,135
Reciprocal recurrence and diagonal scale              606
Input stage (copy of the holding register)            463
Start grid, weight write and SOLVE_COUNT              48
====================================================  ==========

The plan's 2,000 flip-flops would hold about two and a half tones of the
chains. The chains' operand selection in front of the multipliers grows with
them, and with the units it gives the solver's 43,426 cells.

Solver multiplier count
~~~~~~~~~~~~~~~~~~~~~~~

The solver's multiplier count ``SOLVER_MULTS`` (parameter of ``sfs`` and
``sfs_solver``) sets the block's size. The block implementation specification
accepts 4 to 8, but only 7 and 8 keep the solver's initiation interval at 16
core cycles or less, so that every tone of a gapless stream is solved. With 4 to
6 the solver would have to skip tones in rotation, which is not built, and
``sfs_solver`` rejects those values (section Weight solver).

We synthesized the whole block at both values from the same RTL, with the
synthesis script at the slow corner (run record Solver multiplier count). That
RTL came before the covariance unit gained its read-data pipeline stage:

============  ========  ======  ==========  ===================
SOLVER_MULTS  Interval  Cells   Flip-flops  Standard-cell area
============  ========  ======  ==========  ===================
7             15        69,394  8,914       0.993 mm2
8             13        74,504  9,758       1.075 mm2
============  ========  ======  ==========  ===================

We keep 7, the smallest value that keeps one tone per 16 core cycles and the
one nearest the requirements' estimate. The sign-off size check counts 64,929
cells without buffers and ties against its bar of 1.5 times the 66,000 cells
of the locked limits, and passes.

.. include:: spec/combiner.rst

.. include:: spec/gain.rst

.. include:: spec/control.rst


Memories
========

All eight memories are ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um),
one 64-bit word per tone, behind the wrapper ``sfs_sram_512x64``. The wrapper
ties the BIST pins to 0, ``A_DLY`` to 1 and the bit mask ``A_BM`` to all ones,
because every access is a full word. A read with ``men`` and ``ren`` at an edge
puts the addressed word on ``dout`` after that edge, and ``dout`` holds until
the next read.

Fields are two's complement unless noted. The table names them from the most
significant end, so the last field named starts at bit 0.

=====================  =======================================================
Instance               Word, most significant field first
=====================  =======================================================
``u_cov_mem0``         R33, R22, R11, R00 (real diagonal, 16-bit mantissas)
``u_cov_mem1``         R20.Q, R20.I, R10.Q, R10.I (16-bit mantissas)
``u_cov_mem2``         R21.Q, R21.I, R30.Q, R30.I (16-bit mantissas)
``u_cov_mem3``         R32.Q, R32.I, R31.Q, R31.I (16-bit mantissas)
``u_coup_mem0``        sigma[7:0], ep (4 bits), p1.Q, p1.I, p0.Q, p0.I
                       (p mantissas 13 bits)
``u_coup_mem1``        sigma[15:8], eR (4 bits), p3.Q, p3.I, p2.Q, p2.I
                       (p mantissas 13 bits)
``u_wt_mem0``          w1.Q, w1.I, w0.Q, w0.I (Q3.13, 8192 = 1.0)
``u_wt_mem1``          w3.Q, w3.I, w2.Q, w2.I (Q3.13)
=====================  =======================================================

R_ij is the average of x_i conj(x_j) for i > j and p_k the average of
x_k conj(s). R and p are kept in block floating point. The sixteen R mantissas
of a tone share the exponent eR in ``u_coup_mem1[55:52]``, and the eight p
mantissas share ep in ``u_coup_mem0[55:52]``. sigma (sigma_t^2) is the average
of \|s\|^2 / 2, an unsigned 16-bit value at a fixed scale. The covariance
section gives the scaling and normalization of each field.

Each memory sees at most two accesses per slot. A covariance or coupling memory
is read at C1 and written back at C16. A weight memory is read by the combiner
at C1 and written with the solver's weights through the combiner's memory
port. The read has priority. The solver holds its write request in a request
register, and a request that meets the read is taken in the next cycle, which
never has a read (sections Weight solver and Combiner). After the core reset
ends, an initialization sweep writes R = 0, p = 0, sigma_t^2 = 0 and w = e0 to
all 512 addresses in 512 core cycles, and ``in_ready`` stays low until it is
done.


Clocks
======

==========  ====================  ==========  ===============================
Clock       Source                Period      Registers
==========  ====================  ==========  ===============================
clk_core    port ``clk_core``     8.333 ns    SRAMs, covariance, solver,
                                              combiner, gain
clk_half    divide-by-2 gate      16.666 ns   register port
clk_qtr     divide-by-4 gate      33.332 ns   ingress and egress
scan_clk    port ``scan_clk``     40 ns       every register in shift mode
==========  ====================  ==========  ===============================

The clock root, the dividers and the reset synchronizers are in
``sfs_clkgen`` (section Clock generator). A clock mux feeds three identical
clock gates, one always enabled for clk_core_g and two enabled by the phase
counter for clk_half and clk_qtr. All three clocks therefore leave the root
through the same two cells, so a divided clock is matched to the core clock by
construction and the core tree needs no padding. A gate's output follows the
core clock while it is enabled, so the high phase of both divided clocks is one
core half period, and all logic uses the rising edge.

The constraints create clk_half and clk_qtr on the gate outputs as generated
clocks of clk_core with ``-edges {1 2 5}`` and ``-edges {1 2 9}``. Crossings
among the three functional clocks are synchronous and are timed at their
tightest edge pair, which is one core period between the core and either
divided clock and one clk_half period between clk_half and clk_qtr. No
synchronizer and no exception is used among them. In func mode the only
timing exceptions are on the two resets, because each is released through a
synchronizer. ``rst_n`` is bounded at 4 ns, and the clear of the phase
counter's synchronizer by ``s_axi_aresetn`` at 12 ns, both with hold cut.

The phase counter and the ``sync_in`` register are ordinary clk_core_g flops on
balanced leaves of the core tree, not at the root, so they count as core
registers for skew (section Clock tree). The edges that ``sync_in`` gives the
divided clocks at the ports are specified in the ports and registers document,
section Clocks.


Register clock gates
--------------------

Every bank of registers that loads on one condition and holds at least 8 bits
is clocked through its own ``sfs_clock_gate`` (the kit's latch-based gate
``sg13g2_slgcp_1``), with the bank's load condition as the enable and
``scan_en`` as the test enable. The bank then needs no load multiplexer. Banks
under 8 bits, and registers that load in every cycle, stay as they were. The
176 gates hold 6,051 of the 9,186 flip-flops (66%), counted in the synthesized
netlist:

==================  ======  =========================  ======================
Unit                Gates   Flip-flops behind a gate   Enables
==================  ======  =========================  ======================
``u_solver``        112     3,823 of 5,653             slot bits of the
                                                       interval, one gate per
                                                       value chain
``u_cov``           27      995 of 1,803               decodes of the tone
                                                       step
``u_gain``          22      722 of 916                 pipeline valid flags
                                                       and done pulses
``u_combiner``      2       105 of 351                 decodes of the step
``u_regs``          6       116 of 149                 write and read accepts
``u_ingress``       5       201 of 205                 beat accept
``u_egress``        2       82 of 96                   queue loads
==================  ======  =========================  ======================

Each unit's section lists its gates, banks and enables. The enables come from
registers or short decodes, because a gate sits upstream of its bank and its
clock arrives earlier by the branch below it. A register with an asynchronous
reset keeps it and resets while its gate is closed. Outside the solver, the
gate of such a bank also opens while the reset is asserted, because the unit
testbenches hold the reset from time zero, and simulation, which then sees no
reset edge, would leave the bank unreset. A bank with a synchronous clear has
the clear in its enable.

Three banks take their load condition from another functional clock: the
egress head and tail (launched by the combiner on clk_core, captured on
clk_qtr) and the gain unit's accumulator (its group restart comes from the
beat on clk_qtr). These crossings now end at the gates' enable pins as
clock-gating checks, and the crossing report lists every gate enable as an
endpoint of its gate's clock. The gating setup and hold checks are timed in
both modes at both corners with the same uncertainty and derate as the
registers, and carry no exception. In shift mode ``scan_en`` holds every gate
open, so ``scan_clk`` reaches every flip-flop.


Resets and modes
----------------

``rst_n`` resets the block except the register port's configuration registers
and AXI handshake state, which only ``s_axi_aresetn`` resets.
``s_axi_aresetn`` resets the register port alone, and because only it sets
the configuration to its reset values, it must be asserted at power-up. The
register port can accept a write at the two clk_half edges before its ready
outputs close after ``rst_n`` falls, and such a write is stored, because no
configuration register is in reset while the port is open. The first beat
after the reset starts a symbol and takes the kept configuration.

A reset must not clear a register between edges while a domain that it leaves
running samples that register. The datapath samples the configuration, so
``s_axi_aresetn`` alone clears the configuration registers, and the write state
that they sample, at clk_half edges from a synchronized copy. The register port
reads the status registers, so ``rst_n`` alone clears them at a clk_core edge
from a copy of the core reset. Both clear at once only while both resets are
low. The AXI outputs and the read side of the port still fall at once with
``s_axi_aresetn``, because only flops that it clears at once sample them.

The clk_half and clk_qtr domains leave reset only after the first ``sync_in``
that follows the core reset, so no port opens at an unknown divider phase, and
the phase counter is reset only when both resets are low, so ``rst_n`` alone
leaves clk_half running for a register transfer in progress. The ports and
registers document, section Resets, gives what each reset does at the ports.

There are two modes:

- ``func``: ``scan_mode`` = 0, the three functional clocks.
- ``shift``: ``scan_mode`` = 1 and ``scan_en`` = 1. The gates are held open, so
  all three clocks are scan_clk, and ``rst_n`` drives every reset directly.

Both modes are timed at the slow and fast corners. The eight scan chains are
stitched by location after global placement, and no chain ends on the first
stage of a synchronizer.


Ports
=====

The ports are grouped by edge of the block. Every port, its budget and its
behaviour are specified in the ports and registers document.

================  ==============  ======  =========  =========================
Interface         Prefix          Side    Clock      Budget
================  ==============  ======  =========  =========================
Ingress           ``in_``         west    clk_qtr    inputs 15 ns,
                                                     ``in_ready`` 14 ns
Egress            ``out_``        east    clk_qtr    outputs 14 ns,
                                                     ``out_ready`` 15 ns
Register port     ``s_axi_``      south   clk_half   inputs 9 ns, outputs 8 ns
Clock, control    ``clk_core``,   south   clk_core   ``sync_in`` 4 ns
                  ``rst_n``,
                  ``sync_in``
Test              ``scan_``       south   scan_clk   shift constraints
================  ==============  ======  =========  =========================

Port registers sit at the edge in their own clk_qtr or clk_half domain, so no
port sees a core-to-divided edge pair.


Floorplan
=========

Outline
-------

We size the outline from the synthesized cell area and the eight macros. The
plan estimated 0.740 mm2 for 33,000 cells. The netlist at SOLVER_MULTS = 7
(section Size) has a fifth more cell area, and the outline grows with it.
Release 1.2 sized the die again from its gated synthesis, since each gated
flip-flop gives up a 2:1 multiplexer (18.1 um2) for a share of a gate, and the
old die would have fallen below the starting utilization.

========================================  ====================================
Item                                      Area
========================================  ====================================
Standard cells (55,864 cells, 9,186       0.895 mm2 (synthesis)
flops)
SRAMs, 8 x 784.48 x 191.34 um             8 x 150,102 um2 = 1.201 mm2
Sum                                       2.096 mm2
Core at 53% utilization                   2.096 / 0.53 = 3.955 mm2
========================================  ====================================

Utilization counts cells and macros over the core. The outline ratio is held
on the die, which is the block's boundary at the top level. With a 25 um ring
margin on every side, a die of 1.25:1 around a core of 3.955 mm2 is about
2,282 x 1,826 um. The floorplan script snaps both to the site and row grid
(0.48 um and 3.78 um), giving a die of 2,281.92 x 1,825.74 um (1.2499:1) and a
core of 2,232.00 x 1,772.82 um at 52.97%. Release 1.1's die, on the ungated
netlist, was 2,334.24 x 1,867.32 um. The derivations below use the measured
outline.


Macro placement
---------------

The SRAMs block Metal1 to Metal4, and only Metal5 (horizontal) crosses them.
Their signal pins are all on Metal2 along the bottom edge, and Metal3 and
Metal4 are blocked from that edge up, so a net cannot climb from a pin onto
Metal5 over the macro. We therefore place them as mirrored pairs. The upper
macro of a pair is R0 and the lower one MX, so both pin rows face a shared
100 um channel that opens onto the logic at its east or west end. Halos are
20 um.

- West column along the west edge, from the top: pair A (``u_cov_mem0`` and
  ``u_cov_mem1``) at the north-west corner, pair B (``u_cov_mem2`` and
  ``u_cov_mem3``) two halos below it, and pair C (``u_coup_mem0`` and
  ``u_coup_mem1``) at the south-west corner. Their channels open east.
- Pair D (``u_wt_mem0`` and ``u_wt_mem1``) at the north-east corner, with its
  channel opening west toward the solver.
- The covariance unit lies in a strip just east of the west column, with each
  read-modify-write loop at its pair's channel mouth. The solver fills the
  centre. The combiner, gain unit and egress lie below pair D, and the register
  port and ``sfs_clkgen`` at the south-centre.

A pair is 2 x 191.34 + 100 = 482.7 um tall, so the column takes
3 x 482.7 + 40 = 1,488.0 um of the 1,814.4 um core height. The rest lies
between pairs B and C as the ingress corridor, which measures 322.5 um in the
floorplan and 282.5 um clear of the halos, for the ingress pins and register.
Between the west column and pair D, with halos, the top strip is 675.0 um
wide.

The logic gets the core less the macros, the four channels
(4 x 784.5 x 100 um = 0.314 mm2) and the halos facing the logic (0.117 mm2). The
channels hold only the read flops in a band of rows at the macro pins and the
hold delay cells, at 30% density at most, so that their wires can leave. That
leaves 2.51 mm2 for 1.00 mm2 of cells, a local density of 40%, which keeps room
for the taps, buffers, clock tree and hold cells that placement adds.


Channels
--------

The covariance pairs carry the widest buses. A pair has 2 x 128 data pins plus
its address and controls, about 275 nets, and they leave the channel
horizontally on Metal3 and Metal5 only. Both layers have a 0.42 um pitch, and we
count 70% of the tracks as usable to allow for vias and pin access.

============  ====================  ===========  ===========  ======  ========
Channel       Tracks per layer      Two layers   Usable       Nets    Margin
============  ====================  ===========  ===========  ======  ========
70 um         166                   332          232          275     -43
100 um        238                   476          333          275     +58
============  ====================  ===========  ===========  ======  ========

The 100 um channel leaves 58 tracks (17% of the usable ones) in hand. The
router's own layer adjustments, which hold back half of Metal3 and 15% of Metal5,
give 321 usable tracks, close to the same. The extra 90 um over three pairs
comes out of the ingress corridor.


Pins
----

=======  ===========================================  =======  ==================
Side     Ports                                        Count    Edge used
=======  ===========================================  =======  ==================
West     ``in_data``, ``in_tone``, ``in_valid``,      131      218 um at 1.68 um
         ``in_ready``                                          (Metal3)
East     ``out_data``, ``out_tone``, ``out_gain``,    55       92 um at 1.68 um
         ``out_valid``, ``out_ready``                          (Metal3)
South    test pins, ``rst_n``, ``sync_in`` west of    21       40 um at 1.92 um
         ``clk_core``                                          (Metal2)
South    register port east of ``clk_core``           99       190 um at 1.92 um
                                                               (Metal2)
=======  ===========================================  =======  ==================

Pins sit four tracks apart. The floorplan script narrows the pitch on the west
edge only if the 131 ingress pins would not fit the corridor, and at the
measured outline they fit its 282.5 um. The ingress pins are centred in the
corridor and the egress pins on the east edge. ``clk_core`` is at the centre of
the south edge, with the clock root cells beside it.


Power grid and IR drop
----------------------

Metal1 follow-pins under the rows are tied straight up to vertical TopMetal1
straps (3.2 um wide at a 91.2 um pitch), which are the block's supply pins (VDD
and VSS). Over each SRAM, Metal5 straps (2.0 um at a 36 um pitch) join the
macro's Metal4 supply pins to the TopMetal1 straps. The SRAMs' array supply is
joined to VDD. TopMetal2 stays empty for the chip, and signals route on Metal2
to Metal5.

The static IR-drop limit is 3% of the supply on each rail (36 mV of 1.2 V),
measured from the TopMetal1 pins. This is the block's own share, and the chip's
drop up to those pins comes on top of it. With every TopMetal1 strap fed, our
estimate was about 0.1% per rail. The whole sign-off run measured 0.109%
(1.31 mV) on VDD and 0.099% on VSS, static and with ideal supplies at the pins.


Spare cells and revision field
==============================

Release 1.3 is the first layout that can take a fix in metal alone. It carries
groups of spare cells, fixed on a grid over the standard-cell area, and the ID
register's low byte comes from pairs of tie cells whose nets a metal change can
move. Release 1.3.1 is the first such fix (section Release 1.3.1).

Spare groups
------------

Each group holds the cells that a small fix most often needs, with its own
tie-high and tie-low cell:

==========================  =====  ==========================================
Cell                        Count  Use in a fix
==========================  =====  ==========================================
sg13g2_inv_2                4      a register's reset value from 0 to 1 (one
                                   inverter ahead of D, one behind Q), or a
                                   polarity
sg13g2_nand2_1              2      a decode or enable term
sg13g2_nor2_1               2      a decode or enable term
sg13g2_a21oi_1              1      a term with a priority input
sg13g2_o21ai_1              1      a term with a priority input
sg13g2_mux2_1               1      a new select, or a register that holds
sg13g2_xor2_1               1      a compare or a conditional inversion
sg13g2_buf_2                1      a long reconnection
sg13g2_dlygate4sd2_1        1      a hold miss that the fix creates
sg13g2_dfrbpq_1             1      a register stage
sg13g2_tiehi, sg13g2_tielo  1, 1   the group's constants
==========================  =====  ==========================================

A group is 17 cells in 51.84 um of row, 195.96 um2. Every flip-flop of the kit
resets to 0, so a bit that must reset to 1 is stored inverted, and four
inverters let one group serve two such bits. The delay cell is not a master of
the hold repair or of the port hold cells, so the hold-cell counts stay exact.
The flip-flop is a plain sg13g2_dfrbpq_1 added after the chains are stitched,
so it is in no chain. Its clock, data and reset pins are tied low, so it is
held in reset, loads no clock net and times no path. A fix that clocks it adds
a sink to the tree, which the ECO's frozen table must name among its
exceptions with the reason, and the clock check must then pass with it.

Every input is tied to the group's own tie cells and every output is open. A
fix moves an input from its tie to a net, and an input that must stay constant
keeps its tie, because no tie cell can be added in metal. Every spare instance
and net name begins with ``spare_N_``, N being the group's index, and the
project's scan, clock and hold counts leave these cells out.

Count, pitch and area
---------------------

We give spares 1 to 2% of the standard-cell area. A base grid of 200 um covers
the core, so that a cell away from the SRAMs is within about 200 um of a group
along the wires. A finer grid of 100 um lies over the middle four fifths of
the cells of the units where a fix is most likely, namely the register port,
the gain unit, the clock and reset logic and the ingress control (``u_regs``,
``u_gain``, ``u_clkgen``, and the ``sym_``, ``slot_`` and ``symbol_`` registers
of ``u_ingress``). A base point within 75 um of a fine point is dropped. No group
stands within 10 um of an SRAM halo, channel or mouth, or of the core's edge,
nor within 40 um of ``clk_core`` in the lowest 40 um of the core, where the
root cells stand. A point of the fine grid that falls in a keep-out takes the
nearest free place up to two group widths to either side, which puts the clock
and reset logic's group 60 to 110 um west of the root cells.

=========================================  ==============
Item                                       Value
=========================================  ==============
Groups (47 on the base grid, 28 fine)      75
Spare cells                                1,275
Spare area                                 14,697 um2
Share of the placed standard-cell area     1.32%
=========================================  ==============

The table gives release 1.6's placement. The floorplan check still takes the
synthesized cells and SRAMs at 53% of the core (53.03% on release 1.6) and
reports the spares' share beside it. The
place stage fails when the grids give another count than the setting
(``SPARE_GROUPS``), so that the table of groups below stays true of the
layout. It is generated from release 1.6's final DEF, and the integration
check compares it with the layout.

.. include:: spares.rst

Revision field
--------------

The ID register's low byte comes from ``sfs_revision``, eight pairs of one
tie-high and one tie-low cell (``u_regs.u_revision.g_bit[N].u_high`` and
``u_low``). The bit's net is on the cell that gives its value, and the other
cell's output is an open net of its own. Synthesis keeps all 16 cells by name.
The layout locks each pair side by side in the row of the read multiplexer cell
that the bit drives, before the first legalization, and fixes them with the
spares. A metal fix moves the bit's net to the other cell of its pair.

Tie cells and repairs
---------------------

The layout's repairs buffer tie nets like any other, and its constant-net pass
then moves the tie loads onto shared new ties and removes ties left without
loads. The pass leaves spare and revision cells alone, as drivers and as
loads, and their nets are held against every repair, so each group keeps its
own ties and each revision cell its own net. The floorplan check confirms on
the placed and the final layout that all 16 revision cells stand fixed in
pairs within 20 um of their read multiplexer cells, and that each group's two
ties stand among its cells and drive only them.


Clock tree
==========

Insertion
---------

The block implementation specification caps the insertion delay from the
``clk_core`` pin to any sink at 2.7 ns for all three functional clocks,
dividers included, to match the neighbours. We budget it at the slow corner:

=========================================  ==========  =======================
Part                                       Budget      Content
=========================================  ==========  =======================
Pin and root cells                         0.5 ns      mux 0.23 ns and clock
                                                       gate 0.26 ns
Trunk                                      0.8 ns      Metal4 and Metal5,
                                                       double width and
                                                       spacing
Leaves                                     1.0 ns      fanout 8 at most
Sum                                        2.3 ns
With 5% derate                             2.42 ns     0.28 ns below the cap
=========================================  ==========  =======================

The clk_half and clk_qtr trees are small, so they are delayed to match the core
tree. A register gate sits upstream of its bank and drives one buffer, which
drives the bank's branch. The tree builder counts the gate and its branch as
the delay of the gate's clock pin and balances that pin against the ungated
registers, so a gated branch adds no insertion of its own, only levels above
the gate. The gate takes 0.35 to 0.52 ns at slow at a leaf's slew and load. On
the release 1.3 layout the block's clock check reads an insertion of 2.379 ns
at the slow corner (2.328 ns at release 1.2, 1.977 ns without the register
gates), on sign-off's parasitics.


Skew
----

Skew is held to 0.6 ns within each functional clock and between sinks of any
two of them, and it counts every sink, SRAM clock pins included. The SRAM clock
pins are taken about 0.3 ns early on purpose (section SRAM timing), which uses
half of it. The register leaves must therefore stay within 0.3 ns of each other,
and the SRAM pins within 0.3 ns of their own target. Release 1.3 sets a goal of
0.54 ns at slow, 10% inside the limit, which leaves the registers 0.24 ns.

The tree builder balances on its own estimate of the wires. It prices the
trunks by the values of their layers (Metal4 and Metal5) and the leaves by the
signal wire values, and it reads no via resistance, while sign-off's
extraction gives 0.44 ohm/um on every layer and 20 ohms a cut, with the vias
outweighing the wire. From release 1.3 the estimate takes values fitted to
sign-off's extraction of the routed clock nets, with each net's via stack
folded into its length: 0.744 ohm/um for the trunks and 1.042 ohm/um for the
leaves, and the fitted capacitance of each layer at each corner. The tree bound
is 0.24 ns, from the goal. Two routing effects are handled outside the model.
The clock trunks are first routed alone, and a trunk that the signals push
more than a quarter and 100 um beyond that route, round an SRAM, gets it back.
The SRAM pins' early buffer stands beside the buffer that feeds it, so that the
net above gains a pin and not a long wire.

In the whole sign-off run of release 1.3 the clock check reads 0.512 ns over
every sink at the slow corner (0.567 ns at release 1.2), 0.290 ns over the
registers, with the SRAM pins 0.337 ns ahead. The clock check reports each gated
bank's offset from the ungated registers at every corner; at slow the banks'
means lie within -0.10 and +0.12 ns of the ungated mean. The latest bank,
behind ``u_cov.g_hold_r[2]``, has a branch that straddles ``u_cov_mem3``,
which no wire model foresees, and the 28 ps of room rest on its route.

The phase counter and ``sync_q`` sit on balanced core leaves rather than at the
root, so they count as ordinary registers for skew. The gate enables then run
from a leaf back to the root, and still close with about 5 ns to spare:

=========================================  ==========
Item                                       ns
=========================================  ==========
Period                                     8.333
Root arrival at the gate's clock pin       +0.25
Gate enable setup (sg13g2_slgcp_1, slow)   -0.27
Setup uncertainty                          -0.25
Leaf arrival at the counter (budget)       -2.30
Clock-to-output and enable logic           -0.30
Wire back to the root (estimate)           -0.25
Slack                                      5.21
=========================================  ==========

The block's own clock script measures insertion and skew over every sink of the
three functional clocks at every corner, because the sign-off clock figures
count registers only.


SRAM timing
===========

Read path
---------

At the slow corner the SRAM's clock-to-output is 6.50 ns at the tree's clock
slew and a 10 fF load, and 6.82 ns with the 5% derate, against the 8.333 ns
period. We therefore register ``DOUT`` in a flop placed at the macro pins, with
no logic in between, and take the SRAM clock pins about 0.3 ns ahead of the
register leaves.

=============================================================  ==========
Item                                                           ns
=============================================================  ==========
Period                                                         8.333
SRAM clock taken early                                         +0.30
Clock-to-output at slow, derated                               -6.82
Setup uncertainty                                              -0.25
Capture flop setup at slow                                     -0.20
Derate of the unshared clock path and DOUT wire (estimate)     -0.15
Slack                                                          1.21
=============================================================  ==========


Hold at the SRAM inputs
-----------------------

The early SRAM clock costs hold at the macro inputs. At the slow corner the
data inputs need 1.05 to 1.11 ns of hold over the range of the tree's clock
slew, and the address inputs 0.85 to 1.02 ns.

=============================================================  ==========
Item (data input, worst case)                                  ns
=============================================================  ==========
Hold at slow                                                   1.11
Hold uncertainty                                               +0.05
Needed after the SRAM clock edge                               1.16
SRAM clock taken early                                         -0.30
Launch clock-to-output and wire (estimate)                     -0.30
Left for delay cells                                           0.56
=============================================================  ==========

One sg13g2_dlygate4sd3_1 gives 0.54 to 0.66 ns at slow, so each input needs
about one delay cell (0.55 ns). With one cell on each of the 512 data inputs and
on each pair's shared address and control nets, that is about 560 cells or
9,100 um2 (estimate), placed at the channel mouths. At the fast corner the hold
falls to 0.41 to 0.44 ns but the delay cell gives only 0.24 ns and the clock
advance shrinks with the tree, so the fast corner is about as tight. The hold
repair after the clock tree sets the final padding at both corners.

Far fewer were needed, because wire delay gives most SRAM inputs their hold.
Most data inputs are driven from registers across the block, and only the
inputs close to their drivers need padding (run record Hold at the SRAM
inputs). The layout of release 1.0.1 holds 234 delay cells, 148 of them on
paths into SRAM inputs and the rest on other hold paths. In its release run the
worst hold in func mode is +0.383 ns at the slow corner, at an SRAM data input,
and +0.120 ns at the fast corner, at a scan input in the solver.


Release 1.3.1
=============

Release 1.3.1 is release 1.3 with AVG_COUP reset to 13 instead of 4 and the ID
reading 0x53465303, made in metal alone on release 1.3's routed layout. The
clamp, the range and every other reset value stay. The reason is the service
bound in the repeater's own loop (section Gain unit, Own loop and Long
service): at 4 every usable G misses it once the weights have learned, and 13
is the one value that meets it over an hour for 300 and 512 tones. With the
stepped bring-up of the integration notes a host that writes only G then meets
it up to 0x100. The new value does not make a held G from reset safe.

The change is a patch of the RTL, testbench, vectors, model and unit tests
(``eco/release_1_3_1.patch``) that the build applies to a copy of the sources.
Two registers take the reset value, ``u_regs.cfg_avg_coup`` and the ingress
copy ``u_ingress.sym_avg_coup``, and bits 0 and 3 of each flip from 0 to 1.
The ECO stage finds them by comparing the routed netlist with the synthesized
netlist of the patched RTL, register by register and by reset value. Each such
register keeps its cell and stores the inverted value, with a spare inverter
ahead of D and one behind Q taken from the nearest group. The scan chain stays
on the register's own Q, so shifting is unchanged. Bit 0 of the revision field
moves its net from the tie-low to the tie-high cell of its pair, and the two
cells swap nets. No cell is added, removed or moved. Only the changed nets lose
their wires and are routed again, on Metal1 to Metal4, and TopVia1 and
TopMetal1 keep every shape.


Speed grades
============

Release 1.4 is one layout that serves two speed grades of the chip. It is
synthesized and laid out against the faster grade and signed off at both, as
``sfs`` at 120 MHz against the specification's limits and as ``sfs_133`` at
133.33 MHz against the speed grade's limits. The two differ in the three
periods alone.

=======================================  ====================  ====================
Item                                     Grade 120             Grade 133
=======================================  ====================  ====================
clk_core, clk_half, clk_qtr              8.333, 16.666,        7.5, 15.0, 30.0 ns
                                         33.332 ns
Setup uncertainty                        0.25, 0.5, 1.0 ns     the same
Ingress and egress budgets (clk_qtr)     15.0, 14.0 ns         the same
Register port budgets (clk_half)         9.0, 8.0 ns           the same
``sync_in`` budget                       4.0 ns                4.0 ns
Clear of the phase synchronizer          12.0 ns               12.0 ns
``rst_n`` bound                          4.0 ns                3.75 ns
Scan pins in func mode                   4.0 ns                3.75 ns
Insertion cap, skew limit (goal)         2.7 ns, 0.6 ns        the same
                                         (0.54 ns)
=======================================  ====================  ====================

The func SDC takes the grade from the variable ``SFS_GRADE`` (120 or 133), which
each sign-off configuration sets for its func mode and the layout's stages set
to 133. The shift SDC does not depend on the grade.

Budgets
-------

The chip's wiring, the neighbours' clock-to-output and the tree's jitter do not
shrink with the period, so the port budgets and the uncertainty stay in
nanoseconds. ``sync_in`` keeps 4.0 ns of chip wiring. The clear of the phase
synchronizer by ``s_axi_aresetn`` keeps the 9 ns port budget plus 3 ns inside the
block, 12 ns in all.

Two bounds were set as half a core period and are derived again:

- ``rst_n`` is bounded at half a core period, 3.75 ns at grade 133, so that its
  assertion reaches every synchronizer within one core cycle.
- In func mode the scan pins keep half a core period each way, 3.75 ns at
  grade 133. The chip leaves them idle in func mode, and the shift budgets of
  10 ns at scan_clk are unchanged.

The clear of the phase synchronizer is the tightest of these at both grades.
Its budget counts from the mean clk_half arrival at the registers, about
2.1 ns at slow, so about 0.9 ns are left inside the block, and the flop's
recovery takes 0.21 ns of them. The branch also carries the delay cell that
gives the chip its hold on the port at fast (0.33 ns at slow). The ECO stage
therefore takes this branch straight from the port buffer and gives its two
gates their smallest size, which leaves a few tens of picoseconds both ways
(run record Release 1.4).

Cycle counts
------------

The locked testbench fixes more than latency and rate. It holds the egress
load at 12 cycles after C0 (LOAD_EDGE), the gain output exactly 68 cycles
after a symbol's last beat (GAIN_DELAY) and the weight visibility WT_VISIBLE
within the 160 cycles by which the ``tones_1`` and ``repeat_lost`` vectors
space two beats of one tone. WT_VISIBLE is 155 at SOLVER_MULTS 7, so the
solver's output chain could take at most 5 more cycles. The model test
``test_wt_visible_within_locked_beat_spacing`` holds ``wt_visible()`` within
160 and fails with a sixth cycle added.

The covariance read-modify-write loop reads at C1 and writes at C16 on
single-port macros, and the next beat reads at C17. A stage added to that loop
would collide with the next read on every beat, so its blend and field paths
must close within their steps.

Timing at 7.5 ns
----------------

Release 1.3.1's layout meets 120 MHz with +0.632 ns of setup slack. The same
sources laid out as before and timed at 7.5 ns missed by up to 0.408 ns, in
the solver's operand select, its reciprocal, its multipliers and
accumulators, the combiner's multipliers and the covariance blend. Synthesis
and layout against 7.5 ns closed every one of these classes with the RTL
unchanged (run record Release 1.4, worst paths by class), so release 1.4 keeps
release 1.3.1's RTL, every cycle count and the covariance loop as they are.
The solver needs no added cycle and WT_VISIBLE stays 155.

The SRAMs bound the grade. Every read goes straight into a flop beside the
macro (section SRAM timing), and the clock tree takes the SRAM clock pins
ahead of the register leaves.

=============================================================  ==========
Item                                                           ns
=============================================================  ==========
Period                                                         7.5
SRAM clock taken early                                         +0.30
Clock-to-output at slow, derated                               -6.82
Setup uncertainty                                              -0.25
Capture flop setup at slow                                     -0.20
Derate of the unshared clock path and DOUT wire (estimate)     -0.15
Slack                                                          0.38
=============================================================  ==========

The lead is set within the skew goal. Skew over every sink is the lead plus
the spread of the register leaves above their mean, which was about 0.18 ns
in release 1.3, so a lead of at most 0.36 ns keeps the goal of 0.54 ns. The
read needs no lead to meet 7.5 ns on paper, and the lead of about 0.3 ns that
the tree gives is kept as margin for the capture flop's distance from the
macro.

Area
----

The synthesis at 7.5 ns comes first. It gave 56,232 cells and 897,631 um2 at
release 1.4, 56,487 cells and 901,463 um2 at release 1.5, and gives 56,137
cells and 897,443 um2 at release 1.6, 3,783 um2 above release 1.3's
893,660 um2 and within the floorplan check's band of
53 +- 0.5% (about 22,000 um2). Release 1.3's outline, pins and grid are
therefore kept, and no difference is recorded against release 1.3's abstract
(integration notes, section Outline and pins against release 1.3). Sizing the
core from the utilization would have made the die one site (0.48 um) wider
and moved every pin on the south edge by as much, which the outline check
showed on the first layout. The floorplan therefore keeps release 1.3's core
width of 2,232.00 um (setting ``CORE_WIDTH``) and derives the height from the
aspect ratio as before, which gives 53.04% at the floorplan.

The goals of both grades are set from the first layout of this synthesis,
before the release run. At grade 120 the goals of release 1.2 hold (64.0 mW
and 57,300 synthesized cells, against 61.20 mW and 56,224 cells, with 4.6% and
1.9% of room). At grade 133 the workload at 7.5 ns drew 67.98 mW, and the power
goal is 71.5 mW (5.2% of room), with the same cell goal.


Verification
============

The top-level testbench drives the block at its ports and checks every port
and register against the ports and registers document, with its own
prediction of resets, symbol ends, G and the status registers. ``+test=NAME``
selects a run and ``+case=NAME,...`` names vector cases of the model. The
``workload`` run takes its stimulus from the first case. After any other run
the testbench replays each case named, from both resets, and ``+test=cases``
replays the cases alone. The sign-off bench runs these twelve:

================  ====================  =======================================
``+test=``        ``+case=``            Content
================  ====================  =======================================
``workload``      ``sustained``         gapless stream with TONE_COUNT 512 for
                                        four symbols. It prints solve_cycles
                                        and latency_cycles and fails unless the
                                        latency is 16.
``registers``                           reset values and the unmapped space,
                                        patterns and clamps on every RW
                                        register, byte strobes, SLVERR, AW and
                                        W apart, held responses, a read
                                        accepted at the edge that carries out a
                                        write, random traffic, two short
                                        symbols. At the end the port is used
                                        with ``scan_mode`` high at the scan_clk
                                        pace, and no output may move between
                                        scan_clk edges.
``reset_core``                          ``rst_n`` alone during traffic, four
                                        times with the strobe at each phase,
                                        with a read or write in flight, a write
                                        accepted in the two clk_half edges
                                        before the ready outputs close (stored
                                        and kept), a request held through the
                                        reset (accepted at S+10) and a beat in
                                        the first cycle with ``in_ready`` high
``reset_port``                          ``s_axi_aresetn`` alone in mid-symbol
                                        with a read in flight, then a read and
                                        a write in the first cycle after its
                                        release
``backpressure``                        egress stalls, random ``out_ready`` and
                                        a long stop that fills the queue
``symbols``       ``repeat_lost``,      TONE_COUNT 1 and 512 from clamped
                  ``tones_1``,          writes, repeated and lost beats, a
                  ``tones_512``         write during a symbol, FREEZE_GAIN,
                                        GAIN_MAX below GAIN_MIN
``startup``       ``startup``           from reset with FREEZE_WEIGHTS set
                                        (every y from e0 weights), symbols with
                                        and without transmit, then symbols
                                        whose residual the bench knows, which
                                        check G and RESIDUAL exactly
``cases``         ``low_level``,        low input level at the largest
                  ``avg_extremes``      averaging factors, then AVG_COV 1 and
                                        AVG_COUP 2
``cases``         ``strong_group``,     one strongly coupled group of tones,
                  ``v_scale``           and tones that drive the solver's
                                        scaling of v to its edge
``silence``       ``silence``           a long silence in mid-symbol without a
                                        symbol end, then symbols with and
                                        without transmit
``cases``         ``power_spread``,     per-tone transmit power spread at a
                  ``defaults``          fixed G, and the register reset values
``sync_stretch``                        24 out-of-phase strobes while beats are
                                        in flight, every beat accepted and
                                        delivered
================  ====================  =======================================

``make test`` runs these in Verilator and in the four-state simulator, together
with the model tests, the unit testbenches of the unit sections and a
four-state run in which no control output may be unknown after reset.
``make signoff`` adds a scan shift through every chain of the final netlist.

.. include:: spec/model.rst
