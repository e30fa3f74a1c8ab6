// Unit testbench of the parse unit on the frame ring, fed with good and malformed frames.
`timescale 1ns/1ps
module lane_parse_tb;
  import lane_pkg::*;

  localparam int STREAM_BYTES = 1 << 19;
  localparam int JOBS = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.625 clk = ~clk;

  // DESIGN
  logic [63:0]  in_data;
  logic [7:0]   in_keep;
  logic         in_last;
  logic         in_valid;
  logic         in_ready;
  logic         accept_frames;
  logic         frame_start;
  logic         mid_frame;
  pos_t         avail_pos;
  logic         end_valid;
  pos_t         end_pos;
  logic         end_pop;
  pos_t         parse_hold_pos;
  logic         huff_hold_valid;
  pos_t         huff_hold_pos;
  logic         parse_rd_req, parse_rd_gnt, parse_rd_valid;
  logic [7:0]   parse_rd_addr;
  logic         huff_rd_req, huff_rd_gnt, huff_rd_valid;
  logic [7:0]   huff_rd_addr;
  logic         seq_rd_gnt, seq_rd_valid;
  logic [127:0] rd_data;
  logic         ram_ce, ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata, ram_rdata;
  logic         lit_job_valid;
  lit_job_t     lit_job;
  logic         lit_job_ready;
  logic         active;

  lane_frame_ring u_ring (
    .clk (clk), .rst_n (rst_n),
    .in_data (in_data), .in_keep (in_keep), .in_last (in_last), .in_valid (in_valid), .in_ready (in_ready),
    .accept_frames (accept_frames), .frame_start (frame_start), .mid_frame (mid_frame),
    .avail_pos (avail_pos), .end_valid (end_valid), .end_pos (end_pos), .end_pop (end_pop),
    .parse_hold_pos (parse_hold_pos), .huff_hold_valid (huff_hold_valid), .huff_hold_pos (huff_hold_pos),
    .seq_hold_valid (1'b0), .seq_hold_pos ('0),
    .parse_rd_req (parse_rd_req), .parse_rd_addr (parse_rd_addr), .parse_rd_gnt (parse_rd_gnt),
    .parse_rd_valid (parse_rd_valid),
    .huff_rd_req (huff_rd_req), .huff_rd_addr (huff_rd_addr), .huff_rd_gnt (huff_rd_gnt),
    .huff_rd_valid (huff_rd_valid),
    .seq_rd_req (1'b0), .seq_rd_addr (8'd0), .seq_rd_gnt (seq_rd_gnt), .seq_rd_valid (seq_rd_valid),
    .rd_data (rd_data),
    .ram_ce (ram_ce), .ram_we (ram_we), .ram_addr (ram_addr), .ram_wdata (ram_wdata), .ram_rdata (ram_rdata)
  );

  lane_parse dut (
    .clk (clk), .rst_n (rst_n),
    .rd_req (parse_rd_req), .rd_addr (parse_rd_addr), .rd_gnt (parse_rd_gnt), .rd_valid (parse_rd_valid),
    .rd_data (rd_data), .avail_pos (avail_pos), .end_valid (end_valid), .end_pos (end_pos), .end_pop (end_pop),
    .hold_pos (parse_hold_pos), .lit_job_valid (lit_job_valid), .lit_job (lit_job), .lit_job_ready (lit_job_ready),
    .open_busy (busy && current.open_end), .active (active)
  );

  sram_256x128 u_ram (
    .clk (clk), .ce (ram_ce), .we (ram_we), .addr (ram_addr), .wdata (ram_wdata), .rdata (ram_rdata),
    .bist_sel (1'b0), .bist_ce (1'b0), .bist_we (1'b0), .bist_addr (8'd0), .bist_data (1'b0)
  );

  // CASES
  logic [7:0]   stream [STREAM_BYTES];
  logic [105:0] expected_jobs [JOBS];
  int           frame_count = 0;
  int           frame_offset [256];   // first byte of each frame in the stream array
  int           frame_length [256];
  int           frame_ring [256];     // its ring position

  int errors = 0;

  task automatic fail_check(string message);
    errors++;
    if (errors < 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // INPUT DRIVER
  int  send_frame = 0;
  int  send_offset = 0;
  bit  empty_last = 0;

  task automatic load_beat();
    int remaining;
    logic [7:0] keep;
    remaining = frame_length[send_frame] - send_offset;
    for (int i = 0; i < 8; i++)
      in_data[8*i +: 8] <= (i < remaining) ? stream[frame_offset[send_frame] + send_offset + i] : 8'($urandom);
    if (remaining > 8 || (remaining == 8 && empty_last)) begin
      in_last <= 1'b0;
      in_keep <= 8'($urandom);
    end else begin
      in_last <= 1'b1;
      keep = 8'($urandom);
      if (remaining == 0)
        keep = 8'd0;
      else begin
        keep = keep & 8'((1 << remaining) - 1);
        keep[remaining - 1] = 1'b1;
      end
      in_keep <= keep;
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      accept_frames <= 1'b1;
    end else begin
      if ($urandom % 100 < 2)
        accept_frames <= !accept_frames;
      if (in_valid && in_ready) begin
        if (in_last) begin
          send_frame = send_frame + 1;
          send_offset = 0;
          empty_last = ($urandom % 2) == 0;
        end else
          send_offset = send_offset + 8;
        in_valid <= 1'b0;
      end
      if (send_frame < frame_count && !(in_valid && !in_ready) && ($urandom % 100 < 85)) begin
        in_valid <= 1'b1;
        load_beat();
      end
    end
  end

  // HUFFMAN STAND-IN
  // Takes jobs at random times and holds each job's bytes for a while. A raw job's hold follows the bytes
  // as they are written, because a whole raw page does not fit the ring behind its own header.
  int       job_index = 0;
  int       job_frame = 0;
  bit       busy = 0;
  int       busy_cycles = 0;
  lit_job_t current;
  int       checks = 0;
  int       check_step = 0;
  pos_t     check_pos;
  bit       reading = 0;

  function automatic logic [7:0] ring_byte(pos_t position, int frame);
    pos_t offset;
    offset = position - pos_t'(frame_ring[frame]);
    return stream[frame_offset[frame] + int'(offset)];
  endfunction

  task automatic show_job(string label, lit_job_t job);
    $display("  %s kind %0d src %0d len %0d regen %0d rle %h four %b seq %b seq_pos %0d end %0d",
             label, job.kind, job.src_pos, job.src_len, job.regen, job.rle_byte, job.four_streams, job.has_seq,
             job.seq_pos, job.block_end);
    $display("       nseq %0d modes %h first %b last %b", job.nseq, job.modes, job.first_block, job.last_block);
  endtask

  task automatic compare_job(lit_job_t got, lit_job_t want);
    if (want.kind == LIT_ERROR) begin
      if (got.kind != LIT_ERROR || got.first_block != want.first_block || got.last_block != 1'b1)
        fail_check($sformatf("job %0d (frame %0d): got kind %0d first %b last %b, expected an error job",
                             job_index, job_frame, got.kind, got.first_block, got.last_block));
    end else if (got !== want) begin
      fail_check($sformatf("job %0d (frame %0d) differs: got %h, expected %h", job_index, job_frame, got, want));
      show_job("got ", got);
      show_job("want", want);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      lit_job_ready <= 1'b0;
      huff_hold_valid <= 1'b0;
      huff_rd_req <= 1'b0;
    end else begin
      if (huff_rd_req && huff_rd_gnt)
        huff_rd_req <= 1'b0;

      // Job taken
      if (lit_job_valid && lit_job_ready) begin
        compare_job(lit_job, lit_job_t'(expected_jobs[job_index]));
        current = lit_job;
        job_index++;
        busy = 1;
        busy_cycles = $urandom % 300;
        check_step = 0;
        huff_hold_valid <= (lit_job.kind != LIT_ERROR);
        huff_hold_pos <= lit_job.src_pos;
        if (lit_job.last_block)
          job_frame++;
      end
      lit_job_ready <= !busy && !(lit_job_valid && lit_job_ready) && ($urandom % 3 == 0);

      // Held bytes are still in the ring: the first byte of the section and the last byte of the block
      if (huff_rd_valid) begin
        if (rd_data[8*check_pos[3:0] +: 8] !== ring_byte(check_pos, job_frame - int'(current.last_block)))
          fail_check($sformatf("job %0d: ring byte at %0d lost", job_index - 1, check_pos));
        checks++;
        reading = 0;
      end

      if (busy && !(lit_job_valid && lit_job_ready)) begin
        if (current.kind == LIT_RAW) begin
          if (huff_hold_pos != current.block_end) begin
            pos_t step;
            step = avail_pos - huff_hold_pos;
            if (step != 0 && step <= 13'd4096)
              huff_hold_pos <= ((current.block_end - huff_hold_pos) <= step) ? current.block_end : avail_pos;
          end else begin
            busy = 0;
            huff_hold_valid <= 1'b0;
          end
        end else if (current.has_seq && check_step < 2) begin
          if (!reading) begin
            pos_t ahead;
            check_pos = (check_step == 0) ? current.src_pos : current.block_end - 13'd1;
            ahead = avail_pos - check_pos;
            if (ahead != 0 && ahead <= 13'd4096) begin
              huff_rd_req <= 1'b1;
              huff_rd_addr <= check_pos[11:4];
              reading = 1;
              check_step++;
            end
          end
        end else if (!reading) begin
          if (busy_cycles > 0)
            busy_cycles--;
          else begin
            busy = 0;
            huff_hold_valid <= 1'b0;
          end
        end
      end
    end
  end

  // HOLD AND INTERFACE CHECKS
  pos_t hold_last = '0;
  int   pops = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      pos_t step;
      // A raw page moves the hold 4,096 bytes and its headers at once, so a step up to 4,128 is forward.
      step = parse_hold_pos - hold_last;
      if (step > 13'd4128)
        fail_check($sformatf("parse hold moved back from %0d to %0d", hold_last, parse_hold_pos));
      hold_last = parse_hold_pos;
      if (lit_job_valid && !active)
        fail_check("active low with a job waiting");
      if (end_pop && !end_valid)
        fail_check("end_pop with no frame end");
      if (end_pop)
        pops++;
    end
  end

  // SEQUENCE
  initial begin
    int at;
    int length;
    int position;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $readmemh("tests/cases/unit_parse/frames.hex", stream);
    $readmemh("tests/cases/unit_parse/jobs.hex", expected_jobs);
    at = 0;
    position = 0;
    forever begin
      length = int'({stream[at + 2], stream[at + 1], stream[at]});
      if (length == 24'hFFFFFF)
        break;
      frame_offset[frame_count] = at + 3;
      frame_length[frame_count] = length;
      frame_ring[frame_count] = position % 8192;
      position = (position + length + 15) / 16 * 16;
      at = at + 3 + length;
      frame_count++;
    end
    $display("%0d frames, %0d bytes", frame_count, at);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    wait (expected_jobs[job_index] === {1'b1, {105{1'b1}}} && !busy);
    repeat (50) @(posedge clk);

    if (lit_job_valid)
      fail_check("a job beyond the expected ones");
    if (job_frame != frame_count || pops != frame_count)
      fail_check($sformatf("%0d frames closed and %0d ends popped, expected %0d", job_frame, pops, frame_count));
    if (active || end_valid)
      fail_check("parse not idle at the end");
    if (checks < 20)
      fail_check("too few ring checks");
    $display("jobs %0d, frames %0d, ring checks %0d, time %0t", job_index, job_frame, checks, $time);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #3ms;
    $display("BENCH FAIL watchdog: job %0d, frame %0d, sent frame %0d", job_index, job_frame, send_frame);
    $finish;
  end

endmodule
