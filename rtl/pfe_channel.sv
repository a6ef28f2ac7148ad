module pfe_channel
  import pfe_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  input  logic sch_dmd_valid,
  output logic sch_dmd_ready,
  input  logic [LINE_ADDR_W-1:0] sch_dmd_addr,
  input  logic sch_dmd_write,

  output logic sch_ra_valid,
  input  logic sch_ra_ready,
  output logic [LINE_ADDR_W-1:0] sch_ra_addr,
  output logic [TRACKER_INDEX_W-1:0] sch_ra_tag,

  input  logic sch_ret_valid,
  input  logic [TRACKER_INDEX_W-1:0] sch_ret_tag,
  input  logic [BEAT_W-1:0] sch_ret_data,

  output logic xbar_req_valid,
  output logic [PORT_W-1:0] xbar_req_port,
  output logic [SLICE_W-1:0] xbar_req_slice,

  input  logic xbar_grant_valid,
  input  logic xbar_grant_drop,

  output logic xbar_flit_valid,
  output logic [PORT_W-1:0] xbar_flit_port,
  output logic xbar_flit_flit,
  output logic [LINE_ADDR_W-1:0] xbar_flit_addr,
  output logic [SLICE_W-1:0] xbar_flit_slice,
  output logic [FLIT_W-1:0] xbar_flit_data,

  output logic bw_take,
  input  logic bw_token_ok,

  output logic [EVENTS-1:0] evt_pulse,

  input  logic cfg_enable,
  input  logic [CONF_W-1:0] cfg_threshold,
  input  logic [DISTANCE_W-1:0] cfg_distance
);

  logic reset_n;
  logic reset;
  logic enable;
  logic [CONF_W-1:0] threshold;
  logic [DISTANCE_W-1:0] distance;
  logic token_ok;
  logic grant_valid;
  logic grant_drop;

  logic table_clearing;
  logic demand_valid;
  logic [LINE_ADDR_W-1:0] demand_addr;
  logic demand_write;

  logic readahead;
  logic [LINE_ADDR_W-1:0] readahead_addr;
  logic [LLC_SLICE_W-1:0] readahead_slice;
  logic queue_full;

  logic [TRACKER_INDEX_W-1:0] free_index;
  logic free_available;
  logic [TRACKER_INDEX_W-1:0] beat_tag;
  logic [TRACKER_ENTRIES-1:0] entry_waiting;
  logic beat_killed;
  logic line_complete;
  logic stray_event;
  logic [TRACKER_ENTRIES-1:0] request_select;
  logic answer;
  logic [TRACKER_INDEX_W-1:0] outstanding_index;
  logic [LINE_ADDR_W-1:0] outstanding_addr;
  logic outstanding_killed;
  logic [TRACKER_ENTRIES-1:0] ready;
  logic [TRACKER_ENTRIES-1:0][LLC_SLICE_W-1:0] entry_slice;
  logic kill_event;
  logic push_event;
  logic drop_event;

  logic [1:0] read;
  logic [1:0][BUFFER_ADDR_W-1:0] read_index;
  logic [1:0][FLIT_W-1:0] read_data;

  logic [EVENTS-1:0] events;

  // boundary registers
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    enable <= cfg_enable;
    threshold <= cfg_threshold;
    distance <= cfg_distance;
    token_ok <= bw_token_ok;
    grant_valid <= xbar_grant_valid;
    grant_drop <= xbar_grant_drop;
  end

  assign reset = !reset_n;

  // chains are stitched after synthesis
  assign scan_out = '0;

  pfe_request_tap u_request_tap (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .sch_dmd_valid(sch_dmd_valid),
    .sch_dmd_ready(sch_dmd_ready),
    .sch_dmd_addr(sch_dmd_addr),
    .sch_dmd_write(sch_dmd_write),
    .table_clearing(table_clearing),
    .demand_valid(demand_valid),
    .demand_addr(demand_addr),
    .demand_write(demand_write)
  );

  pfe_stream_detector u_stream_detector (
    .clk(clk),
    .reset(reset),
    .demand_valid(demand_valid),
    .demand_addr(demand_addr),
    .demand_write(demand_write),
    .enable(enable),
    .threshold(threshold),
    .distance(distance),
    .token_ok(token_ok),
    .entry_free(free_available),
    .queue_full(queue_full),
    .table_clearing(table_clearing),
    .readahead(readahead),
    .readahead_addr(readahead_addr),
    .readahead_slice(readahead_slice)
  );

  pfe_readahead_queue u_readahead_queue (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push(readahead),
    .push_addr(readahead_addr),
    .push_tag(free_index),
    .full(queue_full),
    .sch_ra_valid(sch_ra_valid),
    .sch_ra_ready(sch_ra_ready),
    .sch_ra_addr(sch_ra_addr),
    .sch_ra_tag(sch_ra_tag)
  );

  pfe_push_tracker u_push_tracker (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .demand_valid(demand_valid),
    .demand_match(demand_addr[MATCH_W-1:0]),
    .allocate(readahead),
    .allocate_addr(readahead_addr),
    .allocate_slice(readahead_slice),
    .free_index(free_index),
    .free_available(free_available),
    .beat_tag(beat_tag),
    .entry_waiting(entry_waiting),
    .beat_killed(beat_killed),
    .line_complete(line_complete),
    .request_select(request_select),
    .answer(answer),
    .outstanding_index(outstanding_index),
    .outstanding_addr(outstanding_addr),
    .outstanding_killed(outstanding_killed),
    .ready(ready),
    .entry_slice(entry_slice),
    .kill_event(kill_event)
  );

  pfe_push_buffer u_push_buffer (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .sch_ret_valid(sch_ret_valid),
    .sch_ret_tag(sch_ret_tag),
    .sch_ret_data(sch_ret_data),
    .beat_tag(beat_tag),
    .entry_waiting(entry_waiting),
    .line_complete(line_complete),
    .stray_event(stray_event),
    .read(read),
    .read_index(read_index),
    .read_data(read_data)
  );

  pfe_push_scheduler u_push_scheduler (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .ready(ready),
    .entry_slice(entry_slice),
    .line_complete(line_complete),
    .complete_index(beat_tag),
    .complete_killed(beat_killed),
    .request_select(request_select),
    .answer(answer),
    .outstanding_index(outstanding_index),
    .outstanding_addr(outstanding_addr),
    .outstanding_killed(outstanding_killed),
    .demand_valid(demand_valid),
    .demand_match(demand_addr[MATCH_W-1:0]),
    .grant_valid(grant_valid),
    .grant_drop(grant_drop),
    .read(read),
    .read_index(read_index),
    .read_data(read_data),
    .xbar_req_valid(xbar_req_valid),
    .xbar_req_port(xbar_req_port),
    .xbar_req_slice(xbar_req_slice),
    .xbar_flit_valid(xbar_flit_valid),
    .xbar_flit_port(xbar_flit_port),
    .xbar_flit_flit(xbar_flit_flit),
    .xbar_flit_addr(xbar_flit_addr),
    .xbar_flit_slice(xbar_flit_slice),
    .xbar_flit_data(xbar_flit_data),
    .push_event(push_event),
    .drop_event(drop_event)
  );

  // events and token take
  always_comb begin
    events = '0;
    events[EVENT_DEMAND] = demand_valid;
    events[EVENT_READAHEAD] = readahead;
    events[EVENT_KILL] = kill_event;
    events[EVENT_PUSH] = push_event;
    events[EVENT_DROP] = drop_event;
    events[EVENT_STRAY] = stray_event;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      evt_pulse <= '0;
      bw_take <= 1'b0;
    end else begin
      evt_pulse <= events;
      bw_take <= readahead;
    end
  end

endmodule
