# PATCHED SOURCES OF AN ECO
# The release's RTL and scripts stay as they are. A change is a patch that is applied to a copy of the
# sources, whose RTL is synthesized with the release's settings, and a layout stage of its own carries
# it into the release's routed database. The stage's make include sets ECO_STAGE and includes this one.
ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SOURCES := rtl tb tests model design.json
ECO_RESULTS := $(BUILD_DIR)/sfs_eco
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_FINAL_DIR := $(ECO_RESULTS)/final
ECO_NETLIST := $(ECO_RESULTS)/8_$(ECO_STAGE).v
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/sfs_synth.v
ECO_SIGNOFF_CONFIG := signoff/sfs_eco.toml
ECO_SIGNOFF_OUT ?= $(BUILD_DIR)/signoff/sfs_eco

.PHONY: eco-src eco-synth eco-final eco-signoff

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

# SIGN-OFF OF THE ECO'S LAYOUT
# The ECO's level names its own results, netlist, configuration and checks' folders. It writes the
# hand-off views from the ECO's layout and runs the sign-off command and the project's checks on it.
ECO_LEVEL = RESULTS_DIR=$(ECO_RESULTS) ROUTED_STEM=$(ECO_RESULTS)/8_$(ECO_STAGE) FINAL_NETLIST=$(ECO_NETLIST) \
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

# The integration notes' density, clock and spare tables come from the ECO's layout as well; the ECO's level of the
# sign-off compares them (integration-check).
.PHONY: eco-integration-tables
eco-integration-tables:
	@$(MAKE) --no-print-directory metal-density clock-figures spare-table $(ECO_LEVEL)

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

# The patched sources: their bench, coverage and mutants, the quick model tests, the stepped bring-up from
# the new reset values, and the unit tests of the register port and the covariance unit.
test-signoff-eco: eco-src
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_DIR)_eco
	cd $(ECO_SRC) && python3 -m pytest -q -p no:cacheprovider -k "not slow" model/tests
	set -e; cd $(ECO_SRC) && for unit in control cov; do echo "unit bench $$unit (patched)"; sh tests/unit/$$unit/run.sh; done
