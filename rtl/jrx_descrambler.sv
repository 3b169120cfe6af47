// Self-synchronous descrambler 1 + x^14 + x^15, 32 bits a cycle, and the write register of the lane. Octets enter
// in time order, each most significant bit first. The history is fed in every state, so the first data word is
// right after the ILAS. With descrambling on, an error marker also covers the next two octets, because a wrong
// input bit corrupts the bits 14 and 15 places later.
module jrx_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        enable,
  input  logic [31:0] in_octets,
  input  logic [3:0]  in_error,
  input  logic [3:0]  in_frame_end,
  input  logic [3:0]  in_multiframe_end,
  input  logic [3:0]  in_replaced,
  input  logic        in_write,
  input  logic        in_first,
  input  logic [7:0]  in_address,
  output logic        wr_en,
  output logic [7:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [15:0] wr_marks,
  output logic        wr_first
);

  logic [14:0] history_q;
  logic [1:0]  history_error_q;
  logic [31:0] serial;
  logic [46:0] stream;
  logic [31:0] plain;
  logic [31:0] descrambled;
  logic [5:0]  error_run;
  logic [3:0]  error_out;

  // serial order, earliest bit first
  always_comb begin
    for (int n = 0; n < 32; n++) begin
      serial[n] = in_octets[8*(n/8) + 7 - (n%8)];
    end
  end

  assign stream = {serial, history_q};

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      plain[n] = stream[n + 15] ^ stream[n + 1] ^ stream[n];
    end
  end

  always_comb begin
    for (int n = 0; n < 32; n++) begin
      descrambled[8*(n/8) + 7 - (n%8)] = plain[n];
    end
  end

  // error markers
  assign error_run = {in_error, history_error_q};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      error_out[s] = in_error[s] || (enable && (error_run[s + 1] || error_run[s]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_q <= '0;
      history_error_q <= '0;
      wr_en <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
      wr_marks <= '0;
      wr_first <= 1'b0;
    end else if (soft_reset) begin
      history_q <= '0;
      history_error_q <= '0;
      wr_en <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
      wr_marks <= '0;
      wr_first <= 1'b0;
    end else begin
      history_q <= serial[31:17];
      history_error_q <= in_error[3:2];
      wr_en <= in_write;
      wr_addr <= in_address;
      wr_data <= enable ? descrambled : in_octets;
      wr_first <= in_write && in_first;
      for (int s = 0; s < 4; s++) begin
        wr_marks[4*s + jrx_pkg::MARK_ERROR] <= error_out[s];
        wr_marks[4*s + jrx_pkg::MARK_FRAME_END] <= in_frame_end[s];
        wr_marks[4*s + jrx_pkg::MARK_MULTIFRAME_END] <= in_multiframe_end[s];
        wr_marks[4*s + jrx_pkg::MARK_REPLACED] <= in_replaced[s];
      end
    end
  end

endmodule
