const
  LANES: 2;
  POCKETS: 2;                       -- lane l sits in pocket l, pocket 0 beside the dispatcher
  LANE_FRAMES: 2;
  ORDER_BOUND: 5;                   -- 2 * LANES + 1, the bound that sets the order FIFO depth
  FRAME_BEATS: 2;

  -- RULES UNDER TEST
  -- Each is true in the design. make model also runs a copy with one of them false and expects it to fail.
  SELECT_SKIPS_COMMIT_CYCLE: true;  -- no valid choice registered at a frame start
  COUNT_ONE_UPDATE: true;           -- increment and decrement of one lane count add in one write
  GATE_SEES_PICK: true;             -- bist_start also waits for a choice that has not started its frame
  GRANT_AFTER_POP: true;            -- the next grant waits a cycle for the FIFO to show its new head

type
  lane_t: 0..LANES-1;
  pocket_t: 0..POCKETS-1;
  count_t: 0..LANE_FRAMES + 1;      -- one above the limit, so that an overfilled lane is seen
  order_count_t: 0..ORDER_BOUND;
  order_slot_t: 0..ORDER_BOUND-1;
  beats_t: 0..FRAME_BEATS;
  frame_len_t: 1..FRAME_BEATS;

  tag_t: record                     -- a registered valid with its lane number
    valid: boolean;
    lane: lane_t;
  end;

var
  -- GEARBOX HEAD
  waiting: boolean;
  waiting_len: frame_len_t;

  -- CHOICE REGISTER
  pick_valid: boolean;
  pick_lane: lane_t;
  rr: lane_t;

  -- SEND STAGE
  sending: boolean;
  send_lane: lane_t;
  beats_left: beats_t;

  -- COUNT TABLE
  held: array [lane_t] of count_t;

  -- ORDER ENTRIES, THE DISPATCHER'S REGISTER AND ONE A POCKET
  order_push: tag_t;
  order_hop: array [pocket_t] of tag_t;

  -- ORDER FIFO IN THE COLLECTOR
  order: array [order_slot_t] of lane_t;
  order_count: order_count_t;

  -- COLLECTOR
  forwarding: boolean;
  current_lane: lane_t;
  page_left: boolean;               -- the granted page's last beat has left its lane
  page_done: boolean;

  -- PAGE ENDS, ONE REGISTER A POCKET
  end_hop: array [pocket_t] of tag_t;

  -- BIST REQUEST FOR LANE 0, SYNCHRONIZED
  request: boolean;
  bist_start: boolean;

  -- CHECKING
  lane_frames: array [lane_t] of count_t;   -- frames started on the lane whose page has not left it

procedure clear_tag(var t: tag_t);
begin
  t.valid := false;
  undefine t.lane;
end;

procedure set_tag(var t: tag_t; l: lane_t);
begin
  t.valid := true;
  t.lane := l;
end;

