// 32-bit saturating error counter, up to seven counts a cycle, on its own clock gate. The low byte takes the
// increment; its carry selects between the high part and a register that already holds the high part plus one,
// so no carry runs through all 32 bits in one cycle. A clear leaves the count of the same cycle.
module jrx_lane_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [2:0]  increment,
  output logic [31:0] count
);

  logic        count_clk;
  logic [7:0]  low_q;
  logic [23:0] high_q;
  logic [24:0] high_next_q;
  logic [8:0]  low_sum;

  jrx_clock_gate u_gate (
    .clk(clk),
    .enable(soft_reset || clear || increment != 3'd0),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  assign low_sum = 9'(low_q) + 9'(increment);

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_q <= '0;
      high_q <= '0;
      high_next_q <= 25'd1;
    end else if (soft_reset) begin
      low_q <= '0;
      high_q <= '0;
      high_next_q <= 25'd1;
    end else if (clear) begin
      low_q <= 8'(increment);
      high_q <= '0;
      high_next_q <= 25'd1;
    end else if (!low_sum[8]) begin
      low_q <= low_sum[7:0];
    end else if (high_next_q[24]) begin
      low_q <= 8'hFF;
    end else begin
      low_q <= low_sum[7:0];
      high_q <= high_next_q[23:0];
      high_next_q <= high_next_q + 25'd1;
    end
  end

  assign count = {high_q, low_q};

endmodule
