// Release controller: gap measurement, release decision and the rel_enable registers.
// A lane's gap is read from a down-counter that runs in step with the strobe, so the capture cycle
// gives it directly (4 in the strobe cycle, then 3, 2, 1, P, P-1 and so on). Four cycles after each
// strobe the controller decides: at start-up every enabled lane must show a gap in [2, P-2], and on a
// partial resync each lane of the link must come back within one word of its reference gap. A capture
// counts only on a rise of stat_ready at least 4P cycles after the link's SYNC~ rose, because a word 0 that
// comes earlier was sent before the transmitter saw SYNC~ low and belongs to a cancelled bring-up.
module jrx_release (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [7:0]      stat_ready,
  input  logic [3:0]      stat_sync_req,
  input  logic            enable,
  input  logic [7:0]      lane_mask,
  input  logic            restart,
  input  logic            reconfigure,
  input  logic            strobe_next,
  input  logic            rel_strobe,
  input  logic [8:0]      multiframe_words,
  input  logic [8:0]      multiframe_words_plus1,
  input  logic [8:0]      multiframe_words_minus2,
  input  logic [3:0]      sync_high,
  input  logic [7:0]      gap_error_clear,
  output logic [7:0]      ready_q,
  output logic [3:0]      sync_req_q,
  output logic [3:0]      link_fall,
  output logic [3:0]      rel_enable,
  output logic            running,
  output logic [7:0][8:0] gap,
  output logic [7:0][8:0] gap_ref,
  output logic [7:0]      gap_ref_valid,
  output logic [7:0]      gap_error
);

  logic [8:0] gap_now;
  logic [8:0] gap_now_plus1;
  logic [8:0] gap_now_minus1;
  logic [3:0] strobe_delay;
  logic decide;
  logic range_ok;

  logic [3:0] link_en;
  logic [3:0] armed;
  logic [3:0] drop;
  logic [3:0] link_seen;
  logic [3:0] link_good;
  logic [3:0] link_pass;
  logic [3:0] link_fail;
  logic [7:0] captured;
  logic [7:0] gap_ok;
  logic [7:0] capture_now;
  logic [7:0] lane_seen;
  logic [7:0] lane_good;
  logic [7:0] lane_lost;
  logic [7:0] lane_match;
  logic [7:0] ready_prev;
  logic [10:0] blank_count [4];
  logic [3:0] blank_done;
  logic start_armed;
  logic start_decide;
  logic start_pass;
  logic start_fail;
  logic start_drop;
  logic restart_all;

  // capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 8'h00;
      ready_prev <= 8'h00;
      sync_req_q <= 4'hF;
    end else begin
      ready_q <= stat_ready;
      ready_prev <= ready_q;
      sync_req_q <= stat_sync_req;
    end
  end

  // capture blanking, 4P cycles after each SYNC~ rise
  for (genvar n = 0; n < 4; n++) begin : g_blank
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        blank_count[n] <= 11'd0;
      end else if (!sync_high[n]) begin
        blank_count[n] <= 11'd0;
      end else if (!blank_done[n]) begin
        blank_count[n] <= blank_count[n] + 11'd1;
      end
    end

    assign blank_done[n] = blank_count[n] >= {multiframe_words, 2'b00};
  end

  // gap timebase, with its neighbours for the resync check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_now <= 9'd4;
      gap_now_plus1 <= 9'd5;
      gap_now_minus1 <= 9'd3;
      strobe_delay <= 4'b0000;
    end else begin
      if (strobe_next) begin
        gap_now <= 9'd4;
        gap_now_plus1 <= 9'd5;
        gap_now_minus1 <= 9'd3;
      end else if (gap_now == 9'd1) begin
        gap_now <= multiframe_words;
        gap_now_plus1 <= multiframe_words_plus1;
        gap_now_minus1 <= multiframe_words - 9'd1;
      end else begin
        gap_now <= gap_now - 9'd1;
        gap_now_plus1 <= gap_now_plus1 - 9'd1;
        gap_now_minus1 <= gap_now_minus1 - 9'd1;
      end
      strobe_delay <= {strobe_delay[2:0], rel_strobe};
    end
  end

  assign decide = strobe_delay[3];
  assign range_ok = (gap_now >= 9'd2) && (gap_now <= multiframe_words_minus2);

  // per lane capture
  for (genvar i = 0; i < 8; i++) begin : g_lane
    assign capture_now[i] = lane_mask[i] && armed[i / 2] && blank_done[i / 2] && ready_q[i] && !ready_prev[i] && !captured[i];
    assign lane_match[i] = gap_ref_valid[i]
                           && ((gap_ref[i] == gap_now) || (gap_ref[i] == gap_now_plus1) || (gap_ref[i] == gap_now_minus1));
    assign lane_seen[i] = lane_mask[i] && (captured[i] || capture_now[i]);
    assign lane_good[i] = !lane_mask[i] || (captured[i] && gap_ok[i]);
    assign lane_lost[i] = lane_mask[i] && captured[i] && !ready_q[i];
  end

  // per link state
  for (genvar n = 0; n < 4; n++) begin : g_link
    assign link_en[n] = lane_mask[2 * n] | lane_mask[2 * n + 1];
    assign armed[n] = sync_high[n] & ~rel_enable[n];
    assign drop[n] = link_en[n] && sync_high[n] && (sync_req_q[n] || lane_lost[2 * n] || lane_lost[2 * n + 1]);
    assign link_seen[n] = lane_seen[2 * n] | lane_seen[2 * n + 1];
    assign link_good[n] = lane_good[2 * n] & lane_good[2 * n + 1];
    assign link_pass[n] = running && decide && armed[n] && link_en[n] && link_seen[n] && link_good[n];
    assign link_fail[n] = running && decide && armed[n] && link_en[n] && link_seen[n] && !link_good[n];
    assign link_fall[n] = restart_all || !link_en[n] || (running && (link_fail[n] || drop[n]));
  end

  // start-up decision over every enabled lane
  assign start_armed = (armed & link_en) != 4'b0000;
  assign start_decide = !running && decide && start_armed && (lane_seen != 8'h00);
  assign start_pass = start_decide && (lane_good == 8'hFF);
  assign start_fail = start_decide && (lane_good != 8'hFF);
  assign start_drop = !running && (drop != 4'b0000);
  assign restart_all = restart || reconfigure || !enable || start_fail || start_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rel_enable <= 4'b0000;
      running <= 1'b0;
    end else begin
      rel_enable <= ~link_fall & (rel_enable | link_pass | ({4{start_pass}} & link_en));
      running <= !restart_all && (running || start_pass);
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_lane_state
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        captured[i] <= 1'b0;
        gap_ok[i] <= 1'b0;
        gap[i] <= 9'd0;
        gap_ref[i] <= 9'd0;
        gap_ref_valid[i] <= 1'b0;
        gap_error[i] <= 1'b0;
      end else begin
        if (link_fall[i / 2]) begin
          captured[i] <= 1'b0;
        end else if (capture_now[i]) begin
          captured[i] <= 1'b1;
        end

        if (capture_now[i]) begin
          gap[i] <= gap_now;
          gap_ok[i] <= running ? lane_match[i] : range_ok;
        end

        if (restart_all) begin
          gap_ref[i] <= 9'd0;
          gap_ref_valid[i] <= 1'b0;
        end else if (start_pass && lane_mask[i]) begin
          gap_ref[i] <= gap[i];
          gap_ref_valid[i] <= 1'b1;
        end

        // sticky, set wins over clear
        if ((start_fail || link_fail[i / 2]) && !lane_good[i]) begin
          gap_error[i] <= 1'b1;
        end else if (gap_error_clear[i]) begin
          gap_error[i] <= 1'b0;
        end
      end
    end
  end

endmodule
