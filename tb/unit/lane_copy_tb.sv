// Unit testbench of the copy unit with its literal ring port, literal ring and history.
module lane_copy_tb;
  import lane_pkg::*;

  // CLOCK, RESET AND GATING
  real  period_ns = 1.25;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gate_open;
  logic copy_clk;
  logic copy_active;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  copy_cmd_t    cmd;
  logic         wr_req = 1'b0;
  logic [7:0]   wr_addr = 8'd0;
  logic [127:0] wr_data = '0;
  logic         wr_gnt;
  logic         lit_rd_req, lit_rd_gnt, lit_rd_valid;
  logic [7:0]   lit_rd_addr;
  logic         lit_ce, lit_we;
  logic [7:0]   lit_addr;
  logic [127:0] lit_wdata, lit_rdata;
  pos_t         lit_tail;
  logic         hist_ce, hist_we;
  logic [7:0]   hist_addr;
  logic [127:0] hist_wdata, hist_rdata;
  logic         page_valid;
  logic         page_ready = 1'b0;
  logic [127:0] page_data;
  logic         page_error;
  logic         page_last;

  // Same enable as the lane gives its copy clock gate
  always_latch begin
    if (!clk)
      gate_open = copy_active || cmd_valid || !rst_n;
  end

  assign copy_clk = clk && gate_open;

  lane_lit_port u_lit_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_req    (wr_req),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_gnt    (wr_gnt),
    .rd_req    (lit_rd_req),
    .rd_addr   (lit_rd_addr),
    .rd_gnt    (lit_rd_gnt),
    .rd_valid  (lit_rd_valid),
    .ram_ce    (lit_ce),
    .ram_we    (lit_we),
    .ram_addr  (lit_addr),
    .ram_wdata (lit_wdata)
  );

  lane_copy dut (
    .clk         (copy_clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd         (cmd),
    .cmd_ready   (cmd_ready),
    .lit_rd_req  (lit_rd_req),
    .lit_rd_addr (lit_rd_addr),
    .lit_rd_gnt  (lit_rd_gnt),
    .lit_rd_valid(lit_rd_valid),
    .lit_rd_data (lit_rdata),
    .lit_tail    (lit_tail),
    .hist_ce     (hist_ce),
    .hist_we     (hist_we),
    .hist_addr   (hist_addr),
    .hist_wdata  (hist_wdata),
    .hist_rdata  (hist_rdata),
    .page_valid  (page_valid),
    .page_ready  (page_ready),
    .page_data   (page_data),
    .page_error  (page_error),
    .page_last   (page_last),
    .active      (copy_active)
  );

  sram_256x128 u_lit_ram (
    .clk (clk), .ce (lit_ce), .we (lit_we), .addr (lit_addr), .wdata (lit_wdata), .rdata (lit_rdata),
    .bist_sel (1'b0), .bist_ce (1'b0), .bist_we (1'b0), .bist_addr (8'd0), .bist_data (1'b0)
  );

  sram_256x128 u_hist_ram (
    .clk (clk), .ce (hist_ce), .we (hist_we), .addr (hist_addr), .wdata (hist_wdata), .rdata (hist_rdata),
    .bist_sel (1'b0), .bist_ce (1'b0), .bist_we (1'b0), .bist_addr (8'd0), .bist_data (1'b0)
  );

  // FAILURES
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // STIMULUS SETTINGS
  int ready_pct = 100;           // chance that page_ready is high in a cycle
  int stall_pct = 0;             // chance of a long output stall
  int cmd_gap_pct = 0;           // chance of an idle cycle before a command
  int wr_gap_pct = 0;            // chance of an idle cycle before a literal word write
  bit lit_zero = 1'b0;           // literals are zero bytes instead of random
  bit align_frames = 1'b1;       // a frame's literals start on a word boundary

  // QUEUES FROM THE FRAME BUILDER TO THE DRIVERS
  copy_cmd_t cmd_queue[$];
  int        cmd_wait[$];        // block that must be written before the command goes
  int        cmd_pause[$];       // idle cycles before the command
  int        blk_start[$];       // literal position of each block, not wrapped
  int        blk_len[$];
  byte       blk_bytes[$];
  int        blocks_queued = 0;
  int        blocks_written = 0;
  byte       exp_bytes[$];
  bit        exp_error[$];
  int        exp_tail[$];
  int        lit_wr_abs = 0;     // next literal position the builder places, not wrapped
  int        pages_done = 0;

  // FRAME BUILDER
  int fb_lit[$];
  int fb_match[$];
  int fb_offset[$];
  bit fb_block[$];               // a block starts before this sequence

  task automatic add_seq(input int lit, input int match, input int offset, input bit new_block = 1'b0);
    fb_lit.push_back(lit);
    fb_match.push_back(match);
    fb_offset.push_back(offset);
    fb_block.push_back(new_block || (fb_lit.size() == 1));
  endtask

  function automatic copy_cmd_t make_cmd(input cmd_kind_t kind, input int lit_pos, input int lit_len,
                                         input int match_len, input int offset, input bit error);
    copy_cmd_t c;
    c.kind = kind;
    c.lit_pos = pos_t'(lit_pos);
    c.lit_len = 13'(lit_len);
    c.match_len = 13'(match_len);
    c.offset = 13'(offset);
    c.error = error;
    return c;
  endfunction

  // Emits the frame built so far: literals to the writer, commands to the driver and the
  // expected page from a byte model. extra literals are reserved but never copied.
  task automatic emit_frame(input bit error = 1'b0, input int extra = 0, input int gap = 0, input int pause = 0);
    byte page[4096];
    byte lits[$];
    int  pos;
    bit  bad;
    int  cursor;
    int  i;
    int  n;
    int  last;
    int  total;
    int  start;
    int  frame_lits;
    byte value;

    pos = 0;
    bad = 1'b0;
    i = 0;
    n = fb_lit.size();
    frame_lits = extra;
    foreach (fb_lit[k])
      frame_lits += fb_lit[k];
    lit_wr_abs += gap;
    if (align_frames)
      lit_wr_abs = (lit_wr_abs + 15) / 16 * 16;
    // A frame of more than 4,080 literals fits the ring only from a word boundary
    if (frame_lits > 4080 && lit_wr_abs % 16 != 0)
      fail("bench: a frame of nearly a page of literals does not start on a word");
    foreach (page[k])
      page[k] = 8'd0;
    while (i < n || n == 0) begin
      last = i + 1;
      total = 0;
      start = lit_wr_abs;
      while (last < n && !fb_block[last])
        last++;
      for (int k = i; k < last; k++)
        total += fb_lit[k];
      if (last >= n)
        total += extra;
      lits.delete();
      for (int k = 0; k < total; k++) begin
        value = lit_zero ? 8'd0 : byte'($urandom);
        lits.push_back(value);
        blk_bytes.push_back(value);
      end
      blk_start.push_back(start);
      blk_len.push_back(total);
      cmd_queue.push_back(make_cmd(CMD_BLOCK, start % 8192, $urandom % 8192, $urandom % 8192, $urandom % 8192, 1'b0));
      cmd_wait.push_back(blocks_queued);
      cmd_pause.push_back(0);
      blocks_queued++;
      lit_wr_abs += total;
      cursor = 0;
      for (int k = i; k < last; k++) begin
        int ll;
        int ml;
        int off;
        ll = fb_lit[k];
        ml = fb_match[k];
        off = fb_offset[k];
        cmd_queue.push_back(make_cmd(CMD_SEQ, $urandom % 8192, ll, ml, off, 1'b0));
        cmd_wait.push_back(-1);
        cmd_pause.push_back((k == i) ? pause : 0);
        if (!bad && ((pos + ll + ml > 4096) || (ml != 0 && (off == 0 || off > pos + ll))))
          bad = 1'b1;
        if (!bad) begin
          for (int b = 0; b < ll; b++)
            page[pos + b] = lits[cursor + b];
          pos += ll;
          for (int b = 0; b < ml; b++)
            page[pos + b] = page[pos + b - off];
          pos += ml;
        end
        cursor += ll;
      end
      i = last;
      if (n == 0)
        break;
    end
    cmd_queue.push_back(make_cmd(CMD_FRAME_END, lit_wr_abs % 8192, $urandom % 8192, $urandom % 8192,
                                 $urandom % 8192, error));
    cmd_wait.push_back(-1);
    cmd_pause.push_back(pause);
    error = error || bad || (pos != 4096);
    for (int k = 0; k < 4096; k++)
      exp_bytes.push_back(error ? 8'd0 : page[k]);
    exp_error.push_back(error);
    exp_tail.push_back(lit_wr_abs % 8192);
    fb_lit.delete();
    fb_match.delete();
    fb_offset.delete();
    fb_block.delete();
  endtask

  // Pads the frame with literals to a full page
  task automatic finish_page(input int pos);
    if (pos < 4096)
      add_seq(4096 - pos, 0, 0);
  endtask

  // LITERAL WRITER
  // Writes each block's literals as whole ring words and rewrites a word it shares with
  // the block before. A word is written when its bytes of the previous lap are all before
  // lit_tail, or when every literal written so far has been consumed.
  byte ring_image[4096];
  int  tail_abs = 0;

  initial begin
    foreach (ring_image[k])
      ring_image[k] = 8'd0;
  end

  int  byte_index = 0;
  bit  flushing = 1'b0;          // a reset in traffic: drivers drop what they hold

  initial begin
    @(posedge rst_n);
    forever begin
      int start;
      int len;
      int first_word;
      int end_word;
      int prior_end;
      while (blocks_written >= blocks_queued || flushing)
        @(posedge clk);
      prior_end = (blocks_written > 0) ? blk_start[blocks_written - 1] + blk_len[blocks_written - 1] : 0;
      start = blk_start[blocks_written];
      len = blk_len[blocks_written];
      for (int k = 0; k < len; k++)
        ring_image[(start + k) % 4096] = blk_bytes[byte_index + k];
      first_word = start / 16;
      end_word = (start + len + 15) / 16;
      for (int w = first_word; w < end_word && !flushing; w++) begin
        while (((w + 1) * 16 - tail_abs) > 4096 && tail_abs != prior_end && !flushing)
          @(posedge clk);
        while ($urandom_range(99, 0) < wr_gap_pct && !flushing)
          @(posedge clk);
        if (!flushing) begin
          @(negedge clk);
          wr_req = 1'b1;
          wr_addr = 8'(w);
          for (int b = 0; b < 16; b++)
            wr_data[8*b +: 8] = ring_image[(w * 16 + b) % 4096];
          do
            @(posedge clk);
          while (!wr_gnt && !flushing);
          @(negedge clk);
          wr_req = 1'b0;
        end
      end
      if (!flushing) begin
        byte_index += len;
        blocks_written++;
      end
    end
  end

  // LITERAL TAIL MONITOR
  // lit_tail moves forward only, and never past the literals written so far.
  int written_end = 0;

  always @(posedge clk) begin
    if (rst_n && !flushing) begin
      int step;
      step = (int'(lit_tail) - (tail_abs % 8192) + 8192) % 8192;
      if (step >= 4096)
        fail($sformatf("lit_tail moved back from %0d to %0d", tail_abs % 8192, lit_tail));
      else
        tail_abs += step;
      if (blocks_written > 0)
        written_end = blk_start[blocks_written - 1] + blk_len[blocks_written - 1];
      if (tail_abs > written_end && tail_abs > 0)
        fail($sformatf("lit_tail %0d ahead of the written literals %0d", tail_abs, written_end));
    end
  end

  // RESET CHECK
  // After the first reset edge no request or ready is raised until the reset ends.
  logic rst_seen = 1'b0;

  always @(posedge clk) begin
    rst_seen <= !rst_n;
    if (!rst_n && rst_seen && (cmd_ready || page_valid || lit_rd_req || hist_ce || copy_active === 1'bx))
      fail("a port is open during reset");
  end

  // IDLE CHECK
  // With active low the copy clock stops, so no request may be left standing.
  always @(posedge clk) begin
    if (rst_n && !copy_active && (hist_ce || lit_rd_req || page_valid))
      fail("a request is raised while active is low");
  end

  // LITERAL PORT CHECKS
  // One grant a cycle, only on request, and a reader and writer that both ask take turns.
  logic last_was_read = 1'b0;
  int   contended = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if ((wr_gnt && !wr_req) || (lit_rd_gnt && !lit_rd_req) || (wr_gnt && lit_rd_gnt))
        fail("literal port grant without request or to both");
      if (wr_req && lit_rd_req) begin
        contended++;
        if (!(wr_gnt || lit_rd_gnt) || (lit_rd_gnt == last_was_read))
          fail("literal port did not alternate between reader and writer");
      end else if ((wr_req && !wr_gnt) || (lit_rd_req && !lit_rd_gnt)) begin
        fail("literal port left a lone request waiting");
      end
      if (wr_gnt || lit_rd_gnt)
        last_was_read = lit_rd_gnt;
    end
  end

  // COMMAND DRIVER
  longint first_cmd_cycle = -1;
  bit     hold_cmds = 1'b0;

  initial begin
    cmd = '0;
    @(posedge rst_n);
    forever begin
      copy_cmd_t c;
      int wait_block;
      logic [$bits(copy_cmd_t)-1:0] noise;
      while (cmd_queue.size() == 0 || hold_cmds || flushing)
        @(posedge clk);
      c = cmd_queue.pop_front();
      wait_block = cmd_wait.pop_front();
      while (wait_block >= 0 && blocks_written <= wait_block && !flushing)
        @(posedge clk);
      repeat (cmd_pause.pop_front())
        @(posedge clk);
      while ($urandom_range(99, 0) < cmd_gap_pct && !flushing)
        @(posedge clk);
      if (flushing)
        continue;
      @(negedge clk);
      cmd_valid = 1'b1;
      cmd = c;
      do
        @(posedge clk);
      while (!cmd_ready && !flushing);
      if (first_cmd_cycle < 0)
        first_cmd_cycle = cycle;
      @(negedge clk);
      cmd_valid = 1'b0;
      noise = $bits(copy_cmd_t)'({$urandom, $urandom});
      cmd = noise;
    end
  end

  // PAGE CHECKER
  int      beat = 0;
  longint  first_beat_cycle = -1;
  longint  last_beat_cycle = -1;
  logic    held_valid = 1'b0;
  logic [129:0] held_beat;

  initial begin
    forever begin
      @(negedge clk);
      if (stall_pct > 0 && $urandom_range(999, 0) < stall_pct) begin
        page_ready = 1'b0;
        repeat ($urandom_range(60, 1)) @(negedge clk);
      end
      page_ready = $urandom_range(99, 0) < ready_pct;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || flushing) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!page_valid || {page_last, page_error, page_data} != held_beat))
        fail("page beat changed or withdrawn before it was taken");
      held_valid <= page_valid && !page_ready;
      held_beat <= {page_last, page_error, page_data};
      if (page_valid && first_beat_cycle < 0)
        first_beat_cycle = cycle;
      if (page_valid && page_ready) begin
        logic [127:0] want;
        if (exp_error.size() == 0) begin
          fail("page beat with no page expected");
        end else begin
          for (int b = 0; b < 16; b++)
            want[8*b +: 8] = exp_bytes[beat * 16 + b];
          if (page_data !== want)
            fail($sformatf("page %0d beat %0d: data %h, expected %h", pages_done, beat, page_data, want));
          if (page_error !== exp_error[0])
            fail($sformatf("page %0d beat %0d: error flag %b, expected %b", pages_done, beat, page_error, exp_error[0]));
          if (page_last !== (beat == 255))
            fail($sformatf("page %0d beat %0d: last flag %b", pages_done, beat, page_last));
          if (beat == 255) begin
            if (int'(lit_tail) != exp_tail[0])
              fail($sformatf("page %0d: lit_tail %0d at the page end, expected %0d", pages_done, lit_tail, exp_tail[0]));
            repeat (4096)
              void'(exp_bytes.pop_front());
            void'(exp_error.pop_front());
            void'(exp_tail.pop_front());
            pages_done++;
            last_beat_cycle = cycle;
            beat = 0;
          end else begin
            beat++;
          end
        end
      end
    end
  end

  // Waits for every page emitted so far
  task automatic wait_pages(input int limit = 200000);
    longint start = cycle;
    while (exp_error.size() > 0) begin
      @(posedge clk);
      if (cycle - start > longint'(limit)) begin
        fail($sformatf("timeout with %0d pages outstanding, beat %0d, %0d commands and %0d blocks queued, tail %0d, writer at block %0d of %0d",
                       exp_error.size(), beat, cmd_queue.size(), blocks_queued - blocks_written, tail_abs, blocks_written, blocks_queued));
        $display("BENCH FAIL");
        $finish;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  // Runs one page alone from commands held back until its literals are written
  task automatic measure_page(output longint copy_cycles, output longint drain_cycles);
    while (blocks_written < blocks_queued)
      @(posedge clk);
    first_cmd_cycle = -1;
    first_beat_cycle = -1;
    hold_cmds = 1'b0;
    wait_pages();
    copy_cycles = first_beat_cycle - first_cmd_cycle;
    drain_cycles = last_beat_cycle - first_beat_cycle + 1;
  endtask

  // PAGE RECIPES
  // Literals up to a start byte, then a match of the given offset and length
  task automatic add_aligned_match(inout int pos, input int offset, input int start, input int len);
    int lit = ((start - pos % 16) % 16 + 16) % 16;
    while (pos + lit < offset)
      lit += 16;
    add_seq(lit, len, offset);
    pos += lit + len;
  endtask

  task automatic offset_pages();
    int offsets[7] = '{1, 3, 15, 16, 17, 31, 47};
    int lengths[2] = '{3, 64};
    int pos = 0;
    foreach (offsets[o])
      foreach (lengths[l])
        for (int s = 0; s < 16; s++) begin
          if (pos + 16 + 47 + lengths[l] > 4096) begin
            finish_page(pos);
            emit_frame();
            pos = 0;
          end
          add_aligned_match(pos, offsets[o], s, lengths[l]);
        end
    finish_page(pos);
    emit_frame();
  endtask

  task automatic random_page(input int blocks, input int max_lit, input int max_match, input int pause = 0);
    int pos = 0;
    int block_at[$];
    for (int b = 1; b < blocks; b++)
      block_at.push_back($urandom_range(4000, 100));
    while (pos < 4096) begin
      int lit = $urandom_range(max_lit, 0);
      int match = ($urandom_range(9, 0) == 0) ? 0 : $urandom_range(max_match, 3);
      int offset;
      bit new_block = 1'b0;
      if ($urandom_range(19, 0) == 0)
        lit = $urandom_range(200, 0);
      if ($urandom_range(19, 0) == 0)
        match = $urandom_range(400, 3);
      if (pos + lit > 4096)
        lit = 4096 - pos;
      if (pos + lit + match > 4096)
        match = 4096 - pos - lit;
      if (pos + lit == 0)
        lit = 1;
      case ($urandom_range(3, 0))
        0: offset = $urandom_range(16, 1);
        1: offset = $urandom_range(80, 1);
        default: offset = $urandom_range(4096, 1);
      endcase
      if (offset > pos + lit)
        offset = $urandom_range(pos + lit, 1);
      foreach (block_at[k])
        if (block_at[k] >= pos && block_at[k] < pos + lit + match + 1)
          new_block = 1'b1;
      add_seq(lit, match, offset, new_block);
      pos += lit + match;
    end
    emit_frame(1'b0, 0, 0, pause);
  endtask

  // 2,000 literals and 400 sequences, with matches of 2,096 bytes in all
  task automatic reference_page();
    int lit[400];
    int match[400];
    int sum_lit = 0;
    int sum_match = 0;
    int pos = 0;
    foreach (lit[k]) begin
      lit[k] = $urandom_range(10, 0);
      match[k] = $urandom_range(8, 3);
      sum_lit += lit[k];
      sum_match += match[k];
    end
    while (sum_lit != 2000) begin
      int k = $urandom_range(399, 0);
      if (sum_lit < 2000) begin
        lit[k]++;
        sum_lit++;
      end else if (lit[k] > 0) begin
        lit[k]--;
        sum_lit--;
      end
    end
    while (sum_match != 2096) begin
      int k = $urandom_range(399, 0);
      if (sum_match < 2096) begin
        match[k]++;
        sum_match++;
      end else if (match[k] > 3) begin
        match[k]--;
        sum_match--;
      end
    end
    if (lit[0] == 0) begin
      lit[0] = 1;
      for (int k = 1; k < 400; k++)
        if (lit[k] > 0) begin
          lit[k]--;
          break;
        end
    end
    foreach (lit[k]) begin
      int offset = ($urandom_range(1, 0) == 0) ? $urandom_range(64, 1) : $urandom_range(4096, 65);
      if (offset > pos + lit[k])
        offset = $urandom_range(pos + lit[k], 1);
      add_seq(lit[k], match[k], offset);
      pos += lit[k] + match[k];
    end
    emit_frame();
  endtask

  // Resets the copy unit in the middle of a page and empties the bench with it
  task automatic reset_in_traffic(input int after_cycles, input int at_beat);
    random_page(2, 20, 40);
    random_page(1, 20, 40);
    repeat (after_cycles) @(posedge clk);
    while (beat < at_beat && exp_error.size() == 2)
      @(posedge clk);
    $display("reset at cycle %0d, beat %0d of the page, %0d pages outstanding", cycle, beat, exp_error.size());
    @(negedge clk);
    flushing = 1'b1;
    rst_n = 1'b0;
    cmd_valid = 1'b0;
    wr_req = 1'b0;
    repeat (4) @(posedge clk);
    cmd_queue.delete();
    cmd_wait.delete();
    cmd_pause.delete();
    blk_start.delete();
    blk_len.delete();
    blk_bytes.delete();
    exp_bytes.delete();
    exp_error.delete();
    exp_tail.delete();
    blocks_queued = 0;
    blocks_written = 0;
    byte_index = 0;
    lit_wr_abs = 0;
    tail_abs = 0;
    written_end = 0;
    beat = 0;
    @(negedge clk);
    rst_n = 1'b1;
    flushing = 1'b0;
    if (lit_tail != 13'd0)
      fail("lit_tail is not zero after reset");
  endtask

  // MAIN SEQUENCE
  int seed = 1;

  initial begin
    longint copy_cycles;
    longint drain_cycles;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Reference page at full rate, literals written ahead
    hold_cmds = 1'b1;
    reference_page();
    measure_page(copy_cycles, drain_cycles);
    $display("FIGURE copy_cycles %0d", copy_cycles);
    $display("FIGURE drain_cycles %0d", drain_cycles);
    if (copy_cycles > 1200)
      fail($sformatf("reference page took %0d cycles to copy", copy_cycles));
    if (drain_cycles != 256)
      fail($sformatf("drain took %0d cycles at full rate", drain_cycles));

    // All-zero page: one literal and a match of offset 1 over the rest of the page
    hold_cmds = 1'b1;
    lit_zero = 1'b1;
    add_seq(1, 4095, 1);
    emit_frame();
    lit_zero = 1'b0;
    measure_page(copy_cycles, drain_cycles);
    $display("FIGURE zero_page_copy_cycles %0d", copy_cycles);
    if (copy_cycles > 300)
      fail($sformatf("all-zero page took %0d cycles to copy", copy_cycles));

    // Two reference pages back to back
    reference_page();
    reference_page();
    wait_pages();

    // Offsets at every start byte, with light back-pressure
    ready_pct = 80;
    cmd_gap_pct = 10;
    wr_gap_pct = 10;
    offset_pages();
    wait_pages();
    $display("offset pages passed, %0d pages so far", pages_done);

    // Long matches and the all-zero page
    lit_zero = 1'b1;
    add_seq(1, 4095, 1);
    emit_frame();
    lit_zero = 1'b0;
    add_seq(3, 4093, 3);
    emit_frame();
    add_seq(17, 2000, 17);
    add_seq(5, 2074, 2011);
    emit_frame();
    add_seq(100, 3000, 100);
    add_seq(900, 96, 4000);
    emit_frame();
    add_seq(1, 1000, 1);
    add_seq(40, 1000, 15);
    add_seq(40, 1000, 47);
    add_seq(15, 1000, 31);
    emit_frame();
    wait_pages();
    $display("long matches passed, %0d pages so far", pages_done);

    // All-literal pages, one block and several
    add_seq(4096, 0, 0);
    emit_frame();
    add_seq(4096, 0, 0);
    emit_frame();
    add_seq(1000, 0, 0);
    add_seq(7, 0, 0, 1'b1);
    add_seq(0, 0, 0, 1'b1);
    add_seq(1089, 0, 0, 1'b1);
    add_seq(2000, 0, 0, 1'b1);
    emit_frame();
    wait_pages();
    $display("literal pages passed, %0d pages so far", pages_done);

    // Frames from any byte of the ring from here on
    align_frames = 1'b0;

    // Random pages with several blocks, back to back
    for (int k = 0; k < 6; k++)
      random_page($urandom_range(3, 1), 20, 40);
    for (int k = 0; k < 3; k++)
      random_page(1, 300, 300);
    wait_pages();
    $display("random pages passed, %0d pages so far", pages_done);

    // Error frames, each followed by a good frame
    add_seq(100, 200, 50);
    add_seq(30, 30, 7);
    emit_frame(1'b1, 300);
    random_page(2, 20, 40);
    add_seq(100, 200, 50);
    emit_frame(1'b1, 0, 23);
    random_page(1, 20, 40);
    add_seq(2000, 2050, 10);
    emit_frame();
    random_page(1, 20, 40);
    add_seq(2000, 2090, 10);
    add_seq(10, 0, 0);
    emit_frame();
    random_page(1, 20, 40);
    add_seq(100, 10, 120);
    add_seq(86, 3900, 200);
    emit_frame();
    random_page(1, 20, 40);
    add_seq(100, 10, 0);
    add_seq(86, 3900, 200);
    emit_frame();
    // A far match at the start of a page reads the same words as the last reads of the
    // page before, which the history read registers must not supply.
    add_seq(4000, 96, 3840);
    emit_frame();
    add_seq(300, 20, 76);
    add_seq(3776, 0, 0);
    emit_frame();
    emit_frame(1'b1, 17);
    emit_frame(1'b0, 0, 5);
    random_page(1, 20, 40);
    wait_pages();
    $display("error frames passed, %0d pages so far", pages_done);

    // Resets in the middle of a page, then traffic from the first cycle after
    reset_in_traffic(300, 0);
    random_page(2, 20, 40);
    wait_pages();
    reset_in_traffic(0, 37);
    random_page(2, 20, 40);
    offset_pages();
    wait_pages();
    reset_in_traffic(0, 200);
    random_page(1, 300, 300);
    wait_pages();
    $display("resets in traffic passed, %0d pages so far", pages_done);

    // Heavy back-pressure and idle gaps everywhere
    align_frames = 1'b1;
    ready_pct = 30;
    stall_pct = 20;
    cmd_gap_pct = 40;
    wr_gap_pct = 40;
    for (int k = 0; k < 3; k++)
      random_page(2, 20, 40);
    for (int k = 0; k < 3; k++)
      random_page(3, 20, 40, $urandom_range(30, 5));
    offset_pages();
    wait_pages(1000000);

    if (pages_done < 30)
      fail($sformatf("only %0d pages checked", pages_done));
    $display("%0d pages checked, %0d contended literal port cycles, %0d errors", pages_done, contended, errors);
    if (contended == 0)
      fail("the literal port was never contended");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(5000000 * 1.0);
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
