// Strip register stage for one link's lane outputs and status lines
module jrx_strip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] lane_a_data,
  input  logic [3:0]  lane_a_err,
  input  logic [31:0] lane_b_data,
  input  logic [3:0]  lane_b_err,
  input  logic [1:0]  lane_valid,
  input  logic [1:0]  stat_ready,
  input  logic        stat_sync_req,
  output logic [31:0] lane_a_data_q,
  output logic [3:0]  lane_a_err_q,
  output logic [31:0] lane_b_data_q,
  output logic [3:0]  lane_b_err_q,
  output logic [1:0]  lane_valid_q,
  output logic [1:0]  stat_ready_q,
  output logic        stat_sync_req_q
);

  // Reset to the outputs of an unreleased lane and a link asking for SYNC~ low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_a_data_q <= 32'd0;
      lane_a_err_q <= 4'hF;
      lane_b_data_q <= 32'd0;
      lane_b_err_q <= 4'hF;
      lane_valid_q <= 2'b00;
      stat_ready_q <= 2'b00;
      stat_sync_req_q <= 1'b1;
    end else begin
      lane_a_data_q <= lane_a_data;
      lane_a_err_q <= lane_a_err;
      lane_b_data_q <= lane_b_data;
      lane_b_err_q <= lane_b_err;
      lane_valid_q <= lane_valid;
      stat_ready_q <= stat_ready;
      stat_sync_req_q <= stat_sync_req;
    end
  end

endmodule
