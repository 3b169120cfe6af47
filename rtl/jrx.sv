module jrx #(
  parameter int MAP_SOURCES = 32
) (
  input  logic         link_clk,
  input  logic         rst_n,

  // PHY lanes
  input  logic [39:0]  phy_lane0,
  input  logic [39:0]  phy_lane1,
  input  logic [39:0]  phy_lane2,
  input  logic [39:0]  phy_lane3,
  input  logic [39:0]  phy_lane4,
  input  logic [39:0]  phy_lane5,
  input  logic [39:0]  phy_lane6,
  input  logic [39:0]  phy_lane7,

  // SYSREF, sampled on link_clk
  input  logic         sysref,

  // configuration packets
  input  logic         cfg_in_valid,
  input  logic [15:0]  cfg_in_data,
  output logic         cfg_out_valid,
  output logic [15:0]  cfg_out_data,

  // samples
  output logic [255:0] smp_data,
  output logic [15:0]  smp_ctrl,
  output logic         smp_valid,

  // SYNC~, one per link
  output logic [3:0]   sync_n,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

endmodule
