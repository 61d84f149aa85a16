# LIBRARIES
# Synthesis maps at the slow corner (SS, 0.63 V, 100 C) to RVT and LVT; SLVT is left to named paths in repair.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
SYNTH_CELL_LIBS = $(foreach vt,RVT LVT,\
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MEMORY_LIBS = $(ASAP7_LIB_DIR)/fakeram_256x64.lib $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
MEMORY_LEFS = $(ASAP7_LEF_DIR)/fakeram_256x64.lef $(ASAP7_LEF_DIR)/fakeregfile_64x64.lef

# CELLS BARRED
# The kit's unroutable small cells, scan flops and clock gates (placed only by the scan swap and the RTL),
# and flops without a scan twin (DFFHQx4, DFFLQx4) or that would be latches.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
SYNTH_DONT_USE = $(FLOW_DONT_USE) DHL* DLL*

# SYNTHESIS
# Kept modules keep their instance path on every cell, so the floorplan can find a unit's cells by name.
SLICE_KEEP_MODULES = slice_reader slice_derot slice_chest slice_combiner slice_tracker slice_ctrl slice_lane
TOP_KEEP_MODULES = spine_beam spine_beam_input spine_regs spine_regs_apb spine_regs_bank spine_regs_commit \
	spine_regs_status spine_cpe spine_loops spine_llr
