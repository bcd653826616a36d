-- Satinwood-FCP credit protocol

const
  -- sizes
  LANES : 2;
  POOL : 2;
  DESC_DEPTH : 2;
  WINDOW : 2;
  ALLOT_0 : 2;
  ALLOT_1 : 1;
  REQ_DEPTH : 3;
  WIRE_DEPTH : 3;
  FRAME_FIFO_DEPTH : 2;
  COUNT_MAX : 7;
  DOMAIN_RESETS : true;

  -- specification changes, false models the text as written
  LOGIN_ZERO : true;
  GRANT_HOLD : true;
  EPOCH_COPY : true;
  WITHDRAW_OFFER : true;
  PORT_ACK_HOLD : true;
  FULL_STALL : true;
  DONE_SPACING : true;
  TIMEOUT_RESET : true;

type
  lane_t : 0..LANES-1;
  count_t : 0..COUNT_MAX;
  window_t : 0..WINDOW-1;
  port_state_t : enum { ACTIVE, LR_SENT, LR_RECEIVED };

  wire_kind_t : enum { W_FRAME, W_BB_SCS, W_VC_RDY, W_BB_SCR, W_LR, W_LRR, W_IDLE };
  wire_message_t : record
    kind : wire_kind_t;
    lane : lane_t;
    lost : window_t;
  end;
  wire_t : record
    count : 0..WIRE_DEPTH;
    entry : array [0..WIRE_DEPTH-1] of wire_message_t;
  end;

  fifo_kind_t : enum { F_FRAME, F_BB_SCS, F_LR_DONE };
  fifo_entry_t : record
    kind : fifo_kind_t;
    lane : lane_t;
    lost : window_t;
    epoch : boolean;
  end;
  frame_fifo_t : record
    count : 0..FRAME_FIFO_DEPTH;
    entry : array [0..FRAME_FIFO_DEPTH-1] of fifo_entry_t;
  end;

  request_t : record
    epoch : boolean;
    lane : lane_t;
  end;
  request_fifo_t : record
    count : 0..REQ_DEPTH;
    entry : array [0..REQ_DEPTH-1] of request_t;
  end;

  offer_t : enum { NO_OFFER, OFFER_VC_RDY, OFFER_BB_SCR };

  -- lost counts are checking state only, the hardware has none
  partner_t : record
    state : port_state_t;
    credit : array [lane_t] of count_t;
    sent : array [lane_t] of window_t;
    ready_count : array [lane_t] of window_t;
    frames_lost : array [lane_t] of window_t;
  end;

  link_t : record
    port : port_state_t;
    epoch : boolean;
    offer : offer_t;
    offer_lane : lane_t;
    taken : array [lane_t] of window_t;
    scr_owed : array [lane_t] of boolean;
    ready_lost : array [lane_t] of window_t;
  end;

  core_t : record
    granted : array [lane_t] of count_t;
    held : array [lane_t] of count_t;
    scs_count : array [lane_t] of window_t;
    allot : array [lane_t] of count_t;
    enable : array [lane_t] of boolean;
    epoch : boolean;
    lr_req : boolean;
    loaded : boolean;
  end;

var
  partner : partner_t;

  -- partner to block, and block to partner
  up : wire_t;
  down : wire_t;
  link : link_t;
  frames : frame_fifo_t;
  requests : request_fifo_t;
  core : core_t;

  -- losses, domain resets and Link Resets started by the partner are allowed
  faults : boolean;

  -- a domain reset has happened since the last Link Reset marker
  broken : boolean;

-- Configuration

function allot_config(i : lane_t) : count_t;
begin
  if i = 0 then
    return ALLOT_0;
  else
    return ALLOT_1;
  endif;
end;

function login_credit(i : lane_t) : count_t;
begin
  if LOGIN_ZERO then
    return 0;
  else
    return allot_config(i);
  endif;
end;

-- Wires

function message(kind : wire_kind_t) : wire_message_t;
var m : wire_message_t;
begin
  undefine m;
  m.kind := kind;
  return m;
end;

function lane_message(kind : wire_kind_t; i : lane_t) : wire_message_t;
var m : wire_message_t;
begin
  m := message(kind);
  m.lane := i;
  return m;
end;

procedure wire_push(var w : wire_t; m : wire_message_t);
begin
  assert w.count < WIRE_DEPTH "wire overflow";
  w.entry[w.count] := m;
  w.count := w.count + 1;
