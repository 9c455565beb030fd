===========================
Ferberite-SFS design review
===========================

Before design work the plan was reviewed against the block implementation
specification by reviewers who had no part in it. They worked concrete cases
through it and reported only faults they could show with a failing case. The
plan was then fixed, and the specification carries every fix below. Bench runs
are named by their test, and bench cases by the vector case that a run replays
(specification, section Verification). Layout runs are named by their run
record.


First review of the plan
========================

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The weights were scaled by one transmit power averaged over the symbol.
       A tone 3 dB above the mean kept all its coupling, a 1 dB ripple left
       11.7 dB of suppression, and a symbol without transmit divided by zero.
     - serious
     - w = e0 - z p0* / (p^H z), which gives w^H p = 0 at any power. About 8
       more products (102 per tone), so SOLVER_MULTS is at least 7.
     - model test test_f1_null_depth_with_power_spread, bench case
       power_spread
   * - F2
     - The gain rule used the mean residual. With 299 tones at -40 dB and one
       at -15 dB, that tone's loop gain reached +6.9 dB.
     - serious
     - G is set from the largest residual of the symbol. The residual itself is
       now measured per tone (case 1 of the second review).
     - model test test_f2_strong_group_loop_gain, bench case strong_group
   * - F3
     - After reset the loop closed at full gain before the coupling was learned,
       with the loop gain at +9.1, +3.3 and +0.1 dB in the first symbols.
     - serious
     - ``out_gain`` starts at GAIN_MIN, which is never 0, and G rises by at most
       GAIN_STEP per symbol. A tone whose p^H z is below a floor keeps its
       weights.
     - model test test_f3_loop_gain_from_reset, bench run startup
   * - F4
     - The solver interval counted only multiplier slots. Four reciprocals from
       one recurrence took 40 cycles per tone, or 214 tones per symbol.
     - serious
     - A pipelined radix-4 reciprocal that takes a divisor every cycle. The
       interval is the larger of the multiplier and reciprocal bounds.
     - bench run workload, solve_cycles of 16 or less
   * - F5
     - Solver starts did not follow the beat grid. At interval 24 starts and
       beats met every 48 cycles, and a ``sync_in`` stretch put every later beat
       off the grid.
     - serious
     - A one-tone holding register ahead of the solver, and starts on the
       solver's own grid.
     - bench run sync_stretch, every beat solved and none lost
   * - F6
     - Exponential averaging stalled in 16-bit storage. At -30 dBFS R settled
       8 dB low at AVG_COV 6 and stayed 0 at 8, and -2048-2048j overflowed the
       scaled product.
     - serious
     - LFSR dither below the shift, saturating scaled products, and register
       ranges for AVG_COV, AVG_COUP and LOADING that the model shows to
       converge.
     - model test test_converges_at_minus_30_dbfs_at_largest_factor, bench
       cases low_level and avg_extremes
   * - F7
     - ``rst_n`` alone reopened the ports at an unknown divider phase, and an
       AXI read accepted just before ``rst_n`` never got its data.
     - serious
     - The divided domains and their ready outputs leave reset only at the first
       ``sync_in`` after the core reset. The AXI handshake state and the
       configuration registers are reset by ``s_axi_aresetn`` alone.
     - bench runs reset_core (the strobe at each of the four phases) and
       reset_port, unit testbenches sfs_clkgen_tb and sfs_regs_tb
   * - F8
     - A counted symbol boundary drifted for good after a repeated beat or a
       mid-symbol reset, and TONE_COUNT = 0 never ended a symbol.
     - moderate
     - A symbol also ends before a beat whose tone index is not above the
       previous one. TONE_COUNT is held to 1 to 512.
     - model test test_ingress_symbol_rules, bench run symbols with cases
       repeat_lost, tones_1 and tones_512, unit testbench sfs_ingress_tb
   * - F9
     - solve_cycles measured the stimulus. With 512 tones spread over a real
       symbol it read 16.73, and the first symbol read high.
     - moderate
     - A gapless stream with TONE_COUNT = 512 for three symbols or more,
       measured from the second symbol on with a free-running SOLVE_COUNT.
     - bench run workload
   * - F10
     - The 70 um pair channels gave 232 usable tracks for about 275 nets.
     - serious
     - 100 um channels, taken from the ingress corridor, which keeps about
       200 um (322.5 um on the signed-off floorplan).
     - run records Global routing at the channel mouths, Third netlist at the
       channel mouths and Die at 1.25:1: no overflow in a channel after the
       fixes there, and the routed layout free of router violations. On the
       signed-off layout global routing leaves one gcell 4 tracks over, at the
       south-east corner of the west pair's lower macro, outside the channels.
   * - F11
     - The SRAM figures came from best-case table entries. Data input hold at
       slow is 1.05 to 1.11 ns, not 0.85 ns, and padding sized from 0.85 ns
       left every data input 0.2 ns short.
     - moderate
     - About 0.55 ns of delay cells per input at the channel mouths, with the
       read path checked at 6.82 ns clock-to-output. The plan counted about
       550 cells. The layout of release 1.0.1 holds 234, 148 of them on paths
       into SRAM inputs, because wire delay gives most SRAM inputs their hold.
     - run record Hold at the SRAM inputs, and the release 1.0.1 run, in
       which every hold item passes at all three corners (worst +0.092 ns)
   * - F12
     - The sign-off limits do not judge insertion delay and skew, and their
       clock figures count registers only.
     - moderate
     - The block's clock script measures insertion and skew over every
       sink of the three functional clocks at every corner. The cell count
       is not made a limit of 33,000, because that setting is a ceiling on
       synthesis. Our cell report counts the synthesized netlist by unit,
       and the plan's size is corrected to about 68,000 cells from the
       solver's in-flight state (specification, section Size).
     - the clock script in the whole sign-off run, passing at every corner
       (run record Whole sign-off run that passed)

