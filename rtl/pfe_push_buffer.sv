module pfe_push_buffer
  import pfe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  input  logic sch_ret_valid,
  input  logic [TRACKER_INDEX_W-1:0] sch_ret_tag,
  input  logic [BEAT_W-1:0] sch_ret_data,

  output logic [TRACKER_INDEX_W-1:0] beat_tag,
  input  logic [TRACKER_ENTRIES-1:0] entry_waiting,
  output logic line_complete,
  output logic stray_event,

  input  logic [1:0] read,
  input  logic [1:0][BUFFER_ADDR_W-1:0] read_index,
  output logic [1:0][FLIT_W-1:0] read_data
);

  localparam int WORDS_PER_FLIT = FLIT_W / BEAT_W;

  logic [BEATS_PER_LINE-1:0] beat_slot;
  logic beat_valid;
  logic beat_take;
  logic beat_taken;
  logic [1:0] half_end;
  logic beat_accepted;
  logic [1:0] write_new;

  // a beat for an entry that is not waiting for data neither moves the beat
  // position nor touches the assembly words, so a lone stray beat cannot shift
  // the lines after it
  assign beat_take = sch_ret_valid && entry_waiting[sch_ret_tag];

  // beat position
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_slot <= BEATS_PER_LINE'(1);
    end else if (beat_take) begin
      beat_slot <= {beat_slot[BEATS_PER_LINE-2:0], beat_slot[BEATS_PER_LINE-1]};
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_taken <= 1'b0;
    end else begin
      beat_valid <= sch_ret_valid;
      beat_taken <= beat_take;
    end
  end

  always_ff @(posedge clk) begin
    beat_tag <= sch_ret_tag;
    half_end[0] <= beat_slot[WORDS_PER_FLIT-1];
    half_end[1] <= beat_slot[BEATS_PER_LINE-1];
  end

  // tag lookup
  assign beat_accepted = beat_taken;
  assign stray_event = beat_valid && !beat_taken;
  assign write_new = {2{beat_accepted}} & half_end;
  assign line_complete = write_new[1];

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [WORDS_PER_FLIT-1:0][BEAT_W-1:0] assembly;
    logic write_pending;
    logic [BUFFER_ADDR_W-1:0] pending_tag;
    logic write_request;
    logic write_go;
    logic chip_enable;
    logic [BUFFER_ADDR_W-1:0] address;

    // assembly words
    for (genvar w = 0; w < WORDS_PER_FLIT; w++) begin : g_word
      logic word_clock;
      logic [BEAT_W-1:0] word;

      pfe_clock_gate u_gate (
        .clk(clk),
        .enable(beat_take && beat_slot[h * WORDS_PER_FLIT + w]),
        .scan_en(scan_en),
        .gated_clk(word_clock)
      );

      always_ff @(posedge word_clock) begin
        word <= sch_ret_data;
      end

      assign assembly[w] = word;
    end

    // half-line write
    // a read of this half at the same edge wins, and the write follows one
    // cycle later from the held assembly register
    assign write_request = write_new[h] || write_pending;
    assign write_go = write_request && !read[h];

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pending <= 1'b0;
      end else begin
        write_pending <= write_request && read[h];
      end
    end

    always_ff @(posedge clk) begin
      if (write_new[h]) begin
        pending_tag <= beat_tag;
      end
    end

    assign chip_enable = read[h] || write_go;
    assign address = read[h] ? read_index[h] : (write_pending ? pending_tag : beat_tag);

    pfe_sram_64x256 u_sram (
      .clk(clk),
      .chip_enable(chip_enable),
      .write_enable(write_go),
      .address(address),
      .write_data(assembly),
      .read_data(read_data[h])
    );
  end

endmodule
