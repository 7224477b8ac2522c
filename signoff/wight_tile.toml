include = "signoff/wight_tile.limits.toml"
design = "designs/wight_tile.json"

[files]
synth = "build/tile/synth/wight_tile.v"
def = "build/tile/5_route.def"
gds = "build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wight_tile/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/wight_tile/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and stitched after a first placement, and the RTL ties scan_out low"

# Port budgets count from the mean clock arrival at the tile's registers. Every input is
# driven by a buffer of the neighbour or the top.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"

# neighbour links and scan chains, tile to tile across a channel: 400 ps on each side for
# setup, and for hold 26 ps on each side with the 10 ps uncertainty
[[timing.port]]
name = ["nb_n_in", "nb_e_in", "nb_s_in", "nb_w_in", "scan_in"]
input_ns = [-0.016, 0.515]

[[timing.port]]
name = ["nb_n_out", "nb_e_out", "nb_s_out", "nb_w_out", "scan_out"]
output_ns = [-0.016, 0.515]
load_ff = 4.0

# top interface: 300 ps on the tile's side, hold fixed by the top
[[timing.port]]
name = ["rst_n", "cfg_*", "ctl_*", "scan_en", "test_mode"]
input_ns = [0.0, 0.615]

# status outputs, unbuffered to their clamps at the strip
[[timing.port]]
name = ["st_*"]
output_ns = [0.0, 0.615]
load_ff = 20.0
