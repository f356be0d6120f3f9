// One scan chain of two flops, and two spare registers tied low off the chain
module chains_case (core_clk,
    scan_enable,
    data_in,
    scan_in,
    scan_out);
 input core_clk;
 input scan_enable;
 input data_in;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire first_q;
 wire second_q;
 wire spare_c00r00_low0;

 SDFHx1_ASAP7_75t_L first_reg (.CLK(core_clk),
    .QN(first_q),
    .D(data_in),
    .SE(scan_enable),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L second_reg (.CLK(core_clk),
    .QN(second_q),
    .D(first_q),
    .SE(scan_enable),
    .SI(first_q));
 INVx1_ASAP7_75t_L scan_out_inverter (.A(second_q),
    .Y(scan_out[0]));
 TIELOx1_ASAP7_75t_L spare_c00r00_tie0 (.L(spare_c00r00_low0));
 SDFHx1_ASAP7_75t_R spare_c00r00_reg0 (.CLK(spare_c00r00_low0),
    .QN(),
    .D(spare_c00r00_low0),
    .SE(spare_c00r00_low0),
    .SI(spare_c00r00_low0));
 SDFHx1_ASAP7_75t_R spare_c00r00_reg1 (.CLK(spare_c00r00_low0),
    .QN(),
    .D(spare_c00r00_low0),
    .SE(spare_c00r00_low0),
    .SI(spare_c00r00_low0));
endmodule
