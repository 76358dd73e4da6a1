{
  "top": "mpm",
  "files": [
    "build/eco/rtl/common/mpm_bist_march.v",
    "build/eco/rtl/common/mpm_clock_gate.v",
    "build/eco/rtl/common/mpm_ram_carry.v",
    "build/eco/rtl/common/mpm_ram_literal.v",
    "build/eco/rtl/common/mpm_ram_rule.v",
    "build/eco/rtl/common/mpm_reset_sync.v",
    "build/eco/rtl/common/mpm_sync.v",
    "build/eco/rtl/lane/mpm_carry.v",
    "build/eco/rtl/lane/mpm_confirm.v",
    "build/eco/rtl/lane/mpm_filter.v",
    "build/eco/rtl/lane/mpm_lane.v",
    "build/eco/rtl/lane/mpm_lane_bist.v",
    "build/eco/rtl/lane/mpm_lane_input.v",
    "build/eco/rtl/lane/mpm_lane_output.v",
    "build/eco/rtl/lane/mpm_lane_ring.v",
    "build/eco/rtl/lane/mpm_lookup.v",
    "build/eco/rtl/lane/mpm_pick.v",
    "build/eco/rtl/lane/mpm_rank.v",
    "build/eco/rtl/lane/mpm_select.v",
    "build/eco/rtl/top/mpm.v",
    "build/eco/rtl/top/mpm_lane_port.v",
    "build/eco/rtl/top/mpm_match_queue.v",
    "build/eco/rtl/top/mpm_merge.v",
    "build/eco/rtl/top/mpm_out_buffer.v",
    "build/eco/rtl/top/mpm_out_queue.v",
    "build/eco/rtl/top/mpm_ring_fifo.v",
    "build/eco/rtl/top/mpm_ring_top.v",
    "build/eco/rtl/top/mpm_rule_lookup.v",
    "build/eco/rtl/top/mpm_top_bist.v",
    "build/eco/rtl/top/mpm_top_ring.v"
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
      "build/eco/tb/mpm_model_pkg.sv",
      "build/eco/tb/mpm_tb.sv"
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
      "+test=resets",
      "+test=bist",
      "+test=bist_backpressure",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/tb/mpm_model_pkg.sv",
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
