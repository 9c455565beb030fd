Weight solver
-------------

``sfs_solver`` turns the holding register's R, p and sigma_t^2 into the tone's
four weights

    z = (R + delta I)^-1 p,        w = e0 - z conj(p0) / q,        q = p^H z

with delta = max(trace(R) >> LOADING, 1). Every LOADING from 0 to 15 is
solved, and the register range is 2 to 12 (``LOADING_MIN`` and ``LOADING_MAX``
in the model). The scale makes w^H p = 0 whatever the tone's power, so the
learned coupling is nulled. We solve by an LDL^H factorization of A = R +
delta I, forward substitution y = L^-1 p, diagonal scaling v = D^-1 y and
back substitution z = L^-H v. The scale q = p^H A^-1 p is formed from the
forward side as q = y^H D^-1 y = Re(sum of v_k conj(y_k)), which is real and
positive for a positive definite A, so that q is ready while the back
substitution still runs.

The solver shares ``SOLVER_MULTS`` signed 18x18 multipliers among several tones
in flight. Each tone follows the same fixed modulo schedule, and a tone starts
every II core cycles at most, so the interval II sets the throughput and the
schedule sets the latency. The bit-exact model is ``model/solver.py``, whose
``schedule()`` also writes the schedule tables ``sfs_solver_schedule7`` and
``sfs_solver_schedule8`` (``python3 -m model.solver rtl``).


Ports
~~~~~

==================  ===  =====  ==================================================
Port                Dir  Bits   Meaning
==================  ===  =====  ==================================================
``clk_core_g``      in   1      core clock
``rst_core_n``      in   1      core reset, asynchronous assertion
``hold_valid``      in   1      the holding register has a tone
``hold_tone``       in   9      its tone index
``hold_r``          in   256    R, {cov_mem3, cov_mem2, cov_mem1, cov_mem0}
``hold_p``          in   128    p and sigma_t^2, {coup_mem1, coup_mem0}
``hold_loading``    in   4      LOADING of the tone's beat
``hold_take``       out  1      one-cycle pulse, the tone is taken at this edge
``freeze_weights``  in   1      ``hold_freeze``, the held tone's FREEZE_WEIGHTS
``wt_wr_valid``     out  1      a weight write is waiting
``wt_wr_tone``      out  9      its tone
``wt_wr_data``      out  128    weights, {wt_mem1, wt_mem0}
``wt_wr_ready``     in   1      the combiner takes the write at this edge
``solve_count``     out  32     completed solves, written or held
==================  ===  =====  ==================================================


Start grid and holding register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A one-hot ring ``slot`` of II bits rotates in every cycle and has bit 0 set
after reset, so that the offset of the grid is the position of its set bit and
every decode of the schedule is a register output. In every cycle with offset 0
the input stage copies the holding register
(R, p, sigma_t^2, tone, LOADING and ``freeze_weights``), and if ``hold_valid``
is set ``hold_take`` is high in that cycle. A cycle with offset 0 and no tone
starts an empty slot, which runs through the schedule with its valid flag
clear. Frame time 0 of a tone is its take cycle, and every step of the schedule
below is fixed in frame time.

The covariance unit loads the holding register at C15 of every beat, and
beats are at least 16 core cycles apart. With II of 16 or less every tone is
therefore taken before the next one loads, at most II - 1 cycles after it
loaded, and no tone is ever skipped. The unit test shows this at the full
rate with the load moving against the grid.

``freeze_weights`` is the holding register's ``hold_freeze`` and is sampled at
the take with the rest of the tone, so a take after the next beat's acceptance
(up to 15 cycles after C16) still applies the FREEZE_WEIGHTS of the tone's own
symbol.


Formats
~~~~~~~

Every value in the datapath is an integer. A stored value is a 17-bit two's
complement word saturated to +-65535, so that the sum of two words always fits
an 18-bit multiplier operand. The table gives the fraction bits of each kind.

