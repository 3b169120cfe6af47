// Ring node of one link. Every message is a header word followed in the next cycle by its data word.
// A request with hop 1 is executed here and leaves as a response, hop 7 (broadcast write) is executed
// and forwarded, and anything else is forwarded with hop 2..6 decremented. The register read happens
// one cycle after the write, so a write returns the value after the write, and the registers hand the
// read data over one cycle after that, so a response leaves one cycle later than a forwarded message.
module jrx_ring_node
  import jrx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // register access
  output logic [7:0]  access_address,
  output logic        access_write,
  output logic [15:0] access_write_data,
  output logic        access_read,
  input  logic        access_mapped,
  input  logic [15:0] access_read_data
);

  logic        in_valid;
  logic [15:0] in_data;
  logic        header_pending;
  logic        in_header;
  logic        in_last;

  logic [15:0] header;
  logic        header_local;
  logic        header_write;
  logic        header_read;
  logic        header_forward_decrement;
  logic [15:0] data_word;
  logic        data_pending;
  logic        forward_header;
  logic        forward_data;
  logic        response_header;
  logic        response_data;
  logic        response_mapped;

  logic [15:0] header_out;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= 16'd0;
    end else begin
      in_valid <= ring_in_valid;
      in_data <= ring_in_data;
    end
  end

  // A header not followed at once by its data word is dropped.
  assign in_header = in_valid & ~header_pending;
  assign in_last = in_valid & header_pending;

  // header decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      header <= 16'd0;
      header_local <= 1'b0;
      header_write <= 1'b0;
      header_read <= 1'b0;
      header_forward_decrement <= 1'b0;
    end else begin
      header_pending <= in_header;
      if (in_header) begin
        header <= in_data;
        header_local <= (in_data[15:14] == RING_READ || in_data[15:14] == RING_WRITE) && in_data[13:11] == 3'd1;
        header_write <= in_data[15:14] == RING_WRITE && (in_data[13:11] == 3'd1 || in_data[13:11] == RING_BROADCAST);
        header_read <= in_data[15:14] == RING_READ && in_data[13:11] == 3'd1;
        header_forward_decrement <= (in_data[15:14] == RING_READ || in_data[15:14] == RING_WRITE) && in_data[13:11] >= 3'd2 && in_data[13:11] <= 3'd6;
      end
    end
  end

  // register access
  assign access_address = header[7:0];
  assign access_write = in_last & header_write;
  assign access_write_data = in_data;
  assign access_read = data_pending & header_read;

  // outgoing words
  always_comb begin
    header_out = header;
    if (header_forward_decrement) begin
      header_out[13:11] = header[13:11] - 3'd1;
    end
  end

  assign forward_header = in_last & ~header_local;
  assign forward_data = data_pending & ~header_local;
  assign response_header = data_pending & header_local;

  // output register
  // A response word wins over a forwarded header that arrives right behind the request. The top keeps
  // one request outstanding, so this never happens on the ring.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
      data_word <= 16'd0;
      response_data <= 1'b0;
      response_mapped <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      data_pending <= in_last;
      if (in_last) begin
        data_word <= in_data;
      end
      response_data <= response_header;
      if (response_header) begin
        response_mapped <= access_mapped;
      end
      ring_out_valid <= forward_header | forward_data | response_header | response_data;
      if (response_data) begin
        ring_out_data <= response_mapped ? access_read_data : 16'd0;
      end else if (response_header) begin
        ring_out_data <= {RING_RESPONSE, 3'd0, ~access_mapped, 2'b00, header[7:0]};
      end else if (forward_header) begin
        ring_out_data <= header_out;
      end else if (forward_data) begin
        ring_out_data <= data_word;
      end
    end
  end

endmodule
