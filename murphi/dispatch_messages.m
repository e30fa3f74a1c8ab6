const
  LANES: 2;
  FRAMES: 3;
  FRAME_BEATS: 2;       -- longest frame on a lane input link
  PAGE_BEATS: 2;        -- page on the output bus
  LANE_FRAMES: 2;       -- frames a lane holds at once
  STAGE_DEPTH: 2;       -- spine stage register and its skid entry
  POCKETS: 2;           -- lane l in pocket l, the dispatcher in pocket 0 and the collector in the last

  -- RULES UNDER TEST
  -- Each is true in the design. make model also runs a copy with one of them false and expects it to fail.
  ADMIT_CHOSEN_ONLY: true;        -- a pocket stage admits a lane's page only once the collector has chosen it
  RESET_COVERS_LANES: true;       -- the pockets leave reset only after every lane has entered it
  END_AFTER_LAST_BEAT: true;      -- the page end is sent as the page's last beat leaves the lane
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
  order_count_t: 0..FRAMES;         -- the order FIFO never fills, so only the frames bound it
  order_slot_t: 0..FRAMES-1;
  pocket_t: 0..POCKETS-1;
  stage_t: 0..LANES-1;              -- one pocket stage per lane, stage LANES-1 next to the collector
  stage_count_t: 0..STAGE_DEPTH;
  stage_slot_t: 0..STAGE_DEPTH-1;

  fate_t: enum { WAITING, IN_FLIGHT, DELIVERED, DISCARDED };
  reset_t: enum { RUNNING, PENDING, IN_RESET };  -- PENDING: asserted at the pin, not yet seen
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
    first: boolean;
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

  -- ORDER ENTRIES
  -- Entries below arrived are in the collector's FIFO, the others on their way east.
  order: array [order_slot_t] of order_entry_t;
  order_count: order_count_t;
  arrived: order_count_t;

  -- PAGE END ON ITS WAY WEST
  end_valid: boolean;
  end_lane: lane_t;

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
  lane_reset: array [lane_t] of reset_t;

  -- RESET AND BIST
  pocket_reset: array [pocket_t] of reset_t;
  resets_left: 0..1;
  tap_planned: boolean;
  tap: tap_t;
  bist_armed: boolean;
  bist_start: boolean;
  stale_request: boolean;         -- request high when the sequencer's pocket entered reset

  -- CHECKING
  fate: array [frame_t] of fate_t;
  corrupt: array [frame_t] of boolean;
  delivered_up_to: frame_count_t;

-- HELPERS

function running(p: pocket_t): boolean;
begin
  return pocket_reset[p] != IN_RESET;
end;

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

function all_running(): boolean;
begin
  return forall p: pocket_t do pocket_reset[p] = RUNNING end
    & forall l: lane_t do lane_reset[l] = RUNNING end;
end;

function quiescent(): boolean;
begin
  return next_frame = FRAMES & !sending & order_count = 0 & !end_valid & all_running()
    & tap != TAP_REQUEST & resets_left = 0 & (!tap_planned | tap = TAP_DROPPED)
    & forall l: lane_t do
        lane_idle(l) & stage_count[l] = 0 & lane[l].bist = BIST_OFF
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

procedure clear_end();
begin
  end_valid := false;
  undefine end_lane;
end;

procedure clear_order();
begin
  undefine order;
  order_count := 0;
  arrived := 0;
end;

-- Each pocket clears its lane's links and stage. Pocket 0 also holds the dispatcher and the BIST
-- sequencer, and the last pocket the collector and its order FIFO.
-- Messages between pockets have no place in the model. A page end is lost with the dispatcher's
-- reset, and order entries with the collector's, or with the dispatcher's once the collector is in
-- reset too.
procedure clear_pocket(p: pocket_t);
begin
  undefine link_in[p];
  link_in_full[p] := false;
  undefine link_out[p];
  link_out_full[p] := false;
  undefine stage[p];
  stage_count[p] := 0;
  admit[p] := false;
  if p = 0 then
    sending := false;
    undefine send_lane;
    undefine send_frame;
    undefine send_len;
    send_count := 0;
    for l: lane_t do
      held[l] := 0;
    end;
    clear_end();
    if pocket_reset[POCKETS - 1] = IN_RESET then
      clear_order();
    end;
    bist_start := false;
    if ARM_AFTER_LOW then
      bist_armed := false;
    end;
    stale_request := tap = TAP_REQUEST;
  end;
  if p = POCKETS - 1 then
    clear_order();
    chosen := false;
    collect_beat := 0;
  end;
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
  tap := TAP_IDLE;
  for p: pocket_t do
    pocket_reset[p] := IN_RESET;
  end;
  for p: pocket_t do
    clear_pocket(p);
    pocket_reset[p] := RUNNING;
  end;
  for l: lane_t do
    clear_lane(l);
    lane_reset[l] := RUNNING;
  end;
  resets_left := will_reset ? 1 : 0;
  tap_planned := will_test;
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

