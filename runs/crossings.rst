Clock crossings
===============

Every path between clk_core, clk_half and clk_qtr in func mode, on the layout of the release
run of commit c585f9e (run record Release 1.0), as ``make crossing-report`` gives it after the
whole sign-off run, at the slow and the fast corner with the sign-off's parasitics. The
intended edge gap is one period of the faster clock for setup and zero for hold. Slack and
edge times are in ns, for the worst path of each ordered pair. The tables are the summary that
``make crossing-report`` writes (scripts/crossings.py); the paragraphs around them are ours.

Every crossing is timed at its intended edge pair at both corners, and no crossing is left
untimed. Two of the 19 endpoints from clk_half to clk_core are timed by exceptions instead of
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
     - 52
     - 2.606
     - 8.333 -> 16.666
     - 0.567
     - 0.000 -> 0.000
     - 0
   * - clk_core
     - clk_qtr
     - 134
     - 5.471
     - 24.999 -> 33.332
     - 0.515
     - 0.000 -> 0.000
     - 0
   * - clk_half
     - clk_core
     - 19
     - 2.823
     - 0.000 -> 8.333
     - 0.622
     - 0.000 -> 0.000
     - 0
   * - clk_half
     - clk_qtr
     - 64
     - 13.500
     - 16.666 -> 33.332
     - 0.527
     - 0.000 -> 0.000
     - 0
   * - clk_qtr
     - clk_core
     - 612
     - 0.671
     - 0.000 -> 8.333
     - 0.657
     - 0.000 -> 0.000
     - 0
   * - clk_qtr
     - clk_half
     - 3
     - 15.252
     - 0.000 -> 16.666
     - 0.469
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
     - 52
     - 3.304
     - 8.333 -> 16.666
     - 0.246
     - 0.000 -> 0.000
     - 0
   * - clk_core
     - clk_qtr
     - 134
     - 6.578
     - 24.999 -> 33.332
     - 0.144
     - 0.000 -> 0.000
     - 0
   * - clk_half
     - clk_core
     - 19
     - 3.642
     - 0.000 -> 8.333
     - 0.177
     - 0.000 -> 0.000
     - 0
   * - clk_half
     - clk_qtr
     - 64
     - 14.848
     - 16.666 -> 33.332
     - 0.151
     - 0.000 -> 0.000
     - 0
   * - clk_qtr
     - clk_core
     - 612
     - 5.195
     - 0.000 -> 8.333
     - 0.214
     - 0.000 -> 0.000
     - 0
   * - clk_qtr
     - clk_half
     - 3
     - 15.771
     - 0.000 -> 16.666
     - 0.184
     - 0.000 -> 0.000
     - 0

Untimed crossing endpoints: 0. Problems: 0.

Verdict: PASS.
