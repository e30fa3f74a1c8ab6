// Huffman decode table builder: code lengths from the weights, then the table fill, 8 entries a word.
module lane_huf_build (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         clear,
  input  logic         stop,
  input  logic         push_valid,
  input  logic [3:0]   push_weight,
  output logic         push_ready,
  input  logic         finish,
  output logic         replay,          // asks for the weights again, in symbol order
  input  logic         replay_started,

  output logic         table_ce,
  output logic         table_we,
  output logic [7:0]   table_addr,
  output logic [127:0] table_wdata,
  input  logic [127:0] table_rdata,

  output logic         done,
  output logic         error
);

  typedef enum logic [3:0] {
    B_COLLECT, B_CHECK, B_LAST, B_ENDS, B_REPLAY, B_FILL, B_LARGE,
    B_READ, B_WAIT, B_MERGE, B_DONE, B_FAIL
  } state_t;

  state_t state;

  // STATISTICS
  // The weights are not stored: the first pass counts them, and the fill takes them from a second decode.
  logic [8:0]  symbols;
  logic [18:0] weight_sum;
  logic [8:0]  rank_count [16];     // symbols of each weight, counted down again by the fill
  logic        bad_weight;
  logic [3:0]  max_bits;
  logic [3:0]  last_weight;
  logic [3:0]  rank;
  logic [11:0] class_ptr [16];
  logic [11:0] fill_total;

  // SMALL CLASS WORDS
  // A small class word keeps only the symbols, since every entry of class k has 11 - k code bits.
  logic [63:0]  small_word [3];    // classes of 1, 2 and 4 entries a code
  logic [7:0]   small_mask [3];
  logic [7:0]   small_addr [3];
  logic [127:0] merge_word;
  logic [63:0]  merge_symbols;
  logic [7:0]   merge_mask;
  logic [7:0]   merge_addr;
  logic [1:0]   merge_class;
  logic [8:0]   large_left;
  logic [3:0]   large_weight;
  logic [15:0]  large_entry;

  // CODE OF THE CURRENT SYMBOL
  logic [8:0]  fill_symbol;
  logic        fill_last;
  logic        fill_valid;
  logic [3:0]  fill_weight;
  logic [4:0]  fill_shift;
  logic [11:0] fill_size;
  logic [11:0] fill_low;
  logic [11:0] fill_high;
  logic [3:0]  fill_bits;
  logic [15:0] fill_entry;
  logic        fill_small;
  logic        fill_flush;
  logic [127:0] fill_word;
  logic [63:0]  fill_symbols;
  logic [7:0]  fill_mask;

  // The last symbol may leave a write or a merge behind it.
  logic fill_last_done;
  logic skip_zero;

  // REPLAYED WEIGHT
  // The replayed weights pass through a register, so that the fill starts from a flop and not from the
  // weight decoder's table.
  logic       replay_phase;
  logic       held_valid;
  logic [3:0] held_weight;
  logic       held_take;

  assign replay_phase = (state inside {B_REPLAY, B_FILL, B_LARGE, B_READ, B_WAIT, B_MERGE});

  assign fill_last = (fill_symbol == symbols);
  assign fill_last_done = (fill_symbol == symbols + 9'd1);
  assign fill_valid = fill_last || held_valid;
  assign fill_weight = fill_last ? last_weight : held_weight;
  assign fill_shift = 5'd10 + {1'b0, fill_weight} - {1'b0, max_bits};
  assign fill_size = 12'd1 << fill_shift;
  assign fill_low = class_ptr[fill_weight];
  assign fill_high = fill_low + fill_size;
  assign fill_bits = max_bits + 4'd1 - fill_weight;
  assign fill_entry = {4'd0, fill_bits, fill_symbol[7:0]};
  assign fill_small = (fill_shift < 5'd3);
  assign fill_flush = (fill_high[2:0] == 3'd0) || (rank_count[fill_weight] == 9'd1);

  always_comb begin
    fill_symbols = '0;
    fill_mask = '0;
    merge_symbols = '0;
    merge_mask = '0;
    merge_addr = '0;
    for (int k = 0; k < 3; k++) begin
      if (fill_shift[1:0] == 2'(k)) begin
        fill_symbols = small_word[k];
        fill_mask = small_mask[k];
      end
      if (merge_class == 2'(k)) begin
        merge_symbols = small_word[k];
        merge_mask = small_mask[k];
        merge_addr = small_addr[k];
      end
    end
    for (int i = 0; i < 8; i++) begin
      if (3'(i) >= fill_low[2:0] && 12'(i) < {9'd0, fill_low[2:0]} + fill_size) begin
        fill_symbols[8*i +: 8] = fill_symbol[7:0];
        fill_mask[i] = 1'b1;
      end
    end
    for (int i = 0; i < 8; i++) begin
      fill_word[16*i +: 16] = {4'd0, fill_bits, fill_symbols[8*i +: 8]};
      merge_word[16*i +: 16] = {4'd0, 4'd11 - {2'd0, merge_class}, merge_symbols[8*i +: 8]};
    end
  end

  // Unused symbols need no table write, so they are taken while a long code or a merge is written.
  assign skip_zero = (state inside {B_LARGE, B_READ, B_WAIT, B_MERGE}) && held_valid && (held_weight == 4'd0) && !fill_last;
  assign held_take = (state == B_FILL && !fill_last && held_valid) || skip_zero;
  assign push_ready = (state == B_COLLECT) || (replay_phase && (!held_valid || held_take));

  always_ff @(posedge clk) begin
    if (!rst_n || stop || clear || !replay_phase)
      held_valid <= 1'b0;
    else if (push_ready)
      held_valid <= push_valid;
    if (push_ready)
      held_weight <= push_weight;
  end

  assign replay = (state == B_REPLAY);

  // HIGHEST BITS
  logic [4:0] sum_high;
  logic [11:0] rest;
  logic [3:0] rest_high;

  always_comb begin
    sum_high = 5'd0;
    for (int i = 0; i < 19; i++) begin
      if (weight_sum[i])
        sum_high = 5'(i);
    end
    rest = (12'd1 << (sum_high + 5'd1)) - weight_sum[11:0];
    rest_high = 4'd0;
    for (int i = 0; i < 12; i++) begin
      if (rest[i])
        rest_high = 4'(i);
    end
  end

  // TABLE PORT
  // The port is registered, so that the entry logic and the merge of a read word each end in a register.
  logic         write_ce;
  logic         write_we;
  logic [7:0]   write_addr;
  logic [127:0] write_data;

  always_comb begin
    write_ce = 1'b0;
    write_we = 1'b0;
    write_addr = 8'd0;
    write_data = {8{fill_entry}};
    case (state)
      B_FILL: begin
        if (fill_valid && fill_weight != 4'd0 && !fill_small) begin
          write_ce = 1'b1;
          write_we = 1'b1;
          write_addr = fill_low[10:3];
        end
        if (fill_valid && fill_weight != 4'd0 && fill_small && fill_flush && fill_mask == 8'hFF) begin
          write_ce = 1'b1;
          write_we = 1'b1;
          write_addr = fill_low[10:3];
          write_data = fill_word;
        end
      end
      B_LARGE: begin
        write_ce = 1'b1;
        write_we = 1'b1;
        write_addr = class_ptr[large_weight][10:3];
        write_data = {8{large_entry}};
      end
      B_READ: begin
        write_ce = 1'b1;
        write_addr = merge_addr;
      end
      B_MERGE: begin
        write_ce = 1'b1;
        write_we = 1'b1;
        write_addr = merge_addr;
        for (int i = 0; i < 8; i++)
          write_data[16*i +: 16] = merge_mask[i] ? merge_word[16*i +: 16] : table_rdata[16*i +: 16];
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
    end else begin
      table_ce <= write_ce;
      table_we <= write_we;
    end
    table_addr <= write_addr;
    table_wdata <= write_data;
  end

  assign done = (state == B_DONE);
  assign error = (state == B_FAIL);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n || stop || clear) begin
      state <= B_COLLECT;
      symbols <= 9'd0;
      weight_sum <= 19'd0;
      bad_weight <= 1'b0;
      for (int i = 0; i < 16; i++)
        rank_count[i] <= 9'd0;
      for (int i = 0; i < 3; i++)
        small_mask[i] <= 8'd0;
    end else begin
      case (state)
        B_COLLECT: begin
          if (push_valid) begin
            symbols <= symbols + 9'd1;
            if (push_weight > 4'd11)
              bad_weight <= 1'b1;
            else if (push_weight != 4'd0)
              weight_sum <= weight_sum + (19'd1 << (push_weight - 4'd1));
            if (push_weight <= 4'd11)
              rank_count[push_weight] <= rank_count[push_weight] + 9'd1;
          end
          if (finish)
            state <= B_CHECK;
        end

        B_CHECK: begin
          max_bits <= 4'(sum_high + 5'd1);
          last_weight <= rest_high + 4'd1;
          if (bad_weight || weight_sum == 19'd0 || sum_high > 5'd10 || (rest & (rest - 12'd1)) != 12'd0)
            state <= B_FAIL;
          else
            state <= B_LAST;
        end

        B_LAST: begin
          rank_count[last_weight] <= rank_count[last_weight] + 9'd1;
          rank <= 4'd1;
          fill_total <= 12'd0;
          if (rank_count[1] + 9'(last_weight == 4'd1) < 9'd2)
            state <= B_FAIL;
          else
            state <= B_ENDS;
        end

        B_ENDS: begin
          class_ptr[rank] <= fill_total;
          fill_total <= fill_total + 12'(rank_count[rank] << (5'd10 + {1'b0, rank} - {1'b0, max_bits}));
          rank <= rank + 4'd1;
          if (rank == max_bits)
            state <= B_REPLAY;
        end

        B_REPLAY: begin
          fill_symbol <= 9'd0;
          if (replay_started)
            state <= B_FILL;
        end

        B_FILL:
          if (fill_valid) begin
            fill_symbol <= fill_symbol + 9'd1;
            if (fill_last)
              state <= B_DONE;
            if (fill_weight != 4'd0) begin
              class_ptr[fill_weight] <= fill_high;
              rank_count[fill_weight] <= rank_count[fill_weight] - 9'd1;
              if (fill_small) begin
                for (int k = 0; k < 3; k++) begin
                  if (fill_shift[1:0] == 2'(k)) begin
                    small_word[k] <= fill_symbols;
                    small_mask[k] <= (fill_flush && fill_mask == 8'hFF) ? 8'd0 : fill_mask;
                    small_addr[k] <= fill_low[10:3];
                  end
                end
                if (fill_flush) begin
                  if (fill_mask != 8'hFF) begin
                    merge_class <= fill_shift[1:0];
                    state <= B_READ;
                  end
                end
              end else if (fill_size != 12'd8) begin
                class_ptr[fill_weight] <= fill_low + 12'd8;
                large_weight <= fill_weight;
                large_entry <= fill_entry;
                large_left <= 9'(fill_size >> 3) - 9'd1;
                state <= B_LARGE;
              end
            end
          end

        B_LARGE: begin
          if (skip_zero)
            fill_symbol <= fill_symbol + 9'd1;
          class_ptr[large_weight] <= class_ptr[large_weight] + 12'd8;
          large_left <= large_left - 9'd1;
          if (large_left == 9'd1)
            state <= fill_last_done ? B_DONE : B_FILL;
        end

        B_READ: begin
          if (skip_zero)
            fill_symbol <= fill_symbol + 9'd1;
          state <= B_WAIT;
        end

        B_WAIT: begin
          if (skip_zero)
            fill_symbol <= fill_symbol + 9'd1;
          state <= B_MERGE;
        end

        B_MERGE: begin
          if (skip_zero)
            fill_symbol <= fill_symbol + 9'd1;
          for (int k = 0; k < 3; k++) begin
            if (merge_class == 2'(k))
              small_mask[k] <= 8'd0;
          end
          state <= fill_last_done ? B_DONE : B_FILL;
        end

        B_DONE:
          state <= B_COLLECT;

        B_FAIL:
          state <= B_FAIL;

        default:
          state <= B_COLLECT;
      endcase
    end
  end

endmodule
