{
 "top": "wight_array",
 "files": [
  "build/w64/src/rtl/wight_pkg.sv",
  "build/w64/src/rtl/common/wight_clamp.sv",
  "build/w64/src/rtl/common/wight_icg.sv",
  "build/w64/src/rtl/common/wight_reset_sync.sv",
  "build/w64/src/rtl/common/wight_sram.sv",
  "build/w64/src/rtl/common/wight_sync.sv",
  "build/w64/src/rtl/tile/wight_cfg_slave.sv",
  "build/w64/src/rtl/tile/wight_context_store.sv",
  "build/w64/src/rtl/tile/wight_element.sv",
  "build/w64/src/rtl/tile/wight_ports.sv",
  "build/w64/src/rtl/tile/wight_switch.sv",
  "build/w64/src/rtl/tile/wight_tile.sv",
  "build/w64/src/rtl/tile/wight_tracker.sv",
  "build/w64/src/rtl/tile/wight_voter.sv",
  "build/w64/src/rtl/top/wight_ahb_slave.sv",
  "build/w64/src/rtl/top/wight_array.sv",
  "build/w64/src/rtl/top/wight_bist.sv",
  "build/w64/src/rtl/top/wight_core_regs.sv",
  "build/w64/src/rtl/top/wight_ctx_channel.sv",
  "build/w64/src/rtl/top/wight_flow_ctrl.sv",
  "build/w64/src/rtl/top/wight_health_table.sv",
  "build/w64/src/rtl/top/wight_lane_fifo.sv",
  "build/w64/src/rtl/top/wight_lane_stages.sv",
  "build/w64/src/rtl/top/wight_load_ctrl.sv",
  "build/w64/src/rtl/top/wight_secded_dec.sv",
  "build/w64/src/rtl/top/wight_secded_enc.sv",
  "build/w64/src/rtl/top/wight_sequencer.sv",
  "build/w64/src/rtl/top/wight_stream_in.sv",
  "build/w64/src/rtl/top/wight_stream_out.sv",
  "build/w64/src/rtl/top/wight_tile_clamps.sv",
  "build/w64/src/rtl/top/wight_tile_ctl.sv",
  "build/w64/src/rtl/top/wight_tile_status.sv",
  "build/w64/src/rtl/top/wight_tlast_fifo.sv"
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
   "build/w64/src/model/wight_model_pkg.sv",
   "build/w64/src/tb/wight_tb_pkg.sv",
   "build/w64/src/tb/wight_bench_if.sv",
   "build/w64/src/tb/wight_bench_pkg.sv",
   "build/w64/src/tb/wight_ahb_checker.sv",
   "build/w64/src/tb/wight_axis_checker.sv",
   "build/w64/src/tb/fakeram_256x64.sv",
   "build/w64/src/tb/wight_array_tb.sv"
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
 "spec": "build/w64/src/doc/spec.rst",
 "model": "build/w64/src/model/wight_model_pkg.sv",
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