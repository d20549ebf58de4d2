{
  "top": "ravine_psc",
  "files": [
    "build/ravine_psc_eco1/src/rtl/psc_pkg.sv",
    "build/ravine_psc_eco1/src/rtl/psc_sync.sv",
    "build/ravine_psc_eco1/src/rtl/psc_clock_gate.sv",
    "build/ravine_psc_eco1/src/rtl/psc_sram_256x64.sv",
    "build/ravine_psc_eco1/src/rtl/psc_mbist.sv",
    "build/ravine_psc_eco1/src/rtl/psc_decay.sv",
    "build/ravine_psc_eco1/src/rtl/psc_lane_buffer.sv",
    "build/ravine_psc_eco1/src/rtl/psc_update_input.sv",
    "build/ravine_psc_eco1/src/rtl/psc_bank.sv",
    "build/ravine_psc_eco1/src/rtl/psc_sweeper.sv",
    "build/ravine_psc_eco1/src/rtl/psc_readout.sv",
    "build/ravine_psc_eco1/src/rtl/psc_quadrant.sv",
    "build/ravine_psc_eco1/src/rtl/psc_sram_2048x39.sv",
    "build/ravine_psc_eco1/src/rtl/psc_sram_256x32.sv",
    "build/ravine_psc_eco1/src/rtl/psc_apb_bridge.sv",
    "build/ravine_psc_eco1/src/rtl/psc_apb_regs.sv",
    "build/ravine_psc_eco1/src/rtl/psc_sweep_control.sv",
    "build/ravine_psc_eco1/src/rtl/psc_spoke_intake.sv",
    "build/ravine_psc_eco1/src/rtl/psc_table_walker.sv",
    "build/ravine_psc_eco1/src/rtl/psc_raster_merge.sv",
    "build/ravine_psc_eco1/src/rtl/psc_reset_register.sv",
    "build/ravine_psc_eco1/src/rtl/ravine_psc.sv"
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
      "build/ravine_psc_eco1/src/tb/ravine_psc_tb.sv"
    ],
    "inc": [
      "build/ravine_psc_eco1/src/tb"
    ],
    "data": [
      "build/ravine_psc_eco1/src/tests/cases"
    ],
    "defines": {
      "CASE_FOLDER": "\"build/ravine_psc_eco1/src/tests/cases/\""
    },
    "seconds": 65,
    "plusargs": [
      "+test=image",
      "+test=merge +then=sector",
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
  "model": "build/ravine_psc_eco1/src/model/psc_model.py",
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
