# HAND-OFF VIEWS
# Every view is written from a level's final database in a session of its own, into one folder per level. The
# slice's Liberty views are the flow's own, which the top was built and signed off with.
.PHONY: handoff check-handoff-liberty check-handoff-abstract check-handoff-gds handoff-selftest \
	check-handoff-liberty-selftest check-handoff-abstract-selftest check-handoff-gds-selftest

HANDOFF_DIR ?= $(BUILD)/handoff
# Release 1.1 hands off the 1.1 top, its whole sign-off run and its flat timing (make own-checks-eco); the
# slice's views are those of 1.0. HANDOFF_RELEASE=1.0 gathers the 1.0 top's views instead.
HANDOFF_RELEASE ?= 1.1
ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_TOP_BUILD = $(ECO_DIR)
HANDOFF_TOP_RUN = $(BUILD)/signoff/pdcch_top_eco
HANDOFF_FLAT_DIR = $(BUILD)/eco_checks/eco/flat
else ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF_TOP_BUILD = $(TOP_DIR)
HANDOFF_TOP_RUN = $(BUILD)/signoff/pdcch_top
HANDOFF_FLAT_DIR = $(FLAT_DIR)
else
$(error HANDOFF_RELEASE must be 1.0 or 1.1, not '$(HANDOFF_RELEASE)')
endif
HANDOFF_THREADS ?= $(THREADS)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_SLICE = $(HANDOFF_DIR)/pdcch_slice
HANDOFF_TOP = $(HANDOFF_DIR)/pdcch_top
HANDOFF_CHECKS = $(HANDOFF_DIR)/checks
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
kit_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# $(call handoff_session,SCRIPT,LOG,SETTINGS)
handoff_session = @mkdir -p $(HANDOFF_WORK) ; $(3) HANDOFF_THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) \
	$(call pnr_script,$(1)) > $(HANDOFF_WORK)/$(2).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(2).log ; exit 1 ; }

# COPIED VIEWS
$(HANDOFF_SLICE)/pdcch_slice.gds: $(SLICE_DIR)/final.gds
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_TOP)/pdcch_top.gds: $(HANDOFF_TOP_BUILD)/final.gds
	@mkdir -p $(@D)
	@cp $< $@

# The top may be built on an earlier stage's views, but only the final stage's are handed off.
$(HANDOFF_SLICE)/pdcch_slice_%.lib: $(SLICE_DIR)/views/pdcch_slice_%.lib
	@test "$(SLICE_VIEW_STAGE)" = final || { echo "hand-off: the slice views come from $(SLICE_VIEW_STAGE)" ; exit 1 ; }
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF_SLICE)/pdcch_slice_budgets.sdc: constraints/pdcch_slice_budgets.sdc
	@mkdir -p $(@D)
	@cp $< $@

# WRITTEN VIEWS
$(HANDOFF_SLICE)/pdcch_slice.lef: $(SLICE_DIR)/final.odb flow/scripts/handoff_abstract.tcl
	@mkdir -p $(@D)
	@echo "hand-off: slice abstract"
	$(call handoff_session,flow/scripts/handoff_abstract.tcl,slice_abstract,DB_IN=$< LEF_OUT=$@)

# $(call handoff_level,LEVEL,DATABASE,SDC_LIBS)
define handoff_level
$(HANDOFF_DIR)/$(1)/$(1).v: $(2) flow/scripts/write_netlist.tcl
	@mkdir -p $$(@D)
	@echo "hand-off: $(1) netlist"
	$$(call handoff_session,flow/scripts/write_netlist.tcl,$(1)_netlist,DB_IN=$(2) NETLIST_OUT=$$@)

$(HANDOFF_DIR)/$(1)/$(1).spef: $(2) flow/scripts/handoff_spef.tcl
	@mkdir -p $$(@D)
	@echo "hand-off: $(1) parasitics"
	$$(call handoff_session,flow/scripts/handoff_spef.tcl,$(1)_spef,DB_IN=$(2) SPEF_OUT=$$@)