=====================  ======  =========  ==========================================
Value                  Width   Fraction   Range and note
=====================  ======  =========  ==========================================
A (a_ij)               17      16         largest diagonal in [0.5, 1)
p (normalized)         17      14         largest component in [0.5, 1)
U (column before L)    17      16         \|U_ij\| <= sqrt(A_ii D_j) < 1
L                      17      11         +-32
y (forward result)     17      14
D partial              17      16         partial sums of D_2 and D_3
D (to the reciprocal)  24      24         unsigned, positive
1/D, 1/q mantissa m    17      16         unsigned, (1, 2); bit 16 is always set
                                          and only bits 15:0 are stored
exponents e            7       0          signed
v, z                   17      14         largest v just below 2^-1 (V_HEADROOM 2)
q = Re(y^H D^-1 y)     24      21         unsigned, to the reciprocal
c mantissa             17      14         conj(p0) m_q
w                      16      13         Q3.13, saturated to +-32767
pivot floor            16      16         normalized delta, see below
=====================  ======  =========  ==========================================


Input stage
~~~~~~~~~~~

The input stage works on its copy of the holding register from frame time 1
to frame time 12. The trace, the largest diagonal and the p magnitude are
formed in frame time 1, delta in 2, the shift of A in 3, and from frame time
4 on three shared shifters normalize three values a cycle in the order of
their first use. The diagonals all pass the first shifter, which adds delta to
them on the way. Each value is written into the store at the end of its frame
time.

==========  ==============================================
Frame time  Values
==========  ==============================================
4           A_00, pivot floor (from delta), A_10.re
5           A_10.im, A_20
6           A_30, p_0.re
7           p_0.im, A_11, A_21.re
8           A_21.im, A_31
9           p_1, A_32.re
10          A_32.im, p_2
11          p_3, A_22
12          A_33
==========  ==============================================

1. Diagonal d_n = max(R_nn, 0), trace = sum of d_n, delta = max(trace >>
   LOADING, 1), A_nn = d_n + delta. Any LOADING 0 to 15 is handled.
2. a_shift = 15 - msb(max(d_n) + delta), from -2 to 15. Every A entry
   (diagonal and the twelve off-diagonal fields) becomes floor(v 2^a_shift),
   saturated to +-65535.
3. p: with m the OR of the ones' complement magnitudes (v XOR sign) of the
   eight 14-bit components, p_shift = 14 - bitlength(m), from 1 to 14, and each
   component becomes v << p_shift.
4. Pivot floor = max(16, (delta normalized as in step 2) << 8), at fraction 24.
   The store keeps the normalized delta (16 bits), and the reciprocal appends
   the eight zero bits and raises the result to 16.
5. q_bias = a_shift + 12 - 2 p_shift, kept for the floor on q.
6. The tone is usable if sigma_t^2 >= 16 (SIGMA_FLOOR) and p is not all zero.

w does not change when A or p is scaled by a power of two, so the shifts are not
undone anywhere.


Groups and rounding
~~~~~~~~~~~~~~~~~~~

Every product belongs to a group, which runs on one multiplier in consecutive
cycles and ends in one or two results (the re and im lanes). A product is

    X = x1 +- x2,   Y = y1 +- y2,   P = X Y

with the pre-adds done before the operand registers, and it is added to each
lane's 38-bit accumulator, which holds any group exactly. The sign of a product
is the same in every lane it reaches. Either port of a pre-adder may be empty,
and the product's sign is made by the order of the two terms of a factor or by
a lone term taken from the second port with its sign, so no product needs a
negation of its own. The multiplier registers the whole 36-bit product. A
complex product takes three multiplications:

    (a + jb)(c + jd):  k1 = c (a + b),  k2 = a (d - c),  k3 = b (c + d),
    re = k1 - k3,  im = k1 + k2

with the signs of d and of the whole product set for conjugates and for
subtraction. The two factors of a product can go to either side of the
multiplier and the two terms of a factor to either port, as long as the sign
comes out right, and the schedule generator picks the arrangement that lets
each operand port choose among the fewest stored values.

Each lane is rounded half up and saturated at the end of the group:

    result = sat17( (acc + 2^(s-1)) >> s )

