# PROJECT
.DEFAULT_GOAL := synth
TOP := sfs
THREADS := 4
BUILD_DIR := build

# SPEED GRADES
# One layout serves both grades: it is synthesized and laid out against the faster one, and signed off at
# each. The func SDC takes the grade from SFS_GRADE.
LAYOUT_GRADE := 133
GRADES := 120 133
export SFS_GRADE ?= $(LAYOUT_GRADE)

# SOURCES AND CONSTRAINTS
RTL_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST) 2>/dev/null)
RESET_PORTS := rst_n s_axi_aresetn
FUNC_SDC := constraints/sfs_func.sdc
SHIFT_SDC := constraints/sfs_shift.sdc

# PROCESS KIT
PDK_ROOT ?= /opt/pdk
KIT_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACRO := RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_CELL_LIB_SLOW := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CELL_LIB_TYP := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
KIT_CELL_LIB_FAST := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_SRAM_LIB_SLOW := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MACRO)_slow_1p08V_125C.lib
KIT_SRAM_LIB_TYP := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MACRO)_typ_1p20V_25C.lib
KIT_SRAM_LIB_FAST := $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_MACRO)_fast_1p32V_m55C.lib
KIT_TECH_LEF := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_DIR)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
KIT_SRAM_LEF := $(KIT_DIR)/sg13g2_sram/lef/$(SRAM_MACRO).lef
KIT_CELL_GDS := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
KIT_SRAM_GDS := $(KIT_DIR)/sg13g2_sram/gds/$(SRAM_MACRO).gds

# SYNTHESIS
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/sfs_synth.v
SYNTH_STAGES := $(SYNTH_DIR)/stages
SYNTH_CELL_REPORT := $(SYNTH_DIR)/sfs_synth_cells.txt
SYNTH_UNITS := sfs_regs sfs_ingress sfs_cov sfs_solver sfs_combiner sfs_gain sfs_egress
# Kept by name: the always-enabled core clock gate, and the revision tie cells, whose nets a metal-only
# change moves. Inside a unit that keeps its hierarchy the instance path continues after a '/'.
SYNTH_KEEP_CELLS := u_clkgen.u_gate_core.u_cell u_regs/u_revision.*
# Clock gates, delay cells, latches, keepers, three-state drivers and scan flops stay out of the logic.
# Delay cells are left to hold repair and scan flops to the scan stage.
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate4sd* sg13g2_dlh* sg13g2_dll* sg13g2_sighold \
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdf* sg13g2_dfrbp_2

include tools/tools.mk

# LAYOUT (flow/flow.mk sets LAYOUT_NETLIST and LAYOUT_DEF)
-include flow/flow.mk
# METAL-ONLY ECO
# A metal-only ECO on a release's routed database (flow/metal_eco.mk), whose RTL, bench, model and unit
# tests are a patch applied to a copy of these sources. Release 1.3.1's patch is applied to these sources
# and kept as a record. The next metal-only ECO names its patch, make eco-final ECO_PATCH=FILE, and starts
# from this release's routed database. A functional ECO with new cells, as for release 1.1, is
# flow/func_eco.mk.
ECO_PATCH ?=
include flow/metal_eco.mk
ifeq ($(strip $(ECO_PATCH)),)
.PHONY: eco-patch-missing
$(ECO_DIR)/src.inputs: eco-patch-missing
eco-patch-missing:
	@echo "no ECO patch is named: make eco-final ECO_PATCH=FILE"; exit 1
endif

# PROJECT CHECKS (clock tree, scan chains, outline)
include scripts/checks.mk

# The placed design's netlist and DEF come with its database.
ifneq ($(LAYOUT_NETLIST),)
$(LAYOUT_NETLIST) $(LAYOUT_DEF): $(RESULTS_DIR)/2_place.odb ;
endif

# EQUIVALENCE
EQ_NETLIST ?= $(or $(LAYOUT_NETLIST),$(SYNTH_NETLIST))
EQ_DIR ?= $(SYNTH_DIR)/equiv
EQ_CLOCKS := clk_core scan_clk
EQ_RESET := $(RESET_PORTS:%=%=0)
EQ_RESET_CYCLES := 4
EQ_CONSTANTS := scan_en=0
EQ_REMOVED_PORTS := scan_out
EQ_BUDGET_S := 600

# EARLY SIGN-OFF
SIGNOFF_CONFIG ?= signoff/sfs.toml
EARLY_INPUT ?= $(or $(LAYOUT_DEF),$(SYNTH_NETLIST))
EARLY_DIR ?= $(SYNTH_DIR)/early

.PHONY: synth equiv early always

synth: $(SYNTH_NETLIST)

# Synthesis runs again when the content of its inputs or a setting changes, whatever the file dates say.
SYNTH_INPUTS := $(SYNTH_DIR)/synth.inputs
SYNTH_SETTINGS := TOP LAYOUT_GRADE RESET_PORTS SYNTH_UNITS SYNTH_KEEP_CELLS SYNTH_DONT_USE SYNTH_TOOL SYNTH_FLAGS
$(SYNTH_INPUTS): always
	@mkdir -p $(@D)
	@{ $(foreach name,$(SYNTH_SETTINGS),echo '$(name)=$($(name))';) \
	   sha256sum $(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) $(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIB_SLOW); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_INPUTS)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN)
	python3 scripts/cell_report.py $@ --lib $(KIT_CELL_LIB_SLOW) --macro-lib $(KIT_SRAM_LIB_SLOW) > $(SYNTH_CELL_REPORT)
	tail -1 $(SYNTH_CELL_REPORT)

