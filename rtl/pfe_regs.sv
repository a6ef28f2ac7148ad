module pfe_regs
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
  logic                                             aligned;
  logic [APB_ADDR_W-5:0]                            page;
  logic [CHANNEL_W-1:0]                             bucket_channel;
  logic [PORT_W-1:0]                                port_select;
  logic [CHANNEL_W-1:0]                             event_channel;
  logic [2:0]                                       event_select;
  logic                                             ctrl_write;
  logic                                             stream_write;
  logic                                             wait_timeout_write;
  logic                                             throttle_time_write;
  logic [CHANNELS-1:0]                              bucket_write;
  logic                                             mapped;
  logic                                             writable;
  logic [CHANNELS-1:0][EVENTS-1:0]                  evt_input;
  logic [CHANNELS-1:0][EVENTS-1:0]                  evt_stage;
  logic [COUNTER_W-1:0]                             event_count [CHANNELS][EVENTS];
  logic                                             wait_timeout_clk;
  logic                                             throttle_time_clk;

  // address fields
  assign write = access && access_write;
  assign aligned = access_addr[1:0] == 2'b00;
  assign page = access_addr[APB_ADDR_W-1:4];
  assign bucket_channel = access_addr[4:2];
  assign port_select = access_addr[3:2];
  assign event_channel = access_addr[7:5];
  assign event_select = access_addr[4:2];

  // write strobes
  assign ctrl_write = write && access_addr == ADDR_CTRL;
  assign stream_write = write && access_addr == ADDR_STREAM;
  assign wait_timeout_write = write && access_addr == ADDR_WAIT_TIMEOUT;
  assign throttle_time_write = write && access_addr == ADDR_THROTTLE_TIME;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_bucket_write
    assign bucket_write[channel] = write && aligned && access_addr[APB_ADDR_W-1:5] == 7'h01 && bucket_channel == CHANNEL_W'(channel);
  end

  // read data and response
  always_comb begin
    read_data = '0;
    mapped = 1'b0;
    writable = 1'b0;
    if (aligned) begin
      if (access_addr == ADDR_ID) begin
        read_data = ID_VALUE;
        mapped = 1'b1;
      end else if (access_addr == ADDR_CTRL) begin
        read_data[0] = cfg_enable;
        mapped = 1'b1;
        writable = 1'b1;
      end else if (access_addr == ADDR_STREAM) begin
        read_data[CONF_W-1:0] = cfg_threshold;
        read_data[8 +: DISTANCE_W] = cfg_distance;
        mapped = 1'b1;
        writable = 1'b1;
      end else if (access_addr == ADDR_WAIT_TIMEOUT) begin
        read_data[TIMER_W-1:0] = wait_timeout;
        mapped = 1'b1;
        writable = 1'b1;
      end else if (access_addr == ADDR_THROTTLE_TIME) begin
        read_data[TIMER_W-1:0] = throttle_time;
        mapped = 1'b1;
        writable = 1'b1;
      end else if (page == PAGE_BUCKET_LOW || page == PAGE_BUCKET_HIGH) begin
        read_data[TIMER_W-1:0] = bucket_period[bucket_channel];
        read_data[16 +: BURST_W] = bucket_burst[bucket_channel];
        mapped = 1'b1;
        writable = 1'b1;
      end else if (page == PAGE_PORT_STATUS) begin
        read_data[CREDIT_W-1:0] = port_credits[port_select];
        read_data[8 +: SLICES_PER_PORT] = port_throttled[port_select];
        mapped = 1'b1;
      end else if (access_addr[APB_ADDR_W-1:8] == BLOCK_EVENTS && event_select < 3'(EVENTS)) begin
        read_data = event_count[event_channel][event_select];
        mapped = 1'b1;
      end else if (page == PAGE_TIMEOUT_DROPS) begin
        read_data = timeout_drops[port_select];
        mapped = 1'b1;
      end else if (page == PAGE_THROTTLE_DROPS) begin
        read_data = throttle_drops[port_select];
        mapped = 1'b1;
      end else if (page == PAGE_REFUSALS) begin
        read_data = refusals[port_select];
        mapped = 1'b1;
      end
    end
  end

  assign read_error = !mapped || (access_write && !writable);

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
