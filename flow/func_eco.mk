# A FUNCTIONAL ECO
# The release's RTL and scripts stay as they are. The change is a patch that is applied to a copy of
# the sources; the changed RTL is synthesized with the release's settings, and the gates of every
# register whose logic changed are carried into the release's routed database by a stage of its own.
# Release 1.1 was made so (eco/release_1_1.patch on release 1.0.1's layout, commit 3cabb85); the
# Makefile includes this file only when ECO_PATCH names the next patch.
ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SOURCES := rtl tb tests model design.json
ECO_RESULTS := $(BUILD_DIR)/sfs_eco
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_FINAL_DIR := $(ECO_RESULTS)/final
ECO_NETLIST := $(ECO_RESULTS)/8_func_eco.v
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/sfs_synth.v
ECO_SIGNOFF_CONFIG := signoff/sfs_eco.toml
ECO_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/sfs_eco

# SETTINGS OF THE ECO STAGE
# The global placer may pack the new cells near their registers, and the legalizer spreads them.
export ECO_PLACE_DENSITY ?= 0.9
# Setup repair of the new logic may size, swap, buffer and clone. Removing buffers is left out, because
# it takes out the release's port buffers whatever is held.
export ECO_SETUP_MOVES ?= sizeup,swap,buffer,clone
# On global routes the new paths read 0.55 ns better than once routed and extracted, so they are
# repaired there to this margin.
export ECO_SETUP_MARGIN ?= 0.6
# The added registers take clock leaves that drive fewer sinks than the kit's fanout limit.
export ECO_LEAF_FANOUT ?= 8

.PHONY: eco-src eco-synth eco-edits func-eco eco-final eco-bench eco-signoff

# PATCHED SOURCES
# The copy is made again whenever the patch or a source that it copies changes in content. The bench's
# description is rewritten to name the copy.
$(ECO_DIR)/src.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo 'ECO_SOURCES=$(ECO_SOURCES)'; sha256sum $(ECO_PATCH); \
	   find $(ECO_SOURCES) -type f -not -path '*/__pycache__/*' | sort | xargs sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "patched sources changed"; fi

$(ECO_SRC)/.applied: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	find $(ECO_SRC) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -s -d $(ECO_SRC) < $(ECO_PATCH)
	sed 's|^rtl/|$(ECO_SRC)/rtl/|' $(ECO_SRC)/rtl/files.f > $(ECO_DIR)/files.f
	python3 scripts/eco_design.py $(ECO_SRC)/design.json --prefix $(ECO_SRC)/ -o $(ECO_DIR)/design.json
	touch $@

eco-src: $(ECO_SRC)/.applied

# SYNTHESIS OF THE CHANGED RTL, with the release's script and settings
ifneq ($(SYNTH_DIR),$(ECO_SYNTH_DIR))
$(ECO_SYNTH_NETLIST): $(ECO_SRC)/.applied FORCE
	$(MAKE) --no-print-directory synth RTL_LIST=$(ECO_DIR)/files.f SYNTH_DIR=$(ECO_SYNTH_DIR)
endif

eco-synth: $(ECO_SYNTH_NETLIST)

# CHANGED REGISTERS
# Both RTL versions are elaborated bit by bit by Yosys, and the logic in front of every register bit,
# output and macro input is compared structurally. Cells of the kit's clock gate and mux stand in
# for the wrapped cells, as in the bench.
ECO_ELABORATE = yosys -q -p "read_slang -DFUNCTIONAL --top $(TOP) tests/sim/sg13g2_cells.sv \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(SRAM_MACRO).v $(1); blackbox $(SRAM_MACRO); \
    hierarchy -top $(TOP); proc; flatten; opt_clean; write_json $(2)_words.json; techmap; opt_clean; \
    write_json $(2).json"

$(ECO_DIR)/endpoints.txt: $(ECO_SRC)/.applied scripts/eco_endpoints.py
	$(call ECO_ELABORATE,$(RTL_FILES),$(ECO_DIR)/base) > $(ECO_DIR)/elaborate_base.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/elaborate_base.log; exit 1; }
	$(call ECO_ELABORATE,$$(tr '\n' ' ' < $(ECO_DIR)/files.f),$(ECO_DIR)/change) > $(ECO_DIR)/elaborate_change.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/elaborate_change.log; exit 1; }
	python3 scripts/eco_endpoints.py $(ECO_DIR)/base.json $(ECO_DIR)/base_words.json \
	    $(ECO_DIR)/change.json $(ECO_DIR)/change_words.json --top $(TOP) -o $@
	rm -f $(ECO_DIR)/base.json $(ECO_DIR)/change.json

