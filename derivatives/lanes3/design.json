{
  "top": "eif",
  "files": [
    "build/eif_lanes3/src/rtl/eif_pkg.sv",
    "build/eif_lanes3/src/rtl/eif_clock_gate.sv",
    "build/eif_lanes3/src/rtl/eif_sync.sv",
    "build/eif_lanes3/src/rtl/eif_reset_sync.sv",
    "build/eif_lanes3/src/rtl/eif_sram_256x64.sv",
    "build/eif_lanes3/src/rtl/eif_sram_256x128.sv",
    "build/eif_lanes3/src/rtl/eif_sram_64x256.sv",
    "build/eif_lanes3/src/rtl/eif_hash_mod.sv",
    "build/eif_lanes3/src/rtl/eif_level.sv",
    "build/eif_lanes3/src/rtl/eif_merge.sv",
    "build/eif_lanes3/src/rtl/eif_lane.sv",
    "build/eif_lanes3/src/rtl/eif_access.sv",
    "build/eif_lanes3/src/rtl/eif_error_capture.sv",
    "build/eif_lanes3/src/rtl/eif_ahb_slave.sv",
    "build/eif_lanes3/src/rtl/eif.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fabric_clk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "eif_tb",
    "files": ["build/eif_lanes3/src/model/eif_model_pkg.sv", "build/eif_lanes3/src/tb/eif_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=chains", "+test=errors",
                 "+test=gaps", "+test=access", "+test=ahb",
                 "+test=core_reset +seed=3", "+test=fabric_reset +seed=5",
                 "+test=both_resets +seed=7", "+test=readback_wait",
                 "+test=scan_hold +seed=11", "+test=mtu_tags"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eif_lanes3/src/model/eif_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/eif_func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