end;

procedure wire_pop(var w : wire_t);
begin
  for k := 0 to WIRE_DEPTH - 2 do
    if k + 1 < w.count then
      w.entry[k] := w.entry[k + 1];
    endif;
  end;
  w.count := w.count - 1;
  undefine w.entry[w.count];
end;

function wire_room(w : wire_t; needed : 0..2) : boolean;
begin
  return w.count + needed <= WIRE_DEPTH;
end;

-- Frame FIFO

procedure fifo_push(kind : fifo_kind_t; i : lane_t; lost : window_t; lane_valid : boolean);
var e : fifo_entry_t;
begin
  assert frames.count < FRAME_FIFO_DEPTH "frame FIFO overflow";
  undefine e;
  e.kind := kind;
  if lane_valid then
    e.lane := i;
  endif;
  if kind = F_BB_SCS then
    e.lost := lost;
  endif;
  if kind = F_LR_DONE then
    e.epoch := link.epoch;
  endif;
  frames.entry[frames.count] := e;
  frames.count := frames.count + 1;
end;

procedure fifo_pop();
begin
  for k := 0 to FRAME_FIFO_DEPTH - 2 do
    if k + 1 < frames.count then
      frames.entry[k] := frames.entry[k + 1];
    endif;
  end;
  frames.count := frames.count - 1;
  undefine frames.entry[frames.count];
end;

procedure fifo_clear();
begin
  undefine frames;
  frames.count := 0;
end;

-- Request FIFO

procedure request_push(i : lane_t);
begin
  assert requests.count < REQ_DEPTH "credit request FIFO overflow";
  requests.entry[requests.count].epoch := core.epoch;
  requests.entry[requests.count].lane := i;
  requests.count := requests.count + 1;
end;

procedure request_pop();
begin
  for k := 0 to REQ_DEPTH - 2 do
    if k + 1 < requests.count then
      requests.entry[k] := requests.entry[k + 1];
    endif;
  end;
  requests.count := requests.count - 1;
  undefine requests.entry[requests.count];
end;

procedure request_clear();
begin
  undefine requests;
  requests.count := 0;
end;

-- Counts

function held_total() : 0..COUNT_MAX * LANES;
var sum : 0..COUNT_MAX * LANES;
begin
  sum := 0;
  for i : lane_t do
    sum := sum + core.held[i];
  end;
  return sum;
end;

function credit_total() : 0..2 * COUNT_MAX * LANES;
var sum : 0..2 * COUNT_MAX * LANES;
begin
  sum := 0;
  for i : lane_t do
    sum := sum + core.granted[i] + core.held[i];
  end;
  return sum;
end;

function wire_count(w : wire_t; kind : wire_kind_t; i : lane_t) : 0..WIRE_DEPTH;
var n : 0..WIRE_DEPTH;
begin
  n := 0;
  for k := 0 to WIRE_DEPTH - 1 do
    if k < w.count then
      if w.entry[k].kind = kind then
        if w.entry[k].lane = i then
          n := n + 1;
        endif;
      endif;
    endif;
  end;
  return n;
end;

function wire_lost(w : wire_t; kind : wire_kind_t; i : lane_t) : 0..WIRE_DEPTH * WINDOW;
var n : 0..WIRE_DEPTH * WINDOW;
begin
  n := 0;
  for k := 0 to WIRE_DEPTH - 1 do
    if k < w.count then
      if w.entry[k].kind = kind then
        if w.entry[k].lane = i then
          n := n + w.entry[k].lost;
        endif;
      endif;
    endif;
  end;
  return n;
end;

function wire_has_link_reset(w : wire_t) : boolean;
begin
  for k := 0 to WIRE_DEPTH - 1 do
    if k < w.count then
      if w.entry[k].kind = W_LR | w.entry[k].kind = W_LRR | w.entry[k].kind = W_IDLE then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function fifo_frames(i : lane_t) : 0..FRAME_FIFO_DEPTH;
var n : 0..FRAME_FIFO_DEPTH;
begin
  n := 0;
  for k := 0 to FRAME_FIFO_DEPTH - 1 do
    if k < frames.count then
      if frames.entry[k].kind = F_FRAME then
        if frames.entry[k].lane = i then
          n := n + 1;
        endif;
      endif;
    endif;
  end;
  return n;
end;

