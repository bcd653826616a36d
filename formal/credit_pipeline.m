-- Satinwood-FCP credit manager pipeline

const
  -- sizes
  LANES : 2;
  POOL : 3;
  DESC_DEPTH : 2;
  WINDOW : 2;
  ALLOT_0 : 2;
  ALLOT_0_LOW : 1;
  ALLOT_1 : 2;
  REQ_DEPTH : 4;
  FIFO_DEPTH : 3;
  COUNT_MAX : 7;

  -- faults of the partner
  UNCREDITED_FRAMES : true;

  -- choices that the specification leaves open, true is the one taken
  MARKER_OVERRIDES_GRANT : true;

  -- specification changes, false models the text as written
  LOGIN_ZERO : true;
  GRANT_HOLD : true;
  EPOCH_COPY : true;
  FULL_STALL : true;
  TIMEOUT_RESET : true;
  DONE_SPACING : true;
  READ_GAP : true;
  TAKE_SEEN : true;

type
  lane_t : 0..LANES-1;
  pick_t : 0..LANES;
  count_t : 0..COUNT_MAX;
  window_t : 0..WINDOW-1;

  entry_kind_t : enum { E_FRAME, E_BB_SCS, E_LR_DONE };
  entry_t : record
    kind : entry_kind_t;
    lane : lane_t;
    lost : window_t;
    epoch : boolean;
    credited : boolean;
  end;
  frame_fifo_t : record
    count : 0..FIFO_DEPTH;
    entry : array [0..FIFO_DEPTH-1] of entry_t;
  end;

  alloc_t : record
    valid : boolean;
    lane : lane_t;
    seen : boolean;
    store : boolean;
    credited : boolean;
  end;

  recovery_t : record
    valid : boolean;
    lane : lane_t;
    count : window_t;
  end;

  request_t : record
    epoch : boolean;
    lane : lane_t;
  end;
  request_fifo_t : record
    count : 0..REQ_DEPTH;
    entry : array [0..REQ_DEPTH-1] of request_t;
  end;

var
  -- credit manager registers
  granted : array [lane_t] of count_t;
  held : array [lane_t] of count_t;
  scs_count : array [lane_t] of window_t;
  total : count_t;
  last : lane_t;
  epoch : boolean;
  recovery : recovery_t;

  -- packer and frame FIFO read side
  alloc : alloc_t;
  rd_gap : boolean;

  -- register file
  allot : array [lane_t] of count_t;
  enable : array [lane_t] of boolean;
  lr_req : boolean;

  -- crossings and the link side
  frames : frame_fifo_t;
  requests : request_fifo_t;
  link_epoch : boolean;

  -- partner, and checking state that the hardware does not have
  credit : array [lane_t] of count_t;
  sent : array [lane_t] of window_t;
  lost : array [lane_t] of window_t;
  waiting : array [lane_t] of 0..LANES;
  faults : boolean;
  overdrawn : boolean;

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
    return allot[i];
  endif;
end;

-- Frame FIFO

procedure frame_push(kind : entry_kind_t; i : lane_t; lost_count : window_t; credited : boolean);
var e : entry_t;
begin
  assert frames.count < FIFO_DEPTH "frame FIFO overflow";
  undefine e;
  e.kind := kind;
  if kind = E_LR_DONE then
    e.epoch := link_epoch;
  else
    e.lane := i;
  endif;
  if kind = E_BB_SCS then
    e.lost := lost_count;
  endif;
  if kind = E_FRAME then
    e.credited := credited;
  endif;
  frames.entry[frames.count] := e;
  frames.count := frames.count + 1;
end;

procedure frame_pop();
begin
  for k := 0 to FIFO_DEPTH - 2 do
    if k + 1 < frames.count then
      frames.entry[k] := frames.entry[k + 1];
    endif;
  end;
  frames.count := frames.count - 1;
  undefine frames.entry[frames.count];
end;

