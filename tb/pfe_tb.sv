`timescale 1ns/1ps

package pfe_tb_records;

  class line_record;
    int channel;
    logic [33:0] address;
    int tag;
    int version;
    longint appear;
    longint demand_cycle;
    longint start_early;
    longint start_late;
    longint ready_time;
    longint last_beat;
    longint push_cycle;
    longint reused;
    bit returned;
    bit pushed;
    bit classified;
    bit contended;
    bit settled;
    bit abandoned;
    bit back_to_back_next;
    bit killed_early;
    longint resolve_by;
    int kill_offset;
    bit kill_write;

    function new();
      channel = 0;
      address = '0;
      tag = 0;
      version = 0;
      appear = 0;
      demand_cycle = -1;
      start_early = 0;
      start_late = 0;
      ready_time = 0;
      last_beat = -1;
      push_cycle = -1;
      reused = -1;
      returned = 0;
      pushed = 0;
      classified = 0;
      contended = 0;
      settled = 0;
      abandoned = 0;
      back_to_back_next = 0;
      killed_early = 0;
      resolve_by = 64'sh3fff_ffff_ffff_ffff;
      kill_offset = -1;
      kill_write = 0;
    endfunction
  endclass

  class candidate;
    bit has_new;
    logic [33:0] target_new;
    bit has_old;
    logic [33:0] target_old;
    longint demand_cycle;
    int transfers_before;
    bit required;

    function new();
      has_new = 0;
      target_new = '0;
      has_old = 0;
      target_old = '0;
      demand_cycle = 0;
      transfers_before = 0;
      required = 0;
    endfunction

    function bit covers(logic [33:0] address);
      return (has_new && target_new == address) || (has_old && target_old == address);
    endfunction
  endclass

  class demand_times;
    longint cycles [$];
  endclass

  class timed_demand;
    longint at;
    logic [33:0] address;
    bit write;
  endclass

  class pending_ack;
    longint due;
    bit accept;
    int slice;
  endclass

  class apb_transfer;
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit aborted;
    logic [31:0] expected_data;
    bit expected_error;
    int serial;

    function new(bit write, logic [11:0] address, logic [31:0] wdata);
      this.write = write;
      this.address = address;
      this.wdata = wdata;
      rdata = '0;
      error = 0;
      aborted = 0;
      expected_data = '0;
      expected_error = 0;
      serial = 0;
    endfunction
  endclass

endpackage

module pfe_tb;

  import pfe_pkg::*;
  import pfe_ref_model::*;
  import pfe_tb_records::*;

  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;

  // demand modes
  localparam int DMD_OFF = 0;
  localparam int DMD_STREAMS = 1;
  localparam int DMD_RUNS = 2;
  localparam int DMD_RANDOM = 3;

  // read-ahead ready modes
  localparam int READY_HIGH = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BACKLOG = 3;
  localparam int READY_LOW = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  logic [7:0] sch_dmd_valid = '0;
  wire [7:0] sch_dmd_ready;
  logic [8*34-1:0] sch_dmd_addr = '0;
  logic [7:0] sch_dmd_write = '0;
  wire [7:0] sch_ra_valid;
  logic [7:0] sch_ra_ready = '0;
  wire [8*34-1:0] sch_ra_addr;
  wire [8*6-1:0] sch_ra_tag;
  logic [7:0] sch_ret_valid = '0;
  logic [8*6-1:0] sch_ret_tag = '0;
  logic [8*64-1:0] sch_ret_data = '0;

  wire [3:0] mesh_push_valid;
  wire [3:0] mesh_push_flit;
  wire [4*256-1:0] mesh_push_data;
  wire [4*34-1:0] mesh_push_addr;
  wire [4*3-1:0] mesh_push_channel;
  wire [4*2-1:0] mesh_push_slice;
  logic [3:0] mesh_credit = '0;
  logic [3:0] mesh_ack_valid = '0;
  logic [3:0] mesh_ack_accept = '0;
  logic [4*2-1:0] mesh_ack_slice = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  pfe_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sch_dmd_valid(sch_dmd_valid),
    .sch_dmd_ready(sch_dmd_ready),
    .sch_dmd_addr(sch_dmd_addr),
    .sch_dmd_write(sch_dmd_write),
    .sch_ra_valid(sch_ra_valid),
    .sch_ra_ready(sch_ra_ready),
    .sch_ra_addr(sch_ra_addr),
    .sch_ra_tag(sch_ra_tag),
    .sch_ret_valid(sch_ret_valid),
    .sch_ret_tag(sch_ret_tag),
    .sch_ret_data(sch_ret_data),
    .mesh_push_valid(mesh_push_valid),
    .mesh_push_flit(mesh_push_flit),
    .mesh_push_data(mesh_push_data),
    .mesh_push_addr(mesh_push_addr),
    .mesh_push_channel(mesh_push_channel),
    .mesh_push_slice(mesh_push_slice),
    .mesh_credit(mesh_credit),
    .mesh_ack_valid(mesh_ack_valid),
    .mesh_ack_accept(mesh_ack_accept),
    .mesh_ack_slice(mesh_ack_slice),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // clocks
  real period_ns = 1.111;
  real drive_delay = 0.1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 10.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #5.0;
      pclk = ~pclk;
    end
  end

  // errors and random numbers
  int errors = 0;
  longint cycle = 0;
  string test_name = "workload";
  logic [63:0] prng = 64'h2545_f491_4f6c_dd1d;

  function automatic void fail(string message);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int unsigned random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[31:0] ^ prng[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  // reset tracking
  int low_edges = 0;
  int high_edges = 0;
  int resets_seen = 0;
  int reset_leaks = 0;
  int reset_leak_first = 0;
  int reset_leak_last = 0;
  logic [2:0] reset_leak_kinds = '0;

  // configuration as written
  bit cfg_enable = 0;
  int cfg_threshold = DEFAULT_THRESHOLD;
  int cfg_distance = DEFAULT_DISTANCE;
  bit old_enable = 0;
  int old_threshold = DEFAULT_THRESHOLD;
  int old_distance = DEFAULT_DISTANCE;
  longint cfg_window_start = -1;
  longint cfg_window_end = -1;
  int cfg_wait_timeout = DEFAULT_WAIT_TIMEOUT;
  int cfg_throttle_time = DEFAULT_THROTTLE_TIME;
  int bucket_period [8];

  stream_table_model streams;

  // demand generators
  int dmd_mode [8];
  int dmd_interval [8];
  longint dmd_next [8];
  bit dmd_pending [8];
  bit dmd_is_timed [8];
  logic [33:0] dmd_address [8];
  bit dmd_write [8];
  int stream_count [8];
  logic [27:0] stream_page [8][8];
  int stream_offset [8][8];
  int stream_step [8][8];
  int stream_turn [8];
  int runs_port [8];
  int page_serial [8];
  logic [33:0] script_address [8][$];
  bit script_write [8][$];
  timed_demand dmd_timed [8][$];
  bit dmd_accepted_prev [8];
  bit walk_done [8];

  // scheduler models
  int ready_mode [8];
  int ready_percent [8];
  int ready_backlog [8];
  bit ready_toggle [8];
  int sched_latency [8];
  int beat_gap_percent [8];
  bit ret_hold [8];
  int ret_burst [8];
  int ret_min_gap [8];
  longint ret_last_start [8];
  int ret_spacing = 0;
  int line_jitter = 0;
  longint ra_starved [8];
  int ra_transfers [8];
  longint ra_empty_last [8];
  longint ra_last_appear [8];
  longint ra_gap_min [8];
  longint ra_gap_max [8];
  int candidates_seen [8];
  longint port_last_completion [4];
  line_record sched_queue [8][$];
  line_record ret_line [8];
  int ret_beat [8];
  line_record last_line [8];
  bit beats_in_reset = 0;
  int stray_tags [8][$];
  bit ra_waiting [8];
  logic [33:0] ra_wait_address [8];
  int ra_wait_tag [8];
  line_record offered [8];
  line_record by_tag [8][64];
  candidate candidates [8][$];
  int kill_sweep [8];
  int kill_index [8];
  int kill_port = -1;

  // mesh stop and slice models
  int credit_latency [4];
  bit credit_withhold [4];
  longint credit_due [4][$];
  int ack_latency [4];
  int ack_jitter = 0;
  pending_ack ack_queue [4][$];
  bit refuse_next [4][4];
  bit refuse_all [4][4];
  bit hold_next_ack [4][4];
  pending_ack held_ack [4][4];
  int flits_out [4];
  bit pair_open [4];
  logic [33:0] pair_address [4];
  int pair_channel [4];
  int pair_slice [4];
  line_record pair_line [4];
  longint last_refusal [4][4];
  longint last_accept [4][4];
  int refusals [4];
  longint forbid_from [4][4];
  longint forbid_to [4][4];
  longint resume_after [4][4];
  longint resume_seen [4][4];
  int wb_latency = 24;
  int refusal_pct = 0;
  int late_write_refusals = 0;
  int late_pushes = 0;
  int contention_reasons [6];
  int order_port = -1;
  int order_seen [$];

  // memory and demand history
  int version_of [bit [33:0]];
  longint wb_until [bit [33:0]];
  bit llc_holds [bit [33:0]];
  bit demand_pages [bit [30:0]];
  demand_times history [bit [26:0]];

  // records and counts since the last core reset
  line_record all_lines [$];
  line_record done_list [8][$];
  line_record channel_recent [8][$];
  line_record port_recent [4][$];
  line_record classify_queue [$];
  line_record outcome_queue [$];
  line_record settle_queue [8][$];
  int settled [8];
  int made [8];
  int pushed_count [8];
  int demands [8];
  int strays [8];
  longint port_lines [4];
  longint port_flits [4];
  longint port_completions [4];
  longint beats_returned = 0;
  int latency_histogram [64];
  int b2b_histogram [64];
  int uncontended_checked = 0;
  int exact_candidates = 0;
  longint ra_hold_cycles = 0;
  int kill_coverage [7][2];

  // held credits and tracker rounds
  int credit_budget [4];
  longint budget_start [4];
  bit high_pages = 0;
  bit round_open = 0;
  longint round_start = 0;
  int round_ports [8] = '{0, 1, 2, 3, 0, 1, 2, 3};
  line_record round_offers [8][$];
  line_record round_returns [8][$];
  bit rotation_open = 0;
  int rotation_seen [8][$];

  function automatic logic [33:0] ra_addr_of(int channel);
    return sch_ra_addr[34*channel +: 34];
  endfunction

  function automatic int ra_tag_of(int channel);
    return int'(sch_ra_tag[6*channel +: 6]);
  endfunction

  function automatic int version_now(logic [33:0] address);
    if (version_of.exists(address)) begin
      return version_of[address];
    end
    return 0;
  endfunction

  function automatic bit in_reset_window();
    return !rst_n || high_edges <= 5;
  endfunction

  // tracker occupancy seen from outside, never below the true count
  function automatic bit resources_ample(int channel);
    if (ready_mode[channel] != READY_HIGH || bucket_period[channel] != 0) begin
      return 0;
    end
    if (high_edges < 100) begin
      return 0;
    end
    return (made[channel] + 3 - settled[channel]) < 56;
  endfunction

  function automatic bit any_demand(int channel, logic [33:0] address, longint first, longint last);
    bit [26:0] key;
    key = {3'(channel), address[23:0]};
    if (!history.exists(key)) begin
      return 0;
    end
    foreach (history[key].cycles[i]) begin
      if (history[key].cycles[i] >= first && history[key].cycles[i] <= last) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit throttle_possible(int port, int slice, longint at);
    if (last_refusal[port][slice] < 0) begin
      return 0;
    end
    if (at + 6 < last_refusal[port][slice]) begin
      return 0;
    end
    if (at > last_refusal[port][slice] + cfg_throttle_time + 12) begin
      return 0;
    end
    if (last_accept[port][slice] > last_refusal[port][slice] && at > last_accept[port][slice] + 8) begin
      return 0;
    end
    return 1;
  endfunction

  // bookkeeping cleared by a core reset
  task automatic enter_reset();
    foreach (all_lines[i]) begin
      all_lines[i].abandoned = 1;
    end
    all_lines.delete();
    classify_queue.delete();
    outcome_queue.delete();
    for (int c = 0; c < 8; c++) begin
      done_list[c].delete();
      channel_recent[c].delete();
      settle_queue[c].delete();
      candidates[c].delete();
      offered[c] = null;
      for (int t = 0; t < 64; t++) begin
        by_tag[c][t] = null;
      end
      settled[c] = 0;
      made[c] = 0;
      pushed_count[c] = 0;
      demands[c] = 0;
      strays[c] = 0;
      ra_waiting[c] = 0;
      dmd_accepted_prev[c] = 0;
      walk_done[c] = 0;
      dmd_timed[c].delete();
      bucket_period[c] = 0;
      last_line[c] = null;
    end
    for (int p = 0; p < 4; p++) begin
      port_recent[p].delete();
      credit_due[p].delete();
      ack_queue[p].delete();
      flits_out[p] = 0;
      credit_budget[p] = 0;
      pair_open[p] = 0;
      refusals[p] = 0;
      port_lines[p] = 0;
      port_flits[p] = 0;
      port_completions[p] = 0;
      for (int s = 0; s < 4; s++) begin
        last_refusal[p][s] = -1;
        last_accept[p][s] = -1;
        held_ack[p][s] = null;
        hold_next_ack[p][s] = 0;
        refuse_next[p][s] = 0;
        refuse_all[p][s] = 0;
      end
    end
    cfg_enable = 0;
    cfg_threshold = DEFAULT_THRESHOLD;
    cfg_distance = DEFAULT_DISTANCE;
    cfg_wait_timeout = DEFAULT_WAIT_TIMEOUT;
    cfg_throttle_time = DEFAULT_THROTTLE_TIME;
    cfg_window_start = -1;
    cfg_window_end = -1;
    streams.clear_all();
    history.delete();
    demand_pages.delete();
  endtask

  task automatic track_reset();
    if (!rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
      if (low_edges == 1) begin
        resets_seen = resets_seen + 1;
        enter_reset();
      end
    end else begin
      if (high_edges < 1000000) begin
        high_edges = high_edges + 1;
      end
      if (high_edges == 1) begin
        low_edges = 0;
        // partners drop what they accepted before the reset
        for (int c = 0; c < 8; c++) begin
          sched_queue[c].delete();
          ret_line[c] = null;
          stray_tags[c].delete();
        end
      end
    end
  endtask

  task automatic check_reset_outputs();
    bit quiet;
    // outputs are low from the seventh edge after the fall, so the eighth samples them low
    quiet = (!rst_n && low_edges >= 8) || (rst_n && high_edges <= 5 && resets_seen > 0);
    if (quiet && (sch_dmd_ready != 0 || sch_ra_valid != 0 || mesh_push_valid != 0)) begin
      if (reset_leaks == 0) begin
        reset_leak_first = !rst_n ? low_edges : -high_edges;
        reset_leak_kinds = '0;
      end
      reset_leaks = reset_leaks + 1;
      reset_leak_last = !rst_n ? low_edges : -high_edges;
      reset_leak_kinds = reset_leak_kinds | {sch_dmd_ready != 0, sch_ra_valid != 0, mesh_push_valid != 0};
    end
    // one report per reset, at the end of its window
    if (rst_n && high_edges == 6 && reset_leaks > 0) begin
      fail($sformatf("core reset: outputs active in %0d cycles, from edge %0d to edge %0d after rst_n fell (sch_dmd_ready %0d, sch_ra_valid %0d, mesh_push_valid %0d)",
                     reset_leaks, reset_leak_first, reset_leak_last, reset_leak_kinds[2], reset_leak_kinds[1],
                     reset_leak_kinds[0]));
      reset_leaks = 0;
    end
  endtask

  // demand tap
  task automatic accept_demand(int channel, logic [33:0] address, bit write, longint now);
    bit [26:0] key;
    bit advanced;
    int confidence;
    bit direction;
    bit flexible;
    candidate entry;
    demands[channel] = demands[channel] + 1;
    key = {3'(channel), address[23:0]};
    if (!history.exists(key)) begin
      history[key] = new;
    end
    history[key].cycles.push_back(now);
    if (write) begin
      version_of[address] = version_now(address) + 1;
      wb_until[address] = now + wb_latency;
      llc_holds[address] = 0;
      return;
    end
    llc_holds[address] = 1;
    demand_pages[{3'(channel), address[33:6]}] = 1;
    streams.train(channel, address, advanced, confidence, direction);
    entry = new;
    entry.demand_cycle = now;
    entry.transfers_before = ra_transfers[channel];
    flexible = now + 4 >= cfg_window_start && now <= cfg_window_end;
    entry.has_new = readahead_target(address, advanced, confidence, direction, cfg_enable, cfg_threshold,
                                     cfg_distance, entry.target_new);
    if (flexible) begin
      entry.has_old = readahead_target(address, advanced, confidence, direction, old_enable, old_threshold,
                                       old_distance, entry.target_old);
    end
    entry.required = !flexible && resources_ample(channel);
    if (entry.has_new || entry.has_old) begin
      candidates_seen[channel] = candidates_seen[channel] + 1;
      if (entry.required) begin
        exact_candidates = exact_candidates + 1;
      end
      candidates[channel].push_back(entry);
    end
    if (candidates[channel].size() > 512) begin
      if (candidates[channel][0].required) begin
        fail($sformatf("channel %0d: predicted read-ahead %h for the demand of cycle %0d was not made", channel,
                       candidates[channel][0].target_new, candidates[channel][0].demand_cycle));
      end
      void'(candidates[channel].pop_front());
    end
  endtask

  task automatic monitor_demand(longint now);
    bit ready;
    for (int c = 0; c < 8; c++) begin
      ready = sch_dmd_ready[c];
      if (!walk_done[c]) begin
        if (ready) begin
          walk_done[c] = 1;
          if (high_edges < 67) begin
            fail($sformatf("channel %0d: sch_dmd_ready high %0d cycles after reset, before a 64-set walk", c, high_edges));
          end else if (high_edges > 81) begin
            fail($sformatf("channel %0d: sch_dmd_ready rose %0d cycles after reset", c, high_edges));
          end
        end else if (high_edges == 82) begin
          fail($sformatf("channel %0d: sch_dmd_ready still low 80 cycles after reset", c));
        end
      end else if (ready == dmd_accepted_prev[c]) begin
        fail($sformatf("channel %0d: sch_dmd_ready %0d with a demand accepted in the previous cycle %0d",
                       c, ready, dmd_accepted_prev[c]));
      end
      dmd_accepted_prev[c] = sch_dmd_valid[c] && ready;
      if (sch_dmd_valid[c] && ready) begin
        if (dmd_is_timed[c]) begin
          dmd_is_timed[c] = 0;
        end
        accept_demand(c, dmd_address[c], dmd_write[c], now);
        dmd_pending[c] = 0;
      end else if (dmd_pending[c] && dmd_is_timed[c]) begin
        fail($sformatf("channel %0d: timed demand not accepted in cycle %0d", c, now));
        dmd_is_timed[c] = 0;
      end
    end
  endtask

  // read-ahead port
  task automatic new_offer(int channel, logic [33:0] address, int tag, longint now, output line_record entry);
    int found;
    bit ambiguous;
    line_record previous;
    entry = new;
    entry.channel = channel;
    entry.address = address;
    entry.tag = tag;
    entry.appear = now;
    all_lines.push_back(entry);
    if (round_open) begin
      round_offers[channel].push_back(entry);
    end
    made[channel] = made[channel] + 1;
    if (ra_last_appear[channel] >= 0) begin
      if (now - ra_last_appear[channel] < ra_gap_min[channel]) begin
        ra_gap_min[channel] = now - ra_last_appear[channel];
      end
      if (now - ra_last_appear[channel] > ra_gap_max[channel]) begin
        ra_gap_max[channel] = now - ra_last_appear[channel];
      end
    end
    ra_last_appear[channel] = now;
    if (!demand_pages.exists({3'(channel), address[33:6]})) begin
      fail($sformatf("channel %0d: read-ahead %h outside the pages of its read demands", channel, address));
    end
    // a read-ahead unseen after six transfers, or by a cycle in which the queue was empty, was never made
    while (candidates[channel].size() > 0 && (ra_transfers[channel] - candidates[channel][0].transfers_before >= 6 ||
           ra_empty_last[channel] >= candidates[channel][0].demand_cycle + 5)) begin
      if (candidates[channel][0].required) begin
        fail($sformatf("channel %0d: predicted read-ahead %h for the demand of cycle %0d was not made (%0d entries possibly busy)",
                       channel, candidates[channel][0].target_new, candidates[channel][0].demand_cycle,
                       made[channel] + 3 - settled[channel]));
      end
      void'(candidates[channel].pop_front());
    end
    found = -1;
    foreach (candidates[channel][i]) begin
      if (found < 0 && candidates[channel][i].covers(address)) begin
        found = i;
      end
    end
    if (found < 0) begin
      fail($sformatf("channel %0d: read-ahead %h not predicted by the reference model", channel, address));
      entry.start_early = now - 64;
      entry.start_late = now;
    end else begin
      for (int i = 0; i < found; i++) begin
        if (candidates[channel][i].required) begin
          fail($sformatf("channel %0d: predicted read-ahead %h for the demand of cycle %0d was not made (%0d entries possibly busy)",
                         channel, candidates[channel][i].target_new, candidates[channel][i].demand_cycle,
                         made[channel] + 3 - settled[channel]));
        end
      end
      ambiguous = 0;
      for (int i = found + 1; i < candidates[channel].size(); i++) begin
        if (candidates[channel][i].covers(address)) begin
          ambiguous = 1;
        end
      end
      entry.demand_cycle = candidates[channel][found].demand_cycle;
      entry.start_early = entry.demand_cycle + 2;
      entry.start_late = ambiguous ? now : entry.demand_cycle + 2;
      if (!ambiguous && now < entry.demand_cycle + 3) begin
        fail($sformatf("channel %0d: read-ahead %h offered %0d cycles after its demand", channel, address,
                       now - entry.demand_cycle));
      end
      for (int i = 0; i <= found; i++) begin
        void'(candidates[channel].pop_front());
      end
    end
    if (tag >= TRACKER_ENTRIES) begin
      fail($sformatf("channel %0d: tag %0d beyond the tracker", channel, tag));
      return;
    end
    previous = by_tag[channel][tag];
    if (previous != null && !previous.abandoned) begin
      if (!previous.returned) begin
        fail($sformatf("channel %0d: tag %0d offered again before the beats of %h returned", channel, tag,
                       previous.address));
      end else begin
        if (now < previous.last_beat + 2) begin
          fail($sformatf("channel %0d: tag %0d reused %0d cycles after the last beat", channel, tag,
                         now - previous.last_beat));
        end
        if (previous.kill_offset >= 0 && previous.kill_offset <= 4 && !(previous.classified && previous.contended) &&
            !any_demand(channel, previous.address, previous.start_early, previous.last_beat - 1) &&
            now < previous.last_beat + 5) begin
          fail($sformatf("channel %0d: tag %0d killed at E%0d reused in cycle c+%0d, before its grant", channel, tag,
                         previous.kill_offset, now - previous.last_beat));
        end
        if (previous.pushed && now < previous.push_cycle - 2) begin
          fail($sformatf("channel %0d: tag %0d reused before its commit", channel, tag));
        end
        if (!previous.pushed) begin
          previous.reused = now;
        end
      end
    end
    by_tag[channel][tag] = entry;
  endtask

  task automatic monitor_readahead(longint now);
    bit valid;
    bit ready;
    logic [33:0] address;
    int tag;
    line_record entry;
    for (int c = 0; c < 8; c++) begin
      valid = sch_ra_valid[c];
      ready = sch_ra_ready[c];
      address = ra_addr_of(c);
      tag = ra_tag_of(c);
      entry = null;
      if (ra_waiting[c]) begin
        if (!valid) begin
          fail($sformatf("channel %0d: sch_ra_valid fell before the transfer", c));
        end else if (address != ra_wait_address[c] || tag != ra_wait_tag[c]) begin
          fail($sformatf("channel %0d: sch_ra_addr or tag changed while not ready", c));
        end
        entry = offered[c];
      end else if (valid) begin
        new_offer(c, address, tag, now, entry);
        offered[c] = entry;
      end
      if (valid && !ready) begin
        ra_hold_cycles = ra_hold_cycles + 1;
      end
      if (!valid && ready) begin
        ra_starved[c] = ra_starved[c] + 1;
      end
      if (valid && ready) begin
        ra_transfers[c] = ra_transfers[c] + 1;
      end
      if (valid && ready && entry != null) begin
        entry.version = version_now(address);
        entry.ready_time = now + sched_latency[c];
        sched_queue[c].push_back(entry);
      end
      if (!valid) begin
        ra_empty_last[c] = now;
      end
      ra_waiting[c] = valid && !ready;
      ra_wait_address[c] = address;
      ra_wait_tag[c] = tag;
    end
  endtask

  // mesh ports
  task automatic flit_in(int port, longint now);
    flits_out[port] = flits_out[port] + 1;
    port_flits[port] = port_flits[port] + 1;
    if (flits_out[port] > MESH_CREDITS) begin
      fail($sformatf("port %0d: %0d flits in flight with %0d credits", port, flits_out[port], MESH_CREDITS));
    end
    credit_due[port].push_back(now + credit_latency[port] + (ack_jitter > 0 ? random_range(0, 3) : 0));
  endtask

  task automatic line_start(int port, logic [33:0] address, int channel, int slice, logic [255:0] data, longint now);
    logic [3:0] fold;
    line_record entry;
    int index;
    longint latency;
    fold = slice_of(address);
    if (int'(fold[3:2]) != port) begin
      fail($sformatf("port %0d: line %h belongs to port %0d", port, address, fold[3:2]));
    end
    if (int'(fold[1:0]) != slice) begin
      fail($sformatf("port %0d: line %h pushed with slice %0d, expected %0d", port, address, slice, fold[1:0]));
    end
    port_lines[port] = port_lines[port] + 1;
    index = -1;
    foreach (done_list[channel][i]) begin
      if (index < 0 && done_list[channel][i].address == address &&
          !(done_list[channel][i].reused >= 0 && done_list[channel][i].reused <= now - 3) &&
          !any_demand(channel, address, done_list[channel][i].start_late, now - 4)) begin
        index = i;
      end
    end
    foreach (done_list[channel][i]) begin
      if (index < 0 && done_list[channel][i].address == address) begin
        index = i;
      end
    end
    if (index < 0) begin
      fail($sformatf("port %0d: push of %h by channel %0d, which has no such line returned", port, address, channel));
      pair_line[port] = null;
      if (rotation_open) begin
        rotation_seen[channel].push_back(-1);
      end
      return;
    end
    entry = done_list[channel][index];
    if (rotation_open) begin
      rotation_seen[channel].push_back(entry.tag);
    end
    done_list[channel].delete(index);
    pair_line[port] = entry;
    entry.pushed = 1;
    entry.push_cycle = now;
    if (entry.classified && entry.contended && now > entry.resolve_by) begin
      late_pushes = late_pushes + 1;
    end
    if (!entry.settled) begin
      entry.settled = 1;
      settled[channel] = settled[channel] + 1;
    end
    pushed_count[channel] = pushed_count[channel] + 1;
    if (data != flit_data(address, 0, entry.version)) begin
      fail($sformatf("port %0d: flit 0 of %h (channel %0d, tag %0d) differs from memory", port, address, channel,
                     entry.tag));
    end
    if (entry.reused >= 0 && entry.reused <= now - 3) begin
      fail($sformatf("channel %0d: %h pushed after its tag %0d was reused in cycle %0d", channel, address,
                     entry.tag, entry.reused));
    end
    if (any_demand(channel, address, entry.start_late, now - 4)) begin
      fail($sformatf("channel %0d: %h pushed in cycle %0d after a demand to it killed the entry", channel, address,
                     now));
    end
    if (now >= forbid_from[port][slice] && now <= forbid_to[port][slice]) begin
      fail($sformatf("port %0d: push to throttled slice %0d", port, slice));
    end
    if (now >= resume_after[port][slice] && resume_seen[port][slice] < 0) begin
      resume_seen[port][slice] = now;
    end
    latency = now - entry.last_beat;
    if (latency >= 0 && latency < 64) begin
      latency_histogram[latency] = latency_histogram[latency] + 1;
      if (entry.back_to_back_next) begin
        b2b_histogram[latency] = b2b_histogram[latency] + 1;
      end
    end
    if (entry.classified && !entry.contended) begin
      uncontended_checked = uncontended_checked + 1;
      if (latency != 8) begin
        fail($sformatf("channel %0d: uncontended line %h pushed %0d cycles after its last beat", channel, address,
                       latency));
      end
    end
    if (entry.kill_offset >= 0 && entry.classified && !entry.contended) begin
      kill_coverage[entry.kill_offset][entry.kill_write] = kill_coverage[entry.kill_offset][entry.kill_write] + 1;
    end
  endtask

  task automatic line_arrived(int port, line_record entry, longint now);
    pending_ack answer;
    bit held;
    int slice;
    held = 0;
    slice = int'(slice_of(entry.address) & 4'h3);
    answer = new;
    answer.slice = slice;
    answer.accept = 1;
    answer.due = now + ack_latency[port] + (ack_jitter > 0 ? random_range(0, ack_jitter) : 0);
    if (refuse_next[port][slice] || refuse_all[port][slice]) begin
      refuse_next[port][slice] = 0;
      answer.accept = 0;
    end else if (refusal_pct > 0 && chance(refusal_pct)) begin
      answer.accept = 0;
    end else if (llc_holds.exists(entry.address) && llc_holds[entry.address]) begin
      // the slice drops a push for a line that it holds and answers accept
      held = 1;
    end else if (wb_until.exists(entry.address) && wb_until[entry.address] >= now) begin
      answer.accept = 0;
      if (entry.kill_offset >= 5 && entry.kill_write) begin
        late_write_refusals = late_write_refusals + 1;
      end
    end
    if (answer.accept && !held) begin
      llc_holds[entry.address] = 1;
    end
    if (answer.accept && !held && entry.version != version_now(entry.address)) begin
      fail($sformatf("slice %0d of port %0d accepted stale data of %h (write %0d, memory %0d)", slice, port,
                     entry.address, entry.version, version_now(entry.address)));
    end
    if (hold_next_ack[port][slice] && answer.accept) begin
      hold_next_ack[port][slice] = 0;
      held_ack[port][slice] = answer;
      return;
    end
    ack_queue[port].push_back(answer);
  endtask

  task automatic monitor_mesh(longint now);
    bit valid;
    bit flit;
    logic [33:0] address;
    int channel;
    int slice;
    logic [255:0] data;
    for (int p = 0; p < 4; p++) begin
      valid = mesh_push_valid[p];
      flit = mesh_push_flit[p];
      address = mesh_push_addr[34*p +: 34];
      channel = int'(mesh_push_channel[3*p +: 3]);
      slice = int'(mesh_push_slice[2*p +: 2]);
      data = mesh_push_data[256*p +: 256];
      if (pair_open[p]) begin
        pair_open[p] = 0;
        if (!valid || !flit || address != pair_address[p] || channel != pair_channel[p] || slice != pair_slice[p]) begin
          fail($sformatf("port %0d: flit 1 of %h not in the cycle after flit 0", p, pair_address[p]));
        end
        if (valid) begin
          flit_in(p, now);
        end
        if (valid && flit && pair_line[p] != null) begin
          if (data != flit_data(pair_line[p].address, 1, pair_line[p].version)) begin
            fail($sformatf("port %0d: flit 1 of %h differs from memory", p, pair_line[p].address));
          end
          line_arrived(p, pair_line[p], now);
        end
      end else if (valid) begin
        flit_in(p, now);
        if (flit) begin
          fail($sformatf("port %0d: flit 1 of %h without flit 0", p, address));
        end else begin
          pair_open[p] = 1;
          pair_address[p] = address;
          pair_channel[p] = channel;
          pair_slice[p] = slice;
          if (p == order_port) begin
            order_seen.push_back(channel);
          end
          line_start(p, address, channel, slice, data, now);
        end
      end
    end
  endtask

  // drivers
  function automatic logic [27:0] fresh_page(int channel, int stream, int port);
    logic [27:0] page;
    for (int attempt = 0; attempt < 64; attempt++) begin
      page_serial[channel] = page_serial[channel] + 1;
      page[5:0] = 6'((8 * stream + channel + 32 * (page_serial[channel] % 2)) % 64);
      page[17:6] = 12'(page_serial[channel]) ^ (high_pages ? 12'hfff : 12'h000);
      page[27:18] = 10'(random32());
      if (port < 0 || port_of({page, 6'd12}) == port) begin
        return page;
      end
    end
    return page;
  endfunction

  task automatic next_stream_demand(int channel, output logic [33:0] address);
    int s;
    s = stream_turn[channel];
    stream_turn[channel] = (s + 1) % stream_count[channel];
    address = {stream_page[channel][s], 6'(stream_offset[channel][s])};
    stream_offset[channel][s] = stream_offset[channel][s] + stream_step[channel][s];
    if (stream_offset[channel][s] < 0 || stream_offset[channel][s] > 63) begin
      stream_page[channel][s] = fresh_page(channel, s, -1);
      stream_offset[channel][s] = stream_step[channel][s] > 0 ? 0 : 63;
    end
  endtask

  // runs of five demands at offsets 16r to 16r+4 give read-aheads to offsets 16r+12 to 16r+15 only
  task automatic next_run_demand(int channel, output logic [33:0] address);
    int s;
    int phase;
    s = stream_turn[channel];
    stream_turn[channel] = (s + 1) % stream_count[channel];
    phase = stream_offset[channel][s];
    address = {stream_page[channel][s], 6'(16 * (phase / 5) + phase % 5)};
    stream_offset[channel][s] = phase + 1;
    if (phase + 1 >= 20) begin
      stream_page[channel][s] = fresh_page(channel, s, runs_port[channel]);
      stream_offset[channel][s] = 0;
    end
  endtask

  task automatic next_random_demand(int channel, output logic [33:0] address, output bit write);
    int kind;
    int s;
    line_record pick;
    kind = random_range(0, 99);
    write = 0;
    s = random_range(0, stream_count[channel] - 1);
    if (kind < 55) begin
      if (chance(4)) begin
        stream_step[channel][s] = -stream_step[channel][s];
      end
      stream_turn[channel] = s;
      next_stream_demand(channel, address);
    end else if (kind < 68) begin
      address = {stream_page[channel][s], 6'(random_range(0, 63))};
      write = chance(30);
    end else if (kind < 82) begin
      pick = null;
      if (done_list[channel].size() > 0 && chance(50)) begin
        pick = done_list[channel][random_range(0, done_list[channel].size() - 1)];
      end else if (sched_queue[channel].size() > 0) begin
        pick = sched_queue[channel][random_range(0, sched_queue[channel].size() - 1)];
      end
      if (pick != null) begin
        address = pick.address;
      end else begin
        address = {stream_page[channel][s], 6'(random_range(0, 63))};
      end
      write = chance(60);
    end else if (kind < 90) begin
      pick = null;
      if (sched_queue[channel].size() > 0) begin
        pick = sched_queue[channel][random_range(0, sched_queue[channel].size() - 1)];
      end
      address = {10'(random32()), 24'(random32())};
      if (pick != null) begin
        address[23:0] = pick.address[23:0];
        address[33:24] = pick.address[33:24] ^ 10'(random_range(1, 1023));
      end
      write = chance(50);
    end else begin
      address = {10'(random32()), 24'(random32())};
      write = chance(40);
    end
  endtask

  task automatic drive_demand(longint n);
    logic [7:0] valid;
    logic [8*34-1:0] address_bus;
    logic [7:0] write_bus;
    bit blocked;
    logic [33:0] address;
    bit write;
    bit have;
    for (int c = 0; c < 8; c++) begin
      if (!dmd_pending[c] && rst_n) begin
        while (dmd_timed[c].size() > 0 && dmd_timed[c][0].at < n) begin
          fail($sformatf("channel %0d: timed demand for cycle %0d missed", c, dmd_timed[c][0].at));
          void'(dmd_timed[c].pop_front());
        end
        blocked = dmd_timed[c].size() > 0 && dmd_timed[c][0].at <= n + 2;
        if (dmd_timed[c].size() > 0 && dmd_timed[c][0].at == n) begin
          dmd_address[c] = dmd_timed[c][0].address;
          dmd_write[c] = dmd_timed[c][0].write;
          void'(dmd_timed[c].pop_front());
          dmd_pending[c] = 1;
          dmd_is_timed[c] = 1;
        end else if (!blocked && n >= dmd_next[c]) begin
          have = 0;
          write = 0;
          if (script_address[c].size() > 0) begin
            address = script_address[c].pop_front();
            write = script_write[c].pop_front();
            have = 1;
          end else if (dmd_mode[c] == DMD_STREAMS) begin
            next_stream_demand(c, address);
            have = 1;
          end else if (dmd_mode[c] == DMD_RUNS) begin
            next_run_demand(c, address);
            have = 1;
          end else if (dmd_mode[c] == DMD_RANDOM) begin
            next_random_demand(c, address, write);
            have = 1;
          end
          if (have) begin
            dmd_address[c] = address;
            dmd_write[c] = write;
            dmd_pending[c] = 1;
            dmd_is_timed[c] = 0;
            dmd_next[c] = n + dmd_interval[c];
          end
        end
      end
      valid[c] = dmd_pending[c];
      address_bus[34*c +: 34] = dmd_address[c];
      write_bus[c] = dmd_write[c];
    end
    sch_dmd_valid <= #(drive_delay) valid;
    sch_dmd_addr <= #(drive_delay) address_bus;
    sch_dmd_write <= #(drive_delay) write_bus;
  endtask

  task automatic drive_readahead_ready();
    logic [7:0] ready;
    int backlog;
    for (int c = 0; c < 8; c++) begin
      backlog = sched_queue[c].size() + (ret_line[c] != null ? 1 : 0);
      ready_toggle[c] = !ready_toggle[c];
      case (ready_mode[c])
        READY_HIGH: ready[c] = 1'b1;
        READY_TOGGLE: ready[c] = ready_toggle[c];
        READY_RANDOM: ready[c] = chance(ready_percent[c]);
        READY_BACKLOG: ready[c] = backlog < ready_backlog[c];
        default: ready[c] = 1'b0;
      endcase
      if (!rst_n) begin
        ready[c] = 1'b0;
      end
    end
    sch_ra_ready <= #(drive_delay) ready;
  endtask

  task automatic schedule_kill(int channel, line_record entry, longint completion);
    timed_demand kill;
    int offset;
    if (kill_sweep[channel] == 1) begin
      offset = kill_index[channel] % 7;
      entry.kill_write = ((kill_index[channel] / 7) % 2) == 0;
    end else begin
      if (port_of(entry.address) != kill_port || !chance(60)) begin
        return;
      end
      offset = random_range(2, 4);
      entry.kill_write = 1;
    end
    kill_index[channel] = kill_index[channel] + 1;
    entry.kill_offset = offset;
    kill = new;
    kill.at = completion + offset;
    kill.address = entry.address;
    kill.write = entry.kill_write;
    dmd_timed[channel].push_back(kill);
  endtask

  task automatic line_returned(int channel, line_record entry, longint n);
    int port;
    entry.returned = 1;
    entry.last_beat = n;
    if (entry.abandoned) begin
      return;
    end
    if (round_open) begin
      round_returns[channel].push_back(entry);
    end
    port = port_of(entry.address);
    port_completions[port] = port_completions[port] + 1;
    done_list[channel].push_back(entry);
    channel_recent[channel].push_back(entry);
    port_recent[port].push_back(entry);
    classify_queue.push_back(entry);
    settle_queue[channel].push_back(entry);
    last_line[channel] = entry;
  endtask

  task automatic drive_returns(longint n);
    logic [7:0] valid;
    logic [8*6-1:0] tag_bus;
    logic [8*64-1:0] data_bus;
    line_record entry;
    int port;
    bit spacing_ok;
    tag_bus = sch_ret_tag;
    data_bus = sch_ret_data;
    for (int c = 0; c < 8; c++) begin
      valid[c] = 1'b0;
      if (stray_tags[c].size() > 0 && ((!rst_n && beats_in_reset) ||
          (rst_n && high_edges > 8 && ret_line[c] == null && sch_ret_valid[c] == 1'b0))) begin
        valid[c] = 1'b1;
        tag_bus[6*c +: 6] = 6'(stray_tags[c].pop_front());
        data_bus[64*c +: 64] = {random32(), random32()};
        if (rst_n) begin
          strays[c] = strays[c] + 1;
        end
        continue;
      end
      if (ret_line[c] == null && (rst_n || beats_in_reset)) begin
        if (sched_queue[c].size() > 0 && !ret_hold[c] && ret_burst[c] != 0 && sched_queue[c][0].ready_time <= n &&
            n >= ret_last_start[c] + ret_min_gap[c] && !(line_jitter > 0 && chance(line_jitter))) begin
          port = port_of(sched_queue[c][0].address);
          spacing_ok = ret_spacing == 0 || port_last_completion[port] + ret_spacing <= n + 7;
          if (spacing_ok) begin
            ret_line[c] = sched_queue[c].pop_front();
            ret_beat[c] = 0;
            ret_last_start[c] = n;
            if (ret_burst[c] > 0) begin
              ret_burst[c] = ret_burst[c] - 1;
            end
            if (ret_spacing > 0) begin
              port_last_completion[port] = n + 7;
            end
            if (last_line[c] != null && last_line[c].last_beat == n - 1) begin
              last_line[c].back_to_back_next = 1;
            end
            if (kill_sweep[c] != 0 && rst_n && beat_gap_percent[c] == 0) begin
              schedule_kill(c, ret_line[c], n + 7);
            end
          end
        end
      end
      if (ret_line[c] != null) begin
        entry = ret_line[c];
        if (ret_beat[c] == 0 || !chance(beat_gap_percent[c])) begin
          valid[c] = 1'b1;
          tag_bus[6*c +: 6] = 6'(entry.tag);
          data_bus[64*c +: 64] = beat_data(entry.address, ret_beat[c], entry.version);
          ret_beat[c] = ret_beat[c] + 1;
          beats_returned = beats_returned + 1;
          if (ret_beat[c] == 8) begin
            line_returned(c, entry, n);
            ret_line[c] = null;
          end
        end
      end
    end
    sch_ret_valid <= #(drive_delay) valid;
    sch_ret_tag <= #(drive_delay) tag_bus;
    sch_ret_data <= #(drive_delay) data_bus;
  endtask

  task automatic drive_mesh(longint n);
    logic [3:0] credit;
    logic [3:0] ack_valid;
    logic [3:0] ack_accept;
    logic [7:0] ack_slice;
    pending_ack answer;
    int index;
    credit = '0;
    ack_valid = '0;
    ack_accept = '0;
    ack_slice = mesh_ack_slice;
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        credit_due[p].delete();
        ack_queue[p].delete();
        flits_out[p] = 0;
        continue;
      end
      if ((!credit_withhold[p] || credit_budget[p] > 0) && credit_due[p].size() > 0 && credit_due[p][0] <= n) begin
        void'(credit_due[p].pop_front());
        credit[p] = 1'b1;
        flits_out[p] = flits_out[p] - 1;
        if (credit_withhold[p]) begin
          credit_budget[p] = credit_budget[p] - 1;
          if (budget_start[p] < 0) begin
            budget_start[p] = n;
          end
        end
      end
      answer = null;
      index = -1;
      foreach (ack_queue[p][i]) begin
        if (index < 0 && ack_queue[p][i].due <= n) begin
          index = i;
        end
      end
      if (index >= 0) begin
        answer = ack_queue[p][index];
        ack_queue[p].delete(index);
      end
      if (answer != null) begin
        ack_valid[p] = 1'b1;
        ack_accept[p] = answer.accept;
        ack_slice[2*p +: 2] = 2'(answer.slice);
        if (answer.accept) begin
          last_accept[p][answer.slice] = n;
        end else begin
          last_refusal[p][answer.slice] = n;
          refusals[p] = refusals[p] + 1;
        end
      end
    end
    mesh_credit <= #(drive_delay) credit;
    mesh_ack_valid <= #(drive_delay) ack_valid;
    mesh_ack_accept <= #(drive_delay) ack_accept;
    mesh_ack_slice <= #(drive_delay) ack_slice;
  endtask

  // contention as far as the pins show it
  function automatic longint resolve_bound(int waiting);
    if (cfg_wait_timeout == 0) begin
      return NEVER;
    end
    // each request of a channel ends in a grant or a drop within the time-out
    return longint'(waiting + 2) * longint'(cfg_wait_timeout + 10) + 12;
  endfunction

  task automatic classify(line_record entry);
    int port;
    int slice;
    longint c;
    int recent;
    int waiting;
    int reason;
    bit late_cause;
    bit port_blocked;
    bit short_credits;
    longint waiter_resolve;
    bit contended;
    line_record other;
    port = port_of(entry.address);
    slice = int'(slice_of(entry.address) & 4'h3);
    c = entry.last_beat;
    contended = port_recent[port].size() > 200 || channel_recent[entry.channel].size() > 200;
    reason = contended ? 0 : -1;
    late_cause = contended;
    port_blocked = 0;
    short_credits = 0;
    waiter_resolve = 0;
    recent = 0;
    waiting = 0;
    foreach (port_recent[port][i]) begin
      other = port_recent[port][i];
      if (other != entry && !other.abandoned) begin
        if (other.last_beat >= c - 6 && other.last_beat <= c + 1) begin
          contended = 1;
          reason = reason < 0 ? 1 : reason;
        end
        if (other.last_beat >= c - 10 && other.last_beat <= c + 1) begin
          recent = recent + 1;
        end
        if (other.last_beat < c && !other.pushed && other.classified && other.contended && !other.killed_early &&
            other.resolve_by >= c) begin
          contended = 1;
          port_blocked = 1;
          reason = reason < 0 ? 2 : reason;
        end
      end
    end
    // a waiting line of the channel holds its one request
    foreach (channel_recent[entry.channel][i]) begin
      other = channel_recent[entry.channel][i];
      if (other != entry && !other.abandoned && other.last_beat < c && !other.pushed && !other.killed_early &&
          (other.contended || !other.classified) && other.resolve_by >= c) begin
        contended = 1;
        waiting = waiting + 1;
        if (other.resolve_by > waiter_resolve) begin
          waiter_resolve = other.resolve_by;
        end
        reason = reason < 0 ? 3 : reason;
      end
    end
    if (flits_out[port] + 2 * recent >= 10 || credit_withhold[port]) begin
      contended = 1;
      short_credits = 1;
      reason = reason < 0 ? 4 : reason;
    end
    if (throttle_possible(port, slice, c)) begin
      contended = 1;
      reason = reason < 0 ? 5 : reason;
    end
    if (cfg_wait_timeout != 0 && cfg_wait_timeout < 6) begin
      contended = 1;
      late_cause = 1;
    end
    entry.killed_early = any_demand(entry.channel, entry.address, entry.start_late, c - 1);
    if (reason >= 0) begin
      contention_reasons[reason] = contention_reasons[reason] + 1;
    end
    entry.contended = contended;
    entry.classified = 1;
    // a port with credits grants one of at most eight requests every two cycles, and a request without
    // credits ends at the time-out, so the bound on a line's wait follows from what holds it
    if (!contended) begin
      entry.resolve_by = c + 10;
    end else if (late_cause) begin
      entry.resolve_by = c + resolve_bound(waiting);
    end else begin
      entry.resolve_by = c + 12 + 2 * recent;
      if (port_blocked && entry.resolve_by < c + 30) begin
        entry.resolve_by = c + 30;
      end
      if (short_credits || waiting > 0) begin
        if (cfg_wait_timeout == 0) begin
          entry.resolve_by = NEVER;
        end else begin
          if (short_credits && entry.resolve_by < c + cfg_wait_timeout + 14) begin
            entry.resolve_by = c + cfg_wait_timeout + 14;
          end
          if (waiting > 0 && entry.resolve_by < waiter_resolve + 2 * (cfg_wait_timeout + 14)) begin
            entry.resolve_by = waiter_resolve + 2 * (cfg_wait_timeout + 14);
          end
        end
      end
    end
    if (!contended) begin
      outcome_queue.push_back(entry);
    end
  endtask

  function automatic bit finished_line(line_record entry, longint n);
    return entry.abandoned || entry.pushed || (entry.classified && entry.resolve_by + 16 < n);
  endfunction

  // no line waits longer than a full tracker of requests, each ended by the time-out
  function automatic bit expired_line(line_record entry, longint n);
    if (cfg_wait_timeout == 0) begin
      return 0;
    end
    return entry.last_beat + longint'(TRACKER_ENTRIES + 2) * longint'(cfg_wait_timeout + 10) < n;
  endfunction

  task automatic housekeeping(longint n);
    line_record entry;
    while (classify_queue.size() > 0 && classify_queue[0].last_beat <= n - 2) begin
      entry = classify_queue.pop_front();
      if (!entry.abandoned) begin
        classify(entry);
      end
    end
    // an uncontended line is pushed by c+8 unless a demand killed it
    while (outcome_queue.size() > 0 && outcome_queue[0].last_beat <= n - 10) begin
      entry = outcome_queue.pop_front();
      if (!entry.abandoned && !entry.pushed &&
          !any_demand(entry.channel, entry.address, entry.start_early, entry.last_beat + 4)) begin
        fail($sformatf("channel %0d: uncontended line %h (tag %0d, last beat %0d) was neither pushed nor killed",
                       entry.channel, entry.address, entry.tag, entry.last_beat));
      end
      if (!entry.abandoned && !entry.pushed && entry.kill_offset >= 0) begin
        kill_coverage[entry.kill_offset][entry.kill_write] = kill_coverage[entry.kill_offset][entry.kill_write] + 1;
      end
    end
    for (int c = 0; c < 8; c++) begin
      while (settle_queue[c].size() > 0 && (settle_queue[c][0].abandoned || settle_queue[c][0].pushed ||
             (settle_queue[c][0].classified && settle_queue[c][0].resolve_by + 4 < n))) begin
        entry = settle_queue[c].pop_front();
        if (!entry.settled && !entry.abandoned) begin
          entry.settled = 1;
          settled[c] = settled[c] + 1;
        end
      end
    end
    if (n % 16 == 0) begin
      for (int p = 0; p < 4; p++) begin
        for (int i = port_recent[p].size() - 1; i >= 0; i--) begin
          if (finished_line(port_recent[p][i], n) && port_recent[p][i].last_beat + 16 < n) begin
            port_recent[p].delete(i);
          end
        end
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (n % 16 == c + 4) begin
        for (int i = channel_recent[c].size() - 1; i >= 0; i--) begin
          if (finished_line(channel_recent[c][i], n) && channel_recent[c][i].last_beat + 16 < n) begin
            channel_recent[c].delete(i);
          end
        end
      end
      // lines that can no longer be pushed leave the list that pushes are matched against
      if (n % 32 == c) begin
        for (int i = done_list[c].size() - 1; i >= 0; i--) begin
          if ((done_list[c][i].reused >= 0 && done_list[c][i].reused <= n - 4) || expired_line(done_list[c][i], n) ||
              any_demand(c, done_list[c][i].address, done_list[c][i].start_late, done_list[c][i].last_beat + 2)) begin
            done_list[c].delete(i);
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    longint now;
    now = cycle;
    track_reset();
    check_reset_outputs();
    if (rst_n && high_edges > 1) begin
      monitor_demand(now);
      monitor_readahead(now);
      monitor_mesh(now);
    end
    cycle = now + 1;
    drive_demand(cycle);
    drive_readahead_ready();
    drive_returns(cycle);
    drive_mesh(cycle);
    housekeeping(cycle);
  end

  // APB master
  event apb_setup;

  always @(negedge presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  // wait states
  // the bridge takes an access phase from the third pclk edge after a transfer ends and from the sixth edge
  // with presetn high, and each edge of the access phase before that adds one to the four wait states
  realtime bridge_free = 0.0;
  realtime rst_n_rose = 0.0;
  bit presetn_seen = 0;
  int wait_histogram [16] = '{default: 0};

  always @(posedge rst_n) begin
    rst_n_rose = $realtime;
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      presetn_seen = 0;
    end else if (!presetn_seen) begin
      presetn_seen = 1;
      bridge_free = $realtime + 50.0;
    end
  end

  function automatic void check_wait_states(apb_transfer transfer, int waits, realtime setup_edge);
    int longest;
    int shortest;
    longest = 4;
    if (bridge_free > setup_edge + 20.0) begin
      longest = longest + int'((bridge_free - setup_edge - 20.0) / 10.0);
    end

    // an error answer may come up to three edges early when rst_n was low from the cycle before the setup phase on
    shortest = longest;
    if (transfer.error && (!rst_n || rst_n_rose > setup_edge - 10.0)) begin
      shortest = longest - 3;
    end
    if (waits < shortest || waits > longest) begin
      fail($sformatf("APB %s of %h ends after %0d wait states (pslverr %b), expected %s", transfer.write ? "write" : "read",
                     transfer.address, waits, transfer.error,
                     shortest == longest ? $sformatf("%0d", longest) : $sformatf("%0d to %0d", shortest, longest)));
    end
    wait_histogram[waits < 15 ? waits : 15] = wait_histogram[waits < 15 ? waits : 15] + 1;
  endfunction

  // transfers in the order queued by the runs
  apb_transfer apb_queue [$];
  int apb_queued = 0;
  int apb_finished = 0;
  int apb_chained = 0;

  initial begin
    apb_transfer transfer;
    bit chained;
    int waits;
    realtime setup_edge;
    chained = 0;
    forever begin
      if (!chained) begin
        wait (apb_queued > apb_finished);
        @(posedge pclk);
      end
      setup_edge = $realtime;
      transfer = apb_queue.pop_front();
      if (!presetn) begin
        transfer.aborted = 1;
      end else begin
        apb_psel <= #0.5 1'b1;
        apb_penable <= #0.5 1'b0;
        apb_pwrite <= #0.5 transfer.write;
        apb_paddr <= #0.5 transfer.address;
        apb_pwdata <= #0.5 transfer.wdata;
        -> apb_setup;
        @(posedge pclk);
        if (!presetn) begin
          transfer.aborted = 1;
        end else begin
          apb_penable <= #0.5 1'b1;
          waits = 0;
          forever begin
            @(posedge pclk);
            if (!presetn) begin
              transfer.aborted = 1;
              break;
            end
            if (apb_pready) begin
              transfer.rdata = apb_prdata;
              transfer.error = apb_pslverr;
              if ((transfer.write || apb_pslverr) && apb_prdata !== '0) begin
                fail($sformatf("APB %s of %h ends with prdata %h (pslverr %b)", transfer.write ? "write" : "read",
                               transfer.address, apb_prdata, apb_pslverr));
              end
              check_wait_states(transfer, waits, setup_edge);
              bridge_free = $realtime + 30.0;
              break;
            end
            waits = waits + 1;
            if (waits > 60) begin
              fail($sformatf("APB transfer to %h did not complete", transfer.address));
              transfer.aborted = 1;
              break;
            end
          end
        end
      end

      // a transfer already queued takes the setup phase of the next cycle, with psel held high
      chained = apb_queue.size() != 0 && presetn && !transfer.aborted;
      if (chained) begin
        apb_chained = apb_chained + 1;
      end else begin
        apb_psel <= #0.5 1'b0;
        apb_penable <= #0.5 1'b0;
      end
      apb_finished = apb_finished + 1;
    end
  end

  // apb_prdata between transfers
  logic [31:0] prdata_seen = '0;
  bit prdata_known = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      prdata_known = 0;
    end else begin
      if (!prdata_known && apb_prdata !== '0) begin
        fail($sformatf("apb_prdata %h after an APB reset, before any transfer", apb_prdata));
      end else if (prdata_known && apb_prdata !== prdata_seen && !apb_pready) begin
        fail($sformatf("apb_prdata changed from %h to %h without apb_pready", prdata_seen, apb_prdata));
      end
      prdata_seen = apb_prdata;
      prdata_known = 1;
    end
  end

  task automatic apb_queue_transfer(apb_transfer transfer);
    transfer.serial = apb_queued;
    apb_queued = apb_queued + 1;
    apb_queue.push_back(transfer);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    apb_transfer transfer;
    int serial;
    transfer = new(write, address, wdata);
    apb_queue_transfer(transfer);
    serial = transfer.serial;
    while (apb_finished <= serial) begin
      @(apb_finished);
    end
    rdata = transfer.rdata;
    error = transfer.error;
    aborted = transfer.aborted;
  endtask

  // configuration mirror follows every write
  function automatic void mirror_write(logic [11:0] address, logic [31:0] data);
    if (address == REG_WAIT_TIMEOUT) begin
      cfg_wait_timeout = int'(data[15:0]);
    end
    if (address == REG_THROTTLE_TIME) begin
      cfg_throttle_time = int'(data[15:0]);
    end
    if (address >= REG_BUCKET && address < REG_BUCKET + 32) begin
      bucket_period[(address - REG_BUCKET) / 4] = int'(data[15:0]);
    end
  endfunction

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    bit aborted;
    bit saved_enable;
    int saved_threshold;
    int saved_distance;
    bit stream_field;
    stream_field = address == REG_CTRL || address == REG_STREAM;
    saved_enable = cfg_enable;
    saved_threshold = cfg_threshold;
    saved_distance = cfg_distance;
    if (stream_field) begin
      old_enable = cfg_enable;
      old_threshold = cfg_threshold;
      old_distance = cfg_distance;
      cfg_window_start = cycle;
      cfg_window_end = NEVER;
      if (address == REG_CTRL) begin
        cfg_enable = data[0];
      end else begin
        cfg_threshold = int'(data[2:0]);
        cfg_distance = int'(data[13:8]);
      end
    end
    apb_access(1, address, data, ignored, error, aborted);
    if (stream_field) begin
      cfg_window_end = cycle + 12;
      if (error || aborted) begin
        cfg_enable = saved_enable;
        cfg_threshold = saved_threshold;
        cfg_distance = saved_distance;
      end
    end
    if (!error && !aborted) begin
      mirror_write(address, data);
    end
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    reg_write(address, data, error);
    if (error) begin
      fail($sformatf("APB write %h to %h answered with an error", data, address));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_access(0, address, '0, data, error, aborted);
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    read_reg(address, data, error);
    if (error) begin
      fail($sformatf("APB read of %h answered with an error", address));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (%h) reads %h, expected %h", what, address, data, expected));
    end
  endtask

  // back-to-back chains
  function automatic apb_transfer chain_read(logic [11:0] address, logic [31:0] expected, bit expected_error);
    apb_transfer transfer;
    transfer = new(0, address, '0);
    transfer.expected_data = expected;
    transfer.expected_error = expected_error;
    return transfer;
  endfunction

  function automatic apb_transfer chain_write(logic [11:0] address, logic [31:0] data, bit expected_error);
    apb_transfer transfer;
    transfer = new(1, address, data);
    transfer.expected_error = expected_error;
    return transfer;
  endfunction

  // chains write neither CTRL nor STREAM, whose writes must open a prediction window in reg_write
  task automatic run_chain(apb_transfer chain [$], string what);
    int chained_before;
    int last;
    chained_before = apb_chained;
    foreach (chain[i]) begin
      apb_queue_transfer(chain[i]);
    end
    last = chain[chain.size() - 1].serial;
    while (apb_finished <= last) begin
      @(apb_finished);
    end
    if (apb_chained - chained_before != chain.size() - 1) begin
      fail($sformatf("%s: %0d of %0d transfers followed the one before back to back", what,
                     apb_chained - chained_before, chain.size() - 1));
    end
    foreach (chain[i]) begin
      if (chain[i].aborted) begin
        fail($sformatf("%s: transfer %0d to %h abandoned", what, i, chain[i].address));
      end else if (chain[i].error != chain[i].expected_error) begin
        fail($sformatf("%s: %s %0d of %h answered with pslverr %b, expected %b", what, chain[i].write ? "write" : "read",
                       i, chain[i].address, chain[i].error, chain[i].expected_error));
      end else if (!chain[i].write && chain[i].rdata !== chain[i].expected_data) begin
        fail($sformatf("%s: read %0d of %h returned %h, expected %h", what, i, chain[i].address, chain[i].rdata,
                       chain[i].expected_data));
      end
      if (chain[i].write && !chain[i].error && !chain[i].aborted) begin
        mirror_write(chain[i].address, chain[i].wdata);
      end
    end
  endtask

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  // sequencing tasks
  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_walk();
    int guard;
    guard = 0;
    while (!(walk_done[0] && walk_done[1] && walk_done[2] && walk_done[3] && walk_done[4] && walk_done[5] &&
             walk_done[6] && walk_done[7])) begin
      @(posedge clk);
      guard = guard + 1;
      if (guard > 400) begin
        fail("stream-table walk did not end");
        return;
      end
    end
    cycles(4);
  endtask

  task automatic power_on(real core_ns, real apb_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(core_ns);
        rst_n = 1'b1;
      end
      begin
        #(apb_ns);
        presetn = 1'b1;
      end
    join
    wait_walk();
  endtask

  task automatic core_reset_pulse(real length_ns);
    #(0.05 + (random32() % 1000) * period_ns / 1000.0);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic set_defaults();
    for (int c = 0; c < 8; c++) begin
      dmd_mode[c] = DMD_OFF;
      dmd_interval[c] = 4;
      stream_count[c] = 1;
      runs_port[c] = -1;
      ready_mode[c] = READY_HIGH;
      ready_percent[c] = 50;
      ready_backlog[c] = 3;
      sched_latency[c] = 10;
      beat_gap_percent[c] = 0;
      ret_hold[c] = 0;
      ret_burst[c] = -1;
      ret_min_gap[c] = 0;
      kill_sweep[c] = 0;
      for (int s = 0; s < 8; s++) begin
        stream_page[c][s] = fresh_page(c, s, -1);
        stream_offset[c][s] = 0;
        stream_step[c][s] = 1;
      end
    end
    for (int p = 0; p < 4; p++) begin
      credit_latency[p] = 4;
      credit_withhold[p] = 0;
      credit_budget[p] = 0;
      budget_start[p] = -1;
      ack_latency[p] = 6;
    end
  endtask

  task automatic start_streams(int count, int interval, int step);
    for (int c = 0; c < 8; c++) begin
      stream_count[c] = count;
      dmd_interval[c] = interval;
      // staggered so that the page ends of the streams do not meet
      for (int s = 0; s < count; s++) begin
        stream_page[c][s] = fresh_page(c, s, -1);
        stream_offset[c][s] = step > 0 ? 64 * s / count : 63 - 64 * s / count;
        stream_step[c][s] = step;
      end
      dmd_mode[c] = DMD_STREAMS;
    end
  endtask

  task automatic start_runs(int count, int interval, int port_of_channel [8]);
    for (int c = 0; c < 8; c++) begin
      stream_count[c] = count;
      dmd_interval[c] = interval;
      runs_port[c] = port_of_channel[c];
      for (int s = 0; s < count; s++) begin
        stream_page[c][s] = fresh_page(c, s, runs_port[c]);
        stream_offset[c][s] = 0;
      end
      dmd_mode[c] = DMD_RUNS;
    end
  endtask

  task automatic stop_demands();
    for (int c = 0; c < 8; c++) begin
      dmd_mode[c] = DMD_OFF;
      script_address[c].delete();
      script_write[c].delete();
    end
  endtask

  function automatic bit traffic_busy();
    for (int c = 0; c < 8; c++) begin
      if (sch_ra_valid[c] || sched_queue[c].size() > 0 || ret_line[c] != null || dmd_pending[c] ||
          dmd_timed[c].size() > 0 || script_address[c].size() > 0) begin
        return 1;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (credit_due[p].size() > 0 || ack_queue[p].size() > 0 || pair_open[p] || mesh_push_valid[p]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic release_held_acks();
    for (int p = 0; p < 4; p++) begin
      for (int s = 0; s < 4; s++) begin
        hold_next_ack[p][s] = 0;
        if (held_ack[p][s] != null) begin
          held_ack[p][s].due = cycle;
          ack_queue[p].push_back(held_ack[p][s]);
          held_ack[p][s] = null;
        end
      end
    end
  endtask

  task automatic drain();
    int quiet;
    int guard;
    stop_demands();
    for (int c = 0; c < 8; c++) begin
      ready_mode[c] = READY_HIGH;
      ret_hold[c] = 0;
      ret_burst[c] = -1;
      ret_min_gap[c] = 0;
      kill_sweep[c] = 0;
    end
    ret_spacing = 0;
    for (int p = 0; p < 4; p++) begin
      credit_withhold[p] = 0;
      credit_budget[p] = 0;
    end
    release_held_acks();
    quiet = 0;
    guard = 0;
    while (quiet < 40) begin
      @(posedge clk);
      quiet = traffic_busy() ? 0 : quiet + 1;
      guard = guard + 1;
      if (guard > 30000) begin
        fail("traffic did not drain");
        return;
      end
    end
    cycles(cfg_wait_timeout == 0 ? 300 : cfg_wait_timeout + 60);
    quiet = 0;
    guard = 0;
    while (quiet < 20 && guard < 30000) begin
      @(posedge clk);
      quiet = traffic_busy() ? 0 : quiet + 1;
      guard = guard + 1;
    end
  endtask

  // counters against the bench's own counts, after a drain
  task automatic check_accounting(bit drops_expected_zero);
    logic [31:0] value;
    longint event_count [8][6];
    longint port_drops;
    longint channel_drops;
    int nonpushed;
    int kill_min;
    int kill_max;
    int unkillable;
    int free_credits;
    int throttled;
    channel_drops = 0;
    port_drops = 0;
    for (int c = 0; c < 8; c++) begin
      for (int e = 0; e < 6; e++) begin
        read_ok(event_address(c, e), value);
        event_count[c][e] = value;
      end
      channel_drops = channel_drops + event_count[c][EVENT_DROP];
      if (event_count[c][EVENT_DEMAND] != demands[c]) begin
        fail($sformatf("EVENT_%0d_0 (demands) %0d, bench counted %0d", c, event_count[c][EVENT_DEMAND], demands[c]));
      end
      if (event_count[c][EVENT_READAHEAD] != made[c]) begin
        fail($sformatf("EVENT_%0d_1 (read-aheads) %0d, bench counted %0d", c, event_count[c][EVENT_READAHEAD],
                       made[c]));
      end
      if (event_count[c][EVENT_PUSH] != pushed_count[c]) begin
        fail($sformatf("EVENT_%0d_3 (pushes) %0d, bench counted %0d", c, event_count[c][EVENT_PUSH],
                       pushed_count[c]));
      end
      if (event_count[c][EVENT_STRAY] != strays[c]) begin
        fail($sformatf("EVENT_%0d_5 (stray beats) %0d, bench sent %0d", c, event_count[c][EVENT_STRAY], strays[c]));
      end
      nonpushed = 0;
      kill_min = 0;
      kill_max = 0;
      foreach (all_lines[i]) begin
        if (all_lines[i].channel == c && !all_lines[i].pushed) begin
          nonpushed = nonpushed + 1;
          if (!all_lines[i].returned) begin
            fail($sformatf("channel %0d: line %h never returned by the scheduler model", c, all_lines[i].address));
          end
          if (any_demand(c, all_lines[i].address, all_lines[i].start_late, all_lines[i].last_beat + 2)) begin
            kill_min = kill_min + 1;
          end
          if (any_demand(c, all_lines[i].address, all_lines[i].start_early, NEVER)) begin
            kill_max = kill_max + 1;
          end
        end
      end
      unkillable = nonpushed - kill_max;
      if (event_count[c][EVENT_KILL] < kill_min || event_count[c][EVENT_KILL] > kill_max) begin
        fail($sformatf("EVENT_%0d_2 (kills) %0d outside %0d to %0d", c, event_count[c][EVENT_KILL], kill_min,
                       kill_max));
      end
      if (event_count[c][EVENT_KILL] + event_count[c][EVENT_DROP] < nonpushed) begin
        fail($sformatf("channel %0d: %0d lines not pushed, but %0d kills and %0d drops", c, nonpushed,
                       event_count[c][EVENT_KILL], event_count[c][EVENT_DROP]));
      end
      if (event_count[c][EVENT_DROP] < unkillable || event_count[c][EVENT_DROP] > nonpushed) begin
        fail($sformatf("EVENT_%0d_4 (drops) %0d outside %0d to %0d", c, event_count[c][EVENT_DROP], unkillable,
                       nonpushed));
      end
      if (drops_expected_zero && event_count[c][EVENT_DROP] != 0) begin
        fail($sformatf("EVENT_%0d_4 (drops) %0d where no request can be dropped", c, event_count[c][EVENT_DROP]));
      end
    end
    for (int p = 0; p < 4; p++) begin
      read_ok(REG_TIMEOUT_DROPS + 12'(4 * p), value);
      port_drops = port_drops + value;
      read_ok(REG_THROTTLE_DROPS + 12'(4 * p), value);
      port_drops = port_drops + value;
      read_expect(REG_REFUSALS + 12'(4 * p), 32'(refusals[p]), $sformatf("REFUSALS_%0d", p));
      read_ok(REG_PORT_STATUS + 12'(4 * p), value);
      free_credits = MESH_CREDITS - flits_out[p];
      if (int'(value[4:0]) != free_credits) begin
        fail($sformatf("PORT_STATUS_%0d shows %0d free credits, expected %0d", p, value[4:0], free_credits));
      end
      for (int s = 0; s < 4; s++) begin
        throttled = -1;
        if (last_refusal[p][s] < 0 || last_accept[p][s] > last_refusal[p][s] + 2 ||
            cycle > last_refusal[p][s] + cfg_throttle_time + 60) begin
          throttled = 0;
        end
        if (throttled == 0 && value[8 + s]) begin
          fail($sformatf("PORT_STATUS_%0d shows slice %0d throttled", p, s));
        end
      end
    end
    if (port_drops != channel_drops) begin
      fail($sformatf("port drop counters sum to %0d, channel drop events to %0d", port_drops, channel_drops));
    end
    $display("accounting: demands %0d, read-aheads %0d, pushes %0d, drops %0d, refusals %0d",
             demands[0] + demands[1] + demands[2] + demands[3] + demands[4] + demands[5] + demands[6] + demands[7],
             made[0] + made[1] + made[2] + made[3] + made[4] + made[5] + made[6] + made[7],
             pushed_count[0] + pushed_count[1] + pushed_count[2] + pushed_count[3] + pushed_count[4] +
             pushed_count[5] + pushed_count[6] + pushed_count[7], channel_drops,
             refusals[0] + refusals[1] + refusals[2] + refusals[3]);
  endtask

  // every entry must be free again once the traffic has drained
  task automatic check_tracker_free(string after);
    int ports [8];
    int made_start [8];
    int guard;
    bit full;
    int saved_threshold;
    int saved_distance;
    saved_threshold = cfg_threshold;
    saved_distance = cfg_distance;
    write_ok(REG_STREAM, {18'd0, 6'd11, 5'd0, 3'd1});
    for (int c = 0; c < 8; c++) begin
      if (bucket_period[c] != 0) begin
        write_ok(REG_BUCKET + 12'(4 * c), 32'h0008_0000);
      end
      ports[c] = -1;
      ret_hold[c] = 1;
      ready_mode[c] = READY_HIGH;
      made_start[c] = made[c];
    end
    start_runs(2, 2, ports);
    guard = 0;
    full = 0;
    while (!full && guard < 1200) begin
      cycles(20);
      guard = guard + 20;
      full = 1;
      for (int c = 0; c < 8; c++) begin
        if (made[c] - made_start[c] < TRACKER_ENTRIES) begin
          full = 0;
        end
      end
    end
    cycles(60);
    for (int c = 0; c < 8; c++) begin
      if (made[c] - made_start[c] != TRACKER_ENTRIES) begin
        fail($sformatf("channel %0d: only %0d of %0d tracker entries free after %s", c, made[c] - made_start[c],
                       TRACKER_ENTRIES, after));
      end
    end
    stop_demands();
    drain();
    write_ok(REG_STREAM, {18'd0, 6'(saved_distance), 5'd0, 3'(saved_threshold)});
  endtask

  function automatic longint total_lines();
    return port_lines[0] + port_lines[1] + port_lines[2] + port_lines[3];
  endfunction

  function automatic int total_made();
    int sum;
    sum = 0;
    for (int c = 0; c < 8; c++) begin
      sum = sum + made[c];
    end
    return sum;
  endfunction

  // runs
  task automatic test_workload();
    int made_before [8];
    longint lines_before;
    longint beats_before;
    longint window_start;
    longint window;
    logic [31:0] value;
    int figure;
    power_on(60.0, 60.0);
    write_ok(REG_STREAM, {18'd0, 6'd8, 5'd0, 3'd2});
    for (int c = 0; c < 8; c++) begin
      write_ok(REG_BUCKET + 12'(4 * c), {8'd0, 8'd255, 16'd2});
    end
    write_ok(REG_CTRL, 32'h1);
    for (int c = 0; c < 8; c++) begin
      ready_mode[c] = READY_BACKLOG;
      ready_backlog[c] = 3;
      sched_latency[c] = 12;
    end
    start_streams(4, 4, 1);
    cycles(1200);
    lines_before = total_lines();
    beats_before = beats_returned;
    for (int c = 0; c < 8; c++) begin
      ra_starved[c] = 0;
      candidates_seen[c] = 0;
      made_before[c] = made[c];
    end
    window_start = cycle;
    window = 3000;
    while (cycle < window_start + window) begin
      read_ok(REG_PORT_STATUS + 12'(4 * (cycle % 4)), value);
    end
    window = cycle - window_start;
    figure = int'((total_lines() - lines_before) * 1000 / window);
    for (int c = 0; c < 8; c++) begin
      $display("channel %0d: %0d candidates, %0d read-aheads, %0d cycles ready with nothing offered", c,
               candidates_seen[c], made[c] - made_before[c], ra_starved[c]);
    end
    $display("FIGURE push_lines_per_kcycle %0d", figure);
    $display("return beats per cycle in the window: %0.3f", real'(beats_returned - beats_before) / real'(window));
    if (beats_returned - beats_before < window * 8 * 98 / 100) begin
      fail("schedulers did not return one beat per cycle in every channel during the window");
    end
    drain();
    check_accounting(1);
  endtask

  task automatic test_saturate();
    int ports [8];
    longint flits_before [4];
    longint lines_before [4];
    int demands_before [8];
    longint window_start;
    longint window;
    power_on(60.0, 60.0);
    write_ok(REG_STREAM, {18'd0, 6'd11, 5'd0, 3'd1});
    write_ok(REG_CTRL, 32'h1);
    for (int c = 0; c < 8; c++) begin
      ports[c] = 0;
      ready_mode[c] = READY_BACKLOG;
      ready_backlog[c] = 3;
      sched_latency[c] = 10;
    end
    for (int p = 0; p < 4; p++) begin
      credit_latency[p] = 3;
    end
    start_runs(2, 1, ports);
    cycles(800);
    for (int p = 0; p < 4; p++) begin
      flits_before[p] = port_flits[p];
      lines_before[p] = port_lines[p];
    end
    for (int c = 0; c < 8; c++) begin
      demands_before[c] = demands[c];
    end
    window_start = cycle;
    window = 2000;
    cycles(int'(window));
    $display("port 0 flits in %0d cycles: %0d", window, port_flits[0] - flits_before[0]);
    if (port_flits[0] - flits_before[0] < window - 4) begin
      fail($sformatf("saturated port 0 sent %0d flits in %0d cycles", port_flits[0] - flits_before[0], window));
    end
    for (int p = 1; p < 4; p++) begin
      if (port_lines[p] != lines_before[p]) begin
        fail($sformatf("port %0d pushed lines that all belong to port 0", p));
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (demands[c] - demands_before[c] < window / 2 - 1 || demands[c] - demands_before[c] > window / 2 + 1) begin
        fail($sformatf("channel %0d accepted %0d demands in %0d cycles with valid held high", c,
                       demands[c] - demands_before[c], window));
      end
    end
    drain();
    check_accounting(0);
    check_tracker_free("saturation");
  endtask

  task automatic test_latency();
    int ports [8];
    int checked;
    int guard;
    power_on(60.0, 60.0);
    write_ok(REG_STREAM, {18'd0, 6'd8, 5'd0, 3'd2});
    write_ok(REG_CTRL, 32'h1);

    // isolated lines
    ret_spacing = 12;
    start_streams(2, 40, 1);
    cycles(1500);
    stop_demands();
    cycles(400);
    ret_spacing = 0;
    $display("isolated lines checked: %0d", uncontended_checked);
    if (uncontended_checked < 60) begin
      fail($sformatf("only %0d uncontended lines checked", uncontended_checked));
    end

    // back-to-back lines, one channel at a time
    checked = uncontended_checked;
    write_ok(REG_STREAM, {18'd0, 6'd11, 5'd0, 3'd1});
    for (int c = 0; c < 8; c++) begin
      ports[c] = -1;
      ret_hold[c] = 1;
    end
    start_runs(2, 4, ports);
    guard = 0;
    while (guard < 2000) begin
      cycles(10);
      guard = guard + 10;
      if (sched_queue[0].size() >= 16 && sched_queue[1].size() >= 16 && sched_queue[2].size() >= 16 &&
          sched_queue[3].size() >= 16 && sched_queue[4].size() >= 16 && sched_queue[5].size() >= 16 &&
          sched_queue[6].size() >= 16 && sched_queue[7].size() >= 16) begin
        break;
      end
    end
    stop_demands();
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < 8; c++) begin
        ret_burst[c] = 8;
        ret_hold[c] = 0;
        cycles(80);
        ret_hold[c] = 1;
      end
    end
    cycles(40);
    $display("back-to-back lines checked: %0d", uncontended_checked - checked);
    if (uncontended_checked - checked < 100) begin
      fail($sformatf("only %0d back-to-back lines checked uncontended", uncontended_checked - checked));
    end
    drain();

    // six channels into port 0 and two into port 1, grants delayed onto the next line's half writes
    for (int i = 0; i < 64; i++) begin
      b2b_histogram[i] = 0;
    end
    for (int c = 0; c < 8; c++) begin
      ports[c] = c < 6 ? 0 : 1;
      ready_mode[c] = READY_BACKLOG;
      ready_backlog[c] = 3;
      sched_latency[c] = 8 + c;
    end
    line_jitter = 3;
    start_runs(2, 2, ports);
    cycles(2500);
    line_jitter = 0;
    $display("latency of lines with a back-to-back successor:");
    for (int i = 7; i < 24; i++) begin
      if (b2b_histogram[i] > 0) begin
        $display("  c+%0d: %0d", i, b2b_histogram[i]);
      end
    end
    for (int extra = 1; extra <= 8; extra++) begin
      if (b2b_histogram[7 + extra] == 0) begin
        fail($sformatf("no line with a back-to-back successor had its grant delayed by %0d cycles", extra));
      end
    end
    drain();
    check_accounting(1);
  endtask

  task automatic test_kill();
    int ports [8];
    int guard;
    bit full;
    power_on(60.0, 60.0);
    write_ok(REG_STREAM, {18'd0, 6'd11, 5'd0, 3'd1});
    write_ok(REG_THROTTLE_TIME, 32'd16);
    write_ok(REG_WAIT_TIMEOUT, 32'd24);
    write_ok(REG_CTRL, 32'h1);
    for (int c = 0; c < 8; c++) begin
      ports[c] = -1;
      ret_hold[c] = 1;
    end
    start_runs(2, 4, ports);

    // fill every tracker
    guard = 0;
    full = 0;
    while (!full && guard < 3000) begin
      cycles(20);
      guard = guard + 20;
      full = 1;
      for (int c = 0; c < 8; c++) begin
        if (made[c] < TRACKER_ENTRIES) begin
          full = 0;
        end
      end
    end
    cycles(200);
    for (int c = 0; c < 8; c++) begin
      if (made[c] != TRACKER_ENTRIES) begin
        fail($sformatf("channel %0d made %0d read-aheads with no line returned, tracker holds %0d", c, made[c],
                       TRACKER_ENTRIES));
      end
    end

    // one line at a time with a demand at E0 to E6
    ret_spacing = 12;
    for (int c = 0; c < 8; c++) begin
      kill_sweep[c] = 1;
      kill_index[c] = 0;
      ret_min_gap[c] = 48;
      ret_hold[c] = 0;
    end
    guard = 0;
    while (guard < 6000) begin
      cycles(50);
      guard = guard + 50;
      full = 1;
      for (int c = 0; c < 8; c++) begin
        if (kill_index[c] < 56) begin
          full = 0;
        end
      end
      if (full) begin
        break;
      end
    end
    cycles(100);
    for (int k = 0; k < 7; k++) begin
      $display("demand at E%0d: write %0d lines, read %0d lines checked uncontended", k, kill_coverage[k][1],
               kill_coverage[k][0]);
      if (kill_coverage[k][1] < 4 || kill_coverage[k][0] < 4) begin
        fail($sformatf("too few uncontended lines with a demand at E%0d", k));
      end
    end
    $display("late writes refused by their slice: %0d", late_write_refusals);
    if (late_write_refusals < 4) begin
      fail("too few pushes after a late write reached the slice model");
    end
    drain();
    check_accounting(0);
    check_tracker_free("the kill sweep");
    kill_waiting_entries();
    check_accounting(0);
  endtask

  // every entry killed before its data, while no port can grant
  // a killed entry that requested would be dropped by the time-out and counted
  task automatic kill_waiting_entries();
    int ports [8];
    int made_start [8];
    int guard;
    bit full;
    logic [31:0] value;
    logic [31:0] pushes_before [8];
    logic [31:0] drops_before [8];
    logic [31:0] timeouts_before [4];
    write_ok(REG_WAIT_TIMEOUT, 32'd8);
    write_ok(REG_STREAM, {18'd0, 6'd11, 5'd0, 3'd1});

    // use up the credits of every port
    for (int c = 0; c < 8; c++) begin
      ports[c] = c % 4;
      ready_mode[c] = READY_HIGH;
    end
    for (int p = 0; p < 4; p++) begin
      credit_withhold[p] = 1;
    end
    start_runs(2, 4, ports);
    guard = 0;
    while ((flits_out[0] < MESH_CREDITS - 1 || flits_out[1] < MESH_CREDITS - 1 || flits_out[2] < MESH_CREDITS - 1 ||
            flits_out[3] < MESH_CREDITS - 1) && guard < 4000) begin
      cycles(10);
      guard = guard + 10;
    end
    if (guard >= 4000) begin
      fail($sformatf("credits not used up, flits unanswered %0d %0d %0d %0d", flits_out[0], flits_out[1],
                     flits_out[2], flits_out[3]));
    end
    stop_demands();
    cycles(600);

    // fill every tracker with no line returned
    for (int c = 0; c < 8; c++) begin
      ports[c] = -1;
      ret_hold[c] = 1;
      made_start[c] = made[c];
    end
    start_runs(2, 2, ports);
    guard = 0;
    full = 0;
    while (!full && guard < 1500) begin
      cycles(20);
      guard = guard + 20;
      full = 1;
      for (int c = 0; c < 8; c++) begin
        if (made[c] - made_start[c] < TRACKER_ENTRIES) begin
          full = 0;
        end
      end
    end
    stop_demands();
    cycles(20);
    for (int c = 0; c < 8; c++) begin
      if (made[c] - made_start[c] != TRACKER_ENTRIES) begin
        fail($sformatf("channel %0d: %0d of %0d entries filled before the kills", c, made[c] - made_start[c],
                       TRACKER_ENTRIES));
      end
      read_ok(event_address(c, 3), pushes_before[c]);
      read_ok(event_address(c, 4), drops_before[c]);
    end
    for (int p = 0; p < 4; p++) begin
      read_ok(REG_TIMEOUT_DROPS + 12'(4 * p), timeouts_before[p]);
    end

    // a write to every busy line, then all data
    for (int c = 0; c < 8; c++) begin
      dmd_interval[c] = 2;
      for (int t = 0; t < TRACKER_ENTRIES; t++) begin
        if (by_tag[c][t] != null) begin
          script_address[c].push_back(by_tag[c][t].address);
          script_write[c].push_back(1'b1);
        end
      end
    end
    cycles(2 * TRACKER_ENTRIES + 40);
    for (int c = 0; c < 8; c++) begin
      ret_hold[c] = 0;
    end
    guard = 0;
    while (traffic_busy() && guard < 3000) begin
      cycles(10);
      guard = guard + 10;
    end
    cycles(40);

    for (int c = 0; c < 8; c++) begin
      read_ok(event_address(c, 3), value);
      if (value != pushes_before[c]) begin
        fail($sformatf("channel %0d: %0d lines pushed after every entry was killed", c, value - pushes_before[c]));
      end
      read_ok(event_address(c, 4), value);
      if (value != drops_before[c]) begin
        fail($sformatf("channel %0d: %0d requests of killed entries dropped", c, value - drops_before[c]));
      end
    end
    for (int p = 0; p < 4; p++) begin
      read_ok(REG_TIMEOUT_DROPS + 12'(4 * p), value);
      if (value != timeouts_before[p]) begin
        fail($sformatf("port %0d: %0d time-outs while every entry was killed", p, value - timeouts_before[p]));
      end
    end
    drain();
    check_tracker_free("kills on waiting entries");
  endtask

  task automatic test_ra_ready();
    int made_start [8];
    logic [33:0] base;
    logic [27:0] pages [5];
    int offset;
    int step;
    int pick;
    int where [5];
    power_on(60.0, 60.0);
    write_ok(REG_CTRL, 32'h1);

    // with ready low the queue fills and nothing more is made
    for (int c = 0; c < 8; c++) begin
      ready_mode[c] = READY_LOW;
    end
    start_streams(1, 2, 1);
    cycles(200);
    stop_demands();
    cycles(20);
    for (int c = 0; c < 8; c++) begin
      made_start[c] = made[c];
      ready_mode[c] = READY_HIGH;
    end
    cycles(30);
    for (int c = 0; c < 8; c++) begin
      if (made[c] - made_start[c] + 1 != READAHEAD_QUEUE_DEPTH) begin
        fail($sformatf("channel %0d: %0d read-aheads queued while ready was low, the queue holds %0d", c,
                       made[c] - made_start[c] + 1, READAHEAD_QUEUE_DEPTH));
      end
    end
    drain();

    // stream-table cases with ample resources, so every read-ahead is predicted exactly
    for (int c = 0; c < 8; c++) begin
      dmd_interval[c] = 8;
      ready_mode[c] = READY_HIGH;
      for (int s = 0; s < 5; s++) begin
        pages[s] = fresh_page(c, 0, -1);
        pages[s][5:0] = 6'(3 * c + 1);
        where[s] = 0;
      end
      for (int i = 0; i < 160; i++) begin
        case (c)
          0: begin
            base = {pages[i / 64], 6'(i % 64)};
          end
          1: begin
            base = {pages[i % 2], 6'(i / 2)};
          end
          2: begin
            pick = random_range(0, 4);
            base = {pages[pick], 6'(where[pick] % 64)};
            where[pick] = where[pick] + 1;
          end
          3: begin
            base = {pages[i / 64], 6'(63 - i % 64)};
          end
          4: begin
            offset = (i % 40) < 20 ? 20 + (i % 20) : 40 - (i % 20);
            base = {pages[0], 6'(offset)};
          end
          5: begin
            step = random_range(-3, 3);
            where[0] = where[0] + step;
            if (where[0] < 0 || where[0] > 63) begin
              where[0] = 32;
            end
            base = {pages[i % 2], 6'(where[0])};
          end
          6: begin
            base = {pages[0][27:23] ^ 5'(i % 2 == 0 ? 0 : 5'h15), pages[0][22:0], 6'(i % 64)};
          end
          default: begin
            base = {pages[0], 6'(i % 64)};
            if (i % 3 == 2) begin
              script_address[c].push_back({pages[1], 6'(random_range(0, 63))});
              script_write[c].push_back(1'b1);
            end
          end
        endcase
        script_address[c].push_back(base);
        script_write[c].push_back(1'b0);
      end
    end
    cycles(1400);

    // descending streams in all four ways of one set
    for (int c = 0; c < 8; c++) begin
      dmd_interval[c] = 4;
      for (int s = 0; s < 4; s++) begin
        pages[s] = fresh_page(c, 0, -1);
        pages[s][5:0] = 6'(48 + c);
      end
      for (int i = 0; i < 96; i++) begin
        script_address[c].push_back({pages[i % 4], 6'(60 - i / 4)});
        script_write[c].push_back(1'b0);
      end
    end
    cycles(500);
    $display("exactly predicted read-aheads: %0d", exact_candidates);
    if (exact_candidates < 300) begin
      fail($sformatf("only %0d read-aheads predicted with ample resources", exact_candidates));
    end

    // ready toggled every cycle, then random
    start_streams(2, 4, 1);
    for (int c = 0; c < 8; c++) begin
      ready_mode[c] = READY_TOGGLE;
    end
    cycles(1000);
    for (int c = 0; c < 8; c++) begin
      ready_mode[c] = READY_RANDOM;
      ready_percent[c] = c < 4 ? 50 : 20;
    end
    cycles(1200);
    $display("cycles with sch_ra_valid high and ready low: %0d", ra_hold_cycles);
    if (ra_hold_cycles < 200) begin
      fail("read-aheads rarely waited for ready");
    end
    drain();
    check_accounting(1);
  endtask

  task automatic test_tokens();
    int periods [8];
    int bursts [8];
    int made_start [8];
    int made_long [8];
    longint start_cycle;
    longint long_start;
    int count;
    int limit;
    int low;
    power_on(60.0, 60.0);
    write_ok(REG_CTRL, 32'h1);
    for (int phase = 0; phase < 2; phase++) begin
      for (int c = 0; c < 8; c++) begin
        periods[c] = phase == 0 ? (c == 5 ? 0 : 16 + 8 * c) : (c == 2 ? 0 : 64 - 6 * c);
        bursts[c] = phase == 0 ? 1 + 2 * c : (c == 0 ? 1 : 12 - c);
        if (phase == 0 && c == 2) begin
          periods[c] = 64;
          bursts[c] = 1;
        end
        write_ok(REG_BUCKET + 12'(4 * c), {8'd0, 8'(bursts[c]), 16'(periods[c])});
        sched_latency[c] = 6;
        ready_mode[c] = READY_HIGH;
      end
      cycles(20);
      for (int c = 0; c < 8; c++) begin
        made_start[c] = made[c];
      end
      start_cycle = cycle;
      start_streams(2, 1, 1);
      cycles(200);
      for (int c = 0; c < 8; c++) begin
        if (periods[c] == 0) begin
          continue;
        end
        count = made[c] - made_start[c];
        limit = bursts[c] + 1 + int'((cycle - start_cycle) / periods[c]) + 1;
        low = bursts[c] + int'((cycle - start_cycle) / periods[c]) - 3;
        if (count > limit || count < low) begin
          fail($sformatf("channel %0d: %0d read-aheads in the first %0d cycles at period %0d and burst %0d", c,
                         count, cycle - start_cycle, periods[c], bursts[c]));
        end
      end
      cycles(200);
      for (int c = 0; c < 8; c++) begin
        made_long[c] = made[c];
        ra_gap_min[c] = NEVER;
        ra_gap_max[c] = 0;
      end
      long_start = cycle;
      cycles(2400);
      for (int c = 0; c < 8; c++) begin
        count = made[c] - made_long[c];
        if (periods[c] == 0) begin
          if (count < 200) begin
            fail($sformatf("uncapped channel %0d made only %0d read-aheads", c, count));
          end
          continue;
        end
        limit = int'((cycle - long_start) / periods[c]) + 2;
        low = int'((cycle - long_start) / periods[c]) - 2;
        $display("channel %0d: period %0d burst %0d, %0d read-aheads in %0d cycles, %0d to %0d cycles apart", c,
                 periods[c], bursts[c], count, cycle - long_start, ra_gap_min[c], ra_gap_max[c]);
        if (count > limit || count < low) begin
          fail($sformatf("channel %0d: long-run rate %0d read-aheads in %0d cycles at period %0d", c, count,
                         cycle - long_start, periods[c]));
        end
      end
      stop_demands();
      drain();
    end
    check_accounting(1);
  endtask

  task automatic test_credits();
    longint base_lines [4];
    longint base_completions [4];
    longint lines_a [4];
    longint lines_b [4];
    longint completions_b [4];
    logic [31:0] value;
    int nonpushed;
    int killable;
    power_on(60.0, 60.0);
    write_ok(REG_STREAM, {18'd0, 6'd16, 5'd0, 3'd2});
    write_ok(REG_WAIT_TIMEOUT, 32'd8);
    write_ok(REG_CTRL, 32'h1);
    for (int c = 0; c < 8; c++) begin
      ready_mode[c] = READY_BACKLOG;
      ready_backlog[c] = 3;
      sched_latency[c] = 10;
    end
    start_streams(4, 4, 1);
    cycles(800);

    // all ports served
    for (int p = 0; p < 4; p++) begin
      base_lines[p] = port_lines[p];
    end
    cycles(1500);
    for (int p = 0; p < 4; p++) begin
      lines_a[p] = port_lines[p] - base_lines[p];
    end

    // port 0 starved of credits
    credit_withhold[0] = 1;
    cycles(300);
    for (int p = 0; p < 4; p++) begin
      base_lines[p] = port_lines[p];
      base_completions[p] = port_completions[p];
    end
    cycles(1500);
    for (int p = 0; p < 4; p++) begin
      lines_b[p] = port_lines[p] - base_lines[p];
      completions_b[p] = port_completions[p] - base_completions[p];
      $display("port %0d: %0d lines with credits, %0d with port 0 starved (%0d returned)", p, lines_a[p], lines_b[p],
               completions_b[p]);
    end
    if (lines_b[0] != 0) begin
      fail("starved port 0 pushed lines");
    end
    for (int p = 1; p < 4; p++) begin
      if (lines_b[p] * 10 < lines_a[p] * 9) begin
        fail($sformatf("port %0d fell from %0d to %0d lines while port 0 was starved", p, lines_a[p], lines_b[p]));
      end
    end
    read_ok(REG_PORT_STATUS, value);
    if (value[4:0] > 1) begin
      fail($sformatf("PORT_STATUS_0 shows %0d free credits while starved", value[4:0]));
    end
    read_ok(REG_TIMEOUT_DROPS, value);
    if (value == 0) begin
      fail("no request dropped at the starved port");
    end
    credit_withhold[0] = 0;

    // kills after the grant release the reserved credits
    kill_port = 1;
    for (int c = 0; c < 8; c++) begin
      kill_sweep[c] = 2;
    end
    cycles(1500);
    for (int c = 0; c < 8; c++) begin
      kill_sweep[c] = 0;
    end
    drain();
    check_accounting(0);
    check_tracker_free("credit starvation");

    // every starved line that no demand could kill was dropped by the time-out
    nonpushed = 0;
    killable = 0;
    foreach (all_lines[i]) begin
      if (!all_lines[i].pushed && port_of(all_lines[i].address) == 0) begin
        nonpushed = nonpushed + 1;
        if (any_demand(all_lines[i].channel, all_lines[i].address, all_lines[i].start_early, NEVER)) begin
          killable = killable + 1;
        end
      end
    end
    read_ok(REG_TIMEOUT_DROPS, value);
    $display("port 0: %0d lines not pushed, %0d of them killable, %0d time-out drops", nonpushed, killable, value);
    if (value < nonpushed - killable || value > nonpushed) begin
      fail($sformatf("TIMEOUT_DROPS_0 %0d outside %0d to %0d", value, nonpushed - killable, nonpushed));
    end

    held_credit_rounds();
    wait_timeout_writes();
  endtask

  // rounds on a tracker that starts empty, with the lines of each channel for one port
  task automatic open_round();
    for (int c = 0; c < 8; c++) begin
      round_offers[c].delete();
      round_returns[c].delete();
    end
    round_start = cycle;
    round_open = 1;
  endtask

  task automatic fill_round(bit [7:0] channels, int count);
    int ports [8];
    int made_start [8];
    int offers_start [8];
    int guard;
    bit full;
    for (int c = 0; c < 8; c++) begin
      ports[c] = round_ports[c];
      ret_hold[c] = 1;
      offers_start[c] = round_offers[c].size();
      ready_mode[c] = READY_HIGH;
      made_start[c] = made[c];
    end
    start_runs(2, 2, ports);
    for (int c = 0; c < 8; c++) begin
      if (!channels[c]) begin
        dmd_mode[c] = DMD_OFF;
      end
    end
    guard = 0;
    full = 0;
    while (!full && guard < 1000) begin
      cycles(4);
      guard = guard + 4;
      full = 1;
      for (int c = 0; c < 8; c++) begin
        if (channels[c] && made[c] - made_start[c] < count) begin
          full = 0;
        end
      end
    end
    stop_demands();
    cycles(8);

    // an empty tracker hands out its entries from index 0 upwards
    for (int c = 0; c < 8; c++) begin
      if (channels[c] && made[c] - made_start[c] < count) begin
        fail($sformatf("channel %0d: %0d read-aheads of %0d made for a round", c, made[c] - made_start[c], count));
      end
      for (int i = 0; offers_start[c] == 0 && i < round_offers[c].size() && i < TRACKER_ENTRIES; i++) begin
        if (round_offers[c][i].tag != i) begin
          fail($sformatf("channel %0d: read-ahead %0d into an empty tracker has tag %0d", c, i, round_offers[c][i].tag));
          break;
        end
      end
    end
  endtask

  // a write to the line that holds each chosen tag kills its entry
  task automatic kill_tags(bit [7:0] channels, bit [63:0] doomed [8]);
    int guard;
    bit busy;
    for (int c = 0; c < 8; c++) begin
      dmd_interval[c] = 2;
      for (int t = 0; t < TRACKER_ENTRIES; t++) begin
        if (channels[c] && doomed[c][t] && by_tag[c][t] != null && !by_tag[c][t].pushed &&
            by_tag[c][t].appear >= round_start) begin
          script_address[c].push_back(by_tag[c][t].address);
          script_write[c].push_back(1'b1);
        end
      end
    end
    guard = 0;
    busy = 1;
    while (busy && guard < 400) begin
      cycles(2);
      guard = guard + 2;
      busy = 0;
      for (int c = 0; c < 8; c++) begin
        if (script_address[c].size() > 0 || dmd_pending[c]) begin
          busy = 1;
        end
      end
    end
    cycles(4);
  endtask

  task automatic await_round_returns(bit [7:0] channels);
    int guard;
    bit waiting;
    guard = 0;
    waiting = 1;
    while (waiting && guard < 1500) begin
      cycles(8);
      guard = guard + 8;
      waiting = 0;
      for (int c = 0; c < 8; c++) begin
        if (channels[c] && round_returns[c].size() < round_offers[c].size()) begin
          waiting = 1;
        end
      end
    end
    if (waiting) begin
      fail("lines of a round not returned");
    end
    cycles(8);
  endtask

  task automatic expect_no_timeouts(logic [31:0] baseline [4], string when);
    logic [31:0] value;
    for (int p = 0; p < 4; p++) begin
      read_ok(REG_TIMEOUT_DROPS + 12'(4 * p), value);
      if (value != baseline[p]) begin
        fail($sformatf("port %0d: %0d time-outs %s, with WAIT_TIMEOUT at %0d", p, value - baseline[p], when,
                       cfg_wait_timeout));
      end
    end
  endtask

  // the waiting line of a round, then its ready lines in round-robin order of tracker index
  line_record order_found [$];

  task automatic rotation_order(int channel);
    line_record leader;
    line_record ready [64];
    order_found.delete();
    leader = null;
    for (int t = 0; t < TRACKER_ENTRIES; t++) begin
      ready[t] = null;
    end
    foreach (round_returns[channel][i]) begin
      if (!round_returns[channel][i].pushed &&
          !any_demand(channel, round_returns[channel][i].address, round_returns[channel][i].start_early, NEVER)) begin
        if (leader == null) begin
          leader = round_returns[channel][i];
        end else begin
          ready[round_returns[channel][i].tag] = round_returns[channel][i];
        end
      end
    end
    if (leader == null) begin
      return;
    end
    order_found.push_back(leader);
    for (int step = 1; step < TRACKER_ENTRIES; step++) begin
      if (ready[(leader.tag + step) % TRACKER_ENTRIES] != null) begin
        order_found.push_back(ready[(leader.tag + step) % TRACKER_ENTRIES]);
      end
    end
  endtask

  // each channel's waiting line goes first, then its ready lines in round-robin order of tracker index
  task automatic release_rotation(bit [7:0] channels, string what);
    int expected [8][$];
    int lines [4];
    int guard;
    bit waiting;
    string seen_text;
    string expected_text;
    for (int p = 0; p < 4; p++) begin
      lines[p] = 0;
    end
    for (int c = 0; c < 8; c++) begin
      expected[c].delete();
      rotation_seen[c].delete();
      if (!channels[c]) begin
        continue;
      end
      rotation_order(c);
      foreach (order_found[i]) begin
        expected[c].push_back(order_found[i].tag);
        lines[port_of(order_found[i].address)] = lines[port_of(order_found[i].address)] + 1;
      end
    end
    rotation_open = 1;
    for (int p = 0; p < 4; p++) begin
      credit_budget[p] = 2 * lines[p];
    end
    guard = 0;
    waiting = 1;
    while (waiting && guard < 1000) begin
      cycles(8);
      guard = guard + 8;
      waiting = 0;
      for (int c = 0; c < 8; c++) begin
        if (rotation_seen[c].size() < expected[c].size()) begin
          waiting = 1;
        end
      end
    end
    cycles(16);
    rotation_open = 0;
    $display("%s: %0d held lines released", what, lines[0] + lines[1] + lines[2] + lines[3]);
    for (int c = 0; c < 8; c++) begin
      if (rotation_seen[c] != expected[c]) begin
        seen_text = "";
        expected_text = "";
        foreach (rotation_seen[c][i]) begin
          seen_text = {seen_text, $sformatf(" %0d", rotation_seen[c][i])};
        end
        foreach (expected[c][i]) begin
          expected_text = {expected_text, $sformatf(" %0d", expected[c][i])};
        end
        fail($sformatf("channel %0d: %s pushed tags%s, round robin gives%s", c, what, seen_text, expected_text));
      end
    end
  endtask

  // delays from released credits to flit 0, of a waiting line and of the line after a grant that sent no flit
  longint chain_delay [4][2];
  bit chain_known [4][2];

  // four channels, one per port, return what they hold, and then every second line in round-robin order
  // is killed by a write at the edge of its request
  // each release of two credits pushes one line, and the write goes three cycles before that line's flit 0,
  // which is the cycle before the following request leaves
  // the streams take every entry that comes free, so a killed entry freed before its grant is handed out
  task automatic kill_chain(int base, int parity);
    bit [7:0] channels;
    line_record order [4][$];
    int position [4];
    bit killed_out [4];
    bit active [4];
    line_record pushed_line [4];
    int kind [4];
    bit target [4];
    line_record targets [$];
    int ports [8];
    int guard;
    bit waiting;
    longint delay;
    timed_demand kill;
    channels = 8'h0f << base;
    open_round();
    for (int p = 0; p < 4; p++) begin
      ret_burst[base + p] = sched_queue[base + p].size() + (ret_line[base + p] != null ? 1 : 0);
      ret_hold[base + p] = 0;
      round_offers[base + p] = sched_queue[base + p];
    end
    await_round_returns(channels);
    for (int p = 0; p < 4; p++) begin
      rotation_order(base + p);
      order[p] = order_found;
      position[p] = 0;
      killed_out[p] = 0;
      active[p] = order[p].size() > 0;
    end
    for (int c = 0; c < 8; c++) begin
      ports[c] = c % 4;
    end
    start_runs(2, 2, ports);
    for (int c = 0; c < 8; c++) begin
      if (!channels[c]) begin
        dmd_mode[c] = DMD_OFF;
      end
    end
    cycles(60);

    waiting = active[0] || active[1] || active[2] || active[3];
    while (waiting) begin
      for (int p = 0; p < 4; p++) begin
        budget_start[p] = -1;
        if (active[p]) begin
          credit_budget[p] = 2;
        end
      end
      guard = 0;
      while (guard < 20 && ((active[0] && budget_start[0] < 0) || (active[1] && budget_start[1] < 0) ||
             (active[2] && budget_start[2] < 0) || (active[3] && budget_start[3] < 0))) begin
        cycles(1);
        guard = guard + 1;
      end
      for (int p = 0; p < 4; p++) begin
        target[p] = 0;
        if (!active[p]) begin
          continue;
        end
        kind[p] = killed_out[p] ? 1 : 0;
        position[p] = position[p] + kind[p];
        pushed_line[p] = order[p][position[p]];
        // the last line is never a target, so that the port ends with no credit free
        target[p] = position[p] + 2 < order[p].size() && order[p][position[p] + 1].tag % 2 == parity &&
                    chain_known[p][kind[p]];
        if (target[p]) begin
          kill = new;
          kill.at = budget_start[p] + chain_delay[p][kind[p]] - 3;
          kill.address = order[p][position[p] + 1].address;
          kill.write = 1;
          if (kill.at < cycle + 3) begin
            target[p] = 0;
          end else begin
            dmd_timed[base + p].push_back(kill);
            targets.push_back(order[p][position[p] + 1]);
          end
        end
      end
      cycles(24);
      waiting = 0;
      for (int p = 0; p < 4; p++) begin
        if (!active[p]) begin
          continue;
        end
        if (!pushed_line[p].pushed) begin
          fail($sformatf("channel %0d: line %h (tag %0d) not pushed with two credits", base + p,
                         pushed_line[p].address, pushed_line[p].tag));
          active[p] = 0;
          continue;
        end
        delay = pushed_line[p].push_cycle - budget_start[p];
        if (!chain_known[p][kind[p]]) begin
          chain_delay[p][kind[p]] = delay;
          chain_known[p][kind[p]] = 1;
        end else if (delay != chain_delay[p][kind[p]]) begin
          note($sformatf("channel %0d: line %h pushed %0d cycles after its credits, before %0d", base + p,
                         pushed_line[p].address, delay, chain_delay[p][kind[p]]));
        end
        position[p] = position[p] + 1;
        killed_out[p] = target[p];
        active[p] = position[p] < order[p].size();
        waiting = waiting || active[p];
      end
    end
    stop_demands();
    cycles(8);
    foreach (targets[i]) begin
      if (targets[i].pushed) begin
        fail($sformatf("channel %0d: line %h (tag %0d) pushed after a demand at its request edge", targets[i].channel,
                       targets[i].address, targets[i].tag));
      end
    end
    $display("kill chain of channels %0d to %0d: %0d lines killed at their request edge", base, base + 3,
             targets.size());
  endtask

  // the port holds every credit that it hands out, so it grants only what a budget allows
  task automatic held_credit_rounds();
    logic [31:0] timeouts_before [4];
    bit [63:0] doomed [8];
    int wrap_tags [8] = '{31, 23, 47, 15, 55, 39, 7, 61};

    // a time-out long enough that no request of the rounds reaches it
    write_ok(REG_WAIT_TIMEOUT, 32'h0900);
    write_ok(REG_STREAM, {18'd0, 6'd11, 5'd0, 3'd1});
    for (int p = 0; p < 4; p++) begin
      read_ok(REG_TIMEOUT_DROPS + 12'(4 * p), timeouts_before[p]);
    end

    // ascending, on pages with the upper address bits set
    open_round();
    high_pages = 1;
    fill_round(8'hff, TRACKER_ENTRIES);
    high_pages = 0;
    for (int p = 0; p < 4; p++) begin
      credit_withhold[p] = 1;
      credit_budget[p] = 0;
    end
    for (int c = 0; c < 8; c++) begin
      ret_hold[c] = 0;
    end
    await_round_returns(8'hff);
    sweep_strays("of a tracker that holds every line");
    expect_no_timeouts(timeouts_before, "while the lines waited for credits");
    release_rotation(8'hff, "a full tracker");

    // the pick after a waiting tag 63 wraps, to a different tag in each channel
    // port 0 gets no credit, so that a request for no ready line stalls its channel
    round_ports = '{1, 2, 3, 1, 2, 3, 1, 2};
    open_round();
    fill_round(8'hff, TRACKER_ENTRIES);
    for (int c = 0; c < 8; c++) begin
      doomed[c] = '1;
      doomed[c][63] = 1'b0;
    end
    kill_tags(8'hff, doomed);
    for (int c = 0; c < 8; c++) begin
      ret_hold[c] = 0;
    end
    await_round_returns(8'hff);
    fill_round(8'hff, TRACKER_ENTRIES - 1);
    for (int c = 0; c < 8; c++) begin
      doomed[c] = '1;
      doomed[c][63] = 1'b0;
      doomed[c][wrap_tags[c] +: 3] = 3'b000;
      ret_hold[c] = 0;
    end
    await_round_returns(8'hff);
    kill_tags(8'hff, doomed);
    release_rotation(8'hff, "tags behind tag 63");
    round_ports = '{0, 1, 2, 3, 0, 1, 2, 3};

    // kills at the request edge, on tags of each parity in every channel
    open_round();
    fill_round(8'hff, TRACKER_ENTRIES);
    kill_chain(0, 0);
    kill_chain(0, 1);
    kill_chain(4, 0);
    kill_chain(4, 1);
    stop_demands();
    round_open = 0;
    expect_no_timeouts(timeouts_before, "in the rounds");
    write_ok(REG_WAIT_TIMEOUT, 32'd8);
    drain();
    check_accounting(0);
  endtask

  // lines for one port made in one channel and held by its scheduler until return_lines lets them go
  task automatic hold_lines(int channel, int port, int count);
    int ports [8];
    int guard;
    for (int c = 0; c < 8; c++) begin
      ports[c] = c == channel ? port : -1;
    end
    ready_mode[channel] = READY_HIGH;
    ret_hold[channel] = 0;
    ret_burst[channel] = 0;
    start_runs(1, 4, ports);
    for (int c = 0; c < 8; c++) begin
      if (c != channel) begin
        dmd_mode[c] = DMD_OFF;
      end
    end

    // a turn left from a run with more streams would send the first demand to an old page
    stream_turn[channel] = 0;
    guard = 0;
    while (sched_queue[channel].size() < count && guard < 1000) begin
      cycles(4);
      guard = guard + 4;
    end
    stop_demands();
    cycles(20);
    if (sched_queue[channel].size() < count) begin
      fail($sformatf("channel %0d: %0d of %0d lines for port %0d held", channel, sched_queue[channel].size(), count,
                     port));
    end
    foreach (sched_queue[channel][i]) begin
      if (port_of(sched_queue[channel][i].address) != port) begin
        fail($sformatf("channel %0d: held line %h belongs to port %0d, not %0d", channel,
                       sched_queue[channel][i].address, port_of(sched_queue[channel][i].address), port));
      end
    end
  endtask

  task automatic return_lines(int channel, int count);
    int guard;
    ret_burst[channel] = count;
    guard = 0;
    while ((ret_burst[channel] != 0 || ret_line[channel] != null) && guard < 400) begin
      cycles(1);
      guard = guard + 1;
    end
    if (ret_burst[channel] != 0 || ret_line[channel] != null) begin
      fail($sformatf("channel %0d: %0d held lines not returned", channel, count));
    end
  endtask

  // eight lines use up the port's credits, which the mesh stop keeps, and the ninth waits at the port
  task automatic park_request(int channel, int port, output line_record parked);
    line_record batch [$];
    int waiting;
    credit_withhold[port] = 1;
    credit_budget[port] = 0;
    hold_lines(channel, port, MESH_CREDITS / 2 + 1);
    for (int i = 0; i <= MESH_CREDITS / 2; i++) begin
      batch.push_back(sched_queue[channel][i]);
    end
    parked = batch[MESH_CREDITS / 2];
    return_lines(channel, MESH_CREDITS / 2 + 1);
    cycles(60);
    waiting = 0;
    foreach (batch[i]) begin
      waiting = waiting + (batch[i].pushed ? 0 : 1);
    end
    if (waiting != 1 || parked.pushed || flits_out[port] != MESH_CREDITS) begin
      fail($sformatf("port %0d: %0d of nine lines of channel %0d wait with %0d flits unanswered, expected the last with %0d",
                     port, waiting, channel, flits_out[port], MESH_CREDITS));
    end
  endtask

  // writes to WAIT_TIMEOUT while a request waits
  task automatic wait_timeout_writes();
    line_record parked;
    logic [31:0] timeouts_before;
    logic [31:0] drops_before;
    logic [31:0] value;
    longint written;
    longint released;
    int guard;
    write_ok(REG_STREAM, {18'd0, 6'd11, 5'd0, 3'd1});

    // no limit, then 5
    write_ok(REG_WAIT_TIMEOUT, 32'd0);
    park_request(2, 1, parked);
    read_ok(REG_TIMEOUT_DROPS + 12'd4, timeouts_before);
    read_ok(event_address(2, EVENT_DROP), drops_before);
    write_ok(REG_WAIT_TIMEOUT, 32'd5);
    written = cycle;

    // credits come back from the eighth cycle after the write, when the request has long passed the new limit,
    // and a grant needs two of them, so the drop comes first
    while (cycle < written + 8) begin
      cycles(1);
    end
    credit_withhold[1] = 0;
    cycles(60);
    if (parked.pushed) begin
      fail($sformatf("port 1: line %h pushed in cycle %0d after its request had waited %0d cycles and WAIT_TIMEOUT was written 5 in cycle %0d",
                     parked.address, parked.push_cycle, written - parked.last_beat, written));
    end
    read_ok(REG_TIMEOUT_DROPS + 12'd4, value);
    if (value - timeouts_before != 1) begin
      fail($sformatf("TIMEOUT_DROPS_1 rose by %0d after WAIT_TIMEOUT went from 0 to 5 under a waiting request, expected 1",
                     value - timeouts_before));
    end
    read_ok(event_address(2, EVENT_DROP), value);
    if (value - drops_before != 1) begin
      fail($sformatf("EVENT_2_4 (drops) rose by %0d after WAIT_TIMEOUT went from 0 to 5 under a waiting request, expected 1",
                     value - drops_before));
    end
    drain();

    // 1000, then no limit
    write_ok(REG_WAIT_TIMEOUT, 32'd1000);
    park_request(5, 3, parked);
    read_ok(REG_TIMEOUT_DROPS + 12'd12, timeouts_before);
    read_ok(event_address(5, EVENT_DROP), drops_before);
    write_ok(REG_WAIT_TIMEOUT, 32'd0);
    written = cycle;

    // the request reached the arbiter at E2
    while (cycle < parked.last_beat + 2 + 1000 + 40) begin
      cycles(10);
    end
    read_ok(REG_TIMEOUT_DROPS + 12'd12, value);
    if (value != timeouts_before) begin
      fail($sformatf("TIMEOUT_DROPS_3 rose by %0d within %0d cycles of the request's arrival, with WAIT_TIMEOUT written 0 after %0d",
                     value - timeouts_before, cycle - parked.last_beat - 2, written - parked.last_beat - 2));
    end
    credit_withhold[3] = 0;
    released = cycle;
    guard = 0;
    while (!parked.pushed && guard < 40) begin
      cycles(1);
      guard = guard + 1;
    end
    if (!parked.pushed || parked.push_cycle > released + 24) begin
      fail($sformatf("port 3: waiting line %h not pushed within 24 cycles of its credits, with WAIT_TIMEOUT 0",
                     parked.address));
    end
    read_ok(event_address(5, EVENT_DROP), value);
    if (value != drops_before) begin
      fail($sformatf("EVENT_5_4 (drops) rose by %0d with WAIT_TIMEOUT written 0 under the waiting request",
                     value - drops_before));
    end
    write_ok(REG_WAIT_TIMEOUT, 32'd8);
    drain();
    check_accounting(0);
  endtask

  // refusing slice throttled, the rest of its port open
  task automatic expect_throttled_alone(int port, int slice);
    logic [31:0] value;
    longint start;
    start = cycle;
    read_ok(REG_PORT_STATUS + 12'(4 * port), value);
    if (!value[8 + slice]) begin
      fail($sformatf("PORT_STATUS_%0d does not show slice %0d throttled", port, slice));
    end
    for (int s = 0; s < 4; s++) begin
      if (s != slice && value[8 + s] && !throttle_possible(port, s, start) && last_refusal[port][s] < start) begin
        fail($sformatf("PORT_STATUS_%0d shows slice %0d throttled as well, %0d cycles after slice %0d refused",
                       port, s, cycle - last_refusal[port][slice], slice));
      end
    end
  endtask

  task automatic throttle_episode(int port, int slice, bit by_ack);
    longint refusal;
    longint accept_at;
    longint release_at;
    int guard;
    int hold;
    hold = by_ack ? 3000 : 150;
    write_ok(REG_THROTTLE_TIME, 32'(hold));
    if (by_ack) begin
      hold_next_ack[port][slice] = 1;
      guard = 0;
      while (held_ack[port][slice] == null && guard < 3000) begin
        cycles(1);
        guard = guard + 1;
      end
    end
    refusal = last_refusal[port][slice];
    refuse_all[port][slice] = 1;
    guard = 0;
    while (last_refusal[port][slice] == refusal && guard < 3000) begin
      cycles(1);
      guard = guard + 1;
    end
    if (last_refusal[port][slice] == refusal) begin
      fail($sformatf("no line reached slice %0d of port %0d to refuse", slice, port));
      refuse_all[port][slice] = 0;
      return;
    end
    refusal = last_refusal[port][slice];

    // grants are decided four cycles before flit 0 shows at the pins
    forbid_from[port][slice] = refusal + 8;
    forbid_to[port][slice] = NEVER;

    // lines granted before the throttle acted are refused as well
    cycles(14);
    refuse_all[port][slice] = 0;
    cycles(8);
    if (by_ack) begin
      expect_throttled_alone(port, slice);
      held_ack[port][slice].due = cycle;
      ack_queue[port].push_back(held_ack[port][slice]);
      held_ack[port][slice] = null;
      cycles(2);
      accept_at = last_accept[port][slice];
      forbid_to[port][slice] = accept_at + 1;
      release_at = accept_at;
    end else begin
      forbid_to[port][slice] = last_refusal[port][slice] + hold;
      expect_throttled_alone(port, slice);
      release_at = last_refusal[port][slice] + hold;
    end
    resume_after[port][slice] = release_at;
    resume_seen[port][slice] = -1;
    while (cycle < release_at + 260) begin
      cycles(10);
    end
    if (resume_seen[port][slice] < 0 || resume_seen[port][slice] > release_at + 250) begin
      fail($sformatf("pushes to slice %0d of port %0d did not resume after %s", slice, port,
                     by_ack ? "an accepting answer" : "THROTTLE_TIME"));
    end
    $display("slice %0d of port %0d refused at %0d, released at %0d, first push after release at %0d", slice, port,
             refusal, release_at, resume_seen[port][slice]);
  endtask

  task automatic test_throttle();
    logic [31:0] value;
    power_on(60.0, 60.0);
    write_ok(REG_STREAM, {18'd0, 6'd16, 5'd0, 3'd2});
    write_ok(REG_CTRL, 32'h1);
    for (int c = 0; c < 8; c++) begin
      ready_mode[c] = READY_BACKLOG;
      ready_backlog[c] = 2;
    end
    start_streams(4, 4, 1);
    cycles(600);

    // at each port one slice released by its answer, then its neighbour by the time
    throttle_episode(0, 2, 1);
    throttle_episode(0, 3, 0);
    throttle_episode(1, 3, 1);
    throttle_episode(1, 2, 0);
    throttle_episode(2, 0, 1);
    throttle_episode(2, 1, 0);
    throttle_episode(3, 1, 1);
    throttle_episode(3, 0, 0);
    drain();
    read_ok(REG_THROTTLE_DROPS + 12'd4, value);
    if (value == 0) begin
      fail("THROTTLE_DROPS_1 counted no drop while slice 2 was throttled");
    end
    read_ok(REG_TIMEOUT_DROPS + 12'd4, value);
    if (value != 0) begin
      fail("time-out drops where every port had credits");
    end
    check_accounting(0);
    check_tracker_free("throttling");
    throttle_time_writes();
  endtask

  // the first held line of the channel is refused by its slice
  task automatic refuse_first(int channel, int port, output int slice, output longint refusal);
    longint previous;
    int guard;
    slice = int'(slice_of(sched_queue[channel][0].address) & 4'h3);
    previous = last_refusal[port][slice];
    refuse_next[port][slice] = 1;
    return_lines(channel, 1);
    guard = 0;
    while (last_refusal[port][slice] == previous && guard < 100) begin
      cycles(1);
      guard = guard + 1;
    end
    refusal = last_refusal[port][slice];
    if (refusal == previous) begin
      fail($sformatf("no held line of channel %0d reached slice %0d of port %0d to refuse", channel, slice, port));
      refuse_next[port][slice] = 0;
    end
  endtask

  // the held lines ahead of the next one for the slice go first, and that line's request leaves about cycle at
  task automatic probe_slice(int channel, int slice, longint at, output line_record probe);
    int index;
    index = -1;
    foreach (sched_queue[channel][i]) begin
      if (index < 0 && int'(slice_of(sched_queue[channel][i].address) & 4'h3) == slice) begin
        index = i;
      end
    end
    probe = null;
    if (index < 0) begin
      fail($sformatf("channel %0d holds no second line for slice %0d", channel, slice));
      return;
    end
    probe = sched_queue[channel][index];
    if (index > 0) begin
      return_lines(channel, index);
    end
    while (cycle < at - 10) begin
      cycles(1);
    end
    return_lines(channel, 1);
    cycles(40);
  endtask

  // writes to THROTTLE_TIME while a slice is throttled
  task automatic throttle_time_writes();
    int slice;
    longint refusal;
    longint written;
    line_record probe;
    logic [31:0] drops_before;
    logic [31:0] events_before;
    logic [31:0] value;
    write_ok(REG_STREAM, {18'd0, 6'd11, 5'd0, 3'd1});

    // 3000 at the refusal, then 20
    write_ok(REG_THROTTLE_TIME, 32'd3000);
    hold_lines(0, 0, 8);
    read_ok(REG_THROTTLE_DROPS, drops_before);
    refuse_first(0, 0, slice, refusal);
    write_ok(REG_THROTTLE_TIME, 32'd20);
    written = cycle;

    // eight cycles for the write to act and four for the status, the lag that counters are given
    while (cycle < written + 12) begin
      cycles(1);
    end
    read_ok(REG_PORT_STATUS, value);
    if (value[8 + slice]) begin
      fail($sformatf("PORT_STATUS_0 read from 12 cycles after THROTTLE_TIME was written 20 (%0d after the refusal) shows slice %0d throttled",
                     written - refusal, slice));
    end
    probe_slice(0, slice, refusal + 200, probe);
    if (probe != null && !probe.pushed) begin
      fail($sformatf("port 0: line %h for slice %0d not pushed, its last beat %0d cycles after the refusal and THROTTLE_TIME 20",
                     probe.address, slice, probe.last_beat - refusal));
    end
    read_ok(REG_THROTTLE_DROPS, value);
    if (value != drops_before) begin
      fail($sformatf("THROTTLE_DROPS_0 rose by %0d after THROTTLE_TIME went from 3000 to 20 under a throttle",
                     value - drops_before));
    end

    // 100 at the refusal, then 2000 before 100 runs out
    write_ok(REG_THROTTLE_TIME, 32'd100);
    hold_lines(4, 2, 8);
    read_ok(REG_THROTTLE_DROPS + 12'd8, drops_before);
    read_ok(event_address(4, EVENT_DROP), events_before);
    refuse_first(4, 2, slice, refusal);
    write_ok(REG_THROTTLE_TIME, 32'd2000);
    written = cycle;
    if (written + 8 >= refusal + 100) begin
      fail($sformatf("THROTTLE_TIME written 2000 only %0d cycles after the refusal, too late to act before 100 ran out",
                     written - refusal));
    end
    probe_slice(4, slice, refusal + 200, probe);
    read_ok(REG_PORT_STATUS + 12'd8, value);
    if (!value[8 + slice]) begin
      fail($sformatf("PORT_STATUS_2 does not show slice %0d throttled %0d cycles after the refusal, with THROTTLE_TIME written 2000 after %0d",
                     slice, cycle - refusal, written - refusal));
    end
    if (probe != null && probe.pushed) begin
      fail($sformatf("port 2: line %h for slice %0d pushed %0d cycles after the refusal, with THROTTLE_TIME written 2000 after %0d",
                     probe.address, slice, probe.push_cycle - refusal, written - refusal));
    end
    read_ok(REG_THROTTLE_DROPS + 12'd8, value);
    if (value - drops_before != 1) begin
      fail($sformatf("THROTTLE_DROPS_2 rose by %0d after THROTTLE_TIME went from 100 to 2000 under a throttle, expected 1",
                     value - drops_before));
    end
    read_ok(event_address(4, EVENT_DROP), value);
    if (value - events_before != 1) begin
      fail($sformatf("EVENT_4_4 (drops) rose by %0d for the line to the throttled slice, expected 1",
                     value - events_before));
    end

    // a short time ends the throttle at once
    write_ok(REG_THROTTLE_TIME, 32'd150);
    drain();
    check_accounting(0);
  endtask

  task automatic inject_strays(int count);
    for (int c = 0; c < 8; c++) begin
      for (int i = 0; i < count; i++) begin
        stray_tags[c].push_back(random_range(0, TRACKER_ENTRIES - 1));
      end
    end
  endtask

  // one beat for every tag of every channel, for a tracker in which no entry waits for data
  task automatic sweep_strays(string when);
    int guard;
    bit busy;
    for (int c = 0; c < 8; c++) begin
      for (int t = 0; t < TRACKER_ENTRIES; t++) begin
        stray_tags[c].push_back(t);
      end
    end
    guard = 0;
    busy = 1;
    while (busy && guard < 400) begin
      cycles(8);
      guard = guard + 8;
      busy = 0;
      for (int c = 0; c < 8; c++) begin
        if (stray_tags[c].size() > 0) begin
          busy = 1;
        end
      end
    end
    if (busy) begin
      fail($sformatf("stray beats on every tag %s not sent", when));
    end
    cycles(4);
  endtask

  // one held line per listed channel, released together
  task automatic release_together(int port_of_channel [8], int record_port);
    int guard;
    bit loaded;
    for (int c = 0; c < 8; c++) begin
      ret_hold[c] = 1;
      ready_mode[c] = READY_HIGH;
      beat_gap_percent[c] = 0;
    end
    start_runs(1, 4, port_of_channel);
    for (int c = 0; c < 8; c++) begin
      if (port_of_channel[c] < 0) begin
        dmd_mode[c] = DMD_OFF;
      end
    end
    guard = 0;
    loaded = 0;
    while (!loaded && guard < 400) begin
      cycles(10);
      guard = guard + 10;
      loaded = 1;
      for (int c = 0; c < 8; c++) begin
        if (port_of_channel[c] >= 0 && (sched_queue[c].size() == 0 || sched_queue[c][0].ready_time > cycle)) begin
          loaded = 0;
        end
      end
    end
    stop_demands();
    if (!loaded) begin
      fail("held lines for a release in one cycle not ready");
    end
    cycles(20);
    order_seen.delete();
    order_port = record_port;
    for (int c = 0; c < 8; c++) begin
      if (port_of_channel[c] >= 0) begin
        ret_burst[c] = 1;
        ret_hold[c] = 0;
      end
    end
    cycles(60);
    order_port = -1;
  endtask

  task automatic check_round_robin(int port);
    int ports [8];
    string order;
    bit wrong;
    for (int c = 0; c < 8; c++) begin
      ports[c] = port;
    end
    release_together(ports, port);
    order = "";
    wrong = order_seen.size() != 8;
    foreach (order_seen[i]) begin
      order = {order, $sformatf(" %0d", order_seen[i])};
      if (order_seen[i] != i) begin
        wrong = 1;
      end
    end
    if (wrong) begin
      fail($sformatf("port %0d granted eight requests of one cycle after a core reset to channels%s", port, order));
    end
    drain();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit error;
    real length;
    int ports [8];
    power_on(60.0, 60.0);
    write_ok(REG_STREAM, {18'd0, 6'd8, 5'd0, 3'd2});
    write_ok(REG_CTRL, 32'h1);
    write_ok(REG_WAIT_TIMEOUT, 32'd40);
    for (int c = 0; c < 8; c++) begin
      ready_mode[c] = READY_BACKLOG;
      ready_backlog[c] = 4;
      beat_gap_percent[c] = 10;
    end
    beats_in_reset = 1;
    start_streams(4, 4, 1);
    cycles(800);

    // credits owed at port 2, then rst_n alone at its minimum length
    credit_withhold[2] = 1;
    cycles(100);
    fork
      core_reset_pulse(36.0);
      begin
        cycles(3);
        inject_strays(2);
        read_reg(REG_ID, value, error);
        if (!error) begin
          fail("APB read during the core reset answered without an error");
        end
      end
    join
    credit_withhold[2] = 0;
    reg_write(REG_THROTTLE_TIME, 32'h55, error);
    cycles(12);
    inject_strays(3);
    wait_walk();
    read_expect(REG_THROTTLE_TIME, error ? 32'(DEFAULT_THROTTLE_TIME) : 32'h55,
                $sformatf("THROTTLE_TIME written at once after the reset (error %0d)", error));
    write_ok(REG_THROTTLE_TIME, 32'(DEFAULT_THROTTLE_TIME));
    for (int p = 0; p < 4; p++) begin
      read_expect(REG_PORT_STATUS + 12'(4 * p), 32'(MESH_CREDITS), $sformatf("PORT_STATUS_%0d after reset", p));
    end
    read_expect(REG_CTRL, 32'h0, "CTRL after reset");
    sweep_strays("of an empty tracker");

    // the trained streams go on, and a clean table predicts every read-ahead
    for (int c = 0; c < 8; c++) begin
      ready_mode[c] = READY_HIGH;
      dmd_interval[c] = 10;
      beat_gap_percent[c] = 0;
    end
    write_ok(REG_CTRL, 32'h1);
    cycles(1200);
    if (exact_candidates < 200) begin
      fail($sformatf("only %0d read-aheads predicted exactly after reset", exact_candidates));
    end
    drain();
    check_accounting(1);

    // resets from random states of random traffic
    for (int i = 0; i < 3; i++) begin
      write_ok(REG_CTRL, 32'h1);
      write_ok(REG_THROTTLE_TIME, 32'd64);
      refusal_pct = 5;
      for (int c = 0; c < 8; c++) begin
        dmd_mode[c] = DMD_RANDOM;
        dmd_interval[c] = 2;
        stream_count[c] = 3;
        ready_mode[c] = READY_RANDOM;
        ready_percent[c] = 70;
        beat_gap_percent[c] = 20;
      end
      cycles(random_range(300, 700));
      length = i == 0 ? 36.0 : 36.0 + real'(random_range(0, 40));
      core_reset_pulse(length);
      refusal_pct = 0;
      cycles(random_range(0, 3));
      inject_strays(1);
      wait_walk();
      write_ok(REG_CTRL, 32'h1);
      cycles(400);
      drain();
      check_accounting(0);
    end
    beats_in_reset = 0;

    // round robin after a core reset
    // lines of channels 1 to 4 first move each port's turn off channel 0, so that a turn kept through
    // the reset is seen
    write_ok(REG_STREAM, {18'd0, 6'd11, 5'd0, 3'd1});
    write_ok(REG_CTRL, 32'h1);
    ports = '{-1, 0, 1, 2, 3, -1, -1, -1};
    release_together(ports, -1);
    drain();
    core_reset_pulse(36.0);
    wait_walk();
    write_ok(REG_STREAM, {18'd0, 6'd11, 5'd0, 3'd1});
    write_ok(REG_CTRL, 32'h1);
    for (int p = 0; p < 4; p++) begin
      check_round_robin(p);
    end

    // a core reset held for 400 ns, longer than the 256 cycles of WAIT_TIMEOUT's reset value, with no traffic: no
    // request is left at any port to be answered or counted when it ends
    core_reset_pulse(400.0);
    wait_walk();
    cycles(20);
    for (int p = 0; p < 4; p++) begin
      read_expect(REG_TIMEOUT_DROPS + 12'(4 * p), 32'h0, $sformatf("TIMEOUT_DROPS_%0d after a core reset of 400 ns", p));
      read_expect(REG_THROTTLE_DROPS + 12'(4 * p), 32'h0, $sformatf("THROTTLE_DROPS_%0d after a core reset of 400 ns", p));
      read_expect(REG_PORT_STATUS + 12'(4 * p), 32'(MESH_CREDITS), $sformatf("PORT_STATUS_%0d after a core reset of 400 ns", p));
    end
  endtask

  task automatic sweep_core_reset(bit write, int k);
    logic [31:0] value;
    bit error;
    bit aborted;
    bit error_after;
    logic [31:0] written;
    written = 32'h100 + 32'(k + 8);
    if (!write) begin
      write_ok(REG_THROTTLE_TIME, 32'h2aa);
    end
    fork
      begin
        if (k < 0) begin
          @(posedge pclk);
          #(1.0 + (random32() % 800) / 100.0);
        end else begin
          @(apb_setup);
          #(real'(k) * 10.0 + 0.3 + (random32() % 900) / 100.0);
        end
        rst_n = 1'b0;
        #(36.0);
        rst_n = 1'b1;
      end
      begin
        if (k < 0) begin
          wait (rst_n === 1'b0);
          repeat (-k - 1) @(posedge pclk);
        end
        apb_access(write, REG_THROTTLE_TIME, written, value, error, aborted);
      end
    join
    if (k < 0 && !error) begin
      fail($sformatf("APB %s issued during the core reset answered without an error", write ? "write" : "read"));
    end
    if (!write && !error && value != 32'h2aa && value != 32'(DEFAULT_THROTTLE_TIME)) begin
      fail($sformatf("APB read against a core reset returned %h", value));
    end

    // an access at once after the reset, then the contents
    reg_write(REG_WAIT_TIMEOUT, 32'h300 + 32'(k + 8), error_after);
    wait_walk();
    read_expect(REG_THROTTLE_TIME, 32'(DEFAULT_THROTTLE_TIME),
                $sformatf("THROTTLE_TIME after a core reset at pclk cycle %0d of a %s", k, write ? "write" : "read"));
    read_expect(REG_WAIT_TIMEOUT, error_after ? 32'(DEFAULT_WAIT_TIMEOUT) : 32'h300 + 32'(k + 8),
                $sformatf("WAIT_TIMEOUT written at once after a core reset (error %0d)", error_after));
  endtask

  task automatic sweep_apb_reset(bit write, int k);
    logic [31:0] value;
    logic [31:0] previous_value;
    bit error;
    bit aborted;
    read_ok(REG_WAIT_TIMEOUT, previous_value);
    fork
      begin
        apb_access(write, REG_WAIT_TIMEOUT, 32'h500 + 32'(k), value, error, aborted);
      end
      begin
        @(apb_setup);
        #(real'(k) * 10.0 + 0.3 + (random32() % 900) / 100.0);
        presetn = 1'b0;
        #(40.0);
        presetn = 1'b1;
      end
    join
    write_ok(REG_THROTTLE_TIME, 32'h400 + 32'(k));
    read_expect(REG_THROTTLE_TIME, 32'h400 + 32'(k), "THROTTLE_TIME written at once after an APB reset");
    read_ok(REG_WAIT_TIMEOUT, value);
    if (value != previous_value && !(write && value == 32'h500 + 32'(k))) begin
      fail($sformatf("WAIT_TIMEOUT %h after an APB reset in a transfer", value));
    end
    write_ok(REG_WAIT_TIMEOUT, 32'(DEFAULT_WAIT_TIMEOUT));
  endtask

  task automatic test_apb_reset();
    power_on(36.0, 40.0);

    // presetn alone, with traffic running
    write_ok(REG_CTRL, 32'h1);
    for (int c = 0; c < 8; c++) begin
      ready_mode[c] = READY_BACKLOG;
    end
    start_streams(2, 6, 1);
    for (int k = 0; k < 9; k++) begin
      sweep_apb_reset(1, k);
      sweep_apb_reset(0, k);
    end
    drain();
    check_accounting(1);

    // rst_n against every cycle of a write and a read
    for (int k = -2; k < 11; k++) begin
      sweep_core_reset(1, k);
      sweep_core_reset(0, k);
    end

    // both resets together from a random state
    for (int i = 0; i < 2; i++) begin
      write_ok(REG_CTRL, 32'h1);
      write_ok(REG_STREAM, 32'h0000_0903);
      for (int c = 0; c < 8; c++) begin
        dmd_mode[c] = DMD_RANDOM;
        dmd_interval[c] = 2;
        stream_count[c] = 2;
        ready_mode[c] = READY_RANDOM;
      end
      cycles(random_range(200, 500));
      fork
        core_reset_pulse(36.0);
        begin
          #(real'(random_range(0, 30)) / 10.0);
          presetn = 1'b0;
          #(40.0);
          presetn = 1'b1;
        end
      join
      stop_demands();
      wait_walk();
      write_ok(REG_WAIT_TIMEOUT, 32'h77);
      read_expect(REG_ID, ID_VALUE, "ID");
      read_expect(REG_CTRL, 32'h0, "CTRL after both resets");
      read_expect(REG_STREAM, 32'h0000_0402, "STREAM after both resets");
      read_expect(REG_WAIT_TIMEOUT, 32'h77, "WAIT_TIMEOUT written after both resets");
      read_expect(event_address(3, EVENT_DEMAND), 32'(demands[3]), "EVENT_3_0 after both resets");
      drain();
    end
  endtask

  task automatic test_registers();
    apb_transfer chain [$];
    logic [31:0] bucket_word [8];
    int guard;
    int ports [8];
    logic [31:0] value;
    bit error;
    logic [11:0] unmapped [14];
    logic [11:0] read_only [7];
    logic [11:0] address;
    logic [31:0] mask;
    power_on(60.0, 60.0);

    // reset values
    read_expect(REG_ID, ID_VALUE, "ID");
    read_expect(REG_CTRL, 32'h0, "CTRL");
    read_expect(REG_STREAM, 32'h0000_0402, "STREAM");
    read_expect(REG_WAIT_TIMEOUT, 32'd256, "WAIT_TIMEOUT");
    read_expect(REG_THROTTLE_TIME, 32'd512, "THROTTLE_TIME");
    for (int c = 0; c < 8; c++) begin
      read_expect(REG_BUCKET + 12'(4 * c), 32'h0008_0000, $sformatf("BUCKET_%0d", c));
      for (int e = 0; e < 6; e++) begin
        read_expect(event_address(c, e), 32'h0, $sformatf("EVENT_%0d_%0d", c, e));
      end
    end
    for (int p = 0; p < 4; p++) begin
      read_expect(REG_PORT_STATUS + 12'(4 * p), 32'd16, $sformatf("PORT_STATUS_%0d", p));
      read_expect(REG_TIMEOUT_DROPS + 12'(4 * p), 32'h0, $sformatf("TIMEOUT_DROPS_%0d", p));
      read_expect(REG_THROTTLE_DROPS + 12'(4 * p), 32'h0, $sformatf("THROTTLE_DROPS_%0d", p));
      read_expect(REG_REFUSALS + 12'(4 * p), 32'h0, $sformatf("REFUSALS_%0d", p));
    end

    note("reset values read");

    // read and write, unused bits read 0
    for (int r = 0; r < 12; r++) begin
      address = r < 4 ? 12'(4 + 4 * r) : REG_BUCKET + 12'(4 * (r - 4));
      mask = r == 0 ? 32'h1 : r == 1 ? 32'h3f07 : r < 4 ? 32'hffff : 32'hff_ffff;
      write_ok(address, 32'hffff_ffff);
      read_expect(address, mask, "register written with ones");
      write_ok(address, 32'h5a5a_a5a5);
      read_expect(address, 32'h5a5a_a5a5 & mask, "register written with a pattern");
      write_ok(address, 32'ha5a5_5a5a);
      read_expect(address, 32'ha5a5_5a5a & mask, "register written with the inverse pattern");
      write_ok(address, 32'h0);
      read_expect(address, 32'h0, "register written with zeros");
    end
    write_ok(REG_CTRL, 32'h0);
    write_ok(REG_STREAM, 32'h0000_0402);
    write_ok(REG_WAIT_TIMEOUT, 32'd256);
    write_ok(REG_THROTTLE_TIME, 32'd512);
    for (int c = 0; c < 8; c++) begin
      write_ok(REG_BUCKET + 12'(4 * c), 32'h0008_0000);
    end

    note("read and write checked");

    // read-only and unmapped addresses
    read_only = '{REG_ID, REG_PORT_STATUS + 12'd4, event_address(2, 3), event_address(7, 5),
                  REG_TIMEOUT_DROPS + 12'd8, REG_THROTTLE_DROPS + 12'd12, REG_REFUSALS};
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'h0000_0003, error);
      if (!error) begin
        fail($sformatf("write to read-only %h answered without an error", read_only[i]));
      end
    end
    read_expect(REG_ID, ID_VALUE, "ID after a write");
    read_expect(REG_PORT_STATUS + 12'd4, 32'd16, "PORT_STATUS_1 after a write");
    read_expect(event_address(2, 3), 32'h0, "EVENT_2_3 after a write");
    unmapped = '{12'h014, 12'h018, 12'h01c, 12'h050, 12'h0fc, 12'h118, 12'h11c, 12'h1fc, 12'h230, 12'h2fc,
                 12'h300, 12'h800, 12'hffc, 12'h05c};
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], value, error);
      if (!error) begin
        fail($sformatf("read of unmapped %h answered without an error", unmapped[i]));
      end
      reg_write(unmapped[i], 32'hffff_ffff, error);
      if (!error) begin
        fail($sformatf("write to unmapped %h answered without an error", unmapped[i]));
      end
    end
    read_expect(REG_CTRL, 32'h0, "CTRL after unmapped writes");
    read_expect(REG_STREAM, 32'h0000_0402, "STREAM after unmapped writes");

    note("read-only and unmapped addresses checked");

    // back-to-back transfers
    chain.delete();
    chain.push_back(chain_read(REG_ID, ID_VALUE, 0));
    chain.push_back(chain_read(REG_STREAM, 32'h0000_0402, 0));
    chain.push_back(chain_read(REG_THROTTLE_TIME, 32'd512, 0));
    chain.push_back(chain_write(REG_WAIT_TIMEOUT, 32'hbeef_1234, 0));
    chain.push_back(chain_read(REG_WAIT_TIMEOUT, 32'h0000_1234, 0));
    chain.push_back(chain_read(REG_ID, ID_VALUE, 0));
    for (int c = 0; c < 8; c++) begin
      bucket_word[c] = {8'h96, 8'(3 + 29 * c), 16'(16'h0f11 * (c + 1))};
      chain.push_back(chain_write(REG_BUCKET + 12'(4 * c), bucket_word[c], 0));
      chain.push_back(chain_read(REG_BUCKET + 12'(4 * c), bucket_word[c] & 32'h00ff_ffff, 0));
      if (c % 2 == 1) begin
        chain.push_back(chain_read(REG_BUCKET + 12'(4 * (c - 1)), bucket_word[c - 1] & 32'h00ff_ffff, 0));
      end
    end
    chain.push_back(chain_read(12'h014, 32'h0, 1));
    chain.push_back(chain_read(REG_ID, ID_VALUE, 0));
    chain.push_back(chain_write(REG_ID, 32'h0000_0003, 1));
    chain.push_back(chain_read(REG_WAIT_TIMEOUT, 32'h0000_1234, 0));
    chain.push_back(chain_write(12'h800, 32'hffff_ffff, 1));
    chain.push_back(chain_read(REG_THROTTLE_TIME, 32'd512, 0));
    chain.push_back(chain_write(REG_THROTTLE_TIME, 32'h0000_0abc, 0));
    chain.push_back(chain_read(12'h0fc, 32'h0, 1));
    chain.push_back(chain_read(REG_THROTTLE_TIME, 32'h0000_0abc, 0));
    chain.push_back(chain_read(12'h230, 32'h0, 1));
    chain.push_back(chain_read(REG_PORT_STATUS + 12'd4, 32'd16, 0));
    chain.push_back(chain_write(REG_WAIT_TIMEOUT, 32'd256, 0));
    chain.push_back(chain_write(REG_THROTTLE_TIME, 32'd512, 0));
    for (int c = 0; c < 8; c++) begin
      chain.push_back(chain_write(REG_BUCKET + 12'(4 * c), 32'h0008_0000, 0));
    end
    chain.push_back(chain_read(REG_BUCKET + 12'd28, 32'h0008_0000, 0));
    chain.push_back(chain_read(REG_WAIT_TIMEOUT, 32'd256, 0));
    run_chain(chain, "configuration chain");

    note("back-to-back configuration transfers checked");

    // configuration written during traffic
    write_ok(REG_CTRL, 32'h1);
    for (int c = 0; c < 8; c++) begin
      ready_mode[c] = READY_HIGH;
    end
    start_streams(2, 8, 1);
    cycles(600);
    write_ok(REG_STREAM, {18'd0, 6'd9, 5'd0, 3'd3});
    cycles(500);
    write_ok(REG_STREAM, {18'd0, 6'd2, 5'd0, 3'd1});
    cycles(400);
    write_ok(REG_CTRL, 32'h0);
    cycles(200);
    write_ok(REG_CTRL, 32'h1);
    cycles(400);
    if (exact_candidates < 250) begin
      fail($sformatf("only %0d read-aheads predicted exactly around configuration writes", exact_candidates));
    end

    note("configuration written during traffic");

    // events: kills, drops, refusals and stray beats
    write_ok(REG_WAIT_TIMEOUT, 32'd32);
    write_ok(REG_THROTTLE_TIME, 32'd80);
    refusal_pct = 3;
    for (int c = 0; c < 8; c++) begin
      dmd_mode[c] = DMD_RANDOM;
      dmd_interval[c] = 3;
      stream_count[c] = 3;
      ready_mode[c] = READY_BACKLOG;
    end
    cycles(800);
    credit_withhold[3] = 1;
    cycles(400);
    credit_withhold[3] = 0;
    cycles(400);
    refusal_pct = 0;
    drain();
    inject_strays(2);
    cycles(40);

    note("event traffic drained");
    check_tracker_free("random traffic with time-outs and refusals");

    // free credits while one port holds some
    write_ok(REG_STREAM, {18'd0, 6'd11, 5'd0, 3'd1});
    for (int c = 0; c < 8; c++) begin
      ports[c] = -1;
    end
    start_runs(2, 4, ports);
    credit_withhold[2] = 1;
    guard = 0;
    while (flits_out[2] < 6 && guard < 2000) begin
      cycles(1);
      guard = guard + 1;
    end
    if (flits_out[2] < 6) begin
      fail($sformatf("port 2 took %0d flits in 2000 cycles while its credits were held (read-aheads %0d, lines %0d %0d %0d %0d)",
                     flits_out[2], total_made(), port_lines[0], port_lines[1], port_lines[2], port_lines[3]));
    end
    stop_demands();
    cycles(300);
    read_ok(REG_PORT_STATUS + 12'd8, value);
    if (int'(value[4:0]) != MESH_CREDITS - flits_out[2]) begin
      fail($sformatf("PORT_STATUS_2 shows %0d free credits with %0d flits unanswered", value[4:0], flits_out[2]));
    end
    drain();

    // back-to-back counter reads
    chain.delete();
    for (int c = 0; c < 8; c++) begin
      chain.push_back(chain_read(event_address(c, EVENT_DEMAND), 32'(demands[c]), 0));
      chain.push_back(chain_read(event_address(c, EVENT_PUSH), 32'(pushed_count[c]), 0));
      chain.push_back(chain_read(event_address(c, EVENT_READAHEAD), 32'(made[c]), 0));
    end
    for (int p = 0; p < 4; p++) begin
      chain.push_back(chain_read(REG_REFUSALS + 12'(4 * p), 32'(refusals[p]), 0));
      chain.push_back(chain_read(event_address(p, EVENT_STRAY), 32'(strays[p]), 0));
    end
    chain.push_back(chain_read(12'h118, 32'h0, 1));
    chain.push_back(chain_read(event_address(7, EVENT_DEMAND), 32'(demands[7]), 0));
    chain.push_back(chain_write(REG_REFUSALS, 32'h0000_0001, 1));
    chain.push_back(chain_read(event_address(7, EVENT_PUSH), 32'(pushed_count[7]), 0));
    run_chain(chain, "counter chain");

    check_accounting(0);
  endtask

  task automatic test_random();
    int port;
    for (int epoch = 0; epoch < 5; epoch++) begin
      if (epoch == 0) begin
        power_on(60.0, 60.0);
      end
      write_ok(REG_STREAM, {18'd0, 6'(random_range(1, 12)), 5'd0, 3'(random_range(0, 3))});
      write_ok(REG_WAIT_TIMEOUT, chance(20) ? 32'd0 : 32'(random_range(12, 300)));
      write_ok(REG_THROTTLE_TIME, 32'(random_range(16, 200)));
      for (int c = 0; c < 8; c++) begin
        if (chance(40)) begin
          write_ok(REG_BUCKET + 12'(4 * c), {8'd0, 8'(random_range(1, 16)), 16'(random_range(6, 40))});
        end else begin
          write_ok(REG_BUCKET + 12'(4 * c), 32'h0008_0000);
        end
        dmd_mode[c] = chance(70) ? DMD_RANDOM : DMD_STREAMS;
        dmd_interval[c] = random_range(1, 8);
        stream_count[c] = random_range(1, 4);
        ready_mode[c] = random_range(0, 3);
        ready_percent[c] = random_range(20, 90);
        ready_backlog[c] = random_range(1, 8);
        sched_latency[c] = random_range(4, 40);
        beat_gap_percent[c] = chance(50) ? 0 : random_range(5, 40);
      end
      for (int p = 0; p < 4; p++) begin
        credit_latency[p] = random_range(2, 12);
        ack_latency[p] = random_range(2, 30);
      end
      ack_jitter = 8;
      refusal_pct = random_range(0, 3);
      write_ok(REG_CTRL, 32'h1);
      cycles(600);
      port = random_range(0, 3);
      credit_withhold[port] = 1;
      cycles(random_range(50, 300));
      credit_withhold[port] = 0;
      write_ok(REG_STREAM, {18'd0, 6'(random_range(1, 12)), 5'd0, 3'(random_range(0, 3))});
      cycles(500);
      if (epoch == 2) begin
        for (int c = 0; c < 8; c++) begin
          kill_sweep[c] = 2;
        end
        kill_port = random_range(0, 3);
        cycles(300);
      end
      refusal_pct = 0;
      drain();
      if (epoch == 3) begin
        inject_strays(2);
        cycles(30);
      end
    end
    check_accounting(0);
    check_tracker_free("random traffic");
  endtask

  // one process per run keeps each run's code apart
  bit run_started = 0;
  bit run_done = 0;
  string run_names [12] = '{"workload", "saturate", "latency", "kill", "ra_ready", "tokens", "credits", "throttle", "core_reset", "apb_reset", "registers", "random"};

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "saturate") begin
      test_saturate();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "latency") begin
      test_latency();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "kill") begin
      test_kill();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ra_ready") begin
      test_ra_ready();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "tokens") begin
      test_tokens();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "credits") begin
      test_credits();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "throttle") begin
      test_throttle();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "core_reset") begin
      test_core_reset();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "apb_reset") begin
      test_apb_reset();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      test_registers();
      run_done = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "random") begin
      test_random();
      run_done = 1;
    end
  end

  // watchdog
  initial begin
    #(400_000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    int seed;
    bit known;
    streams = new;
    for (int c = 0; c < 8; c++) begin
      bucket_period[c] = 0;
      dmd_next[c] = 0;
      dmd_pending[c] = 0;
      dmd_is_timed[c] = 0;
      dmd_address[c] = '0;
      dmd_write[c] = 0;
      stream_turn[c] = 0;
      page_serial[c] = 64 * c;
      ready_toggle[c] = 0;
      ret_line[c] = null;
      ret_beat[c] = 0;
      ret_last_start[c] = -1000;
      kill_index[c] = 0;
      last_line[c] = null;
      ra_starved[c] = 0;
      ra_transfers[c] = 0;
      ra_empty_last[c] = 0;
      candidates_seen[c] = 0;
      ra_last_appear[c] = -1;
      ra_gap_min[c] = NEVER;
      ra_gap_max[c] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      port_last_completion[p] = -1000;
      for (int s = 0; s < 4; s++) begin
        forbid_from[p][s] = NEVER;
        forbid_to[p][s] = -1;
        resume_after[p][s] = NEVER;
        resume_seen[p][s] = -1;
      end
    end
    for (int i = 0; i < 64; i++) begin
      latency_histogram[i] = 0;
      b2b_histogram[i] = 0;
    end
    for (int r = 0; r < 6; r++) begin
      contention_reasons[r] = 0;
    end
    for (int k = 0; k < 7; k++) begin
      kill_coverage[k][0] = 0;
      kill_coverage[k][1] = 0;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    prng = prng ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    void'($value$plusargs("test=%s", test_name));
    set_defaults();
    known = 0;
    foreach (run_names[i]) begin
      if (run_names[i] == test_name) begin
        known = 1;
      end
    end
    if (!known) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1;
    end
    run_started = 1;
    wait (run_done);
    $display("FIGURE cycles %0d", cycle);
    $display("latency of uncontended lines checked: %0d", uncontended_checked);
    $write("APB transfers by wait states:");
    foreach (wait_histogram[w]) begin
      if (wait_histogram[w] > 0) begin
        $write(" %0d: %0d", w, wait_histogram[w]);
      end
    end
    $display("");
    $display("contended lines by first cause: lists %0d, port window %0d, port waiting %0d, channel waiting %0d, credits %0d, throttle %0d",
             contention_reasons[0], contention_reasons[1], contention_reasons[2], contention_reasons[3],
             contention_reasons[4], contention_reasons[5]);
    if (late_pushes > 0) begin
      $display("note: %0d contended lines were pushed after the bench's bound on their wait", late_pushes);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
