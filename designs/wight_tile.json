{
 "top": "wight_tile",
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
  "rtl/tile/wight_voter.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "wight_array_tb",
  "files": [
   "rtl/wight_pkg.sv",
   "rtl/common/wight_clamp.sv",
   "rtl/common/wight_icg.sv",
   "rtl/common/wight_reset_sync.sv",
   "rtl/common/wight_sram.sv",
   "rtl/common/wight_sync.sv",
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
   "rtl/top/wight_tlast_fifo.sv",
   "model/wight_model_pkg.sv",
   "tb/wight_tb_pkg.sv",
   "tb/wight_bench_if.sv",
   "tb/wight_bench_pkg.sv",
   "tb/wight_ahb_checker.sv",
   "tb/wight_axis_checker.sv",
   "tb/fakeram_256x128.sv",
   "tb/wight_array_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_tile_0_0",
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
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/wight_tile/func.sdc"
  ]
 },
 "goal": {
  "figure": "cell_area_um2",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}