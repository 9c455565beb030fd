Gain unit
---------

``sfs_gain`` sets the transmit gain G once per symbol. Because the transmit
reference s on the ingress beat is taken after the ``out_gain`` multiplication,
the correlation of the combiner output y with s measures the coupling that is
left after combining, w^H h, directly and within the symbol. For every beat
the unit forms y s* and \|s\|^2, and a sequential square root and divider turn
them into the tone residual r_t = \|y s*\| / \|s\|^2. The symbol keeps the
largest residual of the tones that count. At the symbol end G is set so that
G r_max is 18 dB below unity loop gain while the solver writes weights, and
15 dB below while FREEZE_WEIGHTS is set. The lower of the targets of the last
two symbols applies, G rises by GAIN_STEP per symbol at most, and it stays in
the range GAIN_MIN to GAIN_MAX.

We take the residual per tone because the weights differ from tone to tone.
Averaged over a group of tones, residuals of unlike phase cancel, and one tone
with poor weights is diluted by its neighbours. In the closed-loop model runs
a group average of eight tones read up to 7.6 dB below the worst tone (one
group of strongly coupled tones) and up to 16 dB below it (one tone whose
solve was refused), and the loop gain of that tone reached -7.5 dB.

The margin of 3 dB covers two errors that the measurement can't see. The
weights that the solver writes during a symbol apply in the next one, with
the G that the symbol sets, and in the model runs a write raised a tone's
residual by up to 3.5 dB from one symbol to the next. A single beat also reads
its tone with the noise and donor signal that reach y. With the weights
frozen neither error is there, so the full -15 dB applies. The target of the
previous symbol takes part so that a tone that one symbol reads low or leaves
out still limits G.

The unit has two 16x12 signed multipliers, each split into two pipeline
stages. They form the three products of a beat in cycles C12 to C14 and the
two squares of the tone two cycles after its job. The square root and the two
dividers are shift-and-subtract units with no multipliers. In the signed-off
netlist the unit has 6,533 cells, of which 916 are registers.


Ports
~~~~~

=========================  ======  =====  ===============================================
Port                       Dir     Bits   Meaning
=========================  ======  =====  ===============================================
``clk_core``               in      1      clk_core_g
``rst_core_n``             in      1      core reset, asynchronous assertion
``rst_all_n``              in      1      low only while both block resets are low
``status_run``             in      1      synchronous clear of the status registers
``beat_valid``             in      1      ingress beat valid, C0 to C4
``beat_data``              in      120    only s (bits 119:96) is used
``beat_first``             in      1      the beat starts a symbol
``beat_last``              in      1      the beat completes TONE_COUNT
``sym_ctrl``               in      2      FREEZE_WEIGHTS (bit 0), FREEZE_GAIN (bit 1)
``sym_gain_min``           in      12     GAIN_MIN of the beat's symbol
``sym_gain_max``           in      12     GAIN_MAX of the beat's symbol
``sym_gain_step``          in      12     GAIN_STEP of the beat's symbol
``y_valid``                in      1      combiner output valid, C11 to C14
``y_data``                 in      32     {y.Q, y.I}, held while ``y_valid`` is high
``gain``                   out     12     G, unsigned 4.8, 0x010 after reset
``residual``               out     16     r_max of the last symbol, U4.12
``symbol_count``           out     32     completed symbols, wraps
=========================  ======  =====  ===============================================


Tone products
~~~~~~~~~~~~~

Every beat gives exact integer products, with y the 16-bit combiner output of
the beat and s the 12-bit reference:

- P_I = y.I s.I + y.Q s.Q and P_Q = y.Q s.I - y.I s.Q, the real and imaginary
  parts of y s*, each within +-2^27 (29-bit registers)
- E = s.I^2 + s.Q^2, at most 2^23 (24 bits)

A tone counts if E >= 64 and 32 E >= B_ref. B_ref is the sum of E over the
last full group of eight consecutive beats of a symbol (27 bits, 0 after
reset), so a tone counts down to a quarter of the mean power of the beats
before it. Groups restart at every symbol end, a shorter last group leaves
B_ref as it is, and a silent group sets it to 0. A beat with little transmit
power reads its residual with the noise and donor signal divided by \|s\|,
and the floor keeps such beats out of r_max. A symbol without transmit has no
counting tone.


