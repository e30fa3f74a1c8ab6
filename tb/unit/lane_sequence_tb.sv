// Unit testbench of the sequence unit, checked command by command against generated cases.
module lane_sequence_tb;
  import lane_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_JOBS = 128;
  localparam int MAX_LINES = 16384;
  localparam int MAX_CMDS = 16384;
  localparam int FIRST_BLOCK_BIT = 27;   // first_block in a packed job

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.625 clk = ~clk;

  // DUT
  logic         seq_job_valid;
  seq_job_t     seq_job;
  logic         seq_job_ready;
  logic         rd_req, rd_gnt, rd_valid;
  logic [7:0]   rd_addr;
  logic [127:0] rd_data;
  logic         hold_valid;
  pos_t         hold_pos;
  logic         ll_ce, ll_we, ml_ce, ml_we, of_ce, of_we;
  logic [7:0]   ll_addr, ml_addr, of_addr;
  logic [63:0]  ll_wdata, ll_rdata, ml_wdata, ml_rdata;
  logic [31:0]  of_wdata, of_rdata;
  logic         cmd_valid, cmd_ready;
  copy_cmd_t    cmd;
  logic         active;

  // The unit and its tables run on a gated clock, enabled as in the lane. The bench drives and
  // samples the unit on the falling edge, so that no input changes at a rising edge of either clock.
  logic gate_enable;
  logic unit_clk;

  always_latch begin
    if (!clk)
      gate_enable = active || seq_job_valid || !rst_n;
  end

  assign unit_clk = clk && gate_enable;

  lane_sequence dut (
    .clk           (unit_clk),
    .rst_n         (rst_n),
    .seq_job_valid (seq_job_valid),
    .seq_job       (seq_job),
    .seq_job_ready (seq_job_ready),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_gnt        (rd_gnt),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .hold_valid    (hold_valid),
    .hold_pos      (hold_pos),
    .ll_ce         (ll_ce),
    .ll_we         (ll_we),
    .ll_addr       (ll_addr),
    .ll_wdata      (ll_wdata),
    .ll_rdata      (ll_rdata),
    .ml_ce         (ml_ce),
    .ml_we         (ml_we),
    .ml_addr       (ml_addr),
    .ml_wdata      (ml_wdata),
    .ml_rdata      (ml_rdata),
    .of_ce         (of_ce),
    .of_we         (of_we),
    .of_addr       (of_addr),
    .of_wdata      (of_wdata),
    .of_rdata      (of_rdata),
    .cmd_valid     (cmd_valid),
    .cmd           (cmd),
    .cmd_ready     (cmd_ready),
    .active        (active)
  );

  sram_256x64 u_ll_ram (
    .clk (unit_clk), .ce (ll_ce), .we (ll_we), .addr (ll_addr), .wdata (ll_wdata), .rdata (ll_rdata),
    .bist_sel (1'b0), .bist_ce (1'b0), .bist_we (1'b0), .bist_addr (8'd0), .bist_data (1'b0)
  );

  sram_256x64 u_ml_ram (
    .clk (unit_clk), .ce (ml_ce), .we (ml_we), .addr (ml_addr), .wdata (ml_wdata), .rdata (ml_rdata),
    .bist_sel (1'b0), .bist_ce (1'b0), .bist_we (1'b0), .bist_addr (8'd0), .bist_data (1'b0)
  );

  sram_256x32 u_of_ram (
    .clk (unit_clk), .ce (of_ce), .we (of_we), .addr (of_addr), .wdata (of_wdata), .rdata (of_rdata),
    .bist_sel (1'b0), .bist_ce (1'b0), .bist_we (1'b0), .bist_addr (8'd0), .bist_data (1'b0)
  );

  // TEST DATA
  string        case_name;
  int           stall;
  int           seed;
  logic [127:0] jobs [MAX_JOBS];
  logic [127:0] sections [MAX_LINES];
  logic [63:0]  expected [MAX_CMDS];
  int           job_count;
  int           cmd_count;
  int           errors = 0;
  int           reset_test;
  int           reset_target;
  int           task_errors = 0;
  int           frame_first_cmd [MAX_JOBS];

  // FRAME RING MODEL
  // Grants are held back at random with +stall=1 and in long bursts with +stall=2. Data is driven
  // only in the cycle after a grant.
  logic [127:0] ring [256];
  logic         grant_hold;
  logic         granted;
  logic [7:0]   granted_addr;
  logic [7:0]   data_addr;
  logic         next_hold;
  int           hold_run;

  assign rd_gnt = rd_req && !grant_hold;

  always @(negedge clk) begin
    next_hold = 1'b0;
    if (stall == 2) begin
      if (hold_run > 0)
        hold_run <= hold_run - 1;
      else if (($urandom % 16) == 0)
        hold_run <= 1 + ($urandom % 40);
      next_hold = (hold_run > 0);
    end else if (stall != 0) begin
      next_hold = (($urandom % 4) == 0);
    end
    grant_hold <= next_hold;
    granted <= rst_n && rd_req && !next_hold;
    granted_addr <= rd_addr;
    rd_valid <= rst_n && granted;
    data_addr <= granted_addr;
  end

  assign rd_data = rd_valid ? ring[data_addr] : 'x;

  // COMMAND CHECK
  int  received;
  int  sequences = 0;
  longint cycle = 0;
  longint first_sequence_cycle;
  longint last_sequence_cycle;
  longint accept_cycle;
  longint build_cycles;
  copy_cmd_t held_cmd;
  logic held;

  // The ready drawn at a falling edge is the one the unit sees at the next rising edge.
  always @(negedge clk) begin
    logic ready_now;
    ready_now = (stall != 1) || (($urandom % 3) != 0);
    cmd_ready <= ready_now;
    cycle <= cycle + 1;

    if (!rst_n)
      received <= reset_target;

    if (rst_n && cmd_valid && ready_now) begin
      if (received >= cmd_count) begin
        errors <= errors + 1;
        $display("BENCH FAIL extra command %h", cmd);
      end else if (55'(cmd) !== expected[received][54:0]) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("mismatch at command %0d: got %h expected %h", received, 55'(cmd), expected[received][54:0]);
      end
      if (cmd.kind == CMD_SEQ && cmd.match_len != 13'd0) begin
        if (sequences == 0)
          first_sequence_cycle <= cycle;
        last_sequence_cycle <= cycle;
        sequences <= sequences + 1;
        if (sequences == 0)
          build_cycles <= cycle - accept_cycle;
      end
      received <= received + 1;
    end

    // A command must hold still until it is taken.
    if (rst_n && held && (!cmd_valid || cmd !== held_cmd)) begin
      errors <= errors + 1;
      $display("BENCH FAIL command changed before it was taken");
    end
    held <= cmd_valid && !ready_now;
    held_cmd <= cmd;
  end

  // The hold must cover the sequence section while the unit reads it.
  always @(negedge clk) begin
    if (rst_n && rd_req && !hold_valid) begin
      errors <= errors + 1;
      $display("BENCH FAIL ring read without a hold");
    end
  end

  // JOBS
  // A section goes into the ring just before its job is offered, after the unit has released the
  // previous one.
  task automatic place_section(input int line, input pos_t start, input pos_t length);
    for (int k = 0; k < int'(length); k++) begin
      pos_t where;
      where = start + pos_t'(k);
      ring[where[11:4]][8 * where[3:0] +: 8] = sections[line + k / 16][8 * (k % 16) +: 8];
    end
  endtask

  // A reset test resets the unit in the middle of the third frame and goes on with the fourth.
  task automatic reset_unit(input int frame);
    repeat ($urandom % 300)
      @(negedge clk);
    reset_target = frame_first_cmd[frame + 1];
    rst_n <= 1'b0;
    repeat (4) begin
      @(negedge clk);
      if (seq_job_ready || cmd_valid || rd_req) begin
        task_errors = task_errors + 1;
        $display("BENCH FAIL a port is active in reset");
      end
    end
    rst_n <= 1'b1;
  endtask

  task automatic run_jobs();
    int frame;
    frame = -1;
    for (int i = 0; i < job_count; i++) begin
      logic [15:0] line;
      seq_job_t    offered;
      line = jobs[i][111:96];
      offered = seq_job_t'(jobs[i][80:0]);
      @(negedge clk);
      while (hold_valid)
        @(negedge clk);
      if (line != 16'hFFFF)
        place_section(int'(line), offered.seq_pos, offered.block_end - offered.seq_pos);
      seq_job <= seq_job_t'(jobs[i][80:0]);
      seq_job_valid <= 1'b1;
      while (!seq_job_ready)
        @(negedge clk);
      if (i == 0)
        accept_cycle = cycle;
      @(negedge clk);
      seq_job_valid <= 1'b0;
      seq_job <= 'x;
      if (offered.first_block)
        frame++;
      if (reset_test != 0 && frame == 2 && offered.first_block) begin
        reset_unit(frame);
        while (i + 1 < job_count && jobs[i + 1][FIRST_BLOCK_BIT] == 1'b0)
          i++;
        continue;
      end
      if (hold_valid && hold_pos !== offered.seq_pos) begin
        task_errors = task_errors + 1;
        $display("BENCH FAIL hold position %0d", hold_pos);
      end
    end
  endtask

  initial begin
    int limit;
    int failures;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "real";
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < MAX_JOBS; i++)
      jobs[i] = '1;
    for (int i = 0; i < MAX_CMDS; i++)
      expected[i] = '1;
    $readmemh($sformatf("tests/cases/unit_sequence/%s_jobs.hex", case_name), jobs);
    $readmemh($sformatf("tests/cases/unit_sequence/%s_sections.hex", case_name), sections);
    $readmemh($sformatf("tests/cases/unit_sequence/%s_cmds.hex", case_name), expected);
    job_count = 0;
    while (job_count < MAX_JOBS && jobs[job_count] !== '1)
      job_count++;
    cmd_count = 0;
    while (cmd_count < MAX_CMDS && expected[cmd_count] !== '1)
      cmd_count++;
    if (!$value$plusargs("reset=%d", reset_test))
      reset_test = 0;
    begin
      int frame;
      frame = 0;
      frame_first_cmd[0] = 0;
      for (int c = 0; c < cmd_count && frame + 1 < MAX_JOBS; c++) begin
        if (expected[c][54:53] == 2'(CMD_FRAME_END)) begin
          frame++;
          frame_first_cmd[frame] = c + 1;
        end
      end
    end
    $display("case %s: %0d jobs, %0d commands, stall %0d, reset %0d", case_name, job_count, cmd_count, stall,
             reset_test);
    if (job_count == 0 || cmd_count == 0) begin
      $display("BENCH FAIL no test data");
      $finish;
    end

    for (int w = 0; w < 256; w++)
      ring[w] = '0;
    seq_job_valid = 1'b0;
    seq_job = 'x;
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;

    run_jobs();

    limit = 0;
    while ((received < cmd_count || active) && limit < 200000) begin
      @(negedge clk);
      limit++;
    end
    repeat (10) @(negedge clk);

    failures = errors + task_errors;
    if (received != cmd_count) begin
      failures++;
      $display("received %0d of %0d commands", received, cmd_count);
    end
    if (sequences > 1) begin
      $display("sequences %0d, table build and first sequence %0d cycles, %0d cycles from first to last",
               sequences, build_cycles, last_sequence_cycle - first_sequence_cycle);
      $display("FIGURE seq_cycles_x100 %0d",
               (last_sequence_cycle - first_sequence_cycle) * 100 / (longint'(sequences) - 1));
    end
    if (case_name == "rate" && stall == 0
        && (last_sequence_cycle - first_sequence_cycle) * 100 > 202 * (longint'(sequences) - 1)) begin
      failures++;
      $display("BENCH FAIL sequence rate above 2.02 cycles");
    end
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
