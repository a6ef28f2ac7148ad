// one channel's event counters and their share of the read multiplexer, kept
// as its own module so that it is placed under its partition. The banks pass
// the read data along the band from channel 7 to channel 0, so that 32 wires
// cross the band in place of every counter bit.
(* keep_hierarchy *)
module pfe_event_bank
  import pfe_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [EVENTS-1:0]      evt_pulse,
  input  logic                   read_events,
  input  logic [CHANNEL_W-1:0]   event_channel,
  input  logic [2:0]             event_select,
  input  logic [APB_DATA_W-1:0]  read_in,
  output logic [APB_DATA_W-1:0]  read_out
);

  logic [EVENTS-1:0]      evt_input;
  logic [EVENTS-1:0]      evt_stage;
  logic [EVENTS-1:0]      select;
  logic [COUNTER_W-1:0]   event_count [EVENTS];

  // event pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_input <= '0;
      evt_stage <= '0;
    end else begin
      evt_input <= evt_pulse;
      evt_stage <= evt_input;
    end
  end

  // read selects
  always_ff @(posedge clk) begin
    for (int event_number = 0; event_number < EVENTS; event_number++) begin
      select[event_number] <= read_events && event_channel == CHANNEL_W'(CHANNEL) && event_select == 3'(event_number);
    end
  end

  // counters
  for (genvar event_number = 0; event_number < EVENTS; event_number++) begin : g_event
    logic                 count_clk;
    logic [COUNTER_W-1:0] count;

    pfe_clock_gate u_gate (
      .clk(clk),
      .enable(evt_stage[event_number] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end

    assign event_count[event_number] = count;
  end

  // read data
  always_comb begin
    read_out = read_in;
    for (int event_number = 0; event_number < EVENTS; event_number++) begin
      read_out = read_out | ({APB_DATA_W{select[event_number]}} & event_count[event_number]);
    end
  end

endmodule
