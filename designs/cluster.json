{
  "top": "tfe_cluster",
  "files": [
    "rtl/common/tfe_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/slice/bist_controller.sv",
    "rtl/slice/derivative_lod.sv",
    "rtl/slice/descriptor_ram.sv",
    "rtl/slice/descriptor_read.sv",
    "rtl/slice/fifo_bank_ram.sv",
    "rtl/slice/fp32_to_fixed.sv",
    "rtl/slice/latency_fifo.sv",
    "rtl/slice/leading_one.sv",
    "rtl/slice/line_merge.sv",
    "rtl/slice/quad_input.sv",
    "rtl/slice/rate_lookup.sv",
    "rtl/slice/rate_map_ram.sv",
    "rtl/slice/request_queue.sv",
    "rtl/slice/sram_collar.sv",
    "rtl/slice/texel_address.sv",
    "rtl/slice/tfe_slice.sv",
    "rtl/spine/apb_registers.sv",
    "rtl/spine/bist_scheduler.sv",
    "rtl/spine/handshake_sync.sv",
    "rtl/spine/l1_crossbar.sv",
    "rtl/spine/lane_output.sv",
    "rtl/spine/link_queue.sv",
    "rtl/spine/map_loader.sv",
    "rtl/spine/reset_flag.sv",
    "rtl/spine/reset_sync.sv",
    "rtl/spine/tfe_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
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
    "top": "tfe_tb",
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=merge",
      "+test=backpressure",
      "+test=load",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=bist",
      "+test=bist_fault",
      "+test=apb_errors",
      "+test=random +seed=7",
      "+test=reset_races"
    ],
    "files": [
      "tb/tfe_bench_pkg.sv",
      "tb/tfe_apb_master.sv",
      "tb/tfe_filter_model.sv",
      "tb/tfe_l1_model.sv",
      "tb/tfe_quad_driver.sv",
      "tb/tfe_scoreboard.sv",
      "tb/tfe_tb.sv"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tfe_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeregfile_128x64",
    "tfe_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lanes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}