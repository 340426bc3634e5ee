package binner_pkg;

  // triangle word
  localparam int TRI_WIDTH = 128;
  localparam int COORD_WIDTH = 18;
  localparam int PRIM_ID_WIDTH = 16;
  localparam int TRI_X0 = 0;
  localparam int TRI_Y0 = 18;
  localparam int TRI_X1 = 36;
  localparam int TRI_Y1 = 54;
  localparam int TRI_X2 = 72;
  localparam int TRI_Y2 = 90;
  localparam int TRI_PRIM_ID = 108;
  localparam int TRI_END_OF_BATCH = 124;

  // region and bins
  localparam int BIN_COORD_WIDTH = 5;
  localparam int BINS_PER_SIDE = 32;
  localparam int BIN_SHIFT = 10;
  localparam int BATCH_SIZE = 64;
  localparam int POSITION_WIDTH = 6;
  localparam int PARTITIONS = 4;
  localparam int LOCAL_COLUMNS = 8;
  localparam int BANKS = 4;

  // setup packet
  localparam int DIFF_WIDTH = 19;
  localparam int EDGE_WIDTH = 40;

  typedef struct packed {
    logic signed [EDGE_WIDTH-1:0] start;
    logic signed [DIFF_WIDTH-1:0] b;
    logic signed [DIFF_WIDTH-1:0] a;
  } edge_t;

  typedef struct packed {
    logic close;
    logic empty;
    logic [POSITION_WIDTH-1:0] position;
    logic [BIN_COORD_WIDTH-1:0] box_ymax;
    logic [BIN_COORD_WIDTH-1:0] box_ymin;
    logic [BIN_COORD_WIDTH-1:0] box_xmax;
    logic [BIN_COORD_WIDTH-1:0] box_xmin;
    edge_t [2:0] edges;
  } packet_t;

  localparam int PKT_WIDTH = $bits(packet_t);

  // record words
  localparam int REC_WIDTH = 64;
  localparam logic [1:0] WORD_HEADER = 2'b00;
  localparam logic [1:0] WORD_RUNS = 2'b01;
  localparam logic [1:0] WORD_RAW = 2'b10;
  localparam logic [1:0] WORD_END = 2'b11;

  // credits and queue depths
  localparam int PKT_QUEUE_DEPTH = 8;
  localparam int REC_QUEUE_DEPTH = 8;
  localparam int PRIM_SLOTS = 128;

  // memory ring
  localparam int AXI_ADDR_WIDTH = 32;
  localparam int AXI_DATA_WIDTH = 128;
  localparam int LINE_BYTES = 256;
  localparam int BURST_BEATS = 16;
  localparam int MIN_RING_LINES = 65;
  localparam int BATCH_NUMBER_WIDTH = 16;
  localparam int CREDIT_COUNT_WIDTH = 8;

  // register ring
  localparam int RING_WIDTH = 48;

endpackage
