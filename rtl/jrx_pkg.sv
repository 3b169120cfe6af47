package jrx_pkg;

  // 8b/10b control characters
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_4 = 8'h9C;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_7 = 8'hFC;

  // octet marker bits, four per octet in the marker memory
  localparam int MARK_ERROR = 0;
  localparam int MARK_FRAME_END = 1;
  localparam int MARK_MULTIFRAME_END = 2;
  localparam int MARK_REPLACED = 3;

  // ring word header
  localparam logic [1:0] RING_READ = 2'd0;
  localparam logic [1:0] RING_WRITE = 2'd1;
  localparam logic [1:0] RING_RESPONSE = 2'd2;
  localparam logic [2:0] RING_BROADCAST = 3'd7;

endpackage
