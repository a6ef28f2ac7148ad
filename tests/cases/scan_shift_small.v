module scan_shift_small (clk,
    rst_n,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input rst_n;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire in_0;
 wire q_0;
 wire q_0_n;
 wire q_1;
 wire q_1_held;
 wire q_2;
 wire q_3;
 wire gated_clk;
 wire enable_low;
 wire \chain_1[0] ;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TIELOx1_ASAP7_75t_R tie_0 (.L(enable_low));
 ICGx1_ASAP7_75t_R clock_gate (.CLK(clk),
    .ENA(enable_low),
    .GCLK(gated_clk),
    .SE(scan_en));
 BUFx2_ASAP7_75t_R input_0 (.A(scan_in[0]),
    .Y(in_0));
 SDFHx1_ASAP7_75t_L \flop[0]$_DFF_P_  (.CLK(clk),
    .D(data),
    .QN(q_0),
    .SE(scan_en),
    .SI(in_0));
 INVx1_ASAP7_75t_SL invert_0 (.A(q_0),
    .Y(q_0_n));
 SDFHx1_ASAP7_75t_L \flop[1]$_DFF_P_  (.CLK(clk),
    .D(q_0),
    .QN(q_1),
    .SE(scan_en),
    .SI(q_0_n));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(clk),
    .D(q_1),
    .Q(q_1_held));
 SDFHx1_ASAP7_75t_R \flop[2]$_DFF_P_  (.CLK(gated_clk),
    .D(q_1),
    .QN(q_2),
    .SE(scan_en),
    .SI(q_1_held));
 SDFHx1_ASAP7_75t_SL \flop[3]$_DFF_P_  (.CLK(clk),
    .D(rst_n),
    .QN(q_3),
    .SE(scan_en),
    .SI(\chain_1[0] ));
 BUFx2_ASAP7_75t_L output_0 (.A(q_2),
    .Y(scan_out[0]));
 assign \chain_1[0]  = scan_in[1];
 assign scan_out[1] = q_3;
endmodule
