// Frame ring: gathers the input link into whole 128-bit words of a 4 KB ring and serves three readers.
module lane_frame_ring
  import lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  in_data,
  input  logic [7:0]   in_keep,
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,

  input  logic         accept_frames,
  output logic         frame_start,
  output logic         mid_frame,

  output pos_t         avail_pos,

  output logic         end_valid,
  output pos_t         end_pos,
  input  logic         end_pop,

  input  pos_t         parse_hold_pos,
  input  logic         huff_hold_valid,
  input  pos_t         huff_hold_pos,
  input  logic         seq_hold_valid,
  input  pos_t         seq_hold_pos,

  input  logic         parse_rd_req,
  input  logic [7:0]   parse_rd_addr,
  output logic         parse_rd_gnt,
  output logic         parse_rd_valid,
  input  logic         huff_rd_req,
  input  logic [7:0]   huff_rd_addr,
  output logic         huff_rd_gnt,
  output logic         huff_rd_valid,
  input  logic         seq_rd_req,
  input  logic [7:0]   seq_rd_addr,
  output logic         seq_rd_gnt,
  output logic         seq_rd_valid,
  output logic [127:0] rd_data,

  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata
);

  // STATE
  logic         running;          // low in reset, so in_ready stays low
  logic [8:0]   fill_word;        // word of the next input byte
  logic         fill_half;        // its half: frames start on words and beats carry eight bytes
  logic [63:0]  gather_low;       // first half of the word being gathered
  logic         pend_valid;       // a word waits for the SRAM
  logic [127:0] pend_data;

  // TAIL AND SPACE
  // Words are written in order, so a waiting word is always the one at avail_pos. Its space check is
  // registered for both the present avail_pos and the next one, and chosen by whether a write moved it.
  pos_t tail;
  pos_t span_same;
  pos_t span_next;
  logic fits_same;
  logic fits_next;
  logic moved;
  logic pend_fits;
  logic pend_write;

  assign tail = seq_hold_valid ? seq_hold_pos : huff_hold_valid ? huff_hold_pos : parse_hold_pos;
  assign span_same = avail_pos + 13'd16 - tail;
  assign span_next = avail_pos + 13'd32 - tail;
  assign pend_fits = moved ? fits_next : fits_same;
  assign pend_write = pend_valid && pend_fits;

  // FRAME ENDS
  pos_t       end_mem [4];
  logic [2:0] end_count;
  logic [1:0] end_head;
  logic [1:0] end_tail;
  logic       end_full;
  logic       end_push;

  assign end_full = end_count[2];
  assign end_valid = (end_count != 3'd0);
  assign end_pos = end_mem[end_head];

  // INPUT ACCEPT
  logic       beat;
  logic [3:0] last_bytes;
  logic       word_done;
  pos_t       beat_end;

  assign in_ready = running && !end_full && (!pend_valid || pend_write) && (mid_frame || accept_frames);
  assign beat = in_valid && in_ready;
  assign frame_start = beat && !mid_frame;
  assign end_push = beat && in_last;

  always_comb begin
    last_bytes = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (in_keep[i])
        last_bytes = 4'(i + 1);
    end
  end

  assign beat_end = last_bytes[3] ? {fill_word + 9'(fill_half), !fill_half, 3'd0}
                                  : {fill_word, fill_half, last_bytes[2:0]};
  assign word_done = fill_half || (in_last && (last_bytes != 4'd0));

  // WRITER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      fill_word <= '0;
      fill_half <= 1'b0;
      mid_frame <= 1'b0;
      pend_valid <= 1'b0;
      avail_pos <= '0;
      moved <= 1'b0;
      fits_same <= 1'b0;
      fits_next <= 1'b0;
    end else begin
      running <= 1'b1;
      moved <= pend_write;
      fits_same <= !span_same[12] || (span_same[11:0] == 12'd0);
      fits_next <= !span_next[12] || (span_next[11:0] == 12'd0);

      if (beat) begin
        mid_frame <= !in_last;
        fill_half <= !in_last && !fill_half;
        if (word_done)
          fill_word <= fill_word + 9'd1;
      end

      if (beat && word_done)
        pend_valid <= 1'b1;
      else if (pend_write)
        pend_valid <= 1'b0;

      if (pend_write)
        avail_pos <= avail_pos + 13'd16;
    end
  end

  // The data registers load on any valid beat while they are free, not only on an accepted one, to keep
  // in_ready off their 192 enables. What they take without a handshake is never written.
  always_ff @(posedge clk) begin
    if (in_valid && !fill_half)
      gather_low <= in_data;
    if (in_valid && (!pend_valid || pend_write))
      pend_data <= fill_half ? {in_data, gather_low} : {in_data, in_data};
  end

  // FRAME END FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_count <= 3'd0;
      end_head <= 2'd0;
      end_tail <= 2'd0;
    end else begin
      if (end_push)
        end_tail <= end_tail + 2'd1;
      if (end_pop && end_valid)
        end_head <= end_head + 2'd1;
      if (end_push && !(end_pop && end_valid))
        end_count <= end_count + 3'd1;
      else if (!end_push && end_pop && end_valid)
        end_count <= end_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (end_push)
      end_mem[end_tail] <= beat_end;
  end

  // READ ARBITER
  // A waiting word always goes first. The input brings a word at most every other cycle, so the readers
  // still get at least half of the port.
  logic       grant_seq;
  logic       grant_huff;
  logic       grant_parse;
  logic [7:0] grant_addr;

  assign grant_seq = !pend_write && seq_rd_req;
  assign grant_huff = !pend_write && !seq_rd_req && huff_rd_req;
  assign grant_parse = !pend_write && !seq_rd_req && !huff_rd_req && parse_rd_req;

  assign seq_rd_gnt = grant_seq;
  assign huff_rd_gnt = grant_huff;
  assign parse_rd_gnt = grant_parse;

  always_comb begin
    grant_addr = parse_rd_addr;
    if (seq_rd_req)
      grant_addr = seq_rd_addr;
    else if (huff_rd_req)
      grant_addr = huff_rd_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_rd_valid <= 1'b0;
      huff_rd_valid <= 1'b0;
      parse_rd_valid <= 1'b0;
    end else begin
      seq_rd_valid <= grant_seq;
      huff_rd_valid <= grant_huff;
      parse_rd_valid <= grant_parse;
    end
  end

  // SRAM PORT
  assign ram_ce = pend_write || seq_rd_req || huff_rd_req || parse_rd_req;
  assign ram_we = pend_write;
  assign ram_addr = pend_write ? avail_pos[11:4] : grant_addr;
  assign ram_wdata = pend_data;
  assign rd_data = ram_rdata;

endmodule
