const
  LANES: 2;
  FRAMES: 3;
  FRAME_BEATS: 2;       -- longest frame on a lane input link
  PAGE_BEATS: 2;        -- page on the output bus
  LANE_FRAMES: 2;       -- frames a lane holds at once
  ORDER_DEPTH: 2;       -- below the scaled depth of 4, so that a full order FIFO is reached
  STAGE_DEPTH: 2;       -- spine stage register and its skid entry

  -- RULES UNDER TEST
  -- Each is true in the design. make model also runs a copy with one of them false and expects it to fail.
  ADMIT_CHOSEN_ONLY: true;        -- a pocket stage admits a lane's page only once the collector has chosen it
  RESET_COVERS_LANES: true;       -- the top leaves reset only after every lane has entered it
  BIST_WAITS_FOR_DISPATCH: true;  -- bist_start rises only for a lane with no frame outstanding
  ARM_AFTER_LOW: true;            -- after a core reset the request must be seen low before a run
  STAGE_HOLDS_IN_RESET: true;     -- the top's input to a lane's page path takes nothing during its reset

type
  lane_t: 0..LANES-1;
  frame_t: 0..FRAMES-1;
  frame_count_t: 0..FRAMES;
  beat_count_t: 0..FRAME_BEATS;
  frame_len_t: 1..FRAME_BEATS;
  page_beat_t: 0..PAGE_BEATS-1;
  held_t: 0..LANE_FRAMES;
  slot_t: 0..LANE_FRAMES-1;
  order_count_t: 0..ORDER_DEPTH;
  order_slot_t: 0..ORDER_DEPTH-1;
  stage_t: 0..LANES-1;              -- one pocket stage per lane, stage LANES-1 next to the collector
  stage_count_t: 0..STAGE_DEPTH;
  stage_slot_t: 0..STAGE_DEPTH-1;

  fate_t: enum { WAITING, IN_FLIGHT, DELIVERED, DISCARDED };
  lane_reset_t: enum { LANE_RUNNING, LANE_PENDING, LANE_IN_RESET };
  bist_t: enum { BIST_OFF, BIST_RUNNING, BIST_DONE };
  tap_t: enum { TAP_IDLE, TAP_REQUEST, TAP_DROPPED };

  in_beat_t: record
    frame: frame_t;
    first: boolean;
    last: boolean;
    corrupt: boolean;
  end;

  out_beat_t: record
    lane: lane_t;
    frame: frame_t;
    last: boolean;
    flagged: boolean;   -- error page
  end;

  held_frame_t: record
    frame: frame_t;
    corrupt: boolean;
    complete: boolean;    -- in_last accepted
    decoded: boolean;     -- page ready to drain
  end;

  lane_state_t: record
    count: held_t;
    slot: array [slot_t] of held_frame_t;
    loading: boolean;     -- mid_frame
    load_frame: frame_t;
    page_beat: page_beat_t;
    bist: bist_t;
  end;

  order_entry_t: record
    lane: lane_t;
    frame: frame_t;       -- kept for checking only, the RTL stores the lane
  end;

var
  -- SOURCE AND DISPATCHER
  next_frame: frame_count_t;
  sending: boolean;
  send_lane: lane_t;
  send_frame: frame_t;
  send_len: frame_len_t;
  send_count: beat_count_t;
  held: array [lane_t] of held_t;
  order: array [order_slot_t] of order_entry_t;
  order_count: order_count_t;

  -- LINKS AND SPINE
  link_in: array [lane_t] of in_beat_t;
  link_in_full: array [lane_t] of boolean;
  link_out: array [lane_t] of out_beat_t;
  link_out_full: array [lane_t] of boolean;
  stage: array [stage_t] of array [stage_slot_t] of out_beat_t;
  stage_count: array [stage_t] of stage_count_t;
  admit: array [lane_t] of boolean;

  -- COLLECTOR
  chosen: boolean;
  collect_beat: page_beat_t;

  -- LANES
  lane: array [lane_t] of lane_state_t;
  lane_reset: array [lane_t] of lane_reset_t;

  -- RESET AND BIST
  top_reset: boolean;
  resets_left: 0..1;
  tap_planned: boolean;
  tap: tap_t;
  bist_armed: boolean;
  bist_start: boolean;
  stale_request: boolean;         -- request already high when the core reset asserted

  -- CHECKING
  fate: array [frame_t] of fate_t;
  corrupt: array [frame_t] of boolean;
  delivered_up_to: frame_count_t;

-- HELPERS

function lane_idle(l: lane_t): boolean;
begin
  return lane[l].count = 0 & !lane[l].loading & !link_in_full[l] & !link_out_full[l];
