=================================
Ferberite-SFS ports and registers
=================================

The block ``sfs`` takes one tone per ingress beat on clk_qtr and returns one
combined sample per tone on the egress, together with the transmit gain. An
AXI4-Lite port on clk_half holds the configuration and status. clk_half and
clk_qtr are made inside the block from ``clk_core`` and are phased by
``sync_in``.


Ports
=====

=================  ====  =====  ========  ===========  ==============================
Port               Dir   Width  Clock     Budget       Meaning
=================  ====  =====  ========  ===========  ==============================
``clk_core``       in    1                8.333 ns     core clock from the chip tree
``rst_n``          in    1      async                  block reset, active low
``sync_in``        in    1      clk_core  4 ns         phase strobe for the dividers,
                                                       one clk_core cycle wide
``in_valid``       in    1      clk_qtr   15 ns        ingress beat valid
``in_ready``       out   1      clk_qtr   14 ns        ingress ready
``in_data``        in    120    clk_qtr   15 ns        receive samples and transmit
                                                       reference
``in_tone``        in    9      clk_qtr   15 ns        tone index, 0 to 511
``out_valid``      out   1      clk_qtr   14 ns        egress beat valid
``out_ready``      in    1      clk_qtr   15 ns        egress ready
``out_data``       out   32     clk_qtr   14 ns        combined sample, {y.Q, y.I}
``out_tone``       out   9      clk_qtr   14 ns        tone index of the egress beat
``out_gain``       out   12     clk_qtr   14 ns        transmit gain G, unsigned 4.8
``s_axi_aresetn``  in    1      clk_half  9 ns         register port reset, active
                                                       low
``s_axi_awvalid``  in    1      clk_half  9 ns         write address valid
``s_axi_awready``  out   1      clk_half  8 ns         write address ready
``s_axi_awaddr``   in    8      clk_half  9 ns         write byte address
``s_axi_wvalid``   in    1      clk_half  9 ns         write data valid
``s_axi_wready``   out   1      clk_half  8 ns         write data ready
``s_axi_wdata``    in    32     clk_half  9 ns         write data
``s_axi_wstrb``    in    4      clk_half  9 ns         write byte strobes
``s_axi_bvalid``   out   1      clk_half  8 ns         write response valid
``s_axi_bready``   in    1      clk_half  9 ns         write response ready
``s_axi_bresp``    out   2      clk_half  8 ns         write response
``s_axi_arvalid``  in    1      clk_half  9 ns         read address valid
``s_axi_arready``  out   1      clk_half  8 ns         read address ready
``s_axi_araddr``   in    8      clk_half  9 ns         read byte address
``s_axi_rvalid``   out   1      clk_half  8 ns         read data valid
``s_axi_rready``   in    1      clk_half  9 ns         read data ready
``s_axi_rdata``    out   32     clk_half  8 ns         read data
``s_axi_rresp``    out   2      clk_half  8 ns         read response
``scan_clk``       in    1                40 ns        test clock
``scan_mode``      in    1      static                 1 selects scan_clk and
                                                       bypasses the dividers and
                                                       reset synchronizers
``scan_en``        in    1      scan_clk  shift        scan shift enable
                                          constraints
``scan_in``        in    8      scan_clk  shift        scan chain inputs
                                          constraints
``scan_out``       out   8      scan_clk  shift        scan chain outputs
                                          constraints
=================  ====  =====  ========  ===========  ==============================

An input budget is the latest arrival at the pin, and an output budget is the
time that the outside needs after the pin. Both count from the rising edge of
the port's clock at the port registers. Each input is driven by an
sg13g2_buf_4 and each output loaded with 20 fF. There are no AXI protection
ports, and the block ignores protection.

``scan_in`` is unread and ``scan_out`` is tied low in the RTL. The chains are
stitched after placement.


Clocks
======

clk_half and clk_qtr are ``clk_core`` passed by clock gates, so each of their
rising edges is a ``clk_core`` rising edge. Their high phase is one core half
period (4.17 ns), and only the rising edge has a meaning at the ports. Ports on
clk_half and clk_qtr are timed against these generated clocks.

``sync_in`` is sampled at a ``clk_core`` edge. If it is high at edge S, then:

- clk_half rises at S+2, S+4, S+6 and so on.
- clk_qtr rises at S+4, S+8, S+12 and so on.

