module pfe_readahead_queue
  import pfe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic push,
  input  logic [LINE_ADDR_W-1:0] push_addr,
  input  logic [TRACKER_INDEX_W-1:0] push_tag,
  output logic full,

  output logic sch_ra_valid,
  input  logic sch_ra_ready,
  output logic [LINE_ADDR_W-1:0] sch_ra_addr,
  output logic [TRACKER_INDEX_W-1:0] sch_ra_tag
);

  localparam int DEPTH = READAHEAD_QUEUE_DEPTH;
  localparam int ENTRY_W = LINE_ADDR_W + TRACKER_INDEX_W;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] valid_above;
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] slot;
  logic [DEPTH:0][ENTRY_W-1:0] entry;
  logic pop;

  // the head entry drives the scheduler port, and a pop shifts the rest down
  assign pop = sch_ra_ready && valid[0];
  assign shifted = pop ? (valid >> 1) : valid;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      slot[i] = push && !shifted[i] && (i == 0 || shifted[i - 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= shifted | slot;
    end
  end

  // the last entry has nothing above it but the new read-ahead
  assign valid_above = {1'b0, valid[DEPTH-1:1]};
  assign entry[DEPTH] = {push_addr, push_tag};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clock;
    logic [ENTRY_W-1:0] data;

    pfe_clock_gate u_gate (
      .clk(clk),
      .enable(reset || slot[i] || (pop && valid_above[i])),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    // cleared in reset so that the tag on the port is never unknown
    always_ff @(posedge entry_clock) begin
      if (reset) begin
        data <= '0;
      end else begin
        data <= slot[i] ? entry[DEPTH] : entry[i + 1];
      end
    end

    assign entry[i] = data;
  end

  assign full = valid[DEPTH-1];
  assign sch_ra_valid = valid[0];
  assign {sch_ra_addr, sch_ra_tag} = entry[0];

endmodule
