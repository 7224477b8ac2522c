// Top of the array: eight tiles on the switchable supply, and the always-on strip with the stream
// path, four context memory channels, health table, isolation sequencer, BIST and AHB-Lite control.
// Every tile output that enters the strip passes a clamp, while tile-to-tile links are wired directly.
module wight_array (
  input  logic        clk_core,
  input  logic        hclk,
  input  logic        rst_core_n,
  input  logic        hresetn,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // Only single transfers are served, so the burst and protection attributes are not looked at.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq,

  input  logic        pm_arr_pgood,
  input  logic        pm_arr_on_req,
  output logic        pm_arr_on_ack,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  import wight_pkg::*;

  // contexts loaded into every tile at power-up
  localparam int NUM_CONTEXTS = CONTEXTS_PER_ELEMENT;

  localparam logic [67:0] RETURN_VALID_MASK = {4{1'b1, 16'd0}};

  // resets and clocks
  logic core_rst_n;
  logic port_rst_n;
  logic hrst_n;
  logic tile_clk;

  // sequencer
  logic [2:0] seq_state;
  logic       clamp_release;
  logic       clamp_enable;
  logic       park_enable;
  logic       tile_rst_n;
  logic       array_live;
  logic       live_next;
  logic       mask_next;
  logic       seq_run;
  logic       seq_drain;
  logic       seq_load_pending;
  logic       drain_left;
  logic       cut;
  logic       load_wait;
  logic       seq_load_req;
  logic       seq_load_done;

  // tiles
  logic [3:0][16:0]      up_link;
  logic [3:0][16:0]      down_link;
  logic [2:0][1:0][16:0] east_link;
  logic [2:0][1:0][16:0] west_link;
  logic [3:0][16:0]      south_out;
  logic [3:0][16:0]      nb_s_in_lane;
  logic [3:0][16:0]      return_in;
  logic [3:0][1:0]       cfg_valid;
  logic [3:0][6:0]       cfg_addr;
  logic [3:0][31:0]      cfg_data;
  logic [2:0]            tile_ctx_sel;
  logic [7:0][5:0]       tile_dem_mask;
  logic [3:0]            tile_threshold;
  logic                  tile_scan_en;
  logic                  tile_test_mode;
  logic [3:0]            tile_scan_in;
  logic [6:0][3:0]       scan_link;
  logic [7:0]            st_dup_mismatch;
  logic [7:0][5:0]       st_demote_req;
  logic [7:0][2:0]       st_pair_alarm;
  logic [7:0]            st_set_lost;
  logic [7:0]            st_unchecked;
  logic [7:0][3:0]       tile_scan_out;
  logic [7:0]            clamped_mismatch;
  logic [7:0][5:0]       clamped_demote_req;
  logic [7:0][2:0]       clamped_pair_alarm;
  logic [7:0]            clamped_set_lost;
  logic [7:0]            clamped_unchecked;

  // tile status
  logic        mismatch_any;
  logic        set_lost_any;
  logic [47:0] demote_req;
  logic [23:0] pair_alarm;
  logic [7:0]  set_lost;
  logic [7:0]  unchecked;

  // stream
  logic            commit;
  logic            head_valid;
  logic            head_last;
  logic            discarding;
  logic            discard_drop;
  logic            discard_start;
  logic [64:0]     commit_word;
  logic [64:0]     input_lanes;
  logic [67:0]     return_lanes;
  logic            adv_tile;
  logic            adv_lane;
  logic            lane_clear;
  logic            hold_output;
  logic            truncate;
  logic            truncate_drops_last;
  logic            closing_request;
  logic            packet_unclosed;
  logic [7:0]      truncate_dropped;
  logic            flow_broken;
  logic            drain_done;
  logic [7:0]      dirty_clear;
  logic [2:0]      active_ctx;
  logic            stopped;
  logic            stream_idle;
  logic [3:0]      lane_push;
  logic [3:0][4:0] lane_count;
  logic [7:0]      tlast_count;
  logic            closing_pending;
  logic [8:0]      cut_dropped;
  logic [8:0]      cut_broken;
  logic [8:0]      cut_suspect;

  // loads
  logic       flow_req;
  logic       flow_req_clear;
  logic [2:0] flow_req_ctx;
  logic [7:0] flow_req_tiles;
  logic       flow_done;
  logic       direct_req;
  logic [2:0] direct_ctx;
  logic [7:0] direct_tiles;
  logic       direct_done;
  logic       loads_pending;
  logic       job_error;
  logic       load_busy;
  logic       load_busy_status;
  logic       job_start;
  logic [2:0] job_ctx_first;
  logic [2:0] job_ctx_last;
  logic [7:0] job_tiles;
  logic       job_words;
  logic       job_stop;
  logic       job_cancel;
  logic       job_command;
  logic [1:0] job_command_beat;
  logic [8:0] job_command_data;
  logic [3:0] channel_busy;
  logic [3:0] channel_error;

  // health
  logic        strike_req;
  logic [2:0]  strike_tile;
  logic [2:0]  strike_element;
  logic        strike_done;
  logic [47:0] health;
  logic [47:0] strikes;
  logic        demoted;

  // memory channels
  logic [3:0]          sram_ce;
  logic [3:0]          sram_we;
  logic [3:0][7:0]     sram_address;
  logic [3:0][127:0]   sram_write_data;
  logic [3:0][127:0]   sram_read_data;
  logic [3:0]          mem_start;
  logic                mem_write;
  logic                mem_raw;
  logic [7:0]          mem_address;
  logic [127:0]        mem_write_data;
  logic [3:0]          mem_done;
  logic [3:0][127:0]   channel_word;
  logic [3:0]          channel_corrected;
  logic [3:0]          channel_uncorrectable;
  logic [3:0]          channel_ready;
  logic [3:0]          ecc_corrected;
  logic [3:0]          ecc_uncorrectable;

  // BIST
  logic       bist_start;
  logic       bist_hold;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_address;
  logic       bist_pattern;
  logic       bist_busy;
  logic       bist_done;
  logic       bist_finished;
  logic [3:0] bist_fail;
`ifdef WIGHT_CTX_W64
  logic [7:0] bist_half_fail;
`endif

  // registers and AHB bridge
  logic        bridge_req;
  logic [15:0] bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_error;
  logic        core_ready;
  logic        irq_level;
  logic        ctrl_run;
  logic        ctrl_scrub;
  logic        ctrl_rewrite;
  logic [3:0]  threshold;
  logic        cmd_abort;
  logic        cmd_flush;
  logic        cmd_health_clear;
  logic        cmd_switch;
  logic        cmd_load;
  logic        cmd_load_retry;
  logic [2:0]  cmd_ctx;
  logic [7:0]  cmd_tiles;
  logic        mem_valid;
  logic        active_dirty;

  // Reset synchronizers. The stream input's ready has a synchronizer of its own, so its gate sits
  // beside the port rather than behind the core reset's buffer tree.
  wight_reset_sync u_core_reset (
    .clk(clk_core),
    .async_rst_n(rst_core_n),
    .sync_rst_n(core_rst_n)
  );

  wight_reset_sync u_port_reset (
    .clk(clk_core),
    .async_rst_n(rst_core_n),
    .sync_rst_n(port_rst_n)
  );

  wight_reset_sync u_ahb_reset (
    .clk(hclk),
    .async_rst_n(hresetn),
    .sync_rst_n(hrst_n)
  );

  // sequencer and isolation
  wight_sequencer u_sequencer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .pm_arr_pgood(pm_arr_pgood),
    .pm_arr_on_req(pm_arr_on_req),
    .pm_arr_on_ack(pm_arr_on_ack),
    .mem_valid(mem_valid),
    .bist_busy(bist_busy),
    .load_retry(cmd_load_retry),
    .load_req(seq_load_req),
    .load_done(seq_load_done),
    .load_error(job_error),
    .drain_done(drain_done),
    .state(seq_state),
    .clamp_release(clamp_release),
    .tile_rst_n(tile_rst_n),
    .array_live(array_live),
    .live_next(live_next),
    .mask_next(mask_next),
    .seq_run(seq_run),
    .seq_drain(seq_drain),
    .load_pending(seq_load_pending),
    .drain_left(drain_left),
    .cut(cut),
    .load_wait(load_wait)
  );

  // In test mode the clamps and the parked test inputs follow pm_arr_pgood alone.
  assign clamp_enable = test_mode ? pm_arr_pgood : clamp_release;
  assign park_enable = test_mode ? pm_arr_pgood : array_live;

  assign tile_scan_en = scan_en && park_enable;
  assign tile_test_mode = test_mode && park_enable;
  assign tile_scan_in = scan_in[3:0] & {4{park_enable}};

  // The tiles' branch has one gate at its root, held open in test mode.
  wight_icg u_tile_clock_gate (
    .clk(clk_core),
    .enable(array_live),
    .test_enable(test_mode),
    .gated_clk(tile_clk)
  );

  wight_tile_ctl u_tile_ctl (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .live(live_next),
    .mask_enable(mask_next),
    .active_ctx(active_ctx),
    .health(health),
    .threshold(threshold),
    .ctx_sel(tile_ctx_sel),
    .dem_mask(tile_dem_mask),
    .threshold_q(tile_threshold)
  );

  // tiles and their clamps
  // verilator lint_off PINCONNECTEMPTY
  wight_tile u_tile_0_0 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n),
    .nb_n_in(down_link[0]),
    .nb_e_in(west_link[0][0]),
    .nb_s_in(nb_s_in_lane[0]),
    .nb_w_in(17'd0),
    .nb_n_out(up_link[0]),
    .nb_e_out(east_link[0][0]),
    .nb_s_out(south_out[0]),
    .nb_w_out(),
    .cfg_valid(cfg_valid[0][0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_data(cfg_data[0]),
    .ctl_adv(adv_tile),
    .ctl_ctx_sel(tile_ctx_sel),
    .ctl_dem_mask(tile_dem_mask[0]),
    .ctl_threshold(tile_threshold),
    .st_dup_mismatch(st_dup_mismatch[0]),
    .st_outvote(),
    .st_demote_req(st_demote_req[0]),
    .st_pair_alarm(st_pair_alarm[0]),
    .st_set_lost(st_set_lost[0]),
    .st_unchecked(st_unchecked[0]),
    .scan_en(tile_scan_en),
    .test_mode(tile_test_mode),
    .scan_in(tile_scan_in),
    .scan_out(tile_scan_out[0])
  );

  wight_tile_clamps u_clamps_0_0 (
    .enable(clamp_enable),
    .st_dup_mismatch(st_dup_mismatch[0]),
    .st_demote_req(st_demote_req[0]),
    .st_pair_alarm(st_pair_alarm[0]),
    .st_set_lost(st_set_lost[0]),
    .st_unchecked(st_unchecked[0]),
    .scan_out(tile_scan_out[0]),
    .dup_mismatch(clamped_mismatch[0]),
    .demote_req(clamped_demote_req[0]),
    .pair_alarm(clamped_pair_alarm[0]),
    .set_lost(clamped_set_lost[0]),
    .unchecked(clamped_unchecked[0]),
    .scan_chain(scan_link[0])
  );

  wight_tile u_tile_0_1 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n),
    .nb_n_in(17'd0),
    .nb_e_in(west_link[0][1]),
    .nb_s_in(up_link[0]),
    .nb_w_in(17'd0),
    .nb_n_out(),
    .nb_e_out(east_link[0][1]),
    .nb_s_out(down_link[0]),
    .nb_w_out(),
    .cfg_valid(cfg_valid[0][1]),
    .cfg_addr(cfg_addr[0]),
    .cfg_data(cfg_data[0]),
    .ctl_adv(adv_tile),
    .ctl_ctx_sel(tile_ctx_sel),
    .ctl_dem_mask(tile_dem_mask[1]),
    .ctl_threshold(tile_threshold),
    .st_dup_mismatch(st_dup_mismatch[1]),
    .st_outvote(),
    .st_demote_req(st_demote_req[1]),
    .st_pair_alarm(st_pair_alarm[1]),
    .st_set_lost(st_set_lost[1]),
    .st_unchecked(st_unchecked[1]),
    .scan_en(tile_scan_en),
    .test_mode(tile_test_mode),
    .scan_in(scan_link[0]),
    .scan_out(tile_scan_out[1])
  );

  wight_tile_clamps u_clamps_0_1 (
    .enable(clamp_enable),
    .st_dup_mismatch(st_dup_mismatch[1]),
    .st_demote_req(st_demote_req[1]),
    .st_pair_alarm(st_pair_alarm[1]),
    .st_set_lost(st_set_lost[1]),
    .st_unchecked(st_unchecked[1]),
    .scan_out(tile_scan_out[1]),
    .dup_mismatch(clamped_mismatch[1]),
    .demote_req(clamped_demote_req[1]),
    .pair_alarm(clamped_pair_alarm[1]),
    .set_lost(clamped_set_lost[1]),
    .unchecked(clamped_unchecked[1]),
    .scan_chain(scan_link[1])
  );

  wight_tile u_tile_1_0 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n),
    .nb_n_in(down_link[1]),
    .nb_e_in(west_link[1][0]),
    .nb_s_in(nb_s_in_lane[1]),
    .nb_w_in(east_link[0][0]),
    .nb_n_out(up_link[1]),
    .nb_e_out(east_link[1][0]),
    .nb_s_out(south_out[1]),
    .nb_w_out(west_link[0][0]),
    .cfg_valid(cfg_valid[1][0]),
    .cfg_addr(cfg_addr[1]),
    .cfg_data(cfg_data[1]),
    .ctl_adv(adv_tile),
    .ctl_ctx_sel(tile_ctx_sel),
    .ctl_dem_mask(tile_dem_mask[2]),
    .ctl_threshold(tile_threshold),
    .st_dup_mismatch(st_dup_mismatch[2]),
    .st_outvote(),
    .st_demote_req(st_demote_req[2]),
    .st_pair_alarm(st_pair_alarm[2]),
    .st_set_lost(st_set_lost[2]),
    .st_unchecked(st_unchecked[2]),
    .scan_en(tile_scan_en),
    .test_mode(tile_test_mode),
    .scan_in(scan_link[2]),
    .scan_out(tile_scan_out[2])
  );

  wight_tile_clamps u_clamps_1_0 (
    .enable(clamp_enable),
    .st_dup_mismatch(st_dup_mismatch[2]),
    .st_demote_req(st_demote_req[2]),
    .st_pair_alarm(st_pair_alarm[2]),
    .st_set_lost(st_set_lost[2]),
    .st_unchecked(st_unchecked[2]),
    .scan_out(tile_scan_out[2]),
    .dup_mismatch(clamped_mismatch[2]),
    .demote_req(clamped_demote_req[2]),
    .pair_alarm(clamped_pair_alarm[2]),
    .set_lost(clamped_set_lost[2]),
    .unchecked(clamped_unchecked[2]),
    .scan_chain(scan_link[3])
  );

  wight_tile u_tile_1_1 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n),
    .nb_n_in(17'd0),
    .nb_e_in(west_link[1][1]),
    .nb_s_in(up_link[1]),
    .nb_w_in(east_link[0][1]),
    .nb_n_out(),
    .nb_e_out(east_link[1][1]),
    .nb_s_out(down_link[1]),
    .nb_w_out(west_link[0][1]),
    .cfg_valid(cfg_valid[1][1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_data(cfg_data[1]),
    .ctl_adv(adv_tile),
    .ctl_ctx_sel(tile_ctx_sel),
    .ctl_dem_mask(tile_dem_mask[3]),
    .ctl_threshold(tile_threshold),
    .st_dup_mismatch(st_dup_mismatch[3]),
    .st_outvote(),
    .st_demote_req(st_demote_req[3]),
    .st_pair_alarm(st_pair_alarm[3]),
    .st_set_lost(st_set_lost[3]),
    .st_unchecked(st_unchecked[3]),
    .scan_en(tile_scan_en),
    .test_mode(tile_test_mode),
    .scan_in(scan_link[1]),
    .scan_out(tile_scan_out[3])
  );

  wight_tile_clamps u_clamps_1_1 (
    .enable(clamp_enable),
    .st_dup_mismatch(st_dup_mismatch[3]),
    .st_demote_req(st_demote_req[3]),
    .st_pair_alarm(st_pair_alarm[3]),
    .st_set_lost(st_set_lost[3]),
    .st_unchecked(st_unchecked[3]),
    .scan_out(tile_scan_out[3]),
    .dup_mismatch(clamped_mismatch[3]),
    .demote_req(clamped_demote_req[3]),
    .pair_alarm(clamped_pair_alarm[3]),
    .set_lost(clamped_set_lost[3]),
    .unchecked(clamped_unchecked[3]),
    .scan_chain(scan_link[2])
  );

  wight_tile u_tile_2_0 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n),
    .nb_n_in(down_link[2]),
    .nb_e_in(west_link[2][0]),
    .nb_s_in(nb_s_in_lane[2]),
    .nb_w_in(east_link[1][0]),
    .nb_n_out(up_link[2]),
    .nb_e_out(east_link[2][0]),
    .nb_s_out(south_out[2]),
    .nb_w_out(west_link[1][0]),
    .cfg_valid(cfg_valid[2][0]),
    .cfg_addr(cfg_addr[2]),
    .cfg_data(cfg_data[2]),
    .ctl_adv(adv_tile),
    .ctl_ctx_sel(tile_ctx_sel),
    .ctl_dem_mask(tile_dem_mask[4]),
    .ctl_threshold(tile_threshold),
    .st_dup_mismatch(st_dup_mismatch[4]),
    .st_outvote(),
    .st_demote_req(st_demote_req[4]),
    .st_pair_alarm(st_pair_alarm[4]),
    .st_set_lost(st_set_lost[4]),
    .st_unchecked(st_unchecked[4]),
    .scan_en(tile_scan_en),
    .test_mode(tile_test_mode),
    .scan_in(scan_link[3]),
    .scan_out(tile_scan_out[4])
  );

  wight_tile_clamps u_clamps_2_0 (
    .enable(clamp_enable),
    .st_dup_mismatch(st_dup_mismatch[4]),
    .st_demote_req(st_demote_req[4]),
    .st_pair_alarm(st_pair_alarm[4]),
    .st_set_lost(st_set_lost[4]),
    .st_unchecked(st_unchecked[4]),
    .scan_out(tile_scan_out[4]),
    .dup_mismatch(clamped_mismatch[4]),
    .demote_req(clamped_demote_req[4]),
    .pair_alarm(clamped_pair_alarm[4]),
    .set_lost(clamped_set_lost[4]),
    .unchecked(clamped_unchecked[4]),
    .scan_chain(scan_link[4])
  );

  wight_tile u_tile_2_1 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n),
    .nb_n_in(17'd0),
    .nb_e_in(west_link[2][1]),
    .nb_s_in(up_link[2]),
    .nb_w_in(east_link[1][1]),
    .nb_n_out(),
    .nb_e_out(east_link[2][1]),
    .nb_s_out(down_link[2]),
    .nb_w_out(west_link[1][1]),
    .cfg_valid(cfg_valid[2][1]),
    .cfg_addr(cfg_addr[2]),
    .cfg_data(cfg_data[2]),
    .ctl_adv(adv_tile),
    .ctl_ctx_sel(tile_ctx_sel),
    .ctl_dem_mask(tile_dem_mask[5]),
    .ctl_threshold(tile_threshold),
    .st_dup_mismatch(st_dup_mismatch[5]),
    .st_outvote(),
    .st_demote_req(st_demote_req[5]),
    .st_pair_alarm(st_pair_alarm[5]),
    .st_set_lost(st_set_lost[5]),
    .st_unchecked(st_unchecked[5]),
    .scan_en(tile_scan_en),
    .test_mode(tile_test_mode),
    .scan_in(scan_link[4]),
    .scan_out(tile_scan_out[5])
  );

  wight_tile_clamps u_clamps_2_1 (
    .enable(clamp_enable),
    .st_dup_mismatch(st_dup_mismatch[5]),
    .st_demote_req(st_demote_req[5]),
    .st_pair_alarm(st_pair_alarm[5]),
    .st_set_lost(st_set_lost[5]),
    .st_unchecked(st_unchecked[5]),
    .scan_out(tile_scan_out[5]),
    .dup_mismatch(clamped_mismatch[5]),
    .demote_req(clamped_demote_req[5]),
    .pair_alarm(clamped_pair_alarm[5]),
    .set_lost(clamped_set_lost[5]),
    .unchecked(clamped_unchecked[5]),
    .scan_chain(scan_link[5])
  );

  wight_tile u_tile_3_0 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n),
    .nb_n_in(down_link[3]),
    .nb_e_in(17'd0),
    .nb_s_in(nb_s_in_lane[3]),
    .nb_w_in(east_link[2][0]),
    .nb_n_out(up_link[3]),
    .nb_e_out(),
    .nb_s_out(south_out[3]),
    .nb_w_out(west_link[2][0]),
    .cfg_valid(cfg_valid[3][0]),
    .cfg_addr(cfg_addr[3]),
    .cfg_data(cfg_data[3]),
    .ctl_adv(adv_tile),
    .ctl_ctx_sel(tile_ctx_sel),
    .ctl_dem_mask(tile_dem_mask[6]),
    .ctl_threshold(tile_threshold),
    .st_dup_mismatch(st_dup_mismatch[6]),
    .st_outvote(),
    .st_demote_req(st_demote_req[6]),
    .st_pair_alarm(st_pair_alarm[6]),
    .st_set_lost(st_set_lost[6]),
    .st_unchecked(st_unchecked[6]),
    .scan_en(tile_scan_en),
    .test_mode(tile_test_mode),
    .scan_in(scan_link[6]),
    .scan_out(tile_scan_out[6])
  );

  wight_tile_clamps u_clamps_3_0 (
    .enable(clamp_enable),
    .st_dup_mismatch(st_dup_mismatch[6]),
    .st_demote_req(st_demote_req[6]),
    .st_pair_alarm(st_pair_alarm[6]),
    .st_set_lost(st_set_lost[6]),
    .st_unchecked(st_unchecked[6]),
    .scan_out(tile_scan_out[6]),
    .dup_mismatch(clamped_mismatch[6]),
    .demote_req(clamped_demote_req[6]),
    .pair_alarm(clamped_pair_alarm[6]),
    .set_lost(clamped_set_lost[6]),
    .unchecked(clamped_unchecked[6]),
    .scan_chain(scan_out[3:0])
  );

  wight_tile u_tile_3_1 (
    .clk_core(tile_clk),
    .rst_n(tile_rst_n),
    .nb_n_in(17'd0),
    .nb_e_in(17'd0),
    .nb_s_in(up_link[3]),
    .nb_w_in(east_link[2][1]),
    .nb_n_out(),
    .nb_e_out(),
    .nb_s_out(down_link[3]),
    .nb_w_out(west_link[2][1]),
    .cfg_valid(cfg_valid[3][1]),
    .cfg_addr(cfg_addr[3]),
    .cfg_data(cfg_data[3]),
    .ctl_adv(adv_tile),
    .ctl_ctx_sel(tile_ctx_sel),
    .ctl_dem_mask(tile_dem_mask[7]),
    .ctl_threshold(tile_threshold),
    .st_dup_mismatch(st_dup_mismatch[7]),
    .st_outvote(),
    .st_demote_req(st_demote_req[7]),
    .st_pair_alarm(st_pair_alarm[7]),
    .st_set_lost(st_set_lost[7]),
    .st_unchecked(st_unchecked[7]),
    .scan_en(tile_scan_en),
    .test_mode(tile_test_mode),
    .scan_in(scan_link[5]),
    .scan_out(tile_scan_out[7])
  );

  wight_tile_clamps u_clamps_3_1 (
    .enable(clamp_enable),
    .st_dup_mismatch(st_dup_mismatch[7]),
    .st_demote_req(st_demote_req[7]),
    .st_pair_alarm(st_pair_alarm[7]),
    .st_set_lost(st_set_lost[7]),
    .st_unchecked(st_unchecked[7]),
    .scan_out(tile_scan_out[7]),
    .dup_mismatch(clamped_mismatch[7]),
    .demote_req(clamped_demote_req[7]),
    .pair_alarm(clamped_pair_alarm[7]),
    .set_lost(clamped_set_lost[7]),
    .unchecked(clamped_unchecked[7]),
    .scan_chain(scan_link[6])
  );

  // verilator lint_on PINCONNECTEMPTY

  // returned lanes
  for (genvar c = 0; c < 4; c++) begin : g_return_clamp
    wight_clamp #(.WIDTH(17)) u_clamp (
      .in(south_out[c]),
      .enable(clamp_enable),
      .out(return_in[c])
    );
  end

  // Strip scan chains are stitched after placement.
  assign scan_out[7:4] = 4'd0;

  wight_tile_status u_tile_status (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .dup_mismatch(clamped_mismatch),
    .demote_req(clamped_demote_req),
    .pair_alarm(clamped_pair_alarm),
    .set_lost(clamped_set_lost),
    .unchecked(clamped_unchecked),
    .mismatch_any(mismatch_any),
    .set_lost_any(set_lost_any),
    .demote_req_q(demote_req),
    .pair_alarm_q(pair_alarm),
    .set_lost_q(set_lost),
    .unchecked_q(unchecked)
  );

  // stream path
  wight_stream_in u_stream_in (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .port_rst_n(port_rst_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .accept_enable(seq_run),
    .commit(commit),
    .discard_start(discard_start),
    .head_valid(head_valid),
    .head_last(head_last),
    .discarding(discarding),
    .discard_drop(discard_drop),
    .commit_word(commit_word)
  );

  wight_lane_stages #(
    .STAGES(INPUT_LANE_STAGES),
    .WIDTH(65)
  ) u_input_stages (
    .clk(clk_core),
    .scan_en(scan_en),
    .adv(adv_lane),
    .clear(lane_clear || !live_next),
    .word_in(commit_word),
    .word_out(input_lanes)
  );

  for (genvar c = 0; c < 4; c++) begin : g_input_lane
    assign nb_s_in_lane[c] = {input_lanes[64], input_lanes[16*c +: 16]};
  end

  wight_lane_stages #(
    .STAGES(RETURN_LANE_STAGES),
    .WIDTH(68),
    .CLEAR_MASK(RETURN_VALID_MASK)
  ) u_return_stages (
    .clk(clk_core),
    .scan_en(scan_en),
    .adv(adv_lane),
    .clear(lane_clear || !live_next),
    .word_in(return_in),
    .word_out(return_lanes)
  );

  wight_flow_ctrl #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_flow_ctrl (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .seq_run(seq_run),
    .seq_drain(seq_drain),
    .live(live_next),
    .cut(cut),
    .ctrl_run(ctrl_run),
    .mem_valid(mem_valid),
    .cmd_abort(cmd_abort),
    .cmd_flush(cmd_flush),
    .cmd_switch(cmd_switch),
    .cmd_load(cmd_load),
    .cmd_ctx(cmd_ctx),
    .cmd_tiles(cmd_tiles),
    .mismatch(mismatch_any),
    .set_lost(set_lost_any),
    .head_valid(head_valid),
    .head_last(head_last),
    .discarding(discarding),
    .lane_count(lane_count),
    .tlast_count(tlast_count),
    .lane_push(lane_push),
    .closing_pending(closing_pending),
    .flow_req(flow_req),
    .flow_req_clear(flow_req_clear),
    .flow_req_ctx(flow_req_ctx),
    .flow_req_tiles(flow_req_tiles),
    .flow_done(flow_done),
    .flow_error(job_error),
    .direct_req(direct_req),
    .direct_ctx(direct_ctx),
    .direct_tiles(direct_tiles),
    .direct_done(direct_done),
    .load_busy(load_busy),
    .commit(commit),
    .adv_tile(adv_tile),
    .adv_lane(adv_lane),
    .lane_clear(lane_clear),
    .hold_output(hold_output),
    .truncate(truncate),
    .truncate_drops_last(truncate_drops_last),
    .closing_request(closing_request),
    .packet_unclosed(packet_unclosed),
    .discard_start(discard_start),
    .broken(flow_broken),
    .drain_done(drain_done),
    .active_ctx(active_ctx),
    .stopped(stopped),
    .stream_idle(stream_idle),
    .loads_pending(loads_pending)
  );

  wight_stream_out u_stream_out (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .adv(adv_lane),
    .return_word(return_lanes),
    .tlast_push(commit),
    .tlast_value(head_last),
    .hold_output(hold_output),
    .truncate(truncate),
    .truncate_drops_last(truncate_drops_last),
    .closing_request(closing_request),
    .cut(cut),
    .packet_unclosed(packet_unclosed),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .lane_push(lane_push),
    .lane_count(lane_count),
    .tlast_count(tlast_count),
    .closing_pending(closing_pending),
    .truncate_dropped(truncate_dropped),
    .cut_dropped(cut_dropped),
    .cut_broken(cut_broken),
    .cut_suspect(cut_suspect)
  );

  // health table
  wight_health_table u_health_table (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .demote_req(demote_req),
    .cut(cut),
    .clear(cmd_health_clear),
    .strike_req(strike_req),
    .strike_tile(strike_tile),
    .strike_element(strike_element),
    .strike_done(strike_done),
    .health(health),
    .strikes(strikes),
    .demoted(demoted)
  );

  // loads
  wight_load_ctrl #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_load_ctrl (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .live(live_next),
    .mem_valid(mem_valid),
    .active_dirty(active_dirty),
    .active_ctx(active_ctx),
    .seq_req(seq_load_req),
    .seq_done(seq_load_done),
    .flow_req(flow_req),
    .flow_req_clear(flow_req_clear),
    .flow_req_ctx(flow_req_ctx),
    .flow_req_tiles(flow_req_tiles),
    .flow_done(flow_done),
    .direct_req(direct_req),
    .direct_ctx(direct_ctx),
    .direct_tiles(direct_tiles),
    .direct_done(direct_done),
    .strike_req(strike_req),
    .strike_tile(strike_tile),
    .strike_element(strike_element),
    .strike_done(strike_done),
    .tracker_clear(cmd_health_clear && seq_run),
    .job_error(job_error),
    .job_start(job_start),
    .job_ctx_first(job_ctx_first),
    .job_ctx_last(job_ctx_last),
    .job_tiles(job_tiles),
    .job_words(job_words),
    .job_stop(job_stop),
    .job_cancel(job_cancel),
    .job_command(job_command),
    .job_command_beat(job_command_beat),
    .job_command_data(job_command_data),
    .channel_busy(channel_busy),
    .channel_error(channel_error),
    .dirty_clear(dirty_clear),
    .busy(load_busy)
  );

  // LOAD_BUSY: every load but a background rewrite, pending or running
  assign load_busy_status = load_busy || seq_load_pending || loads_pending || strike_req;

  // context memory channels
  for (genvar c = 0; c < 4; c++) begin : g_channel
    wight_ctx_channel u_channel (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .live(live_next),
      .run(seq_run),
      .active_ctx(active_ctx),
      .rewrite_enable(ctrl_rewrite && mem_valid && !active_dirty),
      .scrub_enable(ctrl_scrub),
      .job_start(job_start),
      .job_ctx_first(job_ctx_first),
      .job_ctx_last(job_ctx_last),
      .job_rows(job_tiles[2*c +: 2]),
      .job_words(job_words),
      .job_stop(job_stop),
      .job_cancel(job_cancel),
      .job_command(job_command),
      .job_command_beat(job_command_beat),
      .job_command_data(job_command_data),
      .job_busy(channel_busy[c]),
      .job_error(channel_error[c]),
      .mem_start(mem_start[c]),
      .mem_write(mem_write),
      .mem_raw(mem_raw),
      .mem_address(mem_address),
      .mem_write_data(mem_write_data),
      .mem_done(mem_done[c]),
      .word(channel_word[c]),
      .word_corrected(channel_corrected[c]),
      .word_uncorrectable(channel_uncorrectable[c]),
      .bist_hold(bist_hold),
      .bist_ce(bist_ce),
      .bist_we(bist_we),
      .bist_address(bist_address),
      .bist_pattern(bist_pattern),
      .bist_ready(channel_ready[c]),
      .sram_ce(sram_ce[c]),
      .sram_we(sram_we[c]),
      .sram_address(sram_address[c]),
      .sram_write_data(sram_write_data[c]),
      .sram_read_data(sram_read_data[c]),
      .cfg_valid(cfg_valid[c]),
      .cfg_addr(cfg_addr[c]),
      .cfg_data(cfg_data[c]),
      .ecc_corrected(ecc_corrected[c]),
      .ecc_uncorrectable(ecc_uncorrectable[c])
    );
  end

  // context SRAMs
  wight_sram u_ctx_mem_0 (
    .clk(clk_core),
    .chip_enable(sram_ce[0]),
    .write_enable(sram_we[0]),
    .address(sram_address[0]),
    .write_data(sram_write_data[0]),
    .read_data(sram_read_data[0])
  );

  wight_sram u_ctx_mem_1 (
    .clk(clk_core),
    .chip_enable(sram_ce[1]),
    .write_enable(sram_we[1]),
    .address(sram_address[1]),
    .write_data(sram_write_data[1]),
    .read_data(sram_read_data[1])
  );

  wight_sram u_ctx_mem_2 (
    .clk(clk_core),
    .chip_enable(sram_ce[2]),
    .write_enable(sram_we[2]),
    .address(sram_address[2]),
    .write_data(sram_write_data[2]),
    .read_data(sram_read_data[2])
  );

  wight_sram u_ctx_mem_3 (
    .clk(clk_core),
    .chip_enable(sram_ce[3]),
    .write_enable(sram_we[3]),
    .address(sram_address[3]),
    .write_data(sram_write_data[3]),
    .read_data(sram_read_data[3])
  );

  wight_bist u_bist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .start(bist_start),
    .channel_ready(channel_ready),
    .read_data(sram_read_data),
    .hold(bist_hold),
    .sram_ce(bist_ce),
    .sram_we(bist_we),
    .sram_address(bist_address),
    .pattern(bist_pattern),
    .busy(bist_busy),
    .done(bist_done),
    .finished(bist_finished),
