const
  LANES: 2;
  LANE_FRAMES: 2;
  ORDER_DEPTH: 2;
  FRAME_BEATS: 2;

  -- RULES UNDER TEST
  -- Each is true in the design. make model also runs a copy with one of them false and expects it to fail.
  SELECT_SKIPS_COMMIT_CYCLE: true;  -- no select in a cycle in which a pick commits
  COUNT_ONE_UPDATE: true;           -- increment and decrement of one lane count add in one write
  GATE_SEES_PICK: true;             -- bist_start also waits for a pick that has not committed

type
  lane_t: 0..LANES-1;
  count_t: 0..LANE_FRAMES + 1;      -- one above the limit, so that an overfilled lane is seen
  order_count_t: 0..ORDER_DEPTH;
  order_slot_t: 0..ORDER_DEPTH-1;
  beats_t: 0..FRAME_BEATS;
  frame_len_t: 1..FRAME_BEATS;

var
  -- GEARBOX HEAD
  waiting: boolean;
  waiting_len: frame_len_t;

  -- SELECT STAGE
  pick_valid: boolean;
  pick_lane: lane_t;
  pick_len: frame_len_t;
  rr: lane_t;

  -- SEND STAGE
  sending: boolean;
  send_lane: lane_t;
  beats_left: beats_t;

  -- TABLES
  held: array [lane_t] of count_t;
  order: array [order_slot_t] of lane_t;
  order_count: order_count_t;

  -- COLLECTOR RELEASE, WRITTEN A CYCLE AFTER THE PAGE ENDS
  release_valid: boolean;
  release_lane: lane_t;

  -- BIST REQUEST FOR LANE 0, SYNCHRONIZED
  request: boolean;
  bist_start: boolean;

  -- CHECKING
  outstanding: array [lane_t] of count_t;

startstate "reset"
begin
  waiting := false;
  undefine waiting_len;
  pick_valid := false;
  undefine pick_lane;
  undefine pick_len;
  rr := 0;
  sending := false;
  undefine send_lane;
  beats_left := 0;
  for l: lane_t do
    held[l] := 0;
    outstanding[l] := 0;
  end;
  undefine order;
  order_count := 0;
  release_valid := false;
  undefine release_lane;
  request := false;
  bist_start := false;
end;

-- CLOCK
-- Inputs of the cycle: a frame arriving at the gearbox head (0 for none), ready of the spine input bus,
-- the collector ending the head page, the next value of the BIST request, and the AXI4-Lite enable bits.
ruleset arrive: beats_t; ready: boolean; page_end: boolean; request_next: boolean;
        enable_0: boolean; enable_1: boolean do
  rule "clock"
    !(page_end & order_count = 0)
  ==>
  var
    commit: boolean;
    active: boolean;
    lane_now: lane_t;
    left_now: beats_t;
    beat: boolean;
    frame_done: boolean;
    pick_free: boolean;
    can_select: boolean;
    found: boolean;
    choice: lane_t;
    candidate: lane_t;
    free: boolean;
    gate: boolean;
    inc: boolean;
    dec: boolean;
    next_held: array [lane_t] of count_t;
    next_order: array [order_slot_t] of lane_t;
    next_count: order_count_t;
    head: lane_t;
  begin
    -- SEND AND COMMIT
    -- A pick commits in the first cycle in which its frame may go out, once the previous frame's last beat has left.
    commit := pick_valid & !sending;
    active := sending;
    if sending then
      lane_now := send_lane;
      left_now := beats_left;
    end;
    if commit then
      active := true;
      lane_now := pick_lane;
      left_now := pick_len;
    end;
    beat := active & ready;
    if beat then
      left_now := left_now - 1;
    end;
    frame_done := beat & left_now = 0;

    -- SELECT
    -- Reads the count table, the order FIFO count and the pointer as registered at the start of the cycle.
    pick_free := !pick_valid | commit;
    can_select := waiting & pick_free & order_count < ORDER_DEPTH
                  & (!SELECT_SKIPS_COMMIT_CYCLE | !commit);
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
    for l: lane_t do
      inc := commit & pick_lane = l;
      dec := release_valid & release_lane = l;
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

    -- ORDER FIFO
    next_order := order;
    next_count := order_count;
    if page_end then
      head := order[0];
      for i: order_slot_t do
        if i + 1 < order_count then
          next_order[i] := order[i + 1];
        end;
      end;
      next_count := next_count - 1;
      undefine next_order[next_count];
    end;
    if commit then
      if next_count = ORDER_DEPTH then
        error "order FIFO overflow";
      end;
      next_order[next_count] := pick_lane;
      next_count := next_count + 1;
    end;

    -- CHECKING COUNTS
    if commit then
      if outstanding[pick_lane] = LANE_FRAMES then
        error "a third frame sent to one lane";
      end;
      outstanding[pick_lane] := outstanding[pick_lane] + 1;
    end;
    if page_end then
      outstanding[head] := outstanding[head] - 1;
    end;

    -- REGISTERS
    if commit then
      rr := (pick_lane + 1) % LANES;
    end;
    held := next_held;
    order := next_order;
    order_count := next_count;

    sending := active & !frame_done;
    if sending then
      send_lane := lane_now;
      beats_left := left_now;
    else
      undefine send_lane;
      beats_left := 0;
    end;

    if can_select & found then
      pick_valid := true;
      pick_lane := choice;
      pick_len := waiting_len;
      waiting := false;
      undefine waiting_len;
    elsif commit then
      pick_valid := false;
      undefine pick_lane;
      undefine pick_len;
    end;

    if !waiting & arrive > 0 then
      waiting := true;
      waiting_len := arrive;
    end;

    release_valid := page_end;
    if page_end then
      release_lane := head;
    else
      undefine release_lane;
    end;

    bist_start := request & (bist_start | gate);
    request := request_next;
  end;
end;

-- PROPERTIES
invariant "lane count matches frames outstanding"
  forall l: lane_t do
    held[l] = outstanding[l] + (release_valid & release_lane = l ? 1 : 0)
  end;

invariant "bist_start only for a lane with no frame picked, sent or held"
  bist_start ->
    (outstanding[0] = 0 & !(pick_valid & pick_lane = 0) & !(sending & send_lane = 0));

liveness "the dispatcher can always drain"
  !waiting & !pick_valid & !sending & order_count = 0;
