// Four-stream Huffman decode loop: peek, table read, entry select and position update, one stream a cycle.
module lane_huf_streams (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic              stop,
  input  logic              four,
  input  logic [3:0][12:0]  stream_begin,
  input  logic [3:0][12:0]  stream_end,
  input  logic [3:0][12:0]  stream_count,

  output logic              commit_valid,
  output logic [1:0]        commit_stream,
  output logic [7:0]        commit_byte,
  input  logic              commit_ready,

  output logic              table_ce,
  output logic [7:0]        table_addr,
  input  logic [127:0]      table_rdata,

  output logic              rd_req,
  output logic [7:0]        rd_addr,
  input  logic              rd_gnt,
  input  logic              rd_valid,
  input  logic [127:0]      rd_data,

  output logic              busy,
  output logic              done,
  output logic              error
);

  // STREAM STATE
  // Each stream holds two 64-bit halves of the frame ring, the one with top_bit and the one below it.
  // Every half is fetched on its own, so each ring word is read twice.
  logic [3:0][15:0]  top_bit;        // next bit to read, counting down
  logic [3:0][15:0]  bits_left;
  logic [3:0][12:0]  literals_left;
  logic [3:0]        marker;         // padding and marker bit not yet skipped
  logic [3:0]        live;
  logic [3:0][9:0]   first_half;
  logic [3:0][63:0]  upper_half;     // holds top_bit
  logic [3:0][63:0]  lower_half;
  logic [3:0]        upper_ok;
  logic [3:0]        lower_ok;
  logic [3:0]        fetching;
  logic              running;
  logic              failed;
  logic [1:0]        slot;

  // FETCH
  logic              outstanding;
  logic [1:0]        fetch_stream;      // request in rd_req, then the read in flight
  logic [9:0]        fetch_half;
  logic [1:0]        flight_stream;
  logic [9:0]        flight_half;
  logic              fill_valid;
  logic [1:0]        fill_stream;
  logic [9:0]        fill_half;
  logic [63:0]       fill_data;
  logic [3:0]        need_upper;
  logic [3:0]        need_lower;
  logic              pick_valid;
  logic [1:0]        pick_stream;
  logic [9:0]        pick_half;

  // LOOP STAGES
  logic              peek_valid;
  logic [1:0]        peek_stream;
  logic [10:0]       peek_bits;
  logic              read_valid;
  logic [1:0]        read_stream;
  logic [2:0]        read_select;
  logic [7:0]        read_byte;
  logic              update_valid;
  logic [1:0]        update_stream;
  logic [11:0]       update_entry;
  logic [7:0]        update_byte;

  // ISSUE
  logic [1:0]        issue_stream;
  logic [5:0]        issue_offset;
  logic              issue_lower_needed;
  logic              issue_ready;
  logic [73:0]       issue_window;
  logic [10:0]       issue_peek;

  assign issue_stream = slot;
  assign issue_offset = top_bit[issue_stream][5:0];
  assign issue_lower_needed = (top_bit[issue_stream][15:6] != first_half[issue_stream]) && (issue_offset < 6'd10);
  assign issue_ready = running && live[issue_stream] && upper_ok[issue_stream]
                    && (lower_ok[issue_stream] || !issue_lower_needed);
  assign issue_window = {upper_half[issue_stream], lower_half[issue_stream][63:54]};
  assign issue_peek = 11'(issue_window >> issue_offset);

  // TABLE READ
  assign table_ce = peek_valid;
  assign table_addr = peek_bits[10:3];

  // UPDATE
  logic [1:0]  us;
  logic [3:0]  update_count;
  logic [3:0]  marker_count;
  logic        update_go;
  logic        update_overrun;
  logic        update_zero;
  logic [15:0] update_top;
  logic [15:0] update_left;
  logic        update_cross;
  logic        update_last;

  assign us = update_stream;

  always_comb begin
    marker_count = 4'd8;
    for (int i = 0; i < 8; i++) begin
      if (update_byte[i])
        marker_count = 4'(8 - i);
    end
  end

  assign update_count = marker[us] ? marker_count : update_entry[11:8];
  assign update_zero = marker[us] && (update_byte == 8'd0);
  assign update_overrun = {12'd0, update_count} > bits_left[us];
  assign update_go = update_valid && running && live[us] && (marker[us] || commit_ready);
  assign update_top = top_bit[us] - {12'd0, update_count};
  assign update_left = bits_left[us] - {12'd0, update_count};
  assign update_cross = (update_top[15:6] != top_bit[us][15:6]);
  assign update_last = marker[us] ? (literals_left[us] == 13'd0) : (literals_left[us] == 13'd1);

  assign commit_valid = update_go && !marker[us] && !update_overrun;
  assign commit_stream = us;
  assign commit_byte = update_entry[7:0];

  // FETCH REQUESTS
  always_comb begin
    pick_valid = 1'b0;
    pick_stream = 2'd0;
    pick_half = 10'd0;
    for (int s = 3; s >= 0; s--) begin
      need_upper[s] = running && live[s] && !fetching[s] && !(rd_req && fetch_stream == 2'(s)) && !upper_ok[s];
      need_lower[s] = running && live[s] && !fetching[s] && !(rd_req && fetch_stream == 2'(s)) && upper_ok[s] && !lower_ok[s]
                   && (top_bit[s][15:6] != first_half[s]);
      if (need_upper[s] || need_lower[s]) begin
        pick_valid = 1'b1;
        pick_stream = 2'(s);
        pick_half = need_upper[s] ? top_bit[s][15:6] : top_bit[s][15:6] - 10'd1;
      end
    end
  end

  assign rd_addr = fetch_half[8:1];
  assign busy = rd_req || outstanding || fill_valid;
  assign done = running && (live == 4'd0) && !failed;
  assign error = failed;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      failed <= 1'b0;
      live <= 4'd0;
      outstanding <= 1'b0;
      fill_valid <= 1'b0;
      rd_req <= 1'b0;
      fetching <= 4'd0;
      peek_valid <= 1'b0;
      read_valid <= 1'b0;
      update_valid <= 1'b0;
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
      peek_valid <= issue_ready;
      read_valid <= peek_valid;
      update_valid <= read_valid;

      if (rd_req && rd_gnt)
        outstanding <= 1'b1;
      else if (rd_valid)
        outstanding <= 1'b0;
      fill_valid <= outstanding && rd_valid;

      // The request leaves a register, because the grant comes back in the same cycle.
      if (stop && !(rd_req && rd_gnt))
        rd_req <= 1'b0;
      else if (!rd_req || rd_gnt)
        rd_req <= pick_valid && !stop;

      for (int s = 0; s < 4; s++) begin
        if (rd_req && rd_gnt && fetch_stream == 2'(s))
          fetching[s] <= 1'b1;
        else if (fill_valid && fill_stream == 2'(s))
          fetching[s] <= 1'b0;
      end

      if (stop) begin
        running <= 1'b0;
        failed <= 1'b0;
        live <= 4'd0;
      end else if (start) begin
        running <= 1'b1;
        failed <= 1'b0;
        for (int s = 0; s < 4; s++) begin
          live[s] <= (s == 0) || four;
          if (((s == 0) || four) && stream_end[s] == stream_begin[s])
            failed <= 1'b1;
        end
      end else if (update_go) begin
        if (update_zero || update_overrun || (update_last && update_left != 16'd0)) begin
          failed <= 1'b1;
          live <= 4'd0;
        end else if (update_last) begin
          live[us] <= 1'b0;
        end
      end
    end
  end

  // PIPELINE DATA
  always_ff @(posedge clk) begin
    peek_stream <= issue_stream;
    peek_bits <= issue_peek;
    read_stream <= peek_stream;
    read_select <= peek_bits[2:0];
    read_byte <= peek_bits[10:3];
    update_stream <= read_stream;
    update_entry <= table_rdata[{read_select, 4'b0000} +: 12];
    update_byte <= read_byte;

    if (!rd_req || rd_gnt) begin
      fetch_stream <= pick_stream;
      fetch_half <= pick_half;
    end
    if (rd_req && rd_gnt) begin
      flight_stream <= fetch_stream;
      flight_half <= fetch_half;
    end
    if (rd_valid) begin
      fill_data <= flight_half[0] ? rd_data[127:64] : rd_data[63:0];
      fill_stream <= flight_stream;
      fill_half <= flight_half;
    end
  end

  // STREAM REGISTERS
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (start) begin
        top_bit[s] <= {stream_end[s], 3'b000} - 16'd1;
        bits_left[s] <= {stream_end[s] - stream_begin[s], 3'b000};
        literals_left[s] <= stream_count[s];
        marker[s] <= 1'b1;
        first_half[s] <= stream_begin[s][12:3];
        upper_ok[s] <= 1'b0;
        lower_ok[s] <= 1'b0;
      end else begin
        logic fill_upper;
        logic fill_lower;
        fill_upper = fill_valid && (fill_stream == 2'(s)) && (fill_half == top_bit[s][15:6]);
        fill_lower = fill_valid && (fill_stream == 2'(s)) && (fill_half == top_bit[s][15:6] - 10'd1);

        if (update_go && us == 2'(s) && !update_overrun && !update_zero) begin
          top_bit[s] <= update_top;
          bits_left[s] <= update_left;
          marker[s] <= 1'b0;
          if (!marker[s])
            literals_left[s] <= literals_left[s] - 13'd1;
        end

        if (update_go && us == 2'(s) && !update_overrun && !update_zero && update_cross) begin
          upper_half[s] <= fill_lower ? fill_data : lower_half[s];
          upper_ok[s] <= lower_ok[s] || fill_lower;
          lower_ok[s] <= 1'b0;
        end else begin
          if (fill_upper) begin
            upper_half[s] <= fill_data;
            upper_ok[s] <= 1'b1;
          end
          if (fill_lower) begin
            lower_half[s] <= fill_data;
            lower_ok[s] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
