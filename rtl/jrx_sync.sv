// SYNC~ controller for the four links.
// At start-up every enabled link is held low until all of them are quiet (code-group sync, no lane
// ready, minimum low time passed) and then all rise together on one LMFC boundary. Once running, a
// link that was dropped rises alone under the same conditions. The release controller decides every fall.
module jrx_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       enable,
  input  logic       aligned,
  input  logic       running,
  input  logic       rise_slot,
  input  logic [8:0] sync_low_min,
  input  logic [7:0] lane_mask,
  input  logic [7:0] ready_q,
  input  logic [3:0] sync_req_q,
  input  logic [3:0] link_fall,
  output logic [3:0] sync_high
);

  logic [3:0] link_en;
  logic [3:0] quiet;
  logic [3:0] rise;
  logic [3:0] sync_high_next;
  logic [8:0] low_count [4];
  logic rise_allowed;
  logic start_rise;

  assign rise_allowed = enable & aligned & rise_slot;

  for (genvar n = 0; n < 4; n++) begin : g_link
    assign link_en[n] = lane_mask[2 * n] | lane_mask[2 * n + 1];
    assign quiet[n] = !sync_req_q[n]
                      && !(lane_mask[2 * n] && ready_q[2 * n])
                      && !(lane_mask[2 * n + 1] && ready_q[2 * n + 1])
                      && low_count[n] >= sync_low_min;
    assign rise[n] = link_en[n] && ((start_rise) || (running && rise_allowed && !sync_high[n] && quiet[n]));
    assign sync_high_next[n] = !link_fall[n] && (sync_high[n] || rise[n]);

    // cycles low, counted from the first low cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        low_count[n] <= 9'd0;
      end else begin
        if (sync_high_next[n]) begin
          low_count[n] <= 9'd0;
        end else if (sync_high[n]) begin
          low_count[n] <= 9'd1;
        end else if (low_count[n] != 9'h1FF) begin
          low_count[n] <= low_count[n] + 9'd1;
        end
      end
    end
  end

  // start-up: every enabled link low and quiet
  assign start_rise = !running
                      && rise_allowed
                      && (link_en != 4'b0000)
                      && ((sync_high & link_en) == 4'b0000)
                      && ((quiet | ~link_en) == 4'b1111);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_high <= 4'b0000;
    end else begin
      sync_high <= sync_high_next;
    end
  end

endmodule
