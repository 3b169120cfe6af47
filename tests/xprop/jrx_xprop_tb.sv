// Four-state check of jrx's control outputs after the shortest reset
`timescale 1ns/1ps

module jrx_xprop_tb;

  localparam real PERIOD = 7.272;
  localparam int RUN_CYCLES = 400;

  logic         link_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [39:0]  phy [8];
  logic         sysref = 1'b0;
  logic         cfg_in_valid = 1'b0;
  logic [15:0]  cfg_in_data = 16'd0;
  logic         cfg_out_valid;
  logic [15:0]  cfg_out_data;
  logic [255:0] smp_data;
  logic [15:0]  smp_ctrl;
  logic         smp_valid;
  logic [3:0]   sync_n;
  logic [19:0]  scan_out;

  int errors = 0;
  int responses = 0;
  logic checking = 1'b0;

  always #(PERIOD / 2) link_clk = ~link_clk;

  jrx dut (
    .link_clk(link_clk),
    .rst_n(rst_n),
    .phy_lane0(phy[0]),
    .phy_lane1(phy[1]),
    .phy_lane2(phy[2]),
    .phy_lane3(phy[3]),
    .phy_lane4(phy[4]),
    .phy_lane5(phy[5]),
    .phy_lane6(phy[6]),
    .phy_lane7(phy[7]),
    .sysref(sysref),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .smp_data(smp_data),
    .smp_ctrl(smp_ctrl),
    .smp_valid(smp_valid),
    .sync_n(sync_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(20'd0),
    .scan_out(scan_out)
  );

  // random PHY words, new every cycle
  always @(posedge link_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      phy[lane] <= #1 {$urandom, $urandom};
    end
  end

  // outputs, sampled mid-cycle
  always @(negedge link_clk) begin
    if (checking) begin
      if ($isunknown({sync_n, smp_valid, smp_ctrl, cfg_out_valid})) begin
        errors++;
        if (errors <= 10) begin
          $display("%0t: unknown control output: sync_n %b smp_valid %b smp_ctrl %b cfg_out_valid %b",
                   $time, sync_n, smp_valid, smp_ctrl, cfg_out_valid);
        end
      end
      if (smp_valid === 1'b1 && $isunknown(smp_data)) begin
        errors++;
        if (errors <= 10) $display("%0t: smp_data unknown while valid", $time);
      end
      if (cfg_out_valid === 1'b1) begin
        responses++;
        if ($isunknown(cfg_out_data)) begin
          errors++;
          if (errors <= 10) $display("%0t: cfg_out_data unknown while valid: %b", $time, cfg_out_data);
        end
      end
    end
  end

  task automatic send(input logic [15:0] header, input logic [15:0] data);
    @(posedge link_clk);
    cfg_in_valid <= #1 1'b1;
    cfg_in_data <= #1 header;
    @(posedge link_clk);
    cfg_in_data <= #1 data;
    @(posedge link_clk);
    cfg_in_valid <= #1 1'b0;
    cfg_in_data <= #1 16'd0;
  endtask

  task automatic wait_response(input int expected);
    int timeout;
    timeout = 0;
    while (responses < expected + 2 && timeout < 100) begin
      @(posedge link_clk);
      timeout++;
    end
    if (responses < expected + 2) begin
      errors++;
      $display("%0t: no response to a configuration request", $time);
    end
  endtask

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      phy[lane] = {$urandom, $urandom};
    end

    // unknown start, then the specification's shortest reset: two rising edges with rst_n low
    repeat (4) @(posedge link_clk);
    @(negedge link_clk);
    rst_n = 1'b0;
    repeat (2) @(posedge link_clk);
    @(negedge link_clk);
    rst_n = 1'b1;
    checking = 1'b1;

    // internal reset ends three edges later
    repeat (3) @(posedge link_clk);

    // reads of the top and of the last link on the ring, then enable and align the LMFC
    send(16'h0003, 16'h0000);
    wait_response(0);
    send(16'h2000, 16'h0000);
    wait_response(2);
    send(16'h4000, 16'h0FF1);
    wait_response(4);
    @(posedge link_clk);
    sysref <= #1 1'b1;
    repeat (4) @(posedge link_clk);
    sysref <= #1 1'b0;

    repeat (RUN_CYCLES) @(posedge link_clk);
    if (errors == 0) begin
      $display("XPROP PASS: %0d cycles after reset, %0d response words, no unknown control output", RUN_CYCLES, responses);
    end else begin
      $display("XPROP FAIL: %0d unknown outputs or missing responses", errors);
    end
    $finish;
  end

endmodule
