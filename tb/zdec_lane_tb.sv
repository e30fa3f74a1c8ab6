module zdec_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND TIMING RULES
  localparam int IN_LINES = 32768;
  localparam int OUT_LINES = 65536;
  localparam int MAX_FRAMES = 512;
  localparam int PAGE_BEATS = 256;
  localparam int RESET_MIN_CYCLES = 2;      // shortest rst_n pulse the lane must accept
  localparam int RESET_QUIET_EDGES = 2;     // edges after rst_n falls by which in_ready and out_valid are low
  localparam int READY_AFTER_RESET = 2;     // edges after rst_n rises by which an empty lane shows in_ready
  localparam int BIST_DONE_LIMIT = 8000;    // cycles from an idle bist_start to bist_done
  localparam int BIST_MARCH_CYCLES = 2560;  // ten operations on each of 256 addresses
  localparam int STALL_LIMIT = 40000;       // cycles without an output beat while a page is owed

  // CLOCK
  real    period_ns = 1.25;
  logic   clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic         rst_n = 1'b0;
  logic [63:0]  in_data = '0;
  logic [7:0]   in_keep = '0;
  logic         in_last = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] out_data;
  logic         out_error;
  logic         out_last;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic [6:0]   bist_fail;
  logic [7:0]   scan_out;

  zdec_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_last    (in_last),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_error  (out_error),
    .out_last   (out_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // ERRORS
  int errors = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 12)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // TEST DATA
  // Line formats: in64 {4'(last), 8'(keep), 64'(data)}, out {4'(error), 128'(data)}.
  logic [75:0]  in_mem [IN_LINES];
  logic [131:0] out_mem [OUT_LINES];
  logic [31:0]  len_mem [3];
  int           in_fill = 0;
  int           out_fill = 0;
  int           frame_count = 0;
  int           frame_first [MAX_FRAMES];
  int           frame_lines [MAX_FRAMES];
  int           frame_page [MAX_FRAMES];
  int           frame_index [MAX_FRAMES];
  string        frame_case [MAX_FRAMES];

  // Loads one case after the ones already loaded and returns its first frame number.
  task automatic load_case(input string name, output int first, output int count);
    int start;
    int found;
    string path;

    path = {"tests/cases/", name};
    len_mem[0] = '1;
    len_mem[1] = '1;
    len_mem[2] = '1;
    $readmemh({path, ".len.hex"}, len_mem);
    if (len_mem[1] == '1 || in_fill + len_mem[1] > IN_LINES || out_fill + PAGE_BEATS * len_mem[2] > OUT_LINES
        || frame_count + len_mem[2] > MAX_FRAMES) begin
      report_error({"case ", name, ": counts missing or too large"});
      first = frame_count;
      count = 0;
      return;
    end

    // Unwritten lines keep all ones, which no valid line has.
    for (int i = 0; i < len_mem[1]; i++)
      in_mem[in_fill + i] = '1;
    for (int i = 0; i < PAGE_BEATS * len_mem[2]; i++)
      out_mem[out_fill + i] = '1;
    $readmemh({path, ".in64.hex"}, in_mem, in_fill);
    $readmemh({path, ".out.hex"}, out_mem, out_fill);

    first = frame_count;
    found = 0;
    start = in_fill;
    for (int i = in_fill; i < in_fill + len_mem[1]; i++) begin
      if (in_mem[i][75:73] != 3'd0)
        report_error($sformatf("case %s: bad input line %0d", name, i - in_fill + 2));
      if (in_mem[i][72]) begin
        frame_first[frame_count] = start;
        frame_lines[frame_count] = i - start + 1;
        frame_page[frame_count] = out_fill + PAGE_BEATS * found;
        frame_index[frame_count] = found;
        frame_case[frame_count] = name;
        frame_count++;
        found++;
        start = i + 1;
        if (found == len_mem[2])
          break;
      end
    end
    if (found != len_mem[2] || start != in_fill + len_mem[1])
      report_error($sformatf("case %s: %0d frames found in the input, %0d expected", name, found, len_mem[2]));
    for (int i = 0; i < PAGE_BEATS * found; i++)
      if (out_mem[out_fill + i][131:129] != 3'd0)
        report_error($sformatf("case %s: bad expected line %0d", name, i + 2));

    in_fill += len_mem[1];
    out_fill += PAGE_BEATS * len_mem[2];
    count = found;
  endtask

  // LINK CONTROL
  int  send_queue [$];          // frames still to be offered, in order
  int  expect_queue [$];        // frames taken by the lane whose pages are owed, in order
  int  gap_percent = 0;         // chance that no beat is offered in a cycle
  int  ready_percent = 100;     // chance that out_ready is high in a cycle
  bit  hold_new_frames = 1'b0;  // offer no first beat of a new frame
  bit  bist_window = 1'b0;      // BIST requested and no frame of the lane's in progress
  int  window_beats = 0;        // beats taken during the window, which only the input slice may hold
  int  drive_frame = -1;
  int  drive_line = 0;
  int  frames_taken = 0;
  int  frames_dropped = 0;      // taken before a reset that discarded them
  int  pages_done = 0;
  int  beats_seen = 0;
  int  out_beat = 0;
  int  beats_wrong = 0;         // mismatching beats in the page being checked
  int  reset_edges = 0;
  int  ready_edges = 0;         // edges since rst_n rose, until in_ready is first seen high
  bit  reset_seen = 1'b0;
  bit  stalled = 1'b0;
  int  idle_cycles = 0;
  longint page_end [$];
  logic [129:0] stalled_beat;

  // DRIVER AND SCOREBOARD
  // Both act on the values sampled at the edge, so the sequence below only changes inputs through them.
  always @(posedge clk) begin
    logic [131:0] expected;
    bit           page_ok;

    if (!rst_n) begin
      if (reset_edges == 0) begin
        drive_frame = -1;
        drive_line = 0;
        frames_dropped += expect_queue.size();
        expect_queue.delete();
        out_beat = 0;
        beats_wrong = 0;
      end
      reset_edges++;
      reset_seen = 1'b1;
      ready_edges = 0;
      if (reset_edges > RESET_QUIET_EDGES && (in_ready !== 1'b0 || out_valid !== 1'b0))
        report_error($sformatf("in_ready %b out_valid %b in the %0dth cycle of reset", in_ready, out_valid, reset_edges));
      if (reset_edges > RESET_QUIET_EDGES && bist_done !== 1'b0)
        report_error("bist_done high during reset");
      stalled = 1'b0;
    end else begin
      reset_edges = 0;
      if (ready_edges >= 0)
        ready_edges++;

      if (reset_seen && $isunknown({in_ready, out_valid, bist_done}))
        report_error("unknown in_ready, out_valid or bist_done after reset");

      // Input side
      if (in_valid && in_ready) begin
        if (bist_window) begin
          window_beats++;
          if (window_beats == 3)
            report_error($sformatf("third beat of frame %0d taken while BIST was requested", drive_frame));
        end
        if (drive_line == 0) begin
          expect_queue.push_back(drive_frame);
          frames_taken++;
        end
        drive_line++;
        if (drive_line == frame_lines[drive_frame]) begin
          drive_frame = -1;
          drive_line = 0;
        end
      end
      if (ready_edges > READY_AFTER_RESET && in_ready !== 1'b1 && expect_queue.size() == 0 && !bist_start)
        report_error($sformatf("in_ready still low at edge %0d after rst_n rose", ready_edges));
      if (in_ready === 1'b1 || ready_edges > READY_AFTER_RESET)
        ready_edges = -1;

      // Output side
      if (stalled && (out_valid !== 1'b1 || {out_last, out_error, out_data} !== stalled_beat))
        report_error("out_valid fell or the beat changed before it was taken");
      if (out_valid && out_ready) begin
        idle_cycles = 0;
        beats_seen++;
        if (expect_queue.size() == 0) begin
          report_error("output beat with no page owed");
        end else begin
          expected = out_mem[frame_page[expect_queue[0]] + out_beat];
          page_ok = out_data === expected[127:0] && out_error === expected[128] && out_last === (out_beat == PAGE_BEATS - 1);
          if (!page_ok && beats_wrong == 0)
            report_error($sformatf("case %s frame %0d beat %0d: got data %h error %b last %b, expected data %h error %b last %b",
              frame_case[expect_queue[0]], frame_index[expect_queue[0]], out_beat, out_data, out_error, out_last,
              expected[127:0], expected[128], out_beat == PAGE_BEATS - 1));
          if (!page_ok)
            beats_wrong++;
          out_beat++;
          if (out_beat == PAGE_BEATS) begin
            if (beats_wrong > 0 && errors <= 12)
              $display("case %s frame %0d: %0d of %0d beats wrong", frame_case[expect_queue[0]],
                frame_index[expect_queue[0]], beats_wrong, PAGE_BEATS);
            beats_wrong = 0;
            out_beat = 0;
            void'(expect_queue.pop_front());
            pages_done++;
            page_end.push_back(cycle);
          end
        end
      end else if (expect_queue.size() > 0) begin
        idle_cycles++;
      end
      stalled = out_valid === 1'b1 && out_ready !== 1'b1;
      stalled_beat = {out_last, out_error, out_data};
    end

    // Next input beat
    if (!(in_valid && drive_frame >= 0 && !(in_ready && rst_n))) begin
      if (drive_frame < 0 && send_queue.size() > 0 && !hold_new_frames) begin
        drive_frame = send_queue.pop_front();
        drive_line = 0;
      end
      if (drive_frame >= 0 && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
        in_valid <= 1'b1;
        {in_last, in_keep, in_data} <= in_mem[frame_first[drive_frame] + drive_line][72:0];
      end else begin
        in_valid <= 1'b0;
      end
    end

    out_ready <= ready_percent >= 100 || $urandom_range(99) < ready_percent;
  end

  // SEQUENCE HELPERS
  task automatic send_frames(input int first, input int count);
    for (int i = 0; i < count; i++)
      send_queue.push_back(first + i);
  endtask

  task automatic send_case(input string name);
    int first;
    int count;

    load_case(name, first, count);
    send_frames(first, count);
  endtask

  // Waits until every frame queued or taken has returned its page.
  task automatic wait_drained(input string what);
    idle_cycles = 0;
    while (send_queue.size() > 0 || drive_frame >= 0 || expect_queue.size() > 0) begin
      @(posedge clk);
      if (idle_cycles > STALL_LIMIT) begin
        report_error($sformatf("%s: no output for %0d cycles with %0d pages owed and %0d frames unsent", what,
          STALL_LIMIT, expect_queue.size(), send_queue.size() + (drive_frame >= 0)));
        break;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Holds rst_n low for exactly `length` rising edges.
  task automatic pulse_reset(input int length);
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Waits until the driver is a given number of beats into some frame.
  task automatic wait_mid_frame(input int line);
    int limit;

    limit = 0;
    while (!(drive_frame >= 0 && drive_line >= line) && limit < STALL_LIMIT) begin
      @(posedge clk);
      limit++;
    end
    if (limit == STALL_LIMIT)
      report_error($sformatf("no frame reached beat %0d within %0d cycles", line, STALL_LIMIT));
  endtask

  // Waits until the lane is sending a page, a given number of beats in.
  task automatic wait_mid_page(input int beat);
    int limit;

    limit = 0;
    while (out_beat < beat && limit < STALL_LIMIT) begin
      @(posedge clk);
      limit++;
    end
    if (limit == STALL_LIMIT)
      report_error($sformatf("no page reached beat %0d within %0d cycles", beat, STALL_LIMIT));
  endtask

  task automatic finish_run(input int pages_expected);
    if (pages_done != pages_expected)
      report_error($sformatf("%0d pages checked, %0d expected", pages_done, pages_expected));
    $display("frames taken %0d, discarded by reset %0d, pages checked %0d, beats %0d, errors %0d",
      frames_taken, frames_dropped, pages_done, beats_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // BIST
  int bist_cycles = 0;           // bist_start rise to bist_done of the last completed run

  task automatic wait_bist_done(input int limit, input string what);
    int count;

    count = 0;
    while (bist_done !== 1'b1 && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (bist_done !== 1'b1)
      report_error($sformatf("%s: bist_done not seen within %0d cycles", what, limit));
    else if (bist_fail !== 7'd0)
      report_error($sformatf("%s: bist_fail %b", what, bist_fail));
    else
      $display("%s: BIST done after %0d cycles, no fail", what, count);
    bist_cycles = count;
  endtask

  task automatic release_bist(input string what);
    @(posedge clk);
    bist_start <= 1'b0;
    repeat (4) @(posedge clk);
    if (bist_done !== 1'b0)
      report_error({what, ": bist_done still high after bist_start fell"});
  endtask

  // WATCHDOG
  longint cycle_limit = 400000;

  always @(posedge clk)
    if (cycle >= cycle_limit) begin
      report_error($sformatf("watchdog: run not finished after %0d cycles", cycle_limit));
      $display("pages checked %0d", pages_done);
      $display("BENCH FAIL");
      $finish;
    end

  // RUNS
  initial begin
    string test;
    int    seed;
    int    first;
    int    count;
    int    ref_first;
    int    ref_count;

    if (!$value$plusargs("test=%s", test))
      test = "ref";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("run %s", test);

    pulse_reset(8);
    wait_cycles(4);

    case (test)

      // Reference pages back to back, then the literal-heavy set
      "ref": begin
        send_case("ref");
        send_case("litheavy");
        wait_drained("ref");
      end

      // Block and table formats with input gaps and output back-pressure
      "formats": begin
        gap_percent = 20;
        ready_percent = 70;
        send_case("raw");
        send_case("rle");
        send_case("treeless");
        send_case("repeat");
        send_case("twoblock");
        send_case("fse");
        send_case("bigblock");
        send_case("rare");
        wait_drained("formats");
      end

      // Match copies at every offset class and start byte
      "overlap": begin
        gap_percent = 10;
        ready_percent = 50;
        send_case("overlap");
        send_case("allzero");
        wait_drained("overlap");
      end

      // Error frames, each followed by a good frame
      "malformed": begin
        gap_percent = 30;
        ready_percent = 80;
        send_case("malformed");
        wait_drained("malformed");

        // Raw last blocks over 4,080 bytes cut short or followed by bytes, each followed by short frames, at full
        // rate and then with input gaps and output back-pressure
        load_case("raw_last_block", first, count);
        gap_percent = 0;
        ready_percent = 100;
        send_frames(first, count);
        wait_drained("raw last blocks");
        gap_percent = 20;
        ready_percent = 60;
        send_frames(first, count);
        wait_drained("raw last blocks with gaps and back-pressure");
      end

      // Sustained reference frames
      "workload": begin
        send_case("workload");
        wait_drained("workload");
        if (page_end.size() < 8) begin
          report_error("workload: too few pages for a steady-state figure");
        end else begin
          longint span;

          span = page_end[page_end.size() - 1] - page_end[3];
          $display("FIGURE page_cycles %0d", (span + (page_end.size() - 4) / 2) / (page_end.size() - 4));
        end
      end

      // Cycles a page for the frames of one case (+case=NAME), sent back to back at full rate. This run is not
      // in the sign-off list. Pages may take far longer than the stall limit, so each page may take up to
      // +page_limit=N cycles.
      "budget": begin
        string  name;
        longint page_limit;
        longint span;
        longint gap;
        longint gap_min;
        longint gap_max;

        if (!$value$plusargs("case=%s", name))
          name = "workload";
        if (!$value$plusargs("page_limit=%d", page_limit))
          page_limit = 1000000;
        cycle_limit = 64'd20_000_000;
        send_case(name);
        idle_cycles = 0;
        while ((send_queue.size() > 0 || drive_frame >= 0 || expect_queue.size() > 0) && idle_cycles <= page_limit)
          @(posedge clk);
        if (idle_cycles > page_limit)
          report_error($sformatf("budget %s: no output for %0d cycles with %0d pages owed", name, page_limit,
            expect_queue.size()));
        if (page_end.size() < 8) begin
          report_error($sformatf("budget %s: %0d pages, too few for a steady-state figure", name, page_end.size()));
        end else begin
          gap_min = page_end[4] - page_end[3];
          gap_max = gap_min;
          for (int i = 5; i < page_end.size(); i++) begin
            gap = page_end[i] - page_end[i - 1];
            gap_min = gap < gap_min ? gap : gap_min;
            gap_max = gap > gap_max ? gap : gap_max;
          end
          span = page_end[page_end.size() - 1] - page_end[3];
          $display("budget %s: first page at cycle %0d, pages 5 to %0d each %0d to %0d cycles apart", name,
            page_end[0], page_end.size(), gap_min, gap_max);
          $display("FIGURE page_cycles %0d", (span + (page_end.size() - 4) / 2) / (page_end.size() - 4));
        end
      end

      // Sustained literal-heavy frames under heavy back-pressure and gaps
      "stress": begin
        gap_percent = 30;
        ready_percent = 40;
        send_case("workload_litheavy");
        wait_drained("stress");
      end

      // Resets alone in mid-traffic, at the minimum length, each followed by an access in the first cycle
      "reset": begin
        load_case("ref", ref_first, ref_count);

        // During the input of a frame
        send_frames(ref_first, ref_count);
        wait_mid_frame(40);
        pulse_reset(RESET_MIN_CYCLES);
        send_queue.delete();
        send_frames(ref_first, 2);
        wait_drained("reset during input");

        // During the output of a page, with the next frame loaded
        send_frames(ref_first, ref_count);
        wait_mid_page(100);
        pulse_reset(RESET_MIN_CYCLES);
        send_queue.delete();
        send_frames(ref_first + 1, 1);
        wait_drained("reset during output");

        // At a random point, the next frame offered throughout the reset
        send_frames(ref_first, ref_count);
        wait_cycles($urandom_range(200, 6000));
        send_queue.delete();
        send_frames(ref_first + ref_count - 1, 1);
        send_frames(ref_first, 1);
        pulse_reset(RESET_MIN_CYCLES);
        wait_drained("reset at random");

        // Reset held long, during back-pressure
        ready_percent = 30;
        send_frames(ref_first, 2);
        wait_mid_page(20);
        pulse_reset(50);
        send_queue.delete();
        send_frames(ref_first, 1);
        wait_drained("long reset");
      end

      // First reset at the minimum length, from a random start state when the simulator randomizes it
      "reset_start": begin
        load_case("ref", ref_first, ref_count);
        load_case("malformed", first, count);
        send_frames(ref_first, 1);
        pulse_reset(RESET_MIN_CYCLES);
        wait_drained("first frame after reset");
        send_frames(first, count);
        wait_drained("malformed after reset");
        send_frames(ref_first, ref_count);
        wait_mid_frame(10);
        pulse_reset(RESET_MIN_CYCLES);
        send_queue.delete();
        send_frames(ref_first + 1, 1);
        wait_drained("reset again");
      end

      // BIST on an idle lane, traffic after it, then BIST requested during traffic
      "bist": begin
        load_case("ref", ref_first, ref_count);

        // Idle lane, with a frame offered once the run has begun
        @(posedge clk);
        bist_start <= 1'b1;
        window_beats = 0;
        bist_window = 1'b1;
        wait_cycles(16);
        send_frames(ref_first, 2);
        wait_bist_done(BIST_DONE_LIMIT, "idle lane");
        wait_cycles(100);
        if (bist_done !== 1'b1 || bist_fail !== 7'd0)
          report_error("idle lane: bist_done or bist_fail did not hold while bist_start stayed high");
        bist_window = 1'b0;
        release_bist("idle lane");
        wait_drained("traffic after BIST");

        // Request dropped before the run ends
        @(posedge clk);
        bist_start <= 1'b1;
        wait_cycles(600);
        bist_start <= 1'b0;
        send_frames(ref_first + 2, 1);
        count = 0;
        while (count < BIST_DONE_LIMIT && (send_queue.size() > 0 || drive_frame >= 0 || expect_queue.size() > 0)) begin
          @(posedge clk);
          count++;
          if (bist_done !== 1'b0)
            report_error("bist_done high after bist_start fell before the run ended");
        end
        wait_drained("traffic after a dropped request");

        // Request in the middle of a frame, with more frames queued
        send_frames(ref_first, ref_count);
        wait_mid_frame(20);
        @(posedge clk);
        bist_start <= 1'b1;
        hold_new_frames = 1'b1;
        count = 0;
        while (drive_frame >= 0 && count < STALL_LIMIT) begin
          @(posedge clk);
          count++;
        end
        if (drive_frame >= 0)
          report_error($sformatf("frame in progress not completed %0d cycles after bist_start", count));
        wait_bist_done(STALL_LIMIT * 2, "lane with frames held");
        if (expect_queue.size() != 0)
          report_error($sformatf("BIST finished with %0d pages still owed", expect_queue.size()));

        // The next frame waits in the input slice until the request falls
        window_beats = 0;
        bist_window = 1'b1;
        hold_new_frames = 1'b0;
        wait_cycles(200);
        bist_window = 1'b0;
        release_bist("lane with frames held");
        wait_drained("traffic after BIST in traffic");

        // Second run on the idle lane after traffic
        @(posedge clk);
        bist_start <= 1'b1;
        wait_bist_done(BIST_DONE_LIMIT, "idle lane again");
        if (bist_cycles < BIST_MARCH_CYCLES)
          report_error($sformatf("idle lane again: BIST done after %0d cycles, March C- needs %0d", bist_cycles,
            BIST_MARCH_CYCLES));
        release_bist("idle lane again");

        // Request dropped and raised again during a run. The first run completes, and only then can the new
        // request have a whole run of its own, so done comes about two run lengths after the first rise. The
        // 200-cycle margin covers the idle check and the pipeline, which differ by a few cycles between runs.
        begin
          int run_cycles;

          run_cycles = bist_cycles;
          @(posedge clk);
          bist_start <= 1'b1;
          wait_cycles(600);
          bist_start <= 1'b0;
          wait_cycles(300);
          bist_start <= 1'b1;
          count = 900;
          while (bist_done !== 1'b1 && count < 2 * BIST_DONE_LIMIT) begin
            @(posedge clk);
            count++;
          end
          if (bist_done !== 1'b1)
            report_error("request raised again during a run: bist_done not seen");
          else if (count < 2 * run_cycles - 200)
            report_error($sformatf("request raised again during a run: done %0d cycles after the first rise, a run takes %0d",
              count, run_cycles));
          else if (bist_fail !== 7'd0)
            report_error($sformatf("request raised again during a run: bist_fail %b", bist_fail));
          else
            $display("request raised again during a run: done %0d cycles after the first rise", count);
          release_bist("request raised again");
        end

        // Stuck bit in every macro. The fail bits stay after start falls, and a reset clears them.
        fakeram_fault::lanes[0] = 1'b1;
        @(posedge clk);
        bist_start <= 1'b1;
        count = 0;
        while (bist_done !== 1'b1 && count < BIST_DONE_LIMIT) begin
          @(posedge clk);
          count++;
        end
        if (bist_done !== 1'b1)
          report_error("stuck bits: bist_done not seen");
        else if (bist_fail !== 7'h7F)
          report_error($sformatf("stuck bits: bist_fail %b, expected all set", bist_fail));
        fakeram_fault::lanes[0] = 1'b0;
        release_bist("stuck bits");
        wait_cycles(20);
        if (bist_fail !== 7'h7F)
          report_error($sformatf("stuck bits: bist_fail %b after start fell, expected all set", bist_fail));
        pulse_reset(RESET_MIN_CYCLES);
        wait_cycles(4);
        if (bist_fail !== 7'd0)
          report_error($sformatf("bist_fail %b after a reset, expected 0", bist_fail));
        send_frames(ref_first, 1);
        wait_drained("last frame");
      end

      // Literal ring reservation, with page 0's drain held back
      "ring_reserve": begin
        ready_percent = 0;
        send_case("ring_reserve");
        count = 0;
        while (out_valid !== 1'b1 && count < STALL_LIMIT) begin
          @(posedge clk);
          count++;
        end
        if (out_valid !== 1'b1)
          report_error($sformatf("ring_reserve: no page offered within %0d cycles", STALL_LIMIT));
        wait_cycles(600);
        ready_percent = 100;
        wait_drained("ring_reserve");

        // RLE block waiting for its reservation
        // The first page's copy reads its literals only after a long match, so the next frame's RLE block
        // waits for literal ring space. The RLE block holds no frame ring bytes, and its frame is long
        // enough that the ring fills up to the next block, over 4,096 bytes past the RLE byte.
        send_case("rle_wait");
        wait_drained("rle_wait");
      end

      // RLE literals whose sequence section must stay in the frame ring while the literals are written
      "rle_section": begin
        send_case("rle_section");
        wait_drained("rle_section");
      end

      // Literal flush reaching a partial word while the write queue still holds a whole one
      // Frame 0's copy reads the literal ring 131 cycles into frame 1's Huffman decode, which puts the last
      // whole words of streams 1 and 2 on consecutive cycles, and again in the three cycles after the last
      // one, so the flush finds stream 3's partial word in merge entry 0 with a word still queued. These
      // cycles hold only from reset, with no input gaps and no back-pressure, so the case runs alone.
      "flush_queue": begin
        send_case("flush_queue");
        wait_drained("flush_queue");
      end

      default: report_error({"unknown test ", test});
    endcase

    wait_cycles(20);
    finish_run(frames_taken - frames_dropped);
  end

endmodule
