# OWN CHECKS OF THE ECO'D TOP
# The project's own checks of release 1.0, run on the 1.1 top. The databases are read in place and never made
# here, and every result goes under build/eco_checks/TOP, where TOP is eco or release. ECO_CHECKS_TOP = release
# points every input at the 1.0 top, its RTL and its sign-off run instead, so that the checks can be tried
# before the 1.1 top's database exists. Each input can also be named on its own.
.PHONY: own-checks-eco own-checks-eco-selftest check-floorplan-eco check-floorplan-eco-selftest check-chains-eco \
	check-chains-eco-selftest scan-shift-top-eco scan-shift-top-eco-selftest sim-no-x-eco sim-no-x-eco-selftest \
	targets-top-eco targets-top-eco-selftest flat-timing-eco flat-timing-eco-selftest ir-split-eco equiv-top-eco equiv-top-eco-selftest

ECO_CHECKS_TOP ?= eco
ifeq ($(filter eco release,$(ECO_CHECKS_TOP)),)
$(error ECO_CHECKS_TOP must be eco or release, not '$(ECO_CHECKS_TOP)')
endif
ECO_CHECKS_DIR = $(BUILD)/eco_checks/$(ECO_CHECKS_TOP)
# $(call eco_or_release,ECO_VALUE,RELEASE_VALUE)
eco_or_release = $(if $(filter release,$(ECO_CHECKS_TOP)),$(2),$(1))

# INPUTS
ECO_CHECK_TOP_DB ?= $(call eco_or_release,$(ECO_DIR)/final.odb,$(TOP_DIR)/final.odb)
ECO_CHECK_SLICE_DB ?= $(SLICE_DIR)/final.odb
ECO_CHECK_DESIGN ?= $(call eco_or_release,designs/pdcch_top_eco.json,designs/pdcch_top.json)
# The folder that holds the design's rtl/, which the no-unknown bench links to.
ECO_CHECK_SOURCES ?= $(call eco_or_release,$(ECO_SRC),.)
ECO_CHECK_IR_SLICE ?= $(BUILD)/signoff/pdcch_slice
ECO_CHECK_IR_TOP ?= $(call eco_or_release,$(BUILD)/signoff/pdcch_top_eco,$(BUILD)/signoff/pdcch_top)
ECO_CHECK_IR_TOP_LIMITS ?= $(call eco_or_release,signoff/pdcch_top_eco.limits.toml,signoff/pdcch_top.limits.toml)
# The design that the top's report names, the top module of both configurations
ECO_CHECK_IR_TOP_DESIGN ?= pdcch_top
# A miss passes only where this list names its key in the first column, as for targets-top.
ECO_CHECK_PENDING ?= signoff/pending

eco_check_sources_ready = $(if $(filter $(ECO_SRC),$(ECO_CHECK_SOURCES)),$(ECO_SRC)/ready)
eco_check_need = @test -f $(1) || { echo "$@: no $(1)" ; exit 1 ; }

# Misses of a figure file that the pending list does not name; empty when each is named.
# $(call eco_check_unlisted,FIGURES)
eco_check_unlisted = $$(for key in $$(sed -n 's/^missed //p' $(1)) ; do \
	  [ "$$key" = misses ] || awk -v key=$$key '$$1 == key { found = 1 } END { exit !found }' $(ECO_CHECK_PENDING) || \
	  echo $$key ; done)

# FLOORPLAN
# The check of the placed 1.0 levels, on a final database. Fill and decap cells are taken out in memory first,
# because they fill every row at the final stage and the utilization figures count placed cells only.
ECO_FLOORPLAN_OUT = $(ECO_CHECKS_DIR)/floorplan

# $(call eco_floorplan,DATABASE,LOG,EDIT)
eco_floorplan = LEVEL=pdcch_top DB_IN=$(1) CONFIG=flow/pdcch_top/config.mk CHECK_EDIT=scripts/remove_fill.tcl \
	$(if $(3),FLOORPLAN_EDIT=$(3)) $(call pnr_script,scripts/check_floorplan.tcl) > $(2) 2>&1

