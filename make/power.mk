.PHONY: bumps ir-estimate ir-split ir-split-selftest

POWER_DIR = $(BUILD)/power

# BUMPS
# The top's bumps stand over its M9 strap pairs, power and ground alternating in rows and columns. Sign-off
# feeds each rail at points along each of its own straps under a pad. The grid is complete at the floorplan.
BUMP_DEF ?= $(TOP_DIR)/floorplan.def
BUMP_PITCH ?= 21.6
BUMP_PAD ?= 12
BUMP_POINTS ?= 6
BUMP_SOURCES = signoff/pdcch_top_bumps.toml
bump_array = python3 scripts/bump_array.py --def $(1) --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) --points $(BUMP_POINTS)

bumps:
	@test -f $(BUMP_DEF) || { echo "bumps: no $(BUMP_DEF)" ; exit 1 ; }
	@$(call bump_array,$(BUMP_DEF)) --toml $(BUMP_SOURCES)

# DROP ESTIMATE
# The router's own analysis of a stage of the top at TT, each rail fed at its bumps. The slices draw
# IR_SLICE_MW each, and the top's cells their power at the default activity times IR_CELL_SCALE.
IR_STAGE ?= place
IR_SLICE_MW ?= 80
IR_CELL_SCALE ?= 1
IR_VOLTS = 0.7
IR_OUT = $(POWER_DIR)/top_$(IR_STAGE)

ir-estimate:
	@test -f $(TOP_DIR)/$(IR_STAGE).odb -a -f $(TOP_DIR)/$(IR_STAGE).def || { echo "ir-estimate: no $(IR_STAGE) database of the top" ; exit 1 ; }
	@mkdir -p $(IR_OUT)
	@$(call bump_array,$(TOP_DIR)/$(IR_STAGE).def) --volts $(IR_VOLTS) --vsrc-prefix $(IR_OUT)/bumps > $(IR_OUT)/bumps.txt
	@echo "drop estimate: pdcch_top $(IR_STAGE), log in $(IR_OUT).log"
	@THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) DB_IN=$(TOP_DIR)/$(IR_STAGE).odb IR_SDC=$(TOP_SDC) \
	  IR_LIBS="$(call corner_libs,TT) $(SLICE_DIR)/views/pdcch_slice_typical.lib" IR_OUT=$(IR_OUT) \
	  IR_VOLTS=$(IR_VOLTS) IR_MACRO_MW="pdcch_slice $(IR_SLICE_MW)" IR_CELL_SCALE=$(IR_CELL_SCALE) \
	  IR_VSRC_PREFIX=$(IR_OUT)/bumps $(call pnr_script,scripts/ir_estimate.tcl) > $(IR_OUT).log 2>&1 || \
	  { tail -20 $(IR_OUT).log ; exit 1 ; }
	@{ cat $(IR_OUT)/bumps.txt ; grep -E "^(macro_power_mw|power_mw|unlisted_instances|ir_drop)" $(IR_OUT).log ; } | \
	  tee $(IR_OUT)/figures.txt

# DROP SPLIT
# The slice's and the top's drops add up along a rail, so each level is held to its share and the sum to the
# specification's limit per rail. The arguments are the sign-off output folders of an ir run of each level.
IR_TOTAL_PCT = 3.0
SLICE_IR_REPORT ?= $(POWER_DIR)/slice_ir
TOP_IR_REPORT ?= $(POWER_DIR)/top_ir
ir_split = python3 scripts/check_ir_split.py --total $(IR_TOTAL_PCT)

ir-split:
	@$(ir_split) $(SLICE_IR_REPORT) $(TOP_IR_REPORT)

# The check must pass a top report within its share, and fail one over it, one whose sum is over the limit,
# one without the figure and a missing one. The top's reports are doctored copies of the slice's.
SPLIT_TEST_DIR = $(POWER_DIR)/ir_split_selftest
doctor_top = sed -e 's/"top": "pdcch_slice"/"top": "pdcch_top"/' -e $(2) $(SLICE_IR_REPORT)/report.json > $(SPLIT_TEST_DIR)/$(1).json

ir-split-selftest:
	@test -f $(SLICE_IR_REPORT)/report.json || { echo "ir-split-selftest: no $(SLICE_IR_REPORT)/report.json" ; exit 1 ; }
	@rm -rf $(SPLIT_TEST_DIR) && mkdir -p $(SPLIT_TEST_DIR)
	@$(call doctor_top,within,'s/"ir_drop_pct": [0-9][0-9.e-]*/"ir_drop_pct": 0.5/')
	@$(call doctor_top,over,'s/"ir_drop_pct": [0-9][0-9.e-]*/"ir_drop_pct": 2.5/')
	@$(call doctor_top,sum_over,'s/"ir_drop_pct": [0-9][0-9.e-]*/"ir_drop_pct": 1.9/')
	@$(call doctor_top,no_figure,'/"ir_drop_pct": [0-9]/d')
	@$(ir_split) $(SLICE_IR_REPORT) $(SPLIT_TEST_DIR)/within.json > $(SPLIT_TEST_DIR)/within.txt || \
	  { cat $(SPLIT_TEST_DIR)/within.txt ; echo "check_ir_split failed a report within its share" ; exit 1 ; }
	@for case in over:ir_top_pct no_figure:"no ir_drop_pct" absent:"No such file" ; do \
	  name=$${case%%:*} ; expect=$${case#*:} ; \
	  if $(ir_split) $(SLICE_IR_REPORT) $(SPLIT_TEST_DIR)/$$name.json > $(SPLIT_TEST_DIR)/$$name.txt ; then \
	    echo "check_ir_split passed the $$name report" ; exit 1 ; fi ; \
	  grep "^failed.*$$expect" $(SPLIT_TEST_DIR)/$$name.txt || { echo "check_ir_split failed $$name for another reason" ; exit 1 ; } ; \
	done
	@if python3 scripts/check_ir_split.py --total 2.5 $(SLICE_IR_REPORT) $(SPLIT_TEST_DIR)/sum_over.json > $(SPLIT_TEST_DIR)/sum_over.txt ; then \
	  echo "check_ir_split passed a sum over the limit" ; exit 1 ; fi
	@grep "^failed ir_total_pct" $(SPLIT_TEST_DIR)/sum_over.txt
	@echo "check_ir_split failed the bad reports and passed the good one, as it must"
