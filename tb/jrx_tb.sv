// Self-checking testbench of jrx
module jrx_tb;
  import jrx_tb_pkg::*;

  localparam int LANES = 8;
  localparam int WAIT_STARTUP = 0;

  localparam int LANE_OFF = 0;
  localparam int LANE_WAIT = 1;
  localparam int LANE_ON = 2;
  localparam int LANE_LEAVING = 3;

  localparam int SHOW_OFF = 0;
  localparam int SHOW_ON = 1;
  localparam int SHOW_ANY = 2;

  localparam int NODE_TOP = 0;
  localparam int NODE_ALL = 7;

  // link registers
  localparam logic [7:0] LINK_CONTROL = 8'h00;
  localparam logic [7:0] LINK_FRAMING = 8'h01;
  localparam logic [7:0] LINK_THRESHOLD = 8'h02;
  localparam logic [7:0] LINK_LANE_ID = 8'h03;
  localparam logic [7:0] LINK_ILAS_EXPECT = 8'h04;
  localparam logic [7:0] LINK_STATUS_A = 8'h10;
  localparam logic [7:0] LINK_ALIGN = 8'h12;
  localparam logic [7:0] LINK_COUNTERS_A = 8'h20;
  localparam logic [7:0] LINK_COUNTERS_B = 8'h28;
  localparam logic [7:0] LINK_CAPTURE_A = 8'h30;
  localparam logic [7:0] LINK_CAPTURE_B = 8'h38;

  // top registers
  localparam logic [7:0] TOP_CONTROL = 8'h00;
  localparam logic [7:0] TOP_FRAMING = 8'h01;
  localparam logic [7:0] TOP_RBD = 8'h02;
  localparam logic [7:0] TOP_STATUS = 8'h03;
  localparam logic [7:0] TOP_GAP_ERROR = 8'h04;
  localparam logic [7:0] TOP_DROPPED = 8'h05;
  localparam logic [7:0] TOP_GAP = 8'h08;
  localparam logic [7:0] TOP_GAP_REF = 8'h10;
  localparam logic [7:0] TOP_MAP = 8'h20;

  // response latency, request header to response header, in cycles
  localparam int LATENCY_CORNER = 10;
  localparam int LATENCY_EAST = 6;
  localparam int LATENCY_LINK = 22;
  localparam int LATENCY_BROADCAST = 21;
  localparam int LATENCY_INVALID = 4;

  // clock and ports
  real period_ns;
  // Declared start values, since values set in an initial block make an edge at time 0 from some start states.
  logic link_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [39:0] phy_lane[LANES];
  logic sysref;
  logic cfg_in_valid;
  logic [15:0] cfg_in_data;
  logic cfg_out_valid;
  logic [15:0] cfg_out_data;
  logic [255:0] smp_data;
  logic [15:0] smp_ctrl;
  logic smp_valid;
  logic [3:0] sync_n;
  logic scan_en;
  logic test_mode;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  jrx dut (
    .link_clk(link_clk),
    .rst_n(rst_n),
    .phy_lane0(phy_lane[0]),
    .phy_lane1(phy_lane[1]),
    .phy_lane2(phy_lane[2]),
    .phy_lane3(phy_lane[3]),
    .phy_lane4(phy_lane[4]),
    .phy_lane5(phy_lane[5]),
    .phy_lane6(phy_lane[6]),
    .phy_lane7(phy_lane[7]),
    .sysref(sysref),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .smp_data(smp_data),
    .smp_ctrl(smp_ctrl),
    .smp_valid(smp_valid),
    .sync_n(sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  jrx_tb_tx u_tx ();
  jrx_ref_model u_model ();

  string test_name;
  logic verbose;

  // Error lines printed; a run stops after twice as many errors. +error_lines=N raises it for a diagnosis.
  int error_lines = 30;

  // Loop bound for register checks. It is a variable, so the simulator does not unroll loops of register
  // accesses into one large function that takes long to compile.
  int lane_total;
  longint cycle;
  longint cycle_limit;
  int errors;
  int checks;
  event cycle_done;

  // bench view of the design
  logic in_reset;
  logic reset_applied;
  longint reset_cycle;
  longint reset_fall_cycle;
  logic reset_noise;
  logic phy_noise;
  logic judge_outputs;
  logic [3:0] tx_sync_high;
  longint line_on_cycle[LANES];
  logic top_enabled;
  logic startup_mode;
  logic [3:0] fall_allowed;
  longint sync_low_since[4];
  longint sync_rise_cycle[4];
  int sync_rises[4];
  logic [3:0] sync_seen;

  // SYSREF generator
  longint sysref_next;
  int sysref_period;
  int sysref_high;
  longint sysref_extra;

  // lane view at the outputs
  int lane_state[LANES];
  longint lane_latency[LANES];
  longint lane_reference[LANES];
  longint lane_on_cycle[LANES];
  longint lane_leave_cycle[LANES];
  logic leave_allowed[LANES];
  int wait_group[LANES];
  int leave_window;
  int latency_skew[LANES];

  // sample throughput
  logic measure;
  longint measure_cycles;
  longint measure_bits;

  // configuration port
  logic [15:0] response_words[$];
  longint response_cycle;
  logic response_half;
  logic [15:0] response_first;
  logic request_open;
  logic [15:0] request_header;
  longint request_cycle;
  int request_spacing;
  longint last_response_cycle;
  logic map_write_pending;
  int map_write_index;
  logic [4:0] map_write_value;

  // -------------------------------------------------------------------------
  // reporting

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_lines) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endfunction

  task automatic finish_run();
    $display("checks %0d, errors %0d, cycles %0d", checks, errors, cycle);
    if (u_model.self_check_errors != 0) begin
      $display("ERROR: reference model self-check failed %0d times", u_model.self_check_errors);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // -------------------------------------------------------------------------
  // clock

  initial begin
    period_ns = 7.272;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      link_clk = ~link_clk;
    end
  end

  // -------------------------------------------------------------------------
  // per-cycle work: sample, check, transmit

  initial begin
    cycle = 0;
    verbose = 1'b1;
    lane_total = LANES;
    cycle_limit = 20000;
    errors = 0;
    checks = 0;
    sysref = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_in_data = 16'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 20'h0;
    in_reset = 1'b1;
    reset_applied = 1'b0;
    reset_cycle = 0;
    reset_fall_cycle = 0;
    reset_noise = 1'b0;
    phy_noise = 1'b0;
    judge_outputs = 1'b1;
    tx_sync_high = 4'h0;
    top_enabled = 1'b0;
    startup_mode = 1'b1;
    fall_allowed = 4'h0;
    sysref_next = -1;
    sysref_period = 0;
    sysref_high = 0;
    sysref_extra = -1;
    leave_window = 40;
    template_invert = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      latency_skew[lane] = -1;
    end
    measure = 1'b0;
    measure_cycles = 0;
    measure_bits = 0;
    response_cycle = -1;
    response_half = 1'b0;
    response_first = 16'h0;
    request_open = 1'b0;
    request_header = 16'h0;
    request_cycle = -1;
    request_spacing = 0;
    last_response_cycle = -1;
    map_write_pending = 1'b0;
    map_write_index = 0;
    map_write_value = 5'h0;
    sync_seen = 4'h0;
    for (int n = 0; n < 4; n++) begin
      sync_low_since[n] = 0;
      sync_rise_cycle[n] = -1;
      sync_rises[n] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      phy_lane[lane] = 40'h0;
      lane_state[lane] = LANE_OFF;
      line_on_cycle[lane] = -1;
      lane_latency[lane] = 0;
      lane_reference[lane] = -1;
      lane_on_cycle[lane] = -1;
      lane_leave_cycle[lane] = -1;
      leave_allowed[lane] = 1'b0;
      wait_group[lane] = WAIT_STARTUP;
    end
  end

  always @(negedge link_clk) begin
    logic [3:0] sync_sample;
    cycle++;
    sync_sample = sync_n;

    if (cycle > cycle_limit) begin
      fail("watchdog: run did not end");
      finish_run();
    end
    if (errors > 2 * error_lines) begin
      $display("too many errors, stopping");
      finish_run();
    end

    if (!in_reset && cycle > reset_cycle + 2) begin
      check_outputs_known();
      monitor_responses();
      if (judge_outputs) begin
        check_sync(sync_sample);
        check_samples();
      end
    end else begin
      check_reset_outputs();
    end

    // transmitters and the receive view of the model
    u_tx.step(cycle, u_model.lmfc_known ? cycle - u_model.lmfc_base : -1, in_reset ? 4'h0 : sync_sample | tx_sync_high);
    for (int lane = 0; lane < LANES; lane++) begin
      u_model.receive_word(lane, cycle, u_tx.out_mode[lane], u_tx.out_first_r[lane], u_tx.out_line[lane],
                           u_tx.out_kind[lane], u_tx.out_data[lane], u_tx.out_frame_end[lane],
                           u_tx.out_multiframe_end[lane]);
      if (phy_noise) begin
        phy_lane[lane] = {8'($urandom), 32'($urandom)};
      end else begin
        phy_lane[lane] = cycle < line_on_cycle[lane] ? 40'h0 : u_tx.phy[lane];
      end
    end

    drive_sysref();

    // Words in every cycle in which the decoder is still in reset, which it must ignore
    if (reset_noise) begin
      if (in_reset || cycle < reset_cycle + 3) begin
        cfg_in_valid = 1'b1;
        cfg_in_data = 16'($urandom);
      end else begin
        cfg_in_valid = 1'b0;
        cfg_in_data = 16'h0;
        reset_noise = 1'b0;
      end
    end
    -> cycle_done;
  end

  task automatic next_cycle();
    @(cycle_done);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(cycle_done);
    end
  endtask

  // -------------------------------------------------------------------------
  // SYSREF, a pulse every sysref_period cycles

  function automatic void drive_sysref();
    if (sysref_high > 0) begin
      sysref_high--;
      if (sysref_high == 0) begin
        sysref = 1'b0;
      end
    end
    if (sysref_next >= 0 && cycle == sysref_next) begin
      sysref = 1'b1;
      sysref_high = 2;
      if (!u_model.lmfc_known) begin
        u_model.lmfc_known = 1'b1;
        u_model.lmfc_base = cycle + 2;
      end
      sysref_next = sysref_period > 0 ? cycle + sysref_period : -1;
    end
    if (cycle == sysref_extra) begin
      sysref = 1'b1;
      sysref_high = 2;
      sysref_extra = -1;
    end
  endfunction

  // -------------------------------------------------------------------------
  // output checks

  function automatic void check_outputs_known();
    if ($isunknown({smp_valid, sync_n, cfg_out_valid})) begin
      fail("control output unknown");
    end
  endfunction

  // Nothing is judged before rst_n first falls, since the state before it is arbitrary.
  function automatic void check_reset_outputs();
    if (reset_applied && cycle > reset_fall_cycle + 1) begin
      check(sync_n == 4'h0, $sformatf("sync_n %h during reset", sync_n));
      check(smp_valid == 1'b0, "smp_valid high during reset");
      check(smp_data == 256'h0 && smp_ctrl == 16'hFFFF, "smp_data or smp_ctrl not at its reset value during reset");
      check(cfg_out_valid == 1'b0, "cfg_out_valid high during reset");
      check(cfg_out_data == 16'h0, $sformatf("cfg_out_data %04h during reset", cfg_out_data));
    end
  endfunction

  function automatic logic link_enabled(input int link);
    return u_model.lane_mask[2 * link] || u_model.lane_mask[2 * link + 1];
  endfunction

  // SYNC~ rules: rises on LMFC 0 only, minimum low time, low when not enabled, falls only when expected
  function automatic void check_sync(input logic [3:0] now);
    for (int n = 0; n < 4; n++) begin
      logic was;
      was = sync_seen[n];
      if (now[n] && !was) begin
        check(top_enabled && link_enabled(n), $sformatf("sync_n[%0d] rose while disabled", n));
        check(u_model.lmfc_known && u_model.lmfc(cycle) == 0,
              $sformatf("sync_n[%0d] rose at LMFC %0d", n, u_model.lmfc(cycle)));
        check(cycle - sync_low_since[n] >= longint'(sync_low_min(u_model.frame_octets)),
              $sformatf("sync_n[%0d] low for %0d cycles only", n, cycle - sync_low_since[n]));
        if (startup_mode) begin
          for (int m = 0; m < 4; m++) begin
            if (top_enabled && link_enabled(m)) begin
              check(now[m] && !sync_seen[m], $sformatf("sync_n[%0d] rose at start-up without sync_n[%0d]", n, m));
            end
          end
        end
        sync_rise_cycle[n] = cycle;
        sync_rises[n]++;
        if (sync_rises[n] <= 20) begin
          $display("cycle %0d: sync_n[%0d] high", cycle, n);
        end
      end
      if (!now[n] && was) begin
        sync_low_since[n] = cycle;
        if (sync_rises[n] <= 20) begin
          $display("cycle %0d: sync_n[%0d] low", cycle, n);
        end
        if (!startup_mode && !fall_allowed[n]) begin
          fail($sformatf("sync_n[%0d] fell unexpectedly", n));
        end
      end
    end
    sync_seen = now;
  endfunction

  // expected input octet of the mapper for a lane shown one way
  function automatic void lane_octet(input int lane, input int slot, input int show, input longint latency,
                                     output logic [7:0] data, output logic error, output logic care_data,
                                     output logic care_error, output logic missing);
    longint word;
    missing = 1'b0;
    data = 8'h00;
    error = 1'b1;
    care_data = 1'b1;
    care_error = 1'b1;
    if (show == SHOW_ANY) begin
      care_data = 1'b0;
      care_error = 1'b0;
    end else if (show == SHOW_ON) begin
      word = cycle - latency;
      if (u_model.word_known(lane, word)) begin
        int index;
        index = int'(word % u_model.HISTORY);
        data = u_model.word_data[lane][index][8 * slot +: 8];
        error = u_model.word_error[lane][index][slot];
        care_data = !u_model.word_undefined[lane][index][slot];
      end else begin
        missing = 1'b1;
      end
    end
  endfunction

  // Compare the outputs with lanes shown as given. Returns the lanes with a mismatch; bit 8 is smp_valid.
  function automatic logic [8:0] compare(input int show[LANES], input logic report, input logic count);
    logic [8:0] bad;
    logic [7:0] data[32];
    logic error[32];
    logic care_data[32];
    logic care_error[32];
    int source_lane[32];
    logic missing[32];
    logic valid_expected;
    logic valid_any;
    bad = 9'h0;
    for (int j = 0; j < 32; j++) begin
      int source;
      source = u_model.map_source(j);
      source_lane[j] = source / 4;
      lane_octet(source / 4, source % 4, show[source / 4], lane_latency[source / 4], data[j], error[j], care_data[j],
                 care_error[j], missing[j]);
      if (missing[j]) begin
        bad[source_lane[j]] = 1'b1;
        if (report) begin
          fail($sformatf("smp_data octet %0d: lane %0d shows word %0d, which was never data", j, source / 4,
                         cycle - lane_latency[source / 4]));
        end
      end else if (care_data[j] && smp_data[8 * j +: 8] != data[j]) begin
        bad[source_lane[j]] = 1'b1;
        if (report) begin
          fail($sformatf("smp_data octet %0d (lane %0d octet %0d) is %02h, expected %02h", j, source / 4, source % 4,
                         smp_data[8 * j +: 8], data[j]));
        end
      end
    end
    for (int k = 0; k < 16; k++) begin
      logic must_set;
      logic must_clear;
      must_set = (care_error[2 * k] && error[2 * k]) || (care_error[2 * k + 1] && error[2 * k + 1]);
      must_clear = care_error[2 * k] && care_error[2 * k + 1] && !error[2 * k] && !error[2 * k + 1];
      if ((must_set && !smp_ctrl[k]) || (must_clear && smp_ctrl[k])) begin
        bad[source_lane[2 * k]] = bad[source_lane[2 * k]] | care_error[2 * k];
        bad[source_lane[2 * k + 1]] = bad[source_lane[2 * k + 1]] | care_error[2 * k + 1];
        if (report) begin
          fail($sformatf("smp_ctrl[%0d] is %b, expected %b (lanes %0d, %0d)", k, smp_ctrl[k], must_set,
                         source_lane[2 * k], source_lane[2 * k + 1]));
        end
      end
    end
    valid_expected = 1'b0;
    valid_any = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      valid_expected |= show[lane] == SHOW_ON;
      valid_any |= show[lane] == SHOW_ANY;
    end
    if (smp_valid != valid_expected && !(valid_any && !valid_expected)) begin
      bad[8] = 1'b1;
      if (report) begin
        fail($sformatf("smp_valid is %b, expected %b", smp_valid, valid_expected));
      end
    end
    if (count && bad == 9'h0 && valid_expected) begin
      int octets;
      octets = 0;
      for (int j = 0; j < 32; j++) begin
        octets += int'(care_data[j] && show[source_lane[j]] == SHOW_ON);
      end
      measure_bits += longint'(8 * octets);
    end
    return bad;
  endfunction

  // Track every lane at the outputs: off, waiting for a release, released, or leaving after an expected event.
  function automatic void check_samples();
    int show[LANES];
    logic [8:0] bad;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_state[lane] == LANE_LEAVING && cycle - lane_leave_cycle[lane] > longint'(leave_window)) begin
        lane_state[lane] = LANE_WAIT;
      end
      case (lane_state[lane])
        LANE_ON: show[lane] = SHOW_ON;
        LANE_LEAVING: show[lane] = SHOW_ANY;
        default: show[lane] = SHOW_OFF;
      endcase
    end
    bad = compare(show, 1'b0, 1'b0);

    // released lanes that may leave
    if (bad != 9'h0) begin
      logic changed;
      changed = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if ((bad[lane] || bad[8]) && lane_state[lane] == LANE_ON && leave_allowed[lane]) begin
          lane_state[lane] = LANE_LEAVING;
          lane_leave_cycle[lane] = cycle;
          show[lane] = SHOW_ANY;
          changed = 1'b1;
        end
      end
      if (changed) begin
        bad = compare(show, 1'b0, 1'b0);
      end
    end

    // Waiting lanes released together on an output cycle of read address 0. Links that rejoin on the same
    // strobe are taken group by group, each when its own lanes match.
    if (bad != 9'h0 && u_model.is_output_start(cycle)) begin
      for (int group = 0; group < 5 && bad != 9'h0; group++) begin
        int trial[LANES];
        longint latency[LANES];
        logic any;
        logic [7:0] members;
        logic [8:0] trial_bad;
        any = 1'b0;
        members = 8'h00;
        for (int lane = 0; lane < LANES; lane++) begin
          trial[lane] = show[lane];
          latency[lane] = lane_latency[lane];
          if (lane_state[lane] == LANE_WAIT && wait_group[lane] == group && u_model.lane_mask[lane]) begin
            any = 1'b1;
            members[lane] = 1'b1;
            trial[lane] = SHOW_ON;
            if (group == WAIT_STARTUP || lane_reference[lane] < 0) begin
              lane_latency[lane] = cycle - (u_tx.ilas_start[lane] + 5 * longint'(u_model.words));
            end else begin
              lane_latency[lane] = lane_reference[lane];
            end
          end
        end
        if (any) begin
          trial_bad = compare(trial, 1'b0, 1'b0);
          if (trial_bad == 9'h0 || (group != WAIT_STARTUP && (trial_bad[7:0] & members) == 8'h00)) begin
            for (int lane = 0; lane < LANES; lane++) begin
              if (trial[lane] == SHOW_ON && show[lane] != SHOW_ON) begin
                lane_state[lane] = LANE_ON;
                lane_on_cycle[lane] = cycle;
                show[lane] = SHOW_ON;
                $display("cycle %0d: lane %0d released, latency %0d", cycle, lane, lane_latency[lane]);
              end
            end
            bad = trial_bad;
          end else begin
            if (smp_valid && errors < error_lines) begin
              $display("cycle %0d: release of wait group %0d does not match:", cycle, group);
              void'(compare(trial, 1'b1, 1'b0));
            end
            for (int lane = 0; lane < LANES; lane++) begin
              lane_latency[lane] = latency[lane];
            end
          end
        end
      end
    end

    if (bad != 9'h0) begin
      string states;
      states = "";
      for (int lane = 0; lane < LANES; lane++) begin
        states = {states, $sformatf(" %0d", lane_state[lane])};
      end
      fail($sformatf("sample outputs disagree with the model (lane states%s, LMFC %0d)", states,
                     u_model.lmfc_known ? u_model.lmfc(cycle) : -1));
      void'(compare(show, errors < error_lines, 1'b0));
    end else begin
      checks++;
      if (measure) begin
        measure_cycles++;
        void'(compare(show, 1'b0, 1'b1));
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // configuration port

  function automatic void monitor_responses();
    if (cfg_out_valid) begin
      if (response_half) begin
        check(response_cycle == cycle - 1, "response words not in consecutive cycles");
        response_words.push_back(response_first);
        response_words.push_back(cfg_out_data);
        response_half = 1'b0;
        request_open = 1'b0;
        last_response_cycle = cycle;
      end else begin
        response_first = cfg_out_data;
        response_half = 1'b1;
        response_cycle = cycle;
        check(request_open, $sformatf("response %04h with no request open", cfg_out_data));
        check({cfg_out_data[15:11], cfg_out_data[9:0]} == {request_header[15:11], request_header[9:0]},
              $sformatf("response header %04h to request %04h", cfg_out_data, request_header));
        check(cycle - request_cycle == longint'(response_latency(request_header) + request_spacing),
              $sformatf("response to %04h after %0d cycles, expected %0d", request_header, cycle - request_cycle,
                        response_latency(request_header) + request_spacing));
        if (map_write_pending) begin
          u_model.map_entry[map_write_index] = map_write_value;
          map_write_pending = 1'b0;
        end
      end
    end else if (response_half) begin
      fail("response word 1 missing");
      response_half = 1'b0;
    end
  endfunction

  // Response latency of a request by its target. Every link answers alike, since every message goes
  // round the whole ring.
  function automatic int response_latency(input logic [15:0] head);
    logic [1:0] op;
    logic [2:0] node;
    logic [7:0] address;
    op = head[15:14];
    node = head[13:11];
    address = head[7:0];
    if (op > 2'd1 || node == 3'd5 || node == 3'd6 || (node == 3'd7 && op == 2'd0)) begin
      return LATENCY_INVALID;
    end
    if (node == 3'd0) begin
      return address == TOP_DROPPED || (address >= TOP_MAP && address <= 8'h3F) ? LATENCY_EAST : LATENCY_CORNER;
    end
    return node == 3'd7 ? LATENCY_BROADCAST : LATENCY_LINK;
  endfunction

  function automatic logic [15:0] header(input int op, input int node, input logic [7:0] address);
    return {2'(op), 3'(node), 3'b000, address};
  endfunction

  // Send the two words of a request, starting in the current cycle. A header is taken from cycle 3 after
  // rst_n rises, while no request is pending, and not in the cycle of the last response word.
  task automatic send_request(input logic [15:0] head, input logic [15:0] data, input int spacing);
    if (!in_reset && cycle >= reset_cycle + 3 && !request_open && last_response_cycle != cycle) begin
      request_open = 1'b1;
      request_header = head;
      request_cycle = cycle;
      request_spacing = spacing;
    end
    cfg_in_valid = 1'b1;
    cfg_in_data = head;
    next_cycle();
    if (spacing > 0) begin
      cfg_in_valid = 1'b0;
      cfg_in_data = 16'h0;
      wait_cycles(spacing);
    end
    cfg_in_valid = 1'b1;
    cfg_in_data = data;
    next_cycle();
    cfg_in_valid = 1'b0;
    cfg_in_data = 16'h0;
  endtask

  task automatic await_response(output logic [15:0] head, output logic [15:0] data);
    int waited;
    waited = 0;
    while (response_words.size() < 2 && waited < 400) begin
      next_cycle();
      waited++;
    end
    if (response_words.size() < 2) begin
      fail("no response to a configuration request");
      head = 16'hFFFF;
      data = 16'hFFFF;
    end else begin
      head = response_words.pop_front();
      data = response_words.pop_front();
    end
  endtask

  task automatic request(input int op, input int node, input logic [7:0] address, input logic [15:0] data,
                         output logic [15:0] head, output logic [15:0] value);
    next_cycle();
    while (cycle < reset_cycle + 3) begin
      next_cycle();
    end
    send_request(header(op, node, address), data, 0);
    await_response(head, value);
  endtask

  task automatic reg_write(input int node, input logic [7:0] address, input logic [15:0] data,
                           input logic [15:0] after);
    logic [15:0] head;
    logic [15:0] value;
    request(1, node, address, data, head, value);
    check(head == header(1, node, address), $sformatf("write node %0d 0x%02h: response header %04h", node, address, head));
    check(value == after, $sformatf("write node %0d 0x%02h: value after write %04h, expected %04h", node, address,
                                    value, after));
  endtask

  task automatic reg_read(input int node, input logic [7:0] address, output logic [15:0] value);
    logic [15:0] head;
    request(0, node, address, 16'h0, head, value);
    check(head == header(0, node, address), $sformatf("read node %0d 0x%02h: response header %04h", node, address, head));
  endtask

  task automatic reg_expect(input int node, input logic [7:0] address, input logic [15:0] expected,
                            input string what);
    logic [15:0] value;
    reg_read(node, address, value);
    check(value == expected, $sformatf("%s (node %0d 0x%02h) reads %04h, expected %04h", what, node, address, value,
                                       expected));
  endtask

  task automatic read_counter(input int link, input int lane_b, input int kind, output longint value);
    logic [15:0] low;
    logic [15:0] high;
    logic [7:0] address;
    address = (lane_b != 0 ? LINK_COUNTERS_B : LINK_COUNTERS_A) + 8'(2 * kind);
    reg_read(link + 1, address, low);
    reg_read(link + 1, address + 8'h01, high);
    value = longint'({high, low});
  endtask

  // -------------------------------------------------------------------------
  // reset

  task automatic apply_reset(input int low_cycles);
    rst_n = 1'b0;
    in_reset = 1'b1;
    reset_applied = 1'b1;
    reset_cycle = cycle;
    reset_fall_cycle = cycle;
    reset_noise = 1'b1;
    request_open = 1'b0;
    map_write_pending = 1'b0;
    wait_cycles(low_cycles);
    rst_n = 1'b1;
    reset_cycle = cycle;
    top_enabled = 1'b0;
    startup_mode = 1'b1;
    fall_allowed = 4'h0;
    sysref_next = -1;
    sysref_period = 0;
    u_model.lmfc_known = 1'b0;
    response_words.delete();
    response_half = 1'b0;
    sync_seen = 4'h0;
    for (int n = 0; n < 4; n++) begin
      sync_low_since[n] = cycle;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_state[lane] = LANE_OFF;
      lane_reference[lane] = -1;
      leave_allowed[lane] = 1'b0;
      u_model.latency_known[lane] = 1'b0;
      u_model.position_error[lane] = 1'b0;
      for (int kind = 0; kind < 3; kind++) begin
        u_model.counts[lane][kind] = 0;
      end
    end
    for (int j = 0; j < 32; j++) begin
      u_model.map_entry[j] = 5'(j % u_model.SOURCES);
    end
    judge_outputs = 1'b1;
    in_reset = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // bring-up

  logic [7:0] link_template[14] = '{default: 8'h00};
  int run_f = 2;
  int run_k = 32;
  logic [3:0] run_scramble = 4'h0;

  // Two sets of link octets, one the complement of the other outside F-1 and K-1, so every captured bit is
  // seen at 0 and at 1 over the reframes of a run.
  logic template_invert;

  function automatic void set_template(input int f, input int k);
    link_template[0] = 8'hA5;
    link_template[1] = 8'h93;
    link_template[2] = 8'h40;
    link_template[3] = 8'h21;
    link_template[4] = 8'h00;
    link_template[5] = 8'h20;
    link_template[6] = 8'h03;
    link_template[7] = 8'h6F;
    link_template[8] = 8'h2F;
    link_template[9] = 8'h20;
    link_template[10] = 8'h81;
    link_template[11] = 8'h5A;
    link_template[12] = 8'h3C;
    link_template[13] = 8'h00;
    if (template_invert) begin
      for (int o = 0; o < 13; o++) begin
        link_template[o] = ~link_template[o];
      end
      link_template[5][4:0] = 5'h00;
    end
    link_template[4] = 8'(f - 1);
    link_template[5][4:0] = 5'(k - 1);
    template_invert = !template_invert;
  endfunction

  // Transmitter and model framing, and the link registers through the ring.
  task automatic configure_links(input int f, input int k, input logic [3:0] scramble, input int threshold);
    run_f = f;
    run_k = k;
    run_scramble = scramble;
    set_template(f, k);
    u_model.set_framing(f, k);
    for (int n = 0; n < 4; n++) begin
      u_tx.frame_octets[n] = f;
      u_tx.frames[n] = k;
      u_tx.scramble_on[n] = scramble[n];
      u_model.descramble_on[n] = scramble[n];
      u_model.threshold[n] = threshold;
      for (int o = 0; o < 14; o++) begin
        u_tx.link_octets[n][o] = link_template[o];
      end
    end
    reg_write(NODE_ALL, LINK_FRAMING, {3'b000, 5'(k - 1), 8'(f - 1)}, {3'b000, 5'(k - 1), 8'(f - 1)});
    reg_write(NODE_ALL, LINK_THRESHOLD, 16'(threshold), 16'(threshold));
    for (int r = 0; r < 7; r++) begin
      logic [15:0] value;
      value = {link_template[2 * r + 1], link_template[2 * r]};
      if (r == 1) begin
        value[15] = scramble[0];
      end
      if (r == 6) begin
        value[15:8] = 8'h00;
      end
      reg_write(NODE_ALL, LINK_ILAS_EXPECT + 8'(r), value, value);
    end
    for (int n = 0; n < 4; n++) begin
      logic [15:0] control;
      logic [15:0] ids;
      if (scramble[n] != scramble[0]) begin
        logic [15:0] value;
        value = {scramble[n], link_template[3][6:0], link_template[2]};
        reg_write(n + 1, LINK_ILAS_EXPECT + 8'h01, value, value);
      end
      control = {12'h0, scramble[n], u_model.lane_mask[2 * n + 1], u_model.lane_mask[2 * n], 1'b0};
      reg_write(n + 1, LINK_CONTROL, control, control);
      ids = {3'b000, u_tx.lane_id[2 * n + 1], 3'b000, u_tx.lane_id[2 * n]};
      reg_write(n + 1, LINK_LANE_ID, ids, ids);
    end
  endtask

  task automatic configure_top(input int rbd);
    u_model.release_delay = rbd;
    reg_write(NODE_TOP, TOP_FRAMING, {3'b000, 5'(run_k - 1), 8'(run_f - 1)}, {3'b000, 5'(run_k - 1), 8'(run_f - 1)});
    reg_write(NODE_TOP, TOP_RBD, 16'(rbd), 16'(rbd));
  endtask

  // Enable the release controller and start SYSREF.
  task automatic enable_top();
    logic [15:0] control;
    control = {4'h0, u_model.lane_mask, 4'b0001};
    startup_mode = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_state[lane] = LANE_WAIT;
      wait_group[lane] = WAIT_STARTUP;
    end
    top_enabled = 1'b1;
    reg_write(NODE_TOP, TOP_CONTROL, control, control);
    if (sysref_next < 0) begin
      start_sysref();
    end
  endtask

  function automatic void start_sysref();
    sysref_period = 8 * u_model.words;
    sysref_next = cycle + 3;
  endfunction

  function automatic logic all_released();
    for (int lane = 0; lane < LANES; lane++) begin
      if (u_model.lane_mask[lane] && lane_state[lane] != LANE_ON) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic await_release(input int limit, input string what);
    int waited;
    waited = 0;
    while (!all_released() && waited < limit) begin
      next_cycle();
      waited++;
    end
    check(all_released(), $sformatf("%s: lanes not released after %0d cycles", what, limit));
    if (all_released()) begin
      startup_mode = 1'b0;
    end else begin
      dump_status();
    end
  endtask

  // register picture for a failure report
  task automatic dump_status();
    logic [15:0] value;
    string line;
    reg_read(NODE_TOP, TOP_STATUS, value);
    line = $sformatf("top STATUS %04h", value);
    reg_read(NODE_TOP, TOP_GAP_ERROR, value);
    line = {line, $sformatf(" GAP_ERROR %04h GAP", value)};
    for (int lane = 0; lane < LANES; lane++) begin
      reg_read(NODE_TOP, TOP_GAP + 8'(lane), value);
      line = {line, $sformatf(" %0d", value)};
    end
    $display("%s", line);
    for (int n = 0; n < 4; n++) begin
      line = $sformatf("link %0d STATUS", n);
      reg_read(n + 1, LINK_STATUS_A, value);
      line = {line, $sformatf(" %04h", value)};
      reg_read(n + 1, LINK_STATUS_A + 8'h01, value);
      line = {line, $sformatf(" %04h ALIGN", value)};
      reg_read(n + 1, LINK_ALIGN, value);
      line = {line, $sformatf(" %04h CAPTURE_A", value)};
      for (int r = 0; r < 7; r++) begin
        reg_read(n + 1, LINK_CAPTURE_A + 8'(r), value);
        line = {line, $sformatf(" %04h", value)};
      end
      $display("%s", line);
    end
  endtask

  // PHY word in which the first bit of a transmitted word arrives
  function automatic longint arrival(input int lane, input longint word);
    return word + longint'(u_tx.skew_bits[lane] / 40);
  endfunction

  // After the first release: read the gaps, learn each lane's write latency and check the start-up rules.
  task automatic learn_gaps(input string what);
    longint release_strobe;
    release_strobe = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (u_model.lane_mask[lane]) begin
        logic [15:0] gap;
        logic [15:0] reference;
        longint write_edge;
        longint first_word;
        reg_read(NODE_TOP, TOP_GAP + 8'(lane), gap);
        reg_read(NODE_TOP, TOP_GAP_REF + 8'(lane), reference);
        release_strobe = lane_on_cycle[lane] - 7;
        first_word = u_tx.ilas_start[lane] + 4 * longint'(u_model.words);
        write_edge = release_strobe - longint'(u_model.words) + 2 - longint'(gap[8:0]);
        check(gap[15:9] == 7'h0 && gap[8:0] >= 2 && int'(gap[8:0]) <= u_model.words - 2,
              $sformatf("%s: lane %0d released with GAP %0d", what, lane, gap));
        check(reference == {1'b1, 6'h0, gap[8:0]}, $sformatf("%s: lane %0d GAP_REF %04h with GAP %0d", what, lane,
                                                             reference, gap[8:0]));
        if (u_model.latency_known[lane] && latency_skew[lane] % 40 == u_tx.skew_bits[lane] % 40) begin
          check(u_model.write_latency[lane] == int'(write_edge - arrival(lane, first_word)),
                $sformatf("%s: lane %0d PHY to write latency moved from %0d to %0d at the same offset", what, lane,
                          u_model.write_latency[lane], write_edge - arrival(lane, first_word)));
        end
        gap_reference[lane] = int'(gap[8:0]);
        u_model.write_latency[lane] = int'(write_edge - arrival(lane, first_word));
        u_model.latency_known[lane] = 1'b1;
        latency_skew[lane] = u_tx.skew_bits[lane];
        lane_reference[lane] = lane_latency[lane];
        check(u_model.write_latency[lane] >= 1 && u_model.write_latency[lane] <= 40,
              $sformatf("%s: lane %0d write latency %0d implausible", what, lane, u_model.write_latency[lane]));
        if (verbose) begin
          $display("%s: lane %0d gap %0d, offset %0d, PHY to write %0d cycles", what, lane, gap[8:0],
                   u_tx.skew_bits[lane] % 40, u_model.write_latency[lane]);
        end
      end
    end
  endtask

  // Full start-up with every setting of a run. The RBD is a first guess, since the latency from the PHY to
  // the buffer is the design's own: when the gaps are refused, the measured gap of the earliest lane sets a
  // new RBD.
  task automatic startup(input int f, input int k, input logic [3:0] scramble, input int rbd, input int threshold,
                         input string what);
    configure_links(f, k, scramble, threshold);
    configure_top(rbd);
    bring_up(rbd, what);
  endtask

  task automatic bring_up(input int rbd, input string what);
    int waited;
    enable_top();
    waited = 0;
    while (!all_released() && waited < 12 * u_model.words + 300) begin
      next_cycle();
      waited++;
    end
    if (!all_released()) begin
      logic [15:0] gap;
      logic [15:0] flags;
      int first;
      longint counts[LANES];
      reg_read(NODE_TOP, TOP_GAP_ERROR, flags);
      // The lane with the shortest line delay is captured first, so its GAP comes from this start-up. A lane
      // that is still uncaptured when the start-up is refused keeps the GAP of an earlier one.
      first = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (u_model.lane_mask[lane] && (first < 0 || u_tx.skew_bits[lane] / 40 < u_tx.skew_bits[first] / 40)) begin
          first = lane;
        end
      end
      reg_read(NODE_TOP, TOP_GAP + 8'(first), gap);
      check(flags[7:0] != 8'h00, $sformatf("%s: no release and no gap error", what));
      if (flags[7:0] == 8'h00) begin
        dump_status();
      end
      $display("%s: RBD %0d gave gap %0d, moved to the middle of the multiframe", what, rbd, gap[8:0]);
      rbd = ((rbd + u_model.words / 2 - int'(gap[8:0])) % u_model.words + u_model.words) % u_model.words;
      reg_write(NODE_TOP, TOP_GAP_ERROR, 16'h00FF, 16'h0000);
      u_model.release_delay = rbd;
      reg_write(NODE_TOP, TOP_RBD, 16'(rbd), 16'(rbd));
    end
    await_release(40 * u_model.words + 400, what);
    learn_gaps(what);
  endtask

  // -------------------------------------------------------------------------
  // runs

  initial begin
    void'($value$plusargs("error_lines=%d", error_lines));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("run %s", test_name);
    @(cycle_done);
    wait_cycles(2);
    apply_reset(2);
    case (test_name)
      "workload", "error_markers", "error_bursts", "ilas_fail", "layouts", "resets", "framing", "offsets",
      "skew_gap", "partial_resync", "lane_faults", "link_control": -> run_start;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_run();
      end
    endcase
  end

  // Each run is a process of its own, so that the simulator compiles it into a function of its own
  // rather than into one very large function, which takes long to compile.
  event run_start;

  initial begin
    @(run_start);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "error_markers") begin
      run_error_markers();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "error_bursts") begin
      run_error_bursts();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "ilas_fail") begin
      run_ilas_fail();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "layouts") begin
      run_layouts();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "resets") begin
      run_resets();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "framing") begin
      run_framing();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "offsets") begin
      run_offsets();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "skew_gap") begin
      run_skew_gap();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "partial_resync") begin
      run_partial_resync();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "lane_faults") begin
      run_lane_faults();
      finish_run();
    end
  end

  initial begin
    @(run_start);
    if (test_name == "link_control") begin
      run_link_control();
      finish_run();
    end
  end

  // -------------------------------------------------------------------------
  // expectations around resyncs and restarts

  function automatic void expect_restart();
    startup_mode = 1'b1;
    fall_allowed = 4'hF;
    for (int lane = 0; lane < LANES; lane++) begin
      leave_allowed[lane] = 1'b1;
      wait_group[lane] = WAIT_STARTUP;
      lane_reference[lane] = -1;
    end
  endfunction

  function automatic void expect_resync(input int link);
    fall_allowed[link] = 1'b1;
    for (int lane = 2 * link; lane < 2 * link + 2; lane++) begin
      leave_allowed[lane] = 1'b1;
      wait_group[lane] = link + 1;
    end
  endfunction

  function automatic void settle();
    fall_allowed = 4'h0;
    for (int lane = 0; lane < LANES; lane++) begin
      leave_allowed[lane] = 1'b0;
    end
  endfunction

  function automatic logic [3:0] enabled_links();
    logic [3:0] links;
    for (int n = 0; n < 4; n++) begin
      links[n] = link_enabled(n);
    end
    return links;
  endfunction

  // Note the transmitters' ILAS count at a trigger.
  longint trigger_cycle = 0;
  logic [3:0] trigger_sync = 4'h0;

  function automatic void note_ilas(output longint counts[LANES]);
    trigger_cycle = cycle;
    trigger_sync = sync_seen;
    for (int lane = 0; lane < LANES; lane++) begin
      counts[lane] = u_tx.ilas_count[lane];
    end
  endfunction

  // Wait for the next ILAS on the listed links.
  task automatic await_ilas(input logic [3:0] links, input longint counts[LANES], input int limit,
                            output logic started);
    int waited;
    waited = 0;
    started = 1'b0;
    while (!started && waited < limit) begin
      started = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (links[lane / 2] && u_model.lane_mask[lane] && u_tx.ilas_count[lane] <= counts[lane]) begin
          started = 1'b0;
        end
      end
      if (!started) begin
        next_cycle();
        waited++;
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (started && links[n] && trigger_sync[n]) begin
        check(sync_low_since[n] >= trigger_cycle, $sformatf("SYNC~ of link %0d did not fall after the trigger", n));
      end
    end
  endtask

  function automatic longint write_edge_of(input int lane);
    return arrival(lane, u_tx.ilas_start[lane] + 4 * longint'(u_model.words)) + longint'(u_model.write_latency[lane]);
  endfunction

  function automatic logic latencies_known(input logic [7:0] lanes);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lanes[lane] && !(u_model.latency_known[lane] && latency_skew[lane] % 40 == u_tx.skew_bits[lane] % 40)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Start-up after a trigger: predicted release cycle, or the gap errors of a refused start-up.
  task automatic await_startup(input longint counts[LANES], input string what, output logic released);
    logic started;
    longint write_edge[LANES];
    int gaps[LANES];
    logic [7:0] at_fault;
    longint release_strobe;
    logic predicted;
    released = 1'b0;
    await_ilas(enabled_links(), counts, 30 * u_model.words + 400, started);
    check(started, $sformatf("%s: no ILAS after the restart", what));
    if (!started) begin
      return;
    end
    predicted = latencies_known(u_model.lane_mask);
    for (int lane = 0; lane < LANES; lane++) begin
      write_edge[lane] = write_edge_of(lane);
    end
    release_strobe = u_model.startup_release(write_edge, u_model.lane_mask, gaps, at_fault);
    if (!predicted) begin
      await_release(12 * u_model.words + 200, what);
      released = all_released();
      if (released) begin
        learn_gaps(what);
      end
      return;
    end
    if (release_strobe >= 0) begin
      await_release(int'(release_strobe + 7 - cycle) + 2, what);
      released = all_released();
      for (int lane = 0; lane < LANES; lane++) begin
        if (u_model.lane_mask[lane] && released) begin
          check(lane_on_cycle[lane] == release_strobe + 7,
                $sformatf("%s: lane %0d released at output cycle %0d, model %0d", what, lane, lane_on_cycle[lane],
                          release_strobe + 7));
        end
      end
      if (released) begin
        learn_gaps(what);
        for (int lane = 0; lane < LANES; lane++) begin
          if (u_model.lane_mask[lane]) begin
            lane_reference[lane] = lane_latency[lane];
          end
        end
      end
    end else begin
      logic [15:0] value;
      longint check_cycle;
      check_cycle = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (u_model.lane_mask[lane]) begin
          longint candidate;
          candidate = u_model.strobe_at_or_after(write_edge[lane] - 2);
          if (check_cycle < 0 || candidate < check_cycle) begin
            check_cycle = candidate;
          end
        end
      end
      while (cycle < check_cycle + 2 * longint'(u_model.words) + 10) begin
        next_cycle();
      end
      check(!all_released() && lane_state[0] != LANE_ON, $sformatf("%s: released against the gap rule", what));
      for (int n = 0; n < 4; n++) begin
        if (link_enabled(n)) begin
          check(sync_low_since[n] > check_cycle, $sformatf("%s: SYNC~ of link %0d not low again after the refusal", what, n));
        end
      end
      reg_read(NODE_TOP, TOP_GAP_ERROR, value);
      check(value == {8'h00, at_fault}, $sformatf("%s: GAP_ERROR %04h, model %02h", what, value, at_fault));
      for (int lane = 0; lane < LANES; lane++) begin
        if (u_model.lane_mask[lane] && write_edge[lane] + 2 <= check_cycle + 4) begin
          reg_expect(NODE_TOP, TOP_GAP + 8'(lane), 16'(gaps[lane]), $sformatf("%s: lane %0d GAP", what, lane));
        end
      end
      reg_write(NODE_TOP, TOP_GAP_ERROR, 16'h00FF, 16'h0000);
      $display("%s: start-up refused as predicted, GAP_ERROR %02h", what, at_fault);
    end
  endtask

  // Rejoin of one link after a partial resync, at the predicted cycle and the start-up latency.
  task automatic await_rejoin(input int link, input longint counts[LANES], input int move, input string what);
    logic started;
    longint write_edge[2];
    longint check_cycle;
    logic pass;
    int gaps[2];
    await_ilas(4'(1 << link), counts, 30 * u_model.words + 400, started);
    check(started, $sformatf("%s: link %0d sent no ILAS", what, link));
    if (!started) begin
      return;
    end
    check_cycle = -1;
    for (int i = 0; i < 2; i++) begin
      int lane;
      lane = 2 * link + i;
      write_edge[i] = write_edge_of(lane);
      if (u_model.lane_mask[lane]) begin
        longint candidate;
        candidate = u_model.strobe_at_or_after(write_edge[i] - 2);
        if (check_cycle < 0 || candidate < check_cycle) begin
          check_cycle = candidate;
        end
      end
    end
    pass = 1'b1;
    for (int i = 0; i < 2; i++) begin
      int lane;
      lane = 2 * link + i;
      gaps[i] = u_model.gap_of(write_edge[i]);
      if (u_model.lane_mask[lane]) begin
        int reference;
        reference = gap_reference[lane];
        if (write_edge[i] + 2 > check_cycle + 4 || gaps[i] - reference > 1 || reference - gaps[i] > 1) begin
          pass = 1'b0;
        end
        if (move == 0) begin
          check(gaps[i] == reference, $sformatf("%s: lane %0d model gap %0d differs from its reference %0d", what, lane,
                                                gaps[i], reference));
        end
      end
    end
    while (cycle < check_cycle + longint'(u_model.words) + 9) begin
      next_cycle();
    end
    for (int i = 0; i < 2; i++) begin
      int lane;
      lane = 2 * link + i;
      if (u_model.lane_mask[lane]) begin
        if (pass) begin
          check(lane_state[lane] == LANE_ON && lane_on_cycle[lane] == check_cycle + longint'(u_model.words) + 7,
                $sformatf("%s: lane %0d rejoined at %0d (state %0d), model %0d", what, lane, lane_on_cycle[lane],
                          lane_state[lane], check_cycle + longint'(u_model.words) + 7));
          check(lane_latency[lane] == lane_reference[lane], $sformatf("%s: lane %0d latency %0d after rejoin, %0d before",
                                                                     what, lane, lane_latency[lane], lane_reference[lane]));
        end else begin
          check(lane_state[lane] != LANE_ON, $sformatf("%s: lane %0d rejoined against the gap rule", what, lane));
        end
        reg_expect(NODE_TOP, TOP_GAP + 8'(lane), 16'(gaps[i]), $sformatf("%s: lane %0d GAP", what, lane));
      end
    end
    if (!pass) begin
      logic [15:0] value;
      reg_read(NODE_TOP, TOP_GAP_ERROR, value);
      check(value[2 * link +: 2] != 2'b00, $sformatf("%s: GAP_ERROR %04h after a refused rejoin", what, value));
      $display("%s: rejoin of link %0d refused as predicted", what, link);
    end else begin
      $display("%s: link %0d rejoined at its start-up latency", what, link);
    end
  endtask

  int gap_reference[LANES] = '{default: 0};

  task automatic read_references();
    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] value;
      if (u_model.lane_mask[lane]) begin
        reg_read(NODE_TOP, TOP_GAP_REF + 8'(lane), value);
        gap_reference[lane] = int'(value[8:0]);
      end
    end
  endtask

  // Restart through the top's CONTROL restart bit. New line delays are applied while the links are held in
  // soft reset, so every lane searches its comma afresh.
  task automatic restart_top(input string what, output logic released);
    longint counts[LANES];
    logic [15:0] control;
    logic relock;
    control = {4'h0, u_model.lane_mask, 4'b0001};
    relock = next_skew_valid;
    expect_restart();
    note_ilas(counts);
    if (relock) begin
      for (int n = 0; n < 4; n++) begin
        reg_write(n + 1, LINK_CONTROL, link_control(n) | 16'h0001, link_control(n) | 16'h0001);
      end
    end
    reg_write(NODE_TOP, TOP_CONTROL, control | 16'h0002, control);
    if (relock) begin
      apply_new_skews();
      for (int n = 0; n < 4; n++) begin
        reg_write(n + 1, LINK_CONTROL, link_control(n), link_control(n));
      end
    end
    await_startup(counts, what, released);
    settle();
  endtask

  // Relock of one link at new line delays, through its soft reset
  task automatic relock_link(input int link, input int skew_a, input int skew_b, input int move, input string what);
    longint counts[LANES];
    expect_resync(link);
    note_ilas(counts);
    reg_write(link + 1, LINK_CONTROL, link_control(link) | 16'h0001, link_control(link) | 16'h0001);
    u_tx.skew_bits[2 * link] = skew_a;
    u_tx.skew_bits[2 * link + 1] = skew_b;
    reg_write(link + 1, LINK_CONTROL, link_control(link), link_control(link));
    await_rejoin(link, counts, move, what);
  endtask

  int next_skew[LANES] = '{default: 0};
  logic next_skew_valid = 1'b0;

  function automatic void apply_new_skews();
    if (next_skew_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        u_tx.skew_bits[lane] = next_skew[lane];
      end
      next_skew_valid = 1'b0;
    end
  endfunction

  // Link registers after a soft reset or while it lasts
  task automatic expect_link_cleared(input int link, input string what);
    reg_expect(link + 1, LINK_ALIGN, 16'h0000, $sformatf("%s: ALIGN", what));
    for (int half = 0; half < 2; half++) begin
      reg_expect(link + 1, LINK_STATUS_A + 8'(half), 16'h0000, $sformatf("%s: STATUS", what));
      for (int r = 0; r < 6; r++) begin
        reg_expect(link + 1, (half != 0 ? LINK_COUNTERS_B : LINK_COUNTERS_A) + 8'(r), 16'h0000,
                   $sformatf("%s: counter", what));
      end
      for (int r = 0; r < 7; r++) begin
        reg_expect(link + 1, (half != 0 ? LINK_CAPTURE_B : LINK_CAPTURE_A) + 8'(r), 16'h0000,
                   $sformatf("%s: ILAS capture", what));
      end
    end
  endtask

  // ILAS_CAPTURE of a lane against the 14 octets its transmitter sent
  task automatic check_capture(input int lane, input string what);
    logic [7:0] octets[14];
    u_tx.ilas_octets(lane, octets);
    for (int r = 0; r < 7; r++) begin
      reg_expect(lane / 2 + 1, (lane % 2 != 0 ? LINK_CAPTURE_B : LINK_CAPTURE_A) + 8'(r),
                 {octets[2 * r + 1], octets[2 * r]}, $sformatf("%s: lane %0d ILAS_CAPTURE", what, lane));
    end
  endtask

  // status of a released lane: cgs, ILAS passed, data phase, ready, released
  task automatic expect_lane_status(input int lane, input logic [15:0] sticky, input string what);
    reg_expect(lane / 2 + 1, LINK_STATUS_A + 8'(lane % 2), 16'h001F | sticky, $sformatf("%s: lane %0d STATUS", what, lane));
  endtask

  function automatic logic [15:0] link_control(input int link);
    return {12'h0, run_scramble[link], u_model.lane_mask[2 * link + 1], u_model.lane_mask[2 * link], 1'b0};
  endfunction

  // Soft reset of one link: the registers read cleared while it lasts, and the link rejoins.
  task automatic soft_reset(input int link, input int hold, input string what);
    longint counts[LANES];
    logic [15:0] value;
    expect_resync(link);
    note_ilas(counts);
    reg_write(link + 1, LINK_CONTROL, link_control(link) | 16'h0001, link_control(link) | 16'h0001);
    if (hold > 0) begin
      errors_while_held(link);
      expect_link_cleared(link, what);
      u_tx.inject_in_cgs = 1'b0;
    end
    reg_write(link + 1, LINK_CONTROL, link_control(link), link_control(link));
    expect_soft_reset_ended(link, what);
    await_rejoin(link, counts, 0, what);
    reg_expect(link + 1, LINK_FRAMING, {3'b000, 5'(run_k - 1), 8'(run_f - 1)}, $sformatf("%s: FRAMING kept", what));
    settle();
  endtask

  // Errors on both lanes of a link in soft reset, which its counters must not take. They are sent while the
  // transmitter is in code-group sync, so none reaches the ILAS or data that follows.
  task automatic errors_while_held(input int link);
    while (sync_seen[link]) begin
      next_cycle();
    end
    u_tx.inject_in_cgs = 1'b1;
    for (int step = 0; step < 40; step++) begin
      for (int lane = 2 * link; lane < 2 * link + 2; lane++) begin
        u_tx.inject(cycle + 3 + longint'(4 * step), lane, int'($urandom % 4), SYM_NOT_IN_TABLE, 8'h00);
        u_tx.inject(cycle + 5 + longint'(4 * step), lane, int'($urandom % 4), SYM_DISPARITY,
                    disparity_octet(int'($urandom % 52)));
      end
    end
  endtask

  // Requests right behind the write that ends a soft reset: no state of the link survived it.
  task automatic expect_soft_reset_ended(input int link, input string what);
    for (int half = 0; half < 2; half++) begin
      logic [15:0] value;
      reg_read(link + 1, LINK_STATUS_A + 8'(half), value);
      check(value[15:1] == 15'h0, $sformatf("%s: STATUS %04h after the soft reset", what, value));
    end
    reg_expect(link + 1, LINK_COUNTERS_A + 8'(2 * ($urandom % 3)), 16'h0000, $sformatf("%s: counter", what));
  endtask

  // reset values of every register of both levels
  task automatic check_reset_values(input logic full);
    reg_expect(NODE_TOP, TOP_CONTROL, 16'h0FF0, "top CONTROL");
    reg_expect(NODE_TOP, TOP_FRAMING, 16'h1F01, "top FRAMING");
    reg_expect(NODE_TOP, TOP_RBD, 16'h0000, "top RBD");
    reg_expect(NODE_TOP, TOP_STATUS, 16'h0000, "top STATUS");
    reg_expect(NODE_TOP, TOP_GAP_ERROR, 16'h0000, "top GAP_ERROR");
    reg_expect(NODE_TOP, TOP_DROPPED, 16'h0000, "top DROPPED");
    for (int j = 0; j < 32; j++) begin
      if (full || j < 2 || j == 31) begin
        reg_expect(NODE_TOP, TOP_MAP + 8'(j), 16'(j % u_model.SOURCES), "top MAP");
      end
    end
    if (full) begin
      for (int lane = 0; lane < LANES; lane++) begin
        reg_expect(NODE_TOP, TOP_GAP + 8'(lane), 16'h0000, "top GAP");
        reg_expect(NODE_TOP, TOP_GAP_REF + 8'(lane), 16'h0000, "top GAP_REF");
      end
    end
    for (int n = 0; n < 4; n++) begin
      if (full || n == 0) begin
        reg_expect(n + 1, LINK_CONTROL, 16'h0006, "link CONTROL");
        reg_expect(n + 1, LINK_FRAMING, 16'h1F01, "link FRAMING");
        reg_expect(n + 1, LINK_THRESHOLD, 16'h0000, "link THRESHOLD");
        reg_expect(n + 1, LINK_LANE_ID, 16'h0100, "link LANE_ID");
        for (int r = 0; r < 7; r++) begin
          reg_expect(n + 1, LINK_ILAS_EXPECT + 8'(r), 16'h0000, "link ILAS_EXPECT");
        end
        reg_expect(n + 1, LINK_STATUS_A, 16'h0000, "link STATUS_A");
        reg_expect(n + 1, LINK_STATUS_A + 8'h01, 16'h0000, "link STATUS_B");
        reg_expect(n + 1, LINK_ALIGN, 16'h0000, "link ALIGN");
        for (int r = 0; r < 6; r++) begin
          reg_expect(n + 1, LINK_COUNTERS_A + 8'(r), 16'h0000, "link counter");
          reg_expect(n + 1, LINK_COUNTERS_B + 8'(r), 16'h0000, "link counter");
        end
        for (int r = 0; r < 7; r++) begin
          reg_expect(n + 1, LINK_CAPTURE_A + 8'(r), 16'h0000, "link ILAS_CAPTURE_A");
          reg_expect(n + 1, LINK_CAPTURE_B + 8'(r), 16'h0000, "link ILAS_CAPTURE_B");
        end
      end
    end
    $display("register reset values checked");
  endtask

  task automatic run_workload();
    cycle_limit = 8000;
    for (int lane = 0; lane < LANES; lane++) begin
      u_tx.skew_bits[lane] = 3 + 11 * lane;
    end
    u_tx.phase_offset = 3;
    u_tx.quiet = 1'b1;
    check_reset_values(1'b0);
    u_tx.quiet = 1'b0;
    startup(2, 32, 4'hF, 9, 0, "workload");
    measure = 1'b1;
    wait_cycles(3000);
    measure = 1'b0;
    $display("FIGURE sample_bits_per_cycle %0d", measure_cycles > 0 ? measure_bits / measure_cycles : 0);
    check(measure_bits == 256 * measure_cycles, "workload: not every output cycle carried 256 checked bits");
    for (int lane = 0; lane < LANES; lane++) begin
      check_capture(lane, "workload");
    end
  endtask

  // random line delays: a few words and any bit offset
  function automatic void random_skews(input int words_max);
    for (int lane = 0; lane < LANES; lane++) begin
      u_tx.skew_bits[lane] = int'($urandom % 40) + 40 * int'($urandom % (words_max + 1));
    end
  endfunction

  task automatic check_align(input string what);
    for (int n = 0; n < 4; n++) begin
      logic [15:0] expected;
      expected = {2'b00, 6'(u_tx.skew_bits[2 * n + 1] % 40), 2'b00, 6'(u_tx.skew_bits[2 * n] % 40)};
      reg_expect(n + 1, LINK_ALIGN, expected, $sformatf("%s: ALIGN", what));
    end
  endtask

  // Transmitter restart of one released link from the data phase with k_words words of /K/ before an ILAS
  // that starts on a multiframe boundary without waiting for SYNC~. Four /K/ take the lanes from DATA to
  // code-group sync, and the top takes their falling stat_ready as a sync request of the link, so SYNC~
  // falls and the transmitter starts again. The link rejoins at its start-up latency after the next ILAS,
  // with no count, no sticky bit and the same bit offsets.
  task automatic k_words_then_ilas(input int link, input int k_words, input string what);
    longint counts[LANES];
    longint ilas_cycle;
    logic started;
    expect_resync(link);
    note_ilas(counts);
    trigger_sync[link] = 1'b0;
    next_cycle();
    while (u_tx.tx_position(cycle + 1 + longint'(k_words) - u_model.lmfc_base, u_tx.multiframe_words(link)) != 0) begin
      next_cycle();
    end
    ilas_cycle = cycle + 1 + longint'(k_words);
    u_tx.interrupt(2 * link, 0);
    u_tx.interrupt(2 * link + 1, 0);
    await_ilas(4'(1 << link), counts, 4 * k_words + 8, started);
    for (int lane = 2 * link; lane < 2 * link + 2; lane++) begin
      check(started && u_tx.ilas_start[lane] == ilas_cycle, $sformatf("%s: lane %0d ILAS in cycle %0d, planned %0d",
                                                                      what, lane, u_tx.ilas_start[lane], ilas_cycle));
    end
    note_ilas(counts);
    await_rejoin(link, counts, 0, what);
    settle();
    for (int lane = 2 * link; lane < 2 * link + 2; lane++) begin
      expect_lane_status(lane, 16'h0000, what);
    end
    reg_expect(link + 1, LINK_ALIGN, {2'b00, 6'(u_tx.skew_bits[2 * link + 1] % 40), 2'b00, 6'(u_tx.skew_bits[2 * link] % 40)},
               $sformatf("%s: ALIGN", what));
    check_counters(8'(3 << (2 * link)), what);
  endtask

  // Transmitter restart of one released link (SYNC~ low, then high) whose first ILAS is cut after one word
  // at cycle b: that word holds /R/ and either ILAS octets 1 to 3 or three /K/ (bit i of k_after_r for lane
  // i of the link). /K/ words follow up to the next multiframe boundary at b+P, where a full ILAS starts.
  // The four /K/ after the /R/ take each lane from ILAS back to CGS, where it must take the /R/ at b+P. The
  // link rejoins at its start-up latency one multiframe later than usual, with no count and no sticky bit.
  task automatic cut_ilas_then_rejoin(input int link, input logic [1:0] k_after_r, input string what);
    longint counts[LANES];
    longint cut;
    logic started;
    expect_resync(link);
    note_ilas(counts);
    for (int i = 0; i < 2; i++) begin
      if (k_after_r[i]) begin
        for (int s = 1; s < 4; s++) begin
          u_tx.ilas_fault(2 * link + i, 0, s, SYM_CONTROL, OCTET_K);
        end
      end
      u_tx.restart(2 * link + i, 8);
    end
    await_ilas(4'(1 << link), counts, 30 * u_model.words + 400, started);
    check(started, $sformatf("%s: link %0d sent no ILAS", what, link));
    cut = cycle;
    for (int lane = 2 * link; lane < 2 * link + 2; lane++) begin
      check(u_tx.ilas_start[lane] == cut, $sformatf("%s: lane %0d ILAS in cycle %0d, its link's in %0d", what, lane,
                                                    u_tx.ilas_start[lane], cut));
      u_tx.interrupt(lane, 0);
    end

    // SYNC~ stays high through the cut, so the rejoin follows the second ILAS without a fall
    note_ilas(counts);
    trigger_sync[link] = 1'b0;
    await_rejoin(link, counts, 0, what);
    settle();
    for (int lane = 2 * link; lane < 2 * link + 2; lane++) begin
      check(u_tx.ilas_start[lane] == cut + longint'(u_model.words) && u_tx.ilas_count[lane] == counts[lane] + 1,
            $sformatf("%s: lane %0d sent its last ILAS in cycle %0d, planned one in cycle %0d", what, lane,
                      u_tx.ilas_start[lane], cut + longint'(u_model.words)));
      expect_lane_status(lane, 16'h0000, what);
    end
    reg_expect(link + 1, LINK_ALIGN, {2'b00, 6'(u_tx.skew_bits[2 * link + 1] % 40), 2'b00, 6'(u_tx.skew_bits[2 * link] % 40)},
               $sformatf("%s: ALIGN", what));
    check_counters(8'(3 << (2 * link)), what);
  endtask

  // Start-up through the top's enable bit. While it is 0 every SYNC~ is low and the lanes wait in CGS, where
  // each gets one word with /R/ in octet 0 and either three /K/ (bit lane of k_after_r set) or three data
  // octets, and /K/ after it. The lane goes to ILAS and back to CGS on the four /K/ that follow the /R/. It
  // must take the /R/ of the ILAS after SYNC~ rises, so the start-up passes and every lane is released.
  task automatic stray_r_with_enable_off(input logic [7:0] k_after_r, input string what);
    longint counts[LANES];
    longint at;
    logic released;
    logic [15:0] control;
    control = {4'h0, u_model.lane_mask, 4'b0000};
    expect_restart();
    top_enabled = 1'b0;
    reg_write(NODE_TOP, TOP_CONTROL, control, control);
    wait_cycles(leave_window + 8);
    check(sync_seen == 4'h0, $sformatf("%s: sync_n %h with the enable bit at 0", what, sync_seen));

    // cgs and the last ILAS passed, nothing else
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(lane / 2 + 1, LINK_STATUS_A + 8'(lane % 2), 16'h0003, $sformatf("%s: lane %0d STATUS in CGS", what, lane));
    end

    at = cycle + 4;
    u_tx.inject_in_cgs = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      u_tx.inject(at, lane, 0, SYM_CONTROL, OCTET_R);
      if (!k_after_r[lane]) begin
        for (int s = 1; s < 4; s++) begin
          u_tx.inject(at, lane, s, SYM_DATA, 8'(16 * lane + s));
        end
      end
    end
    wait_cycles(40);
    u_tx.inject_in_cgs = 1'b0;

    // the stray /R/ clears ILAS passed, and the lane is back in CGS
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(lane / 2 + 1, LINK_STATUS_A + 8'(lane % 2), 16'h0001,
                 $sformatf("%s: lane %0d STATUS after the stray /R/", what, lane));
    end

    note_ilas(counts);
    enable_top();
    await_startup(counts, what, released);
    check(released, $sformatf("%s: not released", what));
    settle();
    reg_expect(NODE_TOP, TOP_STATUS, 16'h00F5, $sformatf("%s: top STATUS", what));
    check_status_all(what);
    check_align(what);
    check_counters(8'hFF, what);
  endtask

  // DR1: every bit offset, so /R/ arrives in every symbol slot of the PHY word
  task automatic run_offsets();
    logic released;
    cycle_limit = 24000;
    u_tx.phase_offset = int'($urandom % 16);
    for (int lane = 0; lane < LANES; lane++) begin
      u_tx.skew_bits[lane] = 5 * lane + 40 * (lane % 3);
    end
    startup(2, 32, 4'b0101, int'($urandom % 4) + 6, 0, "offsets round 0");
    check_capture(0, "offsets round 0");
    check_align("offsets round 0");
    wait_cycles(64);

    // one, two and three words of /K/ between the data and the ILAS, the lanes at symbol slots 0 to 3
    k_words_then_ilas(0, 1, "offsets one /K/ word, slot 0");
    k_words_then_ilas(1, 2, "offsets two /K/ words, slot 1");
    k_words_then_ilas(2, 3, "offsets three /K/ words, slot 2");
    k_words_then_ilas(3, 1, "offsets one /K/ word, slot 3");
    for (int round = 1; round < 5; round++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        next_skew[lane] = (5 * lane + round) % 40 + 40 * ((lane + round) % 3);
      end
      next_skew_valid = 1'b1;
      restart_top($sformatf("offsets round %0d", round), released);
      check_align($sformatf("offsets round %0d", round));
      check_capture(1, $sformatf("offsets round %0d", round));
      for (int lane = 0; lane < LANES; lane++) begin
        expect_lane_status(lane, 16'h0000, "offsets");
      end
      wait_cycles(64);
      if (round == 2) begin
        k_words_then_ilas(0, 2, "offsets two /K/ words, slot 0, phase 2 and 7");
        k_words_then_ilas(1, 1, "offsets one /K/ word, slot 1, phase 2 and 7");
        k_words_then_ilas(2, 1, "offsets one /K/ word, slot 2, phase 2 and 7");
        k_words_then_ilas(3, 3, "offsets three /K/ words, slot 3, phase 2 and 7");
      end
    end

    // Stray /R/ words in CGS with the enable bit at 0, at F = 2, K = 16. Lanes 0 to 3 sit at symbol slots
    // 0 to 3 and get /R/ and three /K/, lanes 4 to 7 the same slots and /R/ and three data octets.
    for (int lane = 0; lane < LANES; lane++) begin
      next_skew[lane] = 10 * (lane % 4) + 5 * (lane / 4) + 2;
    end
    next_skew_valid = 1'b1;
    reframe(2, 16, 4'b0101, 0, "offsets F = 2, K = 16");
    stray_r_with_enable_off(8'h0F, "offsets stray /R/ with the enable bit at 0");

    // ILAS cut after its first word on released links at F = 4, K = 8. Lane a of link n sits at symbol slot
    // n and lane b at slot n+2 (mod 4), and the two lanes of a link get different words, so each word is
    // seen at every slot.
    for (int lane = 0; lane < LANES; lane++) begin
      next_skew[lane] = lane % 2 == 0 ? 10 * (lane / 2) + 4 : 10 * ((lane / 2 + 2) % 4) + 6;
    end
    next_skew_valid = 1'b1;
    reframe(4, 8, 4'b0101, 0, "offsets F = 4, K = 8");
    for (int n = 0; n < 4; n++) begin
      cut_ilas_then_rejoin(n, n % 2 == 0 ? 2'b10 : 2'b01, $sformatf("offsets ILAS cut after one word, link %0d", n));
    end
    wait_cycles(32);
    reg_expect(NODE_TOP, TOP_STATUS, 16'h00F5, "offsets: top STATUS after the cut ILAS");
    $display("offsets: all 40 bit offsets released with equal latency");
  endtask

  // DR2 and C3: gaps at and beyond the start-up limits, lane skew near a multiframe
  int calibration_rbd = 0;
  int calibration_gap = 0;

  // RBD that gives a gap to a lane that is some words later than the calibration lanes
  function automatic int rbd_for_gap(input int gap, input int later);
    int words;
    words = u_model.words;
    return ((calibration_rbd + gap + later - calibration_gap) % words + words) % words;
  endfunction

  task automatic try_rbd(input int rbd, input logic expected, input string what);
    logic released;
    longint counts[LANES];
    expect_restart();
    note_ilas(counts);
    u_model.release_delay = rbd;
    reg_write(NODE_TOP, TOP_RBD, 16'(rbd), 16'(rbd));
    reg_write(NODE_TOP, TOP_GAP_ERROR, 16'h00FF, 16'h0000);
    apply_new_skews();
    await_startup(counts, what, released);
    check(released == expected, $sformatf("%s: released %b, expected %b", what, released, expected));
    if (released) begin
      wait_cycles(3 * u_model.words);
    end
    settle();
  endtask

  task automatic run_skew_gap();
    int words;
    cycle_limit = 9000;
    u_tx.phase_offset = int'($urandom % 16);
    for (int lane = 0; lane < LANES; lane++) begin
      u_tx.skew_bits[lane] = 17;
    end
    calibration_rbd = int'($urandom % 16);
    startup(2, 32, 4'b0000, calibration_rbd, 0, "skew_gap calibration");
    calibration_rbd = u_model.release_delay;
    words = u_model.words;
    calibration_gap = gap_reference[0];

    // lane 7 late by P-4 words: gaps 2 and P-2 release, one word either side does not
    for (int lane = 0; lane < LANES; lane++) begin
      next_skew[lane] = 17;
    end
    next_skew[7] = 17 + 40 * (words - 4);
    next_skew_valid = 1'b1;
    try_rbd(rbd_for_gap(1, words - 4), 1'b0, "skew_gap lane 7 at gap 1, others P-3");
    try_rbd(rbd_for_gap(3, words - 4), 1'b0, "skew_gap lane 7 at gap 3, others P-1");
    try_rbd(rbd_for_gap(2, words - 4), 1'b1, "skew_gap lane 7 at gap 2, others P-2");
    check(gap_reference[7] == 2 && gap_reference[0] == words - 2, "skew_gap: reference gaps not 2 and P-2");

    // equal lanes: gaps P, P-1 and 1 refused, P-2 accepted
    for (int lane = 0; lane < LANES; lane++) begin
      next_skew[lane] = 17;
    end
    next_skew_valid = 1'b1;
    try_rbd(rbd_for_gap(words, 0), 1'b0, "skew_gap gap P");
    try_rbd(rbd_for_gap(words - 1, 0), 1'b0, "skew_gap gap P-1");
    try_rbd(rbd_for_gap(1, 0), 1'b0, "skew_gap gap 1");
    try_rbd(rbd_for_gap(words - 2, 0), 1'b1, "skew_gap gap P-2");

    // lane 3 late by P-1 words: no RBD releases
    next_skew[3] = 17 + 40 * (words - 1);
    next_skew_valid = 1'b1;
    try_rbd(rbd_for_gap(2, words - 1), 1'b0, "skew_gap lane 3 late by P-1 words");
    $display("skew_gap: gap limits and lane skew near a multiframe checked");
  endtask

  // C2 and C4: partial resyncs while the other links keep releasing
  task automatic run_partial_resync();
    longint counts[LANES];
    cycle_limit = 9000;
    u_tx.phase_offset = int'($urandom % 16);
    random_skews(3);
    for (int lane = 0; lane < LANES; lane++) begin
      if (u_tx.skew_bits[lane] % 40 == 0 || u_tx.skew_bits[lane] % 40 > 30) begin
        u_tx.skew_bits[lane] = u_tx.skew_bits[lane] - u_tx.skew_bits[lane] % 40 + 7;
      end
    end
    startup(2, 32, 4'b1010, int'($urandom % 16), 0, "partial_resync");
    wait_cycles(40);

    // soft reset held, then released, on a link at different strobe phases
    soft_reset(1, 1, "partial_resync soft reset link 1");

    // the same link reset again at a random point of the ILAS that follows a soft reset
    begin
      logic started;
      expect_resync(1);
      note_ilas(counts);
      reg_write(2, LINK_CONTROL, link_control(1) | 16'h0001, link_control(1) | 16'h0001);
      reg_write(2, LINK_CONTROL, link_control(1), link_control(1));
      await_ilas(4'b0010, counts, 30 * u_model.words + 400, started);
      check(started, "partial_resync: link 1 sent no ILAS after its soft reset");
      wait_cycles(int'($urandom % (2 * u_model.words)));
      soft_reset(1, 0, "partial_resync soft reset link 1 in its ILAS");
    end
    wait_cycles(int'($urandom % 16));
    soft_reset(2, 0, "partial_resync short soft reset link 2");
    wait_cycles(int'($urandom % 16));
    soft_reset(0, 0, "partial_resync short soft reset link 0");

    // transmitter restart on link 3
    expect_resync(3);
    note_ilas(counts);
    u_tx.restart(6, 8);
    u_tx.restart(7, 8);
    await_rejoin(3, counts, 0, "partial_resync transmitter restart link 3");
    settle();

    // relock at another bit offset with the word boundary one word later: gap one smaller, same latency
    relock_link(2, u_tx.skew_bits[4] + 40 + 20 - 2 * (u_tx.skew_bits[4] % 40 / 20) * 20,
                u_tx.skew_bits[5] + 40 + 1, -1, "partial_resync relock one word later");
    settle();
    check_align("partial_resync after relock");

    // two words later: refused and flagged, then back and accepted
    relock_link(1, u_tx.skew_bits[2] + 80, u_tx.skew_bits[3] + 80, -2, "partial_resync two words later");
    relock_link(1, u_tx.skew_bits[2] - 80, u_tx.skew_bits[3] - 80, 0, "partial_resync moved back");
    reg_write(NODE_TOP, TOP_GAP_ERROR, 16'h00FF, 16'h0000);
    settle();
    wait_cycles(32);
    reg_expect(NODE_TOP, TOP_STATUS, 16'h00F5, "partial_resync: top STATUS");
    $display("partial_resync: every link rejoined at its start-up latency");
  endtask

  // -------------------------------------------------------------------------
  // framing changes and error injection

  // New framing: the release controller is disabled, the links and the top reframed, SYSREF re-armed.
  task automatic reframe(input int f, input int k, input logic [3:0] scramble, input int threshold, input string what);
    logic [15:0] control;
    control = {4'h0, u_model.lane_mask, 4'b0000};
    expect_restart();
    top_enabled = 1'b0;
    reg_write(NODE_TOP, TOP_CONTROL, control, control);
    sysref_next = -1;
    if (f * k / 4 < 12) begin
      for (int lane = 0; lane < LANES; lane++) begin
        next_skew[lane] = (next_skew_valid ? next_skew[lane] : u_tx.skew_bits[lane]) % 40;
      end
      next_skew_valid = 1'b1;
    end
    if (next_skew_valid) begin
      for (int n = 0; n < 4; n++) begin
        reg_write(n + 1, LINK_CONTROL, link_control(n) | 16'h0001, link_control(n) | 16'h0001);
      end
      apply_new_skews();
      for (int n = 0; n < 4; n++) begin
        reg_write(n + 1, LINK_CONTROL, link_control(n), link_control(n));
      end
    end
    wait_cycles(leave_window + 8);
    configure_links(f, k, scramble, threshold);
    reg_write(NODE_TOP, TOP_FRAMING, {3'b000, 5'(k - 1), 8'(f - 1)}, {3'b000, 5'(k - 1), 8'(f - 1)});
    reg_write(NODE_TOP, TOP_CONTROL, control | 16'h0004, control);
    u_model.lmfc_known = 1'b0;
    start_sysref();
    wait_cycles(6);
    u_model.release_delay = int'($urandom % u_model.words);
    reg_write(NODE_TOP, TOP_RBD, 16'(u_model.release_delay), 16'(u_model.release_delay));
    bring_up(u_model.release_delay, what);
    settle();
  endtask

  // word position of the transmitter's multiframe in a future cycle
  function automatic int tx_word_position(input longint at);
    return u_tx.tx_position(at - u_model.lmfc_base, u_tx.multiframe_words(0));
  endfunction

  function automatic logic octet_is_frame_end(input longint at, input int slot);
    int position;
    position = tx_word_position(at) * 4 + slot;
    return ((position + 1) % u_model.frame_octets) == 0;
  endfunction

  function automatic logic octet_is_multiframe_end(input longint at, input int slot);
    return tx_word_position(at) == u_model.words - 1 && slot == 3;
  endfunction

  // One error of a kind at a legal place: 0 disparity, 1 not in table, 2 unexpected control character
  function automatic void inject_error(input int lane, input longint at, input int slot, input int kind);
    case (kind)
      COUNT_DISPARITY: u_tx.inject(at, lane, slot, SYM_DISPARITY, disparity_octet(int'($urandom % 52)));
      COUNT_NOT_IN_TABLE: u_tx.inject(at, lane, slot, SYM_NOT_IN_TABLE, 8'h00);
      default: begin
        logic [7:0] value;
        case ($urandom % 5)
          0: value = OCTET_K;
          1: value = OCTET_R;
          2: value = OCTET_Q;
          3: value = octet_is_frame_end(at, slot) ? OCTET_K : OCTET_F;
          default: value = octet_is_multiframe_end(at, slot) ? OCTET_Q : OCTET_A;
        endcase
        u_tx.inject(at, lane, slot, SYM_CONTROL, value);
      end
    endcase
  endfunction

  // Clear every counter of every lane and the model's counts.
  task automatic clear_counters();
    for (int r = 0; r < 6; r += 2) begin
      reg_write(NODE_ALL, LINK_COUNTERS_A + 8'(r), 16'h0000, 16'h0000);
      reg_write(NODE_ALL, LINK_COUNTERS_B + 8'(r), 16'h0000, 16'h0000);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int kind = 0; kind < 3; kind++) begin
        u_model.counts[lane][kind] = 0;
      end
      u_model.position_error[lane] = 1'b0;
    end
  endtask

  task automatic check_counters(input logic [7:0] lanes, input string what);
    for (int item = 0; item < 3 * lane_total; item++) begin
      int lane;
      int kind;
      lane = item / 3;
      kind = item % 3;
      if (lanes[lane]) begin
        longint value;
        read_counter(lane / 2, lane % 2, kind, value);
        check(value == u_model.counts[lane][kind], $sformatf("%s: lane %0d counter %0d reads %0d, model %0d", what,
                                                             lane, kind, value, u_model.counts[lane][kind]));
      end
    end
  endtask

  // position error bit against the model, then cleared
  task automatic check_position_errors(input logic [7:0] lanes, input string what);
    for (int lane = 0; lane < lane_total; lane++) begin
      if (lanes[lane]) begin
        logic [15:0] sticky;
        sticky = u_model.position_error[lane] ? 16'h0200 : 16'h0000;
        expect_lane_status(lane, sticky, what);
        if (sticky != 16'h0) begin
          reg_write(lane / 2 + 1, LINK_STATUS_A + 8'(lane % 2), 16'h0200, 16'h001F);
          u_model.position_error[lane] = 1'b0;
        end
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // DR7: error markers through replacement undo and descrambling
  task automatic run_error_markers();
    cycle_limit = 9000;
    u_tx.phase_offset = int'($urandom % 16);
    random_skews(2);
    u_tx.replace_percent = 40;
    startup(2, 32, 4'b0011, int'($urandom % 16), 0, "error_markers");
    clear_counters();
    for (int round = 0; round < 2; round++) begin
      for (int step = 0; step < 70; step++) begin
        longint at;
        at = cycle + 4;
        for (int lane = 0; lane < LANES; lane++) begin
          int slot;
          int kind;
          slot = (step % 3 == 0) ? 3 : int'($urandom % 4);
          kind = int'($urandom % 3);
          if (($urandom % 3) == 0) begin
            inject_error(lane, at, slot, kind);
            // a frame end with an error, copied by the next frame's replaced end
            if (octet_is_frame_end(at, slot)) begin
              if (slot == 1) begin
                u_tx.inject(at, lane, 3, SYM_REPEAT, 8'h00);
              end else begin
                u_tx.inject(at + 1, lane, 1, SYM_REPEAT, 8'h00);
              end
            end
          end
        end
        wait_cycles(3);
      end
      wait_cycles(u_model.words + 20);
      check_counters(8'hFF, $sformatf("error_markers round %0d", round));
      check_position_errors(8'hFF, "error_markers");
      clear_counters();
      // second round with the scrambling swapped between the links
      if (round == 0) begin
        reframe(2, 32, 4'b1100, 0, "error_markers reframed");
        clear_counters();
      end
    end
    $display("error_markers: markers of every injected error checked on smp_ctrl");
  endtask

  // DR5 and the counters: bursts to the threshold, each followed by a resync and a rejoin
  task automatic run_error_bursts();
    longint counts[LANES];
    logic [15:0] value;
    longint count;
    int threshold;
    cycle_limit = 30000;
    threshold = 5;
    u_tx.phase_offset = int'($urandom % 16);
    random_skews(2);
    startup(2, 32, 4'b0000, int'($urandom % 16), threshold, "error_bursts");
    reg_write(1, LINK_THRESHOLD, 16'h0000, 16'h0000);
    u_model.threshold[0] = 0;
    clear_counters();

    // every counted kind, four in one word
    for (int slot = 0; slot < 4; slot++) begin
      u_tx.inject(cycle + 5, 0, slot, SYM_NOT_IN_TABLE, 8'h00);
    end
    inject_error(0, cycle + 9, 0, COUNT_DISPARITY);
    inject_error(0, cycle + 9, 2, COUNT_DISPARITY);
    inject_error(0, cycle + 12, 1, COUNT_NOT_IN_TABLE);
    u_tx.inject(cycle + 14, 0, 0, SYM_CONTROL, OCTET_K);
    u_tx.inject(cycle + 16, 0, 2, SYM_CONTROL, OCTET_R);
    u_tx.inject(cycle + 18, 0, 1, SYM_CONTROL, OCTET_Q);
    u_tx.inject(cycle + 20, 1, 0, SYM_CONTROL, OCTET_A);
    u_tx.inject(cycle + 21, 1, 0, SYM_CONTROL, OCTET_F);
    wait_cycles(u_model.words + 40);
    check_counters(8'h03, "error_bursts counters");
    check_position_errors(8'h03, "error_bursts");

    // A clear in a cycle with errors, three a cycle on lane 1. Every four symbols hold three errors, so the
    // clear returns 3 wherever the lane's word boundary lies.
    begin
      logic [15:0] head;
      longint sent;
      longint stream_end;
      stream_end = cycle + 83;
      for (int i = 0; i < 80; i++) begin
        for (int slot = 0; slot < 3; slot++) begin
          u_tx.inject(cycle + 3 + i, 1, slot, SYM_NOT_IN_TABLE, 8'h00);
        end
      end
      wait_cycles(30);
      sent = cycle;
      request(1, 1, LINK_COUNTERS_B + 8'(2 * COUNT_NOT_IN_TABLE), 16'h0000, head, value);
      check(head == header(1, 1, LINK_COUNTERS_B + 8'(2 * COUNT_NOT_IN_TABLE)), "error_bursts: clear response header");
      check(value == 16'd3, $sformatf("error_bursts: clear during errors returned %0d, expected 3", value));
      check(response_cycle > sent, "error_bursts: clear response timing");
      wait_cycles(80);
      read_counter(0, 1, COUNT_NOT_IN_TABLE, count);
      check(count >= 3 * (stream_end - response_cycle) - 2 && count <= 3 * (stream_end - sent + 24),
            $sformatf("error_bursts: count %0d after a clear during errors sent at %0d, answered at %0d, stream end %0d",
                      count, sent, response_cycle, stream_end));
      $display("error_bursts: clear during errors left %0d", count);
    end

    // threshold minus one on lane 2: no resync
    for (int i = 0; i < threshold - 1; i++) begin
      inject_error(2, cycle + 4 + 3 * i, i % 4, i % 3);
    end
    wait_cycles(100);
    check(sync_seen[1], "error_bursts: link 1 resynced below its threshold");

    // the threshold error: resync and rejoin
    expect_resync(1);
    note_ilas(counts);
    inject_error(2, cycle + 4, 1, COUNT_NOT_IN_TABLE);
    await_rejoin(1, counts, 0, "error_bursts first burst");
    settle();
    wait_cycles(50);

    // a second whole burst on lane 3: the threshold count starts again
    expect_resync(1);
    note_ilas(counts);
    for (int i = 0; i < threshold; i++) begin
      inject_error(3, cycle + 4 + i / 2, (2 * i) % 4, COUNT_DISPARITY);
    end
    await_rejoin(1, counts, 0, "error_bursts second burst");
    settle();
    wait_cycles(50);

    // counters still count after the resyncs
    clear_counters();
    inject_error(2, cycle + 4, 0, COUNT_NOT_IN_TABLE);
    inject_error(3, cycle + 6, 3, COUNT_DISPARITY);
    wait_cycles(u_model.words + 40);
    check_counters(8'h0C, "error_bursts after resyncs");
    $display("error_bursts: two bursts resynced and rejoined, counters checked");

    counter_snapshots();
  endtask

  // Counters past 65,536, so that their high halves read 1. Lane a of links 0 and 2 and lane b of links 1
  // and 3 get /Q/ of the wrong disparity in every symbol, which counts as a disparity error and as an
  // unexpected character, and the other lanes get not-in-table symbols. Each lane runs eight words longer
  // than the one before it, so every lane ends with a count of its own. Lanes 0, 1 and 7 start 300, 600
  // and 900 words after the others, so that each passes 65,536 after the pair read on the lane before it
  // is done.
  task automatic counter_snapshots();
    logic [7:0] control_lanes;
    logic [2:0] counted[LANES];
    int run_words;
    int total_words;
    int start_word[LANES];
    int pair_lane[4];
    longint first;
    control_lanes = 8'h99;
    run_words = 16400;
    pair_lane = '{6, 0, 1, 7};
    total_words = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      start_word[lane] = 0;
      for (int i = 0; i < 4; i++) begin
        if (pair_lane[i] == lane) begin
          start_word[lane] = 300 * i;
        end
      end
      if (start_word[lane] + run_words + 8 * lane > total_words) begin
        total_words = start_word[lane] + run_words + 8 * lane;
      end
    end
    reg_write(NODE_ALL, LINK_THRESHOLD, 16'h0000, 16'h0000);
    for (int n = 0; n < 4; n++) begin
      u_model.threshold[n] = 0;
    end
    clear_counters();

    // four errors a word, and pair reads of four lanes while they pass 65,536
    first = cycle + 4;
    fork
      for (int w = 0; w < total_words; w++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (w >= start_word[lane] && w < start_word[lane] + run_words + 8 * lane) begin
            for (int slot = 0; slot < 4; slot++) begin
              if (control_lanes[lane]) begin
                u_tx.inject(first + longint'(w), lane, slot, SYM_CONTROL_DISPARITY, OCTET_Q);
              end else begin
                u_tx.inject(first + longint'(w), lane, slot, SYM_NOT_IN_TABLE, 8'h00);
              end
            end
          end
        end
        next_cycle();
      end
      for (int i = 0; i < 4; i++) begin
        while (cycle < first + longint'(start_word[pair_lane[i]] + 16384 - 250)) begin
          next_cycle();
        end
        pair_across_carry(pair_lane[i], control_lanes[pair_lane[i]] ? COUNT_DISPARITY : COUNT_NOT_IN_TABLE);
      end
    join
    wait_cycles(u_model.words + 20);

    // model against the count sent, then both halves of every counter
    for (int lane = 0; lane < LANES; lane++) begin
      counted[lane] = control_lanes[lane] ? 3'b101 : 3'b010;
      for (int kind = 0; kind < 3; kind++) begin
        longint sent;
        sent = counted[lane][kind] ? 4 * longint'(run_words + 8 * lane) : 0;
        check(u_model.counts[lane][kind] == sent, $sformatf("error_bursts: lane %0d counter %0d, model %0d, sent %0d",
                                                            lane, kind, u_model.counts[lane][kind], sent));
      end
    end
    check_counters(8'hFF, "error_bursts counters past 65,536");

    // clears on links 0 and 3, each followed by a read of every loaded snapshot of the link
    for (int link = 0; link < 4; link += 3) begin
      snapshot_clears(link, control_lanes, counted);
    end

    // link 1 untouched by the clears
    for (int lane = 2; lane < 4; lane++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (counted[lane][kind]) begin
          reg_expect(2, counter_address(lane, kind) + 8'h01, 16'h0001,
                     $sformatf("error_bursts: lane %0d counter %0d snapshot after clears on other links", lane, kind));
        end
      end
    end

    // Soft reset of link 2 with its snapshots loaded. Apart from the one low half that soft_reset reads, every
    // high half is read ahead of its low half.
    soft_reset(2, 0, "error_bursts soft reset with snapshots loaded");
    for (int lane = 4; lane < 6; lane++) begin
      for (int kind = 0; kind < 3; kind++) begin
        u_model.counts[lane][kind] = 0;
        reg_expect(3, counter_address(lane, kind) + 8'h01, 16'h0000,
                   $sformatf("error_bursts: lane %0d counter %0d snapshot after a soft reset", lane, kind));
      end
    end
    check_counters(8'h30, "error_bursts counters after a soft reset");
    $display("error_bursts: counters past 65,536 read, snapshots kept and cleared");
  endtask

  // Reads of a counter's low half while it counts four a cycle, until one is within a read's spacing of
  // 65,536, then a read of its high half. The counter passes 65,536 between the two reads, and the high half
  // must still read 0, as it was in the cycle of the low read.
  task automatic pair_across_carry(input int lane, input int kind);
    logic [7:0] address;
    logic [15:0] low;
    logic [15:0] high;
    int previous;
    int step;
    int reads;
    address = counter_address(lane, kind);
    reg_read(lane / 2 + 1, address, low);
    previous = -1;
    step = 0;
    reads = 1;
    while ((previous < 0 || int'(low) + step < 65536) && reads < 40) begin
      previous = int'(low);
      reg_read(lane / 2 + 1, address, low);
      step = int'(low) - previous;
      reads++;
      check(step > 0, $sformatf("error_bursts: lane %0d counter %0d low half went from %0d to %0d while counting", lane,
                                kind, previous, low));
    end
    check(reads < 40, $sformatf("error_bursts: lane %0d counter %0d did not come near 65,536", lane, kind));
    reg_expect(lane / 2 + 1, address + 8'h01, 16'h0000,
               $sformatf("error_bursts: lane %0d counter %0d high half after the low half read %0d", lane, kind, low));
    reg_read(lane / 2 + 1, address, high);
    check(high < low, $sformatf("error_bursts: lane %0d counter %0d low half %0d after %0d, not past 65,536", lane, kind,
                                high, low));
    $display("error_bursts: lane %0d counter %0d low half %0d, %0d a read, high half 0", lane, kind, low, step);
  endtask

  // Six clears on one link, alternating between the low and the high half: the uncounted kinds of both
  // lanes, then one counted kind of the control lane, the counted kind of the other lane, and the last
  // counted kind of the control lane. After each clear, the high half of every counted kind of the link is
  // read without a low read before it, so it returns the snapshot of the last low read or 0 after a clear.
  task automatic snapshot_clears(input int link, input logic [7:0] control_lanes, input logic [2:0] counted[LANES]);
    int control_lane;
    int other_lane;
    int clear_lane[6];
    int clear_kind[6];
    control_lane = control_lanes[2 * link] ? 2 * link : 2 * link + 1;
    other_lane = control_lane ^ 1;
    clear_lane = '{control_lane, other_lane, other_lane, control_lane, other_lane, control_lane};
    clear_kind[0] = COUNT_NOT_IN_TABLE;
    clear_kind[1] = COUNT_DISPARITY;
    clear_kind[2] = COUNT_UNEXPECTED;
    clear_kind[3] = link % 2 == 0 ? COUNT_UNEXPECTED : COUNT_DISPARITY;
    clear_kind[4] = COUNT_NOT_IN_TABLE;
    clear_kind[5] = link % 2 == 0 ? COUNT_DISPARITY : COUNT_UNEXPECTED;
    for (int step = 0; step < 6; step++) begin
      reg_write(link + 1, counter_address(clear_lane[step], clear_kind[step]) + 8'(step % 2), 16'($urandom), 16'h0000);
      u_model.counts[clear_lane[step]][clear_kind[step]] = 0;
      for (int lane = 2 * link; lane < 2 * link + 2; lane++) begin
        for (int kind = 0; kind < 3; kind++) begin
          if (counted[lane][kind]) begin
            reg_expect(link + 1, counter_address(lane, kind) + 8'h01, 16'(u_model.counts[lane][kind] >> 16),
                       $sformatf("error_bursts: lane %0d counter %0d snapshot after clear %0d (lane %0d counter %0d)",
                                 lane, kind, step, clear_lane[step], clear_kind[step]));
          end
        end
      end
      if (step == 4) begin
        check_counters(8'(3 << (2 * link)), $sformatf("error_bursts: link %0d counters during the clears", link));
      end
    end
    check_counters(8'(3 << (2 * link)), $sformatf("error_bursts: link %0d counters after the clears", link));
  endtask

  // DR4 and C1: failed ILAS checks
  // Failed ILAS on one link, bad FCHK on both lanes, with a not-in-table symbol in the last ILAS word and
  // one in each of the first two data words after it. The lanes are in ILAS for the first, which counts,
  // and in FAIL from the first data word on, where nothing counts.
  task automatic failed_ilas_then_errors(input int link, input int first_slot[2], input int second_slot[2],
                                         input string what);
    int words;
    words = u_model.words;
    for (int i = 0; i < 2; i++) begin
      int lane;
      lane = 2 * link + i;
      u_tx.fchk_corrupt[lane] = 1;
      u_tx.ilas_fault(lane, 4 * words - 1, 1 + i, SYM_NOT_IN_TABLE, 8'h00);
      u_tx.ilas_fault(lane, 4 * words, first_slot[i], SYM_NOT_IN_TABLE, 8'h00);
      u_tx.ilas_fault(lane, 4 * words + 1, second_slot[i], SYM_NOT_IN_TABLE, 8'h00);
    end
    restart_with_faults(link, 1'b1, what);
    for (int i = 0; i < 2; i++) begin
      int lane;
      lane = 2 * link + i;
      check(u_tx.fchk_corrupt[lane] == 0, $sformatf("%s: lane %0d sent no bad FCHK", what, lane));
      // the model counted the two data words as received, the lane takes only the ILAS word
      u_model.counts[lane][COUNT_NOT_IN_TABLE] += 1 - 2;
    end
    check_counters(8'(3 << (2 * link)), what);
    for (int i = 0; i < 2; i++) begin
      expect_lane_status(2 * link + i, 16'h0100, what);
      reg_write(link + 1, LINK_STATUS_A + 8'(i), 16'h0100, 16'h001F);
    end
  endtask

  // Soft reset of one link ended while /K/ words whose running disparity is positive at every word start
  // fill its lanes' receive path. The decoder starts negative after the reset, so the first /K/ it sees
  // has the wrong disparity, but the lanes search then, and nothing is counted.
  task automatic soft_reset_opposite_disparity(input int link, input string what);
    longint counts[LANES];
    expect_resync(link);
    note_ilas(counts);
    reg_write(link + 1, LINK_CONTROL, link_control(link) | 16'h0001, link_control(link) | 16'h0001);
    while (sync_seen[link]) begin
      next_cycle();
    end
    wait_cycles(4);
    check(u_tx.out_mode[2 * link] == 0 && u_tx.out_mode[2 * link + 1] == 0,
          $sformatf("%s: transmitter not sending /K/", what));
    u_tx.rd[2 * link] = 1'b1;
    u_tx.rd[2 * link + 1] = 1'b1;
    wait_cycles(24);
    for (int lane = 2 * link; lane < 2 * link + 2; lane++) begin
      check(u_tx.out_mode[lane] == 0 && u_tx.rd[lane], $sformatf("%s: lane %0d /K/ words not at RD+", what, lane));
    end
    reg_write(link + 1, LINK_CONTROL, link_control(link), link_control(link));
    for (int lane = 2 * link; lane < 2 * link + 2; lane++) begin
      for (int kind = 0; kind < 3; kind++) begin
        u_model.counts[lane][kind] = 0;
      end
    end
    await_rejoin(link, counts, 0, what);
    settle();
    check_counters(8'(3 << (2 * link)), what);
    for (int lane = 2 * link; lane < 2 * link + 2; lane++) begin
      expect_lane_status(lane, 16'h0000, what);
    end
  endtask

  task automatic run_ilas_fail();
    logic [15:0] value;
    longint counts[LANES];
    int rises;
    cycle_limit = 18000;
    u_tx.phase_offset = int'($urandom % 32);
    random_skews(3);
    // bit offsets: lanes 0 and 1 at symbol phase 0 (slots 2 and 0), lanes 2, 3, 6 and 7 at slots 1, 2, 3, 0
    u_tx.skew_bits[0] = u_tx.skew_bits[0] - u_tx.skew_bits[0] % 40 + 20;
    u_tx.skew_bits[1] = u_tx.skew_bits[1] - u_tx.skew_bits[1] % 40 + 0;
    u_tx.skew_bits[2] = u_tx.skew_bits[2] - u_tx.skew_bits[2] % 40 + 14;
    u_tx.skew_bits[3] = u_tx.skew_bits[3] - u_tx.skew_bits[3] % 40 + 25;
    u_tx.skew_bits[6] = u_tx.skew_bits[6] - u_tx.skew_bits[6] % 40 + 38;
    u_tx.skew_bits[7] = u_tx.skew_bits[7] - u_tx.skew_bits[7] % 40 + 3;

    // one failed ILAS at start-up delays the release of every link
    u_tx.fchk_corrupt[5] = 1;
    startup(4, 32, 4'b0110, int'($urandom % 32), 0, "ilas_fail one bad ILAS");
    check(u_tx.ilas_count[5] >= 2 && u_tx.ilas_count[0] >= 2, "ilas_fail: start-up did not restart after a bad ILAS");
    reg_expect(3, LINK_STATUS_A + 8'h01, 16'h011F, "ilas_fail: lane 5 STATUS after a bad ILAS");
    reg_write(3, LINK_STATUS_A + 8'h01, 16'h0100, 16'h001F);
    wait_cycles(50);

    // Failed ILAS with a not-in-table symbol in the last ILAS word (counted) and in each of the first two
    // data words (not counted: the lane is in FAIL), lanes at symbol slots 1, 2, 3 and 0
    clear_counters();
    begin
      int first_slot[2];
      int second_slot[2];
      first_slot = '{2, 3};
      second_slot = '{0, 1};
      failed_ilas_then_errors(1, first_slot, second_slot, "ilas_fail failed ILAS, errors in data, slots 1 and 2");
      first_slot = '{1, 0};
      second_slot = '{0, 3};
      failed_ilas_then_errors(3, first_slot, second_slot, "ilas_fail failed ILAS, errors in data, slots 3 and 0");
    end
    check_counters(8'hFF, "ilas_fail after the failed ILAS");

    // soft resets ended on /K/ of the opposite running disparity: link 0 at symbol phase 0, link 2 at any
    soft_reset_opposite_disparity(0, "ilas_fail soft reset on /K/ at RD+, link 0");
    soft_reset_opposite_disparity(2, "ilas_fail soft reset on /K/ at RD+, link 2");

    // swapped lane IDs on link 1: nothing is released, SYNC~ drops again
    expect_restart();
    u_tx.lane_id[2] = 5'd3;
    u_tx.lane_id[3] = 5'd2;
    rises = sync_rises[0];
    reg_write(NODE_TOP, TOP_CONTROL, {4'h0, u_model.lane_mask, 4'b0011}, {4'h0, u_model.lane_mask, 4'b0001});
    wait_cycles(12 * u_model.words + 200);
    check(lane_state[0] != LANE_ON && lane_state[2] != LANE_ON, "ilas_fail: released with swapped lane IDs");
    check(sync_rises[0] >= rises + 2, "ilas_fail: SYNC~ did not drop again after the failed ILAS");
    reg_read(2, LINK_STATUS_A, value);
    check(value[8], $sformatf("ilas_fail: lane 2 STATUS %04h without the ILAS error", value));
    reg_read(2, LINK_STATUS_A + 8'h01, value);
    check(value[8], $sformatf("ilas_fail: lane 3 STATUS %04h without the ILAS error", value));
    reg_read(2, LINK_CAPTURE_A + 8'h01, value);
    check(value[4:0] == 5'd3, $sformatf("ilas_fail: lane 2 captured LID %0d", value[4:0]));
    u_tx.lane_id[2] = 5'd2;
    u_tx.lane_id[3] = 5'd3;
    await_release(12 * u_model.words + 300, "ilas_fail lane IDs restored");
    reg_write(2, LINK_STATUS_A, 16'h0100, 16'h001F);
    reg_write(2, LINK_STATUS_A + 8'h01, 16'h0100, 16'h001F);
    settle();

    // transmitter at F = 4, K = 5 on link 2 against F = 2, K = 10
    reframe(2, 10, 4'b0000, 0, "ilas_fail reframed to P = 5");
    expect_restart();
    u_tx.frame_octets[2] = 4;
    u_tx.frames[2] = 5;
    u_tx.link_octets[2][4] = 8'd3;
    u_tx.link_octets[2][5] = {link_template[5][7:5], 5'd4};
    rises = sync_rises[2];
    reg_write(NODE_TOP, TOP_CONTROL, {4'h0, u_model.lane_mask, 4'b0011}, {4'h0, u_model.lane_mask, 4'b0001});
    wait_cycles(40 * u_model.words + 100);
    check(lane_state[4] != LANE_ON && lane_state[0] != LANE_ON, "ilas_fail: released with a wrong F and K");
    check(sync_rises[2] >= rises + 2, "ilas_fail: SYNC~ did not drop again after the wrong F and K");
    reg_read(3, LINK_STATUS_A, value);
    check(value[8], $sformatf("ilas_fail: lane 4 STATUS %04h without the ILAS error", value));
    reg_read(3, LINK_CAPTURE_A + 8'h02, value);
    check(value == {link_template[5][7:5], 5'd4, 8'd3}, $sformatf("ilas_fail: lane 4 captured F-1 and K-1 %04h", value));
    u_tx.frame_octets[2] = 2;
    u_tx.frames[2] = 10;
    u_tx.link_octets[2][4] = 8'd1;
    u_tx.link_octets[2][5] = {link_template[5][7:5], 5'd9};
    await_release(40 * u_model.words + 300, "ilas_fail framing restored");
    settle();
    wait_cycles(40);
    $display("ilas_fail: failed ILAS checks held the release and set the sticky bits");
  endtask

  // DR6: sample layouts through the mapper, and table writes in mid-traffic
  task automatic map_write(input int j, input logic [4:0] value);
    map_write_pending = 1'b1;
    map_write_index = j;
    map_write_value = value;
    reg_write(NODE_TOP, TOP_MAP + 8'(j), 16'(value), 16'(value));
    check(!map_write_pending, "layouts: MAP write response not seen");
  endtask

  task automatic run_layouts();
    cycle_limit = 9000;
    u_tx.phase_offset = int'($urandom % 16);
    random_skews(2);
    startup(2, 32, 4'b1001, int'($urandom % 16), 0, "layouts");

    // F = 2, each sample in one lane, least significant octet first
    for (int j = 0; j < 32; j++) begin
      map_write(j, 5'(j ^ 1));
    end
    wait_cycles(40);

    // a random placement, then a table that repeats sources
    for (int j = 0; j < 32; j++) begin
      int other;
      logic [4:0] swap;
      other = int'($urandom % 32);
      swap = u_model.map_entry[j];
      map_write(j, u_model.map_entry[other]);
      map_write(other, swap);
    end
    wait_cycles(20);
    for (int j = 0; j < 32; j++) begin
      map_write(j, 5'($urandom));
    end
    wait_cycles(40);

    // F = 1, each sample across the two lanes of a link
    reframe(1, 20, 4'b0110, 0, "layouts F = 1");
    for (int n = 0; n < 4; n++) begin
      for (int slot = 0; slot < 4; slot++) begin
        map_write(8 * n + 2 * slot + 1, 5'(8 * n + slot));
        map_write(8 * n + 2 * slot, 5'(8 * n + 4 + slot));
      end
    end
    wait_cycles(100);
    $display("layouts: same-lane, cross-lane and random placements checked");
  endtask

  // register rules, dropped requests and resets
  task automatic expect_error_response(input int op, input int node, input logic [7:0] address, input string what);
    logic [15:0] head;
    logic [15:0] value;
    request(op, node, address, 16'hBEEF, head, value);
    check(head == (header(op, node, address) | 16'h0400) && value == 16'h0000,
          $sformatf("%s: response %04h %04h, expected an error", what, head, value));
  endtask

  task automatic run_resets();
    logic [15:0] head;
    logic [15:0] value;
    longint rise;
    cycle_limit = 52000;
    u_tx.quiet = 1'b1;
    check_reset_values(1'b1);

    // writable bits, read-only registers and unmapped addresses
    reg_write(1, LINK_THRESHOLD, 16'hFFFF, 16'h00FF);
    reg_write(2, LINK_LANE_ID, 16'hFFFF, 16'h1F1F);
    reg_write(3, LINK_FRAMING, 16'hFFFF, 16'h1FFF);
    reg_write(4, LINK_ILAS_EXPECT + 8'h06, 16'hFFFF, 16'h00FF);
    reg_write(4, LINK_ILAS_EXPECT + 8'h03, 16'hA55A, 16'hA55A);
    reg_write(1, LINK_ALIGN, 16'hFFFF, 16'h0000);
    reg_write(2, LINK_CAPTURE_B + 8'h03, 16'hFFFF, 16'h0000);
    reg_write(NODE_TOP, TOP_RBD, 16'hFFFF, 16'h00FF);
    reg_write(NODE_TOP, TOP_MAP + 8'h05, 16'hFFFF, 16'h001F);
    reg_write(NODE_TOP, TOP_GAP + 8'h02, 16'hFFFF, 16'h0000);
    reg_write(NODE_TOP, TOP_STATUS, 16'hFFFF, 16'h0000);
    reg_write(NODE_ALL, 8'h0B, 16'h1234, 16'h1234);
    reg_write(NODE_ALL, LINK_THRESHOLD, 16'h0000, 16'h0000);
    reg_expect(2, LINK_THRESHOLD, 16'h0000, "resets: THRESHOLD after a broadcast");
    expect_error_response(0, 1, 8'h0B, "resets: link read of 0x0B");
    expect_error_response(0, 2, 8'h13, "resets: link read of 0x13");
    expect_error_response(0, 3, 8'h26, "resets: link read of 0x26");
    expect_error_response(0, 4, 8'h37, "resets: link read of 0x37");
    expect_error_response(1, 1, 8'h3F, "resets: link write of 0x3F");
    expect_error_response(0, 2, 8'h40, "resets: link read of 0x40");
    expect_error_response(1, 3, 8'hFF, "resets: link write of 0xFF");
    expect_error_response(0, NODE_TOP, 8'h06, "resets: top read of 0x06");
    expect_error_response(1, NODE_TOP, 8'h07, "resets: top write of 0x07");
    expect_error_response(0, NODE_TOP, 8'h18, "resets: top read of 0x18");
    expect_error_response(0, NODE_TOP, 8'h40, "resets: top read of 0x40");
    expect_error_response(2, NODE_TOP, 8'h00, "resets: op 2");
    expect_error_response(3, 1, 8'h00, "resets: op 3");
    expect_error_response(0, 5, 8'h00, "resets: node 5");
    expect_error_response(1, 6, 8'h00, "resets: node 6");
    expect_error_response(0, NODE_ALL, 8'h00, "resets: broadcast read");
    reg_expect(4, LINK_ILAS_EXPECT + 8'h03, 16'hA55A, "resets: ILAS_EXPECT after the error responses");

    // a request while one is pending is dropped, both words
    next_cycle();
    send_request(header(0, 3, LINK_FRAMING), 16'h0000, 0);
    send_request(header(1, 4, LINK_THRESHOLD), 16'h0055, 1);
    await_response(head, value);
    check(head == header(0, 3, LINK_FRAMING) && value == 16'h1FFF, $sformatf("resets: pending request answered %04h %04h",
                                                                          head, value));
    wait_cycles(40);
    check(response_words.size() == 0, "resets: a dropped request was answered");
    reg_expect(4, LINK_THRESHOLD, 16'h0000, "resets: THRESHOLD after a dropped write");

    // a first word in the cycle of the last response word is dropped, one cycle later is taken
    next_cycle();
    send_request(header(0, NODE_TOP, TOP_RBD), 16'h0000, 0);
    await_response(head, value);
    send_request(header(1, NODE_TOP, TOP_RBD), 16'h0003, 0);
    wait_cycles(30);
    check(response_words.size() == 0, "resets: a request in the cycle of the last response word was answered");
    reg_expect(NODE_TOP, TOP_RBD, 16'h00FF, "resets: RBD after a dropped write");
    next_cycle();
    send_request(header(0, NODE_TOP, TOP_RBD), 16'h0000, 0);
    await_response(head, value);
    next_cycle();
    send_request(header(1, NODE_TOP, TOP_RBD), 16'h0004, 0);
    await_response(head, value);
    check(head == header(1, NODE_TOP, TOP_RBD) && value == 16'h0004, "resets: a request one cycle after a response");
    reg_expect(NODE_TOP, TOP_DROPPED, 16'h0002, "resets: DROPPED");

    // cycles without a word between the header and the data word
    next_cycle();
    send_request(header(1, 2, LINK_THRESHOLD), 16'h0033, 3);
    await_response(head, value);
    check(head == header(1, 2, LINK_THRESHOLD) && value == 16'h0033,
          $sformatf("resets: request with a gap between its words answered %04h %04h", head, value));
    reg_write(NODE_TOP, TOP_DROPPED, 16'h0000, 16'h0000);

    // rst_n in every cycle of a request and its response, then a request in the first cycle after it
    reset_during_request(header(1, 4, LINK_THRESHOLD), 16'h00A5, 16'h0000, "resets: link 3 write");
    reset_during_request(header(1, NODE_ALL, LINK_LANE_ID), 16'h1F1F, 16'h0100, "resets: broadcast write");
    reset_during_request(header(1, NODE_TOP, TOP_RBD), 16'h0007, 16'h0000, "resets: top RBD write");
    reset_during_request(header(1, NODE_TOP, TOP_MAP + 8'h03), 16'h001C, 16'h0003, "resets: top MAP write");
    reset_during_request(header(0, 2, LINK_FRAMING), 16'h0000, 16'h1F01, "resets: link 1 read");
    u_tx.quiet = 1'b0;

    // From a random state: traffic, random writes to both levels, SYSREF pulses and noise on every lane,
    // then the shortest rst_n with SYSREF and configuration words inside it. The line is quiet from the
    // first cycle after the reset, so every register must read its reset value.
    startup(2, 32, 4'b0101, int'($urandom % 16), 0, "resets first start-up");
    wait_cycles(int'($urandom % 16) + 20);
    random_state();
    sysref_extra = cycle + 1;
    next_cycle();
    apply_reset(2);
    sysref_extra = cycle + 1;
    wait_cycles(2);
    phy_noise = 1'b0;
    u_tx.quiet = 1'b1;
    check_reset_spread("resets: after a random state");
    u_tx.quiet = 1'b0;

    // rst_n alone in mid-traffic, with a request and a SYSREF edge in the first cycle that can take them
    startup(2, 32, 4'b0101, int'($urandom % 16), 0, "resets second start-up");
    wait_cycles(int'($urandom % 16) + 20);
    apply_reset(2);
    sysref_period = 8 * u_model.words;
    sysref_next = cycle + 3;
    wait_cycles(2);
    cfg_in_valid = 1'b1;
    cfg_in_data = header(0, NODE_TOP, TOP_CONTROL);
    next_cycle();
    send_request(header(0, NODE_TOP, TOP_FRAMING), 16'h0000, 0);
    await_response(head, value);
    check(head == header(0, NODE_TOP, TOP_FRAMING) && value == 16'h1F01,
          $sformatf("resets: request in the first cycle after reset answered %04h %04h", head, value));
    reg_expect(NODE_TOP, TOP_STATUS, 16'h0001, "resets: STATUS after a SYSREF edge in the first cycle");
    reg_expect(NODE_TOP, TOP_DROPPED, 16'h0000, "resets: DROPPED after words during reset");
    reg_expect(NODE_TOP, TOP_CONTROL, 16'h0FF0, "resets: top CONTROL after reset in mid-traffic");
    reg_expect(2, LINK_CONTROL, 16'h0006, "resets: link CONTROL after reset in mid-traffic");
    expect_traffic_cleared("resets: after rst_n in mid-traffic");

    // a link soft reset alone, then one that rst_n ends
    startup(2, 32, 4'b1010, int'($urandom % 16), 0, "resets third start-up");
    soft_reset(3, 0, "resets soft reset link 3");
    wait_cycles(int'($urandom % 16) + 10);
    expect_resync(2);
    reg_write(3, LINK_CONTROL, link_control(2) | 16'h0001, link_control(2) | 16'h0001);
    wait_cycles(5);
    apply_reset(2);
    wait_cycles(3);
    send_request(header(0, 3, LINK_CONTROL), 16'h0000, 0);
    await_response(head, value);
    check(head == header(0, 3, LINK_CONTROL) && value == 16'h0006,
          $sformatf("resets: link CONTROL after rst_n during a soft reset %04h %04h", head, value));

    // every link's soft reset at once by a broadcast, the shortest that the host can make, in mid-traffic
    startup(2, 32, 4'b0000, int'($urandom % 16), 0, "resets fourth start-up");
    wait_cycles(int'($urandom % 16) + 10);
    soft_reset_every_link("resets soft reset of every link");

    // every link in soft reset again, ended by rst_n, with a request to the last link in the first cycle
    for (int n = 0; n < 4; n++) begin
      expect_resync(n);
    end
    reg_write(NODE_ALL, LINK_CONTROL, 16'h0007, 16'h0007);
    wait_cycles(int'($urandom % 8));
    apply_reset(2);
    reg_expect(4, LINK_CONTROL, 16'h0006, "resets: link 3 CONTROL after rst_n during every soft reset");
    expect_traffic_cleared("resets: after rst_n during every soft reset");
    ilas_after_reset(0, 4, "resets: ILAS four words after rst_n");
    ilas_after_reset(1, 4, "resets: ILAS after a broken /K/ word and four more");
    ilas_after_soft_reset(4, "resets: ILAS four words after a soft reset");
    short_k_runs_from_data("resets: restart from DATA");
    cut_ilas_from_data(2'b10, "resets: ILAS cut after /R/ and three octets (slot 1), /R/ and three /K/ (slot 3)");
    cut_ilas_from_data(2'b01, "resets: ILAS cut after /R/ and three /K/ (slot 1), /R/ and three octets (slot 3)");

    every_link_in_data("resets: every link in DATA");

    // Errors around the entry to CGS from DATA against thresholds 1 and 2. A passing round leaves its CGS
    // and ILAS errors in the threshold count, so the rounds run in an order that never sets a threshold
    // at or below the count left by the round before.
    threshold_at_cgs_entry(1, 0, 1, 0, 0, "resets: threshold 1, error in the entry word");
    threshold_at_cgs_entry(1, 0, 0, 1, 0, "resets: threshold 1, error in CGS");
    threshold_at_cgs_entry(2, 0, 0, 0, 2, "resets: threshold 2, errors in the ILAS");
    threshold_at_cgs_entry(2, 1, 2, 1, 0, "resets: threshold 2, errors before, in and after the entry word");
    threshold_at_cgs_entry(2, 0, 1, 0, 1, "resets: threshold 2, errors in the entry word and the ILAS");

    // soft resets released on /K/ words in flight
    release_on_k_words(0, 0, 1, 0, 20, "resets: not-in-table symbol in word c");
    release_on_k_words(0, 1, 3, 40, 60, "resets: not-in-table symbol in word c+1");
    release_on_k_words(0, 0, 3, 20, 40, "resets: not-in-table symbol at the end of word c");
    release_on_k_words(0, 1, 0, 60, 0, "resets: not-in-table symbol at the start of word c+1");
    release_on_k_words(1, 0, 0, 0, 20, "resets: neutral words through the release");
    release_on_k_words(1, 0, 0, 40, 60, "resets: neutral words through the release, lanes a word later");
    for (int offset = 0; offset < 3; offset++) begin
      release_on_k_words(2, offset, 0, 20 * offset, 20 + 20 * offset, $sformatf("resets: ILAS in word c+%0d", offset));
    end
    tx_sync_high = 4'h0;
    $display("resets: register rules, dropped requests, rst_n and soft resets checked");
  endtask

  // Assert rst_n for its minimum in each cycle from a request's header to one cycle after its last
  // response word, then read the register in the first cycle after the reset. A request cut by the
  // reset gets no response. A broadcast is read back from each link in turn.
  task automatic reset_during_request(input logic [15:0] head, input logic [15:0] data,
                                      input logic [15:0] reset_value, input string what);
    for (int offset = 0; offset <= response_latency(head) + 2; offset++) begin
      logic [15:0] answer;
      logic [15:0] value;
      int node;
      node = head[13:11] == 3'(NODE_ALL) ? offset % 4 + 1 : int'(head[13:11]);
      next_cycle();
      if (offset < 2) begin
        cfg_in_valid = 1'b1;
        cfg_in_data = head;
        if (offset == 1) begin
          next_cycle();
          cfg_in_data = data;
        end
      end else begin
        send_request(head, data, 0);
        wait_cycles(offset - 2);
      end
      apply_reset(2);
      request(0, node, head[7:0], 16'h0000, answer, value);
      check(answer == header(0, node, head[7:0]) && value == reset_value,
            $sformatf("%s, rst_n %0d cycles after the header: first request answered %04h %04h", what, offset,
                      answer, value));
    end
    wait_cycles(30);
    check(response_words.size() == 0, $sformatf("%s: a request cut by rst_n was answered", what));
    reg_expect(NODE_TOP, TOP_DROPPED, 16'h0000, $sformatf("%s: DROPPED", what));
  endtask

  // Link 0 sends /K/ from the first cycle after rst_n that its lanes can take and its ILAS a few words
  // later, at the reset framing and link octets. Its transmitter starts the ILAS without waiting for
  // SYNC~, which stays low since the top is not enabled. Both lanes must pass that ILAS and be ready.
  // The first words may carry a not-in-table symbol, which breaks the run of /K/ and is not counted,
  // since the lanes are still searching.
  task automatic ilas_after_reset(input int broken_words, input int k_words, input string what);
    longint ilas_cycle;
    u_tx.frame_octets[0] = 2;
    u_tx.frames[0] = 32;
    u_tx.scramble_on[0] = 1'b0;
    for (int o = 0; o < 14; o++) begin
      u_tx.link_octets[0][o] = 8'h00;
    end
    for (int lane = 0; lane < 2; lane++) begin
      u_tx.skew_bits[lane] = 0;
      u_tx.lane_id[lane] = 5'(lane);
    end
    apply_reset(2);
    ilas_cycle = reset_cycle + 3 + longint'(broken_words + k_words);
    u_tx.inject_in_cgs = 1'b1;
    for (int w = 0; w < broken_words; w++) begin
      u_tx.inject(reset_cycle + 3 + longint'(w), 0, 2, SYM_NOT_IN_TABLE, 8'h00);
      u_tx.inject(reset_cycle + 3 + longint'(w), 1, 2, SYM_NOT_IN_TABLE, 8'h00);
    end
    u_model.set_framing(2, 32);
    u_model.lmfc_known = 1'b1;
    u_model.lmfc_base = ilas_cycle - longint'(u_tx.phase_offset);
    tx_sync_high = 4'b0001;
    wait_cycles(int'(ilas_cycle - cycle) + 5 * u_model.words);
    u_tx.inject_in_cgs = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      check(u_tx.ilas_start[lane] == ilas_cycle, $sformatf("%s: lane %0d ILAS sent in cycle %0d after rst_n", what,
                                                           lane, u_tx.ilas_start[lane] - reset_cycle));
      reg_expect(1, LINK_STATUS_A + 8'(lane), 16'h000F, $sformatf("%s: lane %0d STATUS", what, lane));
      reg_expect(1, counter_address(lane, COUNT_NOT_IN_TABLE), 16'h0000, $sformatf("%s: lane %0d counter", what, lane));
      check_capture(lane, what);
    end
    tx_sync_high = 4'h0;
  endtask

  // The same after a soft reset of link 0, which the host holds while the line is quiet. The write that
  // ends it has its header in cycle c and loads CONTROL at edge c+6, so the lanes run again from edge c+7
  // and take the word driven in cycle c+6 first. The ILAS follows the /K/ words at a multiframe boundary.
  task automatic ilas_after_soft_reset(input int k_words, input string what);
    logic [15:0] head;
    logic [15:0] value;
    longint boundary;
    longint header_cycle;
    tx_sync_high = 4'b0001;
    line_on_cycle[0] = 64'h7FFF_FFFF_FFFF_FFFF;
    line_on_cycle[1] = 64'h7FFF_FFFF_FFFF_FFFF;
    reg_write(1, LINK_CONTROL, 16'h0007, 16'h0007);
    boundary = cycle + 40;
    while (u_tx.tx_position(boundary - u_model.lmfc_base, u_tx.multiframe_words(0)) != 0) begin
      boundary++;
    end
    header_cycle = boundary - longint'(k_words) - 6;
    u_tx.interrupt(0, int'(boundary - cycle) - 8);
    u_tx.interrupt(1, int'(boundary - cycle) - 8);
    while (cycle < header_cycle - 1) begin
      next_cycle();
    end
    line_on_cycle[0] = header_cycle + 6;
    line_on_cycle[1] = header_cycle + 6;
    next_cycle();
    send_request(header(1, 1, LINK_CONTROL), 16'h0006, 0);
    await_response(head, value);
    check(head == header(1, 1, LINK_CONTROL) && value == 16'h0006,
          $sformatf("%s: CONTROL write answered %04h %04h", what, head, value));
    wait_cycles(int'(boundary - cycle) + 5 * u_model.words);
    for (int lane = 0; lane < 2; lane++) begin
      check(u_tx.ilas_start[lane] == boundary, $sformatf("%s: lane %0d ILAS sent in cycle %0d, planned %0d", what,
                                                         lane, u_tx.ilas_start[lane], boundary));
      reg_expect(1, LINK_STATUS_A + 8'(lane), 16'h000F, $sformatf("%s: lane %0d STATUS", what, lane));
      check_capture(lane, what);
    end
    tx_sync_high = 4'h0;
  endtask

  // Link 0 after ilas_after_soft_reset, with the top not enabled, so no lane is captured or released and
  // SYNC~ stays low, which the transmitter is told to ignore. Its lanes are moved to bit offsets 13 and 36
  // (symbol slots 1 and 3) through a soft reset and pass an ILAS. Then the transmitter goes from data to
  // k_words words of /K/ and starts an ILAS on the next multiframe boundary: four /K/ take a lane from DATA
  // to code-group sync, so the /R/ right after them is the lane's first /R/, and it passes that ILAS. Each
  // of k_words 1, 2, 3 and 1 again: one ILAS sent, STATUS 0x000F, no count, ALIGN kept.
  task automatic short_k_runs_from_data(input string what);
    longint boundary;
    int words;
    words = u_model.words;
    tx_sync_high = 4'b0001;
    reg_write(1, LINK_CONTROL, 16'h0007, 16'h0007);
    u_tx.skew_bits[0] = 13;
    u_tx.skew_bits[1] = 36;
    u_tx.interrupt(0, 60);
    u_tx.interrupt(1, 60);
    reg_write(1, LINK_CONTROL, 16'h0006, 16'h0006);
    wait_cycles(60 + 6 * words);
    for (int lane = 0; lane < 2; lane++) begin
      reg_expect(1, LINK_STATUS_A + 8'(lane), 16'h000F, $sformatf("%s: lane %0d STATUS at offset %0d", what, lane,
                                                                 u_tx.skew_bits[lane]));
    end
    reg_expect(1, LINK_ALIGN, 16'h240D, $sformatf("%s: ALIGN", what));
    for (int round = 0; round < 4; round++) begin
      int k_words;
      longint count[2];
      string name;
      k_words = round % 3 + 1;
      name = $sformatf("%s, %0d /K/ word%s", what, k_words, k_words > 1 ? "s" : "");
      count[0] = u_tx.ilas_count[0];
      count[1] = u_tx.ilas_count[1];
      next_cycle();
      while (u_tx.tx_position(cycle + 1 + longint'(k_words) - u_model.lmfc_base, u_tx.multiframe_words(0)) != 0) begin
        next_cycle();
      end
      boundary = cycle + 1 + longint'(k_words);
      u_tx.interrupt(0, 0);
      u_tx.interrupt(1, 0);
      wait_cycles(int'(boundary - cycle) + 5 * words);
      for (int lane = 0; lane < 2; lane++) begin
        check(u_tx.ilas_start[lane] == boundary && u_tx.ilas_count[lane] == count[lane] + 1,
              $sformatf("%s: lane %0d sent %0d ILAS, the last in cycle %0d, planned one in cycle %0d", name, lane,
                        u_tx.ilas_count[lane] - count[lane], u_tx.ilas_start[lane], boundary));
        reg_expect(1, LINK_STATUS_A + 8'(lane), 16'h000F, $sformatf("%s: lane %0d STATUS", name, lane));
        for (int kind = 0; kind < 3; kind++) begin
          reg_expect(1, counter_address(lane, kind), 16'h0000, $sformatf("%s: lane %0d counter %0d", name, lane, kind));
        end
      end
      reg_expect(1, LINK_ALIGN, 16'h240D, $sformatf("%s: ALIGN", name));
    end
    tx_sync_high = 4'h0;
  endtask

  // Link 0 as short_k_runs_from_data leaves it, not released, SYNC~ ignored. The transmitter goes from data
  // to one word of /K/ and an ILAS, which it cuts after its first word: that word holds /R/ and either ILAS
  // octets 1 to 3 or three /K/ (bit lane of k_after_r set). /K/ words follow up to the next multiframe
  // boundary, where a full ILAS starts. The four /K/ after the /R/ take the lane from ILAS back to CGS, so
  // it must take the next /R/ as its first again and pass that ILAS: two ILAS sent, STATUS 0x000F, no
  // count, ALIGN kept.
  task automatic cut_ilas_from_data(input logic [1:0] k_after_r, input string what);
    longint boundary;
    longint count[2];
    int words;
    words = u_model.words;
    tx_sync_high = 4'b0001;
    count[0] = u_tx.ilas_count[0];
    count[1] = u_tx.ilas_count[1];
    next_cycle();
    while (u_tx.tx_position(cycle + 2 - u_model.lmfc_base, u_tx.multiframe_words(0)) != 0) begin
      next_cycle();
    end
    boundary = cycle + 2;
    for (int lane = 0; lane < 2; lane++) begin
      if (k_after_r[lane]) begin
        for (int s = 1; s < 4; s++) begin
          u_tx.ilas_fault(lane, 0, s, SYM_CONTROL, OCTET_K);
        end
      end
      u_tx.interrupt(lane, 0);
    end
    wait_cycles(int'(boundary - cycle));
    for (int lane = 0; lane < 2; lane++) begin
      check(u_tx.ilas_start[lane] == cycle, $sformatf("%s: lane %0d ILAS in cycle %0d, planned %0d", what, lane,
                                                      u_tx.ilas_start[lane], cycle));
      u_tx.interrupt(lane, 0);
    end
    wait_cycles(6 * words);

    for (int lane = 0; lane < 2; lane++) begin
      check(u_tx.ilas_start[lane] == boundary + longint'(words) && u_tx.ilas_count[lane] == count[lane] + 2,
            $sformatf("%s: lane %0d sent %0d ILAS, the last in cycle %0d, planned two, the last in cycle %0d", what,
                      lane, u_tx.ilas_count[lane] - count[lane], u_tx.ilas_start[lane], boundary + longint'(words)));
      reg_expect(1, LINK_STATUS_A + 8'(lane), 16'h000F, $sformatf("%s: lane %0d STATUS", what, lane));
      for (int kind = 0; kind < 3; kind++) begin
        reg_expect(1, counter_address(lane, kind), 16'h0000, $sformatf("%s: lane %0d counter %0d", what, lane, kind));
      end
    end
    reg_expect(1, LINK_ALIGN, 16'h240D, $sformatf("%s: ALIGN", what));
    tx_sync_high = 4'h0;
  endtask

  // Links 1 to 3 brought to DATA next to link 0 after short_k_runs_from_data, with the reset values of
  // their registers and SYNC~ ignored
  task automatic every_link_in_data(input string what);
    for (int n = 1; n < 4; n++) begin
      u_tx.frame_octets[n] = 2;
      u_tx.frames[n] = 32;
      u_tx.scramble_on[n] = 1'b0;
      for (int o = 0; o < 14; o++) begin
        u_tx.link_octets[n][o] = 8'h00;
      end
      u_tx.lane_id[2 * n] = 5'd0;
      u_tx.lane_id[2 * n + 1] = 5'd1;
    end
    tx_sync_high = 4'hF;
    for (int lane = 2; lane < LANES; lane++) begin
      u_tx.interrupt(lane, 8);
    end
    wait_cycles(8 + 6 * u_model.words);
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(lane / 2 + 1, LINK_STATUS_A + 8'(lane % 2), 16'h000F, $sformatf("%s: lane %0d STATUS", what, lane));
    end
  endtask

  // Every link in DATA with SYNC~ ignored. The transmitters leave data in the middle of a word: the last
  // data word ends in two /K/ and the next word holds two more /K/ and then entry_errors not-in-table
  // symbols, so each lane goes to CGS after a word that it processes in DATA. Those symbols are counted but
  // stay out of the threshold count of the new CGS period. data_errors symbols in the data word before
  // count toward the old period only, and cgs_errors symbols in the /K/ word after the entry word and
  // ilas_errors in the ILAS count toward the new one. The ILAS starts right after the entry word, or one
  // /K/ word later when cgs_errors is set, so a lane sent to FAIL cannot find four /K/ again before its /R/.
  task automatic threshold_at_cgs_entry(input int threshold, input int data_errors, input int entry_errors,
                                        input int cgs_errors, input int ilas_errors, input string what);
    longint start;
    longint boundary;
    longint count[LANES];
    logic passes;
    int words;
    words = u_model.words;
    passes = cgs_errors + ilas_errors < threshold;
    reg_write(NODE_ALL, LINK_THRESHOLD, 16'(threshold), 16'(threshold));
    next_cycle();
    while (u_tx.tx_position(cycle + 4 + longint'(cgs_errors > 0) - u_model.lmfc_base, u_tx.multiframe_words(0)) != 0) begin
      next_cycle();
    end
    start = cycle + 1;
    boundary = start + 3 + longint'(cgs_errors > 0);
    u_tx.inject_in_cgs = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      count[lane] = u_tx.ilas_count[lane];
      for (int e = 0; e < data_errors; e++) begin
        u_tx.inject(start, lane, e, SYM_NOT_IN_TABLE, 8'h00);
      end
      u_tx.inject(start + 1, lane, 2, SYM_CONTROL, OCTET_K);
      u_tx.inject(start + 1, lane, 3, SYM_CONTROL, OCTET_K);
      for (int slot = 2; slot < 4; slot++) begin
        if (slot - 2 < entry_errors) begin
          u_tx.inject(start + 2, lane, slot, SYM_NOT_IN_TABLE, 8'h00);
        end else begin
          u_tx.inject(start + 2, lane, slot, SYM_DATA, 8'h4A);
        end
      end
      for (int e = 0; e < cgs_errors; e++) begin
        u_tx.inject(start + 3, lane, 3 - e, SYM_NOT_IN_TABLE, 8'h00);
      end
      for (int e = 0; e < ilas_errors; e++) begin
        u_tx.ilas_fault(lane, 1 + e, 1 + e, SYM_NOT_IN_TABLE, 8'h00);
      end
    end
    wait_cycles(2);
    for (int lane = 0; lane < LANES; lane++) begin
      u_tx.interrupt(lane, 0);
    end
    wait_cycles(int'(boundary - cycle) + 5 * words);
    u_tx.inject_in_cgs = 1'b0;

    for (int lane = 0; lane < LANES; lane++) begin
      logic [15:0] value;
      check(u_tx.ilas_start[lane] == boundary && u_tx.ilas_count[lane] == count[lane] + 1,
            $sformatf("%s: lane %0d sent %0d ILAS, the last in cycle %0d, planned one in cycle %0d", what, lane,
                      u_tx.ilas_count[lane] - count[lane], u_tx.ilas_start[lane], boundary));
      reg_read(lane / 2 + 1, LINK_STATUS_A + 8'(lane % 2), value);
      if (passes) begin
        check(value == 16'h000F, $sformatf("%s: lane %0d STATUS %04h, expected 000F (no resync at threshold %0d)",
                                           what, lane, value, threshold));
      end else begin
        check((value & 16'h000D) == 16'h0000, $sformatf("%s: lane %0d STATUS %04h, expected FAIL at threshold %0d",
                                                        what, lane, value, threshold));
      end
      reg_expect(lane / 2 + 1, counter_address(lane, COUNT_NOT_IN_TABLE),
                 16'(data_errors + entry_errors + cgs_errors + ilas_errors),
                 $sformatf("%s: lane %0d NOT_IN_TABLE", what, lane));
      reg_expect(lane / 2 + 1, counter_address(lane, COUNT_DISPARITY), 16'h0000,
                 $sformatf("%s: lane %0d DISPARITY", what, lane));
      reg_expect(lane / 2 + 1, counter_address(lane, COUNT_UNEXPECTED), 16'h0000,
                 $sformatf("%s: lane %0d UNEXPECTED", what, lane));
    end
    reg_write(NODE_ALL, counter_address(0, COUNT_NOT_IN_TABLE), 16'h0000, 16'h0000);
    reg_write(NODE_ALL, counter_address(1, COUNT_NOT_IN_TABLE), 16'h0000, 16'h0000);

    // a lane in FAIL comes back through /K/ words and a clean ILAS
    if (!passes) begin
      for (int lane = 0; lane < LANES; lane++) begin
        u_tx.interrupt(lane, 40);
      end
      wait_cycles(40 + 6 * words);
      for (int lane = 0; lane < LANES; lane++) begin
        reg_expect(lane / 2 + 1, LINK_STATUS_A + 8'(lane % 2), 16'h000F,
                   $sformatf("%s: lane %0d STATUS after the next ILAS", what, lane));
      end
    end
    reg_write(NODE_ALL, LINK_THRESHOLD, 16'h0000, 16'h0000);
  endtask

  // Every link held in soft reset while the line carries /K/ words, and released by a broadcast with its
  // header in cycle c, which loads CONTROL of link n at edge c+6+3n. Link n's lanes are 3n words later on
  // the line, so every link sees the same words around its release, counted from its own word c. The
  // lanes are at symbol phase 0, so they find four /K/ among the words that arrived during the soft reset.
  // kind 0 puts a not-in-table symbol in slot slot of word c + offset, which is decoded while the soft
  // reset lasts and must not be counted. kind 1 fills words c to c+2 with D3.1, which leaves the running
  // disparity as it is, ahead of /K/ words at RD-, so the decoder must come out of the reset at RD-. kind 2
  // starts the ILAS in word c + offset. Each time the lanes pass the ILAS, with no count and ALIGN at the
  // line delays. The line delays of a link differ from skew_a and skew_b by whole words. They must be whole
  // symbols, and an even number of them for kind 1: the transmitter's /K/ words start at RD-, and /K/ flips
  // the running disparity, so only then does every PHY word start at RD-.
  task automatic release_on_k_words(input int kind, input int offset, input int slot, input int skew_a,
                                    input int skew_b, input string what);
    logic [15:0] head;
    logic [15:0] value;
    longint boundary;
    longint header_cycle;
    longint count[LANES];
    int words;
    words = u_model.words;
    reg_write(NODE_ALL, LINK_CONTROL, 16'h0007, 16'h0007);
    for (int lane = 0; lane < LANES; lane++) begin
      u_tx.skew_bits[lane] = (lane % 2 != 0 ? skew_b : skew_a) + 120 * (lane / 2);
    end
    boundary = cycle + 40;
    while (u_tx.tx_position(boundary - u_model.lmfc_base, u_tx.multiframe_words(0)) != 0) begin
      boundary++;
    end
    header_cycle = kind == 2 ? boundary + longint'(skew_a / 40) - longint'(offset) : boundary - 12;
    for (int lane = 0; lane < LANES; lane++) begin
      u_tx.interrupt(lane, int'(boundary - cycle) - 4);
      u_tx.rd[lane] = 1'b0;
    end
    u_tx.inject_in_cgs = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      count[lane] = u_tx.ilas_count[lane];
      for (int symbol = 0; symbol < 12; symbol++) begin
        longint at;
        at = 4 * (header_cycle + longint'(3 * (lane / 2))) + longint'(symbol - u_tx.skew_bits[lane] / 10);
        if (kind == 0 && symbol == 4 * offset + slot) begin
          u_tx.inject(at / 4, lane, int'(at % 4), SYM_NOT_IN_TABLE, 8'h00);
        end else if (kind == 1) begin
          u_tx.inject(at / 4, lane, int'(at % 4), SYM_DATA, 8'h23);
        end
      end
    end
    while (cycle < header_cycle - 1) begin
      next_cycle();
    end
    next_cycle();
    send_request(header(1, NODE_ALL, LINK_CONTROL), 16'h0006, 0);
    await_response(head, value);
    check(head == header(1, NODE_ALL, LINK_CONTROL) && value == 16'h0006,
          $sformatf("%s: CONTROL broadcast answered %04h %04h", what, head, value));
    wait_cycles(int'(boundary - cycle) + 5 * words);
    u_tx.inject_in_cgs = 1'b0;

    for (int lane = 0; lane < LANES; lane++) begin
      check(u_tx.ilas_start[lane] == boundary && u_tx.ilas_count[lane] == count[lane] + 1,
            $sformatf("%s: lane %0d sent %0d ILAS, the last in cycle %0d, planned one in cycle %0d", what, lane,
                      u_tx.ilas_count[lane] - count[lane], u_tx.ilas_start[lane], boundary));
      reg_expect(lane / 2 + 1, LINK_STATUS_A + 8'(lane % 2), 16'h000F, $sformatf("%s: lane %0d STATUS", what, lane));
      for (int counter = 0; counter < 3; counter++) begin
        reg_expect(lane / 2 + 1, counter_address(lane, counter), 16'h0000,
                   $sformatf("%s: lane %0d counter %0d", what, lane, counter));
      end
      if (kind == 2) begin
        check_capture(lane, what);
      end
    end
    for (int n = 0; n < 4; n++) begin
      reg_expect(n + 1, LINK_ALIGN, {2'b00, 6'(u_tx.skew_bits[2 * n + 1] % 40), 2'b00, 6'(u_tx.skew_bits[2 * n] % 40)},
                 $sformatf("%s: link %0d ALIGN", what, n));
    end
  endtask

  // Random writes to both levels, SYSREF pulses and noise on the lanes. Only the configuration port is
  // judged until the next reset.
  task automatic random_state();
    logic [15:0] head;
    logic [15:0] value;
    judge_outputs = 1'b0;
    phy_noise = 1'b1;
    for (int i = 0; i < 24; i++) begin
      int node;
      logic [7:0] address;
      node = int'($urandom % 6);
      node = node == 5 ? NODE_ALL : node;
      if (node == NODE_TOP) begin
        case ($urandom % 4)
          0: address = TOP_CONTROL;
          1: address = TOP_FRAMING;
          2: address = TOP_RBD;
          default: address = TOP_MAP + 8'($urandom % 32);
        endcase
      end else begin
        address = 8'($urandom % 11);
      end
      if (i % 5 == 2) begin
        sysref_extra = cycle + 2 + longint'($urandom % 8);
      end
      phy_noise = i % 3 != 0;
      request(1, node, address, 16'($urandom), head, value);
    end
  endtask

  // a spread of registers of both levels at their reset values, the ILAS capture of every lane included
  task automatic check_reset_spread(input string what);
    reg_expect(NODE_TOP, TOP_CONTROL, 16'h0FF0, {what, ": top CONTROL"});
    reg_expect(NODE_TOP, TOP_FRAMING, 16'h1F01, {what, ": top FRAMING"});
    reg_expect(NODE_TOP, TOP_RBD, 16'h0000, {what, ": top RBD"});
    reg_expect(NODE_TOP, TOP_STATUS, 16'h0000, {what, ": top STATUS"});
    reg_expect(NODE_TOP, TOP_GAP_ERROR, 16'h0000, {what, ": top GAP_ERROR"});
    reg_expect(NODE_TOP, TOP_DROPPED, 16'h0000, {what, ": top DROPPED"});
    for (int j = 0; j < 32; j += 5) begin
      reg_expect(NODE_TOP, TOP_MAP + 8'(j), 16'(j % u_model.SOURCES), {what, ": top MAP"});
    end
    for (int n = 0; n < 4; n++) begin
      reg_expect(n + 1, LINK_CONTROL, 16'h0006, {what, ": link CONTROL"});
      reg_expect(n + 1, LINK_FRAMING, 16'h1F01, {what, ": link FRAMING"});
      reg_expect(n + 1, LINK_THRESHOLD, 16'h0000, {what, ": link THRESHOLD"});
      reg_expect(n + 1, LINK_LANE_ID, 16'h0100, {what, ": link LANE_ID"});
      reg_expect(n + 1, LINK_ILAS_EXPECT + 8'(n), 16'h0000, {what, ": link ILAS_EXPECT"});
      reg_expect(n + 1, LINK_ILAS_EXPECT + 8'(6 - n), 16'h0000, {what, ": link ILAS_EXPECT"});
      reg_expect(n + 1, LINK_ALIGN, 16'h0000, {what, ": link ALIGN"});
    end
    expect_traffic_cleared(what);
  endtask

  // What traffic leaves behind, read after a reset: gaps, status, counters and ILAS captures. Code-group
  // sync may already be back, so the cgs bit is not checked.
  task automatic expect_traffic_cleared(input string what);
    logic [15:0] value;
    reg_read(NODE_TOP, TOP_STATUS, value);
    check(value[15:1] == 15'h0, $sformatf("%s: top STATUS %04h", what, value));
    reg_expect(NODE_TOP, TOP_GAP_ERROR, 16'h0000, {what, ": top GAP_ERROR"});
    for (int lane = 0; lane < LANES; lane++) begin
      reg_expect(NODE_TOP, TOP_GAP + 8'(lane), 16'h0000, {what, ": top GAP"});
      reg_expect(NODE_TOP, TOP_GAP_REF + 8'(lane), 16'h0000, {what, ": top GAP_REF"});
      reg_read(lane / 2 + 1, LINK_STATUS_A + 8'(lane % 2), value);
      check(value[15:1] == 15'h0, $sformatf("%s: lane %0d STATUS %04h", what, lane, value));
      reg_expect(lane / 2 + 1, (lane % 2 != 0 ? LINK_COUNTERS_B : LINK_COUNTERS_A) + 8'(2 * (lane % 3)), 16'h0000,
                 {what, ": counter"});
      reg_expect(lane / 2 + 1, (lane % 2 != 0 ? LINK_CAPTURE_B : LINK_CAPTURE_A) + 8'(lane % 7), 16'h0000,
                 {what, ": ILAS capture"});
    end
  endtask

  // A broadcast write sets the soft reset bit of every link and the next clears it, so the links reset
  // three cycles apart. Every link rejoins alone at its start-up latency.
  task automatic soft_reset_every_link(input string what);
    longint counts[LANES];
    for (int n = 0; n < 4; n++) begin
      expect_resync(n);
    end
    note_ilas(counts);
    reg_write(NODE_ALL, LINK_CONTROL, link_control(0) | 16'h0001, link_control(0) | 16'h0001);
    reg_write(NODE_ALL, LINK_CONTROL, link_control(0), link_control(0));
    expect_soft_reset_ended(3, what);
    for (int n = 0; n < 4; n++) begin
      await_rejoin(n, counts, 0, $sformatf("%s, link %0d", what, n));
    end
    settle();
  endtask

  // framing corners and others of the supported table
  task automatic run_framing();
    cycle_limit = 22000;
    u_tx.phase_offset = int'($urandom % 5);
    for (int lane = 0; lane < LANES; lane++) begin
      u_tx.skew_bits[lane] = int'($urandom % 40);
    end
    u_tx.repeat_f = 1'b1;
    startup(1, 20, 4'b0011, int'($urandom % 5), 0, "framing F = 1, K = 20");
    wait_cycles(150);
    check_status_all("framing F = 1, K = 20");
    reframe(1, 24, 4'b1010, 0, "framing F = 1, K = 24");
    wait_cycles(100);
    check_status_all("framing F = 1, K = 24");
    u_tx.repeat_f = 1'b0;
    reframe(2, 22, 4'b0110, 0, "framing F = 2, K = 22");
    wait_cycles(100);
    check_status_all("framing F = 2, K = 22");
    reframe(4, 8, 4'b1100, 0, "framing F = 4, K = 8");
    wait_cycles(100);
    check_status_all("framing F = 4, K = 8");
    reframe(8, 3, 4'b0101, 0, "framing F = 8, K = 3");
    wait_cycles(100);
    check_status_all("framing F = 8, K = 3");
    reframe(32, 1, 4'b0000, 0, "framing F = 32, K = 1");
    wait_cycles(100);
    check_status_all("framing F = 32, K = 1");
    for (int lane = 0; lane < LANES; lane++) begin
      next_skew[lane] = int'($urandom % 240);
    end
    next_skew_valid = 1'b1;
    reframe(256, 4, 4'b1001, 0, "framing F = 256, K = 4");
    wait_cycles(600);
    check_status_all("framing F = 256, K = 4");

    // At P = 256, a link relocks one word later at another bit offset: the gap is one smaller and the
    // latency the same. A link whose reference gaps are 6 or more is taken, so the gap moves away from
    // the strobe.
    begin
      int link;
      link = 0;
      while (link < 3 && (gap_reference[2 * link] < 6 || gap_reference[2 * link + 1] < 6)) begin
        link++;
      end
      relock_link(link, one_word_later(u_tx.skew_bits[2 * link]), one_word_later(u_tx.skew_bits[2 * link + 1]), -1,
                  "framing P = 256 relock one word later");
      settle();
      wait_cycles(300);
      check_status_all("framing P = 256 after the relock");
    end
    $display("framing: corners released and checked");
  endtask

  // line delay one word longer, at a bit offset 20 away
  function automatic int one_word_later(input int skew);
    return skew % 40 < 20 ? skew + 60 : skew + 20;
  endfunction

  // status of every released lane, without sticky bits
  task automatic check_status_all(input string what);
    for (int lane = 0; lane < lane_total; lane++) begin
      expect_lane_status(lane, 16'h0000, what);
    end
  endtask

  // -------------------------------------------------------------------------
  // receive faults: characters around and inside the ILAS, every counted kind, the resync threshold

  // control characters that are never expected in the data phase
  function automatic void inject_control(input int lane, input longint at, input int slot, input int variant);
    case (variant)
      0: u_tx.inject(at, lane, slot, SYM_CONTROL, 8'hF7);
      1: u_tx.inject(at, lane, slot, SYM_CONTROL, 8'hFB);
      2: u_tx.inject(at, lane, slot, SYM_CONTROL, 8'hFD);
      3: u_tx.inject(at, lane, slot, SYM_CONTROL, 8'hFE);
      4: u_tx.inject(at, lane, slot, SYM_CONTROL_DISPARITY, OCTET_Q);
      default: inject_error(lane, at, slot, COUNT_UNEXPECTED);
    endcase
  endfunction

  function automatic logic [7:0] counter_address(input int lane, input int kind);
    return (lane % 2 != 0 ? LINK_COUNTERS_B : LINK_COUNTERS_A) + 8'(2 * kind);
  endfunction

  // Transmitter restart on one link, whose next ILAS carries the planned faults. A failing ILAS makes the
  // link resync once more, and it rejoins after the next, clean ILAS.
  task automatic restart_with_faults(input int link, input logic fails, input string what);
    longint counts[LANES];
    logic started;
    expect_resync(link);
    note_ilas(counts);
    u_tx.restart(2 * link, 8);
    u_tx.restart(2 * link + 1, 8);
    if (fails) begin
      await_ilas(4'(1 << link), counts, 30 * u_model.words + 400, started);
      check(started, $sformatf("%s: link %0d sent no ILAS", what, link));
      note_ilas(counts);
    end
    await_rejoin(link, counts, 0, what);
    settle();
  endtask

  // Resync through the threshold after a burst of words with an error in every symbol
  task automatic threshold_burst(input int lane, input int words, input int kind, input string what);
    longint counts[LANES];
    longint at;
    expect_resync(lane / 2);
    note_ilas(counts);
    at = cycle + 4;
    for (int w = 0; w < words; w++) begin
      for (int slot = 0; slot < 4; slot++) begin
        u_tx.inject(at + longint'(w), lane, slot, kind, OCTET_Q);
      end
    end
    await_rejoin(lane / 2, counts, 0, what);
    settle();
  endtask

  // Codes in no 8b/10b table, written abcdei fghj, that a decoder reading the sub-blocks alone takes for
  // control characters: the 6b block of K28 with a 4b block that no K28 character has after it, and the
  // 6b blocks of K23, K27, K29 and K30 with the alternate 4b block of the wrong running disparity.
  localparam int LOOKALIKES = 14;

  function automatic logic [9:0] lookalike_code(input int index);
    case (index % LOOKALIKES)
      0: return 10'b110000_0000;   // 4b block 0000, read as /F/
      1: return 10'b110000_1000;   // K28.7's 6b block of RD+ with its 4b block of RD-, read as /F/
      2: return 10'b001111_0111;   // K28.7's 6b block of RD- with its 4b block of RD+, read as /F/
      3: return 10'b110000_0011;   // read as /A/
      4: return 10'b110000_0100;   // read as /R/
      5: return 10'b110000_0010;   // read as /Q/
      6: return 10'b111010_0111;   // K23
      7: return 10'b000101_1000;
      8: return 10'b110110_0111;   // K27
      9: return 10'b001001_1000;
      10: return 10'b101110_0111;  // K29
      11: return 10'b010001_1000;
      12: return 10'b011110_0111;  // K30
      default: return 10'b100001_1000;
    endcase
  endfunction

  // The look-alike codes are in no table, and the table check knows the characters they resemble.
  function automatic void check_lookalike_codes();
    for (int c = 0; c < LOOKALIKES; c++) begin
      check(!code_in_table(lookalike_code(c)), $sformatf("bench: look-alike code %b is in the 8b/10b table",
                                                         lookalike_code(c)));
    end
    check(code_in_table(10'b001111_1000) && code_in_table(10'b110000_0111) && code_in_table(10'b111010_1000)
          && code_in_table(10'b000101_0111) && code_in_table(10'b100011_0111) && code_in_table(10'b110000_1100),
          "bench: the 8b/10b table check misses K28.7, K23.7, D17.7 or K28.3");
  endfunction

  // Every look-alike code on every lane in every octet of the word, then each at a multiframe end. The
  // reference model takes them as not-in-table symbols: one count each, never unexpected, an error marker,
  // and no /F/ or /A/ undone in their place.
  task automatic lookalikes_in_data();
    for (int step = 0; step < 4 * LOOKALIKES; step++) begin
      longint at;
      at = cycle + 4;
      for (int lane = 0; lane < LANES; lane++) begin
        u_tx.inject_not_in_table(at, lane, (step + lane) % 4, lookalike_code(step / 4 + lane));
      end
      wait_cycles(3);
    end
    for (int k = 0; k < LOOKALIKES; k++) begin
      longint at;
      at = cycle + 4;
      while (tx_word_position(at) != u_model.words - 1) begin
        at++;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        u_tx.inject_not_in_table(at, lane, 3, lookalike_code(k + lane));
      end
      wait_cycles(int'(at - cycle) + 1);
    end
  endtask

  // Transmitter restart of link 0 (SYNC~ low, then high) with look-alikes of /R/ and /A/ in the last /K/
  // word before the ILAS (code-group sync: not in table, and no /R/), and look-alikes in that ILAS, none at
  // a place of /R/, /Q/, /A/ or a configuration octet. Each counts once as not in table, and the ILAS passes.
  task automatic lookalikes_in_cgs_and_ilas(input string what);
    int words;
    words = u_model.words;
    clear_counters();
    u_tx.before_ilas_not_in_table(0, 1, lookalike_code(4));
    u_tx.before_ilas_not_in_table(1, 0, lookalike_code(4));
    u_tx.before_ilas_not_in_table(1, 2, lookalike_code(3));
    u_tx.ilas_fault_not_in_table(0, 2, 1, lookalike_code(0));
    u_tx.ilas_fault_not_in_table(0, words + 5, 2, lookalike_code(4));
    u_tx.ilas_fault_not_in_table(0, 2 * words + 9, 3, lookalike_code(3));
    u_tx.ilas_fault_not_in_table(0, 3 * words + 3, 0, lookalike_code(5));
    u_tx.ilas_fault_not_in_table(0, 4 * words - 1, 2, lookalike_code(6));
    u_tx.ilas_fault_not_in_table(1, 1, 0, lookalike_code(1));
    u_tx.ilas_fault_not_in_table(1, words + 6, 1, lookalike_code(2));
    u_tx.ilas_fault_not_in_table(1, 3 * words - 1, 1, lookalike_code(8));
    u_tx.ilas_fault_not_in_table(1, 3 * words + 2, 3, lookalike_code(11));
    u_tx.ilas_fault_not_in_table(1, 3 * words + 8, 2, lookalike_code(4));
    restart_with_faults(0, 1'b0, what);
    for (int lane = 0; lane < 2; lane++) begin
      for (int s = 0; s < 4; s++) begin
        check(!u_tx.before_ilas_set[lane][s], $sformatf("%s: lane %0d sent no look-alike before its ILAS", what, lane));
      end
    end
    u_model.counts[0][COUNT_NOT_IN_TABLE] += 1 + 5;
    u_model.counts[1][COUNT_NOT_IN_TABLE] += 2 + 5;
    check_counters(8'h03, what);
    for (int lane = 0; lane < 2; lane++) begin
      expect_lane_status(lane, 16'h0000, what);
      check_capture(lane, what);
    end
  endtask

  task automatic run_lane_faults();
    longint counts[LANES];
    logic started;
    int words;
    cycle_limit = 22000;
    u_tx.phase_offset = int'($urandom % 16);
    random_skews(2);

    // D28.0 in every slot of the last /K/ word before the ILAS: not an /R/, so the ILAS passes
    for (int lane = 0; lane < LANES; lane++) begin
      u_tx.r_lookalike[lane] = 1;
    end
    startup(2, 32, 4'b0000, int'($urandom % 16), 0, "lane_faults");
    words = u_model.words;
    for (int lane = 0; lane < lane_total; lane++) begin
      check(u_tx.r_lookalike[lane] == 0, $sformatf("lane_faults: no D28.0 word sent on lane %0d", lane));
      expect_lane_status(lane, 16'h0000, "lane_faults after D28.0 before the ILAS");
    end
    check_align("lane_faults");

    // Thresholds of each link, read back link by link. They are set while the threshold counts are still
    // 0, since a count at or above a new threshold resyncs the link at once.
    reg_write(1, LINK_THRESHOLD, 16'd20, 16'd20);
    reg_write(2, LINK_THRESHOLD, 16'd255, 16'd255);
    reg_write(3, LINK_THRESHOLD, 16'd2, 16'd2);
    reg_write(4, LINK_THRESHOLD, 16'd0, 16'd0);
    reg_expect(1, LINK_THRESHOLD, 16'd20, "lane_faults: link 0 THRESHOLD");
    reg_expect(2, LINK_THRESHOLD, 16'd255, "lane_faults: link 1 THRESHOLD");
    reg_expect(3, LINK_THRESHOLD, 16'd2, "lane_faults: link 2 THRESHOLD");
    reg_expect(4, LINK_THRESHOLD, 16'd0, "lane_faults: link 3 THRESHOLD");

    // Threshold 20, reached by words of /Q/ with the wrong disparity in every symbol. Disparity errors are
    // counted before the slot move and unexpected characters after it, so only a run of such words gives
    // steps of eight.
    threshold_burst(0, 4, SYM_CONTROL_DISPARITY, "lane_faults threshold 20, lane 0");
    threshold_burst(1, 4, SYM_CONTROL_DISPARITY, "lane_faults threshold 20, lane 1");

    // threshold 255 after 280 not-in-table symbols, where the count saturates
    threshold_burst(2, 70, SYM_NOT_IN_TABLE, "lane_faults threshold 255, lane 2");

    // threshold 2: two not-in-table symbols in code-group sync on lane 4, two in the ILAS of lane 5
    clear_counters();
    u_tx.inject_in_cgs = 1'b1;
    expect_resync(2);
    note_ilas(counts);
    u_tx.restart(4, 8);
    u_tx.restart(5, 8);
    u_tx.inject(cycle + 4, 4, 1, SYM_NOT_IN_TABLE, 8'h00);
    u_tx.inject(cycle + 5, 4, 2, SYM_NOT_IN_TABLE, 8'h00);
    u_tx.ilas_fault(5, 1, 1, SYM_NOT_IN_TABLE, 8'h00);
    u_tx.ilas_fault(5, 2, 2, SYM_NOT_IN_TABLE, 8'h00);
    await_ilas(4'b0100, counts, 30 * words + 400, started);
    check(started, "lane_faults: link 2 sent no ILAS");
    u_tx.inject_in_cgs = 1'b0;
    note_ilas(counts);
    await_rejoin(2, counts, 0, "lane_faults threshold 2 in CGS and ILAS");
    settle();
    u_model.counts[4][COUNT_NOT_IN_TABLE] += 2;
    u_model.counts[5][COUNT_NOT_IN_TABLE] += 2;
    check_counters(8'h30, "lane_faults threshold 2");
    expect_lane_status(4, 16'h0000, "lane_faults threshold 2");
    expect_lane_status(5, 16'h0000, "lane_faults threshold 2");
    reg_write(NODE_ALL, LINK_THRESHOLD, 16'h0000, 16'h0000);

    // every counted kind, 24 of each per lane, with K23.7, K27.7, K29.7, K30.7 and /Q/ of the wrong disparity
    clear_counters();
    for (int step = 0; step < 24; step++) begin
      longint at;
      at = cycle + 4;
      for (int lane = 0; lane < LANES; lane++) begin
        int first;
        first = int'($urandom % 4);
        inject_error(lane, at, first, COUNT_DISPARITY);
        inject_error(lane, at, (first + 1) % 4, COUNT_NOT_IN_TABLE);
        inject_control(lane, at, (first + 2) % 4, (step + lane) % 6);
      end
      wait_cycles(3);
    end
    wait_cycles(words + 20);
    check_counters(8'hFF, "lane_faults every kind");
    check_position_errors(8'hFF, "lane_faults every kind");

    // Not-in-table codes that look like control characters: counted once as not in table, marked, never
    // unexpected, never undone as /F/ or /A/, no position error; in code-group sync no /R/, and in the ILAS
    // no character at all, so the ILAS passes.
    check_lookalike_codes();
    clear_counters();
    lookalikes_in_data();
    wait_cycles(words + 20);
    check_counters(8'hFF, "lane_faults control look-alikes in data");
    check_position_errors(8'hFF, "lane_faults control look-alikes in data");
    lookalikes_in_cgs_and_ilas("lane_faults control look-alikes in CGS and ILAS");

    // Four not-in-table symbols a word for 300 words with the threshold off: the counters pass 1,024.
    clear_counters();
    for (int w = 0; w < 300; w++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < 4; slot++) begin
          u_tx.inject(cycle + 4 + longint'(w), lane, slot, SYM_NOT_IN_TABLE, 8'h00);
        end
      end
    end
    wait_cycles(304 + words + 20);
    check_counters(8'hFF, "lane_faults 1,200 not-in-table symbols");

    // soft reset of link 0 with its counters above 1,024
    soft_reset(0, 1, "lane_faults soft reset over 1,024 errors");
    for (int lane = 0; lane < 2; lane++) begin
      for (int kind = 0; kind < 3; kind++) begin
        u_model.counts[lane][kind] = 0;
      end
    end

    // one counter cleared on each other link, the others kept, also across a write to another register
    for (int n = 1; n < lane_total / 2; n++) begin
      int lane;
      int kind;
      lane = 2 * n + n % 2;
      kind = n - 1;
      reg_write(n + 1, counter_address(lane, kind), 16'h0000, 16'h0000);
      u_model.counts[lane][kind] = 0;
      reg_write(n + 1, LINK_THRESHOLD, 16'h0000, 16'h0000);
    end
    check_counters(8'hFC, "lane_faults one counter cleared per link");
    check_counters(8'h03, "lane_faults after the soft reset");

    // ILAS of link 0 with stray /K/ and /F/ in slots 1 and 2, a not-in-table and a disparity error: it passes
    clear_counters();
    u_tx.ilas_fault(0, 1, 1, SYM_CONTROL, OCTET_K);
    u_tx.ilas_fault(0, 2 * words + 2, 2, SYM_CONTROL, OCTET_F);
    u_tx.ilas_fault(0, 2, 1, SYM_NOT_IN_TABLE, 8'h00);
    u_tx.ilas_fault(1, 1, 2, SYM_CONTROL, OCTET_F);
    u_tx.ilas_fault(1, 3 * words + 1, 1, SYM_CONTROL, OCTET_K);
    u_tx.ilas_fault(1, 3 * words + 2, 2, SYM_DISPARITY, disparity_octet(int'($urandom % 52)));
    restart_with_faults(0, 1'b0, "lane_faults stray characters in the ILAS");
    u_model.counts[0][COUNT_UNEXPECTED] += 2;
    u_model.counts[0][COUNT_NOT_IN_TABLE] += 1;
    u_model.counts[1][COUNT_UNEXPECTED] += 2;
    u_model.counts[1][COUNT_DISPARITY] += 1;
    check_counters(8'h03, "lane_faults stray characters in the ILAS");
    expect_lane_status(0, 16'h0000, "lane_faults stray characters in the ILAS");
    expect_lane_status(1, 16'h0000, "lane_faults stray characters in the ILAS");

    // an extra /R/ on lane 0 and an extra /A/ on lane 1: the ILAS fails with position errors
    u_tx.ilas_fault(0, 2 * words + 1, 2, SYM_CONTROL, OCTET_R);
    u_tx.ilas_fault(1, 1, 3, SYM_CONTROL, OCTET_A);
    restart_with_faults(0, 1'b1, "lane_faults extra /R/ and /A/ in the ILAS");
    u_model.counts[0][COUNT_UNEXPECTED] += 1;
    u_model.counts[1][COUNT_UNEXPECTED] += 1;
    check_counters(8'h03, "lane_faults extra /R/ and /A/ in the ILAS");
    for (int lane = 0; lane < lane_total / 4; lane++) begin
      expect_lane_status(lane, 16'h0300, "lane_faults extra /R/ and /A/ in the ILAS");
      reg_write(1, LINK_STATUS_A + 8'(lane), 16'h0300, 16'h001F);
    end

    // /Q/ missing on lane 0, the /A/ of the second multiframe missing on lane 1: the ILAS fails
    u_tx.ilas_fault(0, words, 1, SYM_DATA, OCTET_Q);
    u_tx.ilas_fault(1, 2 * words - 1, 3, SYM_DATA, OCTET_A);
    restart_with_faults(0, 1'b1, "lane_faults /Q/ and /A/ missing in the ILAS");
    check_counters(8'h03, "lane_faults /Q/ and /A/ missing in the ILAS");
    for (int lane = 0; lane < lane_total / 4; lane++) begin
      expect_lane_status(lane, 16'h0100, "lane_faults /Q/ and /A/ missing in the ILAS");
      reg_write(1, LINK_STATUS_A + 8'(lane), 16'h0100, 16'h001F);
    end

    // Four /K/ in the second ILAS multiframe: the lanes go back to code-group sync and take the next ILAS.
    // SYNC~ stays high, since the link never asks for a resync.
    expect_resync(0);
    note_ilas(counts);
    u_tx.restart(0, 8);
    u_tx.restart(1, 8);
    await_ilas(4'b0001, counts, 30 * words + 400, started);
    check(started, "lane_faults: link 0 sent no ILAS");
    wait_cycles(words + 2);
    note_ilas(counts);
    trigger_sync[0] = 1'b0;
    u_tx.interrupt(0, 8);
    u_tx.interrupt(1, 8);
    await_rejoin(0, counts, 0, "lane_faults ILAS cut by four /K/");
    settle();
    check(u_tx.ilas_count[0] == counts[0] + 1, "lane_faults: more than one ILAS after the cut");
    check_counters(8'h03, "lane_faults ILAS cut by four /K/");
    expect_lane_status(0, 16'h0000, "lane_faults ILAS cut by four /K/");
    expect_lane_status(1, 16'h0000, "lane_faults ILAS cut by four /K/");
    check_capture(0, "lane_faults ILAS cut by four /K/");
    $display("lane_faults: ILAS faults, every counted kind and the thresholds checked");
  endtask

  // -------------------------------------------------------------------------
  // host control while running: link registers, SYSREF phase, lane masks, refused rejoins

  // New lane mask. Links with a lane that joins are held in soft reset, which a lane needs when it is enabled
  // again, then the top's mask write restarts every link, and then the lanes that leave are disabled in
  // their links.
  task automatic change_mask(input logic [7:0] mask, input string what);
    longint counts[LANES];
    logic released;
    logic [7:0] joining;
    joining = mask & ~u_model.lane_mask;
    expect_restart();
    note_ilas(counts);
    u_model.lane_mask = mask;
    for (int n = 0; n < lane_total / 2; n++) begin
      if (joining[2 * n +: 2] != 2'b00) begin
        reg_write(n + 1, LINK_CONTROL, link_control(n) | 16'h0001, link_control(n) | 16'h0001);
        for (int lane = 2 * n; lane < 2 * n + 2; lane++) begin
          for (int kind = 0; kind < 3; kind++) begin
            u_model.counts[lane][kind] = 0;
          end
          u_model.position_error[lane] = 1'b0;
        end
      end
    end
    reg_write(NODE_TOP, TOP_CONTROL, {4'h0, mask, 4'b0001}, {4'h0, mask, 4'b0001});
    for (int n = 0; n < lane_total / 2; n++) begin
      reg_write(n + 1, LINK_CONTROL, link_control(n), link_control(n));
    end
    await_startup(counts, what, released);
    check(released, $sformatf("%s: not released", what));
    settle();
  endtask

  // Errors on every lane, then a clear sent to each disabled lane, which keeps its frozen count.
  task automatic errors_with_frozen_lanes(input string what);
    for (int step = 0; step < 6; step++) begin
      longint at;
      at = cycle + 4;
      for (int lane = 0; lane < LANES; lane++) begin
        inject_error(lane, at, step % 4, step % 3);
      end
      wait_cycles(5);
    end
    wait_cycles(u_model.words + 20);
    for (int item = 0; item < 3 * lane_total; item++) begin
      if (!u_model.lane_mask[item / 3]) begin
        reg_write(item / 6 + 1, counter_address(item / 3, item % 3), 16'h0000, 16'(u_model.counts[item / 3][item % 3]));
      end
    end
    check_counters(8'hFF, what);
  endtask

  task automatic run_link_control();
    int words;
    cycle_limit = 20000;
    u_tx.phase_offset = int'($urandom % 16);
    random_skews(2);
    startup(2, 32, 4'b0110, int'($urandom % 16), 0, "link_control");
    words = u_model.words;

    // each link's own registers, written and read back link by link
    for (int n = 0; n < lane_total / 2; n++) begin
      reg_write(n + 1, LINK_THRESHOLD, 16'(40 * n + 7), 16'(40 * n + 7));
      reg_write(n + 1, LINK_ILAS_EXPECT + 8'h06, 16'(8'h11 * (n + 1)), 16'(8'h11 * (n + 1)));
    end
    for (int n = 0; n < lane_total / 2; n++) begin
      reg_expect(n + 1, LINK_THRESHOLD, 16'(40 * n + 7), "link_control: THRESHOLD");
      reg_expect(n + 1, LINK_ILAS_EXPECT + 8'h06, 16'(8'h11 * (n + 1)), "link_control: ILAS_EXPECT octet 12");
    end
    reg_write(NODE_ALL, LINK_THRESHOLD, 16'h0000, 16'h0000);
    reg_write(NODE_ALL, LINK_ILAS_EXPECT + 8'h06, {8'h00, link_template[12]}, {8'h00, link_template[12]});
    for (int item = 0; item < 7 * lane_total / 2; item++) begin
      int n;
      int r;
      logic [15:0] value;
      n = item / 7;
      r = item % 7;
      value = {link_template[2 * r + 1], link_template[2 * r]};
      if (r == 1) begin
        value[15] = run_scramble[n];
      end
      if (r == 6) begin
        value[15:8] = 8'h00;
      end
      reg_expect(n + 1, LINK_ILAS_EXPECT + 8'(r), value, "link_control: ILAS_EXPECT");
    end

    // a SYSREF pulse half a multiframe out of phase: flagged, and the LMFC is not moved
    begin
      longint at;
      at = cycle + 20;
      while (u_model.lmfc(at + 2) != words / 2 || (at + 8 > sysref_next && at < sysref_next + 8)) begin
        at++;
      end
      sysref_extra = at;
      wait_cycles(int'(at - cycle) + 4 * words);
      reg_expect(NODE_TOP, TOP_STATUS, 16'h00F7, "link_control: STATUS after SYSREF out of phase");
      reg_write(NODE_TOP, TOP_STATUS, 16'h0002, 16'h00F5);
    end

    // Link 0 reframed to F = 4 for two multiframes while released: the frame-end markers already in its
    // buffers disagree with F, which sets the read alignment error. Its lanes stay released, and their
    // data is not checked until the buffers hold words of the right framing again.
    leave_window = 8 * words;
    expect_resync(0);
    reg_write(1, LINK_FRAMING, {3'b000, 5'(run_k / 2 - 1), 8'd3}, {3'b000, 5'(run_k / 2 - 1), 8'd3});
    wait_cycles(2 * words);
    reg_write(1, LINK_FRAMING, {3'b000, 5'(run_k - 1), 8'(run_f - 1)}, {3'b000, 5'(run_k - 1), 8'(run_f - 1)});
    wait_cycles(4 * words);
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_state[lane] == LANE_LEAVING) begin
        lane_state[lane] = LANE_ON;
        lane_latency[lane] = lane_reference[lane];
      end
    end
    leave_window = 40;
    settle();
    wait_cycles(2 * words);
    check(lane_state[0] == LANE_ON && lane_state[1] == LANE_ON, "link_control: link 0 not back after its reframe");
    for (int lane = 0; lane < lane_total / 4; lane++) begin
      expect_lane_status(lane, 16'h0400, "link_control after a link reframe");
      reg_write(1, LINK_STATUS_A + 8'(lane), 16'h0400, 16'h001F);
    end

    // lanes 1, 2, 4 and 7 leave, then lanes 0, 3, 5 and 6 instead, then all come back
    clear_counters();
    errors_with_frozen_lanes("link_control all lanes");
    change_mask(8'h69, "link_control lanes 0, 3, 5 and 6");
    errors_with_frozen_lanes("link_control lanes 0, 3, 5 and 6");
    change_mask(8'h96, "link_control lanes 1, 2, 4 and 7");
    errors_with_frozen_lanes("link_control lanes 1, 2, 4 and 7");
    change_mask(8'hFF, "link_control every lane");
    check_counters(8'hFF, "link_control every lane");

    // every link relocked two words later (refused, flagged) and back
    for (int n = 0; n < lane_total / 2; n++) begin
      relock_link(n, u_tx.skew_bits[2 * n] + 80, u_tx.skew_bits[2 * n + 1] + 80, -2,
                  $sformatf("link_control link %0d two words later", n));
      relock_link(n, u_tx.skew_bits[2 * n] - 80, u_tx.skew_bits[2 * n + 1] - 80, 0,
                  $sformatf("link_control link %0d moved back", n));
      reg_write(NODE_TOP, TOP_GAP_ERROR, 16'h00FF, 16'h0000);
      settle();
    end
    wait_cycles(32);
    reg_expect(NODE_TOP, TOP_STATUS, 16'h00F5, "link_control: top STATUS");
    $display("link_control: link registers, SYSREF phase, lane masks and refused rejoins checked");
  endtask

endmodule