Tone residual
~~~~~~~~~~~~~

The combiner output is y = 4 w^H x, so the residual is
r_t = \|P\| / (4 E). We keep it as a 12-bit mantissa m in [2048, 4095] and an
exponent e, with r_t = m 2^(e - 32 - 12). The steps are exact integer
operations:

1. a_I = \|P_I\|, a_Q = \|P_Q\|. If both are 0, the residual is zero, kept as
   m = 0, e = 0.
2. t = position of the leading one of (a_I OR a_Q). The parts
   u_I = floor(a_I 2^10 / 2^t) and u_Q = floor(a_Q 2^10 / 2^t) put the larger
   one in [1024, 2047].
3. S = u_I^2 + u_Q^2 (below 2^23) and root = floor(sqrt(S)), found two radicand
   bits per cycle in 12 cycles. The root lies in [1024, 2895].
4. The root is normalized to n = root when root >= 2048, else n = 2 root.
   j = position of the leading one of E, and b = floor(E 2^11 / 2^j), in
   [2048, 4095].
5. q = floor(n 2^12 / b), 13 quotient bits, one per cycle.
6. e = 30 + t - j + (1 when root >= 2048). When q >= 4096, m = floor(q / 2)
   and e is one higher, else m = q.

The truncations in steps 2 and 4 keep the result within 0.25 % of the exact
ratio. Residuals are compared as the 18-bit word {e, m}. r_max is the largest
residual of the symbol's counting tones, so a zero residual still counts.


Symbol end
~~~~~~~~~~

A symbol ends after a beat with ``beat_last``, and before a beat with
``beat_first`` whose predecessor did not have ``beat_last``. The first beat
after reset ends nothing. An unfinished group of the power reference is
dropped at the symbol end. At the end, with the settings of the symbol that ends:

- RESIDUAL is 0 when no tone counted. Otherwise it is floor(m 2^(e - 32)) in
  U4.12, and 0xFFFF when e >= 37.
- The target comes from K = 2062 / 2^14 (0.12585, -18.0 dB), or from
  K = 2913 / 2^14 (0.17780, -15.0 dB) when the symbol has FREEZE_WEIGHTS set:
  g = floor(K 2^12 / m) by the same 13-bit divider, then
  G_target = floor(g / 2^(e - 26)), saturated to 0xFFF. When e < 26 or m = 0,
  G_target = 0xFFF. A symbol with no counting tone has G_target = 0xFFF.
- The limit is L = min(G_target, G_prev), where G_prev is the G_target of the
  symbol before (0xFFF after reset).
- With FREEZE_GAIN, G holds. Otherwise G = GAIN_MIN when no tone counted, and
  else G = max(min(L, G + GAIN_STEP, GAIN_MAX), GAIN_MIN), so GAIN_MIN
  wins over a lower GAIN_MAX. G + GAIN_STEP is formed in 13 bits.
- SYMBOL_COUNT increments, frozen or not. G_prev is updated, frozen or not.

Both truncations make G_target at most K / r_max, so the rule errs toward a
lower gain.


Schedule
~~~~~~~~

Cycles count from C0 of a beat. The unit detects the beat at C1 and the
combiner output at C12 (the first edge that sees ``y_valid``). Every beat has
one job, taken at J = C18.

===============  ================================================================
Edge             Action
===============  ================================================================
C2               settings copied, symbol end before this beat detected
C12 to C14       beat products into the multipliers (y and s read directly)
C15, C16, C17    P_I, P_Q and E registered, E added to the group sum
C18              job: the tone's floor test, B_ref taken after a full group
J + 1, J + 2     leading ones, then normalization of P and E
J + 5            S into the square root, root ready at J + 17
J + 18           tone divider loads, quotient at J + 31
J + 32           r_max updated, or the symbol end taken with it
J + 33           target divider loads, quotient at J + 46
J + 47           target saturated and limited by G_prev, G + GAIN_STEP formed
J + 48, J + 49   limits applied, then ``gain``, ``residual``, ``symbol_count``
===============  ================================================================

Beats are at least 16 cycles apart, so jobs are too, and every stage finishes
a job in 16 cycles or less. The tone registers hold until C14 of the next
beat, at least 12 cycles after the job, and the job stages read them up to
J + 2. The squares at J + 2 never meet the beat products, which come at C12 to
C14 of a beat at least 10 cycles later.

