module pfe_xbar_port
  import pfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [XBAR_W-1:0]      west,
  input  logic [XBAR_W-1:0]      east,
  output logic                   push_valid,
  output logic                   push_flit,
  output logic [FLIT_W-1:0]      push_data,
  output logic [LINE_ADDR_W-1:0] push_addr,
  output logic [CHANNEL_W-1:0]   push_channel,
  output logic [SLICE_W-1:0]     push_slice
);

  // at most one partition drives a port in a cycle, so the legs never overlap
  logic [XBAR_W-1:0] merged;

  assign merged = west | east;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= merged[XBAR_W-1];
    end
  end

  // the chain is zero while no flit is selected, so the fields need no reset
  always_ff @(posedge clk) begin
    {push_flit, push_addr, push_slice, push_channel, push_data} <= merged[XBAR_W-2:0];
  end

endmodule
