// Ring word register on a long hop
module jrx_strip_ring (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= ring_in_data;
    end
  end

endmodule
