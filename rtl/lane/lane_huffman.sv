// Literal section decoder: raw, RLE and Huffman-coded literals into the literal ring.
module lane_huffman
  import lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lit_job_valid,
  input  lit_job_t     lit_job,
  output logic         lit_job_ready,

  output logic         rd_req,
  output logic [7:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  pos_t         avail_pos,
  input  logic         end_valid,
  input  pos_t         end_pos,
  output logic         open_busy,
  output logic         hold_valid,
  output pos_t         hold_pos,

  output logic         table_ce,
  output logic         table_we,
  output logic [7:0]   table_addr,
  output logic [127:0] table_wdata,
  input  logic [127:0] table_rdata,

  output logic         lit_wr_req,
  output logic [7:0]   lit_wr_addr,
  output logic [127:0] lit_wr_data,
  input  logic         lit_wr_gnt,
  input  pos_t         lit_tail,

  output logic         seq_job_valid,
  output seq_job_t     seq_job,
  input  logic         seq_job_ready,
  output logic         active
);

  typedef enum logic [3:0] {
    T_IDLE, T_RESERVE, T_RAW, T_RLE, T_TREE, T_BUILD, T_JUMP_START, T_JUMP,
    T_LAYOUT, T_SETUP, T_DECODE, T_FLUSH, T_FLUSH_WAIT, T_QUIET, T_OUT
  } state_t;

  state_t      state;
  lit_job_t    job;
  logic        job_hold;
  pos_t        job_hold_pos;
  logic        out_hold;
  logic        failed;
  logic        reserved;
  logic        frame_error;
  logic        table_valid;
  pos_t        lit_end;
  pos_t        lit_start;
  logic [12:0] count_left;
  logic [7:0]  tree_size;
  logic [2:0]  jump_index;
  logic [7:0]  jump [6];

  // ENGINE SIGNALS
  logic         byte_start, byte_stop, byte_backward, byte_valid, byte_pop, byte_busy;
  pos_t         byte_pos;
  pos_t         byte_end;
  pos_t         byte_position;
  logic [8:0]   byte_limit;
  logic [7:0]   byte_data;
  logic         byte_rd_req, byte_rd_valid;
  logic [7:0]   byte_rd_addr;

  logic         weights_start, weights_stop, weights_done, weights_error;
  logic         weights_byte_start, weights_byte_backward, weights_byte_pop;
  pos_t         weights_byte_pos;
  pos_t         weights_byte_end;
  logic [8:0]   weights_byte_limit;
  logic         weight_valid;
  logic [3:0]   weight;
  logic [7:0]   tree_bytes;

  logic         build_clear, build_stop, build_finish, build_done, build_error;
  logic         build_ready, build_replay, replay_go;
  logic         build_ce, build_we;
  logic [7:0]   build_addr;
  logic [127:0] build_wdata;

  logic         streams_start, streams_stop, streams_busy, streams_done, streams_error;
  logic [3:0][12:0] stream_begin, stream_end, stream_count;
  logic         streams_commit_valid;
  logic [1:0]   streams_commit_stream;
  logic [7:0]   streams_commit_byte;
  logic         streams_ce;
  logic [7:0]   streams_addr;
  logic         streams_rd_req, streams_rd_valid;
  logic [7:0]   streams_rd_addr;

  logic         writer_start, writer_clear, writer_flush, writer_idle, writer_ready;
  logic [3:0][12:0] region_start;
  logic         commit_valid;
  logic [1:0]   commit_stream;
  logic [7:0]   commit_byte;

  // RESERVATION
  pos_t        block_start;
  pos_t        used;
  pos_t        base_word;
  pos_t        span_start;
  logic [13:0] span;
  logic        space_ok;
  pos_t        source_end;
  pos_t        source_gap;
  logic        source_ok;

  // A frame's literals start on a word boundary, so that a frame of 4,096 literals fits in the ring.
  // Space is counted from the word that holds the tail, because the block's last word may alias it.
  assign block_start = job.first_block ? ((lit_end + 13'd15) & 13'h1FF0) : lit_end;
  assign used = lit_end - lit_tail;
  assign base_word = (used != 13'd0) ? {lit_tail[12:4], 4'd0} : {block_start[12:4], 4'd0};
  assign span_start = block_start - base_word;
  assign span = {1'b0, span_start} + {1'b0, job.regen};
  assign space_ok = (span <= 14'd4096);

  assign source_end = job.src_pos + ((job.kind == LIT_RAW) ? job.regen : job.src_len);
  assign source_gap = avail_pos - source_end;
  // Huffman streams are read backwards, so the whole section must be in the ring before they start.
  assign source_ok = (job.kind == LIT_RLE) || (job.kind == LIT_RAW) || (source_gap <= 13'd4096);

  // OPEN-ENDED RAW BLOCK
  // A raw last block issued before its frame's end is judged against that end, which parse keeps at the
  // head of the ring's end queue until open_busy falls. The frame is in error when it ends inside the block
  // or goes on after it. Before the end is known, a written word past the block's last word shows the
  // latter. The ring holds at most 4,096 bytes past the copy, so neither test can alias.
  pos_t        end_rel;
  pos_t        avail_past;
  logic        open_bad;

  assign end_rel = end_pos - job.src_pos;
  assign avail_past = avail_pos - source_end;
  assign open_bad = job.open_end && (end_valid ? (end_rel != job.regen)
                                               : (!avail_past[12] && (avail_past[11:4] != 8'd0)));

  // The space and source checks are registered, because the tail and the available position come from
  // other units and the result starts every engine. Both only improve while a job waits, so the check
  // from the cycle before is still true.
  logic reserve_ok;
  logic reserve_go;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reserve_ok <= 1'b0;
    else
      reserve_ok <= (state == T_RESERVE) && space_ok && source_ok;
  end

  assign reserve_go = (state == T_RESERVE) && reserve_ok && !byte_busy;

  // STREAM LAYOUT
  pos_t        streams_base;
  pos_t        section_end;
  logic [15:0] size_one, size_two, size_three;
  logic [16:0] jump_total;
  logic [12:0] segment;
  logic        layout_ok;
  logic        layout_ok_q;             // checked a cycle ahead, so that the stream sums do not reach the start

  assign streams_base = job.src_pos + {5'd0, tree_size};
  assign section_end = job.src_pos + job.src_len;
  assign size_one = {jump[1], jump[0]};
  assign size_two = {jump[3], jump[2]};
  assign size_three = {jump[5], jump[4]};
  assign jump_total = {9'd0, tree_size} + 17'd6 + {1'b0, size_one} + {1'b0, size_two} + {1'b0, size_three};
  assign segment = (job.regen + 13'd3) >> 2;

  always_comb begin
    layout_ok = 1'b1;
    stream_begin = '0;
    stream_end = '0;
    stream_count = '0;
    region_start = '0;
    if (job.four_streams) begin
      stream_begin[0] = streams_base + 13'd6;
      stream_end[0] = stream_begin[0] + size_one[12:0];
      stream_begin[1] = stream_end[0];
      stream_end[1] = stream_begin[1] + size_two[12:0];
      stream_begin[2] = stream_end[1];
      stream_end[2] = stream_begin[2] + size_three[12:0];
      stream_begin[3] = stream_end[2];
      stream_end[3] = section_end;
      stream_count[0] = segment;
      stream_count[1] = segment;
      stream_count[2] = segment;
      stream_count[3] = job.regen - 13'(3 * segment);
      if (jump_total >= {4'd0, job.src_len} || job.regen < 13'd6)
        layout_ok = 1'b0;
    end else begin
      stream_begin[0] = streams_base;
      stream_end[0] = section_end;
      stream_count[0] = job.regen;
      if ({5'd0, tree_size} >= job.src_len)
        layout_ok = 1'b0;
    end
    for (int s = 0; s < 4; s++)
      region_start[s] = (state == T_SETUP) ? lit_start + (job.four_streams ? 13'(s * segment) : 13'd0) : block_start;
  end

  always_ff @(posedge clk) begin
    if (state == T_LAYOUT)
      layout_ok_q <= layout_ok;
  end

  // SEQUENCE
  logic accept;
  logic out_load;
  logic out_take;

  assign lit_job_ready = (state == T_IDLE);
  assign accept = lit_job_valid && lit_job_ready;
  assign out_load = (state == T_OUT) && (!seq_job_valid || seq_job_ready);
  assign out_take = seq_job_valid && seq_job_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= T_IDLE;
      failed <= 1'b0;
      reserved <= 1'b0;
      frame_error <= 1'b0;
      table_valid <= 1'b0;
      lit_end <= 13'd0;
      lit_start <= 13'd0;
    end else begin
      case (state)
        T_IDLE:
          if (accept) begin
            failed <= 1'b0;
            reserved <= 1'b0;
            lit_start <= lit_end;
            if (lit_job.first_block) begin
              table_valid <= 1'b0;
              frame_error <= 1'b0;
            end
            if (lit_job.kind == LIT_ERROR || lit_job.kind > LIT_ERROR || (frame_error && !lit_job.first_block)) begin
              failed <= 1'b1;
              state <= T_OUT;
            end else begin
              state <= T_RESERVE;
            end
          end

        T_RESERVE:
          if (reserve_go) begin
            reserved <= 1'b1;
            lit_start <= block_start;
            lit_end <= block_start + job.regen;
            count_left <= job.regen;
            case (job.kind)
              LIT_RAW:
                state <= (job.regen == 13'd0) ? T_FLUSH : T_RAW;
              LIT_RLE:
                state <= (job.regen == 13'd0) ? T_FLUSH : T_RLE;
              LIT_HUF:
                state <= T_TREE;
              default: begin
                tree_size <= 8'd0;
                if (!table_valid)
                  state <= T_QUIET;
                else if (job.four_streams)
                  state <= T_JUMP_START;
                else
                  state <= T_LAYOUT;
                if (!table_valid)
                  failed <= 1'b1;
              end
            endcase
          end

        T_RAW:
          if (open_bad) begin
            failed <= 1'b1;
            state <= T_QUIET;
          end else if (byte_valid && writer_ready) begin
            count_left <= count_left - 13'd1;
            if (count_left == 13'd1)
              state <= T_FLUSH;
          end

        T_RLE:
          if (writer_ready) begin
            count_left <= count_left - 13'd1;
            if (count_left == 13'd1)
              state <= T_FLUSH;
          end

        T_TREE: begin
          if (weights_error || build_error) begin
            failed <= 1'b1;
            state <= T_QUIET;
          end else if (weights_done) begin
            tree_size <= tree_bytes;
            state <= T_BUILD;
          end
        end

        T_BUILD:
          if (build_error) begin
            failed <= 1'b1;
            state <= T_QUIET;
          end else if (build_done) begin
            table_valid <= 1'b1;
            state <= job.four_streams ? T_JUMP_START : T_LAYOUT;
          end

        T_JUMP_START: begin
          jump_index <= 3'd0;
          if ({9'd0, tree_size} + 17'd6 >= {4'd0, job.src_len}) begin
            failed <= 1'b1;
            state <= T_QUIET;
          end else if (!byte_busy) begin
            state <= T_JUMP;
          end
        end

        T_JUMP:
          if (byte_valid) begin
            jump[jump_index] <= byte_data;
            jump_index <= jump_index + 3'd1;
            if (jump_index == 3'd5)
              state <= T_LAYOUT;
          end

        T_LAYOUT:
          state <= T_SETUP;

        T_SETUP:
          if (!byte_busy) begin
            if (!layout_ok_q) begin
              failed <= 1'b1;
              state <= T_QUIET;
            end else begin
              state <= T_DECODE;
            end
          end

        T_DECODE:
          if (streams_error) begin
            failed <= 1'b1;
            state <= T_QUIET;
          end else if (streams_done) begin
            state <= T_FLUSH;
          end

        T_FLUSH:
          state <= T_FLUSH_WAIT;

        T_FLUSH_WAIT:
          if (open_bad) begin
            failed <= 1'b1;
            state <= T_QUIET;
          end else if (writer_idle && !byte_busy && !streams_busy && (!job.open_end || end_valid)) begin
            state <= T_OUT;
          end

        T_QUIET:
          if (writer_idle && !byte_busy && !streams_busy)
            state <= T_OUT;

        T_OUT:
          if (out_load) begin
            frame_error <= failed && !job.last_block;
            state <= T_IDLE;
          end

        default:
          state <= T_IDLE;
      endcase
    end
  end

  // JOB AND OUTPUT REGISTERS
  logic job_hold_next;
  logic out_hold_next;
  pos_t out_seq_pos_next;

  always_comb begin
    job_hold_next = job_hold;
    if (accept)
      job_hold_next = ((lit_job.kind inside {LIT_RAW, LIT_HUF, LIT_TREELESS}) || (lit_job.kind == LIT_RLE && lit_job.has_seq))
                      && !(frame_error && !lit_job.first_block);
    else if (out_load)
      job_hold_next = 1'b0;

    out_hold_next = out_hold;
    out_seq_pos_next = seq_job.seq_pos;
    if (out_load) begin
      out_hold_next = job.has_seq && !failed;
      out_seq_pos_next = job.seq_pos;
    end else if (out_take) begin
      out_hold_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_job_valid <= 1'b0;
      open_busy <= 1'b0;
      job_hold <= 1'b0;
      out_hold <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      if (out_load)
        seq_job_valid <= 1'b1;
      else if (out_take)
        seq_job_valid <= 1'b0;
      if (accept)
        open_busy <= lit_job.open_end;
      else if (out_load)
        open_busy <= 1'b0;
      job_hold <= job_hold_next;
      out_hold <= out_hold_next;
      hold_valid <= job_hold_next || out_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      job <= lit_job;
    // A raw block releases its bytes as they are copied, so that a block as large as the ring can stream through.
    if (accept)
      job_hold_pos <= lit_job.src_pos;
    else if (state == T_RAW)
      job_hold_pos <= byte_position;
    if (out_hold_next)
      hold_pos <= out_seq_pos_next;
    else if (accept)
      hold_pos <= lit_job.src_pos;
    else if (state == T_RAW)
      hold_pos <= byte_position;
    else
      hold_pos <= job_hold_pos;
    if (out_load) begin
      seq_job.error <= failed;
      seq_job.has_seq <= job.has_seq;
      seq_job.seq_pos <= job.seq_pos;
      seq_job.block_end <= job.block_end;
      seq_job.nseq <= job.nseq;
      seq_job.modes <= job.modes;
      seq_job.first_block <= job.first_block;
      seq_job.last_block <= job.last_block;
      seq_job.lit_start <= lit_start;
      seq_job.lit_count <= reserved ? job.regen : 13'd0;
    end
  end

  // BYTE READER
  logic [8:0] raw_last;
  logic [8:0] section_last;

  assign raw_last = 9'(pos_t'(job.src_pos + job.regen - 13'd1) >> 4);
  assign section_last = 9'(pos_t'(section_end - 13'd1) >> 4);

  always_comb begin
    byte_start = weights_byte_start;
    byte_pos = weights_byte_pos;
    byte_backward = weights_byte_backward;
    byte_limit = weights_byte_limit;
    byte_end = weights_byte_end;
    byte_pop = weights_byte_pop;
    if (state == T_RESERVE && job.kind == LIT_RAW) begin
      byte_start = reserve_go && (job.regen != 13'd0);
      byte_pos = job.src_pos;
      byte_backward = 1'b0;
      byte_limit = raw_last;
      byte_end = source_end;
    end
    if (state == T_JUMP_START) begin
      byte_start = !byte_busy && ({9'd0, tree_size} + 17'd6 < {4'd0, job.src_len});
      byte_pos = streams_base;
      byte_backward = 1'b0;
      byte_limit = section_last;
      byte_end = section_end;
    end
    if (state == T_RAW)
      byte_pop = byte_valid && writer_ready;
    if (state == T_JUMP)
      byte_pop = byte_valid;
  end

  assign byte_stop = ((state == T_TREE) && weights_done) || (state inside {T_SETUP, T_FLUSH, T_QUIET});

  lane_huf_bytes u_bytes (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (byte_start),
    .start_pos  (byte_pos),
    .backward   (byte_backward),
    .limit_word (byte_limit),
    .limit_end  (byte_end),
    .avail_pos  (avail_pos),
    .stop       (byte_stop),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .byte_pop   (byte_pop),
    .rd_req     (byte_rd_req),
    .rd_addr    (byte_rd_addr),
    .rd_gnt     (rd_gnt && !streams_rd_req),
    .rd_valid   (byte_rd_valid),
    .rd_data    (rd_data),
    .busy       (byte_busy),
    .position   (byte_position)
  );

  // TREE DESCRIPTION
  assign build_clear = reserve_go && (job.kind == LIT_HUF);
  assign replay_go = (state == T_BUILD) && build_replay && !byte_busy;
  assign weights_start = build_clear || replay_go;
  assign weights_stop = (state == T_QUIET);

  lane_huf_weights u_weights (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (weights_start),
    .again         (replay_go),
    .stop          (weights_stop),
    .src_pos       (job.src_pos),
    .src_len       (job.src_len),
    .byte_start    (weights_byte_start),
    .byte_pos      (weights_byte_pos),
    .byte_backward (weights_byte_backward),
    .byte_limit    (weights_byte_limit),
    .byte_end      (weights_byte_end),
    .byte_valid    (byte_valid && (state == T_TREE || state == T_BUILD)),
    .byte_data     (byte_data),
    .byte_pop      (weights_byte_pop),
    .byte_busy     (byte_busy),
    .weight_valid  (weight_valid),
    .weight        (weight),
    .weight_ready  (build_ready),
    .done          (weights_done),
    .error         (weights_error),
    .tree_bytes    (tree_bytes)
  );

  // TABLE BUILD
  assign build_stop = (state == T_QUIET);
  assign build_finish = (state == T_TREE) && weights_done;

  lane_huf_build u_build (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (build_clear),
    .stop        (build_stop),
    .push_valid  (weight_valid),
    .push_weight (weight),
    .push_ready  (build_ready),
    .finish      (build_finish),
    .replay      (build_replay),
    .replay_started (replay_go),
    .table_ce    (build_ce),
    .table_we    (build_we),
    .table_addr  (build_addr),
    .table_wdata (build_wdata),
    .table_rdata (table_rdata),
    .done        (build_done),
    .error       (build_error)
  );

  // STREAMS
  assign streams_start = (state == T_SETUP) && !byte_busy && layout_ok_q;
  assign streams_stop = (state == T_QUIET) || (state == T_FLUSH);

  lane_huf_streams u_streams (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (streams_start),
    .stop          (streams_stop),
    .four          (job.four_streams),
    .stream_begin  (stream_begin),
    .stream_end    (stream_end),
    .stream_count  (stream_count),
    .commit_valid  (streams_commit_valid),
    .commit_stream (streams_commit_stream),
    .commit_byte   (streams_commit_byte),
    .commit_ready  (writer_ready && state == T_DECODE),
    .table_ce      (streams_ce),
    .table_addr    (streams_addr),
    .table_rdata   (table_rdata),
    .rd_req        (streams_rd_req),
    .rd_addr       (streams_rd_addr),
    .rd_gnt        (rd_gnt && streams_rd_req),
    .rd_valid      (streams_rd_valid),
    .rd_data       (rd_data),
    .busy          (streams_busy),
    .done          (streams_done),
    .error         (streams_error)
  );

  // FRAME RING PORT
  logic read_owner;                     // 1 when the streams own the read in flight

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_owner <= 1'b0;
    else if (rd_req && rd_gnt)
      read_owner <= streams_rd_req;
  end

  assign rd_req = streams_rd_req || byte_rd_req;
  assign rd_addr = streams_rd_req ? streams_rd_addr : byte_rd_addr;
  assign streams_rd_valid = rd_valid && read_owner;
  assign byte_rd_valid = rd_valid && !read_owner;

  // TABLE PORT
  assign table_ce = build_ce || streams_ce;
  assign table_we = build_we;
  assign table_addr = build_ce ? build_addr : streams_addr;
  assign table_wdata = build_wdata;

  // LITERAL WRITER
  always_comb begin
    commit_valid = 1'b0;
    commit_stream = 2'd0;
    commit_byte = job.rle_byte;
    if (state == T_RAW) begin
      commit_valid = byte_valid && writer_ready;
      commit_byte = byte_data;
    end
    if (state == T_RLE)
      commit_valid = writer_ready;
    if (state == T_DECODE) begin
      commit_valid = streams_commit_valid;
      commit_stream = streams_commit_stream;
      commit_byte = streams_commit_byte;
    end
  end

  assign writer_start = reserve_go || streams_start;
  assign writer_clear = ((state == T_RESERVE) && job.first_block) || ((state == T_QUIET) && writer_idle && !byte_busy && !streams_busy);
  assign writer_flush = (state == T_FLUSH);

  lane_huf_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (writer_start),
    .clear         (writer_clear),
    .four          (job.four_streams && state == T_SETUP),
    .region_start  (region_start),
    .block_end     (((state == T_SETUP) ? lit_start : block_start) + job.regen),
    .commit_valid  (commit_valid),
    .commit_stream (commit_stream),
    .commit_byte   (commit_byte),
    .commit_ready  (writer_ready),
    .flush         (writer_flush),
    .idle          (writer_idle),
    .lit_wr_req    (lit_wr_req),
    .lit_wr_addr   (lit_wr_addr),
    .lit_wr_data   (lit_wr_data),
    .lit_wr_gnt    (lit_wr_gnt)
  );

  assign active = (state != T_IDLE) || seq_job_valid || !writer_idle || byte_busy || streams_busy;

endmodule
