# wight_array_w64: the released top with each context memory built of two 256x64 halves, with
# the derivative's own registers (its patched sources) and the spare tile
include = "signoff/wight_array_w64.limits.toml"
design = "designs/wight_array_w64.json"

# Where the tile's views come from: the spare tile's build, or the stand-ins that
# flow/top/tile_abstract.tcl writes (-D tile_views=build/top_w64). The ECO's output is
# signed off; the ECO itself reads sign-off's parasitics of the routed top, from a run with
# -D stage=5_route.
[vars]
tile_views = "build/tile_spares"
stage = "6_final"

[files]
synth = "build/top_w64/synth/wight_array.v"
def = "build/top_w64/$stage.def"
gds = "build/top_w64/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wight_array/func.sdc"]

[[mode]]
name = "array_off"
sdc = ["constraints/wight_array/array_off.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/wight_array/scan_shift.sdc"]

# Ports that the specification gives no mission-mode budget: the scan ports
# keep their shift share of the period, and pm_arr_on_ack, which the power
# manager synchronizes, takes the stream outputs' budget.
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "array_off"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "array_off"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["pm_arr_on_ack"]
modes = ["func", "array_off"]
output_ns = [0.0, 0.425]

# the spare tile, eight copies on VDD_ARR, with its own whole run
[[macro]]
name = "wight_tile"
lef = "$tile_views/wight_tile.lef"
gds = "build/tile_spares/6_final.gds"
report = "build/tile_spares/signoff_full/report.json"
lib = { slow = "$tile_views/wight_tile_slow.lib", typical = "$tile_views/wight_tile_typical.lib", fast = "$tile_views/wight_tile_fast.lib" }

# the context memories' 256x64 halves, typical view only
[[macro]]
name = "fakeram_256x64"
model = ["build/w64/src/tb/fakeram_256x64.sv"]

# directed runs on the sequencer's waits
[[extra_bench]]
top = "sequencer_timing_tb"
files = ["build/w64/src/tb/fakeram_256x64.sv", "build/w64/src/tb/sequencer_timing_tb.sv"]
plusargs = ["+test=power_up", "+test=clamp", "+test=cut", "+test=on_ack"]

# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every NONSEQ or SEQ transfer is a single access, so the slave ignores the burst type and protection, and htrans[1] alone tells a transfer from IDLE and BUSY"

# Resets: asserted asynchronously, released through reset synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "array_off"]
reason = "core reset from the SoC, released by u_core_reset"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func", "array_off"]
reason = "AHB reset from the SoC, released by u_ahb_reset; it also holds HREADYOUT high while low"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "hresetn"]
modes = ["scan_shift"]
reason = "the tester holds both resets inactive for the whole scan test"

# A low pm_arr_pgood clears the clamp release at once and so closes every clamp, and the
# registers and tile pins behind the clamps see the tiles' outputs fall to 0 at any moment.
# This entry comes ahead of the synchronizer's, which would otherwise take these crossings.
[[crossing]]
scheme = "other"
from = ["pm_arr_pgood"]
to = ["u_tile_status.*", "u_return_stages.stage_q*", "u_tile_*.scan_in*"]
reason = "behind the clamps lie only a tile that has just lost power: the cut that u_sequencer.u_sync reports two cycles later discards the return lane stages, a demotion seen within the hold-off is dropped, and the next tile's scan input is unpowered too"

# Power manager inputs
[[crossing]]
scheme = "synchroniser"
from = ["pm_arr_pgood", "pm_arr_on_req"]
reason = "outside pins from the SoC power manager, synchronized in u_sequencer.u_sync"

[[crossing]]
scheme = "other"
from = ["pm_arr_pgood"]
to = ["u_sequencer.clamp_release*", "u_sequencer.arr_alive*"]
reason = "a low pm_arr_pgood clears the clamp release and array-alive flip-flops at once; the sequencer reads both back only through u_sequencer.u_sync"

