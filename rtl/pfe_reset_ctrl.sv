module pfe_reset_ctrl
  import pfe_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pclk,
  input  logic                presetn,
  output logic [CHANNELS-1:0] channel_reset_n,
  output logic [PORTS-1:0]    port_reset_n,
  output logic [CHANNELS-1:0] bucket_reset_n,
  output logic                regs_reset_n,
  output logic                apb_reset_n,
  output logic                core_reset_pclk_n
);

  localparam int UNITS = PORTS + CHANNELS + 1;

  logic                        core_sync_n;
  logic [RESET_PIPE_DEPTH-2:0] core_pipe_n;
  logic [UNITS-1:0]            unit_pipe_n;
  logic [UNITS-1:0]            unit_reset_n;

  // core reset pipeline
  pfe_sync u_core_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_pipe_n[0] <= core_sync_n;
    for (int stage = 1; stage < RESET_PIPE_DEPTH - 1; stage++) begin
      core_pipe_n[stage] <= core_pipe_n[stage-1];
    end
  end

  // last stage, one copy per partition and per unit group
  // synthesis merges these identical copies unless their cells are kept.
  always_ff @(posedge clk) begin
    channel_reset_n <= {CHANNELS{core_pipe_n[RESET_PIPE_DEPTH-2]}};
    unit_pipe_n <= {UNITS{core_pipe_n[RESET_PIPE_DEPTH-2]}};
  end

  // the top's units take one more register to match the input register of
  // the partitions, so that every core register leaves reset in one cycle.
  always_ff @(posedge clk) begin
    unit_reset_n <= unit_pipe_n;
  end

  assign port_reset_n = unit_reset_n[PORTS-1:0];
  assign bucket_reset_n = unit_reset_n[PORTS +: CHANNELS];
  assign regs_reset_n = unit_reset_n[UNITS-1];

  // apb reset and core reset state on pclk
  pfe_sync u_apb_sync (
    .clk(pclk),
    .data_in(presetn),
    .data_out(apb_reset_n)
  );

  pfe_sync u_state_sync (
    .clk(pclk),
    .data_in(unit_reset_n[UNITS-1]),
    .data_out(core_reset_pclk_n)
  );

endmodule
