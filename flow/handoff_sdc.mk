# HAND-OFF CONSTRAINTS
# The project SDCs take their port budgets from the sign-off's helper, which a chip team does not have.
# Each mode's SDC is evaluated on the routed database, one corner a session, and written out plain, at
# the speed grade in SFS_GRADE into that grade's folder.
HANDOFF_SDC_WORK = $(HANDOFF_GRADE_WORK)/sdc
HANDOFF_SDC_TCL ?= tclsh
HANDOFF_SDC_MODES = func shift
HANDOFF_SDC_func = $(FUNC_SDC)
HANDOFF_SDC_shift = $(SHIFT_SDC)
HANDOFF_SDC_CORNERS = slow_1p08V_125C fast_1p32V_m40C typ_1p20V_25C
HANDOFF_SDC_SPEF_DIR = $(SIGNOFF_OUT)/parasitics
# The arrivals are evaluated on the hand-off's own extraction, so that the SDC is written before the
# sign-off run, which compares it with the committed one.
HANDOFF_SDC_ARRIVAL_SPEF_slow_1p08V_125C = $(HANDOFF_DIR)/sfs_slow.spef
HANDOFF_SDC_ARRIVAL_SPEF_fast_1p32V_m40C = $(HANDOFF_DIR)/sfs_fast.spef
HANDOFF_SDC_ARRIVAL_SPEF_typ_1p20V_25C = $(HANDOFF_WORK)/sfs_typ.spef
HANDOFF_SDC_REPORT = $(SIGNOFF_OUT)/report.json
HANDOFF_SDC_NETLIST = $(FINAL_NETLIST)
HANDOFF_SDC_CASES = tests/cases/handoff_sdc

HANDOFF_SDC_LIBS_slow = $(HANDOFF_LIBS_slow)
HANDOFF_SDC_LIBS_fast = $(HANDOFF_LIBS_fast)
HANDOFF_SDC_LIBS_typ = $(HANDOFF_LIBS_typ)

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-cases

# Runs command $(2) as step $(1), logged to $(HANDOFF_SDC_WORK)/$(1).log; the log's tail is shown on a failure.
define handoff_sdc_step
step_start=$$(date +%s); \
if $(2) > $(HANDOFF_SDC_WORK)/$(1).log 2>&1; then \
    echo "$(1): $$(( $$(date +%s) - step_start )) s"; \
else \
    tail -20 $(HANDOFF_SDC_WORK)/$(1).log; echo "$(1) failed, see $(HANDOFF_SDC_WORK)/$(1).log"; false; \
fi
endef

# Sets libs to the Liberty files and arrival_spef to the hand-off parasitics of the corner in the shell
# variable corner.
define handoff_sdc_corner_libs
case $$corner in \
    slow_*) libs="$(HANDOFF_SDC_LIBS_slow)"; arrival_spef=$(HANDOFF_SDC_ARRIVAL_SPEF_slow_1p08V_125C);; \
    fast_*) libs="$(HANDOFF_SDC_LIBS_fast)"; arrival_spef=$(HANDOFF_SDC_ARRIVAL_SPEF_fast_1p32V_m40C);; \
    typ_*) libs="$(HANDOFF_SDC_LIBS_typ)"; arrival_spef=$(HANDOFF_SDC_ARRIVAL_SPEF_typ_1p20V_25C);; \
    *) echo "no libraries for corner $$corner"; exit 1;; \
esac
endef

# Times mode $(1) at corner $(2) with SDC $(3) into the slack table $(4).
define handoff_sdc_timing
env HANDOFF_SDC=$(strip $(3)) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$$libs" \
    HANDOFF_NETLIST=$(HANDOFF_SDC_NETLIST) HANDOFF_SPEF=$(HANDOFF_SDC_SPEF_DIR)/$(2).spef \
    HANDOFF_SLACK=$(strip $(4)) HANDOFF_THREADS=$(HANDOFF_THREADS) \
    $(HANDOFF_STA) -no_init -no_splash -exit flow/handoff_sdc_check.tcl
endef

HANDOFF_SDC_COMPARE = python3 scripts/handoff_timing.py --report $(HANDOFF_SDC_REPORT) \
    --input $(HANDOFF_DEF) $(foreach mode,$(HANDOFF_SDC_MODES),--input $(HANDOFF_SDC_$(mode)))

define handoff_sdc_inputs
@for file in $(HANDOFF_DB) $(HANDOFF_SDC_NETLIST); do \
    test -f $$file || { echo "$$file is missing: run make final"; exit 1; }; \