end;

-- The dispatcher sees its own count and the BIST mask, never the lane's reset.
function lane_free(l: lane_t): boolean;
begin
  return held[l] < LANE_FRAMES & !(l = 0 & tap = TAP_REQUEST);
end;

function bist_start_seen(l: lane_t): boolean;
begin
  return l = 0 & bist_start;
end;

-- The frame ring keeps the first frame's sequence section until its decode ends, so the
-- second frame cannot finish loading before then.
function ring_stall(l: lane_t): boolean;
begin
  return ((lane[l].loading & lane[l].count = 2) | (!lane[l].loading & lane[l].count = 1))
    & link_in[l].last & !lane[l].slot[0].decoded;
end;

function quiescent(): boolean;
begin
  return next_frame = FRAMES & !sending & order_count = 0 & !top_reset & tap != TAP_REQUEST
    & resets_left = 0 & (!tap_planned | tap = TAP_DROPPED)
    & forall l: lane_t do
        lane_idle(l) & lane_reset[l] = LANE_RUNNING & stage_count[l] = 0 & lane[l].bist = BIST_OFF
      end;
end;

procedure clear_lane(l: lane_t);
begin
  lane[l].count := 0;
  undefine lane[l].slot;
  lane[l].loading := false;
  undefine lane[l].load_frame;
  lane[l].page_beat := 0;
  lane[l].bist := BIST_OFF;
end;

procedure clear_top();
begin
  sending := false;
  undefine send_lane;
  undefine send_frame;
  undefine send_len;
  send_count := 0;
  for l: lane_t do
    held[l] := 0;
    undefine link_in[l];
    link_in_full[l] := false;
    undefine link_out[l];
    link_out_full[l] := false;
    undefine stage[l];
    stage_count[l] := 0;
    admit[l] := false;
  end;
  undefine order;
  order_count := 0;
  chosen := false;
  collect_beat := 0;
  bist_start := false;
end;

procedure stage_push(s: stage_t; b: out_beat_t);
begin
  stage[s][stage_count[s]] := b;
  stage_count[s] := stage_count[s] + 1;
end;

procedure stage_pop(s: stage_t);
begin
  for i: stage_slot_t do
    if i < STAGE_DEPTH - 1 then
      stage[s][i] := stage[s][i + 1];
    end;
  end;
  stage_count[s] := stage_count[s] - 1;
  undefine stage[s][stage_count[s]];
end;

-- Each run chooses at the start whether a core reset and a BIST request will come. An event that
-- is always enabled would otherwise hide every deadlock that it can end.
ruleset will_reset: boolean; will_test: boolean do
startstate "reset"
begin
  next_frame := 0;
  clear_top();
  for l: lane_t do
    clear_lane(l);
    lane_reset[l] := LANE_RUNNING;
  end;
  top_reset := false;
  resets_left := will_reset ? 1 : 0;
  tap_planned := will_test;
  tap := TAP_IDLE;
  bist_armed := true;
  stale_request := false;
  for f: frame_t do
    fate[f] := WAITING;
    corrupt[f] := false;
  end;
  delivered_up_to := 0;
end;
end;

-- DISPATCHER

-- Any free lane may be picked, which covers round robin and every other order.
ruleset l: lane_t; len: frame_len_t; bad: boolean do
  rule "dispatch frame"
    !top_reset & !sending & next_frame < FRAMES & order_count < ORDER_DEPTH & lane_free(l)
  ==>
  begin
    sending := true;
    send_lane := l;
    send_frame := next_frame;
    send_len := len;
    send_count := 0;
    held[l] := held[l] + 1;
    order[order_count].lane := l;
    order[order_count].frame := next_frame;
    order_count := order_count + 1;
    fate[next_frame] := IN_FLIGHT;
    corrupt[next_frame] := bad;
    next_frame := next_frame + 1;
  end;
end;

rule "send beat"
  !top_reset & sending & !link_in_full[send_lane]
==>
begin
  link_in[send_lane].frame := send_frame;
  link_in[send_lane].first := send_count = 0;
  link_in[send_lane].last := send_count + 1 = send_len;
  link_in[send_lane].corrupt := corrupt[send_frame];
  link_in_full[send_lane] := true;
  send_count := send_count + 1;
  if send_count = send_len then
    sending := false;
    undefine send_lane;
    undefine send_frame;
    undefine send_len;
    send_count := 0;
  end;
end;

