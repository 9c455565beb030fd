# OUTLINE AND PINS AGAINST RELEASE 1.3
# A new layout's outline and pins are set against release 1.3's abstract, and every difference must be
# recorded in the integration notes. Runs from the top folder, either included by the Makefile or as:
#   make -f scripts/outline.mk outline-compare
BUILD_DIR ?= build
PYTHON ?= python3

OUTLINE_REFERENCE ?= handoff/release_1_3/sfs.lef
OUTLINE_LEF ?= $(BUILD_DIR)/sfs/handoff/sfs.lef
OUTLINE_DEF ?= $(BUILD_DIR)/sfs/final/sfs_final.def
OUTLINE_RECORD ?= doc/integration.rst
OUTLINE_DIR ?= $(BUILD_DIR)/checks/outline
OUTLINE_CASES := tests/cases/outline
OUTLINE_CASE_FILES = $(sort $(wildcard $(OUTLINE_CASES)/*.lef $(OUTLINE_CASES)/*.def $(OUTLINE_CASES)/*.rst))
OUTLINE_RUN = $(PYTHON) scripts/outline_check.py --reference $(OUTLINE_REFERENCE)

.PHONY: outline-compare outline-compare-cases

# The pins are read as the final DEF places them, and the hand-off LEF must agree with it.
outline-compare:
	@test -n "$(OUTLINE_DEF)" || { echo "outline-compare reads the final DEF: OUTLINE_DEF is empty"; exit 1; }
	@$(OUTLINE_RUN) --lef $(OUTLINE_LEF) --def $(OUTLINE_DEF) --record $(OUTLINE_RECORD)

# BAD INPUTS
# Each case stands in for one input and keeps release 1.3's abstract and the integration notes for the
# others: a .lef for the new abstract, compared without a DEF, a .def for the final DEF and a .rst for the
# record. The check must fail, and its output must hold the text of every expect line of the case.
outline-compare-cases:
	@test -n "$(OUTLINE_CASE_FILES)" || { echo "no cases in $(OUTLINE_CASES)"; exit 1; }
	@mkdir -p $(OUTLINE_DIR)
	@passed=0; failed=0; for case in $(OUTLINE_CASE_FILES); do \
	    name=$$(basename $$case); log=$(OUTLINE_DIR)/$$name.log; \
	    lef=$(OUTLINE_REFERENCE); layout=; record=$(OUTLINE_RECORD); \
	    case $$case in *.lef) lef=$$case;; *.def) layout="--def $$case";; *.rst) record=$$case;; esac; \
	    $(OUTLINE_RUN) --lef $$lef $$layout --record $$record > $$log 2>&1; status=$$?; \
	    sed -n 's/^# expect: //p' $$case > $$log.expect; \
	    expected=0; missing=0; while IFS= read -r text; do \
	        expected=$$((expected + 1)); grep -q -F -e "$$text" $$log || missing=$$((missing + 1)); \
	    done < $$log.expect; \
	    if [ $$status -ne 0 ] && [ $$expected -gt 0 ] && [ $$missing -eq 0 ]; then \
	        echo "PASS case $$name: $$(head -1 $$log)"; passed=$$((passed + 1)); \
	    elif [ $$status -eq 0 ]; then \
	        echo "FAIL case $$name: the comparison passed, $$(tail -1 $$log)"; failed=$$((failed + 1)); \
	    elif [ $$expected -eq 0 ]; then \
	        echo "FAIL case $$name: no expect line"; failed=$$((failed + 1)); \
	    else \
	        echo "FAIL case $$name: $$missing of $$expected expect lines not in the output, see $$log"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0
