// Symbol slot of the lane word. The comma search locks only the symbol phase, so the word boundary is chosen
// here: at the first /R/ after code-group sync the slot moves so that /R/ lands in octet 0, and the word that
// starts with it is flagged. The decoded words run two words ahead of the state machine, so the state machine
// tells us whether the word after its next one is in CGS. Disparity and not-in-table errors are counted on the
// aligned word in the state it is processed in, with the symbols that a move skips or repeats counted once.
module jrx_lane_slot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic [31:0] in_octets,
  input  logic [3:0]  in_control,
  input  logic [3:0]  in_comma,
  input  logic [3:0]  in_not_in_table,
  input  logic [3:0]  in_disparity_error,
  input  logic        search,
  input  logic        armed,
  input  logic        count_enable,
  output logic [31:0] octets,
  output logic [3:0]  control,
  output logic [3:0]  comma,
  output logic [3:0]  not_in_table,
  output logic [3:0]  disparity_error,
  output logic        first_r,
  output logic [3:0]  next_comma,
  output logic [1:0]  slot,
  output logic [2:0]  disparity_errors,
  output logic [2:0]  not_in_table_errors
);

  logic [31:0] previous_octets;
  logic [3:0]  previous_control;
  logic [3:0]  previous_comma;
  logic [3:0]  previous_not_in_table;
  logic [3:0]  previous_disparity_error;

  logic [55:0] octet_pair;
  logic [6:0]  control_pair;
  logic [6:0]  comma_pair;
  logic [6:0]  not_in_table_pair;
  logic [6:0]  disparity_error_pair;

  logic [31:0] octets_d;
  logic [3:0]  control_d;
  logic [3:0]  comma_d;
  logic [3:0]  not_in_table_d;
  logic [3:0]  disparity_error_d;

  logic [3:0]  r_hit;
  logic [1:0]  r_position;
  logic        found_q;
  logic        pending_q;
  logic        take_slot;
  logic [3:0]  repeated;
  logic [3:0]  skipped;
  logic [3:0]  repeated_q;
  logic [3:0]  skipped_not_in_table_q;
  logic [3:0]  skipped_disparity_error_q;
  logic [3:0]  first_not_in_table_q;
  logic [3:0]  first_disparity_error_q;
  logic [3:0]  count_mask;
  logic [3:0]  counted_not_in_table;
  logic [3:0]  counted_disparity_error;
  logic [3:0]  extra_not_in_table;
  logic [3:0]  extra_disparity_error;

  // previous word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_octets <= '0;
      previous_control <= '0;
      previous_comma <= '0;
      previous_not_in_table <= '0;
      previous_disparity_error <= '0;
    end else begin
      previous_octets <= in_octets;
      previous_control <= in_control;
      previous_comma <= in_comma;
      previous_not_in_table <= in_not_in_table;
      previous_disparity_error <= in_disparity_error;
    end
  end

  // word at the slot
  assign octet_pair = {in_octets[23:0], previous_octets};
  assign control_pair = {in_control[2:0], previous_control};
  assign comma_pair = {in_comma[2:0], previous_comma};
  assign not_in_table_pair = {in_not_in_table[2:0], previous_not_in_table};
  assign disparity_error_pair = {in_disparity_error[2:0], previous_disparity_error};

  always_comb begin
    case (slot)
      2'd0: begin
        octets_d = octet_pair[31:0];
        control_d = control_pair[3:0];
        comma_d = comma_pair[3:0];
        not_in_table_d = not_in_table_pair[3:0];
        disparity_error_d = disparity_error_pair[3:0];
      end
      2'd1: begin
        octets_d = octet_pair[39:8];
        control_d = control_pair[4:1];
        comma_d = comma_pair[4:1];
        not_in_table_d = not_in_table_pair[4:1];
        disparity_error_d = disparity_error_pair[4:1];
      end
      2'd2: begin
        octets_d = octet_pair[47:16];
        control_d = control_pair[5:2];
        comma_d = comma_pair[5:2];
        not_in_table_d = not_in_table_pair[5:2];
        disparity_error_d = disparity_error_pair[5:2];
      end
      default: begin
        octets_d = octet_pair[55:24];
        control_d = control_pair[6:3];
        comma_d = comma_pair[6:3];
        not_in_table_d = not_in_table_pair[6:3];
        disparity_error_d = disparity_error_pair[6:3];
      end
    endcase
  end

  // the state machine looks one word ahead for runs of /K/
  assign next_comma = comma_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      octets <= '0;
      control <= '0;
      comma <= '0;
      not_in_table <= '0;
      disparity_error <= '0;
    end else begin
      octets <= octets_d;
      control <= control_d;
      comma <= comma_d;
      not_in_table <= not_in_table_d;
      disparity_error <= disparity_error_d;
    end
  end

  // first /R/ after code-group sync
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      r_hit[s] = in_control[s] && in_octets[8*s +: 8] == jrx_pkg::K28_0;
    end
  end

  always_comb begin
    if (r_hit[0]) begin
      r_position = 2'd0;
    end else if (r_hit[1]) begin
      r_position = 2'd1;
    end else if (r_hit[2]) begin
      r_position = 2'd2;
    end else begin
      r_position = 2'd3;
    end
  end

  // The taken /R/ ends the hold when it reaches the state machine, so a lane that comes back to CGS from a short
  // ILAS can take the next /R/ even though armed never falls.
  assign take_slot = armed && (!found_q || first_r) && !pending_q && (r_hit != 4'd0);

  // symbols that the move repeats (in the word before the /R/ word) or skips (between the two words)
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      repeated[s] = r_position < slot && s >= 4 + int'(r_position) - int'(slot);
      skipped[s] = r_position > slot && s >= int'(slot) && s < int'(r_position);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= 2'd0;
      found_q <= 1'b0;
      pending_q <= 1'b0;
      first_r <= 1'b0;
    end else if (soft_reset) begin
      slot <= 2'd0;
      found_q <= 1'b0;
      pending_q <= 1'b0;
      first_r <= 1'b0;
    end else begin
      if (take_slot) begin
        slot <= r_position;
      end else if (search && !found_q && !pending_q) begin
        slot <= 2'd0;
      end
      found_q <= armed && (take_slot || (found_q && !first_r));
      pending_q <= take_slot;
      first_r <= pending_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      repeated_q <= '0;
      skipped_not_in_table_q <= '0;
      skipped_disparity_error_q <= '0;
      first_not_in_table_q <= '0;
      first_disparity_error_q <= '0;
    end else if (soft_reset) begin
      repeated_q <= '0;
      skipped_not_in_table_q <= '0;
      skipped_disparity_error_q <= '0;
      first_not_in_table_q <= '0;
      first_disparity_error_q <= '0;
    end else begin
      repeated_q <= take_slot ? repeated : 4'd0;
      skipped_not_in_table_q <= take_slot ? in_not_in_table & skipped : 4'd0;
      skipped_disparity_error_q <= take_slot ? in_disparity_error & skipped : 4'd0;
      first_not_in_table_q <= skipped_not_in_table_q;
      first_disparity_error_q <= skipped_disparity_error_q;
    end
  end

  // error counts, one per symbol. A symbol repeated by the move counts in the /R/ word, and a skipped one is
  // added to it.
  assign count_mask = pending_q ? ~repeated_q : 4'b1111;
  assign counted_not_in_table = not_in_table & count_mask;
  assign counted_disparity_error = disparity_error & count_mask;
  assign extra_not_in_table = first_r ? first_not_in_table_q : 4'd0;
  assign extra_disparity_error = first_r ? first_disparity_error_q : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity_errors <= '0;
      not_in_table_errors <= '0;
    end else if (soft_reset || !count_enable) begin
      disparity_errors <= '0;
      not_in_table_errors <= '0;
    end else begin
      disparity_errors <= 3'(counted_disparity_error[0]) + 3'(counted_disparity_error[1]) + 3'(counted_disparity_error[2]) + 3'(counted_disparity_error[3])
                        + 3'(extra_disparity_error[0]) + 3'(extra_disparity_error[1]) + 3'(extra_disparity_error[2]) + 3'(extra_disparity_error[3]);
      not_in_table_errors <= 3'(counted_not_in_table[0]) + 3'(counted_not_in_table[1]) + 3'(counted_not_in_table[2]) + 3'(counted_not_in_table[3])
                           + 3'(extra_not_in_table[0]) + 3'(extra_not_in_table[1]) + 3'(extra_not_in_table[2]) + 3'(extra_not_in_table[3]);
    end
  end

endmodule