function fifo_lost(i : lane_t) : 0..FRAME_FIFO_DEPTH * WINDOW;
var n : 0..FRAME_FIFO_DEPTH * WINDOW;
begin
  n := 0;
  for k := 0 to FRAME_FIFO_DEPTH - 1 do
    if k < frames.count then
      if frames.entry[k].kind = F_BB_SCS then
        if frames.entry[k].lane = i then
          n := n + frames.entry[k].lost;
        endif;
      endif;
    endif;
  end;
  return n;
end;

function fifo_has_frame() : boolean;
begin
  for k := 0 to FRAME_FIFO_DEPTH - 1 do
    if k < frames.count then
      if frames.entry[k].kind = F_FRAME then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function fifo_has_marker() : boolean;
begin
  for k := 0 to FRAME_FIFO_DEPTH - 1 do
    if k < frames.count then
      if frames.entry[k].kind = F_LR_DONE then
        return true;
      endif;
    endif;
  end;
  return false;
end;

function live_requests(i : lane_t) : 0..REQ_DEPTH;
var n : 0..REQ_DEPTH;
begin
  n := 0;
  for k := 0 to REQ_DEPTH - 1 do
    if k < requests.count then
      if requests.entry[k].lane = i & requests.entry[k].epoch = link.epoch then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function offered_ready(i : lane_t) : 0..1;
begin
  if link.offer = OFFER_VC_RDY then
    if link.offer_lane = i then
      return 1;
    endif;
  endif;
  return 0;
end;

-- frames and credits the partner can still spend on lane i
function partner_claim(i : lane_t) : 0..COUNT_MAX + 2 * WIRE_DEPTH;
begin
  return partner.credit[i] + wire_count(up, W_FRAME, i) + fifo_frames(i);
end;

-- credit of lane i as the partner will see it once every loss is recovered
function partner_view(i : lane_t) : 0..63;
begin
  return partner_claim(i)
       + partner.frames_lost[i] + wire_lost(up, W_BB_SCS, i) + fifo_lost(i)
       + live_requests(i) + offered_ready(i) + wire_count(down, W_VC_RDY, i)
       + link.ready_lost[i] + wire_lost(down, W_BB_SCR, i);
end;

function partner_total() : 0..COUNT_MAX * LANES;
var sum : 0..COUNT_MAX * LANES;
begin
  sum := 0;
  for i : lane_t do
    sum := sum + partner.credit[i];
  end;
  return sum;
end;

function steady() : boolean;
begin
  return !broken
       & partner.state = ACTIVE & link.port = ACTIVE
       & !wire_has_link_reset(up) & !wire_has_link_reset(down)
       & !fifo_has_marker()
       & core.epoch = link.epoch;
end;

function lnk_reset_req() : boolean;
begin
  return core.lr_req & core.loaded & held_total() = 0 & !fifo_has_frame();
end;

function grant_allowed(i : lane_t) : boolean;
begin
  return core.granted[i] + core.held[i] < core.allot[i] & credit_total() < POOL
       & (!GRANT_HOLD | !core.lr_req)
       & (!FULL_STALL | requests.count < REQ_DEPTH);
end;

-- the partner has waited for credit on lane i and nothing is on its way
function lane_starved(i : lane_t) : boolean;
begin
  return core.allot[i] > 0 & partner_claim(i) = 0 & held_total() = 0 & !grant_allowed(i)
       & live_requests(i) = 0 & offered_ready(i) = 0 & !link.scr_owed[i]
       & wire_count(down, W_VC_RDY, i) = 0 & wire_count(down, W_BB_SCR, i) = 0
       & wire_count(up, W_BB_SCS, i) = 0;
end;

-- Partner

procedure partner_count_frame(i : lane_t);
var m : wire_message_t;
begin
  if partner.sent[i] = WINDOW - 1 then
    partner.sent[i] := 0;
    m := lane_message(W_BB_SCS, i);
    m.lost := partner.frames_lost[i];
    wire_push(up, m);
    partner.frames_lost[i] := 0;
  else
    partner.sent[i] := partner.sent[i] + 1;
  endif;
end;

function scs_room(i : lane_t) : 0..1;
begin
  if partner.sent[i] = WINDOW - 1 then
    return 1;
  endif;
  return 0;
end;

procedure partner_complete();
begin
  partner.state := ACTIVE;
  for i : lane_t do
    partner.credit[i] := login_credit(i);
    partner.sent[i] := 0;
    partner.ready_count[i] := 0;
    partner.frames_lost[i] := 0;
  end;
