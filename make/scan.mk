# SCAN CHECKS
# The chains are traced in each level's database and shifted in the simulator through the level's netlist.
# The databases default to the final stage; name another stage's database to check it (place.odb).
SCAN_DIR = $(BUILD)/scan
SCAN_SLICE_DB ?= $(SLICE_DIR)/final.odb
SCAN_TOP_DB ?= $(TOP_DIR)/final.odb
SCAN_THREADS ?= 4

# The test plan's chain counts: eight a slice, and the top's 36 scan ports.
SCAN_SLICE_CHAINS = 8
SCAN_TOP_CHAINS = 36
scan_exclude = $(shell sed -n 's/^export SCAN_EXCLUDE *= *//p' flow/$(1)/config.mk)

SCAN_SLICE_NETLIST = $(SCAN_DIR)/pdcch_slice_$(basename $(notdir $(SCAN_SLICE_DB))).v
SCAN_TOP_NETLIST = $(SCAN_DIR)/pdcch_top_$(basename $(notdir $(SCAN_TOP_DB))).v

.PHONY: scan-shift-slice scan-shift-top scan-shift-selftest scan-shift-top-selftest check-chains check-chains-selftest

# NETLISTS
$(SCAN_SLICE_NETLIST): $(SCAN_SLICE_DB) flow/scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@DB_IN=$< NETLIST_OUT=$@ $(call pnr_script,flow/scripts/write_netlist.tcl) > $@.log 2>&1 || { tail -20 $@.log ; exit 1 ; }

$(SCAN_TOP_NETLIST): $(SCAN_TOP_DB) flow/scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@DB_IN=$< NETLIST_OUT=$@ $(call pnr_script,flow/scripts/write_netlist.tcl) > $@.log 2>&1 || { tail -20 $@.log ; exit 1 ; }

# SHIFT SIMULATION
# $(call scan_shift,LEVEL,NETLISTS,CHAINS,OUT)
define scan_shift
	@mkdir -p $(4)
	@python3 scripts/scan_chains.py $(addprefix --netlist ,$(2)) --top $(1) --chains $(3) \
	  --table $(4)/chains.txt > $(4)/trace.txt || { tail -5 $(4)/trace.txt ; exit 1 ; }
	@SIMULATE='$(SIM_RUN)' LEVEL=$(1) NETLISTS='$(2)' TABLE=$(4)/chains.txt OUT=$(4) FLOW_HOME=$(FLOW_HOME) \
	  THREADS=$(SCAN_THREADS) bash scripts/scan_shift.sh
	@grep -h '^chains_shift_cycles_max' $(4)/shift.log
endef

scan-shift-slice: $(SCAN_SLICE_NETLIST)
	$(call scan_shift,pdcch_slice,$(SCAN_SLICE_NETLIST),$(SCAN_SLICE_CHAINS),$(SCAN_DIR)/shift_slice)

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	$(call scan_shift,pdcch_top,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(SCAN_TOP_CHAINS),$(SCAN_DIR)/shift_top)

# The middle flop of a chain's own part takes the scan input of the flop before it, in a copy of the level's
# netlist. The bench keeps the good netlist's table, so it must see that chain one cycle short and of the other
# polarity, and pass every other chain.
# $(call shift_selftest,LEVEL,NETLIST,OTHER_NETLISTS,CHAINS,BROKEN_CHAIN,OUT)
define shift_selftest
	@mkdir -p $(6)
	@python3 scripts/scan_chains.py $(addprefix --netlist ,$(2) $(3)) --top $(1) --chains $(4) \
	  --table $(6)/chains.txt --break-chain $(5) --broken-netlist $(6)/$(1)_broken.v > $(6)/trace.txt
	@grep -E '^(broken|bypassed)_' $(6)/trace.txt
	@SIMULATE='$(SIM_RUN)' LEVEL=$(1) NETLISTS='$(6)/$(1)_broken.v $(3)' \
	  TABLE=$(6)/chains.txt OUT=$(6) FLOW_HOME=$(FLOW_HOME) \
	  THREADS=$(SCAN_THREADS) bash scripts/scan_shift.sh > $(6)/run.txt 2>&1 ; \
	status=$$? ; grep -E '^(chain_$(5)_|chains_passed|scan_shift_fail)' $(6)/run.txt ; \
	if [ $$status -eq 0 ] ; then echo "scan shift passed a broken chain" ; exit 1 ; fi ; \
	grep -q '^chain_$(5)_pass 0$$' $(6)/run.txt && \
	  grep -q '^chains_passed $(shell expr $(4) - 1)$$' $(6)/run.txt && \
	  echo "scan shift failed the broken chain, as it must"
