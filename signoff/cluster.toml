include = "signoff/cluster_power.toml"
design = "designs/cluster.json"

[files]
synth = "build/cluster/synth.v"
odb = "build/cluster/final.odb"
gds = "build/cluster/final.gds"

[[mode]]
name = "func"
sdc = ["flow/cluster/func.sdc"]

[[mode]]
name = "off"
sdc = ["flow/cluster/off.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/cluster/shift.sdc"]

# The hardened tile, with its abstract and timing models written from the
# tile's own layout. Sign-off takes one model a corner: the late one at SS,
# where setup is signed off, and at TT, and the early one at FF, where hold is
# least. Flat timing at SS and FF reads the tile's netlist and parasitics in
# their place and measures the boundary both ways.
[[macro]]
name = "tile"
lef = "build/tile/views/tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/views/tile_slow_late.lib", typical = "build/tile/views/tile_typical_late.lib", fast = "build/tile/views/tile_fast_early.lib" }

# scan ports keep the shift budget in the other modes, where false paths leave them untimed
[[timing.port]]
name = ["scan_*"]
modes = ["func", "off"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "reset of the clk domain, asynchronous at the pin; u_reset_sync gives the synchronous reset that every clk register uses"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "reset of the pclk domain, asynchronous at the pin; u_preset_sync gives the synchronous reset of the APB slave"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_req", "pwr_good"]
reason = "level signals of the power manager, asynchronous to clk; each passes its own two-stage synchronizer before the sequencer reads it"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request$*"]
to = ["u_apb_bridge.u_request_sync.meta*"]
reason = "request of the four-phase APB bridge, a level held until the answer returns; one bit into u_apb_bridge.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_write*", "u_apb_slave.request_address*", "u_apb_slave.request_data*", "u_apb_slave.request_strobe*"]
reason = "request fields, held by the pclk side from before the request rises until the answer returns; the clk side loads them only when the synchronized request starts an access"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.answer$*"]
to = ["u_apb_slave.u_answer_sync.meta*"]
reason = "answer of the four-phase APB bridge, a level held until the request falls; one bit into u_apb_slave.u_answer_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.answer_data*", "u_apb_bridge.answer_error*"]
reason = "read data and error, held by the clk side while the answer is high; the pclk side takes them after the synchronized answer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_r*c*.scan_in"]
modes = ["func", "off"]
reason = "scan data into the tiles' chains, false-pathed in func and off, where scan_en holds every scan flop on its functional input, so it reaches no register; it moves only in shift, where it is timed against clk at 10 ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched by the flow after synthesis, and the tiles' chains inside the tile flow; until then the top ties its own scan outputs low and leaves its scan inputs unread"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pprot"]
reason = "APB4 ports that the slave does not need: an access starts at PSEL and holds PREADY low until it completes, so the phase in PENABLE is not read; registers are words, so the byte offset is not read; the cluster gives every access the same rights, so PPROT is not read"

# design review R3: the ring clamped by the channel enable, so the load is cut at every tile
[[fault]]
name = "r3_ring_clamp_enable"
patch = "tests/cases/faults/cluster_ring_clamp_enable.patch"
fails = "bench:run/test=powerup,seed=2"

# design review S1: an outbound word kept over a power-off
[[fault]]
name = "s1_outbound_kept"
patch = "tests/cases/faults/cluster_outbound_kept.patch"
fails = "bench:run/test=drop,seed=6"

# the clamp of one tile output removed: tile r0c0's north channel
[[fault]]
name = "clamp_removed"
patch = "tests/cases/faults/cluster_clamp_removed.patch"
fails = "bench:run/test=resets,seed=11"

# a boundary word taken at the edge at which rst_n clears the edge stages
[[fault]]
name = "reset_edge_ready"
patch = "tests/cases/faults/cluster_reset_edge_ready.patch"
fails = "bench:run/test=resets,seed=11"
