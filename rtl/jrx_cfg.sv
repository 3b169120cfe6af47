// Configuration packet decoder and the top's ring node.
// A request is taken when its header arrives while nothing is pending. It goes to the corner
// registers, to the east registers (mapper table and DROPPED), or onto the ring as one message,
// and the decoder stays busy until the cycle after the last response word has left the pins.
// A header that arrives while busy is dropped and counted, and its data word is ignored.
module jrx_cfg (
  input  logic        clk,
  input  logic        rst_n,

  // configuration pins
  input  logic        cfg_in_valid,
  input  logic [15:0] cfg_in_data,
  output logic        cfg_out_valid,
  output logic [15:0] cfg_out_data,

  // ring
  output logic        ring_tx_valid,
  output logic [15:0] ring_tx_data,
  input  logic        ring_rx_valid,
  input  logic [15:0] ring_rx_data,

  // corner registers
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_wdata,
  input  logic        reg_resp_valid,
  input  logic        reg_resp_error,
  input  logic [15:0] reg_resp_data,

  // mapper table
  output logic        table_write,
  input  logic [4:0]  table_rdata
);

  localparam logic [7:0] ADDR_DROPPED = 8'h05;

  typedef enum logic [3:0] {
    IDLE,
    DATA,
    LOCAL,
    LOCAL_READ,
    CORNER_WAIT,
    RING_DATA,
    RING_WAIT,
    SEND_HEADER,
    SEND_DATA,
    DRAIN,
    DRAIN_LAST
  } state_t;

  state_t      state;
  logic        in_valid;
  logic [15:0] in_data;
  logic        in_second;
  logic        rx_valid;
  logic [15:0] rx_data;
  logic        rx_second;
  logic        corner_valid;
  logic        corner_error;
  logic [15:0] corner_data;
  logic [15:0] header;
  logic        resp_error;
  logic [15:0] resp_data;
  logic [15:0] dropped;

  logic        header_word;
  logic        data_word;
  logic        drop;
  logic [1:0]  op;
  logic [2:0]  node;
  logic [7:0]  address;
  logic        invalid;
  logic        local_east;
  logic        write_dropped;

  // input registers at the pins and on the ring return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data <= 16'd0;
      rx_valid <= 1'b0;
      rx_data <= 16'd0;
      corner_valid <= 1'b0;
      corner_error <= 1'b0;
      corner_data <= 16'd0;
    end else begin
      in_valid <= cfg_in_valid;
      in_data <= cfg_in_data;
      rx_valid <= ring_rx_valid;
      rx_data <= ring_rx_data;
      corner_valid <= reg_resp_valid;
      corner_error <= reg_resp_error;
      corner_data <= reg_resp_data;
    end
  end

  // word order on both inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_second <= 1'b0;
      rx_second <= 1'b0;
    end else begin
      if (in_valid) begin
        in_second <= !in_second;
      end
      if (rx_valid) begin
        rx_second <= !rx_second;
      end
    end
  end

  assign header_word = in_valid && !in_second;
  assign data_word = in_valid && in_second;
  assign drop = header_word && state != IDLE;

  // request decode
  assign op = header[15:14];
  assign node = header[13:11];
  assign address = header[7:0];
  assign invalid = op[1] || node == 3'd5 || node == 3'd6 || (node == 3'd7 && op == 2'd0);
  assign local_east = node == 3'd0 && (address == ADDR_DROPPED || address[7:5] == 3'b001);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      header <= 16'd0;
      resp_error <= 1'b0;
      resp_data <= 16'd0;
      reg_valid <= 1'b0;
      reg_write <= 1'b0;
      reg_address <= 8'd0;
      reg_wdata <= 16'd0;
      table_write <= 1'b0;
      ring_tx_valid <= 1'b0;
      ring_tx_data <= 16'd0;
      cfg_out_valid <= 1'b0;
      cfg_out_data <= 16'd0;
    end else begin
      reg_valid <= 1'b0;
      table_write <= 1'b0;
      ring_tx_valid <= 1'b0;
      cfg_out_valid <= 1'b0;

      case (state)
        IDLE: begin
          if (header_word) begin
            header <= in_data;
            state <= DATA;
          end
        end

        DATA: begin
          if (data_word) begin
            reg_write <= op == 2'd1;
            reg_address <= address;
            reg_wdata <= in_data;
            if (invalid) begin
              resp_error <= 1'b1;
              resp_data <= 16'd0;
              state <= SEND_HEADER;
            end else if (local_east) begin
              table_write <= op == 2'd1 && address[7:5] == 3'b001;
              state <= LOCAL;
            end else if (node == 3'd0) begin
              reg_valid <= 1'b1;
              state <= CORNER_WAIT;
            end else begin
              ring_tx_valid <= 1'b1;
              ring_tx_data <= {header[15:11], 3'b000, address};
              state <= RING_DATA;
            end
          end
        end

        // the east write happens at the end of LOCAL, the read in LOCAL_READ
        LOCAL: begin
          state <= LOCAL_READ;
        end

        LOCAL_READ: begin
          resp_error <= 1'b0;
          resp_data <= (address == ADDR_DROPPED) ? dropped : {11'd0, table_rdata};
          state <= SEND_HEADER;
        end

        CORNER_WAIT: begin
          if (corner_valid) begin
            resp_error <= corner_error;
            resp_data <= corner_error ? 16'd0 : corner_data;
            state <= SEND_HEADER;
          end
        end

        RING_DATA: begin
          ring_tx_valid <= 1'b1;
          ring_tx_data <= reg_wdata;
          state <= RING_WAIT;
        end

        RING_WAIT: begin
          if (rx_valid && !rx_second) begin
            resp_error <= rx_data[10];
          end
          if (rx_valid && rx_second) begin
            resp_data <= resp_error ? 16'd0 : rx_data;
            state <= SEND_HEADER;
          end
        end

        SEND_HEADER: begin
          cfg_out_valid <= 1'b1;
          cfg_out_data <= {header[15:11], resp_error, header[9:0]};
          state <= SEND_DATA;
        end

        SEND_DATA: begin
          cfg_out_valid <= 1'b1;
          cfg_out_data <= resp_data;
          state <= DRAIN;
        end

        // still pending while the last word is on the pins
        DRAIN: begin
          state <= DRAIN_LAST;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // DROPPED, saturating; a clear in the same cycle as a drop leaves one
  assign write_dropped = state == LOCAL && reg_write && reg_address == ADDR_DROPPED;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else begin
      if (write_dropped) begin
        dropped <= {15'd0, drop};
      end else if (drop && dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
    end
  end

endmodule
