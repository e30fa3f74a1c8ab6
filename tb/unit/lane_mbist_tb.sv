// Unit testbench of the lane BIST engine on the seven SRAM models, clean and with one stuck bit.
`timescale 1ns/1ps
module lane_mbist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic active;
  logic done;
  logic [6:0] fail;
  logic bist_ce, bist_we, bist_data;
  logic [7:0] bist_addr;

  logic [127:0] frame_rdata, huff_rdata, lit_rdata, hist_rdata;
  logic [63:0]  ll_rdata, ml_rdata;
  logic [31:0]  of_rdata;

  int errors = 0;

  always #0.625 clk = ~clk;

  // DESIGN
  lane_mbist dut (
    .clk (clk), .rst_n (rst_n), .start (start), .active (active), .done (done), .fail (fail),
    .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data),
    .frame_rdata (frame_rdata), .huff_rdata (huff_rdata), .lit_rdata (lit_rdata), .hist_rdata (hist_rdata),
    .ll_rdata (ll_rdata), .ml_rdata (ml_rdata), .of_rdata (of_rdata)
  );

  // MEMORIES
  // Functional pins are driven with a steady read of word 0, so any leak through the BIST mux shows up.
  sram_256x128 u_frame (.clk (clk), .ce (1'b1), .we (1'b0), .addr (8'd0), .wdata ('0), .rdata (frame_rdata),
    .bist_sel (active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data));
  sram_256x128 u_huff (.clk (clk), .ce (1'b1), .we (1'b0), .addr (8'd0), .wdata ('0), .rdata (huff_rdata),
    .bist_sel (active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data));
  sram_256x128 u_lit (.clk (clk), .ce (1'b1), .we (1'b0), .addr (8'd0), .wdata ('0), .rdata (lit_rdata),
    .bist_sel (active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data));
  sram_256x128 u_hist (.clk (clk), .ce (1'b1), .we (1'b0), .addr (8'd0), .wdata ('0), .rdata (hist_rdata),
    .bist_sel (active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data));
  sram_256x64 u_ll (.clk (clk), .ce (1'b1), .we (1'b0), .addr (8'd0), .wdata ('0), .rdata (ll_rdata),
    .bist_sel (active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data));
  sram_256x64 u_ml (.clk (clk), .ce (1'b1), .we (1'b0), .addr (8'd0), .wdata ('0), .rdata (ml_rdata),
    .bist_sel (active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data));
  sram_256x32 u_of (.clk (clk), .ce (1'b1), .we (1'b0), .addr (8'd0), .wdata ('0), .rdata (of_rdata),
    .bist_sel (active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data));

  // FAULT MODEL
  // The simulator cannot force one bit of a memory word, so the faulty word is forced whole to what the
  // engine last wrote there, with one bit stuck.
  logic [7:0]   fault_addr = 8'd0;
  logic [127:0] fault_mask = '0;
  logic         fault_value = 1'b0;
  logic [127:0] fault_word = '0;
  logic [127:0] fault_forced;

  always @(posedge clk) begin
    if (active && bist_ce && bist_we && bist_addr == fault_addr)
      fault_word <= {128{bist_data}};
  end

  assign fault_forced = fault_value ? (fault_word | fault_mask) : (fault_word & ~fault_mask);

  // Force targets need constant indexes, so each memory has its own two faulty words.
  localparam logic [7:0] STUCK_ONE_ADDR [7] = '{8'd3, 8'd40, 8'd77, 8'd114, 8'd151, 8'd188, 8'd255};
  localparam logic [7:0] STUCK_ZERO_ADDR [7] = '{8'd0, 8'd200, 8'd131, 8'd62, 8'd99, 8'd250, 8'd17};

  task automatic inject(input int memory, input int value);
    case ({memory[2:0], value[0]})
      {3'd0, 1'b1}: force u_frame.u_macro.mem[3] = fault_forced;
      {3'd0, 1'b0}: force u_frame.u_macro.mem[0] = fault_forced;
      {3'd1, 1'b1}: force u_huff.u_macro.mem[40] = fault_forced;
      {3'd1, 1'b0}: force u_huff.u_macro.mem[200] = fault_forced;
      {3'd2, 1'b1}: force u_lit.u_macro.mem[77] = fault_forced;
      {3'd2, 1'b0}: force u_lit.u_macro.mem[131] = fault_forced;
      {3'd3, 1'b1}: force u_hist.u_macro.mem[114] = fault_forced;
      {3'd3, 1'b0}: force u_hist.u_macro.mem[62] = fault_forced;
      {3'd4, 1'b1}: force u_ll.u_macro.mem[151] = fault_forced[63:0];
      {3'd4, 1'b0}: force u_ll.u_macro.mem[99] = fault_forced[63:0];
      {3'd5, 1'b1}: force u_ml.u_macro.mem[188] = fault_forced[63:0];
      {3'd5, 1'b0}: force u_ml.u_macro.mem[250] = fault_forced[63:0];
      {3'd6, 1'b1}: force u_of.u_macro.mem[255] = fault_forced[31:0];
      {3'd6, 1'b0}: force u_of.u_macro.mem[17] = fault_forced[31:0];
      default: ;
    endcase
  endtask

  task automatic clear_fault(input int memory, input int value);
    case ({memory[2:0], value[0]})
      {3'd0, 1'b1}: release u_frame.u_macro.mem[3];
      {3'd0, 1'b0}: release u_frame.u_macro.mem[0];
      {3'd1, 1'b1}: release u_huff.u_macro.mem[40];
      {3'd1, 1'b0}: release u_huff.u_macro.mem[200];
      {3'd2, 1'b1}: release u_lit.u_macro.mem[77];
      {3'd2, 1'b0}: release u_lit.u_macro.mem[131];
      {3'd3, 1'b1}: release u_hist.u_macro.mem[114];
      {3'd3, 1'b0}: release u_hist.u_macro.mem[62];
      {3'd4, 1'b1}: release u_ll.u_macro.mem[151];
      {3'd4, 1'b0}: release u_ll.u_macro.mem[99];
      {3'd5, 1'b1}: release u_ml.u_macro.mem[188];
      {3'd5, 1'b0}: release u_ml.u_macro.mem[250];
      {3'd6, 1'b1}: release u_of.u_macro.mem[255];
      {3'd6, 1'b0}: release u_of.u_macro.mem[17];
      default: ;
    endcase
  endtask

  // RUN ONE TEST
  int cycles;

  task automatic run_bist(input logic [6:0] expected, input string name);
    start <= 1'b1;
    @(posedge clk);
    cycles = 0;
    while (!done) begin
      @(posedge clk);
      cycles++;
      if (cycles > 3000) begin
        $display("BENCH FAIL %s: no done after %0d cycles", name, cycles);
        $finish;
      end
      if (!done && !active && cycles > 2) begin
        errors++;
        $display("ERROR %s: active low before done at cycle %0d", name, cycles);
      end
    end
    if (fail !== expected) begin
      errors++;
      $display("ERROR %s: fail %b, expected %b", name, fail, expected);
    end
    if (cycles < 2560 || cycles > 2600) begin
      errors++;
      $display("ERROR %s: %0d cycles", name, cycles);
    end
    // done and fail hold while start stays high
    repeat (5) @(posedge clk);
    if (!done || active || fail !== expected) begin
      errors++;
      $display("ERROR %s: done %b active %b fail %b after the run", name, done, active, fail);
    end
    start <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (done || fail !== expected) begin
      errors++;
      $display("ERROR %s: done %b fail %b after start fell", name, done, fail);
    end
    $display("%s: fail %b in %0d cycles", name, fail, cycles);
  endtask

  // CHECK THE LAST BACKGROUND
  task automatic check_zero();
    for (int a = 0; a < 256; a++) begin
      if (u_frame.u_macro.mem[a] !== '0 || u_of.u_macro.mem[a] !== '0 || u_ll.u_macro.mem[a] !== '0) begin
        errors++;
        $display("ERROR word %0d not zero after the march", a);
        break;
      end
    end
  endtask

  // SEQUENCE
  initial begin
    automatic int memory;
    automatic int widths[7] = '{128, 128, 128, 128, 64, 64, 32};
    automatic logic [6:0] expected;

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if (active || done || fail != 7'd0) begin
      errors++;
      $display("ERROR outputs after reset: active %b done %b fail %b", active, done, fail);
    end

    run_bist(7'd0, "clean");
    check_zero();

    // Each memory in turn with one bit stuck at 1 and then one stuck at 0.
    for (memory = 0; memory < 7; memory++) begin
      for (int value = 1; value >= 0; value--) begin
        fault_addr = (value != 0) ? STUCK_ONE_ADDR[memory] : STUCK_ZERO_ADDR[memory];
        fault_mask = '0;
        fault_mask[(memory * 19 + value * 7) % widths[memory]] = 1'b1;
        fault_value = 1'(value);
        fault_word = '0;
        inject(memory, value);
        expected = '0;
        expected[memory] = 1'b1;
        run_bist(expected, $sformatf("memory %0d stuck at %0d", memory, value));
        clear_fault(memory, value);
      end
    end

    // A clean run after a failing one clears the fail bits.
    run_bist(7'd0, "clean again");

    // A reset in mid-run aborts it.
    start <= 1'b1;
    repeat (1000) @(posedge clk);
    if (!active) begin
      errors++;
      $display("ERROR not active in mid-run");
    end
    rst_n <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    rst_n <= 1'b1;
    start <= 1'b0;
    @(posedge clk);
    if (active || done || fail != 7'd0) begin
      errors++;
      $display("ERROR after reset in mid-run: active %b done %b fail %b", active, done, fail);
    end

    // A start that falls before the end gives no done.
    start <= 1'b1;
    repeat (100) @(posedge clk);
    start <= 1'b0;
    repeat (2700) @(posedge clk);
    if (active || done) begin
      errors++;
      $display("ERROR start fell in mid-run: active %b done %b", active, done);
    end

    run_bist(7'd0, "after abort");

    // A start that falls and rises again while the last reads drain still gets a whole run.
    start <= 1'b1;
    @(posedge clk);
    // Driven on the falling edge, so that the one-cycle low is seen whatever the order of events.
    @(negedge clk);
    while (!(active && !bist_ce))
      @(negedge clk);
    start = 1'b0;
    @(negedge clk);
    run_bist(7'd0, "restart in the drain");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
