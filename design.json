{
  "top": "base_dft",
  "files": [
    "rtl/common/dft_pkg.sv",
    "rtl/common/sram_2048x39.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/cdc_sync.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/mbist_engine.sv",
    "rtl/quad/lane_input_cell.sv",
    "rtl/quad/lane_gate.sv",
    "rtl/quad/lane_gate_single.sv",
    "rtl/quad/lane_path.sv",
    "rtl/quad/lane_boundary.sv",
    "rtl/quad/lane_pattern_gen.sv",
    "rtl/quad/lane_compare.sv",
    "rtl/quad/lane_run_control.sv",
    "rtl/quad/lane_bitmap.sv",
    "rtl/quad/lane_record_queue.sv",
    "rtl/quad/lane_repair_send.sv",
    "rtl/quad/lane_channel.sv",
    "rtl/quad/lane_link.sv",
    "rtl/quad/lane_quad.sv",
    "rtl/top/rfuse_64x16.sv",
    "rtl/top/wrapper_port.sv",
    "rtl/top/packet_port.sv",
    "rtl/top/link_master.sv",
    "rtl/top/command_engine.sv",
    "rtl/top/spare_allocator.sv",
    "rtl/top/fuse_sequencer.sv",
    "rtl/top/fail_log.sv",
    "rtl/top/bist_controller.sv",
    "rtl/top/lane_port_cells.sv",
    "rtl/top/base_dft.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "wrck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "wrstn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "base_dft_tb",
    "files": [
      "sim/sim_hooks_pkg.sv",
      "model/lane_test_model.sv",
      "tb/bench_report.sv",
      "tb/bench_if.sv",
      "tb/wsp_port.sv",
      "tb/wsp_driver.sv",
      "tb/dram_model.sv",
      "tb/host_model.sv",
      "tb/base_dft_bench.sv",
      "tb/base_dft_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=mission",
      "+test=patterns",
      "+test=bins",
      "+test=workload",
      "+test=records",
      "+test=repair",
      "+test=bist",
      "+test=wrapper",
      "+test=packets",
      "+test=reset_core",
      "+test=reset_wrapper",
      "+test=reset_fuse"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lane_test_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_2048x39",
    "rfuse_64x16",
    "lane_quad"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/base_dft/mission.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_bits_per_cycle",
    "claimed": 1536
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
