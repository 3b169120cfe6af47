module jrx #(
  parameter int MAP_SOURCES = 16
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

  // resets
  logic reset_sync_n;
  logic reset_corner_n;
  logic reset_east_n;
  logic reset_north_n;
  logic reset_south_n;
  logic reset_west_n;

  jrx_reset_sync u_reset_sync (
    .clk(link_clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(reset_sync_n)
  );

  jrx_reset_retime u_reset_corner (
    .clk(link_clk),
    .rst_in_n(reset_sync_n),
    .test_mode(test_mode),
    .rst_out_n(reset_corner_n)
  );

  jrx_reset_retime u_reset_east (
    .clk(link_clk),
    .rst_in_n(reset_sync_n),
    .test_mode(test_mode),
    .rst_out_n(reset_east_n)
  );

  jrx_reset_retime u_reset_north (
    .clk(link_clk),
    .rst_in_n(reset_sync_n),
    .test_mode(test_mode),
    .rst_out_n(reset_north_n)
  );

  jrx_reset_retime u_reset_south (
    .clk(link_clk),
    .rst_in_n(reset_sync_n),
    .test_mode(test_mode),
    .rst_out_n(reset_south_n)
  );

  jrx_reset_retime u_reset_west (
    .clk(link_clk),
    .rst_in_n(reset_sync_n),
    .test_mode(test_mode),
    .rst_out_n(reset_west_n)
  );

  // partition connections, link N carries lanes 2N and 2N+1
  logic [39:0]       phy [8];
  logic [31:0]       link_a_data [4];
  logic [3:0]        link_a_err [4];
  logic [31:0]       link_b_data [4];
  logic [3:0]        link_b_err [4];
  logic [1:0]        link_valid [4];
  logic [1:0]        link_ready [4];
  logic [3:0]        link_sync_req;
  logic [4:0]        ring_valid;
  logic [15:0]       ring_data [5];

  logic [31:0]       strip_a_data [4];
  logic [3:0]        strip_a_err [4];
  logic [31:0]       strip_b_data [4];
  logic [3:0]        strip_b_err [4];
  logic [1:0]        strip_valid [4];
  logic [1:0]        strip_ready [4];
  logic [3:0]        strip_sync_req;

  logic              rel_strobe;
  logic [3:0]        rel_enable;

  assign phy[0] = phy_lane0;
  assign phy[1] = phy_lane1;
  assign phy[2] = phy_lane2;
  assign phy[3] = phy_lane3;
  assign phy[4] = phy_lane4;
  assign phy[5] = phy_lane5;
  assign phy[6] = phy_lane6;
  assign phy[7] = phy_lane7;

  jrx_link u_link0 (
    .link_clk(link_clk),
    .rst_n(reset_sync_n),
    .phy_a(phy[0]),
    .phy_b(phy[1]),
    .rel_strobe(rel_strobe),
    .rel_enable(rel_enable[0]),
    .lane_a_data(link_a_data[0]),
    .lane_a_err(link_a_err[0]),
    .lane_b_data(link_b_data[0]),
    .lane_b_err(link_b_err[0]),
    .lane_valid(link_valid[0]),
    .stat_ready(link_ready[0]),
    .stat_sync_req(link_sync_req[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_in_data(ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data(ring_data[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  jrx_link u_link1 (
    .link_clk(link_clk),
    .rst_n(reset_sync_n),
    .phy_a(phy[2]),
    .phy_b(phy[3]),
    .rel_strobe(rel_strobe),
    .rel_enable(rel_enable[1]),
    .lane_a_data(link_a_data[1]),
    .lane_a_err(link_a_err[1]),
    .lane_b_data(link_b_data[1]),
    .lane_b_err(link_b_err[1]),
    .lane_valid(link_valid[1]),
    .stat_ready(link_ready[1]),
    .stat_sync_req(link_sync_req[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_in_data(ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data(ring_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  jrx_link u_link2 (
    .link_clk(link_clk),
    .rst_n(reset_sync_n),
    .phy_a(phy[4]),
    .phy_b(phy[5]),
    .rel_strobe(rel_strobe),
    .rel_enable(rel_enable[2]),
    .lane_a_data(link_a_data[2]),
    .lane_a_err(link_a_err[2]),
    .lane_b_data(link_b_data[2]),
    .lane_b_err(link_b_err[2]),
    .lane_valid(link_valid[2]),
    .stat_ready(link_ready[2]),
    .stat_sync_req(link_sync_req[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_in_data(ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data(ring_data[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  jrx_link u_link3 (
    .link_clk(link_clk),
    .rst_n(reset_sync_n),
    .phy_a(phy[6]),
    .phy_b(phy[7]),
    .rel_strobe(rel_strobe),
    .rel_enable(rel_enable[3]),
    .lane_a_data(link_a_data[3]),
    .lane_a_err(link_a_err[3]),
    .lane_b_data(link_b_data[3]),
    .lane_b_err(link_b_err[3]),
    .lane_valid(link_valid[3]),
    .stat_ready(link_ready[3]),
    .stat_sync_req(link_sync_req[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_in_data(ring_data[3]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data(ring_data[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[19:16] = 4'b0000;

  // strip registers, south strip for links 0 and 1, west strip for links 2 and 3
  jrx_strip u_strip0 (
    .clk(link_clk),
    .rst_n(reset_south_n),
    .lane_a_data(link_a_data[0]),
    .lane_a_err(link_a_err[0]),
    .lane_b_data(link_b_data[0]),
    .lane_b_err(link_b_err[0]),
    .lane_valid(link_valid[0]),
    .stat_ready(link_ready[0]),
    .stat_sync_req(link_sync_req[0]),
    .lane_a_data_q(strip_a_data[0]),
    .lane_a_err_q(strip_a_err[0]),
    .lane_b_data_q(strip_b_data[0]),
    .lane_b_err_q(strip_b_err[0]),
    .lane_valid_q(strip_valid[0]),
    .stat_ready_q(strip_ready[0]),
    .stat_sync_req_q(strip_sync_req[0])
  );

  jrx_strip u_strip1 (
    .clk(link_clk),
    .rst_n(reset_south_n),
    .lane_a_data(link_a_data[1]),
    .lane_a_err(link_a_err[1]),
    .lane_b_data(link_b_data[1]),
    .lane_b_err(link_b_err[1]),
    .lane_valid(link_valid[1]),
    .stat_ready(link_ready[1]),
    .stat_sync_req(link_sync_req[1]),
    .lane_a_data_q(strip_a_data[1]),
    .lane_a_err_q(strip_a_err[1]),
    .lane_b_data_q(strip_b_data[1]),
    .lane_b_err_q(strip_b_err[1]),
    .lane_valid_q(strip_valid[1]),
    .stat_ready_q(strip_ready[1]),
    .stat_sync_req_q(strip_sync_req[1])
  );

  jrx_strip u_strip2 (
    .clk(link_clk),
    .rst_n(reset_west_n),
    .lane_a_data(link_a_data[2]),
    .lane_a_err(link_a_err[2]),
    .lane_b_data(link_b_data[2]),
    .lane_b_err(link_b_err[2]),
    .lane_valid(link_valid[2]),
    .stat_ready(link_ready[2]),
    .stat_sync_req(link_sync_req[2]),
    .lane_a_data_q(strip_a_data[2]),
    .lane_a_err_q(strip_a_err[2]),
    .lane_b_data_q(strip_b_data[2]),
    .lane_b_err_q(strip_b_err[2]),
    .lane_valid_q(strip_valid[2]),
    .stat_ready_q(strip_ready[2]),
    .stat_sync_req_q(strip_sync_req[2])
  );

  jrx_strip u_strip3 (
    .clk(link_clk),
    .rst_n(reset_west_n),
    .lane_a_data(link_a_data[3]),
    .lane_a_err(link_a_err[3]),
    .lane_b_data(link_b_data[3]),
    .lane_b_err(link_b_err[3]),
    .lane_valid(link_valid[3]),
    .stat_ready(link_ready[3]),
    .stat_sync_req(link_sync_req[3]),
    .lane_a_data_q(strip_a_data[3]),
    .lane_a_err_q(strip_a_err[3]),
    .lane_b_data_q(strip_b_data[3]),
    .lane_b_err_q(strip_b_err[3]),
    .lane_valid_q(strip_valid[3]),
    .stat_ready_q(strip_ready[3]),
    .stat_sync_req_q(strip_sync_req[3])
  );

  // ring return from u_link3: west strip, corner, then the decoder's input register
  logic        ring_west_valid;
  logic [15:0] ring_west_data;
  logic        ring_corner_valid;
  logic [15:0] ring_corner_data;

  jrx_strip_ring u_ring_west (
    .clk(link_clk),
    .rst_n(reset_west_n),
    .ring_in_valid(ring_valid[4]),
    .ring_in_data(ring_data[4]),
    .ring_out_valid(ring_west_valid),
    .ring_out_data(ring_west_data)
  );

  jrx_strip_ring u_ring_corner (
    .clk(link_clk),
    .rst_n(reset_corner_n),
    .ring_in_valid(ring_west_valid),
    .ring_in_data(ring_west_data),
    .ring_out_valid(ring_corner_valid),
    .ring_out_data(ring_corner_data)
  );

  // configuration decoder and top ring node, east region
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_address;
  logic [15:0] reg_wdata;
  logic        reg_resp_valid;
  logic        reg_resp_error;
  logic [15:0] reg_resp_data;
  logic        table_write;
  logic [4:0]  table_rdata;

  jrx_cfg u_cfg (
    .clk(link_clk),
    .rst_n(reset_east_n),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .ring_tx_valid(ring_valid[0]),
    .ring_tx_data(ring_data[0]),
    .ring_rx_valid(ring_corner_valid),
    .ring_rx_data(ring_corner_data),
    .reg_valid(reg_valid),
    .reg_write(reg_write),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_resp_valid(reg_resp_valid),
    .reg_resp_error(reg_resp_error),
    .reg_resp_data(reg_resp_data),
    .table_write(table_write),
    .table_rdata(table_rdata)
  );

  // corner: registers, framing, SYSREF and LMFC, release and SYNC~ control
  logic            enable;
  logic [7:0]      lane_mask;
  logic [7:0]      frame_octets_m1;
  logic [4:0]      multiframe_frames_m1;
  logic [7:0]      release_delay;
  logic            restart;
  logic            rearm;
  logic            reconfigure;
  logic            phase_error_clear;
  logic [7:0]      gap_error_clear;
  logic            aligned;
  logic            phase_error;
  logic            running;
  logic [7:0]      gap_error;
  logic [7:0][8:0] gap;
  logic [7:0][8:0] gap_ref;
  logic [7:0]      gap_ref_valid;
  logic [8:0]      multiframe_words;
  logic [7:0]      lmfc_last;
  logic [8:0]      multiframe_words_plus1;
  logic [8:0]      multiframe_words_minus2;
  logic [8:0]      sync_low_min;
  logic            rise_slot;
  logic            strobe_next;
  logic [7:0]      ready_q;
  logic [3:0]      sync_req_q;
  logic [3:0]      link_fall;
  logic [3:0]      sync_high;

  jrx_top_regs u_top_regs (
    .clk(link_clk),
    .rst_n(reset_corner_n),
    .scan_en(scan_en),
    .req_valid(reg_valid),
    .req_write(reg_write),
    .req_address(reg_address),
    .req_wdata(reg_wdata),
    .resp_valid(reg_resp_valid),
    .resp_error(reg_resp_error),
    .resp_data(reg_resp_data),
    .enable(enable),
    .lane_mask(lane_mask),
    .frame_octets_m1(frame_octets_m1),
    .multiframe_frames_m1(multiframe_frames_m1),
    .release_delay(release_delay),
    .restart(restart),
    .rearm(rearm),
    .reconfigure(reconfigure),
    .phase_error_clear(phase_error_clear),
    .gap_error_clear(gap_error_clear),
    .aligned(aligned),
    .phase_error(phase_error),
    .running(running),
    .rel_enable(rel_enable),
    .gap_error(gap_error),
    .gap(gap),
    .gap_ref(gap_ref),
    .gap_ref_valid(gap_ref_valid)
  );

  jrx_top_framing u_framing (
    .clk(link_clk),
    .rst_n(reset_corner_n),
    .frame_octets_m1(frame_octets_m1),
    .multiframe_frames_m1(multiframe_frames_m1),
    .multiframe_words(multiframe_words),
    .lmfc_last(lmfc_last),
    .multiframe_words_plus1(multiframe_words_plus1),
    .multiframe_words_minus2(multiframe_words_minus2),
    .sync_low_min(sync_low_min)
  );

  jrx_sysref u_sysref (
    .clk(link_clk),
    .rst_n(reset_corner_n),
    .sysref(sysref),
    .lmfc_last(lmfc_last),
    .lmfc_before_last(multiframe_words_minus2[7:0]),
    .release_delay(release_delay),
    .rearm(rearm),
    .phase_error_clear(phase_error_clear),
    .aligned(aligned),
    .phase_error(phase_error),
    .rise_slot(rise_slot),
    .strobe_next(strobe_next),
    .rel_strobe(rel_strobe)
  );

  jrx_release u_release (
    .clk(link_clk),
    .rst_n(reset_corner_n),
    .stat_ready({strip_ready[3], strip_ready[2], strip_ready[1], strip_ready[0]}),
    .stat_sync_req(strip_sync_req),
    .enable(enable),
    .lane_mask(lane_mask),
    .restart(restart),
    .reconfigure(reconfigure),
    .strobe_next(strobe_next),
    .rel_strobe(rel_strobe),
    .multiframe_words(multiframe_words),
    .multiframe_words_plus1(multiframe_words_plus1),
    .multiframe_words_minus2(multiframe_words_minus2),
    .sync_high(sync_high),
    .gap_error_clear(gap_error_clear),
    .ready_q(ready_q),
    .sync_req_q(sync_req_q),
    .link_fall(link_fall),
    .rel_enable(rel_enable),
    .running(running),
    .gap(gap),
    .gap_ref(gap_ref),
    .gap_ref_valid(gap_ref_valid),
    .gap_error(gap_error)
  );

  jrx_sync u_sync (
    .clk(link_clk),
    .rst_n(reset_corner_n),
    .enable(enable),
    .aligned(aligned),
    .running(running),
    .rise_slot(rise_slot),
    .sync_low_min(sync_low_min),
    .lane_mask(lane_mask),
    .ready_q(ready_q),
    .sync_req_q(sync_req_q),
    .link_fall(link_fall),
    .sync_high(sync_high)
  );

  // SYNC~ pins, north end of the west leg
  jrx_sync_out u_sync_out (
    .clk(link_clk),
    .rst_n(reset_north_n),
    .sync_high(sync_high),
    .sync_n(sync_n)
  );

  // mapper and sample outputs, east region
  jrx_mapper #(
    .SOURCES(MAP_SOURCES)
  ) u_mapper (
    .clk(link_clk),
    .rst_n(reset_east_n),
    .scan_en(scan_en),
    .lane_data({strip_b_data[3], strip_a_data[3], strip_b_data[2], strip_a_data[2],
                strip_b_data[1], strip_a_data[1], strip_b_data[0], strip_a_data[0]}),
    .lane_err({strip_b_err[3], strip_a_err[3], strip_b_err[2], strip_a_err[2],
               strip_b_err[1], strip_a_err[1], strip_b_err[0], strip_a_err[0]}),
    .lane_valid({strip_valid[3], strip_valid[2], strip_valid[1], strip_valid[0]}),
    .table_write(table_write),
    .table_index(reg_address[4:0]),
    .table_wdata(reg_wdata[4:0]),
    .table_rdata(table_rdata),
    .smp_data(smp_data),
    .smp_ctrl(smp_ctrl),
    .smp_valid(smp_valid)
  );

endmodule
