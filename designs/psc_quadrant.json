{
  "top": "psc_quadrant",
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
    "rtl/psc_quadrant.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ravine_psc_tb",
    "files": [
      "rtl/psc_sram_2048x39.sv",
      "rtl/psc_sram_256x32.sv",
      "rtl/psc_apb_bridge.sv",
      "rtl/psc_apb_regs.sv",
      "rtl/psc_sweep_control.sv",
      "rtl/psc_spoke_intake.sv",
      "rtl/psc_table_walker.sv",
      "rtl/psc_raster_merge.sv",
      "rtl/psc_reset_register.sv",
      "rtl/ravine_psc.sv",
      "tb/ravine_psc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_quad_nw",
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
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/psc_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/psc_quadrant/config.mk",
    "sdc": [
      "constraints/psc_quadrant.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sweep_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
