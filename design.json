{
  "top": "copperhead_sch",
  "files": [
    "rtl/sch_pkg.sv",
    "rtl/sch_sync.sv",
    "rtl/sch_reset_sync.sv",
    "rtl/sch_clock_gate.sv",
    "rtl/sch_clock_mux.sv",
    "rtl/sch_occ.sv",
    "rtl/sch_test_clock_switch.sv",
    "rtl/sch_sram_256x256.sv",
    "rtl/sch_regfile_128x64.sv",
    "rtl/sch_async_fifo.sv",
    "rtl/sch_pass_through.sv",
    "rtl/sch_enqueue.sv",
    "rtl/sch_fetch.sv",
    "rtl/sch_cxl_port.sv",
    "rtl/sch_channel_arbiter.sv",
    "rtl/sch_class_stage.sv",
    "rtl/sch_queue_stage.sv",
    "rtl/sch_queue_state.sv",
    "rtl/sch_head_cache.sv",
    "rtl/sch_shaper.sv",
    "rtl/sch_credits.sv",
    "rtl/sch_grant_output.sv",
    "rtl/sch_ahb_slave.sv",
    "rtl/sch_register_bridge.sv",
    "rtl/sch_registers.sv",
    "rtl/sch_core.sv",
    "rtl/copperhead_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_mem",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "copperhead_sch_tb",
    "files": [
      "tb/macros/fakeram7_256x256.sv",
      "tb/macros/fakeregfile_128x64.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_credit_returner.sv",
      "tb/tb_cxl_memory.sv",
      "tb/tb_descriptor_writer.sv",
      "tb/tb_grant_scoreboard.sv",
      "tb/copperhead_sch_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=fetch",
      "+test=credits,in_flight",
      "+test=slow_rates,drr,grant_order,slow_class",
      "+test=shaping",
      "+test=blocked,filled_8",
      "+test=banks,filled_16,busy_bank",
      "+test=reset_core,stale_tags,held_rows",
      "+test=reset_mem,filled_32",
      "+test=reset_mixed,test_mode,fab_release_edges,fab_reset_slow_access",
      "+test=registers,give_up_clash",
      "+test=workload,fast_reads",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/copperhead_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/copperhead_sch_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grant_mps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/specification.rst",
      "doc/interface.rst"
    ]
  }
}
