module pfe_token_bucket
  import pfe_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               take,
  input  logic               load,
  input  logic [TIMER_W-1:0] period,
  input  logic [BURST_W-1:0] burst,
  output logic               token_ok
);

  logic                             take_seen;
  logic signed [TOKEN_COUNT_W-1:0]  count;
  logic signed [TOKEN_COUNT_W-1:0]  burst_count;
  logic [TIMER_W-1:0]               elapsed;
  logic                             refill;
  logic                             add;

  assign burst_count = {{(TOKEN_COUNT_W - BURST_W){1'b0}}, burst};
  assign refill = elapsed == period;
  assign add = refill && count < burst_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_seen <= 1'b0;
    end else begin
      take_seen <= take;
    end
  end

  // the count may go below zero by the takes still on their way from the
  // partition, so it is signed and the flag is only raised while positive.
  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      count <= burst_count;
      elapsed <= TIMER_W'(1);
    end else begin
      if (refill) begin
        elapsed <= TIMER_W'(1);
      end else begin
        elapsed <= elapsed + 1'b1;
      end
      if (add && !take_seen) begin
        count <= count + 1'b1;
      end else if (take_seen && !add) begin
        count <= count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_ok <= 1'b1;
    end else begin
      token_ok <= count > 0 || period == '0;
    end
  end

endmodule
