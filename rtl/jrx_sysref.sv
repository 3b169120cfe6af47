// SYSREF capture, LMFC counter and the release strobe register
module jrx_sysref (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       sysref,
  input  logic [7:0] lmfc_last,
  input  logic [7:0] lmfc_before_last,
  input  logic [7:0] release_delay,
  input  logic       rearm,
  input  logic       phase_error_clear,
  output logic       aligned,
  output logic       phase_error,
  output logic       rise_slot,
  output logic       strobe_next,
  output logic       rel_strobe
);

  logic sysref_q;
  logic sysref_prev;
  logic armed;
  logic [7:0] lmfc_count;
  logic sysref_rise;
  logic lmfc_load;
  logic lmfc_wrap;
  logic [7:0] lmfc_next;
  logic [7:0] delay_before;
  logic delay_zero;

  // edge detect
  assign sysref_rise = sysref_q & ~sysref_prev;
  assign lmfc_load = sysref_rise & armed;

  // counter 0..P-1
  assign lmfc_wrap = lmfc_count >= lmfc_last;
  assign lmfc_next = (lmfc_load || lmfc_wrap) ? 8'd0 : lmfc_count + 8'd1;

  // The SYNC~ pin sits one register after the corner, so the corner rises where the counter
  // goes to P-1. Both compares look at the present count to keep the adder off the path.
  assign rise_slot = (lmfc_count == lmfc_before_last) && !lmfc_load;
  assign strobe_next = (lmfc_load || lmfc_wrap) ? delay_zero : (lmfc_count == delay_before);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_before <= 8'hFF;
      delay_zero <= 1'b1;
    end else begin
      delay_before <= release_delay - 8'd1;
      delay_zero <= release_delay == 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sysref_q <= 1'b0;
      sysref_prev <= 1'b0;
      lmfc_count <= 8'd0;
      rel_strobe <= 1'b0;
    end else begin
      sysref_q <= sysref;
      sysref_prev <= sysref_q;
      lmfc_count <= lmfc_next;
      rel_strobe <= strobe_next;
    end
  end

  // arming and alignment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
      aligned <= 1'b0;
    end else begin
      if (rearm) begin
        armed <= 1'b1;
      end else if (lmfc_load) begin
        armed <= 1'b0;
      end
      if (lmfc_load) begin
        aligned <= 1'b1;
      end
    end
  end

  // phase check of later edges, set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_error <= 1'b0;
    end else begin
      if (sysref_rise && !armed && !lmfc_wrap) begin
        phase_error <= 1'b1;
      end else if (phase_error_clear) begin
        phase_error <= 1'b0;
      end
    end
  end

endmodule
