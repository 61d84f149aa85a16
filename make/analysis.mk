# LAYOUT ANALYSES
# Figures of the final databases as key-value text in $(BUILD)/analysis: the H-tree and insertion per corner, hold
# across the slice boundaries, the CPE round trip's stages, the slice's placement density and the pin maps. The
# databases are read in place and never made here, so a stale database gives stale figures, never a rebuild.
.PHONY: analysis analysis-clock analysis-hold analysis-round-trip analysis-round-trip-selftest analysis-density analysis-pins floorplan-pictures
.PHONY: analysis-setup analysis-setup-selftest analysis-outline integration-tables integration-tables-inputs \
	integration-tables-update integration-tables-selftest

ANALYSIS_DIR = $(BUILD)/analysis
ANALYSIS_THREADS ?= 1
ANALYSIS_TOP_DB ?= $(TOP_DIR)/final.odb
ANALYSIS_SLICE_DB ?= $(SLICE_DIR)/final.odb
ANALYSIS_TOP_DEF ?= $(TOP_DIR)/final.def
ANALYSIS_SLICE_DEF ?= $(SLICE_DIR)/final.def
ANALYSIS_SLICE_SDC ?= $(SLICE_SDC)
ANALYSIS_HOLD_MARGIN ?= 10
# The sign-off run's top parasitics, one file a corner. Set empty to extract in each session instead.
ANALYSIS_TOP_SPEF ?= $(BUILD)/signoff/pdcch_top/parasitics/%.spef
ANALYSIS_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

analysis_libs = $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_$(vt)_$(1)_nldm_2*.lib*))) $(MEMORY_LIBS)
slice_view = $(SLICE_DIR)/views/pdcch_slice_$(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical)).lib

.PRECIOUS: $(ANALYSIS_DIR)/slice_%.txt

# $(call analysis_session,SCRIPT,DB,CORNER,SDC,SPEF,OUT,EXTRA)
analysis_session = @test -f $(2) || { echo "analysis: no $(2)" ; exit 1 ; } ; mkdir -p $(ANALYSIS_DIR) ; \
	rm -f $(6) ; echo "analysis: $(notdir $(basename $(6))), log in $(basename $(6)).log" ; \
	ANALYSIS_THREADS=$(ANALYSIS_THREADS) ANALYSIS_DB=$(2) ANALYSIS_CORNER=$(3) ANALYSIS_SDC="$(4)" \
	ANALYSIS_SPEF="$(5)" ANALYSIS_OUT=$(6) $(7) FLOW_SCRIPTS=flow/scripts FLOW_HOME=$(FLOW_HOME) \
	$(call pnr_script,flow/scripts/$(1)) > $(basename $(6)).log 2>&1 || \
	{ rm -f $(6) ; tail -20 $(basename $(6)).log ; exit 1 ; }
top_session = $(call analysis_session,$(1),$(ANALYSIS_TOP_DB),$(2),$(TOP_SDC),$(subst %,$(2),$(ANALYSIS_TOP_SPEF)),$(3),\
	ANALYSIS_LIBS="$(call analysis_libs,$(2)) $(call slice_view,$(2))" $(4))

# SLICE AT ONE CORNER
# The slice's own tree and its round-trip stages, on wires extracted in the session.
$(ANALYSIS_DIR)/slice_%.txt: FORCE
	$(call analysis_session,analysis_slice.tcl,$(ANALYSIS_SLICE_DB),$*,$(ANALYSIS_SLICE_SDC),,$@,\
	  ANALYSIS_LIBS="$(call analysis_libs,$*)")

# H-TREE
$(ANALYSIS_DIR)/htree_wires.txt: FORCE
	@test -f $(ANALYSIS_TOP_DEF) || { echo "analysis: no $(ANALYSIS_TOP_DEF)" ; exit 1 ; }
	@mkdir -p $(ANALYSIS_DIR)
	@cd scripts && $(ANALYSIS_PYTHON) analysis_htree.py $(abspath $(ANALYSIS_TOP_DEF)) $(abspath $@) > /dev/null