The neighbours must clock these ports on the same ``clk_core`` edges: the FFT
and IFFT at S+4k, and the control fabric at S+2k. The strobe is normally
periodic and finds the dividers in phase, and then changes nothing.

A strobe that finds the dividers out of phase removes the divided edges at S+1
to S+3, which stretches the current cycle and never shortens it. With d the
number of core cycles from the last clk_qtr edge to S:

======  ==================================  ==================================
d       clk_half                            clk_qtr
======  ==================================  ==================================
0       unchanged                           unchanged
1       one cycle of 3 core cycles          one cycle of 5 core cycles
2       unchanged                           one cycle of 6 core cycles
3       one cycle of 3 core cycles          one cycle of 7 core cycles
======  ==================================  ==================================

Out-of-phase strobes must be at least 16 core cycles apart.

``sync_in`` must be high for exactly one ``clk_core`` cycle. A strobe held for
n cycles suppresses every divided edge while it is high and sets the phase from
its last cycle.

While the phase counter is in reset (``rst_n`` and ``s_axi_aresetn`` both low)
clk_half and clk_qtr are stopped low. After that reset ends they run at an
arbitrary phase until the first strobe.


Ingress
=======

A beat is accepted at a clk_qtr edge with ``in_valid`` and ``in_ready`` both
high. ``in_ready`` does not depend on ``in_valid``. The source need not hold a
beat that is not yet accepted. The block takes ``in_data`` and ``in_tone`` as
they stand at the accepting edge. After an acceptance
``in_ready`` is low for at least three clk_qtr cycles, so the block accepts at
most one beat per four clk_qtr cycles (16 core cycles). ``in_ready`` is high
only when all of these hold:

- The clk_qtr domain is out of reset and the memory initialization sweep is
  done.
- Three clk_qtr cycles have passed since the last acceptance.
- Fewer than two accepted beats are still waiting to leave at the egress.

``in_data`` holds four receive samples and the transmit reference, each as
12-bit two's complement I and Q:

===========  ============  ===========  ============
Field        Bits          Field        Bits
===========  ============  ===========  ============
x0.I         [11:0]        x0.Q         [23:12]
x1.I         [35:24]       x1.Q         [47:36]
x2.I         [59:48]       x2.Q         [71:60]
x3.I         [83:72]       x3.Q         [95:84]
s.I          [107:96]      s.Q          [119:108]
===========  ============  ===========  ============


Transmit reference
------------------

s is the sample transmitted on the beat's tone in the symbol whose coupling is
in the beat's receive samples. It is taken after the transmit chain multiplies
by ``out_gain`` (0x100 is unity), in the same scale as the receive samples. The
gain rule measures the coupling after combining on every tone as the ratio of
\|y conj(s)\| to \|s\|^2, and that ratio is independent of G only when s
carries the gain. Taken before the gain stage, s would make the rule control
G^2 times the coupling, and the loop would settle at -7.5 dB instead of -15 dB.


Symbols
-------

A beat starts a symbol if any of these hold:

- It is the first beat accepted after ``rst_n``.
- Its tone index is not above the tone index of the previous beat.
- The previous beat completed a symbol.

A beat completes a symbol if it is the TONE_COUNT-th beat of its symbol. A
symbol ends after a beat that completes it, or before a beat that starts the
next one when the previous beat did not complete it. A lost or repeated beat
therefore costs at most one symbol.

Configuration reaches the datapath only with a beat that starts a symbol, and
applies to that whole symbol. The beat's acceptance edge takes every
configuration register as it stands before that edge. A write is in the
register from the clk_half edge at which its ``s_axi_bvalid`` rises:

- A write whose ``bvalid`` rises before the acceptance edge of the beat that
  starts a symbol is taken by that symbol.
- A write whose ``bvalid`` rises at that edge or later is taken by the next
  symbol.


Egress
======

The block offers the combined sample of each beat on ``out_data``, in the order
the beats were accepted, with the beat's tone index on ``out_tone``. A beat
transfers at a clk_qtr edge with ``out_valid`` and ``out_ready`` both high.
Once ``out_valid`` is high it stays high, with ``out_data`` and ``out_tone``
unchanged, until the transfer.

``out_data`` is {y.Q[15:0], y.I[15:0]}, two's complement, rounded and saturated
as the specification, section Combiner, gives. ``out_valid`` rises 12 core
cycles after the ingress acceptance, so with ``out_ready`` high the egress beat
transfers 16 core cycles after its ingress beat. With ``out_ready`` low the
block holds two beats and then stops accepting.

