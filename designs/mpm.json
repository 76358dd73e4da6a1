{
  "top": "mpm",
  "files": [
    "rtl/common/mpm_bist_march.v",
    "rtl/common/mpm_clock_gate.v",
    "rtl/common/mpm_ram_carry.v",
    "rtl/common/mpm_ram_literal.v",
    "rtl/common/mpm_ram_rule.v",
    "rtl/common/mpm_reset_sync.v",
    "rtl/common/mpm_revision_bit.v",
    "rtl/common/mpm_sync.v",
    "rtl/lane/mpm_carry.v",
    "rtl/lane/mpm_confirm.v",
    "rtl/lane/mpm_filter.v",
    "rtl/lane/mpm_lane.v",
    "rtl/lane/mpm_lane_bist.v",
    "rtl/lane/mpm_lane_input.v",
    "rtl/lane/mpm_lane_output.v",
    "rtl/lane/mpm_lane_ring.v",
    "rtl/lane/mpm_lookup.v",
    "rtl/lane/mpm_pick.v",
    "rtl/lane/mpm_rank.v",
    "rtl/lane/mpm_select.v",
    "rtl/top/mpm.v",
    "rtl/top/mpm_lane_port.v",
    "rtl/top/mpm_match_queue.v",
    "rtl/top/mpm_merge.v",
    "rtl/top/mpm_out_buffer.v",
    "rtl/top/mpm_out_queue.v",
    "rtl/top/mpm_ring_fifo.v",
    "rtl/top/mpm_ring_top.v",
    "rtl/top/mpm_rule_lookup.v",
    "rtl/top/mpm_top_bist.v",
    "rtl/top/mpm_top_ring.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mpm_tb",
    "files": [
      "tb/mpm_model_pkg.sv",
      "tb/mpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=carry",
      "+test=stalls",
      "+test=latency",
      "+test=backpressure",
      "+test=toggle",
      "+test=ring",
      "+test=resets +revision",
      "+test=bist",
      "+test=bist_backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/mpm_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_2048x39",
    "mpm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mpm/config.mk",
    "sdc": [
      "constraints/mpm.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