function ends_in_flight(l: lane_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: pocket_t do
    if end_hop[p].valid & end_hop[p].lane = l then
      n := n + 1;
    end;
  end;
  return n;
end;

startstate "reset"
begin
  waiting := false;
  undefine waiting_len;
  pick_valid := false;
  undefine pick_lane;
  rr := 0;
  sending := false;
  undefine send_lane;
  beats_left := 0;
  for l: lane_t do
    held[l] := 0;
    lane_frames[l] := 0;
  end;
  clear_tag(order_push);
  for p: pocket_t do
    clear_tag(order_hop[p]);
    clear_tag(end_hop[p]);
  end;
  undefine order;
  order_count := 0;
  forwarding := false;
  undefine current_lane;
  page_left := false;
  page_done := false;
  request := false;
  bist_start := false;
end;

-- CLOCK
-- Inputs of the cycle: a frame arriving at the gearbox head (0 for none), ready of the spine input bus,
-- the granted page's last beat leaving its lane, that beat passing the collector, the next value of the
-- BIST request, and the AXI4-Lite enable bits.
ruleset arrive: beats_t; ready: boolean; leave: boolean; pass: boolean; request_next: boolean;
        enable_0: boolean; enable_1: boolean do
  rule "clock"
    (!leave | (forwarding & !page_left & lane_frames[current_lane] > 0))
    & (!pass | (forwarding & page_left))
  ==>
  var
    frame_start: boolean;
    active: boolean;
    lane_now: lane_t;
    left_now: beats_t;
    beat: boolean;
    frame_done: boolean;
    found: boolean;
    choice: lane_t;
    candidate: lane_t;
    free: boolean;
    gate: boolean;
    take: boolean;
    head: lane_t;
    inc: boolean;
    dec: boolean;
    next_held: array [lane_t] of count_t;
    next_order: array [order_slot_t] of lane_t;
    next_count: order_count_t;
    next_end_hop: array [pocket_t] of tag_t;
  begin
    -- FRAME SEND
    -- A frame starts when its first beat goes out with a valid choice, after the previous frame's last beat.
    frame_start := waiting & pick_valid & !sending & ready;
    active := sending | frame_start;
    if sending then
      lane_now := send_lane;
      left_now := beats_left;
    end;
    if frame_start then
      lane_now := pick_lane;
      left_now := waiting_len;
    end;
    beat := active & ready;
    if beat then
      left_now := left_now - 1;
    end;
    frame_done := beat & left_now = 0;

    -- LANE CHOICE
    -- Reads the count table and the pointer as registered at the start of the cycle.
    found := false;
    for step: lane_t do
      candidate := (rr + step) % LANES;
      free := held[candidate] < LANE_FRAMES
              & (candidate = 0 ? enable_0 & !request : enable_1);
      if !found & free then
        found := true;
        choice := candidate;
      end;
    end;

    -- BIST GATE
    gate := held[0] = 0 & !(sending & send_lane = 0)
            & (!GATE_SEES_PICK | !(pick_valid & pick_lane = 0));

    -- COUNT TABLE
    -- The page end reaches the count from the register of pocket 0.
    for l: lane_t do
      inc := frame_start & pick_lane = l;
      dec := end_hop[0].valid & end_hop[0].lane = l;
      next_held[l] := held[l];
      if COUNT_ONE_UPDATE then
        if inc & !dec then
          next_held[l] := held[l] + 1;
        elsif dec & !inc then
          next_held[l] := held[l] - 1;
        end;
      else
        if dec then
          next_held[l] := held[l] - 1;
        elsif inc then
          next_held[l] := held[l] + 1;
        end;
      end;
    end;

    -- COLLECTOR
    -- The head entry is popped with the registered page end, and the next grant waits for the new head.
    take := !forwarding & (!page_done | !GRANT_AFTER_POP) & order_count > 0;
    if take then
      head := order[0];
    end;
    next_order := order;
    next_count := order_count;
    if page_done then
      if order_count = 0 then
        error "order FIFO popped while empty";
      end;
      for i: order_slot_t do
        if i + 1 < order_count then
          next_order[i] := order[i + 1];
        end;
      end;
      next_count := next_count - 1;
      undefine next_order[next_count];
    end;
    if order_hop[POCKETS - 1].valid then
      if order_count = ORDER_BOUND then
        error "order FIFO overflow";
      end;
      next_order[next_count] := order_hop[POCKETS - 1].lane;
      next_count := next_count + 1;
    end;

    -- PAGE ENDS
    -- The granted lane's pocket sends the page end as the last beat leaves the lane, west through every pocket.
    for p: pocket_t do
      if p + 1 < POCKETS then
        next_end_hop[p] := end_hop[p + 1];
      else
        clear_tag(next_end_hop[p]);
      end;
      if leave & current_lane = p then
        if next_end_hop[p].valid then
          error "page ends meet in a pocket";
        end;
        set_tag(next_end_hop[p], current_lane);
      end;
    end;

    -- CHECKING COUNTS
    if frame_start then
      if lane_frames[pick_lane] = LANE_FRAMES then
        error "a third frame sent to one lane";
      end;
      lane_frames[pick_lane] := lane_frames[pick_lane] + 1;
    end;
    if leave then
      lane_frames[current_lane] := lane_frames[current_lane] - 1;
    end;

    -- REGISTERS
    held := next_held;
    order := next_order;
    order_count := next_count;
    end_hop := next_end_hop;

    for p: pocket_t do
      if POCKETS - 1 - p > 0 then
        order_hop[POCKETS - 1 - p] := order_hop[POCKETS - 2 - p];
      end;
    end;
    order_hop[0] := order_push;
    if frame_start then
      set_tag(order_push, pick_lane);
    else
      clear_tag(order_push);
    end;

    if take then
      forwarding := true;
      current_lane := head;
      page_left := false;
    elsif pass then
      forwarding := false;
      undefine current_lane;
      page_left := false;
    elsif leave then
      page_left := true;
    end;
    page_done := pass;

    if frame_start then
      rr := (pick_lane + 1) % LANES;
    end;

    sending := active & !frame_done;
    if sending then
      send_lane := lane_now;
      beats_left := left_now;
    else
      undefine send_lane;
      beats_left := 0;
    end;

    if frame_start & SELECT_SKIPS_COMMIT_CYCLE then
      pick_valid := false;
      undefine pick_lane;
    else
      pick_valid := found;
      if found then
        pick_lane := choice;
      else
        undefine pick_lane;
      end;
    end;

    if frame_start then
      waiting := false;
      undefine waiting_len;
    end;
    if !waiting & arrive > 0 then
      waiting := true;
      waiting_len := arrive;
    end;

    bist_start := request & (bist_start | gate);
    request := request_next;
  end;
end;

-- PROPERTIES
invariant "lane count matches frames outstanding"
  forall l: lane_t do
    held[l] = lane_frames[l] + ends_in_flight(l)
  end;

invariant "bist_start only for a lane with no frame picked, sent or held"
  bist_start ->
    (lane_frames[0] = 0 & !(pick_valid & pick_lane = 0) & !(sending & send_lane = 0));

liveness "the dispatcher can always drain"
  !waiting & !sending & !order_push.valid & order_count = 0 & !forwarding
  & forall p: pocket_t do !order_hop[p].valid & !end_hop[p].valid end;
