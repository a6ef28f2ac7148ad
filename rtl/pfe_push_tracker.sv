module pfe_push_tracker
  import pfe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic demand_valid,
  input  logic [MATCH_W-1:0] demand_match,

  input  logic allocate,
  input  logic [LINE_ADDR_W-1:0] allocate_addr,
  input  logic [LLC_SLICE_W-1:0] allocate_slice,
  output logic [TRACKER_INDEX_W-1:0] free_index,
  output logic free_available,

  input  logic [TRACKER_INDEX_W-1:0] beat_tag,
  output logic [TRACKER_ENTRIES-1:0] entry_waiting,
  output logic beat_killed,
  input  logic line_complete,

  input  logic [TRACKER_ENTRIES-1:0] request_select,
  input  logic answer,
  input  logic [TRACKER_INDEX_W-1:0] outstanding_index,
  output logic [LINE_ADDR_W-1:0] outstanding_addr,
  output logic outstanding_killed,

  output logic [TRACKER_ENTRIES-1:0] ready,
  output logic [TRACKER_ENTRIES-1:0][LLC_SLICE_W-1:0] entry_slice,
  output logic kill_event
);

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_WAITING = 2'd1;
  localparam logic [1:0] STATE_READY = 2'd2;
  localparam logic [1:0] STATE_REQUESTED = 2'd3;

  logic [TRACKER_ENTRIES-1:0][1:0] state;
  logic [TRACKER_ENTRIES-1:0][1:0] state_next;
  logic [TRACKER_ENTRIES-1:0] killed;
  logic [TRACKER_ENTRIES-1:0] killed_next;
  logic [TRACKER_ENTRIES-1:0][LINE_ADDR_W-1:0] entry_addr;

  logic [TRACKER_ENTRIES-1:0] free;
  logic [TRACKER_ENTRIES-1:0] waiting;
  logic [TRACKER_ENTRIES-1:0] requested;
  logic [TRACKER_ENTRIES-1:0] allocate_select;
  logic [TRACKER_ENTRIES-1:0] beat_select;
  logic [TRACKER_ENTRIES-1:0] answer_select;
  logic [TRACKER_ENTRIES-1:0] match;
  logic [TRACKER_ENTRIES-1:0] release_now;
  logic [TRACKER_ENTRIES-1:0] lowest_free;
  logic [TRACKER_ENTRIES-1:0] kill_pending;
  logic [TRACKER_ENTRIES-1:0] kill_pending_next;

  // entries with a set bit below them
  // written as a prefix or, because x & -x maps to a 64-stage ripple chain
  function automatic logic [TRACKER_ENTRIES-1:0] below_any(logic [TRACKER_ENTRIES-1:0] vector);
    logic [TRACKER_ENTRIES-1:0] prefix;
    prefix = vector << 1;
    for (int span = 1; span < TRACKER_ENTRIES; span = span * 2) begin
      prefix = prefix | (prefix << span);
    end
    return prefix;
  endfunction

  // entry decode
  always_comb begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      free[i] = state[i] == STATE_FREE;
      waiting[i] = state[i] == STATE_WAITING;
      ready[i] = state[i] == STATE_READY;
      requested[i] = state[i] == STATE_REQUESTED;
      allocate_select[i] = allocate && lowest_free[i];
      beat_select[i] = beat_tag == TRACKER_INDEX_W'(i);
      answer_select[i] = answer && outstanding_index == TRACKER_INDEX_W'(i);
    end
  end

  // state update
  always_comb begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      release_now[i] = (waiting[i] && line_complete && beat_select[i] && !request_select[i] && (killed[i] || match[i]))
                     || (ready[i] && !request_select[i] && match[i])
                     || (requested[i] && answer_select[i]);
      killed_next[i] = (killed[i] || match[i]) && !allocate_select[i];
      if (reset) begin
        state_next[i] = STATE_FREE;
      end else if (allocate_select[i]) begin
        state_next[i] = STATE_WAITING;
      end else if (release_now[i]) begin
        state_next[i] = STATE_FREE;
      end else if (request_select[i]) begin
        state_next[i] = STATE_REQUESTED;
      end else if (waiting[i] && line_complete && beat_select[i]) begin
        state_next[i] = STATE_READY;
      end else begin
        state_next[i] = state[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    killed <= killed_next;
  end

  // lowest free entry
  // taken from the state registers alone, so only the final and with allocate
  // lies on the detector's path
  assign lowest_free = free & ~below_any(free);
  assign free_available = |free;

  always_comb begin
    free_index = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (lowest_free[i]) begin
        free_index = free_index | TRACKER_INDEX_W'(i);
      end
    end
  end

  // address store
  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_entry
    logic entry_clock;
    logic [LINE_ADDR_W-1:0] address;
    logic [LLC_SLICE_W-1:0] llc_slice;

    pfe_clock_gate u_gate (
      .clk(clk),
      .enable(allocate_select[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      address <= allocate_addr;
      llc_slice <= allocate_slice;
    end

    assign entry_addr[i] = address;
    assign entry_slice[i] = llc_slice;

    // demand compare
    assign match[i] = demand_valid && !free[i] && address[MATCH_W-1:0] == demand_match;
  end

  // lookups
  assign entry_waiting = waiting;

  always_comb begin
    beat_killed = 1'b0;
    outstanding_addr = '0;
    outstanding_killed = 1'b0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      beat_killed = beat_killed || (beat_select[i] && killed[i]);
      if (outstanding_index == TRACKER_INDEX_W'(i)) begin
        outstanding_addr = outstanding_addr | entry_addr[i];
        outstanding_killed = outstanding_killed || killed[i];
      end
    end
  end

  // kill events
  // one demand can kill several entries, so new kills queue here and leave
  // one per cycle
  assign kill_pending_next = (kill_pending & below_any(kill_pending)) | (match & ~killed);

  always_ff @(posedge clk) begin
    if (reset) begin
      kill_pending <= '0;
    end else begin
      kill_pending <= kill_pending_next;
    end
  end

  assign kill_event = |kill_pending;

endmodule
