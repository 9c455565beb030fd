Loop gain in the own loop over long service
===========================================

Release 1.0.1 misses one requirement of the gain unit: in the repeater's own loop, the worst of
512 tones reached -13.2 dB over 500 symbols at AVG_COUP 8, the largest value the block accepts.
The loop gain after nulling is set by the coupling average alone, so a longer average (AVG_COUP 10
to 12) was planned as a functional ECO, to go ahead only if the model showed that some factor up to
12 keeps the worst tone below -15 dB over an hour of service on three seeds. This record gives the
runs that decided it. The method and the figures are in the specification, section Gain unit, Long
service.

The model
---------

The bit-exact block model takes 0.35 s per 512-tone symbol, so an average length of 4,096 symbols
at AVG_COUP 12 takes 24 minutes. ``model/loop_fast.py`` runs the same loop in floating point at
about 1.3 ms per symbol, with the same draws of channel, donor and noise, the same rounding of x,
y and s, the latency of G and the solver's hold rules. Against the block model at AVG_COUP 8
(second half of 1,000 symbols, as the loop gain table judges):

=====  =====  ====  =========  ========  ===========  ==========
Tones  G      Seed  rms block  rms fast  worst block  worst fast
=====  =====  ====  =========  ========  ===========  ==========
300    0x100  401   -26.37     -26.39    -15.01       -15.05
300    0x400  401   -26.47     -26.48    -16.10       -16.12
512    0x100  401   -26.14     -26.07    -13.21       -11.45
512    0x400  401   -26.26     -26.25    -13.81       -13.49
512    0x100  402   -26.03     -25.94    -13.54       -12.61
512    0x400  402   -25.90     -25.90    -15.22       -14.75
512    0x100  403   -26.64     -26.60    -17.44       -13.77
512    0x400  403   -26.49     -26.49    -14.59       -14.40
=====  =====  ====  =========  ========  ===========  ==========

The rms agrees within 0.1 dB everywhere. The worst misses 0.5 dB in the three 512-tone cells at
0x100, by 0.9 to 3.7 dB with the fast model higher. We traced the worst tone of the first of them
symbol by symbol in both models: the first solves differ slightly, and a tone that transmits 20 to
45 dB below the others then follows another path in each model. No bias of quantization, dither,
solver floor or loading showed up, and the block's figure lies within the fast model's own spread
over 20 other draws of donor and noise. We left the fast model as it is.

Runs and method
---------------

Each long run learns for 4 x 2^K symbols from reset at a held G and is judged over the next
32 x 2^K symbols (K = AVG_COUP, AVG_COV 8), at 300 and 512 tones, G 0x100 and 0x400, seeds 401 to
403: 48 runs in 12 minutes on five processes. The share of tone-symbols above a level follows the
exponential law of a Gaussian error up to about 8 dB above the rms and is heavier above it (at
K = 10, 300 times the exponential figure at 12 dB above the rms, from seven tones). The worst of
all tones grows by 1 to 4.4 dB per decade of observed time. We therefore carry the mean of the
largest loop gain in blocks of 2 to 32 average lengths, fitted linearly in dB against log time, to
the hour. Three longer runs of 37 s checked the fit over 0.6 to 1.2 decades: it was right or 1 to
2.6 dB high.

====  ==========  =====================  =======================
K     Tones       Worst measured (dB)    Hourly worst, seeds 401,
                                         402, 403 (dB)
====  ==========  =====================  =======================
8     512         -11.8                  -7.0, -7.9, -8.8
10    512         -15.2                  -8.1, -11.1, -7.8
11    512         -17.2                  -6.0, -14.2, -11.1
12    512         -22.0                  -11.7, -24.5, -20.4
12    300         -24.4                  -25.7, -25.4, -18.0
====  ==========  =====================  =======================

At AVG_COUP 12 the fit of seed 401 rested on the steep last blocks of one run, so we ran five
minutes of service after learning (1,024 average lengths, 4.2 million symbols) for each seed and G,
6 runs in 93 minutes, and fitted 2 to 1,024 lengths. Before the runs we fixed the rule: AVG_COUP 12
meets the bound if no tone passes -15 dB in any run and the fit carried to the hour stays below
-15 dB on every seed. From ``python3 -m model.own_loop_tail --stages service --k-max 12``::

     K tones     G seed seconds    fit measured first above
    12   512 0x100  401   299.5  -18.1    -19.7       never
    12   512 0x100  402   299.5  -25.8    -21.7       never
    12   512 0x100  403   299.5  -19.4    -21.2       never
    12   512 0x400  401   299.5  -14.5    -17.7       never
    12   512 0x400  402   299.5  -25.5    -25.2       never
    12   512 0x400  403   299.5  -25.6    -21.1       never

    Duration fit over 2 to 1024 average lengths, both G pooled, carried to an hour:
     K tones seed  hourly dB/decade  worst in D lengths, D = 1, 4, 16, 64, 256, 1024
    12   512  401   -14.8      3.06  -27.9 / -25.8 / -23.3 / -21.5 / -19.8 / -18.7
    12   512  402   -22.3      1.67  -28.7 / -28.0 / -27.2 / -26.3 / -25.1 / -23.5
    12   512  403   -18.7      2.34  -28.4 / -26.9 / -25.3 / -23.9 / -22.6 / -21.1

