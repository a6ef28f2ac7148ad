// the enable is latched while clk is low, as in the ICG cell, because the registers behind a gate of pfe_regs
// hold their value while it is off and a gate passed straight through would hide that
module pfe_clock_gate (input logic clk, input logic enable, input logic scan_en, output logic gated_clk);
  logic enable_latched;
  always_latch begin
    if (!clk) enable_latched = enable || scan_en;
  end
  assign gated_clk = clk && enable_latched;
endmodule
