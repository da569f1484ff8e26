{
  "top": "xpic",
  "files": [
    "rtl/xpic_sync.sv",
    "rtl/xpic_reset_sync.sv",
    "rtl/xpic_clock_gate.sv",
    "rtl/xpic_sram_1p_256x48.sv",
    "rtl/xpic_sram_1p_256x64.sv",
    "rtl/xpic_sram_2p_256x32.sv",
    "rtl/xpic_twiddle.sv",
    "rtl/xpic_fft.sv",
    "rtl/xpic_input.sv",
    "rtl/xpic_weight.sv",
    "rtl/xpic_output.sv",
    "rtl/xpic_sched.sv",
    "rtl/xpic_ahb.sv",
    "rtl/xpic_regs.sv",
    "rtl/xpic_mbist.sv",
    "rtl/xpic_tap.sv",
    "rtl/xpic.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.353, "target_ns": 7.353},
    {"port": "fabric_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tap_tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fabric_rst_n", "active": "low", "sync": true},
    {"port": "tap_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "xpic_tb",
    "files": [
      "tb/xpic_macro_pkg.sv",
      "tb/xpic_ref_pkg.sv",
      "tb/xpic_ahb_if.sv",
      "tb/xpic_tap_if.sv",
      "tb/xpic_stream_if.sv",
      "tb/xpic_regmap_pkg.sv",
      "tb/xpic_bench_pkg.sv",
      "tb/xpic_test_pkg.sv",
      "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
      "tb/models/sg13g2_slgcp_1.v",
      "tb/xpic_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=traffic +seed=3",
      "+test=release +seed=5",
      "+test=resets +seed=7",
      "+test=bursts +seed=11",
      "+test=registers,regmap +seed=13",
      "+test=collide +seed=17",
      "+test=mbist +seed=19",
      "+test=mbist_fault +fault=u_wgt_bank_2:37:5,u_fwd_bank_3:130:17:0",
      "+test=tap,tap_walk,trst",
      "+test=arith +seed=23",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xpic_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": 906},
  "lineage": {"kind": "own", "documents": []}
}
