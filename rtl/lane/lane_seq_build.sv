// Builds one FSE decode table (literal length, offset or match length) into its SRAM.
module lane_seq_build (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  kind,            // 0 literal length, 1 offset, 2 match length
  input  logic [1:0]  mode,            // 0 predefined, 1 RLE, 2 FSE compressed
  output logic        done,
  output logic        error,
  output logic [3:0]  accuracy_log,

  input  logic [10:0] peek,
  input  logic        peek_valid,
  output logic        consume,
  output logic [4:0]  consume_bits,

  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [63:0] ram_wdata,
  input  logic [11:0] ram_symbols      // symbols of the word read, odd entry above even
);

  localparam int SYMBOLS = 53;

  typedef enum logic [4:0] {
    IDLE,
    RLE_READ,
    LOG_READ,
    COUNT,
    UPDATE,
    ZEROS,
    SPREAD_START,
    SPREAD_SYMBOL,
    SPREAD_READ,
    SPREAD_LATCH,
    SPREAD_WRITE,
    SPREAD_SKIP,
    ASSIGN_READ,
    ASSIGN_FIRST,
    ASSIGN_ODD,
    ASSIGN_WRITE,
    ASSIGN_PAIR,
    FINISH
  } state_t;

  // CODE TABLES
  function automatic logic [4:0] ll_extra(input logic [5:0] code);
    case (code)
      6'd16, 6'd17, 6'd18, 6'd19: ll_extra = 5'd1;
      6'd20, 6'd21: ll_extra = 5'd2;
      6'd22, 6'd23: ll_extra = 5'd3;
      6'd24: ll_extra = 5'd4;
      6'd25: ll_extra = 5'd6;
      6'd26: ll_extra = 5'd7;
      6'd27: ll_extra = 5'd8;
      6'd28: ll_extra = 5'd9;
      6'd29: ll_extra = 5'd10;
      6'd30: ll_extra = 5'd11;
      6'd31: ll_extra = 5'd12;
      6'd32: ll_extra = 5'd13;
      6'd33: ll_extra = 5'd14;
      6'd34: ll_extra = 5'd15;
      6'd35: ll_extra = 5'd16;
      default: ll_extra = 5'd0;
    endcase
  endfunction

  function automatic logic [4:0] ml_extra(input logic [5:0] code);
    case (code)
      6'd32, 6'd33, 6'd34, 6'd35: ml_extra = 5'd1;
      6'd36, 6'd37: ml_extra = 5'd2;
      6'd38, 6'd39: ml_extra = 5'd3;
      6'd40, 6'd41: ml_extra = 5'd4;
      6'd42: ml_extra = 5'd5;
      6'd43: ml_extra = 5'd7;
      6'd44: ml_extra = 5'd8;
      6'd45: ml_extra = 5'd9;
      6'd46: ml_extra = 5'd10;
      6'd47: ml_extra = 5'd11;
      6'd48: ml_extra = 5'd12;
      6'd49: ml_extra = 5'd13;
      6'd50: ml_extra = 5'd14;
      6'd51: ml_extra = 5'd15;
      6'd52: ml_extra = 5'd16;
      default: ml_extra = 5'd0;
    endcase
  endfunction

  // Predefined distributions. The value 7 marks a probability below one.
  function automatic logic [2:0] ll_default(input int symbol);
    case (symbol)
      0: ll_default = 3'd4;
      1, 25: ll_default = 3'd3;
      13, 14, 15, 27, 28, 29, 30, 31: ll_default = 3'd1;
      32, 33, 34, 35: ll_default = 3'd7;
      default: ll_default = (symbol < 36) ? 3'd2 : 3'd0;
    endcase
  endfunction

  function automatic logic [2:0] ml_default(input int symbol);
    case (symbol)
      0: ml_default = 3'd1;
      1: ml_default = 3'd4;
      2: ml_default = 3'd3;
      3, 4, 5, 6, 7, 8: ml_default = 3'd2;
      default: ml_default = (symbol >= 46) ? 3'd7 : 3'd1;
    endcase
  endfunction

  function automatic logic [2:0] of_default(input int symbol);
    case (symbol)
      6, 7, 8: of_default = 3'd2;
      default: of_default = (symbol >= 29) ? 3'd0 : (symbol >= 24) ? 3'd7 : 3'd1;
    endcase
  endfunction

  function automatic logic [3:0] high_bit(input logic [9:0] value);
    high_bit = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (value[i])
        high_bit = 4'(i);
    end
  endfunction

  // STATE
  state_t       state;
  logic [1:0]   table_kind;
  logic [3:0]   log_q;
  logic [10:0]  remaining;
  logic [9:0]   threshold;
  logic [3:0]   width;            // bits of the next count
  logic [6:0]   symbol;
  logic [6:0]   symbol_count;
  logic [5:0]   low_count;        // symbols with probability less than one
  logic [10:0]  value_q;
  logic [3:0]   used_q;

  logic [9:0]   counts [SYMBOLS];
  logic         below_one [SYMBOLS];

  logic [8:0]   position;
  logic [8:0]   high_position;
  logic [8:0]   low_limit;        // last position open to spreading
  logic [8:0]   target;
  logic [9:0]   placements;
  logic         place_high;
  logic [8:0]   word;

  logic [5:0]   read_even;
  logic [5:0]   read_odd;
  logic [5:0]   symbol_even;
  logic [5:0]   symbol_odd;
  logic [5:0]   partner_symbol;   // the other entry of the word being spread into
  logic [9:0]   next_even;
  logic [9:0]   next_odd;

  // TABLE SHAPE
  logic [6:0]  max_symbol;
  logic [3:0]  max_log;
  logic        two_entries;
  logic        scratch;          // spread one position a word, pair them up while filling
  logic        direct;           // spread writes need no read
  logic [9:0]  table_size;
  logic [8:0]  table_mask;
  logic [8:0]  step;
  logic [8:0]  last_word;
  logic [8:0]  step_next;

  always_comb begin
    case (table_kind)
      2'd0: begin max_symbol = 7'd35; max_log = 4'd9; end
      2'd1: begin max_symbol = 7'd31; max_log = 4'd8; end
      default: begin max_symbol = 7'd52; max_log = 4'd9; end
    endcase
  end

  assign two_entries = (table_kind != 2'd1);
  assign scratch = two_entries && (log_q <= 4'd8);
  assign direct = !two_entries || scratch;
  assign table_size = 10'd1 << log_q;
  assign table_mask = 9'(table_size - 10'd1);
  assign step = 9'((table_size >> 1) + (table_size >> 3) + 10'd3);
  assign last_word = two_entries ? 9'((table_size >> 1) - 10'd1) : table_mask;
  assign step_next = (position + step) & table_mask;

  // COUNT DECODE
  logic [10:0] limit;
  logic [9:0]  low_bits;
  logic [10:0] full_bits;
  logic [10:0] value;
  logic [3:0]  used_bits;
  logic [10:0] remaining_next;
  logic [9:0]  threshold_next;
  logic [3:0]  width_next;
  logic [6:0]  run_end;
  logic [4:0]  log_read;
  logic        log_too_large;

  always_comb begin
    limit = 11'({threshold, 1'b0}) - 11'd1 - remaining;
    low_bits = peek[9:0] & (threshold - 10'd1);
    full_bits = 11'(peek[10:0]) & (11'({threshold, 1'b0}) - 11'd1);
    if (11'(low_bits) < limit) begin
      value = 11'(low_bits);
      used_bits = width - 4'd1;
    end else begin
      value = (full_bits >= 11'(threshold)) ? full_bits - limit : full_bits;
      used_bits = width;
    end
  end

  // The threshold halves until it is no more than the remaining sum, which ends at the sum's highest
  // set bit. That bit is found directly, so the update has a single adder ahead of it.
  logic [9:0]  ones_above;        // any bit of remaining_next above this one
  logic [9:0]  highest_one;
  logic        threshold_fits;

  always_comb begin
    remaining_next = (value_q == 11'd0) ? remaining - 11'd1 : remaining - (value_q - 11'd1);

    threshold_fits = 1'b0;
    for (int i = 0; i < 10; i++) begin
      ones_above[i] = |(remaining_next >> (i + 1));
      highest_one[i] = remaining_next[i] && !ones_above[i];
      if (threshold[i] && (remaining_next[i] || ones_above[i]))
        threshold_fits = 1'b1;
    end

    threshold_next = threshold;
    width_next = width;
    if (!threshold_fits && remaining_next == 11'd0) begin
      threshold_next = 10'd1;
      width_next = 4'd1;
    end else if (!threshold_fits) begin
      threshold_next = highest_one;
      width_next = 4'd0;
      for (int i = 0; i < 10; i++) begin
        if (highest_one[i])
          width_next = width_next | 4'(i + 1);
      end
    end
  end

  assign run_end = symbol + 7'(peek[1:0]);
  assign log_read = {1'b0, peek[3:0]} + 5'd5;
  assign log_too_large = log_read > {1'b0, max_log};

  // ASSIGN ARITHMETIC
  // Entry fields from bit 0: symbol (6), extra bits (5), state bits (4), next state base (9), and
  // extra plus state bits (5), which saves the sequence loop one adder level.
  // Shifting next by bits puts its highest bit at bit log_in, so the base is the rest of next shifted.
  function automatic logic [31:0] entry(input logic [1:0] kind_in, input logic [5:0] code,
                                        input logic [9:0] next, input logic [3:0] log_in);
    logic [3:0]  high;
    logic [3:0]  bits;
    logic [9:0]  rest;
    logic [8:0]  shifted;
    logic [4:0]  extra;
    high = high_bit(next);
    bits = log_in - high;
    rest = next & ~(10'd1 << high);
    shifted = 9'(rest << bits);
    case (kind_in)
      2'd0: extra = ll_extra(code);
      2'd1: extra = code[4:0];
      default: extra = ml_extra(code);
    endcase
    entry = {3'd0, extra + 5'(bits), shifted, bits, extra, code};
  endfunction

  // COUNT ARRAY
  // One read and one write a cycle. The read gives zero for symbol numbers above 52, which the
  // spread reaches once at its end.
  logic [5:0]  read_index;
  logic [9:0]  weight;
  logic        weight_low;
  logic        write_enable;
  logic [5:0]  write_index;
  logic [9:0]  write_value;
  logic        write_low;

  assign read_even = ram_symbols[5:0];
  assign read_odd = ram_symbols[11:6];

  always_comb begin
    case (state)
      ASSIGN_FIRST, ASSIGN_WRITE: read_index = read_even;
      ASSIGN_ODD: read_index = scratch ? read_even : symbol_odd;
      default: read_index = symbol[5:0];
    endcase
    weight = 10'd0;
    weight_low = 1'b0;
    for (int i = 0; i < SYMBOLS; i++) begin
      if (read_index == 6'(i)) begin
        weight = counts[i];
        weight_low = below_one[i];
      end
    end
  end

  always_comb begin
    write_enable = 1'b0;
    write_index = read_index;
    write_value = weight + 10'd1;
    write_low = 1'b0;
    case (state)
      UPDATE: begin
        write_enable = 1'b1;
        write_index = symbol[5:0];
        write_value = (value_q == 11'd0) ? 10'd1 : 10'(value_q - 11'd1);
        write_low = (value_q == 11'd0);
      end
      ASSIGN_FIRST:
        write_enable = 1'b1;
      ASSIGN_ODD:
        write_enable = two_entries;
      ASSIGN_WRITE:
        write_enable = (word != last_word);
      default: ;
    endcase
  end

  for (genvar s = 0; s < SYMBOLS; s++) begin : g_counts
    always_ff @(posedge clk) begin
      if (state == IDLE && start) begin
        if (mode == 2'd2) begin
          counts[s] <= 10'd0;
          below_one[s] <= 1'b0;
        end else begin
          case (kind)
            2'd0: begin
              counts[s] <= (ll_default(s) == 3'd7) ? 10'd1 : 10'(ll_default(s));
              below_one[s] <= (ll_default(s) == 3'd7);
            end
            2'd1: begin
              counts[s] <= (of_default(s) == 3'd7) ? 10'd1 : 10'(of_default(s));
              below_one[s] <= (of_default(s) == 3'd7);
            end
            default: begin
              counts[s] <= (ml_default(s) == 3'd7) ? 10'd1 : 10'(ml_default(s));
              below_one[s] <= (ml_default(s) == 3'd7);
            end
          endcase
        end
      end else if (write_enable && write_index == 6'(s)) begin
        counts[s] <= write_value;
        below_one[s] <= write_low;
      end
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            if (mode == 2'd1)
              state <= RLE_READ;
            else if (mode == 2'd2)
              state <= LOG_READ;
            else
              state <= SPREAD_START;
          end

        RLE_READ:
          if (peek_valid)
            state <= FINISH;

        LOG_READ:
          if (peek_valid)
            state <= log_too_large ? FINISH : COUNT;

        COUNT:
          if (peek_valid)
            state <= UPDATE;

        UPDATE:
          if (remaining_next == 11'd1)
            state <= SPREAD_START;
          else if (remaining_next == 11'd0 || remaining_next[10] || symbol + 7'd1 > max_symbol)
            state <= FINISH;
          else if (value_q == 11'd1)
            state <= ZEROS;
          else
            state <= COUNT;

        ZEROS:
          if (peek_valid) begin
            if (run_end > max_symbol)
              state <= FINISH;
            else if (peek[1:0] != 2'd3)
              state <= COUNT;
          end

        SPREAD_START:
          state <= SPREAD_SYMBOL;

        SPREAD_SYMBOL:
          if (symbol == symbol_count)
            state <= ASSIGN_READ;
          else if (weight_low || weight != 10'd0)
            state <= direct ? SPREAD_WRITE : SPREAD_READ;

        SPREAD_READ:
          state <= SPREAD_LATCH;

        SPREAD_LATCH:
          state <= SPREAD_WRITE;

        SPREAD_WRITE:
          if (place_high)
            state <= SPREAD_SYMBOL;
          else if (step_next > low_limit)
            state <= SPREAD_SKIP;
          else if (placements == 10'd1)
            state <= SPREAD_SYMBOL;
          else
            state <= direct ? SPREAD_WRITE : SPREAD_READ;

        SPREAD_SKIP:
          if (step_next <= low_limit)
            state <= (placements == 10'd0) ? SPREAD_SYMBOL : (direct ? SPREAD_WRITE : SPREAD_READ);

        ASSIGN_READ:
          state <= ASSIGN_FIRST;

        ASSIGN_FIRST:
          state <= ASSIGN_ODD;

        ASSIGN_ODD:
          state <= ASSIGN_WRITE;

        ASSIGN_WRITE:
          state <= (word == last_word) ? FINISH : (scratch ? ASSIGN_PAIR : ASSIGN_ODD);

        ASSIGN_PAIR:
          state <= ASSIGN_ODD;

        default:
          state <= IDLE;
      endcase
    end
  end

  // ERROR FLAG
  always_ff @(posedge clk) begin
    if (start)
      error <= 1'b0;
    else if (state == RLE_READ && peek_valid && {1'b0, peek[7:0]} > {2'b0, max_symbol})
      error <= 1'b1;
    else if (state == LOG_READ && peek_valid && log_too_large)
      error <= 1'b1;
    else if (state == UPDATE && remaining_next != 11'd1
             && (remaining_next == 11'd0 || remaining_next[10] || symbol + 7'd1 > max_symbol))
      error <= 1'b1;
    else if (state == ZEROS && peek_valid && run_end > max_symbol)
      error <= 1'b1;
  end

  assign done = (state == FINISH);
  assign accuracy_log = log_q;

  // DESCRIPTION, SPREAD AND ASSIGN REGISTERS
  always_ff @(posedge clk) begin
    case (state)
      IDLE:
        if (start) begin
          table_kind <= kind;
          symbol <= 7'd0;
          case (kind)
            2'd0: begin log_q <= 4'd6; symbol_count <= 7'd36; low_count <= 6'd4; end
            2'd1: begin log_q <= 4'd5; symbol_count <= 7'd29; low_count <= 6'd5; end
            default: begin log_q <= 4'd6; symbol_count <= 7'd53; low_count <= 6'd7; end
          endcase
        end

      RLE_READ:
        log_q <= 4'd0;

      LOG_READ:
        if (peek_valid) begin
          log_q <= log_read[3:0];
          remaining <= (11'd1 << log_read[3:0]) + 11'd1;
          threshold <= 10'd1 << log_read[3:0];
          width <= log_read[3:0] + 4'd1;
          low_count <= 6'd0;
        end

      COUNT:
        if (peek_valid) begin
          value_q <= value;
          used_q <= used_bits;
        end

      UPDATE: begin
        remaining <= remaining_next;
        threshold <= threshold_next;
        width <= width_next;
        symbol <= symbol + 7'd1;
        symbol_count <= symbol + 7'd1;
        if (value_q == 11'd0)
          low_count <= low_count + 6'd1;
      end

      ZEROS:
        if (peek_valid)
          symbol <= run_end;

      SPREAD_START: begin
        position <= 9'd0;
        placements <= 10'd0;
        symbol <= 7'd0;
        high_position <= table_mask;
        low_limit <= table_mask - 9'(low_count);
      end

      SPREAD_SYMBOL:
        if (symbol == symbol_count) begin
          word <= 9'd0;
        end else if (weight_low) begin
          target <= high_position;
          high_position <= high_position - 9'd1;
          place_high <= 1'b1;
        end else if (weight != 10'd0) begin
          target <= position;
          placements <= weight;
          place_high <= 1'b0;
        end else begin
          symbol <= symbol + 7'd1;
        end

      SPREAD_WRITE:
        if (place_high) begin
          symbol <= symbol + 7'd1;
        end else begin
          position <= step_next;
          target <= step_next;
          placements <= placements - 10'd1;
          if (placements == 10'd1 && step_next <= low_limit)
            symbol <= symbol + 7'd1;
        end

      SPREAD_SKIP: begin
        position <= step_next;
        target <= step_next;
        if (step_next <= low_limit && placements == 10'd0)
          symbol <= symbol + 7'd1;
      end

      SPREAD_LATCH:
        partner_symbol <= target[0] ? read_even : read_odd;

      ASSIGN_FIRST: begin
        symbol_even <= read_even;
        symbol_odd <= read_odd;
        next_even <= weight;
      end

      ASSIGN_ODD: begin
        next_odd <= weight;
        if (scratch)
          symbol_odd <= read_even;
      end

      ASSIGN_WRITE: begin
        symbol_even <= read_even;
        symbol_odd <= read_odd;
        next_even <= weight;
        word <= word + 9'd1;
      end

      default: ;
    endcase
  end

  // SRAM PORT
  // Tables of up to 256 entries are spread one position a word, and each pair of words is read
  // back and written as one finished word. The finished word w never covers a position word that
  // is still to be read, since positions 2w and 2w + 1 are read before it is written.
  // A 512-entry table is spread into its own two-entry words, so the other entry's symbol is read
  // and registered first. Only symbols matter until the entries are filled.
  // Entries are filled while the next word is read: the odd entry is counted as the next word is
  // read, and the next even entry as the finished word is written.
  logic [31:0] entry_even;
  logic [31:0] entry_odd;
  logic [31:0] placed;
  logic [31:0] partner;

  assign entry_even = entry(table_kind, symbol_even, next_even, log_q);
  assign entry_odd = entry(table_kind, symbol_odd, next_odd, log_q);
  assign placed = {26'd0, symbol[5:0]};
  assign partner = {26'd0, partner_symbol};

  always_comb begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = 8'd0;
    ram_wdata = 64'd0;
    case (state)
      RLE_READ: begin
        ram_ce = peek_valid;
        ram_we = 1'b1;
        ram_wdata = {32'd0, entry(table_kind, peek[5:0], 10'd1, 4'd0)};
      end
      SPREAD_READ: begin
        ram_ce = 1'b1;
        ram_addr = target[8:1];
      end
      SPREAD_WRITE: begin
        ram_ce = 1'b1;
        ram_we = 1'b1;
        if (direct) begin
          ram_addr = target[7:0];
          ram_wdata = {32'd0, placed};
        end else begin
          ram_addr = target[8:1];
          ram_wdata = target[0] ? {placed, partner} : {partner, placed};
        end
      end
      ASSIGN_READ: begin
        ram_ce = 1'b1;
        ram_addr = 8'd0;
      end
      ASSIGN_FIRST: begin
        ram_ce = scratch;
        ram_addr = 8'd1;
      end
      ASSIGN_ODD: begin
        ram_ce = (word != last_word);
        ram_addr = scratch ? {word[6:0] + 7'd1, 1'b0} : 8'(word + 9'd1);
      end
      ASSIGN_PAIR: begin
        ram_ce = 1'b1;
        ram_addr = {word[6:0], 1'b1};
      end
      ASSIGN_WRITE: begin
        ram_ce = 1'b1;
        ram_we = 1'b1;
        ram_addr = word[7:0];
        ram_wdata = two_entries ? {entry_odd, entry_even} : {32'd0, entry_even};
      end
      default: ;
    endcase
  end

  // DESCRIPTION BITS
  always_comb begin
    consume = 1'b0;
    consume_bits = 5'd0;
    case (state)
      RLE_READ: begin consume = peek_valid; consume_bits = 5'd8; end
      LOG_READ: begin consume = peek_valid; consume_bits = 5'd4; end
      UPDATE: begin consume = 1'b1; consume_bits = 5'(used_q); end
      ZEROS: begin consume = peek_valid; consume_bits = 5'd2; end
      default: ;
    endcase
  end

endmodule
