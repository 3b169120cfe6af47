// Scan shift through every chain of jrx (+define+SCAN_TOP) or of one jrx_link
`timescale 1ns/1ps

module jrx_scan_tb;

  localparam real PERIOD = 40.0;
  localparam int MARKER = 64;
  localparam int HISTORY = 16384;
`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif

  logic link_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) link_clk = ~link_clk;

  // Test mode with rst_n held high: every reset follows the pin, so nothing may clear a chain.
`ifdef SCAN_TOP
  wire [255:0] smp_data;
  wire [15:0]  smp_ctrl;
  wire         smp_valid;
  wire [3:0]   sync_n;
  wire         cfg_out_valid;
  wire [15:0]  cfg_out_data;

  jrx dut (
    .link_clk(link_clk),
    .rst_n(1'b1),
    .phy_lane0(40'd0),
    .phy_lane1(40'd0),
    .phy_lane2(40'd0),
    .phy_lane3(40'd0),
    .phy_lane4(40'd0),
    .phy_lane5(40'd0),
    .phy_lane6(40'd0),
    .phy_lane7(40'd0),
    .sysref(1'b0),
    .cfg_in_valid(1'b0),
    .cfg_in_data(16'd0),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .smp_data(smp_data),
    .smp_ctrl(smp_ctrl),
    .smp_valid(smp_valid),
    .sync_n(sync_n),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  wire [31:0] lane_a_data;
  wire [3:0]  lane_a_err;
  wire [31:0] lane_b_data;
  wire [3:0]  lane_b_err;
  wire [1:0]  lane_valid;
  wire [1:0]  stat_ready;
  wire        stat_sync_req;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;

  jrx_link dut (
    .link_clk(link_clk),
    .rst_n(1'b1),
    .phy_a(40'd0),
    .phy_b(40'd0),
    .rel_strobe(1'b0),
    .rel_enable(1'b0),
    .lane_a_data(lane_a_data),
    .lane_a_err(lane_a_err),
    .lane_b_data(lane_b_data),
    .lane_b_err(lane_b_err),
    .lane_valid(lane_valid),
    .stat_ready(stat_ready),
    .stat_sync_req(stat_sync_req),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // Each chain gets a random marker, which gives its length, then ones until every chain is full,
  // then as many zeros, then ones again until the zeros have come out. Long runs of one value keep
  // the functional logic quiet, which makes the simulation several times faster than random data.
  logic sent [CHAINS][HISTORY];
  logic seen [CHAINS][HISTORY];
  logic [MARKER-1:0] marker [CHAINS];
  logic [MARKER-1:0] window [CHAINS];
  int length [CHAINS];

`ifdef SCAN_TOP
  // top chains 4N to 4N+3 run through u_linkN
  wire [15:0] link_scan_out = {dut.u_link3.scan_out, dut.u_link2.scan_out, dut.u_link1.scan_out, dut.u_link0.scan_out};
  logic [MARKER-1:0] link_window [16];
  int link_length [16];
`endif

  int cycle;
  int longest;
  int zeros_start;
  int zeros_end;
  int last;
  int found;
  int errors;

  initial begin
    int limit;
    if (!$value$plusargs("limit=%d", limit)) limit = 4000;
    for (int c = 0; c < CHAINS; c++) begin
      marker[c] = {$urandom, $urandom};
      window[c] = '0;
      length[c] = -1;
    end
`ifdef SCAN_TOP
    for (int c = 0; c < 16; c++) begin
      link_window[c] = '0;
      link_length[c] = -1;
    end
`endif
    zeros_start = -1;
    zeros_end = -1;
    last = -1;
    found = 0;
    errors = 0;

    for (cycle = 0; cycle < HISTORY; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle < MARKER) begin
          sent[c][cycle] = marker[c][cycle];
        end else begin
          sent[c][cycle] = !(zeros_start >= 0 && cycle >= zeros_start && cycle < zeros_end);
        end
        scan_in[c] = sent[c][cycle];
      end
      @(posedge link_clk);
      @(negedge link_clk);

      // a chain of length L shows bit t after edge t + L - 1
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][cycle] = scan_out[c];
        window[c] = {scan_out[c], window[c][MARKER-1:1]};
        if (length[c] < 0 && window[c] === marker[c]) begin
          length[c] = cycle - MARKER + 2;
          found++;
          $display("marker of chain %0d out after %0d cycles", c, cycle + 1);
          $fflush();
        end
      end
`ifdef SCAN_TOP
      for (int c = 0; c < 16; c++) begin
        link_window[c] = {link_scan_out[c], link_window[c][MARKER-1:1]};
        if (link_length[c] < 0 && link_window[c] === marker[c]) link_length[c] = cycle - MARKER + 2;
      end
`endif

      if (last < 0 && found == CHAINS) begin
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
          if (length[c] > longest) longest = length[c];
        end
        zeros_start = cycle + 2;
        zeros_end = zeros_start + longest;
        last = zeros_end + longest - 1;
      end
      if (cycle == last) break;
      if (last < 0 && cycle > limit) break;
    end

    if (cycle >= HISTORY) begin
      $display("SCAN ERROR: chains longer than the testbench's history of %0d cycles", HISTORY);
      $finish;
    end
    if (last < 0) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (length[c] < 0) $display("chain %0d: marker never came out within %0d cycles", c, cycle);
      end
      $display("SCAN FAIL: %0d of %0d chains found", found, CHAINS);
      $finish;
    end

`ifdef SCAN_TOP
    for (int c = 0; c < 16; c++) begin
      if (link_length[c] < 0) begin
        $display("chain %0d: does not leave through scan_out[%0d] of u_link%0d", c, c % 4, c / 4);
        errors++;
      end else if (link_length[c] != length[c]) begin
        $display("chain %0d: leaves u_link%0d after %0d cycles, the top's port after %0d",
                 c, c / 4, link_length[c], length[c]);
        errors++;
      end
    end
`endif

    // every bit that went in must come out exactly one chain length later
    for (int c = 0; c < CHAINS; c++) begin
      int mismatches;
      int first;
      mismatches = 0;
      first = -1;
      for (int t = 0; t + length[c] - 1 <= last; t++) begin
        if (seen[c][t + length[c] - 1] !== sent[c][t]) begin
          mismatches++;
          if (first < 0) first = t;
        end
      end
      if (mismatches == 0) begin
        $display("chain %0d (scan_in[%0d] to scan_out[%0d]): %0d cells", c, c, c, length[c]);
      end else begin
        $display("chain %0d: %0d cells, %0d bits wrong, first sent in cycle %0d", c, length[c], mismatches, first);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycle + 1);
    end else begin
      $display("SCAN FAIL: %0d faults", errors);
    end
    $finish;
  end

endmodule