check-floorplan-eco:
	$(call eco_check_need,$(ECO_CHECK_TOP_DB))
	@mkdir -p $(ECO_FLOORPLAN_OUT)
	@$(call eco_floorplan,$(ECO_CHECK_TOP_DB),$(ECO_FLOORPLAN_OUT)/check.log) ; status=$$? ; \
	grep -v "^\(generated-by\|read \)" $(ECO_FLOORPLAN_OUT)/check.log ; \
	if [ $$status -ne 0 ] && grep -q "^missed " $(ECO_FLOORPLAN_OUT)/check.log ; then \
	  unlisted=$(call eco_check_unlisted,$(ECO_FLOORPLAN_OUT)/check.log) ; \
	  if [ -z "$$unlisted" ] ; then echo "check-floorplan-eco: every miss is listed in $(ECO_CHECK_PENDING)" ; status=0 ; \
	  else echo "check-floorplan-eco: not listed in $(ECO_CHECK_PENDING):$$(echo $$unlisted | sed 's/^/ /')" ; fi ; \
	fi ; exit $$status

# The north-east slice is moved onto the spine's cells, so the check must find cells inside its keep-out.
check-floorplan-eco-selftest:
	$(call eco_check_need,$(ECO_CHECK_TOP_DB))
	@mkdir -p $(ECO_FLOORPLAN_OUT)
	@$(call eco_floorplan,$(ECO_CHECK_TOP_DB),$(ECO_FLOORPLAN_OUT)/selftest.log,tests/cases/targets/move_slice.tcl) ; \
	status=$$? ; grep "^\(fill_cells_removed\|keepout_intrusions\|missed\)" $(ECO_FLOORPLAN_OUT)/selftest.log ; \
	if [ $$status -eq 0 ] ; then echo "check_floorplan passed a moved slice" ; exit 1 ; fi ; \
	grep -q "^missed.* keepout_intrusions" $(ECO_FLOORPLAN_OUT)/selftest.log || \
	  { echo "check_floorplan failed the moved slice for another reason" ; exit 1 ; } ; \
	echo "check_floorplan failed the moved slice, as it must"

# CHAIN STRUCTURE
# The slice's chains give the lengths through the slices. The 1.0 top is traced as well, as the reference for
# each chain's length.
ECO_CHAINS_OUT = $(ECO_CHECKS_DIR)/chains
ECO_CHAIN_FIGURES = ^(chains|chain_length|chain_domain|chain_ends|chain_port|reset_sync|sync_flops|scan_enable|unscanned|unchained|excluded|lockup|missed|edit)

# $(call eco_chain_tables,OUT)
define eco_chain_tables
	$(call eco_check_need,$(ECO_CHECK_SLICE_DB))
	$(call eco_check_need,$(ECO_CHECK_TOP_DB))
	@mkdir -p $(1)
	@rm -f $(1)/slice_chains.txt
	@$(call check_chains,pdcch_slice,$(ECO_CHECK_SLICE_DB),$(SCAN_SLICE_CHAINS),$(1)/slice.log,\
	  CHAINS_OUT=$(1)/slice_chains.txt) || { grep -E '$(ECO_CHAIN_FIGURES)' $(1)/slice.log ; exit 1 ; }
endef

check-chains-eco:
	$(call eco_chain_tables,$(ECO_CHAINS_OUT))
	@rm -f $(ECO_CHAINS_OUT)/top_chains.txt
	@echo "level pdcch_top, $(ECO_CHECK_TOP_DB)"
	@$(call check_chains,pdcch_top,$(ECO_CHECK_TOP_DB),$(SCAN_TOP_CHAINS),$(ECO_CHAINS_OUT)/top.log,\
	  BLOCK_CHAINS=$(ECO_CHAINS_OUT)/slice_chains.txt CHAINS_OUT=$(ECO_CHAINS_OUT)/top_chains.txt) ; status=$$? ; \
	grep -E '$(ECO_CHAIN_FIGURES)' $(ECO_CHAINS_OUT)/top.log ; exit $$status

# The chain check must find the faults that check-chains-selftest makes, on this database.
check-chains-eco-selftest:
	$(call eco_chain_tables,$(ECO_CHAINS_OUT)/selftest)
	@$(call check_chains,pdcch_top,$(ECO_CHECK_TOP_DB),$(SCAN_TOP_CHAINS),$(ECO_CHAINS_OUT)/selftest/top.log,\
	  CHECK_EDIT=tests/cases/check_chains/break_chains.tcl BLOCK_CHAINS=$(ECO_CHAINS_OUT)/selftest/slice_chains.txt) ; \
	status=$$? ; grep -E '^(edit|missed)' $(ECO_CHAINS_OUT)/selftest/top.log ; \
	if [ $$status -eq 0 ] ; then echo "check_chains passed a bad chain set" ; exit 1 ; fi ; \
	for key in $(CHAINS_SELFTEST_MISSES) ; do \
	  grep -q "^missed.* $$key\( \|$$\)" $(ECO_CHAINS_OUT)/selftest/top.log || { echo "check_chains missed $$key" ; exit 1 ; } ; \
	done ; \
	echo "check_chains failed the bad chain set, as it must"

