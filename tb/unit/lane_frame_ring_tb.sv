// Unit testbench of the frame ring: random frames, keeps, stalls, holds and readers over many wraps.
`timescale 1ns/1ps
module lane_frame_ring_tb;
  import lane_pkg::*;

  localparam int FRAMES = 400;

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
  logic         seq_hold_valid;
  pos_t         seq_hold_pos;
  logic         parse_rd_req, parse_rd_gnt, parse_rd_valid;
  logic [7:0]   parse_rd_addr;
  logic         huff_rd_req, huff_rd_gnt, huff_rd_valid;
  logic [7:0]   huff_rd_addr;
  logic         seq_rd_req, seq_rd_gnt, seq_rd_valid;
  logic [7:0]   seq_rd_addr;
  logic [127:0] rd_data;
  logic         ram_ce, ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata, ram_rdata;

  lane_frame_ring dut (.*);

  sram_256x128 u_ram (
    .clk (clk), .ce (ram_ce), .we (ram_we), .addr (ram_addr), .wdata (ram_wdata), .rdata (ram_rdata),
    .bist_sel (1'b0), .bist_ce (1'b0), .bist_we (1'b0), .bist_addr (8'd0), .bist_data (1'b0)
  );

  // FRAME TABLE
  // Positions in the testbench are absolute byte counts; the ring sees them modulo 8192.
  longint frame_begin [FRAMES];
  longint frame_end [FRAMES];
  int     frame_len [FRAMES];
  bit     frame_empty_last [FRAMES];   // frame closed by an extra beat with in_keep = 0

  function automatic logic [7:0] expected_byte(longint position, int frame);
    logic [31:0] mix;
    mix = 32'(position) * 32'd2654435761 + 32'(frame) * 32'd40503;
    return mix[23:16];
  endfunction

  int errors = 0;

  task automatic fail_check(string message);
    errors++;
    if (errors < 20)
      $display("ERROR %0t: %s", $time, message);
  endtask

  // INPUT DRIVER
  int     send_frame = 0;
  int     send_offset = 0;
  bit     send_done = 0;
  int     valid_percent = 90;

  task automatic load_beat();
    int remaining;
    logic [7:0] keep;
    remaining = frame_len[send_frame] - send_offset;
    for (int i = 0; i < 8; i++)
      in_data[8*i +: 8] <= (i < remaining) ? expected_byte(frame_begin[send_frame] + send_offset + i, send_frame)
                                           : 8'($urandom);
    if (remaining > 8 || (remaining == 8 && frame_empty_last[send_frame])) begin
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
    end else begin
      if (in_valid && in_ready) begin
        if (in_last) begin
          send_frame = send_frame + 1;
          send_offset = 0;
        end else
          send_offset = send_offset + 8;
        in_valid <= 1'b0;
      end
      if (send_frame >= FRAMES)
        send_done = 1;
      else if (!(in_valid && !in_ready) && ($urandom % 100 < valid_percent)) begin
        in_valid <= 1'b1;
        load_beat();
      end
    end
  end

  // ACCEPT CONTROL
  always @(posedge clk) begin
    if (!rst_n)
      accept_frames <= 1'b1;
    else if ($urandom % 100 < 3)
      accept_frames <= !accept_frames;
  end

  // INPUT CHECKS
  int  frames_started = 0;
  int  frames_ended = 0;
  int  ends_popped = 0;
  bit  in_frame = 0;
  longint write_word = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (frame_start !== (in_valid && in_ready && !mid_frame))
        fail_check("frame_start is not the first beat of a frame");
      if (mid_frame !== in_frame)
        fail_check("mid_frame wrong");
      if (in_ready && !mid_frame && !accept_frames)
        fail_check("in_ready high at a frame boundary with accept_frames low");
      if (in_ready && (frames_ended - ends_popped) >= 4)
        fail_check("in_ready high with the frame end FIFO full");
      if (end_valid !== ((frames_ended - ends_popped) > 0))
        fail_check("end_valid wrong");
      if (frame_start)
        frames_started++;
      if (in_valid && in_ready) begin
        in_frame = !in_last;
        if (in_last)
          frames_ended++;
      end
    end
  end

  // SRAM WRITE CHECKS
  // Words are written once each, in order, and never over a byte at or after the oldest hold.
  pos_t   tail;
  pos_t   span;
  int     writes = 0;

  always @(posedge clk) begin
    if (rst_n && ram_ce && ram_we) begin
      longint word_begin;
      int frame;
      word_begin = write_word * 16;
      if (ram_addr !== 8'(write_word))
        fail_check($sformatf("write to word %0d, expected %0d", ram_addr, 8'(write_word)));
      tail = seq_hold_valid ? seq_hold_pos : huff_hold_valid ? huff_hold_pos : parse_hold_pos;
      span = pos_t'(word_begin + 16) - tail;
      if (span > 13'd4096)
        fail_check($sformatf("word at %0d written %0d bytes past the tail", word_begin, span));
      frame = 0;
      while (frame < FRAMES - 1 && frame_end[frame] <= word_begin)
        frame++;
      for (int i = 0; i < 16; i++) begin
        longint p;
        p = word_begin + i;
        for (int f = (frame > 0 ? frame - 1 : 0); f <= frame; f++)
          if (p >= frame_begin[f] && p < frame_end[f] && ram_wdata[8*i +: 8] !== expected_byte(p, f))
            fail_check($sformatf("written byte at %0d wrong", p));
      end
      write_word++;
      writes++;
    end
  end

  // AVAIL TRACKING
  longint avail_abs = 0;
  pos_t   avail_last = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      pos_t step;
      step = avail_pos - avail_last;
      if (step > 13'd16)
        fail_check("avail_pos jumped by more than a word");
      avail_abs = avail_abs + longint'(step);
      avail_last = avail_pos;
      if (avail_abs > write_word * 16)
        fail_check("avail_pos ahead of the written words");
    end
  end

  // ARBITER CHECKS
  bit expect_parse_valid = 0;
  bit expect_huff_valid = 0;
  bit expect_seq_valid = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (parse_rd_valid !== expect_parse_valid || huff_rd_valid !== expect_huff_valid ||
          seq_rd_valid !== expect_seq_valid)
        fail_check("rd_valid is not the cycle after the grant");
      if ((parse_rd_gnt + huff_rd_gnt + seq_rd_gnt) > 1 || (ram_we && (parse_rd_gnt || huff_rd_gnt || seq_rd_gnt)))
        fail_check("two grants, or a grant with a write");
      if ((parse_rd_gnt && !parse_rd_req) || (huff_rd_gnt && !huff_rd_req) || (seq_rd_gnt && !seq_rd_req))
        fail_check("grant without a request");
      if ((huff_rd_gnt && seq_rd_req) || (parse_rd_gnt && (seq_rd_req || huff_rd_req)))
        fail_check("grant out of priority");
      if (!ram_we && (seq_rd_req || huff_rd_req || parse_rd_req) && !(seq_rd_gnt || huff_rd_gnt || parse_rd_gnt))
        fail_check("request refused with the port free");
      if (ram_ce && !ram_we) begin
        if (ram_addr !== (seq_rd_gnt ? seq_rd_addr : huff_rd_gnt ? huff_rd_addr : parse_rd_addr))
          fail_check("read address is not the granted client's");
      end
      expect_parse_valid = parse_rd_gnt;
      expect_huff_valid = huff_rd_gnt;
      expect_seq_valid = seq_rd_gnt;
    end
  end

  // CLIENTS
  // One block drives all three readers and the holds, so that a hold never moves while its own read is
  // outstanding. The parse client reads every byte of each frame in order, checks the frame end and hands
  // the frame to the Huffman hold; that hold later passes to the sequence hold, which is then released.
  // Both read random words of the bytes they hold.
  int     parse_frame = 0;
  longint parse_next = 0;        // next byte to check
  longint parse_keep = 0;        // where the Huffman hold will start
  bit     parse_waiting = 0;     // read outstanding
  longint parse_word = 0;
  bit     frame_is_open = 0;
  int     handoffs = 0;
  int     huff_frame = -1;
  int     seq_frame = -1;
  longint huff_low = 0;
  longint seq_low = 0;
  int     huff_life = 0;
  int     seq_life = 0;
  bit     huff_waiting = 0;
  bit     seq_waiting = 0;
  longint huff_word = 0;
  longint seq_word = 0;
  int     client_reads = 0;

  // A third of the frames keep nothing for the Huffman hold, so the parse hold, one word at a time, is
  // often the tail when the ring is full.
  function automatic longint keep_point(int frame);
    longint low;
    if ($urandom % 3 == 0)
      return frame_end[frame];
    low = frame_len[frame] > 4000 ? longint'(frame_len[frame] - 4000) : 0;
    return frame_begin[frame] + low + longint'($urandom % (frame_len[frame] - low + 1));
  endfunction

  task automatic check_word(longint word, longint low, int frame, string client);
    for (int i = 0; i < 16; i++) begin
      longint p;
      p = word * 16 + i;
      if (p >= low && p < frame_end[frame] && rd_data[8*i +: 8] !== expected_byte(p, frame))
        fail_check($sformatf("%s read byte %0d of frame %0d wrong", client, p - frame_begin[frame], frame));
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      parse_rd_req <= 1'b0;
      huff_rd_req <= 1'b0;
      seq_rd_req <= 1'b0;
      end_pop <= 1'b0;
      parse_hold_pos <= '0;
      huff_hold_valid <= 1'b0;
      seq_hold_valid <= 1'b0;
    end else begin
      end_pop <= 1'b0;
      if (end_pop)
        ends_popped++;

      // Returned words
      if (parse_rd_valid) begin
        check_word(parse_word, parse_next, parse_frame, "parse");
        parse_next = (parse_word + 1) * 16;
        if (parse_next > frame_end[parse_frame])
          parse_next = frame_end[parse_frame];
        parse_waiting = 0;
        client_reads++;
      end
      if (huff_rd_valid) begin
        check_word(huff_word, huff_low, huff_frame, "huffman");
        huff_waiting = 0;
        client_reads++;
      end
      if (seq_rd_valid) begin
        check_word(seq_word, seq_low, seq_frame, "sequence");
        seq_waiting = 0;
        client_reads++;
      end
      if (parse_rd_req && parse_rd_gnt)
        parse_rd_req <= 1'b0;
      if (huff_rd_req && huff_rd_gnt)
        huff_rd_req <= 1'b0;
      if (seq_rd_req && seq_rd_gnt)
        seq_rd_req <= 1'b0;

      // Sequence hold released
      if (seq_frame >= 0 && !seq_waiting) begin
        if (seq_life == 0) begin
          seq_frame = -1;
          seq_hold_valid <= 1'b0;
        end else
          seq_life--;
      end

      // Huffman hold passed on
      if (huff_frame >= 0 && !huff_waiting) begin
        if (huff_life > 0)
          huff_life--;
        else if (seq_frame < 0) begin
          seq_frame = huff_frame;
          seq_low = huff_low + longint'($urandom % (frame_end[huff_frame] - huff_low + 1));
          if ($urandom % 2 == 0 && seq_low > huff_low + 40)
            seq_low = huff_low + longint'($urandom % 40);
          seq_life = ($urandom % 3 == 0) ? $urandom % 2000 : $urandom % 8;
          seq_hold_valid <= 1'b1;
          seq_hold_pos <= pos_t'(seq_low);
          huff_frame = -1;
          huff_hold_valid <= 1'b0;
        end
      end

      // Parse reads and frame end
      if (parse_frame < FRAMES) begin
        if (!frame_is_open) begin
          frame_is_open = 1;
          parse_next = frame_begin[parse_frame];
          parse_keep = keep_point(parse_frame);
        end
        if (parse_next < frame_end[parse_frame]) begin
          if (!parse_waiting && (parse_next / 16) * 16 + 16 <= avail_abs && ($urandom % 4 != 0)) begin
            parse_word = parse_next / 16;
            parse_rd_req <= 1'b1;
            parse_rd_addr <= 8'(parse_word);
            parse_waiting = 1;
          end
        end else if (end_valid && !end_pop && huff_frame < 0 && ($urandom % 8 == 0)) begin
          if (end_pos !== pos_t'(frame_end[parse_frame]))
            fail_check($sformatf("end_pos %0d, expected %0d", end_pos, pos_t'(frame_end[parse_frame])));
          end_pop <= 1'b1;
          huff_frame = parse_frame;
          huff_low = parse_keep;
          huff_life = ($urandom % 3 == 0) ? $urandom % 1500 : $urandom % 8;
          huff_hold_valid <= 1'b1;
          huff_hold_pos <= pos_t'(parse_keep);
          handoffs++;
          parse_frame++;
          frame_is_open = 0;
          if (parse_frame < FRAMES) begin
            parse_next = frame_begin[parse_frame];
            parse_keep = keep_point(parse_frame);
            frame_is_open = 1;
          end
        end
      end

      if (parse_frame < FRAMES)
        parse_hold_pos <= pos_t'(parse_next < parse_keep ? (parse_next / 16) * 16 : parse_keep);
      else
        parse_hold_pos <= pos_t'((frame_end[FRAMES - 1] + 15) / 16 * 16);

      // Random reads of held bytes
      if (!huff_waiting && huff_frame >= 0 && huff_low < frame_end[huff_frame] && ($urandom % 4 == 0)) begin
        huff_word = (huff_low + longint'($urandom % (frame_end[huff_frame] - huff_low))) / 16;
        huff_rd_req <= 1'b1;
        huff_rd_addr <= 8'(huff_word);
        huff_waiting = 1;
      end
      if (!seq_waiting && seq_frame >= 0 && seq_low < frame_end[seq_frame] && ($urandom % 4 == 0)) begin
        seq_word = (seq_low + longint'($urandom % (frame_end[seq_frame] - seq_low))) / 16;
        seq_rd_req <= 1'b1;
        seq_rd_addr <= 8'(seq_word);
        seq_waiting = 1;
      end
    end
  end

  // SEQUENCE
  int cycles = 0;
  int ready_low = 0;

  always @(posedge clk) begin
    cycles++;
    if (rst_n && in_valid && !in_ready)
      ready_low++;
  end

  initial begin
    int seed;
    longint position;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // Lengths: empty frames, short ones, and frames longer than the ring.
    position = 0;
    for (int f = 0; f < FRAMES; f++) begin
      case ($urandom % 6)
        0:       frame_len[f] = $urandom % 24;
        1:       frame_len[f] = 8 * ($urandom % 6);
        2:       frame_len[f] = 100 + $urandom % 600;
        3:       frame_len[f] = 1000 + $urandom % 2000;
        4:       frame_len[f] = 3000 + $urandom % 1300;
        default: frame_len[f] = 4096 + $urandom % 900;
      endcase
      frame_empty_last[f] = (frame_len[f] % 8 == 0) && ($urandom % 2 == 0);
      frame_begin[f] = position;
      frame_end[f] = position + frame_len[f];
      position = (frame_end[f] + 15) / 16 * 16;
    end

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    wait (parse_frame >= FRAMES && huff_frame < 0 && seq_frame < 0);
    repeat (20) @(posedge clk);

    if (frames_started != FRAMES || frames_ended != FRAMES || ends_popped != FRAMES || handoffs != FRAMES)
      fail_check($sformatf("frames started %0d ended %0d popped %0d", frames_started, frames_ended, ends_popped));
    if (write_word * 16 != (frame_end[FRAMES - 1] + 15) / 16 * 16)
      fail_check($sformatf("%0d words written, expected %0d", write_word, (frame_end[FRAMES - 1] + 15) / 16));
    if (client_reads < 1000)
      fail_check("too few client reads");
    $display("frames %0d, bytes %0d, words written %0d, client reads %0d, cycles %0d, input stalled %0d",
             FRAMES, frame_end[FRAMES - 1], writes, client_reads, cycles, ready_low);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog: parse frame %0d, sent frame %0d", parse_frame, send_frame);
    $finish;
  end

endmodule