end;

ruleset i : lane_t do

  rule "partner sends a frame"
    partner.state = ACTIVE & partner.credit[i] > 0 & wire_room(up, 1 + scs_room(i))
  ==>
  begin
    partner.credit[i] := partner.credit[i] - 1;
    wire_push(up, lane_message(W_FRAME, i));
    partner_count_frame(i);
  end;

  -- keep fewer than WINDOW losses in one BB_SCs window, the most BB_SC can recover
  rule "partner sends a frame that the link loses"
    faults & partner.state = ACTIVE & partner.credit[i] > 0
    & partner.frames_lost[i] < WINDOW - 1 & wire_room(up, scs_room(i))
  ==>
  begin
    partner.credit[i] := partner.credit[i] - 1;
    partner.frames_lost[i] := partner.frames_lost[i] + 1;
    partner_count_frame(i);
  end;

end;

rule "partner starts a Link Reset"
  faults & partner.state = ACTIVE & wire_room(up, 1)
==>
begin
  partner.state := LR_SENT;
  wire_push(up, message(W_LR));
end;

-- stands for the partner's credit time-out, long enough that only lost credit trips it
rule "partner starts a Link Reset after a credit time-out"
  TIMEOUT_RESET & partner.state = ACTIVE & wire_room(up, 1)
  & (exists i : lane_t do lane_starved(i) end)
==>
begin
  partner.state := LR_SENT;
  wire_push(up, message(W_LR));
end;

rule "partner receives from the link"
  down.count > 0
  & ((down.entry[0].kind != W_LR & down.entry[0].kind != W_LRR) | wire_room(up, 1))
==>
var m : wire_message_t;
var recovered : window_t;
begin
  m := down.entry[0];
  wire_pop(down);
  switch m.kind
  case W_VC_RDY:
    partner.credit[m.lane] := partner.credit[m.lane] + 1;
    partner.ready_count[m.lane] := (partner.ready_count[m.lane] + 1) % WINDOW;
  case W_BB_SCR:
    recovered := (WINDOW - partner.ready_count[m.lane]) % WINDOW;
    assert broken | recovered = m.lost "BB_SCr recovers a wrong number of credits";
    partner.credit[m.lane] := partner.credit[m.lane] + recovered;
    partner.ready_count[m.lane] := 0;
  case W_LR:
    if partner.state = LR_RECEIVED then
      error "partner receives LR while answering one";
    endif;
    partner.state := LR_RECEIVED;
    wire_push(up, message(W_LRR));
  case W_LRR:
    if partner.state = ACTIVE then
      error "partner receives LRR without a Link Reset";
    endif;
    partner_complete();
    wire_push(up, message(W_IDLE));
  case W_IDLE:
    -- an IDLE left from crossed Link Resets is fill, as in ACTIVE
    if partner.state = LR_RECEIVED then
      partner_complete();
    endif;
  else
    error "partner receives a frame primitive";
  endswitch;
end;

-- Port and link side of the block

-- lnk_reset_done
procedure port_done();
begin
  link.port := ACTIVE;
  link.epoch := !link.epoch;
  for i : lane_t do
    link.taken[i] := 0;
    link.scr_owed[i] := false;
    link.ready_lost[i] := 0;
  end;
  if WITHDRAW_OFFER then
    link.offer := NO_OFFER;
    undefine link.offer_lane;
  endif;
  fifo_push(F_LR_DONE, 0, 0, false);
end;

rule "port starts a Link Reset"
  link.port = ACTIVE & lnk_reset_req() & wire_room(down, 1)
==>
begin
  link.port := LR_SENT;
  wire_push(down, message(W_LR));
end;

function request_stale() : boolean;
begin
  for k := 0 to REQ_DEPTH - 1 do
    if k < requests.count then
      if requests.entry[k].epoch != link.epoch then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- keep lnk_reset_done pulses further apart than the marker and stale request latency
function done_allowed() : boolean;
begin
  return !DONE_SPACING | (!fifo_has_marker() & !request_stale());
end;

