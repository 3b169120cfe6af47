-- Link bring-up messages: transmitters, lane receivers, release and SYNC~ controllers

const
  LINKS: 2;
  P: 5;              -- ticks per multiframe, one tick stands for a group of cycles
  RBD: 2;            -- strobe phase
  LAT_MIN: 2;        -- transmitter to lane buffer write, in ticks
  LAT_MAX: 7;
  SYNC_DELAY: 1;     -- sync_n register to the transmitter
  HOLD_MIN: 3;       -- minimum SYNC~ low time, counted from the first whole tick
  BLANK: 4 * P;      -- capture blanking after SYNC~ rises
  CHAN: 5;
  EVENTS: 1;         -- per run: failed ILAS, error threshold, soft reset, transmitter or host restart

  -- Setting both to false gives the original release rules.
  CAPTURE_BLANKING: true;
  READY_FALL_RESYNC: true;

type
  link_t: 0..LINKS-1;
  phase_t: 0..P-1;
  gap_t: 1..P;
  frame_t: 0..3;
  epoch_t: 0..1;     -- data from two SYNC~ rises ago can't still be in flight
  lat_t: LAT_MIN..LAT_MAX;
  move_t: -1..2;
  due_t: 0..LAT_MAX;

  symbol_t: enum { K, R, RQ, A, D };
  status_t: enum { READY_UP, READY_DOWN, REQ_UP, REQ_DOWN };
  tx_state_t: enum { TX_CGS, TX_ILAS, TX_DATA };
  lane_state_t: enum { HUNT, CHECK, CGS, ILAS, DATA, FAIL };
  mode_t: enum { HOLD, WAIT, RUN };

  symbol_msg_t: record
    symbol: symbol_t;
    frame: frame_t;     -- D only
    epoch: epoch_t;     -- D only
    good: boolean;      -- RQ only: link configuration octets and checksum match
    due: due_t;
  end;

  sync_msg_t: record
    high: boolean;
    epoch: epoch_t;
    due: 0..SYNC_DELAY;
  end;

  status_msg_t: record
    status: status_t;
    wphase: phase_t;    -- READY_UP only
  end;

var
  -- LMFC, shared through SYSREF
  phase: phase_t;
  frame: frame_t;
  sysref_done: boolean;
  top_pending: boolean;
  tx_pending: array [link_t] of boolean;
  events: 0..EVENTS;

  -- channels
  lanes_in: array [link_t] of record count: 0..CHAN; entry: array [0..CHAN-1] of symbol_msg_t; end;
  sync_in: array [link_t] of record count: 0..3; entry: array [0..2] of sync_msg_t; end;
  status_in: array [link_t] of record count: 0..4; entry: array [0..3] of status_msg_t; end;

  -- transmitters
  lat: array [link_t] of lat_t;
  tx_aligned: array [link_t] of boolean;
  tx_sysref: array [link_t] of boolean;
  tx_state: array [link_t] of tx_state_t;
  tx_sync: array [link_t] of boolean;
  tx_epoch: array [link_t] of epoch_t;
  tx_count: array [link_t] of 0..4;

  -- lane receivers and partitions
  lane_state: array [link_t] of lane_state_t;
  lane_reset: array [link_t] of boolean;
  lane_count: array [link_t] of 0..4;
  lane_open: array [link_t] of boolean;
  lane_ready: array [link_t] of boolean;
  buffer_frame: array [link_t] of frame_t;
  buffer_epoch: array [link_t] of epoch_t;
  wphase: array [link_t] of phase_t;
  sent_ready: array [link_t] of boolean;
  sent_request: array [link_t] of boolean;
  released: array [link_t] of boolean;

  -- top
  aligned: boolean;
  running: boolean;
  mode: array [link_t] of mode_t;
  sync_n: array [link_t] of boolean;
  epoch: array [link_t] of epoch_t;
  hold: array [link_t] of 0..HOLD_MIN;
  since_rise: array [link_t] of 0..BLANK;
  ready_seen: array [link_t] of boolean;
  request_seen: array [link_t] of boolean;
  captured: array [link_t] of boolean;
  gap: array [link_t] of gap_t;
  gap_ref: array [link_t] of gap_t;
  gap_error: array [link_t] of boolean;
  rel_enable: array [link_t] of boolean;

  -- observers
  latency_ref: frame_t;
  ever_released: array [link_t] of boolean;
  hit: array [link_t] of boolean;
  moved_far: array [link_t] of boolean;
  ilas_failed: array [link_t] of boolean;
  startup_ok: boolean;


