# RELEASE 1.1
# The 1.0 RTL, bench, model and cases stay as they are. The change is a set of patches in eco/, applied in name
# order to a copy of them, and the model of the copy writes the 1.0 cases' expectations again.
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

# RELEASE 1.1 LAYOUT
# The 1.1 top is synthesized and laid out again from the patched RTL by the 1.0 top's own flow, scripts and
# settings. An inner make does it in a build folder of its own, whose design file lists the patched sources and
# whose slice folder is the main build's. The inner make takes the slice's views as they stand (-o) and never
# remakes a slice file, so it can run beside anything that reads the slice.
ECO_BUILD = $(ECO_DIR)/layout
ECO_TOP = $(ECO_BUILD)/pdcch_top
ECO_KEPT_SLICE = $(foreach file,$(SLICE_VIEWS) $(SLICE_DIR)/views.stamp,-o $(patsubst $(BUILD)/%,$(ECO_BUILD)/%,$(file)))
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGNS=$(ECO_BUILD)/designs THREADS=$(THREADS) $(ECO_KEPT_SLICE)
ECO_COPIED_RESULTS = synth/pdcch_top.v place.def final.odb final.def final.gds final_report.txt eco_report.txt

$(ECO_BUILD)/ready: $(ECO_SRC)/ready $(wildcard $(DESIGNS)/*.json)
	@mkdir -p $(ECO_BUILD)/designs
	@cp $(DESIGNS)/*.json $(ECO_BUILD)/designs/
	@cp $(DESIGNS)/pdcch_top_eco.json $(ECO_BUILD)/designs/pdcch_top.json
	@ln -sfn $(abspath $(SLICE_DIR)) $(ECO_BUILD)/pdcch_slice
	@touch $@

# $(call eco_results,FILES): copies the inner build's files whose content changed
eco_results = for file in $(1) ; do mkdir -p $(ECO_DIR)/$$(dirname $$file) ; \
	cmp -s $(ECO_TOP)/$$file $(ECO_DIR)/$$file || cp $(ECO_TOP)/$$file $(ECO_DIR)/$$file || exit 1 ; done

eco-synth: $(ECO_BUILD)/ready
	@$(eco_make) $(ECO_TOP)/synth/pdcch_top.v
	@$(call eco_results,synth/pdcch_top.v)

eco: $(ECO_BUILD)/ready $(SLICE_VIEWS)
	@$(eco_make) $(ECO_TOP)/final.gds
	@$(call eco_results,$(ECO_COPIED_RESULTS))
	@echo "eco: pdcch_top_eco as laid out in $(ECO_TOP)"

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/synth/pdcch_top.v:
	@test -f $@ || { echo "$@: run make eco first" ; exit 1 ; }

# ECO BENCH
# The four-state runs read designs/pdcch_top.json, the bench and the cases from the folder they run in. The
# ECO's run from a folder of their own, whose design file is the ECO level's and whose links lead to the
# patched copy and to the project's scripts. taskset holds them to ECO_SIM_CPUS, because the runner sets no
# thread count.
ECO_FOUR_STATE = $(ECO_DIR)/four_state
ECO_SIM_CPUS ?= 0-2
ECO_CASES = config_bounds config_overlap config_clear config_reset_apb config_reset_core version timeout_short \
	timeout_short_all timeout_stream corr_tag round_trip commit_stream snapshot_reset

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
