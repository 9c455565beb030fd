# PROJECT CHECKS
# Targets of the specification that sign-off does not measure. Each check fails when it can't run. The
# sign-off gives each speed grade a CHECKS_DIR of its own.
CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_CASES := tests/cases/checks

.PHONY: clock-check clock-check-cases scan-check scan-check-cases outline-check

# CLOCK TREE
# Insertion delay and skew over every sink of the three functional clocks, one session per corner.
# For sign-off give the routed DEF and the folder of the extracted SPEF, whose files are named by corner:
#   make clock-check CLOCK_CHECK_DEF=build/sfs/final/sfs_final.def CLOCK_CHECK_SPEF_DIR=build/signoff/sfs/parasitics
# Without SPEF the wires are estimated from the placement.
CLOCK_CHECK_DEF ?= $(LAYOUT_DEF)
CLOCK_CHECK_SPEF_DIR ?=
CLOCK_CHECK_TOOL ?= $(PNR)
CLOCK_CHECK_CORNERS := slow typical fast
CLOCK_CHECK_LIBS_slow = $(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIB_SLOW)
CLOCK_CHECK_LIBS_typical = $(KIT_CELL_LIB_TYP) $(KIT_SRAM_LIB_TYP)
CLOCK_CHECK_LIBS_fast = $(KIT_CELL_LIB_FAST) $(KIT_SRAM_LIB_FAST)
# Sign-off names its corners, and so its parasitics, after the kit's Liberty files.
CLOCK_CHECK_SPEF_slow = slow_1p08V_125C.spef
CLOCK_CHECK_SPEF_typical = typ_1p20V_25C.spef
CLOCK_CHECK_SPEF_fast = fast_1p32V_m40C.spef
CLOCK_CHECK_DIR = $(CHECKS_DIR)/clock

# Runs the clock check at corner $(1) with case file $(2) into log $(3); the session must end on its verdict line.
define clock_check_run
mkdir -p $(CLOCK_CHECK_DIR); \
env CHECK_CORNER=$(1) CHECK_DEF=$(CLOCK_CHECK_DEF) CHECK_SDC=$(FUNC_SDC) SFS_GRADE=$(SFS_GRADE) \
    CHECK_LIBS="$(CLOCK_CHECK_LIBS_$(1))" \
    CHECK_SPEF=$(if $(CLOCK_CHECK_SPEF_DIR),$(CLOCK_CHECK_SPEF_DIR)/$(CLOCK_CHECK_SPEF_$(1))) CHECK_RC=$(SET_RC_TCL) \
    CHECK_REPORT=$(3:.log=.sinks.tsv) CHECK_CASE=$(2) \
    TECH_LEF="$(TECH_LEF)" SC_LEF="$(SC_LEF)" ADDITIONAL_LEFS="$(ADDITIONAL_LEFS)" \
    $(CLOCK_CHECK_TOOL) scripts/clock_tree_check.tcl > $(3) 2>&1; \
    status=$$?; grep -E '^(clk_|  (latest|earliest)|register gates|gate |ungated |edit:|FAIL|PASS|clock check)' $(3); \
    test $$status -eq 0 && grep -q -E '^(clock check $(1): PASS|PASS case)' $(3)
endef

clock-check: $(CLOCK_CHECK_CORNERS:%=clock-check-%)

.PHONY: $(CLOCK_CHECK_CORNERS:%=clock-check-%)
$(CLOCK_CHECK_CORNERS:%=clock-check-%): clock-check-%:
	@echo "clock check $*: $(CLOCK_CHECK_DEF) $(if $(CLOCK_CHECK_SPEF_DIR),with $(CLOCK_CHECK_SPEF_DIR)/$(CLOCK_CHECK_SPEF_$*),with estimated wires)"
	@$(call clock_check_run,$*,,$(CLOCK_CHECK_DIR)/$*.log)

# Each bad input must fail the item that it names, at the slow corner. They edit a built clock tree, the
# final DEF's unless another is given.
clock-check-cases: CLOCK_CHECK_DEF = $(FINAL_DIR)/sfs_final.def
clock-check-cases:
	@test -n "$(wildcard $(CHECK_CASES)/clock_*.txt)" || { echo "no clock cases in $(CHECK_CASES)"; exit 1; }
	@failures=0; for case in $(wildcard $(CHECK_CASES)/clock_*.txt); do \
	    name=$$(basename $$case .txt); \
	    { $(call clock_check_run,slow,$$case,$(CLOCK_CHECK_DIR)/$$name.log); } || failures=$$((failures + 1)); \
	done; test $$failures -eq 0

