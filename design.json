{
  "top": "ravine_psc",
  "files": [
    "rtl/psc_pkg.sv",
    "rtl/psc_sync.sv",
    "rtl/psc_clock_gate.sv",
    "rtl/psc_sram_256x64.sv",
    "rtl/psc_mbist.sv",
    "rtl/psc_decay.sv",
    "rtl/psc_lane_buffer.sv",
    "rtl/psc_update_input.sv",
    "rtl/psc_bank.sv",
    "rtl/psc_sweeper.sv",
    "rtl/psc_readout.sv",
    "rtl/psc_quadrant.sv",
    "rtl/psc_sram_2048x39.sv",
    "rtl/psc_sram_256x32.sv",
    "rtl/psc_apb_bridge.sv",
    "rtl/psc_apb_regs.sv",
    "rtl/psc_sweep_control.sv",
    "rtl/psc_spoke_intake.sv",
    "rtl/psc_table_walker.sv",
    "rtl/psc_raster_merge.sv",
    "rtl/psc_reset_register.sv",
    "rtl/ravine_psc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "ravine_psc_tb",
    "files": [
      "tb/ravine_psc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 62,
    "plusargs": [
      "+test=image",
      "+test=merge",
      "+test=decay",
      "+test=clear",
      "+test=revolution",
      "+test=stall +seed=1",
      "+test=reset_apb +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5",
      "+test=bist",
      "+test=workload",
      "+test=sweep_bound",
      "+test=bist_drain +sram_fault1=stuck1,u_quad_ne.g_bank[5],77,42 +sram_fault2=stuck0,u_table_walker.g_table[2],1500,38 +sram_fault3=stuck1,u_spoke_intake.g_buffer[1],200,31 +sram_fault4=rise_fails,u_quad_sw.g_bank[0],3,0 +sram_fault5=rise_clears,u_table_walker.g_table[0],2000,20,10,7 +sram_fault6=rise_clears,u_quad_se.g_bank[7],10,5,250,60"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psc_model.py",
  "macros": [
    "psc_quadrant",
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ravine_psc/config.mk",
    "sdc": [
      "constraints/ravine_psc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