$(ANALYSIS_DIR)/clock_%.txt: $(ANALYSIS_DIR)/slice_%.txt FORCE
	$(call top_session,analysis_clock.tcl,$*,$@,ANALYSIS_BLOCK_REPORT=$<)

analysis-clock: $(ANALYSIS_DIR)/htree_wires.txt $(foreach corner,SS TT FF,$(ANALYSIS_DIR)/clock_$(corner).txt)
	@grep -h "^wire_clock_\(root\|centre\|leg\)\|^pin_to_tap\|^tap_\|^levels_\|^slice_skew\|^ocv_gap" $^

# HOLD ACROSS THE SLICE BOUNDARIES
# The top with the slices' views at FF and SS, and the flat timing's boundary pins where that has run.
FLAT_BOUNDARY_PINS = $(wildcard $(BUILD)/flat/boundary_pins_ff_func.txt $(BUILD)/flat/boundary_pins_ss_func.txt)

$(ANALYSIS_DIR)/hold_%.txt: FORCE
	$(call top_session,analysis_hold.tcl,$*,$@,ANALYSIS_HOLD_MARGIN=$(ANALYSIS_HOLD_MARGIN))

$(ANALYSIS_DIR)/hold_flat.txt: FORCE
	@mkdir -p $(ANALYSIS_DIR)
	@$(ANALYSIS_PYTHON) scripts/analysis_flat_hold.py $@ $(FLAT_BOUNDARY_PINS)

analysis-hold: $(ANALYSIS_DIR)/hold_FF.txt $(ANALYSIS_DIR)/hold_SS.txt $(ANALYSIS_DIR)/hold_flat.txt
	@grep -h "^hold_u_slice.*_ps \|^flat_" $^

# CPE ROUND TRIP
# Spine stages from the routed top at SS, slice stages from the slice's own timing at SS. Every cycle from 0 to
# the last must hold registers, so that a stage whose pattern no longer matches fails here and never shortens
# the count.
$(ANALYSIS_DIR)/round_trip_top_SS.txt: FORCE
	$(call top_session,analysis_round_trip.tcl,SS,$@)

# $(call round_trip_summary,STAGE_REPORTS,OUT)
round_trip_summary = grep -h "^stage_" $(1) | sort -t_ -k3,3n -s > $(2) ; \
	last=$$(sed -n 's/^stage_cycle_\([0-9]*\)_.*_registers [1-9].*/\1/p' $(2) | sort -n | tail -1) ; \
	for cycle in $$(seq 0 $${last:-0}) ; do \
	  grep -q "^stage_cycle_$${cycle}_.*_registers [1-9]" $(2) || \
	    { echo "analysis: no registers in cycle $$cycle of the round trip" ; rm -f $(2) ; exit 1 ; } ; \
	done ; \
	echo "register_stages $$(grep -c '^stage_cycle_[0-9]*_.*_registers [1-9]' $(2))" >> $(2) ; \
	echo "cycles $$last" >> $(2)

$(ANALYSIS_DIR)/round_trip.txt: $(ANALYSIS_DIR)/slice_SS.txt $(ANALYSIS_DIR)/round_trip_top_SS.txt
	@$(call round_trip_summary,$^,$@)

analysis-round-trip: $(ANALYSIS_DIR)/round_trip.txt
	@cat $<

# ROUND TRIP SELF-TEST
# Two bad inputs, each of which must fail: stage reports in which cycle 3 matched no register, and the top with
# its pair-sum registers renamed in the session.
ROUND_TRIP_SELFTEST = $(ANALYSIS_DIR)/round_trip_selftest

