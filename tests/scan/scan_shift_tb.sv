// Shifts known streams through every scan chain of a netlist and checks what leaves each scan output.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_FLOPS = 4096;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 7 * (MAX_FLOPS + MARGIN);
  localparam real HALF_PERIOD = 5.0;      // 10 ns shift clock

  // DUT
  logic                clk;
  logic                rst_n;
  logic                test_mode;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  wire  [CHAINS-1:0]   scan_out;

  zdec_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_data    (64'd0),
    .in_keep    (8'd0),
    .in_last    (1'b0),
    .in_valid   (1'b0),
    .in_ready   (),
    .out_data   (),
    .out_error  (),
    .out_last   (),
    .out_valid  (),
    .out_ready  (1'b0),
    .bist_start (1'b0),
    .bist_done  (),
    .bist_fail  (),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN TABLE
  int flops [CHAINS];
  int inversions [CHAINS];
  bit invert [CHAINS];
  int longest;

  task automatic read_table();
    string path;
    int file;
    int chain, count, lockups, link_inverters, total;
    int seen [CHAINS];
    string line;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open chain table %s", path);
    foreach (seen[k])
      seen[k] = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%d %d %d %d %d", chain, count, lockups, link_inverters, total) != 5)
        $fatal(1, "chain table line not understood: %s", line);
      if (chain < 0 || chain >= CHAINS)
        $fatal(1, "chain table names chain %0d, outside 0 to %0d", chain, CHAINS - 1);
      if (count < 1 || count > MAX_FLOPS)
        $fatal(1, "chain %0d has %0d flops, outside 1 to %0d", chain, count, MAX_FLOPS);
      flops[chain] = count;
      inversions[chain] = total;
      invert[chain] = total[0];
      seen[chain]++;
    end
    $fclose(file);
    longest = 0;
    foreach (seen[k]) begin
      if (seen[k] != 1)
        $fatal(1, "chain table lists chain %0d %0d times", k, seen[k]);
      if (flops[k] > longest)
        longest = flops[k];
    end
  endtask

  // STREAMS
  // Every chain gets its own phase of 0011 0101, then a walking one and a walking zero, each after a run
  // longer than the longest chain, then a pseudo-random section seeded by the chain index. The offsets by
  // chain index make a chain fed from another chain's flops fail as well.
  int section;
  int total_cycles;
  int one_at [CHAINS];
  int zero_at [CHAINS];
  bit stream [CHAINS][MAX_CYCLES];

  task automatic build_streams();
    bit [7:0] pattern = 8'b0011_0101;
    bit [15:0] lfsr;
    section = longest + MARGIN;
    total_cycles = 6 * section + longest + 8;
    foreach (flops[k]) begin
      one_at[k] = 2 * section + k;
      zero_at[k] = 4 * section + k;
      lfsr = 16'hACE1 ^ 16'(k * 16'h1F35);
      if (lfsr == 16'd0)
        lfsr = 16'h0001;
      for (int c = 0; c < total_cycles; c++) begin
        if (c < section)
          stream[k][c] = pattern[7 - ((c + k) % 8)];
        else if (c < 3 * section)
          stream[k][c] = (c == one_at[k]);
        else if (c < 5 * section)
          stream[k][c] = (c != zero_at[k]);
        else if (c < 6 * section) begin
          stream[k][c] = lfsr[0];
          lfsr = lfsr[0] ? ((lfsr >> 1) ^ 16'hB400) : (lfsr >> 1);
        end else
          stream[k][c] = 1'b0;
      end
    end
  endtask

  // SHIFT AND CHECK
  // Each cycle drives scan_in while clk is low and samples scan_out just before the rising edge. The
  // lockup latch at the chain end is open then, so the sample after c rising edges is the bit that entered
  // c - flops cycles earlier, inverted once for every inversion on the chain. The walking bits are timed
  // by the first change at scan_out after they enter, whatever its polarity, so a wrong length shows even
  // where the inversion count is wrong too.
  int errors [CHAINS];
  int first_error [CHAINS];
  int one_seen [CHAINS];
  int zero_seen [CHAINS];
  logic observed;
  logic previous [CHAINS];
  logic expected;
  int one_length;
  int zero_length;
  int failed = 0;

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    read_table();
    build_streams();
    foreach (flops[k]) begin
      errors[k] = 0;
      first_error[k] = -1;
      one_seen[k] = -1;
      zero_seen[k] = -1;
    end

    for (int c = 0; c < total_cycles; c++) begin
      clk = 1'b0;
      foreach (flops[k])
        scan_in[k] = stream[k][c];
      #(HALF_PERIOD - 1.0);
      foreach (flops[k]) begin
        observed = scan_out[k];
        if (c >= flops[k]) begin
          expected = stream[k][c - flops[k]] ^ invert[k];
          if (observed !== expected) begin
            if (errors[k] == 0)
              first_error[k] = c;
            errors[k]++;
          end
        end
        if (one_seen[k] < 0 && c > one_at[k] + 1 && c < 3 * section + flops[k] && observed !== previous[k])
          one_seen[k] = c;
        if (zero_seen[k] < 0 && c > zero_at[k] + 1 && c < 5 * section + flops[k] && observed !== previous[k])
          zero_seen[k] = c;
        previous[k] = observed;
      end
      #1.0;
      clk = 1'b1;
      #HALF_PERIOD;
    end

    // RESULTS
    foreach (flops[k]) begin
      one_length = one_seen[k] < 0 ? -1 : one_seen[k] - one_at[k];
      zero_length = zero_seen[k] < 0 ? -1 : zero_seen[k] - zero_at[k];
      $display("chain %0d: report %0d flops, %0d inversions; walking one after %0d, walking zero after %0d; %0d of %0d bits wrong%s",
               k, flops[k], inversions[k], one_length, zero_length, errors[k], total_cycles - flops[k],
               errors[k] ? $sformatf(", first at cycle %0d", first_error[k]) : "");
      if (errors[k] != 0 || one_length != flops[k] || zero_length != flops[k]) begin
        failed++;
        $error("chain %0d does not shift as the chain report and netlist say", k);
      end
    end
    $display("%0d chains, %0d shift cycles of 10 ns", CHAINS, total_cycles);
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
