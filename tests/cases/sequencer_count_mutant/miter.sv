// The sequencer beside its count mutant, on the same inputs
module sequencer_count_miter (
  input logic clk,
  input logic rst_n,
  input logic pm_arr_pgood,
  input logic pm_arr_on_req,
  input logic mem_valid,
  input logic bist_busy,
  input logic load_retry,
  input logic load_done,
  input logic load_error,
  input logic drain_done
);

  logic [15:0] original;
  logic [15:0] mutant;

  wight_sequencer u_original (
    .clk(clk),
    .rst_n(rst_n),
    .pm_arr_pgood(pm_arr_pgood),
    .pm_arr_on_req(pm_arr_on_req),
    .pm_arr_on_ack(original[0]),
    .mem_valid(mem_valid),
    .bist_busy(bist_busy),
    .load_retry(load_retry),
    .load_req(original[1]),
    .load_done(load_done),
    .load_error(load_error),
    .drain_done(drain_done),
    .state(original[4:2]),
    .clamp_release(original[5]),
    .tile_rst_n(original[6]),
    .array_live(original[7]),
    .live_next(original[8]),
    .mask_next(original[9]),
    .seq_run(original[10]),
    .seq_drain(original[11]),
    .load_pending(original[12]),
    .drain_left(original[13]),
    .cut(original[14]),
    .load_wait(original[15])
  );

  wight_sequencer_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .pm_arr_pgood(pm_arr_pgood),
    .pm_arr_on_req(pm_arr_on_req),
    .pm_arr_on_ack(mutant[0]),
    .mem_valid(mem_valid),
    .bist_busy(bist_busy),
    .load_retry(load_retry),
    .load_req(mutant[1]),
    .load_done(load_done),
    .load_error(load_error),
    .drain_done(drain_done),
    .state(mutant[4:2]),
    .clamp_release(mutant[5]),
    .tile_rst_n(mutant[6]),
    .array_live(mutant[7]),
    .live_next(mutant[8]),
    .mask_next(mutant[9]),
    .seq_run(mutant[10]),
    .seq_drain(mutant[11]),
    .load_pending(mutant[12]),
    .drain_left(mutant[13]),
    .cut(mutant[14]),
    .load_wait(mutant[15])
  );

  // Every output counts in every cycle, as in the mutant check.
  always_comb begin
    assert (original == mutant);
  end

endmodule
