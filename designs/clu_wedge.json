{
  "top": "clu_wedge",
  "files": [
    "rtl/clu_pkg.sv",
    "rtl/clu_accumulate.sv",
    "rtl/clu_assign.sv",
    "rtl/clu_cell_buffers.sv",
    "rtl/clu_clock_gate.sv",
    "rtl/clu_distance.sv",
    "rtl/clu_fill.sv",
    "rtl/clu_hist_banks.sv",
    "rtl/clu_min_tree.sv",
    "rtl/clu_readout.sv",
    "rtl/clu_record_store.sv",
    "rtl/clu_regfile_128x64.sv",
    "rtl/clu_regfile_32x46.sv",
    "rtl/clu_seed_finder.sv",
    "rtl/clu_sram_256x64.sv",
    "rtl/clu_wedge.sv",
    "rtl/clu_wedge_input.sv",
    "rtl/clu_wedge_output.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "clu_top_tb",
    "files": [
      "rtl/clu_apb_regs.sv",
      "rtl/clu_clamp.sv",
      "rtl/clu_core_regs.sv",
      "rtl/clu_input_stage.sv",
      "rtl/clu_merge_stage.sv",
      "rtl/clu_output_stage.sv",
      "rtl/clu_power_ctrl.sv",
      "rtl/clu_reset_sync.sv",
      "rtl/clu_router.sv",
      "rtl/clu_spine_stage.sv",
      "rtl/clu_sync.sv",
      "rtl/clu_top.sv",
      "rtl/clu_trailer_stage.sv",
      "rtl/clu_wedge_fifo.sv",
      "rtl/clu_wedge_iso.sv",
      "rtl/clu_word_fifo.sv",
      "tb/clu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_wedge0",
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=boundary",
      "+test=fifo_full",
      "+test=high_energy",
      "+test=smoothing",
      "+test=cap",
      "+test=config_change",
      "+test=backpressure",
      "+test=power_cycle",
      "+test=resets_alone",
      "+test=resets_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/clu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/clu_wedge/config.mk",
    "sdc": [
      "flow/clu_wedge/clu_wedge.sdc",
      "flow/clu_wedge/clu_wedge_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
