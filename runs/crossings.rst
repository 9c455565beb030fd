Clock crossings
===============

Every path between clk_core, clk_half and clk_qtr in func mode, on the layout of the release
run of commit 7607259 (run record Release 1.0.1), as ``make crossing-report`` gives it after the
whole sign-off run, at the slow and the fast corner with the sign-off's parasitics. The
intended edge gap is one period of the faster clock for setup and zero for hold. Slack and
edge times are in ns, for the worst path of each ordered pair. The tables are the summary that
``make crossing-report`` writes (scripts/crossings.py); the paragraphs around them are ours.

Every crossing is timed at its intended edge pair at both corners, and no crossing is left
untimed. Two of the 17 endpoints from clk_half to clk_core are timed by exceptions instead of
an edge pair. They are the two stages of the phase counter's reset synchronizer, which
``s_axi_aresetn`` clears. The constraints bound that clear at 12 ns and cut its hold check,
because the synchronizer takes up the release. The report lists each exception with its
reason:

==================================================================  ===========================
Exception                                                           Crossing paths covered
==================================================================  ===========================
``set_max_delay`` 12.0 from ``s_axi_aresetn`` to the phase          2 (clk_half to clk_core,
counter's synchronizer: an asynchronous clear, released through     setup)
the synchronizer, bounded by the 9 ns port budget plus 3 ns
``set_false_path -hold`` on the same clear: the synchronizer        2 (clk_half to clk_core,
takes up the release                                                hold)
``set_max_delay`` 4.0 from ``rst_n``: asynchronous assertion, half  0
a core period to every synchronizer
``set_false_path -hold`` from ``rst_n``: the synchronizers take up   0
the release
==================================================================  ===========================

Slow corner, sign-off extraction, build/signoff/sfs/parasitics/slow_1p08V_125C.spef:

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Setup slack
     - Setup edges
     - Hold slack
     - Hold edges
     - Untimed
   * - clk_core
     - clk_half
     - 50
     - 2.506
     - 8.333 -> 16.666
     - 0.577
     - 0.000 -> 0.000
     - 0
   * - clk_core
     - clk_qtr
     - 144
     - 5.403
     - 24.999 -> 33.332
     - 0.536
     - 0.000 -> 0.000
     - 0
   * - clk_half
     - clk_core
     - 17
     - 2.877
     - 0.000 -> 8.333
     - 0.637
     - 0.000 -> 0.000
     - 0
   * - clk_half
     - clk_qtr
     - 65
     - 13.022
     - 16.666 -> 33.332
     - 0.493
     - 0.000 -> 0.000
     - 0
   * - clk_qtr
     - clk_core
     - 622
     - 1.273
     - 0.000 -> 8.333
     - 0.682
     - 0.000 -> 0.000
     - 0
   * - clk_qtr
     - clk_half
     - 4
     - 14.845
     - 0.000 -> 16.666
     - 0.462
     - 0.000 -> 0.000
     - 0

Untimed crossing endpoints: 0. Problems: 0.

Fast corner, sign-off extraction, build/signoff/sfs/parasitics/fast_1p32V_m40C.spef:

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Setup slack
     - Setup edges
     - Hold slack
     - Hold edges
     - Untimed
   * - clk_core
     - clk_half
     - 50
     - 3.279
     - 8.333 -> 16.666
     - 0.223
     - 0.000 -> 0.000
     - 0
   * - clk_core
     - clk_qtr
     - 144
     - 6.547
     - 24.999 -> 33.332
     - 0.160
     - 0.000 -> 0.000
     - 0
   * - clk_half
     - clk_core
     - 17
     - 3.628
     - 0.000 -> 8.333
     - 0.207
     - 0.000 -> 0.000
     - 0
   * - clk_half
     - clk_qtr
     - 65
     - 14.708
     - 16.666 -> 33.332
     - 0.125
     - 0.000 -> 0.000
     - 0
   * - clk_qtr
     - clk_core
     - 622
     - 5.346
     - 0.000 -> 8.333
     - 0.225
     - 0.000 -> 0.000
     - 0
   * - clk_qtr
     - clk_half
     - 4
     - 15.649
     - 0.000 -> 16.666
     - 0.196
     - 0.000 -> 0.000
     - 0

Untimed crossing endpoints: 0. Problems: 0.

Verdict: PASS.