# SHIFT SIMULATION
# Netlists are written from the databases whenever a database's content changes.
ECO_SCAN_OUT = $(ECO_CHECKS_DIR)/scan
ECO_SCAN_TOP_NETLIST = $(ECO_SCAN_OUT)/pdcch_top.v
ECO_SCAN_SLICE_NETLIST = $(ECO_SCAN_OUT)/pdcch_slice.v
# The pclk chain, which holds the register bank and its configuration check
ECO_SCAN_BROKEN_CHAIN ?= 35

# $(call eco_check_netlist,LEVEL,DATABASE_VARIABLE)
define eco_check_netlist
$(ECO_SCAN_OUT)/$(1).stamp: FORCE
	$$(call eco_check_need,$$($(2)))
	$$(call stamp,$$($(2)) flow/scripts/write_netlist.tcl,$$($(2)))

$(ECO_SCAN_OUT)/$(1).v: $(ECO_SCAN_OUT)/$(1).stamp
	@echo "netlist: $(1) from $$($(2)), log in $$@.log"
	@DB_IN=$$($(2)) NETLIST_OUT=$$@.new $$(call pnr_script,flow/scripts/write_netlist.tcl) > $$@.log 2>&1 || \
	  { tail -20 $$@.log ; exit 1 ; }
	@mv $$@.new $$@
endef
$(eval $(call eco_check_netlist,pdcch_top,ECO_CHECK_TOP_DB))
$(eval $(call eco_check_netlist,pdcch_slice,ECO_CHECK_SLICE_DB))

scan-shift-top-eco: $(ECO_SCAN_TOP_NETLIST) $(ECO_SCAN_SLICE_NETLIST)
	$(call scan_shift,pdcch_top,$(ECO_SCAN_TOP_NETLIST) $(ECO_SCAN_SLICE_NETLIST),$(SCAN_TOP_CHAINS),$(ECO_SCAN_OUT)/shift_top)
	@grep -h '^chain_$(ECO_SCAN_BROKEN_CHAIN)_length' $(ECO_SCAN_OUT)/shift_top/trace.txt

# The middle flop of the pclk chain takes the scan input of the flop before it, as in scan-shift-top-selftest.
scan-shift-top-eco-selftest: $(ECO_SCAN_TOP_NETLIST) $(ECO_SCAN_SLICE_NETLIST)
	$(call shift_selftest,pdcch_top,$(ECO_SCAN_TOP_NETLIST),$(ECO_SCAN_SLICE_NETLIST),$(SCAN_TOP_CHAINS),$(ECO_SCAN_BROKEN_CHAIN),$(ECO_SCAN_OUT)/shift_top_selftest)

# UNKNOWN CONTROL OUTPUTS
# The no-unknown bench reads designs/pdcch_top.json, rtl/ and its own bench from the folder it runs in. It runs
# from a folder of its own, whose design file lists the design's files under rtl/ and whose rtl/ links to the
# design's sources.
ECO_NO_X_OUT = $(ECO_CHECKS_DIR)/no_x

# $(call eco_no_x,FOLDER,ARGUMENTS)
define eco_no_x
	@rm -rf $(1)
	@mkdir -p $(1)/designs
	@sed -E 's#"([^"]*/)?rtl/#"rtl/#' $(ECO_CHECK_DESIGN) > $(1)/designs/pdcch_top.json
	@ln -s $(abspath $(ECO_CHECK_SOURCES))/rtl $(1)/rtl
	@ln -s $(CURDIR)/tools $(CURDIR)/tests $(1)/
	@echo "no-unknown bench: $(ECO_CHECK_DESIGN), sources in $(ECO_CHECK_SOURCES)"
	@cd $(1) && OUT=logs SIMULATE='$(SIM_RUN)' THREADS=$(NO_X_THREADS) UNDRIVEN=$(NO_X_UNDRIVEN) \
	  bash tests/four_state_x/run_no_x.sh $(2)
endef

sim-no-x-eco: $(eco_check_sources_ready)
	$(call eco_no_x,$(ECO_NO_X_OUT))

# The bench must fail on a copy of the design's top with one control output left open.
sim-no-x-eco-selftest: $(eco_check_sources_ready)
	$(call eco_no_x,$(ECO_NO_X_OUT)_selftest,--selftest)

