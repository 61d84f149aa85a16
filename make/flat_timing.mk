# FLAT TIMING
# The top is timed flat with its four slices, one mode and one corner a session, from each level's netlist and
# parasitics: the top's own, and the slice's netlist once with its parasitics read for every instance. By default
# both come from the levels' final databases, extracted, with the top's clock propagated through its tree. A placed
# top can be timed with FLAT_TOP_PARASITICS = placement and FLAT_TOP_CLOCK = matched, which takes the clock as ideal
# to the slices' taps.
.PHONY: flat-timing flat-timing-runs flat-timing-selftest budgets budgets-update

FLAT_DIR = $(BUILD)/flat
FLAT_THREADS ?= 4
FLAT_JOBS ?= 4
FLAT_SLICE_DB ?= $(SLICE_DIR)/final.odb
FLAT_TOP_DB ?= $(TOP_DIR)/final.odb
FLAT_TOP_PARASITICS ?= extraction
FLAT_TOP_CLOCK ?= propagated
FLAT_SLICE_NETLIST ?= $(FLAT_DIR)/inputs/pdcch_slice.v
FLAT_SLICE_SPEF ?= $(FLAT_DIR)/inputs/pdcch_slice.spef
FLAT_TOP_NETLIST ?= $(FLAT_DIR)/inputs/pdcch_top.v
FLAT_TOP_SPEF ?= $(FLAT_DIR)/inputs/pdcch_top.spef
FLAT_CLOCK_PORTS = clk pclk
FLAT_RUNS = ss_func ff_func ss_shift ff_shift

# NETLISTS AND PARASITICS FROM THE DATABASES
# The databases are read in place and never rebuilt from here; a stamp of their content decides a new export.
# $(call flat_export,DB,LEVEL,PARASITICS)
flat_export = EXPORT_LIBS="$(call corner_libs,SS)" DB_IN=$(1) NETLIST_OUT=$(FLAT_DIR)/inputs/$(2).v \
	SPEF_OUT=$(FLAT_DIR)/inputs/$(2).spef EXPORT_PARASITICS=$(3) EXPORT_THREADS=$(FLAT_THREADS) FLOW_HOME=$(FLOW_HOME) \
	$(call pnr_script,flow/scripts/write_netlist_parasitics.tcl) > $(FLAT_DIR)/inputs/$(2).log 2>&1 || \
	{ rm -f $(FLAT_DIR)/inputs/$(2).v $(FLAT_DIR)/inputs/$(2).spef ; tail -20 $(FLAT_DIR)/inputs/$(2).log ; exit 1 ; }

$(FLAT_DIR)/inputs/pdcch_slice.stamp: FORCE
	@test -f $(FLAT_SLICE_DB) || { echo "flat timing: no slice database $(FLAT_SLICE_DB)" ; exit 1 ; }
	$(call stamp,$(FLAT_SLICE_DB) flow/scripts/write_netlist_parasitics.tcl,extraction)

$(FLAT_DIR)/inputs/pdcch_slice.v $(FLAT_DIR)/inputs/pdcch_slice.spef &: $(FLAT_DIR)/inputs/pdcch_slice.stamp
	@echo "flat timing: slice netlist and parasitics from $(FLAT_SLICE_DB)"
	@$(call flat_export,$(FLAT_SLICE_DB),pdcch_slice,extraction)

$(FLAT_DIR)/inputs/pdcch_top.stamp: FORCE
	@test -f $(FLAT_TOP_DB) || { echo "flat timing: no top database $(FLAT_TOP_DB)" ; exit 1 ; }
	$(call stamp,$(FLAT_TOP_DB) flow/scripts/write_netlist_parasitics.tcl,$(FLAT_TOP_PARASITICS))

$(FLAT_DIR)/inputs/pdcch_top.v $(FLAT_DIR)/inputs/pdcch_top.spef &: $(FLAT_DIR)/inputs/pdcch_top.stamp
	@echo "flat timing: top netlist and parasitics ($(FLAT_TOP_PARASITICS)) from $(FLAT_TOP_DB)"
	@$(call flat_export,$(FLAT_TOP_DB),pdcch_top,$(FLAT_TOP_PARASITICS))

# SESSIONS
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)
FLAT_SDC_FILES = constraints/pdcch_top_func.sdc constraints/pdcch_top_shift.sdc
FLAT_SETTINGS = $(FLAT_INPUTS) $(FLAT_TOP_PARASITICS) $(FLAT_TOP_CLOCK) $(FLAT_CLOCK_PORTS)

