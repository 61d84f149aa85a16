{
  "top": "pdcch_top",
  "files": [
    "rtl/common/pdcch_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1r1w_64x64.sv",
    "rtl/common/sram_sp_256x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/pdcch_slice.sv",
    "rtl/slice/slice_chest.sv",
    "rtl/slice/slice_chest_counts.sv",
    "rtl/slice/slice_chest_cpe.sv",
    "rtl/slice/slice_chest_delay.sv",
    "rtl/slice/slice_chest_dmrs.sv",
    "rtl/slice/slice_chest_filter.sv",
    "rtl/slice/slice_chest_history.sv",
    "rtl/slice/slice_chest_smoother.sv",
    "rtl/slice/slice_combiner.sv",
    "rtl/slice/slice_ctrl.sv",
    "rtl/slice/slice_derot.sv",
    "rtl/slice/slice_reader.sv",
    "rtl/slice/slice_tracker.sv",
    "rtl/spine/pdcch_spine.sv",
    "rtl/spine/spine_beam.sv",
    "rtl/spine/spine_beam_input.sv",
    "rtl/spine/spine_cpe.sv",
    "rtl/spine/spine_cpe_cordic.sv",
    "rtl/spine/spine_llr.sv",
    "rtl/spine/spine_llr_fifo.sv",
    "rtl/spine/spine_loops.sv",
    "rtl/spine/spine_regs.sv",
    "rtl/spine/spine_regs_apb.sv",
    "rtl/spine/spine_regs_bank.sv",
    "rtl/spine/spine_regs_commit.sv",
    "rtl/spine/spine_regs_status.sv",
    "rtl/top/pdcch_top.sv"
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
      "tb/pdcch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=coresets3",
      "+case=durations",
      "+case=edges",
      "+case=burst_length",
      "+case=withheld",
      "+case=pressure",
      "+case=reset_core,reset_pulse",
      "+case=reset_apb,apb_clear",
      "+case=commit",
      "+case=registers",
      "+case=phase_limits,doppler"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pdcch_model.py",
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