function gap_of(w: phase_t): gap_t;
begin
  return ((RBD - w - 1 + 2 * P) % P) + 1;
end;

function near(a: gap_t; b: gap_t): boolean;
begin
  return a <= b + 1 & b <= a + 1;
end;

-- Start-up can succeed when one strobe reads the first word 0 of every lane,
-- each with a gap in [2, P-2]. Word 0 is written 4P + lat ticks after the
-- LMFC boundary on which every transmitter starts its ILAS.
function allowed(): boolean;
var g: gap_t; read: array [link_t] of 0..8*P;
begin
  for l: link_t do
    g := gap_of(lat[l] % P);
    if g < 2 | g > P - 2 then return false; endif;
    read[l] := 4 * P + lat[l] + g;
  endfor;
  for l: link_t do
    if read[l] != read[0] then return false; endif;
  endfor;
  return true;
end;

procedure send_symbol(l: link_t; s: symbol_t; f: frame_t; e: epoch_t; good: boolean);
var n: 0..CHAN;
begin
  n := lanes_in[l].count;
  assert n < CHAN "lane channel overflow";
  lanes_in[l].entry[n].symbol := s;
  lanes_in[l].entry[n].due := lat[l];

  -- a shorter lane delay after a relock must not let a symbol overtake the one before it
  if n > 0 & lanes_in[l].entry[n - 1].due > lat[l] then
    lanes_in[l].entry[n].due := lanes_in[l].entry[n - 1].due;
  endif;
  if s = D then
    lanes_in[l].entry[n].frame := f;
    lanes_in[l].entry[n].epoch := e;
  endif;
  if s = RQ then
    lanes_in[l].entry[n].good := good;
  endif;
  lanes_in[l].count := n + 1;
end;

procedure send_sync(l: link_t; high: boolean);
var n: 0..3;
begin
  n := sync_in[l].count;
  assert n < 3 "SYNC~ channel overflow";
  sync_in[l].entry[n].high := high;
  sync_in[l].entry[n].due := SYNC_DELAY;
  if high then sync_in[l].entry[n].epoch := epoch[l]; endif;
  sync_in[l].count := n + 1;
end;

procedure send_status(l: link_t; s: status_t);
var n: 0..4;
begin
  n := status_in[l].count;
  assert n < 4 "status channel overflow";
  status_in[l].entry[n].status := s;
  if s = READY_UP then status_in[l].entry[n].wphase := wphase[l]; endif;
  status_in[l].count := n + 1;
end;

-- stat_ready and stat_sync_req changes go to the top as messages
procedure update_status(l: link_t);
var request: boolean;
begin
  request := lane_reset[l] | lane_state[l] = HUNT | lane_state[l] = CHECK | lane_state[l] = FAIL;
  if lane_ready[l] != sent_ready[l] then
    if lane_ready[l] then send_status(l, READY_UP); else send_status(l, READY_DOWN); endif;
    sent_ready[l] := lane_ready[l];
  endif;
  if request != sent_request[l] then
    if request then send_status(l, REQ_UP); else send_status(l, REQ_DOWN); endif;
    sent_request[l] := request;
  endif;
end;

procedure lane_unready(l: link_t);
begin
  lane_ready[l] := false;
  released[l] := false;
  undefine buffer_frame[l];
  undefine buffer_epoch[l];
  undefine wphase[l];
end;

procedure lane_to(l: link_t; s: lane_state_t);
begin
  lane_state[l] := s;
  if s = ILAS then
    lane_count[l] := 0;
    lane_open[l] := true;
  else
    undefine lane_count[l];
    undefine lane_open[l];
  endif;
end;

procedure move_lane(l: link_t; move: move_t);
begin
  if lat[l] + move < LAT_MIN | lat[l] + move > LAT_MAX then
    return;
  endif;
  lat[l] := lat[l] + move;
  if move > 1 then moved_far[l] := true; endif;
  if move != 0 then startup_ok := false; endif;
