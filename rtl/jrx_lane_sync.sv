// Lane state machine, multiframe position and character checks. The lane hunts for a comma, checks for four
// consecutive /K/, waits in code-group sync for the first /R/, checks the four ILAS multiframes and then passes
// data. From the /R/ on every word has a position in the multiframe, which gives the frame and multiframe ends,
// the places of /R/ /Q/ /A/ in the ILAS and the places where /F/ and /A/ may replace data.
module jrx_lane_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  // aligned word
  input  logic [31:0] octets,
  input  logic [3:0]  control,
  input  logic [3:0]  comma,
  input  logic [3:0]  not_in_table,
  input  logic [3:0]  disparity_error,
  input  logic        first_r,
  input  logic [3:0]  next_comma,

  // framing
  input  logic [7:0]  multiframe_last,
  input  logic [5:0]  frame_mask,
  input  logic        octet_frames,
  input  logic        pair_frames,

  input  logic        config_match,
  input  logic [7:0]  cfg_threshold,
  input  logic [2:0]  disparity_errors,
  input  logic [2:0]  not_in_table_errors,
  input  logic        clear_ilas_error,
  input  logic        clear_position_error,

  // state
  output logic        search,
  output logic        armed,
  output logic        cgs,
  output logic        ilas_passed,
  output logic        ilas_error,
  output logic        position_error,
  output logic [3:0]  capture_load,
  output logic [2:0]  unexpected_errors,

  // word to the replacement stage
  output logic [31:0] word_octets,
  output logic [3:0]  word_error,
  output logic [3:0]  word_frame_end,
  output logic [3:0]  word_multiframe_end,
  output logic [3:0]  word_replace,
  output logic        word_write,
  output logic        word_first,
  output logic [7:0]  word_address
);

  typedef enum logic [2:0] {
    HUNT  = 3'd0,
    CHECK = 3'd1,
    CGS   = 3'd2,
    ILAS  = 3'd3,
    DATA  = 3'd4,
    FAIL  = 3'd5
  } lane_state_t;

  lane_state_t state_q;
  lane_state_t state_d;

  logic [2:0]  previous_comma;
  logic [9:0]  comma_run;
  logic [3:0]  in_run;
  logic        run_of_four;
  logic [6:0]  comma_ahead;
  logic        run_of_four_next;

  logic [3:0]  is_r;
  logic [3:0]  is_a;
  logic [3:0]  is_q;
  logic [3:0]  is_f;

  logic [7:0]  address_q;
  logic [1:0]  multiframe_q;
  logic [7:0]  address;
  logic [1:0]  multiframe;
  logic        ilas_word;
  logic        data_word;
  logic        framed;
  logic        last_word;
  logic        frame_last_word;
  logic [3:0]  multiframe_end;
  logic [3:0]  frame_end;
  logic [3:0]  r_place;
  logic [3:0]  q_place;
  logic [3:0]  allowed_ilas;
  logic [3:0]  allowed_data;
  logic [3:0]  unexpected;
  logic [3:0]  misplaced;
  logic        ilas_word_bad;
  logic        ilas_bad_q;
  logic        ilas_end;
  logic        ilas_fail;
  logic        first_data_q;

  logic [7:0]  resync_q;
  logic [4:0]  resync_increment;
  logic [8:0]  resync_sum;
  logic        threshold_hit;
  logic        entered_cgs_q;

  // character classes
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      is_r[s] = control[s] && octets[8*s +: 8] == jrx_pkg::K28_0;
      is_a[s] = control[s] && octets[8*s +: 8] == jrx_pkg::K28_3;
      is_q[s] = control[s] && octets[8*s +: 8] == jrx_pkg::K28_4;
      is_f[s] = control[s] && octets[8*s +: 8] == jrx_pkg::K28_7;
    end
  end

  // runs of /K/ over the previous, current and next word
  assign comma_run = {next_comma[2:0], comma, previous_comma};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      in_run[s] = 1'b0;
      for (int a = 0; a < 4; a++) begin
        if (comma_run[s + a +: 4] == 4'b1111) begin
          in_run[s] = 1'b1;
        end
      end
    end
  end

  // a run of four that ends in this word
  always_comb begin
    run_of_four = 1'b0;
    for (int a = 0; a < 4; a++) begin
      if (comma_run[a +: 4] == 4'b1111) begin
        run_of_four = 1'b1;
      end
    end
  end

  // a run of four that ends in the next word
  assign comma_ahead = {next_comma, comma[3:1]};

  always_comb begin
    run_of_four_next = 1'b0;
    for (int a = 0; a < 4; a++) begin
      if (comma_ahead[a +: 4] == 4'b1111) begin
        run_of_four_next = 1'b1;
      end
    end
  end

  // multiframe position
  assign address = first_r ? 8'd0 : address_q;
  assign multiframe = first_r ? 2'd0 : multiframe_q;
  assign ilas_word = state_q == ILAS || (state_q == CGS && first_r);
  assign data_word = state_q == DATA;
  assign framed = ilas_word || data_word;
  assign last_word = address == multiframe_last;
  assign frame_last_word = (address[5:0] & frame_mask) == frame_mask;

  always_comb begin
    multiframe_end = 4'b0000;
    frame_end = 4'b0000;
    if (framed) begin
      multiframe_end = {last_word, 3'b000};
      if (octet_frames) begin
        frame_end = 4'b1111;
      end else if (pair_frames) begin
        frame_end = 4'b1010;
      end else begin
        frame_end = {frame_last_word, 3'b000};
      end
    end
  end

  assign r_place = {3'b000, address == 8'd0};
  assign q_place = {2'b00, address == 8'd0 && multiframe == 2'd1, 1'b0};

  // character checks
  assign allowed_ilas = (is_r & r_place) | (is_q & q_place) | (is_a & multiframe_end);
  assign allowed_data = (is_f & frame_end & ~multiframe_end) | (is_a & multiframe_end);

  always_comb begin
    unexpected = 4'b0000;
    misplaced = 4'b0000;
    if (ilas_word) begin
      unexpected = control & ~allowed_ilas & ~in_run;
      misplaced = (is_r & ~r_place) | (is_a & ~multiframe_end);
    end else if (data_word) begin
      unexpected = control & ~allowed_data & ~in_run;
      misplaced = is_r | (is_a & ~multiframe_end);
    end
  end

  assign ilas_word_bad = ((r_place & ~is_r) != 4'd0)
                      || ((q_place & ~is_q) != 4'd0)
                      || ((multiframe_end & ~is_a) != 4'd0)
                      || ((is_r & ~r_place) != 4'd0)
                      || ((is_q & ~q_place) != 4'd0)
                      || ((is_a & ~multiframe_end) != 4'd0);

  assign ilas_end = ilas_word && multiframe == 2'd3 && last_word;
  assign ilas_fail = ilas_bad_q || ilas_word_bad || !config_match;

  // configuration octets 0..13 are octets 2..15 of the second multiframe
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      capture_load[w] = ilas_word && multiframe == 2'd1 && address == 8'(w);
    end
  end

  // resync threshold
  assign threshold_hit = cfg_threshold != 8'd0 && resync_q >= cfg_threshold;

  // state
  always_comb begin
    state_d = state_q;
    case (state_q)
      HUNT, FAIL: begin
        if (comma != 4'd0) begin
          state_d = CHECK;
        end
      end
      CHECK: begin
        if (run_of_four) begin
          state_d = CGS;
        end
      end
      CGS: begin
        if (threshold_hit) begin
          state_d = FAIL;
        end else if (first_r) begin
          state_d = ILAS;
        end
      end
      ILAS: begin
        if (threshold_hit) begin
          state_d = FAIL;
        end else if (run_of_four) begin
          state_d = CGS;
        end else if (ilas_end && ilas_fail) begin
          state_d = FAIL;
        end else if (ilas_end) begin
          state_d = DATA;
        end
      end
      DATA: begin
        if (threshold_hit) begin
          state_d = FAIL;
        end else if (run_of_four) begin
          state_d = CGS;
        end
      end
      default: begin
        state_d = HUNT;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= HUNT;
      previous_comma <= '0;
      address_q <= '0;
      multiframe_q <= '0;
      ilas_bad_q <= 1'b0;
      first_data_q <= 1'b0;
      ilas_passed <= 1'b0;
      ilas_error <= 1'b0;
      position_error <= 1'b0;
    end else if (soft_reset) begin
      state_q <= HUNT;
      previous_comma <= '0;
      address_q <= '0;
      multiframe_q <= '0;
      ilas_bad_q <= 1'b0;
      first_data_q <= 1'b0;
      ilas_passed <= 1'b0;
      ilas_error <= 1'b0;
      position_error <= 1'b0;
    end else begin
      state_q <= state_d;
      previous_comma <= comma[3:1];
      if (framed) begin
        address_q <= last_word ? 8'd0 : address + 8'd1;
        multiframe_q <= multiframe + 2'(last_word);
      end
      if (ilas_word) begin
        ilas_bad_q <= (ilas_bad_q && !first_r) || ilas_word_bad;
      end
      first_data_q <= state_q == ILAS && state_d == DATA;
      if (state_q == CGS && state_d == ILAS) begin
        ilas_passed <= 1'b0;
      end else if (state_q == ILAS && ilas_end && state_d != CGS) begin
        ilas_passed <= state_d == DATA;
      end
      if (state_q == ILAS && state_d == FAIL && ilas_end && !threshold_hit) begin
        ilas_error <= 1'b1;
      end else if (clear_ilas_error) begin
        ilas_error <= 1'b0;
      end
      if (misplaced != 4'd0) begin
        position_error <= 1'b1;
      end else if (clear_position_error) begin
        position_error <= 1'b0;
      end
    end
  end

  // separate error count for the threshold, cleared on entering code-group sync
  assign resync_increment = 5'(disparity_errors) + 5'(not_in_table_errors) + 5'(unexpected_errors);
  assign resync_sum = 9'(resync_q) + 9'(resync_increment);

  // The counts arrive a cycle after their word, so those of the word that entered CGS are left out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_q <= '0;
      entered_cgs_q <= 1'b0;
    end else if (soft_reset) begin
      resync_q <= '0;
      entered_cgs_q <= 1'b0;
    end else begin
      entered_cgs_q <= state_d == CGS && state_q != CGS;
      if (state_q == HUNT || state_q == CHECK || state_q == FAIL || (state_d == CGS && state_q != CGS)) begin
        resync_q <= '0;
      end else if (!entered_cgs_q) begin
        resync_q <= resync_sum[8] ? 8'hFF : resync_sum[7:0];
      end
    end
  end

  // word to the replacement stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_octets <= '0;
      word_error <= '0;
      word_frame_end <= '0;
      word_multiframe_end <= '0;
      word_replace <= '0;
      word_write <= 1'b0;
      word_first <= 1'b0;
      word_address <= '0;
      unexpected_errors <= '0;
    end else if (soft_reset) begin
      word_octets <= '0;
      word_error <= '0;
      word_frame_end <= '0;
      word_multiframe_end <= '0;
      word_replace <= '0;
      word_write <= 1'b0;
      word_first <= 1'b0;
      word_address <= '0;
      unexpected_errors <= '0;
    end else begin
      word_octets <= octets;
      word_error <= not_in_table | disparity_error | unexpected;
      word_frame_end <= frame_end;
      word_multiframe_end <= multiframe_end;
      word_replace <= data_word ? allowed_data : 4'd0;
      word_write <= data_word;
      word_first <= data_word && first_data_q;
      word_address <= address;
      unexpected_errors <= 3'(unexpected[0]) + 3'(unexpected[1]) + 3'(unexpected[2]) + 3'(unexpected[3]);
    end
  end

  // The slot stage looks two words ahead, so it is armed when the word after the next one will be taken in CGS.
  assign search = state_q == HUNT || state_q == CHECK || state_q == FAIL;
  assign armed = state_d == CGS
              || ((state_d == CHECK || state_d == ILAS || state_d == DATA) && run_of_four_next);
  assign cgs = state_q == CGS || state_q == ILAS || state_q == DATA;

endmodule