# EDITS
$(ECO_DIR)/edits.txt: $(ECO_DIR)/endpoints.txt $(ECO_SYNTH_NETLIST) $(RESULTS_DIR)/7_eco.odb scripts/eco_patch.py
	python3 scripts/eco_patch.py $(ECO_DIR)/endpoints.txt --new $(ECO_SYNTH_NETLIST) --routed $(RESULTS_DIR)/7_eco.v \
	    --lib $(KIT_CELL_LIB_SLOW) --lib $(KIT_SRAM_LIB_SLOW) --scan-map "$(SCAN_FLOP_MAP)" -o $@ \
	    | tee $(ECO_DIR)/edits.log

eco-edits: $(ECO_DIR)/edits.txt

# LAYOUT OF THE CHANGE
func_eco_FILES = $(FLOW_COMMON) $(PNR_ECO_SETTINGS) $(RESULTS_DIR)/7_eco.def $(ECO_DIR)/edits.txt flow/func_eco.tcl flow/clock_report.tcl \
                 flow/reports.tcl flow/ties.tcl flow/ports.tcl flow/parasitics.tcl $(RCX_RULES)
func_eco_SETTINGS = $(route_SETTINGS) PNR_ECO_SETTINGS ECO_PLACE_DENSITY ECO_SETUP_MOVES ECO_SETUP_MARGIN ECO_LEAF_FANOUT
$(ECO_RESULTS)/func_eco.inputs: FORCE
	@mkdir -p $(@D)
	@{ $(foreach v,$(func_eco_SETTINGS),echo '$(v)=$($(v))';) sha256sum $(func_eco_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "func_eco inputs changed"; fi

$(ECO_RESULTS)/func_eco.inputs: $(RESULTS_DIR)/7_eco.odb $(ECO_DIR)/edits.txt
$(ECO_RESULTS)/8_func_eco.odb: $(ECO_RESULTS)/func_eco.inputs
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@echo "func_eco: $(PNR) flow/func_eco.tcl > $(ECO_LOGS)/8_func_eco.log"
	@start=$$(date +%s); \
	if env RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS) \
	    ECO_BASE_DB=$(RESULTS_DIR)/7_eco.odb ECO_BASE_SPEF=$(RESULTS_DIR)/7_eco.spef ECO_EDITS=$(ECO_DIR)/edits.txt \
	    $(PNR) flow/func_eco.tcl > $(ECO_LOGS)/8_func_eco.log 2>&1; then \
	    echo "func_eco: $$(( $$(date +%s) - start )) s" | tee $(ECO_REPORTS)/8_func_eco.time; \
	    grep -E '^(cells added|.*: nets routed again|.*router violations|antenna violations|base|change|repaired|after the change)' \
	        $(ECO_LOGS)/8_func_eco.log; \
	else \
	    tail -30 $(ECO_LOGS)/8_func_eco.log; echo "func_eco failed, see $(ECO_LOGS)/8_func_eco.log"; exit 1; \
	fi

func-eco: $(ECO_RESULTS)/8_func_eco.odb

# GDS OF THE CHANGED LAYOUT
# The ECO's own level of the sign-off names this folder as its RESULTS_DIR, whose final rule it then is.
ifneq ($(RESULTS_DIR),$(ECO_RESULTS))
$(ECO_FINAL_DIR)/sfs_final.gds: $(ECO_RESULTS)/8_func_eco.odb flow/gds.py
	@mkdir -p $(ECO_FINAL_DIR) $(ECO_LOGS)
	$(PYTHON_EXE) flow/gds.py $(ECO_RESULTS)/8_func_eco.def $@ > $(ECO_LOGS)/9_final.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/9_final.log; exit 1; }
	cp $(ECO_RESULTS)/8_func_eco.def $(ECO_FINAL_DIR)/sfs_final.def

endif

eco-final: $(ECO_FINAL_DIR)/sfs_final.gds

# FROZEN EXCEPTIONS
# The sign-off's [frozen] table lets the ECO add the new registers to the clock tree and remove the
# gates that it replaced, each by name. The list is generated from the layout stage's cell report and
# committed; eco-frozen-check fails when the committed list is not the one that the layout gives.
ECO_FROZEN := signoff/sfs_eco_frozen.toml
ECO_FROZEN_RUN = python3 scripts/eco_frozen.py $(ECO_REPORTS)/8_func_eco_cells.txt \
    --scan-flops "$(foreach pair,$(SCAN_FLOP_MAP),$(word 2,$(subst :, ,$(pair))))" \
    --report-name reports/8_func_eco_cells.txt

.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(ECO_RESULTS)/8_func_eco.odb
	$(ECO_FROZEN_RUN) -o $(ECO_FROZEN)

