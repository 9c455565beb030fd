# A METAL-ONLY ECO
# The change is made on the release's routed database with its spare cells and revision cells. No cell
# is added, removed or moved: spares are wired in, revision bits move to the other cell of their pair,
# and the changed nets are routed again on the lower metals.
ECO_STAGE := metal_eco
include flow/eco_sources.mk

# SETTINGS OF THE ECO STAGE
export ECO_INVERTER ?= sg13g2_inv_*
# Metal5 and the supply layers above keep the release's masks.
export ECO_TOP_LAYER ?= Metal4

.PHONY: eco-edits metal-eco eco-image

# EDITS
# Found by comparing the routed netlist with the synthesized netlist of the changed RTL.
$(ECO_DIR)/metal_edits.txt: $(ECO_SYNTH_NETLIST) $(RESULTS_DIR)/7_eco.odb scripts/metal_eco_edits.py
	python3 scripts/metal_eco_edits.py --routed $(RESULTS_DIR)/7_eco.v --new $(ECO_SYNTH_NETLIST) -o $@ \
	    | tee $(ECO_DIR)/metal_edits.log

eco-edits: $(ECO_DIR)/metal_edits.txt

# LAYOUT OF THE CHANGE
metal_eco_FILES = $(FLOW_COMMON) $(RESULTS_DIR)/7_eco.def $(ECO_DIR)/metal_edits.txt flow/metal_eco.tcl \
                  flow/reports.tcl flow/parasitics.tcl $(RCX_RULES)
metal_eco_SETTINGS = $(SETTINGS_COMMON) ECO_INVERTER ECO_TOP_LAYER DETAILED_ROUTE_ARGS RCX_RULES RCX_CAP_SCALES
$(ECO_RESULTS)/metal_eco.inputs: FORCE
	@mkdir -p $(@D)
	@{ $(foreach v,$(metal_eco_SETTINGS),echo '$(v)=$($(v))';) sha256sum $(metal_eco_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "metal_eco inputs changed"; fi

$(ECO_RESULTS)/metal_eco.inputs: $(RESULTS_DIR)/7_eco.odb $(ECO_DIR)/metal_edits.txt
$(ECO_RESULTS)/8_metal_eco.odb: $(ECO_RESULTS)/metal_eco.inputs
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	@echo "metal_eco: $(PNR) flow/metal_eco.tcl > $(ECO_LOGS)/8_metal_eco.log"
	@start=$$(date +%s); \
	if env SFS_GRADE=$(LAYOUT_GRADE) RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) LOG_DIR=$(ECO_LOGS) \
	    ECO_BASE_DB=$(RESULTS_DIR)/7_eco.odb ECO_BASE_SPEF=$(RESULTS_DIR)/7_eco.spef ECO_EDITS=$(ECO_DIR)/metal_edits.txt \
	    $(PNR) flow/metal_eco.tcl > $(ECO_LOGS)/8_metal_eco.log 2>&1; then \
	    echo "metal_eco: $$(( $$(date +%s) - start )) s" | tee $(ECO_REPORTS)/8_metal_eco.time; \
	    grep -E '^(nets routed again|router violations|antenna violations|cells added|base|after the change)' \
	        $(ECO_LOGS)/8_metal_eco.log; \
	    cat $(ECO_REPORTS)/8_metal_eco_spares.txt; \
	else \
	    tail -30 $(ECO_LOGS)/8_metal_eco.log; echo "metal_eco failed, see $(ECO_LOGS)/8_metal_eco.log"; exit 1; \
	fi

metal-eco: $(ECO_RESULTS)/8_metal_eco.odb

# GDS OF THE CHANGED LAYOUT
# The ECO's own level of the sign-off names this folder as its RESULTS_DIR, whose final rule it then is.
ifneq ($(RESULTS_DIR),$(ECO_RESULTS))
$(ECO_FINAL_DIR)/sfs_final.gds: $(ECO_RESULTS)/8_metal_eco.odb flow/gds.py
	@mkdir -p $(ECO_FINAL_DIR) $(ECO_LOGS)
	$(PYTHON_EXE) flow/gds.py $(ECO_RESULTS)/8_metal_eco.def $@ > $(ECO_LOGS)/9_final.log 2>&1 \
	    || { tail -30 $(ECO_LOGS)/9_final.log; exit 1; }
	cp $(ECO_RESULTS)/8_metal_eco.def $(ECO_FINAL_DIR)/sfs_final.def
endif

eco-final: $(ECO_FINAL_DIR)/sfs_final.gds

# MASKS
# Every layer's shapes in the release's DEF and the ECO's, compared net by net.
ECO_MASKS := $(ECO_REPORTS)/8_metal_eco_masks.txt
.PHONY: eco-masks
eco-masks: $(ECO_FINAL_DIR)/sfs_final.gds
	python3 scripts/def_layers.py $(FINAL_DIR)/sfs_final.def $(ECO_FINAL_DIR)/sfs_final.def | tee $(ECO_MASKS)

# PICTURE OF THE CHANGE
# The routed die as for the release's picture, with a white dot on every spare and revision cell that the
# ECO wired in. The marks are passed inline, since the usual security policy of ImageMagick refuses to
# read a draw file.
ECO_IMAGE ?= runs/sfs_eco_layout.png
ECO_IMAGE_WIDTH ?= 960
eco-image: $(ECO_FINAL_DIR)/sfs_final.gds
	@mkdir -p $(dir $(ECO_IMAGE))
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FINAL_DIR)/sfs_final.def LAYOUT_IMAGE=$(ECO_RESULTS)/eco.png \
	    IMAGE_WIDTH=$(ECO_IMAGE_WIDTH) $(OPENROAD_GUI) -exit -no_splash flow/eco_image.tcl > $(ECO_LOGS)/eco_image.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/eco_image.log; exit 1; }
	python3 scripts/eco_marks.py $(ECO_FINAL_DIR)/sfs_final.def $(ECO_REPORTS)/8_metal_eco_cells.txt \
	    --width $(ECO_IMAGE_WIDTH) -o $(ECO_RESULTS)/eco_marks.mvg
	$(IMAGE_CONVERT) $(ECO_RESULTS)/eco.png -colors 32 -draw "$$(cat $(ECO_RESULTS)/eco_marks.mvg)" PNG8:$(ECO_IMAGE)

# CASES OF THE EDITS
# On a small routed netlist, the change must give exactly its expected edits, and every bad netlist of the
# changed RTL must stop the ECO.
ECO_CASES := tests/cases/metal_eco
.PHONY: metal-eco-cases
metal-eco-cases:
	@mkdir -p $(ECO_DIR)
	@status=0; \
	python3 scripts/metal_eco_edits.py --routed $(ECO_CASES)/routed.v --new $(ECO_CASES)/change.v --revision-bits 1 \
	    -o $(ECO_DIR)/case_change.edits > /dev/null && cmp -s $(ECO_DIR)/case_change.edits $(ECO_CASES)/change.edits \
	    && echo "PASS case change: the expected edits" || { echo "FAIL case change"; status=1; }; \
	for case in routed register_gone revision_both revision_cell_gone; do \
	    if python3 scripts/metal_eco_edits.py --routed $(ECO_CASES)/routed.v --new $(ECO_CASES)/$$case.v --revision-bits 1 \
	        -o $(ECO_DIR)/case.edits > $(ECO_DIR)/case.log 2>&1; then \
	        echo "FAIL case $$case: no error"; status=1; \
	    else \
	        echo "PASS case $$case: $$(tail -1 $(ECO_DIR)/case.log)"; \
	    fi; \
	done; \
	exit $$status