A symbol that ends before a ``beat_first`` beat has no tone of its own, so it
skips the residual stages. Two chained 16-cycle counters carry it from C2 of
that beat to the symbol maximum at C34, the edge at which a job taken at C2
would arrive. The previous tone's result reaches the maximum at C34 or earlier
and the new beat's at C50, so the end takes in the one and not the other. The
end uses the settings of the previous tone's job, which belongs to the ending
symbol and holds them until C35. Two such ends can be in flight, one per
counter.

GAIN_DELAY is 68 core cycles. After a beat with ``beat_last``, the new G is in
the ``gain`` register from C67 and on ``out_gain`` from the clk_qtr edge C68.
For a symbol that ends before a ``beat_first`` beat, both are 16 cycles
earlier relative to that beat's C0 (C51 and C52). The latency is the same for
every symbol end, so RESIDUAL and SYMBOL_COUNT change on the same edge as
``gain``. A beat that both ends the previous symbol and completes its own
(TONE_COUNT changed to 1 while a symbol was open) ends two symbols, 16 cycles
apart. These figures assume the dividers stay in phase, since a ``sync_in``
strobe that stretches a clk_qtr cycle also delays ``out_gain``.

``gain``, ``residual`` and ``symbol_count`` are status registers, which the
register port reads while ``rst_n`` alone holds the core in reset. They and
the two pulses ahead of them (``final_pulse`` and ``limit_pulse``) are cleared
at a core edge by ``status_run`` and at once only by ``rst_all_n``. An update
under way when ``rst_n`` falls is then either made whole or cleared, and never
cut short between edges.


Clock gates
~~~~~~~~~~~

Every bank of 8 bits or more that loads on a condition is clocked through an
``sfs_clock_gate`` whose enable is that condition and whose test enable is
``scan_en``. The registers behind a gate have no load multiplexer. A gate of
registers with a reset also opens while ``rst_core_n`` is low. The reset is
asynchronous and acts with the gate closed, but a reset that is low from time
zero has no falling edge in simulation, and the registers would otherwise take
it at the next clock edge through the gate.

==============================  ===============================================  =====  ================================================
Gate                            Registers                                        Bits   Enable
==============================  ===============================================  =====  ================================================
``u_gate_current``              ``current_*``                                    38     ``start_q``, register
``u_gate_tone_i``               ``tone_i``                                       29     ``y_pipe[2]``, register
``u_gate_tone_q``               ``tone_q``                                       29     ``y_pipe[3]``, register
``u_gate_tone_b``               ``tone_b``                                       24     ``y_pipe[4]``, register
``u_gate_accumulator``          ``acc_b``                                        27     ``y_pipe[4]`` and no group restart, or reset,
                                                                                        crossing-fed (``beat_first`` from clk_qtr)
``u_gate_reference``            ``reference``                                    27     ``group_full`` (``y_pipe[5]`` and a compare of
                                                                                        ``group_beats``), or reset
``u_gate_job``                  ``job_*``                                        40     ``job_fire``, register ``y_pipe[5]``
``u_gate_leading``              ``norm_a_top``, ``norm_b_top``, ``norm_zero``    11     ``job_pulse``, register
``u_gate_normalized``           ``part_i``, ``part_q``, ``b_norm``,              40     ``norm_pulse``, register
                                ``exponent_base``
``u_gate_root``                 ``root_*``                                       59     ``square_wait[1]``, register
``u_gate_ratio``                ``ratio_*``                                      47     ``root_done``, register of ``u_sqrt``
``u_gate_best``                 ``best_exponent``, ``best_mantissa``             18     ``quotient_done``, register of ``u_ratio``
``u_gate_end``                  ``end_*``                                        57     ``end_now``, registers and a compare of
                                                                                        ``before_wait_1``
``u_gate_previous``             ``previous_target``                              12     ``target_done`` (register of ``u_target``),
                                                                                        or reset
``u_gate_final``                ``final_*``                                      67     ``target_done``, register of ``u_target``
``u_gate_limited``              ``limited``                                      12     ``final_pulse``, register
``u_gate_output``               ``gain``, ``residual``, ``symbol_count``         60     ``limit_pulse`` (register), or the status clear
``u_sqrt.u_gate_step``          ``pending``, ``remainder``, ``root``             49     ``start`` or ``steps`` not 0, register and a
                                                                                        compare of a counter
