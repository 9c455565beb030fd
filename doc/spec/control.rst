Clock generator
---------------

``sfs_clkgen`` holds the clock root, the two clock dividers and one reset
synchronizer per domain. It is the only place where clocks and resets are made,
and every other unit takes them as plain inputs.

=================  ===  ==========================================================
Port               Dir  Meaning
=================  ===  ==========================================================
``clk_core``       in   core clock from the chip tree
``scan_clk``       in   test clock
``scan_mode``      in   1 selects ``scan_clk``, opens the gates and bypasses the
                        reset synchronizers
``rst_n``          in   block reset, asynchronous assertion
``s_axi_aresetn``  in   register-port reset (used here only for the phase counter)
``sync_in``        in   phase strobe, one ``clk_core`` cycle wide
``clk_core_g``     out  core clock after the always-enabled gate
``clk_half``       out  divide-by-2 clock
``clk_qtr``        out  divide-by-4 clock
``rst_core_n``     out  core-domain reset
``rst_half_n``     out  clk_half-domain reset
``rst_qtr_n``      out  clk_qtr-domain reset
=================  ===  ==========================================================


Clock root
~~~~~~~~~~

The clock mux ``u_clock_mux`` (``sfs_clock_mux`` around an sg13g2_mux2_2)
selects ``scan_clk`` when ``scan_mode`` is 1. Its output drives three instances
of ``sfs_clock_gate``, each an sg13g2_slgcp_1 with GATE from the enable and SCE
from ``scan_mode``:

===============  ===========  ==============
Instance         Enable       Output
===============  ===========  ==============
``u_gate_core``  1            ``clk_core_g``
``u_gate_half``  ``en_half``  ``clk_half``
``u_gate_qtr``   ``en_qtr``   ``clk_qtr``
===============  ===========  ==============

The gate cell latches its enable while the clock is low, so an enable computed
in the cycle before a core edge decides whether that edge passes. The gates are
instantiated rather than written as latches, because a flop that clocks on the
edge at which a latch opens must see the latch's old value, which a written
latch does not give in every simulator.


Phase counter
~~~~~~~~~~~~~

The phase counter ``phase[1:0]`` and the strobe register ``sync_q`` are
clk_core_g flops. The divided clocks follow from them:

- next ``phase`` = 1 when ``sync_q`` is 1, else ``phase`` + 1
- ``en_half`` = not ``sync_q`` and ``phase[0]``
- ``en_qtr`` = not ``sync_q`` and ``phase`` = 3

A strobe sampled at core edge S sets ``sync_q`` after S. That suppresses the
divided edge at S+1 and sets ``phase`` to 1 after S+1, so clk_half rises at
S+2, S+4 and so on, and clk_qtr at S+4, S+8 and so on. Because a strobe only
removes edges, a divided cycle that it cuts into is stretched (clk_half to 3
core cycles, clk_qtr to 5 to 7) and never shortened. A strobe that finds a
clk_qtr edge at S changes nothing.

The counter and ``sync_q`` are reset only when ``rst_n`` and ``s_axi_aresetn``
are both low. Their reset comes from the synchronizer ``u_sync_phase``, whose
asynchronous input is ``rst_n | s_axi_aresetn``. While they are in reset the
phase is 0 and both enables are low, so clk_half and clk_qtr stop low. With
``rst_n`` alone low the counter runs on at its phase, so clk_half keeps
clocking the register port.


Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``sfs_reset_sync`` is a two-flop synchronizer. Both flops are cleared
asynchronously by its reset input, then shift in a release value at the
clock's rising edges, and the second flop is the reset output.

=================  ==============  =========================  ===========  =============================
Instance           Clock           Asynchronous input         Shifts in    Output and release
=================  ==============  =========================  ===========  =============================
``u_sync_phase``   ``clk_core_g``  ``rst_n | s_axi_aresetn``  1            phase counter, 2 core edges
``u_sync_core``    ``clk_core_g``  ``rst_n``                  1            ``rst_core_n``, 2 core edges
``u_sync_half``    ``clk_half``    ``rst_n``                  ``div_run``  ``rst_half_n``, S+4
``u_sync_qtr``     ``clk_qtr``     ``rst_n``                  ``div_run``  ``rst_qtr_n``, S+8
=================  ==============  =========================  ===========  =============================

