// Sequence unit: builds the three FSE tables of a block and turns its sequences into copy commands.
module lane_sequence
  import lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         seq_job_valid,
  input  seq_job_t     seq_job,
  output logic         seq_job_ready,

  output logic         rd_req,
  output logic [7:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,

  output logic         hold_valid,
  output pos_t         hold_pos,

  output logic         ll_ce,
  output logic         ll_we,
  output logic [7:0]   ll_addr,
  output logic [63:0]  ll_wdata,
  input  logic [63:0]  ll_rdata,
  output logic         ml_ce,
  output logic         ml_we,
  output logic [7:0]   ml_addr,
  output logic [63:0]  ml_wdata,
  input  logic [63:0]  ml_rdata,
  output logic         of_ce,
  output logic         of_we,
  output logic [7:0]   of_addr,
  output logic [31:0]  of_wdata,
  input  logic [31:0]  of_rdata,

  output logic         cmd_valid,
  output copy_cmd_t    cmd,
  input  logic         cmd_ready,

  output logic         active
);

  localparam int FIFO_DEPTH = 3;
  localparam logic [12:0] PAGE_BYTES = 13'd4096;
  localparam logic [7:0] WINDOW_NEED = 8'd60;   // bits of the longest sequence that can be legal

  typedef enum logic [3:0] {
    S_IDLE,
    S_BLOCK,
    S_OPEN,
    S_TABLE,
    S_TABLE_WAIT,
    S_ALIGN,
    S_STREAM,
    S_FIRST,
    S_SKIP,
    S_MARK,
    S_INIT,
    S_LOOP,
    S_CHECK,
    S_TAIL,
    S_END
  } state_t;

  // VALUE TABLES
  // Literal length codes above 30 and match length codes above 47 always overrun the page, so the
  // tables stop there and the unit reports such codes as out of range.
  function automatic logic [12:0] ll_base_value(input logic [5:0] code);
    case (code)
      6'd16: ll_base_value = 13'd16;
      6'd17: ll_base_value = 13'd18;
      6'd18: ll_base_value = 13'd20;
      6'd19: ll_base_value = 13'd22;
      6'd20: ll_base_value = 13'd24;
      6'd21: ll_base_value = 13'd28;
      6'd22: ll_base_value = 13'd32;
      6'd23: ll_base_value = 13'd40;
      6'd24: ll_base_value = 13'd48;
      6'd25: ll_base_value = 13'd64;
      6'd26: ll_base_value = 13'd128;
      6'd27: ll_base_value = 13'd256;
      6'd28: ll_base_value = 13'd512;
      6'd29: ll_base_value = 13'd1024;
      6'd30: ll_base_value = 13'd2048;
      default: ll_base_value = 13'(code);
    endcase
  endfunction

  function automatic logic [12:0] ml_base_value(input logic [5:0] code);
    case (code)
      6'd32: ml_base_value = 13'd35;
      6'd33: ml_base_value = 13'd37;
      6'd34: ml_base_value = 13'd39;
      6'd35: ml_base_value = 13'd41;
      6'd36: ml_base_value = 13'd43;
      6'd37: ml_base_value = 13'd47;
      6'd38: ml_base_value = 13'd51;
      6'd39: ml_base_value = 13'd59;
      6'd40: ml_base_value = 13'd67;
      6'd41: ml_base_value = 13'd83;
      6'd42: ml_base_value = 13'd99;
      6'd43: ml_base_value = 13'd131;
      6'd44: ml_base_value = 13'd259;
      6'd45: ml_base_value = 13'd515;
      6'd46: ml_base_value = 13'd1027;
      6'd47: ml_base_value = 13'd2051;
      default: ml_base_value = 13'(code) + 13'd3;
    endcase
  endfunction

  function automatic logic [127:0] bit_reverse(input logic [127:0] word);
    for (int i = 0; i < 128; i++)
      bit_reverse[i] = word[127 - i];
  endfunction

  // JOB AND FRAME STATE
  state_t      state;
  seq_job_t    job;
  logic        frame_old_bad;    // an earlier block of this frame failed
  logic        frame_bad;
  logic [12:0] produced;
  logic [12:0] lit_used;
  logic [12:0] rep0, rep1, rep2;
  logic [2:0]  table_ok;          // 0 literal length, 1 offset, 2 match length
  logic [3:0]  log_ll, log_of, log_ml;
  logic [1:0]  table_index;
  logic [1:0]  table_mode;
  logic        table_ready;
  logic        accept;

  assign seq_job_ready = rst_n && (state == S_IDLE);
  assign accept = seq_job_valid && seq_job_ready;
  assign frame_old_bad = frame_bad && !job.first_block;

  always_comb begin
    case (table_index)
      2'd0: begin
        table_mode = job.modes[7:6];
        table_ready = table_ok[0];
      end
      2'd1: begin
        table_mode = job.modes[5:4];
        table_ready = table_ok[1];
      end
      default: begin
        table_mode = job.modes[3:2];
        table_ready = table_ok[2];
      end
    endcase
  end

  // SECTION POSITIONS
  logic [15:0] forward_bit;       // ring bit position of the window top while tables are read
  logic [12:0] stream_start;
  logic [12:0] stream_bytes;
  logic [12:0] section_bytes;
  logic [12:0] last_byte;
  logic [12:0] tail_literals;
  logic [13:0] tail_total;
  logic        tail_always;
  logic        tail_needed;
  logic        tail_fits;
  logic        tail_push;
  logic        loop_done;
  logic        overrun;

  assign stream_start = forward_bit[15:3];
  assign stream_bytes = job.block_end - stream_start;
  assign section_bytes = job.block_end - job.seq_pos;
  assign last_byte = job.block_end - 13'd1;

  // COMMAND QUEUE
  copy_cmd_t   queue [FIFO_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_push;
  copy_cmd_t   queue_in;
  logic        queue_pop;
  logic        queue_space;

  always_comb begin
    cmd = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (queue_head == 2'(i))
        cmd = queue[i];
    end
  end
  assign cmd_valid = rst_n && (queue_count != 3'd0);
  assign queue_pop = cmd_valid && cmd_ready;
  assign queue_space = (queue_count != 3'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push)
        queue_tail <= (queue_tail == 2'(FIFO_DEPTH - 1)) ? 2'd0 : queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= (queue_head == 2'(FIFO_DEPTH - 1)) ? 2'd0 : queue_head + 2'd1;
      if (queue_push && !queue_pop)
        queue_count <= queue_count + 3'd1;
      else if (queue_pop && !queue_push)
        queue_count <= queue_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[queue_tail] <= queue_in;
  end

  // WORD FETCH
  // One ring read is in flight at a time and its word goes to the pending register. Description
  // words are bit-reversed on the way in, so that both directions read the window from its top.
  logic         read_busy;
  logic         fetch_down;
  logic [7:0]   fetch_word;
  logic [8:0]   words_left;
  logic [127:0] pending;
  logic         pending_ok;
  logic         pending_low;       // the upper half has gone to the window
  logic         forward_phase;
  logic         stream_phase;

  assign forward_phase = (state == S_OPEN) || (state == S_TABLE) || (state == S_TABLE_WAIT)
                         || (state == S_ALIGN);
  assign stream_phase = (state == S_FIRST) || (state == S_MARK) || (state == S_INIT) || (state == S_LOOP);
  assign rd_req = rst_n && !read_busy && !pending_ok
                  && (forward_phase || (stream_phase && words_left != 9'd0));
  assign rd_addr = fetch_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_busy <= 1'b0;
    else if (rd_req && rd_gnt)
      read_busy <= 1'b1;
    else if (rd_valid)
      read_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      fetch_word <= seq_job.seq_pos[11:4];
      fetch_down <= 1'b0;
    end else if (state == S_STREAM) begin
      fetch_word <= last_byte[11:4];
      fetch_down <= 1'b1;
    end else if (rd_req && rd_gnt) begin
      fetch_word <= fetch_down ? fetch_word - 8'd1 : fetch_word + 8'd1;
    end

    if (rd_valid)
      pending <= fetch_down ? rd_data : bit_reverse(rd_data);
  end

  // BIT WINDOW
  logic [127:0] window;            // next bit at the top
  logic [7:0]   window_bits;
  logic [15:0]  stream_left;       // bitstream bits not yet read
  logic [3:0]   first_byte;
  logic [2:0]   mark_zeros;
  logic         load_first;
  logic [3:0]   first_skip;
  logic         shift_now;
  logic [6:0]   shift_bits;
  logic         refill;
  logic         all_loaded;
  logic         window_ok;
  logic         forward_advance;
  logic [4:0]   forward_bits;
  logic         align_now;
  logic         build_consume;
  logic [4:0]   build_bits;
  logic         phase_b;           // this cycle is stage B
  logic [6:0]   ab_total;

  always_comb begin
    mark_zeros = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (window[120 + i])
        mark_zeros = 3'(7 - i);
    end
  end

  assign load_first = (state == S_OPEN || state == S_FIRST) && pending_ok;
  assign first_skip = fetch_down ? ~first_byte : job.seq_pos[3:0];
  assign align_now = (state == S_ALIGN) && (window_bits >= 8'd8);
  assign forward_advance = build_consume || align_now;
  assign forward_bits = align_now ? 5'((4'd8 - 4'(forward_bit[2:0])) & 4'd7) : build_bits;
  assign shift_now = phase_b || (state == S_SKIP) || (state == S_MARK) || forward_advance;

  always_comb begin
    if (phase_b)
      shift_bits = ab_total;
    else if (state == S_SKIP)
      shift_bits = {first_skip, 3'd0};
    else if (state == S_MARK)
      shift_bits = 7'(mark_zeros) + 7'd1;
    else
      shift_bits = 7'(forward_bits);
  end

  assign refill = pending_ok && (window_bits <= 8'd64) && !shift_now
                  && (state == S_TABLE || state == S_TABLE_WAIT || state == S_ALIGN
                      || state == S_INIT || state == S_LOOP);
  assign all_loaded = (words_left == 9'd0) && !pending_ok && !read_busy;
  assign window_ok = (window_bits >= WINDOW_NEED) || (pending_ok && window_bits <= 8'd64) || all_loaded;

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      pending_ok <= 1'b1;
      pending_low <= 1'b0;
    end else if (accept || load_first || (refill && pending_low) || state == S_STREAM) begin
      pending_ok <= 1'b0;
      pending_low <= 1'b0;
    end else if (refill) begin
      pending_low <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_STREAM) begin
      window_bits <= 8'd0;
    end else if (load_first) begin
      window <= pending;
      window_bits <= 8'd128;
    end else if (shift_now) begin
      window <= window << shift_bits;
      window_bits <= window_bits - 8'(shift_bits);
    end else if (refill) begin
      window <= window | ({pending_low ? pending[63:0] : pending[127:64], 64'd0} >> window_bits);
      window_bits <= window_bits + 8'd64;
    end

    if (accept)
      forward_bit <= {seq_job.seq_pos, 3'd0};
    else if (forward_advance)
      forward_bit <= forward_bit + 16'(forward_bits);

    if (state == S_STREAM)
      first_byte <= last_byte[3:0];

    if (state == S_STREAM)
      stream_left <= {stream_bytes, 3'd0};
    else if (state == S_MARK)
      stream_left <= stream_left - 16'(mark_zeros) - 16'd1;
    else if (phase_b && !overrun)
      stream_left <= stream_left - 16'(ab_total);
  end

  always_ff @(posedge clk) begin
    if (state == S_STREAM)
      words_left <= 9'(last_byte[12:4] - stream_start[12:4]) + 9'd1;
    else if (rd_req && rd_gnt && stream_phase)
      words_left <= words_left - 9'd1;
  end

  // TABLE BUILD
  logic        build_start;
  logic        build_done;
  logic        build_error;
  logic [3:0]  build_log;
  logic [10:0] peek;
  logic        peek_ok;
  logic        build_ce;
  logic        build_we;
  logic [7:0]  build_addr;
  logic [63:0] build_wdata;
  logic [11:0] build_symbols;

  assign build_start = (state == S_TABLE) && (table_mode != 2'd3);
  always_comb begin
    for (int i = 0; i < 11; i++)
      peek[i] = window[127 - i];
  end

  assign peek_ok = (state == S_TABLE_WAIT) && (window_bits >= 8'd11);

  always_comb begin
    case (table_index)
      2'd0: build_symbols = {ll_rdata[37:32], ll_rdata[5:0]};
      2'd1: build_symbols = {6'd0, of_rdata[5:0]};
      default: build_symbols = {ml_rdata[37:32], ml_rdata[5:0]};
    endcase
  end

  lane_seq_build u_build (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (build_start),
    .kind         (table_index),
    .mode         (table_mode),
    .done         (build_done),
    .error        (build_error),
    .accuracy_log (build_log),
    .peek         (peek),
    .peek_valid   (peek_ok),
    .consume      (build_consume),
    .consume_bits (build_bits),
    .ram_ce       (build_ce),
    .ram_we       (build_we),
    .ram_addr     (build_addr),
    .ram_wdata    (build_wdata),
    .ram_symbols  (build_symbols)
  );

  // STAGE A
  // Each entry carries its extra-bit count, its state-bit count and their sum, so every end
  // position below is a sum of at most three table fields.
  logic        ab_init;
  logic [5:0]  ab_ll_code, ab_ml_code, ab_of_code;
  logic [8:0]  ab_ll_base, ab_ml_base;
  logic [7:0]  ab_of_base;
  logic [6:0]  ab_end_of_extra, ab_end_ml_extra, ab_end_ll_extra;
  logic [6:0]  ab_end_ll_state, ab_end_ml_state, ab_end_of_state;
  logic [4:0]  ab_width_of_extra, ab_width_ml_extra, ab_width_ll_extra;
  logic [3:0]  ab_width_ll_state, ab_width_ml_state, ab_width_of_state;

  logic [8:0]  ll_state, ml_state;
  logic [7:0]  of_state;
  logic [16:0] sequences_left;

  logic [28:0] ll_entry, ml_entry;
  logic [28:0] of_entry;
  logic        start_a;
  logic        last_sequence;
  logic [6:0]  end_of_extra, end_ml_extra, end_ll_extra;
  logic [6:0]  end_ll_state, end_ml_state, end_of_state;
  logic        pipe_room;
  logic        c_valid, d_valid;
  logic        init_go;

  assign ll_entry = ll_state[0] ? ll_rdata[60:32] : ll_rdata[28:0];
  assign ml_entry = ml_state[0] ? ml_rdata[60:32] : ml_rdata[28:0];
  assign of_entry = of_rdata[28:0];

  assign pipe_room = (3'(queue_count) + 3'(c_valid) + 3'(d_valid)) < 3'(FIFO_DEPTH);
  assign start_a = (state == S_LOOP) && !phase_b && !frame_bad && (sequences_left != 17'd0)
                   && window_ok && pipe_room;
  assign last_sequence = (sequences_left == 17'd1);
  assign init_go = (state == S_INIT) && window_ok;

  assign end_of_extra = 7'(of_entry[10:6]);
  assign end_ml_extra = 7'(of_entry[10:6]) + 7'(ml_entry[10:6]);
  assign end_ll_extra = 7'(of_entry[10:6]) + 7'(ml_entry[10:6]) + 7'(ll_entry[10:6]);
  assign end_ll_state = 7'(of_entry[10:6]) + 7'(ml_entry[10:6]) + 7'(ll_entry[28:24]);
  assign end_ml_state = 7'(of_entry[10:6]) + 7'(ml_entry[28:24]) + 7'(ll_entry[28:24]);
  assign end_of_state = 7'(of_entry[28:24]) + 7'(ml_entry[28:24]) + 7'(ll_entry[28:24]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_b <= 1'b0;
    else
      phase_b <= start_a || init_go;
  end

  always_ff @(posedge clk) begin
    if (init_go) begin
      ab_init <= 1'b1;
      ab_ll_base <= 9'd0;
      ab_ml_base <= 9'd0;
      ab_of_base <= 8'd0;
      ab_width_of_extra <= 5'd0;
      ab_width_ml_extra <= 5'd0;
      ab_width_ll_extra <= 5'd0;
      ab_end_of_extra <= 7'd0;
      ab_end_ml_extra <= 7'd0;
      ab_end_ll_extra <= 7'd0;
      ab_width_ll_state <= log_ll;
      ab_width_of_state <= log_of;
      ab_width_ml_state <= log_ml;
      ab_end_ll_state <= 7'(log_ll);
      ab_end_of_state <= 7'(log_ll) + 7'(log_of);
      ab_end_ml_state <= 7'(log_ll) + 7'(log_of) + 7'(log_ml);
      ab_total <= 7'(log_ll) + 7'(log_of) + 7'(log_ml);
    end else if (start_a) begin
      ab_init <= 1'b0;
      ab_ll_code <= ll_entry[5:0];
      ab_ml_code <= ml_entry[5:0];
      ab_of_code <= of_entry[5:0];
      ab_ll_base <= ll_entry[23:15];
      ab_ml_base <= ml_entry[23:15];
      ab_of_base <= 8'(of_entry[23:15]);
      ab_width_of_extra <= of_entry[10:6];
      ab_width_ml_extra <= ml_entry[10:6];
      ab_width_ll_extra <= ll_entry[10:6];
      ab_width_ll_state <= ll_entry[14:11];
      ab_width_ml_state <= ml_entry[14:11];
      ab_width_of_state <= of_entry[14:11];
      ab_end_of_extra <= end_of_extra;
      ab_end_ml_extra <= end_ml_extra;
      ab_end_ll_extra <= end_ll_extra;
      ab_end_ll_state <= end_ll_state;
      ab_end_ml_state <= end_ml_state;
      ab_end_of_state <= end_of_state;
      ab_total <= last_sequence ? end_ll_extra : end_of_state;
    end
  end

  // STAGE B
  // Each field is cut from no more of the window than a legal sequence can reach. Larger ends come
  // only with codes that stage D rejects.
  logic [11:0] of_extra;
  logic [10:0] ml_extra, ll_extra;
  logic [8:0]  ll_read, ml_read;
  logic [7:0]  of_read;
  logic [8:0]  ll_next, ml_next;
  logic [7:0]  of_next;

  assign of_extra = 12'(window[127:116] >> (7'd12 - ab_end_of_extra))
                    & 12'((13'd1 << ab_width_of_extra) - 13'd1);
  assign ml_extra = 11'(({11'd0, window[127:105]} << ab_end_ml_extra) >> 23)
                    & 11'((12'd1 << ab_width_ml_extra) - 12'd1);
  assign ll_extra = 11'(({11'd0, window[127:94]} << ab_end_ll_extra) >> 34)
                    & 11'((12'd1 << ab_width_ll_extra) - 12'd1);
  assign ll_read = 9'(({9'd0, window[127:85]} << ab_end_ll_state) >> 43)
                   & 9'((10'd1 << ab_width_ll_state) - 10'd1);
  assign ml_read = 9'(({9'd0, window[127:76]} << ab_end_ml_state) >> 52)
                   & 9'((10'd1 << ab_width_ml_state) - 10'd1);
  assign of_read = 8'(({8'd0, window[127:68]} << ab_end_of_state) >> 60)
                   & 8'((9'd1 << ab_width_of_state) - 9'd1);
  assign ll_next = ab_ll_base + ll_read;
  assign ml_next = ab_ml_base + ml_read;
  assign of_next = ab_of_base + of_read;
  assign overrun = 16'(ab_total) > stream_left;

  always_ff @(posedge clk) begin
    if (phase_b) begin
      ll_state <= ll_next;
      ml_state <= ml_next;
      of_state <= of_next;
    end
  end

  // STAGE C
  logic        c_bad;
  logic [12:0] c_ll_base, c_ml_base;
  logic [3:0]  c_of_code;
  logic [10:0] c_ll_extra, c_ml_extra;
  logic [11:0] c_of_extra;

  always_ff @(posedge clk) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else
      c_valid <= phase_b && !ab_init;
  end

  always_ff @(posedge clk) begin
    if (phase_b) begin
      c_bad <= overrun || (ab_of_code > 6'd12) || (ab_ll_code > 6'd30) || (ab_ml_code > 6'd47);
      c_ll_base <= ll_base_value(ab_ll_code);
      c_ml_base <= ml_base_value(ab_ml_code);
      c_of_code <= ab_of_code[3:0];
      c_ll_extra <= ll_extra;
      c_ml_extra <= ml_extra;
      c_of_extra <= of_extra;
    end
  end

  // STAGE D
  logic        d_bad;
  logic [12:0] d_ll, d_ml;
  logic [12:0] d_of_value;

  always_ff @(posedge clk) begin
    if (!rst_n)
      d_valid <= 1'b0;
    else
      d_valid <= c_valid;
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      d_bad <= c_bad;
      d_ll <= c_ll_base + 13'(c_ll_extra);
      d_ml <= c_ml_base + 13'(c_ml_extra);
      d_of_value <= (13'd1 << c_of_code) | 13'(c_of_extra);
    end
  end

  logic [12:0] offset;
  logic [12:0] rep0_new, rep1_new, rep2_new;
  logic [1:0]  repeat_index;
  logic [13:0] lit_total;
  logic [13:0] out_after_lit;
  logic [14:0] out_total;
  logic        sequence_error;
  logic        sequence_push;

  assign repeat_index = d_of_value[1:0] - 2'd1 + 2'(d_ll == 13'd0);

  always_comb begin
    rep0_new = rep0;
    rep1_new = rep1;
    rep2_new = rep2;
    if (d_of_value > 13'd3) begin
      offset = d_of_value - 13'd3;
      rep0_new = offset;
      rep1_new = rep0;
      rep2_new = rep1;
    end else begin
      case (repeat_index)
        2'd0: offset = rep0;
        2'd1: begin
          offset = rep1;
          rep0_new = rep1;
          rep1_new = rep0;
        end
        2'd2: begin
          offset = rep2;
          rep0_new = rep2;
          rep1_new = rep0;
          rep2_new = rep1;
        end
        default: begin
          offset = rep0 - 13'd1;
          rep0_new = rep0 - 13'd1;
          rep1_new = rep0;
          rep2_new = rep1;
        end
      endcase
    end
  end

  assign lit_total = 14'(lit_used) + 14'(d_ll);
  assign out_after_lit = 14'(produced) + 14'(d_ll);
  assign out_total = 15'(out_after_lit) + 15'(d_ml);
  assign sequence_error = d_bad || (lit_total > 14'(job.lit_count)) || (out_total > 15'(PAGE_BYTES))
                          || (offset == 13'd0) || (14'(offset) > out_after_lit);
  assign sequence_push = d_valid && !frame_bad && !sequence_error;

  // SEQUENCER
  assign tail_literals = job.lit_count - lit_used;
  assign tail_total = 14'(produced) + 14'(tail_literals);
  assign tail_needed = !frame_bad && (tail_literals != 13'd0 || tail_always);
  assign tail_fits = (tail_total <= 14'(PAGE_BYTES));
  assign tail_push = (state == S_TAIL) && tail_needed && tail_fits && queue_space;
  assign loop_done = ((sequences_left == 17'd0) || frame_bad) && !phase_b && !c_valid && !d_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE:
          if (accept)
            state <= S_BLOCK;

        S_BLOCK:
          if (job.error || frame_old_bad)
            state <= S_END;
          else if (queue_space)
            state <= (!job.has_seq || job.nseq == 17'd0) ? S_TAIL
                   : (job.modes[1:0] != 2'd0) ? S_END : S_OPEN;

        S_OPEN:
          if (pending_ok)
            state <= S_SKIP;

        S_SKIP:
          state <= fetch_down ? S_MARK : S_TABLE;

        S_TABLE:
          if (table_mode != 2'd3)
            state <= S_TABLE_WAIT;
          else if (!table_ready)
            state <= S_END;
          else if (table_index == 2'd2)
            state <= S_STREAM;

        S_TABLE_WAIT:
          if (build_done)
            state <= build_error ? S_END : S_ALIGN;

        S_ALIGN:
          if (align_now)
            state <= (table_index == 2'd2) ? S_STREAM : S_TABLE;

        S_STREAM:
          if (!read_busy)
            state <= (stream_bytes == 13'd0 || stream_bytes > section_bytes) ? S_END : S_FIRST;

        S_FIRST:
          if (pending_ok)
            state <= S_SKIP;

        S_MARK:
          state <= S_INIT;

        S_INIT:
          if (init_go)
            state <= S_LOOP;

        S_LOOP:
          if (loop_done)
            state <= S_CHECK;

        S_CHECK:
          state <= S_TAIL;

        S_TAIL:
          if (!tail_needed || !tail_fits || queue_space)
            state <= S_END;

        S_END:
          if (!job.last_block || queue_space)
            state <= S_IDLE;

        default:
          state <= S_IDLE;
      endcase
    end
  end

  // JOB REGISTERS
  always_ff @(posedge clk) begin
    if (accept)
      job <= seq_job;
  end

  assign hold_pos = job.seq_pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      // Frame state starts at every first block, so a reset does not need to clear it.
      if (state == S_BLOCK && job.first_block) begin
        frame_bad <= 1'b0;
        produced <= 13'd0;
        table_ok <= 3'd0;
      end

      if (accept)
        hold_valid <= seq_job.has_seq && (seq_job.nseq != 17'd0) && !seq_job.error;
      else if (state == S_END)
        hold_valid <= 1'b0;

      case (state)
        S_BLOCK:
          if (job.error || (queue_space && job.has_seq && job.nseq != 17'd0 && job.modes[1:0] != 2'd0))
            frame_bad <= 1'b1;

        S_TABLE:
          if (table_mode != 2'd3)
            table_ok[table_index] <= 1'b0;
          else if (!table_ready)
            frame_bad <= 1'b1;

        S_TABLE_WAIT:
          if (build_done) begin
            if (build_error)
              frame_bad <= 1'b1;
            else
              table_ok[table_index] <= 1'b1;
          end

        S_STREAM:
          if (!read_busy && (stream_bytes == 13'd0 || stream_bytes > section_bytes))
            frame_bad <= 1'b1;

        S_MARK:
          if (window[127:120] == 8'd0)
            frame_bad <= 1'b1;

        S_CHECK:
          if (stream_left != 16'd0)
            frame_bad <= 1'b1;

        S_TAIL:
          if (tail_needed && !tail_fits)
            frame_bad <= 1'b1;
          else if (tail_push)
            produced <= tail_total[12:0];

        S_END:
          if (job.last_block && queue_space) begin
            frame_bad <= 1'b0;
            produced <= 13'd0;
          end

        default: ;
      endcase

      if (phase_b && ab_init && overrun)
        frame_bad <= 1'b1;
      if (d_valid && !frame_bad && sequence_error)
        frame_bad <= 1'b1;
      if (sequence_push)
        produced <= out_total[12:0];
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      lit_used <= 13'd0;
      table_index <= 2'd0;
      tail_always <= !seq_job.has_seq;
    end

    if (state == S_BLOCK && job.first_block) begin
      rep0 <= 13'd1;
      rep1 <= 13'd4;
      rep2 <= 13'd8;
    end else if (sequence_push) begin
      rep0 <= rep0_new;
      rep1 <= rep1_new;
      rep2 <= rep2_new;
    end

    if (sequence_push)
      lit_used <= lit_total[12:0];

    if ((state == S_TABLE && table_mode == 2'd3 && table_ready && table_index != 2'd2)
        || (align_now && table_index != 2'd2))
      table_index <= table_index + 2'd1;

    if (state == S_TABLE_WAIT && build_done && !build_error) begin
      case (table_index)
        2'd0: log_ll <= build_log;
        2'd1: log_of <= build_log;
        default: log_ml <= build_log;
      endcase
    end

    if (state == S_STREAM)
      sequences_left <= job.nseq;
    else if (start_a)
      sequences_left <= sequences_left - 17'd1;
  end

  // COMMANDS
  always_comb begin
    queue_push = 1'b0;
    queue_in = '0;
    if (sequence_push) begin
      queue_push = 1'b1;
      queue_in.kind = CMD_SEQ;
      queue_in.lit_pos = job.lit_start + lit_used;
      queue_in.lit_len = d_ll;
      queue_in.match_len = d_ml;
      queue_in.offset = offset;
    end else begin
      case (state)
        S_BLOCK:
          if (!job.error && !frame_old_bad && queue_space) begin
            queue_push = 1'b1;
            queue_in.kind = CMD_BLOCK;
            queue_in.lit_pos = job.lit_start;
          end
        S_TAIL:
          if (tail_push) begin
            queue_push = 1'b1;
            queue_in.kind = CMD_SEQ;
            queue_in.lit_pos = job.lit_start + lit_used;
            queue_in.lit_len = tail_literals;
          end
        S_END:
          if (job.last_block && queue_space) begin
            queue_push = 1'b1;
            queue_in.kind = CMD_FRAME_END;
            queue_in.lit_pos = job.lit_start + job.lit_count;
            queue_in.error = frame_bad || (produced != PAGE_BYTES);
          end
        default: ;
      endcase
    end
  end

  // TABLE PORTS
  // The tables are read in every loop cycle but stage A, whose next cycle is always stage B, so that
  // the entries are ready whenever stage A can start.
  always_comb begin
    ll_ce = 1'b0;
    ll_we = 1'b0;
    ll_addr = phase_b ? ll_next[8:1] : ll_state[8:1];
    ll_wdata = build_wdata;
    ml_ce = 1'b0;
    ml_we = 1'b0;
    ml_addr = phase_b ? ml_next[8:1] : ml_state[8:1];
    ml_wdata = build_wdata;
    of_ce = 1'b0;
    of_we = 1'b0;
    of_addr = phase_b ? of_next : of_state;
    of_wdata = build_wdata[31:0];
    if (state == S_LOOP) begin
      ll_ce = !start_a;
      ml_ce = !start_a;
      of_ce = !start_a;
    end else if (state == S_TABLE_WAIT) begin
      case (table_index)
        2'd0: begin
          ll_ce = build_ce;
          ll_we = build_we;
          ll_addr = build_addr;
        end
        2'd1: begin
          of_ce = build_ce;
          of_we = build_we;
          of_addr = build_addr;
        end
        default: begin
          ml_ce = build_ce;
          ml_we = build_we;
          ml_addr = build_addr;
        end
      endcase
    end
  end

  assign active = (state != S_IDLE) || cmd_valid;

endmodule