``u_ratio.u_gate_divisor``      ``divisor``                                      12     ``start``, register ``root_done``
``u_ratio.u_gate_step``         ``remainder``, ``quotient``                      26     ``start`` or ``steps`` not 0
``u_target.u_gate_divisor``     ``divisor``                                      12     ``start``, register ``end_pulse``
``u_target.u_gate_step``        ``remainder``, ``quotient``                      26     ``start`` or ``steps`` not 0
All gates                                                                        722    of the unit's 916 flip-flops
==============================  ===============================================  =====  ================================================

The banks under 8 bits keep their multiplexer: ``previous_last``, ``y_last``,
``group_beats`` and ``group_fresh``, the two ``before_wait`` counters,
``best_any`` and the step counters of the square root and the dividers. The
pulses, ``y_pipe`` and the multiplier stages load at every edge.


Limits of the rule
~~~~~~~~~~~~~~~~~~

- A tone is read from a single beat, so r_max contains the noise and donor
  signal that reach y, divided by the tone's \|s\|. Because s = G u, this
  error in G r_max is about \|w\| sigma_d / sigma_u per tone and does not
  depend on G (sigma_d the donor and noise level at an antenna, sigma_u the
  transmit signal before the gain), and the largest of the symbol's tones is
  several times that. It sets a floor under G r_max. With e0 weights and a
  donor independent of u, the model gives:

  ======================  =============  =====================
  Donor to transmit       G reached      true loop gain
  ======================  =============  =====================
  -40 dB                  0x162          -15.5 dB
  -30 dB                  0x0BF          -21.4 dB
  -20 dB and above        GAIN_MIN       -42.2 dB
  ======================  =============  =====================

  The earlier average over eight tones held the -15 dB target up to -20 dB and
  reached GAIN_MIN at 0 dB. When the transmit signal is the repeater's own
  output, sigma_u is about sigma_y and G stays at GAIN_MIN. With the weights
  learning, G r_max then reads about +10 dB at every G. Weights with a large
  norm (\|w\| of 3 to 7 while the solver learns) raise the floor by the same
  factor. In that loop a longer reading does not help, because the loop gain
  itself does not depend on G (section Own loop).
- The margin of 3 dB covers the weight writes seen in the model runs. A write
  that raises a tone's residual by more than that can take the loop gain of
  that tone above -15 dB for the one symbol before G is cut.
- A tone below a quarter of the reference power is left out of its symbol.
  The target of the previous symbol covers it unless it is left out twice.


Own loop
~~~~~~~~

In the repeater the transmit reference is the block's own output, s = G y of
the symbol before, and y is mostly donor signal. The coupling vector p
averages x s* with the factor 2^-AVG_COUP, which holds about
N = 2^(AVG_COUP + 1) - 1 symbols of independent products. Its error is the
donor and noise in x that correlate with s by chance. The solver nulls the
estimate with its error, so the coupling left after nulling is that error
divided by sigma_s^2. Because sigma_s is G sigma_y, G cancels, and the loop
gain after nulling, G \|w^H h\|, is about 1 / sqrt(N) rms per tone whatever G
is. This is -14.9, -21.0 and -27.1 dB at AVG_COUP 4, 6 and 8. The gain unit's
reading does not depend on G either, so in this loop no rule on G can hold
the loop gain at a target. G only scales the coupling that the weights have
not learned yet.

We ran the block model in the loop of the repeater-loop test (section Model
tests), with the weights learning, G held by GAIN_MIN = GAIN_MAX and AVG_COV
equal to AVG_COUP. Each run starts from reset, and the table judges its second
half (100, 200 and 500 symbols at AVG_COUP 4, 6 and 8). A cell gives the
figure for 300 and for 512 tones. The worst tone is the largest
G \|w^H h\| of any tone in those symbols, and the next column counts the
symbols that had a tone above -15 dB. The donor column is the donor path
through the weights, rms \|w^H a\| against e0, and the last column the median
G r_max that the gain unit read. All figures of this section are from
``python3 -m model.loop_gain_table`` (seed 401, block model of commit 158fa15,
17 minutes on four threads).

