# HAND-OFF VIEW CHECKS
# Each view that 'make handoff' writes is read back against what it stands for: the abstract against the
# final DEF, the timing models against the constraints, the netlist against the RTL.
HANDOFF_CHECK_DIR = $(HANDOFF_WORK)/checks
HANDOFF_GRADE_CHECK_DIR = $(HANDOFF_GRADE_WORK)/checks
HANDOFF_VIEW_CASES = tests/cases/handoff_views
HANDOFF_VIEW_NETLIST = $(HANDOFF_DIR)/sfs.v

.PHONY: handoff-check-lef handoff-check-liberty handoff-equiv handoff-view-cases

# Check commands on the views given as arguments: $(1) the LEF, or the models of func at $(1) slow and
# $(2) fast and of shift at $(3) slow and $(4) fast. The models are read against the constraints at the
# grade in SFS_GRADE.
check_lef_run = python3 scripts/check_lef.py --lef $(1) --def $(HANDOFF_DEF) --tech-lef $(TECH_LEF)
check_liberty_run = python3 scripts/check_liberty.py --model func/slow=$(1) --model func/fast=$(2) \
    --model shift/slow=$(3) --model shift/fast=$(4) \
    --sdc func=$(FUNC_SDC) --sdc shift=$(SHIFT_SDC) --netlist $(HANDOFF_VIEW_NETLIST) \
    $(foreach corner,slow fast,$(foreach mode,func shift,\
        --reference $(corner)/$(mode)=$(HANDOFF_GRADE_CHECK_DIR)/reference_$(corner)_$(mode).txt))

# Runs check $(2) into log $(1), shows the log, and passes only on exit 0 and a verdict line of PASS.
define handoff_check_log
$(2) > $(1) 2>&1; status=$$?; cat $(1); \
test $$status -eq 0 && grep -q -E '^(abstract|model) check: PASS$$' $(1)
endef

# ABSTRACT
handoff-check-lef:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@$(call handoff_check_log,$(HANDOFF_CHECK_DIR)/lef.log,$(call check_lef_run,$(HANDOFF_DIR)/sfs.lef))

# TIMING MODELS
# The port budgets of the SDCs count from each clock's arrival at a reference register of the block. That
# arrival is measured for each corner and mode as the models were written: on the routed database with the
# hand-off parasitics, and without the driving cells, so that clk_core has an ideal edge at its pin.
define handoff_references
@mkdir -p $(HANDOFF_GRADE_CHECK_DIR)
@test -f $(HANDOFF_DB) || { echo "$(HANDOFF_DB) is missing: run make final"; exit 1; }
@for mode in func shift; do \
    case $$mode in func) sdc=$(FUNC_SDC);; shift) sdc=$(SHIFT_SDC);; esac; \
    sed '/^set_driving_cell/d' $$sdc > $(HANDOFF_GRADE_CHECK_DIR)/$${mode}_views.sdc; \
    for corner in slow fast; do \
        case $$corner in slow) libs="$(HANDOFF_LIBS_slow)";; fast) libs="$(HANDOFF_LIBS_fast)";; esac; \
        log=$(HANDOFF_GRADE_CHECK_DIR)/reference_$${corner}_$$mode.log; \
        env HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LIBS="$$libs" HANDOFF_SPEF=$(HANDOFF_DIR)/sfs_$$corner.spef \
            HANDOFF_SDC=$(HANDOFF_GRADE_CHECK_DIR)/$${mode}_views.sdc HANDOFF_THREADS=$(HANDOFF_THREADS) \
            SFS_GRADE=$(SFS_GRADE) HANDOFF_REFERENCE=$(HANDOFF_GRADE_CHECK_DIR)/reference_$${corner}_$$mode.txt \
            $(PNR) flow/handoff_reference.tcl > $$log 2>&1 \
            || { tail -20 $$log; echo "reference arrivals failed, see $$log"; exit 1; }; \
    done; \
done
endef

handoff-check-liberty:
	$(handoff_references)
	@$(call handoff_check_log,$(HANDOFF_GRADE_CHECK_DIR)/liberty.log,\
	    $(call check_liberty_run,$(HANDOFF_GRADE_DIR)/sfs_func_slow.lib,$(HANDOFF_GRADE_DIR)/sfs_func_fast.lib,$(HANDOFF_GRADE_DIR)/sfs_shift_slow.lib,$(HANDOFF_GRADE_DIR)/sfs_shift_fast.lib))