-- LANE INPUT
ruleset l: lane_t do
  rule "lane takes beat"
    lane_reset[l] != LANE_IN_RESET & link_in_full[l]
    & (lane[l].loading
       | (lane[l].count < LANE_FRAMES & lane[l].bist = BIST_OFF & !bist_start_seen(l)))
    & !ring_stall(l)
  ==>
  var b: in_beat_t;
  begin
    b := link_in[l];
    undefine link_in[l];
    link_in_full[l] := false;
    if lane[l].loading then
      if b.first | b.frame != lane[l].load_frame then
        error "a second frame interleaved into one lane";
      end;
    else
      if !b.first then
        error "lane got the middle of a frame it never started";
      end;
      lane[l].slot[lane[l].count].frame := b.frame;
      lane[l].slot[lane[l].count].corrupt := b.corrupt;
      lane[l].slot[lane[l].count].complete := false;
      lane[l].slot[lane[l].count].decoded := false;
      lane[l].count := lane[l].count + 1;
      lane[l].loading := true;
      lane[l].load_frame := b.frame;
    end;
    if b.last then
      for i: slot_t do
        if i < lane[l].count then
          if lane[l].slot[i].frame = b.frame then
            lane[l].slot[i].complete := true;
          end;
        end;
      end;
      lane[l].loading := false;
      undefine lane[l].load_frame;
    end;
  end;
end;

-- LANE DECODE AND DRAIN
ruleset l: lane_t do
  -- An error page may be ready before in_last: the lane drops the rest of the frame afterwards.
  rule "lane decodes page"
    lane_reset[l] != LANE_IN_RESET & lane[l].count > 0
    & !lane[l].slot[0].decoded & (lane[l].slot[0].complete | lane[l].slot[0].corrupt)
  ==>
  begin
    lane[l].slot[0].decoded := true;
  end;

  -- The register that takes the lane's beats belongs to the top and takes nothing while the top is in reset.
  rule "lane sends page beat"
    (!top_reset | !STAGE_HOLDS_IN_RESET) & lane_reset[l] != LANE_IN_RESET & lane[l].count > 0 & lane[l].slot[0].decoded & !link_out_full[l]
  ==>
  begin
    link_out[l].lane := l;
    link_out[l].frame := lane[l].slot[0].frame;
    link_out[l].last := lane[l].page_beat = PAGE_BEATS - 1;
    link_out[l].flagged := lane[l].slot[0].corrupt;
    link_out_full[l] := true;
    if lane[l].page_beat = PAGE_BEATS - 1 then
      lane[l].page_beat := 0;
      for i: slot_t do
        if i < LANE_FRAMES - 1 then
          lane[l].slot[i] := lane[l].slot[i + 1];
        end;
      end;
      lane[l].count := lane[l].count - 1;
      undefine lane[l].slot[lane[l].count];
    else
      lane[l].page_beat := lane[l].page_beat + 1;
    end;
  end;
end;

-- SPINE
ruleset l: lane_t do
  rule "pocket stage admits lane beat"
    !top_reset & link_out_full[l] & stage_count[l] < STAGE_DEPTH & (admit[l] | !ADMIT_CHOSEN_ONLY)
  ==>
  begin
    stage_push(l, link_out[l]);
    if link_out[l].last then
      admit[l] := false;
    end;
    undefine link_out[l];
    link_out_full[l] := false;
  end;
end;

ruleset s: stage_t do
  rule "spine stage passes beat east"
    !top_reset & s < LANES - 1 & stage_count[s] > 0 & stage_count[s + 1] < STAGE_DEPTH
  ==>
  begin
    stage_push(s + 1, stage[s][0]);
    stage_pop(s);
  end;
end;

-- COLLECTOR
rule "collector chooses head lane"
  ADMIT_CHOSEN_ONLY & !top_reset & order_count > 0 & !chosen
==>
begin
  if admit[order[0].lane] then
    error "a lane chosen twice for one page";
  end;
  admit[order[0].lane] := true;
  chosen := true;
end;

-- Without the admit rule a beat of another lane is not an error here: the collector holds ready low.
rule "collector forwards beat"
  !top_reset & stage_count[LANES - 1] > 0
  & (ADMIT_CHOSEN_ONLY | (order_count > 0 & stage[LANES - 1][0].lane = order[0].lane))
