// SYNC~ output registers at the north end of the west leg
module jrx_sync_out (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] sync_high,
  output logic [3:0] sync_n
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_n <= 4'b0000;
    end else begin
      sync_n <= sync_high;
    end
  end

endmodule
