module arbiter_pair
  import pfe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic [PORT_W-1:0]                 port,
  input  logic [CHANNELS-1:0]               req_valid,
  input  logic [CHANNELS-1:0][PORT_W-1:0]   req_port,
  input  logic [CHANNELS-1:0][SLICE_W-1:0]  req_slice,
  input  logic [SLICES_PER_PORT-1:0]        throttled,
  input  logic [TIMER_W-1:0]                wait_timeout,
  input  logic                              mesh_credit,
  input  logic                              push_valid,
  input  logic                              push_flit,
  output logic                              differ
);
  logic [CHANNELS-1:0] valid_a, drop_a, valid_b, drop_b;
  logic [CREDIT_W-1:0] credits_a, credits_b;
  logic [COUNTER_W-1:0] timeouts_a, throttles_a, timeouts_b, throttles_b;
  logic [TIMER_W-1:0] wait_held;
  logic rst_seen, pair_rst_n;

  // the wait time is taken during the reset and held, since the release copies it into a request as it arrives,
  // where the arbiter reads it in every cycle, and the pair leaves the reset a cycle later, once the arbiter's copy
  // has it
  always_ff @(posedge clk) begin
    rst_seen <= rst_n;
    if (!rst_n) begin
      wait_held <= wait_timeout;
    end
  end

  assign pair_rst_n = rst_n && rst_seen;

  arbiter_reference u_reference (.clk, .rst_n(pair_rst_n), .scan_en, .port, .req_valid, .req_port, .req_slice, .throttled, .wait_timeout(wait_held),
    .mesh_credit, .push_valid, .push_flit, .answer_valid(valid_a), .answer_drop(drop_a), .credits(credits_a),
    .timeout_drops(timeouts_a), .throttle_drops(throttles_a));
  pfe_port_arbiter u_design (.clk, .rst_n(pair_rst_n), .scan_en, .port, .req_valid, .req_port, .req_slice, .throttled, .wait_timeout(wait_held),
    .mesh_credit, .push_valid, .push_flit, .answer_valid(valid_b), .answer_drop(drop_b), .credits(credits_b),
    .timeout_drops(timeouts_b), .throttle_drops(throttles_b));
  assign differ = {valid_a, drop_a, credits_a, timeouts_a, throttles_a} != {valid_b, drop_b, credits_b, timeouts_b, throttles_b};
endmodule
