-- Elastic buffer release pipeline, one rule per link_clk edge

const
  P_LOW: 5;
  P_HIGH: 6;
  LANES: 2;          -- lane i is the only enabled lane of link i
  SKEW: 7;           -- lane skew in words, more than one multiframe
  HOLD_MIN: 6;       -- ceil((5F+9)/4)+1 at F = 2
  SYNC_DELAY: 2;     -- sync_n register to the transmitter's SYNC~ input
  TX_RESPONSE: 1;    -- transmitter turns to /K/ after it sees SYNC~ low
  LANE_DELAY: 5;     -- transmitter to lane state machine, least skewed lane
  EVENTS: 1;         -- sync requests, host restarts or transmitter restarts per run

  -- Setting both to false gives the original release rules and their counterexample.
  CAPTURE_BLANKING: true;   -- a capture counts only if stat_ready rises 4P cycles or more after SYNC~
  READY_FALL_RESYNC: true;  -- stat_ready falling on a captured lane counts as stat_sync_req

type
  word_t: 0..P_HIGH-1;
  gap_t: 1..P_HIGH;
  lane_t: 0..LANES-1;
  frame_t: 0..3;
  delay_t: 0..63;
  shift_t: -1..2;
  mode_t: enum { HOLD, WAIT, RUN };

var
  -- framing and environment
  P: P_LOW..P_HIGH;
  rbd: word_t;
  skew: array [lane_t] of 0..SKEW;
  shift: array [lane_t] of shift_t;
  events: 0..EVENTS;
  hit: array [lane_t] of boolean;

  -- top
  lmfc: word_t;
  frame: frame_t;
  strobe: boolean;
  running: boolean;
  sync_n: array [lane_t] of boolean;
  mode: array [lane_t] of mode_t;
  hold: array [lane_t] of 1..HOLD_MIN;
  since_rise: array [lane_t] of 0..31;
  rel_enable: array [lane_t] of boolean;
  strip_ready: array [lane_t] of boolean;
  strip_request: array [lane_t] of boolean;
  captured: array [lane_t] of boolean;
  ready_capture: array [lane_t] of boolean;
  gap: array [lane_t] of gap_t;
  gap_ref: array [lane_t] of gap_t;
  gap_error: array [lane_t] of boolean;

  -- partition
  strobe_in: boolean;
  enable_in: array [lane_t] of boolean;
  released: array [lane_t] of boolean;
  read_addr: array [lane_t] of word_t;
  ever_released: array [lane_t] of boolean;

  -- lane
  failed: array [lane_t] of boolean;
  ready: array [lane_t] of boolean;
  write_addr: array [lane_t] of word_t;
  write_frame: array [lane_t] of frame_t;
  word0: array [lane_t] of frame_t;
  fresh: array [lane_t] of delay_t;
  fresh_frame: array [lane_t] of frame_t;
  stale: array [lane_t] of delay_t;
  stale_frame: array [lane_t] of frame_t;
  stale_data: array [lane_t] of boolean;
  kill: array [lane_t] of delay_t;
  kill2: array [lane_t] of delay_t;
  gap_count: array [lane_t] of 0..P_HIGH;
  captured_w: array [lane_t] of boolean;
  captured_stale: array [lane_t] of boolean;
  true_gap: array [lane_t] of gap_t;


function lane_delay(i: lane_t): delay_t;
begin
  return LANE_DELAY + skew[i] + shift[i];
end;

-- SYNC~ rise (LMFC 0) to the write of word 0: transmitter waits for its next LMFC
-- boundary (transmitter LMFC phase 0), sends four ILAS multiframes, then data.
function word0_delay(i: lane_t): delay_t;
begin
  return P + 4 * P + lane_delay(i);
end;

-- gap from the capture time, d = T - S_last
function measured_gap(d: word_t): gap_t;
begin
  if d <= 3 then
    return 4 - d;
  else
    return P + 4 - d;
  endif;
end;

