// a netlist on which the scan_in proof must fail: scan_in[0] reaches an SI pin whose SE takes scan_en through one
// inverter, and scan_in[1] reaches a D pin (make ci-scan-in-proof)
module scan_in_bad (clk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire in_0;
 wire in_1;
 wire enable_n;

 BUFx2_ASAP7_75t_R input_0 (.A(scan_in[0]),
    .Y(in_0));
 INVx1_ASAP7_75t_R enable_inverter (.A(scan_en),
    .Y(enable_n));
 SDFHx1_ASAP7_75t_L flop_0 (.CLK(clk),
    .D(data),
    .QN(scan_out[0]),
    .SE(enable_n),
    .SI(in_0));
 BUFx2_ASAP7_75t_R input_1 (.A(scan_in[1]),
    .Y(in_1));
 SDFHx1_ASAP7_75t_L flop_1 (.CLK(clk),
    .D(in_1),
    .QN(scan_out[1]),
    .SE(scan_en),
    .SI(data));
endmodule