done
@cmp -s $(ROUTED_STEM).def $(HANDOFF_DEF) || { echo "$(HANDOFF_DEF) differs from the routed database's DEF: run make final"; exit 1; }
endef

# The parasitics must come from this layout, so their extraction is newer than the final DEF.
define handoff_sdc_arrival_spef
@for spef in $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_ARRIVAL_SPEF_$(corner))); do \
    test $$spef -nt $(HANDOFF_DEF) || { echo "$$spef is missing or older than $(HANDOFF_DEF): run make handoff-parasitics"; exit 1; }; \
done
endef

define handoff_sdc_signoff_spef
@for corner in $(HANDOFF_SDC_CORNERS); do \
    test $(HANDOFF_SDC_SPEF_DIR)/$$corner.spef -nt $(HANDOFF_DEF) \
        || { echo "$(HANDOFF_SDC_SPEF_DIR)/$$corner.spef is missing or older than $(HANDOFF_DEF): run make signoff"; exit 1; }; \
done
endef

# SDC
# The generator reads the project SDC with the grade's values written in (flow/handoff_grade.tcl). The
# written SDC's first line then names the project SDC, and the grade where the SDC has one.
handoff-sdc:
	$(handoff_sdc_inputs)
	$(handoff_sdc_arrival_spef)
	@rm -rf $(HANDOFF_SDC_WORK)/arrivals $(HANDOFF_SDC_WORK)/graded $(HANDOFF_SDC_MODES:%=$(HANDOFF_GRADE_DIR)/sfs_%.sdc)
	@mkdir -p $(HANDOFF_SDC_WORK)/arrivals $(HANDOFF_SDC_WORK)/graded $(HANDOFF_GRADE_DIR)
	@start=$$(date +%s); \
	for pair in $(foreach mode,$(HANDOFF_SDC_MODES),$(mode):$(HANDOFF_SDC_$(mode))); do \
	    mode=$${pair%%:*}; project=$${pair#*:}; sdc=$(HANDOFF_SDC_WORK)/graded/sfs_$$mode.sdc; \
	    written=$(HANDOFF_GRADE_DIR)/sfs_$$mode.sdc; \
	    $(call handoff_sdc_step,graded/$$mode,env SFS_GRADE=$(SFS_GRADE) HANDOFF_SDC=$$project HANDOFF_GRADED_SDC=$$sdc \
	        $(HANDOFF_SDC_TCL) flow/handoff_grade.tcl) || exit 1; \
	    for corner in $(HANDOFF_SDC_CORNERS); do \
	        $(handoff_sdc_corner_libs); \
	        $(call handoff_sdc_step,arrivals/$${mode}_$${corner},env $(HANDOFF_ENV) HANDOFF_CORNER=$$corner \
	            HANDOFF_LIBS="$$libs" HANDOFF_SPEF=$$arrival_spef HANDOFF_SDC=$$sdc \
	            HANDOFF_ARRIVALS=$(HANDOFF_SDC_WORK)/arrivals/$${mode}_$${corner}.tsv $(PNR) flow/handoff_sdc.tcl) \
	            || exit 1; \
	    done; \
	    python3 scripts/handoff_sdc.py --sdc $$sdc -o $$written \
	        --arrivals $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_WORK)/arrivals/$${mode}_$(corner).tsv) \
	        || exit 1; \
	    source=$$project; cmp -s $$project $$sdc || source="$$project at speed grade $(SFS_GRADE)"; \
	    sed -i "1s| from $$sdc | from $$source |" $$written; \
	    head -1 $$written | grep -q -F " from $$source " \
	        || { echo "$$written does not begin with the generator's line"; exit 1; }; \
	    grep '^#   ' $$written; \
	done; \
	echo "handoff-sdc: $$(( $$(date +%s) - start )) s, $(HANDOFF_GRADE_DIR)/sfs_func.sdc and sfs_shift.sdc"