The phase counter's reset also leaves the module as ``rst_all_n``, which is low
only while both resets are low. ``status_run`` is ``rst_core_n`` taken through
two more clk_core_g flops, which ``rst_all_n`` clears. It falls at core edge
F+1, with F the first edge that samples ``rst_n`` low, and rises at R+3. The
status registers use it as a synchronous clear, because the register port,
which ``rst_n`` alone leaves running, reads them.

``div_run`` is a clk_core_g flop cleared by ``rst_core_n`` and set by
``sync_q``. It therefore rises one edge after the first strobe that ``sync_q``
takes while the core domain is out of reset. With S that strobe's sampling
edge, ``div_run`` is high after S+1, the clk_half synchronizer takes it at S+2
and S+4, and the clk_qtr synchronizer at S+4 and S+8. A strobe sampled while
``rst_core_n`` is still low is lost, so the divided domains never leave reset
at a phase set before the core reset ended. The ports and registers document,
section Resets, gives the resulting edges from the rise of ``rst_n``.


Scan mode
~~~~~~~~~

With ``scan_mode`` at 1 the SCE input holds every gate open, so
``clk_core_g``, ``clk_half`` and ``clk_qtr`` all follow ``scan_clk``. Each
synchronizer then passes its asynchronous input straight to its output, so
``rst_n`` drives ``rst_core_n``, ``rst_half_n`` and ``rst_qtr_n`` directly, and
``rst_n | s_axi_aresetn`` drives the phase counter's reset. The tester holds
``scan_mode`` static during a test.


Register port
-------------

``sfs_regs`` is the AXI4-Lite slave on clk_half. It holds the configuration
registers and reads the status of the core. The register map, the clamps and
the port-level timing are in the ports and registers document, sections
Register port and Resets. This section gives the structure behind them.

=========================  ===  ======================================================
Port                       Dir  Meaning
=========================  ===  ======================================================
``clk_half``               in   register-port clock
``rst_half_n``             in   clk_half-domain reset from the clock generator,
                                closes the ready outputs
``s_axi_aresetn``          in   register-port reset, also clears the
                                configuration registers
``s_axi_*``                     AXI4-Lite channels as on the block
``cfg_*``                  out  configuration register values (CTRL, TONE_COUNT,
                                AVG_COV, AVG_COUP, LOADING, GAIN_MIN, GAIN_MAX,
                                GAIN_STEP)
``st_gain``,               in   status from the gain unit and the solver, read live
``st_residual``,
``st_solve_count``,
``st_symbol_count``
=========================  ===  ======================================================


Handshake
~~~~~~~~~

No input reaches an output within a clock cycle: the input budget (9 ns) and
the output budget (8 ns) together exceed the clk_half period. Every AXI output
is a flop or a gate of flops:

- ``s_axi_awready`` = ``port_open`` and no address held.
- ``s_axi_wready`` = ``port_open`` and no data held.
- ``s_axi_arready`` = ``port_open`` and not ``s_axi_rvalid``.
- ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_rvalid``, ``s_axi_rdata`` and
  ``s_axi_rresp`` are flops.

The write address and the write data each go into a one-entry holding
register. The write is carried out at the first edge at which both are held
and ``s_axi_bvalid`` is low, and ``s_axi_bvalid`` rises at that edge. The read
mux is sampled into ``s_axi_rdata`` at the edge that accepts the read address,
so it sees every register as it stands before that edge. A read accepted at the
edge that carries out a write to the same register therefore returns the old
value, and so does a read whose AR is accepted together with that write's AW
and W. Address bits [1:0] are ignored.


Write merge and clamps
~~~~~~~~~~~~~~~~~~~~~~

The held data is merged with the register's current value byte by byte under
the held ``wstrb``, and the clamp compares the whole 32-bit merged value, so
bits written above a field push it to the top of its range. CTRL keeps bits
[1:0].

============  ==========================  ===================================
Register      Stored range                Parameter of ``sfs_regs``
============  ==========================  ===================================
TONE_COUNT    1 to 512
AVG_COV       1 to 8                      ``AVG_COV_MIN``, ``AVG_COV_MAX``
AVG_COUP      1 to 13                     ``AVG_COUP_MIN``, ``AVG_COUP_MAX``
LOADING       2 to 12                     ``LOADING_MIN``, ``LOADING_MAX``
GAIN_MIN      0x001 to 0xFFF
GAIN_MAX      0x000 to 0xFFF
GAIN_STEP     0x000 to 0xFFF
============  ==========================  ===================================

