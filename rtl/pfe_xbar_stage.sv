// kept as its own module so that synthesis maps one AO21 per bit and port
// under each partition and does not fold the chain into trees.
// the stage registers its partition's flit and the flit's port decode, so that
// each chain starts from a register in the band and not from the partition's
// clock-to-output and the port decode.
(* keep_hierarchy *)
module pfe_xbar_stage
  import pfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [CHANNEL_W-1:0]          channel,
  input  logic                          flit_valid,
  input  logic [PORT_W-1:0]             flit_port,
  input  logic                          flit_flit,
  input  logic [LINE_ADDR_W-1:0]        flit_addr,
  input  logic [SLICE_W-1:0]            flit_slice,
  input  logic [FLIT_W-1:0]             flit_data,
  input  logic [PORTS-1:0][XBAR_W-1:0]  chain_in,
  output logic [PORTS-1:0][XBAR_W-1:0]  chain_out
);

  logic              stage_reset_n;
  logic [PORTS-1:0]  selected;
  logic              held_flit;
  logic [LINE_ADDR_W-1:0] held_addr;
  logic [SLICE_W-1:0]     held_slice;
  logic [FLIT_W-1:0]      held_data;
  logic [XBAR_W-1:0] flit_bits;

  // the partition registers its reset input once, so the stage does the same to leave reset in the same cycle
  always_ff @(posedge clk) begin
    stage_reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!stage_reset_n) begin
      selected <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        selected[port] <= flit_valid && flit_port == PORT_W'(port);
      end
    end
  end

  // the fields are masked while no port is selected, so they need no reset
  always_ff @(posedge clk) begin
    {held_flit, held_addr, held_slice, held_data} <= {flit_flit, flit_addr, flit_slice, flit_data};
  end

  assign flit_bits = {1'b1, held_flit, held_addr, held_slice, channel, held_data};

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign chain_out[port] = chain_in[port] | (flit_bits & {XBAR_W{selected[port]}});
  end

endmodule