==>
var b: out_beat_t;
begin
  b := stage[LANES - 1][0];
  stage_pop(LANES - 1);
  if order_count = 0 then
    error "page beat with no order entry";
  end;
  if b.lane != order[0].lane then
    error "beat of a lane that was not chosen";
  end;
  if b.frame != order[0].frame then
    error "page does not belong to the head of the order FIFO";
  end;
  if fate[b.frame] != IN_FLIGHT then
    error "stale or duplicated page";
  end;
  if b.flagged != corrupt[b.frame] then
    error "error flag does not match the frame";
  end;
  if b.last != (collect_beat = PAGE_BEATS - 1) then
    error "page length wrong";
  end;
  if b.last then
    if b.frame < delivered_up_to then
      error "pages out of order";
    end;
    for f: frame_t do
      if f < b.frame & fate[f] = IN_FLIGHT then
        error "page overtook an earlier frame";
      end;
    end;
    fate[b.frame] := DELIVERED;
    delivered_up_to := b.frame + 1;
    held[b.lane] := held[b.lane] - 1;
    for i: order_slot_t do
      if i < ORDER_DEPTH - 1 then
        order[i] := order[i + 1];
      end;
    end;
    order_count := order_count - 1;
    undefine order[order_count];
    chosen := false;
    collect_beat := 0;
  else
    collect_beat := collect_beat + 1;
  end;
end;

-- CORE RESET
-- Assertion reaches the top first and each lane later, through the staging registers.
rule "core reset asserts at top"
  resets_left > 0 & !top_reset
==>
begin
  resets_left := resets_left - 1;
  top_reset := true;
  clear_top();
  if ARM_AFTER_LOW then
    bist_armed := false;
  end;
  stale_request := tap = TAP_REQUEST;
  for f: frame_t do
    if fate[f] = IN_FLIGHT then
      fate[f] := DISCARDED;
    end;
  end;
  for l: lane_t do
    lane_reset[l] := LANE_PENDING;
  end;
end;

ruleset l: lane_t do
  rule "lane enters reset"
    lane_reset[l] = LANE_PENDING
  ==>
  begin
    lane_reset[l] := LANE_IN_RESET;
    clear_lane(l);
  end;

  rule "lane leaves reset"
    lane_reset[l] = LANE_IN_RESET & !top_reset
  ==>
  begin
    lane_reset[l] := LANE_RUNNING;
  end;
end;

rule "core reset releases at top"
  top_reset & (!RESET_COVERS_LANES | forall l: lane_t do lane_reset[l] != LANE_PENDING end)
==>
begin
  top_reset := false;
end;

-- MEMORY BIST ON LANE 0
rule "TAP requests BIST on lane 0"
  tap_planned & tap = TAP_IDLE
==>
begin
  tap := TAP_REQUEST;
end;

-- A request already high when the core leaves reset is acknowledged without a run.
rule "TAP drops request after acknowledge"
  tap = TAP_REQUEST & (lane[0].bist = BIST_DONE | (!top_reset & !bist_armed))
==>
begin
  tap := TAP_DROPPED;
  stale_request := false;
end;

rule "top raises bist_start"
  !top_reset & tap = TAP_REQUEST & bist_armed & !bist_start
  & (!BIST_WAITS_FOR_DISPATCH | (held[0] = 0 & !(sending & send_lane = 0)))
==>
begin
  bist_start := true;
end;

rule "top lowers bist_start"
  !top_reset & tap != TAP_REQUEST & bist_start
==>
begin
  bist_start := false;
end;

rule "top arms BIST while the request is low"
  !top_reset & tap != TAP_REQUEST & !bist_armed
==>
begin
  bist_armed := true;
end;

rule "lane 0 starts BIST when idle"
  lane_reset[0] = LANE_RUNNING & bist_start_seen(0) & lane[0].bist = BIST_OFF & lane_idle(0)
==>
begin
  if stale_request then
    error "BIST started by a request pending across a core reset";
  end;
  lane[0].bist := BIST_RUNNING;
end;

rule "lane 0 finishes BIST"
  lane_reset[0] != LANE_IN_RESET & lane[0].bist = BIST_RUNNING
==>
begin
  lane[0].bist := BIST_DONE;
end;

rule "lane 0 leaves BIST when the request falls"
  lane_reset[0] != LANE_IN_RESET & lane[0].bist = BIST_DONE & !bist_start_seen(0)
==>
begin
  lane[0].bist := BIST_OFF;
end;

-- END OF RUN
rule "all frames settled"
  quiescent()
==>
begin
end;

-- PROPERTIES
invariant "a lane holds at most two frames"
  forall l: lane_t do lane[l].count <= LANE_FRAMES end;

invariant "dispatcher count covers the lane"
  forall l: lane_t do lane_reset[l] != LANE_RUNNING | top_reset | lane[l].count <= held[l] end;

invariant "no BIST run on a lane holding a frame"
  lane[0].bist != BIST_RUNNING | lane_idle(0);

invariant "every frame delivered or discarded by a reset"
  quiescent() ->
    forall f: frame_t do
      fate[f] = DELIVERED | fate[f] = DISCARDED
    end;

liveness "the run can always settle"
  quiescent();
