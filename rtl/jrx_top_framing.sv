// Multiframe length and SYNC~ minimum low time from the framing register
module jrx_top_framing (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] frame_octets_m1,
  input  logic [4:0] multiframe_frames_m1,
  output logic [8:0] multiframe_words,
  output logic [7:0] lmfc_last,
  output logic [8:0] multiframe_words_plus1,
  output logic [8:0] multiframe_words_minus2,
  output logic [8:0] sync_low_min
);

  logic [8:0] frame_octets;
  logic [5:0] multiframe_frames;
  logic [11:0] product_low;
  logic [11:0] product_high;
  logic [8:0] five_frames_quarter;
  logic [8:0] product_quarter;
  logic [10:0] five_frames;
  logic [14:0] product;

  assign five_frames = {frame_octets, 2'b00} + {2'b00, frame_octets};
  assign product = {3'b000, product_low} + {product_high, 3'b000};

  // The product K*F is split over two stages to keep the multiplier short.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_octets <= 9'd2;
      multiframe_frames <= 6'd32;
      product_low <= 12'd0;
      product_high <= 12'd8;
      five_frames_quarter <= 9'd2;
      product_quarter <= 9'd16;
      multiframe_words <= 9'd16;
      lmfc_last <= 8'd15;
      multiframe_words_plus1 <= 9'd17;
      multiframe_words_minus2 <= 9'd14;
      sync_low_min <= 9'd6;
    end else begin
      frame_octets <= {1'b0, frame_octets_m1} + 9'd1;
      multiframe_frames <= {1'b0, multiframe_frames_m1} + 6'd1;

      product_low <= frame_octets * multiframe_frames[2:0];
      product_high <= frame_octets * multiframe_frames[5:3];
      five_frames_quarter <= five_frames[10:2];

      product_quarter <= product[10:2];
      sync_low_min <= five_frames_quarter + 9'd4;

      multiframe_words <= product_quarter;
      lmfc_last <= product_quarter[7:0] - 8'd1;
      multiframe_words_plus1 <= product_quarter + 9'd1;
      multiframe_words_minus2 <= product_quarter - 9'd2;
    end
  end

endmodule