function fifo_frames(i : lane_t) : 0..FIFO_DEPTH;
var n : 0..FIFO_DEPTH;
begin
  n := 0;
  for k := 0 to FIFO_DEPTH - 1 do
    if k < frames.count then
      if frames.entry[k].kind = E_FRAME & frames.entry[k].credited then
        if frames.entry[k].lane = i then
          n := n + 1;
        endif;
      endif;
    endif;
  end;
  return n;
end;

function fifo_lost(i : lane_t) : 0..FIFO_DEPTH * WINDOW;
var n : 0..FIFO_DEPTH * WINDOW;
begin
  n := 0;
  for k := 0 to FIFO_DEPTH - 1 do
    if k < frames.count then
      if frames.entry[k].kind = E_BB_SCS then
        if frames.entry[k].lane = i then
          n := n + frames.entry[k].lost;
        endif;
      endif;
    endif;
  end;
  return n;
end;

function fifo_has(kind : entry_kind_t) : boolean;
begin
  for k := 0 to FIFO_DEPTH - 1 do
    if k < frames.count then
      if frames.entry[k].kind = kind then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- the last entry is a Link Reset marker or a BB_SCs marker of lane i
function marker_behind(i : lane_t) : boolean;
begin
  if frames.count = 0 then
    return false;
  endif;
  return frames.entry[frames.count - 1].kind = E_LR_DONE
       | (frames.entry[frames.count - 1].kind = E_BB_SCS & frames.entry[frames.count - 1].lane = i);
end;

function uncredited_ahead() : boolean;
begin
  if alloc.valid & !alloc.credited then
    return true;
  endif;
  for k := 0 to FIFO_DEPTH - 1 do
    if k < frames.count then
      if frames.entry[k].kind = E_FRAME & !frames.entry[k].credited then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- Request FIFO

function live_requests(i : lane_t) : 0..REQ_DEPTH;
var n : 0..REQ_DEPTH;
begin
  n := 0;
  for k := 0 to REQ_DEPTH - 1 do
    if k < requests.count then
      if requests.entry[k].lane = i & requests.entry[k].epoch = link_epoch then
        n := n + 1;
      endif;
    endif;
  end;
  return n;
end;

function request_stale() : boolean;
begin
  for k := 0 to REQ_DEPTH - 1 do
    if k < requests.count then
      if requests.entry[k].epoch != link_epoch then
        return true;
      endif;
    endif;
  end;
  return false;
end;

-- Counts for the rule and the checks

function count_sum() : 0..2 * COUNT_MAX * LANES;
var sum : 0..2 * COUNT_MAX * LANES;
begin
  sum := 0;
  for i : lane_t do
    sum := sum + granted[i] + held[i];
  end;
  return sum;
end;

function held_total() : 0..COUNT_MAX * LANES;
var sum : 0..COUNT_MAX * LANES;
begin
  sum := 0;
  for i : lane_t do
    sum := sum + held[i];
  end;
  return sum;
end;

function credit_total() : 0..COUNT_MAX * LANES;
var sum : 0..COUNT_MAX * LANES;
begin
  sum := 0;
  for i : lane_t do
    sum := sum + credit[i];
  end;
  return sum;
end;

function eligible(i : lane_t) : boolean;
begin
  return granted[i] + held[i] < allot[i] & total < POOL
       & (!GRANT_HOLD | !lr_req)
       & (!FULL_STALL | requests.count < REQ_DEPTH);
end;

function lnk_reset_req() : boolean;
begin
  return lr_req & held_total() = 0 & !fifo_has(E_FRAME) & !alloc.valid;
end;

-- the partner has waited for credit on lane i and nothing is on its way
function lane_starved(i : lane_t) : boolean;
begin
  return allot[i] > 0 & credit[i] = 0 & held_total() = 0 & !eligible(i)
       & fifo_frames(i) = 0 & live_requests(i) = 0 & !alloc.valid;
end;

function steady() : boolean;
begin
  return !fifo_has(E_LR_DONE) & epoch = link_epoch & !overdrawn;
end;

-- the credit manager takes the credit that the packer saw, or the one left now
function take_credit() : boolean;
begin
  if TAKE_SEEN then
    return alloc.seen;
  endif;
  return granted[alloc.lane] > 0;
end;