analysis-round-trip-selftest:
	@mkdir -p $(ROUND_TRIP_SELFTEST)
	@for cycle in 0 1 2 4 5 ; do echo "stage_cycle_$${cycle}_stage_registers 8" ; done \
	  > $(ROUND_TRIP_SELFTEST)/stages.txt
	@echo "stage_cycle_3_pair_sums_registers 0" >> $(ROUND_TRIP_SELFTEST)/stages.txt
	@if ( $(call round_trip_summary,$(ROUND_TRIP_SELFTEST)/stages.txt,$(ROUND_TRIP_SELFTEST)/round_trip.txt) ) \
	  > $(ROUND_TRIP_SELFTEST)/summary.log 2>&1 ; then \
	  echo "round trip self-test: a report without cycle 3 passed" ; exit 1 ; fi
	@grep -q "^analysis: no registers in cycle 3 " $(ROUND_TRIP_SELFTEST)/summary.log || \
	  { cat $(ROUND_TRIP_SELFTEST)/summary.log ; exit 1 ; }
	@echo "round trip self-test: the report without cycle 3 failed"
	@printf '%s\n' 'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  if {[string match {*half_plus_*} [$$inst getName]] || [string match {*half_minus_*} [$$inst getName]]} {' \
	  '    $$inst rename "renamed_[$$inst getId]"' '  }' '}' > $(ROUND_TRIP_SELFTEST)/rename_pair_sums.tcl
	-$(call top_session,analysis_round_trip.tcl,SS,$(ROUND_TRIP_SELFTEST)/round_trip_top_SS.txt,\
	  ANALYSIS_EDIT=$(ROUND_TRIP_SELFTEST)/rename_pair_sums.tcl)
	@test ! -f $(ROUND_TRIP_SELFTEST)/round_trip_top_SS.txt || \
	  { echo "round trip self-test: the top without pair sums passed" ; exit 1 ; }
	@grep -q "analysis: no registers of cycle_3_pair_sums" $(ROUND_TRIP_SELFTEST)/round_trip_top_SS.log || \
	  { tail -20 $(ROUND_TRIP_SELFTEST)/round_trip_top_SS.log ; exit 1 ; }
	@echo "round trip self-test: the top without pair sums failed"

# SETUP BY ENDPOINT CLASS
# The top as its sign-off run timed it: the run's netlist and parasitics, the mode's SDC and the slices' views, one
# mode and one corner a session (setup_MODE_CORNER.txt). The lockup latches after the slices' scan outputs borrow,
# so the run's own worst setup reads 0 and hides the flops' and the outputs'.
ANALYSIS_SIGNOFF_RUN ?= $(BUILD)/signoff/pdcch_top
ANALYSIS_SIGNOFF_SPEF ?= $(ANALYSIS_SIGNOFF_RUN)/parasitics/%.spef
ANALYSIS_SETUP_RUNS ?= func_SS shift_SS

# $(call setup_session,MODE,CORNER,SPEF,OUT)
setup_session = $(call analysis_session,analysis_setup.tcl,$(ANALYSIS_SIGNOFF_RUN)/layout/final.v,$(2),constraints/pdcch_top_$(1).sdc,$(3),$(4),\
	ANALYSIS_TOP=pdcch_top ANALYSIS_LIBS="$(call analysis_libs,$(2)) $(call slice_view,$(2))")
setup_mode = $(word 1,$(subst _, ,$(1)))
setup_corner = $(word 2,$(subst _, ,$(1)))

$(ANALYSIS_DIR)/setup_%.txt: FORCE
	$(call setup_session,$(call setup_mode,$*),$(call setup_corner,$*),$(subst %,$(call setup_corner,$*),$(ANALYSIS_SIGNOFF_SPEF)),$@)

analysis-setup: $(foreach run,$(ANALYSIS_SETUP_RUNS),$(ANALYSIS_DIR)/setup_$(run).txt)
	@grep -H "^setup_\|^latch" $^

# The session must fail on a missing SPEF and on the slice's SPEF given for the top.
SETUP_SELFTEST = $(ANALYSIS_DIR)/setup_selftest

