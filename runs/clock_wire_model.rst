Clock wire model
================

The tree builder balances the clock tree on its own estimate of the wires. In the cts stage it prices
the trunks, the nets that reach no register or SRAM clock pin, by the values of the layers they will
be routed on (Metal4 upright, Metal5 across), and the leaves by the signal wire values. It reads
neither ``set_wire_rc -clock`` nor any via resistance. We checked this on the release 1.2 placement,
with the tree builder's own latency report:

.. list-table::
   :header-rows: 1

   * - Change before the tree
     - Latency (ns)
     - Skew (ps)
   * - none
     - 1.828 to 2.069
     - 240.5
   * - ``set_wire_rc -clock`` resistance times 4
     - 1.828 to 2.069
     - 240.5
   * - Metal4 and Metal5 resistance times 4
     - 2.517 to 2.718
     - 200.4
   * - signal wire resistance times 4
     - 1.887 to 2.133
     - 246.1

Before this change those values were the platform's: 0.631 and 0.684 ohm/um with 0.166 and 0.086 fF/um
on Metal4 and Metal5, and 2.073 ohm/um with 0.173 fF/um for the leaves.

Fit to the extraction
---------------------

``scripts/clock_wire_fit.py`` reads the routed DEF and one of sign-off's SPEF files. It walks the
clock network from ``clk_core``, sorts the nets into trunk (above the register gates), gate branches
(below a register gate, reaching no sink) and leaves, and takes each net's wire length per layer and
width and its via cuts from the DEF, and its resistors and capacitors from the SPEF. ``make
clock-wire-fit`` runs it on the final DEF and a SPEF that ``CLOCK_WIRE_SPEF`` names, against the model
in force. On release 1.2 with the typical extraction it was run against the platform's values::

    python3 scripts/clock_wire_fit.py --def build/sfs/final/sfs_final.def \
        --spef build/signoff/sfs/parasitics/typ_1p20V_25C.spef \
        --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        --lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
        --trunk-rc 0.631 0.684 0.1665 0.0857 --leaf-rc 2.073 2.073 0.1731 0.1731

A least-squares fit of each net's total resistance on its lengths and cuts gives the same wire
resistance on every layer, double width included, and exactly the LEF's via:

.. list-table::
   :header-rows: 1

   * - Layer
     - Trunk rule, length (um)
     - ohm/um
     - fF/um
     - Leaves, length (um)
     - ohm/um
     - fF/um
   * - Metal2
     - 1,762
     - 0.42 to 0.60
     - -
     - 35,222
     - 0.436
     - 0.107
   * - Metal3
     - 3,129
     - 0.45 to 0.54
     - -
     - 40,406
     - 0.440
     - 0.147
   * - Metal4
     - 64,321
     - 0.434
     - 0.107
     - 48,371
     - 0.439
     - 0.136
   * - Metal5
     - 108,931
     - 0.441
     - 0.120
     - 50,952
     - 0.442
     - 0.120
   * - Via1 to Via4, ohm a cut
     - 12,098 cuts
     - 19.95 to 20.22
     -
     - 29,506 cuts
     - 19.98 to 20.12
     -

So the double width of the trunk rule buys no resistance in sign-off's reading, and the vias hold
most of it: 12,098 cuts at 20 ohms against 78,000 ohms of wire under the trunk rule. Summed, the
extraction has 2.7 times the trunk resistance of the platform's estimate.

