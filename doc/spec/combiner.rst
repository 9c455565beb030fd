Combiner
--------

``sfs_combiner`` reads the tone's weights at C1 and forms

    y = w^H x = sum over k of conj(w_k) x_k

on four 12x16 signed multipliers, one antenna per cycle. It also owns the
ports of the two weight memories, which the solver writes through it.


Ports
~~~~~

=========================  ======  =====  ===============================================
Port                       Dir     Bits   Meaning
=========================  ======  =====  ===============================================
``clk_core``               in      1      clk_core_g
``rst_core_n``             in      1      core reset, asynchronous assertion
``beat_valid``             in      1      ingress beat valid, C0 to C4
``beat_data``              in      120    x0 to x3 (s is not used)
``beat_tone``              in      9      tone index
``init_active``            in      1      sweep running (from the covariance unit)
``init_addr``              in      9      address of the sweep in this cycle
``wt_mem0_*``,             out/in         ``men``, ``wen``, ``ren``, ``addr[8:0]``,
``wt_mem1_*``                             ``din[63:0]`` out and ``dout[63:0]`` in
``wt_wr_valid``            in      1      solver write request
``wt_wr_ready``            out     1      write accepted at this edge if valid
``wt_wr_tone``             in      9      tone of the write
``wt_wr_data``             in      128    weights, {wt_mem1, wt_mem0}
``y_valid``                out     1      high from C11 to C14
``y_data``                 out     32     {y.Q, y.I}
``y_tone``                 out     9      tone index of y
=========================  ======  =====  ===============================================


Formats and rounding
~~~~~~~~~~~~~~~~~~~~

The weights are signed Q3.13 (8192 = 1.0, range -4 to +3.9999) and the samples
12-bit integers, so each product has 28 bits and the sum of eight fits in 31.
The output is

    y.I = sat16(floor((sum.I + 2^10) / 2^11))
    y.Q = sat16(floor((sum.Q + 2^10) / 2^11))

with sum.I = sum of w.I x.I + w.Q x.Q and sum.Q = sum of w.I x.Q - w.Q x.I,
rounded half up and limited to -32,768 to 32,767. With w = e0 the output is
exactly 4 x0, at most 8,192 in magnitude, so the unit weight never saturates and
leaves 12 dB of headroom for gains above one. A full-scale input saturates only
when the sum of \|w.I\| + \|w.Q\| over the four weights exceeds 4.0.


Schedule
~~~~~~~~

Step n runs from core edge Cn to Cn+1, counted as in the covariance unit.

=========  ===================================================================
Edge       Action
=========  ===================================================================
C1         weight read (``ren`` = ``beat_valid`` and not ``seen``, address
           ``beat_tone``)
C2         ``dout`` of both memories registered, with no logic in between
C3 to C6   products of antenna 0 to 3 registered (w.I x.I, w.Q x.Q, w.I x.Q,
           w.Q x.I)
C4 to C7   sums registered, complete at C7
C11        y rounded, saturated and registered with ``y_tone``, ``y_valid``
           rises
C15        ``y_valid`` falls
=========  ===================================================================

``y_valid`` is high for exactly four core cycles, C11 to C14, so exactly one
clk_qtr edge (C12) sees it. ``y_data`` and ``y_tone`` hold until the next
beat's C11.


Weight memory port
~~~~~~~~~~~~~~~~~~

The two memories share one enable, address and timing. In each cycle the port
serves, in order of priority:

1. The sweep (``init_active``): write w = e0 at ``init_addr``, that is
   0x0000000000002000 into ``u_wt_mem0`` and 0 into ``u_wt_mem1``.
2. The beat read at C1.
3. A solver write, accepted when ``wt_wr_valid`` and ``wt_wr_ready`` are both
   high at an edge.

``wt_wr_ready`` is high in every cycle with no sweep and no read. It depends
combinationally on ``beat_valid``, ``seen`` and ``init_active``, not on
``wt_wr_valid``. A write can therefore never meet the read of the same tone in
one cycle, and a beat reads the weights of every write accepted before its C1.
A write that is held back by the read is accepted at C2.


Clock gates
~~~~~~~~~~~

The two banks that load on a step decode are clocked through their own
``sfs_clock_gate``, with ``scan_en`` as the test enable. The weight read data
and the products load every cycle, and ``step`` (4 bits) keeps its
multiplexer.

=================  ==========================  =====  ================================================
Gate               Registers                   Bits   Enable
=================  ==========================  =====  ================================================
``u_gate_sum``     ``sum_i``, ``sum_q``        64     ``load_sum``, steps 3 to 6, a compare of the step
                                                      counter
``u_gate_output``  ``y_data``, ``y_tone``      41     step 10, a decode of the step counter
Total, 2 gates     flip-flops behind a gate,   105
                   of the unit's 351
=================  ==========================  =====  ================================================