``out_gain`` is G as unsigned 4.8 (0x100 = 1.0, 0xFFF = 15.996). It changes at
most once per symbol, on a clk_qtr edge. The new G appears GAIN_DELAY core
cycles after C0 of the beat that completes the symbol, and earlier for a symbol
ended by the first beat of the next one. The specification, section Gain unit,
gives GAIN_DELAY, both cases and the gain rule. After ``rst_n`` ``out_gain`` is
0x010, the reset value of GAIN_MIN.


Register port
=============

The register port is an AXI4-Lite slave with 32-bit data and an 8-bit byte
address. ``s_axi_awaddr[7:2]`` and ``s_axi_araddr[7:2]`` select the register,
and bits [1:0] are ignored.


Registers
---------

Unused bits read 0. A write to a numeric field is clamped into the field's
range, so every stored value is legal. The clamp compares the whole 32-bit value
written, so a value with bits set above the field stores the top of the range
(0x400 written to TONE_COUNT stores 512). CTRL keeps bits [1:0] and ignores the
rest.

=======  ================  ======  ============  ==============================
Address  Name              Access  Reset         Fields
=======  ================  ======  ============  ==============================
0x00     ID                RO      0x53465303    [31:0] block identifier,
                                                 [7:0] the revision
0x04     CTRL              RW      0             [0] FREEZE_WEIGHTS: solves
                                                 complete and are counted, but
                                                 no weights are written.
                                                 [1] FREEZE_GAIN: G holds.
0x08     TONE_COUNT        RW      300           [9:0] beats per symbol, 1 to
                                                 512. 0 stores 1, above 512
                                                 stores 512.
0x0C     AVG_COV           RW      4             [3:0] averaging shift for R,
                                                 1 to 8
0x10     AVG_COUP          RW      13            [3:0] averaging shift for p
                                                 and sigma_t^2, 1 to 13. 0
                                                 stores 1, above 13 stores
                                                 13.
0x14     LOADING           RW      6             [3:0] diagonal loading,
                                                 delta = max(trace(R) >>
                                                 LOADING, 1), 2 to 12
0x18     GAIN_MIN          RW      0x010         [11:0] U4.8, lowest G and the
                                                 G of a symbol in which no
                                                 tone counted. 0 stores 1.
0x1C     GAIN_MAX          RW      0x400         [11:0] U4.8, highest G. A
                                                 value below GAIN_MIN gives
                                                 G = GAIN_MIN.
0x20     GAIN_STEP         RW      0x010         [11:0] U4.8, largest rise of
                                                 G per symbol
0x24     GAIN              RO      0x010         [11:0] the gain unit's current
                                                 G
0x28     RESIDUAL          RO      0             [15:0] U4.12, largest tone
                                                 residual r_max of the last
                                                 symbol, 0 when no tone
                                                 counted, 0xFFFF when above
                                                 the field
0x2C     SOLVE_COUNT       RO      0             [31:0] completed solves,
                                                 free-running
0x30     SYMBOL_COUNT      RO      0             [31:0] completed symbols,
                                                 free-running
=======  ================  ======  ============  ==============================

A value above 0xFFF written to GAIN_MIN, GAIN_MAX or GAIN_STEP stores 0xFFF.
Status (GAIN, RESIDUAL, SOLVE_COUNT, SYMBOL_COUNT) is read live from the core,
and GAIN reaches ``out_gain`` at the next clk_qtr edge.

This is release 1.3.1. Release 1.3 reads ID 0x53465302 and resets AVG_COUP to
4, and is otherwise the same. Releases 1.1 and 1.2 read ID 0x53465302 as well
and reset AVG_COUP to 4. Release 1.0.1 reads ID 0x53465301 and limits AVG_COUP
to 8, so a write of 9 to 15 stores 8 there. With AVG_COUP at 1 to 8 the block's
outputs are bit-exact with release 1.0.1.


Handshakes
----------

The write address and write data are accepted separately, in either order or
together, each into a holding register of one entry:

- ``s_axi_awready`` is high when the port is open and no address is held.
- ``s_axi_wready`` is high when the port is open and no data is held.
- The write is carried out at the first clk_half edge that finds both held
  and ``s_axi_bvalid`` low, at the earliest the edge after the later of the
  two acceptances. ``s_axi_bvalid`` rises at that edge, and both holding
  registers are free from it.