========  =====  ============  ============  ==========  ============  ============
AVG_COUP  G      rms (dB)      worst (dB)    above -15   donor (dB)    G r_max (dB)
========  =====  ============  ============  ==========  ============  ============
4         0x010  -40.1, -40.7  -30.9, -30.2  0, 0        -28.8, -27.1  none counts
4         0x040  -24.7, -26.3  -13.6, -13.8  97, 89      -13.1, -15.3  +9.7, +10.3
4         0x100  -15.5, -15.5  -6.2, -7.0    100, 100    -0.7, -0.7    +10.5, +12.2
4         0x400  -14.8, -14.9  -5.5, -5.0    100, 100    -0.1, -0.1    +10.4, +11.3
6         0x010  -38.3, -38.9  -30.0, -27.0  0, 0        -25.2, -23.1  none, -1.6
6         0x040  -23.7, -24.2  -14.7, -13.4  2, 52       -4.9, -5.9    +10.3, +10.9
6         0x100  -20.9, -21.0  -11.5, -10.8  199, 200    -0.3, -0.3    +10.4, +10.9
6         0x400  -20.9, -21.0  -10.6, -8.6   200, 200    -0.1, -0.1    +10.3, +10.9
8         0x010  -36.0, -36.7  -25.9, -26.1  0, 0        -13.7, -14.8  +6.0, +6.6
8         0x040  -25.8, -25.9  -17.0, -15.7  0, 0        -1.6, -1.9    +10.2, +10.5
8         0x100  -26.4, -26.1  -15.0, -13.2  0, 47       -0.1, -0.1    +10.0, +10.4
8         0x400  -26.5, -26.3  -16.1, -13.8  0, 8        -0.1, -0.1    +10.0, +10.4
========  =====  ============  ============  ==========  ============  ============

The runs show the following:

- Once the weights have learned the coupling, the rms loop gain is the same
  at 0x100 and 0x400, within 0.7 dB at AVG_COUP 4 and within 0.2 dB at 6 and
  8, and it lies within 1 dB of 1 / sqrt(N). At AVG_COUP 8, 0x040 comes
  within 0.7 dB of them too. The model test
  ``test_own_loop_gain_does_not_depend_on_held_gain`` checks both at
  AVG_COUP 6.
- At a lower G the coupling is weak against the error of its own estimate.
  That error lies along the donor path, so the weights null the donor instead,
  by 5 to 29 dB. The loop gain is lower there, but the repeater loses the
  signal that it repeats. At GAIN_MIN with AVG_COUP 4 its output fell until no
  tone counted. G must therefore be high enough for the coupling to be
  learned. At AVG_COUP 8 a G at which the strongest tone's coupling before
  nulling gives -27 dB (0x040) cost the donor less than 2 dB, and -39 dB
  (0x010) cost it 14 to 15 dB.
- The worst tone lies 9 to 13 dB above the rms. Only AVG_COUP 8 keeps it at
  or below -15 dB, and only with 300 tones (-15.0 and -16.1 dB, no symbol
  above in 500). With 512 tones it reaches -13.2 dB, and 8 or 47 of 500
  symbols have a tone above -15 dB. AVG_COUP 8 is the largest value, so no
  register setting keeps every tone of 512 below -15 dB in this loop.
- AVG_COV plays no part, because the solver makes w^H p = 0 whatever R is.
  At 0x400 with 300 tones, AVG_COV 4 with AVG_COUP 8 gave -26.5 dB rms and
  -15.2 dB worst, and AVG_COV 8 with AVG_COUP 4 gave -14.9 and -5.5 dB, as
  with both equal.
- From reset at 0x100 and 0x400 the rms fell below -15 dB for good after 36 to
  45 symbols at AVG_COUP 6 and 8. At AVG_COUP 8 the worst of 300 tones stayed
  below -15 dB from symbol 255 to 262 on, about 18.7 ms. The first estimates
  hold few products, and weights solved from them leave more coupling than e0,
  so while the weights learn the loop gain does depend on G. The worst tone
  peaked at -13.4 to -13.7, -3.5 to -3.7 and +3.4 to +3.9 dB at 0x040, 0x100
  and 0x400, 6 to 14 dB above the strongest tone's coupling before nulling and
  above unity at 0x400.