`ifdef WIGHT_CTX_W64
    .half_fail(bist_half_fail),
`endif
    .fail(bist_fail)
  );

  // registers and AHB-Lite
  wight_core_regs #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_core_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .bridge_req(bridge_req),
    .bridge_addr(bridge_addr),
    .bridge_write(bridge_write),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_rdata(bridge_rdata),
    .bridge_error(bridge_error),
    .core_ready(core_ready),
    .irq_level(irq_level),
    .ctrl_run(ctrl_run),
    .ctrl_scrub(ctrl_scrub),
    .ctrl_rewrite(ctrl_rewrite),
    .threshold(threshold),
    .cmd_abort(cmd_abort),
    .cmd_flush(cmd_flush),
    .cmd_health_clear(cmd_health_clear),
    .cmd_switch(cmd_switch),
    .cmd_load(cmd_load),
    .cmd_load_retry(cmd_load_retry),
    .cmd_ctx(cmd_ctx),
    .cmd_tiles(cmd_tiles),
    .bist_start(bist_start),
    .mem_valid(mem_valid),
    .active_dirty(active_dirty),
    .dirty_clear(dirty_clear),
    .stream_idle(stream_idle),
    .mem_start(mem_start),
    .mem_write(mem_write),
    .mem_raw(mem_raw),
    .mem_address(mem_address),
    .mem_write_data(mem_write_data),
    .mem_done(mem_done),
    .channel_word(channel_word),
    .channel_corrected(channel_corrected),
    .channel_uncorrectable(channel_uncorrectable),
    .seq_state(seq_state),
    .stopped(stopped),
    .active_ctx(active_ctx),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_finished(bist_finished),
    .bist_fail(bist_fail),
