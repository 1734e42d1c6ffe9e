{
  "top": "dholak_kvc",
  "files": [
    "build/feco/src/rtl/kvc_pkg.sv",
    "build/feco/src/rtl/kvc_sync.sv",
    "build/feco/src/rtl/kvc_reset_sync.sv",
    "build/feco/src/rtl/kvc_clock_gate.sv",
    "build/feco/src/rtl/kvc_sram_256x64.sv",
    "build/feco/src/rtl/kvc_sram_128x64.sv",
    "build/feco/src/rtl/kvc_rf_128x64.sv",
    "build/feco/src/rtl/kvc_pfq.sv",
    "build/feco/src/rtl/kvc_scoreboard.sv",
    "build/feco/src/rtl/kvc_issue.sv",
    "build/feco/src/rtl/kvc_completion.sv",
    "build/feco/src/rtl/kvc_xbar.sv",
    "build/feco/src/rtl/kvc_resbank.sv",
    "build/feco/src/rtl/kvc_seqtab.sv",
    "build/feco/src/rtl/kvc_ready.sv",
    "build/feco/src/rtl/kvc_intake.sv",
    "build/feco/src/rtl/kvc_walk_lane.sv",
    "build/feco/src/rtl/kvc_walker.sv",
    "build/feco/src/rtl/kvc_apb.sv",
    "build/feco/src/rtl/kvc_tap.sv",
    "build/feco/src/rtl/kvc_bist.sv",
    "build/feco/src/rtl/dholak_kvc.sv"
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
      "build/feco/src/tb/kvc_ref_model.sv",
      "build/feco/src/tb/kvc_tb_if.sv",
      "build/feco/src/tb/kvc_apb_master.sv",
      "build/feco/src/tb/kvc_tap_driver.sv",
      "build/feco/src/tb/kvc_core_agents.sv",
      "build/feco/src/tb/kvc_env.sv",
      "build/feco/src/tb/kvc_traffic.sv",
      "build/feco/src/tb/kvc_test_base.sv",
      "build/feco/src/tb/kvc_traffic_tests.sv",
      "build/feco/src/tb/kvc_reset_tests.sv",
      "build/feco/src/tb/kvc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reorder",
      "+test=random +seed=1",
      "+test=registers",
      "+test=ordering",
      "+test=core_reset",
      "+test=domain_reset",
      "+test=all_reset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=bist",
      "+test=bist_stuck +stuck_macro=g_bank[3]. +stuck_addr=77 +stuck_bit=13 +stuck_value=1",
      "+test=bist_stuck +stuck_macro=g_seqmem[2]. +stuck_addr=101 +stuck_bit=40 +stuck_value=0",
      "+test=bist_stuck +stuck_macro=u_fifo_ram +stuck_addr=5 +stuck_bit=63 +stuck_value=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/feco/src/tb/kvc_ref_model.sv",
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