with an arithmetic shift and s >= 1. The rounding term 2^(s-1) is loaded into
both lanes with the first product of the group, together with the base (a
stored value shifted left by 11, 0 when the group has none), so that the result
is a plain shift. The weight w0 also loads 2^(s+13) into its re lane, which
adds 8192 (1.0) after the shift. This equals the model's form
((acc >> (s - 1)) + 1) >> 1. A shift above 37 (possible only for v, a single
product below 2^35, which then rounds to 0) is taken as 37, so that the
rounding term stays inside the accumulator. Pivots and q are not saturated to
17 bits but clamped to [0, 2^24 - 1] for the reciprocal.

=================================  ====================  ===========  ==================
Step                               Products of a group   Base         s
=================================  ====================  ===========  ==================
L_ij = U_ij m_j 2^e_j              1 (one part)          none         21 - e_j
D_j - Re(U_jk L_jk*) (one term)    2                     D partial    11, last 3
U_ij - U_ik L_jk* (one term)       3                     U partial    11
y_j - L_jk y_k (one term)          3                     y partial    11
v_j = y_j m_j 2^(e_j - G)          1 (one part)          none         16 + G - e_j
q = sum Re(v_k y_k*)               8                     none         7
z_i - L_ki* z_k (one term)         3                     z partial    11
c = conj(p0) m_q                   1 (one part)          none         16
w_i = e0 - z_i c 2^e_q             3                     none (+1.0)  15 - e_q
=================================  ====================  ===========  ==================

A sum of several terms (U, y, z and the pivots) is a chain of groups, each
term one group on the previous partial, so that a term starts as soon as its
own operands are ready and the diagonal and the column's U values are used
early. The first partial has A_jj (A_ij, p_j, v_i) as its base. The partials
are rounded and saturated like any result, and the last group of a pivot goes
to the reciprocal at shift 3. Column 0 needs no group: U_i0 = A_i0, D_0 = A_00
and y_0 = p_0. In the sum for q, y_0 is p_0.


Reciprocal
~~~~~~~~~~

``sfs_recip`` takes a new divisor in every cycle and has no multiplier. The
input x (24 bits) is first raised to the floor (the pivot floor for D, 16 for
q). With n the leading zeros of x in 24 bits, the divisor is
d = (x << n) >> 7, in [2^16, 2^17). Nine restoring radix-4 steps then form
floor(2^33 / d): starting from r = 2^15, each step takes 4r, picks the largest
digit of 3, 2, 1 whose multiple of d fits (0 if none) and subtracts it. The
first digit is 2 for d = 2^16 and 1 otherwise, so it needs no compare, and
the second takes 3d as two subtrahends while 3d is formed for the later
digits. Every other step keeps d and 3d and forms the three differences side
by side, so that a step is one subtract and a select. The quotient saturates to
2^17 - 1 and is the mantissa m. The exponent is e = n + F - 24 with F the
input's fraction bits (24 for D, 21 for q), so that 1/x = m 2^(e - 16) to
within one unit of m.

Its input and floor are registers that the schedule loads in the cycle before
the start, the input from a unit's accumulator (or from the store for D_0).
The unit takes x at frame time t and its m and e are readable at t + 9: one
stage for the floor, the leading zeros and the normalization, one for the
first two digits, and seven digit stages of which the last feeds the stored
result directly.

The five reciprocals of a tone (D_0 to D_3 and q) must start at five
different offsets, so the reciprocal bound on II is 5 cycles. A pivot below the
pivot floor (possible only when rounding or a non-positive R makes A
indefinite) is raised to it, which keeps L and v bounded.


Diagonal scale
~~~~~~~~~~~~~~

The back substitution works on v = D^-1 y scaled by 2^-G. At frame time 69
(M = 7) ``sfs_solver_vscale`` forms, for each column j, t_j = e_j + b_j with b_j
the larger ones' complement bit length of the two parts of y_j (p_0 for j = 0),
and registers them. In the next cycle it forms G = max(t_j) + V_HEADROOM - 14,
the shifts G - e_j and q_base = G + q_bias - 1, which are written at the end
of frame time 70. This puts the largest v component just below 2^-1 and
leaves two bits for the growth in the back substitution.


