# PLATFORM
# The LEFs are those of the open flow's platform, which sign-off reads the DEF with; its SRAM LEF is the
# kit's. The Liberty views are the kit's, from the top Makefile, as synthesis reads them.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export SC_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(KIT_SRAM_LEF)
export SLOW_LIB_FILES = $(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIB_SLOW)
export FAST_LIB_FILES = $(KIT_CELL_LIB_FAST) $(KIT_SRAM_LIB_FAST)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export CORNERS = slow fast
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
export NUM_CORES = 4

# FLOORPLAN
export CORE_UTILIZATION = 53
# Release 1.3's core width, kept while the synthesized cells stay within the utilization band, so that
# the outline, the pins and the grid stay the same. Empty sizes the core from the utilization.
export CORE_WIDTH = 2232.00
# Height over width of the die, so the outline is 1.25:1 wider than tall.
export DIE_ASPECT_RATIO = 0.8
export CORE_MARGIN = 25
export PLACE_SITE = CoreSite
export MACRO_PLACE_HALO = 20 20

# SRAM PAIRS
# Each pair is listed upper (R0) then lower (MX), as instance name patterns of the SRAM master.
export SRAM_MASTER = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_PAIR_NORTH_WEST = u_cov_mem0.* u_cov_mem1.*
export SRAM_PAIR_WEST = u_cov_mem2.* u_cov_mem3.*
export SRAM_PAIR_SOUTH_WEST = u_coup_mem0.* u_coup_mem1.*
export SRAM_PAIR_NORTH_EAST = u_wt_mem0.* u_wt_mem1.*
export SRAM_CHANNEL = 100
# Cell density allowed in a pair's channel, in percent. The read flops have rows of their own at the
# macro pins; the cap keeps the rest of the logic thin so that the channel's wires can leave it.
export SRAM_CHANNEL_DENSITY = 30
# The last stretch before a channel's mouth carries all of its wires, so it holds almost no cells.
export SRAM_MOUTH_LENGTH = 150
export SRAM_MOUTH_DENSITY = 10
# Rows beside each macro's halo that hold its read flops.
export SRAM_READ_BAND_ROWS = 3

# PINS
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
# Pin pitch in tracks; the ingress corridor narrows it where 131 pins need less.
export IO_PIN_TRACKS = 4

# TRACKS
export TRACK_PITCH_X = 0.48
export TRACK_PITCH_Y = 0.42

# POWER GRID
export PDN_TCL = flow/pdn.tcl
export PDN_TOP_STRAP_WIDTH = 3.2
export PDN_TOP_STRAP_PITCH = 91.2
export PDN_SRAM_STRAP_WIDTH = 2.0
export PDN_SRAM_STRAP_PITCH = 36.0

# SCAN
export SCAN_CHAINS = 8
export SCAN_FLOP_MAP = sg13g2_dfrbp_1:sg13g2_sdfrbp_1 sg13g2_dfrbp_2:sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1:sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2:sg13g2_sdfrbpq_2
# Flops of the reset synchronizers, which never end a chain.
export SCAN_SYNC_PATTERN = u_clkgen.u_sync_*

# TIE CELLS
# Each tie cell serves the loads in one square of this side, in microns, up to the fanout limit.
export TIE_REACH = 20
export TIE_FANOUT = 8

# SPARE CELLS
# Groups for metal-only changes, derived in the specification (Spare cells). Each holds the cells
# below, as master:count, and its own tie-high and tie-low. The delay cell is not the hold cells'
# master, so that they are counted apart.
export SPARE_MIX = sg13g2_inv_2:4 sg13g2_nand2_1:2 sg13g2_nor2_1:2 sg13g2_a21oi_1:1 sg13g2_o21ai_1:1 \
                   sg13g2_mux2_1:1 sg13g2_xor2_1:1 sg13g2_buf_2:1 sg13g2_dlygate4sd2_1:1 sg13g2_dfrbpq_1:1
# Grid pitches in microns: the base grid, and the finer one over the middle of each busy unit's cells
# (register port, gain unit, clock and reset logic, ingress control).
export SPARE_PITCH = 200
export SPARE_DENSE_PITCH = 100
export SPARE_DENSE_UNITS = u_regs.* u_gain.* u_clkgen.* u_ingress.sym_* u_ingress.slot_* u_ingress.symbol_*
# Distance kept from the SRAM halos, the channels and the core's edge, and the half width of the
# square kept free at clk_core for the clock root.
export SPARE_CLEARANCE = 10
export SPARE_ROOT_KEEP_OUT = 40
# The grid above gives this many groups on release 1.6's placement (78 on release 1.5's, 77 on release
# 1.4's, 75 on release 1.3's); the layout fails on any other count.
export SPARE_GROUPS = 75

