{
  "top": "dholak_kvc",
  "files": [
    "rtl/kvc_pkg.sv",
    "rtl/kvc_sync.sv",
    "rtl/kvc_reset_sync.sv",
    "rtl/kvc_clock_gate.sv",
    "rtl/kvc_tie_bit.sv",
    "rtl/kvc_sram_256x64.sv",
    "rtl/kvc_sram_128x64.sv",
    "rtl/kvc_rf_128x64.sv",
    "rtl/kvc_pfq.sv",
    "rtl/kvc_scoreboard.sv",
    "rtl/kvc_issue.sv",
    "rtl/kvc_completion.sv",
    "rtl/kvc_xbar.sv",
    "rtl/kvc_resbank.sv",
    "rtl/kvc_seqtab.sv",
    "rtl/kvc_ready.sv",
    "rtl/kvc_intake.sv",
    "rtl/kvc_walk_lane.sv",
    "rtl/kvc_walker.sv",
    "rtl/kvc_apb.sv",
    "rtl/kvc_tap.sv",
    "rtl/kvc_bist.sv",
    "rtl/dholak_kvc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tap_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvc_tb",
    "files": [
      "tb/kvc_ref_model.sv",
      "tb/kvc_tb_if.sv",
      "tb/kvc_apb_master.sv",
      "tb/kvc_tap_driver.sv",
      "tb/kvc_core_agents.sv",
      "tb/kvc_env.sv",
      "tb/kvc_traffic.sv",
      "tb/kvc_test_base.sv",
      "tb/kvc_traffic_tests.sv",
      "tb/kvc_reset_tests.sv",
      "tb/kvc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_access",
      "+test=reorder",
      "+test=random +seed=1",
      "+test=registers",
      "+test=ordering",
      "+test=residency_access",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
      "+test=bist",
      "+test=bist_stuck +stuck_macro=g_bank[3]. +stuck_addr=77 +stuck_bit=13 +stuck_value=1",
      "+test=bist_stuck +stuck_macro=g_seqmem[2]. +stuck_addr=101 +stuck_bit=40 +stuck_value=0",
      "+test=bist_stuck +stuck_macro=u_fifo_ram +stuck_addr=5 +stuck_bit=63 +stuck_value=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/kvc_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_desc_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
