# RELEASE 1.1: FUNCTIONAL ECO ON THE RELEASE 1.0 TOP
# The 1.0 RTL, bench, model and cases stay as they are. The change is a set of patches in eco/, applied in name
# order to a copy of them, and the model of the copy writes the 1.0 cases' expectations again. The copy's RTL is
# synthesized like the 1.0 top, and that netlist is what the ECO'd layout is proved against.
ECO_DIR = $(BUILD)/pdcch_top_eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED = rtl tb model tests/cases

.PHONY: eco-sources eco-synth eco eco-timing eco-picture

$(ECO_DIR)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_SRC)/ready: $(ECO_DIR)/src.stamp
	@echo "eco sources: $(ECO_SRC), log in $(ECO_DIR)/src.log"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	@cp -r rtl tb model $(ECO_SRC)/
	@cp -r tests/cases $(ECO_SRC)/tests/
	@{ for patch in $(ECO_PATCHES) ; do echo "patch $$patch" ; patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1 ; done ; \
	   if [ -f $(ECO_SRC)/model/gen_cases.py ] ; then cd $(ECO_SRC) && python3 model/gen_cases.py --out tests/cases ; fi ; \
	 } > $(ECO_DIR)/src.log 2>&1 || { tail -20 $(ECO_DIR)/src.log ; exit 1 ; }
	@touch $@

eco-sources: $(ECO_SRC)/ready

eco_synth_sources = $(filter-out %/rtl/models/%,$(addprefix $(ECO_SRC)/,$(patsubst build/pdcch_top_eco/src/%,%,$(call design_field,pdcch_top_eco,files))))

$(ECO_DIR)/synth.stamp: $(ECO_SRC)/ready FORCE
	$(call stamp,$(ECO_SRC)/ready $(ECO_PATCHES) $(TOP_SDC) tools/synth.tcl,$(SYNTH_CELL_LIBS) $(SYNTH_DONT_USE) $(TOP_KEEP_MODULES))

$(ECO_DIR)/synth/pdcch_top.v: $(ECO_DIR)/synth.stamp
	@mkdir -p $(@D)
	@echo "synthesis: pdcch_top with the ECO's RTL, log in $(@D)/synth.log"
	@$(call synthesize,pdcch_top,$(eco_synth_sources),$(TOP_SDC),$@.new,pdcch_slice $(MEMORY_BOXES),,$(TOP_KEEP_MODULES)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log ; exit 1 ; }
	@mv $@.new $@

eco-synth: $(ECO_DIR)/synth/pdcch_top.v

# ECO LOGIC
# The logic that the routed 1.0 top takes, synthesized alone with the top's libraries and rules.
ECO_LOGIC = eco/layout/spine_regs_eco.sv
ECO_LOGIC_SDC = eco/layout/spine_regs_eco.sdc

# Gates of eight or nine inputs set their pins closer than the bank's tracks can reach: a first route left its
# violations over them. The ECO logic does without them.
ECO_LOGIC_DONT_USE := $(SYNTH_DONT_USE) $(foreach gate,AO332 OA332 AO331 OA331 AO333 OA333 AOI332 OAI332 AOI331 \
	OAI331 AOI333 OAI333 AO322 OA322 AOI322 OAI322,$(gate)*)

$(ECO_DIR)/logic.stamp: FORCE
	$(call stamp,$(ECO_LOGIC) $(ECO_LOGIC_SDC) tools/synth.tcl,$(SYNTH_CELL_LIBS) $(ECO_LOGIC_DONT_USE))

$(ECO_DIR)/logic/spine_regs_eco.v: SYNTH_DONT_USE = $(ECO_LOGIC_DONT_USE)
$(ECO_DIR)/logic/spine_regs_eco.v: $(ECO_DIR)/logic.stamp
	@mkdir -p $(@D)
	@echo "synthesis: ECO logic, log in $(@D)/synth.log"
	@$(call synthesize,spine_regs_eco,$(ECO_LOGIC),$(ECO_LOGIC_SDC),$@.new,,,) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log ; exit 1 ; }
	@mv $@.new $@

