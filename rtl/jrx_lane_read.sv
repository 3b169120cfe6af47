// Read side of one lane's elastic buffer. A strobe seen with rel_enable and the lane ready starts the
// release: the read address is 0 at the next edge and then counts up, back to 0 on every strobe or after
// P-1. Read data goes straight into the lane output registers. The markers are registered beside them
// and checked against the read address, and a misplaced frame or multiframe end sets a sticky error.
module jrx_lane_read (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,

  // release input registers and lane state
  input  logic        rel_strobe,
  input  logic        rel_enable,
  input  logic        ready,
  input  logic [7:0]  f_minus1,
  input  logic [7:0]  words_minus1,

  // buffer read port
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [31:0] rd_data,
  input  logic [15:0] rd_marks,

  // lane output
  output logic [31:0] lane_data,
  output logic [3:0]  lane_err,
  output logic        lane_valid,

  // status
  output logic        released,
  input  logic        clear_alignment_error,
  output logic        alignment_error
);

  logic       start;
  logic       hold;
  logic [7:0] next_addr;
  logic [7:0] read_addr;
  logic [3:0] frame_end_expected;
  logic [3:0] multiframe_end_allowed;
  logic       check;
  logic [3:0] frame_end;
  logic [3:0] multiframe_end;
  logic       mismatch;

  // address for the next edge
  assign start = rel_strobe & rel_enable & ready;
  assign hold = released & rel_enable & ready;
  assign rd_en = (start | hold) & ~soft_reset;
  assign rd_addr = rel_strobe ? 8'd0 : next_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
      next_addr <= 8'd0;
      read_addr <= 8'd0;
    end else begin
      released <= rd_en;
      next_addr <= rd_addr == words_minus1 ? 8'd0 : rd_addr + 8'd1;
      read_addr <= rd_addr;
    end
  end

  // lane output registers, at the SRAM pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_data <= 32'd0;
      lane_err <= 4'b1111;
      frame_end <= 4'd0;
      multiframe_end <= 4'd0;
    end else begin
      lane_valid <= released;
      lane_data <= released ? rd_data : 32'd0;
      lane_err <= released ? {rd_marks[12], rd_marks[8], rd_marks[4], rd_marks[0]} : 4'b1111;
      frame_end <= {rd_marks[13], rd_marks[9], rd_marks[5], rd_marks[1]};
      multiframe_end <= {rd_marks[14], rd_marks[10], rd_marks[6], rd_marks[2]};
    end
  end

  // expected markers of the word in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 1'b0;
      frame_end_expected <= 4'd0;
      multiframe_end_allowed <= 4'd0;
    end else begin
      check <= released & ~soft_reset;
      for (int s = 0; s < 4; s++) begin
        frame_end_expected[s] <= ({read_addr, 2'(s)} & {2'd0, f_minus1}) == {2'd0, f_minus1};
        multiframe_end_allowed[s] <= s == 3 && read_addr == words_minus1;
      end
    end
  end

  // read alignment check
  assign mismatch = frame_end != frame_end_expected || (multiframe_end & ~multiframe_end_allowed) != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alignment_error <= 1'b0;
    end else if (soft_reset) begin
      alignment_error <= 1'b0;
    end else if (check && mismatch) begin
      alignment_error <= 1'b1;
    end else if (clear_alignment_error) begin
      alignment_error <= 1'b0;
    end
  end

endmodule