# CLOCK WIRE MODEL
# Fits the tree builder's wire model to sign-off's extraction of the routed clock nets and sets it
# against the model in force (run record Clock wire model):
#   make clock-wire-fit CLOCK_WIRE_SPEF=build/signoff/sfs/parasitics/typ_1p20V_25C.spef
CLOCK_WIRE_DEF ?= $(FINAL_DIR)/sfs_final.def
CLOCK_WIRE_SPEF ?= $(BUILD_DIR)/signoff/sfs/parasitics/typ_1p20V_25C.spef
CLOCK_WIRE_CASES := tests/cases/clock_wire
CLOCK_WIRE_FIT = $(PYTHON) scripts/clock_wire_fit.py --lef $(SC_LEF) $(ADDITIONAL_LEFS) --liberty $(KIT_CELL_LIB_TYP) \
                 --trunk-rc $(CTS_TRUNK_RC) --leaf-rc $(CTS_LEAF_RC)

.PHONY: clock-wire-fit clock-wire-fit-cases
clock-wire-fit:
	$(CLOCK_WIRE_FIT) --def $(CLOCK_WIRE_DEF) --spef $(CLOCK_WIRE_SPEF)

# A clock net that the extraction lacks must stop the fit.
clock-wire-fit-cases:
	@mkdir -p $(CHECKS_DIR)
	@if $(CLOCK_WIRE_FIT) --def $(CLOCK_WIRE_CASES)/missing_net.def --spef $(CLOCK_WIRE_CASES)/missing_net.spef \
	        > $(CHECKS_DIR)/clock_wire_missing_net.log 2>&1; then \
	    echo "FAIL case missing_net: the fit passed"; exit 1; \
	fi; \
	grep -q "clock nets are not in" $(CHECKS_DIR)/clock_wire_missing_net.log \
	    && echo "PASS case missing_net: $$(tail -1 $(CHECKS_DIR)/clock_wire_missing_net.log)" \
	    || { echo "FAIL case missing_net: $$(tail -1 $(CHECKS_DIR)/clock_wire_missing_net.log)"; exit 1; }

# SCAN
# Shifts a pattern through every chain of the netlist in shift mode.
SCAN_NETLIST ?= $(LAYOUT_NETLIST)
SCAN_RUN = env SCAN_DIR=$(CHECKS_DIR)/scan PDK_ROOT=$(PDK_ROOT) \
    tests/scan/run_scan.sh $(SCAN_NETLIST)

scan-check:
	@$(SCAN_RUN)

scan-check-cases:
	@$(SCAN_RUN) --cases $(CHECK_CASES)

# OUTLINE
# The floorplan check already holds the design to the starting utilization and the die to 1.25:1. It
# reads the placement as it stands, since the grades of the sign-off run it side by side and neither may
# start the layout's stages again.
outline-check:
	@$(MAKE) --no-print-directory -o $(RESULTS_DIR)/2_place.odb check-floorplan

# SLACK BY CLASS
# The slack items of a sign-off run for the run record, with the clock gates' setup and hold as classes
# of their own. SLACK_BEFORE names an earlier run's report.json to set beside it.
SLACK_REPORT ?= $(SIGNOFF_OUT)/report.json
SLACK_BEFORE ?=

.PHONY: slack-classes slack-classes-cases
slack-classes:
	@python3 scripts/slack_by_class.py $(SLACK_BEFORE) $(SLACK_REPORT)

# Each bad run must stop the table.
slack-classes-cases:
	@mkdir -p $(CHECKS_DIR)
	@failures=0; for case in tests/cases/slack_report_bad.json $(wildcard $(CHECK_CASES)/slack_*/report.json); do \
	    if python3 scripts/slack_by_class.py $$case > /dev/null 2> $(CHECKS_DIR)/slack_case.txt; then \
	        echo "FAIL case $$case: the table was written"; failures=$$((failures + 1)); \
	    else \
	        echo "PASS case $$case: $$(tail -1 $(CHECKS_DIR)/slack_case.txt)"; \
	    fi; \
	done; test $$failures -eq 0
