{
  "top": "irc_top",
  "files": [
    "build/eco/src/rtl/core/irc_top.v",
    "build/eco/src/rtl/core/irc_reset_sync.v",
    "build/eco/src/rtl/core/irc_reset_release.v",
    "build/eco/src/rtl/core/irc_reg_port.v",
    "build/eco/src/rtl/core/irc_reg_bridge.v",
    "build/eco/src/rtl/core/irc_stream_reg.v",
    "build/eco/src/rtl/core/irc_error_former.v",
    "build/eco/src/rtl/core/irc_error_power.v",
    "build/eco/src/rtl/core/irc_accumulator.v",
    "build/eco/src/rtl/core/irc_sequencer.v",
    "build/eco/src/rtl/ihp/irc_sync.v",
    "build/eco/src/rtl/core/irc_band.v",
    "build/eco/src/rtl/core/irc_band_regs.v",
    "build/eco/src/rtl/core/irc_fir.v",
    "build/eco/src/rtl/core/irc_lms.v",
    "build/eco/src/rtl/core/irc_delay_line.v",
    "build/eco/src/rtl/core/irc_tap_bank.v",
    "build/eco/src/rtl/ihp/irc_clock_gate.v",
    "build/eco/src/rtl/ihp/irc_sram_1p_512x64.v",
    "build/eco/src/rtl/ihp/irc_sram_2p_1024x32.v"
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
      "build/eco/src/tb/irc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload +case=workload +cases=build/eco/src/tests/cases",
      "+test=stream +case=converge +cases=build/eco/src/tests/cases",
      "+test=stream +case=delay_short +cases=build/eco/src/tests/cases",
      "+test=stream +case=delay_long +cases=build/eco/src/tests/cases",
      "+test=stream +case=segments +cases=build/eco/src/tests/cases",
      "+test=stream +case=mismatch +cases=build/eco/src/tests/cases",
      "+test=stream +case=gaps +cases=build/eco/src/tests/cases",
      "+test=stream +case=registers +cases=build/eco/src/tests/cases",
      "+test=reset_clk +case=short +cases=build/eco/src/tests/cases",
      "+test=reset_reg +case=short +cases=build/eco/src/tests/cases",
      "+test=reset_both +case=short +cases=build/eco/src/tests/cases",
      "+test=status +case=negate +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/irc_model.py",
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
