Covariance unit
---------------

``sfs_cov`` keeps three running averages per tone: the covariance R of the
four receive samples, the coupling vector p (receive against the transmit
reference s) and the transmit power sigma_t^2. For every beat it forms the
products x x^H, x s* and \|s\|^2, reads the tone's old averages at C1, blends
the new products in, copies the result into the one-tone holding register at
C15 and writes it back at C16. Read, blend and write all fall inside the beat's
slot, so the same tone in the next slot reads the new words and needs no
bypass. The unit also runs the initialization sweep after the core reset.

We count 50 real products per beat, 48 on four shared 12x12 signed
multipliers and two on a squarer of their own:

- 4 diagonal terms \|x_i\|^2, two products each
- 6 off-diagonal terms R_ij = x_i conj(x_j) (i > j), four products each
- 4 coupling terms x_k conj(s), four products each
- \|s\|^2, two products

Every averaged field is the sum (or difference) of two products, so the four
multipliers feed two field blends per cycle. 24 fields take 12 cycles. The
squarer takes s.I and s.Q in turn, which keeps the twelve groups inside the
slot with four register stages each.

R and p are kept in block floating point, each with one exponent per tone:
16-bit mantissas for R and 13-bit mantissas for p. They keep about 13 and
12 significant bits at any receive and transmit level. At GAIN_MIN the
products are only a few thousand units, and a fixed scale of 2^-8 left the
diagonal of R at 3 to 9 LSB, noisy and often indefinite. The solver's
weights do not change when R or p is scaled, so the holding register passes
the mantissas on without the exponents. sigma_t^2 keeps a fixed scale.


Ports
~~~~~

=========================  ======  =====  ===============================================
Port                       Dir     Bits   Meaning
=========================  ======  =====  ===============================================
``clk_core``               in      1      clk_core_g
``rst_core_n``             in      1      core reset, asynchronous assertion
``beat_valid``             in      1      ingress beat valid, C0 to C4
``beat_data``              in      120    x0 to x3 and s, 12-bit I and Q each
``beat_tone``              in      9      tone index, the memory address
``sym_avg_cov``            in      4      AVG_COV of the beat's symbol
``sym_avg_coup``           in      4      AVG_COUP of the beat's symbol
``sym_loading``            in      4      LOADING of the beat's symbol
``sym_freeze``             in      1      FREEZE_WEIGHTS of the beat's symbol
``cov_mem0_*`` to          out/in         ``men``, ``wen``, ``ren``, ``addr[8:0]``,
``cov_mem3_*``,                           ``din[63:0]`` out and ``dout[63:0]`` in, one
``coup_mem0_*``,                          set per memory instance
``coup_mem1_*``
``init_active``            out     1      sweep running (to the combiner)
``init_addr``              out     9      address written by the sweep in this cycle
``init_done``              out     1      sweep finished, a level (to the ingress)
``hold_valid``             out     1      the holding register has a tone
``hold_tone``              out     9      its tone index
``hold_r``                 out     256    R mantissas, {cov_mem3, cov_mem2, cov_mem1, cov_mem0}
``hold_p``                 out     128    p mantissas and sigma_t^2 (Holding register)
``hold_loading``           out     4      the beat's LOADING
``hold_freeze``            out     1      the beat's FREEZE_WEIGHTS
``hold_take``              in      1      one-cycle pulse from the solver
=========================  ======  =====  ===============================================

All six memories see the same enable, address and timing, but each has its own
port set so that every pair's read-modify-write loop can sit at its own channel
mouth.


Fields
~~~~~~

One product unit is one LSB of x_i.I x_j.I. A product of two 12-bit samples
lies in [-4,192,256, 4,194,304] units, and a sum of two in [-8,384,512, 2^23].
The memory words keep the layouts of the memory table, with the two exponents
in the four bits above the p mantissas.

=============  =========  ===========  ===================================  ==================
Field          Bits       Value        Product sum                          Exponent
=============  =========  ===========  ===================================  ==================
R_ii           16         m 2^eR       x_i.I^2 + x_i.Q^2                    eR, 0 to 10
R_ij.I         16         m 2^eR       x_i.I x_j.I + x_i.Q x_j.Q            eR
R_ij.Q         16         m 2^eR       x_i.Q x_j.I - x_i.I x_j.Q            eR
p_k.I          13         m 2^ep       x_k.I s.I + x_k.Q s.Q                ep, 0 to 12
p_k.Q          13         m 2^ep       x_k.Q s.I - x_k.I s.Q                ep
sigma_t^2      16 (U)     m 2          s.I^2 + s.Q^2                        fixed
=============  =========  ===========  ===================================  ==================