- The gain unit read G r_max at +9.7 to +12.2 dB at every G from 0x040, 16 to
  27 dB above the true worst tone, so its rule keeps G at GAIN_MIN.

The plan was to read the residual from a coherent average of y s* over
several symbols. We tried it in the model's loop as a rule in place of the
unit's. For every tone it averages y s* and \|s\|^2 with the factor
2^-AVG_COUP and reads r = \|avg y s*\| / (4 avg \|s\|^2). G follows from the
largest r of the counting tones with the present target, limit and step, and
applies from the next symbol without the unit's latency. A tone counts while
its average \|s\|^2 is at least 64 and a quarter of the mean. The \|s\|^2
average is what sigma_t^2 keeps already, so the store is the average of y s*,
two 16-bit mantissas and a 4-bit exponent per tone (18,432 bits for 512
tones, one more 512x64 memory).

- At a held G the coherent reading does not depend on G either, and it reads
  low. With the factor 2^-AVG_COUP the median of its largest G r was -10.1,
  -16.0 and -21.1 dB at AVG_COUP 4, 6 and 8 (0x100, 512 tones), 3 to 8 dB
  below the true worst tone, and a factor four times longer reads lower still,
  because the weights null the correlation that it averages. A factor four
  times shorter reads its own noise (-2.2, -8.2 and -13.7 dB).
- As a rule with 300 tones from GAIN_MIN, G stayed at 0x010 at AVG_COUP 4 and
  reached 0x028 at most at AVG_COUP 8, because the weights nulled the donor
  (by 29 and 11 dB) before G could rise.
- From GAIN_MIN 0x100 at AVG_COUP 8, G rose to 0x370, but the worst tone
  reached -9.3 dB in the last 100 of 1,000 symbols. We take this to be the
  rise itself, which gives the newest products of the coupling average more
  power and so shortens the average.
- With GAIN_STEP 0x001 instead, G rose to 0x362 in 1,500 symbols and the
  worst tone of the last 100 stayed at -15.4 dB or below, which a held G
  gives as well at AVG_COUP 8 with 300 tones.
- With FREEZE_WEIGHTS and the 32 tones of the repeater-loop test, G reached
  0x07A in 1,000 symbols, 6 dB short of the -15 dB point, and the loop gain
  stayed at -21.4 to -23.5 dB in the last 100. Within the test's 48 symbols an
  average holds at most 48 products per tone, and its noise alone, about
  -17 dB rms per tone, is above the target on the largest of 32 tones.

No rule for G lets G rise while it holds the loop gain at a target in this
loop, because neither the loop gain nor any reading of it depends on G. The
one trial in which G rose with the worst tone below -15 dB owes that to
AVG_COUP 8 and the slow step, not to the reading. We therefore drop the
coherent average. In the repeater's own loop G must be
held at an operating value high enough for the coupling to be learned, and
AVG_COUP set long. At 8, the largest value of release 1.0.1, the -15 dB bound
held on up to 300 tones over the 500 symbols of the table once the weights had
learned, but not over longer service. In release 1.1 AVG_COUP 12 holds it on
300 tones and 13 on 512 tones over an hour in the model (section Long
service). The integration notes, section Loop gain in the repeater's own loop,
give the settings and what they cost.


Long service
~~~~~~~~~~~~

The bound applies to every tone over hours of service, and one average length
of a table run says little about that, because new extremes keep coming. We
ran the own loop for many average lengths, at AVG_COUP 8 and at 10 to 13, the
values that a longer coupling average adds. A factor above 8 needs a dither
draw of as many bits and a wider sigma_t^2 adder (section Covariance unit,
Factor ranges), which release 1.1 has: AVG_COUP takes 1 to 13 there, and at 1
to 8 the block is bit-exact with release 1.0.1.

The block model takes about 0.35 s per 512-tone symbol, far too slow for this.
``model/loop_fast.py`` is a floating-point model of the same loop. It takes
the channel, donor symbols and noise from the same draws as the repeater-loop
model and keeps its rounding of x, y and s, the latency of G and the solver's
hold rules, but keeps R, p and sigma_t^2 as plain exponential averages and
solves in floating point, at about 1.3 ms per 512-tone symbol. At AVG_COUP 8
its rms loop gain lies within 0.1 dB of the block model's in all eight cells
that we compared (300 and 512 tones, 0x100 and 0x400, seeds 401 to 403). The
worst tone of 500 symbols agrees within 0.5 dB in five cells. In the other
three, all with 512 tones at 0x100, the fast model reads 0.9 to 3.7 dB higher.
One tone sets each of them, and the block model's figure lies within the
spread of the fast model over other draws of donor and noise. Down to a share
of 1e-3 the two models give the same share of tone-symbols above each level.
The test ``model/tests/test_loop_fast.py`` holds the agreement on a short case.

