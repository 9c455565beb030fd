Clock crossings
===============

Every path between clk_core, clk_half and clk_qtr in func mode, on the layout of release 1.2
(commit 348a64e, run record Release 1.2), as ``make crossing-report`` gives it after the whole
sign-off run, at the slow and the fast corner with the sign-off's parasitics. The intended edge
gap is one period of the faster clock for setup and zero for hold. Slack and edge times are in
ns, for the worst path of each ordered pair. The tables are the summary that ``make
crossing-report`` writes (scripts/crossings.py); the paragraphs around them are not generated.

The endpoints include the enable pins of the clock gates, each taken as an endpoint of the clock
at its gate's clock pin. Three register gates take their enable from another functional clock:
the egress head and tail gates (clk_core to clk_qtr) and the gain unit's accumulator gate (clk_qtr
to clk_core). The case ``tests/cases/handoff/false_path_gate_enable.sdc`` cuts the egress tail
gate's enable without a reason, and the report fails on it.

Every crossing is timed at its intended edge pair at both corners, and no crossing is left
untimed. Two of the 12 endpoints from clk_half to clk_core are timed by exceptions instead of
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
     - Gate enables
     - Setup slack
     - Setup edges
     - Hold slack
     - Hold edges
     - Untimed
   * - clk_core
     - clk_half
     - 43
     - 0
     - 2.459
     - 8.333 -> 16.666
     - 0.615
     - 0.000 -> 0.000
     - 0
   * - clk_core
     - clk_qtr
     - 160
     - 2
     - 5.389
     - 24.999 -> 33.332
     - 0.563
     - 0.000 -> 0.000
     - 0
   * - clk_half
     - clk_core
     - 12
     - 0
     - 1.872
     - 0.000 -> 8.333
     - 0.713
     - 0.000 -> 0.000
     - 0
   * - clk_half
     - clk_qtr
     - 63
     - 0
     - 13.745
     - 16.666 -> 33.332
     - 0.556
     - 0.000 -> 0.000
     - 0
   * - clk_qtr
     - clk_core
     - 610
     - 1
     - 0.936
     - 0.000 -> 8.333
     - 0.620
     - 0.000 -> 0.000
     - 0
   * - clk_qtr
     - clk_half
     - 3
     - 0
     - 15.019
     - 0.000 -> 16.666
     - 0.598
     - 0.000 -> 0.000
     - 0

Untimed crossing endpoints: 0. Problems: 0.

Fast corner, sign-off extraction, build/signoff/sfs/parasitics/fast_1p32V_m40C.spef:

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Gate enables
     - Setup slack
     - Setup edges
     - Hold slack
     - Hold edges
     - Untimed
   * - clk_core
     - clk_half
     - 43
     - 0
     - 3.233
     - 8.333 -> 16.666
     - 0.279
     - 0.000 -> 0.000
     - 0
   * - clk_core
     - clk_qtr
     - 160
     - 2
     - 6.509
     - 24.999 -> 33.332
     - 0.245
     - 0.000 -> 0.000
     - 0
   * - clk_half
     - clk_core
     - 12
     - 0
     - 3.242
     - 0.000 -> 8.333
     - 0.190
     - 0.000 -> 0.000
     - 0
   * - clk_half
     - clk_qtr
     - 63
     - 0
     - 14.915
     - 16.666 -> 33.332
     - 0.182
     - 0.000 -> 0.000
     - 0
   * - clk_qtr
     - clk_core
     - 610
     - 1
     - 5.245
     - 0.000 -> 8.333
     - 0.156
     - 0.000 -> 0.000
     - 0
   * - clk_qtr
     - clk_half
     - 3
     - 0
     - 15.691
     - 0.000 -> 16.666
     - 0.211
     - 0.000 -> 0.000
     - 0

Untimed crossing endpoints: 0. Problems: 0.

Verdict: PASS.