- ``s_axi_bvalid`` stays high until a clk_half edge with ``s_axi_bready`` high.

With ``s_axi_bready`` high the port takes one write per two clk_half cycles.

A read address is accepted when the port is open and ``s_axi_rvalid`` is low,
so one read is outstanding at most. The read data is the register's value as it
stands before the accepting edge, and ``s_axi_rvalid`` rises at that edge and
stays high until an edge with ``s_axi_rready`` high. With ``s_axi_rready`` high
the port takes one read per two clk_half cycles.

``s_axi_wstrb`` is honoured per byte. Bytes whose strobe is 0 keep the
register's current value, and the range clamp applies to the merged 32-bit
value. A write with all strobes 0 to a RW register changes nothing and is
answered OKAY.

=============================================  ======================  =======
Access                                         Effect                  Response
=============================================  ======================  =======
Read of a mapped register                      value                   OKAY
Read of an unmapped address (0x34 to 0xFC)     data 0                  SLVERR
Write to a RW register                         stored, clamped         OKAY
Write to a RO register                         ignored                 SLVERR
Write to an unmapped address                   ignored                 SLVERR
=============================================  ======================  =======

SLVERR is 2'b10 and OKAY 2'b00. No other response is given.


Resets
======

``rst_n`` is asserted asynchronously and released through a synchronizer in
each domain. ``s_axi_aresetn`` is asserted asynchronously and must be released
on a clk_half edge. In the timing below, R is the first ``clk_core`` edge at
which ``rst_n`` is high, and S is the first edge from R+2 on that samples
``sync_in`` high. A strobe at R+1 also counts when the phase counter was not in
reset (``s_axi_aresetn`` high), and earlier strobes never count. The core domain
leaves reset after edge R+1, the clk_half domain after S+4 and the clk_qtr
domain after S+8. After both resets a strobe at R+2 may be lost.


rst_n alone
-----------

``rst_n`` resets the core and the clk_qtr domain and closes the register port.
It leaves the phase counter, the AXI handshake state and the configuration
registers alone:

- clk_half and clk_qtr keep running at their phase.
- ``in_ready`` and ``out_valid`` fall at once. Beats in flight and queued are
  lost.
- The AXI ready outputs fall at the second clk_half edge after ``rst_n`` falls,
  never between edges. A transfer accepted up to and including that edge
  completes with its response. A write among them is stored and answered OKAY,
  even when it is carried out while ``rst_n`` is low.
- The configuration registers keep their values, including writes carried out
  while ``rst_n`` is low.
- The status registers take their reset values at ``clk_core`` edge F+2, where
  F is the first ``clk_core`` edge that samples ``rst_n`` low, and keep them until
  the core leaves reset. A status read accepted after F+2 returns the reset
  values, and one accepted at or before F+2 returns the status as it stood,
  including an update that was under way when ``rst_n`` fell.
- ``out_gain`` returns to 0x010 at once.

After ``rst_n`` rises, the ports open as follows:

- The initialization sweep writes every memory word at edges R+2 to R+513.
- The AXI ready outputs rise at clk_half edge S+8. An AW, W or AR that is valid
  in the cycle after S+8 is accepted at S+10. A read then returns the
  configuration as written before and during the reset, and the status reset
  values.
- ``in_ready`` rises at the first clk_qtr edge at or after both S+12 and
  R+514, the first edges at which the clk_qtr domain can see the end of its
  reset and of the sweep. A beat offered in the first clk_qtr cycle with
  ``in_ready`` high is accepted at the end of that cycle, and it starts a
  symbol, which takes the configuration registers as they stand.


s_axi_aresetn alone
-------------------

``s_axi_aresetn`` resets the register port alone: its handshake state and the
configuration registers. It must stay low across at least two clk_half edges.
While it is low every AXI ready and valid output is 0, and a transfer in
progress is dropped without a response. Status registers are not reset.

The configuration registers take their reset values at clk_half edge A+2,
where A is the first clk_half edge that samples ``s_axi_aresetn`` low. Until then
they keep their values, and a write whose address and data were both held when
``s_axi_aresetn`` fell may still be stored, without a response. A symbol whose
first beat is accepted after A+2 takes the reset values, and one accepted at or
before A+2 takes the configuration as it stood. The datapath runs on without a
break.

