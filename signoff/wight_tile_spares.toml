# wight_tile with spare cells, release 1.3: spare clusters on the signed-off tile. Every
# limit of the tile holds unchanged.
include = "signoff/wight_tile.limits.toml"
design = "designs/wight_tile.json"

# The final layout is signed off. Its repair round reads sign-off's parasitics of the
# layout with spares, from a run with -D stage=5_route.
[vars]
stage = "6_final"

[files]
synth = "build/tile/synth/wight_tile.v"
def = "build/tile_spares/$stage.def"
gds = "build/tile_spares/6_final.gds"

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

# Power and drop are taken over the workload's steady window, where all 48 elements run in
# simplex on random data at full stream rate. That is the peak load against which the
# tile's share of 0.4% of drop is set.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# The tile keeps test_mode in its port list for the top's scan wiring. Its clock gates take
# scan_en, and it has no clock mux or asynchronous reset for test mode to bypass.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port is kept for the top's scan wiring; no tile logic depends on test mode"

# The tile alone at its own ports: ctl_adv in the first cycle after a reset, which the top
# never drives, and close clears of two members of a triple in a running MULACC context.
[[extra_bench]]
top = "wight_tile_ports_tb"
files = ["tb/wight_tile_ports_tb.sv"]
plusargs = ["+test=reset", "+test=repair", "+test=random +seed=1", "+test=random +seed=2"]

# The spares against the signed-off tile
# The exceptions are the spare clusters alone: 16 clusters of 18 cells, each with its own
# TIELO cell, whose net ties every spare input of the cluster.
[frozen]
start = "build/tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "the spare clusters are new cells with tied inputs and open outputs, on no clock tree and no scan chain, in space that the fill gives up"
except = ["spare_*"]

# Targets from the plan (spares/README.rst): 16 sites of 18 cells, of which sign-off counts all
# but one a site (its first run on the tile gave 256 for 16 sites of 17), up to 8 buffers of
# a repair round, no start cell removed or moved, and per site the tie net with about ten
# neighbouring nets that the new pins push aside in the cleared window.
[[goal]]
figure = "cells_added"
min = 272
max = 280

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
