// Capture and check of the 14 link configuration octets of the ILAS. The capture registers are clock-gated per
// word. The check compares octets 0..12 with the expected octets, the lane ID field with the lane's own ID, and
// octet 13 with the checksum over the fields of octets 0..12. The checksum adder tree is pipelined over three
// stages; the capture holds still for at least two multiframes before the result is used at the end of the ILAS.
module jrx_lane_ilas (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_reset,
  input  logic         scan_en,
  input  logic [3:0]   load,
  input  logic [31:0]  octets,
  input  logic [4:0]   cfg_lane_id,
  input  logic [103:0] cfg_ilas_expect,
  output logic [111:0] capture,
  output logic         config_match
);

  logic [3:0]   capture_clk;
  logic [15:0]  capture_first;
  logic [103:0] expected;
  logic [7:0]   field_sum [13];
  logic [7:0]   pair_sum_q [7];
  logic [7:0]   quad_sum_q [4];
  logic [7:0]   checksum;
  logic         expect_match_q;
  logic         checksum_match_q;

  // capture, one clock gate per received word
  for (genvar w = 0; w < 4; w++) begin : g_gate
    jrx_clock_gate u_gate (
      .clk(clk),
      .enable(load[w] || soft_reset),
      .scan_en(scan_en),
      .gated_clk(capture_clk[w])
    );
  end

  always_ff @(posedge capture_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      capture_first <= '0;
    end else begin
      capture_first <= soft_reset ? 16'd0 : octets[31:16];
    end
  end

  assign capture[15:0] = capture_first;

  for (genvar w = 1; w < 4; w++) begin : g_capture
    logic [31:0] held;

    always_ff @(posedge capture_clk[w] or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= soft_reset ? 32'd0 : octets;
      end
    end

    assign capture[32*w - 16 +: 32] = held;
  end

  // expected octets, lane ID from the lane's own register
  assign expected = {cfg_ilas_expect[103:21], cfg_lane_id, cfg_ilas_expect[15:0]};

  // checksum fields
  assign field_sum[0] = capture[7:0];
  assign field_sum[1] = 8'(capture[15:12]) + 8'(capture[11:8]);
  assign field_sum[2] = 8'(capture[22]) + 8'(capture[21]) + 8'(capture[20:16]);
  assign field_sum[3] = 8'(capture[31]) + 8'(capture[28:24]);
  assign field_sum[4] = capture[39:32];
  assign field_sum[5] = 8'(capture[44:40]);
  assign field_sum[6] = capture[55:48];
  assign field_sum[7] = 8'(capture[63:62]) + 8'(capture[60:56]);
  assign field_sum[8] = 8'(capture[71:69]) + 8'(capture[68:64]);
  assign field_sum[9] = 8'(capture[79:77]) + 8'(capture[76:72]);
  assign field_sum[10] = 8'(capture[87]) + 8'(capture[84:80]);
  assign field_sum[11] = capture[95:88];
  assign field_sum[12] = capture[103:96];

  assign checksum = quad_sum_q[0] + quad_sum_q[1] + quad_sum_q[2] + quad_sum_q[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_match_q <= 1'b0;
      checksum_match_q <= 1'b0;
      config_match <= 1'b0;
      for (int i = 0; i < 7; i++) begin
        pair_sum_q[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        quad_sum_q[i] <= '0;
      end
    end else if (soft_reset) begin
      expect_match_q <= 1'b0;
      checksum_match_q <= 1'b0;
      config_match <= 1'b0;
      for (int i = 0; i < 7; i++) begin
        pair_sum_q[i] <= '0;
      end
      for (int i = 0; i < 4; i++) begin
        quad_sum_q[i] <= '0;
      end
    end else begin
      expect_match_q <= capture[103:0] == expected;
      for (int i = 0; i < 6; i++) begin
        pair_sum_q[i] <= field_sum[2*i] + field_sum[2*i + 1];
      end
      pair_sum_q[6] <= field_sum[12];
      for (int i = 0; i < 3; i++) begin
        quad_sum_q[i] <= pair_sum_q[2*i] + pair_sum_q[2*i + 1];
      end
      quad_sum_q[3] <= pair_sum_q[6];
      checksum_match_q <= checksum == capture[111:104];
      config_match <= expect_match_q && checksum_match_q;
    end
  end

endmodule