The three factor ranges are parameters with the defaults above, which are the
ranges of the covariance and solver sections. The reset values lie inside
them. ``sfs_cov`` has an ``AVG_COUP_MAX`` parameter of its own, 13 by default,
which sizes its dither draws and its sigma_t^2 adder, and the two must agree.
The block testbench's register run expects writes of 14 and 15 to store 13, and the
vector cases with AVG_COUP above 8 fail on a ``sfs_cov`` built for a smaller
factor.


Opening and closing
~~~~~~~~~~~~~~~~~~~

The ready outputs are gated by ``port_open``, the second of two clk_half flops:

- ``open_meta`` samples ``rst_half_n``. It is cleared asynchronously only when
  ``rst_half_n`` and ``s_axi_aresetn`` are both low, which covers power-up.
- ``port_open`` samples ``open_meta`` and is cleared asynchronously by
  ``s_axi_aresetn``.

``port_live`` is a copy of ``port_open`` for the accepting logic of the write
channels, which must not sample a flop that ``s_axi_aresetn`` clears at once.
It samples ``open_meta`` too, and is cleared by the port clear while
``s_axi_aresetn`` is low. The read channel takes ``port_open`` itself, because
only flops that ``s_axi_aresetn`` clears at once sample it.

``rst_half_n`` falls at any time when ``rst_n`` falls, and the two flops
synchronize that fall, so the ready outputs close at the second clk_half edge
after it and never between edges. They open at the second clk_half edge after
``rst_half_n`` is released (S+8 after the strobe). After ``s_axi_aresetn``
alone, ``open_meta`` is already high and the ready outputs open at the first
edge at which ``s_axi_aresetn`` is high.


Reset of each register group
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The datapath samples the configuration registers at clk_qtr edges, and the
configuration write samples the AW and W held flags and ``response_due``. None
of these may change between edges while the datapath runs, so for
``s_axi_aresetn`` alone they are cleared at clk_half edges by the port clear.
``reset_seen_n`` falls at once with ``s_axi_aresetn`` and rises at the first
edge at which it is high, and ``reset_meta_n`` and ``reset_sync_n`` take it
through two flops. The port clear is ``~reset_meta_n & ~reset_sync_n``. It
acts at the edges from A+2 (A the first edge that samples ``s_axi_aresetn``
low) to the second edge after the release. The port opens at the first edge
after the release, so its first handshake comes at the second, where it takes
priority over the clear. No write is carried out while ``reset_meta_n`` is
low, from A+1 to the second edge after the release, because the write channels
may take a valid that falls with ``s_axi_aresetn`` at A. The clear therefore
never meets a write or its response. The AXI
outputs fall at once, because only flops that ``s_axi_aresetn`` clears at once
sample them.

==========================================  ==================================  ======================
Registers                                   Cleared asynchronously by           Port clear
==========================================  ==================================  ======================
``s_axi_bvalid``, ``s_axi_bresp``,          ``s_axi_aresetn``                   no
``s_axi_rvalid``, ``s_axi_rdata``,
``s_axi_rresp``, ``port_open``,
``reset_seen_n``
``open_meta``, ``reset_meta_n``,            ``rst_half_n`` and                  no
``reset_sync_n``                            ``s_axi_aresetn`` both low
AW and W held flags, ``response_due``,      ``rst_half_n`` and                  yes
configuration registers                     ``s_axi_aresetn`` both low
``port_live``                               ``rst_half_n`` and                  while ``s_axi_aresetn``
                                            ``s_axi_aresetn`` both low          is low
Held address, data and strobes              none (used only while flagged)      no
==========================================  ==================================  ======================

``rst_half_n`` reaches only ``open_meta``, so ``rst_n`` alone leaves a transfer
that was accepted to complete with its response and leaves the configuration as
written. The port still accepts transfers at the two clk_half edges after
``rst_half_n`` falls, and a write among them is carried out and stored, even
when that happens with ``rst_half_n`` low. The configuration registers are
therefore never in reset while the port can accept a write. A core-domain reset
does not need new configuration either, because the ingress copies the
``cfg_*`` values into its ``sym_*`` registers with the first beat after the
reset, which always starts a symbol.

