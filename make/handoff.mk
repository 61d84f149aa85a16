# HAND-OFF VIEWS
# Each level's GDS, netlist, extracted SPEF for each corner and SDC by mode, and the slice's abstract and timing
# views, gathered from the final stages into build/handoff/LEVEL.
.PHONY: handoff
HANDOFF_DIR = $(BUILD)/handoff

# $(call handoff_level,LEVEL)
define handoff_level
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@cp $(BUILD)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	@DB_IN=$(BUILD)/$(1)/final.odb NETLIST_OUT=$(HANDOFF_DIR)/$(1)/$(1).v \
	  $(call pnr_script,flow/scripts/write_netlist.tcl) > $(HANDOFF_DIR)/$(1)/netlist.log 2>&1 || \
	  { tail -20 $(HANDOFF_DIR)/$(1)/netlist.log ; exit 1 ; }
	@for corner in slow fast ; do cp $(BUILD)/$(1)/reports/final_$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef ; done
	@for mode in func shift ; do cp constraints/$(1)_$$mode.sdc $(HANDOFF_DIR)/$(1)/ ; done
endef

handoff: $(SLICE_DIR)/final.gds $(TOP_DIR)/final.gds
	$(call handoff_level,pdcch_slice)
	@cp constraints/pdcch_slice_budgets.sdc $(SLICE_VIEWS) $(HANDOFF_DIR)/pdcch_slice/
	$(call handoff_level,pdcch_top)
	@ls $(HANDOFF_DIR)/pdcch_slice $(HANDOFF_DIR)/pdcch_top
