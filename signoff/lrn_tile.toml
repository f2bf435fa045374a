include = ["signoff/lrn_tile.limits.toml", "signoff/workload/$workload.toml"]
design = "designs/lrn_tile.json"
name = "lrn_tile-$workload"

# Each workload is its own run: -D workload=shift for shift power and IR
[vars]
workload = "func"

[files]
synth = "build/lrn_tile/synth.v"
def = "build/lrn_tile/finish.def"
gds = "build/lrn_tile/lrn_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrn_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrn_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lrn_tile_capture.sdc"]

# Port budgets of the tile boundary: the bank 450 ps and the tile keeps 200 ps from clock to its north pins
# (output delay 800 ps); vec_ready comes from a grant flop beside the tile at 300 ps.
[[timing.port]]
name = ["bank_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["vec_ready"]
modes = ["func", "capture"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["vec_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode test_rst_n replaces the synchronizer's output and the tester holds it high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through the two flops of u_rst"
