// March C- engine that tests the lane's seven memories in parallel.
module lane_mbist (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start,
  output logic         active,
  output logic         done,
  output logic [6:0]   fail,

  output logic         bist_ce,
  output logic         bist_we,
  output logic [7:0]   bist_addr,
  output logic         bist_data,

  input  logic [127:0] frame_rdata,
  input  logic [127:0] huff_rdata,
  input  logic [127:0] lit_rdata,
  input  logic [127:0] hist_rdata,
  input  logic [63:0]  ll_rdata,
  input  logic [63:0]  ml_rdata,
  input  logic [31:0]  of_rdata
);

  // MARCH SEQUENCE
  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0).
  logic       armed;         // this high period of start has had its run
  logic       begin_run;
  logic       running;
  logic [2:0] element;
  logic       second;        // second operation of a two-operation element
  logic [7:0] address;
  logic [1:0] drain;         // cycles left for the last read to reach the fail bits

  logic       op_read;
  logic       op_value;
  logic       two_ops;
  logic       down;
  logic       last_address;
  logic       element_end;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign op_read = (element == 3'd5) || (two_ops && !second);

  // Elements 2 and 4 read ones and write zeros, the others read zeros and write ones; element 0 writes zeros.
  always_comb begin
    case (element)
      3'd1, 3'd3: op_value = second;
      3'd2, 3'd4: op_value = !second;
      default:    op_value = 1'b0;
    endcase
  end

  // A start that rises while the last reads drain waits for them, so it still gets its run.
  assign begin_run = start && !armed && !running && (drain == 2'd0);

  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign element_end = last_address && (!two_ops || second);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
      drain <= 2'd0;
      done <= 1'b0;
    end else begin
      if (!start)
        armed <= 1'b0;
      else if (begin_run)
        armed <= 1'b1;

      if (begin_run) begin
        running <= 1'b1;
        element <= 3'd0;
        second <= 1'b0;
        address <= 8'd0;
        done <= 1'b0;
      end else if (running) begin
        if (two_ops && !second)
          second <= 1'b1;
        else begin
          second <= 1'b0;
          if (element_end) begin
            if (element == 3'd5) begin
              running <= 1'b0;
              drain <= 2'd2;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) || (element == 3'd3)) ? 8'd255 : 8'd0;
            end
          end else if (down)
            address <= address - 8'd1;
          else
            address <= address + 8'd1;
        end
      end else if (drain != 2'd0) begin
        drain <= drain - 2'd1;
        if (drain == 2'd1)
          done <= start && armed;
      end

      if (!start)
        done <= 1'b0;
    end
  end

  assign active = running || (drain != 2'd0);
  assign bist_ce = running;
  assign bist_we = running && !op_read;
  assign bist_addr = address;
  assign bist_data = op_value;

  // COMPARE PIPELINE
  // Read data is reduced in 16-bit groups before a register, so the SRAM output sees two levels of logic.
  logic        check;
  logic        expect_bit;
  logic [7:0]  frame_group, huff_group, lit_group, hist_group;
  logic [3:0]  ll_group, ml_group;
  logic [1:0]  of_group;
  logic        group_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      group_check <= 1'b0;
    end else begin
      check <= running && op_read;
      group_check <= check;
    end
  end

  always_ff @(posedge clk) begin
    expect_bit <= op_value;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) begin
      frame_group[g] <= |(frame_rdata[16*g +: 16] ^ {16{expect_bit}});
      huff_group[g] <= |(huff_rdata[16*g +: 16] ^ {16{expect_bit}});
      lit_group[g] <= |(lit_rdata[16*g +: 16] ^ {16{expect_bit}});
      hist_group[g] <= |(hist_rdata[16*g +: 16] ^ {16{expect_bit}});
    end
    for (int g = 0; g < 4; g++) begin
      ll_group[g] <= |(ll_rdata[16*g +: 16] ^ {16{expect_bit}});
      ml_group[g] <= |(ml_rdata[16*g +: 16] ^ {16{expect_bit}});
    end
    for (int g = 0; g < 2; g++)
      of_group[g] <= |(of_rdata[16*g +: 16] ^ {16{expect_bit}});
  end

  // FAIL BITS
  always_ff @(posedge clk) begin
    if (!rst_n)
      fail <= 7'd0;
    else if (begin_run)
      fail <= 7'd0;
    else if (group_check) begin
      if (|frame_group)
        fail[0] <= 1'b1;
      if (|huff_group)
        fail[1] <= 1'b1;
      if (|lit_group)
        fail[2] <= 1'b1;
      if (|hist_group)
        fail[3] <= 1'b1;
      if (|ll_group)
        fail[4] <= 1'b1;
      if (|ml_group)
        fail[5] <= 1'b1;
      if (|of_group)
        fail[6] <= 1'b1;
    end
  end

endmodule