$(FLAT_DIR)/settings.stamp: FORCE
	$(call stamp,flow/scripts/flat_timing.tcl $(FLAT_SDC_FILES),$(FLAT_SETTINGS))

# $(call flat_session,CORNER,MODE,OUT,TOP_NETLIST,SLICE_SPEF)
flat_session = FLAT_MODE=$(2) FLAT_CORNER=$(1) FLAT_OUT=$(3) FLAT_THREADS=$(FLAT_THREADS) \
	FLAT_LIBS="$(call corner_libs,$(if $(filter ss,$(1)),SS,FF))" \
	FLAT_NETLISTS="$(4) $(FLAT_SLICE_NETLIST)" FLAT_TOP=pdcch_top FLAT_BLOCK=pdcch_slice \
	FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_BLOCK_SPEF=$(5) FLAT_SDC=constraints/pdcch_top_$(2).sdc \
	FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_TOP_CLOCK=$(FLAT_TOP_CLOCK) \
	FLAT_CLOCK_PORTS="$(FLAT_CLOCK_PORTS)" FLAT_MEMORIES="$(MEMORY_BOXES)" \
	$(call pnr_script,flow/scripts/flat_timing.tcl)

# A session that finds negative slack still writes its reports. Its exit status is kept, and flat-timing fails on it
# once all four have run.
# $(call flat_run,CORNER,MODE)
define flat_run
$(FLAT_DIR)/$(1)_$(2).status: $(FLAT_INPUTS) $(FLAT_DIR)/settings.stamp
	@echo "flat timing: $(2) mode, $(1) corner, log in $(FLAT_DIR)/$(1)_$(2).log"
	@rm -f $(FLAT_DIR)/flat_$(1)_$(2).txt $(FLAT_DIR)/boundary_pins_$(1)_$(2).txt $(FLAT_DIR)/boundary_paths_$(1)_$(2).rpt \
	  $(FLAT_DIR)/interfaces_$(1)_$(2).txt
	@$$(call flat_session,$(1),$(2),$(FLAT_DIR),$(FLAT_TOP_NETLIST),$(FLAT_SLICE_SPEF)) \
	  > $(FLAT_DIR)/$(1)_$(2).log 2>&1 ; echo $$$$? > $$@
