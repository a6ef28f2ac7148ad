module pfe_stream_detector
  import pfe_pkg::*;
(
  input  logic clk,
  input  logic reset,

  input  logic demand_valid,
  input  logic [LINE_ADDR_W-1:0] demand_addr,
  input  logic demand_write,

  input  logic enable,
  input  logic [CONF_W-1:0] threshold,
  input  logic [DISTANCE_W-1:0] distance,
  input  logic token_ok,
  input  logic entry_free,
  input  logic queue_full,

  output logic table_clearing,
  output logic readahead,
  output logic [LINE_ADDR_W-1:0] readahead_addr,
  output logic [LLC_SLICE_W-1:0] readahead_slice
);

  typedef struct packed {
    logic valid;
    logic [STREAM_TAG_W-1:0] tag;
    logic [OFFSET_W-1:0] last;
    logic ascending;
    logic [CONF_W-1:0] confidence;
  } stream_entry_t;

  localparam int FOLD_GROUPS = (LINE_ADDR_W + LLC_SLICE_W - 1) / LLC_SLICE_W;

  logic [OFFSET_W-1:0] offset;
  logic [SET_W-1:0] set;
  logic [STREAM_TAG_W-1:0] tag;
  logic table_read;
  logic lookup;
  logic [SET_W-1:0] walk_set;

  logic [WAYS-1:0][STREAM_ENTRY_W-1:0] read_data;
  stream_entry_t [WAYS-1:0] way_entry;
  logic [WAYS-1:0] hit;
  logic [WAYS-1:0] step_up;
  logic [WAYS-1:0] step_down;
  logic [WAYS-1:0] invalid;
  logic [WAYS-1:0] first_invalid;
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0] write_way;
  logic hit_any;
  logic up;
  logic down;
  logic ascending;
  logic [CONF_W-1:0] confidence;
  logic [CONF_W-1:0] confidence_raised;
  logic [CONF_W-1:0] confidence_new;
  logic ascending_new;
  stream_entry_t entry_new;

  logic [OFFSET_W-1:0] offset_below;
  logic [OFFSET_W-1:0] offset_above;
  logic [OFFSET_W:0] target_up;
  logic [OFFSET_W:0] target_down;
  logic [OFFSET_W-1:0] target_offset;
  logic target_fits;
  logic [LLC_SLICE_W-1:0] page_fold;

  logic [SETS-1:0][2:0] plru;
  logic [2:0] plru_set;
  logic [2:0] plru_updated;

  assign offset = demand_addr[OFFSET_W-1:0];
  assign set = demand_addr[OFFSET_W +: SET_W];
  assign tag = demand_addr[OFFSET_W + SET_W +: STREAM_TAG_W];

  // clear walk after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      table_clearing <= 1'b1;
      walk_set <= '0;
    end else if (table_clearing) begin
      walk_set <= walk_set + 1'b1;
      if (walk_set == SET_W'(SETS - 1)) begin
        table_clearing <= 1'b0;
      end
    end
  end

  // read at the edge after the demand, write at the next
  assign table_read = demand_valid && !demand_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup <= 1'b0;
    end else begin
      lookup <= table_read;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    pfe_sram_64x28 u_sram (
      .clk(clk),
      .chip_enable(table_clearing || table_read || (lookup && write_way[w])),
      .write_enable(table_clearing || lookup),
      .address(table_clearing ? walk_set : set),
      .write_data(table_clearing ? '0 : entry_new),
      .read_data(read_data[w])
    );
  end

  // way compare
  assign offset_below = offset - 1'b1;
  assign offset_above = offset + 1'b1;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_entry[w] = read_data[w];
      invalid[w] = !way_entry[w].valid;
      hit[w] = way_entry[w].valid && way_entry[w].tag == tag;
      step_up[w] = offset != '0 && way_entry[w].last == offset_below;
      step_down[w] = offset != '1 && way_entry[w].last == offset_above;
    end
  end

  // stream update
  always_comb begin
    hit_any = |hit;
    up = |(hit & step_up);
    down = |(hit & step_down);
    ascending = 1'b0;
    confidence = '0;
    for (int w = 0; w < WAYS; w++) begin
      ascending = ascending || (hit[w] && way_entry[w].ascending);
      confidence = confidence | ({CONF_W{hit[w]}} & way_entry[w].confidence);
    end
    confidence_raised = (&confidence) ? confidence : confidence + 1'b1;
    if ((up && ascending) || (down && !ascending)) begin
      confidence_new = confidence_raised;
    end else if (up || down) begin
      confidence_new = CONF_W'(1);
    end else begin
      confidence_new = '0;
    end
    ascending_new = up || (ascending && !down) || !hit_any;
  end

  assign entry_new = {1'b1, tag, offset, ascending_new, confidence_new};

  // replacement
  assign plru_set = plru[set];
  assign first_invalid = invalid & (~invalid + 1'b1);
  assign victim = plru_set[0] ? (plru_set[2] ? 4'b1000 : 4'b0100) : (plru_set[1] ? 4'b0010 : 4'b0001);

  always_comb begin
    if (hit_any) begin
      write_way = hit;
    end else if (|invalid) begin
      write_way = first_invalid;
    end else begin
      write_way = victim;
    end
  end

  // bit 0 points at the victim pair, bits 1 and 2 at the victim within each pair
  always_comb begin
    plru_updated = plru_set;
    if (write_way[0] || write_way[1]) begin
      plru_updated[0] = 1'b1;
      plru_updated[1] = write_way[0];
    end else begin
      plru_updated[0] = 1'b0;
      plru_updated[2] = write_way[2];
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      plru[set] <= plru_updated;
    end
  end

  // read-ahead target
  // an advancing stream moves in the direction of its step, so the step picks the target
  assign target_up = {1'b0, offset} + {1'b0, distance};
  assign target_down = {1'b0, offset} - {1'b0, distance};
  assign target_offset = up ? target_up[OFFSET_W-1:0] : target_down[OFFSET_W-1:0];
  assign target_fits = up ? !target_up[OFFSET_W] : !target_down[OFFSET_W];

  assign readahead = lookup && (up || down) && target_fits && confidence_new >= threshold
                  && enable && token_ok && entry_free && !queue_full;
  assign readahead_addr = {demand_addr[LINE_ADDR_W-1:OFFSET_W], target_offset};

  // slice of the target, the page part folded ahead of the offset
  always_comb begin
    logic [FOLD_GROUPS*LLC_SLICE_W-1:0] page_addr;
    page_addr = (FOLD_GROUPS*LLC_SLICE_W)'({demand_addr[LINE_ADDR_W-1:OFFSET_W], OFFSET_W'(0)});
    page_fold = '0;
    for (int g = 0; g < FOLD_GROUPS; g++) begin
      page_fold = page_fold ^ page_addr[g * LLC_SLICE_W +: LLC_SLICE_W];
    end
  end

  assign readahead_slice = page_fold ^ target_offset[LLC_SLICE_W-1:0] ^ LLC_SLICE_W'(target_offset[OFFSET_W-1:LLC_SLICE_W]);

endmodule
