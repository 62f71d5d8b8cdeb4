{
  "top": "tile",
  "files": ["rtl/puffin_pkg.sv", "rtl/clock_gate.sv", "rtl/chan_fifo.sv", "rtl/byte_xbar.sv", "rtl/retime_bank.sv", "rtl/chan_out.sv", "rtl/cfg_ring.sv", "rtl/tile_config.sv", "rtl/pe_booth.sv", "rtl/pe_compress.sv", "rtl/pe_products.sv", "rtl/pe_accumulate.sv", "rtl/pe_shift.sv", "rtl/pe_saturate.sv", "rtl/pe_cmac.sv", "rtl/tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "tile_tb", "files": ["model/puffin_model_pkg.sv", "tb/tile_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "timescale": "1ns/1ps",
            "plusargs": ["+test=smoke +seed=1", "+test=widths +seed=2", "+test=stalls +seed=3", "+test=retime +seed=4",
                         "+test=pe +seed=5", "+test=fanout +seed=6", "+test=pe_stall +seed=7", "+test=split +seed=8",
                         "+test=routing +seed=9", "+test=reset +seed=10", "+test=random +seed=11", "+test=workload +seed=12"]},
  "spec": "doc/interface.rst",
  "model": "model/puffin_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/setup.tcl", "sdc": ["flow/tile/func.sdc"]},
  "goal": {"figure": "bench_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
