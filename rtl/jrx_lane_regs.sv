// One lane's share of the link registers' read side: the counter snapshots and a registered partial
// read word for the lane's status byte, its counters and its ILAS capture. It sits in the lane's own
// band, so that only the 16-bit partial word and the ring node's access signals cross the SRAM stack.
// The selects are registered first and the partial word one cycle later, so the word is zero unless
// this lane's registers are addressed and reaches the link registers two cycles after the address.
// Reading a counter's low half copies its high half into the snapshot, which the high address
// returns; a write to either half clears the snapshot.
module jrx_lane_regs #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_reset,

  // access from the ring node
  input  logic [7:0]   access_address,
  input  logic         access_write,
  input  logic         access_read,

  // lane status
  input  logic         cgs,
  input  logic         ilas_passed,
  input  logic         data_phase,
  input  logic         ready,
  input  logic         released,
  input  logic         ilas_error,
  input  logic         position_error,
  input  logic         read_alignment_error,
  input  logic [5:0]   align_offset,
  input  logic [31:0]  count_disparity,
  input  logic [31:0]  count_not_in_table,
  input  logic [31:0]  count_unexpected,
  input  logic [111:0] ilas_capture,

  // partial read word, zero unless this lane's registers are read
  output logic [15:0]  read_partial
);

  localparam logic [7:0] ADDR_STATUS = 8'h10 + 8'(LANE);
  localparam logic [7:0] ADDR_OFFSETS = 8'h12;
  localparam logic [7:0] ADDR_COUNTERS = 8'h20 + 8'(8 * LANE);
  localparam logic [7:0] ADDR_CAPTURE = 8'h30 + 8'(8 * LANE);

  logic [95:0] count;
  logic [47:0] snapshot;
  logic        read_status;
  logic        read_offsets;
  logic        read_counter;
  logic        read_capture;
  logic [2:0]  read_index;
  logic [15:0] status_data;
  logic [15:0] counter_data;
  logic [15:0] capture_data;

  // Counter k is kind k (disparity, not in table, unexpected) at ADDR_COUNTERS + 2 * k.
  assign count = {count_unexpected, count_not_in_table, count_disparity};

  for (genvar k = 0; k < 3; k++) begin : g_snapshot
    localparam logic [7:0] ADDRESS = ADDR_COUNTERS + 8'(2 * k);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        snapshot[16*k+15:16*k] <= 16'd0;
      end else if (soft_reset || (access_write && access_address[7:1] == ADDRESS[7:1])) begin
        snapshot[16*k+15:16*k] <= 16'd0;
      end else if (access_read && access_address == ADDRESS) begin
        snapshot[16*k+15:16*k] <= count[32*k+31:32*k+16];
      end
    end
  end

  // read selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_status <= 1'b0;
      read_offsets <= 1'b0;
      read_counter <= 1'b0;
      read_capture <= 1'b0;
      read_index <= 3'd0;
    end else begin
      read_status <= access_address == ADDR_STATUS;
      read_offsets <= access_address == ADDR_OFFSETS;
      read_counter <= access_address[7:3] == ADDR_COUNTERS[7:3];
      read_capture <= access_address[7:3] == ADDR_CAPTURE[7:3];
      read_index <= access_address[2:0];
    end
  end

  // STATUS of this lane, and this lane's byte of the offsets register
  always_comb begin
    status_data = 16'd0;
    if (read_status) begin
      status_data = {5'd0, read_alignment_error, position_error, ilas_error, 3'd0, released, ready, data_phase, ilas_passed, cgs};
    end else if (read_offsets) begin
      status_data[8*LANE +: 6] = align_offset;
    end
  end

  always_comb begin
    case (read_index)
      3'd0: counter_data = count[15:0];
      3'd1: counter_data = snapshot[15:0];
      3'd2: counter_data = count[47:32];
      3'd3: counter_data = snapshot[31:16];
      3'd4: counter_data = count[79:64];
      default: counter_data = snapshot[47:32];
    endcase
  end

  always_comb begin
    case (read_index)
      3'd0: capture_data = ilas_capture[15:0];
      3'd1: capture_data = ilas_capture[31:16];
      3'd2: capture_data = ilas_capture[47:32];
      3'd3: capture_data = ilas_capture[63:48];
      3'd4: capture_data = ilas_capture[79:64];
      3'd5: capture_data = ilas_capture[95:80];
      default: capture_data = ilas_capture[111:96];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_partial <= 16'd0;
    end else begin
      read_partial <= status_data | (read_counter ? counter_data : 16'd0) | (read_capture ? capture_data : 16'd0);
    end
  end

endmodule