-- Any free lane may be picked, which covers round robin and every other order. The order FIFO has
-- no full stall.
ruleset l: lane_t; len: frame_len_t; bad: boolean do
  rule "dispatch frame"
    running(0) & !sending & next_frame < FRAMES & lane_free(l)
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

-- The frame bus runs through every pocket up to the lane's own.
rule "send beat"
  sending & running(0) & running(send_lane) & !link_in_full[send_lane]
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

-- ORDER ENTRIES AND PAGE ENDS
-- One register a pocket and no stall, so entries keep their order. Both can arrive at any later step.
rule "order entry reaches the collector"
  arrived < order_count & running(POCKETS - 1)
==>
begin
  arrived := arrived + 1;
end;

rule "page end reaches the dispatcher"
  end_valid & running(0)
==>
begin
  held[end_lane] := held[end_lane] - 1;
  clear_end();
end;

-- LANE INPUT
ruleset l: lane_t do
  rule "lane takes beat"
    lane_reset[l] != IN_RESET & link_in_full[l]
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
    lane_reset[l] != IN_RESET & lane[l].count > 0
    & !lane[l].slot[0].decoded & (lane[l].slot[0].complete | lane[l].slot[0].corrupt)
  ==>
  begin
    lane[l].slot[0].decoded := true;
  end;

  -- The register that takes the lane's beats belongs to its pocket and takes nothing while the pocket is in reset.
  rule "lane sends page beat"
    (running(l) | !STAGE_HOLDS_IN_RESET) & lane_reset[l] != IN_RESET & lane[l].count > 0 & lane[l].slot[0].decoded & !link_out_full[l]
  ==>
  begin
    link_out[l].lane := l;
    link_out[l].frame := lane[l].slot[0].frame;
    link_out[l].first := lane[l].page_beat = 0;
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
-- The pocket sends the page end as the page's last beat leaves the lane. It reaches the dispatcher within
-- one cycle a pocket and a page is 256 beats, so the next page end cannot meet it. The model holds
-- the next one back instead.
ruleset l: lane_t do
  rule "pocket stage admits lane beat"
    running(l) & link_out_full[l] & stage_count[l] < STAGE_DEPTH & (admit[l] | !ADMIT_CHOSEN_ONLY)
    & !(end_valid & (END_AFTER_LAST_BEAT ? link_out[l].last : link_out[l].first))
  ==>
  begin
    stage_push(l, link_out[l]);
    if (END_AFTER_LAST_BEAT ? link_out[l].last : link_out[l].first) & running(0) then
      end_valid := true;
      end_lane := l;
    end;
    if link_out[l].last then
      admit[l] := false;
    end;
    undefine link_out[l];
    link_out_full[l] := false;
  end;
end;

ruleset s: stage_t do
  rule "spine stage passes beat east"
    running(s) & s < LANES - 1 & running(s + 1) & stage_count[s] > 0 & stage_count[s + 1] < STAGE_DEPTH
  ==>
  begin
    stage_push(s + 1, stage[s][0]);
    stage_pop(s);
  end;
end;

-- COLLECTOR
rule "collector chooses head lane"
  ADMIT_CHOSEN_ONLY & running(POCKETS - 1) & arrived > 0 & !chosen & running(order[0].lane)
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
  running(POCKETS - 1) & stage_count[LANES - 1] > 0
  & (ADMIT_CHOSEN_ONLY | (arrived > 0 & stage[LANES - 1][0].lane = order[0].lane))