-- start-up gap of lane i when SYNC~ rises in a cycle with LMFC 0
function startup_gap(i: lane_t): gap_t;
var w: 0..P_HIGH-1;
begin
  w := word0_delay(i) % P;
  return ((rbd + 2 - w + 2 * P - 1) % P) + 1;
end;

-- release is possible when one strobe reads every first word 0 with 2 <= g <= P-2
function allowed(): boolean;
var latest: delay_t; earliest: delay_t; g: gap_t;
begin
  latest := 0;
  earliest := 63;
  for i: lane_t do
    if word0_delay(i) > latest then latest := word0_delay(i); endif;
    if word0_delay(i) < earliest then earliest := word0_delay(i); endif;
  endfor;
  for i: lane_t do
    if word0_delay(i) = latest then g := startup_gap(i); endif;
  endfor;
  return g >= 2 & g + (latest - earliest) <= P - 2;
end;

function near(a: gap_t; b: gap_t): boolean;
begin
  return a <= b + 1 & b <= a + 1;
end;

function all_released(): boolean;
begin
  for i: lane_t do
    if !released[i] then return false; endif;
  endfor;
  return true;
end;

function far_shift(): boolean;
begin
  for i: lane_t do
    if shift[i] > 1 then return true; endif;
  endfor;
  return false;
end;


ruleset p_choice: P_LOW..P_HIGH; rbd_choice: 0..P_HIGH-1; skew0: 0..SKEW; skew1: 0..SKEW do
startstate "start"
  -- The least delayed lane has skew 0, since rbd covers every phase. Choices
  -- outside that fold onto the zero-skew start.
  if rbd_choice >= p_choice | (skew0 != 0 & skew1 != 0) then
    P := p_choice;
    rbd := 0;
    skew[0] := 0;
    skew[1] := 0;
  else
    P := p_choice;
    rbd := rbd_choice;
    skew[0] := skew0;
    skew[1] := skew1;
  endif;
  events := 0;
  lmfc := 0;
  frame := 0;
  strobe := (rbd = 0);
  running := false;
  strobe_in := false;
  for i: lane_t do
    shift[i] := 0;
    hit[i] := false;
    sync_n[i] := false;
    mode[i] := HOLD;
    hold[i] := 1;
    undefine since_rise[i];
    rel_enable[i] := false;
    strip_ready[i] := false;
    strip_request[i] := false;
    captured[i] := false;
    ready_capture[i] := false;
    undefine gap[i];
    undefine gap_ref[i];
    gap_error[i] := false;
    enable_in[i] := false;
    released[i] := false;
    undefine read_addr[i];
    ever_released[i] := false;
    failed[i] := false;
    ready[i] := false;
    undefine write_addr[i];
    undefine write_frame[i];
    undefine word0[i];
    undefine fresh[i];
    undefine fresh_frame[i];
    undefine stale[i];
    undefine stale_frame[i];
    stale_data[i] := false;
    undefine kill[i];
    undefine kill2[i];
    undefine gap_count[i];
    undefine true_gap[i];
    captured_w[i] := false;
    captured_stale[i] := false;
  endfor;
endstartstate;
endruleset;


-- event = LANES: no event; event = l: link l raises stat_sync_req at this edge
-- (ILAS check failed or error threshold), with its lane delay moved by move-1 words;
-- event = LANES+1: the host writes the restart bit, and lane 1 relocks with its
-- delay moved by move-1 words; event = LANES+2+l: the transmitter of link l
-- restarts on its own while its lane is in DATA (/K/, then ILAS from its next LMFC
-- boundary), with its lane delay moved by move-1 words
ruleset event: 0..2*LANES+1; move: 0..3 do
rule "edge"
  (event = LANES & move = 0) |
  (event = LANES + 1 & events < EVENTS) |
  (event < LANES & events < EVENTS & !failed[event] & sync_n[event]) |
  (event >= LANES + 2 & events < EVENTS & sync_n[event - LANES - 2] & ready[event - LANES - 2] &
   isundefined(fresh[event - LANES - 2]) & isundefined(stale[event - LANES - 2]) &
   isundefined(kill[event - LANES - 2]))
