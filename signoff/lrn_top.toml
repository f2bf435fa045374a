include = ["signoff/lrn_top.limits.toml", "signoff/lrn_top.bumps.toml", "signoff/workload/$workload.toml"]
design = "designs/lrn_top.json"
name = "lrn_top-$workload"
# The constraint audits of the top set this figure. Each traces every one of the top's 4,922 ports twice, and a trace
# from an input costs the timer about a second whatever the port reaches, so an audit takes 100 to 190 minutes on
# one core. The slowest, the shift mode's, took 159 and 172 minutes in two runs and did not finish in 180 minutes
# in a third, about 97% through its output. Patience 6 gives every tool 360 minutes: about 190 minutes is then 53%,
# inside the two thirds aimed at, with room for a machine a quarter slower. make audit-minutes prints each session.
patience = 6

# Each workload is its own run: -D workload=shift for shift power and IR
[vars]
workload = "func"

[files]
synth = "build/lrn_top/synth.v"
def = "build/lrn_top/finish.def"
gds = "build/lrn_top/lrn_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrn_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrn_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lrn_top_capture.sdc"]

[[macro]]
name = "lrn_tile"
lef = "build/lrn_tile/lrn_tile.lef"
gds = "build/lrn_tile/lrn_tile.gds"
# Each workload of the top takes the tile's power from the tile's run of the same workload
report = "build/signoff/lrn_tile-$workload/report.json"
lib = { slow = "build/lrn_tile/views/lrn_tile_slow.lib", typical = "build/lrn_tile/views/lrn_tile_typical.lib", fast = "build/lrn_tile/views/lrn_tile_fast.lib" }

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
         "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
         "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB accesses are word aligned, and no register has a writable bit at 7:5 or 31:13"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_in[37]", "scan_in[38]", "scan_in[39]",
         "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]", "scan_out[37]", "scan_out[38]", "scan_out[39]"]
stage = "layout"
reason = "the top's flops become scan flops after the floorplan and are stitched into chains 32 to 39 after the first placement; the RTL ties those outputs low"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_tile*.rst_n"]
modes = ["func"]
reason = "each tile synchronizes rst_n in its own u_rst, whose crossing is signed off at the tile level"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous resets into the two-flop synchronizers u_core_rst and u_apb_rst"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test_rst_n replaces both synchronized resets while test_mode is 1, and the tester holds the resets released"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func", "capture"]
reason = "each scan input reaches only the SI pin of its chain's first flop, which scan_en deselects outside shift, so setup from it is not timed there"

[[crossing]]
scheme = "other"
from = ["u_regs.*"]
to = ["scan_out"]
modes = ["func"]
reason = "the APB chain ends on an APB flop, and scan_out carries nothing in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.enable_req", "u_regs.access_req", "u_regs.enable_ack", "u_regs.access_ack", "u_regs.core_alive", "u_regs.err"]
reason = "request, acknowledge, core-alive and sticky error levels cross through the sync_2ff instances of u_regs"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_enable", "u_regs.held_configure", "u_regs.held_index", "u_regs.held_write", "u_regs.held_clear", "u_regs.read_data"]
reason = "held data, stable while its request or acknowledge is outstanding and read only after the synchronized handshake"
