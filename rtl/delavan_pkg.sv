package delavan_pkg;

  // sizing
  localparam int ROW_LANES = 4;

  // fixed unit latencies, in clk_core cycles
  localparam int COLUMN_LATENCY = 6;
  localparam int ROW_LANE_INTERVAL = 6;

  // packet tags in in_data[31:24] of a header beat
  localparam logic [7:0] TAG_FRAME = 8'hA5;
  localparam logic [7:0] TAG_CONFIG = 8'hC3;

  localparam int FRAME_ROWS = 32;
  localparam int FRAME_COLUMNS = 256;
  localparam int INFO_ROWS = 21;
  localparam int INFO_COLUMNS = 239;
  localparam int SLOTS = 4;

endpackage
