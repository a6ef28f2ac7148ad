module pfe_port_arbiter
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
  output logic [CHANNELS-1:0]               answer_valid,
  output logic [CHANNELS-1:0]               answer_drop,
  output logic [CREDIT_W-1:0]               credits,
  output logic [COUNTER_W-1:0]              timeout_drops,
  output logic [COUNTER_W-1:0]              throttle_drops
);

  // a grant registered at E3 gives flit 0 at the port output at E7, after the stage's register in the band
  localparam int FLIT0_DELAY = 4;
  localparam int COUNT_W = CHANNEL_W + 1;

  logic [CHANNELS-1:0]               arrived;
  logic [CHANNELS-1:0][SLICE_W-1:0]  arrived_slice;
  logic [CHANNELS-1:0]               arrived_expiring;
  logic [CHANNELS-1:0]               held;
  logic [CHANNELS-1:0][SLICE_W-1:0]  held_slice;
  logic [CHANNELS-1:0][TIMER_W-1:0]  held_wait;
  logic [CHANNELS-1:0][TIMER_W-1:0]  next_wait;
  logic [CHANNELS-1:0]               held_expired;
  logic                              limit_on;
  logic [TIMER_W-1:0]                limit_last;
  logic [CHANNELS-1:0]               pending;
  logic [CHANNELS-1:0][SLICE_W-1:0]  pending_slice;
  logic [CHANNELS-1:0]               throttle_hit;
  logic [CHANNELS-1:0]               timeout_hit;
  logic [CHANNELS-1:0]               drop_now;
  logic [CHANNELS-1:0]               candidate;
  logic [CHANNELS-1:0]               grant_now;
  logic [CHANNEL_W-1:0]              grant_index;
  logic                              grant_any;
  logic                              grant_enable;
  logic [CHANNEL_W-1:0]              pointer;
  logic                              granted_last;
  logic [FLIT0_DELAY-1:0]            grant_age;
  logic                              credit_seen;
  logic                              release_credits;
  logic [CHANNELS-1:0]               timeout_answer;
  logic [CHANNELS-1:0]               throttle_answer;
  logic [COUNT_W-1:0]                timeout_count;
  logic [COUNT_W-1:0]                throttle_count;
  logic                              timeout_clk;
  logic                              throttle_clk;

  // request slots, one per partition
  // each request is registered where it arrives and the slot's state is kept as it was before that arrival, which
  // is applied on the way out, so the long wire from the partition ends in a register and every decision keeps
  // its cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
    end else begin
      for (int source = 0; source < CHANNELS; source++) begin
        arrived[source] <= req_valid[source] && req_port[source] == port;
      end
    end
  end

  // wait limit
  // the port's own copy of the wait time keeps the wire from the centre of the band out of every decision, and a
  // write reaches the requests already held within two cycles
  always_ff @(posedge clk) begin
    limit_on <= wait_timeout != '0;
    limit_last <= wait_timeout - 1'b1;
  end

  // each port keeps the slices of its own requests, so that no copy is shared across the band
  always_ff @(posedge clk) begin
    for (int source = 0; source < CHANNELS; source++) begin
      if (req_valid[source] && req_port[source] == port) begin
        arrived_slice[source] <= req_slice[source];
        arrived_expiring[source] <= limit_on && limit_last == '0;
      end
    end
  end

  for (genvar source = 0; source < CHANNELS; source++) begin : g_slot
    assign pending[source] = arrived[source] || held[source];
    assign pending_slice[source] = arrived[source] ? arrived_slice[source] : held_slice[source];
    assign throttle_hit[source] = pending[source] && throttled[pending_slice[source]];
    assign timeout_hit[source] = arrived[source] ? arrived_expiring[source] : held[source] && held_expired[source];
    assign next_wait[source] = arrived[source] ? TIMER_W'(1) : held_wait[source] + TIMER_W'(held_wait[source] != '1);
  end

  assign drop_now = throttle_hit | timeout_hit;
  assign candidate = pending & ~drop_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= pending & ~drop_now & ~grant_now;
    end
  end

  // cycles waited, against the wait time in every cycle
  // the compare for the next cycle is registered, so that it stays out of the grant decision, and the count stops
  // at its top value, which no wait time exceeds
  always_ff @(posedge clk) begin
    for (int source = 0; source < CHANNELS; source++) begin
      held_slice[source] <= pending_slice[source];
      if (pending[source]) begin
        held_wait[source] <= next_wait[source];
      end
      held_expired[source] <= limit_on && next_wait[source] >= limit_last;
    end
  end

  // round robin from the pointer
  assign grant_enable = credits >= CREDIT_W'(2) && !granted_last;

  always_comb begin
    grant_now = '0;
    grant_index = '0;
    grant_any = 1'b0;
    for (int step = 0; step < CHANNELS; step++) begin
      logic [CHANNEL_W-1:0] index;
      index = pointer + CHANNEL_W'(step);
      if (grant_enable && !grant_any && candidate[index]) begin
        grant_now[index] = 1'b1;
        grant_index = index;
        grant_any = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      granted_last <= 1'b0;
      answer_valid <= '0;
      answer_drop <= '0;
    end else begin
      if (grant_any) begin
        pointer <= grant_index + 1'b1;
      end
      granted_last <= grant_any;
      answer_valid <= grant_now | drop_now;
      answer_drop <= drop_now;
    end
  end

  // flit credits
  assign release_credits = grant_age[FLIT0_DELAY-1] && !(push_valid && !push_flit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_seen <= 1'b0;
      grant_age <= '0;
      credits <= CREDIT_W'(MESH_CREDITS);
    end else begin
      credit_seen <= mesh_credit;
      grant_age <= {grant_age[FLIT0_DELAY-2:0], granted_last};
      credits <= credits - (grant_any ? CREDIT_W'(2) : '0) + (release_credits ? CREDIT_W'(2) : '0) + CREDIT_W'(credit_seen);
    end
  end

  // drop counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_answer <= '0;
      throttle_answer <= '0;
    end else begin
      timeout_answer <= timeout_hit & ~throttle_hit;
      throttle_answer <= throttle_hit;
    end
  end

  always_comb begin
    timeout_count = '0;
    throttle_count = '0;
    for (int source = 0; source < CHANNELS; source++) begin
      timeout_count = timeout_count + COUNT_W'(timeout_answer[source]);
      throttle_count = throttle_count + COUNT_W'(throttle_answer[source]);
    end
  end

  pfe_clock_gate u_timeout_gate (
    .clk(clk),
    .enable(timeout_answer != '0 || !rst_n),
    .scan_en(scan_en),
    .gated_clk(timeout_clk)
  );

  pfe_clock_gate u_throttle_gate (
    .clk(clk),
    .enable(throttle_answer != '0 || !rst_n),
    .scan_en(scan_en),
    .gated_clk(throttle_clk)
  );

  always_ff @(posedge timeout_clk) begin
    if (!rst_n) begin
      timeout_drops <= '0;
    end else begin
      timeout_drops <= timeout_drops + COUNTER_W'(timeout_count);
    end
  end

  always_ff @(posedge throttle_clk) begin
    if (!rst_n) begin
      throttle_drops <= '0;
    end else begin
      throttle_drops <= throttle_drops + COUNTER_W'(throttle_count);
    end
  end

endmodule