end;

-- top: SYNC~ low and captures cleared
procedure hold_link(l: link_t);
begin
  if sync_n[l] then send_sync(l, false); endif;
  sync_n[l] := false;
  mode[l] := HOLD;
  hold[l] := 0;
  undefine since_rise[l];
  captured[l] := false;
  undefine gap[l];
  rel_enable[l] := false;
  released[l] := false;
end;

-- a sync request (stat_sync_req, or stat_ready falling on a captured or running lane)
procedure sync_request(l: link_t);
begin
  if !running then
    if mode[l] = WAIT then
      for k: link_t do hold_link(k); endfor;
    endif;
  elsif mode[l] != HOLD then
    hold_link(l);
  endif;
end;


ruleset lat0: lat_t; lat1: lat_t do
startstate "start"
  -- The links are alike, so lat0 <= lat1 covers every pair. Other pairs fold onto equal latencies.
  if lat0 <= lat1 then
    lat[0] := lat0;
    lat[1] := lat1;
  else
    lat[0] := lat1;
    lat[1] := lat1;
  endif;
  phase := 0;
  frame := 0;
  sysref_done := false;
  top_pending := true;
  events := 0;
  aligned := false;
  running := false;
  undefine latency_ref;
  startup_ok := false;
  for l: link_t do
    tx_pending[l] := true;
    lanes_in[l].count := 0;
    undefine lanes_in[l].entry;
    sync_in[l].count := 0;
    undefine sync_in[l].entry;
    status_in[l].count := 0;
    undefine status_in[l].entry;

    tx_aligned[l] := false;
    tx_sysref[l] := false;
    tx_state[l] := TX_CGS;
    tx_sync[l] := false;
    undefine tx_epoch[l];
    undefine tx_count[l];

    lane_state[l] := HUNT;
    lane_reset[l] := false;
    undefine lane_count[l];
    undefine lane_open[l];
    lane_ready[l] := false;
    undefine buffer_frame[l];
    undefine buffer_epoch[l];
    undefine wphase[l];
    sent_ready[l] := false;
    sent_request[l] := true;
    released[l] := false;

    mode[l] := HOLD;
    sync_n[l] := false;
    epoch[l] := 0;
    hold[l] := 0;
    undefine since_rise[l];
    ready_seen[l] := false;
    request_seen[l] := true;
    captured[l] := false;
    undefine gap[l];
    undefine gap_ref[l];
    gap_error[l] := false;
    rel_enable[l] := false;

    ever_released[l] := false;
    hit[l] := false;
    moved_far[l] := false;
    ilas_failed[l] := false;
  endfor;
endstartstate;
endruleset;


-- time

rule "tick"
  !top_pending &
  forall l: link_t do
    !tx_pending[l] & !tx_sysref[l] & status_in[l].count = 0 &
    (lanes_in[l].count = 0 | lanes_in[l].entry[0].due > 0) &
    (sync_in[l].count = 0 | sync_in[l].entry[0].due > 0)
  endforall
==>
begin
  phase := (phase + 1) % P;
  if phase = 0 then frame := (frame + 1) % 4; endif;
  top_pending := true;
  for l: link_t do
    tx_pending[l] := true;
    for n: 0..CHAN-1 do
      if n < lanes_in[l].count then
        assert lanes_in[l].entry[n].due > 0 "symbol due behind a later one";
        lanes_in[l].entry[n].due := lanes_in[l].entry[n].due - 1;
      endif;
    endfor;
    for n: 0..2 do
      if n < sync_in[l].count then
        sync_in[l].entry[n].due := sync_in[l].entry[n].due - 1;
      endif;
    endfor;

    -- soft reset is one tick long
    if lane_reset[l] then
      lane_reset[l] := false;
      lane_to(l, HUNT);
      update_status(l);
    endif;
  endfor;
endrule;

rule "sysref"
  !sysref_done
==>
begin
  sysref_done := true;
  aligned := true;
  for l: link_t do
    tx_sysref[l] := true;
  endfor;
endrule;


-- transmitters

ruleset l: link_t do
rule "transmitter sysref"
  tx_sysref[l]