endef
$(foreach run,$(FLAT_RUNS),$(eval $(call flat_run,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

flat-timing-runs: $(addprefix $(FLAT_DIR)/,$(addsuffix .status,$(FLAT_RUNS)))

flat-timing:
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) flat-timing-runs
	@failed=0 ; for run in $(FLAT_RUNS) ; do \
	  echo "run $$run" ; \
	  if [ -f $(FLAT_DIR)/flat_$$run.txt ] ; then cat $(FLAT_DIR)/flat_$$run.txt ; \
	  else tail -5 $(FLAT_DIR)/$$run.log ; fi ; \
	  [ "`cat $(FLAT_DIR)/$$run.status`" = 0 ] || failed=1 ; \
	done ; \
	python3 scripts/flat_interfaces.py --dir $(FLAT_DIR) > $(FLAT_DIR)/flat_interfaces.txt || failed=1 ; \
	cat $(FLAT_DIR)/flat_interfaces.txt ; \
	if [ $$failed = 1 ] ; then \
	  echo "flat timing failed; worst boundary paths in $(FLAT_DIR)/boundary_paths_*.rpt" ; exit 1 ; fi

# Flat timing must fail on a missing SPEF, a missing netlist, and a slice whose port net is loaded with a thousand
# times its capacitance, so that the boundary paths through that port miss setup.
FLAT_SELFTEST_DIR = $(FLAT_DIR)/selftest
FLAT_SELFTEST_PORT = cpe_sum_valid

flat-timing-selftest: $(FLAT_INPUTS)
	@rm -rf $(FLAT_SELFTEST_DIR) ; mkdir -p $(FLAT_SELFTEST_DIR)
	@if $(call flat_session,ss,func,$(FLAT_SELFTEST_DIR)/no_spef,$(FLAT_TOP_NETLIST),$(FLAT_SELFTEST_DIR)/missing.spef) \
	  > $(FLAT_SELFTEST_DIR)/no_spef.log 2>&1 || ! grep -q "missing.spef" $(FLAT_SELFTEST_DIR)/no_spef.log ; then \
	  echo "flat timing did not fail on the missing SPEF" ; exit 1 ; fi
	@echo "flat timing failed on a missing SPEF, as it must"
	@if $(call flat_session,ss,func,$(FLAT_SELFTEST_DIR)/no_netlist,$(FLAT_SELFTEST_DIR)/missing.v,$(FLAT_SLICE_SPEF)) \
	  > $(FLAT_SELFTEST_DIR)/no_netlist.log 2>&1 || ! grep -q "missing.v" $(FLAT_SELFTEST_DIR)/no_netlist.log ; then \
	  echo "flat timing did not fail on the missing netlist" ; exit 1 ; fi
	@echo "flat timing failed on a missing netlist, as it must"
	@python3 tests/cases/flat_timing/load_port.py $(FLAT_SLICE_SPEF) $(FLAT_SELFTEST_PORT) $(FLAT_SELFTEST_DIR)/loaded.spef
	@if $(call flat_session,ss,func,$(FLAT_SELFTEST_DIR)/loaded,$(FLAT_TOP_NETLIST),$(FLAT_SELFTEST_DIR)/loaded.spef) \
	  > $(FLAT_SELFTEST_DIR)/loaded.log 2>&1 ; then echo "flat timing passed a loaded slice port" ; exit 1 ; fi
	@grep "^boundary_setup_violations\|^failed_checks" $(FLAT_SELFTEST_DIR)/loaded/flat_ss_func.txt
	@grep -q "^failed_checks.*setup_slice_spine" $(FLAT_SELFTEST_DIR)/loaded/flat_ss_func.txt
	@awk '$$1 == "max" && $$3 == "$(FLAT_SELFTEST_PORT)" { print "loaded", $$2, $$3, "slack_ps", $$6 ; \
	  rows++ ; if ($$6 < 0) late++ } END { exit (rows > 0 && late == rows) ? 0 : 1 }' \
	  $(FLAT_SELFTEST_DIR)/loaded/boundary_pins_ss_func.txt
	@echo "flat timing failed on the loaded slice port, as it must"

# PORT BUDGETS
# The slice's port budgets from the flat runs, -max from the functional run at SS and -min from both runs at FF. The
# derived file goes into the constraints only by budgets-update, and the slice's sign-off configuration must follow
# it. SS hold is not read, because one -min serves both corners and SS figures would ask the slice at FF for about
# twice the delay that it needs.
FLAT_BUDGET_MARGIN ?= 20
FLAT_BUDGET_HOLD_MARGIN ?= 4
# Hold inside a hardened block is 4 to 6 ps worse flat than in the block's own analysis.
FLAT_BUDGET_BLOCK_HOLD ?= 6

$(FLAT_DIR)/pdcch_slice_budgets.sdc: $(addprefix $(FLAT_DIR)/,$(addsuffix .status,$(FLAT_RUNS))) scripts/derive_budgets.py \
	  make/flat_timing.mk constraints/pdcch_slice_budgets.sdc constraints/pdcch_slice_func.sdc
	@python3 scripts/derive_budgets.py --current constraints/pdcch_slice_budgets.sdc \
	  --slice-sdc constraints/pdcch_slice_func.sdc --figures $(FLAT_DIR)/flat_ss_func.txt \
	  --setup $(FLAT_DIR)/boundary_pins_ss_func.txt \
	  --hold $(FLAT_DIR)/boundary_pins_ff_func.txt $(FLAT_DIR)/boundary_pins_ff_shift.txt \
	  --margin $(FLAT_BUDGET_MARGIN) --hold-margin $(FLAT_BUDGET_HOLD_MARGIN) --block-hold $(FLAT_BUDGET_BLOCK_HOLD) \
	  --out $@.new --comparison $(FLAT_DIR)/budget_comparison.txt \
	  > $(FLAT_DIR)/budgets.txt
	@mv $@.new $@

budgets: $(FLAT_DIR)/pdcch_slice_budgets.sdc
	@cat $(FLAT_DIR)/budgets.txt
	@echo "derived budgets in $<, compared in $(FLAT_DIR)/budget_comparison.txt"

budgets-update: $(FLAT_DIR)/pdcch_slice_budgets.sdc
	cp $< constraints/pdcch_slice_budgets.sdc
