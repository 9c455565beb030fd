include flow/config.mk

export DESIGN_NAME = $(TOP)
export RESULTS_DIR ?= build/sfs
export REPORTS_DIR ?= $(RESULTS_DIR)/reports
export LOG_DIR ?= $(RESULTS_DIR)/logs
export SYNTH_NETLIST
export SDC_FILE = $(FUNC_SDC)
# The layout is built against one speed grade of the func SDC, whatever grade the checks time.
LAYOUT_GRADE ?= 133
export PYTHON ?= python3
# The GDS merge needs a Python with the klayout module.
export PYTHON_EXE ?= python3
# A Tcl file of settings that only the place-and-route tool knows, and options of its own for the
# clock tree; tools/tools.mk may give them.
export PNR_SETTINGS ?=
export PNR_CTS_ARGS ?=
OPENROAD_GUI ?= openroad

ifeq ($(strip $(PNR)),)
  $(error PNR is not set: the place-and-route tool comes from tools/tools.mk)
endif
ifeq ($(strip $(KIT_SRAM_LEF)),)
  $(error KIT_SRAM_LEF is not set: the kit's views come from the top Makefile)
endif

# Read by the top Makefile: the last netlist of the flow, and the placed design.
LAYOUT_NETLIST = $(RESULTS_DIR)/2_place.v
LAYOUT_DEF = $(RESULTS_DIR)/2_place.def

.PHONY: floorplan place grt cts hold clock-routes route eco final layout-image check-floorplan check-floorplan-cases
.PHONY: FORCE
FORCE:

# STAGE INPUTS
# A stage runs again only when the content of its inputs or the values of its settings change. Each
# .inputs file holds their sums and is rewritten only when these differ, so its date tells make.
FLOW_COMMON = flow/load.tcl flow/design.tcl $(SDC_FILE) $(SET_RC_TCL) $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
              $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(PNR_SETTINGS)
SETTINGS_COMMON = LAYOUT_GRADE CORNERS DONT_USE_CELLS NUM_CORES MIN_ROUTING_LAYER MAX_ROUTING_LAYER PNR PNR_SETTINGS \
                  TIE_REACH TIE_FANOUT REVISION_CELLS

floorplan_FILES = $(FLOW_COMMON) $(SYNTH_NETLIST) flow/floorplan.tcl flow/floorplan.py $(PDN_TCL)
floorplan_SETTINGS = $(SETTINGS_COMMON) CORE_UTILIZATION CORE_WIDTH DIE_ASPECT_RATIO CORE_MARGIN PLACE_SITE MACRO_PLACE_HALO \
                     SRAM_MASTER SRAM_PAIR_NORTH_WEST SRAM_PAIR_WEST SRAM_PAIR_SOUTH_WEST SRAM_PAIR_NORTH_EAST \
                     SRAM_CHANNEL SRAM_CHANNEL_DENSITY SRAM_MOUTH_LENGTH SRAM_MOUTH_DENSITY SRAM_READ_BAND_ROWS \
                     IO_PLACER_H IO_PLACER_V IO_PIN_TRACKS TRACK_PITCH_X TRACK_PITCH_Y \
                     PDN_TOP_STRAP_WIDTH PDN_TOP_STRAP_PITCH PDN_SRAM_STRAP_WIDTH PDN_SRAM_STRAP_PITCH SCAN_FLOP_MAP
place_FILES = $(FLOW_COMMON) $(RESULTS_DIR)/1_floorplan.def flow/place.tcl flow/scan_chains.py flow/ties.tcl \
              flow/ports.tcl flow/spares.tcl flow/revision.tcl
place_SETTINGS = $(SETTINGS_COMMON) SCAN_CHAINS SCAN_SYNC_PATTERN PLACE_DENSITY GPL_TIMING_DRIVEN \
                 GPL_ROUTABILITY_DRIVEN DONT_BUFFER_PORTS PORT_BUFFER_CELL MACRO_PLACE_HALO SPARE_MIX SPARE_PITCH SPARE_DENSE_PITCH \
                 SPARE_DENSE_UNITS SPARE_CLEARANCE SPARE_ROOT_KEEP_OUT SPARE_GROUPS REVISION_BITS
grt_FILES = $(FLOW_COMMON) $(RESULTS_DIR)/2_place.def flow/grt.tcl
grt_SETTINGS = $(SETTINGS_COMMON) ROUTING_LAYER_ADJUSTMENTS
cts_FILES = $(FLOW_COMMON) $(RESULTS_DIR)/2_place.def flow/cts.tcl flow/clock_report.tcl flow/reports.tcl flow/ties.tcl \
            flow/ports.tcl
cts_SETTINGS = $(SETTINGS_COMMON) DONT_BUFFER_PORTS PORT_BUFFER_CELL SRAM_MASTER CTS_ROOT_ROW CTS_TRUNK_LAYERS CTS_CLUSTER_SIZE CTS_BUF_LIST CTS_GATE_BUFFER \
               CTS_TRUNK_RC CTS_LEAF_RC RCX_CAP_SCALES PNR_CTS_ARGS SRAM_CLOCK_RETARD CLOCK_SKEW_LIMIT CLOCK_INSERTION_LIMIT
hold_FILES = $(FLOW_COMMON) $(RESULTS_DIR)/4_cts.def flow/hold.tcl flow/clock_report.tcl flow/reports.tcl flow/ties.tcl \
             flow/ports.tcl
hold_SETTINGS = $(SETTINGS_COMMON) DONT_BUFFER_PORTS PORT_BUFFER_CELL SRAM_MASTER HOLD_SLACK_MARGIN HOLD_CELL REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN
clock_routes_FILES = $(FLOW_COMMON) $(RESULTS_DIR)/5_hold.def flow/clock_routes.tcl
clock_routes_SETTINGS = $(SETTINGS_COMMON) CTS_TRUNK_LAYERS ROUTING_LAYER_ADJUSTMENTS
route_FILES = $(FLOW_COMMON) $(RESULTS_DIR)/5_hold.def $(RESULTS_DIR)/5_clock_routes.segs flow/route.tcl flow/clock_report.tcl flow/reports.tcl flow/ties.tcl \
              flow/ports.tcl flow/parasitics.tcl $(RCX_RULES)
route_SETTINGS = $(SETTINGS_COMMON) DONT_BUFFER_PORTS PORT_BUFFER_CELL RCX_CAP_SCALES ROUTED_SETUP_MOVES SRAM_MASTER CTS_TRUNK_LAYERS ROUTING_LAYER_ADJUSTMENTS HOLD_SLACK_MARGIN \
                 ANTENNA_CELL FILL_CELLS DETAILED_ROUTE_ARGS RCX_RULES REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN
eco_FILES = $(FLOW_COMMON) $(RESULTS_DIR)/6_route.def flow/eco.tcl flow/clock_report.tcl flow/reports.tcl flow/ties.tcl \
            flow/ports.tcl flow/parasitics.tcl $(RCX_RULES)
eco_SETTINGS = $(route_SETTINGS) CLOCK_SKEW_LIMIT CLOCK_INSERTION_LIMIT PORT_HOLD_CELL PORT_HOLD_PORTS HOLD_CHECK_MARGIN
final_FILES = $(RESULTS_DIR)/7_eco.def flow/gds.py $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) $(SC_GDS) \
              $(ADDITIONAL_GDS) $(GDS_LAYER_MAP)
