// Release-to-sample latency of every lane, measured on a full link bring-up
`timescale 1ns/1ps

module latency_tb;

  localparam real PERIOD = 7.272;
  localparam int WORDS = 16;
  localparam int TIMEOUT = 4000;

  localparam logic [7:0] CHAR_K = 8'hBC;
  localparam logic [7:0] CHAR_R = 8'h1C;
  localparam logic [7:0] CHAR_A = 8'h7C;
  localparam logic [7:0] CHAR_Q = 8'h9C;

  logic         link_clk = 1'b0;
  logic         rst_n = 1'b0;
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

  // 8b/10b, symbol bits abcdei fghj with a in bit 9
  logic running[8];

  function automatic logic [5:0] code6(input logic [4:0] x, input logic control);
    logic [5:0] table6 [32];
    table6 = '{6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
               6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
               6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
               6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
    return control ? 6'b001111 : table6[x];
  endfunction

  function automatic logic [9:0] encode(input int lane, input logic [7:0] octet, input logic control);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    int ones;
    x = octet[4:0];
    y = octet[7:5];

    six = code6(x, control);
    ones = $countones(six);
    if (running[lane] && (ones != 3 || six == 6'b111000)) begin
      six = ~six;
    end
    if (ones != 3) begin
      running[lane] = ~running[lane];
    end

    if (control) begin
      case (y)
        3'd0: four = 4'b1011;
        3'd1: four = 4'b0110;
        3'd2: four = 4'b1010;
        3'd3: four = 4'b1100;
        3'd4: four = 4'b1101;
        3'd5: four = 4'b0101;
        3'd6: four = 4'b1001;
        default: four = 4'b0111;
      endcase
    end else begin
      case (y)
        3'd0: four = 4'b1011;
        3'd1: four = 4'b1001;
        3'd2: four = 4'b0101;
        3'd3: four = 4'b1100;
        3'd4: four = 4'b1101;
        3'd5: four = 4'b1010;
        3'd6: four = 4'b0110;
        default: begin
          if ((!running[lane] && (x == 17 || x == 18 || x == 20)) || (running[lane] && (x == 11 || x == 13 || x == 14))) begin
            four = 4'b0111;
          end else begin
            four = 4'b1110;
          end
        end
      endcase
    end
    ones = $countones(four);
    if (running[lane] && (ones != 2 || four == 4'b1100 || (control && (y == 1 || y == 2 || y == 5 || y == 6)))) begin
      four = ~four;
    end
    if (ones != 2) begin
      running[lane] = ~running[lane];
    end
    return {six, four};
  endfunction

  // transmitter, one per lane, data octet = position in the multiframe + 1
  localparam int CGS = 0;
  localparam int ILAS = 1;
  localparam int DATA = 2;

  int mode[8];
  int word_index[8];

  function automatic logic [39:0] tx_word(input int lane);
    logic [39:0] word;
    for (int s = 0; s < 4; s++) begin
      logic [7:0] octet;
      logic control;
      logic [9:0] symbol;
      int position;
      int multiframe;
      position = (word_index[lane] % WORDS) * 4 + s;
      multiframe = word_index[lane] / WORDS;
      octet = 8'(position + 1);
      control = 1'b0;
      if (mode[lane] == CGS) begin
        octet = CHAR_K;
        control = 1'b1;
      end else if (mode[lane] == ILAS) begin
        octet = 8'(position);
        if (position == 0) begin
          octet = CHAR_R;
          control = 1'b1;
        end else if (position == WORDS * 4 - 1) begin
          octet = CHAR_A;
          control = 1'b1;
        end else if (multiframe == 1 && position == 1) begin
          octet = CHAR_Q;
          control = 1'b1;
        end else if (multiframe == 1 && position >= 2 && position <= 15) begin
          // expected octets are zero after reset, lane IDs 0 and 1 in every link, FCHK = LID
          octet = 8'd0;
          if (position == 4 || position == 15) begin
            octet = 8'(lane % 2);
          end
        end
      end
      symbol = encode(lane, octet, control);
      for (int b = 0; b < 10; b++) begin
        word[10 * s + b] = symbol[9 - b];
      end
    end
    return word;
  endfunction

  // The ILAS starts in the cycle after SYNC~ is seen high. SYNC~ rises on the receiver's LMFC
  // boundary, so every lane's gap comes out the same on every run.
  always @(posedge link_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!sync_n[lane / 2]) begin
        mode[lane] = CGS;
      end else if (mode[lane] == CGS) begin
        mode[lane] = ILAS;
        word_index[lane] = 0;
      end else begin
        word_index[lane]++;
        if (mode[lane] == ILAS && word_index[lane] == 4 * WORDS) begin
          mode[lane] = DATA;
          word_index[lane] = 0;
        end
      end
      phy[lane] <= #1 tx_word(lane);
    end
  end

  // configuration write
  task automatic send(input logic [15:0] header, input logic [15:0] data);
    @(posedge link_clk);
    cfg_in_valid <= #1 1'b1;
    cfg_in_data <= #1 header;
    @(posedge link_clk);
    cfg_in_data <= #1 data;
    @(posedge link_clk);
    cfg_in_valid <= #1 1'b0;
    repeat (40) @(posedge link_clk);
  endtask

  // release strobe at each partition's pins, and the first released octets of each lane
  int cycle = 0;
  int strobe_cycle[4];
  int first_cycle[8];
  int errors = 0;

  always @(posedge link_clk) cycle++;

  wire [3:0] pin_strobe = {dut.u_link3.rel_strobe, dut.u_link2.rel_strobe, dut.u_link1.rel_strobe, dut.u_link0.rel_strobe};
  wire [3:0] pin_enable = {dut.u_link3.rel_enable, dut.u_link2.rel_enable, dut.u_link1.rel_enable, dut.u_link0.rel_enable};

  always @(negedge link_clk) begin
    if (rst_n) begin
      for (int n = 0; n < 4; n++) begin
        if (strobe_cycle[n] < 0 && pin_strobe[n] === 1'b1 && pin_enable[n] === 1'b1) begin
          strobe_cycle[n] = cycle;
        end
      end
      for (int lane = 0; lane < 8; lane++) begin
        if (first_cycle[lane] < 0 && smp_valid === 1'b1 && smp_ctrl[2 * lane +: 2] === 2'b00) begin
          first_cycle[lane] = cycle;
          if (smp_data[32 * lane +: 32] !== 32'h04030201) begin
            errors++;
            $display("lane %0d: first released word is %h, not word 0 of a multiframe", lane, smp_data[32 * lane +: 32]);
          end
        end
      end
    end
  end

  initial begin
    int done;
    int missing;
    int latency[8];
    int shortest;
    int longest;
    for (int lane = 0; lane < 8; lane++) begin
      running[lane] = 1'b0;
      mode[lane] = CGS;
      word_index[lane] = 0;
      first_cycle[lane] = -1;
      phy[lane] = 40'd0;
    end
    for (int n = 0; n < 4; n++) begin
      strobe_cycle[n] = -1;
    end

    missing = 0;
    repeat (4) @(posedge link_clk);
    @(negedge link_clk);
    rst_n = 1'b1;
    repeat (4) @(posedge link_clk);

    // enable with every lane, then one SYSREF pulse
    send(16'h4000, 16'h0FF1);
    sysref <= #1 1'b1;
    repeat (3) @(posedge link_clk);
    sysref <= #1 1'b0;

    done = 0;
    while (!done && cycle < TIMEOUT) begin
      @(posedge link_clk);
      done = 1;
      for (int lane = 0; lane < 8; lane++) begin
        if (first_cycle[lane] < 0) done = 0;
      end
    end

    // Without a release there is nothing to measure, which is not a result.
    for (int lane = 0; lane < 8; lane++) begin
      if (first_cycle[lane] < 0 || strobe_cycle[lane / 2] < 0) begin
        $display("lane %0d: not released within %0d cycles (sync_n %b)", lane, TIMEOUT, sync_n);
        missing++;
      end
    end
    if (missing != 0) begin
      $display("LATENCY ERROR: the bring-up did not release every lane");
      $finish;
    end

    shortest = 1000;
    longest = -1;
    for (int lane = 0; lane < 8; lane++) begin
      latency[lane] = first_cycle[lane] - strobe_cycle[lane / 2];
      $display("lane %0d: strobe in cycle %0d, first octets in cycle %0d, latency %0d cycles",
               lane, strobe_cycle[lane / 2], first_cycle[lane], latency[lane]);
      if (latency[lane] < shortest) shortest = latency[lane];
      if (latency[lane] > longest) longest = latency[lane];
    end
    if (longest > 8) begin
      errors++;
      $display("latency of up to %0d cycles, over the limit of 8", longest);
    end
    if (longest != shortest) begin
      errors++;
      $display("latency differs between lanes, %0d to %0d cycles", shortest, longest);
    end
    if (errors == 0) begin
      $display("LATENCY PASS: %0d cycles on every lane", longest);
    end else begin
      $display("LATENCY FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