==>
var b: out_beat_t;
begin
  b := stage[LANES - 1][0];
  stage_pop(LANES - 1);
  if arrived = 0 then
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
    for i: order_slot_t do
      if i < FRAMES - 1 then
        order[i] := order[i + 1];
      end;
    end;
    order_count := order_count - 1;
    arrived := arrived - 1;
    undefine order[order_count];
    chosen := false;
    collect_beat := 0;
  else
    collect_beat := collect_beat + 1;
  end;
end;

-- CORE RESET
-- The pin reaches the pockets in either order, and each lane after its own pocket through the
-- lane stage. The pockets release together, because nothing that one sends after its release is
-- lost in another that is still in reset.
rule "core reset asserts at the pin"
  resets_left > 0 & all_running()
==>
begin
  resets_left := resets_left - 1;
  for p: pocket_t do
    pocket_reset[p] := PENDING;
  end;
end;

ruleset p: pocket_t do
  rule "pocket enters reset"
    pocket_reset[p] = PENDING
  ==>
  begin
    pocket_reset[p] := IN_RESET;
    clear_pocket(p);
    lane_reset[p] := PENDING;
    if forall q: pocket_t do pocket_reset[q] = IN_RESET end then
      for f: frame_t do
        if fate[f] = IN_FLIGHT then
          fate[f] := DISCARDED;
        end;
      end;
    end;
  end;
end;

ruleset l: lane_t do
  rule "lane enters reset"
    lane_reset[l] = PENDING
  ==>
  begin
    lane_reset[l] := IN_RESET;
    clear_lane(l);
  end;

  rule "lane leaves reset"
    lane_reset[l] = IN_RESET & running(l)
  ==>
  begin
    lane_reset[l] := RUNNING;
  end;
end;

rule "core reset releases in every pocket"
  (forall p: pocket_t do pocket_reset[p] = IN_RESET end)
  & (!RESET_COVERS_LANES | forall l: lane_t do lane_reset[l] != PENDING end)
==>
begin
  for p: pocket_t do
    pocket_reset[p] := RUNNING;
  end;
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
  tap = TAP_REQUEST & (lane[0].bist = BIST_DONE | (running(0) & !bist_armed))
==>
begin
  tap := TAP_DROPPED;
  stale_request := false;
end;

rule "top raises bist_start"
  running(0) & tap = TAP_REQUEST & bist_armed & !bist_start
  & (!BIST_WAITS_FOR_DISPATCH | (held[0] = 0 & !(sending & send_lane = 0)))
==>
begin
  bist_start := true;
end;

rule "top lowers bist_start"
  running(0) & tap != TAP_REQUEST & bist_start
==>
begin
  bist_start := false;
end;

rule "top arms BIST while the request is low"
  running(0) & tap != TAP_REQUEST & !bist_armed
==>
begin
  bist_armed := true;
end;

rule "lane 0 starts BIST when idle"
  lane_reset[0] = RUNNING & bist_start_seen(0) & lane[0].bist = BIST_OFF & lane_idle(0)
==>
begin
  if stale_request then
    error "BIST started by a request pending across a core reset";
  end;
  lane[0].bist := BIST_RUNNING;
end;

rule "lane 0 finishes BIST"
  lane_reset[0] != IN_RESET & lane[0].bist = BIST_RUNNING
==>
begin
  lane[0].bist := BIST_DONE;
end;

rule "lane 0 leaves BIST when the request falls"
  lane_reset[0] != IN_RESET & lane[0].bist = BIST_DONE & !bist_start_seen(0)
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
  !all_running() | forall l: lane_t do lane[l].count <= held[l] end;

-- Only the head's page can have left its lane before it is collected, which sets the FIFO depth.
invariant "order entries exceed the counts by at most one"
  !all_running() | order_count <= held[0] + held[1] + 1;

invariant "no BIST run on a lane holding a frame"
  lane[0].bist != BIST_RUNNING | lane_idle(0);

invariant "every frame delivered or discarded by a reset"
  quiescent() ->
    forall f: frame_t do
      fate[f] = DELIVERED | fate[f] = DISCARDED
    end;

liveness "the run can always settle"
  quiescent();