# LAYOUT ECO
# The ECO logic goes into the 1.0 top's final database with its own placement and spacers. The router weighs
# nets by slack at both corners, as the 1.0 flow's routing does, and the signal nets of the centre fence are
# routed again with the new ones (the derivation is in the ECO's run record).
ECO_SPACER_WIRE_MAX ?= 0.3
ECO_TILE_SHARE ?= 0.75
ECO_BANK_WINDOW ?= 140 100 185 312
ECO_RIPUP_MARGIN ?= 2
ECO_RIPUP_BOX ?= 125 100 190 315
ECO_BANK_AVOID ?=
# The global route weighs nets by slack; the detailed route closed only without it (a timing-driven one stalled at
# 800 to 1,500 violations in the bank).
ECO_DRT_ARGS ?= -no_timing
ECO_ROUTE_SECONDS ?= 1500
# The ECO's routing is held to one thread count, so that its result repeats.
ECO_THREADS ?= 6
# Tried and left off (run record Release 1.1 ECO, section Repair tries): design repair of the ECO's nets after
# placement (ECO_REPAIR_ROUNDS, with buffers outside ECO_BUFFER_AVOID), 1.0 wires kept on the paths within
# ECO_KEEP_SLACK ps (both left the route short), and more rounds of the threshold swap (no gain).
ECO_REPAIR_ROUNDS ?=
ECO_REPAIR_SLEW_MARGIN ?= 20
ECO_REPAIR_CAP_MARGIN ?= 20
ECO_BUFFER_AVOID ?= 140 195 170 232
ECO_KEEP_SLACK ?=
ECO_VT_ROUNDS ?= 1
ECO_LAYOUT_SETTINGS = ECO_SPACER_WIRE_MAX=$(ECO_SPACER_WIRE_MAX) ECO_TILE_SHARE=$(ECO_TILE_SHARE) \
	ECO_BANK_WINDOW='$(ECO_BANK_WINDOW)' ECO_RIPUP_MARGIN=$(ECO_RIPUP_MARGIN) ECO_RIPUP_BOX='$(ECO_RIPUP_BOX)' \
	ECO_BANK_AVOID='$(ECO_BANK_AVOID)' ECO_DRT_ARGS='$(ECO_DRT_ARGS)' ECO_ROUTE_SECONDS=$(ECO_ROUTE_SECONDS) \
	ECO_THREADS=$(ECO_THREADS) ECO_REPAIR_ROUNDS='$(ECO_REPAIR_ROUNDS)' ECO_REPAIR_SLEW_MARGIN=$(ECO_REPAIR_SLEW_MARGIN) \
	ECO_REPAIR_CAP_MARGIN=$(ECO_REPAIR_CAP_MARGIN) ECO_BUFFER_AVOID='$(ECO_BUFFER_AVOID)' ECO_KEEP_SLACK='$(ECO_KEEP_SLACK)' \
	ECO_VT_ROUNDS=$(ECO_VT_ROUNDS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	ECO_VT_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 \
	TOP_SIGNAL_LAYER=M6
ECO_LAYOUT_SCRIPTS = flow/scripts/eco_status.tcl scripts/eco_netlist.py scripts/eco_spacer_wires.py \
	flow/scripts/top_clock_layers.tcl flow/scripts/top_eco_vt.tcl tools/hooks/top_clock_route.tcl tools/hooks/eco_extract.tcl

$(ECO_DIR)/eco.stamp: $(TOP_DIR)/final.odb $(ECO_DIR)/logic/spine_regs_eco.v FORCE
	$(call stamp,$(TOP_DIR)/final.odb $(ECO_DIR)/logic/spine_regs_eco.v $(ECO_LAYOUT_SCRIPTS) $(TOP_SDC) $(SLICE_VIEWS),$(ECO_LAYOUT_SETTINGS) $(FILL_CELLS))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.stamp
	@echo "eco: pdcch_top_eco, log in $(ECO_DIR)/eco.log"
	@python3 scripts/eco_netlist.py $(ECO_DIR)/logic/spine_regs_eco.v --out $(ECO_DIR)/eco_cells.tcl > $(ECO_DIR)/eco_cells.log
	@python3 scripts/eco_spacer_wires.py $(TOP_DIR)/final.def --out $(ECO_DIR)/eco_spacer_wires.txt > $(ECO_DIR)/eco_spacer_wires.log
	@$(ECO_LAYOUT_SETTINGS) DB_IN=$(TOP_DIR)/final.odb DB_OUT=$@.new ECO_CELLS=$(ECO_DIR)/eco_cells.tcl \
	  ECO_REPORT=$(ECO_DIR)/eco_figures.txt ECO_REMOVED=$(ECO_DIR)/eco_spacers_removed.txt \
	  ECO_TOUCHED=$(ECO_DIR)/eco_nets_touched.txt ECO_DRC=$(ECO_DIR)/eco_drc.rpt \
	  ECO_SPACER_WIRES=$(ECO_DIR)/eco_spacer_wires.txt FILL_CELLS='$(FILL_CELLS)' ECO_SDC=$(TOP_SDC) \
	  ECO_SLOW_LIBS="$(call corner_libs,SS) $(SLICE_DIR)/views/pdcch_slice_slow.lib" \
	  ECO_FAST_LIBS="$(call corner_libs,FF) $(SLICE_DIR)/views/pdcch_slice_fast.lib" \
	  FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=flow/scripts $(call pnr_script,flow/scripts/eco_status.tcl) > $(ECO_DIR)/eco.log 2>&1 || \
	  { tail -40 $(ECO_DIR)/eco.log ; exit 1 ; }
	@$(call write_def,$@.new.place,$(ECO_DIR)/eco_place.def)
	@mv $@.new $@

# ECO BENCH
# The four-state runs read designs/pdcch_top.json, the bench and the cases from the folder they run in. The
# ECO's run from a folder of their own, whose design file is the ECO level's and whose links lead to the
# patched copy and to the project's scripts. taskset holds them to ECO_SIM_CPUS, because the runner sets no
# thread count.
ECO_FOUR_STATE = $(ECO_DIR)/four_state
ECO_SIM_CPUS ?= 0-2
ECO_CASES = config_bounds config_overlap config_clear config_reset_apb config_reset_core version

.PHONY: eco-four-state eco-cases-check

eco-four-state: $(ECO_SRC)/ready
	@rm -rf $(ECO_FOUR_STATE)
	@mkdir -p $(ECO_FOUR_STATE)/designs $(ECO_FOUR_STATE)/build/pdcch_top_eco
	@cp designs/pdcch_top_eco.json $(ECO_FOUR_STATE)/designs/pdcch_top.json
	@ln -s $(abspath $(ECO_SRC)) $(ECO_FOUR_STATE)/build/pdcch_top_eco/src
	@ln -s $(abspath $(ECO_SRC))/rtl $(ECO_FOUR_STATE)/rtl
	@ln -s $(CURDIR)/tools $(CURDIR)/tests $(ECO_FOUR_STATE)/
	@cd $(ECO_FOUR_STATE) && OUT=logs SIMULATE='taskset -c $(ECO_SIM_CPUS) $(SIM_RUN)' bash tests/four_state/run_cases.sh

# The ECO's own case folders must be what the patched generator writes into the copy.
eco-cases-check: $(ECO_SRC)/ready
	@for case in $(ECO_CASES) ; do \
	   diff -r tests/cases/$$case $(ECO_SRC)/tests/cases/$$case > /dev/null || \
	     { echo "tests/cases/$$case differs from the ECO generator's" ; exit 1 ; } ; \
	 done
	@echo "eco cases: $(words $(ECO_CASES)) folders as generated"

# FINAL STAGE
# The stock flow's final steps run on the ECO'd database in a work folder of the ECO's own, with the top's
# configuration and constraints, and write the final database and GDS with the slice's GDS merged.
ECO_RESULTS = $(ECO_DIR)/orfs/results/asap7/pdcch_top/base
orfs_eco = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/pdcch_top/config.mk \
	WORK_HOME=$(PROJECT_ROOT)/$(ECO_DIR)/orfs PROJECT_ROOT=$(PROJECT_ROOT) FLOW_HOME=$(FLOW_HOME) \
	SYNTH_NETLIST_FILES=$(PROJECT_ROOT)/$(ECO_DIR)/synth/pdcch_top.v DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	MEMORY_LEFS='$(MEMORY_LEFS)' MEMORY_LIBS='$(MEMORY_LIBS)' SLICE_VIEW_DIR=$(PROJECT_ROOT)/$(SLICE_DIR)/views \
	ADDITIONAL_GDS=$(PROJECT_ROOT)/$(SLICE_DIR)/final.gds $(ORFS_TOOLS)

# $(call eco_report,STAGE,CORNER,KIT_CORNER)
eco_report = REPORT_LIBS="$(call corner_libs,$(3)) $(SLICE_DIR)/views/pdcch_slice_$(2).lib" \
	BLOCK_REPORT=$(SLICE_DIR)/reports/$(SLICE_VIEW_STAGE)_$(2).txt \
	DB_IN=$(ECO_DIR)/$(1).odb REPORT_SDC=$(TOP_SDC) REPORT_PARASITICS=extraction REPORT_CORNER=$(2) \
	REPORT_OUT=$(ECO_DIR)/reports/$(1)_$(2).txt FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=flow/scripts \
	$(call pnr_script,flow/scripts/report_stage.tcl) > $(ECO_DIR)/reports/$(1)_$(2).log 2>&1 || \
	{ tail -20 $(ECO_DIR)/reports/$(1)_$(2).log ; exit 1 ; }

$(ECO_DIR)/final.stamp: $(ECO_DIR)/eco.odb $(ECO_DIR)/synth/pdcch_top.v FORCE
	$(call stamp,$(ECO_DIR)/eco.odb $(ECO_DIR)/synth/pdcch_top.v flow/pdcch_top/config.mk $(call level_clock_tree,pdcch_top),)

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.stamp
	@echo "final: pdcch_top_eco, log in $(ECO_DIR)/final.log"
	@rm -rf $(ECO_DIR)/orfs
	@mkdir -p $(ECO_RESULTS) $(ECO_DIR)/reports
	@cp $(ECO_DIR)/synth/pdcch_top.v $(ECO_RESULTS)/1_2_yosys.v
	@cp $(TOP_SDC) $(ECO_RESULTS)/1_2_yosys.sdc
	@cp $(call results,pdcch_top)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	@cp $(ECO_DIR)/eco.odb $(ECO_RESULTS)/5_route.odb
	@$(orfs_eco) -o $(PROJECT_ROOT)/$(ECO_RESULTS)/1_2_yosys.v -o $(PROJECT_ROOT)/$(ECO_RESULTS)/1_2_yosys.sdc \
	  -o $(PROJECT_ROOT)/$(ECO_RESULTS)/5_route.odb -o $(PROJECT_ROOT)/$(ECO_RESULTS)/5_route.sdc \
	  $(FINAL_TARGETS) > $(ECO_DIR)/final.log 2>&1 || { tail -40 $(ECO_DIR)/final.log ; exit 1 ; }
	@cp $(ECO_RESULTS)/6_final.odb $@
	@$(call write_def,$@,$(ECO_DIR)/final.def)
	@$(call eco_report,final,slow,SS)
	@$(call eco_report,final,fast,FF)
	@cat $(ECO_DIR)/reports/final_slow.txt $(ECO_DIR)/reports/final_fast.txt > $(ECO_DIR)/final_report.txt

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb
	@cp $(ECO_RESULTS)/6_final.gds $@

eco: $(ECO_DIR)/final.gds

# TIMING OF ANY TOP DATABASE
# make eco-timing ECO_TIMING_DB=FILE.odb ECO_TIMING_OUT=FOLDER: worst setup and hold at SS and FF on extracted
# wires, one corner a session, as the stage reports give them.
ECO_TIMING_DB ?= $(ECO_DIR)/final.odb
ECO_TIMING_OUT ?= $(ECO_DIR)/timing
# $(call timing_at,CORNER,KIT_CORNER)
timing_at = REPORT_LIBS="$(call corner_libs,$(2)) $(SLICE_DIR)/views/pdcch_slice_$(1).lib" \
	BLOCK_REPORT=$(SLICE_DIR)/reports/$(SLICE_VIEW_STAGE)_$(1).txt \
	DB_IN=$(ECO_TIMING_DB) REPORT_SDC=$(TOP_SDC) REPORT_PARASITICS=extraction REPORT_CORNER=$(1) \
	REPORT_OUT=$(ECO_TIMING_OUT)/$(1).txt FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=flow/scripts \
	$(call pnr_script,flow/scripts/report_stage.tcl) > $(ECO_TIMING_OUT)/$(1).log 2>&1 || \
	{ tail -20 $(ECO_TIMING_OUT)/$(1).log ; exit 1 ; }

eco-timing:
	@mkdir -p $(ECO_TIMING_OUT)
	@$(call timing_at,slow,SS) & $(call timing_at,fast,FF) & wait
	@cat $(ECO_TIMING_OUT)/slow.txt $(ECO_TIMING_OUT)/fast.txt


# PICTURE
eco-picture:
	@$(call picture,pdcch_top_eco,0.5,$(SLICE_DIR)/views/pdcch_slice.lef)
	@ls -l $(ECO_DIR)/$(PICTURE_STAGE).png