==>
begin
  tx_sysref[l] := false;
  tx_aligned[l] := true;
endrule;
endruleset;

ruleset l: link_t; bad: boolean do
rule "transmitter step"
  tx_pending[l] &
  (!bad | (events < EVENTS & phase = 0 & tx_state[l] = TX_ILAS & tx_count[l] = 1))
==>
begin
  tx_pending[l] := false;
  if bad then
    events := events + 1;
    hit[l] := true;
  endif;

  -- LMFC boundary
  if phase = 0 then
    switch tx_state[l]
    case TX_CGS:
      if tx_sync[l] & tx_aligned[l] then
        send_symbol(l, R, 0, 0, true);
        tx_state[l] := TX_ILAS;
        tx_count[l] := 0;
      else
        send_symbol(l, K, 0, 0, true);
      endif;
    case TX_ILAS:
      if tx_count[l] = 4 then
        send_symbol(l, D, frame, tx_epoch[l], true);
        tx_state[l] := TX_DATA;
        undefine tx_count[l];
      elsif tx_count[l] = 1 then
        send_symbol(l, RQ, 0, 0, !bad);
      else
        send_symbol(l, R, 0, 0, true);
      endif;
    case TX_DATA:
      send_symbol(l, D, frame, tx_epoch[l], true);
    endswitch;
  endif;

  -- last octet of an ILAS multiframe
  if phase = P - 1 & tx_state[l] = TX_ILAS & tx_count[l] < 4 then
    send_symbol(l, A, 0, 0, true);
    tx_count[l] := tx_count[l] + 1;
  endif;
endrule;
endruleset;

ruleset l: link_t do
rule "transmitter receives SYNC~"
  sync_in[l].count > 0 & sync_in[l].entry[0].due = 0
==>
var high: boolean; e: epoch_t;
begin
  high := sync_in[l].entry[0].high;
  if high then e := sync_in[l].entry[0].epoch; endif;
  sync_in[l].entry[0] := sync_in[l].entry[1];
  sync_in[l].entry[1] := sync_in[l].entry[2];
  undefine sync_in[l].entry[2];
  sync_in[l].count := sync_in[l].count - 1;

  if high then
    if tx_state[l] != TX_CGS | tx_sync[l] | !tx_aligned[l] then
      error "transmitter: SYNC~ rise it does not expect";
    endif;
    tx_sync[l] := true;
    tx_epoch[l] := e;
  else
    if !tx_sync[l] then
      error "transmitter: SYNC~ fall it does not expect";
    endif;
    tx_sync[l] := false;
    undefine tx_epoch[l];
    if tx_state[l] != TX_CGS then
      tx_state[l] := TX_CGS;
      undefine tx_count[l];
      send_symbol(l, K, 0, 0, true);
    endif;
  endif;
endrule;
endruleset;


-- lane receivers

ruleset l: link_t do
rule "lane receives a symbol"
  lanes_in[l].count > 0 & lanes_in[l].entry[0].due = 0
