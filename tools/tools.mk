# SYNTHESIS
# $(call synthesize,TOP,SOURCES,SDC,NETLIST,BLACKBOXES,MACRO_LIBS,KEEP_MODULES)
SYNTH_EXE ?= gatesyn
synthesize = SYNTH_TOP='$(1)' SYNTH_SOURCES='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_KEEP_MODULES='$(7)' \
	SYNTH_CELL_LIBS='$(SYNTH_CELL_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(THREADS)' \
	$(SYNTH_EXE) tools/synth.tcl

# PLACE AND ROUTE
# The stock flow runs every step on the router's own executable; its databases open only there.
PNR_EXE ?= /usr/local/bin/laypnr
pnr_script = $(PNR_EXE) -no_splash -exit $(1)
ORFS_TOOLS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)
# Hooks that use the router's own commands
export TOOL_HOOKS := $(CURDIR)/tools/hooks

# SIMULATION
SIM_EXE ?= poppy
simulate = $(SIM_EXE) sim -f $(1) --top $(2) --seed $(3)
SIM_RUN = env SIM_EXE=$(SIM_EXE) bash tools/simulate.sh
# Builds that take Verilator's command line, such as the bench at each lane count
SIM_VERILATE = $(SIM_EXE) verilate

# EQUIVALENCE
EQUIV_EXE ?= eqcheck
equivalence = $(EQUIV_EXE) --config $(1)

include tools/equiv.mk