# CHECK
# Each mode and corner is timed in a session of its own on the final netlist, with the hand-off SDC
# alone, and every worst slack must come within 2% of the mode's period of the sign-off's.
handoff-sdc-check:
	$(handoff_sdc_inputs)
	$(handoff_sdc_signoff_spef)
	@test -f $(HANDOFF_SDC_REPORT) || { echo "$(HANDOFF_SDC_REPORT) is missing: run make signoff"; exit 1; }
	@for mode in $(HANDOFF_SDC_MODES); do \
	    test -f $(HANDOFF_GRADE_DIR)/sfs_$$mode.sdc \
	        || { echo "$(HANDOFF_GRADE_DIR)/sfs_$$mode.sdc is missing: run make handoff-sdc"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_SDC_WORK)/slack && mkdir -p $(HANDOFF_SDC_WORK)/slack
	@start=$$(date +%s); \
	for mode in $(HANDOFF_SDC_MODES); do \
	    for corner in $(HANDOFF_SDC_CORNERS); do \
	        $(handoff_sdc_corner_libs); \
	        $(call handoff_sdc_step,slack/$${mode}_$${corner},$(call handoff_sdc_timing,$$mode,$$corner,\
	            $(HANDOFF_GRADE_DIR)/sfs_$$mode.sdc,$(HANDOFF_SDC_WORK)/slack/$${mode}_$${corner}.tsv)); \
	    done; \
	done; \
	$(HANDOFF_SDC_COMPARE) $(foreach mode,$(HANDOFF_SDC_MODES),--sdc $(mode)=$(HANDOFF_GRADE_DIR)/sfs_$(mode).sdc) \
	    --corners $(HANDOFF_SDC_CORNERS) --table $(HANDOFF_SDC_WORK)/comparison.txt \
	    --slack $$(ls $(HANDOFF_SDC_WORK)/slack/*.tsv 2>/dev/null); \
	status=$$?; echo "handoff-sdc-check at grade $(SFS_GRADE): $$(( $$(date +%s) - start )) s, $(HANDOFF_SDC_WORK)/comparison.txt"; \
	exit $$status

# BAD CASES
# An .sdc case adds lines to the func hand-off SDC, which is then timed at the slow corner. A .txt case
# edits the slack tables of the last check. Each must fail the comparison on the item that it expects.
handoff-sdc-cases:
	@test -n "$(wildcard $(HANDOFF_SDC_CASES)/*)" || { echo "no cases in $(HANDOFF_SDC_CASES)"; exit 1; }
	@test -f $(HANDOFF_GRADE_DIR)/sfs_func.sdc || { echo "run make handoff-sdc first"; exit 1; }
	@ls $(HANDOFF_SDC_WORK)/slack/*.tsv > /dev/null 2>&1 || { echo "run make handoff-sdc-check first"; exit 1; }
	@rm -rf $(HANDOFF_SDC_WORK)/cases && mkdir -p $(HANDOFF_SDC_WORK)/cases
	@passed=0; \
	for case in $(wildcard $(HANDOFF_SDC_CASES)/*.sdc); do \
	    name=$$(basename $$case .sdc); corner=$(firstword $(HANDOFF_SDC_CORNERS)); \
	    cat $(HANDOFF_GRADE_DIR)/sfs_func.sdc $$case > $(HANDOFF_SDC_WORK)/cases/$$name.sdc; \
	    $(handoff_sdc_corner_libs); \
	    $(call handoff_sdc_step,cases/$$name,$(call handoff_sdc_timing,func,$$corner,\
	        $(HANDOFF_SDC_WORK)/cases/$$name.sdc,$(HANDOFF_SDC_WORK)/cases/$$name.tsv)) > /dev/null; \
	    $(HANDOFF_SDC_COMPARE) --sdc func=$(HANDOFF_SDC_WORK)/cases/$$name.sdc --corners $$corner \
	        --slack $$(ls $(HANDOFF_SDC_WORK)/cases/$$name.tsv 2>/dev/null) --case $$case \
	        > $(HANDOFF_SDC_WORK)/cases/$$name.txt || passed=$$((passed + 1)); \
	    grep -E 'FAIL$$|missing|^hand-off SDC timing|case' $(HANDOFF_SDC_WORK)/cases/$$name.txt; \
	done; \
	for case in $(wildcard $(HANDOFF_SDC_CASES)/*.txt); do \
	    name=$$(basename $$case .txt); \
	    $(HANDOFF_SDC_COMPARE) $(foreach mode,$(HANDOFF_SDC_MODES),--sdc $(mode)=$(HANDOFF_GRADE_DIR)/sfs_$(mode).sdc) \
	        --corners $(HANDOFF_SDC_CORNERS) --slack $(HANDOFF_SDC_WORK)/slack/*.tsv --case $$case \
	        > $(HANDOFF_SDC_WORK)/cases/$$name.txt || passed=$$((passed + 1)); \
	    grep -E 'FAIL$$|missing|^hand-off SDC timing|case' $(HANDOFF_SDC_WORK)/cases/$$name.txt; \
	done; \
	test $$passed -eq 0