The status inputs come from core registers that ``status_run`` clears at core
edge F+2, so a read accepted after that edge returns the status reset values
while the core is in reset. Clearing the configuration only with
``s_axi_aresetn`` makes that reset a power-up requirement, which the ports and
registers document states.


Clock gates
~~~~~~~~~~~

The banks of 8 bits or more that load on a condition are clocked through an
``sfs_clock_gate`` with ``scan_en`` as its test enable, and have no load
multiplexer. A gate of configuration registers also opens for the port clear
and while both resets are low, because a reset that is low from time zero has
no falling edge in simulation and would otherwise wait for a clock edge through
the gate.

======================  ===================================  =====  ============================================
Gate                    Registers                            Bits   Enable
======================  ===================================  =====  ============================================
``u_gate_write_data``   ``w_data``, ``w_strb``               36     ``w_accept``, ``s_axi_wvalid`` and
                                                                    ``port_live`` with W not held
``u_gate_tone_count``   ``cfg_tone_count``                   10     ``write_go`` and a decode of ``aw_index``,
                                                                    or the port clear
``u_gate_gain_min``     ``cfg_gain_min``                     12     ``write_go`` and a decode of ``aw_index``,
                                                                    or the port clear
``u_gate_gain_max``     ``cfg_gain_max``                     12     ``write_go`` and a decode of ``aw_index``,
                                                                    or the port clear
``u_gate_gain_step``    ``cfg_gain_step``                    12     ``write_go`` and a decode of ``aw_index``,
                                                                    or the port clear
``u_gate_read_data``    ``s_axi_rdata``, ``s_axi_rresp``     34     ``ar_accept``, ``s_axi_arvalid`` and
                                                                    ``s_axi_arready``, or reset
All gates                                                    116    of the unit's 149 flip-flops
======================  ===================================  =====  ============================================

``write_go`` is a gate of the held flags, ``response_due`` and ``reset_meta_n``. The enables of
the held data and the read data take an AXI input, which arrives 9 ns into the
16.7 ns clk_half cycle. ``aw_index`` (6 bits) and the four narrow
configuration registers (``cfg_ctrl``, ``cfg_avg_cov``, ``cfg_avg_coup``,
``cfg_loading``) keep their multiplexer.


Ingress
-------

``sfs_ingress`` is the ingress port on clk_qtr. It accepts beats, holds the
beat register for the core, marks symbol starts and ends, and latches the
configuration for each symbol. Every register is cleared by ``rst_qtr_n``
except ``beat_data``, which is loaded at each acceptance.

====================  ===  =====================================================
Port                  Dir  Meaning
====================  ===  =====================================================
``clk_qtr``           in   ingress and egress clock
``rst_qtr_n``         in   clk_qtr-domain reset
``in_*``                   ingress port as on the block
``init_done``         in   initialization sweep finished (core level)
``egress_count``      in   beats queued in the egress, 0 to 2
``cfg_*``             in   configuration register values
``beat_valid``        out  high for the clk_qtr cycle after an acceptance
``beat_data``         out  the accepted ``in_data``
``beat_tone``         out  the accepted ``in_tone``
``beat_first``        out  the beat starts a symbol
``beat_last``         out  the beat completes TONE_COUNT beats
``sym_*``             out  the ``cfg_*`` values latched with the symbol's first
                           beat
====================  ===  =====================================================

All outputs are clk_qtr flops that hold from the acceptance edge to the next
acceptance, at least four clk_qtr cycles later.


Acceptance and credit
~~~~~~~~~~~~~~~~~~~~~

``in_ready`` is a gate of clk_qtr flops and ``egress_count`` (itself a clk_qtr
flop), and it does not depend on ``in_valid``:

- ``init_seen``, which samples ``init_done`` at every clk_qtr edge, so the core
  level reaches the port through one clk_qtr flop.
- ``slot_wait`` = 0. An acceptance loads ``slot_wait`` with 3, and it counts
  down once per clk_qtr edge, so ``in_ready`` is low for the three clk_qtr
  cycles after an acceptance.
- ``egress_count`` below 2.