# AHB bridge between hclk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.bridge_req*"]
reason = "four-phase request of the AHB bridge, synchronized in u_core_regs.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.bridge_addr*", "u_ahb_slave.bridge_write*", "u_ahb_slave.bridge_wdata*"]
reason = "held by the AHB slave from the request's rise until the acknowledge is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.bridge_ack*", "u_core_regs.core_ready*", "u_core_regs.irq_level*"]
reason = "acknowledge, core-ready and interrupt level, synchronized in u_ahb_slave.u_sync"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.bridge_rdata*", "u_core_regs.bridge_error*"]
reason = "read data and the refusal flag, held by the core from the acknowledge's rise until the request falls"

# Scan flip-flops are swapped in after the floorplan and stitched after a first
# placement; the tile chains pass through the tiles and their clamps in the RTL.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the strip's scan flip-flops are swapped in after the floorplan and stitched after a first placement, and the RTL ties the strip chains' scan_out low"

# Bumps at 50 um, a checkerboard of supply and ground: VDD and VSS over the
# strip, VDD_ARR and VSS over the tiles. Each 16 um bump is a set of feed
# points on the M9 straps under it, as written by flow/top/grid_ir.tcl
# (build/top_w64/grid_ir/sources.toml) for the outline in use. The strip holds one
# row of bumps.
# Power is taken over the workload's steady window, as at the tile, so that start-up
# does not dilute the peak.
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
sources.VDD = [["M9", 9.628, 12.260], ["M9", 9.628, 16.260], ["M9", 9.628, 20.260], ["M9", 9.628, 24.260], ["M9", 19.213, 12.260], ["M9", 19.213, 16.260], ["M9", 19.213, 20.260], ["M9", 19.213, 24.260], ["M9", 105.484, 12.260], ["M9", 105.484, 16.260], ["M9", 105.484, 20.260], ["M9", 105.484, 24.260], ["M9", 115.069, 12.260], ["M9", 115.069, 16.260], ["M9", 115.069, 20.260], ["M9", 115.069, 24.260], ["M9", 210.925, 12.260], ["M9", 210.925, 16.260], ["M9", 210.925, 20.260], ["M9", 210.925, 24.260], ["M9", 306.781, 12.260], ["M9", 306.781, 16.260], ["M9", 306.781, 20.260], ["M9", 306.781, 24.260], ["M9", 316.367, 12.260], ["M9", 316.367, 16.260], ["M9", 316.367, 20.260], ["M9", 316.367, 24.260]]
sources.VSS = [["M9", 14.420, 62.260], ["M9", 14.420, 66.260], ["M9", 14.420, 70.260], ["M9", 14.420, 74.260], ["M9", 14.420, 162.260], ["M9", 14.420, 166.260], ["M9", 14.420, 170.260], ["M9", 14.420, 174.260], ["M9", 62.348, 12.260], ["M9", 62.348, 16.260], ["M9", 62.348, 20.260], ["M9", 62.348, 24.260], ["M9", 62.348, 112.260], ["M9", 62.348, 116.260], ["M9", 62.348, 120.260], ["M9", 62.348, 124.260], ["M9", 62.348, 212.260], ["M9", 62.348, 216.260], ["M9", 62.348, 220.260], ["M9", 62.348, 224.260], ["M9", 110.276, 62.260], ["M9", 110.276, 66.260], ["M9", 110.276, 70.260], ["M9", 110.276, 74.260], ["M9", 119.862, 62.260], ["M9", 119.862, 66.260], ["M9", 119.862, 70.260], ["M9", 119.862, 74.260], ["M9", 110.276, 162.260], ["M9", 110.276, 166.260], ["M9", 110.276, 170.260], ["M9", 110.276, 174.260], ["M9", 119.862, 162.260], ["M9", 119.862, 166.260], ["M9", 119.862, 170.260], ["M9", 119.862, 174.260], ["M9", 158.204, 12.260], ["M9", 158.204, 16.260], ["M9", 158.204, 20.260], ["M9", 158.204, 24.260], ["M9", 167.790, 12.260], ["M9", 167.790, 16.260], ["M9", 167.790, 20.260], ["M9", 167.790, 24.260], ["M9", 158.204, 112.260], ["M9", 158.204, 116.260], ["M9", 158.204, 120.260], ["M9", 158.204, 124.260], ["M9", 167.790, 112.260], ["M9", 167.790, 116.260], ["M9", 167.790, 120.260], ["M9", 167.790, 124.260], ["M9", 158.204, 212.260], ["M9", 158.204, 216.260], ["M9", 158.204, 220.260], ["M9", 158.204, 224.260], ["M9", 167.790, 212.260], ["M9", 167.790, 216.260], ["M9", 167.790, 220.260], ["M9", 167.790, 224.260], ["M9", 206.132, 62.260], ["M9", 206.132, 66.260], ["M9", 206.132, 70.260], ["M9", 206.132, 74.260], ["M9", 215.718, 62.260], ["M9", 215.718, 66.260], ["M9", 215.718, 70.260], ["M9", 215.718, 74.260], ["M9", 206.132, 162.260], ["M9", 206.132, 166.260], ["M9", 206.132, 170.260], ["M9", 206.132, 174.260], ["M9", 215.718, 162.260], ["M9", 215.718, 166.260], ["M9", 215.718, 170.260], ["M9", 215.718, 174.260], ["M9", 254.060, 12.260], ["M9", 254.060, 16.260], ["M9", 254.060, 20.260], ["M9", 254.060, 24.260], ["M9", 263.646, 12.260], ["M9", 263.646, 16.260], ["M9", 263.646, 20.260], ["M9", 263.646, 24.260], ["M9", 254.060, 112.260], ["M9", 254.060, 116.260], ["M9", 254.060, 120.260], ["M9", 254.060, 124.260], ["M9", 263.646, 112.260], ["M9", 263.646, 116.260], ["M9", 263.646, 120.260], ["M9", 263.646, 124.260], ["M9", 254.060, 212.260], ["M9", 254.060, 216.260], ["M9", 254.060, 220.260], ["M9", 254.060, 224.260], ["M9", 263.646, 212.260], ["M9", 263.646, 216.260], ["M9", 263.646, 220.260], ["M9", 263.646, 224.260], ["M9", 311.574, 62.260], ["M9", 311.574, 66.260], ["M9", 311.574, 70.260], ["M9", 311.574, 74.260], ["M9", 311.574, 162.260], ["M9", 311.574, 166.260], ["M9", 311.574, 170.260], ["M9", 311.574, 174.260], ["M9", 359.502, 12.260], ["M9", 359.502, 16.260], ["M9", 359.502, 20.260], ["M9", 359.502, 24.260], ["M9", 369.088, 12.260], ["M9", 369.088, 16.260], ["M9", 369.088, 20.260], ["M9", 369.088, 24.260], ["M9", 359.502, 112.260], ["M9", 359.502, 116.260], ["M9", 359.502, 120.260], ["M9", 359.502, 124.260], ["M9", 369.088, 112.260], ["M9", 369.088, 116.260], ["M9", 369.088, 120.260], ["M9", 369.088, 124.260], ["M9", 359.502, 212.260], ["M9", 359.502, 216.260], ["M9", 359.502, 220.260], ["M9", 359.502, 224.260], ["M9", 369.088, 212.260], ["M9", 369.088, 216.260], ["M9", 369.088, 220.260], ["M9", 369.088, 224.260]]
sources.VDD_ARR = [["M9", 9.628, 112.260], ["M9", 9.628, 116.260], ["M9", 9.628, 120.260], ["M9", 9.628, 124.260], ["M9", 19.213, 112.260], ["M9", 19.213, 116.260], ["M9", 19.213, 120.260], ["M9", 19.213, 124.260], ["M9", 9.628, 212.260], ["M9", 9.628, 216.260], ["M9", 9.628, 220.260], ["M9", 9.628, 224.260], ["M9", 19.213, 212.260], ["M9", 19.213, 216.260], ["M9", 19.213, 220.260], ["M9", 19.213, 224.260], ["M9", 57.556, 62.260], ["M9", 57.556, 66.260], ["M9", 57.556, 70.260], ["M9", 57.556, 74.260], ["M9", 67.141, 62.260], ["M9", 67.141, 66.260], ["M9", 67.141, 70.260], ["M9", 67.141, 74.260], ["M9", 57.556, 162.260], ["M9", 57.556, 166.260], ["M9", 57.556, 170.260], ["M9", 57.556, 174.260], ["M9", 67.141, 162.260], ["M9", 67.141, 166.260], ["M9", 67.141, 170.260], ["M9", 67.141, 174.260], ["M9", 105.484, 112.260], ["M9", 105.484, 116.260], ["M9", 105.484, 120.260], ["M9", 105.484, 124.260], ["M9", 115.069, 112.260], ["M9", 115.069, 116.260], ["M9", 115.069, 120.260], ["M9", 115.069, 124.260], ["M9", 105.484, 212.260], ["M9", 105.484, 216.260], ["M9", 105.484, 220.260], ["M9", 105.484, 224.260], ["M9", 115.069, 212.260], ["M9", 115.069, 216.260], ["M9", 115.069, 220.260], ["M9", 115.069, 224.260], ["M9", 162.997, 62.260], ["M9", 162.997, 66.260], ["M9", 162.997, 70.260], ["M9", 162.997, 74.260], ["M9", 162.997, 162.260], ["M9", 162.997, 166.260], ["M9", 162.997, 170.260], ["M9", 162.997, 174.260], ["M9", 210.925, 112.260], ["M9", 210.925, 116.260], ["M9", 210.925, 120.260], ["M9", 210.925, 124.260], ["M9", 210.925, 212.260], ["M9", 210.925, 216.260], ["M9", 210.925, 220.260], ["M9", 210.925, 224.260], ["M9", 258.853, 62.260], ["M9", 258.853, 66.260], ["M9", 258.853, 70.260], ["M9", 258.853, 74.260], ["M9", 268.439, 62.260], ["M9", 268.439, 66.260], ["M9", 268.439, 70.260], ["M9", 268.439, 74.260], ["M9", 258.853, 162.260], ["M9", 258.853, 166.260], ["M9", 258.853, 170.260], ["M9", 258.853, 174.260], ["M9", 268.439, 162.260], ["M9", 268.439, 166.260], ["M9", 268.439, 170.260], ["M9", 268.439, 174.260], ["M9", 306.781, 112.260], ["M9", 306.781, 116.260], ["M9", 306.781, 120.260], ["M9", 306.781, 124.260], ["M9", 316.367, 112.260], ["M9", 316.367, 116.260], ["M9", 316.367, 120.260], ["M9", 316.367, 124.260], ["M9", 306.781, 212.260], ["M9", 306.781, 216.260], ["M9", 306.781, 220.260], ["M9", 306.781, 224.260], ["M9", 316.367, 212.260], ["M9", 316.367, 216.260], ["M9", 316.367, 220.260], ["M9", 316.367, 224.260], ["M9", 354.709, 62.260], ["M9", 354.709, 66.260], ["M9", 354.709, 70.260], ["M9", 354.709, 74.260], ["M9", 364.295, 62.260], ["M9", 364.295, 66.260], ["M9", 364.295, 70.260], ["M9", 364.295, 74.260], ["M9", 354.709, 162.260], ["M9", 354.709, 166.260], ["M9", 354.709, 170.260], ["M9", 354.709, 174.260], ["M9", 364.295, 162.260], ["M9", 364.295, 166.260], ["M9", 364.295, 170.260], ["M9", 364.295, 174.260]]
