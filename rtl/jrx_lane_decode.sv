// Decode of the four symbols of a word in two stages. The first stage decodes each symbol alone, with its disparity
// error for both incoming disparities; the second runs the disparity from the previous word through the four
// symbols and picks the errors. The running disparity is held negative during a soft reset, so a word decoded
// then, or chained from that held value, carries no errors: it can still reach the lane after the reset ends.
module jrx_lane_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic [39:0] symbols,
  output logic [31:0] octets,
  output logic [3:0]  control,
  output logic [3:0]  comma,
  output logic [3:0]  not_in_table,
  output logic [3:0]  disparity_error
);

  logic [31:0] octet_d;
  logic [3:0]  control_d;
  logic [3:0]  not_in_table_d;
  logic [3:0]  error_minus_d;
  logic [3:0]  error_plus_d;
  logic [3:0]  sets_d;
  logic [3:0]  after_d;

  logic [31:0] octet_q;
  logic [3:0]  control_q;
  logic [3:0]  not_in_table_q;
  logic [3:0]  error_minus_q;
  logic [3:0]  error_plus_q;
  logic [3:0]  sets_q;
  logic [3:0]  after_q;

  logic        disparity_q;
  logic        disparity_held_q;
  logic        disparity_running;
  logic        disparity_next;
  logic [3:0]  error_chain;
  logic [3:0]  comma_d;

  // symbol decoders
  for (genvar s = 0; s < 4; s++) begin : g_symbol
    jrx_dec8b10b u_dec (
      .symbol(symbols[10*s +: 10]),
      .octet(octet_d[8*s +: 8]),
      .control(control_d[s]),
      .not_in_table(not_in_table_d[s]),
      .error_if_minus(error_minus_d[s]),
      .error_if_plus(error_plus_d[s]),
      .sets_disparity(sets_d[s]),
      .disparity_after(after_d[s])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      octet_q <= '0;
      control_q <= '0;
      not_in_table_q <= '0;
      error_minus_q <= '0;
      error_plus_q <= '0;
      sets_q <= '0;
      after_q <= '0;
    end else begin
      octet_q <= octet_d;
      control_q <= control_d;
      not_in_table_q <= not_in_table_d;
      error_minus_q <= error_minus_d;
      error_plus_q <= error_plus_d;
      sets_q <= sets_d;
      after_q <= after_d;
    end
  end

  // running disparity, 1 = positive
  always_comb begin
    disparity_running = disparity_q;
    for (int s = 0; s < 4; s++) begin
      error_chain[s] = disparity_running ? error_plus_q[s] : error_minus_q[s];
      disparity_running = sets_q[s] ? after_q[s] : disparity_running;
    end
    disparity_next = disparity_running;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      comma_d[s] = control_q[s] && octet_q[8*s +: 8] == jrx_pkg::K28_5;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disparity_q <= 1'b0;
      disparity_held_q <= 1'b1;
      octets <= '0;
      control <= '0;
      comma <= '0;
      not_in_table <= '0;
      disparity_error <= '0;
    end else begin
      disparity_q <= soft_reset ? 1'b0 : disparity_next;
      disparity_held_q <= soft_reset;
      octets <= octet_q;
      control <= control_q;
      comma <= comma_d;
      not_in_table <= disparity_held_q ? 4'd0 : not_in_table_q;
      disparity_error <= disparity_held_q ? 4'd0 : error_chain;
    end
  end

endmodule
