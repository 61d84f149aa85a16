PROJECT_ROOT := $(CURDIR)
BUILD := build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
DESIGNS ?= designs

# The slice outline, "WIDTH HEIGHT" in microns, frozen with the RTL at the size that 66% utilization gave;
# empty, it follows the cell area.
SLICE_OUTLINE ?= 134.784 175.230
export SLICE_OUTLINE

include tools/tools.mk
include flow/settings.mk

.PHONY: signoff all synth floorplan place cts grt route final views congestion counts sim-four-state pictures synth-cpe timing-place timing-slice timing-top slice-counts check-floorplan check-floorplan-selftest lanes clean FORCE
all: place

# CONTENT STAMPS
# A stamp changes only when the content of its inputs or its settings change, so a stage is redone only then.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)) ; echo '$(2)' ; } | sha256sum > $@.new
	@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; echo "$(notdir $@): inputs changed" ; fi
endef

design_field = $(shell python3 scripts/design_files.py $(DESIGNS)/$(1).json $(2))

# Memory models are for simulation; synthesis takes the memories from their Liberty views.
synth_sources = $(filter-out rtl/models/%,$(call design_field,$(1),files))
MEMORY_BOXES = fakeram_256x64 fakeregfile_64x64

# SYNTHESIS
SLICE_DIR = $(BUILD)/pdcch_slice
TOP_DIR = $(BUILD)/pdcch_top
SLICE_VIEWS = $(addprefix $(SLICE_DIR)/views/,pdcch_slice.lef pdcch_slice_slow.lib pdcch_slice_typical.lib pdcch_slice_fast.lib)
SLICE_SDC = constraints/pdcch_slice_func.sdc constraints/pdcch_slice_budgets.sdc
TOP_SDC = constraints/pdcch_top_func.sdc

$(SLICE_DIR)/synth.stamp: FORCE
	$(call stamp,$(call synth_sources,pdcch_slice) $(SLICE_SDC) tools/synth.tcl,$(SYNTH_CELL_LIBS) $(MEMORY_LIBS) $(SYNTH_DONT_USE) $(SLICE_KEEP_MODULES))

$(SLICE_DIR)/synth/pdcch_slice.v: $(SLICE_DIR)/synth.stamp
	@mkdir -p $(@D)
	@echo "synthesis: pdcch_slice, log in $(@D)/synth.log"
	@$(call synthesize,pdcch_slice,$(call synth_sources,pdcch_slice),$(firstword $(SLICE_SDC)),$@.new,$(MEMORY_BOXES),$(MEMORY_LIBS),$(SLICE_KEEP_MODULES)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log ; exit 1 ; }
	@mv $@.new $@

# The slice is a black box at the top: its ports come from the RTL, its timing from its own views.
$(TOP_DIR)/synth.stamp: FORCE
	$(call stamp,$(call synth_sources,pdcch_top) $(TOP_SDC) tools/synth.tcl,$(SYNTH_CELL_LIBS) $(SYNTH_DONT_USE) $(TOP_KEEP_MODULES))

$(TOP_DIR)/synth/pdcch_top.v: $(TOP_DIR)/synth.stamp
	@mkdir -p $(@D)
	@echo "synthesis: pdcch_top, log in $(@D)/synth.log"
	@$(call synthesize,pdcch_top,$(call synth_sources,pdcch_top),$(TOP_SDC),$@.new,pdcch_slice $(MEMORY_BOXES),,$(TOP_KEEP_MODULES)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log ; exit 1 ; }
	@mv $@.new $@

synth: $(SLICE_DIR)/synth/pdcch_slice.v $(TOP_DIR)/synth/pdcch_top.v

