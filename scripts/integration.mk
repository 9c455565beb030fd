# INTEGRATION NOTES
# Tables and figures of the signed-off layout for the integration notes. Runs from the top folder, either
# included by the Makefile or as: make -f scripts/integration.mk TARGET
BUILD_DIR ?= build
PYTHON ?= python3
PYTHON_EXE ?= python3
THREADS ?= 4
SRAM_MACRO ?= RM_IHPSG13_1P_512x64_c2_bm_bist

CHECKS_DIR ?= $(BUILD_DIR)/checks
INTEGRATION_DIR ?= $(CHECKS_DIR)/integration
INTEGRATION_DEF ?= $(BUILD_DIR)/sfs/final/sfs_final.def
INTEGRATION_LEF ?= $(BUILD_DIR)/sfs/handoff/sfs.lef
INTEGRATION_GDS ?= $(BUILD_DIR)/sfs/handoff/sfs.gds
INTEGRATION_SPEF_DIR ?= $(BUILD_DIR)/signoff/sfs/parasitics
INTEGRATION_CASES := tests/cases/integration
PIN_TABLE := doc/pins.rst
DENSITY_TABLE := doc/density.rst
CLOCK_TABLE := doc/clock_figures.rst
SPARE_TABLE := doc/spares.rst

.PHONY: pin-table pin-table-check pin-table-cases metal-density clock-figures spare-table integration-figures \
    integration-check

integration-figures: pin-table-check pin-table-cases metal-density clock-figures spare-table

# PIN TABLE
# The hand-off LEF must carry the same pins as the DEF.
PIN_TABLE_RUN = $(PYTHON) scripts/pin_table.py --def $(INTEGRATION_DEF) --lef $(INTEGRATION_LEF)

pin-table:
	$(PIN_TABLE_RUN) -o $(PIN_TABLE)

pin-table-check:
	@mkdir -p $(INTEGRATION_DIR)
	@$(PIN_TABLE_RUN) -o $(INTEGRATION_DIR)/pins.rst
	@diff -u $(PIN_TABLE) $(INTEGRATION_DIR)/pins.rst \
	    || { echo "$(PIN_TABLE) differs from the final DEF: run make pin-table"; exit 1; }
	@echo "$(PIN_TABLE) matches $(INTEGRATION_DEF)"

# Each bad DEF must make the generator fail with the message that its expect line gives, and write nothing.
pin-table-cases:
	@mkdir -p $(INTEGRATION_DIR)/cases
	@test -n "$(wildcard $(INTEGRATION_CASES)/*.def)" || { echo "no cases in $(INTEGRATION_CASES)"; exit 1; }
	@passed=0; failed=0; for case in $(wildcard $(INTEGRATION_CASES)/*.def); do \
	    name=$$(basename $$case .def); output=$(INTEGRATION_DIR)/cases/$$name.rst; rm -f $$output; \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    message=$$($(PYTHON) scripts/pin_table.py --def $$case -o $$output 2>&1); status=$$?; \
	    if [ -n "$$expect" ] && [ $$status -ne 0 ] && [ ! -e $$output ] && printf '%s' "$$message" | grep -qF "$$expect"; then \
	        echo "PASS case $$name: $$message"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL case $$name (exit $$status): $$message"; failed=$$((failed + 1)); \
	    fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# METAL DENSITY
# TopMetal2 over the block belongs to the chip grid, so it must be empty.
metal-density:
	@mkdir -p $(INTEGRATION_DIR)
	$(PYTHON_EXE) scripts/metal_density.py --gds $(INTEGRATION_GDS) --macro $(SRAM_MACRO) --empty TopMetal2 \
	    --window 200 --step 100 --threads $(THREADS) \
	    --rst $(DENSITY_TABLE) --csv $(INTEGRATION_DIR)/density.csv

# CLOCK FIGURES
# The project's clock check runs on the signed-off layout with the sign-off parasitics, into a folder of
# its own; the figures are then read from its logs and sink reports. Insertion and skew do not depend on
# the period, so one table serves both speed grades, and each grade's sign-off compares it.
clock-figures:
	$(MAKE) --no-print-directory -f Makefile clock-check CLOCK_CHECK_DEF=$(INTEGRATION_DEF) \
	    CLOCK_CHECK_SPEF_DIR=$(INTEGRATION_SPEF_DIR) CHECKS_DIR=$(INTEGRATION_DIR)/checks
	$(PYTHON) scripts/clock_figures.py --checks $(INTEGRATION_DIR)/checks/clock -o $(CLOCK_TABLE)

# SPARE CELLS
spare-table:
	@mkdir -p $(INTEGRATION_DIR)
	$(PYTHON) scripts/spare_table.py --def $(INTEGRATION_DEF) -o $(SPARE_TABLE)

# The committed tables must be what the layout gives now: each is written again into the build folder
# and compared.
integration-check: pin-table-check
	@$(MAKE) --no-print-directory -f Makefile metal-density clock-figures spare-table \
	    DENSITY_TABLE=$(INTEGRATION_DIR)/density.rst CLOCK_TABLE=$(INTEGRATION_DIR)/clock_figures.rst \
	    SPARE_TABLE=$(INTEGRATION_DIR)/spares.rst
	@status=0; \
	for pair in $(DENSITY_TABLE):density $(CLOCK_TABLE):clock_figures $(SPARE_TABLE):spares; do \
	    table=$${pair%%:*}; built=$(INTEGRATION_DIR)/$${pair##*:}.rst; \
	    diff -u $$table $$built && echo "$$table matches the layout" \
	        || { echo "$$table differs from the layout: run make metal-density clock-figures spare-table"; status=1; }; \
	done; exit $$status
