# TARGETS BEYOND SIGN-OFF
# The floorplan, clock tree and cell-mix targets that the sign-off command does not judge, on one stage's database
# of a level. Clock figures are taken at SS with the functional SDC. The top adds the slice's own insertion from
# the slice's stage report of the stage that its views come from, or of its final stage if those views have no
# tree. Figures go to build/targets/LEVEL_STAGE.txt.
.PHONY: targets-slice targets-top targets-selftest
TARGETS_DIR = $(BUILD)/targets
# A miss passes only where this list names its key in the first column; an error never passes.
TARGETS_PENDING ?= signoff/pending
TARGET_LIBS = $(call corner_libs,SS) $(filter-out %_250407.lib.gz,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
TARGETS_SLICE_STAGE ?= $(if $(filter floorplan place,$(SLICE_VIEW_STAGE)),final,$(SLICE_VIEW_STAGE))

# $(call target_settings,LEVEL,STAGE)
target_settings = FLOW_HOME=$(FLOW_HOME) TARGET_THREADS=$(THREADS) TARGET_STAGE=$(2) DB_IN=$(BUILD)/$(1)/$(2).odb \
	TARGET_LIBS="$(TARGET_LIBS) $(if $(filter pdcch_top,$(1)),$(SLICE_DIR)/views/pdcch_slice_slow.lib)" \
	TARGET_SDC=$(if $(filter pdcch_top,$(1)),$(TOP_SDC),$(firstword $(SLICE_SDC))) \
	$(if $(filter pdcch_top,$(1)),TARGET_BLOCK_REPORT=$(SLICE_DIR)/reports/$(TARGETS_SLICE_STAGE)_slow.txt)

# The databases are read, never made here, because their rules would rerun the flow in the level's own folder.
# $(call targets_recipe,LEVEL,STAGE)
define targets_recipe
	@mkdir -p $(TARGETS_DIR)
	@test -f $(BUILD)/$(1)/$(2).odb || { echo "targets: no $(BUILD)/$(1)/$(2).odb" ; exit 1 ; }
	@status=0 ; out=$(TARGETS_DIR)/$(1)_$(2) ; rm -f $$out.txt $$out.parts $$out.results ; \
	for part in floorplan cells clock ; do \
	  rm -f $${out}_$$part.txt ; \
	  $(call target_settings,$(1),$(2)) TARGET_OUT=$${out}_$$part.txt \
	    $(call pnr_script,scripts/target_$$part.tcl) > $${out}_$$part.log 2>&1 ; \
	  result=$$? ; \
	  if [ $$result -eq 0 ] ; then verdict=pass ; \
	  elif grep -q "^missed " $${out}_$$part.txt 2>/dev/null ; then verdict=miss ; \
	  else verdict=error ; status=2 ; grep -h -m 3 "Error\|ERROR" $${out}_$$part.log ; fi ; \
	  [ $$result -eq 0 ] || [ $$status -ne 0 ] || status=1 ; \
	  cat $${out}_$$part.txt >> $$out.parts 2>/dev/null ; echo "result_$$part $$verdict" >> $$out.results ; \
	done ; \
	{ echo "level $(1)" ; echo "stage $(2)" ; echo "database $(BUILD)/$(1)/$(2).odb" ; \
	  grep -v "^\(level\|stage\|database\|misses\|missed\) " $$out.parts | awk '!seen[$$1]++' ; \
	  cat $$out.results ; missed=$$(sed -n 's/^missed //p' $$out.parts) ; [ -z "$$missed" ] || echo missed $$missed ; \
	} > $$out.txt ; rm -f $$out.parts $$out.results ; \
	cat $$out.txt ; \
	if [ $$status -eq 1 ] ; then \
	  unlisted=$$(for key in $$(sed -n 's/^missed //p' $$out.txt) ; do \
	    awk -v key=$$key '$$1 == key { found = 1 } END { exit !found }' $(TARGETS_PENDING) || echo $$key ; done) ; \
	  if [ -z "$$unlisted" ] ; then echo "targets: every miss is listed in $(TARGETS_PENDING)" ; status=0 ; \
	  else echo "targets: not listed in $(TARGETS_PENDING): $$unlisted" ; fi ; \
	fi ; exit $$status
endef

targets-slice: STAGE ?= final
targets-slice:
	$(call targets_recipe,pdcch_slice,$(STAGE))

targets-top: STAGE ?= cts
targets-top:
	$(call targets_recipe,pdcch_top,$(STAGE))

# SELF-TEST
# Every target script runs on an edited copy of a database, held in its own session and never written, and must
# miss each of the listed targets. Each database meets those targets unedited, except that the top's clocked
# database already misses its hold-buffer share, so its cells are tested on the placed one.
# $(call target_selftest,LEVEL,STAGE,PART,EDIT,KEYS)
target_selftest = out=$(TARGETS_DIR)/selftest/$(1)_$(3) ; rm -f $$out.txt ; \
	if [ -f $(BUILD)/$(1)/$(2).odb ] ; then \
	  $(call target_settings,$(1),$(2)) TARGET_EDIT=tests/cases/targets/$(4).tcl TARGET_OUT=$$out.txt \
	    $(call pnr_script,scripts/target_$(3).tcl) > $$out.log 2>&1 ; \
	  result=$$? ; missed=" $$(sed -n 's/^missed //p' $$out.txt 2>/dev/null) " ; caught=$$result ; \
	  for key in $(5) ; do case "$$missed" in *" $$key "*) ;; *) caught=0 ;; esac ; done ; \
	  if [ $$caught -ne 0 ] ; then echo "selftest $(1) $(3) $(4): missed$${missed% }, as it must" ; \
	  else echo "selftest $(1) $(3) $(4): exit $$result, missed$${missed% }, expected $(5)" ; status=1 ; fi ; \
	else echo "selftest $(1) $(3) $(4): no $(BUILD)/$(1)/$(2).odb" ; status=1 ; fi ;

targets-selftest:
	@mkdir -p $(TARGETS_DIR)/selftest
	@status=0 ; \
	$(call target_selftest,pdcch_slice,final,floorplan,loose_outline,utilization_pct aspect_ratio) \
	$(call target_selftest,pdcch_top,place,floorplan,move_slice,channel_east_um spine_north_um) \
	$(call target_selftest,pdcch_slice,final,cells,hold_and_slvt,hold_buffer_area_pct slvt_cells_pct) \
	$(call target_selftest,pdcch_top,place,cells,hold_and_slvt,hold_buffer_area_pct slvt_cells_pct) \
	$(call target_selftest,pdcch_slice,cts,clock,late_sink,insertion_max_ps skew_ps) \
	$(call target_selftest,pdcch_top,cts,clock,late_sink,tap_spread_ps levels_insertion_max_ps levels_skew_ps) \
	exit $$status
