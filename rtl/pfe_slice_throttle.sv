module pfe_slice_throttle
  import pfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       mesh_ack_valid,
  input  logic                       mesh_ack_accept,
  input  logic [SLICE_W-1:0]         mesh_ack_slice,
  input  logic [TIMER_W-1:0]         throttle_time,
  output logic [SLICES_PER_PORT-1:0] throttled,
  output logic [COUNTER_W-1:0]       refusals
);

  logic                                     ack_valid;
  logic                                     ack_accept;
  logic [SLICE_W-1:0]                       ack_slice;
  logic                                     refusal;
  logic                                     acceptance;
  logic [SLICES_PER_PORT-1:0]               refused;
  logic [SLICES_PER_PORT-1:0][TIMER_W-1:0]  since_refusal;
  logic [TIMER_W-1:0]                       hold_time;
  logic                                     refusal_clk;

  // acknowledge input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= mesh_ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    ack_accept <= mesh_ack_accept;
    ack_slice <= mesh_ack_slice;
  end

  assign refusal = ack_valid && !ack_accept;
  assign acceptance = ack_valid && ack_accept;

  // throttle time
  // the count since the last refusal is held against the register's own copy in every cycle, so that a write acts
  // on a throttle that is running, and a slice whose last refusal is younger than a raised time is throttled again
  always_ff @(posedge clk) begin
    hold_time <= throttle_time;
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES_PER_PORT; slice++) begin
      if (!rst_n) begin
        refused[slice] <= 1'b0;
        throttled[slice] <= 1'b0;
      end else if (refusal && ack_slice == SLICE_W'(slice)) begin
        refused[slice] <= 1'b1;
        throttled[slice] <= hold_time != '0;
      end else if (acceptance && ack_slice == SLICE_W'(slice)) begin
        refused[slice] <= 1'b0;
        throttled[slice] <= 1'b0;
      end else begin
        throttled[slice] <= refused[slice] && since_refusal[slice] < hold_time;
      end
    end
  end

  // the count stops at its top value, which no throttle time exceeds
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES_PER_PORT; slice++) begin
      if (refusal && ack_slice == SLICE_W'(slice)) begin
        since_refusal[slice] <= TIMER_W'(1);
      end else if (refused[slice] && since_refusal[slice] != '1) begin
        since_refusal[slice] <= since_refusal[slice] + 1'b1;
      end
    end
  end

  // refusal counter
  pfe_clock_gate u_refusal_gate (
    .clk(clk),
    .enable(refusal || !rst_n),
    .scan_en(scan_en),
    .gated_clk(refusal_clk)
  );

  always_ff @(posedge refusal_clk) begin
    if (!rst_n) begin
      refusals <= '0;
    end else begin
      refusals <= refusals + 1'b1;
    end
  end

endmodule