The review also worked these through and found them to close: the outline and
utilization, pins per edge, crossing setup at one core period and hold at the
fast corner, insertion delay with derate, the latency of exactly 16 core
cycles, and the IR drop.


Second review of the plan
=========================

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The gain unit measured w^H p, which the weights null by construction, so
       it read the true residual divided by 2^AVG_COUP. After a coupling change
       the loop gain stayed above unity for about 30 symbols.
     - serious
     - G comes from the combiner output correlated with the transmit
       reference, one tone at a time: r_t = \|y s*\| / (4 \|s\|^2). A tone
       counts if \|s\|^2 >= 64 and 32 \|s\|^2 >= B_ref, the \|s\|^2 sum of
       the last full group of eight beats. G r_max is set 18 dB below unity
       while the solver writes weights and 15 dB below with FREEZE_WEIGHTS.
       G is limited by the lower of this target and the previous symbol's. R
       and p are kept in block floating point, so that the weights are
       learned at GAIN_MIN too.
     - model tests test_review_case1_change_read_within_a_symbol and
       test_gain.py, bench run startup (G and RESIDUAL exact on known
       symbols), bench case strong_group
   * - 2
     - With a silent transmitter every tone was left out, and the rule raised G
       to GAIN_MAX.
     - serious
     - A symbol in which no tone counts sets G to GAIN_MIN.
     - model test test_review_case2_silence_keeps_gain_min, bench run
       silence
   * - 3
     - ``rst_n`` alone held the phase counter, stopping or misphasing clk_half
       while an accepted AXI transfer still had to complete. An asynchronous
       fall of the ready outputs could split a handshake.
     - serious
     - The phase counter is reset only when ``rst_n`` and ``s_axi_aresetn`` are
       both low, and ``rst_n`` reaches the AXI ready outputs through a
       clk_half synchronizer. The configuration registers are reset by
       ``s_axi_aresetn`` alone, so a write accepted in the two clk_half edges
       before the ready outputs close is stored.
     - bench run reset_core (an AXI read and write in flight when ``rst_n``
       falls, and a write in the closing edges), unit testbench
       sfs_regs_tb
   * - 4
     - The phase counter at the clock root was 2 ns early against the other
       clk_core registers, beyond the 0.6 ns skew limit, and ``sync_in`` had no
       timing budget.
     - moderate
     - The counter and the ``sync_in`` register are on balanced clk_core
       leaves, and the gate enables still have over 5 ns by estimate.
       ``sync_in`` has an input delay on clk_core in the constraints.
     - sign-off slack in func mode and the clock script in the whole
       sign-off run
   * - 5
     - The plan did not say whether the transmit reference is taken before or
       after the gain stage. Taken before, the rule controls G^2 r and settles
       at -7.5 dB.
     - serious
     - The reference is taken after the ``out_gain`` multiplication, aligned
       with the receive samples, with 0x100 as unity.
     - model test test_review_case5_loop_settles_at_15_db
   * - 6
     - When the transmit reference is the repeater's own output, a single beat
       reads its tone with the donor signal that reaches y divided by \|s\|,
       and G r_max reads about +10 dB at every G, so G stays at GAIN_MIN.
       With the weights learning, the loop gain after nulling does not depend
       on G: about 1 / sqrt(2^(AVG_COUP + 1) - 1) rms per tone (-14.9 to
       -15.5, -21.0 and -26.1 to -26.3 dB at AVG_COUP 4, 6 and 8, 512 tones,
       G 0x100 and 0x400). Its worst tone is 9 to 13 dB higher.
     - serious
     - Open, and no rule on G can fix it. The coherent average of y s* was
       tried in the model's loop: it reads independently of G as well, 3 to
       8 dB below the true worst tone, and as a rule it either held G near
       GAIN_MIN or let the worst tone reach -9.3 dB while G rose. It is
       dropped. The bound rests on AVG_COUP 8 and a G held by GAIN_MIN =
       GAIN_MAX above the value at which the weights null the donor
       (integration notes, section Loop gain in the repeater's own loop).
       With up to 300 tones the worst tone then stays at or below -15.0 dB
       for the 500 symbols after learning, but not over long service. With
       512 tones it reaches -13.2 dB and no setting holds it, and while the
       weights learn it rises 6 to 14 dB above the coupling before nulling
       (specification, section Gain unit, Own loop). A longer coupling
       average was the third attempt and is not made (R8).
     - model run python3 -m model.loop_gain_table (seed 401, commit 158fa15),
       model tests test_own_loop_gain_does_not_depend_on_held_gain and
       test_repeater_own_output_loop_settles_below_15_db, an expected failure

Three later changes alter the architecture, so each is checked again against
the cases above:

- The gain rule. The gain unit no longer uses w^H p and sigma_t^2 but the
  per-tone residual of the combiner output against the transmit reference, with
  the tone floor, the 3 dB margin while weights are written and the limit from
  the previous symbol's target of case 1. F2, F3 and cases 1, 2 and 5 are
  checked by the model tests and bench runs named in the tables. The limits of
  the rule are stated in the specification, section Gain unit.
- Block floating point in the covariance and coupling memories. R and p keep
  16-bit and 13-bit mantissas with a 4-bit exponent per tone each, held in the
  spare bits of the coupling words. F1, F3, F6 and case 1 are checked by the
  model tests named and by the covariance model's own tests of the exponents
  and field ranges, and the bench cases low_level, avg_extremes, power_spread
  and startup replay the vectors written with it.
- The reset scope of the register port. ``rst_n`` no longer resets the
  configuration registers, and FREEZE_WEIGHTS travels with its tone through the
  holding register. F7 and case 3 are checked by the bench run reset_core and
  the unit testbenches sfs_regs_tb and sfs_freeze_tb.


Findings of the sign-off
========================

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The sign-off's rtl check of release 1.0 paired the solver's take flag
       copies with the wrong RTL registers and failed on 41 registers, although
       synthesis keeps every copy under its RTL name. Its RTL reader numbers a
       one-bit unpacked array from the last element, so the names of
       ``valid_copy[0:8]`` met the netlist's on the wrong copies.
     - moderate
     - The schedule generator declares the copies as a packed vector of
       registers, ``valid_copy[8:1]``, the first loading from ``in_valid``.
       The logic is unchanged, and the equivalence checker proves the changed
       RTL equal to the release 1.0 final netlist.
     - the rtl check of the release 1.0.1 run, run record Take flag pairing in
       the rtl check, model test test_schedule_rtl_is_generated


Review of the plan for a longer coupling average
================================================

After release 1.0.1 a longer coupling average was planned as a functional ECO,
to go ahead only if the model showed a factor up to 12 that keeps the loop gain
of 512 tones below -15 dB over an hour of service. One reviewer read the plan
and the released specification, RTL and tests, and ran no flow or model. The
model did not show such a factor, so the change was not made.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7
     - The ECO adds at least four clk_core flip-flops, each a new clock sink
       and scan cell, and removes the old blend cells, so a frozen table that
       keeps the clock tree and placement whole fails on the change itself.
     - serious
     - Not needed while the change was not made. Release 1.1 makes it (R12):
       the ECO's frozen table keeps ports, pins, pin order, outline, clock
       tree and placement, and names as excepts the 8 new clock sinks and the
       2,230 removed cells, each with its reason.
     - the frozen and goals checks of the release 1.1 run of ``sfs_eco``
   * - R8
     - The -13.2 dB figure came from 500 symbols, about one average length at
       AVG_COUP 8. A Gaussian error alone puts the worst of 512 tones over an
       hour about 4 dB higher, and the measured tail is heavier.
     - serious
     - The bound is judged on the tail over many average lengths, three seeds
       and 300 and 512 tones, carried to an hour by the method that the
       specification states (Gain unit, Long service). No factor up to 12
       meets it on 512 tones. The best is 12, at -14.8 dB on one seed from
       five minutes of service per run, and the range stays 1 to 8.
     - model runs ``python3 -m model.own_loop_tail`` (stages long,
       validation, service), run record Loop gain in the own loop over long
       service, model test test_fast_loop_agrees_with_block_model
   * - R9
     - Writes of 9 to 15 store 8 in release 1.0.1 and more after the change,
       so the block is not bit-exact with it at every setting.
     - moderate
     - Not needed while AVG_COUP stayed 1 to 8. In release 1.1 writes of 9 to
       15 store up to 13, the ID reads 0x53465302, and at every value that
       release 1.0.1 stores (1 to 8) the block is bit-exact with it: the added
       draw bits are generator bits that release 1.0.1 does not draw at that
       step, and every vector case of release 1.0.1 is written unchanged by
       the patched model and passes on the patched RTL.
     - bench run registers (writes of 0, 9, 13, 14 and 15), unit testbench
       sfs_regs_tb, the release 1.0.1 vector cases in the bench of the
       patched sources
   * - R10
     - The 25-bit sigma_t^2 adder wraps at AVG_COUP 10.
     - serious
     - Not needed at the range of release 1.0.1, whose largest total is
       2^24 - 1. The model confirms that a factor above 8 also needs a dither
       draw of as many bits: with the 8-bit draw the convergence test fails at
       10. Release 1.1 takes a 13-bit draw and a sigma_t^2 adder of 29 bits
       (R15).
     - model run ``python3 -m model.own_loop_tail --stages convergence``
       (specification, Covariance unit, Factor ranges), bench case
       ``sigma_total``
   * - R11
     - A step of G raises every tone's loop gain by the step until the
       weights follow, about 2,180 symbols at AVG_COUP 10 to recover within
       0.5 dB after 3 dB.
     - moderate
     - The model gives the start-up at 12 (held G peaks at -2 to -4 dB at
       0x100 and above unity at 0x400; 3 dB steps held for 3 x 2^12 symbols
       reach 0x100 after 3.5 s) and the recovery after a 3 dB step (0.7 to
       0.9 s). The integration notes state that a step of G raises the loop
       gain until the coupling average has followed.
     - model run ``python3 -m model.own_loop_tail --stages events``


Review of the long-service runs (release 1.1)
=============================================

The long-service runs changed the picture of the loop gain in the own loop:
release 1.0.1 misses the bound in service by 6 to 8 dB at AVG_COUP 8, and a
longer coupling average improves every case while the values 1 to 8 stay
bit-exact. The plan's gate was dropped and release 1.1 widens the range. These
findings came with that decision.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - The plan's gate (hardware only if 512 tones meet the bound) kept out a
       change that improves every case: release 1.0.1 gives an hourly worst
       of -7 to -9 dB at AVG_COUP 8, and 12 gave -14.8 dB at worst.
     - serious
     - Release 1.1 widens AVG_COUP to 1 to K_MAX = 13 by the functional
       ECO. The loop gain row of the README and the integration notes give
       the figure per carrier at K_MAX.
     - the release 1.1 run of ``sfs_eco``, model test
       test_slow_longest_coupling_average_holds_48_tones_below_15_db_for_one_length, run record
       Release 1.1
   * - R13
     - The fast model leaves out the block floating point of R and p, which
       weighs most on the low-transmit tones that set the worst, so the
       long-service figures may be optimistic.
     - moderate
     - At K_MAX both models ran from reset over the same symbols on the
       repeater-loop test's 48 tones, four average lengths judged after the
       learning. The block model's rms is 0.17 dB above the fast model's
       over the four lengths (at most 0.46 dB in one), and the worst is the
       same (-25.69 dB). Below the 0.5 dB of the rule fixed before the run,
       so the long-service figures stand.
     - model run ``python3 -m model.own_loop_tail --stages compare --k-max
       13`` on the patched sources, run record Loop gain in the own
       loop over long service
   * - R14
     - The 300-tone hourly figures at 12 rested on fits of 32 average
       lengths, which at 512 tones were 3.2 dB high to 4.5 dB low.
     - moderate
     - Five minutes of service at 300 tones, AVG_COUP 12 and 13, both G and
       three seeds, by the rule fixed before the runs. At 12 no tone passed
       -15 dB in five minutes (worst -20.2 dB) and the hourly fits are -26.0,
       -24.6 and -18.2 dB, within 0.8 dB of the 32-length fits, so the 5 MHz
       carrier meets the bound at 12. At 13 the worst in five minutes is
       -22.8 dB and the hourly fits are -28.8, -27.2 and -21.5 dB, so it
       meets the bound at K_MAX too.
     - model runs ``python3 -m model.own_loop_tail --stages service
       --service-tones 300``, run record Loop gain in the own loop over long
       service
   * - R15
     - 65,535 x 2^13 plus a 13-bit draw needs 29 bits, and the prepared
       28-bit sigma_t^2 adder wraps at 13.
     - moderate
     - The sigma_t^2 adder takes 16 + AVG_COUP_MAX bits, 29 at 13, and the
       draws 13 bits. The bench case ``sigma_total`` holds sigma_t^2
       saturated with the transmit at 0 dBFS and then writes 15 (stores 13),
       so the adder runs within 8,192 of 2^29.
     - bench case ``sigma_total``, unit testbench of the covariance unit
       (``tests/cases/cov_long``), model test
       test_adder_widths_hold_largest_totals


Review of the plan for register clock gating (release 1.2)
==========================================================

One reviewer read the requirements and the plan's section on register clock
gates, looking for what breaks when the gates are added. Four faults were
shown, and the plan was fixed for each before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - Each gated flip-flop drops its 18.1 um2 multiplexer for a share of a
       30.8 um2 gate, about 14 um2 saved. Between 1,650 and 2,000 gated
       flip-flops take the same die below 52.5% utilization, out of the
       floorplan check's 53% +- 0.5%.
     - serious
     - The die is sized again from the gated synthesis at 53% and 1.25:1,
       with the pins on the same edges in the same order and the SRAMs in
       the same arrangement. Nothing is added to keep the old size.
     - floorplan check and die-area goal of the release run, integration
       notes (outline and pin table)
   * - R17
     - Skew has 51 ps of room at release 1.1, and the plan budgeted only
       insertion. A gate takes 0.26 to 0.52 ns at slow, and an SRAM pin moved
       ahead of a leaf that also feeds a gate lands about 0.75 ns ahead of
       the registers.
     - serious
     - Every gate drives one buffer of the tree's list, and the tree builder
       balances each gate's clock pin against the ungated registers. The
       SRAM pins move one level ahead of a leaf that drives only registers
       and SRAMs. The clock check reports each gated bank's offset at every
       corner.
     - project clock check of the release run, at slow, typical and fast
   * - R18
     - The crossing report took endpoints from register D pins and outputs
       only. A gated bank that captures from another clock (the egress
       tail, 41 bits) then has its crossing at the gate's enable pin, which
       left the report while it still printed no untimed endpoint.
     - serious
     - The report lists every clock-gate enable pin as an endpoint of the
       gate's output clock, with its launch and capture edges. A case with
       an untimed gate enable makes it fail.
     - crossing report of the release run, case
       ``tests/cases/handoff/false_path_gate_enable.sdc``
   * - R19
     - The plan called 2.000 ns the insertion margin (it is the insertion,
       the room is 0.700 ns) and took the gate's delay at a light load.
     - minor
     - Figures from the Liberty at leaf slew and load, and every gate drives
       a buffer.
     - as R17


Review of the plan for spare cells, the revision field and the metal-only ECO (releases 1.3 and 1.3.1)
======================================================================================================

One reviewer read the requirements and the plan for releases 1.3 and 1.3.1,
with the design as it stood, looking for faults in the spare cells, the
revision field, the clock tree and the metal-only ECO. Five faults were shown,
and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R20
     - The constant-net pass runs after the repairs of every stage, which
       buffer tie nets. It moves every tie load onto shared new ties and
       removes each tie left with one pin, so both cells of every revision
       pair and each spare group's ties would go. Release 1.3 would still read
       0x53465302 and pass equivalence, while release 1.3.1 would find bit 0's
       tie-high gone and no way to add one in metal.
     - serious
     - The pass leaves spare and revision cells alone as drivers and as
       loads, their nets are held against the repairs, and the cells are
       fixed. The floorplan check confirms that all 16 revision cells stand
       in pairs beside their read multiplexer cells and that every group's
       ties are present among its cells.
     - floorplan check on the placed and the final layout, cases
       ``tests/cases/floorplan/revision_cell_removed.txt`` and
       ``spare_tie_moved.txt``
   * - R21
     - The plan put the interface and integration notes inside the ECO's
       patch, which is applied to a copy. The checkout's documents would then
       give ID 0x53465302 and an AVG_COUP reset of 4, while the hand-off
       views come from the ECO's layout.
     - moderate
     - Only RTL, testbench, vectors, model and unit tests go in the patch.
       The checkout's documents describe release 1.3.1 and say how release
       1.3 differs.
     - the hand-off views' comparison and the integration tables check on the
       ECO's layout
   * - R22
     - The reason claimed that the new reset value makes the block safe
       from reset. A held G from reset peaks at -2 to -4 dB at 0x100 at every
       AVG_COUP, and learning at 13 takes longer than at 8.
     - moderate
     - The reason is the service bound with the stepped bring-up from 0x040,
       which keeps every tone at or below -15 dB after learning, up to 0x100,
       only at a long average. The stepped bring-up stays required.
     - model run of the bring-up from the new reset values (300 and 512
       tones, three seeds), model test
       ``test_stepped_bring_up_at_long_coupling_average_stays_below_15_db``,
       the bench's read of the new reset value
   * - R23
     - A spare scan flop outside the chains fails the floorplan check's chain
       items, and one present at stitching is stitched with its clock tied,
       so its chain stops shifting. A spare delay cell of the hold repair's
       master skews the hold-cell count. An ECO that clocks a spare flop adds
       a sink, which the frozen clock tree forbids.
     - moderate
     - The spare flop is a plain sg13g2_dfrbpq_1 inserted after stitching,
       the spare delay cell is sg13g2_dlygate4sd2_1, and the project's scan,
       clock and hold counts leave out cells named ``spare_``. An ECO that
       clocks a spare flop names the sink in the frozen table's exceptions
       with its reason and must pass the clock check.
     - scan check and floorplan check on release 1.3 (9,186 scan flops in 8
       chains with 75 spare flops present)
   * - R24
     - The bench and the four-state check compile a cell model file with only
       the clock gate and a multiplexer, so the revision wrapper would not
       elaborate.
     - minor
     - The model file gains the tie-high and tie-low cells.
     - ``make test`` (bench in both simulators, four-state check)


Review of the plan for the 133 MHz speed grade (release 1.4)
============================================================

Two reviewers read the requirements, the plan for release 1.4, the proposed
limits of the faster grade and the design as it stood, looking for faults
across the speed grade. Seven faults were shown, and the plan and the limits
were fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R25
     - The covariance read-modify-write loop has no spare step. One more stage
       puts the write on the next beat's read cycle, so the slot grows to 20
       cycles and 512 tones need 76.8 us against the 71.4 us symbol at
       133.33 MHz.
     - serious
     - No stage in that loop. The blend and field paths close within their
       steps. Layout against 7.5 ns closed them with the RTL unchanged.
     - class "covariance blend and field" at 7.5 ns in the run record
       Release 1.4, and the workload's solve_cycles figure in the bench
   * - R26
     - The locked bench fixes LOAD_EDGE 12, GAIN_DELAY 68 and spaces two beats
       of one tone by 160 cycles against WT_VISIBLE 155. A deeper multiplier
       or reciprocal would make later beats read older weights.
     - serious
     - Those counts are targets beside latency and rate. Solver paths close
       within their stages or with at most 5 added cycles, checked with
       ``wt_visible()`` first. None was added.
     - the locked bench at both grades, model test
       ``test_wt_visible_within_locked_beat_spacing`` (fails with a sixth
       cycle)
   * - R27
     - The proposed limits scaled the port budgets and the uncertainty with
       the period, giving away 1.5 and 0.9 ns of outside delay and 25 ps of
       jitter that does not shrink.
     - serious
     - The grade's limits differ in the three periods alone. ``sync_in`` keeps
       4.0 ns and the reset clear 12 ns. Only the ``rst_n`` bound and the scan
       pins' func budgets follow the period (specification, section Speed
       grades).
     - the lock check, ``signoff validate`` and the sign-off of ``sfs_133``
   * - R28
     - The same outline cannot hold 53% once a register on R's 256 bits and a
       deeper multiplier go in (53.8%), and the 120 MHz goals would have
       little room.
     - serious
     - Synthesis at 7.5 ns first. The outline is kept only inside the band,
       no logic fills a die, and both grades' goals are set from that
       synthesis with the room stated.
     - floorplan check and the die-area goal
   * - R29
     - The promised outline is not in the lock, whose die-area goal allows
       4,360,000 um2.
     - moderate
     - The integration check compares the outline and pins with release 1.3's
       abstract and fails on a difference that the integration notes do not
       record.
     - ``make outline-compare`` at both grades, and its cases in
       ``tests/cases/outline`` (a moved pin among them)
   * - R30
     - The qtr-to-core crossings (610 endpoints at +0.94 ns in release 1.2)
       fall to about +0.1 ns at 7.5 ns and must stay single-stage.
     - moderate
     - They are named among the paths to close. Placement against 7.5 ns
       leaves the 599 endpoints +0.499 ns at slow in the release run of
       release 1.4 (+1.332 ns at 8.333 ns), so their capture flops needed no
       placement or clock change.
     - the crossing report at both grades
   * - R31
     - The next metal-only ECO would be signed off at 120 MHz alone.
     - moderate
     - Release 1.4 supersedes release 1.3.1 as the one layout of both grades,
       with the same ID. The next ECO starts from its database and is signed
       off at both grades.
     - the next ECO, nothing in release 1.4


