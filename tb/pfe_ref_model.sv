`timescale 1ns/1ps

package pfe_ref_model;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STREAM = 12'h008;
  localparam logic [11:0] REG_WAIT_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_THROTTLE_TIME = 12'h010;
  localparam logic [11:0] REG_BUCKET = 12'h020;
  localparam logic [11:0] REG_PORT_STATUS = 12'h040;
  localparam logic [11:0] REG_EVENT = 12'h100;
  localparam logic [11:0] REG_TIMEOUT_DROPS = 12'h200;
  localparam logic [11:0] REG_THROTTLE_DROPS = 12'h210;
  localparam logic [11:0] REG_REFUSALS = 12'h220;

  localparam logic [31:0] ID_VALUE = 32'h5046_4501;
  localparam int DEFAULT_THRESHOLD = 2;
  localparam int DEFAULT_DISTANCE = 4;
  localparam int DEFAULT_WAIT_TIMEOUT = 256;
  localparam int DEFAULT_THROTTLE_TIME = 512;
  localparam int DEFAULT_BURST = 8;

  function automatic logic [11:0] event_address(int channel, int event_number);
    return 12'(REG_EVENT + 32 * channel + 4 * event_number);
  endfunction

  // slice of a line, the port is its upper two bits
  function automatic logic [3:0] slice_of(logic [33:0] address);
    logic [3:0] fold;
    fold = {2'b00, address[33:32]};
    for (int group = 0; group < 8; group++) begin
      fold = fold ^ address[4*group +: 4];
    end
    return fold;
  endfunction

  function automatic int port_of(logic [33:0] address);
    logic [3:0] fold;
    fold = slice_of(address);
    return int'(fold[3:2]);
  endfunction

  // memory content of one beat, unique for every line, beat and write count
  function automatic logic [63:0] beat_data(logic [33:0] address, int beat, int version);
    logic [63:0] mixed;
    mixed = {version[15:0], 11'h2a5, beat[2:0], address};
    mixed = mixed ^ (mixed >> 31);
    mixed = mixed * 64'h9e37_79b9_7f4a_7c15;
    mixed = mixed ^ (mixed >> 29);
    return mixed;
  endfunction

  function automatic logic [255:0] flit_data(logic [33:0] address, int flit, int version);
    logic [255:0] half;
    for (int beat = 0; beat < 4; beat++) begin
      half[64*beat +: 64] = beat_data(address, 4 * flit + beat, version);
    end
    return half;
  endfunction

  typedef struct packed {
    logic valid;
    logic [16:0] tag;
    logic [5:0] last;
    logic direction;
    logic [2:0] confidence;
  } stream_way_t;

  // stream table of every channel, trained by read demands in order of acceptance
  class stream_table_model;

    stream_way_t ways [8][64][4];
    logic [2:0] tree [8][64];

    function new();
      clear_all();
    endfunction

    function void clear_all();
      for (int channel = 0; channel < 8; channel++) begin
        clear(channel);
      end
    endfunction

    function void clear(int channel);
      for (int set = 0; set < 64; set++) begin
        tree[channel][set] = 3'b000;
        for (int way = 0; way < 4; way++) begin
          ways[channel][set][way] = '0;
        end
      end
    endfunction

    // tree pseudo-LRU: bit 2 picks the pair, bits 0 and 1 the way within it
    function void touch(int channel, int set, int way);
      if (way < 2) begin
        tree[channel][set][2] = 1'b1;
        tree[channel][set][0] = (way == 0);
      end else begin
        tree[channel][set][2] = 1'b0;
        tree[channel][set][1] = (way == 2);
      end
    endfunction

    function int victim(int channel, int set);
      for (int way = 0; way < 4; way++) begin
        if (!ways[channel][set][way].valid) begin
          return way;
        end
      end
      if (!tree[channel][set][2]) begin
        return tree[channel][set][0] ? 1 : 0;
      end
      return tree[channel][set][1] ? 3 : 2;
    endfunction

    function void train(int channel, logic [33:0] address, output bit advanced, output int confidence, output bit direction);
      int set;
      int offset;
      int hit;
      int step;
      stream_way_t entry;
      set = int'(address[11:6]);
      offset = int'(address[5:0]);
      hit = -1;
      advanced = 0;
      for (int way = 0; way < 4; way++) begin
        if (ways[channel][set][way].valid && ways[channel][set][way].tag == address[28:12]) begin
          hit = way;
        end
      end
      if (hit >= 0) begin
        entry = ways[channel][set][hit];
        step = offset - int'(entry.last);
        if ((step == 1 && entry.direction) || (step == -1 && !entry.direction)) begin
          if (entry.confidence != 3'd7) begin
            entry.confidence = entry.confidence + 3'd1;
          end
          advanced = 1;
        end else if (step == 1 || step == -1) begin
          entry.direction = (step == 1);
          entry.confidence = 3'd1;
          advanced = 1;
        end else begin
          entry.confidence = 3'd0;
        end
        entry.last = address[5:0];
        ways[channel][set][hit] = entry;
        touch(channel, set, hit);
      end else begin
        hit = victim(channel, set);
        entry.valid = 1'b1;
        entry.tag = address[28:12];
        entry.last = address[5:0];
        entry.direction = 1'b1;
        entry.confidence = 3'd0;
        ways[channel][set][hit] = entry;
        touch(channel, set, hit);
      end
      confidence = int'(entry.confidence);
      direction = entry.direction;
    endfunction

  endclass

  // read-ahead target under one configuration, given the training result
  function automatic bit readahead_target(logic [33:0] address, bit advanced, int confidence, bit direction,
                                          bit enable, int threshold, int distance, output logic [33:0] target);
    int offset;
    target = '0;
    if (!advanced || !enable || confidence < threshold) begin
      return 0;
    end
    offset = direction ? int'(address[5:0]) + distance : int'(address[5:0]) - distance;
    if (offset < 0 || offset > 63) begin
      return 0;
    end
    target = {address[33:6], 6'(offset)};
    return 1;
  endfunction

endpackage