$(HANDOFF_DIR)/$(1)/$(1)_%.sdc: $(2) $(HANDOFF_DIR)/$(1)/$(1).spef constraints/$(1)_%.sdc flow/scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@echo "hand-off: $(1) constraints, $$* mode"
	$$(call handoff_session,flow/scripts/handoff_sdc.tcl,$(1)_$$*_sdc,DB_IN=$(2) SDC_OUT=$$@ \
	  HANDOFF_SDC=constraints/$(1)_$$*.sdc HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef HANDOFF_LIBS="$(3)")
endef
$(eval $(call handoff_level,pdcch_slice,$(SLICE_DIR)/final.odb,$(call corner_libs,SS)))
$(eval $(call handoff_level,pdcch_top,$(HANDOFF_TOP_BUILD)/final.odb,\
	$(call corner_libs,SS) $(SLICE_DIR)/views/pdcch_slice_slow.lib))

HANDOFF_SLICE_VIEWS = $(addprefix $(HANDOFF_SLICE)/,pdcch_slice.gds pdcch_slice.lef pdcch_slice.v pdcch_slice.spef \
	pdcch_slice_budgets.sdc $(foreach corner,$(HANDOFF_CORNERS),pdcch_slice_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),pdcch_slice_$(mode).sdc))
HANDOFF_TOP_VIEWS = $(addprefix $(HANDOFF_TOP)/,pdcch_top.gds pdcch_top.v pdcch_top.spef \
	$(foreach mode,$(HANDOFF_MODES),pdcch_top_$(mode).sdc))

# FLAT TIMING REPORT
# Copied as the flat timing runs left it. The summary of the interface tables is written only by make flat-timing,
# and the hand-off fails without it.
HANDOFF_FLAT_REPORTS = $(foreach run,$(FLAT_RUNS),$(HANDOFF_FLAT_DIR)/flat_$(run).txt $(HANDOFF_FLAT_DIR)/interfaces_$(run).txt) \
	$(HANDOFF_FLAT_DIR)/flat_interfaces.txt

HANDOFF_FLAT_RUNS = $(addprefix $(HANDOFF_FLAT_DIR)/,$(addsuffix .status,$(FLAT_RUNS)))
# The 1.1 top's flat timing runs only under make flat-timing-eco, so release 1.1 takes its runs as they are.
HANDOFF_FLAT_NEEDS = $(if $(filter 1.1,$(HANDOFF_RELEASE)),,$(HANDOFF_FLAT_RUNS))

# SLICE LIBERTY AGAINST THE SLICE'S OWN TIMING
# Each corner's model is compared, port by port, with the timer on the final database and its extracted wires, under
# the SDC that the views were written with, at four pairs of clock and data slew (ps) on the model's own grid and
# between its points. The tolerance is derived in the integration notes.
HANDOFF_SLEWS = 0 0 20 20 10 40 20 80
HANDOFF_TOLERANCE = 3
HANDOFF_LIBERTY_CHECKS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/liberty_$(corner).txt)
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/port_timing_$(corner).txt)

$(HANDOFF_WORK)/port_timing_%.txt: $(SLICE_DIR)/final.odb $(HANDOFF_SLICE)/pdcch_slice.spef $(SLICE_SDC) \
	  flow/scripts/handoff_port_timing.tcl
	@echo "hand-off: slice port timing, $* corner"
	$(call handoff_session,flow/scripts/handoff_port_timing.tcl,port_timing_$*,DB_IN=$< HANDOFF_OUT=$@.new \
	  HANDOFF_CORNER=$* HANDOFF_LIBS="$(call corner_libs,$(call kit_corner,$*))" HANDOFF_SDC=$(firstword $(SLICE_SDC)) \
	  HANDOFF_SPEF=$(HANDOFF_SLICE)/pdcch_slice.spef HANDOFF_MEMORIES="$(MEMORY_BOXES)" HANDOFF_SLEWS="$(HANDOFF_SLEWS)")
	@mv $@.new $@

# $(call liberty_check,LIBERTY,TIMER)
liberty_check = python3 scripts/handoff_check_liberty.py --liberty $(1) --timer $(2) --tolerance $(HANDOFF_TOLERANCE)

