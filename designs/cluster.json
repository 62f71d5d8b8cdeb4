{
  "top": "cluster",
  "files": ["rtl/puffin_pkg.sv", "rtl/clock_gate.sv", "rtl/sync_cell.sv", "rtl/iso_clamp.sv",
            "rtl/chan_fifo.sv", "rtl/byte_xbar.sv", "rtl/retime_bank.sv", "rtl/chan_out.sv", "rtl/cfg_ring.sv", "rtl/tile_config.sv", "rtl/pe_booth.sv", "rtl/pe_compress.sv", "rtl/pe_products.sv", "rtl/pe_accumulate.sv", "rtl/pe_shift.sv", "rtl/pe_saturate.sv", "rtl/pe_cmac.sv", "rtl/tile.sv",
            "rtl/apb_slave.sv", "rtl/apb_bridge.sv", "rtl/cfg_image.sv", "rtl/cfg_loader.sv", "rtl/power_seq.sv", "rtl/edge_stage.sv", "rtl/cluster.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}, {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {"top": "cluster_tb", "files": ["model/puffin_model_pkg.sv", "tb/cluster_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=smoke +seed=1", "+test=powerup +seed=2", "+test=traffic +seed=3", "+test=power +seed=4", "+test=width +seed=5", "+test=drop +seed=6", "+test=image +seed=7", "+test=isolation +seed=8", "+test=latency +seed=9", "+test=reload +seed=10", "+test=resets +seed=11", "+test=workload +seed=12"]},
  "spec": "doc/interface.rst",
  "model": "model/puffin_model_pkg.sv",
  "macros": ["tile"],
  "platform": "asap7",
  "flow": {"config": "flow/cluster/setup.tcl", "sdc": ["flow/cluster/func.sdc"]},
  "goal": {"figure": "bench_boundary_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
