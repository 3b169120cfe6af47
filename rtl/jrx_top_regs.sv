// Top node registers in the corner region, reached over one register hop each way. A read selects
// its source a cycle after the request, registers one partial word per group of sources and combines
// them into the response register in the cycle after that.
module jrx_top_regs (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // requests from the decoder
  input  logic            req_valid,
  input  logic            req_write,
  input  logic [7:0]      req_address,
  input  logic [15:0]     req_wdata,
  output logic            resp_valid,
  output logic            resp_error,
  output logic [15:0]     resp_data,

  // settings
  output logic            enable,
  output logic [7:0]      lane_mask,
  output logic [7:0]      frame_octets_m1,
  output logic [4:0]      multiframe_frames_m1,
  output logic [7:0]      release_delay,
  output logic            restart,
  output logic            rearm,
  output logic            reconfigure,
  output logic            phase_error_clear,
  output logic [7:0]      gap_error_clear,

  // status
  input  logic            aligned,
  input  logic            phase_error,
  input  logic            running,
  input  logic [3:0]      rel_enable,
  input  logic [7:0]      gap_error,
  input  logic [7:0][8:0] gap,
  input  logic [7:0][8:0] gap_ref,
  input  logic [7:0]      gap_ref_valid
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_FRAMING = 8'h01;
  localparam logic [7:0] ADDR_RBD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_GAP_ERROR = 8'h04;

  logic        hop_valid;
  logic        hop_write;
  logic [7:0]  hop_address;
  logic [12:0] hop_wdata;
  logic        read_valid;
  logic [7:0]  read_address;
  logic        write_control;
  logic        write_framing;
  logic        write_rbd;
  logic        control_clk;
  logic        framing_clk;
  logic        rbd_clk;
  logic        gap_select;
  logic        gap_ref_select;
  logic        corner_mapped;
  logic [15:0] corner_data;
  logic        partial_valid;
  logic        partial_mapped;
  logic [15:0] corner_partial;
  logic [8:0]  gap_partial;
  logic [8:0]  gap_ref_partial;
  logic        gap_ref_valid_partial;

  // hop register from the east region
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_valid <= 1'b0;
      hop_write <= 1'b0;
      hop_address <= 8'd0;
      hop_wdata <= 13'd0;
    end else begin
      hop_valid <= req_valid;
      hop_write <= req_write;
      hop_address <= req_address;
      hop_wdata <= req_wdata[12:0];
    end
  end

  // write decode
  assign write_control = hop_valid && hop_write && hop_address == ADDR_CONTROL;
  assign write_framing = hop_valid && hop_write && hop_address == ADDR_FRAMING;
  assign write_rbd = hop_valid && hop_write && hop_address == ADDR_RBD;

  // Pulses and W1C clears act at the same edge as the register write, so the read one cycle later
  // returns the value after the write.
  assign restart = write_control && hop_wdata[1];
  assign rearm = write_control && hop_wdata[2];
  assign reconfigure = write_framing || write_rbd || (write_control && hop_wdata[11:4] != lane_mask);
  assign phase_error_clear = hop_valid && hop_write && hop_address == ADDR_STATUS && hop_wdata[1];
  assign gap_error_clear = (hop_valid && hop_write && hop_address == ADDR_GAP_ERROR) ? hop_wdata[7:0] : 8'h00;

  // configuration registers
  jrx_clock_gate u_control_gate (
    .clk(clk),
    .enable(write_control),
    .scan_en(scan_en),
    .gated_clk(control_clk)
  );

  jrx_clock_gate u_framing_gate (
    .clk(clk),
    .enable(write_framing),
    .scan_en(scan_en),
    .gated_clk(framing_clk)
  );

  jrx_clock_gate u_rbd_gate (
    .clk(clk),
    .enable(write_rbd),
    .scan_en(scan_en),
    .gated_clk(rbd_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      lane_mask <= 8'hFF;
    end else begin
      enable <= hop_wdata[0];
      lane_mask <= hop_wdata[11:4];
    end
  end

  always_ff @(posedge framing_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_octets_m1 <= 8'h01;
      multiframe_frames_m1 <= 5'h1F;
    end else begin
      frame_octets_m1 <= hop_wdata[7:0];
      multiframe_frames_m1 <= hop_wdata[12:8];
    end
  end

  always_ff @(posedge rbd_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_delay <= 8'h00;
    end else begin
      release_delay <= hop_wdata[7:0];
    end
  end

  // read one cycle after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_address <= 8'd0;
      gap_select <= 1'b0;
      gap_ref_select <= 1'b0;
    end else begin
      read_valid <= hop_valid;
      read_address <= hop_address;
      gap_select <= hop_address[7:3] == 5'b00001;
      gap_ref_select <= hop_address[7:3] == 5'b00010;
    end
  end

  // corner registers
  always_comb begin
    corner_mapped = 1'b1;
    corner_data = 16'd0;
    case (read_address)
      ADDR_CONTROL: begin
        corner_data[0] = enable;
        corner_data[11:4] = lane_mask;
      end
      ADDR_FRAMING: begin
        corner_data[7:0] = frame_octets_m1;
        corner_data[12:8] = multiframe_frames_m1;
      end
      ADDR_RBD: begin
        corner_data[7:0] = release_delay;
      end
      ADDR_STATUS: begin
        corner_data[0] = aligned;
        corner_data[1] = phase_error;
        corner_data[2] = running;
        corner_data[7:4] = rel_enable;
      end
      ADDR_GAP_ERROR: begin
        corner_data[7:0] = gap_error;
      end
      default: begin
        corner_mapped = 1'b0;
      end
    endcase
  end

  // Partial read words, zero unless selected. The read multiplexer over sources spread across the
  // regions missed setup, so we register one word per group and OR them in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_mapped <= 1'b0;
      corner_partial <= 16'd0;
      gap_partial <= 9'd0;
      gap_ref_partial <= 9'd0;
      gap_ref_valid_partial <= 1'b0;
    end else begin
      partial_valid <= read_valid;
      partial_mapped <= corner_mapped || gap_select || gap_ref_select;
      corner_partial <= corner_data;
      gap_partial <= gap_select ? gap[read_address[2:0]] : 9'd0;
      gap_ref_partial <= gap_ref_select ? gap_ref[read_address[2:0]] : 9'd0;
      gap_ref_valid_partial <= gap_ref_select && gap_ref_valid[read_address[2:0]];
    end
  end

  // response hop register toward the east region
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
      resp_error <= 1'b0;
      resp_data <= 16'd0;
    end else begin
      resp_valid <= partial_valid;
      resp_error <= !partial_mapped;
      resp_data <= corner_partial | {gap_ref_valid_partial, 6'd0, gap_partial | gap_ref_partial};
    end
  end

endmodule
