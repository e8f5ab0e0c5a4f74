{
  "top": "bangor_bae",
  "files": [
    "rtl/bae_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/clock_reset.sv",
    "rtl/axi_lite_slave.sv",
    "rtl/register_file.sv",
    "rtl/prefix_adder.sv",
    "rtl/plan_memory.sv",
    "rtl/dwell_sequencer.sv",
    "rtl/tod_counter.sv",
    "rtl/tod_dpll.sv",
    "rtl/product_sum.sv",
    "rtl/loop_compare.sv",
    "rtl/input_station.sv",
    "rtl/output_station.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/link_receiver.sv",
    "rtl/beam_fifo.sv",
    "rtl/nco_bank.sv",
    "rtl/read_ahead_lane.sv",
    "rtl/dwell_control.sv",
    "rtl/farrow_interpolator.sv",
    "rtl/sample_formatter.sv",
    "rtl/stamp_unit.sv",
    "rtl/event_counter_bank.sv",
    "rtl/channel_registers.sv",
    "rtl/bae_channel.sv",
    "rtl/bangor_bae.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bangor_bae_tb",
    "files": [
      "tb/bae_tb_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/bae_reference.sv",
      "tb/bangor_bae_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=loop",
      "+test=plan",
      "+test=fifo",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=dpll",
      "+test=axi",
      "+test=fifo_edge",
      "+test=plan_near_zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bae_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "bae_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bangor_bae.cfg.tcl",
    "sdc": [
      "constraints/bangor_bae_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
