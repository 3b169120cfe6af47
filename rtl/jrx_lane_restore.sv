// Undo of /F/ and /A/ replacement. Without scrambling a replaced octet takes the value and the error marker of
// the last octet of the previous frame, after that octet's own restoration, so with one- and two-octet frames
// the restoration chains through the word. With scrambling the control characters already carry their octet
// values. The last frame octet is tracked through the ILAS too, so the first data frame has a predecessor.
module jrx_lane_restore (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        cfg_descramble,
  input  logic [31:0] in_octets,
  input  logic [3:0]  in_error,
  input  logic [3:0]  in_frame_end,
  input  logic [3:0]  in_multiframe_end,
  input  logic [3:0]  in_replace,
  input  logic        in_write,
  input  logic        in_first,
  input  logic [7:0]  in_address,
  output logic [31:0] octets,
  output logic [3:0]  error,
  output logic [3:0]  frame_end,
  output logic [3:0]  multiframe_end,
  output logic [3:0]  replaced,
  output logic        write,
  output logic        first,
  output logic [7:0]  address
);

  logic [7:0]  last_octet_q;
  logic        last_error_q;
  logic [7:0]  chain_octet [5];
  logic        chain_error [5];
  logic [31:0] restored_octets;
  logic [3:0]  restored_error;

  // restoration chain
  always_comb begin
    chain_octet[0] = last_octet_q;
    chain_error[0] = last_error_q;
    for (int s = 0; s < 4; s++) begin
      if (in_replace[s] && !cfg_descramble) begin
        restored_octets[8*s +: 8] = chain_octet[s];
        restored_error[s] = chain_error[s];
      end else begin
        restored_octets[8*s +: 8] = in_octets[8*s +: 8];
        restored_error[s] = in_error[s];
      end
      if (in_frame_end[s]) begin
        chain_octet[s + 1] = restored_octets[8*s +: 8];
        chain_error[s + 1] = restored_error[s];
      end else begin
        chain_octet[s + 1] = chain_octet[s];
        chain_error[s + 1] = chain_error[s];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_octet_q <= '0;
      last_error_q <= 1'b0;
      octets <= '0;
      error <= '0;
      frame_end <= '0;
      multiframe_end <= '0;
      replaced <= '0;
      write <= 1'b0;
      first <= 1'b0;
      address <= '0;
    end else if (soft_reset) begin
      last_octet_q <= '0;
      last_error_q <= 1'b0;
      octets <= '0;
      error <= '0;
      frame_end <= '0;
      multiframe_end <= '0;
      replaced <= '0;
      write <= 1'b0;
      first <= 1'b0;
      address <= '0;
    end else begin
      last_octet_q <= chain_octet[4];
      last_error_q <= chain_error[4];
      octets <= restored_octets;
      error <= restored_error;
      frame_end <= in_frame_end;
      multiframe_end <= in_multiframe_end;
      replaced <= in_replace;
      write <= in_write;
      first <= in_first;
      address <= in_address;
    end
  end

endmodule
