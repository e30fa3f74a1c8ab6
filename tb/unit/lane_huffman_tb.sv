// Unit bench of the Huffman unit with frame ring, literal ring, sequence and copy models.
`timescale 1ns/1ps
module lane_huffman_tb;
  import lane_pkg::*;

  localparam int IMAGE_BYTES = 1 << 19;
  localparam int MAX_JOBS = 512;

  // SETTINGS
  real   period_ns = 1.25;
  string test = "mixed";
  int    seed = 1;
  bit    slow_copy = 0;
  bit    full_rate = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;

  // CASE IMAGE
  logic [7:0] image [IMAGE_BYTES];
  int ring_total;
  int job_total;
  int pool_total;
  int jobs_base;
  int pool_base;

  function automatic int image_word(int at, int bytes);
    int value = 0;
    for (int i = 0; i < bytes; i++)
      value |= int'(image[at + i]) << (8 * i);
    return value;
  endfunction

  function automatic int record(int index, int offset, int bytes);
    return image_word(jobs_base + 32 * index + offset, bytes);
  endfunction

  // DUT
  logic         lit_job_valid, lit_job_ready;
  lit_job_t     lit_job;
  logic         rd_req, rd_gnt, rd_valid;
  logic [7:0]   rd_addr;
  logic [127:0] rd_data;
  pos_t         avail_pos;
  logic         hold_valid;
  pos_t         hold_pos;
  logic         table_ce, table_we;
  logic [7:0]   table_addr;
  logic [127:0] table_wdata, table_rdata;
  logic         lit_wr_req, lit_wr_gnt;
  logic [7:0]   lit_wr_addr;
  logic [127:0] lit_wr_data;
  pos_t         lit_tail;
  logic         seq_job_valid, seq_job_ready;
  seq_job_t     seq_job;
  logic         active;

  lane_huffman dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lit_job_valid (lit_job_valid),
    .lit_job       (lit_job),
    .lit_job_ready (lit_job_ready),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_gnt        (rd_gnt),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .avail_pos     (avail_pos),
    .end_valid     (1'b0),
    .end_pos       ('0),
    .open_busy     (),
    .hold_valid    (hold_valid),
    .hold_pos      (hold_pos),
    .table_ce      (table_ce),
    .table_we      (table_we),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_rdata   (table_rdata),
    .lit_wr_req    (lit_wr_req),
    .lit_wr_addr   (lit_wr_addr),
    .lit_wr_data   (lit_wr_data),
    .lit_wr_gnt    (lit_wr_gnt),
    .lit_tail      (lit_tail),
    .seq_job_valid (seq_job_valid),
    .seq_job       (seq_job),
    .seq_job_ready (seq_job_ready),
    .active        (active)
  );

  sram_256x128 u_table (
    .clk       (clk),
    .ce        (table_ce),
    .we        (table_we),
    .addr      (table_addr),
    .wdata     (table_wdata),
    .rdata     (table_rdata),
    .bist_sel  (1'b0),
    .bist_ce   (1'b0),
    .bist_we   (1'b0),
    .bist_addr (8'd0),
    .bist_data (1'b0)
  );

  // CHECKS
  int failures = 0;
  longint cycle = 0;

  task automatic fail(string message);
    failures++;
    if (failures <= 20)
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // FRAME RING MODEL
  logic [7:0] ring [4096];
  int load_abs = 0;
  int avail_abs = 0;
  int tail_abs;
  int next_issue = 0;
  logic seq_hold_valid = 1'b0;
  pos_t seq_hold_pos;

  function automatic int to_abs(pos_t position);
    return load_abs - ((load_abs - int'(position)) & 8191);
  endfunction

  always_comb begin
    if (seq_hold_valid)
      tail_abs = to_abs(seq_hold_pos);
    else if (hold_valid)
      tail_abs = to_abs(hold_pos);
    else if (next_issue < job_total)
      tail_abs = record(next_issue, 24, 4);
    else
      tail_abs = load_abs;
  end

  logic grant_enable = 1'b0;
  logic [7:0] read_addr;

  assign rd_gnt = rd_req && grant_enable;

  always @(posedge clk) begin
    int budget;
    int distance;
    cycle <= cycle + 1;
    grant_enable <= full_rate ? 1'b1 : ($urandom_range(0, 99) < 70);

    // loader
    budget = full_rate ? 8 : $urandom_range(0, 8);
    for (int i = 0; i < budget; i++) begin
      if (load_abs < ring_total && load_abs < (tail_abs & ~15) + 4096) begin
        ring[load_abs % 4096] = image[16 + load_abs];
        load_abs = load_abs + 1;
      end
    end
    avail_pos <= pos_t'(load_abs % 8192);
    avail_abs <= load_abs;

    // reads
    rd_valid <= 1'b0;
    rd_data <= {$urandom, $urandom, $urandom, $urandom};
    if (rd_req && rd_gnt) begin
      distance = (avail_abs - 16 * int'(rd_addr)) & 4095;
      if (distance == 0)
        distance = 4096;
      if (distance > avail_abs - (tail_abs & ~15))
        fail($sformatf("frame ring read of word %0d outside the held and written bytes", rd_addr));
      rd_valid <= 1'b1;
      for (int i = 0; i < 16; i++)
        rd_data[8*i +: 8] <= ring[16 * int'(rd_addr) + i];
    end
  end

  // JOB SOURCE
  always @(posedge clk) begin
    if (!rst_n) begin
      lit_job_valid <= 1'b0;
    end else begin
      if (lit_job_valid && lit_job_ready) begin
        lit_job_valid <= 1'b0;
        next_issue = next_issue + 1;
      end
      if ((!lit_job_valid || lit_job_ready) && next_issue < job_total
          && load_abs >= record(next_issue, 24, 4) && (full_rate || $urandom_range(0, 3) != 0)) begin
        int flags;
        flags = record(next_issue, 1, 1);
        lit_job_valid <= 1'b1;
        lit_job.kind <= lit_kind_t'(record(next_issue, 0, 1));
        lit_job.src_pos <= pos_t'(record(next_issue, 2, 2));
        lit_job.src_len <= 13'(record(next_issue, 4, 2));
        lit_job.regen <= 13'(record(next_issue, 6, 2));
        lit_job.rle_byte <= 8'(record(next_issue, 8, 1));
        lit_job.four_streams <= flags[0];
        lit_job.has_seq <= flags[1];
        lit_job.seq_pos <= pos_t'(record(next_issue, 10, 2));
        lit_job.block_end <= pos_t'(record(next_issue, 12, 2));
        lit_job.nseq <= 17'(record(next_issue, 14, 3));
        lit_job.modes <= 8'(record(next_issue, 9, 1));
        lit_job.first_block <= flags[2];
        lit_job.last_block <= flags[3];
      end
    end
  end

  // LITERAL RING MODEL
  logic [7:0] lit_ring [4096];
  logic lit_grant_enable = 1'b0;

  assign lit_wr_gnt = lit_wr_req && lit_grant_enable;

  always @(posedge clk) begin
    lit_grant_enable <= full_rate ? ($urandom_range(0, 1) == 0) : ($urandom_range(0, 99) < 60);
    if (lit_wr_req && lit_wr_gnt) begin
      for (int i = 0; i < 16; i++)
        lit_ring[16 * int'(lit_wr_addr) + i] = lit_wr_data[8*i +: 8];
    end
  end

  // SEQUENCE MODEL
  int next_out = 0;
  int seq_busy = 0;
  pos_t literal_end = 13'd0;
  int queue_index [$];
  pos_t queue_start [$];
  int queue_count [$];
  int queue_ready [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      seq_job_ready <= 1'b0;
      seq_hold_valid <= 1'b0;
    end else begin
      if (seq_busy > 0) begin
        seq_busy = seq_busy - 1;
        if (seq_busy == 0)
          seq_hold_valid <= 1'b0;
      end
      if (seq_job_valid && seq_job_ready) begin
        int flags;
        int count;
        bit reserved;
        pos_t expect_start;
        flags = record(next_out, 1, 1);
        count = record(next_out, 18, 2);
        if (seq_job.error !== flags[4])
          fail($sformatf("job %0d error %0d, expected %0d", next_out, seq_job.error, flags[4]));
        if (int'(seq_job.lit_count) != count)
          fail($sformatf("job %0d lit_count %0d, expected %0d", next_out, seq_job.lit_count, count));
        if (seq_job.has_seq !== flags[1] || seq_job.first_block !== flags[2] || seq_job.last_block !== flags[3])
          fail($sformatf("job %0d block flags", next_out));
        if (int'(seq_job.seq_pos) != record(next_out, 10, 2) || int'(seq_job.block_end) != record(next_out, 12, 2)
            || int'(seq_job.nseq) != record(next_out, 14, 3) || int'(seq_job.modes) != record(next_out, 9, 1))
          fail($sformatf("job %0d sequence fields", next_out));
        reserved = !flags[4] || count != 0;
        if (reserved) begin
          expect_start = flags[2] ? ((literal_end + 13'd15) & 13'h1FF0) : literal_end;
          if (seq_job.lit_start !== expect_start)
            fail($sformatf("job %0d lit_start %0d, expected %0d", next_out, seq_job.lit_start, expect_start));
          literal_end = expect_start + 13'(record(next_out, 6, 2));
        end
        queue_index.push_back(next_out);
        queue_start.push_back(seq_job.lit_start);
        queue_count.push_back(int'(seq_job.lit_count));
        queue_ready.push_back(int'(cycle) + (slow_copy ? 3000 : $urandom_range(0, 40)));
        seq_busy = full_rate ? 1 : $urandom_range(1, 30);
        seq_hold_valid <= seq_job.has_seq && !seq_job.error;
        seq_hold_pos <= seq_job.seq_pos;
        next_out = next_out + 1;
      end
      seq_job_ready <= (seq_busy <= 1) && (full_rate || $urandom_range(0, 3) != 0);
    end
  end

  // COPY MODEL
  int copied = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      lit_tail <= 13'd0;
    end else if (queue_index.size() > 0 && int'(cycle) >= queue_ready[0]) begin
      int index;
      int flags;
      int pool_at;
      pos_t start;
      int count;
      index = queue_index.pop_front();
      start = queue_start.pop_front();
      count = queue_count.pop_front();
      void'(queue_ready.pop_front());
      flags = record(index, 1, 1);
      pool_at = pool_base + record(index, 20, 4);
      if (!flags[4]) begin
        for (int i = 0; i < count; i++) begin
          if (lit_ring[(int'(start) + i) % 4096] !== image[pool_at + i]) begin
            fail($sformatf("job %0d literal %0d is %02x, expected %02x", index, i,
                           lit_ring[(int'(start) + i) % 4096], image[pool_at + i]));
            break;
          end
        end
      end
      if (count > 0)
        lit_tail <= start + 13'(count);
      copied++;
    end
  end

  // FIGURES
  longint accept_cycle [MAX_JOBS];
  longint done_cycle [MAX_JOBS];
  int accepted = 0;
  int finished = 0;
  longint stall_cycles = 0;

  pos_t predicted_end = 13'd0;
  pos_t job_end = 13'd0;
  bit   job_reserves = 1'b0;

  // A job waits for ring space while its literals would reach past the tail plus the ring size.
  always @(posedge clk) begin
    if (lit_job_valid && lit_job_ready) begin
      int flags;
      pos_t start;
      accept_cycle[accepted] = cycle;
      flags = record(accepted, 1, 1);
      job_reserves = !flags[4] || record(accepted, 18, 2) != 0;
      if (job_reserves) begin
        start = flags[2] ? ((predicted_end + 13'd15) & 13'h1FF0) : predicted_end;
        job_end = start + 13'(record(accepted, 6, 2));
        predicted_end = job_end;
      end
      accepted++;
    end
    if (seq_job_valid && seq_job_ready) begin
      done_cycle[finished] = cycle;
      finished++;
    end
    if (accepted > finished && job_reserves && ((job_end - lit_tail) & 13'h1FFF) > 13'd4096)
      stall_cycles++;
  end

  // RUN
  initial begin
    longint last_progress;
    int last_copied;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    slow_copy = $test$plusargs("slowcopy");
    full_rate = $test$plusargs("fullrate");
    void'($urandom(seed));

    $readmemh({"tests/cases/unit_huffman/", test, ".hex"}, image);
    ring_total = image_word(0, 4);
    job_total = image_word(4, 4);
    pool_total = image_word(8, 4);
    jobs_base = 16 + ring_total;
    pool_base = jobs_base + 32 * job_total;
    if (job_total == 0 || job_total > MAX_JOBS) begin
      $display("BENCH FAIL: case %s has %0d jobs", test, job_total);
      $finish;
    end
    $display("case %s: %0d jobs, %0d ring bytes, %0d literals", test, job_total, ring_total, pool_total);

    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    last_progress = cycle;
    last_copied = 0;
    while (copied < job_total) begin
      @(posedge clk);
      if (copied != last_copied) begin
        last_copied = copied;
        last_progress = cycle;
      end
      if (cycle - last_progress > 200000) begin
        fail($sformatf("no progress: %0d of %0d jobs checked, %0d accepted", copied, job_total, accepted));
        break;
      end
    end
    repeat (10) @(posedge clk);
    if (active)
      fail("unit still active after the last job");

    begin
      longint total_cycles;
      int total_literals;
      total_cycles = 0;
      total_literals = 0;
      for (int j = 0; j < job_total; j++) begin
        if (record(j, 0, 1) == 2 && (record(j, 1, 1) & 1) && !(record(j, 1, 1) & 16)) begin
          total_cycles += done_cycle[j] - accept_cycle[j];
          total_literals += record(j, 6, 2);
        end
      end
      if (total_literals > 0) begin
        $display("FIGURE huffman_literals %0d", total_literals);
        $display("FIGURE huffman_job_cycles %0d", total_cycles);
      end
      $display("FIGURE cycles %0d", cycle);
      if (slow_copy) begin
        $display("FIGURE reserve_stall_cycles %0d", stall_cycles);
        if (stall_cycles == 0)
          fail("no literal ring stall was seen");
      end
    end

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
