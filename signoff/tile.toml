include = "signoff/tile.limits.toml"
design = "designs/tile.json"

[files]
synth = "build/tile/synth.v"
odb = "build/tile/final.odb"
gds = "build/tile/final.gds"

# power and IR over the stressmark window of the workload run
[power]
from_ns = "stressmark_start_ns"
to_ns = "stressmark_end_ns"

[[mode]]
name = "func"
sdc = ["flow/tile/func.sdc"]

[[mode]]
name = "off"
sdc = ["flow/tile/off.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tile/shift.sdc"]

# the tile's own budgets: outputs leave within 200 ps of the mean clock
# arrival, inputs arrive 350 ps after it, so a link between two tiles has
# 150 ps in the top and 620 ps in the receiving tile
[[timing.port]]
name = "*"
modes = ["func", "off"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.77]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "mean"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile carries the cluster's test_mode so that both levels have one set of test ports; only the top acts on it (clamps and tile clock gates), and the tile's own clock gates take scan_en"

# design review hazards planted in a copy of the RTL; each must fail the bench run that covers it
[[fault]]
name = "r1_lane_push"
patch = "tests/cases/faults/tile_r1_lane_push.patch"
fails = "bench:run/test=fanout,seed=6"

[[fault]]
name = "s2_shared_stall"
patch = "tests/cases/faults/tile_s2_shared_stall.patch"
fails = "bench:run/test=split,seed=8"

[[fault]]
name = "s3_unrouted_ready"
patch = "tests/cases/faults/tile_s3_unrouted_ready.patch"
fails = "bench:run/test=routing,seed=9"

# a word taken at the edge at which the tile reset acts
[[fault]]
name = "reset_edge_ready"
patch = "tests/cases/faults/tile_reset_edge_ready.patch"
fails = "bench:run/test=reset,seed=10"