eR is ``u_coup_mem1[55:52]`` and ep is ``u_coup_mem0[55:52]``. The sweep
leaves both at 0 with all mantissas 0.


Averaging and dither
~~~~~~~~~~~~~~~~~~~~

Each field is blended with the factor 2^-k, where k is AVG_COV for R and
AVG_COUP for p and sigma_t^2:

    new = old + floor((P - old + r) / 2^k)

r is a dither of k bits, the low k bits of a 13-bit draw from the LFSR. Its
mean (2^k - 1) / 2 makes the floor an unbiased rounding, so an increment far
below 2^k still moves the average by the right amount on average. Without it
the floor rounds every negative increment away from zero and the average
settles low.

For R and p, P is the product sum at exponent e, in field LSBs. Each of the two
products a and b is first aligned on its own to half LSBs, rounding down, and
the sum is then rounded half up:

    H = floor(2 a / 2^e) +- floor(2 b / 2^e),    P = floor((H + 1) / 2)

The subtracted product is aligned before its sign is applied. At e = 0, P is
the exact sum. For sigma_t^2, P = min(floor((\|s\|^2 + 1) / 2), 65,535), which
saturates whenever \|s\|^2 is 131,071 or more (s above about -15 dBFS).
sigma_t^2 only feeds the solver's floor, so the saturation costs nothing.

The unit computes the same value with one adder per field:

    T = 2 old (2^k - 1) + H + 2 r + 1,      new = floor(T / 2^(k+1))

and for sigma_t^2, T = old (2^k - 1) + P + r, new = floor(T / 2^k). The model's
unit tests check that the forms agree. The new value lies between old and P,
so it needs no limit, and with k at least 1 a blended R diagonal or p value
fits 24 bits before normalization.

The blend adder is 28 bits wide. H lies within +-2^24. R is blended at k up to
8, where old can have 17 bits after a move to a new exponent, and p at k up to
13 with a 13-bit old. \|T\| then stays below 2^27 in both cases (at most
83,877,889, for p at k = 13). For sigma_t^2, old and P are at most 65,535 and r
at most 2^k - 1, so T is at most 2^(16+k) - 1, and its adder takes 16 +
AVG_COUP_MAX bits, 29 at AVG_COUP 13. The 25-bit sigma_t^2 adder of release
1.0.1 would wrap from k = 10, and a 28-bit one at k = 13.


Exponents
~~~~~~~~~

The diagonal and p are blended at the tone's stored exponents and then
normalized. With b the largest bit length of the blended values (the ones'
complement magnitude v XOR sign for p; the diagonal is never negative) and N
the target length, 14 for R and 12 for p:

- b above N: every value is shifted right arithmetically by b - N (rounding
  down) and the exponent rises by b - N.
- b below N and the exponent above 0: every value is shifted left by one and
  the exponent falls by one.
- otherwise the values are kept.

The exponent therefore follows a rising level at once and a falling one by one
step per update, which is as fast as the average can fall at a factor of 1.
A tone whose level is steady has its largest diagonal in [8,192, 16,383] and
its largest p mantissa magnitude in [2,048, 4,095] whenever the exponent is
above 0. Because P 2^e is at most 2^23, eR never rises above 10 and ep never
above 12 (the corner sample -2048-2048j gives m = 8,192 at eR = 10 and
m = 2,048 at ep = 12), so the exponents need no limit. An earlier trial that
moved the exponent by one step per update had to saturate p after a level
step, which turned the direction of p and cost F1 its null.

The diagonal alone sets eR. The off-diagonals are blended straight at the new
exponent eR', with the old mantissa moved to it first (shifted right by
eR' - eR, rounding down, or left by one on a fall) and the products aligned to
eR'. The holding register loads at C15, right after the last off-diagonal
blend, and this order leaves no cycle for a normalization after it. The
off-diagonals still fit their fields. In exact arithmetic every average of
outer products is positive semidefinite, so \|R_ij\| is at most sqrt(R_ii R_jj),
which the largest diagonal bounds. The dithered rounding moves a stored value
from its exact average by less than 2^k LSB, which is at most 3% of the
largest diagonal once eR is above 0, against the factor of two that the
target of 14 bits leaves in a 16-bit field. The model asserts the field range
on every blend.


Dither generator
~~~~~~~~~~~~~~~~

