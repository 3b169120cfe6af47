// Configuration register on its own gated clock
module jrx_link_config_reg #(
  parameter int WIDTH = 16,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] load_data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // The gate is open during reset so that the register is clocked into its reset value even in a
  // simulator that sees no reset edge at time zero.
  jrx_clock_gate u_gate (
    .clk(clk),
    .enable(load | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET_VALUE;
    end else begin
      value <= load_data;
    end
  end

endmodule