`ifdef WIGHT_CTX_W64
    .bist_half_fail(bist_half_fail),
`endif
    .load_busy(load_busy_status),
    .discarding(discarding),
    .health(health),
    .strikes(strikes),
    .pair_alarm(pair_alarm),
    .unchecked(unchecked),
    .set_lost(set_lost),
    .truncate_dropped(truncate_dropped),
    .flow_broken(flow_broken),
    .discard_drop(discard_drop),
    .cut(cut),
    .cut_dropped(cut_dropped),
    .cut_broken(cut_broken),
    .cut_suspect(cut_suspect),
    .ecc_corrected(ecc_corrected),
    .ecc_uncorrectable(ecc_uncorrectable),
    .mismatch(mismatch_any),
    .drain_left(drain_left),
    .load_wait(load_wait),
    .demoted(demoted)
  );

  wight_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .hresetn(hresetn),
    .hrst_n(hrst_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .bridge_req(bridge_req),
    .bridge_addr(bridge_addr),
    .bridge_write(bridge_write),
    .bridge_wdata(bridge_wdata),
    .bridge_ack(bridge_ack),
    .bridge_rdata(bridge_rdata),
    .bridge_error(bridge_error),
    .core_ready(core_ready),
    .irq_level(irq_level),
    .irq(irq)
  );

endmodule