==>
var
  lmfc_next: word_t;
  at_s4: boolean;
  restart: boolean;
  accept: boolean;
  sync_next: array [lane_t] of boolean;
  rise: array [lane_t] of boolean;
  fall: array [lane_t] of boolean;
  released_next: array [lane_t] of boolean;
  write: boolean;
  d: word_t;
  ready_now: array [lane_t] of boolean;
  failed_now: array [lane_t] of boolean;
  request: array [lane_t] of boolean;
  ready_rise: array [lane_t] of boolean;
  enable_now: array [lane_t] of boolean;
begin
  for i: lane_t do
    ready_now[i] := ready[i];
    failed_now[i] := failed[i];
    enable_now[i] := rel_enable[i];
    if !isundefined(since_rise[i]) & since_rise[i] < 31 then
      since_rise[i] := since_rise[i] + 1;
    endif;
  endfor;
  lmfc_next := (lmfc + 1) % P;
  at_s4 := (lmfc = (rbd + 4) % P);

  -- stat_ready edges at the capture register
  for i: lane_t do
    ready_rise[i] := strip_ready[i] & !ready_capture[i];
    request[i] := strip_request[i] |
                  (READY_FALL_RESYNC & captured[i] & ready_capture[i] & !strip_ready[i]);
  endfor;

  -- release controller
  for i: lane_t do
    sync_next[i] := sync_n[i];
  endfor;
  if event = LANES + 1 then
    events := events + 1;
    running := false;
    shift[1] := move - 1;
    for i: lane_t do
      hit[i] := true;
      undefine gap_ref[i];
      rel_enable[i] := false;
      if mode[i] != HOLD then
        sync_next[i] := false;
        mode[i] := HOLD;
        hold[i] := 1;
        undefine since_rise[i];
        captured[i] := false;
        undefine gap[i];
      endif;
    endfor;
  endif;
  if event = LANES + 1 then
    -- host restart handled above
  elsif !running then
    restart := false;
    accept := false;
    if mode[0] = WAIT then
      for i: lane_t do
        if request[i] then restart := true; endif;
      endfor;
      if !restart & at_s4 & (captured[0] | captured[1]) then
        assert !captured_stale[0] & !captured_stale[1] "start-up decision on data that SYNC~ cancelled";
        accept := true;
        for i: lane_t do
          if !captured[i] then
            accept := false;
            gap_error[i] := true;
          elsif gap[i] < 2 | gap[i] > P - 2 then
            accept := false;
            gap_error[i] := true;
          endif;
        endfor;
        restart := !accept;
      endif;
    endif;
    if accept then
      running := true;
      for i: lane_t do
        gap_ref[i] := gap[i];
        rel_enable[i] := true;
        mode[i] := RUN;
        undefine since_rise[i];
      endfor;
    elsif restart then
      for i: lane_t do
        sync_next[i] := false;
        mode[i] := HOLD;
        hold[i] := 1;
        undefine since_rise[i];
        captured[i] := false;
        undefine gap[i];
      endfor;
    elsif mode[0] = HOLD then
      if hold[0] = HOLD_MIN & lmfc_next = 0 &
         !strip_ready[0] & !strip_ready[1] & !strip_request[0] & !strip_request[1] then
        for i: lane_t do
          sync_next[i] := true;
          mode[i] := WAIT;
          undefine hold[i];
          since_rise[i] := 0;
        endfor;
      else
        for i: lane_t do
          if hold[i] < HOLD_MIN then hold[i] := hold[i] + 1; endif;
        endfor;
      endif;
    endif;
  else
    for l: lane_t do
      switch mode[l]
      case RUN:
        if request[l] then
          rel_enable[l] := false;
          sync_next[l] := false;
          mode[l] := HOLD;
          hold[l] := 1;
          captured[l] := false;
          undefine gap[l];
        endif;
      case HOLD:
        if hold[l] = HOLD_MIN & lmfc_next = 0 & !strip_ready[l] & !strip_request[l] then
          sync_next[l] := true;
          mode[l] := WAIT;
          undefine hold[l];
          since_rise[l] := 0;
        elsif hold[l] < HOLD_MIN then
          hold[l] := hold[l] + 1;
        endif;
      case WAIT:
        if request[l] | (at_s4 & captured[l] & !near(gap[l], gap_ref[l])) then
          if !request[l] then gap_error[l] := true; endif;
          sync_next[l] := false;
          mode[l] := HOLD;
          hold[l] := 1;
          undefine since_rise[l];
          captured[l] := false;
          undefine gap[l];
        elsif at_s4 & captured[l] then
          assert !captured_stale[l] "rejoin decision on data that SYNC~ cancelled";
          rel_enable[l] := true;
          mode[l] := RUN;
          undefine since_rise[l];
        endif;
      endswitch;
    endfor;
  endif;

  -- capture register, loaded at T = W+2 with d for cycle T
  for i: lane_t do
    if mode[i] = WAIT & sync_n[i] & strip_ready[i] & !captured[i] &
       (!CAPTURE_BLANKING | (ready_rise[i] & since_rise[i] >= 4 * P)) then
      captured[i] := true;
      captured_w[i] := true;
      captured_stale[i] := stale_data[i];
      d := (lmfc_next + P - rbd) % P;
      gap[i] := measured_gap(d);
    endif;
  endfor;

  -- partition release input registers and read side
  for i: lane_t do
    released_next[i] := enable_in[i] & ready[i] & (strobe_in | released[i]);
    if released_next[i] then
      if strobe_in then
        read_addr[i] := 0;
      else
        read_addr[i] := (read_addr[i] + 1) % P;
      endif;
    else
      undefine read_addr[i];
    endif;
  endfor;

  -- DR2: every lane released on this read of address 0 holds the same multiframe
  if strobe_in then
    for i: lane_t do
      for j: lane_t do
        if released_next[i] & released_next[j] then
          assert !isundefined(word0[i]) & !isundefined(word0[j]) "address 0 read before it was written";
          assert word0[i] = word0[j] "released lanes read different multiframes";
        endif;
      endfor;
    endfor;
  endif;

  -- transmitter and lane
  for i: lane_t do
    rise[i] := !sync_n[i] & sync_next[i];
    fall[i] := sync_n[i] & !sync_next[i];
  endfor;
  for i: lane_t do
    -- true SRAM-edge gap: edges from word 0 to the first read of address 0 after it
    if !isundefined(gap_count[i]) then
      gap_count[i] := gap_count[i] + 1;
      if strobe_in then
        true_gap[i] := gap_count[i];
        undefine gap_count[i];
      endif;
    endif;

    -- data already running
    write := ready[i];
    if ready[i] then
      write_addr[i] := (write_addr[i] + 1) % P;
      if write_addr[i] = 0 then
        write_frame[i] := (write_frame[i] + 1) % 4;
        word0[i] := write_frame[i];
      endif;
    endif;

    -- word 0 of the first data multiframe
    if !isundefined(stale[i]) then
      stale[i] := stale[i] - 1;
      if stale[i] = 0 then
        undefine stale[i];
        ready[i] := true;
        stale_data[i] := true;
        write := true;
        write_addr[i] := 0;
        write_frame[i] := stale_frame[i];
        word0[i] := stale_frame[i];
        gap_count[i] := 0;
        undefine true_gap[i];
        captured_w[i] := false;
        undefine stale_frame[i];
      endif;
    endif;
    if !isundefined(fresh[i]) then
      fresh[i] := fresh[i] - 1;
      if fresh[i] = 0 then
        undefine fresh[i];
        ready[i] := true;
        stale_data[i] := false;
        write := true;
        write_addr[i] := 0;
        write_frame[i] := fresh_frame[i];
        word0[i] := fresh_frame[i];
        gap_count[i] := 0;
        undefine true_gap[i];
        captured_w[i] := false;
        undefine fresh_frame[i];
      endif;
    endif;

    -- /K/ from the transmitter restarting reach the lane: back to CGS
    if !isundefined(kill[i]) then
      kill[i] := kill[i] - 1;
      if kill[i] = 0 then
        if isundefined(kill2[i]) then
          undefine kill[i];
        else
          kill[i] := kill2[i];
          undefine kill2[i];
        endif;
        failed[i] := false;
        ready[i] := false;
        write := false;
        undefine write_addr[i];
        undefine write_frame[i];
        undefine word0[i];
        stale_data[i] := false;
      endif;
    endif;

    -- transmitter restarts alone: /K/ reach the lane after its delay
    if event = LANES + 2 + i then
      events := events + 1;
      hit[i] := true;
      shift[i] := move - 1;
      kill[i] := lane_delay(i);
      if lmfc_next = 0 then
        fresh[i] := 5 * P + lane_delay(i);
        fresh_frame[i] := (frame + 1) % 4;
      else
        fresh[i] := 5 * P - lmfc_next + lane_delay(i);
        fresh_frame[i] := frame;
      endif;
    endif;

    -- link raises stat_sync_req: lane in FAIL ignores its input until fresh /K/
    if event = i then
      events := events + 1;
      hit[i] := true;
      shift[i] := move - 1;
      failed[i] := true;
      ready[i] := false;
      write := false;
      undefine write_addr[i];
      undefine write_frame[i];
      undefine word0[i];
      stale_data[i] := false;
      undefine fresh[i];
      undefine fresh_frame[i];
      undefine stale[i];
      undefine stale_frame[i];
    endif;

    -- SYNC~ falls: data already sent before the transmitter sees it still arrives
    if fall[i] then
      if !isundefined(fresh[i]) & !failed[i] & fresh[i] <= SYNC_DELAY + lane_delay(i) then
        stale[i] := fresh[i];
        stale_frame[i] := fresh_frame[i];
      endif;
      undefine fresh[i];
      undefine fresh_frame[i];
      if isundefined(kill[i]) then
        kill[i] := SYNC_DELAY + TX_RESPONSE + lane_delay(i);
      else
        assert isundefined(kill2[i]) "more than two /K/ bursts in flight";
        kill2[i] := SYNC_DELAY + TX_RESPONSE + lane_delay(i) - kill[i];
      endif;
    endif;
    if rise[i] then
      fresh[i] := word0_delay(i);
      fresh_frame[i] := (frame + 1) % 4;
    endif;

    -- C3: no read and write of one address at one edge
    if released_next[i] & write then
      assert read_addr[i] != write_addr[i] "read and write of one address at one edge";
    endif;
  endfor;

  -- registers
  for i: lane_t do
    ready_capture[i] := strip_ready[i];
    strip_ready[i] := ready_now[i];
    strip_request[i] := failed_now[i];
    sync_n[i] := sync_next[i];
    enable_in[i] := enable_now[i];
    released[i] := released_next[i];
    if released[i] then ever_released[i] := true; endif;
  endfor;
  strobe_in := strobe;
  strobe := (lmfc_next = rbd);
  if lmfc_next = 0 then frame := (frame + 1) % 4; endif;
  lmfc := lmfc_next;
endrule;
endruleset;


-- properties

invariant "measured gap equals the SRAM-edge gap"
  forall i: lane_t do
    (captured[i] & captured_w[i] & !isundefined(true_gap[i])) -> gap[i] = true_gap[i]
  endforall;

invariant "a running link keeps releasing while the other resyncs"
  forall i: lane_t do
    (ever_released[i] & !hit[i]) -> released[i]
  endforall;

invariant "a released lane reads within one word of its start-up gap"
  forall i: lane_t do
    (released[i] & !isundefined(gap_ref[i]) & !isundefined(true_gap[i])) -> near(true_gap[i], gap_ref[i])
  endforall;

invariant "start-up that the rule allows is accepted"
  !(allowed() & events = 0 & exists i: lane_t do gap_error[i] endexists);

liveness "every lane is released"
  all_released() | !allowed() | far_shift();
