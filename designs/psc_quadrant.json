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
    "top": "psc_quadrant_tb",
    "files": [
      "tb/psc_quadrant_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=decay",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=traffic +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=bist +seed=3",
      "+test=forward +seed=4",
      "+test=lanes",
      "+test=workload",
      "+test=bist_fault +seed=11 +sram_fault1=stuck1,g_bank[5],77,42",
      "+test=bist_fault +seed=12 +sram_fault1=rise_fails,g_bank[2],180,9",
      "+test=bist_fault +seed=13 +sram_fault1=rise_clears,g_bank[6],201,30,45,61",
      "+test=bist_fault +seed=14 +sram_fault1=rise_clears,g_bank[1],12,3,230,17"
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
