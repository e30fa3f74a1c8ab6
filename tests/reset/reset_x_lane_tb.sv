// Starts the lane from X and checks its control outputs after the shortest lane reset.
`timescale 1ns/1ps

module reset_x_lane_tb;

  localparam real HALF_PERIOD = 0.625;    // 1.25 ns core clock
  localparam int RESET_CYCLES = 2;        // lane rst_n minimum length
  localparam int KNOWN_AFTER = 0;         // cycles after the release before the check starts
  localparam int IDLE_CYCLES = 400;

  // DUT
  logic         clk;
  logic         rst_n;
  logic [63:0]  in_data;
  logic [7:0]   in_keep;
  logic         in_last;
  logic         in_valid;
  wire          in_ready;
  wire  [127:0] out_data;
  wire          out_error;
  wire          out_last;
  wire          out_valid;
  logic         out_ready;
  logic         bist_start;
  wire          bist_done;
  wire  [6:0]   bist_fail;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  zdec_lane dut (.*);

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #HALF_PERIOD clk = !clk;
  end

  // CONTROL OUTPUTS
  // Data outputs are left out, since out_data may be unknown while out_valid is low.
  wire [11:0] control = {in_ready, out_valid, out_last, out_error, bist_done, bist_fail};
  string names [12] = '{"in_ready", "out_valid", "out_last", "out_error", "bist_done",
                        "bist_fail[6]", "bist_fail[5]", "bist_fail[4]", "bist_fail[3]", "bist_fail[2]",
                        "bist_fail[1]", "bist_fail[0]"};

  int unknown [12] = '{default: 0};
  int first_known [12] = '{default: 1 << 30};
  int samples = 0;
  int cycle = -RESET_CYCLES;              // rising edges since the last one in reset
  bit released = 1'b0;
  int failed;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Every output is sampled just before each clock edge, from KNOWN_AFTER cycles after the release on.
  always @(clk) begin
    #(HALF_PERIOD - 0.05);
    for (int i = 0; i < 12; i++) begin
      if (first_known[i] == (1 << 30) && !$isunknown(control[11 - i]))
        first_known[i] = cycle;
      if (released && cycle >= KNOWN_AFTER && $isunknown(control[11 - i])) begin
        if (unknown[i] == 0)
          $display("%t: %s is %b", $realtime, names[i], control[11 - i]);
        unknown[i]++;
      end
    end
    if (released && cycle >= KNOWN_AFTER)
      samples++;
  end

  // STIMULUS
  // Inputs that carry data are X while their valid is low, so that none of them can leak into control.
  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = 'x;
    in_keep = 'x;
    in_last = 1'bx;
    out_ready = 1'b1;
    bist_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;

    // Reset low across exactly RESET_CYCLES rising edges, released half a cycle after the last.
    repeat (RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      $error("in_ready %b and out_valid %b at the end of the reset, both must be 0", in_ready, out_valid);
    rst_n = 1'b1;
    released = 1'b1;

    // Downstream stalls now and then, so the output slice sees both states of out_ready.
    for (int c = 0; c < IDLE_CYCLES; c++) begin
      out_ready = (c % 64) < 40;
      @(negedge clk);
    end
    released = 1'b0;

    // RESULTS
    failed = 0;
    for (int i = 0; i < 12; i++) begin
      $display("%s first known in cycle %s, unknown in %0d of %0d samples", names[i],
               first_known[i] == (1 << 30) ? "never" : $sformatf("%0d", first_known[i]), unknown[i], samples);
      if (unknown[i] != 0) begin
        failed++;
        $error("%s is unknown after the reset", names[i]);
      end
    end
    $display("reset %0d cycles, checked from %0d cycles after the release for %0d cycles", RESET_CYCLES,
             KNOWN_AFTER, IDLE_CYCLES - KNOWN_AFTER);
    if (failed == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d control outputs unknown", failed);
    $finish;
  end

endmodule
