// Receive path of one lane, from the PHY word to the write port of the elastic buffer. The comma search locks the
// symbol phase, the decoder checks symbols and disparity, and the slot stage puts the first /R/ of the ILAS in
// octet 0. The state machine then checks the ILAS and places each word in the multiframe; data words have /F/ and
// /A/ undone, are descrambled and are written at their multiframe position.
module jrx_lane_rx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         soft_reset,
  input  logic         scan_en,
  input  logic [39:0]  phy_word,
  input  logic         cfg_descramble,
  input  logic [7:0]   cfg_f_minus1,
  input  logic [4:0]   cfg_k_minus1,
  input  logic [4:0]   cfg_lane_id,
  input  logic [103:0] cfg_ilas_expect,
  input  logic [7:0]   cfg_threshold,
  input  logic         clear_disparity,
  input  logic         clear_not_in_table,
  input  logic         clear_unexpected,
  input  logic         clear_ilas_error,
  input  logic         clear_position_error,
  output logic         wr_en,
  output logic [7:0]   wr_addr,
  output logic [31:0]  wr_data,
  output logic [15:0]  wr_marks,
  output logic         wr_first,
  output logic         cgs,
  output logic         ilas_passed,
  output logic         data_phase,
  output logic         ilas_error,
  output logic         position_error,
  output logic [5:0]   align_offset,
  output logic [31:0]  count_disparity,
  output logic [31:0]  count_not_in_table,
  output logic [31:0]  count_unexpected,
  output logic [111:0] ilas_capture
);

  logic        search;
  logic        armed;
  logic [39:0] symbols;
  logic [3:0]  phase;

  logic [31:0] decoded_octets;
  logic [3:0]  decoded_control;
  logic [3:0]  decoded_comma;
  logic [3:0]  decoded_not_in_table;
  logic [3:0]  decoded_disparity_error;

  logic [31:0] aligned_octets;
  logic [3:0]  aligned_control;
  logic [3:0]  aligned_comma;
  logic [3:0]  aligned_not_in_table;
  logic [3:0]  aligned_disparity_error;
  logic        first_r;
  logic [3:0]  next_comma;
  logic [1:0]  slot;
  logic [2:0]  disparity_errors;
  logic [2:0]  not_in_table_errors;
  logic [2:0]  unexpected_errors;

  logic [13:0] frame_product;
  logic [8:0]  octets_per_frame;
  logic [11:0] words_per_multiframe;
  logic [7:0]  multiframe_last;
  logic [5:0]  frame_mask;
  logic        octet_frames;
  logic        pair_frames;

  logic [3:0]  capture_load;
  logic        config_match;

  logic [31:0] sync_octets;
  logic [3:0]  sync_error;
  logic [3:0]  sync_frame_end;
  logic [3:0]  sync_multiframe_end;
  logic [3:0]  sync_replace;
  logic        sync_write;
  logic        sync_first;
  logic [7:0]  sync_address;

  logic [31:0] restored_octets;
  logic [3:0]  restored_error;
  logic [3:0]  restored_frame_end;
  logic [3:0]  restored_multiframe_end;
  logic [3:0]  restored_replaced;
  logic        restored_write;
  logic        restored_first;
  logic [7:0]  restored_address;

  // framing from the configuration, F a power of two
  assign octets_per_frame = 9'(cfg_f_minus1) + 9'd1;

  always_comb begin
    frame_product = '0;
    for (int i = 0; i < 9; i++) begin
      if (octets_per_frame[i]) begin
        frame_product = frame_product | (14'(cfg_k_minus1) + 14'd1) << i;
      end
    end
  end

  assign words_per_multiframe = frame_product[13:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiframe_last <= 8'd15;
      frame_mask <= 6'd0;
      octet_frames <= 1'b0;
      pair_frames <= 1'b1;
    end else begin
      multiframe_last <= 8'(words_per_multiframe - 12'd1);
      frame_mask <= cfg_f_minus1[7:2];
      octet_frames <= cfg_f_minus1 == 8'd0;
      pair_frames <= cfg_f_minus1 == 8'd1;
    end
  end

  // comma search and symbol phase
  jrx_comma_align u_align (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .phy_word(phy_word),
    .search(search),
    .symbols(symbols),
    .phase(phase)
  );

  // 8b/10b decode and running disparity
  jrx_lane_decode u_decode (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .symbols(symbols),
    .octets(decoded_octets),
    .control(decoded_control),
    .comma(decoded_comma),
    .not_in_table(decoded_not_in_table),
    .disparity_error(decoded_disparity_error)
  );

  // symbol slot
  jrx_lane_slot u_slot (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .in_octets(decoded_octets),
    .in_control(decoded_control),
    .in_comma(decoded_comma),
    .in_not_in_table(decoded_not_in_table),
    .in_disparity_error(decoded_disparity_error),
    .search(search),
    .armed(armed),
    .count_enable(cgs),
    .octets(aligned_octets),
    .control(aligned_control),
    .comma(aligned_comma),
    .not_in_table(aligned_not_in_table),
    .disparity_error(aligned_disparity_error),
    .first_r(first_r),
    .next_comma(next_comma),
    .slot(slot),
    .disparity_errors(disparity_errors),
    .not_in_table_errors(not_in_table_errors)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_offset <= '0;
    end else begin
      align_offset <= 6'(phase) + 6'(slot) * 6'd10;
    end
  end

  // lane state, ILAS and multiframe position
  jrx_lane_sync u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .octets(aligned_octets),
    .control(aligned_control),
    .comma(aligned_comma),
    .not_in_table(aligned_not_in_table),
    .disparity_error(aligned_disparity_error),
    .first_r(first_r),
    .next_comma(next_comma),
    .multiframe_last(multiframe_last),
    .frame_mask(frame_mask),
    .octet_frames(octet_frames),
    .pair_frames(pair_frames),
    .config_match(config_match),
    .cfg_threshold(cfg_threshold),
    .disparity_errors(disparity_errors),
    .not_in_table_errors(not_in_table_errors),
    .clear_ilas_error(clear_ilas_error),
    .clear_position_error(clear_position_error),
    .search(search),
    .armed(armed),
    .cgs(cgs),
    .ilas_passed(ilas_passed),
    .ilas_error(ilas_error),
    .position_error(position_error),
    .capture_load(capture_load),
    .unexpected_errors(unexpected_errors),
    .word_octets(sync_octets),
    .word_error(sync_error),
    .word_frame_end(sync_frame_end),
    .word_multiframe_end(sync_multiframe_end),
    .word_replace(sync_replace),
    .word_write(sync_write),
    .word_first(sync_first),
    .word_address(sync_address)
  );

  jrx_lane_ilas u_ilas (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .scan_en(scan_en),
    .load(capture_load),
    .octets(aligned_octets),
    .cfg_lane_id(cfg_lane_id),
    .cfg_ilas_expect(cfg_ilas_expect),
    .capture(ilas_capture),
    .config_match(config_match)
  );

  // error counters
  jrx_lane_counter u_count_disparity (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .scan_en(scan_en),
    .clear(clear_disparity),
    .increment(disparity_errors),
    .count(count_disparity)
  );

  jrx_lane_counter u_count_not_in_table (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .scan_en(scan_en),
    .clear(clear_not_in_table),
    .increment(not_in_table_errors),
    .count(count_not_in_table)
  );

  jrx_lane_counter u_count_unexpected (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .scan_en(scan_en),
    .clear(clear_unexpected),
    .increment(unexpected_errors),
    .count(count_unexpected)
  );

  // replacement undo, descrambling and write
  jrx_lane_restore u_restore (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .cfg_descramble(cfg_descramble),
    .in_octets(sync_octets),
    .in_error(sync_error),
    .in_frame_end(sync_frame_end),
    .in_multiframe_end(sync_multiframe_end),
    .in_replace(sync_replace),
    .in_write(sync_write),
    .in_first(sync_first),
    .in_address(sync_address),
    .octets(restored_octets),
    .error(restored_error),
    .frame_end(restored_frame_end),
    .multiframe_end(restored_multiframe_end),
    .replaced(restored_replaced),
    .write(restored_write),
    .first(restored_first),
    .address(restored_address)
  );

  jrx_descrambler u_descrambler (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .enable(cfg_descramble),
    .in_octets(restored_octets),
    .in_error(restored_error),
    .in_frame_end(restored_frame_end),
    .in_multiframe_end(restored_multiframe_end),
    .in_replaced(restored_replaced),
    .in_write(restored_write),
    .in_first(restored_first),
    .in_address(restored_address),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_marks(wr_marks),
    .wr_first(wr_first)
  );

  // writes happen exactly in the data phase
  assign data_phase = wr_en;

endmodule
