// Reference model: receive path, release timing, mapper and registers of the specification
module jrx_ref_model;
  import jrx_tb_pkg::*;

  localparam int LANES = 8;
  localparam int HISTORY = 1024;
  localparam int SOURCES = 16;

  // configuration as the host set it
  int frame_octets;
  int frames;
  int words;
  int release_delay;
  logic descramble_on[4];
  logic [7:0] lane_mask;
  logic [4:0] map_entry[32];
  int threshold[4];

  // LMFC as seen from SYSREF
  logic lmfc_known;
  longint lmfc_base;

  // receive view of each lane, per transmitted word
  logic [31:0] word_data[LANES][HISTORY];
  logic [3:0] word_error[LANES][HISTORY];
  logic [3:0] word_undefined[LANES][HISTORY];
  longint word_cycle[LANES][HISTORY];
  longint data_start[LANES];

  // receive state
  logic [14:0] descrambler[LANES];
  logic [1:0] recent_error[LANES];
  logic [1:0] recent_undefined[LANES];
  logic [7:0] last_value[LANES];
  logic last_error[LANES];
  logic last_undefined[LANES];

  // error counts since the host last cleared them
  longint counts[LANES][3];
  int threshold_count[LANES];
  logic position_error[LANES];
  int self_check_errors;

  // release timing learnt at the first release: SRAM write edge minus PHY arrival of a word
  logic latency_known[LANES];
  int write_latency[LANES];

  initial begin
    frame_octets = 2;
    frames = 32;
    words = 16;
    release_delay = 0;
    lane_mask = 8'hFF;
    lmfc_known = 1'b0;
    lmfc_base = 0;
    self_check_errors = 0;
    for (int n = 0; n < 4; n++) begin
      descramble_on[n] = 1'b0;
      threshold[n] = 0;
    end
    for (int j = 0; j < 32; j++) begin
      map_entry[j] = 5'(j % SOURCES);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      data_start[lane] = -1;
      descrambler[lane] = 15'h0;
      recent_error[lane] = 2'b00;
      recent_undefined[lane] = 2'b00;
      last_value[lane] = 8'h00;
      last_error[lane] = 1'b0;
      last_undefined[lane] = 1'b0;
      threshold_count[lane] = 0;
      position_error[lane] = 1'b0;
      latency_known[lane] = 1'b0;
      write_latency[lane] = 0;
      for (int k = 0; k < 3; k++) begin
        counts[lane][k] = 0;
      end
      for (int i = 0; i < HISTORY; i++) begin
        word_data[lane][i] = 32'h0;
        word_error[lane][i] = 4'h0;
        word_undefined[lane][i] = 4'h0;
        word_cycle[lane][i] = -1;
      end
    end
  end

  function automatic void set_framing(input int f, input int k);
    frame_octets = f;
    frames = k;
    words = f * k / 4;
  endfunction

  function automatic int lmfc(input longint cycle);
    longint value;
    value = (cycle - lmfc_base) % longint'(words);
    if (value < 0) begin
      value += longint'(words);
    end
    return int'(value);
  endfunction

  function automatic logic is_strobe(input longint cycle);
    return lmfc_known && lmfc(cycle) == release_delay;
  endfunction

  // first strobe cycle at or after a cycle
  function automatic longint strobe_at_or_after(input longint cycle);
    longint ahead;
    ahead = longint'(release_delay - lmfc(cycle));
    if (ahead < 0) begin
      ahead += longint'(words);
    end
    return cycle + ahead;
  endfunction

  // cycle in which the output shows read address 0
  function automatic logic is_output_start(input longint cycle);
    return lmfc_known && lmfc(cycle - 7) == release_delay;
  endfunction

  // Receive view of one transmitted word: replacement undo, descrambling and markers.
  function automatic void receive_word(input int lane, input longint cycle, input int mode, input logic first_r,
                                       input logic [7:0] line[4], input int kind[4], input logic [7:0] sent[4],
                                       input logic frame_end[4], input logic multiframe_end[4]);
    int index;
    int link;
    link = lane / 2;
    index = int'(cycle % HISTORY);
    word_cycle[lane][index] = -1;

    if (mode == 0) begin
      data_start[lane] = -1;
      threshold_count[lane] = 0;
      return;
    end

    if (mode == 1) begin
      if (first_r) begin
        recent_error[lane] = 2'b00;
        recent_undefined[lane] = 2'b00;
        data_start[lane] = -1;
      end
      for (int s = 0; s < 4; s++) begin
        void'(descramble(line[s], descrambler[lane]));
      end
      return;
    end

    if (data_start[lane] < 0) begin
      data_start[lane] = cycle;
    end
    for (int s = 0; s < 4; s++) begin
      logic control;
      logic allowed;
      logic unexpected;
      logic error;
      logic undefined;
      logic [7:0] value;
      logic [7:0] data;
      control = kind[s] == SYM_CONTROL || kind[s] == SYM_CONTROL_DISPARITY;
      allowed = control && ((line[s] == OCTET_F && frame_end[s] && !multiframe_end[s]) || (line[s] == OCTET_A && multiframe_end[s]));
      unexpected = control && !allowed;
      error = kind[s] == SYM_NOT_IN_TABLE || kind[s] == SYM_DISPARITY || kind[s] == SYM_CONTROL_DISPARITY || unexpected;
      undefined = kind[s] == SYM_NOT_IN_TABLE;
      value = line[s];

      // a lane outside the mask is frozen
      if (lane_mask[lane]) begin
        if (kind[s] == SYM_NOT_IN_TABLE) begin
          counts[lane][COUNT_NOT_IN_TABLE]++;
        end
        if (kind[s] == SYM_DISPARITY || kind[s] == SYM_CONTROL_DISPARITY) begin
          counts[lane][COUNT_DISPARITY]++;
        end
        if (unexpected) begin
          counts[lane][COUNT_UNEXPECTED]++;
        end
        if (error) begin
          threshold_count[lane]++;
        end
        if (control && (line[s] == OCTET_R || (line[s] == OCTET_A && !multiframe_end[s]))) begin
          position_error[lane] = 1'b1;
        end
      end

      if (allowed && !descramble_on[link]) begin
        value = last_value[lane];
        error = last_error[lane];
        undefined = last_undefined[lane];
      end
      if (frame_end[s]) begin
        last_value[lane] = value;
        last_error[lane] = error;
        last_undefined[lane] = undefined;
      end

      data = value;
      if (descramble_on[link]) begin
        logic spread_error;
        logic spread_undefined;
        data = descramble(value, descrambler[lane]);
        spread_error = error | recent_error[lane][0] | recent_error[lane][1];
        spread_undefined = undefined | recent_undefined[lane][0] | recent_undefined[lane][1];
        recent_error[lane] = {recent_error[lane][0], error};
        recent_undefined[lane] = {recent_undefined[lane][0], undefined};
        error = spread_error;
        undefined = spread_undefined;
      end

      if (!error && data != sent[s]) begin
        self_check_errors++;
        if (self_check_errors < 10) begin
          $display("MODEL self-check: lane %0d cycle %0d octet %0d predicted %02h sent %02h", lane, cycle, s, data, sent[s]);
        end
      end
      word_data[lane][index][8 * s +: 8] = data;
      word_error[lane][index][s] = error;
      word_undefined[lane][index][s] = undefined;
    end
    word_cycle[lane][index] = cycle;
  endfunction

  function automatic logic word_known(input int lane, input longint cycle);
    return cycle >= 0 && word_cycle[lane][int'(cycle % HISTORY)] == cycle;
  endfunction

  // output octet j takes input octet (j/S)*S + entry[j]
  function automatic int map_source(input int j);
    return (j / SOURCES) * SOURCES + (int'(map_entry[j]) % SOURCES);
  endfunction

  // Start-up check on the lanes' SRAM write edges of word 0: returns the release strobe, or -1.
  function automatic longint startup_release(input longint write_edge[LANES], input logic [7:0] lanes,
                                             output int gaps[LANES], output logic [7:0] at_fault);
    longint check;
    check = -1;
    at_fault = 8'h00;
    for (int lane = 0; lane < LANES; lane++) begin
      gaps[lane] = 0;
      if (lanes[lane]) begin
        longint candidate;
        candidate = strobe_at_or_after(write_edge[lane] - 2);
        if (check < 0 || candidate < check) begin
          check = candidate;
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane]) begin
        if (write_edge[lane] + 2 > check + 4) begin
          at_fault[lane] = 1'b1;
        end else begin
          gaps[lane] = gap_of(write_edge[lane]);
          if (gaps[lane] < 2 || gaps[lane] > words - 2) begin
            at_fault[lane] = 1'b1;
          end
        end
      end
    end
    return at_fault == 8'h00 ? check + longint'(words) : -1;
  endfunction

  // gap of a lane, as the top measures it from its capture cycle
  function automatic int gap_of(input longint write_edge);
    longint last;
    longint capture;
    int d;
    capture = write_edge + 2;
    last = strobe_at_or_after(capture - longint'(words) + 1);
    d = int'(capture - last);
    return d <= 3 ? 4 - d : words + 4 - d;
  endfunction

endmodule