final_SETTINGS = PYTHON_EXE

$(RESULTS_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ $(foreach v,$($*_SETTINGS),echo '$(v)=$($(v))';) sha256sum $($*_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

# STAGES
# The databases are the tool's own; each stage also writes DEF, which open tools and sign-off read.
define run_stage
	@mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	@echo "$(1): $(PNR) flow/$(1).tcl > $(LOG_DIR)/$(2).log"
	@start=$$(date +%s); \
	if SFS_GRADE=$(LAYOUT_GRADE) $(PNR) flow/$(1).tcl > $(LOG_DIR)/$(2).log 2>&1; then \
	    echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(REPORTS_DIR)/$(2).time; \
	else \
	    tail -30 $(LOG_DIR)/$(2).log; echo "$(1) failed, see $(LOG_DIR)/$(2).log"; exit 1; \
	fi
endef

$(RESULTS_DIR)/floorplan.inputs: $(SYNTH_NETLIST)
$(RESULTS_DIR)/1_floorplan.odb: $(RESULTS_DIR)/floorplan.inputs
	$(call run_stage,floorplan,1_floorplan)

$(RESULTS_DIR)/place.inputs: $(RESULTS_DIR)/1_floorplan.odb
$(RESULTS_DIR)/2_place.odb: $(RESULTS_DIR)/place.inputs
	$(call run_stage,place,2_place)

$(RESULTS_DIR)/grt.inputs: $(RESULTS_DIR)/2_place.odb
$(RESULTS_DIR)/3_grt.odb: $(RESULTS_DIR)/grt.inputs
	$(call run_stage,grt,3_grt)

# The clock tree starts from the placement. The global route above judges the placement and is not
# an input of the later stages, which route again.
$(RESULTS_DIR)/cts.inputs: $(RESULTS_DIR)/2_place.odb
$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/cts.inputs
	$(call run_stage,cts,4_cts)

$(RESULTS_DIR)/hold.inputs: $(RESULTS_DIR)/4_cts.odb
$(RESULTS_DIR)/5_hold.odb: $(RESULTS_DIR)/hold.inputs
	$(call run_stage,hold,5_hold)

# The clock trunks are first routed alone, for the route stage to fall back on.
$(RESULTS_DIR)/clock_routes.inputs: $(RESULTS_DIR)/5_hold.odb
$(RESULTS_DIR)/5_clock_routes.segs: $(RESULTS_DIR)/clock_routes.inputs
	$(call run_stage,clock_routes,5_clock_routes)

$(RESULTS_DIR)/route.inputs: $(RESULTS_DIR)/5_hold.odb $(RESULTS_DIR)/5_clock_routes.segs
$(RESULTS_DIR)/6_route.odb: $(RESULTS_DIR)/route.inputs
	$(call run_stage,route,6_route)

# The last violations are repaired on the routed design, with extracted wires.
$(RESULTS_DIR)/eco.inputs: $(RESULTS_DIR)/6_route.odb
$(RESULTS_DIR)/7_eco.odb: $(RESULTS_DIR)/eco.inputs
	$(call run_stage,eco,7_eco)

# The final GDS is merged by KLayout from the last DEF, which is copied beside it.
FINAL_DIR = $(RESULTS_DIR)/final
$(RESULTS_DIR)/final.inputs: $(RESULTS_DIR)/7_eco.odb
$(FINAL_DIR)/sfs_final.gds: $(RESULTS_DIR)/final.inputs
	@mkdir -p $(FINAL_DIR) $(LOG_DIR)
	@start=$$(date +%s); \
	if $(PYTHON_EXE) flow/gds.py $(RESULTS_DIR)/7_eco.def $@ > $(LOG_DIR)/8_final.log 2>&1; then \
	    cp $(RESULTS_DIR)/7_eco.def $(FINAL_DIR)/sfs_final.def; \
	    echo "final: $$(( $$(date +%s) - start )) s" | tee $(REPORTS_DIR)/8_final.time; \
	else \
	    tail -30 $(LOG_DIR)/8_final.log; echo "final failed, see $(LOG_DIR)/8_final.log"; exit 1; \
	fi

floorplan: $(RESULTS_DIR)/1_floorplan.odb
place: $(RESULTS_DIR)/2_place.odb
grt: $(RESULTS_DIR)/3_grt.odb
cts: $(RESULTS_DIR)/4_cts.odb
hold: $(RESULTS_DIR)/5_hold.odb
clock-routes: $(RESULTS_DIR)/5_clock_routes.segs
route: $(RESULTS_DIR)/6_route.odb
eco: $(RESULTS_DIR)/7_eco.odb
final: $(FINAL_DIR)/sfs_final.gds

# PICTURE
# The picture comes from the routed DEF, drawn by the open OpenROAD and cut to a few colours.
LAYOUT_IMAGE ?= runs/sfs_layout.png
IMAGE_CONVERT ?= convert
layout-image: $(FINAL_DIR)/sfs_final.gds
	@mkdir -p $(dir $(LAYOUT_IMAGE))
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DIR)/sfs_final.def LAYOUT_IMAGE=$(RESULTS_DIR)/final.png \
	    $(OPENROAD_GUI) -exit -no_splash flow/image.tcl > $(LOG_DIR)/image.log 2>&1 || { tail -20 $(LOG_DIR)/image.log; exit 1; }
	$(IMAGE_CONVERT) $(RESULTS_DIR)/final.png -colors 32 PNG8:$(LAYOUT_IMAGE)

# FLOORPLAN CHECK
CHECK_FLOORPLAN = $(PYTHON) scripts/check_floorplan.py --settings flow/config.mk --netlist $(SYNTH_NETLIST) \
                  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
check-floorplan: $(RESULTS_DIR)/2_place.odb
	$(CHECK_FLOORPLAN) --floorplan $(RESULTS_DIR)/1_floorplan.def --placed $(RESULTS_DIR)/2_place.def

# Each bad input must fail the check on the item that it names.
check-floorplan-cases: $(RESULTS_DIR)/2_place.odb
	$(CHECK_FLOORPLAN) --floorplan $(RESULTS_DIR)/1_floorplan.def --placed $(RESULTS_DIR)/2_place.def \
	    --cases tests/cases/floorplan
