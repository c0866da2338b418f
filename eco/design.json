{
  "top": "rxf_unit",
  "files": [
    "build/rxf_unit_eco1/src/rtl/rxf_clock_gate.sv",
    "build/rxf_unit_eco1/src/rtl/rxf_clock_mux.sv",
    "build/rxf_unit_eco1/src/rtl/rxf_sram_128x64.sv",
    "build/rxf_unit_eco1/src/rtl/rxf_sram_256x64.sv",
    "build/rxf_unit_eco1/src/rtl/rxf_regfile_128x64.sv",
    "build/rxf_unit_eco1/src/rtl/rxf_clock_reset.sv",
    "build/rxf_unit_eco1/src/rtl/rxf_axi_regs.sv",
    "build/rxf_unit_eco1/src/rtl/rxf_pos_in.sv",
    "build/rxf_unit_eco1/src/rtl/rxf_scheduler.sv",
    "build/rxf_unit_eco1/src/rtl/rxf_pair_pipe.sv",
    "build/rxf_unit_eco1/src/rtl/rxf_frc_out.sv",
    "build/rxf_unit_eco1/src/rtl/rxf_energy.sv",
    "build/rxf_unit_eco1/src/rtl/rxf_swap.sv",
    "build/rxf_unit_eco1/src/rtl/rxf_unit.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ctl_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rxf_tb",
    "files": ["build/rxf_unit_eco1/src/tb/rxf_tb.sv"],
    "inc": [],
    "data": ["build/rxf_unit_eco1/src/tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=saturate",
      "+test=swap",
      "+test=phases",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_both",
      "+test=conflicts",
      "+test=random +seed=1",
      "+test=forwarding"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/rxf_unit_eco1/src/model/rxf_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["sdc/func.sdc"]},
  "goal": {"figure": "bench_pairs_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
