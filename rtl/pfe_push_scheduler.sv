module pfe_push_scheduler
  import pfe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic [TRACKER_ENTRIES-1:0] ready,
  input  logic [TRACKER_ENTRIES-1:0][LLC_SLICE_W-1:0] entry_slice,
  input  logic line_complete,
  input  logic [TRACKER_INDEX_W-1:0] complete_index,
  input  logic complete_killed,
  output logic [TRACKER_ENTRIES-1:0] request_select,
  output logic answer,
  output logic [TRACKER_INDEX_W-1:0] outstanding_index,
  input  logic [LINE_ADDR_W-1:0] outstanding_addr,
  input  logic outstanding_killed,

  input  logic demand_valid,
  input  logic [MATCH_W-1:0] demand_match,
  input  logic grant_valid,
  input  logic grant_drop,

  output logic [1:0] read,
  output logic [1:0][BUFFER_ADDR_W-1:0] read_index,
  input  logic [1:0][FLIT_W-1:0] read_data,

  output logic xbar_req_valid,
  output logic [PORT_W-1:0] xbar_req_port,
  output logic [SLICE_W-1:0] xbar_req_slice,
  output logic xbar_flit_valid,
  output logic [PORT_W-1:0] xbar_flit_port,
  output logic xbar_flit_flit,
  output logic [LINE_ADDR_W-1:0] xbar_flit_addr,
  output logic [SLICE_W-1:0] xbar_flit_slice,
  output logic [FLIT_W-1:0] xbar_flit_data,

  output logic push_event,
  output logic drop_event
);

  logic outstanding;
  logic [TRACKER_ENTRIES-1:0] above_last;
  logic [TRACKER_ENTRIES-1:0] ready_above;
  logic [TRACKER_ENTRIES-1:0] ready_above_below;
  logic [TRACKER_ENTRIES-1:0] ready_below;
  logic [TRACKER_ENTRIES-1:0] round_robin_select;
  logic [TRACKER_ENTRIES-1:0] round_robin_above;
  logic [TRACKER_ENTRIES-1:0] bypass_select;
  logic [TRACKER_ENTRIES-1:0] bypass_above;
  logic any_above;
  logic any_ready;
  logic bypass;
  logic can_request;
  logic request;
  logic [TRACKER_INDEX_W-1:0] request_index;
  logic [LLC_SLICE_W-1:0] request_slice;
  logic late_kill;
  logic flit_go;
  logic load_lower;
  logic load_upper;
  logic data_clock;
  logic addr_clock;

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

  // round-robin pick
  // the picks above the last request and from entry 0 run side by side, and
  // the prefix of each pick is also the mask for the next one
  assign ready_above = ready & above_last;
  assign ready_above_below = below_any(ready_above);
  assign ready_below = below_any(ready);
  assign any_ready = |ready;
  assign any_above = |ready_above;
  assign round_robin_select = any_above ? (ready_above & ~ready_above_below) : (ready & ~ready_below);
  assign round_robin_above = any_above ? ready_above_below : ready_below;

  // a line completing while nothing else is ready goes out on its own last beat
  assign bypass = line_complete && !complete_killed && !any_ready;

  always_comb begin
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      bypass_select[i] = bypass && complete_index == TRACKER_INDEX_W'(i);
      bypass_above[i] = TRACKER_INDEX_W'(i) > complete_index;
    end
  end

  // request
  // after a drop the next request may leave at the edge that frees the entry
  assign answer = outstanding && grant_valid;
  assign can_request = !outstanding || (grant_valid && grant_drop);
  assign request = can_request && (any_ready || bypass);
  assign request_select = {TRACKER_ENTRIES{can_request}} & (any_ready ? round_robin_select : bypass_select);

  always_comb begin
    request_index = '0;
    request_slice = '0;
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      if (request_select[i]) begin
        request_index = request_index | TRACKER_INDEX_W'(i);
        request_slice = request_slice | entry_slice[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 1'b0;
      above_last <= '0;
      xbar_req_valid <= 1'b0;
      xbar_req_port <= '0;
      xbar_req_slice <= '0;
    end else begin
      outstanding <= request || (outstanding && !grant_valid);
      xbar_req_valid <= request;
      if (request) begin
        above_last <= any_ready ? round_robin_above : bypass_above;
        {xbar_req_port, xbar_req_slice} <= request_slice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      outstanding_index <= request_index;
    end
  end

  // answer
  // the demand registered with the grant is compared here, because the tracker
  // marks that kill only at the commit edge
  assign late_kill = demand_valid && demand_match == xbar_flit_addr[MATCH_W-1:0];
  assign flit_go = answer && !grant_drop && !outstanding_killed && !late_kill;
  assign push_event = flit_go;
  assign drop_event = answer && grant_drop;

  // buffer reads
  assign read[0] = request;
  assign read_index[0] = request_index;
  assign read[1] = flit_go;
  assign read_index[1] = outstanding_index;

  // flit register
  assign load_lower = xbar_req_valid;
  assign load_upper = xbar_flit_valid && !xbar_flit_flit;

  always_ff @(posedge clk) begin
    if (reset) begin
      xbar_flit_valid <= 1'b0;
      xbar_flit_flit <= 1'b0;
      xbar_flit_port <= '0;
      xbar_flit_slice <= '0;
    end else begin
      xbar_flit_valid <= flit_go || load_upper;
      if (load_upper) begin
        xbar_flit_flit <= 1'b1;
      end else if (load_lower) begin
        xbar_flit_flit <= 1'b0;
      end
      if (load_lower) begin
        xbar_flit_port <= xbar_req_port;
        xbar_flit_slice <= xbar_req_slice;
      end
    end
  end

  pfe_clock_gate u_data_gate (
    .clk(clk),
    .enable(load_lower || load_upper),
    .scan_en(scan_en),
    .gated_clk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    xbar_flit_data <= load_upper ? read_data[1] : read_data[0];
  end

  pfe_clock_gate u_addr_gate (
    .clk(clk),
    .enable(load_lower),
    .scan_en(scan_en),
    .gated_clk(addr_clock)
  );

  always_ff @(posedge addr_clock) begin
    xbar_flit_addr <= outstanding_addr;
  end

endmodule
