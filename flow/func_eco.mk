# A FUNCTIONAL ECO
# The gates of every register whose logic changed are carried into the release's routed database, with
# new cells placed and repaired around the release's. Release 1.1 was made so (eco/release_1_1.patch on
# release 1.0.1's layout, commit 3cabb85).
ECO_STAGE := func_eco
include flow/eco_sources.mk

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

.PHONY: eco-edits func-eco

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
	if env SFS_GRADE=$(LAYOUT_GRADE) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS) \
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