analysis-setup-selftest:
	@mkdir -p $(SETUP_SELFTEST)
	-$(call setup_session,func,SS,$(SETUP_SELFTEST)/missing.spef,$(SETUP_SELFTEST)/no_spef.txt)
	@test ! -f $(SETUP_SELFTEST)/no_spef.txt || { echo "setup self-test: the session without a SPEF passed" ; exit 1 ; }
	@grep -q "analysis: no $(SETUP_SELFTEST)/missing.spef" $(SETUP_SELFTEST)/no_spef.log || \
	  { tail -20 $(SETUP_SELFTEST)/no_spef.log ; exit 1 ; }
	@echo "setup self-test: the session without a SPEF failed"
	-$(call setup_session,func,SS,$(BUILD)/signoff/pdcch_slice/parasitics/SS.spef,$(SETUP_SELFTEST)/slice_spef.txt)
	@test ! -f $(SETUP_SELFTEST)/slice_spef.txt || { echo "setup self-test: the session on the slice's SPEF passed" ; exit 1 ; }
	@grep -q "analysis: [0-9]* loaded drivers have no parasitics" $(SETUP_SELFTEST)/slice_spef.log || \
	  { tail -20 $(SETUP_SELFTEST)/slice_spef.log ; exit 1 ; }
	@echo "setup self-test: the session on the slice's SPEF failed"

# SLICE PLACEMENT DENSITY
ANALYSIS_LEFS = $(PICTURE_LEFS) $(SLICE_DIR)/views/pdcch_slice.lef
ANALYSIS_BIN ?= 5

analysis-density:
	@test -f $(ANALYSIS_SLICE_DEF) || { echo "analysis: no $(ANALYSIS_SLICE_DEF)" ; exit 1 ; }
	@mkdir -p $(ANALYSIS_DIR)
	@$(ANALYSIS_PYTHON) scripts/analysis_density.py --bin $(ANALYSIS_BIN) --halo-x 0.5 --halo-y 0.54 \
	  --out $(ANALYSIS_DIR)/density_pdcch_slice $(ANALYSIS_SLICE_DEF) $(ANALYSIS_LEFS)
	@cat $(ANALYSIS_DIR)/density_pdcch_slice.txt

# PIN MAPS
analysis-pins:
	@mkdir -p $(ANALYSIS_DIR)
	@$(ANALYSIS_PYTHON) scripts/analysis_pins.py $(ANALYSIS_SLICE_DEF) $(ANALYSIS_DIR)/pins_pdcch_slice.txt
	@$(ANALYSIS_PYTHON) scripts/analysis_pins.py $(ANALYSIS_TOP_DEF) $(ANALYSIS_DIR)/pins_pdcch_top.txt
	@cat $(ANALYSIS_DIR)/pins_pdcch_slice.txt $(ANALYSIS_DIR)/pins_pdcch_top.txt

# OUTLINES AND ROUTING LAYERS
# Die, slice places and the layers that carry wires of each kind (signal, clock, power), from the final DEFs.
analysis-outline:
	@mkdir -p $(ANALYSIS_DIR)
	@cd scripts && $(ANALYSIS_PYTHON) analysis_outline.py $(abspath $(ANALYSIS_SLICE_DEF)) \
	  $(abspath $(ANALYSIS_DIR))/outline_pdcch_slice.txt > /dev/null
	@cd scripts && $(ANALYSIS_PYTHON) analysis_outline.py --block pdcch_slice $(abspath $(ANALYSIS_TOP_DEF)) \
	  $(abspath $(ANALYSIS_DIR))/outline_pdcch_top.txt > /dev/null
	@grep -h "^die_um\|^block_\|_layers " $(ANALYSIS_DIR)/outline_pdcch_slice.txt $(ANALYSIS_DIR)/outline_pdcch_top.txt

