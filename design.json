{
  "top": "idmap",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "fab_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "tap_tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fab_rst_n", "active": "low", "sync": true},
    {"port": "tap_trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "idmap_tb",
    "files": ["model/idmap_ref.sv", "tb/idmap_bench_pkg.sv", "tb/axi_slave.sv", "tb/l2_driver.sv",
              "tb/ahb_master.sv", "tb/tap_driver.sv", "tb/idmap_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=ordering", "+test=device", "+test=errors",
                 "+test=resets", "+test=registers +stuck_macro=u_rob_5,127,41,1",
                 "+test=mbist", "+test=collisions", "+test=random", "+test=tck",
                 "+test=backpressure", "+test=bist_in_reset"]
  },
  "spec": "doc/specification.rst",
  "model": "model/idmap_ref.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/idmap_flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