No tone passed -15 dB in five minutes, but seed 401 carries to -14.8 dB in the hour, 0.2 dB over
the bound, so by the rule AVG_COUP 12 does not meet it. Carried to five minutes, the fit of the
first 32 lengths had been 3.2 dB high on that seed at 0x400 and up to 4.5 dB low on others, which is
the scatter that the longer runs remove. No factor up to 12 meets the bound on 512 tones, the range of AVG_COUP stays 1 to
8, and the longer coupling average is not made. The best figure is AVG_COUP 12 with an hourly worst
of -14.8 dB, and what limits it is the tones that transmit 20 to 45 dB below the others because the
donor reaches them weakly through the weights.

Failed or not checked
---------------------

- The worst of 500 symbols agrees with the block model in five of eight cells only (above).
- The fast model leaves out the block floating point of R and p and its dither. For the tones that
  transmit little this adds error at AVG_COUP 12, so the block's tail is if anything worse.
- One channel statistic, one donor level, LOADING 6 and three seeds were run.
- The convergence test at AVG_COUP 12 with the 8-bit draw was stopped and not repeated; the run at
  10 shows the failure.

Release 1.1: rules fixed before the runs
----------------------------------------

Release 1.1 widens AVG_COUP anyway, because the values 1 to 8 stay bit-exact with release 1.0.1.
The runs below decide K_MAX (12 or 13) and the figures per carrier. These rules were written and
committed before any of the runs reported.

- AVG_COUP 13 at 512 tones (``--stages service --k-max 13 --service-tones 512``): five minutes of
  service after learning per seed (401 to 403) and G (0x100, 0x400), 512 average lengths of
  8,192 symbols. AVG_COUP 13 meets the bound if no tone passes -15 dB in any of the six runs and
  the duration fit over 2 to 512 lengths, both G pooled, carried to the hour stays below -15 dB on
  every seed, the same rule as at 12.
- The covariance unit's convergence test at AVG_COV = AVG_COUP = 13 with a 13-bit draw
  (``--stages convergence --k-max 13``) must pass.
- K_MAX is 13 if both pass and the patch can take the 13th bit of each draw from a generator bit
  that release 1.0.1 does not draw at that blend step; otherwise K_MAX is 12.
- 300 tones at AVG_COUP 12 (``--stages service --k-max 12 --service-tones 300``): five minutes per
  seed and G, 1,024 lengths, fitted over 2 to 1,024 lengths as at 512 tones. The 5 MHz carrier meets
  the bound at 12 by the same rule. The integration notes' promise for 300 tones follows these
  figures and not the 32-length fits. The same runs at AVG_COUP 13 (512 lengths) give the 300-tone
  figure if K_MAX is 13.
- Block model against fast model (R13): at K_MAX, on the tones of the repeater-loop test at K_MAX
  (48 tones, G 0x100, seed 401), both models from reset over the same symbols, judged over four
  average lengths after the learning. The difference in rms and in worst is stated beside the
  long-service figures. If the block model's rms is more than 0.5 dB above the fast model's, the
  long-service figures are raised by that difference before they are compared with the bound. The
  difference in worst is stated but not applied, because over one run it scatters by several dB
  (table of agreement above).

Release 1.1: 300 tones over five minutes at AVG_COUP 12 (R14)
--------------------------------------------------------------

