{
  "top": "pdcch_top",
  "files": [
    "build/pdcch_top_eco/src/rtl/common/pdcch_pkg.sv",
    "build/pdcch_top_eco/src/rtl/common/clock_gate.sv",
    "build/pdcch_top_eco/src/rtl/common/reset_sync.sv",
    "build/pdcch_top_eco/src/rtl/common/sram_1r1w_64x64.sv",
    "build/pdcch_top_eco/src/rtl/common/sram_sp_256x64.sv",
    "build/pdcch_top_eco/src/rtl/common/sync_2ff.sv",
    "build/pdcch_top_eco/src/rtl/slice/pdcch_slice.sv",
    "build/pdcch_top_eco/src/rtl/slice/slice_chest.sv",
    "build/pdcch_top_eco/src/rtl/slice/slice_chest_counts.sv",
    "build/pdcch_top_eco/src/rtl/slice/slice_chest_cpe.sv",
    "build/pdcch_top_eco/src/rtl/slice/slice_chest_delay.sv",
    "build/pdcch_top_eco/src/rtl/slice/slice_chest_dmrs.sv",
    "build/pdcch_top_eco/src/rtl/slice/slice_chest_filter.sv",
    "build/pdcch_top_eco/src/rtl/slice/slice_chest_history.sv",
    "build/pdcch_top_eco/src/rtl/slice/slice_chest_smoother.sv",
    "build/pdcch_top_eco/src/rtl/slice/slice_combiner.sv",
    "build/pdcch_top_eco/src/rtl/slice/slice_ctrl.sv",
    "build/pdcch_top_eco/src/rtl/slice/slice_derot.sv",
    "build/pdcch_top_eco/src/rtl/slice/slice_reader.sv",
    "build/pdcch_top_eco/src/rtl/slice/slice_tracker.sv",
    "build/pdcch_top_eco/src/rtl/spine/pdcch_spine.sv",
    "build/pdcch_top_eco/src/rtl/spine/spine_beam.sv",
    "build/pdcch_top_eco/src/rtl/spine/spine_beam_input.sv",
    "build/pdcch_top_eco/src/rtl/spine/spine_cpe.sv",
    "build/pdcch_top_eco/src/rtl/spine/spine_cpe_cordic.sv",
    "build/pdcch_top_eco/src/rtl/spine/spine_llr.sv",
    "build/pdcch_top_eco/src/rtl/spine/spine_llr_fifo.sv",
    "build/pdcch_top_eco/src/rtl/spine/spine_loops.sv",
    "build/pdcch_top_eco/src/rtl/spine/spine_regs.sv",
    "build/pdcch_top_eco/src/rtl/spine/spine_regs_apb.sv",
    "build/pdcch_top_eco/src/rtl/spine/spine_regs_bank.sv",
    "build/pdcch_top_eco/src/rtl/spine/spine_regs_commit.sv",
    "build/pdcch_top_eco/src/rtl/spine/spine_regs_status.sv",
    "build/pdcch_top_eco/src/rtl/top/pdcch_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdcch_tb",
    "files": [
      "build/pdcch_top_eco/src/tb/pdcch_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/pdcch_top_eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=coresets3",
      "+case=durations,config_bounds",
      "+case=edges,config_overlap",
      "+case=burst_length,corr_tag,round_trip",
      "+case=withheld,timeout_short,timeout_short_all,timeout_stream",
      "+case=pressure",
      "+case=reset_core,reset_pulse,config_reset_core,snapshot_reset",
      "+case=reset_apb,apb_clear,config_reset_apb",
      "+case=commit,config_clear,commit_stream",
      "+case=registers,version",
      "+case=phase_limits,doppler"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/pdcch_top_eco/src/model/pdcch_model.py",
  "macros": [
    "pdcch_slice",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdcch_top/config.mk",
    "sdc": [
      "constraints/pdcch_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
