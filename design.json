{
  "top": "anatase_mod",
  "files": [
    "rtl/mod_sync.sv",
    "rtl/mod_clock_gate.sv",
    "rtl/mod_sram_128x64.sv",
    "rtl/mod_sram_256x64.sv",
    "rtl/mod_ingest.sv",
    "rtl/mod_config.sv",
    "rtl/mod_bank_select.sv",
    "rtl/mod_ebuf.sv",
    "rtl/mod_split.sv",
    "rtl/mod_shaper.sv",
    "rtl/mod_align.sv",
    "rtl/mod_skew_fir.sv",
    "rtl/mod_iqcomp.sv",
    "rtl/mod_mbus_pipe.sv",
    "rtl/anatase_mod.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "mod_clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "bus_clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "mod_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "anatase_mod_tb",
    "files": ["tb/anatase_mod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=config", "+test=swap", "+test=frame", "+test=idle",
                 "+test=burst", "+test=reset", "+test=extreme", "+test=mbus", "+test=model"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/anatase_model.py",
  "macros": ["fakeram7_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_throughput_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
