// Copy unit: merges literals and matches into the page history, then drains the page.
module lane_copy
  import lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  input  copy_cmd_t    cmd,
  output logic         cmd_ready,

  output logic         lit_rd_req,
  output logic [7:0]   lit_rd_addr,
  input  logic         lit_rd_gnt,
  input  logic         lit_rd_valid,
  input  logic [127:0] lit_rd_data,
  output pos_t         lit_tail,

  output logic         hist_ce,
  output logic         hist_we,
  output logic [7:0]   hist_addr,
  output logic [127:0] hist_wdata,
  input  logic [127:0] hist_rdata,

  output logic         page_valid,
  input  logic         page_ready,
  output logic [127:0] page_data,
  output logic         page_error,
  output logic         page_last,

  output logic         active
);

  localparam logic [12:0] PAGE_BYTES = 13'd4096;

  // Source select, one-hot: build word, the two words before it, the two history read
  // registers (by word parity) and the four literal slots.
  localparam int SRC_BUILD = 0;
  localparam int SRC_PREV1 = 1;
  localparam int SRC_PREV2 = 2;
  localparam int SRC_HIST = 3;
  localparam int SRC_SLOT = 5;
  localparam int SOURCES = 9;

  // COMMAND SLICE
  // The command length is added ahead of the slice to keep the page checks short.
  logic        slice_valid;
  logic        slice_ready;
  copy_cmd_t   slice_cmd;
  logic [13:0] cmd_len;
  logic [13:0] slice_len;

  assign cmd_len = {1'b0, cmd.lit_len} + {1'b0, cmd.match_len};

  skid_buffer #(.WIDTH($bits(copy_cmd_t) + 14)) u_cmd_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (cmd_valid),
    .in_ready  (cmd_ready),
    .in_data   ({cmd_len, cmd}),
    .out_valid (slice_valid),
    .out_ready (slice_ready),
    .out_data  ({slice_len, slice_cmd})
  );

  // COMMAND CHECKS
  // A command that would write past the page or copy from before its start ends the page
  // in error. The sequence unit already rejects these, so this only keeps the page length.
  logic [12:0] frame_pos;        // page bytes covered by the frame's accepted commands
  logic        frame_bad;
  logic [14:0] match_start;
  logic [14:0] seq_end;
  logic        seq_bad;

  assign match_start = {2'b00, frame_pos} + {2'b00, slice_cmd.lit_len};
  assign seq_end = {2'b00, frame_pos} + {1'b0, slice_len};
  assign seq_bad = (seq_end > {2'b00, PAGE_BYTES})
                || ((slice_cmd.match_len != 13'd0) && (slice_cmd.offset == 13'd0))
                || ((slice_cmd.match_len != 13'd0) && ({2'b00, slice_cmd.offset} > match_start));

  // DECODED COMMAND
  logic        dec_valid;
  logic        dec_take;
  cmd_kind_t   dec_kind;
  pos_t        dec_lit_pos;
  logic [12:0] dec_lit_len;
  logic [12:0] dec_match_len;
  logic [12:0] dec_offset;
  logic        dec_empty;        // sequence with no byte to copy
  logic        dec_error;        // frame end: the page is an error page

  assign slice_ready = !dec_valid || dec_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      frame_pos <= 13'd0;
      frame_bad <= 1'b0;
    end else begin
      if (slice_ready)
        dec_valid <= slice_valid;
      if (slice_valid && slice_ready) begin
        if (slice_cmd.kind == CMD_SEQ) begin
          if (seq_bad)
            frame_bad <= 1'b1;
          else if (!frame_bad)
            frame_pos <= seq_end[12:0];
        end else if (slice_cmd.kind != CMD_BLOCK) begin
          frame_pos <= 13'd0;
          frame_bad <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slice_valid && slice_ready) begin
      dec_kind <= slice_cmd.kind;
      dec_lit_pos <= slice_cmd.lit_pos;
      dec_lit_len <= slice_cmd.lit_len;
      dec_match_len <= slice_cmd.match_len;
      dec_offset <= slice_cmd.offset;
      dec_empty <= frame_bad || seq_bad || (slice_len == 14'd0);
      dec_error <= slice_cmd.error || frame_bad || (frame_pos != PAGE_BYTES);
    end
  end

  // STATE SHARED BY THE STAGES
  logic        drain_on;
  logic        wr_pending;
  logic        lit_inflight;
  logic        rq_valid;
  logic        dq_valid;
  logic        mq_valid;
  logic        r_advance;
  logic        pass_ready;
  logic        pipe_empty;
  logic        seq_wait;

  assign pipe_empty = !rq_valid && !dq_valid && !mq_valid;

  // PASS PLANNER
  // Each pass writes bytes of one destination word only, so a pass ends at a word end or
  // at the end of its literals or match. The pass size is one of five cases, decided from
  // registers while every next value is computed for each case alongside.
  logic        cur_valid;
  logic [12:0] lit_left;
  logic [12:0] match_left;
  logic [12:0] reach;            // copy distance in use: the offset, doubled while under 16
  logic [12:0] out_pos;
  pos_t        plan_lit_pos;

  logic        lit_phase;
  logic [4:0]  room;
  logic        lit_fits;
  logic        lit_fills;
  logic        match_fits;
  logic        match_fills;
  logic        reach_short;
  logic        case_lit_end;     // the rest of the literals, within the word
  logic        case_lit_word;    // literals to the word end
  logic        case_reach;       // one copy distance, short of the word end and the match end
  logic        case_match_end;   // the rest of the match, within the word
  logic        case_match_word;  // match bytes to the word end
  logic [4:0]  pass_n;
  logic        pass_last;
  logic        pass_complete;
  logic [12:0] out_pos_next;
  logic [12:0] lit_left_next;
  logic [12:0] match_left_next;
  pos_t        plan_lit_pos_next;
  logic [11:0] match_src;
  logic [7:0]  match_src_up;
  logic [8:0]  back_next;
  logic        p_issue;
  logic        take_seq;
  logic        block_go;
  logic        end_go;

  assign lit_phase = lit_left != 13'd0;
  assign room = 5'd16 - {1'b0, out_pos[3:0]};
  assign lit_fits = (lit_left[12:5] == 8'd0) && (lit_left[4:0] <= room);
  assign lit_fills = (lit_left[12:5] == 8'd0) && (lit_left[4:0] == room);
  assign match_fits = (match_left[12:5] == 8'd0) && (match_left[4:0] <= room);
  assign match_fills = (match_left[12:5] == 8'd0) && (match_left[4:0] == room);
  assign reach_short = (reach[12:5] == 8'd0) && (reach[4:0] < room) && (reach < match_left);

  assign case_lit_end = lit_phase && lit_fits;
  assign case_lit_word = lit_phase && !lit_fits;
  assign case_reach = !lit_phase && reach_short;
  assign case_match_end = !lit_phase && !reach_short && match_fits;
  assign case_match_word = !lit_phase && !reach_short && !match_fits;

  always_comb begin
    pass_n = room;
    if (case_lit_end)
      pass_n = lit_left[4:0];
    else if (case_reach)
      pass_n = reach[4:0];
    else if (case_match_end)
      pass_n = match_left[4:0];
  end

  assign pass_last = case_lit_end ? (match_left == 13'd0) : case_match_end;
  assign pass_complete = case_lit_word || case_match_word || (case_lit_end && lit_fills)
                      || (case_match_end && match_fills);

  always_comb begin
    out_pos_next = {out_pos[12:4] + 9'd1, 4'd0};
    if (!pass_complete)
      out_pos_next = {out_pos[12:4], out_pos[3:0] + pass_n[3:0]};
    lit_left_next = case_lit_end ? 13'd0 : lit_left - {8'd0, room};
    plan_lit_pos_next = plan_lit_pos + {8'd0, case_lit_end ? lit_left[4:0] : room};
    match_left_next = match_left - {8'd0, room};
    if (case_reach)
      match_left_next = match_left - {8'd0, reach[4:0]};
    else if (case_match_end)
      match_left_next = 13'd0;
  end

  assign match_src = out_pos[11:0] - reach[11:0];
  assign match_src_up = 8'(({out_pos[11:4] + 8'd1, out_pos[3:0]} - reach[11:0]) >> 4);
  assign back_next = 9'((reach + {9'd0, ~out_pos[3:0]}) >> 4);

  assign p_issue = cur_valid && pass_ready;
  assign seq_wait = !cur_valid && dec_valid && (dec_kind != CMD_SEQ);
  assign take_seq = dec_valid && (dec_kind == CMD_SEQ) && !drain_on && (!cur_valid || (p_issue && pass_last));
  assign block_go = seq_wait && (dec_kind == CMD_BLOCK) && !drain_on && pipe_empty && !lit_inflight;
  assign end_go = seq_wait && (dec_kind != CMD_BLOCK) && !drain_on && pipe_empty && !lit_inflight;
  assign dec_take = take_seq || block_go || end_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      out_pos <= 13'd0;
    end else begin
      if (take_seq)
        cur_valid <= !dec_empty;
      else if (p_issue && pass_last)
        cur_valid <= 1'b0;
      if (end_go)
        out_pos <= 13'd0;
      else if (p_issue)
        out_pos <= out_pos_next;
    end
  end

  // A pass of exactly one copy distance, which is then under 16 bytes, doubles the
  // distance, since the pattern behind the output is at least twice that long by then:
  // 1, 2, 4, 8, 16 and 3, 6, 12, 24. Every later pass moves at least 15 bytes.
  always_ff @(posedge clk) begin
    if (take_seq) begin
      lit_left <= dec_lit_len;
      match_left <= dec_match_len;
      reach <= dec_offset;
    end else if (p_issue) begin
      if (lit_phase)
        lit_left <= lit_left_next;
      else
        match_left <= match_left_next;
      if (case_reach)
        reach <= {reach[11:0], 1'b0};
    end
    if (block_go)
      plan_lit_pos <= dec_lit_pos;
    else if (p_issue && lit_phase)
      plan_lit_pos <= plan_lit_pos_next;
  end

  // READ STAGE
  // A match source within two words of the destination word is taken from the word
  // registers. Older words are read from the history: the pass that finished such a word
  // is at least three passes ahead, so its write has been done or takes this cycle.
  logic        rq_lit;
  logic [4:0]  rq_n;
  logic [3:0]  rq_dst;
  logic [7:0]  rq_word;
  logic        rq_complete;
  logic [11:0] rq_src;           // source byte address
  logic [7:0]  rq_src_next;      // source word after it
  pos_t        rq_lit_end;
  logic [8:0]  rq_back;          // destination word minus source word
  logic        rq_need_hi;       // the pass also takes bytes from the next source word
  logic [11:0] pass_src;
  logic [7:0]  pass_src_up;      // the word after the source word
  logic        pass_need_hi;

  assign pass_src = lit_phase ? plan_lit_pos[11:0] : match_src;
  assign pass_src_up = lit_phase ? plan_lit_pos[11:4] + 8'd1 : match_src_up;
  assign pass_need_hi = ({1'b0, pass_src[3:0]} + pass_n) > 5'd16;

  // The planner hands passes over through a slice, so that a stalled read does not reach
  // back into the planner within the cycle.
  skid_buffer #(.WIDTH(62)) u_pass_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (p_issue),
    .in_ready  (pass_ready),
    .in_data   ({lit_phase, pass_n, out_pos[3:0], out_pos[11:4], pass_complete, pass_src,
                 pass_src_up, plan_lit_pos_next, back_next, pass_need_hi}),
    .out_valid (rq_valid),
    .out_ready (r_advance),
    .out_data  ({rq_lit, rq_n, rq_dst, rq_word, rq_complete, rq_src,
                 rq_src_next, rq_lit_end, rq_back, rq_need_hi})
  );

  logic [7:0]  tag [2];          // word held in each history read register
  logic [1:0]  tag_live;
  logic [7:0]  src_lo;
  logic [7:0]  src_hi;
  logic        far_lo;
  logic        far_hi;
  logic        miss_lo;
  logic        miss_hi;
  logic        read_go;
  logic [7:0]  read_addr;
  logic        lit_ready;
  logic [8:0]  arrived_word;

  assign src_lo = rq_src[11:4];
  assign src_hi = rq_src_next;
  assign far_lo = !rq_lit && (rq_back >= 9'd3);
  assign far_hi = !rq_lit && rq_need_hi && (rq_back >= 9'd4);
  assign miss_lo = far_lo && !(tag_live[src_lo[0]] && (tag[src_lo[0]] == src_lo));
  assign miss_hi = far_hi && !(tag_live[src_hi[0]] && (tag[src_hi[0]] == src_hi));
  assign read_go = rq_valid && (miss_lo || miss_hi) && !wr_pending;
  assign read_addr = miss_lo ? src_lo : src_hi;

  assign lit_ready = ({arrived_word, 4'd0} - rq_lit_end) < 13'd4096;

  always_comb begin
    if (rq_lit)
      r_advance = rq_valid && lit_ready;
    else
      r_advance = rq_valid && ((!miss_lo && !miss_hi) || (read_go && !(miss_lo && miss_hi)));
  end

  logic        read_q;
  logic        read_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_live <= 2'b00;
      read_q <= 1'b0;
    end else begin
      if (end_go)
        tag_live <= 2'b00;
      else if (read_go)
        tag_live[read_addr[0]] <= 1'b1;
      read_q <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      tag[read_addr[0]] <= read_addr;
      read_parity <= read_addr[0];
    end
  end

  // DATA STAGE
  logic        dq_lit;
  logic [4:0]  dq_n;
  logic [3:0]  dq_dst;
  logic [7:0]  dq_word;
  logic        dq_complete;
  logic [5:0]  dq_src;           // word parity and byte of the source
  pos_t        dq_lit_end;
  logic [8:0]  dq_back;
  logic        dq_need_hi;
  logic [127:0] hist_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      dq_valid <= 1'b0;
    else
      dq_valid <= r_advance;
  end

  // Loaded every cycle and qualified by dq_valid, to keep the stall off these registers
  always_ff @(posedge clk) begin
    dq_lit <= rq_lit;
    dq_n <= rq_n;
    dq_dst <= rq_dst;
    dq_word <= rq_word;
    dq_complete <= rq_complete;
    dq_src <= rq_src[5:0];
    dq_lit_end <= rq_lit_end;
    dq_back <= rq_back;
    dq_need_hi <= rq_need_hi;
    if (read_q)
      hist_q[read_parity] <= hist_rdata;
  end

  // Source selects, byte mask and rotation for the merge
  logic [SOURCES-1:0] sel_lo_next;
  logic [SOURCES-1:0] sel_hi_next;
  logic [15:0]        mask_next;
  logic [1:0]         slot_lo;
  logic [1:0]         slot_hi;
  logic [4:0]         dst_end;

  assign slot_lo = dq_src[5:4];
  assign slot_hi = dq_src[5:4] + 2'd1;
  assign dst_end = {1'b0, dq_dst} + dq_n;

  always_comb begin
    sel_lo_next = '0;
    sel_hi_next = '0;
    if (dq_lit) begin
      sel_lo_next[SRC_SLOT + int'(slot_lo)] = 1'b1;
      sel_hi_next[SRC_SLOT + int'(slot_hi)] = dq_need_hi;
    end else begin
      case (dq_back)
        9'd0: sel_lo_next[SRC_BUILD] = 1'b1;
        9'd1: sel_lo_next[SRC_PREV1] = 1'b1;
        9'd2: sel_lo_next[SRC_PREV2] = 1'b1;
        default: sel_lo_next[SRC_HIST + dq_src[4]] = 1'b1;
      endcase
      case (dq_back)
        9'd1: sel_hi_next[SRC_BUILD] = dq_need_hi;
        9'd2: sel_hi_next[SRC_PREV1] = dq_need_hi;
        9'd3: sel_hi_next[SRC_PREV2] = dq_need_hi;
        default: sel_hi_next[SRC_HIST + !dq_src[4]] = dq_need_hi;
      endcase
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++)
      mask_next[j] = (5'(j) >= {1'b0, dq_dst}) && (5'(j) < dst_end);
  end

  // MERGE STAGE
  logic               mq_lit;
  logic               mq_complete;
  logic [7:0]         mq_word;
  pos_t               mq_lit_end;
  logic [SOURCES-1:0] mq_sel_lo;
  logic [SOURCES-1:0] mq_sel_hi;
  logic [15:0]        mq_mask;
  logic [4:0]         mq_shift;

  always_ff @(posedge clk) begin
    if (!rst_n)
      mq_valid <= 1'b0;
    else
      mq_valid <= dq_valid;
  end

  always_ff @(posedge clk) begin
    mq_lit <= dq_lit;
    mq_complete <= dq_complete;
    mq_word <= dq_word;
    mq_lit_end <= dq_lit_end;
    mq_sel_lo <= sel_lo_next;
    mq_sel_hi <= sel_hi_next;
    mq_mask <= mask_next;
    mq_shift <= {1'b0, dq_src[3:0]} - {1'b0, dq_dst};
  end

  logic [127:0] build;           // destination word being merged
  logic [127:0] prev1;           // the two finished words before it
  logic [127:0] prev2;
  logic [127:0] slot [4];        // literal words by word address mod 4; drain buffer too
  logic [127:0] source [SOURCES];
  logic [127:0] word_lo;
  logic [127:0] word_hi;
  logic [127:0] rotated;
  logic [127:0] merged;

  assign source[SRC_BUILD] = build;
  assign source[SRC_PREV1] = prev1;
  assign source[SRC_PREV2] = prev2;
  assign source[SRC_HIST] = hist_q[0];
  assign source[SRC_HIST + 1] = hist_q[1];
  assign source[SRC_SLOT] = slot[0];
  assign source[SRC_SLOT + 1] = slot[1];
  assign source[SRC_SLOT + 2] = slot[2];
  assign source[SRC_SLOT + 3] = slot[3];

  always_comb begin
    word_lo = '0;
    word_hi = '0;
    for (int i = 0; i < SOURCES; i++) begin
      word_lo = word_lo | (source[i] & {128{mq_sel_lo[i]}});
      word_hi = word_hi | (source[i] & {128{mq_sel_hi[i]}});
    end
  end

  lane_copy_rotate u_rotate (
    .window  ({word_hi, word_lo}),
    .shift   (mq_shift),
    .rotated (rotated)
  );

  always_comb begin
    for (int j = 0; j < 16; j++)
      merged[8*j +: 8] = mq_mask[j] ? rotated[8*j +: 8] : build[8*j +: 8];
  end

  always_ff @(posedge clk) begin
    if (mq_valid) begin
      build <= merged;
      if (mq_complete) begin
        prev1 <= merged;
        prev2 <= prev1;
      end
    end
  end

  // HISTORY WRITE
  // A finished word is written in the cycle after its merge, ahead of any read
  logic [7:0] wr_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      wr_pending <= 1'b0;
    else
      wr_pending <= mq_valid && mq_complete;
  end

  always_ff @(posedge clk) begin
    if (mq_valid && mq_complete)
      wr_word <= mq_word;
  end

  // LITERAL FETCH
  logic       fetch_on;
  logic [8:0] fetch_word;

  // Fetching stops before a block or frame change, once no pass is left to use it
  assign lit_rd_req = fetch_on && !(seq_wait && pipe_empty) && ((fetch_word - lit_tail[12:4]) < 9'd4);
  assign lit_rd_addr = fetch_word[7:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_on <= 1'b0;
      fetch_word <= 9'd0;
      arrived_word <= 9'd0;
      lit_tail <= 13'd0;
      lit_inflight <= 1'b0;
    end else begin
      lit_inflight <= lit_rd_req && lit_rd_gnt;
      if (block_go) begin
        fetch_on <= 1'b1;
        fetch_word <= dec_lit_pos[12:4];
        arrived_word <= dec_lit_pos[12:4];
        lit_tail <= dec_lit_pos;
      end else if (end_go) begin
        fetch_on <= 1'b0;
        lit_tail <= dec_lit_pos;
      end else begin
        if (lit_rd_req && lit_rd_gnt)
          fetch_word <= fetch_word + 9'd1;
        if (lit_rd_valid)
          arrived_word <= arrived_word + 9'd1;
        if (mq_valid && mq_lit)
          lit_tail <= mq_lit_end;
      end
    end
  end

  // PAGE DRAIN
  logic       drain_error;
  logic [8:0] drain_issue;
  logic [8:0] drain_arrived;
  logic [8:0] drain_sent;
  logic       drain_read;
  logic       drain_q;
  logic       drain_done;

  assign drain_read = drain_on && !drain_error && !drain_issue[8] && ((drain_issue - drain_sent) < 9'd4);
  assign drain_done = page_valid && page_ready && page_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_on <= 1'b0;
      drain_error <= 1'b0;
      drain_issue <= 9'd0;
      drain_arrived <= 9'd0;
      drain_sent <= 9'd0;
      drain_q <= 1'b0;
    end else begin
      drain_q <= drain_read;
      if (end_go) begin
        drain_on <= 1'b1;
        drain_error <= dec_error;
        drain_issue <= 9'd0;
        drain_arrived <= 9'd0;
        drain_sent <= 9'd0;
      end else begin
        if (drain_done)
          drain_on <= 1'b0;
        if (drain_read)
          drain_issue <= drain_issue + 9'd1;
        if (drain_q)
          drain_arrived <= drain_arrived + 9'd1;
        if (page_valid && page_ready)
          drain_sent <= drain_sent + 9'd1;
      end
    end
  end

  // Literal slots double as the drain buffer, since no literal is fetched during a drain
  always_ff @(posedge clk) begin
    if (drain_q)
      slot[drain_arrived[1:0]] <= hist_rdata;
    else if (lit_rd_valid)
      slot[arrived_word[1:0]] <= lit_rd_data;
  end

  assign page_valid = drain_on && (drain_error || (drain_arrived != drain_sent));
  assign page_data = drain_error ? 128'd0 : slot[drain_sent[1:0]];
  assign page_error = drain_error;
  assign page_last = drain_sent[7:0] == 8'd255;

  // HISTORY PORT
  always_comb begin
    hist_ce = wr_pending || read_go || drain_read;
    hist_we = wr_pending;
    hist_wdata = prev1;
    if (wr_pending)
      hist_addr = wr_word;
    else if (drain_on)
      hist_addr = drain_issue[7:0];
    else
      hist_addr = read_addr;
  end

  assign active = slice_valid || dec_valid || cur_valid || !pipe_empty || wr_pending
               || drain_on || lit_inflight || lit_rd_req;

endmodule