$(HANDOFF_CHECKS)/liberty_%.txt: $(HANDOFF_SLICE)/pdcch_slice_%.lib $(HANDOFF_WORK)/port_timing_%.txt \
	  scripts/handoff_check_liberty.py
	@mkdir -p $(@D)
	@$(call liberty_check,$<,$(HANDOFF_WORK)/port_timing_$*.txt) --memory-ports $(HANDOFF_CHECKS)/memory_ports_$*.txt \
	  > $@.new || { cat $@.new ; rm -f $@.new ; exit 1 ; }
	@mv $@.new $@

check-handoff-liberty: $(HANDOFF_LIBERTY_CHECKS)
	@for corner in $(HANDOFF_CORNERS) ; do \
	  grep "^corner\|^worst\|^compared\|^tolerance\|^passed" $(HANDOFF_CHECKS)/liberty_$$corner.txt ; \
	done

# The check must fail on the slow model against the fast corner's timing, on a model whose first setup constraint is
# 5 ps off, on a cut Liberty file and on missing timer figures.
HANDOFF_BAD = $(HANDOFF_WORK)/selftest
HANDOFF_SLOW_LIB = $(HANDOFF_SLICE)/pdcch_slice_slow.lib
HANDOFF_TIMER = $(HANDOFF_WORK)/port_timing

# $(call must_fail,NAME,COMMAND,FAILURE)
define must_fail
	@if $(2) > $(HANDOFF_BAD)/$(1).txt 2>&1 ; then echo "$(1): the check passed a bad input" ; exit 1 ; fi
	@grep -q "^failed.*$(3)" $(HANDOFF_BAD)/$(1).txt || { echo "$(1): no $(3) failure" ; \
	  cat $(HANDOFF_BAD)/$(1).txt ; exit 1 ; }
	@echo "$(1): failed with $(3), as it must"
endef

check-handoff-liberty-selftest: $(HANDOFF_SLOW_LIB) $(HANDOFF_TIMER)_slow.txt $(HANDOFF_TIMER)_fast.txt
	@mkdir -p $(HANDOFF_BAD)
	@awk '/timing_type : setup_rising/ && !done { armed = 1 } \
	  armed && /values\("/ { match($$0, /"-?[0-9.]+/) ; value = substr($$0, RSTART + 1, RLENGTH - 1) + 5 ; \
	    $$0 = substr($$0, 1, RSTART) value substr($$0, RSTART + RLENGTH) ; armed = 0 ; done = 1 } { print }' \
	  $(HANDOFF_SLOW_LIB) > $(HANDOFF_BAD)/shifted.lib
	@head -5000 $(HANDOFF_SLOW_LIB) > $(HANDOFF_BAD)/cut.lib
	$(call must_fail,liberty_wrong_corner,$(call liberty_check,$(HANDOFF_SLOW_LIB),$(HANDOFF_TIMER)_fast.txt),worst_over_tolerance)
	$(call must_fail,liberty_shifted,$(call liberty_check,$(HANDOFF_BAD)/shifted.lib,$(HANDOFF_TIMER)_slow.txt),worst_over_tolerance)
	$(call must_fail,liberty_cut,$(call liberty_check,$(HANDOFF_BAD)/cut.lib,$(HANDOFF_TIMER)_slow.txt),unreadable_input)
	$(call must_fail,liberty_no_timer,$(call liberty_check,$(HANDOFF_SLOW_LIB),$(HANDOFF_BAD)/missing.txt),unreadable_input)

# ABSTRACT AGAINST THE DEF
# Pins of the abstract against the slice's final DEF, and the slices' places in the top's final DEF against the
# abstract's size. The channel limit is the specification's.
HANDOFF_SLICE_LAYERS = M1 M2 M3 M4 M5 M6
HANDOFF_CHANNEL_MAX = 10

# $(call abstract_check,LEF[,TOP_DEF])
abstract_check = python3 scripts/handoff_check_abstract.py --lef $(1) --block-def $(SLICE_DIR)/final.def \
	--top-def $(or $(2),$(HANDOFF_TOP_BUILD)/final.def) --cell pdcch_slice --layers "$(HANDOFF_SLICE_LAYERS)" \
	--channel-max $(HANDOFF_CHANNEL_MAX) --instances 4