A beat accepted at C0 reaches the egress queue at C12, the third clk_qtr edge
after it, and ``slot_wait`` holds ``in_ready`` low until then. No beat is
therefore in flight between the ingress and the egress whenever ``in_ready``
can be high, and the credit rule (beats in flight plus beats queued below 2)
reduces to ``egress_count`` below 2. A beat accepted against that credit
always finds room in the queue, whatever ``out_ready`` does meanwhile, because
the queue only drains until then.


Symbol boundaries
~~~~~~~~~~~~~~~~~

The ingress keeps the tone of the last accepted beat (``beat_tone``), whether
it completed a symbol (``beat_last``), its position in its symbol and whether
any beat was accepted since reset. An accepted beat starts a symbol when it is
the first since reset, when its tone is not above the last beat's, or when the
last beat completed a symbol. Its position is then 1, else the last position
plus 1. It completes the symbol when its position equals the symbol's
TONE_COUNT, which is ``cfg_tone_count`` for a starting beat and
``sym_tone_count`` otherwise. TONE_COUNT is at least 1 after the clamp, so
with TONE_COUNT 1 every beat both starts and completes a symbol.

A repeated beat (a tone not above the last) starts a new symbol at once. A lost
beat leaves the symbol short, and the next beat with a lower tone starts the
next one. Either way one symbol is cut, and the boundaries are back in step
from the next start.


Symbol configuration
~~~~~~~~~~~~~~~~~~~~

At the acceptance of a starting beat, every ``cfg_*`` value is copied into the
matching ``sym_*`` register, and the core reads only the ``sym_*`` values.
Configuration therefore changes only at symbol starts, for the whole of the
following symbol. After reset the ``sym_*`` registers hold the register reset
values, so the core sees a legal configuration before the first beat. A
register write lands in ``cfg_*`` at the clk_half edge at which its
``s_axi_bvalid`` rises. It is taken by a starting beat accepted at a later
clk_qtr edge, and never by one accepted at that edge or earlier.


Clock gates
~~~~~~~~~~~

The banks of 8 bits or more are clocked through an ``sfs_clock_gate`` with
``scan_en`` as its test enable, and a gate of registers with a reset also
opens while ``rst_qtr_n`` is low, as in the register port. The beat data is
split by sample into three gates so that each gate's flops sit together.

=========================  ==========================================  =====  ============================================
Gate                       Registers                                   Bits   Enable
=========================  ==========================================  =====  ============================================
``u_gate_beat``            ``have_beat``, ``beat_tone``,               22     ``accept``, or reset
                           ``beat_first``, ``beat_last``,
                           ``symbol_beats``
``u_gate_antennas_low``    ``beat_data[47:0]`` (x0, x1)                48     ``accept``
``u_gate_antennas_high``   ``beat_data[95:48]`` (x2, x3)               48     ``accept``
``u_gate_transmit``        ``beat_data[119:96]`` (s)                   24     ``accept``
``u_gate_symbol``          ``sym_*``                                   60     ``accept`` and ``starts_symbol``, or reset
All gates                                                              202    of the unit's 206 flip-flops
=========================  ==========================================  =====  ============================================

``accept`` is ``in_valid`` and ``in_ready``, a gate of registers.
``starts_symbol`` adds a 9-bit compare of ``in_tone`` with ``beat_tone``.
``slot_wait`` keeps its multiplexer.


Egress
------

``sfs_egress`` holds a two-entry queue on clk_qtr. The head entry drives
``out_data`` and ``out_tone`` directly, and ``out_valid`` is high while the
queue holds a beat. Each clk_qtr edge pushes the combiner's result when
``y_valid`` is high (the edge C12 of its beat) and pops the head when
``out_valid`` and ``out_ready`` are both high.

==============  =====================  =====================================
Entries before  Push and pop           Result
==============  =====================  =====================================
0               push                   head loads y
1               push                   tail loads y
1               push and pop           head loads y
2               pop                    head loads the tail
2               push and pop           head loads the tail, tail loads y
==============  =====================  =====================================

``egress_count`` is the number of entries and goes to the ingress for its
credit. The ingress credit keeps a push from ever meeting a full queue without
a pop. While ``out_valid`` is high and ``out_ready`` low the head holds, so
``out_data`` and ``out_tone`` are stable until the transfer.

``out_gain`` is a clk_qtr register that loads the gain unit's ``gain`` at every
clk_qtr edge, so every port register sits in the clk_qtr domain and a change of
G reaches the port at the next clk_qtr edge. ``rst_qtr_n`` clears the queue
and sets ``out_gain`` to 0x010, the reset value of GAIN_MIN. The head entry is
cleared too, so no egress output is unknown after reset.


