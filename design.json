{
  "top": "irc_top",
  "files": [
    "rtl/core/irc_top.v",
    "rtl/core/irc_reset_sync.v",
    "rtl/core/irc_reset_release.v",
    "rtl/core/irc_reg_port.v",
    "rtl/core/irc_reg_bridge.v",
    "rtl/core/irc_stream_reg.v",
    "rtl/core/irc_error_former.v",
    "rtl/core/irc_error_power.v",
    "rtl/core/irc_accumulator.v",
    "rtl/core/irc_sequencer.v",
    "rtl/ihp/irc_sync.v",
    "rtl/core/irc_band.v",
    "rtl/core/irc_band_regs.v",
    "rtl/core/irc_fir.v",
    "rtl/core/irc_lms.v",
    "rtl/core/irc_delay_line.v",
    "rtl/core/irc_tap_bank.v",
    "rtl/ihp/irc_clock_gate.v",
    "rtl/ihp/irc_sram_1p_512x64.v",
    "rtl/ihp/irc_sram_2p_1024x32.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "reg_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "irc_tb",
    "files": [
      "tb/irc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stream +case=converge",
      "+test=stream +case=delay_short",
      "+test=stream +case=delay_long",
      "+test=stream +case=segments",
      "+test=stream +case=mismatch",
      "+test=stream +case=gaps",
      "+test=stream +case=registers",
      "+test=reset_clk +case=short",
      "+test=reset_reg +case=short",
      "+test=reset_both +case=short",
      "+test=status +case=negate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/irc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "irc_band"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/irc_top/config.mk",
    "sdc": [
      "constraints/irc_top/clocks.sdc",
      "constraints/irc_top/ports.sdc",
      "constraints/irc_top/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