# NETLIST
# -o keeps make from renewing synthesis on the way: its stages are the checker's hints for the layout's
# netlist, and the rule of its inputs would rewrite them in the synthesis folder. The recipe of 'equiv'
# ends with the checker's own exit, of which only 0 is a pass.
handoff-equiv:
	@test -f $(HANDOFF_VIEW_NETLIST) || { echo "$(HANDOFF_VIEW_NETLIST) is missing: run make handoff"; exit 1; }
	@test -f $(SYNTH_NETLIST) -a -d $(SYNTH_STAGES) \
	    || { echo "the synthesized netlist or its stages are missing: run make synth"; exit 1; }
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -o $(SYNTH_NETLIST) -o $(SYNTH_INPUTS) equiv \
	    EQ_NETLIST=$(HANDOFF_VIEW_NETLIST) EQ_DIR=$(HANDOFF_WORK)/equiv; \
	status=$$?; echo "handoff-equiv: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# BAD INPUTS
# Each case is a sed script that spoils one view (view: lef, slow or fast), or leaves it out (file: absent).
# The check must fail on it and name the item that the case expects, in a line that the good views do
# not give. The models are those of the grade in SFS_GRADE.
handoff-view-cases:
	@test -n "$(wildcard $(HANDOFF_VIEW_CASES)/*.sed)" || { echo "no cases in $(HANDOFF_VIEW_CASES)"; exit 1; }
	$(handoff_references)
	@folder=$(HANDOFF_GRADE_CHECK_DIR)/cases; rm -rf $$folder; mkdir -p $$folder; \
	$(call check_lef_run,$(HANDOFF_DIR)/sfs.lef) > $$folder/lef.log 2>&1; \
	$(call check_liberty_run,$(HANDOFF_GRADE_DIR)/sfs_func_slow.lib,$(HANDOFF_GRADE_DIR)/sfs_func_fast.lib,$(HANDOFF_GRADE_DIR)/sfs_shift_slow.lib,$(HANDOFF_GRADE_DIR)/sfs_shift_fast.lib) > $$folder/liberty.log 2>&1; \
	for kind in lef liberty; do \
	    grep -q -E '^(abstract|model) check: (PASS|FAIL)' $$folder/$$kind.log \
	        || { echo "the $$kind check on the good views ended without its verdict"; exit 1; }; \
	    sed -n -E '/^(abstract|model) check: FAIL/,$$p' $$folder/$$kind.log > $$folder/$$kind.known; \
	done; \
	failures=0; \
	for case in $(wildcard $(HANDOFF_VIEW_CASES)/*.sed); do \
	    name=$$(basename $$case .sed); work=$$folder/$$name; mkdir -p $$work; \
	    view=$$(sed -n 's/^# view: //p' $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
	    case $$view in \
	        lef) good=$(HANDOFF_DIR)/sfs.lef; kind=lef;; \
	        func_slow|func_fast|shift_slow|shift_fast) good=$(HANDOFF_GRADE_DIR)/sfs_$$view.lib; kind=liberty;; \
	        *) echo "case $$name: no view named"; failures=$$((failures + 1)); continue;; \
	    esac; \
	    bad=$$work/$$(basename $$good); \
	    if ! grep -q '^# file: absent' $$case; then \
	        sed -E -f $$case $$good > $$bad; \
	        if cmp -s $$good $$bad; then \
	            echo "case $$name: the script changes nothing"; failures=$$((failures + 1)); continue; \
	        fi; \
	    fi; \
	    func_slow=$(HANDOFF_GRADE_DIR)/sfs_func_slow.lib; func_fast=$(HANDOFF_GRADE_DIR)/sfs_func_fast.lib; \
	    shift_slow=$(HANDOFF_GRADE_DIR)/sfs_shift_slow.lib; shift_fast=$(HANDOFF_GRADE_DIR)/sfs_shift_fast.lib; \
	    case $$view in func_slow) func_slow=$$bad;; func_fast) func_fast=$$bad;; \
	        shift_slow) shift_slow=$$bad;; shift_fast) shift_fast=$$bad;; esac; \
	    if test $$kind = lef; then \
	        $(call check_lef_run,$$bad) > $$work/check.log 2>&1; status=$$?; \
	    else \
	        $(call check_liberty_run,$$func_slow,$$func_fast,$$shift_slow,$$shift_fast) > $$work/check.log 2>&1; status=$$?; \
	    fi; \
	    found=$$(sed -n -E '/^(abstract|model) check: FAIL/,$$p' $$work/check.log | grep -E "^  $$expect: " \
	        | grep -v -x -F -f $$folder/$$kind.known | head -1); \
	    if test $$status -eq 0; then \
	        echo "case $$name: the check passed a bad input"; failures=$$((failures + 1)); \
	    elif test -z "$$found"; then \
	        echo "case $$name: the check failed, but not on $$expect, see $$work/check.log"; \
	        failures=$$((failures + 1)); \
	    else \
	        echo "case $$name: FAIL as expected,$$(echo "$$found" | cut -c1-160)"; \
	    fi; \
	done; \
	test $$failures -eq 0