-- credited first beat judged and not yet taken
function pending_frames(i : lane_t) : 0..1;
begin
  if alloc.valid & alloc.credited & alloc.lane = i then
    return 1;
  endif;
  return 0;
end;

function pending_lost(i : lane_t) : window_t;
begin
  if recovery.valid & recovery.lane = i then
    return recovery.count;
  endif;
  return 0;
end;

-- Core clock: one rule firing is one core_clk cycle.
-- release picks the lane whose buffer the forwarder frees (LANES for none),
-- pop says whether the link side takes the head of the request FIFO.

ruleset release : pick_t; pop : boolean do
  rule "core cycle"
    (release = LANES | held[release] > 0) & (!pop | requests.count > 0)
  ==>
  var grant : pick_t;
  var lane : lane_t;
  var head : entry_t;
  var have_head : boolean;
  var taken : boolean;
  var store : boolean;
  var room : boolean;
  var recovered : window_t;
  var next_granted : array [lane_t] of count_t;
  var next_held : array [lane_t] of count_t;
  var next_total : count_t;
  var head_request : request_t;
  begin
    -- choose the grant round robin from the registered counts
    grant := LANES;
    for k := 1 to LANES do
      lane := (last + k) % LANES;
      if grant = LANES & eligible(lane) then
        grant := lane;
      endif;
    end;

    -- track how long each eligible lane waits
    for i : lane_t do
      if eligible(i) & grant != i then
        waiting[i] := waiting[i] + 1;
      else
        waiting[i] := 0;
      endif;
    end;

    -- take the frame FIFO head, a first beat or a marker
    -- Every frame has a second beat, which the cycle after its first beat reads. The fixed read side
    -- shows the FIFO empty in that cycle instead, and the second beat is left out.
    have_head := false;
    undefine head;
    if frames.count > 0 & (READ_GAP -> !rd_gap) & (!READ_GAP -> !alloc.valid) then
      head := frames.entry[0];
      frame_pop();
      have_head := true;
    endif;
    rd_gap := READ_GAP & have_head;

    next_total := total;
    for i : lane_t do
      next_granted[i] := granted[i];
      next_held[i] := held[i];
    end;

    -- take the credit of the first beat judged in the last cycle
    if alloc.valid then
      lane := alloc.lane;
      taken := take_credit();
      if taken then
        next_granted[lane] := next_granted[lane] - 1;
        next_total := next_total - 1;
        -- A frame sent without credit has taken a credit granted after it. The two counts then differ
        -- until the next Link Reset, so the partner and software wait for it.
        if !alloc.credited then
          overdrawn := true;
        endif;
      endif;
      if alloc.store then
        next_held[lane] := next_held[lane] + 1;
        next_total := next_total + 1;
      endif;
    endif;

    -- apply the recovery of the BB_SCs marker taken in the last cycle
    if recovery.valid then
      lane := recovery.lane;
      recovered := recovery.count;
      assert overdrawn | recovered <= next_granted[lane] "BB_SCs recovers more credits than are granted";
      if recovered > next_granted[lane] then
        recovered := next_granted[lane];
      endif;
      next_granted[lane] := next_granted[lane] - recovered;
      next_total := next_total - recovered;
    endif;

    -- act on the head: judge a first beat from the registered counts, or take a marker
    undefine alloc;
    alloc.valid := false;
    undefine recovery;
    recovery.valid := false;
    if have_head then
      switch head.kind
      case E_FRAME:
        lane := head.lane;
        scs_count[lane] := (scs_count[lane] + 1) % WINDOW;
        room := held_total() < POOL & held[lane] < DESC_DEPTH;
        assert !enable[lane] | granted[lane] = 0 | room "credited frame finds no buffer";
        store := enable[lane] & granted[lane] > 0 & room;
        alloc.valid := true;
        alloc.lane := lane;
        alloc.seen := granted[lane] > 0;
        alloc.store := store;
        alloc.credited := head.credited;
      case E_BB_SCS:
        lane := head.lane;
        recovered := (WINDOW - scs_count[lane]) % WINDOW;
        assert recovered = head.lost "BB_SCs recovers a wrong number of credits";
        if recovered > 0 then
          recovery.valid := true;
          recovery.lane := lane;
          recovery.count := recovered;
        endif;
        scs_count[lane] := 0;
      case E_LR_DONE:
        for i : lane_t do
          if LOGIN_ZERO then
            next_granted[i] := 0;
          else
            next_granted[i] := allot[i];
          endif;
          scs_count[i] := 0;
        end;
      endswitch;
    endif;

    -- apply the release
    if release != LANES then
      next_held[release] := next_held[release] - 1;
      next_total := next_total - 1;
    endif;

    -- apply the grant, which a Link Reset marker in the same cycle overrides
    if grant != LANES then
      if !(have_head & head.kind = E_LR_DONE) | !MARKER_OVERRIDES_GRANT then
        next_granted[grant] := next_granted[grant] + 1;
        next_total := next_total + 1;
      endif;
    endif;

    -- reload the total at a Link Reset marker
    if have_head & head.kind = E_LR_DONE then
      next_total := 0;
      for i : lane_t do
        next_total := next_total + next_granted[i] + next_held[i];
      end;
    endif;

    -- take the head request on the link side, dropping stale ones
    if pop then
      head_request := requests.entry[0];
      for k := 0 to REQ_DEPTH - 2 do
        if k + 1 < requests.count then
          requests.entry[k] := requests.entry[k + 1];
        endif;
      end;
      requests.count := requests.count - 1;
      undefine requests.entry[requests.count];
      if head_request.epoch = link_epoch then
        credit[head_request.lane] := credit[head_request.lane] + 1;
      endif;
    endif;

    -- push the grant with the epoch register as it was in this cycle
    if grant != LANES then
      assert requests.count < REQ_DEPTH "credit request FIFO overflow";
      requests.entry[requests.count].epoch := epoch;
      requests.entry[requests.count].lane := grant;
      requests.count := requests.count + 1;
      last := grant;
    endif;

    -- update the epoch and LR_REQ at a Link Reset marker
    if have_head & head.kind = E_LR_DONE then
      if EPOCH_COPY then
        epoch := head.epoch;
      else
        epoch := !epoch;
      endif;
      lr_req := false;
      overdrawn := false;
    endif;

    for i : lane_t do
      granted[i] := next_granted[i];
      held[i] := next_held[i];
    end;
    total := next_total;
  end;
