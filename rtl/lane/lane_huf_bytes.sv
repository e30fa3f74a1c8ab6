// Byte reader over the frame ring, walking forward or backward with one word fetched ahead.
module lane_huf_bytes
  import lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  input  pos_t         start_pos,
  input  logic         backward,
  input  logic [8:0]   limit_word,     // last word to fetch in the reading direction
  input  pos_t         limit_end,      // first byte after the region, forward only
  input  pos_t         avail_pos,
  input  logic         stop,

  output logic         byte_valid,
  output logic [7:0]   byte_data,
  input  logic         byte_pop,

  output logic         rd_req,
  output logic [7:0]   rd_addr,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  output logic         busy,
  output pos_t         position
);

  logic         reverse;
  logic [8:0]   limit;
  pos_t         region_end;
  pos_t         needed_end;
  pos_t         avail_gap;
  logic         written;
  logic         running;
  logic [1:0]   words;                  // words held, the first one holds position
  logic [127:0] word_first;
  logic [127:0] word_second;
  logic         waiting;                // granted, data arrives this cycle

  logic [8:0]   next_word;
  logic [8:0]   distance;
  logic         word_done;
  logic [1:0]   words_after;
  logic         fill;
  logic         fetch;

  // NEXT WORD TO FETCH
  assign next_word = reverse ? position[12:4] - {7'd0, words} : position[12:4] + {7'd0, words};
  assign distance = reverse ? next_word - limit : limit - next_word;

  // Forward reads wait until the bytes they need are written, so a raw block streams in as it arrives.
  assign needed_end = (next_word == limit) ? region_end : {next_word + 9'd1, 4'd0};
  assign avail_gap = avail_pos - needed_end;
  assign written = reverse || (avail_gap <= 13'd4096);

  assign fetch = running && !waiting && !(rd_req && rd_gnt) && (words != 2'd2) && (distance <= 9'd256) && written;
  assign busy = waiting || rd_req;

  // BYTE OUT
  assign byte_valid = running && (words != 2'd0);
  assign byte_data = word_first[{position[3:0], 3'b000} +: 8];

  assign word_done = byte_pop && byte_valid && (reverse ? (position[3:0] == 4'h0) : (position[3:0] == 4'hF));
  assign words_after = words - {1'b0, word_done};
  assign fill = waiting && rd_valid && running;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      words <= 2'd0;
      waiting <= 1'b0;
      rd_req <= 1'b0;
    end else begin
      if (rd_req && rd_gnt)
        waiting <= 1'b1;
      else if (rd_valid)
        waiting <= 1'b0;

      // The request leaves a register, because the grant comes back in the same cycle.
      if (stop || start)
        rd_req <= 1'b0;
      else if (!rd_req || rd_gnt)
        rd_req <= fetch;

      if (stop) begin
        running <= 1'b0;
        words <= 2'd0;
      end else if (start) begin
        running <= 1'b1;
        words <= 2'd0;
      end else if (running) begin
        words <= words_after + {1'b0, fill};
      end
    end
  end

  // POSITION AND WORDS
  always_ff @(posedge clk) begin
    if (start) begin
      position <= start_pos;
      reverse <= backward;
      limit <= limit_word;
      region_end <= limit_end;
    end else if (byte_pop && byte_valid) begin
      position <= reverse ? position - 13'd1 : position + 13'd1;
    end

    if (!rd_req || rd_gnt)
      rd_addr <= next_word[7:0];

    if (word_done)
      word_first <= word_second;
    if (fill && (words_after == 2'd0))
      word_first <= rd_data;
    if (fill && (words_after != 2'd0))
      word_second <= rd_data;
  end

endmodule
