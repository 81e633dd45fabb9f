{
  "top": "atu",
  "files": [
    "rtl/common/atu_clock_gate.sv",
    "rtl/common/atu_clock_mux.sv",
    "rtl/common/atu_reset_sync.sv",
    "rtl/common/atu_sync2.sv",
    "rtl/lane/atu_lane.sv",
    "rtl/lane/atu_lane_aligner.sv",
    "rtl/lane/atu_lane_counters.sv",
    "rtl/lane/atu_lane_descrambler.sv",
    "rtl/lane/atu_lane_deskew_fifo.sv",
    "rtl/lane/atu_lane_elastic_buffer.sv",
    "rtl/top/atu.sv",
    "rtl/top/atu_config.sv",
    "rtl/top/atu_deskew_control.sv",
    "rtl/top/atu_east.sv",
    "rtl/top/atu_entry_ram.sv",
    "rtl/top/atu_flit_buffer.sv",
    "rtl/top/atu_flit_crc.sv",
    "rtl/top/atu_flit_sequence.sv",
    "rtl/top/atu_front.sv",
    "rtl/top/atu_host_credit.sv",
    "rtl/top/atu_install.sv",
    "rtl/top/atu_lookup.sv",
    "rtl/top/atu_merge.sv",
    "rtl/top/atu_replay_queue.sv",
    "rtl/top/atu_replay_ram.sv",
    "rtl/top/atu_status.sv",
    "rtl/top/atu_sweep.sv",
    "rtl/top/atu_tag_ram.sv",
    "rtl/top/atu_walk_table.sv",
    "rtl/top/atu_xlate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "lane_rclk[0]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_rclk[1]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_rclk[2]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_rclk[3]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_rclk[4]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_rclk[5]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_rclk[6]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "lane_rclk[7]",
      "period_ns": 0.9997,
      "target_ns": 0.9997
    },
    {
      "port": "scan_clk",
      "period_ns": null,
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
      "port": "lane_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "atu_tb",
    "files": [
      "tb/atu_tb_pkg.sv",
      "tb/atu_ref_model_pkg.sv",
      "tb/atu_tb_lane_tx.sv",
      "tb/atu_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=miss_replay",
      "+test=invalidate",
      "+test=replace_config_status",
      "+test=link_errors",
      "+test=lane_reset",
      "+test=core_reset",
      "+test=credits_faults",
      "+test=start_lost +then=workload +seed=2",
      "+test=power_up +then=miss_replay +seed=3",
      "+test=invalidate +then=start_cut +seed=4",
      "+test=reset_realign +then=core_reset +seed=6"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/atu_ref_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64",
    "atu_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/atu/config.mk",
    "sdc": [
      "constraints/atu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_store_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}