# TARGETS BEYOND SIGN-OFF
# The top's floorplan, cell and clock targets, as targets-top judges them on the 1.0 top's final database.
ECO_TARGETS_OUT = $(ECO_CHECKS_DIR)/targets
eco_target_settings = FLOW_HOME=$(FLOW_HOME) TARGET_THREADS=$(THREADS) TARGET_STAGE=final DB_IN=$(ECO_CHECK_TOP_DB) \
	TARGET_LIBS="$(TARGET_LIBS) $(SLICE_DIR)/views/pdcch_slice_slow.lib" TARGET_SDC=$(TOP_SDC) \
	TARGET_BLOCK_REPORT=$(SLICE_DIR)/reports/$(TARGETS_SLICE_STAGE)_slow.txt

targets-top-eco:
	$(call eco_check_need,$(ECO_CHECK_TOP_DB))
	@mkdir -p $(ECO_TARGETS_OUT)
	@status=0 ; out=$(ECO_TARGETS_OUT)/pdcch_top ; rm -f $$out.txt $$out.parts $$out.results ; \
	for part in floorplan cells clock ; do \
	  rm -f $${out}_$$part.txt ; \
	  $(eco_target_settings) TARGET_OUT=$${out}_$$part.txt $(call pnr_script,scripts/target_$$part.tcl) > $${out}_$$part.log 2>&1 ; \
	  result=$$? ; \
	  if [ $$result -eq 0 ] ; then verdict=pass ; \
	  elif grep -q "^missed " $${out}_$$part.txt 2>/dev/null ; then verdict=miss ; \
	  else verdict=error ; status=2 ; grep -h -m 3 "Error\|ERROR" $${out}_$$part.log ; fi ; \
	  [ $$result -eq 0 ] || [ $$status -ne 0 ] || status=1 ; \
	  cat $${out}_$$part.txt >> $$out.parts 2>/dev/null ; echo "result_$$part $$verdict" >> $$out.results ; \
	done ; \
	{ echo "level pdcch_top" ; echo "stage final" ; echo "database $(ECO_CHECK_TOP_DB)" ; \
	  grep -v "^\(level\|stage\|database\|misses\|missed\) " $$out.parts | awk '!seen[$$1]++' ; \
	  cat $$out.results ; missed=$$(sed -n 's/^missed //p' $$out.parts) ; [ -z "$$missed" ] || echo missed $$missed ; \
	} > $$out.txt ; rm -f $$out.parts $$out.results ; \
	cat $$out.txt ; \
	if [ $$status -eq 1 ] ; then \
	  unlisted=$(call eco_check_unlisted,$(ECO_TARGETS_OUT)/pdcch_top.txt) ; \
	  if [ -z "$$unlisted" ] ; then echo "targets: every miss is listed in $(ECO_CHECK_PENDING)" ; status=0 ; \
	  else echo "targets: not listed in $(ECO_CHECK_PENDING):$$(echo $$unlisted | sed 's/^/ /')" ; fi ; \
	fi ; exit $$status

# The floorplan script runs on an edited copy of the database, held in its own session, and must miss the keys
# that targets-selftest expects of that edit. The cell and clock edits of targets-selftest are left out, because
# they fail on a final database before any figure: the clock buffers there are dont_touch, and the unrouted
# buffers of the late sink stop the extraction.
ECO_TARGETS_SELFTESTS = floorplan:move_slice:channel_east_um,spine_north_um

targets-top-eco-selftest:
	$(call eco_check_need,$(ECO_CHECK_TOP_DB))
	@mkdir -p $(ECO_TARGETS_OUT)/selftest
	@status=0 ; \
	for case in $(ECO_TARGETS_SELFTESTS) ; do \
	  part=$${case%%:*} ; rest=$${case#*:} ; edit=$${rest%%:*} ; keys=$$(echo $${rest#*:} | tr , ' ') ; \
	  out=$(ECO_TARGETS_OUT)/selftest/$$part ; rm -f $$out.txt ; \
	  $(eco_target_settings) TARGET_EDIT=tests/cases/targets/$$edit.tcl TARGET_OUT=$$out.txt \
	    $(call pnr_script,scripts/target_$$part.tcl) > $$out.log 2>&1 ; \
	  result=$$? ; missed=" $$(sed -n 's/^missed //p' $$out.txt 2>/dev/null) " ; caught=$$result ; \
	  for key in $$keys ; do case "$$missed" in *" $$key "*) ;; *) caught=0 ;; esac ; done ; \
	  if [ $$caught -ne 0 ] ; then echo "selftest $$part $$edit: missed$${missed% }, as it must" ; \
	  else echo "selftest $$part $$edit: exit $$result, missed$${missed% }, expected $$keys" ; status=1 ; fi ; \
	done ; exit $$status