end;

-- Partner and link side

procedure partner_count_frame(i : lane_t);
begin
  if sent[i] = WINDOW - 1 then
    sent[i] := 0;
    frame_push(E_BB_SCS, i, lost[i], false);
    lost[i] := 0;
  else
    sent[i] := sent[i] + 1;
  endif;
end;

function scs_room(i : lane_t) : 0..1;
begin
  if sent[i] = WINDOW - 1 then
    return 1;
  endif;
  return 0;
end;

ruleset i : lane_t do

  rule "partner sends a frame"
    !overdrawn & credit[i] > 0 & frames.count + 1 + scs_room(i) <= FIFO_DEPTH
  ==>
  begin
    credit[i] := credit[i] - 1;
    frame_push(E_FRAME, i, 0, true);
    partner_count_frame(i);
  end;

  -- Send it only right behind a marker, one at a time. The block must drop it without taking a credit,
  -- unless a credit granted after it was sent reaches the packer first.
  rule "partner sends a frame without credit"
    UNCREDITED_FRAMES & faults & !overdrawn & credit[i] = 0 & live_requests(i) = 0 & lost[i] = 0
    & !uncredited_ahead() & marker_behind(i) & frames.count + 1 + scs_room(i) <= FIFO_DEPTH
  ==>
  begin
    frame_push(E_FRAME, i, 0, false);
    partner_count_frame(i);
  end;

  rule "partner sends a frame that the link loses"
    faults & !overdrawn & credit[i] > 0 & lost[i] < WINDOW - 1
    & frames.count + scs_room(i) <= FIFO_DEPTH
  ==>
  begin
    credit[i] := credit[i] - 1;
    lost[i] := lost[i] + 1;
    partner_count_frame(i);
  end;

end;

