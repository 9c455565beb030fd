Reference model and bench vectors
---------------------------------

The reference model in ``model/`` is Python with integer arithmetic only. Each
unit has its own bit-exact model (``cov.py``, ``solver.py``, ``combiner.py``,
``gain.py``), and ``sfs_model.py`` joins them into the block at beat level.
numpy is used for the stimulus alone (``channel.py``). ``gen_vectors.py`` runs
the block model on fixed-seed stimulus and writes the bench vectors into
``tests/cases/NAME/``. ``python3 -m model.gen_vectors`` rewrites every set,
and ``python3 -m model.gen_vectors NAME`` one set. ``repeater.py`` closes the
loop through the repeater's own output for the repeater-loop tests, and
``python3 -m model.loop_gain_table`` runs the block model in that loop and
prints the table of the section Gain unit, Own loop. ``loop_fast.py`` runs the
same loop in floating point, fast enough for long service, and
``python3 -m model.own_loop_tail`` runs it for the section Gain unit, Long
service. It is not bit-exact, and ``model/tests/test_loop_fast.py`` holds it
to the block model on a short case.


Block model
~~~~~~~~~~~

The block model takes register writes and then one beat at a time, with
``out_ready`` held high. For each beat it does what the hardware does, in this
order:

1. The ingress rules mark the beat. It starts a symbol when it is the first
   beat after reset, when its tone index is not above the previous beat's, or
   when the previous beat completed TONE_COUNT. The settings are taken with the
   beat that starts a symbol, and a beat is last when it is the TONE_COUNT-th of
   its symbol.
2. A symbol that ends before this beat is closed in the gain model.
3. The combiner applies the tone's weights as the weight visibility rule below
   gives them, and the gain model takes y and s.
4. The covariance model updates the tone's R, p and sigma_t^2, and the solver
   model solves the tone. A result other than "keep" is written unless
   FREEZE_WEIGHTS is set.
5. A beat with ``beat_last`` closes its symbol in the gain model.

Beat times are counted in core cycles from C0 of the first beat. A beat with
gap 0 follows its predecessor by one slot of 16 cycles, and a gap of n idle
slots adds 16 n, so beat k is at 16 (k + sum of the gaps up to k). This holds
while ``out_ready`` is high, because in_ready then admits one beat per slot.

A solve started by a beat at time t is visible to a later beat of the same tone
at t' >= t + WT_VISIBLE (from the solver model), and never to one at
t' < t + 16. Between the two the memory may hold either word. The model
computes y with every word the memory may hold, and when they differ it
compares nothing for that beat (flag bit 0). Because G depends on every y of a
symbol, the generator refuses a case in which a flagged beat reaches the gain
model, so every case keeps beats of one tone at least WT_VISIBLE cycles apart
or has no pending solve in the window.

The new G is on ``out_gain`` GAIN_DELAY cycles after C0 of the beat that
completes a symbol, or GAIN_DELAY - 16 cycles after C0 of the beat that a
symbol ends before. The model uses these times to find the ``out_gain`` that a
beat sees, which the stimulus needs to close the loop.


Stimulus
~~~~~~~~

``channel.py`` draws every beat from a fixed-seed numpy generator. For tone k
the receive samples are x = h s + a d + n and the reference is s = G u:

- h is the coupling from the transmit reference into the four antennas, a
  tapped delay line with a 200 ns exponential delay spread, so it changes
  smoothly across tones. Its rms is 0.5 unless a case says otherwise.
- d is the donor signal through its own channel a, 46 dB below full scale per
  antenna by default, and n is noise at 60 dB below full scale.
- u is the transmit signal before the gain, complex Gaussian with an rms of
  1024 LSB, optionally with a fixed per-tone power offset. s is G u rounded and
  clipped to 12 bits, with G the ``out_gain`` that the beat sees. A symbol
  without transmit has s = 0.

The loop is closed through ``out_gain``, so the vectors carry the reference
after the gain. The transmit signal u is drawn independently of the donor and
well above it. That keeps the gain unit's estimate close to the true residual.
The gain unit's sections Limits of the rule and Own loop explain why a
repeater whose transmit signal is its own output does not have this property.


Bench vectors
~~~~~~~~~~~~~

Each case folder holds four hex files, one value per line, and ``meta.txt``:

==============  ===============================================================
File            Line
==============  ===============================================================
``cfg.hex``     a register write before traffic, {addr[7:0], data[31:0]},
                and after those a write in traffic, {beat[15:0], addr[7:0],
                data[31:0]}, carried out before the beat of that index