equiv: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(EQ_REFERENCE)
	python3 scripts/remove_ports.py $(EQ_NETLIST) --top $(TOP) $(EQ_REMOVED_PORTS:%=--port %) -o $(EQ_DIR)/in/net.v
	cp -r $(SYNTH_STAGES) $(EQ_DIR)/in/stages
	$(EQ_JOB)
	$(EQ_RUN)

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(EARLY_DIR)

# TESTS
# The test command of CI: the models, the unit benches, the block bench in both
# simulators, the four-state check after reset, the sign-off's function checks, the
# metal-only ECO's edit cases, and the flow through placement with its equivalence
# proof, early sign-off and the floorplan checks.
UNIT_BENCHES := control cov combiner solver gain
CI_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff/ci
XCHECK_DIR ?= $(BUILD_DIR)/bench/xcheck

.PHONY: test test-model test-units test-bench test-xcheck test-signoff
test: test-model test-units test-bench test-xcheck test-signoff check-floorplan check-floorplan-cases \
    metal-eco-cases outline-compare-cases equiv early

test-model:
	python3 -m pytest -q -p no:cacheprovider model/tests

test-units:
	set -e; for unit in $(UNIT_BENCHES); do echo "unit bench $$unit"; sh tests/unit/$$unit/run.sh; done

test-bench:
	bash tests/run_bench.sh
	SIMULATOR=fourstate bash tests/run_bench.sh

test-xcheck:
	BUILD_DIR=$(XCHECK_DIR) bash tests/sim/run_xcheck.sh

test-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_DIR)

# SIGN-OFF
# Builds the layout to GDS once and writes the hand-off views that serve both speed grades, the abstract,
# the GDS, the parasitics and the final netlist, which is proven equal to the RTL. The grades then run
# side by side, each into its own log. Each writes its timing models and hand-off SDCs, which its sign-off
# compares with the committed ones, and runs the sign-off command with its configuration and the
# project's own checks: clock insertion and skew with the extracted parasitics, the scan shift through
# the final netlist, the outline, the four-state check after reset, the hand-off SDC timed alone against
# the sign-off's slacks, the crossing report, and the integration notes' tables against the layout.
# Every step runs, and the target fails if any of them failed.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/sfs
# --record renews runs/signoff.csv, which is then committed.
FINAL_NETLIST ?= $(RESULTS_DIR)/7_eco.v

# SPEED GRADE LEVELS
# Each grade's level names its configuration, and after it its sign-off folder and log, and a checks'
# folder of its own, so that the two grades never write the same file.
SIGNOFF_CONFIG_120 := signoff/sfs.toml
SIGNOFF_CONFIG_133 := signoff/sfs_133.toml
signoff_name = $(basename $(notdir $(SIGNOFF_CONFIG_$(1))))
grade_level = SFS_GRADE=$(1) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG_$(1)) SIGNOFF_OUT=$(BUILD_DIR)/signoff/$(call signoff_name,$(1)) \
    CHECKS_DIR=$(BUILD_DIR)/checks/grade_$(1) XCHECK_DIR=$(BUILD_DIR)/checks/grade_$(1)/xcheck \
    INTEGRATION_SPEF_DIR=$(BUILD_DIR)/signoff/$(call signoff_name,$(1))/parasitics
SIGNOFF_GRADES := $(GRADES:%=signoff-grade-%)

.PHONY: signoff signoff-layout signoff-grades signoff-grade-checks $(SIGNOFF_GRADES)
signoff: final
	@status=0; \
	$(MAKE) --no-print-directory signoff-layout || status=1; \
	$(MAKE) --no-print-directory signoff-grades || status=1; \
	exit $$status

signoff-layout:
	@status=0; \
	$(MAKE) --no-print-directory handoff-layout || status=1; \
	cmp -s $(FINAL_NETLIST) $(HANDOFF_DIR)/sfs.v && echo "the hand-off netlist is the final netlist $(FINAL_NETLIST)" \
	    || { echo "the hand-off netlist differs from $(FINAL_NETLIST)"; status=1; }; \
	exit $$status

signoff-grades:
	@mkdir -p $(BUILD_DIR)/signoff
	@status=0; pids=; \
	$(foreach grade,$(GRADES),$(MAKE) --no-print-directory signoff-grade-$(grade) \
	    > $(BUILD_DIR)/signoff/$(call signoff_name,$(grade)).log 2>&1 & pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	$(MAKE) --no-print-directory handoff-sums || status=1; \
	$(foreach grade,$(GRADES),echo "== grade $(grade), $(call signoff_name,$(grade))"; \
	    cat $(BUILD_DIR)/signoff/$(call signoff_name,$(grade)).log;) \
	exit $$status

$(SIGNOFF_GRADES): signoff-grade-%:
	@$(MAKE) --no-print-directory signoff-grade-checks $(call grade_level,$*)

signoff-grade-checks:
	@echo "speed grade $(SFS_GRADE): $(SIGNOFF_CONFIG), sign-off in $(SIGNOFF_OUT), checks in $(CHECKS_DIR)"
	@status=0; \
	$(MAKE) --no-print-directory handoff-grade || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory clock-check CLOCK_CHECK_DEF=$(FINAL_DIR)/sfs_final.def \
	    CLOCK_CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory outline-check || status=1; \
	$(MAKE) --no-print-directory test-xcheck || status=1; \
	$(MAKE) --no-print-directory handoff-sdc-check || status=1; \
	$(MAKE) --no-print-directory crossing-report || status=1; \
	$(MAKE) --no-print-directory integration-check || status=1; \
	$(MAKE) --no-print-directory outline-compare OUTLINE_DIR=$(CHECKS_DIR)/outline || status=1; \
	exit $$status

# HAND-OFF
include flow/handoff.mk
include flow/handoff_sdc.mk
include flow/handoff_checks.mk

# INTEGRATION NOTES (pin table, metal density and clock figures)
include scripts/integration.mk
include scripts/outline.mk