From ``python3 -m model.own_loop_tail --stages service --k-max 12 --service-tones 300`` (commit
dd80031, six runs in 126 minutes while other runs shared the machine)::

     K tones     G seed seconds    fit measured first above
    12   300 0x100  401   299.5  -26.6    -26.9       never
    12   300 0x100  402   299.5  -27.0    -26.3       never
    12   300 0x100  403   299.5  -21.1    -20.2       never
    12   300 0x400  401   299.5  -26.7    -27.0       never
    12   300 0x400  402   299.5  -25.5    -25.3       never
    12   300 0x400  403   299.5  -20.5    -21.0       never

    Duration fit over 2 average lengths to the whole run, both G pooled, carried to an hour:
     K tones seed  hourly dB/decade  worst in D lengths, D = 1, 4, 16, 64, 256, 1024
    12   300  401   -26.0      0.81  -29.5 / -28.8 / -28.2 / -27.7 / -27.3 / -26.9
    12   300  402   -24.6      1.07  -29.1 / -28.3 / -27.7 / -27.0 / -26.4 / -25.8
    12   300  403   -18.2      2.56  -28.6 / -27.1 / -25.6 / -24.1 / -22.4 / -20.6

No tone passed -15 dB in five minutes (worst -20.2 dB, seed 403 at 0x100), and the hourly fit
stays below -15 dB on every seed (-18.2 dB at worst). By the rule, the 5 MHz carrier meets the
bound at AVG_COUP 12. The 32-length fits had given -25.7, -25.4 and -18.0 dB, within 0.8 dB of
these. Carried to five minutes, the fit of the first 32 lengths was within 0.9 dB of the worst
measured in every run.

Release 1.1: AVG_COUP 13 at 512 tones, and K_MAX
------------------------------------------------

From ``python3 -m model.own_loop_tail --stages service --k-max 13 --service-tones 512`` on the
patched model (AVG_COUP_MAX 13; commit dd80031 of the script, six runs in 150 minutes while other
runs shared the machine), five minutes of service after learning, 512 average lengths of 8,192
symbols::

     K tones     G seed seconds    fit measured first above
    13   512 0x100  401   299.5  -16.9    -22.9       never
    13   512 0x100  402   299.5  -29.6    -30.1       never
    13   512 0x100  403   299.5  -18.5    -23.9       never
    13   512 0x400  401   299.5  -25.7    -21.8       never
    13   512 0x400  402   299.5  -29.3    -28.6       never
    13   512 0x400  403   299.5  -30.0    -27.8       never

    Duration fit over 2 average lengths to the whole run, both G pooled, carried to an hour:
     K tones seed  hourly dB/decade  worst in D lengths, D = 1, 4, 16, 64, 256
    13   512  401   -18.6      3.42  -31.3 / -29.6 / -27.3 / -25.3 / -23.4
    13   512  402   -28.3      0.90  -31.8 / -31.2 / -30.6 / -30.1 / -29.5
    13   512  403   -23.2      2.25  -31.7 / -30.5 / -29.0 / -27.5 / -26.6

(The script's heading lists D up to 1,024; at 13 five minutes hold 512 lengths, and the row ends
at 256.) No tone passed -15 dB in five minutes (worst -21.8 dB, seed 401 at 0x400), and the
hourly fit stays below -15 dB on every seed (-18.6 dB at worst, seed 401). The convergence test at
AVG_COV = AVG_COUP = 13 passes with a 13-bit draw (R and p errors 0.1% and 0.2%, every field within
0.02 dB) and fails with the 8-bit draw (errors 212% and 662%), from ``python3 -m
model.own_loop_tail --stages convergence --k-max 13``. The patch takes the 13th bit of each draw
from state[20] (unit A and sigma_t^2) and state[28] (unit B), which release 1.0.1 does not draw at
those steps (specification, Covariance unit, LFSR). All three conditions hold, so K_MAX is 13, and
in the fast model 512 tones meet the bound over an hour at AVG_COUP 13.

The five-minute fit of the first 32 lengths was 6 dB high on seed 401 at 0x100 and 3.9 dB low on
the same seed at 0x400, which is again the scatter that the longer runs remove.

Release 1.1: 300 tones over five minutes at AVG_COUP 13 (R14)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``python3 -m model.own_loop_tail --stages service --k-max 13 --service-tones 300`` on the
patched model of commit 3cabb85 (six runs in 170 minutes while the release run and other runs
shared the machine), 512 average lengths of 8,192 symbols::

     K tones     G seed seconds    fit measured first above
    13   300 0x100  401   299.5  -29.9    -29.8       never
    13   300 0x100  402   299.5  -28.2    -29.0       never
    13   300 0x100  403   299.5  -18.8    -22.8       never
    13   300 0x400  401   299.5  -30.2    -29.7       never
    13   300 0x400  402   299.5  -27.6    -28.1       never
    13   300 0x400  403   299.5  -26.9    -25.8       never

    Duration fit over 2 average lengths to the whole run, both G pooled, carried to an hour:
     K tones seed  hourly dB/decade  worst in D lengths, D = 1, 4, 16, 64, 256, 1024
    13   300  401   -28.8      0.96  -32.5 / -31.8 / -31.2 / -30.7 / -30.1
    13   300  402   -27.2      1.30  -32.0 / -31.3 / -30.6 / -29.9 / -29.0
    13   300  403   -21.5      2.95  -31.9 / -30.8 / -29.3 / -27.7 / -25.4