# INTEGRATION NOTES' TABLES
# The outline, pin and clock tables of the integration notes, written from the analyses above and named by the
# commit of the build and the md5 of its final DEFs. integration-tables fails where the notes differ from them or an
# analysis is older than its database; integration-tables-update pastes them between the notes' markers.
ANALYSIS_BUILD_COMMIT ?= a6f0617
INTEGRATION_DOCUMENT ?= doc/integration.rst

# $(call integration_tables,ANALYSIS_DIR,OPTIONS)
integration_tables = $(ANALYSIS_PYTHON) scripts/handoff_tables.py --analysis $(1) --slice-def $(ANALYSIS_SLICE_DEF) \
	--top-def $(ANALYSIS_TOP_DEF) --commit $(ANALYSIS_BUILD_COMMIT) --out $(1)/integration_tables.rst $(2)

integration-tables-inputs: analysis-clock analysis-pins analysis-outline

integration-tables: integration-tables-inputs
	@$(call integration_tables,$(ANALYSIS_DIR),--document $(INTEGRATION_DOCUMENT))

integration-tables-update: integration-tables-inputs
	@$(call integration_tables,$(ANALYSIS_DIR),--document $(INTEGRATION_DOCUMENT) --update)

# The generator must fail on a clock report without its tap arrivals and on a pin report older than its DEF.
TABLES_SELFTEST = $(ANALYSIS_DIR)/tables_selftest

integration-tables-selftest:
	@rm -rf $(TABLES_SELFTEST) ; mkdir -p $(TABLES_SELFTEST)
	@cp -p $(ANALYSIS_DIR)/*.txt $(TABLES_SELFTEST)/
	@grep -v "^tap_north_east_ps_ocv" $(ANALYSIS_DIR)/clock_TT.txt > $(TABLES_SELFTEST)/clock_TT.txt
	@if $(call integration_tables,$(TABLES_SELFTEST)) > $(TABLES_SELFTEST)/no_tap.log 2>&1 ; then \
	  echo "tables self-test: a clock report without a tap passed" ; exit 1 ; fi
	@grep -q "3 tap arrivals in .*clock_TT.txt" $(TABLES_SELFTEST)/no_tap.log || { cat $(TABLES_SELFTEST)/no_tap.log ; exit 1 ; }
	@echo "tables self-test: the clock report without a tap failed"
	@cp -p $(ANALYSIS_DIR)/clock_TT.txt $(TABLES_SELFTEST)/
	@touch -d "$$(date -r $(ANALYSIS_SLICE_DEF)) - 1 hour" $(TABLES_SELFTEST)/pins_pdcch_slice.txt
	@if $(call integration_tables,$(TABLES_SELFTEST)) > $(TABLES_SELFTEST)/stale.log 2>&1 ; then \
	  echo "tables self-test: a pin report older than its DEF passed" ; exit 1 ; fi
	@grep -q "pins_pdcch_slice.txt is older than" $(TABLES_SELFTEST)/stale.log || { cat $(TABLES_SELFTEST)/stale.log ; exit 1 ; }
	@echo "tables self-test: the pin report older than its DEF failed"

# FLOORPLAN PICTURES
# The README's pictures are drawn from the final DEFs: outlines, memories, fences, cell density and the H-tree.
floorplan-pictures:
	@$(ANALYSIS_PYTHON) scripts/analysis_picture.py --out doc/images/pdcch_slice_floorplan.png \
	  $(ANALYSIS_SLICE_DEF) $(ANALYSIS_LEFS)
	@$(ANALYSIS_PYTHON) scripts/analysis_picture.py --out doc/images/pdcch_top_floorplan.png \
	  --slice-def $(ANALYSIS_SLICE_DEF) $(ANALYSIS_TOP_DEF) $(ANALYSIS_LEFS)
	@ls -l doc/images/pdcch_slice_floorplan.png doc/images/pdcch_top_floorplan.png

analysis: analysis-clock analysis-hold analysis-round-trip analysis-density analysis-pins
