module binner (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire clock_leaf;
 wire first_out;
 wire second_out;
 wire third_out;
 wire fourth_out;

 BUFx4_ASAP7_75t_R clock_buffer (.A(clk),
    .Y(clock_leaf));
 SDFHx1_ASAP7_75t_R \u_registers.first$_DFF_P_  (.CLK(clock_leaf),
    .D(1'b0),
    .QN(first_out),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_registers.second$_DFF_P_  (.CLK(clock_leaf),
    .D(first_out),
    .QN(second_out),
    .SE(scan_en),
    .SI(first_out));
 SDFHx1_ASAP7_75t_R \u_registers.third$_DFF_P_  (.CLK(clock_leaf),
    .D(1'b0),
    .QN(third_out),
    .SE(scan_en),
    .SI(1'b0));
 INVx1_ASAP7_75t_R scan_inverter (.A(third_out),
    .Y(fourth_out));
 assign scan_out[0] = second_out;
 assign scan_out[1] = fourth_out;
endmodule