Floors and the write
~~~~~~~~~~~~~~~~~~~~

A tone's weights are written only if all of these hold. Otherwise the tone
keeps its previous weights. The solve counts in either case.

- The tone is usable (sigma_t^2 >= 16 and p not zero).
- q > 0 and e_q <= 14, so that the final shift 15 - e_q is at least 1.
- p^H A^-1 p in field units is at least 2^-10 (Q_FLOOR_EXP), tested as
  q_base - e_q >= -10.
- No result of the tone saturated: every stored result (U, L, y, v, z, c and
  the partials of the U, y and z chains) lies within +-65535 before
  saturation, q is below 2^24 and every weight lies within +-32767.
- FREEZE_WEIGHTS of the tone's symbol, held with the tone, is clear.

The overflow rule matters in the learning phase. After a few averages R is
often indefinite, the pivot floor then replaces negative pivots, and the
exact weights of the resulting matrix can be far outside Q3.13. Saturating
them instead gave \|w^H p\| / \|p\| of +8.5 dB in one such tone at LOADING 6. Note
that floored pivots do not harm the null by themselves. Any positive pivots
and any L define the Hermitian positive definite matrix L D L^H, which the
forward and back substitutions invert consistently, and q = y^H D^-1 y is
p^H (L D L^H)^-1 p of the same matrix, so w^H p is zero up to rounding whenever
no value saturates. A saturated value breaks that, and the tone keeps its
previous weights instead.

Every tone in flight has a keep flag, which moves with its other values. The
input stage sets it for an unusable or frozen tone, every unit sets it one
cycle after it rounds a result that it saturates (for a pivot or a pivot
partial, none; for q, a value of 2^24 or more), and the q floor sets it in the
cycle that the reciprocal of q is written. The weights' own range check is made
at the write.

The weights are packed as {wt_mem1, wt_mem0}, w0.I in bits 15:0. At the end of
the output frame time (123 at M = 7, 126 at M = 8) a valid tone with its keep
flag clear and every weight in range raises ``wt_wr_valid``, which stays high
until the combiner takes the write. There is no separate write buffer. The
weights and the tone stay in the value store for the two cycles after the
output frame time (where the tone's chain shifts in that time, the slot picks
its copy), and the combiner blocks at most one cycle per beat, so the write is
always taken from the store before the next tone's values arrive. Assertions
check that a request is never blocked twice in a row and that a new request
never meets a waiting one. ``solve_count`` counts every valid tone one cycle
after its output frame time.


Product count
~~~~~~~~~~~~~

===============================  =====  ===================================
Step                             Real   Made of
===============================  =====  ===================================
Factorization                    36     L: 6 x 2, D: 2 + 4 + 6, U: 3 x 3
Forward substitution             18     6 complex products
Diagonal scaling                 8      4 complex x real
q = y^H D^-1 y (real part)       8      4 x 2
Back substitution                18     6 complex products
Final scaling                    14     c: 2, w: 4 complex products
Total                            102
===============================  =====  ===================================

II = max(ceil(102 / SOLVER_MULTS), 5):

============  ====  ================================================
SOLVER_MULTS  II    Note
============  ====  ================================================
4             26    above 16, rejected at elaboration
5             21    above 16, rejected at elaboration
6             17    above 16, rejected at elaboration
7             15    default
8             13
============  ====  ================================================

The schedules for 4 to 6 exist in the model, but the rotating skip that a
slower solver needs would sit in the holding register, which this unit does
not own, so ``sfs_solver`` rejects those values at elaboration. With them a
tone arriving while the holding register still held an unstarted tone would
replace it, and the choice of which tone to refresh would have to rotate so
that no tone goes unrefreshed for more than two symbols.


Modulo schedule
~~~~~~~~~~~~~~~