# LAYOUT
# Each level runs the stock flow in its own work folder; every stage's database is copied out beside a DEF.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(PROJECT_ROOT)/$(BUILD)/$(1)/orfs PROJECT_ROOT=$(PROJECT_ROOT) FLOW_HOME=$(FLOW_HOME) \
	SYNTH_NETLIST_FILES=$(PROJECT_ROOT)/$(BUILD)/$(1)/synth/$(1).v DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	MEMORY_LEFS='$(MEMORY_LEFS)' MEMORY_LIBS='$(MEMORY_LIBS)' SLICE_VIEW_DIR=$(PROJECT_ROOT)/$(SLICE_DIR)/views \
	$(if $(filter pdcch_top,$(1)),ADDITIONAL_GDS=$(PROJECT_ROOT)/$(SLICE_DIR)/final.gds) \
	$(ORFS_TOOLS)
results = $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
write_def = DB_IN=$(1) DEF_OUT=$(2) $(call pnr_script,flow/scripts/write_def.tcl) > $(2).log 2>&1

FLOORPLAN_SCRIPTS = flow/scripts/scan_swap.tcl flow/scripts/write_def.tcl flow/scripts/dont_use.tcl flow/settings.mk
SLICE_FLOORPLAN_INPUTS = $(SLICE_DIR)/synth/pdcch_slice.v $(SLICE_SDC) flow/pdcch_slice/config.mk $(FLOORPLAN_SCRIPTS) \
	$(wildcard flow/scripts/slice_*.tcl)
TOP_FLOORPLAN_INPUTS = $(TOP_DIR)/synth/pdcch_top.v $(TOP_SDC) flow/pdcch_top/config.mk $(FLOORPLAN_SCRIPTS) \
	$(addprefix flow/scripts/top_,$(addsuffix .tcl,outline floorplan geometry macros pdn pins regions blockages clock_layers)) $(SLICE_VIEWS)

# $(call floorplan_recipe,LEVEL,SDC)
define floorplan_recipe
	@rm -rf $(call results,$(1)) $(BUILD)/$(1)/orfs/logs $(BUILD)/$(1)/orfs/reports
	@mkdir -p $(call results,$(1))
	@cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	@cp $(2) $(call results,$(1))/1_2_yosys.sdc
	@echo "floorplan: $(1), log in $(BUILD)/$(1)/floorplan.log"
	@$(call orfs,$(1)) do-1_synth do-floorplan > $(BUILD)/$(1)/floorplan.log 2>&1 || { tail -40 $(BUILD)/$(1)/floorplan.log ; exit 1 ; }
	@cp $(call results,$(1))/2_floorplan.odb $(BUILD)/$(1)/floorplan.odb
	@$(call write_def,$(BUILD)/$(1)/floorplan.odb,$(BUILD)/$(1)/floorplan.def)
endef

# $(call place_recipe,LEVEL)
# Placement ends with the flow's own setup repair on the legal placement (sizing, Vt swap within RVT and
# LVT, buffering), and the clock tree starts from that database.
define place_recipe
	@echo "placement: $(1), log in $(BUILD)/$(1)/place.log"
	@$(call orfs,$(1)) do-place do-3_6_place_repair_timing > $(BUILD)/$(1)/place.log 2>&1 || { tail -40 $(BUILD)/$(1)/place.log ; exit 1 ; }
	@cp $(call results,$(1))/3_6_place_repair_timing.odb $(call results,$(1))/3_place.odb
	@cp $(call results,$(1))/3_place.odb $(BUILD)/$(1)/place.odb
	@$(call write_def,$(BUILD)/$(1)/place.odb,$(BUILD)/$(1)/place.def)
endef

$(SLICE_DIR)/floorplan.stamp: $(SLICE_DIR)/synth/pdcch_slice.v FORCE
	$(call stamp,$(SLICE_FLOORPLAN_INPUTS),$(FLOW_DONT_USE) $(SLICE_OUTLINE) $(PNR_EXE))

$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.stamp
	$(call floorplan_recipe,pdcch_slice,$(firstword $(SLICE_SDC)))

# The floorplan step clears the flow's results, so placement is redone whenever the floorplan is.
$(SLICE_DIR)/place.stamp: $(SLICE_DIR)/floorplan.odb FORCE
	$(call stamp,$(SLICE_DIR)/floorplan.odb $(SLICE_DIR)/floorplan.stamp flow/scripts/scan_stitch.tcl,)