Clock gates
~~~~~~~~~~~

Both queue entries are clocked through an ``sfs_clock_gate`` with ``scan_en``
as its test enable. Their enables take ``y_valid``, which clk_core launches
and clk_qtr captures, so both banks are crossing-fed and the crossing ends at
the gate's enable pin. The head's gate also opens while ``rst_qtr_n`` is low,
as in the register port.

================  =============================  =====  ==================================================
Gate              Registers                      Bits   Enable
================  =============================  =====  ==================================================
``u_gate_head``   ``out_data``, ``out_tone``     41     ``load_head_y`` or ``load_head_tail``, or reset,
                                                        crossing-fed
``u_gate_tail``   ``tail_data``, ``tail_tone``   41     ``load_tail``, crossing-fed
All gates                                        82     of the unit's 96 flip-flops
================  =============================  =====  ==================================================

The load terms are ``y_valid``, ``out_ready`` and a decode of
``egress_count``. ``egress_count`` and ``out_gain`` load at every edge.


Unit testbenches
----------------

The testbenches in ``tests/unit/control`` check the four control units alone
and, through the whole block, the FREEZE_WEIGHTS path and the resets, and
``tests/unit/control/run.sh`` builds and runs them (a few seconds each). The
clock generator's testbench and the block testbench use the kit's cell models,
and the block testbench also uses the memory model.

===========================  ==========================================================
Testbench                    Checks
===========================  ==========================================================
``sfs_clkgen_tb``            divided edges at S+2k and S+4k after a strobe at each of
                             the four phases, no divided cycle ever shortened, both
                             resets low stopping the dividers, ``rst_n`` alone keeping
                             them at their phase, core release two edges after
                             ``rst_n``, divided release at S+4 and S+8 and not before
                             a strobe after the core reset, ``s_axi_aresetn`` alone,
                             scan mode clocks and reset bypass
``sfs_regs_tb``              reset values, read and write of every register, clamps,
                             byte strobes, SLVERR, random traffic against a register
                             model, read and write of one register at one edge, skewed
                             AW and W, response backpressure, ``rst_n`` alone with a
                             read and a write in flight and the configuration kept, a
                             write whose AW and W are taken at the two edges after
                             ``rst_n`` falls and which is stored, ``s_axi_aresetn``
                             alone, both resets, an access in the first cycle after
                             each reset, AXI outputs that change only at clk_half
                             edges, and the stored AVG_COUP (writes of 0, 9, 13, 14
                             and 15) and ID against values given outright
``sfs_ingress_tb``           symbol rules against a model (full symbol, repeated beat,
                             lost beat, TONE_COUNT 1 and 512, configuration taken with
                             the first beat), one beat per slot, ``init_done``, credit
                             under egress backpressure with no beat lost, reset in
                             mid-traffic
``sfs_egress_tb``            order and stability under random backpressure, push and
                             pop at one edge, full queue, ``out_gain`` per edge, reset
``sfs_freeze_tb``            the whole block with FREEZE_WEIGHTS alternating per symbol
                             and the next symbol one slot after the last beat, at every
                             position of the solver grid: each tone is written exactly
                             when its own symbol has FREEZE_WEIGHTS clear
``sfs_port_reset_tb``        the whole block with ``s_axi_aresetn`` alone falling
                             early and late around A: configuration reset values at
                             A+2 and not before, a symbol starting on either side of
                             A+2, and the datapath running on
``sfs_status_reset_tb``      the whole block with ``rst_n`` alone falling early and
                             late: status reads at the first two clk_half edges after
                             the fall, before and after F+2
``sfs_core_reset_solve_tb``  the whole block with a receive-only tone, then ``rst_n``
                             alone, then an ordinary tone, whose weights are written
                             once and null its next beat
``sfs_port_release_tb``      the whole block with a write driven from the first
                             clk_half edge after the release of ``s_axi_aresetn``
                             alone and of both resets (``s_axi_aresetn`` from S+2 to
                             S+40), W 0 to 3 cycles after AW and AW 1 to 3 cycles
                             after W: acceptance at the documented edges, an OKAY
                             response and the value read back
===========================  ==========================================================