endef

SCAN_BROKEN_CHAIN = 3
scan-shift-selftest: $(SCAN_SLICE_NETLIST)
	$(call shift_selftest,pdcch_slice,$<,,$(SCAN_SLICE_CHAINS),$(SCAN_BROKEN_CHAIN),$(SCAN_DIR)/shift_selftest)

# Top chain 12 runs through chain 4 of u_slice1, a lockup latch and its share of the spine's flops, and is cut in
# that share.
SCAN_TOP_BROKEN_CHAIN = 12
scan-shift-top-selftest: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)
	$(call shift_selftest,pdcch_top,$(SCAN_TOP_NETLIST),$(SCAN_SLICE_NETLIST),$(SCAN_TOP_CHAINS),$(SCAN_TOP_BROKEN_CHAIN),$(SCAN_DIR)/shift_top_selftest)

# CHAIN STRUCTURE
# $(call check_chains,LEVEL,DATABASE,CHAINS,LOG,EXTRA)
check_chains = DB_IN=$(2) SCAN_EXCLUDE='$(call scan_exclude,$(1))' EXPECTED_CHAINS=$(3) $(5) \
	$(call pnr_script,scripts/check_chains.tcl) > $(4) 2>&1

check-chains: $(SCAN_SLICE_DB) $(SCAN_TOP_DB)
	@mkdir -p $(SCAN_DIR)
	@echo "level pdcch_slice"
	@$(call check_chains,pdcch_slice,$(SCAN_SLICE_DB),$(SCAN_SLICE_CHAINS),$(SCAN_DIR)/check_slice.log,\
	  CHAINS_OUT=$(SCAN_DIR)/check_slice_chains.txt) ; status=$$? ; \
	grep -E '^(chains|chain_length|chain_domain|chain_ends|chain_port|reset_sync|sync_flops|scan_enable|unscanned|unchained|excluded|lockup|missed)' \
	  $(SCAN_DIR)/check_slice.log ; exit $$status
	@echo "level pdcch_top"
	@$(call check_chains,pdcch_top,$(SCAN_TOP_DB),$(SCAN_TOP_CHAINS),$(SCAN_DIR)/check_top.log,\
	  BLOCK_CHAINS=$(SCAN_DIR)/check_slice_chains.txt CHAINS_OUT=$(SCAN_DIR)/check_top_chains.txt) ; status=$$? ; \
	grep -E '^(chains|chain_length|chain_domain|chain_ends|chain_port|reset_sync|sync_flops|scan_enable|unscanned|unchained|excluded|lockup|missed)' \
	  $(SCAN_DIR)/check_top.log ; exit $$status

# The top's database is edited in memory: a synchronizer's first stage ends a chain, a reset synchronizer
# and a pclk flop join clk chains, a scan flop goes back to a plain flop and one chain is cut. The slice's own
# check only gives the lengths of the chains through the slices, so its verdict is not needed here.
CHAINS_SELFTEST_MISSES = chains chains_broken chain_domain_crossings chain_ends_on_sync_first_stage \
	reset_sync_in_chain unscanned_flops
check-chains-selftest: $(SCAN_SLICE_DB) $(SCAN_TOP_DB)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/check_selftest_slice_chains.txt
	@$(call check_chains,pdcch_slice,$(SCAN_SLICE_DB),$(SCAN_SLICE_CHAINS),$(SCAN_DIR)/check_selftest_slice.log,\
	  CHAINS_OUT=$(SCAN_DIR)/check_selftest_slice_chains.txt) ; \
	test -s $(SCAN_DIR)/check_selftest_slice_chains.txt || { tail -5 $(SCAN_DIR)/check_selftest_slice.log ; exit 1 ; }
	@$(call check_chains,pdcch_top,$(SCAN_TOP_DB),$(SCAN_TOP_CHAINS),$(SCAN_DIR)/check_selftest.log,\
	  CHECK_EDIT=tests/cases/check_chains/break_chains.tcl BLOCK_CHAINS=$(SCAN_DIR)/check_selftest_slice_chains.txt) ; \
	status=$$? ; grep -E '^(edit|missed)' $(SCAN_DIR)/check_selftest.log ; \
	if [ $$status -eq 0 ] ; then echo "check_chains passed a bad chain set" ; exit 1 ; fi ; \
	for key in $(CHAINS_SELFTEST_MISSES) ; do \
	  grep -q "^missed.* $$key\( \|$$\)" $(SCAN_DIR)/check_selftest.log || { echo "check_chains missed $$key" ; exit 1 ; } ; \
	done ; \
	echo "check_chains failed the bad chain set, as it must"
