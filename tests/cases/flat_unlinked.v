module pfe_channel (clk,
    sch_dmd_valid,
    sch_dmd_ready);
  input clk;
  input sch_dmd_valid;
  output sch_dmd_ready;

  wire state;

  DFFHQNx1_ASAP7_75t_L ready_reg (.CLK(clk),
    .D(sch_dmd_valid),
    .QN(state));
  // no library has a Q variant, so the link must fail here
  INVx1_ASAP7_75t_Q ready_inverter (.A(state),
    .Y(sch_dmd_ready));
endmodule
