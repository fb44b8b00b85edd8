{
  "top": "sense",
  "files": [
    "rtl/sense_pkg.sv",
    "rtl/sense_sync.sv",
    "rtl/sense_reset_sync.sv",
    "rtl/sense_clock_mux.sv",
    "rtl/sense_clock_gate.sv",
    "rtl/sense_sram_512x32.sv",
    "rtl/sense_sram_256x64.sv",
    "rtl/sense_solver_schedule.sv",
    "rtl/sense_rsqrt_table.sv",
    "rtl/sense_rsqrt.sv",
    "rtl/sense_solver.sv",
    "rtl/sense_mac_lane.sv",
    "rtl/sense_gather.sv",
    "rtl/sense_loader.sv",
    "rtl/sense_output.sv",
    "rtl/sense_ring.sv",
    "rtl/sense_regs.sv",
    "rtl/sense.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sense_tb",
    "files": [
      "tb/sense_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload_r4",
      "+test=workload_r2",
      "+test=backpressure +seed=11",
      "+test=malformed +seed=12",
      "+test=frame_change +seed=13",
      "+test=whiten_in_use +seed=14",
      "+test=fullscale +seed=15",
      "+test=ties +seed=16",
      "+test=pivot_fault +seed=17",
      "+test=resets_core +seed=18",
      "+test=resets_ring +seed=19",
      "+test=resets_sweep +seed=20"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sense_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sense_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}