==>
var m: symbol_msg_t;
begin
  m := lanes_in[l].entry[0];
  for n: 0..CHAN-2 do
    lanes_in[l].entry[n] := lanes_in[l].entry[n + 1];
  endfor;
  undefine lanes_in[l].entry[CHAN - 1];
  lanes_in[l].count := lanes_in[l].count - 1;

  if !lane_reset[l] then
    switch lane_state[l]
    case HUNT:
      if m.symbol = K then lane_to(l, CHECK); endif;

    case CHECK:
      if m.symbol = K then lane_to(l, CGS); endif;

    case CGS:
      switch m.symbol
      case K:
      case R:
        lane_to(l, ILAS);
      else
        error "lane in CGS: symbol it does not expect";
      endswitch;

    case ILAS:
      switch m.symbol
      case K:
        lane_to(l, CGS);
      case A:
        if !lane_open[l] then error "lane in ILAS: /A/ outside a multiframe"; endif;
        lane_count[l] := lane_count[l] + 1;
        lane_open[l] := false;
      case R:
        if lane_open[l] | lane_count[l] < 2 | lane_count[l] > 3 then
          error "lane in ILAS: /R/ out of place";
        endif;
        lane_open[l] := true;
      case RQ:
        if lane_open[l] | lane_count[l] != 1 then
          error "lane in ILAS: /Q/ out of place";
        endif;
        if m.good then
          lane_open[l] := true;
        else
          ilas_failed[l] := true;
          lane_to(l, FAIL);
        endif;
      case D:
        if lane_open[l] | lane_count[l] != 4 then
          error "lane in ILAS: data before the end of the ILAS";
        endif;
        ilas_failed[l] := false;
        lane_to(l, DATA);
        lane_ready[l] := true;
        buffer_frame[l] := m.frame;
        buffer_epoch[l] := m.epoch;
        wphase[l] := phase;
      endswitch;

    case DATA:
      switch m.symbol
      case K:
        lane_to(l, CGS);
        lane_unready(l);
      case D:
        if m.frame != (buffer_frame[l] + 1) % 4 | m.epoch != buffer_epoch[l] then
          error "lane in DATA: data multiframes out of order";
        endif;
        buffer_frame[l] := m.frame;
        wphase[l] := phase;
      else
        error "lane in DATA: symbol it does not expect";
      endswitch;

    case FAIL:
      if m.symbol = K then lane_to(l, CGS); endif;
    endswitch;
    update_status(l);
  endif;
endrule;
endruleset;


-- faults

ruleset l: link_t; move: move_t do
rule "link soft reset"
  events < EVENTS
==>
begin
  events := events + 1;
  hit[l] := true;
  lane_reset[l] := true;
  lane_to(l, HUNT);
  lane_unready(l);
  move_lane(l, move);
  update_status(l);
endrule;

rule "error threshold"
  events < EVENTS & lane_state[l] = DATA & !lane_reset[l]
==>
begin
  events := events + 1;
  hit[l] := true;
  lane_to(l, FAIL);
  lane_unready(l);
  move_lane(l, move);
  update_status(l);
endrule;

-- The transmitter sends /K/ on its own and starts a new ILAS on its next LMFC
-- boundary. The lane delay moves only after the /K/, as the relock follows them.
rule "transmitter restart"
  events < EVENTS & tx_state[l] = TX_DATA & tx_sync[l]
==>
begin
  events := events + 1;
  hit[l] := true;
  tx_state[l] := TX_CGS;
  send_symbol(l, K, 0, 0, true);
  move_lane(l, move);
endrule;
endruleset;


-- the host writes the restart bit
rule "host restart"
  events < EVENTS
==>
begin
  events := events + 1;
  running := false;
  undefine latency_ref;
  for l: link_t do
    hit[l] := true;
    undefine gap_ref[l];
    hold_link(l);
  endfor;
endrule;


-- top: status from the links

ruleset l: link_t do
rule "top receives status"
  status_in[l].count > 0
==>
var s: status_msg_t;
begin
  s := status_in[l].entry[0];
  for n: 0..2 do
    status_in[l].entry[n] := status_in[l].entry[n + 1];
  endfor;
  undefine status_in[l].entry[3];
  status_in[l].count := status_in[l].count - 1;

  switch s.status
  case READY_UP:
    if ready_seen[l] then error "top: stat_ready rise it does not expect"; endif;
    ready_seen[l] := true;
    -- a rise inside the blanking comes from data that an earlier SYNC~ fall cancelled
    if mode[l] = WAIT & !captured[l] & (!CAPTURE_BLANKING | since_rise[l] >= BLANK) then
      captured[l] := true;
      gap[l] := gap_of(s.wphase);
    endif;
  case READY_DOWN:
    if !ready_seen[l] then error "top: stat_ready fall it does not expect"; endif;
    ready_seen[l] := false;
    if READY_FALL_RESYNC & (captured[l] | mode[l] = RUN) then
      sync_request(l);
    endif;
  case REQ_UP:
    if request_seen[l] then error "top: stat_sync_req rise it does not expect"; endif;
    request_seen[l] := true;
    sync_request(l);
  case REQ_DOWN:
    if !request_seen[l] then error "top: stat_sync_req fall it does not expect"; endif;
    request_seen[l] := false;
  endswitch;
endrule;
endruleset;


-- top: release and SYNC~ controllers, once per tick

