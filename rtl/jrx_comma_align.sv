// Comma search and symbol phase lock of one lane. The previous PHY word and the first nine bits of the current
// one are searched for K28.5 of either disparity at all 40 bit positions, and the hits are folded onto the ten
// symbol phases. While the lane is searching, the phase moves to a hit unless the locked phase also has one;
// from code-group sync on it is held. The output holds the four symbols that start at the locked phase.
module jrx_comma_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic [39:0] phy_word,
  input  logic        search,
  output logic [39:0] symbols,
  output logic [3:0]  phase
);

  // K28.5, bit 0 = a
  localparam logic [9:0] COMMA_MINUS = 10'b0101111100;
  localparam logic [9:0] COMMA_PLUS = 10'b1010000011;

  logic [39:0] previous_word;
  logic [48:0] window;
  logic [9:0]  hit;
  logic [48:0] window_q;
  logic [9:0]  hit_q;
  logic [9:0]  phase_q;
  logic [9:0]  lowest_hit;
  logic        relock;
  logic [39:0] shifted;

  // search window
  assign window = {phy_word[8:0], previous_word};

  always_comb begin
    hit = '0;
    for (int p = 0; p < 40; p++) begin
      if (window[p +: 10] == COMMA_MINUS || window[p +: 10] == COMMA_PLUS) begin
        hit[p % 10] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_word <= '0;
      window_q <= '0;
      hit_q <= '0;
    end else begin
      previous_word <= phy_word;
      window_q <= window;
      hit_q <= soft_reset ? 10'd0 : hit;
    end
  end

  // phase lock
  assign lowest_hit = hit_q & (~hit_q + 10'd1);
  assign relock = search && (hit_q != 10'd0) && ((hit_q & phase_q) == 10'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 10'd1;
    end else if (soft_reset) begin
      phase_q <= 10'd1;
    end else if (relock) begin
      phase_q <= lowest_hit;
    end
  end

  // symbol extraction
  always_comb begin
    shifted = '0;
    for (int m = 0; m < 10; m++) begin
      shifted = shifted | ({40{phase_q[m]}} & window_q[m +: 40]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols <= '0;
    end else begin
      symbols <= shifted;
    end
  end

  always_comb begin
    phase = '0;
    for (int m = 0; m < 10; m++) begin
      if (phase_q[m]) begin
        phase = phase | 4'(m);
      end
    end
  end

endmodule