The model places the groups in program order, each at the earliest frame time
at which its operands are ready, on a multiplier whose offsets are free for the
whole group. It keeps a window for the eight-product q group from the start, and
takes the best of 64 orderings by latency and then by stored bits. The grid
gives, for M = 7, which group uses each multiplier at each offset (group/k is
the group's product k, a and b mark the partials of a chain, r and i the parts).

.. table:: Multiplier use by offset, SOLVER_MULTS = 7

  ====  ====  =====  =====  =====  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====
  unit  0     1      2      3      4       5       6       7      8      9      10     11     12     13     14
  ====  ====  =====  =====  =====  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====
  0     l20r  v2i    .      l31r   d1/0    d1/1    l32r    l32i   y3a/0  y3a/1  y3a/2  y3/0   y3/1   y3/2   v2r
  1     l10i  v3r    ci     l31i   u21/0   u21/1   u21/2   d2/0   d2/1   z2/0   z2/1   z2/2   z0a/0  z0a/1  z0a/2
  2     l30r  v3i    .      l21i   u31/0   u31/1   u31/2   y2/0   y2/1   y2/2   d3/0   d3/1   z0/0   z0/1   z0/2
  3     l10r  cr     .      l21r   y1/0    y1/1    y1/2    d3a/0  d3a/1  y3b/0  y3b/1  y3b/2  w3/0   w3/1   w3/2
  4     l20i  z0b/0  z0b/1  z0b/2  u32a/0  u32a/1  u32a/2  u32/0  u32/1  u32/2  v0i    v1i    w2/0   w2/1   w2/2
  5     l30i  z1/0   z1/1   z1/2   d2a/0   d2a/1   y2a/0   y2a/1  y2a/2  z1a/0  z1a/1  z1a/2  w0/0   w0/1   w0/2
  6     q/0   q/1    q/2    q/3    q/4     q/5     q/6     q/7    d3b/0  d3b/1  v0r    v1r    w1/0   w1/1   w1/2
  ====  ====  =====  =====  =====  ======  ======  ======  =====  =====  =====  =====  =====  =====  =====  =====

.. table:: Group start times, SOLVER_MULTS = 7

  =====  ========  ====  =====  ======  ========
  group  products  unit  start  offset  readable
  =====  ========  ====  =====  ======  ========
  l20r   1         0     15     0       19
  l10i   1         1     15     0       19
  l30r   1         2     15     0       19
  l10r   1         3     15     0       19
  l20i   1         4     15     0       19
  l30i   1         5     15     0       19
  d1     2         0     19     4       24
  u21    3         1     19     4       25
  u31    3         2     19     4       25
  y1     3         3     19     4       25
  u32a   3         4     19     4       25
  d2a    2         5     19     4       24
  y2a    3         5     21     6       27
  d3a    2         3     22     7       27
  y3a    3         0     23     8       29
  l31r   1         0     33     3       37
  l31i   1         1     33     3       37
  l21i   1         2     33     3       37
  l21r   1         3     33     3       37
  d2     2         1     37     7       42
  y2     3         2     37     7       43
  u32    3         4     37     7       43
  d3b    2         6     38     8       43
  y3b    3         3     39     9       45
  l32r   1         0     51     6       55
  l32i   1         0     52     7       56
  d3     2         2     55     10      60
  y3     3         0     56     11      62
  v0i    1         4     70     10      74
  v0r    1         6     70     10      74
  v1i    1         4     71     11      75
  v1r    1         6     71     11      75
  v2r    1         0     74     14      78
  q      8         6     75     0       86
  v2i    1         0     76     1       80
  v3r    1         1     76     1       80
  v3i    1         2     76     1       80
  z2     3         1     84     9       90
  z1a    3         5     84     9       90
  z0a    3         1     87     12      93
  z0b    3         4     91     1       97
  z1     3         5     91     1       97
  z0     3         2     102    12      108
  cr     1         3     106    1       110
  ci     1         1     107    2       111
  w3     3         3     117    12      123
  w2     3         4     117    12      123
  w0     3         5     117    12      123
  w1     3         6     117    12      123
  =====  ========  ====  =====  ======  ========

The readable time of d1, d2, d3 and q is their reciprocal's start. The im
lane of a group of three products is readable one cycle before the time given.
The reciprocals of D_0 to D_3 and q start at frame times 6, 24, 42, 60 and 86
(offsets 6, 9, 12, 0 and 11), and the diagonal scale is formed at 69 and 70.

.. table:: Multiplier use by offset, SOLVER_MULTS = 8

  ====  =====  =====  ====  =====  =====  =====  =====  =====  =====  ======  ======  ======  =====
  unit  0      1      2     3      4      5      6      7      8      9       10      11      12
  ====  =====  =====  ====  =====  =====  =====  =====  =====  =====  ======  ======  ======  =====
  0     l32i   v2i    l10i  .      d3/0   d3/1   u31/0  u31/1  u31/2  v1r     z0/0    z0/1    z0/2
  1     y2/1   y2/2   l30r  ci     y3/0   y3/1   y3/2   d1/0   d1/1   y3a/0   y3a/1   y3a/2   y2/0
  2     l32r   v3r    l10r  w1/0   w1/1   w1/2   u21/0  u21/1  u21/2  v2r     z0a/0   z0a/1   z0a/2
  3     u32/1  u32/2  l30i  w2/0   w2/1   w2/2   d3a/0  d3a/1  l31r   y2a/0   y2a/1   y2a/2   u32/0
  4     d2/1   v3i    l20i  w3/0   w3/1   w3/2   d2a/0  d2a/1  l21i   u32a/0  u32a/1  u32a/2  d2/0
  5     y3b/1  y3b/2  z1/0  z1/1   z1/2   .      v0r    v0i    l31i   z2/0    z2/1    z2/2    y3b/0
  6     d3b/1  cr     l20r  z0b/0  z0b/1  z0b/2  y1/0   y1/1   y1/2   z1a/0   z1a/1   z1a/2   d3b/0
  7     q/0    q/1    q/2   q/3    q/4    q/5    q/6    q/7    l21r   v1i     w0/0    w0/1    w0/2
  ====  =====  =====  ====  =====  =====  =====  =====  =====  =====  ======  ======  ======  =====

At M = 8 the reciprocals start at 6, 25, 43, 61 and 89, the diagonal scale at
70 and the weights are written at 126.

Each value is kept only from its write to its last read. A value written at
frame time W and read at T is found in copy (T - W - 1) div II of its chain,
and the chain shifts at offset W mod II. q_bias, the tone and the take flag are
registered by the input stage itself at the end of frame time 4, so that
register is copy 0 of their chains and the store holds copies 1 on. A product issued at frame time t
reaches the accumulator at t + 2, where the first product of a group also
loads the base and the rounding term, whose shift is registered at t + 1. The
result of the last product at t is shifted and written at t + 3, so it is
readable at t + 4. The im lane of a complex product ends one product earlier,
and it goes through the unit's one shifter at t + 2. At M = 7 the chains hold
3,318 bits.


Clock gates
~~~~~~~~~~~

Every bank of registers that loads on one condition and holds 8 bits or more
is clocked through an ``sfs_clock_gate``, with the load condition as its enable
and ``scan_en`` as its test enable. A value chain of the store loads once an
interval, at the slot bit of its write offset, so the schedule generator gives
each chain its own gate ``u_gate_<chain>``, with the value's name as the chain's
(``a10_i`` for a10.i). The four dv shifts share ``u_gate_dv`` and the exponent
and mantissa of 1/D_3 share ``u_gate_inv3``, as each of them is under 8 bits.
The valid chain keeps its asynchronous reset, which acts while the gate is
closed. ``solve_count`` is a status register: ``status_run`` clears it at a
core edge (control unit, section Reset synchronizers), and it counts from
``count_pulse``, a copy of ``complete`` that ``rst_n`` does not clear at once,
so that a count under way when ``rst_n`` falls is made whole or not at all. The input stage's copy of the holding register takes
one gate per group of at most 64 flip-flops, so that no gated branch of the
clock tree is deeper than the others.

==================================  ===========================================  ======  ==========================================
Gate                                Registers                                    Bits    Enable
==================================  ===========================================  ======  ==========================================
``u_input.g_covariance[k]``         ``r_q[64k+63:64k]``, k = 0 to 3              4x64    ``slot[0]``, a register
``.u_gate_covariance``
``u_input.g_coupling[0]``           ``p_q[55:0]``, ``sigma_ok_q``,               71      ``slot[0]``, a register
``.u_gate_coupling``                ``loading_q``, ``tone_q``, ``freeze_q``
``u_input.g_coupling[1]``           ``p_q[111:56]``                              56      ``slot[0]``, a register
``.u_gate_coupling``
``u_input.u_gate_flags``            ``tone``, ``keep``, ``q_bias``               17      ``slot[4]``, a register
``u_gate_count``                    ``solve_count``                              32      ``count_pulse``, a register, or the
                                                                                         status clear
``u_schedule.u_gate_<chain>``       the value chains, 104 gates at M = 7         3,398   ``slot[W mod II]``, a register
``u_schedule.u_gate_<chain>``       the value chains, 104 gates at M = 8         4,081   ``slot[W mod II]``, a register
==================================  ===========================================  ======  ==========================================

A chain holds 8 to 119 bits at M = 7 and 9 to 136 at M = 8. The banks under
8 bits keep their load multiplexers. These are the two valid flags of the input
stage (``valid_q`` and ``valid``), ``wt_wr_valid``, the last keep flag of the
schedule and the 6-bit ``extract_shift`` of every unit. The other registers
load in every cycle. No bank was left on its multiplexer for a long enable.

Counted from the RTL, 3,830 of the solver's 5,720 flip-flops are behind a gate
at M = 7, and 4,513 of 6,565 at M = 8.


Latency and weight visibility
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the ingress edge C0 the holding register is valid at C15 (the covariance
unit's load at C15 is the latest). The take waits at most II - 1
cycles for the grid, the write request is raised at the end of the output
frame time, and the combiner takes it one cycle later or, if that cycle is a
read, two. The largest count from C0 to the edge that writes the memory is

    WT_VISIBLE = 15 + (II - 1) + T_out + 3

which is 155 at M = 7 and 156 at M = 8 (``WT_VISIBLE`` and ``wt_visible()`` in
the model). A beat accepted WT_VISIBLE or more core cycles after the beat that
started a solve reads the new weights.


Verification
~~~~~~~~~~~~

``model/tests/test_solver.py`` solves 1,500 random positive definite cases
(integer R = h h^H + N N^H with the diagonal from 1 to 2^15, p up to 60 dB
below full scale, LOADING 1 to 10) and requires, for the loaded matrix's
condition number below 10^2 and unsaturated weights, a null depth \|w^H p\| /
\|p0\| of -40 dB or better (the worst seen is -61 dB) and agreement with the
float solution of the same loaded matrix within 5e-3 below condition 10 and
3e-2 below 100. A case may be held only if p^H A^-1 p is near its floor or a
float weight is outside Q3.13. It also checks the floors, the reciprocal and
that every schedule is free of conflicts.

The learning-phase test runs the covariance model for one to eight beats from
the reset state (random levels, couplings, AVG_COV and AVG_COUP, LOADING 0 to
15) and requires \|w^H p\| / \|p\| below -30 dB for every written weight set
(the worst seen is -63 dB over 1,145 written sets of 4,000 cases). The
indefinite tone above must be held.

``tests/unit/solver`` drives the holding register from
``tests/cases/solver/tones.hex`` (written by ``gen_vectors.py`` there) and
compares every weight write bit for bit with the model, and the solve count
with the takes. The run has loads every 16 cycles, so that the load moves
against the grid (first the special cases, the indefinite tone above and 49
early tones from the covariance model), then random gaps, then bursts that load a tone while the last
one is still held, and ``wt_wr_ready`` low one cycle in sixteen.
``tests/unit/solver/run.sh`` runs it at 7 and 8 multipliers in Verilator and in
the simulator, after a directed test of one unit (``sfs_solver_unit_tb``) that
checks rounding, saturation, its flag, the w0 offset and shifts from 37 to 40
against the formula above.
