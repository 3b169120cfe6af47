// Testbench helpers: 8b/10b coding, link configuration octets, scrambling
package jrx_tb_pkg;

  // control octets
  localparam logic [7:0] OCTET_K = 8'hBC;
  localparam logic [7:0] OCTET_R = 8'h1C;
  localparam logic [7:0] OCTET_A = 8'h7C;
  localparam logic [7:0] OCTET_Q = 8'h9C;
  localparam logic [7:0] OCTET_F = 8'hFC;

  // kinds of line symbol
  localparam int SYM_DATA = 0;
  localparam int SYM_CONTROL = 1;
  localparam int SYM_NOT_IN_TABLE = 2;
  localparam int SYM_DISPARITY = 3;
  localparam int SYM_REPEAT = 4;
  localparam int SYM_CONTROL_DISPARITY = 5;

  // error counters
  localparam int COUNT_DISPARITY = 0;
  localparam int COUNT_NOT_IN_TABLE = 1;
  localparam int COUNT_UNEXPECTED = 2;

  // 5b/6b codes for negative running disparity, written abcdei with a in bit 5
  function automatic logic [5:0] code6_negative(input logic [4:0] x);
    case (x)
      5'd0: return 6'b100111;
      5'd1: return 6'b011101;
      5'd2: return 6'b101101;
      5'd3: return 6'b110001;
      5'd4: return 6'b110101;
      5'd5: return 6'b101001;
      5'd6: return 6'b011001;
      5'd7: return 6'b111000;
      5'd8: return 6'b111001;
      5'd9: return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] bits, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      count += int'(bits[i]);
    end
    return count;
  endfunction

  // 6b code for running disparity rd (1 = positive)
  function automatic logic [5:0] code6(input logic [4:0] x, input logic rd);
    logic [5:0] code;
    code = code6_negative(x);
    if (rd && (ones({4'b0, code}, 6) != 3 || x == 5'd7)) begin
      code = ~code;
    end
    return code;
  endfunction

  // 3b/4b code, written fghj with f in bit 3
  function automatic logic [3:0] code4(input logic [2:0] y, input logic [4:0] x, input logic rd);
    logic [3:0] code;
    logic alternate;
    alternate = (!rd && (x == 5'd17 || x == 5'd18 || x == 5'd20)) || (rd && (x == 5'd11 || x == 5'd13 || x == 5'd14));
    case (y)
      3'd0: code = 4'b1011;
      3'd1: code = 4'b1001;
      3'd2: code = 4'b0101;
      3'd3: code = 4'b1100;
      3'd4: code = 4'b1101;
      3'd5: code = 4'b1010;
      3'd6: code = 4'b0110;
      default: code = alternate ? 4'b0111 : 4'b1110;
    endcase
    if (rd && (y == 3'd0 || y == 3'd3 || y == 3'd4 || y == 3'd7)) begin
      code = ~code;
    end
    return code;
  endfunction

  // written abcdei fghj to line order, a in bit 0
  function automatic logic [9:0] line_order(input logic [5:0] code6_bits, input logic [3:0] code4_bits);
    logic [9:0] line;
    for (int i = 0; i < 6; i++) begin
      line[i] = code6_bits[5 - i];
    end
    for (int i = 0; i < 4; i++) begin
      line[6 + i] = code4_bits[3 - i];
    end
    return line;
  endfunction

  // K28.y for negative running disparity, written abcdei fghj
  function automatic logic [9:0] k28_negative(input logic [2:0] y);
    case (y)
      3'd0: return 10'b001111_0100;
      3'd1: return 10'b001111_1001;
      3'd2: return 10'b001111_0101;
      3'd3: return 10'b001111_0011;
      3'd4: return 10'b001111_0010;
      3'd5: return 10'b001111_1010;
      3'd6: return 10'b001111_0110;
      default: return 10'b001111_1000;
    endcase
  endfunction

  // Encode one octet. Returns the line symbol (a in bit 0) and updates rd. Control octets are K28.y, or
  // K23.7, K27.7, K29.7 and K30.7, whose 3b/4b block is the alternate one.
  function automatic logic [9:0] encode(input logic [7:0] octet, input logic control, inout logic rd);
    logic [5:0] sub6;
    logic [3:0] sub4;
    logic [9:0] written;
    logic rd_mid;
    if (control && octet[4:0] != 5'd28) begin
      sub6 = code6(octet[4:0], rd);
      sub4 = rd ? 4'b0111 : 4'b1000;
    end else if (control) begin
      written = k28_negative(octet[7:5]);
      if (rd) begin
        written = ~written;
      end
      sub6 = written[9:4];
      sub4 = written[3:0];
    end else begin
      sub6 = code6(octet[4:0], rd);
      rd_mid = (ones({4'b0, sub6}, 6) == 3) ? rd : !rd;
      sub4 = code4(octet[7:5], octet[4:0], rd_mid);
    end
    written = {sub6, sub4};
    if (ones(written, 10) != 5) begin
      rd = !rd;
    end
    return line_order(sub6, sub4);
  endfunction

  // Octet values whose opposite-disparity code differs only in an unbalanced 6b block.
  function automatic logic [7:0] disparity_octet(input int pick);
    int xs[13] = '{0, 1, 2, 4, 8, 15, 16, 23, 24, 27, 29, 30, 31};
    int ys[4] = '{1, 2, 5, 6};
    return {3'(ys[(pick / 13) % 4]), 5'(xs[pick % 13])};
  endfunction

  // The same octet coded for the other running disparity. rd is left as the line leaves it.
  function automatic logic [9:0] encode_wrong_disparity(input logic [7:0] octet, inout logic rd);
    logic [5:0] sub6;
    logic [3:0] sub4;
    sub6 = code6(octet[4:0], !rd);
    sub4 = code4(octet[7:5], octet[4:0], rd);
    return line_order(sub6, sub4);
  endfunction

  // Running disparity after a line symbol, sub-block by sub-block
  function automatic logic disparity_after(input logic [9:0] line, input logic rd);
    int ones6;
    int ones4;
    logic result;
    ones6 = ones({4'b0, line[5:0]}, 6);
    ones4 = ones({6'b0, line[9:6]}, 4);
    result = rd;
    if (ones6 > 3 || line[5:0] == 6'b111000) begin
      result = 1'b1;
    end else if (ones6 < 3 || line[5:0] == 6'b000111) begin
      result = 1'b0;
    end
    if (ones4 > 2 || line[9:6] == 4'b1100) begin
      result = 1'b1;
    end else if (ones4 < 2 || line[9:6] == 4'b0011) begin
      result = 1'b0;
    end
    return result;
  endfunction

  // A control character coded for the other running disparity. rd is left as the line leaves it.
  function automatic logic [9:0] encode_control_wrong_disparity(input logic [7:0] octet, inout logic rd);
    logic other;
    logic [9:0] line;
    other = !rd;
    line = encode(octet, 1'b1, other);
    rd = disparity_after(line, rd);
    return line;
  endfunction

  // Not-in-table symbol of zero disparity with a legal disparity in each sub-block
  function automatic logic [9:0] not_in_table(input logic rd);
    logic [9:0] written;
    written = rd ? 10'b000011_1011 : 10'b111100_0100;
    return line_order(written[9:4], written[3:0]);
  endfunction

  // Whether a code, written abcdei fghj, is in the 8b/10b tables: a data or control character of either
  // running disparity, as encode sends them.
  function automatic logic code_in_table(input logic [9:0] written);
    logic [9:0] line;
    logic [7:0] controls[12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
    line = line_order(written[9:4], written[3:0]);
    for (int r = 0; r < 2; r++) begin
      for (int octet = 0; octet < 256; octet++) begin
        logic rd;
        rd = 1'(r);
        if (encode(8'(octet), 1'b0, rd) == line) begin
          return 1'b1;
        end
      end
      for (int c = 0; c < 12; c++) begin
        logic rd;
        rd = 1'(r);
        if (encode(controls[c], 1'b1, rd) == line) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // JESD204B FCHK: sum of the fields of octets 0 to 12
  function automatic logic [7:0] fchk(input logic [7:0] octets[14]);
    int sum;
    sum = 0;
    sum += octets[0];
    sum += octets[1][3:0] + octets[1][7:4];
    sum += octets[2][4:0] + octets[2][5] + octets[2][6];
    sum += octets[3][4:0] + octets[3][7];
    sum += octets[4];
    sum += octets[5][4:0];
    sum += octets[6];
    sum += octets[7][4:0] + octets[7][7:6];
    sum += octets[8][4:0] + octets[8][7:5];
    sum += octets[9][4:0] + octets[9][7:5];
    sum += octets[10][4:0] + octets[10][7];
    sum += octets[11];
    sum += octets[12];
    return 8'(sum);
  endfunction

  // Scramble one octet, MSB first, s[n] = d[n] ^ s[n-14] ^ s[n-15]. state[0] holds s[n-1].
  function automatic logic [7:0] scramble(input logic [7:0] data, inout logic [14:0] state);
    logic [7:0] result;
    for (int b = 7; b >= 0; b--) begin
      result[b] = data[b] ^ state[13] ^ state[14];
      state = {state[13:0], result[b]};
    end
    return result;
  endfunction

  // Data octet that scrambles to the wanted line octet, state left unchanged
  function automatic logic [7:0] unscramble_target(input logic [7:0] target, input logic [14:0] state);
    logic [7:0] result;
    logic [14:0] shadow;
    shadow = state;
    for (int b = 7; b >= 0; b--) begin
      result[b] = target[b] ^ shadow[13] ^ shadow[14];
      shadow = {shadow[13:0], target[b]};
    end
    return result;
  endfunction

  // Descramble one received octet
  function automatic logic [7:0] descramble(input logic [7:0] line_octet, inout logic [14:0] state);
    logic [7:0] result;
    for (int b = 7; b >= 0; b--) begin
      result[b] = line_octet[b] ^ state[13] ^ state[14];
      state = {state[13:0], line_octet[b]};
    end
    return result;
  endfunction

  function automatic int ceil_div(input int a, input int b);
    return (a + b - 1) / b;
  endfunction

  // minimum SYNC~ low time in cycles
  function automatic int sync_low_min(input int frame_octets);
    return ceil_div(5 * frame_octets + 9, 4) + 1;
  endfunction

endpackage
