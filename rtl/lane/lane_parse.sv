// Frame, block and section header parser: one literal job per block, one closing job per frame.
module lane_parse
  import lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         rd_req,
  output logic [7:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  input  pos_t         avail_pos,
  input  logic         end_valid,
  input  pos_t         end_pos,
  output logic         end_pop,

  output pos_t         hold_pos,

  output logic         lit_job_valid,
  output lit_job_t     lit_job,
  input  logic         lit_job_ready,
  input  logic         open_busy,

  output logic         active
);

  localparam logic [12:0] PAGE_BYTES = 13'd4096;
  localparam logic [12:0] RING_BLOCK = 13'd4080;   // largest block that fits the ring with its last word

  typedef enum logic [4:0] {
    S_IDLE,
    S_MAGIC,
    S_DESC,
    S_WINDOW,
    S_FCS,
    S_BHDR,
    S_BDEC,
    S_RLEB,
    S_LHDR,
    S_LDEC,
    S_LSUM,
    S_LRLE,
    S_SHDR,
    S_SNSEQ,
    S_SMODES,
    S_CONFIRM,
    S_ISSUE,
    S_ERROR,
    S_DROP,
    S_POP
  } state_t;

  // REGISTERS
  state_t       state, state_n;
  pos_t         pos, pos_n;              // next header byte
  logic [12:0]  pos_rel, pos_rel_n;      // pos - mark
  pos_t         mark, mark_n;            // first byte parse itself still needs
  pos_t         avail_q;
  logic         end_seen;               // end_valid, a cycle late and cleared by a pop
  pos_t         end_seen_pos;
  logic [127:0] buf_data;
  logic [8:0]   buf_tag;
  logic         buf_valid, buf_valid_n;
  logic         fetch_busy;
  logic [2:0]   count, count_n;
  logic [3:0]   fcs_len, fcs_len_n;
  logic [23:0]  block_header, block_header_n;
  logic [39:0]  lit_header, lit_header_n;
  logic [7:0]   nseq_byte0, nseq_byte0_n;
  logic [7:0]   nseq_byte1, nseq_byte1_n;
  logic         block_last, block_last_n;
  logic [12:0]  block_len, block_len_n;  // bytes of the block after its header
  logic [12:0]  lit_sum, lit_sum_n;
  logic         first_pending, first_pending_n;
  logic         open_pending, open_pending_n;  // an open-ended raw block is not yet judged by the Huffman unit
  lit_job_t     build, build_n;
  logic         job_valid, job_valid_n;
  lit_job_t     job, job_n;
  pos_t         end_q, end_q_n;

  // BYTE ACCESS
  logic [7:0]  byte_in;
  logic        hit;
  logic [12:0] avail_rel;
  logic        avail_behind;
  logic        readable;
  logic [12:0] end_rel;
  logic        past_end;
  logic        byte_state;
  logic        section_state;
  logic        byte_fail;
  logic        byte_take;

  assign byte_in = buf_data[{pos[3:0], 3'd0} +: 8];
  assign hit = buf_valid && (buf_tag == pos[12:4]);

  // Positions are compared relative to mark, since every byte that parse reads lies at or after it. The
  // frame end and avail_pos are registered on the same edge, so while end_seen is low every byte below
  // avail_q belongs to the frame.
  assign avail_rel = avail_q - mark;
  assign avail_behind = avail_rel[12] && (avail_rel[11:0] != 12'd0);
  assign readable = !avail_behind && (pos_rel < avail_rel);
  assign end_rel = end_seen_pos - mark;
  assign past_end = end_seen && !(pos_rel < end_rel);

  always_comb begin
    byte_state = 1'b0;
    section_state = 1'b0;
    case (state)
      S_MAGIC, S_DESC, S_WINDOW, S_FCS, S_BHDR:
        byte_state = 1'b1;
      S_RLEB, S_LHDR, S_LRLE, S_SHDR, S_SNSEQ, S_SMODES: begin
        byte_state = 1'b1;
        section_state = 1'b1;
      end
      default: ;
    endcase
  end

  assign byte_fail = byte_state && (past_end || (section_state && !(pos_rel < block_len)));
  assign byte_take = byte_state && hit && !byte_fail;

  // READ PORT
  // The request comes from registers only, because the ring turns it into SRAM pins in the same cycle.
  // readable is taken a cycle late, and only while pos and mark stood still over that edge.
  logic readable_q;
  logic steady_q;

  assign rd_req = byte_state && !hit && !fetch_busy && readable_q && steady_q;
  assign rd_addr = pos[11:4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readable_q <= 1'b0;
      steady_q <= 1'b0;
    end else begin
      readable_q <= readable;
      steady_q <= byte_state && !byte_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fetch_busy <= 1'b0;
    else if (rd_valid)
      fetch_busy <= 1'b0;
    else if (rd_req && rd_gnt)
      fetch_busy <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      buf_data <= rd_data;
      buf_tag <= pos[12:4];
    end
  end

  // BLOCK HEADER FIELDS
  logic        header_last;
  logic [1:0]  header_type;
  logic [20:0] header_size;
  logic [21:0] raw_sum;

  assign header_last = block_header[0];
  assign header_type = block_header[2:1];
  assign header_size = block_header[23:3];
  assign raw_sum = {9'd0, lit_sum} + {1'b0, header_size};

  // LITERAL SECTION HEADER FIELDS
  logic [3:1]  lit_byte0;
  logic [2:0]  lit_header_len;
  logic [1:0]  lit_type;
  logic [1:0]  lit_format;
  logic [19:0] lit_regen;
  logic [17:0] lit_csize;
  logic [19:0] lit_content;
  logic [19:0] lit_regen_q, lit_regen_q_n;
  logic [19:0] lit_content_q, lit_content_q_n;
  logic [20:0] lit_total;
  logic [20:0] lit_end;

  assign lit_byte0 = (count == 3'd0) ? byte_in[3:1] : lit_header[3:1];

  always_comb begin
    if (!lit_byte0[1])
      lit_header_len = (lit_byte0[3:2] == 2'b01) ? 3'd2 : (lit_byte0[3:2] == 2'b11) ? 3'd3 : 3'd1;
    else
      lit_header_len = (lit_byte0[3:2] == 2'b10) ? 3'd4 : (lit_byte0[3:2] == 2'b11) ? 3'd5 : 3'd3;
  end

  // Sizes are decoded in one cycle and summed in the next.
  assign lit_type = lit_header[1:0];
  assign lit_format = lit_header[3:2];

  always_comb begin
    lit_regen = '0;
    lit_csize = '0;
    if (!lit_type[1]) begin
      case (lit_format)
        2'b01:   lit_regen = {8'd0, lit_header[15:4]};
        2'b11:   lit_regen = lit_header[23:4];
        default: lit_regen = {15'd0, lit_header[7:3]};
      endcase
    end else begin
      case (lit_format)
        2'b10: begin
          lit_regen = {6'd0, lit_header[17:4]};
          lit_csize = {4'd0, lit_header[31:18]};
        end
        2'b11: begin
          lit_regen = {2'd0, lit_header[21:4]};
          lit_csize = lit_header[39:22];
        end
        default: begin
          lit_regen = {10'd0, lit_header[13:4]};
          lit_csize = {8'd0, lit_header[23:14]};
        end
      endcase
    end
  end

  assign lit_content = (lit_type == 2'd0) ? lit_regen : (lit_type == 2'd1) ? 20'd1 : {2'd0, lit_csize};
  assign lit_total = {8'd0, lit_sum} + {1'b0, lit_regen_q};
  assign lit_end = {8'd0, pos_rel} + {1'b0, lit_content_q};

  // SEQUENCE COUNT
  logic [16:0] nseq_value;

  always_comb begin
    if (nseq_byte0 == 8'd255)
      nseq_value = {1'b0, byte_in, nseq_byte1} + 17'h7F00;
    else
      nseq_value = {2'd0, nseq_byte0[6:0], byte_in};
  end

  // FRAME CHECKS
  logic [7:0] magic_byte;
  logic [7:0] fcs_byte;
  logic       desc_bad;

  always_comb begin
    case (count[1:0])
      2'd0:    magic_byte = 8'h28;
      2'd1:    magic_byte = 8'hB5;
      2'd2:    magic_byte = 8'h2F;
      default: magic_byte = 8'hFD;
    endcase
  end

  // Frame_Content_Size must read 4096: a two-byte field holds it less 256.
  assign fcs_byte = (count != 3'd1) ? 8'h00 : (fcs_len == 4'd2) ? 8'h0F : 8'h10;
  assign desc_bad = (byte_in[7:6] == 2'd0) || byte_in[3] || byte_in[2] || (byte_in[1:0] != 2'd0);

  // BLOCK CONFIRMATION
  // A block is passed on only when its bytes are known to lie inside the frame, and a last block only when
  // the frame ends exactly with it. Bytes of the frame written past the block show that it is too long.
  logic block_fits;
  logic block_short;

  always_comb begin
    block_fits = 1'b0;
    block_short = 1'b0;
    if (block_last) begin
      block_fits = end_seen && (end_rel == block_len);
      block_short = end_seen ? (end_rel != block_len) : (!avail_behind && (avail_rel > block_len));
    end else begin
      block_fits = end_seen ? (block_len <= end_rel) : (!avail_behind && (block_len <= avail_rel));
      block_short = end_seen && (block_len > end_rel);
    end
  end

  // NEXT STATE
  logic        job_free;
  pos_t        block_end;
  pos_t        next_frame;
  pos_t        pos_step;
  logic [12:0] pos_rel_step;

  // A new job waits a cycle after a handshake, to keep lit_job_ready off the job register's enables.
  assign job_free = !job_valid;
  assign block_end = mark + block_len;
  assign pos_step = pos + 13'd1;
  assign pos_rel_step = pos_rel + 13'd1;
  assign next_frame = (end_q[3:0] == 4'd0) ? end_q : {end_q[12:4] + 9'd1, 4'd0};

  always_comb begin
    state_n = state;
    pos_n = pos;
    pos_rel_n = pos_rel;
    mark_n = mark;
    buf_valid_n = buf_valid;
    count_n = count;
    fcs_len_n = fcs_len;
    block_header_n = block_header;
    lit_header_n = lit_header;
    lit_regen_q_n = lit_regen_q;
    lit_content_q_n = lit_content_q;
    nseq_byte0_n = nseq_byte0;
    nseq_byte1_n = nseq_byte1;
    block_last_n = block_last;
    block_len_n = block_len;
    lit_sum_n = lit_sum;
    first_pending_n = first_pending;
    open_pending_n = open_pending;
    build_n = build;
    job_valid_n = job_valid;
    job_n = job;
    end_q_n = end_q;

    if (job_valid && lit_job_ready)
      job_valid_n = 1'b0;

    if (rd_valid)
      buf_valid_n = 1'b1;

    if (byte_take) begin
      pos_n = pos_step;
      pos_rel_n = pos_rel_step;
    end

    if (byte_fail)
      state_n = S_ERROR;

    case (state)
      // FRAME HEADER
      S_IDLE: begin
        if (readable || end_seen) begin
          state_n = S_MAGIC;
          count_n = 3'd0;
          lit_sum_n = '0;
          first_pending_n = 1'b1;
        end
      end

      S_MAGIC: begin
        if (byte_take) begin
          count_n = count + 3'd1;
          if (byte_in != magic_byte)
            state_n = S_ERROR;
          else if (count == 3'd3)
            state_n = S_DESC;
        end
      end

      S_DESC: begin
        if (byte_take) begin
          count_n = 3'd0;
          fcs_len_n = 4'd1 << byte_in[7:6];
          if (desc_bad)
            state_n = S_ERROR;
          else if (byte_in[5])
            state_n = S_FCS;
          else
            state_n = S_WINDOW;
        end
      end

      S_WINDOW: begin
        if (byte_take)
          state_n = S_FCS;
      end

      S_FCS: begin
        if (byte_take) begin
          count_n = count + 3'd1;
          if (byte_in != fcs_byte)
            state_n = S_ERROR;
          else if ({1'b0, count} == fcs_len - 4'd1) begin
            state_n = S_BHDR;
            count_n = 3'd0;
            mark_n = pos_step;
            pos_rel_n = '0;
          end
        end
      end

      // BLOCK HEADER
      S_BHDR: begin
        if (byte_take) begin
          count_n = count + 3'd1;
          // Each byte is written through a compare rather than a variable part-select. Yosys writes such a
          // part-select out as a select with a negative base, which Verilator evaluates wrongly.
          for (int i = 0; i < 3; i++)
            if (count[1:0] == 2'(i))
              block_header_n[8*i +: 8] = byte_in;
          if (count == 3'd2)
            state_n = S_BDEC;
        end
      end

      S_BDEC: begin
        mark_n = pos;
        pos_rel_n = '0;
        block_last_n = header_last;
        build_n = '0;
        build_n.src_pos = pos;
        build_n.seq_pos = pos;
        build_n.regen = header_size[12:0];
        build_n.src_len = header_size[12:0];
        count_n = 3'd0;
        case (header_type)
          2'd0: begin
            build_n.kind = LIT_RAW;
            block_len_n = header_size[12:0];
            lit_sum_n = raw_sum[12:0];
            // A raw block too large for the ring is passed on before its end is seen, since the
            // Huffman unit frees the ring as it copies. Only a last block may be that large, and the
            // Huffman unit checks it against the frame's end, which stays in the ring until it has.
            build_n.open_end = header_size > 21'(RING_BLOCK);
            if (header_size > 21'(PAGE_BYTES) || raw_sum > 22'(PAGE_BYTES))
              state_n = S_ERROR;
            else if (header_size > 21'(RING_BLOCK))
              state_n = header_last ? S_ISSUE : S_ERROR;
            else
              state_n = S_CONFIRM;
          end
          2'd1: begin
            build_n.kind = LIT_RLE;
            build_n.src_len = 13'd1;
            block_len_n = 13'd1;
            lit_sum_n = raw_sum[12:0];
            if (header_size > 21'(PAGE_BYTES) || raw_sum > 22'(PAGE_BYTES))
              state_n = S_ERROR;
            else
              state_n = S_RLEB;
          end
          2'd2: begin
            build_n.has_seq = 1'b1;
            block_len_n = header_size[12:0];
            if (header_size > 21'(RING_BLOCK))
              state_n = S_ERROR;
            else
              state_n = S_LHDR;
          end
          default:
            state_n = S_ERROR;
        endcase
      end

      S_RLEB: begin
        if (byte_take) begin
          build_n.rle_byte = byte_in;
          state_n = S_CONFIRM;
        end
      end

      // LITERAL SECTION HEADER
      S_LHDR: begin
        if (byte_take) begin
          count_n = count + 3'd1;
          for (int i = 0; i < 5; i++)
            if (count == 3'(i))
              lit_header_n[8*i +: 8] = byte_in;
          if (count == lit_header_len - 3'd1)
            state_n = S_LDEC;
        end
      end

      S_LDEC: begin
        build_n.kind = lit_kind_t'({1'b0, lit_type});
        build_n.src_pos = pos;
        build_n.src_len = (lit_type == 2'd1) ? 13'd1 : lit_content[12:0];
        build_n.regen = lit_regen[12:0];
        build_n.four_streams = lit_type[1] && (lit_format != 2'b00);
        lit_regen_q_n = lit_regen;
        lit_content_q_n = lit_content;
        count_n = 3'd0;
        state_n = S_LSUM;
      end

      S_LSUM: begin
        lit_sum_n = lit_total[12:0];
        if (lit_total > 21'(PAGE_BYTES) || lit_end > {8'd0, block_len})
          state_n = S_ERROR;
        else if (build.kind == LIT_RLE)
          state_n = S_LRLE;
        else begin
          state_n = S_SHDR;
          pos_n = pos + lit_content_q[12:0];
          pos_rel_n = lit_end[12:0];
          buf_valid_n = 1'b0;
        end
      end

      S_LRLE: begin
        if (byte_take) begin
          build_n.rle_byte = byte_in;
          state_n = S_SHDR;
        end
      end

      // SEQUENCE SECTION HEADER
      S_SHDR: begin
        if (byte_take) begin
          nseq_byte0_n = byte_in;
          count_n = 3'd0;
          build_n.nseq = {9'd0, byte_in};
          build_n.modes = 8'd0;
          if (byte_in == 8'd0) begin
            // No sequences: the block must end with this byte.
            build_n.seq_pos = pos_step;
            if (pos_rel_step != block_len)
              state_n = S_ERROR;
            else
              state_n = S_CONFIRM;
          end else if (!byte_in[7])
            state_n = S_SMODES;
          else
            state_n = S_SNSEQ;
        end
      end

      S_SNSEQ: begin
        if (byte_take) begin
          count_n = count + 3'd1;
          nseq_byte1_n = byte_in;
          if (nseq_byte0 != 8'd255 || count == 3'd1) begin
            build_n.nseq = nseq_value;
            state_n = S_SMODES;
          end
        end
      end

      S_SMODES: begin
        if (byte_take) begin
          build_n.modes = byte_in;
          build_n.seq_pos = pos_step;
          if (byte_in[1:0] != 2'd0)
            state_n = S_ERROR;
          else
            state_n = S_CONFIRM;
        end
      end

      // JOB OUTPUT
      S_CONFIRM: begin
        if (block_short)
          state_n = S_ERROR;
        else if (block_fits)
          state_n = S_ISSUE;
      end

      S_ISSUE: begin
        if (job_free) begin
          job_valid_n = 1'b1;
          job_n = build;
          job_n.block_end = block_end;
          if (!build.has_seq)
            job_n.seq_pos = block_end;
          job_n.first_block = first_pending;
          job_n.last_block = block_last;
          first_pending_n = 1'b0;
          open_pending_n = build.open_end;
          pos_n = block_end;
          mark_n = block_end;
          pos_rel_n = '0;
          buf_valid_n = 1'b0;
          count_n = 3'd0;
          state_n = block_last ? S_DROP : S_BHDR;
        end
      end

      S_ERROR: begin
        if (job_free) begin
          job_valid_n = 1'b1;
          job_n = '0;
          job_n.kind = LIT_ERROR;
          job_n.src_pos = mark;
          job_n.seq_pos = mark;
          job_n.block_end = mark;
          job_n.first_block = first_pending;
          job_n.last_block = 1'b1;
          first_pending_n = 1'b0;
          state_n = S_DROP;
        end
      end

      // FRAME END
      // Nothing of the frame is needed while it is dropped, so the hold follows the written bytes. Once the
      // end is seen the hold stops, because the next frame's bytes follow it.
      S_DROP: begin
        if (end_seen) begin
          if (!(open_pending && (job_valid || open_busy))) begin
            end_q_n = end_seen_pos;
            state_n = S_POP;
          end
        end else if (!avail_behind)
          mark_n = avail_q;
      end

      S_POP: begin
        open_pending_n = 1'b0;
        pos_n = next_frame;
        mark_n = next_frame;
        pos_rel_n = '0;
        buf_valid_n = 1'b0;
        state_n = S_IDLE;
      end

      default:
        state_n = S_IDLE;
    endcase
  end

  assign end_pop = (state == S_POP);

  // STATE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      pos <= '0;
      pos_rel <= '0;
      mark <= '0;
      avail_q <= '0;
      end_seen <= 1'b0;
      buf_valid <= 1'b0;
      job_valid <= 1'b0;
      hold_pos <= '0;
      first_pending <= 1'b1;
      open_pending <= 1'b0;
      lit_sum <= '0;
    end else begin
      state <= state_n;
      pos <= pos_n;
      pos_rel <= pos_rel_n;
      mark <= mark_n;
      avail_q <= avail_pos;
      end_seen <= end_valid && !end_pop;
      buf_valid <= buf_valid_n;
      job_valid <= job_valid_n;
      hold_pos <= job_valid_n ? job_n.src_pos : mark_n;
      first_pending <= first_pending_n;
      open_pending <= open_pending_n;
      lit_sum <= lit_sum_n;
    end
  end

  always_ff @(posedge clk) begin
    count <= count_n;
    fcs_len <= fcs_len_n;
    block_header <= block_header_n;
    lit_header <= lit_header_n;
    lit_regen_q <= lit_regen_q_n;
    lit_content_q <= lit_content_q_n;
    nseq_byte0 <= nseq_byte0_n;
    nseq_byte1 <= nseq_byte1_n;
    block_last <= block_last_n;
    block_len <= block_len_n;
    build <= build_n;
    job <= job_n;
    end_q <= end_q_n;
    end_seen_pos <= end_pos;
  end

  assign lit_job_valid = job_valid;
  assign lit_job = job;
  assign active = (state != S_IDLE) || job_valid;

endmodule