$(HANDOFF_CHECKS)/abstract.txt: $(HANDOFF_SLICE)/pdcch_slice.lef $(SLICE_DIR)/final.odb $(HANDOFF_TOP_BUILD)/final.odb \
	  scripts/handoff_check_abstract.py
	@mkdir -p $(@D)
	@$(call abstract_check,$<) > $@.new || { cat $@.new ; rm -f $@.new ; exit 1 ; }
	@mv $@.new $@

check-handoff-abstract: $(HANDOFF_CHECKS)/abstract.txt
	@grep -v "^footprint\|^lef\|^block_def\|^top_def" $<

# The check must fail on a pin moved by 2 nm, a pin on another layer, a missing M3 obstruction, and a top whose
# north-east slice sits 1 um east of its place.
HANDOFF_BAD_TOP_DEF = $(HANDOFF_BAD)/moved_slice.def

check-handoff-abstract-selftest: $(HANDOFF_SLICE)/pdcch_slice.lef
	@mkdir -p $(HANDOFF_BAD)
	@sed '0,/RECT  0 /s//RECT  0.002 /' $< > $(HANDOFF_BAD)/moved_pin.lef
	@sed '0,/LAYER M4 ;/s//LAYER M5 ;/' $< > $(HANDOFF_BAD)/other_layer.lef
	@sed '/^  OBS/,/^  END/{/LAYER M3 ;/,+1d}' $< > $(HANDOFF_BAD)/no_m3.lef
	@{ grep -m1 "^UNITS" $(HANDOFF_TOP_BUILD)/final.def ; grep -m1 "^DIEAREA" $(HANDOFF_TOP_BUILD)/final.def ; echo "COMPONENTS 4 ;" ; \
	  grep "^ *- u_slice[0-9] pdcch_slice " $(HANDOFF_TOP_BUILD)/final.def | \
	    awk '$$2 == "u_slice1" { $$7 = $$7 + 1000 } { print }' ; echo "END COMPONENTS" ; } > $(HANDOFF_BAD_TOP_DEF)
	$(call must_fail,abstract_moved_pin,$(call abstract_check,$(HANDOFF_BAD)/moved_pin.lef),pin_shape_mismatch)
	$(call must_fail,abstract_other_layer,$(call abstract_check,$(HANDOFF_BAD)/other_layer.lef),pin_shape_mismatch)
	$(call must_fail,abstract_no_m3,$(call abstract_check,$(HANDOFF_BAD)/no_m3.lef),obstruction_missing)
	$(call must_fail,abstract_moved_slice,$(call abstract_check,$<,$(HANDOFF_BAD_TOP_DEF)),instances_off_grid)

# TOP GDS WITH THE SLICE MERGED
# The slice cell in the top's GDS must hold the slice's own GDS, shape for shape after merging, at the four places
# of the top's DEF.
# $(call gds_check,TOP_GDS[,TOP_DEF])
gds_check = PYTHONDONTWRITEBYTECODE=1 $(HANDOFF_PYTHON) scripts/handoff_check_gds.py --top-gds $(1) \
	--block-gds $(HANDOFF_SLICE)/pdcch_slice.gds --top-def $(or $(2),$(HANDOFF_TOP_BUILD)/final.def) \
	--lef $(HANDOFF_SLICE)/pdcch_slice.lef --cell pdcch_slice --instances 4

$(HANDOFF_CHECKS)/gds.txt: $(HANDOFF_TOP)/pdcch_top.gds $(HANDOFF_SLICE)/pdcch_slice.gds \
	  $(HANDOFF_SLICE)/pdcch_slice.lef $(HANDOFF_TOP_BUILD)/final.odb scripts/handoff_check_gds.py scripts/handoff_check_abstract.py
	@mkdir -p $(@D)
	@echo "hand-off: top GDS against the slice GDS"
	@$(call gds_check,$<) > $@.new || { cat $@.new ; rm -f $@.new ; exit 1 ; }
	@mv $@.new $@