# REVISION CELLS
# Tie-high and tie-low pairs of the ID register's revision field, one pair a bit.
export REVISION_CELLS = u_regs.u_revision.*
export REVISION_BITS = 8

# PLACE
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 0
# Buffer for a port that a repair left without one, sized by the repairs that follow.
export PORT_BUFFER_CELL = sg13g2_buf_2

# GLOBAL ROUTE
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Capacity held back per layer for the detailed router. The channels' wires, about 290 a pair, leave
# on Metal3 and Metal5 alone, so these two keep nearly all of theirs; the routes came out clean.
export ROUTING_LAYER_ADJUSTMENTS = Metal2:0.3 Metal3:0.1 Metal4:0.15 Metal5:0.0

# CLOCK TREE
# The root cells stand this many rows above the core's south edge, beside the clk_core pin.
export CTS_ROOT_ROW = 2
export CTS_TRUNK_LAYERS = Metal4-Metal5
# The tree builder's wire model, fitted by scripts/clock_wire_fit.py to sign-off's typical extraction of
# the release 1.2 clock nets: ohm/um on vertical and horizontal wire, then fF/um on vertical and horizontal
# wire. The resistance holds the via stack at each driver (102 ohms on the trunk, 59 on the leaves) spread
# over the nets' length-weighted length (run record Clock wire model). Each corner scales the capacitance
# by RCX_CAP_SCALES.
export CTS_TRUNK_RC = 0.744 0.744 0.1083 0.1204
export CTS_LEAF_RC = 1.042 1.042 0.1344 0.1211
# Liberty's fanout limit of 8 binds the clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# SRAM clock pins that get a buffer of their own behind their feed. On release 1.4's tree the
# south-west and west pairs, nearest the root, came 0.16 to 0.19 ns ahead of the north-west pair and
# took the skew over every sink to 0.599 ns at slow. On release 1.5's tree u_wt_mem1 alone came 0.10 ns
# ahead of every other SRAM pin and set the skew over every sink at 0.548 ns.
export SRAM_CLOCK_RETARD = u_coup_mem* u_cov_mem2* u_cov_mem3* u_wt_mem1*
# Each register clock gate drives one buffer of this size, which drives its branch.
export CTS_GATE_BUFFER = sg13g2_buf_8
# The specification's limits over every sink of the three functional clocks, in ns; the cts and eco
# stages fail above them.
export CLOCK_SKEW_LIMIT = 0.6
export CLOCK_INSERTION_LIMIT = 2.7

# REPAIR MARGINS
# The repairs from the hold stage on keep a tenth of each slew and capacitance limit in hand, for
# what detailed routing and the ECO's new routes add to the wires.
export REPAIR_SLEW_MARGIN = 10
export REPAIR_CAP_MARGIN = 10

# HOLD
# IHP's SRAM inputs need a margin, which the extracted wires and sign-off's own reading eat.
export HOLD_SLACK_MARGIN = 0.1
export HOLD_CELL = sg13g2_dlygate4sd3_1
# The eco stage repairs hold again on its new routes while any end is closer than this to a miss.
export HOLD_CHECK_MARGIN = 0.07
# Ports whose hold the hand-off timing models found short at the fast corner, while the layout's
# session of both corners read them met (run record Release 1.2), get the smallest delay cell
# (0.15 ns at fast, 0.33 ns at slow) beside their buffer in the ECO stage. The reset's short path
# is its clear of the phase synchronizer, whose hold the constraints cut but the models keep. On
# release 1.3's tree that clock arrives 20 ps later and the models missed by 4 ps, so that branch
# takes the next delay cell (0.04 ns more at fast, 0.08 ns more at slow, against 0.17 ns of recovery
# to spare). The register port's outputs sit within a few picoseconds of the shift-mode budget at fast.
export PORT_HOLD_CELL = sg13g2_dlygate4sd1_1
export PORT_HOLD_PORTS = s_axi_aresetn=u_clkgen.u_sync_phase.*@sg13g2_dlygate4sd2_1 s_axi_rdata* s_axi_rresp* s_axi_rvalid \
                         s_axi_bresp* s_axi_bvalid s_axi_awready s_axi_wready s_axi_arready

# ROUTE
# Setup repair from the global routes on may size, swap, buffer and unbuffer, but moves no cells.
export ROUTED_SETUP_MOVES = unbuffer,sizeup,swap,buffer,clone
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
# Wire capacitance over nominal at each corner, as sign-off reads it (max RC slow, min RC fast).
export RCX_CAP_SCALES = slow 1.12 fast 0.88
export ANTENNA_CELL = sg13g2_antennanp
# Filler cells only: the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export DETAILED_ROUTE_ARGS = -droute_end_iter 64

# GDS
export SC_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
export ADDITIONAL_GDS = $(KIT_SRAM_GDS)
export GDS_LAYER_MAP = $(PLATFORM_DIR)/sg13g2.map
