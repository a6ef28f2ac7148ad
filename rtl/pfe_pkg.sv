package pfe_pkg;

  // levels
  localparam int CHANNELS = 8;
  localparam int CHANNEL_W = 3;
  localparam int PORTS = 4;
  localparam int PORT_W = 2;
  localparam int SLICES_PER_PORT = 4;
  localparam int SLICE_W = 2;
  localparam int LLC_SLICE_W = PORT_W + SLICE_W;

  // addresses
  localparam int LINE_ADDR_W = 34;
  localparam int OFFSET_W = 6;
  localparam int PAGE_W = LINE_ADDR_W - OFFSET_W;

  // stream table
  localparam int SETS = 64;
  localparam int SET_W = 6;
  localparam int WAYS = 4;
  localparam int STREAM_TAG_W = 17;
  localparam int CONF_W = 3;
  localparam int STREAM_ENTRY_W = 1 + STREAM_TAG_W + OFFSET_W + 1 + CONF_W;

  // push tracker and buffer
  localparam int TRACKER_ENTRIES = 64;
  localparam int TRACKER_INDEX_W = 6;
  localparam int MATCH_W = 24;
  localparam int BEAT_W = 64;
  localparam int BEATS_PER_LINE = 8;
  localparam int BEAT_INDEX_W = 3;
  localparam int FLIT_W = 256;
  localparam int BUFFER_ADDR_W = 6;
  localparam int READAHEAD_QUEUE_DEPTH = 4;

  // mesh ports
  localparam int MESH_CREDITS = 16;
  localparam int CREDIT_W = 5;
  localparam int XBAR_W = 1 + 1 + LINE_ADDR_W + SLICE_W + CHANNEL_W + FLIT_W;

  // configuration and events
  localparam int APB_ADDR_W = 12;
  localparam int APB_DATA_W = 32;
  localparam int DISTANCE_W = 6;
  localparam int TIMER_W = 16;
  localparam int BURST_W = 8;
  localparam int TOKEN_COUNT_W = 10;
  localparam int EVENTS = 6;
  localparam int COUNTER_W = 32;

  // event numbers
  localparam int EVENT_DEMAND = 0;
  localparam int EVENT_READAHEAD = 1;
  localparam int EVENT_KILL = 2;
  localparam int EVENT_PUSH = 3;
  localparam int EVENT_DROP = 4;
  localparam int EVENT_STRAY = 5;

  // reset and scan
  localparam int RESET_PIPE_DEPTH = 3;
  localparam int CLEAR_WALK_CYCLES = SETS;
  localparam int SCAN_CHAINS = 8;

endpackage