``beats.hex``   an ingress beat, {gap[11:0], 3'b0, tone[8:0], data[119:0]},
                with gap the idle slots left before the beat is offered
``expect.hex``  an egress beat, {flags[3:0], 3'b0, tone[8:0], out_data[31:0]},
                flag bit 0 set where out_data must not be compared
``gain.hex``    G after each completed symbol, 12 bits
``meta.txt``    beat and symbol counts and the figures the bench measures, and
                as comments the expected G and RESIDUAL after each symbol
==============  ===============================================================

``meta.txt`` also states that the folder is generated and by what.

The bench carries out a write in traffic once the beats before it are
accepted, and queues the next beat after the write response. The generator
gives that beat a gap of at least WRITE_GAP = 4 slots, and the bench fails the
run if the write ends later than 4 core cycles before the beat's slot, so the
beat keeps the model's timing. The bench reads the case folders from
``tests/cases``, or from the folder given by ``+case_root``.

===================  ==========  =======  =============================================
Case                 TONE_COUNT  Symbols  Purpose
===================  ==========  =======  =============================================
``sustained``        512         4        gapless workload, solve_cycles from symbol 2
``defaults``         300         3        register reset values, no writes
``low_level``        32          8        donor at -30 dBFS, AVG_COV and AVG_COUP 8
``strong_group``     64          6        tones 16 to 23 coupled 25 dB above the rest
``startup``          32          8        from reset, the fifth symbol without transmit
``silence``          16          13       six silent symbols between traffic
``repeat_lost``      32          7        tone 10 repeated, then tone 20 lost
``tones_1``          1           24       a write of 0, one tone per symbol
``tones_512``        512         1        a write of 1023, a full symbol and 24 beats
``power_spread``     64          6        +-6 dB per-tone transmit power, fixed G
``avg_extremes``     16          4        AVG_COV 1 and AVG_COUP 2
``v_scale``          32          5        fixed G, couplings and noise that put the
                                          solver's scaling of v at its edge
``avg_coup_9``       16          4        AVG_COUP 9, the first factor with draw bits
                                          above 8
``avg_coup_max``     16          4        AVG_COUP 13
``avg_coup_change``  16          8        AVG_COUP 8, then 13 and 3, each written in
                                          traffic at a symbol start
``sigma_total``      16          21       G held at 1 and the transmit at 0 dBFS,
                                          AVG_COV 2. sigma_t^2 saturates at AVG_COUP
                                          1 for 16 symbols, and then a write of 15 in
                                          traffic (stores 13) puts its adder within
                                          8,192 of 2^29 for 5 symbols
===================  ==========  =======  =============================================

The ``tones_1`` case and the repeated beat leave WT_VISIBLE cycles between two
beats of one tone, so that no beat is in the visibility window.

The covariance unit's testbench (``tests/unit/cov``) reads two sets of its own,
written from ``cov.py`` by ``tests/unit/cov/gen_cases.py``. ``tests/cases/cov``
(95 beats) keeps AVG_COUP at 1 to 8. ``tests/cases/cov_long`` (118 beats) has
random beats at AVG_COUP 9 to 13, each factor from 9 to 13 in turn on one
tone, a saturated sigma_t^2 held at AVG_COUP 13 with its adder near the
largest total, corner samples at 13, and AVG_COUP 8, 13, 3 and 13 on one
tone. The testbench takes the folder as ``+cases=DIR``.


Model tests
~~~~~~~~~~~

``model/tests/test_gain.py`` checks the gain arithmetic: the square root and
divider against exact integer results, the residual within 0.25 % of
\|P\| / (4 E), the target within 0.3 % below 0.1778 / r, the floor and the
quarter-power reference, the 3 dB margin while weights are written, the target
of the last two symbols, the limits, FREEZE_GAIN, and that ``tests/cases/gain``
is what the generator writes.

``model/tests/test_block.py`` runs the block model in closed loop:

=======================  ==========================================================
Test                     Pass condition
=======================  ==========================================================
power spread             with +-6 dB per-tone transmit power and a fixed coupling,
                         every tone of the last two of 16 symbols is suppressed
                         by 15 dB or more against \|h0\|
loop gain from reset     G \|w^H h\| at or below -15 dB on every tone in each of
                         24 symbols from reset, default registers
strong group             the same with tones 16 to 23 coupled 25 dB above the rest
coupling change          in the first symbol after a new coupling, RESIDUAL is
                         within 3 dB of the true largest residual of the tones
                         that count, and G is cut to within 3 dB of the -15 dB
                         target
silence                  G is GAIN_MIN after every silent symbol, and then rises by
                         GAIN_STEP per symbol at most
settling                 with the weights frozen at e0 and the reference after the
                         gain, the largest loop gain settles within 1 dB of -15 dB
ingress rules            symbol starts and ends for repeated and lost tones
bench vectors            every case folder is what the generator writes,
                         including the writes in traffic in ``cfg.hex``
=======================  ==========================================================

``model/tests/test_repeater_loop.py`` closes the loop through the repeater
itself with ``repeater.py``, on 32 tones. Each tone's transmit reference is G
times that tone's combiner output of the previous symbol, and the receive
samples carry it through a coupling whose -15 dB point lies at G = 0x100 with
e0 weights, with a 16-QAM donor 6.5 dB above the transmit signal before the
gain.

=======================  ==========================================================
Test                     Pass condition
=======================  ==========================================================
own output loop          with FREEZE_WEIGHTS and the reset gain registers, G rises
                         from GAIN_MIN and the largest loop gain of each of the last
                         eight of 48 symbols lies between -21 dB and -15 dB
loop gain at a held G    with the weights learning, AVG_COV and AVG_COUP 6 and G
                         held at 0x100 and at 0x400 for 200 symbols, the rms loop
                         gain of the second half differs by 1 dB at most between
                         the two and lies within 1.5 dB of 1 / sqrt(127), -21.0 dB
judgements               the first judgement rejects G held at GAIN_MIN, a loop
                         gain above -15 dB and one more than 6 dB below it, and
                         the second rejects e0 weights, whose loop gain follows G
=======================  ==========================================================

The frozen design fails the first test, as the section Gain unit, Own loop,
expects. A single beat reads G r_max at +2.3 dB while the true largest loop
gain is -39.1 dB, so G stays at GAIN_MIN. The section's coherent average of
y s*, tried in the same loop by ``python3 -m model.loop_gain_table``, still
settled 6 dB short of the -15 dB point after 1,000 symbols. The test is
therefore marked as an expected failure (strict, so that a pass is reported).
The held-gain test measured -20.1 dB at 0x100 and -20.5 dB at 0x400, and the
same judgement failed on e0 weights with a spread of 12.0 dB. These and the
single-beat figures are printed by
``python3 -m pytest -s model/tests/test_repeater_loop.py`` (block model of
commit 158fa15).