check-handoff-gds: $(HANDOFF_CHECKS)/gds.txt
	@grep -v "^instance_nm" $<

# The check must fail on the slice's GDS given as the top, and on a top DEF whose north-east slice has moved.
check-handoff-gds-selftest: check-handoff-abstract-selftest $(HANDOFF_TOP)/pdcch_top.gds \
	  $(HANDOFF_SLICE)/pdcch_slice.gds
	$(call must_fail,gds_slice_as_top,$(call gds_check,$(HANDOFF_SLICE)/pdcch_slice.gds),instance_count)
	$(call must_fail,gds_moved_slice,$(call gds_check,$(HANDOFF_TOP)/pdcch_top.gds,$(HANDOFF_BAD_TOP_DEF)),instance_not_in_def)

handoff-selftest: check-handoff-liberty-selftest check-handoff-gds-selftest

# MANIFEST
# Each file with its size, hash, source database and commit, and the sign-off run that judged it, if any.
HANDOFF_RUNS = $(BUILD)/signoff/pdcch_slice $(HANDOFF_TOP_RUN)
HANDOFF_SOURCES = \
	pdcch_slice/pdcch_slice.gds=$(SLICE_DIR)/final.gds \
	pdcch_slice/pdcch_slice_budgets.sdc=constraints/pdcch_slice_budgets.sdc \
	pdcch_slice/*=$(SLICE_DIR)/final.odb \
	pdcch_top/pdcch_top.gds=$(HANDOFF_TOP_BUILD)/final.gds \
	pdcch_top/*=$(HANDOFF_TOP_BUILD)/final.odb \
	flat/*=$(HANDOFF_FLAT_DIR) \
	checks/gds.txt=$(HANDOFF_TOP_BUILD)/final.gds \
	checks/*=$(SLICE_DIR)/final.odb
HANDOFF_FLAT_ESTIMATE = slack of paths that start or end at a memory rests on the memories typical-only view
HANDOFF_ESTIMATES_WHEN = $(foreach corner,$(HANDOFF_CORNERS),\
	pdcch_slice/pdcch_slice_$(corner).lib=$(HANDOFF_CHECKS)/memory_ports_$(corner).txt \
	checks/liberty_$(corner).txt=$(HANDOFF_CHECKS)/memory_ports_$(corner).txt)

handoff: $(HANDOFF_SLICE_VIEWS) $(HANDOFF_TOP_VIEWS) $(HANDOFF_FLAT_NEEDS) $(HANDOFF_LIBERTY_CHECKS) \
	  $(HANDOFF_CHECKS)/abstract.txt $(HANDOFF_CHECKS)/gds.txt
	@rm -rf $(HANDOFF_DIR)/flat $(HANDOFF_DIR)/manifest.csv ; mkdir -p $(HANDOFF_DIR)/flat
	@for run in $(HANDOFF_FLAT_RUNS) ; do \
	  test -f $$run || { echo "hand-off: no flat timing run $$run; run make flat-timing$(if $(filter 1.1,$(HANDOFF_RELEASE)),-eco)" ; exit 1 ; } ; \
	done
	@for report in $(HANDOFF_FLAT_REPORTS) ; do \
	  test -f $$report || { echo "hand-off: no flat timing report $$report; run make flat-timing" ; exit 1 ; } ; \
	  cp $$report $(HANDOFF_DIR)/flat/ ; \
	done
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --skip work --out $(HANDOFF_DIR)/manifest.csv \
	  $(foreach source,$(HANDOFF_SOURCES),--source '$(source)') $(addprefix --run ,$(HANDOFF_RUNS)) \
	  --unjudged 'checks/*' --unjudged 'flat/*' --estimate 'flat/*=$(HANDOFF_FLAT_ESTIMATE)' \
	  $(foreach entry,$(HANDOFF_ESTIMATES_WHEN),--estimate-when '$(entry)')
	@grep -H "^worst_ps\|^passed" $(HANDOFF_LIBERTY_CHECKS) $(HANDOFF_CHECKS)/abstract.txt $(HANDOFF_CHECKS)/gds.txt
