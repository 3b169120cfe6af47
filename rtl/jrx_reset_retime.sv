module jrx_reset_retime (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic retimed;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      retimed <= 1'b0;
    end else begin
      retimed <= 1'b1;
    end
  end

  // In test mode the region reset follows the pin, so no scan cell drives a reset during shift.
  assign rst_out_n = test_mode ? rst_in_n : retimed;

endmodule
