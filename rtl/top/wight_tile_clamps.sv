// Isolation clamps on the status and scan outputs of one tile
module wight_tile_clamps (
  input  logic       enable,

  input  logic       st_dup_mismatch,
  input  logic [5:0] st_demote_req,
  input  logic [2:0] st_pair_alarm,
  input  logic       st_set_lost,
  input  logic       st_unchecked,
  input  logic [3:0] scan_out,

  output logic       dup_mismatch,
  output logic [5:0] demote_req,
  output logic [2:0] pair_alarm,
  output logic       set_lost,
  output logic       unchecked,
  output logic [3:0] scan_chain
);

  wight_clamp u_dup_mismatch (
    .in(st_dup_mismatch),
    .enable(enable),
    .out(dup_mismatch)
  );

  wight_clamp #(.WIDTH(6)) u_demote_req (
    .in(st_demote_req),
    .enable(enable),
    .out(demote_req)
  );

  wight_clamp #(.WIDTH(3)) u_pair_alarm (
    .in(st_pair_alarm),
    .enable(enable),
    .out(pair_alarm)
  );

  wight_clamp u_set_lost (
    .in(st_set_lost),
    .enable(enable),
    .out(set_lost)
  );

  wight_clamp u_unchecked (
    .in(st_unchecked),
    .enable(enable),
    .out(unchecked)
  );

  wight_clamp #(.WIDTH(4)) u_scan_out (
    .in(scan_out),
    .enable(enable),
    .out(scan_chain)
  );

endmodule