Capacitance is per unit length and is fitted as it is. Resistance needs a choice, since the model can
only spread it over the length. A via stack of R ohms at a net's driver adds R times the net's
capacitance to every load's delay, while a wire of r ohm/um more adds r times the capacitance times
half the length. The two agree at r = 2R/L. With the stack's effective resistance taken from the
Elmore delays of the extracted networks (each merged resistor split into its whole 20-ohm cuts, up to
the net's own cut count in the DEF) and L the nets' length-weighted length, the fitted values are:

.. list-table::
   :header-rows: 1

   * - Nets
     - Wire (ohm/um)
     - Via stack (ohm)
     - Length (um)
     - Model (ohm/um)
     - Upright, across (fF/um)
     - Platform before
   * - trunk and gate branches
     - 0.439
     - 102
     - 670
     - 0.744
     - 0.108, 0.120
     - 0.631 and 0.684 ohm/um, 0.166 and 0.086 fF/um
   * - leaves
     - 0.440
     - 59
     - 195
     - 1.042
     - 0.134, 0.121
     - 2.073 ohm/um, 0.173 fF/um

These are ``CTS_TRUNK_RC`` and ``CTS_LEAF_RC``. The cts stage sets them for the tree alone, at each
corner with the capacitance scaled by ``RCX_CAP_SCALES``, and then reads the platform's values
again. The tree's skew bound (``-max_skew``) follows from the specification's numbers: 0.54 ns over
every sink, less the SRAM pins' lead of 0.30 ns, leaves 0.24 ns for the registers. This holds
only on a model that reads the wires as sign-off does.

Estimate against extraction
---------------------------

Per net class, before on release 1.2 with the platform's model and after on the new layout with the
fitted one, from the script on each layout's typical extraction (extracted over estimated):

.. list-table::
   :header-rows: 1

   * - Class
     - Nets before, after
     - Resistance, sum
     - Capacitance, sum
     - Elmore delay to the loads
   * - trunk
     - 206, 223
     - 2.69, 2.46
     - 0.90, 0.96
     - 2.27, 2.29
   * - gate branches
     - 439, 453
     - 2.73, 2.48
     - 1.07, 1.03
     - 2.71, 2.29
   * - leaves
     - 1,355, 1,311
     - 1.82, 3.58
     - 0.73, 0.99
     - 1.58, 3.88

The capacitance now agrees within 4% in every class, where the platform's read the leaves 37% high,
Metal4 54% high and Metal5 29% low. The resistance cannot agree both in sum and in delay: most of it
sits in the stacks at the loads, which only see a pin. The wire delays are small next to the cells'
in any case. Per load, the extracted Elmore delay averages 9.7 ps on a trunk net (7.3 ps of it in
the vias), 9.7 ps on a gate branch and 2.5 ps on a leaf, against 120 to 280 ps for the cell that
drives it at slow.

At the sinks the project's clock check, run once on each layout's sign-off parasitics and once on
its own estimate with the model in question, gives the extracted arrival less the estimated one at
slow, over 8,745 clk_core sinks:

.. list-table::
   :header-rows: 1

   * - Layout and model
     - Mean (ns)
     - 1% to 99% (ns)
     - Largest (ns)
   * - release 1.2, platform
     - +0.038
     - -0.060 to +0.124
     - +0.180
   * - release 1.2, fitted
     - +0.050
     - -0.045 to +0.118
     - +0.153
   * - new layout, fitted
     - +0.067
     - -0.001 to +0.140
     - +0.268

Runs
----

Four layouts were made from the release 1.2 placement, each through ``make final``, an extraction by
``signoff run signoff/sfs.toml --only parasitics`` with an output folder of its own, and ``make
clock-check`` on those parasitics:

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Skew, every sink, slow (ns)
     - Registers (ns)
     - SRAM lead (ns)
     - Insertion (ns)
   * - release 1.2 (platform model, bound 0.25 ns)
     - 1,651 buffers, 13 levels
     - 0.567
     - 0.316
     - 0.296
     - 2.328
   * - vias folded by the delay of the routed nets (1.690 and 3.910 ohm/um), bound 0.24 ns
     - 1,999 buffers, 16 levels
     - not extracted
     - -
     - -
     - 2.738 in the eco stage's own check, over 2.7
   * - vias as a stack at the driver (0.744 and 1.042 ohm/um), bound 0.24 ns
     - 1,744 buffers, 14 levels
     - 0.568
     - 0.334
     - 0.319
     - 2.429
   * - the same with the trunks allowed onto TopMetal1
     - 1,545 buffers, 13 levels
     - 0.977 (fail)
     - 0.873
     - 0.301
     - 2.864 (fail)
   * - the stack fold, with the clock trunks first routed alone
     - 1,744 buffers, 14 levels
     - 0.468
     - 0.221
     - 0.320
     - 2.327
   * - release 1.3 placement (spare and revision cells), trunks first
     - 1,654 buffers, 14 levels
     - 0.631 (fail)
     - 0.434
     - 0.300
     - 2.529
   * - the same without ``sg13g2_buf_2`` in the tree
     - 1,825 buffers, 14 levels
     - 0.437
     - 0.282
     - 0.216
     - 2.377
   * - the same with 200 um at most between tree cells
     - 2,659 buffers, 33 levels
     - not extracted
     - -
     - -
     - 4.351 in the cts stage's own check, over 2.7
   * - release 1.3 placement, the SRAM pins' early buffer beside its feed buffer
     - 1,654 buffers, 14 levels
     - 0.512
     - 0.290
     - 0.337
     - 2.379

The first fold matched the delays of the nets that were routed, most of them short, but it priced a
long trunk wire at four times its resistance, so the tree builder cut every long wire with buffers
and the tree grew three levels deeper. The third run was meant to let trunks cross the SRAMs, whose
obstructions cover Metal1 to Metal4, on the one upright layer above them; it used TopMetal1 on 26
segments, and the gated branches of the covariance unit took longer detours than before (29 clock
nets over 500 um longer than their pins' box, against 11). The second run missed the goal for one
routed detour, described below. The fourth keeps its tree and routes the clock trunks first. The
last four rows start from the release 1.3 placement and are described in the section Spare cells
layout; the last one is the current layout.

The detour
----------

On the second run the skew over every sink was 0.568 ns at slow, 28 ps over the goal of 0.54. One
bank set it. The covariance unit's register gate ``u_cov.g_hold_r[2]`` reached its 64 registers
0.191 ns after the ungated mean, and its latest 0.097 ns after the latest ungated register. Without
that bank the skew would have been 0.471 ns. Its clock path at slow, sign-off's parasitics against
the fitted model's estimate::

    stage                                  extracted cell, wire (ns)   estimated cell, wire (ns)
    clkbuf_0_u_cov__00043_ (buf_16, fo 4)  0.119, 0.165                0.138, 0.032
    clkbuf_2_2__f_u_cov__00043_ (buf_8)    0.276, 0.011                0.186, 0.006
    arrival at u_cov.hold_r[173]           2.429                       2.161

Up to that net the path agrees within 0.05 ns. The tree builder placed the branch's first buffer
beside the gate in the west pair's channel, at (568.8, 1009.3) um, and its four loads on three sides
of ``u_cov_mem3``:

.. list-table::
   :header-rows: 1

   * - Load of ``clknet_0_u_cov__00043_``
     - Place (um)
     - Where
   * - ``clkbuf_2_0__f_u_cov__00043_`` (buf_16)
     - 407.5, 748.4
     - south of ``u_cov_mem3``
   * - ``clkbuf_2_1__f_u_cov__00043_`` (buf_4)
     - 461.3, 1016.8
     - in the channel
   * - ``clkbuf_2_2__f_u_cov__00043_`` (buf_8)
     - 829.4, 937.4
     - at the east edge of ``u_cov_mem3``'s halo
   * - ``clkbuf_2_3__f_u_cov__00043_`` (buf_2)
     - 220.3, 1016.8
     - in the channel

The pins span 878 um, and the net was routed 2,080 um long: west along the channel, down the die's
margin past the SRAM on Metal4, and back east across the SRAM on Metal5 to the load at its east
edge. The detailed router kept to the global route's guides, so the detour was the global route's.

The SRAM's obstructions cover Metal1 to Metal4 and leave Metal5 free, so a wire that crosses the
pair from the channel to the south side needs an upright track round one of the SRAM's ends: the
die's margin in the west, or the lane along the SRAM's east edge. The channel's mouth is open, and
so is Metal5 above the SRAM. The lane is what is full. The route stage's first global route, read
from its routing grid in 7.2 um gcells::

    area (um)                               layer    capacity  usage, median  gcells with 2 tracks free or fewer
    lane, x 806 to 936, y 784 to 980        Metal4   15        14             434 of 504
                                            Metal2   15        14             419 of 504
                                            Metal5   17 to 18  3              1 of 504
    mouth, x 806 to 936, y 980 to 1082      Metal4   15        11             64 of 252
                                            Metal5   17 to 18  7              4 of 252
    above u_cov_mem3, x 24 to 806           Metal5   17 to 18  3              2 of 378

A trunk wire of the double width and spacing rule needs more than the one or two tracks left. The
flow routes every net in one global route, and the clock nets get no precedence there: the router
weighs nets in congestion by their slack, not by their kind, and a length bound on the trunk nets
left the global route the same to the byte. Routed alone on the same placement, without the signals, the
net reached its east load through the lane, 1,584 um long against 2,124 um in the full global route.
It was the one trunk net of 680 whose full route was more than a quarter and 100 um longer than
its route alone.

Clock trunks routed first
-------------------------

A stage of its own (``flow/clock_routes.tcl``) routes the 680 nets of the trunk rule alone on the
hold stage's database and writes their global routes. The route stage routes all nets as before,
and then gives its route alone back to every trunk net whose route is more than a quarter and 100 um
longer, and routes again the nets around it in an incremental global route. The signals that give
way go round ``u_cov_mem3`` by the die's margin. The route stage's log::

    clock trunk clknet_0_u_cov__00043_: 2124 um routed, 1584 um alone
    [WARNING GRT-9014] 5 gcell edges have more wires than free tracks. Detailed routing has to find their way.
    clock trunk nets given their own routes back: 1
    [INFO GRT-9010] 65 gcell edges exceed the adjusted capacity by 68 tracks; all have free tracks.
    router violations: 0, antenna violations: 0

The 65 edges lie along the die's west margin (56) and in the lane (9), against 6 before; the
detailed router left no violation. The net is now routed 1,580 um, and the late bank's path at slow::

    stage                                  before, incr (ns)   after, incr (ns)
    clkbuf_0_u_cov__00043_ (net 0.261 / 0.230 pF)  0.121          0.137
    clkbuf_2_2__f_u_cov__00043_            0.440               0.210
    arrival at u_cov.hold_r[173]           2.429               2.216

The tree, the placement and every setting of the earlier stages are unchanged. The route stage run
again from its inputs gives the same final DEF byte for byte.

We also tried the layout tool's own re-balance of a routed tree on the second run's database. Its
extraction read the registers 0.184 ns apart at slow where sign-off read 0.334, and it undid its one
round, which cost hold slack, so it left the tree as it was.

Every trunk net is now routed within 95 um of its route alone. Eleven clock nets are still routed
more than 500 um longer than their pins' box, as before, and all eleven take the same way when
routed alone, so these are the SRAMs' own detours and not the signals'. Each joins pins on two sides
of an SRAM:

.. list-table::
   :header-rows: 1

   * - Net
     - Fanout
     - Pins' box (um)
     - Routed (um)
     - Pins on both sides of
   * - ``clknet_5_11__f__1786_``, ``clknet_9_48__f__1786_``, ``clknet_9_49__f__1786_``,
       ``clknet_leaf_31__1786_``
     - 4, 6, 7, 3
     - 630, 559, 702, 290
     - 1,392, 1,299, 1,360, 854
     - ``u_wt_mem1``, below it and in the north-east channel
   * - ``clknet_0_u_solver__00108_``, ``clknet_0_u_solver__00106_``
     - 3, 3
     - 397, 366
     - 998, 955
     - ``u_wt_mem1``, below it and in the north-east channel
   * - ``clknet_0_u_cov__00043_``, ``clknet_leaf_16__1786_``, ``clknet_4_0__f__1786_``,
       ``clknet_1_0__f_u_solver__00007_``
     - 4, 2, 3, 3
     - 878, 497, 489, 337
     - 1,580, 1,247, 1,078, 921
     - ``u_cov_mem3``, south of it and in the west channel
   * - ``clknet_leaf_15__1786_``
     - 4
     - 610
     - 1,146
     - ``u_coup_mem0``, north of it and in the south-west channel

None of them now makes a bank late: the banks' mean offsets at slow lie within -0.083 and +0.100 ns.

Before and after
----------------

Figures from the project's clock check on sign-off's parasitics (stack fold: the layout of commit
3beea46, the second run above; trunks first: the layout of commit e91b11e):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Stack fold
     - Trunks first
   * - Skew over every sink, slow, typical, fast (ns)
     - 0.567, 0.373, 0.282
     - 0.568, 0.395, 0.295
     - 0.468, 0.300, 0.220
   * - Insertion, slow, typical, fast (ns)
     - 2.328, 1.537, 1.085
     - 2.429, 1.617, 1.138
     - 2.327, 1.523, 1.068
   * - Registers' spread at slow (ns)
     - 0.316
     - 0.334
     - 0.221
   * - SRAM lead, slow, typical, fast (ns)
     - 0.296 at slow
     - 0.319, 0.183, 0.112
     - 0.320, 0.185, 0.114
   * - Banks' mean offset at slow (ns)
     - -0.087 to +0.119
     - -0.087 to +0.191
     - -0.083 to +0.100
   * - Banks' latest offset at slow (ns)
     - -0.249 to +0.049
     - -0.224 to +0.101
     - -0.207 to +0.101
   * - Banks' mean and latest offset at typical (ns)
     - not read
     - -0.059 to +0.170, -0.170 to +0.089
     - -0.051 to +0.068, -0.154 to +0.070
   * - Banks' mean and latest offset at fast (ns)
     - -0.039 to +0.055, -0.159 to +0.036
     - -0.048 to +0.143, -0.133 to +0.081
     - -0.052 to +0.057, -0.128 to +0.049
   * - ``u_cov.g_hold_r[2]`` mean and latest offset at slow (ns)
     - not read
     - +0.191, +0.097
     - +0.055, -0.028
   * - Clock buffers from the tree builder
     - 1,651
     - 1,744
     - 1,744
   * - Hold delay cells in the final DEF
     - 1,043
     - 874
     - 882

The latest register at slow is now an ungated one (``u_cov.dout[2][57]``), and the largest bank
offsets belong to the register port's gates on clk_half (+0.100 ns), as on release 1.2.

Sign-off on each layout (``signoff run signoff/sfs.toml --only parasitics,slack,clocks`` with an
output folder of its own) passed all three checks; on the current one::

    PASS  parasitics   3 of 3 items passed, 172 s
    PASS  slack        42 of 42 items passed, 172 s
    PASS  clocks       16 of 16 items passed, 381 s

.. list-table::
   :header-rows: 1

   * - Slack, worst item (ns)
     - Release 1.2
     - Stack fold
     - Trunks first
   * - recovery, slow (``u_clkgen.u_sync_phase.stage1``)
     - +0.164
     - +0.158
     - +0.156
   * - setup, slow
     - +0.752
     - +0.783
     - +0.892
   * - hold, fast
     - +0.094
     - +0.051, ``u_cov.off_field[7][6]`` to ``u_cov.hold_r[150]``
     - +0.099, ``u_solver.u_input.r_q[150]`` to ``u_cov.hold_r[152]`` (scan data)
   * - removal, fast
     - +0.248
     - +0.223
     - +0.223

On the stack fold the worst hold end lay in the late bank, whose capture clock arrived late. With
the bank back in line it has 48 ps more, and the hold delay cells number 882 against 1,043 on
release 1.2.

Spare cells layout
------------------

On the release 1.3 placement, with the spare and revision cells, the same flow built a tree of 1,654
buffers that the tree builder read at 221 ps of skew, and the clock check on sign-off's parasitics
failed at slow: 0.631 ns over every sink, from ``u_cov_mem2`` (1.898 ns) to ``u_cov.hold_r[152]``
(2.529 ns). The route stage gave no trunk net its own route back. The flow's own extraction read the
registers' latest at 2.347 ns, so the eco stage's limit check passed. Two groups of sinks set the
figure, each behind one slow stage.

The ungated registers of ``u_solver.g_schedule`` (``u_unit2``, ``u_unit4``) arrived at 2.49 to 2.505 ns,
0.25 ns after the ungated mean. Their path at slow, sign-off's parasitics::

    stage                         cell            load (pF)  out slew (ns)  incr (ns)
    clkbuf_5_1__f__1787_          sg13g2_buf_16   0.330      0.151          0.176
    clkbuf_6_1_0__1787_           sg13g2_buf_2    0.105      0.341          0.403
    clkbuf_7_0__f__1787_          sg13g2_buf_16   0.165      0.094          0.268

The net behind the ``sg13g2_buf_2`` had two loads: ``clkbuf_7_0__f__1787_`` 57 um away, for which the
tree builder had sized it, and ``sram_clock_buffer_1`` at (422.7, 1582.1) um, 575 um away. That
buffer is not the tree builder's. The cts stage adds it after the tree is built, where the net that
feeds an SRAM's leaf already drives the fanout limit, and it placed the buffer at the SRAM pins, so
the net gained the wire to the SRAM (574 um routed). No later step resized the buffer, and the
``sg13g2_buf_2`` adds 2.4 ps per fF at slow. The same buffer fed ``u_cov_mem0`` and ``u_cov_mem1``,
which arrived at 2.055 ns against 1.898 for the other SRAMs. The flow's extraction read this stage as
sign-off did.

The bank of ``u_cov.g_hold_r[2]`` lay +0.191 ns over the ungated mean. Its branch straddles
``u_cov_mem3`` again: ``clknet_0_u_cov__00042_`` (``sg13g2_buf_16``, five loads, 0.278 pF) runs from
the west channel to two loads south of the SRAM and three in the channel and lane, 1,812 um routed,
the same as alone. Sign-off's extraction gave a slew of 0.341 ns at its ``sg13g2_buf_2`` load, the
flow's 0.179 ns; the wire took 0.173 ns and the buffer 0.294 ns. Of the 2,005 tree cells, its two
loads south of the SRAM are the only ones whose input slew the two extractions read more than
0.09 ns apart (0.168 and 0.162 ns).

We first removed ``sg13g2_buf_2`` from the tree's cells, since it multiplies any error in a net's
load by the most (2.4 ps per fF at slow against 1.3, 0.6 and 0.3 for the sizes 4, 8 and 16). The new
tree needed no early SRAM buffer, and the skew over every sink fell to 0.437 ns, but the SRAM lead
fell to 0.216 ns at slow, the tree took 167 more cells, and the bank of ``u_cov.g_hold_r[2]`` stayed
at +0.136 ns, because its net still crosses the SRAM (1,069 um). So the weak cell was not the
cause. A bound of 200 um between tree cells (``-distance_between_buffers``) gave 33 levels and 4.35 ns
of insertion, and was stopped by the cts stage.

The cts stage now places the early buffer beside the feed buffer, where the net above already runs,
so that net gains one pin. The SRAM pins still sit one level ahead of their leaf. On the same tree
the net behind ``clkbuf_6_1_0__1787_`` is routed 88 um long, and the clock check reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Early buffer moved
   * - Skew over every sink, slow, typical, fast (ns)
     - 0.631, 0.443, 0.322
     - 0.512, 0.358, 0.265
   * - Insertion, slow, typical, fast (ns)
     - 2.529, 1.691, 1.198
     - 2.379, 1.572, 1.103
   * - Registers' spread at slow (ns)
     - 0.434
     - 0.290
   * - Ungated registers at slow, earliest, mean, latest (ns)
     - 2.135, 2.249, 2.505
     - 2.129, 2.226, 2.330
   * - SRAM lead, slow, typical, fast (ns)
     - 0.300, 0.181, 0.114
     - 0.337, 0.200, 0.124
   * - SRAM pins at slow (ns)
     - 1.898 to 2.055
     - 1.867 to 1.911
   * - Banks' mean offset, slow, typical, fast (ns)
     - -0.120 to +0.191, -0.060 to +0.160, -0.049 to +0.130
     - -0.101 to +0.117, -0.050 to +0.093, -0.046 to +0.070
   * - Banks' latest offset, slow, typical, fast (ns)
     - -0.343 to +0.092, -0.200 to +0.089, -0.146 to +0.090
     - -0.173 to +0.089, -0.144 to +0.058, -0.140 to +0.042
   * - ``u_cov.g_hold_r[2]`` mean and latest offset at slow (ns)
     - +0.191, +0.024
     - +0.117, +0.049
   * - Tree cells in the final DEF (tree builder's, gate buffers, SRAM early buffer)
     - 1,649, 176, 1
     - 1,649, 176, 1
   * - Hold delay cells in the final DEF, spares left out (``sg13g2_dlygate4sd3_1``)
     - 721 (472)
     - 687 (443)
   * - Recovery at slow, setup at slow (ns)
     - +0.158, +0.423
     - +0.168, +0.633
   * - Hold at fast, removal at fast (ns)
     - +0.038, +0.231
     - +0.095, +0.230
   * - Power on the workload at typical, of it the tree cells (mW)
     - 61.13, 10.08
     - 61.13, 10.07

Sign-off (``--only parasitics,slack,clocks``) passed 3, 42 and 16 items on both layouts, and
``--only power`` passed on both, against the goal of 64 mW. The worst
hold end at fast was ``u_cov.off_field[9][10]`` to ``u_cov_mem3`` before, under the 0.05 ns goal, and
is ``u_solver.g_schedule.u_schedule.u_recip.positive_q[2]`` to ``u_unit6.operand_y[16]`` (scan data)
now. The flow's own extraction reads the registers from 1.900 to 2.188 ns at slow. The route stage
gave one trunk net its own route back (``clknet_4_0__f__1787_``, 857 um routed, 569 um alone). The
bank of ``u_cov.g_hold_r[2]`` is still the latest group; its net across ``u_cov_mem3`` is routed
1,476 um long.

Not done or not checked
-----------------------

- Only the parasitics, slack and clocks checks of sign-off were run on the current layout.
- The register banks' branches are still built across the SRAMs. On the current layout the bank of
  ``u_cov.g_hold_r[2]`` leaves 28 ps to the goal of 0.54 ns, and the length of its net varies with
  the route (1,476 to 1,812 um on the same tree).
- The eco stage checks the tree on the flow's extraction, which read that net's slew at half of
  sign-off's; a bank that the flow passes can still miss the goal in sign-off.
- The trunk nets that the route stage gives their own routes back are found by length alone. A
  trunk that the signals push less than a quarter and 100 um beyond its own route keeps the detour.
- The eleven clock nets above still detour round the SRAMs, as the tree builder places their pins on
  both sides of one. No model per unit length foresees that; it costs no skew on this layout.
- The fit was made on release 1.2's layout and checked again on the layouts of the second and the
  current run, where it gives 0.726 and 0.732 ohm/um on the trunks, 1.039 and 1.037 on the leaves,
  and capacitance within 5%. The comparison of extracted with estimated arrivals was not run again
  on the current layout.
- The fit is a measurement and passes no judgement. ``make clock-wire-fit-cases`` shows it stop on an
  extraction that lacks a clock net of the DEF.