=============================  ==================================================
Item                           Value
=============================  ==================================================
Type                           32-bit Fibonacci LFSR, shifting towards bit 31
Polynomial                     x^32 + x^22 + x^2 + x + 1 (maximal length)
Feedback                       new bit 0 = bit 31 xor bit 21 xor bit 1 xor bit 0
Reset value (``rst_core_n``)   0x9E3779B9
Advance                        16 steps at each of the 12 blend edges (C4 to C15)
                               of a beat, 192 steps per beat, none otherwise
=============================  ==================================================

Each draw has 13 bits (``AVG_COUP_MAX`` of ``sfs_cov``), and a blend uses its
low k. The low byte is the draw of release 1.0.1, so the dither at k up to 8 is
exactly that of release 1.0.1. The five bits above it are taken from the upper
half of the state, from bits that no other draw takes in the steps where they
are used. Release 1.0.1 never draws state[23:16], and draws state[31:24] only
for sigma_t^2 in step 3:

===========  ============  =============  =========================================
Draw         Bits [7:0]    Bits [12:8]    Bits [12:8] used by
===========  ============  =============  =========================================
unit A       state[7:0]    state[20:16]   p0 to p3, steps 5 to 8, AVG_COUP 9 to 13
unit B       state[15:8]   state[28:24]   p0 to p3, steps 5 to 8, AVG_COUP 9 to 13
sigma_t^2    state[31:24]  state[20:16]   the blend at step 4, AVG_COUP 9 to 13
===========  ============  =============  =========================================

Here state is the generator state in the step of the blend (steps 3 to 14), and
for sigma_t^2 the state in step 3 (C3 to C4), kept for one step. In step 3 both
units blend R at k = AVG_COV (at most 8), so bits [12:8] of their draws are
masked, and state[20:16] is left to sigma_t^2. The state moves 16 places per
blend edge, so state[31:16] in one step is state[15:0] of the step before, and
bits [12:8] of a p draw repeat bits [4:0] of the same unit's draw one step
earlier. Every draw is still uniform and the rounding unbiased, but the dithers
of consecutive p fields are correlated at AVG_COUP above 8. The convergence
test of the section Factor ranges runs with these draws.

Because the generator moves only with beats, the sequence of draws depends on
the beat order alone, and the model keeps the same state across beats.


Sizing sigma_t^2
~~~~~~~~~~~~~~~~