# FLAT TIMING
# flat-timing and its self-test in a folder of their own, with the top's netlist and parasitics from the
# checked database and the slice's from its final one.
eco_flat = $(MAKE) --no-print-directory FLAT_DIR=$(ECO_CHECKS_DIR)/flat FLAT_TOP_DB=$(ECO_CHECK_TOP_DB) \
	FLAT_SLICE_DB=$(ECO_CHECK_SLICE_DB) $(1)

flat-timing-eco:
	$(call eco_check_need,$(ECO_CHECK_TOP_DB))
	@$(call eco_flat,flat-timing)

flat-timing-eco-selftest:
	$(call eco_check_need,$(ECO_CHECK_TOP_DB))
	@$(call eco_flat,flat-timing-selftest)

# DROP SPLIT
# The slice's and the top's drops from the sign-off output folders of their ir runs, each held to its own
# locked limit and the sum to the specification's.
ir-split-eco:
	@mkdir -p $(ECO_CHECKS_DIR)
	@$(ir_split) --top-limits $(ECO_CHECK_IR_TOP_LIMITS) --top-design $(ECO_CHECK_IR_TOP_DESIGN) $(ECO_CHECK_IR_SLICE) $(ECO_CHECK_IR_TOP) \
	  > $(ECO_CHECKS_DIR)/ir_split.txt ; status=$$? ; cat $(ECO_CHECKS_DIR)/ir_split.txt ; exit $$status

# EQUIVALENCE
# equiv-top in a folder of its own, with a design file under the top's name that lists the design's sources,
# so that its reference and hints are synthesized from them. The checker refuses paths through symbolic links,
# so the folder is the resolved one.
ECO_EQUIV_OUT = $(shell readlink -m $(ECO_CHECKS_DIR))/equiv
# The self-test proves the 1.0 top's database against the 1.1 sources, which must differ.
ECO_EQUIV_SELFTEST_DB ?= $(TOP_DIR)/final.odb

# $(call eco_equiv,FOLDER,DESIGN,DATABASE,ENVIRONMENT)
define eco_equiv
	$(call eco_check_need,$(3))
	@mkdir -p $(1)/designs
	@cp $(2) $(1)/designs/pdcch_top.json
	@echo "equivalence: $(3) against the sources of $(2)"
	@$(4) $(MAKE) --no-print-directory DESIGNS=$(1)/designs EQUIV_DIR=$(1) EQUIV_TOP_DB=$(3) EQUIV_TOP_NETLIST= equiv-top
endef

equiv-top-eco: $(eco_check_sources_ready)
	$(call eco_equiv,$(ECO_EQUIV_OUT),$(ECO_CHECK_DESIGN),$(ECO_CHECK_TOP_DB))

equiv-top-eco-selftest: $(ECO_SRC)/ready
	$(call eco_equiv,$(ECO_EQUIV_OUT)_selftest,designs/pdcch_top_eco.json,$(ECO_EQUIV_SELFTEST_DB),EQUIV_EXPECT=different)

# ALL OF THEM
# Every check runs; the target fails if any did. As in the sign-off target, the checks are called as plain make.
ECO_OWN_CHECKS = check-floorplan-eco check-chains-eco scan-shift-top-eco sim-no-x-eco targets-top-eco flat-timing-eco \
	ir-split-eco equiv-top-eco
ECO_OWN_SELFTESTS = check-floorplan-eco-selftest check-chains-eco-selftest scan-shift-top-eco-selftest \
	sim-no-x-eco-selftest targets-top-eco-selftest flat-timing-eco-selftest equiv-top-eco-selftest

# $(call eco_check_all,TARGETS)
define eco_check_all
	@failed= ; \
	for check in $(1) ; do \
	  echo "own check $$check" ; make --no-print-directory $$check || failed="$$failed $$check" ; \
	done ; \
	if [ -n "$$failed" ] ; then echo "own checks on $(ECO_CHECKS_TOP) failed:$$failed" ; exit 1 ; fi ; \
	echo "own checks on $(ECO_CHECKS_TOP): $(words $(1)) passed"
endef

own-checks-eco:
	$(call eco_check_all,$(ECO_OWN_CHECKS))

own-checks-eco-selftest:
	$(call eco_check_all,$(ECO_OWN_SELFTESTS))