function port_can_receive() : boolean;
begin
  if up.count = 0 then
    return false;
  endif;
  switch up.entry[0].kind
  case W_FRAME, W_BB_SCS:
    return frames.count < FRAME_FIFO_DEPTH;
  case W_LR:
    return wire_room(down, 1);
  case W_LRR:
    return wire_room(down, 1) & frames.count < FRAME_FIFO_DEPTH & done_allowed();
  else
    return frames.count < FRAME_FIFO_DEPTH & (link.port != LR_RECEIVED | done_allowed());
  endswitch;
end;

rule "port receives from the link"
  port_can_receive()
==>
var m : wire_message_t;
begin
  m := up.entry[0];
  wire_pop(up);
  if (m.kind = W_FRAME | m.kind = W_BB_SCS) & link.port = LR_RECEIVED then
    error "port receives a frame while answering a Link Reset";
  endif;
  switch m.kind
  case W_FRAME:
    fifo_push(F_FRAME, m.lane, 0, true);
  case W_BB_SCS:
    fifo_push(F_BB_SCS, m.lane, m.lost, true);
  case W_LR:
    if link.port = LR_RECEIVED then
      error "port receives LR while answering one";
    endif;
    link.port := LR_RECEIVED;
    wire_push(down, message(W_LRR));
  case W_LRR:
    if link.port = ACTIVE then
      error "port receives LRR without a Link Reset";
    endif;
    port_done();
    wire_push(down, message(W_IDLE));
  case W_IDLE:
    if link.port = LR_RECEIVED then
      port_done();
    endif;
  else
    error "port receives a credit primitive from the partner";
  endswitch;
end;

ruleset i : lane_t do
  rule "credit output offers a BB_SCr"
    link.offer = NO_OFFER & link.scr_owed[i]
  ==>
  begin
    link.offer := OFFER_BB_SCR;
    link.offer_lane := i;
    link.scr_owed[i] := false;
  end;
end;

rule "credit output pops a request"
  link.offer = NO_OFFER & requests.count > 0 & !(exists i : lane_t do link.scr_owed[i] end)
==>
begin
  -- drop credits granted before the last lnk_reset_done
  if requests.entry[0].epoch = link.epoch then
    link.offer := OFFER_VC_RDY;
    link.offer_lane := requests.entry[0].lane;
  endif;
  request_pop();
end;

procedure count_taken(i : lane_t);
begin
  if link.taken[i] = WINDOW - 1 then
    link.taken[i] := 0;
    link.scr_owed[i] := true;
  else
    link.taken[i] := link.taken[i] + 1;
  endif;
end;

procedure clear_offer();
begin
  link.offer := NO_OFFER;
  undefine link.offer_lane;
end;

function port_may_take() : boolean;
begin
  return link.offer != NO_OFFER & (!PORT_ACK_HOLD | link.port = ACTIVE);
end;

rule "port takes the offered primitive"
  port_may_take() & wire_room(down, 1)
==>
var m : wire_message_t;
var i : lane_t;
begin
  i := link.offer_lane;
  if link.offer = OFFER_VC_RDY then
    wire_push(down, lane_message(W_VC_RDY, i));
    count_taken(i);
  else
    m := lane_message(W_BB_SCR, i);
    m.lost := link.ready_lost[i];
    wire_push(down, m);
    link.ready_lost[i] := 0;
  endif;
  clear_offer();
end;

-- a lost BB_SCr leaves its window's losses to the next one
rule "port takes the offered primitive and the link loses it"
  faults & port_may_take()
  & (link.offer = OFFER_BB_SCR | link.ready_lost[link.offer_lane] < WINDOW - 1)
==>
var i : lane_t;
begin
  i := link.offer_lane;
  if link.offer = OFFER_VC_RDY then
    link.ready_lost[i] := link.ready_lost[i] + 1;
    count_taken(i);
  endif;
  clear_offer();
end;

-- Core: credit manager, packer and forwarder

ruleset i : lane_t do

  rule "credit manager grants a credit"
    grant_allowed(i)
  ==>
  begin
    core.granted[i] := core.granted[i] + 1;
    request_push(i);
  end;

  rule "forwarder frees a frame"
    core.held[i] > 0
  ==>
  begin
    core.held[i] := core.held[i] - 1;
  end;

end;

procedure packer_frame(i : lane_t);
var credited : boolean;
begin
  credited := core.granted[i] > 0;
  if credited then
    core.granted[i] := core.granted[i] - 1;
  endif;
  core.scs_count[i] := (core.scs_count[i] + 1) % WINDOW;

  -- store unless disabled or uncredited
  if core.enable[i] & credited then
    assert held_total() < POOL & core.held[i] < DESC_DEPTH "credited frame finds no buffer";
    core.held[i] := core.held[i] + 1;
  endif;
