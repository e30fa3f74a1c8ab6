// Literal ring writer: per-stream word assembly, merge of shared boundary words, whole-word writes.
module lane_huf_writer (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic              clear,
  input  logic              four,
  input  logic [3:0][12:0]  region_start,
  input  logic [12:0]       block_end,

  input  logic              commit_valid,
  input  logic [1:0]        commit_stream,
  input  logic [7:0]        commit_byte,
  output logic              commit_ready,

  input  logic              flush,
  output logic              idle,

  output logic              lit_wr_req,
  output logic [7:0]        lit_wr_addr,
  output logic [127:0]      lit_wr_data,
  input  logic              lit_wr_gnt
);

  localparam int ENTRIES = 5;

  // STREAM WORDS
  logic [3:0][12:0]  out_pos;
  logic [3:0][12:0]  region_end;
  logic [3:0][3:0]   region_low;
  logic [3:0]        first;
  logic [3:0][127:0] stream_word;

  // WORD EVENT
  logic              event_valid;
  logic [7:0]        event_addr;
  logic [127:0]      event_data;
  logic [15:0]       event_mask;

  // MERGE ENTRIES
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][7:0]   entry_addr;
  logic [ENTRIES-1:0][127:0] entry_data;
  logic [ENTRIES-1:0][15:0]  entry_mask;

  // WRITE QUEUE
  logic [1:0][7:0]   queue_addr;
  logic [1:0][127:0] queue_data;
  logic [1:0]        queue_count;
  logic              queue_push;
  logic [7:0]        push_addr;
  logic [127:0]      push_data;
  logic              queue_pop;

  // FLUSH
  logic              flush_wait;
  logic              flushing;
  logic [2:0]        flush_index;
  logic              flush_valid;
  logic [7:0]        flush_addr;
  logic [127:0]      flush_data;

  always_comb begin
    flush_valid = 1'b0;
    flush_addr = '0;
    flush_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (flush_index == 3'(i)) begin
        flush_valid = entry_valid[i];
        flush_addr = entry_addr[i];
        flush_data = entry_data[i];
      end
    end
  end

  // COMMIT
  logic [1:0]   cs;
  logic [12:0]  commit_pos;
  logic [127:0] commit_word;
  logic         commit_emit;
  logic [15:0]  commit_mask;
  logic [3:0]   commit_low;

  assign cs = commit_stream;
  assign commit_pos = out_pos[cs];
  assign commit_emit = (commit_pos[3:0] == 4'hF) || (commit_pos + 13'd1 == region_end[cs]);
  assign commit_low = first[cs] ? region_low[cs] : 4'd0;

  always_comb begin
    commit_word = stream_word[cs];
    // Bytes are written by index: the variable part-select form on the left side came out wrong in the
    // RTL as the mutant check rewrites it.
    for (int i = 0; i < 16; i++) begin
      if (commit_pos[3:0] == 4'(i))
        commit_word[8*i +: 8] = commit_byte;
      commit_mask[i] = (4'(i) >= commit_low) && (4'(i) <= commit_pos[3:0]);
    end
  end

  assign commit_ready = !flush_wait && !flushing && ({1'b0, queue_count} + {2'd0, event_valid} <= 3'd1);

  // MERGE
  logic                match;
  logic [2:0]          match_index;
  logic                free;
  logic [2:0]          free_index;
  logic [127:0]        merged_data;
  logic [15:0]         merged_mask;

  always_comb begin
    match = 1'b0;
    match_index = 3'd0;
    free = 1'b0;
    free_index = 3'd0;
    merged_data = '0;
    merged_mask = event_mask;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (entry_valid[i] && entry_addr[i] == event_addr) begin
        match = 1'b1;
        match_index = 3'(i);
      end
      if (!entry_valid[i]) begin
        free = 1'b1;
        free_index = 3'(i);
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_valid[i] && entry_addr[i] == event_addr) begin
        merged_data = merged_data | entry_data[i];
        merged_mask = merged_mask | entry_mask[i];
      end
    end
    for (int b = 0; b < 16; b++) begin
      if (event_mask[b] || !match)
        merged_data[8*b +: 8] = event_data[8*b +: 8];
    end
  end

  always_comb begin
    queue_push = 1'b0;
    push_addr = event_addr;
    push_data = merged_data;
    if (event_valid && merged_mask == 16'hFFFF)
      queue_push = 1'b1;
    if (flushing && flush_valid && queue_count == 2'd0) begin
      queue_push = 1'b1;
      push_addr = flush_addr;
      push_data = flush_data;
    end
  end

  // Every partial word finds its own entry or a free one.
  entry_available: assert property (@(posedge clk) disable iff (!rst_n)
    (event_valid && merged_mask != 16'hFFFF) |-> (match || free));

  assign queue_pop = lit_wr_gnt && (queue_count != 2'd0);
  assign lit_wr_req = (queue_count != 2'd0);
  assign lit_wr_addr = queue_addr[0];
  assign lit_wr_data = queue_data[0];
  assign idle = !flush_wait && !flushing && !event_valid && (queue_count == 2'd0);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      entry_valid <= '0;
      queue_count <= 2'd0;
      flush_wait <= 1'b0;
      flushing <= 1'b0;
    end else begin
      event_valid <= commit_valid && commit_emit;

      if (clear) begin
        entry_valid <= '0;
      end else if (event_valid) begin
        for (int i = 0; i < ENTRIES; i++) begin
          if (merged_mask == 16'hFFFF) begin
            if (match && match_index == 3'(i))
              entry_valid[i] <= 1'b0;
          end else if (match ? (match_index == 3'(i)) : (free && free_index == 3'(i))) begin
            entry_valid[i] <= 1'b1;
          end
        end
      end

      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};

      if (flush)
        flush_wait <= 1'b1;
      if (flush_wait && !event_valid && !flushing) begin
        flush_wait <= 1'b0;
        flushing <= 1'b1;
      end else if (flushing) begin
        if (!flush_valid || queue_count == 2'd0) begin
          if (flush_index == 3'(ENTRIES - 1))
            flushing <= 1'b0;
        end
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (start) begin
      for (int s = 0; s < 4; s++) begin
        out_pos[s] <= region_start[s];
        region_low[s] <= region_start[s][3:0];
        first[s] <= 1'b1;
        region_end[s] <= (four && s < 3) ? region_start[s + 1] : block_end;
      end
    end else if (commit_valid) begin
      out_pos[cs] <= commit_pos + 13'd1;
      stream_word[cs] <= commit_word;
      if (commit_emit)
        first[cs] <= 1'b0;
    end

    if (commit_valid && commit_emit) begin
      event_addr <= commit_pos[11:4];
      event_data <= commit_word;
      event_mask <= commit_mask;
    end

    for (int i = 0; i < ENTRIES; i++) begin
      if (event_valid && merged_mask != 16'hFFFF && (match ? (match_index == 3'(i)) : (free && free_index == 3'(i)))) begin
        entry_addr[i] <= event_addr;
        entry_data[i] <= merged_data;
        entry_mask[i] <= merged_mask;
      end
    end

    if (flush_wait && !event_valid && !flushing)
      flush_index <= 3'd0;
    else if (flushing && (!flush_valid || queue_count == 2'd0))
      flush_index <= flush_index + 3'd1;

    if (queue_pop) begin
      queue_addr[0] <= queue_addr[1];
      queue_data[0] <= queue_data[1];
    end
    if (queue_push) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
        queue_addr[0] <= push_addr;
        queue_data[0] <= push_data;
      end else begin
        queue_addr[1] <= push_addr;
        queue_data[1] <= push_data;
      end
    end
  end

endmodule