Each run starts from reset at a held G with AVG_COV 8, learns for
4 x 2^AVG_COUP symbols and is judged over the next 32 x 2^AVG_COUP (9.4 s of
service at 12). To carry the worst tone to an hour (5.04e7 symbols) we take
the largest loop gain of all tones in blocks of D average lengths, average it
over the blocks, fit the mean linearly in dB against the log of the block
length (D from 2 to 32) and carry the fit to the hour. The blocks keep the
correlation of the loop gain as it is, and a worst that grows linearly in dB
with log time belongs to a power-law tail, which is what the runs show. The
fit of each seed pools both G, because the learned loop gain does not depend
on G. All figures of this section are from the fast model,
``python3 -m model.own_loop_tail`` (25 minutes on eight threads).

=========  =====  ==============  ==========  ===================
AVG_COUP   Tones  rms (dB)        Worst (dB)  Hourly worst (dB)
=========  =====  ==============  ==========  ===================
8          300    -27.1 to -26.5  -10.3       -10.8, -12.7, -2.9
8          512    -27.1 to -26.6  -11.8       -7.0, -7.9, -8.8
10         300    -33.1 to -32.6  -17.8       -18.4, -16.7, -10.6
10         512    -33.1 to -32.6  -15.2       -8.1, -11.1, -7.8
11         300    -36.2 to -35.6  -20.8       -21.8, -21.5, -13.5
11         512    -36.1 to -35.6  -17.2       -6.0, -14.2, -11.1
12         300    -39.2 to -38.6  -24.4       -25.7, -25.4, -18.0
12         512    -39.1 to -38.6  -22.0       -11.7, -24.5, -20.4
12, 5 min  512    not kept        -17.7       -14.8, -22.3, -18.7
12, 5 min  300    not kept        -20.2       -26.0, -24.6, -18.2
13, 5 min  512    not kept        -21.8       -18.6, -28.3, -23.2
13, 5 min  300    not kept        -22.8       -28.8, -27.2, -21.5
=========  =====  ==============  ==========  ===================

The rms column spans the six runs of a row, the worst column is the largest
loop gain of any tone in them, and the hourly column gives seeds 401, 402 and
403, fitted on the runs of 32 average lengths, and in the last four rows on
the five-minute runs described below. The runs show the following:

- Up to about 8 dB above the rms the loop gain power of a tone is
  exponential, as a Gaussian error of p gives. Above that the tail is
  heavier, and the worst of all tones grows by 1 to 4.4 dB per decade of
  observed time. At AVG_COUP 10 the share of tone-symbols 12 dB above the rms
  is 300 times the exponential figure, and it comes from seven tones. An
  exponential tail over the same threshold would give -16.3 dB for the hour
  at AVG_COUP 10 already, but the runs do not support it.
- Carried over 0.6 to 1.2 decades to three runs of 37 s, the fit was right
  or 1 to 2.6 dB high.
- At AVG_COUP 12 with 512 tones we ran five minutes of service after
  learning (1,024 average lengths) for each seed and G. No tone passed
  -15 dB in any of them, and the worst was -17.7 dB (seed 401, 0x400). The
  same fit over 2 to 1,024 average lengths, both G pooled, carried to the
  hour gives -14.8, -22.3 and -18.7 dB for seeds 401, 402 and 403. Carried
  to five minutes, the fit of the first 32 lengths alone had been up to
  4.5 dB off in either direction.
- No AVG_COUP up to 12 keeps the hourly worst of 512 tones below -15 dB on
  every seed. The best is 12, at -14.8 dB on seed 401 from the five-minute
  runs, 0.2 dB above the bound. With 300 tones 12 keeps it on all three
  seeds: five minutes of service at 12 (1,024 average lengths per seed and
  G) gave no tone above -15 dB (worst -20.2 dB), and the fit carried to the
  hour gives -18.2 dB at worst. At AVG_COUP 8, the largest value of release
  1.0.1, the bound does not hold over long service on 300 tones either.
