// one channel's event counters and their share of the read multiplexer, kept
// as its own module so that it is placed under its partition. The banks pass
// the read data along the band from channel 7 to channel 0, so that 32 wires
// cross the band in place of every counter bit.
// the selected count is registered in the access cycle from the value that the
// counter takes at the same edge, so the bank's output in the next cycle equals
// the counter and the long wires start from a register.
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
  logic [EVENTS-1:0]      hit;
  logic [EVENTS-1:0]      hit_held;
  logic [EVENTS-1:0]      hit_stepped;
  logic [COUNTER_W-1:0]   count_held [EVENTS];
  logic [COUNTER_W-1:0]   count_stepped [EVENTS];
  logic [APB_DATA_W-1:0]  selected;
  logic [APB_DATA_W-1:0]  read_value;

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

  // read selects, split by whether the counter steps at the same edge
  always_comb begin
    for (int event_number = 0; event_number < EVENTS; event_number++) begin
      hit[event_number] = read_events && event_channel == CHANNEL_W'(CHANNEL) && event_select == 3'(event_number)
        && rst_n;
      hit_held[event_number] = hit[event_number] && !evt_stage[event_number];
      hit_stepped[event_number] = hit[event_number] && evt_stage[event_number];
    end
  end

  // counters
  for (genvar event_number = 0; event_number < EVENTS; event_number++) begin : g_event
    logic                 count_clk;
    logic [COUNTER_W-1:0] count;
    logic [COUNTER_W-1:0] count_step;

    pfe_clock_gate u_gate (
      .clk(clk),
      .enable(evt_stage[event_number] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(count_clk)
    );

    assign count_step = count + 1'b1;

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count_step;
      end
    end

    assign count_held[event_number] = count;
    assign count_stepped[event_number] = count_step;
  end

  // read data
  always_comb begin
    selected = '0;
    for (int event_number = 0; event_number < EVENTS; event_number++) begin
      selected = selected | ({APB_DATA_W{hit_held[event_number]}} & count_held[event_number])
        | ({APB_DATA_W{hit_stepped[event_number]}} & count_stepped[event_number]);
    end
  end

  always_ff @(posedge clk) begin
    read_value <= selected;
  end

  assign read_out = read_in | read_value;

endmodule
