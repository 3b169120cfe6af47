// JESD204B subclass 1 transmitter model, eight lanes in four links of two
module jrx_tb_tx;
  import jrx_tb_pkg::*;

  localparam int LANES = 8;
  localparam int HISTORY = 1024;

  localparam int MODE_CGS = 0;
  localparam int MODE_ILAS = 1;
  localparam int MODE_DATA = 2;

  // link settings of the transmitter
  int frame_octets[4];
  int frames[4];
  logic scramble_on[4];
  logic repeat_f;
  int replace_percent;
  logic [7:0] link_octets[4][14];
  logic [4:0] lane_id[LANES];
  int fchk_corrupt[LANES];
  int phase_offset;

  // line delay in bits, per lane, and a silent line
  int skew_bits[LANES];
  logic quiet;

  // lane state
  int mode[LANES];
  logic rd[LANES];
  logic [14:0] scrambler[LANES];
  longint ilas_start[LANES];
  logic have_previous[LANES];
  logic [7:0] previous_end[LANES];
  logic previous_control[LANES];
  int force_cgs[LANES];
  logic wait_sync_low[LANES];
  logic sync_seen_low[LANES];
  logic sync_last[4];
  logic [39:0] encoded[LANES][HISTORY];
  longint ilas_count[LANES];

  // error injection, keyed by (cycle * 8 + lane) * 4 + slot
  int inject_kind[longint];
  logic [7:0] inject_value[longint];
  logic inject_in_cgs;

  // A not-in-table symbol of a given code instead of the usual one, written abcdei fghj, by the same key
  logic [9:0] inject_code[longint];

  // faults in the next ILAS of a lane and the first eight data words that follow it, keyed by
  // (lane * 4096 + word counted from the first /R/) * 4 + slot
  int ilas_fault_kind[longint];
  logic [7:0] ilas_fault_value[longint];
  logic [9:0] ilas_fault_code[longint];

  // D28.0 in every slot of the last /K/ word before the next ILAS, per lane
  int r_lookalike[LANES];

  // not-in-table codes (abcdei fghj) in slots of the last /K/ word before the next ILAS, per lane
  logic [9:0] before_ilas_code[LANES][4];
  logic before_ilas_set[LANES][4];

  // what the last step sent, per lane and octet
  logic [39:0] phy[LANES];
  int out_mode[LANES];
  logic [7:0] out_data[LANES][4];
  logic [7:0] out_line[LANES][4];
  int out_kind[LANES][4];
  logic out_frame_end[LANES][4];
  logic out_multiframe_end[LANES][4];
  logic out_first_r[LANES];

  initial begin
    repeat_f = 1'b0;
    quiet = 1'b0;
    inject_in_cgs = 1'b0;
    replace_percent = 25;
    phase_offset = 0;
    for (int n = 0; n < 4; n++) begin
      frame_octets[n] = 2;
      frames[n] = 32;
      scramble_on[n] = 1'b0;
      sync_last[n] = 1'b0;
      for (int o = 0; o < 14; o++) begin
        link_octets[n][o] = 8'h00;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_id[lane] = 5'(lane);
      fchk_corrupt[lane] = 0;
      r_lookalike[lane] = 0;
      for (int s = 0; s < 4; s++) begin
        before_ilas_code[lane][s] = 10'h0;
        before_ilas_set[lane][s] = 1'b0;
      end
      skew_bits[lane] = 0;
      mode[lane] = MODE_CGS;
      rd[lane] = 1'b0;
      scrambler[lane] = 15'h7FFF;
      ilas_start[lane] = 0;
      have_previous[lane] = 1'b0;
      previous_end[lane] = 8'h00;
      previous_control[lane] = 1'b0;
      force_cgs[lane] = 0;
      wait_sync_low[lane] = 1'b0;
      sync_seen_low[lane] = 1'b0;
      ilas_count[lane] = 0;
      phy[lane] = 40'h0;
      out_mode[lane] = MODE_CGS;
      out_first_r[lane] = 1'b0;
      for (int i = 0; i < HISTORY; i++) begin
        encoded[lane][i] = 40'h0;
      end
      for (int s = 0; s < 4; s++) begin
        out_data[lane][s] = 8'h00;
        out_line[lane][s] = 8'h00;
        out_kind[lane][s] = SYM_CONTROL;
        out_frame_end[lane][s] = 1'b0;
        out_multiframe_end[lane][s] = 1'b0;
      end
    end
  end

  function automatic int multiframe_words(input int link);
    return frames[link] * frame_octets[link] / 4;
  endfunction

  // word position in the transmitter's multiframe
  function automatic int tx_position(input longint phase, input int words);
    longint offset;
    offset = (phase - longint'(phase_offset)) % longint'(words);
    if (offset < 0) begin
      offset += longint'(words);
    end
    return int'(offset);
  endfunction

  // the 14 configuration octets that a lane sends
  function automatic void ilas_octets(input int lane, output logic [7:0] octets[14]);
    int link;
    link = lane / 2;
    for (int o = 0; o < 14; o++) begin
      octets[o] = link_octets[link][o];
    end
    octets[2][4:0] = lane_id[lane];
    octets[3][7] = scramble_on[link];
    octets[13] = fchk(octets);
  endfunction

  function automatic longint inject_key(input longint cycle, input int lane, input int slot);
    return (cycle * 8 + longint'(lane)) * 4 + longint'(slot);
  endfunction

  function automatic void inject(input longint cycle, input int lane, input int slot, input int kind, input logic [7:0] value);
    inject_kind[inject_key(cycle, lane, slot)] = kind;
    inject_value[inject_key(cycle, lane, slot)] = value;
  endfunction

  function automatic void ilas_fault(input int lane, input int word, input int slot, input int kind,
                                     input logic [7:0] value);
    longint key;
    key = (longint'(lane) * 4096 + longint'(word)) * 4 + longint'(slot);
    ilas_fault_kind[key] = kind;
    ilas_fault_value[key] = value;
  endfunction

  // A not-in-table symbol of the given code (abcdei fghj) in a cycle. The line's running disparity then
  // follows its two sub-blocks, as the receiver's must.
  function automatic void inject_not_in_table(input longint cycle, input int lane, input int slot,
                                              input logic [9:0] code);
    inject(cycle, lane, slot, SYM_NOT_IN_TABLE, 8'h00);
    inject_code[inject_key(cycle, lane, slot)] = code;
  endfunction

  // The same in the last /K/ word before the next ILAS, in code-group sync
  function automatic void before_ilas_not_in_table(input int lane, input int slot, input logic [9:0] code);
    before_ilas_code[lane][slot] = code;
    before_ilas_set[lane][slot] = 1'b1;
  endfunction

  // The same in a word of the next ILAS, or in one of the eight data words after it (word 4 * P and on)
  function automatic void ilas_fault_not_in_table(input int lane, input int word, input int slot,
                                                  input logic [9:0] code);
    ilas_fault(lane, word, slot, SYM_NOT_IN_TABLE, 8'h00);
    ilas_fault_code[(longint'(lane) * 4096 + longint'(word)) * 4 + longint'(slot)] = code;
  endfunction

  // The transmitter goes back to /K/ and stays there until its SYNC~ has been low and high again.
  function automatic void restart(input int lane, input int cycles);
    mode[lane] = MODE_CGS;
    force_cgs[lane] = cycles;
    wait_sync_low[lane] = 1'b1;
    sync_seen_low[lane] = 1'b0;
  endfunction

  // The transmitter goes back to /K/ for some cycles, then starts a new ILAS at the next multiframe without
  // waiting for SYNC~.
  function automatic void interrupt(input int lane, input int cycles);
    mode[lane] = MODE_CGS;
    force_cgs[lane] = cycles;
  endfunction

  // One data octet, with character replacement and scrambling
  function automatic void data_octet(input int lane, input int position, input logic injected, input int kind,
                                     input logic [7:0] forced, output logic [7:0] data, output logic [7:0] line,
                                     output logic control);
    int link;
    int f;
    logic frame_end;
    logic multiframe_end;
    link = lane / 2;
    f = frame_octets[link];
    frame_end = ((position + 1) % f) == 0;
    multiframe_end = position == frames[link] * f - 1;
    data = 8'($urandom);
    control = 1'b0;

    if (injected && kind == SYM_REPEAT) begin
      injected = 1'b0;
      if (scramble_on[link]) begin
        data = unscramble_target(multiframe_end ? OCTET_A : OCTET_F, scrambler[lane]);
      end else if (have_previous[lane]) begin
        data = previous_end[lane];
      end
      line = 8'h00;
      control = 1'b0;
      if (scramble_on[link]) begin
        line = scramble(data, scrambler[lane]);
        control = frame_end;
      end else begin
        line = data;
        if (frame_end && have_previous[lane]) begin
          line = multiframe_end ? OCTET_A : OCTET_F;
          control = 1'b1;
        end
        previous_end[lane] = data;
        previous_control[lane] = control;
        have_previous[lane] = 1'b1;
      end
      return;
    end
    if (injected && kind == SYM_DISPARITY) begin
      data = scramble_on[link] ? unscramble_target(forced, scrambler[lane]) : forced;
    end

    if (scramble_on[link]) begin
      if (!injected && frame_end && !multiframe_end && ($urandom % 100) < replace_percent / 2) begin
        data = unscramble_target(OCTET_F, scrambler[lane]);
      end
      if (!injected && multiframe_end && ($urandom % 100) < replace_percent) begin
        data = unscramble_target(OCTET_A, scrambler[lane]);
      end
      line = scramble(data, scrambler[lane]);
      if (!injected && frame_end && !multiframe_end && line == OCTET_F) begin
        control = 1'b1;
      end
      if (!injected && multiframe_end && line == OCTET_A) begin
        control = 1'b1;
      end
    end else begin
      if (!injected && frame_end && have_previous[lane] && ($urandom % 100) < replace_percent) begin
        data = previous_end[lane];
      end
      line = data;
      if (frame_end) begin
        if (!injected && have_previous[lane] && data == previous_end[lane]) begin
          if (multiframe_end) begin
            line = OCTET_A;
            control = 1'b1;
          end else if (repeat_f || !previous_control[lane]) begin
            line = OCTET_F;
            control = 1'b1;
          end
        end
        previous_end[lane] = data;
        previous_control[lane] = control;
        have_previous[lane] = 1'b1;
      end
    end
  endfunction

  // Advance every lane by one word. phase is the cycle count from the LMFC origin, or -1 before SYSREF.
  function automatic void step(input longint cycle, input longint phase, input logic [3:0] sync_n);
    for (int lane = 0; lane < LANES; lane++) begin
      int link;
      int words;
      logic sync_high;
      logic boundary;
      logic lookalike;
      logic last_k;
      logic [39:0] word;
      link = lane / 2;
      words = multiframe_words(link);
      sync_high = sync_last[link];
      boundary = phase >= 0 && tx_position(phase, words) == 0;

      // SYNC~ response
      if (!sync_high) begin
        if (mode[lane] != MODE_CGS) begin
          mode[lane] = MODE_CGS;
        end
        sync_seen_low[lane] = 1'b1;
      end
      if (force_cgs[lane] > 0) begin
        force_cgs[lane]--;
      end
      if (mode[lane] == MODE_CGS && sync_high && boundary && force_cgs[lane] == 0 && (!wait_sync_low[lane] || sync_seen_low[lane])) begin
        mode[lane] = MODE_ILAS;
        ilas_start[lane] = cycle;
        wait_sync_low[lane] = 1'b0;
        ilas_count[lane]++;
      end
      if (mode[lane] == MODE_ILAS && cycle == ilas_start[lane] + 4 * longint'(words)) begin
        mode[lane] = MODE_DATA;
        have_previous[lane] = 1'b0;
        previous_control[lane] = 1'b0;
      end

      out_mode[lane] = mode[lane];
      out_first_r[lane] = mode[lane] == MODE_ILAS && cycle == ilas_start[lane];

      // the last /K/ word before an ILAS that starts in the next cycle
      lookalike = 1'b0;
      last_k = mode[lane] == MODE_CGS && sync_n[link] && phase >= 0 && tx_position(phase + 1, words) == 0
               && force_cgs[lane] <= 1 && (!wait_sync_low[lane] || sync_seen_low[lane]);
      if (r_lookalike[lane] > 0 && last_k) begin
        lookalike = 1'b1;
        r_lookalike[lane]--;
      end

      for (int s = 0; s < 4; s++) begin
        logic [7:0] data;
        logic [7:0] line;
        logic control;
        logic [9:0] symbol;
        int kind;
        int position;
        longint key;
        logic injected;
        key = inject_key(cycle, lane, s);
        if (mode[lane] == MODE_ILAS || (mode[lane] == MODE_DATA && cycle - ilas_start[lane] < 4 * longint'(words) + 8)) begin
          longint fault;
          fault = (longint'(lane) * 4096 + (cycle - ilas_start[lane])) * 4 + longint'(s);
          if (ilas_fault_kind.exists(fault)) begin
            inject_kind[key] = ilas_fault_kind[fault];
            inject_value[key] = ilas_fault_value[fault];
            if (ilas_fault_code.exists(fault)) begin
              inject_code[key] = ilas_fault_code[fault];
              ilas_fault_code.delete(fault);
            end
            ilas_fault_kind.delete(fault);
            ilas_fault_value.delete(fault);
          end
        end
        if (last_k && before_ilas_set[lane][s]) begin
          inject_kind[key] = SYM_NOT_IN_TABLE;
          inject_value[key] = 8'h00;
          inject_code[key] = before_ilas_code[lane][s];
          before_ilas_set[lane][s] = 1'b0;
        end
        injected = inject_kind.exists(key);
        position = 0;
        data = 8'h00;
        line = OCTET_K;
        control = 1'b1;
        out_frame_end[lane][s] = 1'b0;
        out_multiframe_end[lane][s] = 1'b0;
        if (lookalike) begin
          data = OCTET_R;
          line = OCTET_R;
          control = 1'b0;
        end

        if (mode[lane] == MODE_ILAS) begin
          int index;
          int multiframe;
          logic [7:0] octets[14];
          index = int'(cycle - ilas_start[lane]);
          multiframe = index / words;
          position = (index % words) * 4 + s;
          control = 1'b0;
          line = 8'(position);
          if (position == 0) begin
            line = OCTET_R;
            control = 1'b1;
          end else if (position == words * 4 - 1) begin
            line = OCTET_A;
            control = 1'b1;
          end else if (multiframe == 1 && position == 1) begin
            line = OCTET_Q;
            control = 1'b1;
          end else if (multiframe == 1 && position >= 2 && position <= 15) begin
            ilas_octets(lane, octets);
            line = octets[position - 2];
            if (position == 15 && fchk_corrupt[lane] > 0) begin
              line = line ^ 8'h01;
              fchk_corrupt[lane]--;
            end
          end
          data = line;
          void'(descramble(line, scrambler[lane]));
        end else if (mode[lane] == MODE_DATA) begin
          position = tx_position(phase, words) * 4 + s;
          data_octet(lane, position, injected, injected ? inject_kind[key] : SYM_DATA,
                     injected ? inject_value[key] : 8'h00, data, line, control);
          out_frame_end[lane][s] = ((position + 1) % frame_octets[link]) == 0;
          out_multiframe_end[lane][s] = position == words * 4 - 1;
        end

        kind = control ? SYM_CONTROL : SYM_DATA;
        if (injected && inject_kind[key] == SYM_REPEAT) begin
          injected = 1'b0;
        end
        if (injected && (mode[lane] != MODE_CGS || inject_in_cgs || (last_k && inject_code.exists(key)))) begin
          kind = inject_kind[key];
          if (kind != SYM_NOT_IN_TABLE) begin
            line = inject_value[key];
          end
        end

        case (kind)
          SYM_NOT_IN_TABLE: begin
            if (inject_code.exists(key)) begin
              symbol = line_order(inject_code[key][9:4], inject_code[key][3:0]);
              rd[lane] = disparity_after(symbol, rd[lane]);
            end else begin
              symbol = not_in_table(rd[lane]);
            end
          end
          SYM_DISPARITY: symbol = encode_wrong_disparity(line, rd[lane]);
          SYM_CONTROL_DISPARITY: symbol = encode_control_wrong_disparity(line, rd[lane]);
          SYM_CONTROL: symbol = encode(line, 1'b1, rd[lane]);
          default: symbol = encode(line, 1'b0, rd[lane]);
        endcase
        if (inject_kind.exists(key)) begin
          inject_kind.delete(key);
          inject_value.delete(key);
        end
        if (inject_code.exists(key)) begin
          inject_code.delete(key);
        end

        word[10 * s +: 10] = symbol;
        out_data[lane][s] = data;
        out_line[lane][s] = line;
        out_kind[lane][s] = kind;
      end
      encoded[lane][int'(cycle % HISTORY)] = word;
    end

    for (int n = 0; n < 4; n++) begin
      sync_last[n] = !sync_n[n] ? 1'b0 : 1'b1;
    end

    // line delay
    for (int lane = 0; lane < LANES; lane++) begin
      int words_late;
      int bits;
      logic [79:0] pair;
      words_late = skew_bits[lane] / 40;
      bits = skew_bits[lane] % 40;
      pair = {encoded[lane][int'((cycle - words_late + HISTORY) % HISTORY)],
              encoded[lane][int'((cycle - words_late - 1 + HISTORY) % HISTORY)]};
      phy[lane] = quiet ? 40'h0 : pair[40 - bits +: 40];
    end
  endfunction

endmodule
