// kept as its own module so that synthesis maps one AO21 per bit and port
// under each partition and does not fold the chain into trees.
(* keep_hierarchy *)
module pfe_xbar_stage
  import pfe_pkg::*;
(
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

  logic [XBAR_W-1:0] flit_bits;

  assign flit_bits = {1'b1, flit_flit, flit_addr, flit_slice, channel, flit_data};

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic selected;

    assign selected = flit_valid && flit_port == PORT_W'(port);
    assign chain_out[port] = chain_in[port] | (flit_bits & {XBAR_W{selected}});
  end

endmodule
