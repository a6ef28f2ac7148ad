module pfe_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);
  assign gated_clk = clk;
endmodule
