module jrx_link (
  input  logic        link_clk,
  input  logic        rst_n,

  // PHY words, bit 0 received first
  input  logic [39:0] phy_a,
  input  logic [39:0] phy_b,

  // release
  input  logic        rel_strobe,
  input  logic        rel_enable,

  // lane outputs
  output logic [31:0] lane_a_data,
  output logic [3:0]  lane_a_err,
  output logic [31:0] lane_b_data,
  output logic [3:0]  lane_b_err,
  output logic [1:0]  lane_valid,

  // status
  output logic [1:0]  stat_ready,
  output logic        stat_sync_req,

  // configuration ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // test
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