rule "top step"
  top_pending
==>
var accept: boolean; idle: boolean;
begin
  top_pending := false;
  for l: link_t do
    if mode[l] = HOLD & hold[l] < HOLD_MIN then hold[l] := hold[l] + 1; endif;
    if mode[l] = WAIT & since_rise[l] < BLANK then since_rise[l] := since_rise[l] + 1; endif;
  endfor;

  -- strobe: partitions release, then the decision for the next strobe
  if phase = RBD then
    for l: link_t do
      released[l] := rel_enable[l] & lane_ready[l];
      if released[l] then
        assert gap_of(wphase[l]) != P "read and write of one address at one edge";
        assert buffer_epoch[l] = epoch[l] "released data launched before the last SYNC~ rise";
        if isundefined(latency_ref) then
          latency_ref := (frame + 4 - buffer_frame[l]) % 4;
        endif;
        assert (frame + 4 - buffer_frame[l]) % 4 = latency_ref "released lane at another latency";
        ever_released[l] := true;
      endif;
    endfor;
    for l: link_t do
      for k: link_t do
        if released[l] & released[k] then
          assert buffer_frame[l] = buffer_frame[k] "released lanes read different multiframes";
        endif;
      endfor;
    endfor;

    if !running then
      if mode[0] = WAIT & exists l: link_t do captured[l] endexists then
        accept := true;
        for l: link_t do
          if !captured[l] | gap[l] < 2 | gap[l] > P - 2 then
            assert !startup_ok | hit[l] "start-up gap error on a lane that is not at fault";
            accept := false;
            gap_error[l] := true;
          endif;
        endfor;
        if accept then
          running := true;
          for l: link_t do
            gap_ref[l] := gap[l];
            rel_enable[l] := true;
            mode[l] := RUN;
            undefine since_rise[l];
          endfor;
        else
          for l: link_t do hold_link(l); endfor;
        endif;
      endif;
    else
      for l: link_t do
        if mode[l] = WAIT & captured[l] then
          if near(gap[l], gap_ref[l]) then
            rel_enable[l] := true;
            mode[l] := RUN;
            undefine since_rise[l];
          else
            assert moved_far[l] "rejoin rejected with the lane delay moved by one word or less";
            gap_error[l] := true;
            hold_link(l);
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- SYNC~ rises on LMFC 0, for every link together until the first release
  if phase = 0 & aligned then
    if !running then
      idle := true;
      for l: link_t do
        if mode[l] != HOLD | hold[l] < HOLD_MIN | request_seen[l] | ready_seen[l] then
          idle := false;
        endif;
      endfor;
      if idle then
        startup_ok := allowed();
        for l: link_t do
          epoch[l] := (epoch[l] + 1) % 2;
          sync_n[l] := true;
          send_sync(l, true);
          mode[l] := WAIT;
          undefine hold[l];
          since_rise[l] := 0;
        endfor;
      endif;
    else
      for l: link_t do
        if mode[l] = HOLD & hold[l] = HOLD_MIN & !request_seen[l] & !ready_seen[l] then
          epoch[l] := (epoch[l] + 1) % 2;
          sync_n[l] := true;
          send_sync(l, true);
          mode[l] := WAIT;
          undefine hold[l];
          since_rise[l] := 0;
        endif;
      endfor;
    endif;
  endif;
endrule;


-- properties

invariant "one controller owns SYNC~ until the first release"
  running | forall l: link_t do mode[l] = mode[0] endforall;

invariant "SYNC~ is high exactly outside HOLD"
  forall l: link_t do sync_n[l] = (mode[l] != HOLD) endforall;

invariant "a released lane reads within one word of its start-up gap"
  forall l: link_t do
    released[l] -> near(gap_of(wphase[l]), gap_ref[l])
  endforall;

invariant "a running link keeps releasing while the other resyncs"
  forall l: link_t do
    (ever_released[l] & !hit[l]) -> released[l]
  endforall;

invariant "a link that failed ILAS is not released"
  forall l: link_t do
    ilas_failed[l] -> !released[l] & !rel_enable[l]
  endforall;

liveness "every link is released"
  !allowed() | forall l: link_t do released[l] | moved_far[l] endforall;
