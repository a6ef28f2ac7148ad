// pfe_regs as of commit 40d32bd, before its channel and port banks, with the module renamed,
// generated from that commit by scripts/regs_equiv.sh --reference
module regs_reference
  import pfe_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,
  input  logic                                      access,
  input  logic                                      access_write,
  input  logic [APB_ADDR_W-1:0]                     access_addr,
  input  logic [APB_DATA_W-1:0]                     access_wdata,
  output logic [APB_DATA_W-1:0]                     read_data,
  output logic                                      read_error,
  input  logic [CHANNELS-1:0][EVENTS-1:0]           evt_pulse,
  input  logic [PORTS-1:0][CREDIT_W-1:0]            port_credits,
  input  logic [PORTS-1:0][SLICES_PER_PORT-1:0]     port_throttled,
  input  logic [PORTS-1:0][COUNTER_W-1:0]           timeout_drops,
  input  logic [PORTS-1:0][COUNTER_W-1:0]           throttle_drops,
  input  logic [PORTS-1:0][COUNTER_W-1:0]           refusals,
  output logic                                      cfg_enable,
  output logic [CONF_W-1:0]                         cfg_threshold,
  output logic [DISTANCE_W-1:0]                     cfg_distance,
  output logic [TIMER_W-1:0]                        wait_timeout,
  output logic [TIMER_W-1:0]                        throttle_time,
  output logic [CHANNELS-1:0][TIMER_W-1:0]          bucket_period,
  output logic [CHANNELS-1:0][BURST_W-1:0]          bucket_burst,
  output logic [CHANNELS-1:0]                       bucket_load
);

  localparam logic [APB_DATA_W-1:0] ID_VALUE = 32'h5046_4501;
  localparam logic [CONF_W-1:0] THRESHOLD_RESET = 3'd2;
  localparam logic [DISTANCE_W-1:0] DISTANCE_RESET = 6'd4;
  localparam logic [TIMER_W-1:0] WAIT_TIMEOUT_RESET = 16'd256;
  localparam logic [TIMER_W-1:0] THROTTLE_TIME_RESET = 16'd512;
  localparam logic [BURST_W-1:0] BURST_RESET = 8'd8;

  localparam logic [APB_ADDR_W-1:0] ADDR_ID = 12'h000;
  localparam logic [APB_ADDR_W-1:0] ADDR_CTRL = 12'h004;
  localparam logic [APB_ADDR_W-1:0] ADDR_STREAM = 12'h008;
  localparam logic [APB_ADDR_W-1:0] ADDR_WAIT_TIMEOUT = 12'h00C;
  localparam logic [APB_ADDR_W-1:0] ADDR_THROTTLE_TIME = 12'h010;
  localparam logic [APB_ADDR_W-5:0] PAGE_BUCKET_LOW = 8'h02;
  localparam logic [APB_ADDR_W-5:0] PAGE_BUCKET_HIGH = 8'h03;
  localparam logic [APB_ADDR_W-5:0] PAGE_PORT_STATUS = 8'h04;
  localparam logic [APB_ADDR_W-5:0] PAGE_TIMEOUT_DROPS = 8'h20;
  localparam logic [APB_ADDR_W-5:0] PAGE_THROTTLE_DROPS = 8'h21;
  localparam logic [APB_ADDR_W-5:0] PAGE_REFUSALS = 8'h22;
  localparam logic [3:0] BLOCK_EVENTS = 4'h1;

  logic                                             write;
  logic                                             read;
  logic                                             aligned;
  logic [APB_ADDR_W-5:0]                            page;
  logic [CHANNEL_W-1:0]                             bucket_channel;
  logic [PORT_W-1:0]                                port_select;
  logic [CHANNEL_W-1:0]                             event_channel;
  logic [2:0]                                       event_select;
  logic                                             hit_id;
  logic                                             hit_ctrl;
  logic                                             hit_stream;
  logic                                             hit_wait_timeout;
  logic                                             hit_throttle_time;
  logic                                             bucket_page;
  logic                                             port_status_page;
  logic                                             event_block;
  logic [CHANNELS-1:0]                              hit_bucket;
  logic [PORTS-1:0]                                 hit_port_status;
  logic [CHANNELS-1:0][EVENTS-1:0]                  hit_event;
  logic [PORTS-1:0]                                 hit_timeout_drops;
  logic [PORTS-1:0]                                 hit_throttle_drops;
  logic [PORTS-1:0]                                 hit_refusals;
  logic                                             mapped;
  logic                                             writable;
  logic                                             select_id;
  logic                                             select_ctrl;
  logic                                             select_stream;
  logic                                             select_wait_timeout;
  logic                                             select_throttle_time;
  logic [CHANNELS-1:0]                              select_bucket;
  logic [PORTS-1:0]                                 select_port_status;
  logic [CHANNELS-1:0][EVENTS-1:0]                  select_event;
  logic [PORTS-1:0]                                 select_timeout_drops;
  logic [PORTS-1:0]                                 select_throttle_drops;
  logic [PORTS-1:0]                                 select_refusals;
  logic                                             ctrl_write;
  logic                                             stream_write;
  logic                                             wait_timeout_write;
  logic                                             throttle_time_write;
  logic [CHANNELS-1:0]                              bucket_write;
  logic [CHANNELS-1:0][EVENTS-1:0]                  evt_input;
  logic [CHANNELS-1:0][EVENTS-1:0]                  evt_stage;
  logic [COUNTER_W-1:0]                             event_count [CHANNELS][EVENTS];
  logic                                             wait_timeout_clk;
  logic                                             throttle_time_clk;

  // address fields
  assign write = access && access_write;
  assign read = access && !access_write;
  assign aligned = access_addr[1:0] == 2'b00;
  assign page = access_addr[APB_ADDR_W-1:4];
  assign bucket_channel = access_addr[4:2];
  assign port_select = access_addr[3:2];
  assign event_channel = access_addr[7:5];
  assign event_select = access_addr[4:2];

  // address decode
  assign hit_id = access_addr == ADDR_ID;
  assign hit_ctrl = access_addr == ADDR_CTRL;
  assign hit_stream = access_addr == ADDR_STREAM;
  assign hit_wait_timeout = access_addr == ADDR_WAIT_TIMEOUT;
  assign hit_throttle_time = access_addr == ADDR_THROTTLE_TIME;
  assign bucket_page = aligned && (page == PAGE_BUCKET_LOW || page == PAGE_BUCKET_HIGH);
  assign port_status_page = aligned && page == PAGE_PORT_STATUS;
  assign event_block = aligned && access_addr[APB_ADDR_W-1:8] == BLOCK_EVENTS;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_bucket_hit
    assign hit_bucket[channel] = bucket_page && bucket_channel == CHANNEL_W'(channel);
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port_hit
    assign hit_port_status[port] = port_status_page && port_select == PORT_W'(port);
    assign hit_timeout_drops[port] = aligned && page == PAGE_TIMEOUT_DROPS && port_select == PORT_W'(port);
    assign hit_throttle_drops[port] = aligned && page == PAGE_THROTTLE_DROPS && port_select == PORT_W'(port);
    assign hit_refusals[port] = aligned && page == PAGE_REFUSALS && port_select == PORT_W'(port);
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_event_hit
    for (genvar event_number = 0; event_number < EVENTS; event_number++) begin : g_event
      assign hit_event[channel][event_number] = event_block && event_channel == CHANNEL_W'(channel) && event_select == 3'(event_number);
    end
  end

  assign writable = hit_ctrl || hit_stream || hit_wait_timeout || hit_throttle_time || |hit_bucket;
  assign mapped = writable || hit_id || |hit_port_status || |hit_event || |hit_timeout_drops || |hit_throttle_drops || |hit_refusals;

  // write strobes
  assign ctrl_write = write && hit_ctrl;
  assign stream_write = write && hit_stream;
  assign wait_timeout_write = write && hit_wait_timeout;
  assign throttle_time_write = write && hit_throttle_time;
  assign bucket_write = {CHANNELS{write}} & hit_bucket;

  // read selects and response
  // the decode is registered to keep it out of the read multiplexer path, so
  // read_data and read_error are valid in the cycle after access and read 0
  // in every other cycle.
  always_ff @(posedge clk) begin
    select_id <= read && hit_id;
    select_ctrl <= read && hit_ctrl;
    select_stream <= read && hit_stream;
    select_wait_timeout <= read && hit_wait_timeout;
    select_throttle_time <= read && hit_throttle_time;
    select_bucket <= {CHANNELS{read}} & hit_bucket;
    select_port_status <= {PORTS{read}} & hit_port_status;
    select_event <= {CHANNELS*EVENTS{read}} & hit_event;
    select_timeout_drops <= {PORTS{read}} & hit_timeout_drops;
    select_throttle_drops <= {PORTS{read}} & hit_throttle_drops;
    select_refusals <= {PORTS{read}} & hit_refusals;
    read_error <= access && (!mapped || (access_write && !writable));
  end

  // port figures
  // the ports sit up to 800 um east, so their figures are copied at the access
  // edge and the multiplexer reads the copies, which gives those wires a cycle
  // of their own
  logic port_copy_clock;
  logic [PORTS-1:0][CREDIT_W-1:0] port_credits_copy;
  logic [PORTS-1:0][SLICES_PER_PORT-1:0] port_throttled_copy;
  logic [PORTS-1:0][COUNTER_W-1:0] timeout_drops_copy;
  logic [PORTS-1:0][COUNTER_W-1:0] throttle_drops_copy;
  logic [PORTS-1:0][COUNTER_W-1:0] refusals_copy;

  pfe_clock_gate u_port_copy_gate (
    .clk(clk),
    .enable(read),
    .scan_en(scan_en),
    .gated_clk(port_copy_clock)
  );

  always_ff @(posedge port_copy_clock) begin
    port_credits_copy <= port_credits;
    port_throttled_copy <= port_throttled;
    timeout_drops_copy <= timeout_drops;
    throttle_drops_copy <= throttle_drops;
    refusals_copy <= refusals;
  end

  // read multiplexer
  always_comb begin
    read_data = {APB_DATA_W{select_id}} & ID_VALUE;
    read_data[0] = read_data[0] || (select_ctrl && cfg_enable);
    read_data[CONF_W-1:0] = read_data[CONF_W-1:0] | ({CONF_W{select_stream}} & cfg_threshold);
    read_data[8 +: DISTANCE_W] = read_data[8 +: DISTANCE_W] | ({DISTANCE_W{select_stream}} & cfg_distance);
    read_data[TIMER_W-1:0] = read_data[TIMER_W-1:0] | ({TIMER_W{select_wait_timeout}} & wait_timeout);
    read_data[TIMER_W-1:0] = read_data[TIMER_W-1:0] | ({TIMER_W{select_throttle_time}} & throttle_time);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      read_data[TIMER_W-1:0] = read_data[TIMER_W-1:0] | ({TIMER_W{select_bucket[channel]}} & bucket_period[channel]);
      read_data[16 +: BURST_W] = read_data[16 +: BURST_W] | ({BURST_W{select_bucket[channel]}} & bucket_burst[channel]);
    end
    for (int port = 0; port < PORTS; port++) begin
      read_data[CREDIT_W-1:0] = read_data[CREDIT_W-1:0] | ({CREDIT_W{select_port_status[port]}} & port_credits_copy[port]);
      read_data[8 +: SLICES_PER_PORT] = read_data[8 +: SLICES_PER_PORT] | ({SLICES_PER_PORT{select_port_status[port]}} & port_throttled_copy[port]);
      read_data = read_data | ({APB_DATA_W{select_timeout_drops[port]}} & timeout_drops_copy[port]);
      read_data = read_data | ({APB_DATA_W{select_throttle_drops[port]}} & throttle_drops_copy[port]);
      read_data = read_data | ({APB_DATA_W{select_refusals[port]}} & refusals_copy[port]);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int event_number = 0; event_number < EVENTS; event_number++) begin
        read_data = read_data | ({APB_DATA_W{select_event[channel][event_number]}} & event_count[channel][event_number]);
      end
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_threshold <= THRESHOLD_RESET;
      cfg_distance <= DISTANCE_RESET;
    end else begin
      if (ctrl_write) begin
        cfg_enable <= access_wdata[0];
      end
      if (stream_write) begin
        cfg_threshold <= access_wdata[CONF_W-1:0];
        cfg_distance <= access_wdata[8 +: DISTANCE_W];
      end
    end
  end

  pfe_clock_gate u_wait_timeout_gate (
    .clk(clk),
    .enable(wait_timeout_write || !rst_n),
    .scan_en(scan_en),
    .gated_clk(wait_timeout_clk)
  );

  always_ff @(posedge wait_timeout_clk) begin
    if (!rst_n) begin
      wait_timeout <= WAIT_TIMEOUT_RESET;
    end else begin
      wait_timeout <= access_wdata[TIMER_W-1:0];
    end
  end

  pfe_clock_gate u_throttle_time_gate (
    .clk(clk),
    .enable(throttle_time_write || !rst_n),
    .scan_en(scan_en),
    .gated_clk(throttle_time_clk)
  );

  always_ff @(posedge throttle_time_clk) begin
    if (!rst_n) begin
      throttle_time <= THROTTLE_TIME_RESET;
    end else begin
      throttle_time <= access_wdata[TIMER_W-1:0];
    end
  end

  // bucket registers
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_bucket
    logic bucket_clk;

    pfe_clock_gate u_gate (
      .clk(clk),
      .enable(bucket_write[channel] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(bucket_clk)
    );

    logic [TIMER_W-1:0] period;
    logic [BURST_W-1:0] burst;

    always_ff @(posedge bucket_clk) begin
      if (!rst_n) begin
        period <= '0;
        burst <= BURST_RESET;
      end else begin
        period <= access_wdata[TIMER_W-1:0];
        burst <= access_wdata[16 +: BURST_W];
      end
    end

    assign bucket_period[channel] = period;
    assign bucket_burst[channel] = burst;
  end

  // the bucket reloads in the cycle after its register is written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bucket_load <= '0;
    end else begin
      bucket_load <= bucket_write;
    end
  end

  // event pipeline and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_input <= '0;
      evt_stage <= '0;
    end else begin
      evt_input <= evt_pulse;
      evt_stage <= evt_input;
    end
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    for (genvar event_number = 0; event_number < EVENTS; event_number++) begin : g_event
      logic                 count_clk;

      pfe_clock_gate u_gate (
        .clk(clk),
        .enable(evt_stage[channel][event_number] || !rst_n),
        .scan_en(scan_en),
        .gated_clk(count_clk)
      );

      logic [COUNTER_W-1:0] count;

      always_ff @(posedge count_clk) begin
        if (!rst_n) begin
          count <= '0;
        end else begin
          count <= count + 1'b1;
        end
      end

      assign event_count[channel][event_number] = count;
    end
  end

endmodule