The AXI ready outputs rise at the first clk_half edge at which
``s_axi_aresetn`` is high. A master that drives a valid from that edge, as
AXI4 allows, is accepted at the next edge. A read then returns the
configuration reset values and the live status, and a write is stored.


Both resets
-----------

With ``rst_n`` and ``s_axi_aresetn`` both low, the phase counter is reset too
and clk_half and clk_qtr stop. After both are released the ports open as for
``rst_n`` alone, except that the AXI ready outputs rise at the later of S+8 and
the first clk_half edge at which ``s_axi_aresetn`` is high, and the
configuration registers hold their reset values.

Only ``s_axi_aresetn`` sets the configuration registers to their reset values,
so it must be asserted at power-up together with ``rst_n``, as AXI requires of
the port reset. After ``rst_n`` alone at power-up the configuration is unknown.
``s_axi_aresetn`` must be released before ``rst_n`` or after S.


Where requests meet
===================

==============================================  ==============================
Case                                            Outcome
==============================================  ==============================
AXI read of a register accepted at the edge at  The read returns the value
which a write to it is carried out (the edge    before the write. A read
at which its ``bvalid`` rises)                  accepted at a later edge
                                                returns the new value.
AW and W of one write in different cycles       Each is held, and the write
                                                is carried out once both are
                                                held.
A new write while the previous write waits for  The new AW and W are held
its B handshake                                 until the previous response is
                                                taken.
Register write against a symbol start           Section Symbols: the write is
                                                taken if its ``bvalid`` rises
                                                before the acceptance edge of
                                                the starting beat.
Combiner read and solver write of one weight    The read wins. The solver's
memory in one cycle                             write request waits in its
                                                request register and is taken
                                                in the next cycle, which never
                                                has a read, so a request is
                                                never blocked two cycles in a
                                                row (an assertion checks it).
                                                A beat reads the weights of
                                                every write taken before its
                                                read.
New weights against later beats of the tone     A solve started by a beat is
                                                seen by a later beat of the
                                                tone accepted WT_VISIBLE core
                                                cycles or more after it, and
                                                never by one accepted fewer
                                                than 16 core cycles after it.
                                                The specification, section
                                                Weight solver, gives
                                                WT_VISIBLE.
One tone in consecutive slots                   Read, blend and write-back of
                                                R, p and sigma_t^2 finish
                                                inside the slot, so the second
                                                beat sees the first beat's
                                                update.
A tone reaches the holding register before the  Never happens. With
solver took the previous one                    SOLVER_MULTS 7 or 8 the solver
                                                takes every tone before the
                                                next one loads.
FREEZE_WEIGHTS changed for the next symbol      Every tone follows the value
                                                of its own beat's symbol,
                                                including the last tone of the
                                                old symbol when the solver
                                                takes it after the next beat's
                                                acceptance.
FREEZE_WEIGHTS set                              Solves complete and count in
                                                SOLVE_COUNT, and no weights
                                                are written.
FREEZE_GAIN set                                 G holds at each symbol end.
GAIN_MAX below GAIN_MIN                         G = GAIN_MIN.
``sync_in`` stretch while beats are in flight   No beat is lost. A beat in
                                                flight is delayed by the
                                                stretch, up to 3 core cycles.
``rst_n`` with an AXI transfer accepted         The transfer completes with
                                                its response.
AXI write accepted in the two clk_half edges    The write is stored and
after ``rst_n`` falls, or carried out while     answered OKAY.
``rst_n`` is low
``s_axi_aresetn`` with a transfer in progress   The transfer is dropped
                                                without a response.
==============================================  ==============================


Bench figures
=============

The testbench prints two figures, and both must be 16 or less:

- ``FIGURE solve_cycles N``: core cycles per completed solve. The sustained run
  sends a gapless stream (one beat per 16 core cycles) with TONE_COUNT = 512 for
  at least three symbols. The bench reads SOLVE_COUNT twice, both times after
  the first symbol and before the stream ends. The two reads' accepting edges
  are a whole number of 16 II core cycles apart (II from the specification,
  section Weight solver). N is the number of core cycles between them, divided
  by the difference of the two counts.
- ``FIGURE latency_cycles N``: the largest number of core cycles from a beat's
  ingress acceptance edge to its egress transfer edge over the run, with
  ``out_ready`` held high. It is exactly 16 without contention.