-- lnk_reset_done, after a Link Reset that either side started, the partner
-- also after its credit time-out
rule "link reset completes"
  (faults | overdrawn | lnk_reset_req() | (TIMEOUT_RESET & exists i : lane_t do lane_starved(i) end))
  & frames.count < FIFO_DEPTH
  & (!DONE_SPACING | (!fifo_has(E_LR_DONE) & !request_stale()))
==>
begin
  link_epoch := !link_epoch;
  for i : lane_t do
    credit[i] := login_credit(i);
    sent[i] := 0;
    lost[i] := 0;
  end;
  frame_push(E_LR_DONE, 0, 0, false);
end;

-- Software

rule "software lowers or restores the lane 0 allotment"
  !overdrawn
==>
begin
  if allot[0] = ALLOT_0 then
    allot[0] := ALLOT_0_LOW;
  else
    allot[0] := ALLOT_0;
  endif;
end;

ruleset i : lane_t do
  rule "software disables the lane"
    faults & !overdrawn & enable[i]
  ==>
  begin
    enable[i] := false;
  end;

  rule "software enables the lane"
    !overdrawn & !enable[i]
  ==>
  begin
    enable[i] := true;
  end;
end;

rule "software requests a Link Reset"
  faults & !overdrawn & !lr_req
==>
begin
  lr_req := true;
end;

rule "faults stop"
  faults
==>
begin
  faults := false;
end;

-- Start after a core reset, with the allotments written and a Link Reset wanted

startstate
begin
  for i : lane_t do
    granted[i] := 0;
    held[i] := 0;
    scs_count[i] := 0;
    allot[i] := allot_config(i);
    enable[i] := true;
    credit[i] := 0;
    sent[i] := 0;
    lost[i] := 0;
    waiting[i] := 0;
  end;
  total := 0;
  last := LANES - 1;
  epoch := false;
  undefine recovery;
  recovery.valid := false;
  undefine alloc;
  alloc.valid := false;
  rd_gap := false;
  overdrawn := false;
  lr_req := true;
  undefine frames;
  frames.count := 0;
  undefine requests;
  requests.count := 0;
  link_epoch := false;
  faults := true;
end;

-- Checks

invariant "total register equals the sum of granted and held"
  total = count_sum();

invariant "granted and held stay within the pool"
  count_sum() <= POOL;

invariant "partner credit stays within the pool"
  overdrawn | credit_total() + held_total() <= POOL;

invariant "partner credit stays within each descriptor queue"
  overdrawn | forall i : lane_t do credit[i] + held[i] <= DESC_DEPTH end;

invariant "no frame is stored without taking a credit"
  alloc.valid & alloc.store -> take_credit();

invariant "a credit is taken only for a frame that found one"
  alloc.valid & take_credit() -> alloc.seen;

invariant "a credit is taken only while the lane has one"
  alloc.valid & take_credit() -> granted[alloc.lane] > 0;

invariant "round robin serves an eligible lane within LANES cycles"
  forall i : lane_t do waiting[i] < LANES end;

invariant "every grant, frame and recovery is counted once"
  steady() -> forall i : lane_t do
    granted[i] = credit[i] + fifo_frames(i) + pending_frames(i) + live_requests(i) + lost[i]
               + fifo_lost(i) + pending_lost(i)
  end;

-- Check that the cases of the drop rule are reached, when the partner may send without credit
cover "an uncredited frame right behind a BB_SCs marker that recovers a credit"
  !UNCREDITED_FRAMES
  | (frames.count >= 2 & frames.entry[0].kind = E_BB_SCS & frames.entry[0].lost > 0
     & frames.entry[1].kind = E_FRAME & !frames.entry[1].credited
     & frames.entry[1].lane = frames.entry[0].lane);

cover "an uncredited frame right behind a Link Reset marker"
  !UNCREDITED_FRAMES
  | (frames.count >= 2 & frames.entry[0].kind = E_LR_DONE
     & frames.entry[1].kind = E_FRAME & !frames.entry[1].credited);

ruleset i : lane_t do
  liveness "every lane stores frames again once faults stop"
    !faults & enable[i] & held[i] > 0;
end;