end;

rule "core takes a frame FIFO entry"
  frames.count > 0
==>
var e : fifo_entry_t;
var recovered : window_t;
begin
  e := frames.entry[0];
  fifo_pop();
  switch e.kind
  case F_FRAME:
    packer_frame(e.lane);
  case F_BB_SCS:
    recovered := (WINDOW - core.scs_count[e.lane]) % WINDOW;
    assert broken | recovered = e.lost "BB_SCs recovers a wrong number of credits";
    assert broken | recovered <= core.granted[e.lane] "BB_SCs recovers more credits than are granted";
    if recovered > core.granted[e.lane] then
      recovered := core.granted[e.lane];
    endif;
    core.granted[e.lane] := core.granted[e.lane] - recovered;
    core.scs_count[e.lane] := 0;
  case F_LR_DONE:
    for i : lane_t do
      if LOGIN_ZERO then
        core.granted[i] := 0;
      else
        core.granted[i] := core.allot[i];
      endif;
      core.scs_count[i] := 0;
    end;
    core.lr_req := false;
    if EPOCH_COPY then
      core.epoch := e.epoch;
    else
      core.epoch := !core.epoch;
    endif;
    broken := false;
  endswitch;
end;

rule "free list finishes loading"
  !core.loaded
==>
begin
  core.loaded := true;
end;

-- Software

rule "software writes the allotments"
  core.loaded & exists i : lane_t do core.allot[i] != allot_config(i) end
==>
begin
  for i : lane_t do
    core.allot[i] := allot_config(i);
  end;
end;

ruleset i : lane_t do

  rule "software enables the lane"
    core.loaded & !core.enable[i]
  ==>
  begin
    core.enable[i] := true;
  end;

end;

rule "software requests a Link Reset"
  faults & !core.lr_req
==>
begin
  core.lr_req := true;
end;

-- Domain resets

procedure core_clear();
begin
  for i : lane_t do
    core.granted[i] := 0;
    core.held[i] := 0;
    core.scs_count[i] := 0;
    core.allot[i] := 0;
    core.enable[i] := false;
  end;
  core.epoch := false;
  core.lr_req := true;
  core.loaded := false;
end;

procedure link_clear();
begin
  link.epoch := false;
  clear_offer();
  for i : lane_t do
    link.taken[i] := 0;
    link.scr_owed[i] := false;
    link.ready_lost[i] := 0;
  end;
end;

rule "core domain reset"
  faults & DOMAIN_RESETS
==>
begin
  core_clear();
  fifo_clear();
  request_clear();
  broken := true;
end;

rule "link domain reset"
  faults & DOMAIN_RESETS
==>
begin
  link_clear();
  fifo_clear();
  request_clear();
  for i : lane_t do
    core.enable[i] := false;
  end;
  core.lr_req := true;
  broken := true;
end;

rule "faults stop"
  faults
==>
begin
  faults := false;
end;

-- Start after every domain reset, with the partner logged in

startstate
begin
  undefine partner;
  partner.state := ACTIVE;
  for i : lane_t do
    partner.credit[i] := login_credit(i);
    partner.sent[i] := 0;
    partner.ready_count[i] := 0;
    partner.frames_lost[i] := 0;
  end;

  undefine up;
  up.count := 0;
  undefine down;
  down.count := 0;

  undefine link;
  link.port := ACTIVE;
  link_clear();

  fifo_clear();
  request_clear();

  undefine core;
  core_clear();

  faults := true;
  broken := true;
end;

-- Checks

invariant "partner credit stays within the pool"
  partner_total() + held_total() <= POOL;

invariant "partner credit stays within each descriptor queue"
  forall i : lane_t do partner.credit[i] + core.held[i] <= DESC_DEPTH end;

invariant "no frame is stored without a buffer"
  held_total() <= POOL & forall i : lane_t do core.held[i] <= DESC_DEPTH end;

invariant "both sides agree on every lane's credit"
  steady() -> forall i : lane_t do core.granted[i] = partner_view(i) end;

-- reaching both lanes at once also shows each lane on its own
liveness "every lane stores frames again once faults stop"
  !faults & forall i : lane_t do core.enable[i] & core.held[i] > 0 end;