sigma_t^2 only decides whether a tone has transmit: the solver holds the
weights while it is below 16. With the scale 2^-1 the floor is a mean
\|s\|^2 of 32 (s at about -51 dBFS, 5.7 LSB rms). At -36 dBFS, the lowest
transmit level of the block runs (GAIN_MIN 0x008), the model's smallest
sigma_t^2 over 4,000 beats is at least 32 at AVG_COUP 1, 2, 4 and 8, and after
the transmit stops sigma_t^2 falls below 16 (the model's tests check both).
Neither is checked above 8. At AVG_COUP 12 sigma_t^2 takes 16 times as long
as at 8 to fall after the transmit stops.


Factor ranges
~~~~~~~~~~~~~

============  =======  =====  ===================================================
Register      Range    Reset  Limit
============  =======  =====  ===================================================
AVG_COV       1 to 8   4      R uses 8 bits of each draw, because at step 3
                              sigma_t^2 takes bits [12:8] of unit A's. 0 would
                              make R a single outer product.
AVG_COUP      1 to 13  13     13-bit draw, sigma_t^2 adder of 16 + k bits
============  =======  =====  ===================================================

The register port clamps writes to these ranges. The model's convergence test
feeds x = h s + n at -30 dBFS, where 0 dBFS is a full-scale complex tone
(\|x\|^2 = 2^22), with s at the same level, \|h_k\| from 0.5 to 0.8 and noise
3 dB below s. At the largest factors, AVG_COV = 8 and AVG_COUP = 13, it lets
the averages settle for 12 x 2^13 beats and then averages the stored values
(as m 2^e) over 400 x 2^13 beats (model test
test_converges_at_minus_30_dbfs_at_largest_factor; release 1.0.1, with both at
8, gave R_ii -0.02 to 0.00 dB and errors of 0.5% and 0.6%):

==============================  =============  ==================
Quantity                        Limit          Model
==============================  =============  ==================
R_ii, each                      within 1 dB    -0.00 to +0.00 dB
p_k magnitude, each             within 1 dB    -0.01 to +0.01 dB
sigma_t^2                       within 1 dB    -0.00 dB
R error, Frobenius              12.2% (1 dB)   0.1%
p error, vector norm            12.2% (1 dB)   0.1%
==============================  =============  ==================

The settled mean is unbiased. At -30 dBFS eR stays at 0 and the diagonal of R
is a few thousand units, so the scatter of a single stored value is set by the
signal and not by the field.

A factor above 8 needs a draw of as many bits. With the 8-bit draw and the
factor limit lifted in the model, every blend at k = 10 rounds down by
(2^k - 1) / 2 - 127.5 LSB on average, the fields settle about 2^(k-1) LSB
low, and the test fails with R and p errors of 20% (212% and 662% at 13). With
a draw of k bits and AVG_COV raised with AVG_COUP it passes at 10, 11, 12 and
13 (R errors 0.4%, 0.3%, 0.1% and 0.1%; p error 0.2% at 13; R_ii, p_k and
sigma_t^2 within 0.02 dB at 13), from ``python3 -m model.own_loop_tail
--stages convergence --k-max 13``.


Slot schedule
~~~~~~~~~~~~~

Step n runs from core edge Cn to Cn+1. Each product group passes four
register stages, one per step:

- operands selected from the ingress register and registered
- products of the four 12x12 multipliers registered
- the two products of each unit aligned to the group's exponent and summed
  (the half-LSB sum H)
- the blend adder, old value and dither added to H, registered in the field

Group n therefore has its operands at Cn, its products at Cn+1, H at Cn+2
and its blended fields at Cn+3. The operand selects are decoded one step ahead,
and the idle step 0 selects group 1, so that its operands are taken in the
cycle that ends at C1, while the core first sees the beat. Unit A forms
a.I b.I + a.Q b.Q and unit B a.Q b.I - a.I b.Q (a sum of squares in the two
diagonal groups). \|s\|^2 has a squarer of its own, which takes s.I and s.Q
in turn. It is rounded and limited at C4 and blended at C5 in an adder of its
own, with the draw of the first blend cycle kept for it.

====  ========  ========  =====================================  =======================
Step  Operands  Products  Blend, normalization                   Memory, holding
====  ========  ========  =====================================  =======================
0     R00, R11                                                   read at C1
1     R22, R33  R00, R11  s.I squared
2     p0        R22, R33  s.Q squared; R00, R11 H                ``dout`` flops at C2
3     p1        p0        R00, R11; R22, R33 H; \|s\|^2 rounded
4     p2        p1        R22, R33; sigma_t^2
5     p3        p2        p0; eR' decided
6     R10       p3        p1; R00, R11 normalized
7     R20       R10       p2; R22, R33 normalized
8     R21       R20       p3
9     R30       R21       R10; ep' decided
10    R31       R30       R20; p0 normalized
11    R32       R31       R21; p1 normalized
12              R32       R30; p2 normalized
13                        R31; p3 normalized
14                        R32                                    holding register at C15
15                                                               write at C16
====  ========  ========  =====================================  =======================

The table names, for each step, the group whose operands, products, H or
blend are registered at its end (H steps are shown only where they matter).
Every old value is selected from ``dout`` one step ahead of its blend into a
register, and for an off-diagonal moved to eR' on the way. The ``dout`` flops
sit at the macro pins, so the wire from the memory column to the blend logic
gets a cycle of its own. Only the exponent eR of group 1 goes from ``dout``
to the aligners in the same cycle, and both exponents and the old
sigma_t^2 are copied into local registers at C3 for every later use. The
diagonals and the eight p values wait in two register chains. After its
exponent is decided, a chain passes two values per step through the two
shared normalizers and puts them back at its tail, so it is in order again
when done. The holding register loads at C15 from the blended values, with
R32 taken from the blend outputs in the same cycle. The blended values stay
until the next beat blends them again, and the write at C16 takes them
together with the two new exponents.

- Read at C1: ``ren`` = ``beat_valid`` and not ``seen``, where ``seen`` is
  ``beat_valid`` registered in the core, and the address is ``beat_tone``.
- Write at C16: ``wen`` with ``beat_tone``. A beat accepted at C16 changes
  the address only after that edge and reads at C17, so it sees the new words.
- ``dout`` goes straight into the C2 flops with no logic in between.


Holding register
~~~~~~~~~~~~~~~~

The holding register takes the updated R, p and sigma_t^2, the tone index and
the beat's LOADING at C15 and sets ``hold_valid``. It takes the beat's
FREEZE_WEIGHTS into ``hold_freeze`` at the same edge, so the solver applies the
bit of the tone's own symbol even when it takes the tone after the next beat's
acceptance. ``hold_r`` is the four cov
words exactly as written, 16-bit R mantissas in the memory layout. ``hold_p``
keeps the solver's layout, {sigma[15:8], p3.Q, p3.I, p2.Q, p2.I} above
{sigma[7:0], p1.Q, p1.I, p0.Q, p0.I} with 14-bit fields (p0.I in bits 13:0).
Each field holds the 13-bit mantissa sign-extended. Neither exponent is passed
on, because the weights do not change when R or p is scaled, and the loading
delta is relative to trace(R). The model gives the p view as ``hold_words``.
``hold_take`` clears ``hold_valid`` unless a new tone loads at the same edge.
A tone the solver has not taken is overwritten by the next one. The contents
stay unchanged between loads.


Initialization sweep
~~~~~~~~~~~~~~~~~~~~

``init_active`` is set by ``rst_core_n`` and stays high for the first 512
core edges after the reset is released. At each of them all six memories
write the write-data registers at ``init_addr``, which counts from 0 to 511.
The core reset clears those registers (the blended values, sigma_t^2 and
both exponents), and no beat can load them before ``init_done``, so the sweep
writes 0 everywhere and leaves both exponents at 0. ``init_done`` is the
inverse of ``init_active``. The combiner writes w = e0 into the weight memories
at the same edges. The memories are also written at address 0 while the reset
is held, which is harmless.


Clock gates
~~~~~~~~~~~

Every register bank of 8 bits or more that loads on a condition is clocked
through its own ``sfs_clock_gate``, with ``scan_en`` as the test enable. In the
enables, step is the slot step counter, and reset means that ``rst_core_n`` is
low. Banks with an asynchronous reset keep it, and their gates also open while
the reset is held, because a reset held from power-up makes no falling edge in
simulation.

===================================  ==========================================  =====  ==========================================
Gate                                 Registers                                   Bits   Enable
===================================  ==========================================  =====  ==========================================
``u_gate_sweep``                     ``init_addr``                               9      ``init_active``, a register
``u_gate_square``                    ``square_first``                            23     step 2, a decode of the step counter
``u_gate_power``                     ``power``                                   16     step 3, a decode
``u_gate_copy``                      ``r_exponent_old``, ``p_exponent_old``,     24     step 2, a decode
                                     ``sigma_old``
``u_gate_dither``                    ``sigma_dither``                            13     step 3, a decode
``u_gate_sigma``                     ``sigma``                                   16     step 4 or reset
``u_gate_r_decision``                ``r_grow``, ``r_shrink``, ``r_up``,         10     step 5 or reset
                                     ``r_exponent_new``
``u_gate_p_decision``                ``p_grow``, ``p_shrink``, ``p_up``,         10     step 9 or reset
                                     ``p_exponent_new``
``u_gate_diagonal_head``             ``diagonal[0:1]``                           48     step 3, ``normalize_r`` (a register) or
                                                                                        reset
``u_gate_diagonal_tail``             ``diagonal[2:3]``                           48     step 4, ``normalize_r`` or reset
``g_coupling[k].u_gate_coupling``    ``coupling_value[2k:2k+1]``, k = 0 to 3     4x48   step 5 + k, ``normalize_p`` (a register)
                                                                                        or reset
``g_off_field[k].u_gate_off_field``  ``off_field[2k:2k+1]``, k = 0 to 5          6x32   step 9 + k or reset
``u_gate_hold_tag``                  ``hold_tone``, ``hold_loading``,            14     step 14, a decode
                                     ``hold_freeze``
``g_hold_r[k].u_gate_hold_r``        ``hold_r[64k+63:64k]``, k = 0 to 3          4x64   step 14, a decode
``g_hold_p[k].u_gate_hold_p``        ``hold_p[64k+63:64k]``, k = 0 to 1          2x64   step 14, a decode
Total, 27 gates                      flip-flops behind a gate, of the unit's     999
                                     1,808
===================================  ==========================================  =====  ==========================================

The rest load every cycle, except four registers that keep their multiplexer.
``cov_less`` and ``coup_less`` load at the beat's start but hold only 7 bits,
and ``init_active`` and ``hold_valid`` are single bits. The dither generator
(``u_lfsr.state``, 32 bits) also keeps its multiplexer. Its reset value is not
zero, so with its gate closed during the reset it would start at zero in a
simulation whose reset makes no edge. With its gate opened by the reset, it
moves one step at the release in the unit bench, where the release is seen at
the clock edge itself.
