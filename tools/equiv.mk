# EQUIVALENCE
# This file comes before the Makefile's own targets, so it hands the choice of the default goal back at its end.
equiv_default_goal := $(.DEFAULT_GOAL)

# eqcheck proves each level's last netlist against its RTL. It refuses paths through symbolic links, so it
# works in the resolved build folder, one folder above its inputs.
EQUIV_DIR = $(shell readlink -m $(BUILD))/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 900
# Only the cells' functions are read, so one corner serves.
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(filter-out %_250407.lib.gz,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(MEMORY_LIBS)

# Netlists are written from each level's newest stage database, unless a netlist is named. A stage older than
# the one before it is left from an earlier run.
equiv_stages = $(wildcard $(foreach stage,final route grt cts place,$(BUILD)/$(1)/$(stage).odb))
equiv_latest = $(if $(equiv_stages),$(firstword $(shell ls -t $(equiv_stages))))
EQUIV_SLICE_DB ?= $(call equiv_latest,pdcch_slice)
EQUIV_TOP_DB ?= $(call equiv_latest,pdcch_top)
EQUIV_SLICE_NETLIST ?=
EQUIV_TOP_NETLIST ?=

# LEVEL SETTINGS
equiv_db_pdcch_slice = $(EQUIV_SLICE_DB)
equiv_netlist_pdcch_slice = $(EQUIV_SLICE_NETLIST)
equiv_sdc_pdcch_slice = $(firstword $(SLICE_SDC))
equiv_boxes_pdcch_slice = $(MEMORY_BOXES)
equiv_macro_libs_pdcch_slice = $(MEMORY_LIBS)
equiv_keep_pdcch_slice = $(SLICE_KEEP_MODULES)
equiv_clocks_pdcch_slice = clk
equiv_golden_x_pdcch_slice = free

equiv_db_pdcch_top = $(EQUIV_TOP_DB)
equiv_netlist_pdcch_top = $(EQUIV_TOP_NETLIST)
equiv_sdc_pdcch_top = $(TOP_SDC)
equiv_boxes_pdcch_top = pdcch_slice $(MEMORY_BOXES)
equiv_macro_libs_pdcch_top =
equiv_keep_pdcch_top = $(TOP_KEEP_MODULES)
equiv_clocks_pdcch_top = clk pclk
equiv_golden_x_pdcch_top = free

.PHONY: equiv equiv-slice equiv-top equiv-selftest
.PRECIOUS: $(EQUIV_DIR)/%/reference.stamp $(EQUIV_DIR)/%/in/synth/netlist.v $(EQUIV_DIR)/%/in/reference.v

# REFERENCE AND STAGES
# The hints come from a synthesis of our own with tools/synth.tcl as it stands, so the level's own synthesis
# and layout are never redone for it.
$(EQUIV_DIR)/%/reference.stamp: FORCE
	$(call stamp,$(call synth_sources,$*) $(equiv_sdc_$*) tools/synth.tcl tools/equiv/synth_stages.tcl,$(SYNTH_CELL_LIBS) \
	  $(equiv_macro_libs_$*) $(SYNTH_DONT_USE) $(equiv_keep_$*) $(equiv_boxes_$*) $(EQUIV_LIBS))

$(EQUIV_DIR)/%/in/synth/netlist.v: THREADS = $(EQUIV_THREADS)
$(EQUIV_DIR)/%/in/synth/netlist.v: $(EQUIV_DIR)/%/reference.stamp
	@rm -rf $(@D) $(dir $(@D))stages
	@mkdir -p $(@D)
	@echo "equivalence: $* synthesis with stages, log in $(@D)/synth.log"
	@EQUIV_STAGES=$(dir $(@D))stages $(subst tools/synth.tcl,tools/equiv/synth_stages.tcl,$(call synthesize,$*,$(call synth_sources,$*),$(equiv_sdc_$*),$@.new,$(equiv_boxes_$*),$(equiv_macro_libs_$*),$(equiv_keep_$*))) \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log ; exit 1 ; }
	@mv $@.new $@

# The memories are cells of their Liberty views on both sides, and the slice is a box at the top.
$(EQUIV_DIR)/%/in/reference.v: $(EQUIV_DIR)/%/in/synth/netlist.v
	@echo "equivalence: $* reference, log in $(@D)/reference.log"
	@$(SYNTH_EXE) ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --blackbox ,$(filter pdcch_slice,$(equiv_boxes_$*))) \
	  --remove-port scan_out --findings $(@D)/reference.findings --threads $(EQUIV_THREADS) -o $@.new $(call synth_sources,$*) \
	  > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log ; exit 1 ; }
	@touch $@.new.boxes
	@mv $@.new.boxes $@.boxes
	@mv $@.new $@

