package rockjumper_pkg;

  // sizing
  localparam int NUM_LANES = 4;
  localparam int STRIPS = 16;
  localparam int WINDOW = 64;
  localparam int SLOTS = 32;
  localparam int BANKS = 8;
  localparam int FIFO_HOLD_ENTRIES = 232;

  // shift group of each unit
  localparam int GROUP_LINK_RECEIVER = 0;
  localparam int GROUP_CLUSTER_FIFO = 0;
  localparam int GROUP_CLUSTER_ASSEMBLER = 0;
  localparam int GROUP_VALLEY_SCAN = 0;
  localparam int GROUP_CONTROL = 0;
  localparam int GROUP_CHARGE_SPLITTER = 1;
  // two bits a lane, lane 0 lowest, room for six lanes
  localparam logic [11:0] GROUP_CENTROID_LANES = 12'b01_01_10_10_00_00;
  localparam int GROUP_FRAGMENT_COMMIT = 2;
  localparam int GROUP_BANK_CROSSBAR = 2;
  localparam int GROUP_CROSSING_READER = 2;
  localparam int GROUP_OUTPUT_SERIALIZER = 2;

  // register addresses
  localparam logic [6:0] ADDR_VERSION = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_DEPTH = 7'h02;
  localparam logic [6:0] ADDR_LATENCY = 7'h03;
  localparam logic [6:0] ADDR_IDLE_LIMIT = 7'h04;
  localparam logic [6:0] ADDR_STATUS = 7'h05;
  localparam logic [6:0] ADDR_TEST_MODE = 7'h0f;
  localparam logic [6:0] ADDR_LINK_REPAIRS = 7'h10;
  localparam logic [6:0] ADDR_FIFO_DROPS = 7'h11;
  localparam logic [6:0] ADDR_PARTIAL_DROPS = 7'h12;
  localparam logic [6:0] ADDR_WINDOW_DROPS = 7'h13;
  localparam logic [6:0] ADDR_SLOT_DROPS = 7'h14;
  localparam logic [6:0] ADDR_CLUSTERS = 7'h15;
  localparam logic [6:0] ADDR_RECORDS = 7'h16;
  localparam logic [6:0] ADDR_CLIPPED = 7'h17;

  localparam logic [15:0] VERSION = 16'h0100;
  localparam logic [7:0] DEPTH_RESET = 8'd8;
  localparam logic [5:0] LATENCY_RESET = 6'd4;
  localparam logic [15:0] IDLE_LIMIT_RESET = 16'd1000;

  // ordered buffer and output port
  localparam int RECORD_FIFO_DEPTH = 4;
  localparam int BANK_READ_LATENCY = 3;

  // front-end pipeline
  localparam int LANE_LATENCY = 9;

endpackage
