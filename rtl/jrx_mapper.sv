// Octet-to-sample mapper.
// Output octet j takes input octet (j/S)*S + entry[j], S = SOURCES. The first stage picks one of
// eight octets in every group of eight with the entry's low three bits, and the second stage picks
// among the S/8 group results with the high bits. The high bits travel with the middle register, so
// every output cycle uses one table state even when a table write falls between the stages.
module jrx_mapper #(
  parameter int SOURCES = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // strip registers, lane L in bits [32L+31:32L] and [4L+3:4L]
  input  logic [255:0] lane_data,
  input  logic [31:0]  lane_err,
  input  logic [7:0]   lane_valid,

  // table port
  input  logic         table_write,
  input  logic [4:0]   table_index,
  input  logic [4:0]   table_wdata,
  output logic [4:0]   table_rdata,

  // sample outputs
  output logic [255:0] smp_data,
  output logic [15:0]  smp_ctrl,
  output logic         smp_valid
);

  localparam int SELECT_BITS = (SOURCES >= 32) ? 5 : ((SOURCES >= 16) ? 4 : 3);
  localparam int GROUPS = SOURCES / 8;
  localparam int GROUP_BITS = (GROUPS > 1) ? SELECT_BITS - 3 : 1;

  logic [31:0][4:0] entry;
  logic [8:0] in_octet [32];
  logic       in_valid;
  logic [8:0] middle [32][GROUPS];
  logic       middle_valid;
  logic [8:0] selected [32];

  // table, one clock gate per entry
  for (genvar j = 0; j < 32; j++) begin : g_entry
    logic entry_clk;
    logic [4:0] value;

    jrx_clock_gate u_gate (
      .clk(clk),
      .enable(table_write && table_index == 5'(j)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= 5'(j % SOURCES);
      end else begin
        value <= table_wdata;
      end
    end

    assign entry[j] = value;
  end

  assign table_rdata = entry[table_index];

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 32; i++) begin
        in_octet[i] <= 9'h100;
      end
      in_valid <= 1'b0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        in_octet[i] <= {lane_err[i], lane_data[8 * i +: 8]};
      end
      in_valid <= lane_valid != 8'h00;
    end
  end

  // first stage, eight-way within each group
  for (genvar j = 0; j < 32; j++) begin : g_middle
    localparam int BASE = (j / SOURCES) * SOURCES;

    for (genvar h = 0; h < GROUPS; h++) begin : g_group
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          middle[j][h] <= 9'h100;
        end else begin
          middle[j][h] <= in_octet[BASE + 8 * h + int'(entry[j][2:0])];
        end
      end
    end

    if (GROUPS > 1) begin : g_select
      logic [GROUP_BITS-1:0] middle_group;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          middle_group <= '0;
        end else begin
          middle_group <= entry[j][SELECT_BITS-1:3];
        end
      end

      assign selected[j] = middle[j][middle_group];
    end else begin : g_single
      assign selected[j] = middle[j][0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= in_valid;
    end
  end

  // second stage and output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data <= 256'd0;
      smp_ctrl <= 16'hFFFF;
      smp_valid <= 1'b0;
    end else begin
      for (int j = 0; j < 32; j++) begin
        smp_data[8 * j +: 8] <= selected[j][7:0];
      end
      for (int k = 0; k < 16; k++) begin
        smp_ctrl[k] <= selected[2 * k][8] | selected[2 * k + 1][8];
      end
      smp_valid <= middle_valid;
    end
  end

endmodule