# CHECKS
# The netlist is written anew on every call, because the database may have moved on. scan_out is taken off a
# copy, as it is off the reference.
# $(call equiv_level,LEVEL)
define equiv_level
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	@if [ -n "$(equiv_netlist_$(1))" ] ; then \
	  echo "equivalence: $(1) netlist $(equiv_netlist_$(1))" ; \
	  cp $(equiv_netlist_$(1)) $(EQUIV_DIR)/$(1)/in/netlist_full.v || exit 1 ; \
	elif [ -n "$(equiv_db_$(1))" ] ; then \
	  echo "equivalence: $(1) netlist from $(equiv_db_$(1))" ; \
	  DB_IN=$(equiv_db_$(1)) NETLIST_OUT=$(EQUIV_DIR)/$(1)/in/netlist_full.v \
	    $(call pnr_script,flow/scripts/write_netlist.tcl) > $(EQUIV_DIR)/$(1)/in/netlist.log 2>&1 || \
	    { tail -20 $(EQUIV_DIR)/$(1)/in/netlist.log ; exit 1 ; } ; \
	else \
	  echo "equiv_error $(1) has no database and no netlist" ; exit 1 ; \
	fi
	@python3 scripts/remove_ports.py $(EQUIV_DIR)/$(1)/in/netlist_full.v $(EQUIV_DIR)/$(1)/in/netlist.v $(1) scan_out > /dev/null
	@echo "equivalence: $(1) check, log in $(EQUIV_DIR)/$(1)/eqcheck.log"
	@EQUIV_EXE='$(EQUIV_EXE)' EQUIV_WORK=$(EQUIV_DIR)/$(1) EQUIV_LEVEL=$(1) EQUIV_CLOCKS='$(equiv_clocks_$(1))' \
	  EQUIV_GOLDEN_X=$(equiv_golden_x_$(1)) EQUIV_LIBS='$(EQUIV_LIBS)' EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	  EQUIV_SOURCE=$(or $(equiv_netlist_$(1)),$(equiv_db_$(1))) EQUIV_SYNTH_NETLIST=$(abspath $(BUILD)/$(1)/synth/$(1).v) \
	  bash tools/equiv/run_check.sh > $(EQUIV_DIR)/$(1)/equiv.txt ; \
	  status=$$? ; cat $(EQUIV_DIR)/$(1)/equiv.txt ; exit $$status
endef

equiv-slice: $(EQUIV_DIR)/pdcch_slice/in/reference.v
	$(call equiv_level,pdcch_slice)

equiv-top: $(EQUIV_DIR)/pdcch_top/in/reference.v
	$(call equiv_level,pdcch_top)

equiv: equiv-slice equiv-top

# SELF-TEST
# A copy of the slice's netlist with one gate changed must be found different (exit 1).
EQUIV_SELFTEST_DIR = $(EQUIV_DIR)/selftest

equiv-selftest: equiv-slice
	@rm -rf $(EQUIV_SELFTEST_DIR)
	@mkdir -p $(EQUIV_SELFTEST_DIR)/in
	@cp -r $(addprefix $(EQUIV_DIR)/pdcch_slice/in/,stages synth reference.v reference.v.boxes reference.findings) \
	  $(EQUIV_SELFTEST_DIR)/in/
	@python3 tests/equiv/swap_gate.py $(EQUIV_DIR)/pdcch_slice/in/netlist.v $(EQUIV_SELFTEST_DIR)/in/netlist.v pdcch_slice \
	  > $(EQUIV_SELFTEST_DIR)/swap.txt || exit 1 ; cat $(EQUIV_SELFTEST_DIR)/swap.txt
	@echo "equivalence: self-test, log in $(EQUIV_SELFTEST_DIR)/eqcheck.log"
	@EQUIV_EXE='$(EQUIV_EXE)' EQUIV_WORK=$(EQUIV_SELFTEST_DIR) EQUIV_LEVEL=pdcch_slice EQUIV_CLOCKS='$(equiv_clocks_pdcch_slice)' \
	  EQUIV_GOLDEN_X=$(equiv_golden_x_pdcch_slice) EQUIV_LIBS='$(EQUIV_LIBS)' EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQUIV_EXPECT=different \
	  EQUIV_SOURCE="$(EQUIV_DIR)/pdcch_slice/in/netlist.v with $$(head -1 $(EQUIV_SELFTEST_DIR)/swap.txt)" \
	  EQUIV_SYNTH_NETLIST=$(abspath $(SLICE_DIR)/synth/pdcch_slice.v) \
	  bash tools/equiv/run_check.sh > $(EQUIV_SELFTEST_DIR)/equiv.txt ; \
	  status=$$? ; cat $(EQUIV_SELFTEST_DIR)/equiv.txt ; exit $$status

.DEFAULT_GOAL := $(equiv_default_goal)