$(SLICE_DIR)/place.odb: $(SLICE_DIR)/place.stamp
	$(call place_recipe,pdcch_slice)

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth/pdcch_top.v $(SLICE_VIEWS) FORCE
	$(call stamp,$(TOP_FLOORPLAN_INPUTS),$(FLOW_DONT_USE) $(PNR_EXE))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	$(call floorplan_recipe,pdcch_top,$(TOP_SDC))

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.odb FORCE
	$(call stamp,$(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.stamp flow/scripts/scan_stitch.tcl flow/scripts/top_scan_stitch.tcl,)

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.stamp
	$(call place_recipe,pdcch_top)

LATER_STAGE_SCRIPTS = $(wildcard flow/scripts/*_cts.tcl flow/scripts/clock_tree_*.tcl flow/scripts/*_route.tcl tools/hooks/*_route.tcl)
# A level's own clock tree scripts, such as the top's H-tree
level_clock_tree = $(wildcard flow/scripts/$(patsubst pdcch_%,%,$(1))_clock_*.tcl flow/scripts/$(patsubst pdcch_%,%,$(1))_final_*.tcl)

# Each stage is reported at the slow and the fast corner, one corner a session, with wires estimated from
# placement, from global routes or extracted. The top also reads the slice's own insertion at that corner from the
# slice's report of the stage that its views come from.
# $(call stage_report,LEVEL,STAGE,SDC,PARASITICS,CORNER,KIT_CORNER)
stage_report = REPORT_LIBS="$(call corner_libs,$(6)) $(if $(filter pdcch_top,$(1)),$(SLICE_DIR)/views/pdcch_slice_$(5).lib)" \
	$(if $(filter pdcch_top,$(1)),BLOCK_REPORT=$(SLICE_DIR)/reports/$(SLICE_VIEW_STAGE)_$(5).txt) \
	DB_IN=$(BUILD)/$(1)/$(2).odb REPORT_SDC=$(3) \
	REPORT_PARASITICS=$(4) REPORT_CORNER=$(5) REPORT_OUT=$(BUILD)/$(1)/reports/$(2)_$(5).txt \
	FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=flow/scripts $(call pnr_script,flow/scripts/report_stage.tcl) \
	> $(BUILD)/$(1)/reports/$(2)_$(5).log 2>&1 || { tail -20 $(BUILD)/$(1)/reports/$(2)_$(5).log ; exit 1 ; }

# $(call later_stage,LEVEL,STAGE,PREVIOUS,FLOW_TARGETS,RESULT,PARASITICS,SDC)
define later_stage
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(3).odb FORCE
	$$(call stamp,$(BUILD)/$(1)/$(3).odb flow/$(1)/config.mk $(LATER_STAGE_SCRIPTS) $(call level_clock_tree,$(1)),)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@echo "$(2): $(1), log in $(BUILD)/$(1)/$(2).log"
	@$$(call orfs,$(1)) $(4) > $(BUILD)/$(1)/$(2).log 2>&1 || { tail -40 $(BUILD)/$(1)/$(2).log ; exit 1 ; }
	@cp $$(call results,$(1))/$(5) $$@
	@$$(call write_def,$$@,$(BUILD)/$(1)/$(2).def)
	@mkdir -p $(BUILD)/$(1)/reports
	@$$(call stage_report,$(1),$(2),$(7),$(6),slow,SS)
	@$$(call stage_report,$(1),$(2),$(7),$(6),fast,FF)
	@cat $(BUILD)/$(1)/reports/$(2)_slow.txt $(BUILD)/$(1)/reports/$(2)_fast.txt > $(BUILD)/$(1)/$(2)_report.txt
endef

ROUTE_TARGETS = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FINAL_TARGETS = do-finish do-gds
$(eval $(call later_stage,pdcch_slice,cts,place,do-cts,4_cts.odb,placement,$(firstword $(SLICE_SDC))))
$(eval $(call later_stage,pdcch_slice,grt,cts,do-grt,5_1_grt.odb,global_routing,$(firstword $(SLICE_SDC))))
$(eval $(call later_stage,pdcch_slice,route,grt,$(ROUTE_TARGETS),5_route.odb,extraction,$(firstword $(SLICE_SDC))))
$(eval $(call later_stage,pdcch_slice,final,route,$(FINAL_TARGETS),6_final.odb,extraction,$(firstword $(SLICE_SDC))))
$(eval $(call later_stage,pdcch_top,cts,place,do-cts,4_cts.odb,placement,$(TOP_SDC)))
$(eval $(call later_stage,pdcch_top,grt,cts,do-grt,5_1_grt.odb,global_routing,$(TOP_SDC)))
$(eval $(call later_stage,pdcch_top,route,grt,$(ROUTE_TARGETS),5_route.odb,extraction,$(TOP_SDC)))
$(eval $(call later_stage,pdcch_top,final,eco,$(FINAL_TARGETS),6_final.odb,extraction,$(TOP_SDC)))

# ROUTED ECO
# The top's routed database gets a scripted repair of setup and hold on extracted wires, at both corners and with
# the flow's own constraint settings, and the final stage starts from it.
ECO_SETTINGS = ECO_ROUNDS=3 ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=5 ECO_VT_SETUP_MARGIN=5 FLOW_SCAN_ENABLE_FREE=1 FLOW_PORT_HOLD_GUARD=12 \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M6 TOP_SIGNAL_LAYER=M6
FILL_CELLS = $(foreach vt,R L,$(addsuffix $(vt),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ \
	DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/route.odb FORCE
	$(call stamp,$(TOP_DIR)/route.odb flow/scripts/top_eco.tcl flow/scripts/top_eco_vt.tcl flow/scripts/top_clock_layers.tcl tools/hooks/routed_repair.tcl $(TOP_SDC),$(ECO_SETTINGS) $(FLOW_DONT_USE))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.stamp
	@echo "eco: pdcch_top, log in $(TOP_DIR)/eco.log"
	@$(ECO_SETTINGS) ECO_THREADS=$(THREADS) DB_IN=$(TOP_DIR)/route.odb DB_OUT=$@.new ECO_SDC=$(TOP_SDC) FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=flow/scripts \
	  ECO_SLOW_LIBS="$(call corner_libs,SS) $(SLICE_DIR)/views/pdcch_slice_slow.lib" \
	  ECO_FAST_LIBS="$(call corner_libs,FF) $(SLICE_DIR)/views/pdcch_slice_fast.lib" \
	  DONT_USE_CELLS='$(FLOW_DONT_USE)' FILL_CELLS='$(FILL_CELLS)' \
	  $(call pnr_script,flow/scripts/top_eco.tcl) > $(TOP_DIR)/eco.log 2>&1 || { tail -40 $(TOP_DIR)/eco.log ; exit 1 ; }
	@mv $@.new $@
	@cp $@ $(call results,pdcch_top)/5_route.odb
	@$(call write_def,$@,$(TOP_DIR)/eco.def)
	@$(call stage_report,pdcch_top,eco,$(TOP_SDC),extraction,slow,SS)
	@$(call stage_report,pdcch_top,eco,$(TOP_SDC),extraction,fast,FF)
	@cat $(TOP_DIR)/reports/eco_slow.txt $(TOP_DIR)/reports/eco_fast.txt > $(TOP_DIR)/eco_report.txt

# CHANNEL CONGESTION
# The top is routed globally from one of its stages, and the routes across the channels between the north and
# south slices are counted against the tracks that the straps leave free there. The picture shows the gcells that
# the router left over capacity.
CONGESTION_STAGE ?= place
CONGESTION_OUT = $(TOP_DIR)/congestion_$(CONGESTION_STAGE)

$(CONGESTION_OUT).stamp: $(TOP_DIR)/$(CONGESTION_STAGE).odb FORCE
	$(call stamp,$(TOP_DIR)/$(CONGESTION_STAGE).odb flow/scripts/report_channel.tcl flow/scripts/save_congestion.py,)

$(CONGESTION_OUT).txt: $(CONGESTION_OUT).stamp
	@echo "channel congestion: pdcch_top $(CONGESTION_STAGE), log in $(CONGESTION_OUT).log"
	@DB_IN=$(TOP_DIR)/$(CONGESTION_STAGE).odb REPORT_OUT=$@ FLOW_SCRIPTS=flow/scripts \
	  $(call pnr_script,flow/scripts/report_channel.tcl) > $(CONGESTION_OUT).log 2>&1 || \
	  { rm -f $@ ; tail -20 $(CONGESTION_OUT).log ; exit 1 ; }
	@klayout -zz -r flow/scripts/save_congestion.py -rd tiles=$(CONGESTION_OUT)_tiles.csv \
	  -rd outline=$(CONGESTION_OUT)_outline.csv -rd png=$(CONGESTION_OUT).png > $(CONGESTION_OUT)_picture.log 2>&1 || \
	  { rm -f $@ ; tail -20 $(CONGESTION_OUT)_picture.log ; exit 1 ; }

congestion: $(CONGESTION_OUT).txt
	@cat $<

# The GDS comes with the final stage.
$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.odb
	@cp $(call results,pdcch_slice)/6_final.gds $@

$(TOP_DIR)/final.gds: $(TOP_DIR)/final.odb
	@cp $(call results,pdcch_top)/6_final.gds $@

floorplan: $(SLICE_DIR)/floorplan.odb $(TOP_DIR)/floorplan.odb
place: $(SLICE_DIR)/place.odb $(TOP_DIR)/place.odb
cts: $(SLICE_DIR)/cts.odb $(TOP_DIR)/cts.odb
grt: $(SLICE_DIR)/grt.odb $(TOP_DIR)/grt.odb
route: $(SLICE_DIR)/route.odb $(TOP_DIR)/route.odb
final: $(SLICE_DIR)/final.gds $(TOP_DIR)/final.gds

# SLICE VIEWS
# The top takes the slice's abstract and timing from its latest stage, one corner a session.
SLICE_VIEW_STAGE ?= final
$(SLICE_DIR)/views.stamp: $(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb FORCE
	$(call stamp,$(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb flow/scripts/write_views.tcl $(SLICE_SDC),$(SLICE_VIEW_STAGE))

corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) $(MEMORY_LIBS)

# $(call view_recipe,CORNER,KIT_CORNER)
define view_recipe
	@echo "slice view: $(1)"
	@DB_IN=$(SLICE_DIR)/$(SLICE_VIEW_STAGE).odb VIEW_DIR=$(SLICE_DIR)/views VIEW_CORNER=$(1) \
	  VIEW_STAGE=$(SLICE_VIEW_STAGE) FLOW_HOME=$(FLOW_HOME) \
	  VIEW_SDC=$(firstword $(SLICE_SDC)) VIEW_LIBS="$(call corner_libs,$(2))" \
	  $(call pnr_script,flow/scripts/write_views.tcl) > $(SLICE_DIR)/views/$(1).log 2>&1 || { tail -20 $(SLICE_DIR)/views/$(1).log ; exit 1 ; }
endef

$(SLICE_VIEWS) &: $(SLICE_DIR)/views.stamp
	@mkdir -p $(SLICE_DIR)/views
	$(call view_recipe,slow,SS)
	$(call view_recipe,typical,TT)
	$(call view_recipe,fast,FF)

views: $(SLICE_DIR)/views/pdcch_slice.lef

# CPE COMBINER AT SS
# The round trip's spine stages synthesized alone, with the worst slack of each stage.
CPE_SOURCES = rtl/common/pdcch_pkg.sv rtl/common/clock_gate.sv rtl/spine/spine_cpe_cordic.sv rtl/spine/spine_cpe.sv

synth-cpe:
	@mkdir -p $(BUILD)/spine_cpe
	@$(call synthesize,spine_cpe,$(CPE_SOURCES),constraints/spine_cpe_unit.sdc,$(BUILD)/spine_cpe/spine_cpe.v,,,) \
	  > $(BUILD)/spine_cpe/synth.log 2>&1 || { tail -20 $(BUILD)/spine_cpe/synth.log ; exit 1 ; }
	@head -4 $(BUILD)/spine_cpe/synth_results.txt
	@python3 scripts/stage_slack.py $(BUILD)/spine_cpe/synth_endpoints.txt | tee $(BUILD)/spine_cpe/stage_slack.txt

# PLACED TIMING
# Worst setup paths of a placed level at the slow corner, with its functional SDC and parasitics
# estimated from placement. The top reads the slice through its slow timing view.
timing_recipe = TIMING_LIBS="$(2)" DB_IN=$(BUILD)/$(1)/$(3).odb TIMING_SDC=$(4) \
	TIMING_OUT=$(BUILD)/$(1)/$(3)_timing.txt FLOW_HOME=$(FLOW_HOME) \
	$(call pnr_script,flow/scripts/report_timing.tcl) > $(BUILD)/$(1)/$(3)_timing.log 2>&1 || \
	{ tail -20 $(BUILD)/$(1)/$(3)_timing.log ; exit 1 ; }

timing-slice: $(SLICE_DIR)/place.odb
	@$(call timing_recipe,pdcch_slice,$(call corner_libs,SS),place,$(firstword $(SLICE_SDC)))
	@echo pdcch_slice ; head -3 $(SLICE_DIR)/place_timing.txt

timing-top: $(TOP_DIR)/place.odb
	@$(call timing_recipe,pdcch_top,$(call corner_libs,SS) $(SLICE_DIR)/views/pdcch_slice_slow.lib,place,$(TOP_SDC))
	@echo pdcch_top ; head -3 $(TOP_DIR)/place_timing.txt

timing-place: timing-slice timing-top

# FOUR-STATE RUNS
# Every testbench case in the four-state simulator, which also judges the RTL's assertions during reset.
sim-four-state:
	@OUT=$(BUILD)/four_state SIMULATE='$(SIM_RUN)' bash tests/four_state/run_cases.sh

# LAYOUT PICTURES
# Pictures come from the open viewer, which reads the DEF with the kit's and the memories' LEFs, with the power
# wires left out. The floorplan pictures in doc/images are generated from the final DEFs by floorplan-pictures.
PICTURE_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(MEMORY_LEFS)
PICTURE_STAGE ?= final
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(PICTURE_LEFS) $(3)" PICTURE_DEF=$(BUILD)/$(1)/$(PICTURE_STAGE).def \
	PICTURE_RESOLUTION=$(2) PICTURE_PNG=$(BUILD)/$(1)/$(PICTURE_STAGE).png \
	openroad -no_splash -exit flow/scripts/save_image.tcl > $(BUILD)/$(1)/picture.log 2>&1 || \
	{ tail -20 $(BUILD)/$(1)/picture.log ; exit 1 ; }

pictures:
	@$(call picture,pdcch_slice,0.25,)
	@$(call picture,pdcch_top,0.5,$(SLICE_DIR)/views/pdcch_slice.lef)
	@ls -l $(BUILD)/pdcch_slice/$(PICTURE_STAGE).png $(BUILD)/pdcch_top/$(PICTURE_STAGE).png

# CELL COUNTS
counts: $(SLICE_DIR)/synth/pdcch_slice.v $(TOP_DIR)/synth/pdcch_top.v
	@for level in pdcch_slice pdcch_top ; do \
	  { echo "level $$level" ; python3 scripts/count_cells.py $(BUILD)/$$level/synth/$$level.v ; \
	    if [ -f $(BUILD)/$$level/place.def ] ; then python3 scripts/count_cells.py $(BUILD)/$$level/place.def | sed 's/^/placed_/' ; fi ; \
	  } > $(BUILD)/$$level/counts.txt ; cat $(BUILD)/$$level/counts.txt ; \
	done

slice-counts: $(SLICE_DIR)/synth/pdcch_slice.v
	@{ echo "level pdcch_slice" ; python3 scripts/count_cells.py $< ; } | tee $(SLICE_DIR)/counts.txt

# FLOORPLAN CHECKS
check-floorplan: $(SLICE_DIR)/place.odb $(TOP_DIR)/place.odb
	@for level in pdcch_slice pdcch_top ; do \
	  LEVEL=$$level DB_IN=$(BUILD)/$$level/place.odb CONFIG=flow/$$level/config.mk \
	  $(call pnr_script,scripts/check_floorplan.tcl) || exit 1 ; \
	done

# The checker must fail on a slice whose memory is turned and whose routing reaches M7.
check-floorplan-selftest: $(SLICE_DIR)/place.odb
	@sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M7/' flow/pdcch_slice/config.mk > $(SLICE_DIR)/bad_config.mk
	@LEVEL=pdcch_slice DB_IN=$(SLICE_DIR)/place.odb CONFIG=$(SLICE_DIR)/bad_config.mk \
	  CHECK_EDIT=tests/cases/check_floorplan/turn_memory.tcl \
	  $(call pnr_script,scripts/check_floorplan.tcl) > $(SLICE_DIR)/check_selftest.log 2>&1 ; \
	status=$$? ; grep "^missed" $(SLICE_DIR)/check_selftest.log ; \
	if [ $$status -eq 0 ] ; then echo "check_floorplan passed a bad floorplan" ; exit 1 ; fi ; \
	grep -q "^missed.* macro_orientation_misses" $(SLICE_DIR)/check_selftest.log && \
	  grep -q "^missed.* max_routing_layer" $(SLICE_DIR)/check_selftest.log && \
	  echo "check_floorplan failed the bad floorplan, as it must"

# LANE COUNTS
# The bench at one, two and four lanes against the specification's throughput, and the refusal of three.
lanes:
	SIM_VERILATE='$(SIM_VERILATE)' THREADS=$(THREADS) bash tests/lanes/run_lanes.sh

# SIGN-OFF
# Every level to GDS (the slice, the 1.0 top and the top of release 1.1), the sign-off command on each, then
# the project's own scripts for what the command does not judge, on the 1.0 levels and on the 1.1 top. Every
# step runs; the target fails if any did. The scripts are called as plain make, so that make -n prints this recipe
# instead of running it, as it would for a line that names the MAKE variable.
SIGNOFF_JOBS ?= 6
SIGNOFF_SCRIPTS = check-floorplan check-chains scan-shift-slice scan-shift-top sim-no-x targets-slice targets-top \
	flat-timing equiv
signoff: final eco
	@status=0 ; \
	signoff run signoff/pdcch_slice.toml -j $(SIGNOFF_JOBS) || status=1 ; \
	signoff run signoff/pdcch_top.toml -j $(SIGNOFF_JOBS) || status=1 ; \
	signoff run signoff/pdcch_top_eco.toml -j $(SIGNOFF_JOBS) || status=1 ; \
	for script in $(SIGNOFF_SCRIPTS) ; do \
	  echo "own check $$script" ; make --no-print-directory THREADS=$(THREADS) STAGE=final $$script || status=1 ; \
	done ; \
	echo "own check ir-split" ; \
	make --no-print-directory ir-split SLICE_IR_REPORT=$(BUILD)/signoff/pdcch_slice TOP_IR_REPORT=$(BUILD)/signoff/pdcch_top || status=1 ; \
	make --no-print-directory THREADS=$(THREADS) own-checks-eco || status=1 ; \
	exit $$status

# Further targets, one make file per topic
include $(sort $(wildcard make/*.mk))

clean:
	rm -rf $(SLICE_DIR) $(TOP_DIR)

FORCE:
