// Huffman tree description decoder: direct or FSE-coded weights, in symbol order.
module lane_huf_weights
  import lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        again,          // replay the weights of the last description
  input  logic        stop,
  input  pos_t        src_pos,
  input  logic [12:0] src_len,

  output logic        byte_start,
  output pos_t        byte_pos,
  output logic        byte_backward,
  output logic [8:0]  byte_limit,
  output pos_t        byte_end,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  output logic        byte_pop,
  input  logic        byte_busy,

  output logic        weight_valid,
  output logic [3:0]  weight,
  input  logic        weight_ready,
  output logic        done,
  output logic        error,
  output logic [7:0]  tree_bytes      // header byte and description
);

  typedef enum logic [4:0] {
    W_IDLE, W_HEADER, W_DIRECT, W_ACCURACY, W_COUNT, W_ZERO, W_LOW, W_SPREAD, W_NEXT,
    W_RESTART, W_MARK, W_INIT, W_LOOK, W_STEP, W_DONE, W_FAIL
  } state_t;

  state_t state;

  logic [7:0]  header;
  logic [7:0]  direct_left;
  logic        low_nibble;

  // FORWARD WINDOW
  logic [31:0] fw_acc;
  logic [5:0]  fw_bits;
  logic [7:0]  fw_fill_left;
  logic [9:0]  fw_used;
  logic        fw_fill;
  logic        fw_ready;
  logic [3:0]  fw_take;
  logic [5:0]  fw_bits_after;

  // NORMALIZED COUNTS
  logic [2:0]  accuracy;
  logic [6:0]  remaining;
  logic [6:0]  threshold;
  logic [2:0]  field_bits;
  logic [4:0]  symbol;
  logic [7:0]  norm [16];

  // DECODING TABLE
  logic [3:0]  symbol_table [64];
  logic [6:0]  next_table [64];     // next state of each entry before its low bits are read
  logic [6:0]  symbol_next [16];
  logic [5:0]  spread_pos;
  logic [5:0]  high_pos;
  logic [6:0]  spread_done;
  logic [5:0]  entry;
  logic [6:0]  table_size;
  logic [5:0]  table_mask;
  logic [5:0]  step;

  // BACKWARD WINDOW
  logic [31:0] bw_acc;
  logic [5:0]  bw_bits;
  logic [7:0]  bw_fill_left;
  logic signed [12:0] bits_left;
  logic        bw_fill;
  logic        bw_ready;
  logic [2:0]  bw_take;
  logic [5:0]  bw_value;

  logic [5:0]  state_one;
  logic [5:0]  state_two;
  logic        second;
  logic [8:0]  emitted;
  logic [2:0]  look_bits;
  logic [5:0]  look_base;
  logic [4:0]  init_count;
  logic [5:0]  other_state;
  logic        overflow;

  logic [7:0]  header_bytes;
  logic        replaying;

  assign table_size = 7'd1 << accuracy;
  assign table_mask = table_size[5:0] - 6'd1;
  assign step = 6'((table_size >> 1) + (table_size >> 3) + 7'd3) & table_mask;

  // BYTE READER CONTROL
  logic [8:0] forward_last;
  logic [8:0] backward_last;

  assign forward_last = 9'(pos_t'(src_pos + src_len - 13'd1) >> 4);
  assign backward_last = 9'(pos_t'(src_pos + 13'd1 + {5'd0, header_bytes}) >> 4);

  always_comb begin
    byte_start = 1'b0;
    byte_pos = src_pos;
    byte_backward = 1'b0;
    byte_limit = forward_last;
    byte_end = src_pos + src_len;
    if (state == W_IDLE && start) begin
      byte_start = 1'b1;
    end
    if (state == W_RESTART && !byte_busy) begin
      byte_start = 1'b1;
      byte_pos = src_pos + {5'd0, header};
      byte_backward = 1'b1;
      byte_limit = backward_last;
    end
  end

  // FORWARD FIELDS
  logic [6:0] field_value;
  logic [6:0] field_low;
  logic [7:0] field_max;
  logic [7:0] count_raw;
  logic [3:0] count_take;
  logic signed [7:0] count;
  logic [6:0] count_size;
  logic signed [7:0] remaining_after;
  logic [6:0] threshold_after;
  logic [2:0] field_bits_after;
  logic [2:0] remaining_high;

  always_comb begin
    field_value = fw_acc[6:0] & ((7'd1 << field_bits) - 7'd1);
    field_low = field_value & (threshold - 7'd1);
    field_max = {threshold, 1'b0} - 8'd1 - {1'b0, remaining};
    if ({1'b0, field_low} < field_max) begin
      count_raw = {1'b0, field_low};
      count_take = {1'b0, field_bits} - 4'd1;
    end else begin
      count_raw = {1'b0, field_value};
      if (field_value >= threshold)
        count_raw = {1'b0, field_value} - field_max;
      count_take = {1'b0, field_bits};
    end
    count = $signed(count_raw) - 8'sd1;
    count_size = (count < 0) ? 7'd1 : count[6:0];
    remaining_after = $signed({1'b0, remaining}) - $signed({1'b0, count_size});
    remaining_high = 3'd0;
    for (int i = 0; i < 7; i++) begin
      if (remaining_after[i])
        remaining_high = 3'(i);
    end
    threshold_after = threshold;
    field_bits_after = field_bits;
    if (remaining_after < $signed({1'b0, threshold})) begin
      threshold_after = 7'd1 << remaining_high;
      field_bits_after = remaining_high + 3'd1;
    end
  end

  // TABLE ENTRY STATE
  logic [6:0] next_count;
  logic [3:0] next_symbol;

  assign next_symbol = symbol_table[entry];
  assign next_count = symbol_next[next_symbol];

  // STATE STEP FIELDS
  // The bit count and base come from the stored next state as it is looked up. Shifting it by the bit
  // count puts its highest bit at bit accuracy, so the base is the rest of it shifted.
  logic [6:0] look_next;
  logic [2:0] look_high;
  logic [2:0] look_bits_next;
  logic [5:0] look_base_next;

  always_comb begin
    look_next = next_table[other_state];
    look_high = 3'd0;
    for (int i = 0; i < 7; i++) begin
      if (look_next[i])
        look_high = 3'(i);
    end
    look_bits_next = accuracy - look_high;
    look_base_next = 6'((look_next & ~(7'd1 << look_high)) << look_bits_next);
  end

  // WINDOW MOVES
  always_comb begin
    fw_take = 4'd0;
    bw_take = 3'd0;
    case (state)
      W_ACCURACY: fw_take = fw_ready ? 4'd4 : 4'd0;
      W_COUNT:    fw_take = fw_ready ? count_take : 4'd0;
      W_ZERO:     fw_take = fw_ready ? 4'd2 : 4'd0;
      W_INIT:     bw_take = bw_ready ? accuracy : 3'd0;
      W_STEP:     bw_take = (bw_ready && weight_ready) ? look_bits : 3'd0;
      default: ;
    endcase
  end

  assign fw_ready = (fw_bits >= 6'd8) || (fw_fill_left == 8'd0);
  assign fw_fill = (state inside {W_ACCURACY, W_COUNT, W_ZERO}) && !fw_ready && byte_valid;
  assign fw_bits_after = (fw_bits > {2'd0, fw_take}) ? fw_bits - {2'd0, fw_take} : 6'd0;

  assign bw_ready = (bw_bits >= 6'd8) || (bw_fill_left == 8'd0);
  assign bw_fill = (state inside {W_MARK, W_INIT, W_STEP}) && !bw_ready && byte_valid;
  assign bw_value = bw_acc[31:26] >> (3'd6 - bw_take);

  // BYTE POP
  always_comb begin
    byte_pop = 1'b0;
    if (state == W_HEADER && byte_valid)
      byte_pop = 1'b1;
    if (state == W_DIRECT && byte_valid && weight_ready && (low_nibble || direct_left == 8'd1))
      byte_pop = 1'b1;
    if (fw_fill || bw_fill)
      byte_pop = 1'b1;
  end

  // WEIGHTS OUT
  always_comb begin
    weight_valid = 1'b0;
    weight = 4'd0;
    if (state == W_DIRECT && byte_valid) begin
      weight_valid = 1'b1;
      weight = low_nibble ? byte_data[3:0] : byte_data[7:4];
    end
    if (state == W_LOOK) begin
      weight_valid = 1'b1;
      weight = symbol_table[other_state];
    end
    if (state == W_STEP && bw_ready && (overflow || emitted < 9'd254)) begin
      weight_valid = 1'b1;
      weight = symbol_table[other_state];
    end
  end

  // STATE STEPS
  // One state takes its bits while the other is looked up, so a weight leaves every cycle.
  assign other_state = second ? state_one : state_two;
  assign overflow = (bits_left < $signed({10'd0, look_bits}));

  assign done = (state == W_DONE);
  assign error = (state == W_FAIL);
  assign tree_bytes = (header[7]) ? 8'd1 + ((header - 8'd126) >> 1) : header + 8'd1;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      state <= W_IDLE;
    end else begin
      case (state)
        W_IDLE:
          if (start) begin
            replaying <= again;
            state <= W_HEADER;
            second <= 1'b0;
            spread_done <= 7'd0;
            spread_pos <= 6'd0;
            entry <= 6'd0;
          end

        W_HEADER:
          if (byte_valid) begin
            header <= byte_data;
            if (byte_data[7]) begin
              direct_left <= byte_data - 8'd127;
              low_nibble <= 1'b0;
              if ({5'd0, 8'd1 + ((byte_data - 8'd126) >> 1)} > src_len)
                state <= W_FAIL;
              else
                state <= W_DIRECT;
            end else begin
              if ({5'd0, byte_data} + 13'd1 > src_len)
                state <= W_FAIL;
              else if (replaying)
                state <= W_RESTART;
              else
                state <= W_ACCURACY;
            end
          end

        W_DIRECT:
          if (byte_valid && weight_ready) begin
            low_nibble <= !low_nibble;
            direct_left <= direct_left - 8'd1;
            if (direct_left == 8'd1)
              state <= W_DONE;
          end

        W_ACCURACY:
          if (fw_ready) begin
            if (fw_acc[3:0] > 4'd1) begin
              state <= W_FAIL;
            end else begin
              accuracy <= 3'd5 + {2'd0, fw_acc[0]};
              remaining <= fw_acc[0] ? 7'd65 : 7'd33;
              threshold <= fw_acc[0] ? 7'd64 : 7'd32;
              field_bits <= fw_acc[0] ? 3'd7 : 3'd6;
              high_pos <= fw_acc[0] ? 6'd63 : 6'd31;
              symbol <= 5'd0;
              state <= W_COUNT;
            end
          end

        W_COUNT:
          if (fw_ready) begin
            if (symbol > 5'd11 || remaining_after < 8'sd1) begin
              state <= W_FAIL;
            end else begin
              norm[symbol[3:0]] <= count;
              symbol <= symbol + 5'd1;
              remaining <= remaining_after[6:0];
              threshold <= threshold_after;
              field_bits <= field_bits_after;
              if (remaining_after == 8'sd1)
                state <= W_LOW;
              else if (count == 8'sd0)
                state <= W_ZERO;
            end
          end

        W_ZERO:
          if (fw_ready) begin
            if (symbol + {3'd0, fw_acc[1:0]} > 5'd11) begin
              state <= W_FAIL;
            end else begin
              for (int i = 0; i < 16; i++) begin
                if (5'(i) >= symbol && 5'(i) < symbol + {3'd0, fw_acc[1:0]})
                  norm[i] <= 8'sd0;
              end
              symbol <= symbol + {3'd0, fw_acc[1:0]};
              if (fw_acc[1:0] != 2'd3)
                state <= W_COUNT;
            end
          end

        W_LOW: begin
          header_bytes <= 8'((fw_used + 10'd7) >> 3);
          if (8'((fw_used + 10'd7) >> 3) >= header) begin
            state <= W_FAIL;
          end else if (spread_done[3:0] == 4'd11) begin
            state <= W_SPREAD;
          end
          if ({1'b0, spread_done[3:0]} < symbol && norm[spread_done[3:0]] == 8'hFF) begin
            symbol_table[high_pos] <= spread_done[3:0];
            high_pos <= high_pos - 6'd1;
          end
          spread_done <= (spread_done[3:0] == 4'd11) ? 7'd0 : spread_done + 7'd1;
          if (spread_done[3:0] == 4'd11) begin
            for (int i = 0; i < 16; i++)
              symbol_next[i] <= (i >= symbol) ? 7'd0 : (norm[i] == 8'hFF) ? 7'd1 : norm[i][6:0];
          end
        end

        W_SPREAD:
          if (spread_pos > high_pos) begin
            spread_pos <= (spread_pos + step) & table_mask;
          end else if ({1'b0, entry[3:0]} >= symbol) begin
            state <= W_NEXT;
            entry <= 6'd0;
          end else if ($signed(norm[entry[3:0]]) <= 0 || spread_done == norm[entry[3:0]][6:0]) begin
            entry <= entry + 6'd1;
            spread_done <= 7'd0;
          end else begin
            symbol_table[spread_pos] <= entry[3:0];
            spread_done <= spread_done + 7'd1;
            spread_pos <= (spread_pos + step) & table_mask;
          end

        W_NEXT: begin
          symbol_next[next_symbol] <= next_count + 7'd1;
          next_table[entry] <= next_count;
          entry <= entry + 6'd1;
          if (entry == table_mask)
            state <= W_RESTART;
        end

        W_RESTART:
          if (!byte_busy)
            state <= W_MARK;

        W_MARK:
          if (bw_ready) begin
            if (bw_acc[31:24] == 8'd0) begin
              state <= W_FAIL;
            end else begin
              state <= W_INIT;
              init_count <= 5'd0;
            end
          end

        W_INIT:
          if (bw_ready) begin
            init_count <= init_count + 5'd1;
            if (init_count == 5'd0) begin
              state_one <= bw_value;
            end else begin
              state_two <= bw_value;
              second <= 1'b1;
              state <= W_LOOK;
            end
          end

        W_LOOK:
          if (weight_ready) begin
            look_bits <= look_bits_next;
            look_base <= look_base_next;
            second <= 1'b0;
            state <= W_STEP;
          end

        W_STEP:
          if (bw_ready && weight_ready) begin
            if (second)
              state_two <= look_base + bw_value;
            else
              state_one <= look_base + bw_value;
            look_bits <= look_bits_next;
            look_base <= look_base_next;
            second <= !second;
            if (overflow)
              state <= W_DONE;
            else if (emitted >= 9'd254)
              state <= W_FAIL;
          end

        W_DONE:
          state <= W_IDLE;

        W_FAIL:
          state <= W_FAIL;

        default:
          state <= W_IDLE;
      endcase
    end
  end

  // WINDOWS
  always_ff @(posedge clk) begin
    if (state == W_IDLE) begin
      fw_acc <= 32'd0;
      fw_bits <= 6'd0;
      fw_used <= 10'd0;
      bw_acc <= 32'd0;
      bw_bits <= 6'd0;
      emitted <= 9'd0;
    end

    if (state == W_HEADER)
      fw_fill_left <= byte_data;

    if (fw_fill) begin
      fw_acc <= fw_acc | ({24'd0, byte_data} << fw_bits);
      fw_bits <= fw_bits + 6'd8;
      fw_fill_left <= fw_fill_left - 8'd1;
    end else if (fw_take != 4'd0) begin
      fw_acc <= fw_acc >> fw_take;
      fw_bits <= fw_bits_after;
      fw_used <= fw_used + {6'd0, fw_take};
    end


    if (state == W_RESTART) begin
      bw_acc <= 32'd0;
      bw_bits <= 6'd0;
      bw_fill_left <= header - header_bytes;
    end

    if (bw_fill) begin
      bw_acc <= bw_acc | ({byte_data, 24'd0} >> bw_bits);
      bw_bits <= bw_bits + 6'd8;
      bw_fill_left <= bw_fill_left - 8'd1;
    end else if (state == W_MARK && bw_ready && bw_acc[31:24] != 8'd0) begin
      for (int i = 0; i < 8; i++) begin
        if (bw_acc[24 + i]) begin
          bw_acc <= bw_acc << (8 - i);
          bw_bits <= bw_bits - 6'(8 - i);
          bits_left <= $signed({2'd0, bw_fill_left, 3'd0}) + $signed(13'(i)) ;
        end
      end
    end else if (bw_take != 3'd0) begin
      bw_acc <= bw_acc << bw_take;
      bw_bits <= (bw_bits > {3'd0, bw_take}) ? bw_bits - {3'd0, bw_take} : 6'd0;
      bits_left <= bits_left - $signed({10'd0, bw_take});
    end

    if (weight_valid && weight_ready)
      emitted <= emitted + 9'd1;
  end

endmodule
