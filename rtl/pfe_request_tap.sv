module pfe_request_tap
  import pfe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic sch_dmd_valid,
  output logic sch_dmd_ready,
  input  logic [LINE_ADDR_W-1:0] sch_dmd_addr,
  input  logic sch_dmd_write,

  input  logic table_clearing,
  output logic demand_valid,
  output logic [LINE_ADDR_W-1:0] demand_addr,
  output logic demand_write
);

  logic accept;
  logic demand_clock;

  assign accept = sch_dmd_valid && sch_dmd_ready;

  // ready drops for one cycle after every accepted demand
  always_ff @(posedge clk) begin
    if (reset) begin
      sch_dmd_ready <= 1'b0;
      demand_valid <= 1'b0;
    end else begin
      sch_dmd_ready <= !table_clearing && !accept;
      demand_valid <= accept;
    end
  end

  pfe_clock_gate u_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(demand_clock)
  );

  always_ff @(posedge demand_clock) begin
    demand_addr <= sch_dmd_addr;
    demand_write <= sch_dmd_write;
  end

endmodule
