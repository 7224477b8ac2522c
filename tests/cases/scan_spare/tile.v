// Test netlist: four chained flip-flops and one spare with every input tied
module wight_tile (clk_core, scan_en);
 input clk_core;
 input scan_en;
 wire spare_00_tie_lo;
 SDFHx1_ASAP7_75t_R chain0_q (.CLK(clk_core),
    .D(d0),
    .QN(),
    .SE(scan_en),
    .SI(si0));
 SDFHx1_ASAP7_75t_R chain1_q (.CLK(clk_core),
    .D(d1),
    .QN(),
    .SE(scan_en),
    .SI(si1));
 SDFHx1_ASAP7_75t_R chain2_q (.CLK(clk_core),
    .D(d2),
    .QN(),
    .SE(scan_en),
    .SI(si2));
 SDFHx1_ASAP7_75t_R chain3_q (.CLK(clk_core),
    .D(d3),
    .QN(),
    .SE(scan_en),
    .SI(si3));
 SDFHx1_ASAP7_75t_R spare_00_flop_0 (.CLK(spare_00_tie_lo),
    .D(spare_00_tie_lo),
    .QN(),
    .SE(spare_00_tie_lo),
    .SI(spare_00_tie_lo));
 TIELOx1_ASAP7_75t_R spare_00_tielo_0 (.L(spare_00_tie_lo));
endmodule