No tone passed -15 dB in five minutes (worst -22.8 dB, seed 403 at 0x100), and the hourly fit
stays below -15 dB on every seed (-21.5 dB at worst, seed 403). The 5 MHz carrier meets the bound
at AVG_COUP 13 as well, 2.6 dB below its figure at 12 in five minutes and 3.3 dB in the hourly
fit, for twice the learning and tracking time (integration notes, Loop gain in the repeater's own
loop).

Release 1.1: block model against fast model at AVG_COUP 13 (R13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``python3 -m model.own_loop_tail --stages compare --k-max 13`` on the patched model of commit
69849de (26 minutes on two threads). Both models start from reset on the repeater-loop test's 48
tones at G 0x100 held, seed 401, AVG_COV 8, learn for 2,048 symbols and are judged over four
average lengths of 8,192 symbols (34,816 symbols in all)::

    length rms block rms fast difference worst block worst fast difference
         1    -36.70   -36.68      -0.02      -25.69     -25.69      +0.00
         2    -40.77   -40.94      +0.16      -31.61     -31.30      -0.31
         3    -41.48   -41.92      +0.44      -33.51     -33.46      -0.05
         4    -41.08   -41.53      +0.46      -33.30     -33.52      +0.22
       all    -39.52   -39.69      +0.17      -25.69     -25.69      +0.00

Over the four lengths the block model's rms is 0.17 dB above the fast model's, and at most 0.46 dB
in one length; the worst is the same (-25.69 dB), and per length it differs by -0.31 to +0.22 dB.
By the rule fixed before the runs the long-service figures would be raised only for a difference
in rms above 0.5 dB, so they stand as the fast model gives them. The block floating point of R
and p that the fast model leaves out costs at most about half a decibel of rms on these tones at
13, and the difference grows from the first length to the third and fourth; over longer service
it has not been run. The first length agrees with the repeater-loop test at 13 (rms -36.7 dB,
worst -25.7 dB), which runs the same block model over the same symbols.

The block model looked G up by scanning every earlier change, which made a run of this length
take hours; commit 69849de finds it by bisection, with a test that holds it equal to the scan.
The same comparison on the model of commit 3cabb85, with the scan, ran 298 minutes beside it and
gave the same loop gain in every one of the 34,816 symbols and 48 tones, in both models.

Events at AVG_COUP 13
~~~~~~~~~~~~~~~~~~~~~

From ``python3 -m model.own_loop_tail --stages events --k-max 13`` (512 tones, fast model,
56 minutes on four threads):

- Held start, the operating G from reset: the worst tone stays at or below -15 dB after 288 to
  942 symbols (21 to 67 ms). On the way it peaks at -3.6 to -4.1 dB at 0x100 and +1.1 to +4.0 dB
  at 0x400.
- Stepped start from 0x040 in 3 dB steps, each held for 8,192 or 24,576 symbols: to 0x100 the
  start peaks at -12.2 to -14.2 dB, the learning transient at 0x040, after which every tone stays
  at or below -15 dB (from symbol 75 to 183 on), and it reaches 0x100 after 2.3 or 7 s. To 0x400
  the last steps raise a tone above -15 dB again in five of six runs (-4.6 to -8.7 dB at 0x400),
  and those settle 4.9 to 16.4 s after reset.
- A step of G by 3 dB onto a settled loop: the rms jumps by 2.3 to 3.1 dB and is back within
  0.5 dB of its settled value after 20,900 to 35,900 symbols (1.5 to 2.6 s).
- A coupling change (one antenna's coupling 6 dB up and turned 90 degrees) on a settled loop: at
  0x100 the worst tone reaches -9.1 to -9.8 dB when antenna 0 changes and -11.5 to -15.0 dB when
  antenna 1 does. It is back below -15 dB after up to 0.53 s on seeds 402 and 403, but on seed
  401 a tone stayed above -15 dB for the whole 49,152 symbols (3.5 s) that the run follows. At
  0x400 it reaches +2.9 dB and is back after 0.84 to 1.4 s. At AVG_COUP 8 the same change is
  followed in 48 to 97 ms.
- After the transmit stops, sigma_t^2 falls below the solver's floor after about 66,000 symbols
  (4.8 s), against 2,100 symbols (150 ms) at 8.
