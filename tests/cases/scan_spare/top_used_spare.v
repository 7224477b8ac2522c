// Test netlist: four strip flip-flops and one spare, put to use but on no chain
module wight_array (clk_core, scan_en);
 input clk_core;
 input scan_en;
 wire spare_01_tie_lo;
 SDFHx1_ASAP7_75t_R strip4_q (.CLK(clk_core),
    .D(d4),
    .QN(),
    .SE(scan_en),
    .SI(si4));
 SDFHx1_ASAP7_75t_R strip5_q (.CLK(clk_core),
    .D(d5),
    .QN(),
    .SE(scan_en),
    .SI(si5));
 SDFHx1_ASAP7_75t_R strip6_q (.CLK(clk_core),
    .D(d6),
    .QN(),
    .SE(scan_en),
    .SI(si6));
 SDFHx1_ASAP7_75t_R strip7_q (.CLK(clk_core),
    .D(d7),
    .QN(),
    .SE(scan_en),
    .SI(si7));
 SDFHx1_ASAP7_75t_R spare_01_flop_0 (.CLK(clk_core),
    .D(fix_data),
    .QN(),
    .SE(spare_01_tie_lo),
    .SI(spare_01_tie_lo));
 TIELOx1_ASAP7_75t_R spare_01_tielo_0 (.L(spare_01_tie_lo));
endmodule
