{
  "top": "eif",
  "files": [
    "rtl/eif_pkg.sv",
    "rtl/eif_clock_gate.sv",
    "rtl/eif_sync.sv",
    "rtl/eif_reset_sync.sv",
    "rtl/eif_sram_256x64.sv",
    "rtl/eif_sram_256x128.sv",
    "rtl/eif_sram_64x256.sv",
    "rtl/eif_hash_mod.sv",
    "rtl/eif_level.sv",
    "rtl/eif_merge.sv",
    "rtl/eif_lane.sv",
    "rtl/eif_access.sv",
    "rtl/eif_error_capture.sv",
    "rtl/eif_ahb_slave.sv",
    "rtl/eif.sv"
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
    "files": ["model/eif_model_pkg.sv", "tb/eif_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=chains", "+test=errors", "+test=gaps", "+test=access",
                 "+test=ahb", "+test=core_reset +seed=3", "+test=fabric_reset +seed=5",
                 "+test=both_resets +seed=7", "+test=readback_wait",
                 "+test=scan_hold +seed=11", "+test=mtu_tags"]
  },
  "spec": "doc/specification.rst",
  "model": "model/eif_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/eif_func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
