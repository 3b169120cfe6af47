module jrx_link (
  input  logic        link_clk,
  input  logic        rst_n,

  // PHY words, bit 0 received first
  input  logic [39:0] phy_a,
  input  logic [39:0] phy_b,

  // release
  input  logic        rel_strobe,
  input  logic        rel_enable,

  // lane outputs
  output logic [31:0] lane_a_data,
  output logic [3:0]  lane_a_err,
  output logic [31:0] lane_b_data,
  output logic [3:0]  lane_b_err,
  output logic [1:0]  lane_valid,

  // status
  output logic [1:0]  stat_ready,
  output logic        stat_sync_req,

  // configuration ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // One two-lane link: PHY input registers, the two lane receivers writing their elastic buffers, the
  // read side that releases both buffers on the top's strobe, and the ring node with the link's
  // registers. A disabled lane has its clock stopped from the PHY register to the buffers. The soft
  // reset clears everything except the ring node and the configuration, synchronously.

  logic          reset_n;
  logic          soft_reset;
  logic [3:0]    control;
  logic [7:0]    f_minus1;
  logic [4:0]    k_minus1;
  logic [7:0]    words_minus1;
  logic [7:0]    threshold;
  logic [1:0][4:0] lane_id;
  logic [103:0]  ilas_expect;

  logic          clk_a;
  logic          clk_b;
  logic [39:0]   phy_word_a;
  logic [39:0]   phy_word_b;

  logic          wr_en_a;
  logic [7:0]    wr_addr_a;
  logic [31:0]   wr_data_a;
  logic [15:0]   wr_marks_a;
  logic          wr_first_a;
  logic          wr_en_b;
  logic [7:0]    wr_addr_b;
  logic [31:0]   wr_data_b;
  logic [15:0]   wr_marks_b;
  logic          wr_first_b;

  logic [1:0]    cgs;
  logic [1:0]    ilas_passed;
  logic [1:0]    data_phase;
  logic [1:0]    ilas_error;
  logic [1:0]    position_error;
  logic [1:0][5:0] align_offset;
  logic [1:0][31:0] count_disparity;
  logic [1:0][31:0] count_not_in_table;
  logic [1:0][31:0] count_unexpected;
  logic [1:0][111:0] ilas_capture;

  logic [1:0]    clear_disparity;
  logic [1:0]    clear_not_in_table;
  logic [1:0]    clear_unexpected;
  logic [1:0]    clear_ilas_error;
  logic [1:0]    clear_position_error;
  logic [1:0]    clear_read_alignment_error;

  logic          release_strobe;
  logic          release_enable;
  logic          rd_en_a;
  logic [7:0]    rd_addr_a;
  logic [31:0]   rd_data_a;
  logic [15:0]   rd_marks_a;
  logic          rd_en_b;
  logic [7:0]    rd_addr_b;
  logic [31:0]   rd_data_b;
  logic [15:0]   rd_marks_b;
  logic [1:0]    released;
  logic [1:0]    read_alignment_error;

  logic [7:0]    access_address;
  logic          access_write;
  logic [15:0]   access_write_data;
  logic          access_read;
  logic          access_mapped;
  logic [15:0]   access_read_data;
  logic [1:0][15:0] lane_read_partial;

  // reset
  jrx_reset_retime u_reset (
    .clk(link_clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(reset_n)
  );

  // The soft reset is held off in test mode, so that no scan cell can clear the link during shift.
  assign soft_reset = control[0] & ~test_mode;

  // Lane clocks. They are open during both resets, the asynchronous one so that the lane is clocked
  // into its reset state even in a simulator that sees no reset edge at time zero.
  jrx_clock_gate u_gate_a (
    .clk(link_clk),
    .enable(control[1] | soft_reset | ~reset_n),
    .scan_en(scan_en),
    .gated_clk(clk_a)
  );

  jrx_clock_gate u_gate_b (
    .clk(link_clk),
    .enable(control[2] | soft_reset | ~reset_n),
    .scan_en(scan_en),
    .gated_clk(clk_b)
  );

  // PHY input registers
  always_ff @(posedge clk_a or negedge reset_n) begin
    if (!reset_n) begin
      phy_word_a <= 40'd0;
    end else begin
      phy_word_a <= phy_a;
    end
  end

  always_ff @(posedge clk_b or negedge reset_n) begin
    if (!reset_n) begin
      phy_word_b <= 40'd0;
    end else begin
      phy_word_b <= phy_b;
    end
  end

  // lane receivers
  jrx_lane_rx u_lane_a (
    .clk(clk_a),
    .rst_n(reset_n),
    .soft_reset(soft_reset),
    .scan_en(scan_en),
    .phy_word(phy_word_a),
    .cfg_descramble(control[3]),
    .cfg_f_minus1(f_minus1),
    .cfg_k_minus1(k_minus1),
    .cfg_lane_id(lane_id[0]),
    .cfg_ilas_expect(ilas_expect),
    .cfg_threshold(threshold),
    .clear_disparity(clear_disparity[0]),
    .clear_not_in_table(clear_not_in_table[0]),
    .clear_unexpected(clear_unexpected[0]),
    .clear_ilas_error(clear_ilas_error[0]),
    .clear_position_error(clear_position_error[0]),
    .wr_en(wr_en_a),
    .wr_addr(wr_addr_a),
    .wr_data(wr_data_a),
    .wr_marks(wr_marks_a),
    .wr_first(wr_first_a),
    .cgs(cgs[0]),
    .ilas_passed(ilas_passed[0]),
    .data_phase(data_phase[0]),
    .ilas_error(ilas_error[0]),
    .position_error(position_error[0]),
    .align_offset(align_offset[0]),
    .count_disparity(count_disparity[0]),
    .count_not_in_table(count_not_in_table[0]),
    .count_unexpected(count_unexpected[0]),
    .ilas_capture(ilas_capture[0])
  );

  jrx_lane_rx u_lane_b (
    .clk(clk_b),
    .rst_n(reset_n),
    .soft_reset(soft_reset),
    .scan_en(scan_en),
    .phy_word(phy_word_b),
    .cfg_descramble(control[3]),
    .cfg_f_minus1(f_minus1),
    .cfg_k_minus1(k_minus1),
    .cfg_lane_id(lane_id[1]),
    .cfg_ilas_expect(ilas_expect),
    .cfg_threshold(threshold),
    .clear_disparity(clear_disparity[1]),
    .clear_not_in_table(clear_not_in_table[1]),
    .clear_unexpected(clear_unexpected[1]),
    .clear_ilas_error(clear_ilas_error[1]),
    .clear_position_error(clear_position_error[1]),
    .wr_en(wr_en_b),
    .wr_addr(wr_addr_b),
    .wr_data(wr_data_b),
    .wr_marks(wr_marks_b),
    .wr_first(wr_first_b),
    .cgs(cgs[1]),
    .ilas_passed(ilas_passed[1]),
    .data_phase(data_phase[1]),
    .ilas_error(ilas_error[1]),
    .position_error(position_error[1]),
    .align_offset(align_offset[1]),
    .count_disparity(count_disparity[1]),
    .count_not_in_table(count_not_in_table[1]),
    .count_unexpected(count_unexpected[1]),
    .ilas_capture(ilas_capture[1])
  );

  // Elastic buffers. They run on the lane clocks, the same as the write registers that feed them, and
  // the write port takes the lane receiver's registers directly because hold delay cells go there.
  jrx_ram_256x32 u_data_a (
    .clk(clk_a),
    .wr_en(wr_en_a),
    .wr_addr(wr_addr_a),
    .wr_data(wr_data_a),
    .rd_en(rd_en_a),
    .rd_addr(rd_addr_a),
    .rd_data(rd_data_a)
  );

  jrx_ram_256x16 u_marks_a (
    .clk(clk_a),
    .wr_en(wr_en_a),
    .wr_addr(wr_addr_a),
    .wr_data(wr_marks_a),
    .rd_en(rd_en_a),
    .rd_addr(rd_addr_a),
    .rd_data(rd_marks_a)
  );

  jrx_ram_256x32 u_data_b (
    .clk(clk_b),
    .wr_en(wr_en_b),
    .wr_addr(wr_addr_b),
    .wr_data(wr_data_b),
    .rd_en(rd_en_b),
    .rd_addr(rd_addr_b),
    .rd_data(rd_data_b)
  );

  jrx_ram_256x16 u_marks_b (
    .clk(clk_b),
    .wr_en(wr_en_b),
    .wr_addr(wr_addr_b),
    .wr_data(wr_marks_b),
    .rd_en(rd_en_b),
    .rd_addr(rd_addr_b),
    .rd_data(rd_marks_b)
  );

  // Lane ready rises at the edge that writes word 0 of the first data multiframe. A disabled lane is
  // never ready, since its receiver is frozen with whatever state it had.
  always_ff @(posedge link_clk or negedge reset_n) begin
    if (!reset_n) begin
      stat_ready <= 2'b00;
      stat_sync_req <= 1'b1;
    end else begin
      stat_ready[0] <= ~soft_reset & control[1] & ((wr_en_a & wr_first_a) | (stat_ready[0] & data_phase[0]));
      stat_ready[1] <= ~soft_reset & control[2] & ((wr_en_b & wr_first_b) | (stat_ready[1] & data_phase[1]));
      stat_sync_req <= soft_reset | (control[1] & ~cgs[0]) | (control[2] & ~cgs[1]);
    end
  end

  // release input registers
  always_ff @(posedge link_clk or negedge reset_n) begin
    if (!reset_n) begin
      release_strobe <= 1'b0;
      release_enable <= 1'b0;
    end else begin
      release_strobe <= rel_strobe;
      release_enable <= rel_enable;
    end
  end

  // Buffer read and lane outputs. The enable bit stops the lane's clock at the next edge, a cycle
  // before its ready register falls, so it also stops the read at once.
  jrx_lane_read u_read_a (
    .clk(link_clk),
    .rst_n(reset_n),
    .soft_reset(soft_reset),
    .rel_strobe(release_strobe),
    .rel_enable(release_enable),
    .ready(stat_ready[0] & control[1]),
    .f_minus1(f_minus1),
    .words_minus1(words_minus1),
    .rd_en(rd_en_a),
    .rd_addr(rd_addr_a),
    .rd_data(rd_data_a),
    .rd_marks(rd_marks_a),
    .lane_data(lane_a_data),
    .lane_err(lane_a_err),
    .lane_valid(lane_valid[0]),
    .released(released[0]),
    .clear_alignment_error(clear_read_alignment_error[0]),
    .alignment_error(read_alignment_error[0])
  );

  jrx_lane_read u_read_b (
    .clk(link_clk),
    .rst_n(reset_n),
    .soft_reset(soft_reset),
    .rel_strobe(release_strobe),
    .rel_enable(release_enable),
    .ready(stat_ready[1] & control[2]),
    .f_minus1(f_minus1),
    .words_minus1(words_minus1),
    .rd_en(rd_en_b),
    .rd_addr(rd_addr_b),
    .rd_data(rd_data_b),
    .rd_marks(rd_marks_b),
    .lane_data(lane_b_data),
    .lane_err(lane_b_err),
    .lane_valid(lane_valid[1]),
    .released(released[1]),
    .clear_alignment_error(clear_read_alignment_error[1]),
    .alignment_error(read_alignment_error[1])
  );

  // ring node and registers
  jrx_ring_node u_ring (
    .clk(link_clk),
    .rst_n(reset_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_address(access_address),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .access_read(access_read),
    .access_mapped(access_mapped),
    .access_read_data(access_read_data)
  );

  jrx_link_regs u_regs (
    .clk(link_clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .soft_reset(soft_reset),
    .access_address(access_address),
    .access_write(access_write),
    .access_write_data(access_write_data),
    .access_read(access_read),
    .access_mapped(access_mapped),
    .access_read_data(access_read_data),
    .control(control),
    .f_minus1(f_minus1),
    .k_minus1(k_minus1),
    .words_minus1(words_minus1),
    .threshold(threshold),
    .lane_id(lane_id),
    .ilas_expect(ilas_expect),
    .lane_read_partial(lane_read_partial),
    .clear_disparity(clear_disparity),
    .clear_not_in_table(clear_not_in_table),
    .clear_unexpected(clear_unexpected),
    .clear_ilas_error(clear_ilas_error),
    .clear_position_error(clear_position_error),
    .clear_read_alignment_error(clear_read_alignment_error)
  );

  // lane a's registers, in lane a's band
  jrx_lane_regs #(
    .LANE(0)
  ) u_regs_a (
    .clk(link_clk),
    .rst_n(reset_n),
    .soft_reset(soft_reset),
    .access_address(access_address),
    .access_write(access_write),
    .access_read(access_read),
    .cgs(cgs[0]),
    .ilas_passed(ilas_passed[0]),
    .data_phase(data_phase[0]),
    .ready(stat_ready[0]),
    .released(released[0]),
    .ilas_error(ilas_error[0]),
    .position_error(position_error[0]),
    .read_alignment_error(read_alignment_error[0]),
    .align_offset(align_offset[0]),
    .count_disparity(count_disparity[0]),
    .count_not_in_table(count_not_in_table[0]),
    .count_unexpected(count_unexpected[0]),
    .ilas_capture(ilas_capture[0]),
    .read_partial(lane_read_partial[0])
  );

  // lane b's registers, in lane b's band
  jrx_lane_regs #(
    .LANE(1)
  ) u_regs_b (
    .clk(link_clk),
    .rst_n(reset_n),
    .soft_reset(soft_reset),
    .access_address(access_address),
    .access_write(access_write),
    .access_read(access_read),
    .cgs(cgs[1]),
    .ilas_passed(ilas_passed[1]),
    .data_phase(data_phase[1]),
    .ready(stat_ready[1]),
    .released(released[1]),
    .ilas_error(ilas_error[1]),
    .position_error(position_error[1]),
    .read_alignment_error(read_alignment_error[1]),
    .align_offset(align_offset[1]),
    .count_disparity(count_disparity[1]),
    .count_not_in_table(count_not_in_table[1]),
    .count_unexpected(count_unexpected[1]),
    .ilas_capture(ilas_capture[1]),
    .read_partial(lane_read_partial[1])
  );

  // Scan chains are stitched by the flow.
  assign scan_out = 4'd0;

endmodule
