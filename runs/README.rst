Layout runs
===========

One row per layout run that decided something. The record named in the last column gives the cause
and the fix. Timing is setup at the slow corner in func mode. Up to global routing (GRT) it is read on
wires estimated from the placement or the global routes, with ideal clocks. For routed runs it is read
on extracted wires after the last stage (the ECO stage where it ran), with the clock tree. Two figures
of WNS or TNS are at the placement and GRT, unless the WNS column names other stages. Hold is the worst
hold slack at the slow and the fast corner. Before the tree it is read with ideal clocks, where the
SRAM data inputs still lack their delay cells. Overflow counts global routing gcell edges over the
adjusted capacity, and DRC the router's violations after detailed routing. Area is the cell area,
SRAMs included, and its share of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - stock layer adjustments
     - first, 87,557 cells
     - GRT
     - -0.801 / -0.536
     - -176.9 / -80.7
     - not read
     - 329 edges, channels and west margin
     - not run
     - not read
     - `channel_mouths.rst`
   * - layer adjustments 0.5, 0.3, 0.15, 0.1
     - first, 87,557 cells
     - GRT
     - -0.801 / -0.595
     - -176.9 / -87.2
     - not read
     - 12 edges
     - not run
     - not read
     - `channel_mouths.rst`
   * - same settings
     - second, 87,281 cells
     - GRT
     - -2.504 / -1.369
     - -752.1 / -420.1
     - not read
     - 74 edges, 60 in the west pair's channel
     - not run
     - not read
     - `channel_mouths.rst`
   * - mouth cap 10 % over 150 um
     - second, 87,281 cells
     - GRT
     - -0.917 / -0.501
     - -212.4 / -71.8
     - not read
     - 27 edges
     - not run
     - not read
     - `channel_mouths.rst`
   * - setup repair after legalization, density 0.55
     - second, 87,281 cells
     - GRT
     - +0.036 / +0.370
     - 0 / 0
     - -0.50
     - 0 at the channels, 11 elsewhere
     - not run
     - 2.738 mm2, 58 %
     - `setup_after_legalization.rst`
   * - third netlist, flow as it stood
     - third, 69,394 cells
     - GRT
     - -0.713 placed, -1.055 GRT
     - -94.0 / -105.1
     - not read
     - 288 at the channels, 224 elsewhere
     - not run
     - 2.393 mm2, 58 %
     - `third_netlist_channels.rst`
   * - read flops fixed through all repairs
     - third
     - GRT
     - -2.095 placed, -5.039 GRT
     - -719.1 / not read
     - not read
     - 353 + 256
     - not run
     - not read
     - `third_netlist_channels.rst`
   * - read flops fixed through the first legalization
     - third
     - GRT
     - -1.047 placed, -3.666 GRT
     - -477.3 / -1070.9
     - not read
     - 417 + 427
     - not run
     - not read
     - `third_netlist_channels.rst`
   * - adjustments 0.3, 0.1, 0.15, 0 and the repair settings of the tools
     - third
     - routed, ECO
     - -0.513 routed, -0.327 ECO
     - -25.6 / -10.2
     - +0.275 / +0.108
     - 82 edges, 93 tracks
     - 0
     - 2.459 mm2, 59 %
     - `constant_nets.rst`
   * - setup repair after the tree with a 0.4 ns margin
     - third
     - GRT, stopped
     - -0.839 after the tree, -2.842 GRT
     - -31.8 / -220.3
     - +0.187 / +0.043
     - not read
     - not run
     - not read
     - `clock_tree.rst`
   * - tie chains removed
     - third
     - routed, ECO
     - +0.233 routed, +0.233 ECO
     - 0 / 0
     - +0.263 / +0.102
     - 24 edges, 24 tracks
     - 0
     - 2.475 mm2, 60 %
     - `constant_nets.rst`
   * - margins of a tenth on slew and load, design repair after hold repair
     - third
     - routed, ECO, GDS
     - +0.255 routed, +0.254 ECO
     - 0 / 0
     - +0.270 / +0.102
     - 14 edges, 14 tracks
     - 0 (antennas 0)
     - 2.459 mm2, 59 %
     - `constant_nets.rst`, `sram_hold.rst`
   * - die at 1.25:1, ports buffered after placement, wires read per corner
     - RTL of a9b9d0f, 68,380 cells
     - routed, ECO, GDS
     - -2.136 routed, -0.560 ECO
     - -2.255 / -1.865
     - +0.287 / +0.107
     - GRT 2 edges, 0 at the channels
     - 0
     - 2.433 mm2, 59 %
     - `die_outline.rst`, `port_buffers_and_corners.rst`
   * - no cell moves in setup repair after the global route
     - RTL of a9b9d0f
     - routed, ECO, GDS
     - -0.252 routed, -0.086 ECO
     - -1.970 / -0.307
     - +0.242 / +0.079
     - GRT 2 edges, 0 at the channels
     - 0
     - 2.424 mm2, 58 %
     - `die_outline.rst`
   * - channel caps removed after global placement
     - RTL of a9b9d0f
     - routed, ECO, GDS
     - +0.161 routed, +0.166 ECO
     - 0 / 0
     - +0.356 / +0.121
     - GRT 2 edges, 0 at the channels (route stage 3 edges, 5 tracks)
     - 0 (antennas 0)
     - 2.423 mm2, 58 %
     - `die_outline.rst`, `port_buffers_and_corners.rst`
   * - same settings, take flag copies as a packed vector
     - RTL of 3d09a8e, 68,540 cells
     - routed, ECO, GDS
     - +0.547 routed, +0.544 ECO
     - 0 / 0
     - +0.361 / +0.102
     - route stage 6 edges before its reroute
     - 0 (antennas 0)
     - 2.423 mm2, 58 %
     - `take_flag_pairing.rst`, `release_1_0_1.rst`
   * - release 1.1's RTL on the main sources, no register gate
     - RTL of b1602cb, 69,038 cells
     - routed, ECO, GDS
     - +0.411 ECO
     - 0
     - +0.350 / +0.117
     - route stage 5 edges before its reroute
     - 0 (antennas 0)
     - 2.428 mm2, 58 %
     - `release_1_2.rst` (before)
   * - 168 register clock gates, tree skew bound 0.3 ns
     - 56,150 cells
     - routed, ECO, GDS
     - +0.157 ECO
     - 0
     - +0.314 / +0.085
     - not read
     - 0 (antennas 0)
     - 2.354 mm2, 59 %
     - `release_1_2.rst`
   * - banks of at most 64 flops behind a gate (176 gates)
     - 55,864 cells
     - routed, ECO, GDS
     - +0.270 ECO
     - 0
     - +0.377 / +0.076
     - not read
     - 0 (antennas 0)
     - not read
     - `release_1_2.rst`
   * - tree skew bound 0.2 ns
     - 55,864 cells
     - routed, ECO, GDS
     - +0.095 ECO
     - 0
     - +0.384 / +0.098
     - route stage 58 edges before its reroute
     - 0 (antennas 0)
     - 2.362 mm2, 60 %
     - `release_1_2.rst`
   * - tree skew bound 0.25 ns
     - 55,864 cells
     - routed, ECO, GDS
     - +0.405 ECO
     - 0
     - +0.366 / +0.134
     - route stage 28 edges before its reroute
     - 0 (antennas 0)
     - 2.352 mm2, 59 %
     - `release_1_2.rst`
   * - delay cells at the register port's outputs and the reset's clear
     - 55,864 cells
     - routed, ECO, GDS
     - +0.125 ECO
     - 0
     - +0.366 / +0.134
     - route stage 28 edges before its reroute
     - 0 (antennas 0)
     - 2.353 mm2, 59 %
     - `release_1_2.rst`, `crossings.rst`
   * - tree's wire model fitted to sign-off's extraction, vias folded by the routed nets' delay, bound 0.24 ns
     - 55,864 cells
     - routed, ECO stopped
     - not read
     - not read
     - not read
     - not read
     - 0 (antennas 0)
     - 2.350 mm2, 59 %
     - `clock_wire_model.rst`
   * - the same, vias as a stack at each driver
     - 55,864 cells
     - routed, ECO, GDS
     - +0.376 routed, +0.100 ECO
     - 0 / 0
     - +0.359 / +0.121
     - not read
     - 0 (antennas 0)
     - 2.355 mm2, 60 %
     - `clock_wire_model.rst`
   * - the same, trunks also on TopMetal1
     - 55,864 cells
     - routed, ECO, GDS
     - not read
     - not read
     - not read
     - not read
     - 0 (antennas 0)
     - not read
     - `clock_wire_model.rst`
   * - vias as a stack, clock trunks first routed alone
     - 55,864 cells
     - routed, ECO, GDS
     - +0.376 routed, +0.099 ECO
     - 0 / 0
     - +0.368 / +0.121
     - route stage 65 edges after its repairs, all with free tracks
     - 0 (antennas 0)
     - 2.356 mm2, 60 %
     - `clock_wire_model.rst`
   * - release 1.3 placement with spare and revision cells, SRAM pins' early buffer beside its feed
       buffer
     - 55,759 cells
     - routed, ECO, GDS
     - +0.360 routed, +0.110 ECO
     - 0 / 0
     - +0.357 / +0.129
     - route stage 64 edges after its repairs, all with free tracks
     - 0 (antennas 0)
     - 2.361 mm2, 60 %
     - `clock_wire_model.rst`
   * - the reset's clear with the next delay cell; the ECO stage's repair rounds on extracted wires
     - 55,759 cells
     - routed, ECO, GDS
     - +0.360 routed, +0.008 ECO (the reset's recovery, +0.066 at sign-off)
     - 0 / 0
     - +0.375 / +0.133
     - route stage 64 edges after its repairs, all with free tracks
     - 0 (antennas 0)
     - 2.365 mm2, 60 %
     - `release_1_3.rst`
   * - release 1.3.1, metal-only ECO on the row above
     - 55,804 cells (patched RTL)
     - ECO, GDS
     - as the row above, changed paths +5.83 / +0.158
     - none
     - as the row above
     - 20 nets routed again
     - 0 (antennas 0)
     - as the row above
     - `release_1_3.rst`
   * - release 1.3.1's function laid out against 8.333 ns as before, timed by sign-off at 7.5 ns
     - 55,804 cells (the folded sources at 8.333 ns)
     - GDS
     - -0.408 at 7.5 ns (solver operand select), -0.172 recovery of the reset's clear at both periods
     - not read
     - +0.092 fast
     - none
     - not read
     - as release 1.3
     - `release_1_4.rst`
   * - the same sources laid out against 7.5 ns
     - 56,224 cells
     - GDS
     - -0.156 recovery of the reset's clear, +0.244 on setup paths (sign-off, 7.5 ns)
     - -0.313
     - +0.118 fast
     - none
     - not read
     - 2,098,447 um2, 53.03% at the floorplan, die one site wider
     - `release_1_4.rst`
   * - reset clear taken from the port buffer, its gates smallest, setup repair after the port cells
     - 56,224 cells
     - GDS
     - +0.023 recovery, chip's hold window at fast +0.012
     - none
     - +0.118 fast
     - none
     - not read
     - as the row above
     - `release_1_4.rst`
   * - release 1.3's core width kept; skew over every sink 0.599 ns at slow
     - 56,224 cells
     - GDS
     - +0.108 (recovery), window +0.062
     - none
     - +0.109 fast
     - none
     - not read
     - 53.04%, outline and pins as release 1.3
     - `release_1_4.rst`
   * - south-west and west SRAM pairs behind a clock buffer of their own (release 1.4)
     - 56,224 cells
     - GDS
     - +0.094 (SRAM read), skew 0.453 ns, window +0.086
     - none
     - +0.107 fast
     - none
     - 0 (antennas 0)
     - as the row above
     - `release_1_4.rst`
   * - release 1.5's RTL (q floor, reset clears at edges), 76 spare groups
     - 56,381 cells (synthesis)
     - GDS
     - +0.006 (recovery), SRAM read +0.184, skew 0.548 ns
     - none
     - +0.081 fast
     - none
     - not read
     - 53% band, outline and pins as release 1.3
     - `release_1_5.rst`
   * - no write while the port sees its reset, the clear's delay cell branch alone, 78 spare groups
     - 56,487 cells (synthesis)
     - GDS
     - +0.081 (recovery), SRAM read +0.094, skew 0.548 ns
     - none
     - +0.093 fast
     - none
     - not read
     - 53.14%, outline and pins as release 1.3
     - `release_1_5.rst`
   * - ``u_wt_mem1``'s clock pin behind a buffer of its own (release 1.5)
     - 56,487 cells (synthesis)
     - GDS
     - +0.090 (recovery), SRAM read +0.101, skew 0.432 ns, window +0.085
     - none
     - +0.065 fast
     - none
     - 0 (antennas 0)
     - as the row above
     - `release_1_5.rst`
   * - release 1.6's RTL (port clear ends at the second edge after the release), 75 spare groups
     - 56,137 cells (synthesis)
     - GDS
     - +0.028 (recovery), SRAM read +0.125, skew 0.511 ns, window +0.083
     - none
     - +0.092 fast
     - none at the physical capacity; 326 gcell edges over the adjusted capacity by 365 tracks
     - 0 (antennas 0)
     - 53.03%, outline and pins as release 1.3
     - `release_1_6.rst`

The last row is release 1.6, a full layout to GDS with release 1.5's settings, read by sign-off's
timing at 7.5 ns (`release_1_6.rst`).

The three rows before it are release 1.5, each a full layout to GDS read by sign-off's timing at 7.5 ns:
the mended RTL, the write held off while the port sees its reset together with the reset clear's branch
split from the other loads of its gate, and the weight SRAM's clock pin delayed (`release_1_5.rst`).

The five rows before them are release 1.4, the 133 MHz speed grade, each a full layout to GDS read by
sign-off's timing at 7.5 ns: release 1.3.1's function laid out as before, the same laid out against
7.5 ns, the reset's clear repaired, release 1.3's outline kept, and the SRAM clocks balanced
(`release_1_4.rst`).

The row before those is release 1.3.1, made in metal on the layout of the row before it, which is release 1.3:
its eco stage repairs slew, capacitance and hold again on the extracted wires until none is left, and
the reset's clear into the phase synchronizer takes the next delay cell for the hand-off models
(`release_1_3.rst`). The row before those is release 1.3's placement, with the spare and revision cells, on which the cts stage's
early SRAM buffer had made the clock tree fail (`clock_wire_model.rst`, section Spare cells layout). The four rows before it calibrate the tree builder's wire model against
sign-off's extraction of the clock nets on release 1.2's placement and route the clock trunks first.
The row before those is release 1.2's layout, with register clock gates on release 1.1's
function. The six rows from release 1.1's RTL on are the runs of release 1.2: the layout before the
gates, the first gated layout, the attempts on the clock tree's skew, whose sign-off readings
`release_1_2.rst` gives, and the delay cells that the hand-off models asked for.

The rows before them are the layouts of releases 1.0 and 1.0.1. From the row of the die at 1.25:1
on, routed figures are read with the wire capacitance scaled per corner as sign-off reads it. The row
before the take flag copies is the layout of release 1.0: sign-off passed slack, electrical and
clocks on its DEF (setup +0.426 ns, recovery +0.231 ns, hold +0.082 ns at the fast corner in both
modes), and a whole sign-off run on it passed all 29 checks that applied then (`signoff_pass.rst`).
The release run of commit c585f9e rebuilt that layout byte for byte from a clean checkout
(`release_1_0.rst`). The whole sign-off with the kit's extra DRC rules inside the run, on that
layout, is in `drc_extra_rules.rst`, and the take flag chain of the rtl check in `retimed.rst`. The
row of the take flag copies comes from the same flow and settings, with only the RTL's form of the
take flag chain changed (`take_flag_pairing.rst`); the release run of release 1.0.1 built it from a
clean checkout and signed it off (`release_1_0_1.rst`).

The picture `sfs_layout.png` shows the last routed design: the west column of three pairs with the
ingress corridor between the west and south-west pairs, the weight pair in the north-east corner, the
TopMetal1 straps, and the signal wires, of which Metal5 crosses the SRAMs.

Release 1.1 changed release 1.0.1's layout by a functional ECO and did not route it anew.
`release_1_1.rst` gives the ECO's figures (cells added, removed and moved, nets routed again, slack
by class before and after, clock figures) and `sfs_eco_layout.png` the routed die with the ECO's
cells marked.

Records of model runs that decided a change stand beside the layout records. The loop gain in the
repeater's own loop over long service is in `own_loop_long_service.rst`: it first decided against a
longer coupling average at 12, and then set the range of release 1.1 to 13, with the rules of
those runs fixed before they reported.
