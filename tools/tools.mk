# TOOLS
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQ_TOOL := eqcheck

# PLACE AND ROUTE
PNR_FLAGS := -no_init -no_splash -exit
PNR = $(PNR_TOOL) $(PNR_FLAGS)
# Settings of the place-and-route tool's own, sourced by every layout stage, and the tree
# builder's skew bound: without it the tree spent 0.64 ns of skew on timing. The skew over every
# sink may reach 0.54 ns at slow (a tenth under the specification's 0.6), and the SRAM clock pins
# lead the registers by 0.30 ns on purpose, so the registers get 0.24 ns, on a wire model fitted
# to sign-off's extraction. Sign-off read them 0.221 ns apart at slow once the clock trunks were
# first routed alone (run record Clock wire model).
# The tree builder copied the buffer behind a register clock gate (CTS-0908), so that the gate
# drove two; it makes no copies with -no_gate_clones.
export PNR_SETTINGS := tools/pnr_settings.tcl
export PNR_CTS_ARGS := -max_skew 0.24 -no_gate_clones
# Settings of its own for the repairs of the functional ECO's new logic.
export PNR_ECO_SETTINGS := tools/pnr_eco_settings.tcl

# SIMULATION
SIM = $(SIM_TOOL) sim
SIM_VERILATE = $(SIM_TOOL) verilate
# Scripts under tests/ run the simulator through this script and its environment variables.
export SIM_RUN := $(CURDIR)/tools/simulate.sh

# SYNTHESIS
SYNTH_FLAGS = --run-record $(SYNTH_DIR)/synth_run.json
SYNTH_SCRIPT := tools/synth.tcl

SYNTH_ENV = TOP=$(TOP) THREADS=$(THREADS) RTL_LIST=$(RTL_LIST) FUNC_SDC=$(FUNC_SDC) SFS_GRADE=$(LAYOUT_GRADE) \
    RESET_PORTS="$(RESET_PORTS)" \
    SYNTH_DIR=$(SYNTH_DIR) SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_STAGES=$(SYNTH_STAGES) \
    CELL_LIB=$(KIT_CELL_LIB_SLOW) SRAM_LIB=$(KIT_SRAM_LIB_SLOW) \
    TECH_LEF=$(KIT_TECH_LEF) CELL_LEF=$(KIT_CELL_LEF) SRAM_LEF=$(KIT_SRAM_LEF) \
    SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_UNITS="$(SYNTH_UNITS)" SYNTH_KEEP_CELLS="$(SYNTH_KEEP_CELLS)"

define SYNTH_RUN
rm -rf $(SYNTH_STAGES) $(SYNTH_NETLIST)
env $(SYNTH_ENV) $(SYNTH_TOOL) $(SYNTH_FLAGS) $(SYNTH_SCRIPT) 2> $(SYNTH_DIR)/synth.log \
    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
grep -E '\[(FLOW-04[0-6]|PROOF-001)\]' $(SYNTH_DIR)/synth.log || true
endef

# EQUIVALENCE
EQ_JOB_TEMPLATE := tools/eqcheck/sfs.job.in

define EQ_REFERENCE
$(SYNTH_TOOL) ref --top $(TOP) --lib $(KIT_CELL_LIB_SLOW) --lib $(KIT_SRAM_LIB_SLOW) \
    $(EQ_REMOVED_PORTS:%=--remove-port %) -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/ref.findings \
    -f $(RTL_LIST) 2> $(EQ_DIR)/ref.log || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
endef

comma := ,
empty :=
space := $(empty) $(empty)
join_list = $(subst $(space),$(comma)$(space),$(strip $(1)))
EQ_JOB_LIBS = $(call join_list,$(foreach lib,$(KIT_CELL_LIB_SLOW) $(KIT_SRAM_LIB_SLOW),'$(lib)'))
EQ_JOB_CLOCKS = $(call join_list,$(foreach clock,$(EQ_CLOCKS),'$(clock)'))
EQ_JOB_CONSTANTS = $(subst =,:$(space),$(call join_list,$(EQ_CONSTANTS)))
EQ_JOB_RESET = $(subst =,:$(space),$(call join_list,$(EQ_RESET)))

define EQ_JOB
sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQ_JOB_LIBS)|" \
    -e "s|@CLOCKS@|$(EQ_JOB_CLOCKS)|" -e "s|@CONSTANTS@|$(EQ_JOB_CONSTANTS)|" -e "s|@RESET@|$(EQ_JOB_RESET)|" \
    -e "s|@RESET_CYCLES@|$(EQ_RESET_CYCLES)|" \
    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQ_BUDGET_S)|" \
    $(EQ_JOB_TEMPLATE) > $(EQ_DIR)/sfs.job
endef

# eqcheck refuses paths through a symbolic link, and build/ is one.
define EQ_RUN
cd $$(readlink -f $(EQ_DIR)) && $(EQ_TOOL) --config sfs.job > eqcheck.out 2>&1; \
    status=$$?; grep -E 'Verdict|diagnosis' $(abspath $(EQ_DIR))/eqcheck.out | cut -c1-400; exit $$status
endef
