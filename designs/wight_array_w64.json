{
 "top": "wight_array",
 "files": [
  "rtl/wight_pkg.sv",
  "rtl/common/wight_clamp.sv",
  "rtl/common/wight_icg.sv",
  "rtl/common/wight_reset_sync.sv",
  "rtl/common/wight_sram.sv",
  "rtl/common/wight_sync.sv",
  "rtl/tile/wight_cfg_slave.sv",
  "rtl/tile/wight_context_store.sv",
  "rtl/tile/wight_element.sv",
  "rtl/tile/wight_ports.sv",
  "rtl/tile/wight_switch.sv",
  "rtl/tile/wight_tile.sv",
  "rtl/tile/wight_tracker.sv",
  "rtl/tile/wight_voter.sv",
  "rtl/top/wight_ahb_slave.sv",
  "rtl/top/wight_array.sv",
  "rtl/top/wight_bist.sv",
  "rtl/top/wight_core_regs.sv",
  "rtl/top/wight_ctx_channel.sv",
  "rtl/top/wight_flow_ctrl.sv",
  "rtl/top/wight_health_table.sv",
  "rtl/top/wight_lane_fifo.sv",
  "rtl/top/wight_lane_stages.sv",
  "rtl/top/wight_load_ctrl.sv",
  "rtl/top/wight_secded_dec.sv",
  "rtl/top/wight_secded_enc.sv",
  "rtl/top/wight_sequencer.sv",
  "rtl/top/wight_stream_in.sv",
  "rtl/top/wight_stream_out.sv",
  "rtl/top/wight_tile_clamps.sv",
  "rtl/top/wight_tile_ctl.sv",
  "rtl/top/wight_tile_status.sv",
  "rtl/top/wight_tlast_fifo.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "hclk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "defines": [
  "WIGHT_CTX_W64"
 ],
 "bench": {
  "top": "wight_array_tb",
  "files": [
   "model/wight_model_pkg.sv",
   "tb/wight_tb_pkg.sv",
   "tb/wight_bench_if.sv",
   "tb/wight_bench_pkg.sv",
   "tb/wight_ahb_checker.sv",
   "tb/wight_axis_checker.sv",
   "tb/fakeram_256x64.sv",
   "tb/wight_array_tb.sv"
  ],
  "inc": [],
  "defines": [
   "WIGHT_CTX_W64"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=duplex",
   "+test=triplex",
   "+test=gaps",
   "+test=switch",
   "+test=mismatch",
   "+test=demotion",
   "+test=ecc",
   "+test=power",
   "+test=resets",
   "+test=bist",
   "+test=contexts"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/wight_model_pkg.sv",
 "macros": [
  "wight_tile",
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/wight_array/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_macs_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}