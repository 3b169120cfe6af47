// 8b/10b symbol decoder, combinational. Running disparity is tracked per sub-block: a block with more ones than
// zeros, or 000111 or 0011, leaves it positive, the mirror cases negative, any other block leaves it as it was.
// A code that no character encodes to is not in the table, is never a control character and never also reports
// a disparity error.
module jrx_dec8b10b (
  input  logic [9:0] symbol,
  output logic [7:0] octet,
  output logic       control,
  output logic       not_in_table,
  output logic       error_if_minus,
  output logic       error_if_plus,
  output logic       sets_disparity,
  output logic       disparity_after
);

  logic [5:0] block6;
  logic [3:0] block4;
  logic [3:0] block4_decoded;
  logic [4:0] value5;
  logic [2:0] value3;
  logic       valid6;
  logic       k28;
  logic [2:0] ones6;
  logic [2:0] ones4;
  logic       positive6;
  logic       negative6;
  logic       positive4;
  logic       negative4;
  logic       sets6;
  logic       after6;
  logic       sets4;
  logic       after4;
  logic       valid4;
  logic       inconsistent;
  logic       alternate_minus;
  logic       alternate_plus;
  logic       control_x7;
  logic       bad_y7;
  logic       in_table;
  logic       error6_minus;
  logic       error6_plus;
  logic       middle_minus;
  logic       middle_plus;
  logic       error4_minus;
  logic       error4_plus;

  // abcdei and fghj, first received bit on the left
  assign block6 = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign block4 = {symbol[6], symbol[7], symbol[8], symbol[9]};

  // 5b/6b
  always_comb begin
    value5 = 5'd0;
    valid6 = 1'b1;
    k28 = 1'b0;
    case (block6)
      6'b100111, 6'b011000: value5 = 5'd0;
      6'b011101, 6'b100010: value5 = 5'd1;
      6'b101101, 6'b010010: value5 = 5'd2;
      6'b110001: value5 = 5'd3;
      6'b110101, 6'b001010: value5 = 5'd4;
      6'b101001: value5 = 5'd5;
      6'b011001: value5 = 5'd6;
      6'b111000, 6'b000111: value5 = 5'd7;
      6'b111001, 6'b000110: value5 = 5'd8;
      6'b100101: value5 = 5'd9;
      6'b010101: value5 = 5'd10;
      6'b110100: value5 = 5'd11;
      6'b001101: value5 = 5'd12;
      6'b101100: value5 = 5'd13;
      6'b011100: value5 = 5'd14;
      6'b010111, 6'b101000: value5 = 5'd15;
      6'b011011, 6'b100100: value5 = 5'd16;
      6'b100011: value5 = 5'd17;
      6'b010011: value5 = 5'd18;
      6'b110010: value5 = 5'd19;
      6'b001011: value5 = 5'd20;
      6'b101010: value5 = 5'd21;
      6'b011010: value5 = 5'd22;
      6'b111010, 6'b000101: value5 = 5'd23;
      6'b110011, 6'b001100: value5 = 5'd24;
      6'b100110: value5 = 5'd25;
      6'b010110: value5 = 5'd26;
      6'b110110, 6'b001001: value5 = 5'd27;
      6'b001110: value5 = 5'd28;
      6'b101110, 6'b010001: value5 = 5'd29;
      6'b011110, 6'b100001: value5 = 5'd30;
      6'b101011, 6'b010100: value5 = 5'd31;
      6'b001111, 6'b110000: begin
        value5 = 5'd28;
        k28 = 1'b1;
      end
      default: valid6 = 1'b0;
    endcase
  end

  // 3b/4b; K28 after 110000 uses the complemented neutral codes
  assign block4_decoded = (block6 == 6'b110000) ? ~block4 : block4;

  always_comb begin
    value3 = 3'd0;
    case (block4_decoded)
      4'b1011, 4'b0100: value3 = 3'd0;
      4'b1001: value3 = 3'd1;
      4'b0101: value3 = 3'd2;
      4'b1100, 4'b0011: value3 = 3'd3;
      4'b1101, 4'b0010: value3 = 3'd4;
      4'b1010: value3 = 3'd5;
      4'b0110: value3 = 3'd6;
      default: value3 = 3'd7;
    endcase
  end

  assign octet = {value3, value5};

  // block disparity
  assign ones6 = 3'(symbol[0]) + 3'(symbol[1]) + 3'(symbol[2]) + 3'(symbol[3]) + 3'(symbol[4]) + 3'(symbol[5]);
  assign ones4 = 3'(symbol[6]) + 3'(symbol[7]) + 3'(symbol[8]) + 3'(symbol[9]);
  assign positive6 = ones6 > 3'd3;
  assign negative6 = ones6 < 3'd3;
  assign positive4 = ones4 > 3'd2;
  assign negative4 = ones4 < 3'd2;

  assign sets6 = positive6 || negative6 || block6 == 6'b111000 || block6 == 6'b000111;
  assign after6 = positive6 || block6 == 6'b000111;
  assign sets4 = positive4 || negative4 || block4 == 4'b1100 || block4 == 4'b0011;
  assign after4 = positive4 || block4 == 4'b0011;

  // code table membership
  assign valid4 = block4 != 4'b0000 && block4 != 4'b1111;
  assign inconsistent = sets6 && (after6 ? (positive4 || block4 == 4'b1100) : (negative4 || block4 == 4'b0011));
  assign alternate_minus = value5 == 5'd17 || value5 == 5'd18 || value5 == 5'd20;
  assign alternate_plus = value5 == 5'd11 || value5 == 5'd13 || value5 == 5'd14;
  assign control_x7 = !k28 && (value5 == 5'd23 || value5 == 5'd27 || value5 == 5'd29 || value5 == 5'd30);

  always_comb begin
    bad_y7 = 1'b0;
    if (k28) begin
      bad_y7 = block4 == 4'b1110 || block4 == 4'b0001;
    end else begin
      case (block4)
        4'b1110: bad_y7 = alternate_minus;
        4'b0001: bad_y7 = alternate_plus;
        4'b0111: bad_y7 = !alternate_minus && !control_x7;
        4'b1000: bad_y7 = !alternate_plus && !control_x7;
        default: bad_y7 = 1'b0;
      endcase
    end
  end

  assign in_table = valid6 && valid4 && !inconsistent && !bad_y7;
  assign not_in_table = !in_table;
  assign control = in_table && (k28 || (control_x7 && (block4 == 4'b0111 || block4 == 4'b1000)));

  // disparity errors for either incoming disparity
  assign error6_minus = negative6 || block6 == 6'b000111;
  assign error6_plus = positive6 || block6 == 6'b111000;
  assign middle_minus = sets6 && after6;
  assign middle_plus = !sets6 || after6;
  assign error4_minus = middle_minus ? (positive4 || block4 == 4'b1100) : (negative4 || block4 == 4'b0011);
  assign error4_plus = middle_plus ? (positive4 || block4 == 4'b1100) : (negative4 || block4 == 4'b0011);
  assign error_if_minus = in_table && (error6_minus || error4_minus);
  assign error_if_plus = in_table && (error6_plus || error4_plus);

  assign sets_disparity = sets6 || sets4;
  assign disparity_after = sets4 ? after4 : after6;

endmodule
