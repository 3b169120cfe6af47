// Link registers: the configuration registers, the address map, the clear pulses to the lanes and
// the read word, as seen from the ring node. Configuration registers sit on gated clocks and keep
// their values through the link soft reset. A write to either half of a counter clears the counter in
// the lane (and its snapshot in jrx_lane_regs). Status, counters and captures are read in each lane's
// own jrx_lane_regs; the configuration read here is registered the same way, first the selects and then
// a partial word, and the three partial words are ORed into the read word two cycles after the address.
module jrx_link_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              soft_reset,

  // access from the ring node
  input  logic [7:0]        access_address,
  input  logic              access_write,
  input  logic [15:0]       access_write_data,
  input  logic              access_read,
  output logic              access_mapped,
  output logic [15:0]       access_read_data,

  // configuration
  output logic [3:0]        control,
  output logic [7:0]        f_minus1,
  output logic [4:0]        k_minus1,
  output logic [7:0]        words_minus1,
  output logic [7:0]        threshold,
  output logic [1:0][4:0]   lane_id,
  output logic [103:0]      ilas_expect,

  // partial read words of the lanes' registers, index 0 is lane a
  input  logic [1:0][15:0]  lane_read_partial,

  // clear pulses to the lanes
  output logic [1:0]        clear_disparity,
  output logic [1:0]        clear_not_in_table,
  output logic [1:0]        clear_unexpected,
  output logic [1:0]        clear_ilas_error,
  output logic [1:0]        clear_position_error,
  output logic [1:0]        clear_read_alignment_error
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_FRAMING = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_LANE_ID = 8'h03;
  localparam logic [7:0] ADDR_ILAS_EXPECT = 8'h04;
  localparam logic [7:0] ADDR_STATUS_A = 8'h10;

  logic [12:0]      framing;
  logic [9:0]       lane_id_bits;
  logic [5:0]       counter_write;
  logic             read_config;
  logic [3:0]       read_index;
  logic [15:0]      config_data;
  logic [15:0]      config_partial;
  logic [9:0]       words_per_multiframe_x4;

  // configuration registers
  jrx_link_config_reg #(
    .WIDTH(4),
    .RESET_VALUE(4'h6)
  ) u_control (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(access_write && access_address == ADDR_CONTROL),
    .load_data(access_write_data[3:0]),
    .value(control)
  );

  jrx_link_config_reg #(
    .WIDTH(13),
    .RESET_VALUE(13'h1F01)
  ) u_framing (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(access_write && access_address == ADDR_FRAMING),
    .load_data(access_write_data[12:0]),
    .value(framing)
  );

  jrx_link_config_reg #(
    .WIDTH(8),
    .RESET_VALUE(8'h00)
  ) u_threshold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(access_write && access_address == ADDR_THRESHOLD),
    .load_data(access_write_data[7:0]),
    .value(threshold)
  );

  jrx_link_config_reg #(
    .WIDTH(10),
    .RESET_VALUE(10'b00001_00000)
  ) u_lane_id (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(access_write && access_address == ADDR_LANE_ID),
    .load_data({access_write_data[12:8], access_write_data[4:0]}),
    .value(lane_id_bits)
  );

  // ILAS expected octets, two per register, octet 13 is not stored
  for (genvar i = 0; i < 6; i++) begin : g_expect
    jrx_link_config_reg #(
      .WIDTH(16),
      .RESET_VALUE(16'h0000)
    ) u_expect (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(access_write && access_address == ADDR_ILAS_EXPECT + 8'(i)),
      .load_data(access_write_data),
      .value(ilas_expect[16*i+15:16*i])
    );
  end

  jrx_link_config_reg #(
    .WIDTH(8),
    .RESET_VALUE(8'h00)
  ) u_expect_last (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load(access_write && access_address == ADDR_ILAS_EXPECT + 8'd6),
    .load_data(access_write_data[7:0]),
    .value(ilas_expect[103:96])
  );

  assign f_minus1 = framing[7:0];
  assign k_minus1 = framing[12:8];
  assign lane_id[0] = lane_id_bits[4:0];
  assign lane_id[1] = lane_id_bits[9:5];

  // Words per multiframe less one, P = K*F/4. F is a power of two, so K*F is K shifted left once
  // for every bit set in F-1.
  always_comb begin
    words_per_multiframe_x4 = {5'd0, k_minus1} + 10'd1;
    for (int b = 0; b < 8; b++) begin
      if (f_minus1[b]) begin
        words_per_multiframe_x4 = words_per_multiframe_x4 << 1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_minus1 <= 8'd15;
    end else begin
      words_minus1 <= words_per_multiframe_x4[9:2] - 8'd1;
    end
  end

  // Counter clears. Counter i is kind i mod 3 (disparity, not in table, unexpected) of lane i / 3,
  // at address 0x20 + 8 * lane + 2 * kind.
  for (genvar i = 0; i < 6; i++) begin : g_counter
    localparam logic [7:0] ADDRESS = 8'h20 + 8'(8 * (i / 3) + 2 * (i % 3));

    assign counter_write[i] = access_write && access_address[7:1] == ADDRESS[7:1];
  end

  assign clear_disparity = {counter_write[3], counter_write[0]};
  assign clear_not_in_table = {counter_write[4], counter_write[1]};
  assign clear_unexpected = {counter_write[5], counter_write[2]};

  // status write-one-to-clear bits
  for (genvar lane = 0; lane < 2; lane++) begin : g_status
    logic status_write;

    assign status_write = access_write && access_address == ADDR_STATUS_A + 8'(lane);
    assign clear_ilas_error[lane] = status_write & access_write_data[8];
    assign clear_position_error[lane] = status_write & access_write_data[9];
    assign clear_read_alignment_error[lane] = status_write & access_write_data[10];
  end

  // address map
  always_comb begin
    case (access_address[7:4])
      4'h0: access_mapped = access_address[3:0] <= 4'hA;
      4'h1: access_mapped = access_address[3:0] <= 4'h2;
      4'h2: access_mapped = access_address[2:1] != 2'd3;
      4'h3: access_mapped = access_address[2:0] != 3'd7;
      default: access_mapped = 1'b0;
    endcase
  end

  // read selects
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_config <= 1'b0;
      read_index <= 4'd0;
    end else begin
      read_config <= access_address[7:4] == 4'h0;
      read_index <= access_address[3:0];
    end
  end

  // configuration read
  always_comb begin
    case (read_index)
      4'h0: config_data = {12'd0, control};
      4'h1: config_data = {3'd0, framing};
      4'h2: config_data = {8'd0, threshold};
      4'h3: config_data = {3'd0, lane_id_bits[9:5], 3'd0, lane_id_bits[4:0]};
      4'h4: config_data = ilas_expect[15:0];
      4'h5: config_data = ilas_expect[31:16];
      4'h6: config_data = ilas_expect[47:32];
      4'h7: config_data = ilas_expect[63:48];
      4'h8: config_data = ilas_expect[79:64];
      4'h9: config_data = ilas_expect[95:80];
      4'hA: config_data = {8'd0, ilas_expect[103:96]};
      default: config_data = 16'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_partial <= 16'd0;
    end else begin
      config_partial <= read_config ? config_data : 16'd0;
    end
  end

  // combined read word
  assign access_read_data = config_partial | lane_read_partial[0] | lane_read_partial[1];

endmodule
