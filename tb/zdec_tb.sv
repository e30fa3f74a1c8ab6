module zdec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // SIZES AND TIMING RULES
  localparam int MAX_LANES = 8;             // MBIST_CTRL and MBIST_STATUS have room for eight lanes
  localparam int IN_LINES = 32768;
  localparam int OUT_LINES = 65536;
  localparam int MAX_FRAMES = 512;
  localparam int PAGE_BEATS = 256;
  localparam int CORE_RESET_MIN = 8;        // rst_n, core clock cycles
  localparam int AXIL_RESET_MIN = 4;        // axil_rst_n, AXI4-Lite clock cycles
  localparam real TAP_RESET_MIN_NS = 20.0;  // trst_n
  localparam int STALL_LIMIT = 40000;       // cycles without an output beat while a page is owed
  localparam int BIST_MARCH_CYCLES = 2560;  // lane BIST, ten operations on each of 256 addresses
  localparam int AXIL_LIMIT = 200;          // AXI4-Lite clock cycles for a handshake or response
  localparam real TCK_PERIOD_NS = 19.93;    // off the core clock grid, so the phase sweeps
  localparam int REQUEST_LEAD = 2;          // core edges from frames sent to the first edge after a TAP update
  localparam int HOLD_SEEN_CYCLES = 6;      // core cycles from a TAP update to the lanes held in STATUS
  localparam int HOLD_CLEAR_READS = 1000;   // STATUS reads while a lane finishes a run after the request fell

  // REGISTER MAP
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_FRAMES = 12'h010;
  localparam logic [11:0] REG_PAGES = 12'h014;
  localparam logic [11:0] REG_ERROR_PAGES = 12'h018;
  localparam logic [11:0] REG_LANE_PAGES = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5A44_4543;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // TAP INSTRUCTIONS
  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h1ADE_C001;

  // CLOCKS
  // The AXI4-Lite clock toggles on every core rising edge, so its rising edges line up with every other one.
  real    period_ns = 1.25;
  logic   clk = 1'b0;
  logic   axil_clk = 1'b0;
  logic   tck = 1'b0;
  bit     tck_run = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    #(3.3);
    forever begin
      if (tck_run) begin
        tck = 1'b1;
        #(TCK_PERIOD_NS / 2.0);
        tck = 1'b0;
        #(TCK_PERIOD_NS / 2.0);
      end else begin
        #(1.0);
      end
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT
  logic         rst_n = 1'b1;
  logic         axil_rst_n = 1'b1;
  logic         trst_n = 1'b1;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [0:0]   m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [11:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = 4'hF;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [11:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  zdec dut (.*);

  // ERRORS
  int errors = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 12)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // TEST DATA
  // Line formats: in128 {4'(tlast), 16'(tkeep), 128'(tdata)}, out {4'(error), 128'(data)}.
  logic [147:0] in_mem [IN_LINES];
  logic [131:0] out_mem [OUT_LINES];
  logic [31:0]  len_mem [3];
  int           in_fill = 0;
  int           out_fill = 0;
  int           frame_count = 0;
  int           frame_first [MAX_FRAMES];
  int           frame_lines [MAX_FRAMES];
  int           frame_page [MAX_FRAMES];
  int           frame_index [MAX_FRAMES];
  bit           frame_error [MAX_FRAMES];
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
    if (len_mem[0] == '1 || in_fill + len_mem[0] > IN_LINES || out_fill + PAGE_BEATS * len_mem[2] > OUT_LINES
        || frame_count + len_mem[2] > MAX_FRAMES) begin
      report_error({"case ", name, ": counts missing or too large"});
      first = frame_count;
      count = 0;
      return;
    end

    // Unwritten lines keep all ones, which no valid line has.
    for (int i = 0; i < len_mem[0]; i++)
      in_mem[in_fill + i] = '1;
    for (int i = 0; i < PAGE_BEATS * len_mem[2]; i++)
      out_mem[out_fill + i] = '1;
    $readmemh({path, ".in128.hex"}, in_mem, in_fill);
    $readmemh({path, ".out.hex"}, out_mem, out_fill);

    first = frame_count;
    found = 0;
    start = in_fill;
    for (int i = in_fill; i < in_fill + len_mem[0]; i++) begin
      if (in_mem[i][147:145] != 3'd0)
        report_error($sformatf("case %s: bad input line %0d", name, i - in_fill + 2));
      if (in_mem[i][144]) begin
        frame_first[frame_count] = start;
        frame_lines[frame_count] = i - start + 1;
        frame_page[frame_count] = out_fill + PAGE_BEATS * found;
        frame_index[frame_count] = found;
        frame_case[frame_count] = name;
        frame_error[frame_count] = out_mem[out_fill + PAGE_BEATS * found][128];
        frame_count++;
        found++;
        start = i + 1;
        if (found == len_mem[2])
          break;
      end
    end
    if (found != len_mem[2] || start != in_fill + len_mem[0])
      report_error($sformatf("case %s: %0d frames found in the input, %0d expected", name, found, len_mem[2]));
    for (int i = 0; i < PAGE_BEATS * found; i++)
      if (out_mem[out_fill + i][131:129] != 3'd0)
        report_error($sformatf("case %s: bad expected line %0d", name, i + 2));

    in_fill += len_mem[0];
    out_fill += PAGE_BEATS * len_mem[2];
    count = found;
  endtask

  // Loads the malformed case and selects `take` of its frames from `skip` on.
  task automatic load_malformed(input int skip, input int take, output int first, output int count);
    load_case("malformed", first, count);
    if (count < skip + take) begin
      report_error($sformatf("malformed case has %0d frames, the run needs %0d", count, skip + take));
      take = count > skip ? count - skip : 0;
    end
    first += skip;
    count = take;
  endtask

  // STREAM CONTROL
  int     send_queue [$];          // frames still to be offered, in order
  int     expect_queue [$];        // frames taken whose pages are owed, in order
  int     gap_percent = 0;         // chance that no beat is offered in a cycle
  int     ready_percent = 100;     // chance that m_axis_tready is high in a cycle
  bit     hold_last_beat = 1'b0;   // keep m_axis_tready low on a page's last beat
  int     drive_frame = -1;
  int     drive_line = 0;
  int     frames_taken = 0;
  int     frames_ended = 0;        // tlast beats taken
  int     frames_dropped = 0;      // taken before a core reset that discarded them
  int     pages_done = 0;
  int     error_pages_done = 0;
  int     beats_seen = 0;
  int     out_beat = 0;
  int     beats_wrong = 0;       // mismatching beats in the page being checked
  int     reset_edges = 0;
  int     release_edges = 100;   // core edges since rst_n rose
  bit     stalled = 1'b0;
  int     idle_cycles = 0;
  longint page_end [$];
  longint last_page_cycle = 0;
  logic [129:0] stalled_beat;

  // DRIVER AND SCOREBOARD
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
      release_edges = 0;

      // The first edge of the run is skipped: the reset has not acted on a random start state before it.
      if (cycle > 0 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
        report_error($sformatf("s_axis_tready %b m_axis_tvalid %b while rst_n is low", s_axis_tready, m_axis_tvalid));
      stalled = 1'b0;
    end else begin
      reset_edges = 0;
      if (release_edges < 100)
        release_edges++;

      // The dispatcher leaves reset four edges after its pocket and raises s_axis_tready at the seventh.
      if (release_edges <= 7 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
        report_error($sformatf("s_axis_tready %b m_axis_tvalid %b at edge %0d after rst_n rose", s_axis_tready,
          m_axis_tvalid, release_edges));
      if (release_edges == 8 && s_axis_tvalid && s_axis_tready !== 1'b1)
        report_error("s_axis_tready low at the eighth edge after rst_n rose, with a beat offered");

      // Input side
      if (s_axis_tvalid && s_axis_tready) begin
        if (drive_line == 0) begin
          expect_queue.push_back(drive_frame);
          frames_taken++;
        end
        drive_line++;
        if (s_axis_tlast)
          frames_ended++;
        if (drive_line == frame_lines[drive_frame]) begin
          drive_frame = -1;
          drive_line = 0;
        end
      end

      // Output side
      if (stalled && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser[0], m_axis_tdata} !== stalled_beat))
        report_error("m_axis_tvalid fell or the beat changed before it was taken");
      if (m_axis_tvalid && m_axis_tready) begin
        idle_cycles = 0;
        beats_seen++;
        if (expect_queue.size() == 0) begin
          report_error("output beat with no page owed");
        end else begin
          expected = out_mem[frame_page[expect_queue[0]] + out_beat];
          page_ok = m_axis_tdata === expected[127:0] && m_axis_tuser[0] === expected[128]
            && m_axis_tlast === (out_beat == PAGE_BEATS - 1);
          if (!page_ok && beats_wrong == 0)
            report_error($sformatf("case %s frame %0d beat %0d: got data %h tuser %b tlast %b, expected data %h tuser %b tlast %b",
              frame_case[expect_queue[0]], frame_index[expect_queue[0]], out_beat, m_axis_tdata, m_axis_tuser[0], m_axis_tlast,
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
            if (frame_error[expect_queue[0]])
              error_pages_done++;
            void'(expect_queue.pop_front());
            pages_done++;
            page_end.push_back(cycle);
            last_page_cycle = cycle;
          end
        end
      end else if (expect_queue.size() > 0) begin
        idle_cycles++;
      end
      stalled = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
      stalled_beat = {m_axis_tlast, m_axis_tuser[0], m_axis_tdata};
    end

    // Next input beat
    if (!(s_axis_tvalid && drive_frame >= 0 && !(s_axis_tready && rst_n))) begin
      if (drive_frame < 0 && send_queue.size() > 0) begin
        drive_frame = send_queue.pop_front();
        drive_line = 0;
      end
      if (drive_frame >= 0 && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) begin
        s_axis_tvalid <= 1'b1;
        {s_axis_tlast, s_axis_tkeep, s_axis_tdata} <= in_mem[frame_first[drive_frame] + drive_line][144:0];
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end

    if (hold_last_beat && out_beat == PAGE_BEATS - 1)
      m_axis_tready <= 1'b0;
    else
      m_axis_tready <= ready_percent >= 100 || $urandom_range(99) < ready_percent;
  end

  // AXI4-LITE RESET CHECK
  // The ready outputs rise at the second edge after axil_rst_n rises, so a request waiting is taken at the third.
  int axil_release_edges = 100;

  always @(posedge axil_clk) begin
    if (!axil_rst_n)
      axil_release_edges = 0;
    else if (axil_release_edges < 100)
      axil_release_edges++;
    if (axil_cycle > 0 && (!axil_rst_n || axil_release_edges <= 2) && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0
        || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0))
      report_error("AXI4-Lite ready or valid high during the AXI4-Lite reset or the two edges after its release");
    if (axil_release_edges == 3 && ((s_axil_arvalid && s_axil_arready !== 1'b1) || (s_axil_awvalid && s_axil_awready !== 1'b1)
        || (s_axil_wvalid && s_axil_wready !== 1'b1)))
      report_error("AXI4-Lite request offered through the reset not taken at the third edge after the release");
  end

  // STREAM HELPERS
  task automatic send_frames(input int first, input int count);
    for (int i = 0; i < count; i++)
      send_queue.push_back(first + i);
  endtask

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

  task automatic wait_pages(input int count);
    int limit;

    limit = 0;
    while (pages_done < count && limit < STALL_LIMIT * 4) begin
      @(posedge clk);
      limit++;
    end
    if (pages_done < count)
      report_error($sformatf("%0d pages seen, waited for %0d", pages_done, count));
  endtask

  // Waits until a page is on the output, a given number of beats in.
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

  // AXI4-LITE MASTER
  longint axil_cycle = 0;
  longint ar_accept_cycle = 0;
  longint b_rise_cycle = 0;       // edge at which the last write's bvalid rose
  logic [3:0] write_strobe = 4'hF;

  always @(posedge axil_clk)
    axil_cycle <= axil_cycle + 1;

  real ar_handshake_ns = 0.0;     // time of the last read's address handshake

  always @(posedge axil_clk)
    if (s_axil_arvalid && s_axil_arready)
      ar_handshake_ns = $realtime;

  // Inputs change and outputs are sampled half a core cycle before each AXI4-Lite rising edge, so what is
  // sampled is what that edge will see.
  task automatic axil_tick();
    @(posedge axil_clk);
    #(period_ns * 1.5);
  endtask

  // The order is 0 for AW and W together, 1 for AW first, 2 for W first.
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input int order, output logic [1:0] resp);
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    int count;

    aw_done = 1'b0;
    w_done = 1'b0;
    resp = 2'bxx;
    axil_tick();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = write_strobe;
    s_axil_bready = 1'b1;
    s_axil_awvalid = order != 2;
    s_axil_wvalid = order != 1;
    count = 0;
    while (!(aw_done && w_done) && count < AXIL_LIMIT) begin
      aw_taken = s_axil_awvalid && s_axil_awready;
      w_taken = s_axil_wvalid && s_axil_wready;
      if (s_axil_bvalid === 1'b1)
        report_error($sformatf("write to %h: response before both address and data", address));
      axil_tick();
      count++;
      if (aw_taken) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
        if (order == 1)
          s_axil_wvalid = 1'b1;
      end
      if (w_taken) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
        if (order == 2)
          s_axil_awvalid = 1'b1;
      end
    end
    while (s_axil_bvalid !== 1'b1 && count < AXIL_LIMIT) begin
      axil_tick();
      count++;
    end
    b_rise_cycle = axil_cycle;
    if (count >= AXIL_LIMIT) begin
      report_error($sformatf("write to %h: no handshake or response in %0d cycles", address, AXIL_LIMIT));
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
    end else begin
      resp = s_axil_bresp;
    end
    axil_tick();
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    bit ar_taken;
    int count;

    data = 'x;
    resp = 2'bxx;
    axil_tick();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    count = 0;
    do begin
      ar_taken = s_axil_arvalid && s_axil_arready;
      if (s_axil_rvalid === 1'b1)
        report_error($sformatf("read of %h: data before the address was taken", address));
      axil_tick();
      count++;
    end while (!ar_taken && count < AXIL_LIMIT);
    ar_accept_cycle = axil_cycle;
    s_axil_arvalid = 1'b0;
    while (s_axil_rvalid !== 1'b1 && count < AXIL_LIMIT) begin
      axil_tick();
      count++;
    end
    if (count >= AXIL_LIMIT) begin
      report_error($sformatf("read of %h: no handshake or response in %0d cycles", address, AXIL_LIMIT));
    end else begin
      data = s_axil_rdata;
      resp = s_axil_rresp;
    end
    axil_tick();
    s_axil_rready = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] resp;

    axil_write(address, data, 0, resp);
    if (resp !== RESP_OKAY)
      report_error($sformatf("write to %h: response %b", address, resp));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;

    axil_read(address, data, resp);
    if (resp !== RESP_OKAY)
      report_error($sformatf("read of %h: response %b", address, resp));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask, input string what);
    logic [31:0] data;

    read_reg(address, data);
    if ((data & mask) !== (value & mask))
      report_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  string all_cases [11] = '{"raw", "rle", "treeless", "repeat", "twoblock", "fse", "overlap", "allzero", "bigblock", "ref",
                            "litheavy"};
  int          truncated [6] = '{80, 78, 18, 20, 22, 24};    // malformed frames cut short or overlong
  logic [11:0] unmapped [5] = '{12'h01C, 12'h040, 12'h104, 12'h800, 12'hFFC};

  // Lane count from CONFIG, checked against the register map and the lanes' behaviour
  int          lane_count = MAX_LANES;
  logic [MAX_LANES-1:0] all_lanes = '1;

  // Counters as read back, for comparisons across a stretch of traffic.
  logic [31:0] lane_pages [MAX_LANES];
  logic [31:0] total_frames;
  logic [31:0] total_pages;
  logic [31:0] total_error_pages;
  int          lane_delta [MAX_LANES];
  int          pages_before_check = 0;
  int          error_pages_before_check = 0;
  int          frames_before_check = 0;

  task automatic read_counters();
    pages_before_check = pages_done;
    error_pages_before_check = error_pages_done;
    frames_before_check = frames_ended;
    read_reg(REG_FRAMES, total_frames);
    read_reg(REG_PAGES, total_pages);
    read_reg(REG_ERROR_PAGES, total_error_pages);
    for (int i = 0; i < lane_count; i++)
      read_reg(REG_LANE_PAGES + 12'(4 * i), lane_pages[i]);
  endtask

  // Checks that only lanes in `allowed` took pages since the counters were last read, and the totals.
  task automatic check_lane_use(input logic [MAX_LANES-1:0] allowed, input int pages, input int error_pages, input string what);
    logic [31:0] lanes_before [MAX_LANES];
    logic [31:0] frames_before;
    logic [31:0] pages_before;
    logic [31:0] errors_before;
    int          sum;
    int          frames_expected;

    lanes_before = lane_pages;
    frames_before = total_frames;
    frames_expected = frames_ended - frames_before_check;
    pages_before = total_pages;
    errors_before = total_error_pages;
    wait_cycles(16);
    read_counters();
    sum = 0;
    for (int i = 0; i < lane_count; i++) begin
      lane_delta[i] = lane_pages[i] - lanes_before[i];
      sum += lane_delta[i];
      if (!allowed[i] && lane_pages[i] != lanes_before[i])
        report_error($sformatf("%s: lane %0d took %0d pages while disabled", what, i, lane_pages[i] - lanes_before[i]));
    end
    if (sum != pages || total_pages - pages_before != pages || total_frames - frames_before != frames_expected
        || total_error_pages - errors_before != error_pages)
      report_error($sformatf("%s: counters moved by frames %0d, pages %0d, error pages %0d, lanes %0d; expected %0d, %0d, %0d",
        what, total_frames - frames_before, total_pages - pages_before, total_error_pages - errors_before, sum,
        frames_expected, pages, error_pages));
  endtask

  // TAP MASTER
  // TMS and TDI change on the falling edge of tck; TDO is sampled on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_moves(input int count, input logic [15:0] path);
    logic unused;

    for (int i = 0; i < count; i++)
      tap_step(path[i], 1'b0, unused);
  endtask

  // From Run-Test/Idle through a shift back to Run-Test/Idle; bit 0 is shifted first.
  task automatic tap_shift(input bit instruction, input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    logic bit_out;

    data_out = '0;
    if (instruction)
      tap_moves(4, 16'b0011);
    else
      tap_moves(3, 16'b001);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_moves(2, 16'b01);
  endtask

  // The release comes with tms high, so a tck edge near it leaves the controller in Test-Logic-Reset.
  task automatic tap_reset_pin(input real length_ns);
    #(1.7);
    tms = 1'b1;
    trst_n = 1'b0;
    #(length_ns);
    trst_n = 1'b1;
  endtask

  // TAP reset with tck stopped, then tms low, so that the first rising edge of tck moves to Run-Test/Idle.
  task automatic tap_start();
    tck_run = 1'b0;
    #(TCK_PERIOD_NS);
    tap_reset_pin(TAP_RESET_MIN_NS);
    #(3.1);
    tms = 1'b0;
    #(4.0);
    tck_run = 1'b1;
    @(posedge tck);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [127:0] captured;

    tap_shift(1'b1, 4, {124'd0, code}, captured);
    if (captured[1:0] !== 2'b01)
      report_error($sformatf("IR capture %b, expected xx01", captured[3:0]));
  endtask

  task automatic mbist_request(input logic start, input logic [MAX_LANES-1:0] mask);
    logic [127:0] unused;

    tap_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1 + MAX_LANES, {119'd0, mask, start}, unused);
  endtask

  // MBIST_STATUS: bit 0 ack, then per lane {fail[6:0], state[1:0]}.
  logic       mbist_ack;
  logic [1:0] mbist_state [MAX_LANES];
  logic [6:0] mbist_fail [MAX_LANES];

  task automatic mbist_read();
    logic [127:0] status;

    tap_instruction(IR_MBIST_STATUS);
    tap_shift(1'b0, 1 + 9 * MAX_LANES, '0, status);
    mbist_ack = status[0];
    for (int i = 0; i < MAX_LANES; i++) begin
      mbist_state[i] = status[1 + 9 * i +: 2];
      mbist_fail[i] = status[3 + 9 * i +: 7];
    end
  endtask

  // Polls MBIST_STATUS until every lane in `mask` reports done twice running, and checks that the lanes in
  // `failing` read every fail bit set and the others none. One capture can mix two core cycles, so a state
  // passing from 1 to 2 can read as 3 once.
  task automatic mbist_wait_done(input logic [MAX_LANES-1:0] mask, input int polls, input string what,
                                 input logic [MAX_LANES-1:0] failing = '0);
    bit all_done;
    int done_polls;
    int count;

    count = 0;
    done_polls = 0;
    do begin
      mbist_read();
      all_done = 1'b1;
      for (int i = 0; i < MAX_LANES; i++)
        if (mask[i] && mbist_state[i] != 2'd3)
          all_done = 1'b0;
      done_polls = all_done ? done_polls + 1 : 0;
      count++;
    end while (done_polls < 2 && count < polls);
    if (!all_done)
      report_error($sformatf("%s: BIST not done after %0d polls", what, polls));
    for (int i = 0; i < MAX_LANES; i++) begin
      if (mbist_fail[i] !== (failing[i] ? 7'h7F : 7'h00))
        report_error($sformatf("%s: lane %0d BIST fail %b, expected %b", what, i, mbist_fail[i],
          failing[i] ? 7'h7F : 7'h00));
      if (!mask[i] && mbist_state[i] !== 2'd0)
        report_error($sformatf("%s: lane %0d not requested but reports state %0d", what, i, mbist_state[i]));
      if (i >= lane_count && mbist_fail[i] !== 7'd0)
        report_error($sformatf("%s: status bits of lane %0d, beyond the lane count, not 0", what, i));
    end
    if (mbist_ack !== 1'b1)
      report_error({what, ": MBIST_STATUS ack low while a run is requested"});
    if (all_done)
      $display("%s: BIST done on lanes %b after %0d polls", what, mask, count);
  endtask

  // Polls MBIST_STATUS and fails if any lane reports a run.
  task automatic mbist_expect_none(input int polls, input string what);
    for (int p = 0; p < polls; p++) begin
      mbist_read();
      for (int i = 0; i < MAX_LANES; i++)
        if (mbist_state[i] == 2'd2 || mbist_state[i] == 2'd3)
          report_error($sformatf("%s: lane %0d reports BIST state %0d", what, i, mbist_state[i]));
    end
  endtask

  // A request high across a core reset is acknowledged without a run, and no lane is held.
  task automatic mbist_expect_refused(input string what);
    mbist_expect_none(3, what);
    if (mbist_ack !== 1'b1)
      report_error({what, ": request not acknowledged"});
    for (int i = 0; i < MAX_LANES; i++)
      if (mbist_state[i] !== 2'd0)
        report_error($sformatf("%s: lane %0d BIST state %0d", what, i, mbist_state[i]));
  endtask

  task automatic check_idcode(input string what);
    logic [127:0] value;

    tap_shift(1'b0, 32, '0, value);
    if (value[31:0] !== IDCODE_VALUE)
      report_error($sformatf("%s: IDCODE %h, expected %h", what, value[31:0], IDCODE_VALUE));
  endtask

  // TAP UPDATE TIMING
  // IEEE 1149.1 latches a data register's parallel output on the falling edge of tck in Update-DR, and tck may
  // stop low in any state.
  event update_dr_entered;
  real  update_fall_ns = 0.0;     // falling edge of tck in the last Update-DR
  int   tck_rises = 0;

  always @(posedge tck)
    tck_rises++;

  real clk_rise_ns = 0.0;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  // Distance in ns from a time to the nearest rising edge of clk
  function automatic real clock_edge_distance(input real at_ns);
    real phase;

    phase = (at_ns - clk_rise_ns) - period_ns * $floor((at_ns - clk_rise_ns) / period_ns);
    return phase < period_ns / 2.0 ? phase : period_ns - phase;
  endfunction

  // From Run-Test/Idle, scans MBIST_CTRL into Update-DR and returns at the falling edge of tck there, with tms
  // low so that the next rising edge moves to Run-Test/Idle.
  task automatic mbist_scan_to_update(input logic start, input logic [MAX_LANES-1:0] mask);
    logic [8:0] value;
    logic       unused;

    value = {mask, start};
    tap_moves(3, 16'b001);
    for (int i = 0; i < 9; i++)
      tap_step(i == 8, value[i], unused);
    tap_step(1'b1, 1'b0, unused);
    update_fall_ns = $realtime + TCK_PERIOD_NS / 2.0;
    -> update_dr_entered;
    @(negedge tck);
    tms = 1'b0;
  endtask

  // Reads STATUS with its address handshake at the first AXI4-Lite edge from `at_ns` on, or at once if that
  // time has passed.
  task automatic read_status_at(input real at_ns, output logic [31:0] data, output real handshake_ns);
    if (at_ns - 2.0 * period_ns > $realtime)
      #(at_ns - 2.0 * period_ns - $realtime + 0.01);
    read_reg(REG_STATUS, data);
    handshake_ns = ar_handshake_ns;
  endtask

  // The core sees the request within three core cycles of the update. The bench allows three more for the hold
  // to reach STATUS, so the read still comes before the next rising edge of tck, half a period after the update.
  task automatic expect_hold_after_update(input logic [MAX_LANES-1:0] mask, input string what);
    logic [31:0] data;
    real         handshake_ns;
    real         after;

    read_status_at(update_fall_ns + HOLD_SEEN_CYCLES * period_ns, data, handshake_ns);
    after = (handshake_ns - update_fall_ns) / period_ns;
    if (data[15:8] !== 8'(mask))
      report_error($sformatf("%s: STATUS %h read %.2f core cycles after the falling edge of tck in Update-DR, lanes %b not held",
        what, data, after, mask));
    else
      $display("%s: lanes %b held in STATUS %.2f core cycles after the falling edge of tck in Update-DR", what, mask, after);
  endtask

  // A lane running when the request falls stays held until its run ends.
  task automatic wait_hold_clear(input string what);
    logic [31:0] data;
    int          count;

    count = 0;
    do begin
      read_reg(REG_STATUS, data);
      count++;
    end while (data[15:8] != 8'd0 && count < HOLD_CLEAR_READS);
    if (data[15:8] !== 8'd0)
      report_error($sformatf("%s: lanes %b still held %0d STATUS reads after the request fell", what, data[15:8], count));
  endtask

  // RESETS
  // Each reset asserts at an arbitrary point in the cycle, away from the clock edges.
  task automatic core_reset(input int length);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic axil_reset(input int length);
    @(posedge axil_clk);
    #(period_ns * 0.7);
    axil_rst_n = 1'b0;
    repeat (length) @(posedge axil_clk);
    #(period_ns * 0.3);
    axil_rst_n = 1'b1;
  endtask

  // Holds a read of ID through a reset and checks that it completes as the reset ends.
  task automatic read_through_reset(input string what);
    logic [31:0] data;
    logic [1:0]  resp;

    axil_read(REG_ID, data, resp);
    if (resp !== RESP_OKAY || data !== ID_VALUE)
      report_error($sformatf("%s: first read after reset gave %h response %b", what, data, resp));
  endtask

  task automatic finish_run();
    if (pages_done != frames_taken - frames_dropped)
      report_error($sformatf("%0d pages checked, %0d expected", pages_done, frames_taken - frames_dropped));
    $display("frames taken %0d, discarded by reset %0d, pages checked %0d (%0d error pages), beats %0d, errors %0d",
      frames_taken, frames_dropped, pages_done, error_pages_done, beats_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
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
    string       test;
    int          seed;
    int          first;
    int          count;
    int          ref_first;
    int          ref_count;
    int          lit_first;
    int          lit_count;
    int          bad_first;
    int          bad_count;
    int          rle_first;
    int          rle_count;
    logic [31:0] data;
    logic [1:0]  resp;
    int          expected_errors;
    logic [7:0]  west_east;
    logic [7:0]  middle;
    int          pages_at_reset;
    int          pages_at_release;
    int          frames_at_reset;
    int          frames_at_release;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("run %s", test);
    fakeram_fault::lanes = '0;

    // All three resets asserted before the first clock edge and held for their minimum length
    #(0.1);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    trst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_MIN) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (AXIL_RESET_MIN) @(posedge axil_clk);
        #(period_ns * 0.3);
        axil_rst_n = 1'b1;
      end
      begin
        #(TAP_RESET_MIN_NS);
        trst_n = 1'b1;
      end
    join
    tck_run = 1'b1;
    tap_moves(1, 16'b0);
    wait_cycles(8);

    // Lane count and identification
    expect_reg(REG_ID, ID_VALUE, '1, "ID");
    read_reg(REG_CONFIG, data);
    if (data[31:16] !== 16'h0001 || data[15:4] !== 12'h0 || data[3:0] < 4'd2 || data[3:0] > 4'(MAX_LANES))
      report_error($sformatf("CONFIG reads %h", data));
    else begin
      lane_count = data[3:0];
      all_lanes = 8'((1 << lane_count) - 1);
    end
    $display("lanes %0d", lane_count);

    case (test)

      // Sustained reference pages for the rate, then literal-heavy pages on all lanes for the power activity
      "workload": begin
        load_case("workload", ref_first, ref_count);
        load_case("workload_litheavy", lit_first, lit_count);
        send_frames(ref_first, ref_count);
        send_frames(ref_first, ref_count);
        send_frames(lit_first, lit_count);
        wait_pages(2 * ref_count);
        if (page_end.size() < 2 * ref_count || 2 * ref_count < 3 * lane_count) begin
          report_error("workload: too few pages for a steady-state figure");
        end else begin
          longint span;
          longint pages;

          // Whole rounds only, from the end of the first, since page ends within a round bunch together
          pages = (2 * ref_count - lane_count) / lane_count * lane_count;
          span = page_end[lane_count - 1 + pages] - page_end[lane_count - 1];
          $display("FIGURE out_bytes_per_kcycle %0d", (pages * 4096 * 1000 + span / 2) / span);
        end

        // Activity window: one round of literal-heavy pages, with every lane decoding
        wait_pages(2 * ref_count + 1);
        $display("FIGURE litheavy_from_ns %0d", longint'($realtime));
        wait_pages(2 * ref_count + 1 + lane_count);
        $display("FIGURE litheavy_to_ns %0d", longint'($realtime));
        wait_drained("workload");
      end

      // Slow and fast pages on a west and an east lane, with error pages and back-pressure
      "order": begin
        load_case("ref", ref_first, ref_count);
        load_case("rle", rle_first, rle_count);
        load_malformed(0, 82, bad_first, bad_count);
        read_counters();
        west_east = 8'h1 | (8'h1 << (lane_count - 1));
        middle = 8'h3 << (lane_count / 2 - 1);
        write_reg(REG_CONTROL, 32'(west_east));
        wait_cycles(16);
        ready_percent = 60;

        // Slow pages with fast ones behind them, the slow one on each lane of the pair in turn
        expected_errors = 0;
        for (int i = 0; i < 3; i++) begin
          if (i == 1)
            send_frames(rle_first, 1);
          send_frames(ref_first + i % ref_count, 1);
          send_frames(rle_first, 1);
          send_frames(bad_first + truncated[i], 1);
          send_frames(rle_first + rle_count - 1, 1);
          expected_errors += frame_error[bad_first + truncated[i]];
        end

        // Truncated, one-byte and overlong frames, each with the good frame after it
        foreach (truncated[i]) begin
          send_frames(bad_first + truncated[i], 2);
          expected_errors += frame_error[bad_first + truncated[i]] + frame_error[bad_first + truncated[i] + 1];
        end

        // One-beat frames back to back
        for (int i = 0; i < 10; i++) begin
          send_frames(bad_first + 80, 1);
          send_frames(bad_first + 78, 1);
          expected_errors += frame_error[bad_first + 80] + frame_error[bad_first + 78];
        end
        wait_drained("west and east lanes");
        check_lane_use(west_east, 13 + 2 * $size(truncated) + 20, expected_errors, "west and east lanes");

        write_reg(REG_CONTROL, 32'(middle));
        wait_cycles(16);
        send_frames(rle_first, 1);
        send_frames(ref_first, 1);
        send_frames(rle_first, 1);
        send_frames(ref_first + 1, 1);
        wait_drained("middle lanes");
        check_lane_use(middle, 4, 0, "middle lanes");
      end

      // Every case on all lanes with input gaps and random m_axis_tready
      "traffic": begin
        gap_percent = 20;
        ready_percent = 40;
        load_malformed(0, 24, first, count);
        send_frames(first, count);
        foreach (all_cases[i]) begin
          load_case(all_cases[i], first, count);
          send_frames(first, count);
        end
        wait_drained("traffic");
      end

      // Identification, control, counters, same-cycle access and unmapped addresses
      "regs": begin
        load_case("rle", rle_first, rle_count);
        load_malformed(16, 16, bad_first, bad_count);
        load_case("ref", ref_first, ref_count);
        expect_reg(REG_CONTROL, 32'(all_lanes), '1, "CONTROL after reset");
        expect_reg(REG_STATUS, 32'h0, '1, "STATUS idle");
        expect_reg(REG_FRAMES, 32'h0, '1, "FRAMES after reset");
        expect_reg(REG_PAGES, 32'h0, '1, "PAGES after reset");
        expect_reg(REG_ERROR_PAGES, 32'h0, '1, "ERROR_PAGES after reset");
        for (int i = 0; i < lane_count; i++)
          expect_reg(REG_LANE_PAGES + 12'(4 * i), 32'h0, '1, "LANE_PAGES after reset");
        for (int i = lane_count; i < MAX_LANES; i++) begin
          axil_read(REG_LANE_PAGES + 12'(4 * i), data, resp);
          if (resp !== RESP_SLVERR || data !== 32'h0)
            report_error($sformatf("LANE_PAGES[%0d] beyond the lane count: data %h response %b", i, data, resp));
        end

        // Handshake orders
        for (int order = 0; order < 3; order++) begin
          axil_write(REG_CONTROL, 32'h5A ^ order, order, resp);
          if (resp !== RESP_OKAY)
            report_error($sformatf("CONTROL write in order %0d: response %b", order, resp));
          expect_reg(REG_CONTROL, (32'h5A ^ order) & 32'(all_lanes), '1, "CONTROL read back");
        end

        // Read-only registers keep their value
        write_reg(REG_ID, 32'h0);
        write_reg(REG_PAGES, 32'h1234);
        expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
        expect_reg(REG_PAGES, 32'h0, '1, "PAGES after a write");

        // Unmapped addresses
        foreach (unmapped[i]) begin
          axil_read(unmapped[i], data, resp);
          if (resp !== RESP_SLVERR || data !== 32'h0)
            report_error($sformatf("read of unmapped %h: data %h response %b", unmapped[i], data, resp));
          axil_write(unmapped[i], 32'hFFFF_FFFF, i % 3, resp);
          if (resp !== RESP_SLVERR)
            report_error($sformatf("write to unmapped %h: response %b", unmapped[i], resp));
        end
        expect_reg(REG_CONTROL, 32'h58 & 32'(all_lanes), '1, "CONTROL after unmapped writes");

        // Strobes and the unused bits of CONTROL
        write_strobe = 4'b1110;
        write_reg(REG_CONTROL, 32'hFFFF_FF00);
        write_strobe = 4'hF;
        expect_reg(REG_CONTROL, 32'h58 & 32'(all_lanes), '1, "CONTROL after a write without strobe 0");
        write_reg(REG_CONTROL, 32'hFFFF_FFFF);
        expect_reg(REG_CONTROL, 32'(all_lanes), '1, "CONTROL with every bit written");

        // A read and a write of CONTROL presented together, then the read up to five cycles later
        for (int i = 0; i < 6; i++) begin
          logic [31:0] old_value;
          logic [31:0] new_value;

          old_value = (32'h0F << (i % 4)) & 32'(all_lanes);
          new_value = ~old_value & 32'(all_lanes);
          write_reg(REG_CONTROL, old_value);
          fork
            write_reg(REG_CONTROL, new_value);
            begin
              repeat (i) @(posedge axil_clk);
              axil_read(REG_CONTROL, data, resp);
            end
          join
          if (ar_accept_cycle <= b_rise_cycle && data !== old_value)
            report_error($sformatf("read taken at edge %0d, write response at %0d: %h, expected the old value %h",
              ar_accept_cycle, b_rise_cycle, data, old_value));
          if (ar_accept_cycle > b_rise_cycle && data !== new_value)
            report_error($sformatf("read taken at edge %0d, write response at %0d: %h, expected the new value %h",
              ar_accept_cycle, b_rise_cycle, data, new_value));
          expect_reg(REG_CONTROL, new_value, '1, "CONTROL after the paired write");
        end

        // Lane mask and counters
        read_counters();
        write_reg(REG_CONTROL, 32'h24);
        wait_cycles(16);
        send_frames(rle_first, rle_count);
        send_frames(bad_first, bad_count);
        send_frames(rle_first, rle_count);
        wait_drained("lanes 2 and 5");
        count = 0;
        for (int i = 0; i < bad_count; i++)
          count += frame_error[bad_first + i];
        check_lane_use(8'h24, 2 * rle_count + bad_count, count, "lanes 2 and 5");

        // A busy lane shows in STATUS until its page has left
        write_reg(REG_CONTROL, 32'h10);
        wait_cycles(16);
        send_frames(ref_first, 1);
        wait_cycles(600);
        expect_reg(REG_STATUS, 32'h10, '1, "STATUS with lane 4 busy");
        wait_drained("lane 4");
        wait_cycles(16);
        expect_reg(REG_STATUS, 32'h0, '1, "STATUS after traffic");

        // Each lane alone with one, two and three frames held back by m_axis_tready, busy in STATUS until the
        // last page has left and idle after it
        for (int lane = 0; lane < lane_count; lane++) begin
          logic [31:0] lane_bit;

          lane_bit = 32'(1) << lane;
          write_reg(REG_CONTROL, lane_bit);
          wait_cycles(16);
          read_counters();
          for (int group = 1; group <= 3; group++) begin
            count = pages_done;
            ready_percent = 0;
            for (int i = 0; i < group; i++)
              send_frames(rle_first, 1);
            wait_cycles(400);
            expect_reg(REG_STATUS, lane_bit, '1, $sformatf("STATUS with %0d frames on lane %0d", group, lane));
            if (pages_done != count)
              report_error($sformatf("lane %0d: page sent while m_axis_tready was low", lane));
            ready_percent = 100;
            wait_drained($sformatf("%0d frames on lane %0d", group, lane));
            wait_cycles(16);
            expect_reg(REG_STATUS, 32'h0, '1, $sformatf("STATUS after %0d frames on lane %0d", group, lane));
          end
          check_lane_use(8'(lane_bit), 6, 0, $sformatf("lane %0d alone", lane));
        end

        // Lanes disabled while they hold frames finish them and take no more
        write_reg(REG_CONTROL, 32'(all_lanes));
        wait_cycles(16);
        send_frames(ref_first, ref_count);
        send_frames(ref_first, ref_count);
        wait_pages(pages_done + 1);
        write_reg(REG_CONTROL, 32'h0F);
        wait_drained("lanes disabled while busy");
        read_counters();
        send_frames(ref_first, ref_count);
        send_frames(rle_first, rle_count);
        wait_drained("lanes 0 to 3");
        check_lane_use(8'h0F, ref_count + rle_count, 0, "lanes 0 to 3");
      end

      // IDCODE after a TAP reset with tck stopped, straight into Shift-IR, BYPASS
      "tap": begin
        logic [127:0] value;

        load_case("ref", ref_first, ref_count);
        send_frames(ref_first, ref_count);

        tap_start();
        check_idcode("after trst_n with tck stopped");

        tap_start();
        tap_moves(4, 16'b0011);
        value = '0;
        for (int i = 0; i < 4; i++) begin
          logic bit_out;

          tap_step(i == 3, IR_BYPASS[i], bit_out);
          value[i] = bit_out;
        end
        tap_moves(2, 16'b01);
        if (value[1:0] !== 2'b01)
          report_error($sformatf("IR capture %b after TMS 0,1,1,0,0", value[3:0]));
        tap_shift(1'b0, 24, 128'hA5_C3F0, value);
        if (value[23:0] !== 24'h4B_87E0)
          report_error($sformatf("BYPASS shifted out %h, expected %h", value[23:0], 24'h4B_87E0));

        tap_instruction(4'b0101);
        tap_shift(1'b0, 8, 128'h96, value);
        if (value[7:0] !== 8'h2C)
          report_error($sformatf("unused instruction shifted out %h, expected BYPASS", value[7:0]));
        repeat (4) begin
          @(posedge tck);
          if (tdo !== 1'b0)
            report_error("tdo not 0 in Run-Test/Idle");
        end

        tap_instruction(IR_IDCODE);
        check_idcode("after loading IDCODE");
        tap_instruction(IR_BYPASS);
        tap_moves(6, 16'b011111);
        check_idcode("after five TMS ones");

        mbist_read();
        for (int i = 0; i < MAX_LANES; i++)
          if (mbist_state[i] !== 2'd0 || mbist_fail[i] !== 7'd0)
            report_error($sformatf("lane %0d BIST state %0d fail %b with no request", i, mbist_state[i], mbist_fail[i]));
        wait_drained("traffic beside the TAP");
      end

      // BIST requested from the TAP on two lanes during traffic
      "mbist": begin
        logic [127:0] value;

        load_case("litheavy", lit_first, lit_count);
        load_case("rle", rle_first, rle_count);
        for (int i = 0; i < 10; i++)
          send_frames(lit_first + i % lit_count, 1);
        wait_cycles(3000);
        mbist_request(1'b1, 8'h24);
        tap_shift(1'b0, 1 + MAX_LANES, {119'd0, 8'h24, 1'b1}, value);
        if (value[8:0] !== {8'h24, 1'b1})
          report_error($sformatf("MBIST_CTRL captured %h, expected %h", value[8:0], {8'h24, 1'b1}));
        mbist_read();
        if (mbist_ack !== 1'b1)
          report_error("BIST request not acknowledged");
        for (int i = 0; i < MAX_LANES; i++)
          if (i != 2 && i != 5 && mbist_state[i] !== 2'd0)
            report_error($sformatf("lane %0d not requested but reports state %0d", i, mbist_state[i]));
        mbist_wait_done(8'h24, 30, "lanes 2 and 5 during traffic");
        expect_reg(REG_STATUS, 32'h2400, 32'hFF00, "STATUS BIST hold");
        wait_drained("traffic around BIST");

        // Held lanes take no frame
        read_counters();
        for (int i = 0; i < 12; i++)
          send_frames(rle_first + i % rle_count, 1);
        wait_drained("traffic beside the held lanes");
        check_lane_use(all_lanes & ~8'h24, 12, 0, "lanes 2 and 5 held");

        // Released lanes decode again
        mbist_request(1'b0, 8'h00);
        wait_cycles(100);
        expect_reg(REG_STATUS, 32'h0, 32'hFF00, "STATUS after release");
        for (int i = 0; i < 16; i++)
          send_frames(lit_first + i % lit_count, 1);
        wait_drained("traffic after BIST");
        check_lane_use(all_lanes, 16, 0, "after BIST");
        if (lane_delta[2] == 0 || lane_delta[5] == 0)
          report_error("lane 2 or 5 took no frame after BIST");

        // Every lane requested while each holds a frame whose page has not come back. A lane runs only once
        // its page has left it, so no capture shows more lanes running or done than pages have come back.
        count = pages_done;
        for (int i = 0; i < lane_count; i++)
          send_frames(lit_first + i % lit_count, 1);
        while (send_queue.size() > 0 || drive_frame >= 0)
          @(posedge clk);
        mbist_request(1'b1, all_lanes);
        for (int poll = 0; poll < 30; poll++) begin
          int running;
          int done;

          mbist_read();
          running = 0;
          done = 0;
          for (int i = 0; i < lane_count; i++) begin
            running += mbist_state[i] >= 2'd2;
            done += mbist_state[i] == 2'd3;
          end
          if (running > pages_done - count)
            report_error($sformatf("%0d lanes running or done with %0d of %0d pages back", running, pages_done - count,
              lane_count));
          if (done == lane_count)
            break;
        end
        mbist_wait_done(all_lanes, 4, "every lane holding a frame");
        if (pages_done - count != lane_count)
          report_error($sformatf("%0d of %0d pages back when BIST was done on every lane", pages_done - count, lane_count));
        mbist_request(1'b0, 8'h00);
        wait_drained("pages held over a BIST request");

        // A request that meets a frame chosen in the cycle before the hold, on each lane. With two lanes
        // enabled, a one-byte frame starts on the first, and the choice of the second for a literal-heavy
        // frame is registered as the hold rises, so that the frame still starts on a held lane. Its page must
        // come back and every lane's run must end. The frames go out a set number of core edges before the
        // first edge after the TAP update, with one edge more and one less for the dispatcher's latency.
        load_malformed(80, 1, bad_first, bad_count);
        for (int lane = 0; lane < lane_count && errors == 0; lane++) begin
          logic [7:0] pair;

          // A frame on the lane alone makes it the last choice, so the pair starts on the other lane.
          pair = 8'(1 << lane) | 8'(1 << ((lane + lane_count - 1) % lane_count));
          write_reg(REG_CONTROL, 32'(1) << lane);
          send_frames(bad_first, 1);
          wait_drained("one-byte frame before a request against a frame start");
          write_reg(REG_CONTROL, 32'(pair));
          wait_cycles(16);

          for (int lead = REQUEST_LEAD - 1; lead <= REQUEST_LEAD + 1 && errors == 0; lead++) begin
            real    update_ns;
            longint update_edge;

            // The update comes at the fourteenth rising edge of tck in the shift.
            tap_instruction(IR_MBIST_CTRL);
            update_ns = $realtime + 14 * TCK_PERIOD_NS;
            update_edge = longint'($floor(update_ns / period_ns + 0.5)) + 1;
            fork
              tap_shift(1'b0, 1 + MAX_LANES, {119'd0, all_lanes, 1'b1}, value);
              begin
                #((update_edge - lead) * period_ns - $realtime);
                send_frames(bad_first, 1);
                send_frames(lit_first, 1);
              end
            join
            mbist_wait_done(all_lanes, 30, $sformatf("request against a frame start on lane %0d, %0d edges", lane, lead));
            mbist_request(1'b0, 8'h00);
            wait_drained($sformatf("frames around a request, lane %0d, %0d edges", lane, lead));
          end
        end
        write_reg(REG_CONTROL, 32'(all_lanes));
      end

      // A BIST request across a core reset starts nothing; TAP reset after a run
      "mbist_reset": begin
        load_case("litheavy", lit_first, lit_count);
        load_case("rle", rle_first, rle_count);

        // Completed run, then a core reset alone with the request still high
        mbist_request(1'b1, 8'h03);
        mbist_wait_done(8'h03, 10, "lanes 0 and 1");
        core_reset(CORE_RESET_MIN);
        read_counters();
        for (int i = 0; i < 16; i++)
          send_frames(rle_first + i % rle_count, 1);
        mbist_expect_refused("after a core reset with the request high");
        wait_drained("traffic after the core reset");
        check_lane_use(all_lanes, 16, 0, "after a core reset with the request high");
        if (lane_delta[0] == 0 || lane_delta[1] == 0)
          report_error("lane 0 or 1 held after a core reset with the request high");

        // A new run needs the request low first
        mbist_request(1'b0, 8'h00);
        mbist_request(1'b1, 8'h03);
        mbist_wait_done(8'h03, 10, "lanes 0 and 1 again");

        // TAP reset alone after the run clears the request
        tap_start();
        mbist_read();
        for (int i = 0; i < MAX_LANES; i++)
          if (mbist_state[i] !== 2'd0)
            report_error($sformatf("lane %0d BIST state %0d after the TAP reset", i, mbist_state[i]));
        read_counters();
        for (int i = 0; i < 16; i++)
          send_frames(rle_first + i % rle_count, 1);
        wait_drained("traffic after the TAP reset");
        check_lane_use(all_lanes, 16, 0, "after the TAP reset");
        if (lane_delta[0] == 0 || lane_delta[1] == 0)
          report_error("lane 0 or 1 took no frame after the TAP reset");

        // Request pending on busy lanes when the core reset comes
        for (int i = 0; i < 2 * lane_count; i++)
          send_frames(lit_first + i % lit_count, 1);
        wait_cycles(lane_count * 400);
        mbist_request(1'b1, 8'h0C);
        mbist_read();
        if (mbist_state[2] == 2'd2 || mbist_state[3] == 2'd2)
          $display("lanes 2 and 3 were already idle when the request came");
        core_reset(CORE_RESET_MIN);
        read_counters();
        send_frames(lit_first, lit_count);
        send_frames(rle_first, rle_count);
        mbist_expect_refused("request pending across a core reset");
        wait_drained("traffic after the pending request");
        check_lane_use(all_lanes, pages_done - pages_before_check, 0, "after the pending request");
        tap_start();

        // Core reset during a run on every lane aborts it, and the lanes decode again
        mbist_request(1'b1, all_lanes);
        count = 0;
        do begin
          mbist_read();
          count++;
        end while (mbist_state[2] != 2'd2 && count < 10);
        if (mbist_state[2] != 2'd2)
          report_error($sformatf("lane 2 BIST state %0d before the core reset, expected a run", mbist_state[2]));
        core_reset(CORE_RESET_MIN);
        read_counters();
        for (int i = 0; i < 3 * lane_count; i++)
          send_frames(rle_first + i % rle_count, 1);
        mbist_expect_refused("core reset during a run");
        wait_drained("traffic after a run aborted by the core reset");
        check_lane_use(all_lanes, 3 * lane_count, 0, "after a run aborted by the core reset");
        for (int i = 0; i < lane_count; i++)
          if (lane_delta[i] == 0)
            report_error($sformatf("lane %0d took no frame after its run was aborted", i));
        expect_reg(REG_STATUS, 32'h0, '1, "STATUS after a run aborted by the core reset");

        // Every macro of every lane with one bit stuck, for one run on some of the lanes. Each fail bit of a
        // lane that ran reads 1, and the lanes left out keep theirs at 0.
        mbist_request(1'b0, 8'h00);
        fakeram_fault::lanes = all_lanes;
        mbist_request(1'b1, 8'h2D & all_lanes);
        mbist_wait_done(8'h2D & all_lanes, 30, "stuck bits in every macro", 8'h2D & all_lanes);
        fakeram_fault::lanes = '0;

        // A core reset clears the fail bits of the failing run
        core_reset(CORE_RESET_MIN);
        read_counters();
        mbist_expect_refused("after a core reset that follows a failing run");
        for (int i = 0; i < MAX_LANES; i++)
          if (mbist_fail[i] !== 7'd0)
            report_error($sformatf("lane %0d BIST fail %b after a core reset, expected 0", i, mbist_fail[i]));

        // A full run after the aborted one and the failing one passes on every lane
        mbist_request(1'b0, 8'h00);
        mbist_request(1'b1, all_lanes);
        mbist_wait_done(all_lanes, 30, "every lane after an aborted run");
        mbist_request(1'b0, 8'h00);
        wait_cycles(100);
        expect_reg(REG_STATUS, 32'h0, 32'hFF00, "STATUS after the last run");

        // Run length of lane 0 from short captures of MBIST_STATUS. Only the first three bits are shifted, so
        // a capture comes every eight tck cycles (about 128 core cycles). The time from the first state 2 to
        // the first state 3 then gives the run length to within a capture interval, and the check allows two.
        begin
          logic [127:0] value;
          longint       running_cycle;
          longint       done_cycle;
          longint       capture_cycles;

          running_cycle = -1;
          done_cycle = -1;
          capture_cycles = longint'(8.0 * TCK_PERIOD_NS / period_ns) + 1;
          mbist_request(1'b0, 8'h00);
          mbist_request(1'b1, 8'h01);
          tap_instruction(IR_MBIST_STATUS);
          count = 0;
          while (done_cycle < 0 && count < 200) begin
            tap_shift(1'b0, 3, '0, value);
            count++;
            if (running_cycle < 0 && value[2:1] == 2'd2)
              running_cycle = cycle;
            else if (running_cycle >= 0 && value[2:1] == 2'd3)
              done_cycle = cycle;
          end
          if (done_cycle < 0)
            report_error("lane 0 run length: state 2 then 3 not seen");
          else if (done_cycle - running_cycle < BIST_MARCH_CYCLES - 2 * capture_cycles)
            report_error($sformatf("lane 0 BIST ran %0d core cycles by the TAP, March C- needs %0d", done_cycle - running_cycle,
              BIST_MARCH_CYCLES));
          else
            $display("lane 0 BIST ran %0d core cycles by the TAP", done_cycle - running_cycle);
          mbist_request(1'b0, 8'h00);
        end
      end

      // Core reset alone in mid-traffic keeps registers and the TAP
      "core_reset": begin
        logic [127:0] value;

        load_case("ref", ref_first, ref_count);
        load_malformed(48, 16, bad_first, bad_count);
        write_reg(REG_CONTROL, 32'h7E & 32'(all_lanes));
        tap_instruction(IR_BYPASS);
        read_counters();
        for (int i = 0; i < 3; i++) begin
          send_frames(ref_first, ref_count);
          send_frames(bad_first, bad_count);
        end
        wait_pages(pages_done + 3);
        wait_mid_page(100);
        core_reset(CORE_RESET_MIN);
        wait_pages(pages_done + 3);
        ready_percent = 50;
        wait_cycles($urandom_range(100, 3000));
        core_reset(CORE_RESET_MIN);
        wait_drained("traffic after core resets");
        expect_reg(REG_CONTROL, 32'h7E & 32'(all_lanes), '1, "CONTROL after a core reset");
        tap_shift(1'b0, 8, 128'h96, value);
        if (value[7:0] !== 8'h2C)
          report_error($sformatf("BYPASS after a core reset shifted out %h", value[7:0]));
        check_lane_use(8'h7E & all_lanes, pages_done - pages_before_check, error_pages_done - error_pages_before_check,
          "after core resets");
      end

      // AXI4-Lite reset alone in mid-traffic resets the registers while decoding goes on
      "axil_reset": begin
        load_case("litheavy", lit_first, lit_count);
        load_case("rle", rle_first, rle_count);
        write_reg(REG_CONTROL, 32'h0F);
        wait_cycles(16);
        for (int i = 0; i < 12; i++)
          send_frames(lit_first + i % lit_count, 1);
        wait_pages(pages_done + 2);
        fork
          axil_reset(AXIL_RESET_MIN);
          begin
            @(negedge axil_rst_n);
            pages_at_reset = pages_done;
            frames_at_reset = frames_ended;
            read_through_reset("read held through the AXI4-Lite reset");
          end
          begin
            @(posedge axil_rst_n);
            repeat (8) @(posedge clk);
            pages_at_release = pages_done;
            frames_at_release = frames_ended;
          end
        join
        expect_reg(REG_CONTROL, 32'(all_lanes), '1, "CONTROL after the AXI4-Lite reset");
        wait_drained("traffic across the AXI4-Lite reset");
        wait_cycles(16);

        // Events from four AXI4-Lite cycles after the release are counted, and those before it may be lost
        read_counters();
        if (total_pages < pages_done - pages_at_release || total_pages > pages_done - pages_at_reset
            || total_frames < frames_ended - frames_at_release || total_frames > frames_ended - frames_at_reset)
          report_error($sformatf("after the AXI4-Lite reset FRAMES %0d PAGES %0d, expected %0d to %0d and %0d to %0d",
            total_frames, total_pages, frames_ended - frames_at_release, frames_ended - frames_at_reset,
            pages_done - pages_at_release, pages_done - pages_at_reset));
        for (int i = 0; i < 16; i++)
          send_frames(rle_first + i % rle_count, 1);
        wait_drained("traffic after the AXI4-Lite reset");
        check_lane_use(all_lanes, 16, 0, "after the AXI4-Lite reset");
        count = 0;
        for (int i = 4; i < lane_count; i++)
          count += lane_delta[i];
        if (count == 0)
          report_error("lanes from 4 up took no frame after CONTROL returned to its reset value");
      end

      // TAP reset alone in mid-traffic and during a BIST run
      "tap_reset": begin
        load_case("litheavy", lit_first, lit_count);
        load_case("rle", rle_first, rle_count);
        for (int i = 0; i < 12; i++)
          send_frames(lit_first + i % lit_count, 1);
        wait_pages(pages_done + 1);
        tap_instruction(IR_BYPASS);
        tap_reset_pin(TAP_RESET_MIN_NS);
        tap_moves(1, 16'b0);
        check_idcode("after a TAP reset in traffic");

        // Reset in the middle of a shift
        tap_instruction(IR_MBIST_CTRL);
        tap_moves(3, 16'b001);
        for (int i = 0; i < 5; i++) begin
          logic bit_out;

          tap_step(1'b0, 1'b1, bit_out);
        end
        tap_reset_pin(TAP_RESET_MIN_NS);
        tap_moves(1, 16'b0);
        check_idcode("after a TAP reset during a shift");
        mbist_read();
        for (int i = 0; i < MAX_LANES; i++)
          if (mbist_state[i] !== 2'd0)
            report_error($sformatf("lane %0d BIST state %0d after a TAP reset during a shift", i, mbist_state[i]));
        wait_drained("traffic across the TAP reset");

        // The running BIST finishes and the lane returns to service
        mbist_request(1'b1, 8'h1 << (lane_count - 1));
        count = 0;
        do begin
          mbist_read();
          count++;
        end while (mbist_state[lane_count - 1] != 2'd2 && mbist_state[lane_count - 1] != 2'd3 && count < 10);
        if (mbist_state[lane_count - 1] != 2'd2)
          $display("lane %0d BIST state %0d when the TAP reset came", lane_count - 1, mbist_state[lane_count - 1]);
        tap_start();
        read_counters();
        for (int i = 0; i < 16; i++)
          send_frames(rle_first + i % rle_count, 1);
        wait_drained("traffic after a TAP reset during BIST");
        check_lane_use(all_lanes, 16, 0, "after a TAP reset during BIST");
        if (lane_delta[lane_count - 1] == 0)
          report_error($sformatf("lane %0d took no frame after the TAP reset", lane_count - 1));
        mbist_read();
        for (int i = 0; i < MAX_LANES; i++)
          if (mbist_state[i] !== 2'd0)
            report_error($sformatf("lane %0d BIST state %0d after the TAP reset", i, mbist_state[i]));
      end

      // All three resets together in mid-traffic, each followed by an access in its first cycle
      "resets_together": begin
        load_case("ref", ref_first, ref_count);
        load_malformed(64, 18, bad_first, bad_count);
        write_reg(REG_CONTROL, 32'h3C);
        send_frames(ref_first, ref_count);
        send_frames(bad_first, bad_count);
        wait_pages(pages_done + 2);
        fork
          core_reset(CORE_RESET_MIN);
          axil_reset(AXIL_RESET_MIN);
          begin
            tap_reset_pin(TAP_RESET_MIN_NS);
            tap_moves(1, 16'b0);
            check_idcode("first shift after the TAP reset");
          end
          begin
            @(negedge axil_rst_n);
            read_through_reset("read held through the AXI4-Lite reset");
          end
        join
        expect_reg(REG_CONTROL, 32'(all_lanes), '1, "CONTROL after all resets");
        wait_drained("traffic after all resets");
        wait_cycles(16);
        read_counters();
        send_frames(bad_first, bad_count);
        send_frames(ref_first, ref_count);
        wait_drained("traffic after the counters were read");
        count = 0;
        for (int i = 0; i < bad_count; i++)
          count += frame_error[bad_first + i];
        check_lane_use(all_lanes, bad_count + ref_count, count, "after all resets");
      end

      // Resets released at each phase of the clock crossings
      "reset_phase": begin
        load_case("rle", rle_first, rle_count);

        // A page end lands in each cycle around the release of the AXI4-Lite reset
        for (int k = 0; k < 12; k++) begin
          hold_last_beat = 1'b1;
          send_frames(rle_first, 1);
          while (!(out_beat == PAGE_BEATS - 1 && m_axis_tvalid === 1'b1))
            @(posedge clk);
          @(posedge axil_clk);
          #(period_ns * 0.4);
          axil_rst_n = 1'b0;
          repeat (AXIL_RESET_MIN) @(posedge axil_clk);
          for (int j = 0; j < 12; j++) begin
            @(posedge clk);
            if (j == k)
              hold_last_beat = 1'b0;
            if (j == 3) begin
              #(period_ns * 0.5);
              axil_rst_n = 1'b1;
            end
          end
          wait_drained("page end at the AXI4-Lite reset release");
          wait_cycles(16);
          read_counters();

          // The page ends about k - 2 core cycles after the release. Before the AXI4-Lite cycle of the release it
          // is lost, and from three AXI4-Lite cycles after it it is counted.
          if (total_pages > 1 || total_frames != 0 || total_error_pages != 0 || (k == 0 && total_pages != 0)
              || (k >= 8 && total_pages != 1))
            report_error($sformatf("page end %0d cycles from the release: FRAMES %0d PAGES %0d ERROR_PAGES %0d",
              k - 2, total_frames, total_pages, total_error_pages));
          send_frames(rle_first, 1);
          wait_drained("page after the AXI4-Lite reset");
          check_lane_use(all_lanes, 1, 0, "page after the AXI4-Lite reset");
        end

        // Core reset released on each core cycle of an AXI4-Lite cycle, with a CONTROL write crossing
        for (int k = 0; k < 4; k++) begin
          logic [7:0] lanes;

          lanes = (8'h3 << ((2 * k) % lane_count)) & all_lanes;
          read_counters();
          fork
            begin
              @(posedge axil_clk);
              #(period_ns * 0.2);
              rst_n = 1'b0;
              repeat (CORE_RESET_MIN + k) @(posedge clk);
              #(period_ns * 0.6);
              rst_n = 1'b1;
            end
            begin
              repeat (k) @(posedge clk);
              write_reg(REG_CONTROL, 32'(lanes));
            end
          join
          wait_cycles(16);
          send_frames(rle_first, 1);
          wait_drained("first frame after a core reset");
          check_lane_use(lanes & ~(lanes << 1), 1, 0, "first frame after a core reset, lowest enabled lane");
          send_frames(rle_first, 1);
          send_frames(rle_first, 1);
          wait_drained("frames after a core reset release");
          check_lane_use(lanes, 2, 0, "after a core reset release");
        end
      end

      default: report_error({"unknown test ", test});
    endcase

    // FURTHER TESTS
    // The bench is held to twelve runs, so these go on after the run named.
    case (test)
      // BIST request taken on the falling edge of tck in Update-DR, with tck stopped there and running, and a
      // request raised within a few core cycles of a core reset
      "tap": begin
        logic [MAX_LANES-1:0] mask;
        logic [31:0]          status;
        int                   rises;
        string                what;
        real                  reset_from [11] = '{-4.0, -4.0, -4.0, -4.0, -3.0, -3.0, -3.0, -2.0, -2.0, -1.0, 0.6};
        real                  reset_to [11] = '{4.0, 5.0, 6.0, 7.0, 5.0, 6.0, 7.0, 6.0, 7.0, 7.0, 8.8};
        real                  fall_ns;

        load_case("rle", rle_first, rle_count);

        // tck stopped low after the falling edge in Update-DR
        mask = 8'h09 & all_lanes;
        tap_instruction(IR_MBIST_CTRL);
        mbist_scan_to_update(1'b1, mask);
        tck_run = 1'b0;
        rises = tck_rises;
        expect_hold_after_update(mask, "tck stopped in Update-DR");
        #(update_fall_ns + 200.0 * period_ns - $realtime);
        read_reg(REG_STATUS, status);
        if (status[15:8] !== 8'(mask))
          report_error($sformatf("tck stopped in Update-DR: STATUS %h 200 core cycles after the update, lanes %b not held",
            status, mask));
        if (tck_rises != rises)
          report_error("tck did not stay stopped in Update-DR");
        tck_run = 1'b1;
        @(posedge tck);
        mbist_wait_done(mask, 30, "run requested with tck stopped");
        mbist_request(1'b0, 8'h00);
        wait_hold_clear("run requested with tck stopped");

        // tck running, the update at a new phase to the core clock each time
        for (int i = 0; i < 4; i++) begin
          mask = 8'(8'h21 << i) & all_lanes;
          what = $sformatf("tck running, update %0d", i);
          mbist_scan_to_update(1'b1, mask);
          expect_hold_after_update(mask, what);
          mbist_wait_done(mask, 30, what);
          mbist_request(1'b0, 8'h00);
          wait_hold_clear(what);
        end

        // Request raised across a core reset of at least 8 core cycles that falls 1 to 4 core cycles before the
        // update and rises 4 to 7 core cycles after it. The update is on the falling edge of tck, so the request is
        // high while the core is in reset and must start no run. The last reset falls just after the update and
        // so rises later, to keep its 8 cycles.
        for (int i = 0; i < $size(reset_from); i++) begin
          mask = 8'(8'h0F << (i % 3)) & all_lanes;
          what = $sformatf("core reset from %.1f to %.1f core cycles after the update", reset_from[i], reset_to[i]);

          // The scan reaches the falling edge in Update-DR 13.5 tck periods after a rising edge in Run-Test/Idle.
          // The reset's edges keep away from the rising edges of clk, where the bench and the design could see
          // the pin in either order.
          do begin
            @(posedge tck);
            fall_ns = $realtime + 13.5 * TCK_PERIOD_NS;
          end while (clock_edge_distance(fall_ns + reset_from[i] * period_ns) < 0.15
                     || clock_edge_distance(fall_ns + reset_to[i] * period_ns) < 0.15);
          fork
            mbist_scan_to_update(1'b1, mask);
            begin
              @(update_dr_entered);
              if (update_fall_ns - fall_ns > 0.001 || fall_ns - update_fall_ns > 0.001)
                report_error($sformatf("%s: falling edge in Update-DR at %.3f ns, %.3f ns expected", what, update_fall_ns,
                  fall_ns));
              #(update_fall_ns + reset_from[i] * period_ns - $realtime);
              rst_n = 1'b0;
              #((reset_to[i] - reset_from[i]) * period_ns);
              rst_n = 1'b1;
            end
          join
          wait_cycles(400);
          count = errors;
          mbist_expect_refused(what);
          expect_reg(REG_STATUS, 32'h0, 32'hFF00, what);
          if (errors == count)
            $display("%s: request acknowledged without a run, no lane held", what);
          mbist_request(1'b0, 8'h00);
          wait_hold_clear(what);
        end

        // Every lane takes frames again
        read_counters();
        for (int i = 0; i < 3 * lane_count; i++)
          send_frames(rle_first + i % rle_count, 1);
        wait_drained("traffic after the requests across core resets");
        check_lane_use(all_lanes, 3 * lane_count, 0, "after the requests across core resets");
        for (int i = 0; i < lane_count; i++)
          if (lane_delta[i] == 0)
            report_error($sformatf("lane %0d took no frame after the requests across core resets", i));

        // MBIST_CTRL captures its request and mask, which trst_n and Test-Logic-Reset clear
        begin
          logic [127:0] captured;

          mbist_request(1'b0, 8'hA5 & all_lanes);
          tap_instruction(IR_MBIST_CTRL);
          tap_shift(1'b0, 9, {119'd0, 8'hA5 & all_lanes, 1'b0}, captured);
          if (captured[8:0] !== {8'hA5 & all_lanes, 1'b0})
            report_error($sformatf("MBIST_CTRL captured %b, %b written", captured[8:0], {8'hA5 & all_lanes, 1'b0}));
          tap_moves(6, 16'b011111);
          tap_instruction(IR_MBIST_CTRL);
          tap_shift(1'b0, 9, {119'd0, 8'h5A & all_lanes, 1'b0}, captured);
          if (captured[8:0] !== 9'd0)
            report_error($sformatf("MBIST_CTRL captured %b after Test-Logic-Reset", captured[8:0]));
          tap_start();
          tap_instruction(IR_MBIST_CTRL);
          tap_shift(1'b0, 9, 128'd0, captured);
          if (captured[8:0] !== 9'd0)
            report_error($sformatf("MBIST_CTRL captured %b after trst_n", captured[8:0]));
        end
      end

      // Raw last blocks over 4,080 bytes cut short or followed by bytes, each followed by short frames, on one
      // lane after the order run and on every lane after the traffic run
      "order", "traffic": begin
        logic [MAX_LANES-1:0] lanes;

        load_case("raw_last_block", first, count);
        expected_errors = 0;
        for (int i = 0; i < count; i++)
          expected_errors += frame_error[first + i];
        if (expected_errors == 0)
          report_error("case raw_last_block holds no error frame");
        if (test == "order") begin
          lanes = 8'(1 << (lane_count - 1));
        end else begin
          lanes = all_lanes;
          gap_percent = 20;
          ready_percent = 60;
        end
        write_reg(REG_CONTROL, 32'(lanes));
        wait_cycles(16);
        read_counters();
        send_frames(first, count);
        wait_drained("raw last blocks");
        check_lane_use(lanes, count, expected_errors, "raw last blocks");
      end

      default: ;
    endcase

    wait_cycles(20);
    finish_run();
  end

endmodule