- At AVG_COUP 13 with 512 tones, five minutes of service (512 average
  lengths per seed and G) gave no tone above -15 dB (worst -21.8 dB), and the
  fit over 2 to 512 lengths carried to the hour gives -18.6, -28.3 and
  -23.2 dB. By the rule fixed before the runs, 13 meets the bound on 512
  tones, and the range of release 1.1 ends there (K_MAX = 13). With 300
  tones at 13 the same runs gave no tone above -15 dB (worst -22.8 dB) and
  hourly fits of -28.8, -27.2 and -21.5 dB.
- The bit-exact block model against the fast model at 13, both from reset
  over the same 34,816 symbols on the repeater-loop test's 48 tones (G 0x100,
  seed 401, four average lengths judged after 2,048 symbols of learning):
  the block model's rms is 0.17 dB higher over the four lengths and at most
  0.46 dB in one length, and the worst is the same, -25.69 dB. The rule fixed
  before the run raises the long-service figures only for more than 0.5 dB
  of rms, so they stand as the fast model gives them.
- The tail comes from tones whose donor signal through the weights is weak,
  because the donor path to antenna 0, the reference of e0, fades there by
  15 to 20 dB or because the weights null it. Such a tone transmits 20 to
  45 dB below the median tone, and its level wanders. Each rise lets the
  newest products dominate the coupling average, so its loop gain jumps, in
  one case from -44 dB rms to -16.7 dB. With s small the coupling term of p
  is small against its error, which lies along the donor path, so the solver
  can drift into nulling the donor. A longer average weakens this only as
  sqrt(2^AVG_COUP), and these tones fail to repeat the donor as well.

With 512 tones the fast model also gave the following at AVG_COUP 12 and 13
(``--stages events``; at 13 the times are those of the run record Loop gain in
the own loop over long service):

- From reset at a held G the worst tone stays at or below -15 dB after 241 to
  898 symbols (17 to 64 ms) at 12 and 288 to 942 symbols (21 to 67 ms) at 13,
  about as at 8, but on the way it peaks at -2 to -4 dB at 0x100 and +1 to
  +5 dB at 0x400. Raised by the host in 3 dB steps from 0x040, the start
  peaks at -12 to -14 dB, the learning transient at 0x040, and every tone then
  stays below -15 dB up to 0x100, which steps of 3 x 2^12 symbols reach after
  3.5 s at 12, and steps of 2^13 symbols after 2.3 s at 13. Towards 0x400 the
  last steps still gave -4 to -9 dB in most runs.
- A step of G by 3 dB raises the loop gain of every tone by about the step.
  The rms comes back within 0.5 dB after 9,800 to 13,000 symbols (0.7 to
  0.9 s) at 12 and 20,900 to 35,900 symbols (1.5 to 2.6 s) at 13.
- When the coupling of one antenna rises by 6 dB and turns by 90 degrees,
  the worst tone reaches -9 dB at 0x100 and +3 dB, above unity, at 0x400.
  At 12 it is back below -15 dB after up to 0.35 s at 0x100 and up to 1 s
  at 0x400, 5 to 10 times as long as at 8. At 13 it is back after up to
  0.53 s at 0x100 on two seeds and 0.84 to 1.4 s at 0x400, but on seed 401
  at 0x100 a tone stayed above -15 dB for the whole 3.5 s that the run
  follows.
- After the transmit stops, sigma_t^2 falls from its typical 45,000 below
  the solver's floor of 16 after about 33,000 symbols (2.4 s) at 12 and
  66,000 symbols (4.8 s) at 13, against 2,100 symbols (150 ms) at 8.

A longer coupling average lowers the bulk by 3 dB a step and the hourly
worst by several dB. At 13 the runs meet the bound on 512 tones, and at 12
on 300 tones; each step halves the rate at which the weights follow a change
of the coupling or of G. What limits the loop gain is the weak-donor tones,
and a longer average weakens them only as sqrt(2^AVG_COUP). The five-minute
runs are ``python3 -m model.own_loop_tail --stages service --k-max K
--service-tones N`` (93 minutes on six threads for K 12 and 512 tones; 126
and 150 minutes for the later runs while other runs shared the machine).