Faults in release 1.4's RTL (release 1.5)
=========================================

Two faults of release 1.4's RTL were found after its release. Both are mended
in the RTL of release 1.5, which is laid out again and signed off at both
grades.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R32
     - The solver tests a tone's q floor with the q_bias of the tone taken one
       interval earlier, because the schedule's q_bias chain loaded its first
       copy from the input stage's register at the edge at which that
       register loads. A tone after a tone with receive samples and no
       transmit never writes its weights, and a tone whose p^H A^-1 p lies
       far below 2^-10 after an ordinary tone writes them.
     - serious
     - The schedule generator takes q_bias, like the tone and the take flag,
       as a register of the input stage, whose register is copy 0 of the
       chain. Both schedules are written again. The tone, the take flag, the
       keep flag and the normalized values were checked for the same fault.
     - solver unit bench (``tests/cases/solver_q_floor``, with a core reset
       between two tones), block bench cases ``q_floor_after_silent`` and
       ``q_floor_below``
   * - R33
     - ``s_axi_aresetn`` alone cleared the configuration registers between
       edges while the ingress copies them at a symbol start, so a symbol
       could take a mix of old and reset bits (TONE_COUNT 0 or 812, LOADING
       14, AVG_COUP 14 or 15). ``rst_n`` alone cleared the status registers
       between edges while the register port reads them.
     - serious
     - The configuration registers and the write state that they sample are
       cleared at clk_half edge A+2 from a synchronized copy of
       ``s_axi_aresetn``, and the status registers at core edge F+2 from a
       copy of the core reset. Both clear at once only while both resets
       are low (ports and registers, section Resets).
     - control benches ``regs``, ``port_reset`` and ``status_reset``, gain
       unit bench; the edges are zero-delay simulations, and no simulation
       shows a mix of bits


Fault in release 1.5's RTL (release 1.6)
========================================

One fault of release 1.5's RTL was found after its release. It is mended in
the RTL of release 1.6, which is laid out again and signed off at both grades.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R34
     - The port clear of ``s_axi_aresetn`` acted up to the third clk_half
       edge after the release, while the port opens at the first. A write
       whose address and data were accepted at different edges from the
       second edge on lost its first held flag at the third. The write was
       never carried out or answered, and the master waited for its response
       for ever. This held after ``s_axi_aresetn`` alone and after both
       resets with ``s_axi_aresetn`` released after S.
     - serious
     - The port clear ends at the second edge after the release, where a
       handshake takes priority over it. It now acts only while
       ``reset_meta_n`` is low, when no write is carried out, so it never
       meets a held flag, a response or a configuration write of the open
       port. The status clear of ``rst_n`` was checked for the same fault.
       It ends at core edge R+3, and no beat is accepted before R+514.
     - control bench ``port_release``