eco-frozen-check:
	@mkdir -p $(ECO_DIR)
	@$(ECO_FROZEN_RUN) -o $(ECO_DIR)/frozen.toml
	@cmp -s $(ECO_FROZEN) $(ECO_DIR)/frozen.toml && echo "$(ECO_FROZEN) names the ECO's new sinks and removed cells" \
	    || { echo "$(ECO_FROZEN) differs from the ECO's cell report: run make eco-frozen"; exit 1; }

# PICTURE OF THE CHANGE
# The routed die as for the release's picture, with a white dot on every cell that the ECO added. The marks
# are passed inline, since the usual security policy of ImageMagick refuses to read a draw file.
ECO_IMAGE ?= runs/sfs_eco_layout.png
ECO_IMAGE_WIDTH ?= 960
.PHONY: eco-image
eco-image: $(ECO_FINAL_DIR)/sfs_final.gds
	@mkdir -p $(dir $(ECO_IMAGE))
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FINAL_DIR)/sfs_final.def LAYOUT_IMAGE=$(ECO_RESULTS)/eco.png \
	    IMAGE_WIDTH=$(ECO_IMAGE_WIDTH) $(OPENROAD_GUI) -exit -no_splash flow/eco_image.tcl > $(ECO_LOGS)/eco_image.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco_image.log; exit 1; }
	python3 scripts/eco_marks.py $(ECO_FINAL_DIR)/sfs_final.def $(ECO_REPORTS)/8_func_eco_cells.txt \
	    --width $(ECO_IMAGE_WIDTH) -o $(ECO_RESULTS)/eco_marks.mvg
	$(IMAGE_CONVERT) $(ECO_RESULTS)/eco.png -colors 32 -draw "$$(cat $(ECO_RESULTS)/eco_marks.mvg)" PNG8:$(ECO_IMAGE)

# SIGN-OFF OF THE ECO'S LAYOUT
# The ECO's level names its own results, netlist, configuration and checks' folders. It writes the
# hand-off views from the ECO's layout and runs the sign-off command and the project's checks on it.
ECO_LEVEL = RESULTS_DIR=$(ECO_RESULTS) ROUTED_STEM=$(ECO_RESULTS)/8_func_eco FINAL_NETLIST=$(ECO_NETLIST) \
    SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SYNTH_DIR=$(ECO_SYNTH_DIR) \
    RTL_LIST=$(ECO_DIR)/files.f CHECKS_DIR=$(BUILD_DIR)/checks_eco \
    INTEGRATION_DEF=$(ECO_FINAL_DIR)/sfs_final.def INTEGRATION_LEF=$(ECO_RESULTS)/handoff/sfs.lef \
    INTEGRATION_GDS=$(ECO_RESULTS)/handoff/sfs.gds INTEGRATION_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics

.PHONY: signoff-eco signoff-eco-checks test-signoff-eco
signoff-eco:
	@$(MAKE) --no-print-directory signoff-eco-checks $(ECO_LEVEL)

# The hand-off views of release 1.1 come from the ECO's layout: this writes them and copies the ones
# that are committed.
.PHONY: eco-handoff-commit
eco-handoff-commit: eco-final
	@$(MAKE) --no-print-directory handoff $(ECO_LEVEL)
	@$(MAKE) --no-print-directory handoff-commit $(ECO_LEVEL)

# The integration notes' density and clock tables come from the ECO's layout as well; the ECO's level of the
# sign-off compares them (integration-check).
.PHONY: eco-integration-tables
eco-integration-tables:
	@$(MAKE) --no-print-directory metal-density clock-figures $(ECO_LEVEL)

signoff-eco-checks:
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	cmp -s $(FINAL_NETLIST) $(HANDOFF_DIR)/sfs.v && echo "the hand-off netlist is the final netlist $(FINAL_NETLIST)" \
	    || { echo "the hand-off netlist differs from $(FINAL_NETLIST)"; status=1; }; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory clock-check CLOCK_CHECK_DEF=$(FINAL_DIR)/sfs_final.def \
	    CLOCK_CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(FINAL_NETLIST) || status=1; \
	( cd $(ECO_SRC) && BUILD_DIR=xcheck bash tests/sim/run_xcheck.sh ) || status=1; \
	$(MAKE) --no-print-directory handoff-sdc-check || status=1; \
	$(MAKE) --no-print-directory crossing-report || status=1; \
	$(MAKE) --no-print-directory integration-check || status=1; \
	exit $$status

# The patched sources: their bench, coverage and mutants, the quick model and unit tests, and
# the repeater-loop test at the longest coupling average (block model, about ten minutes).
test-signoff-eco: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_DIR)_eco
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider -k "not slow" model/tests
	cd $(ECO_SRC) && python3 -m pytest -q -s -p no:cacheprovider -k "slow_longest" model/tests/test_repeater_loop.py
	set -e; cd $(ECO_SRC) && for unit in control cov; do echo "unit bench $$unit (patched)"; sh tests/unit/$$unit/run.sh; done

