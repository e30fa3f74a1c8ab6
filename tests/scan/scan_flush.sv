// Shifts known streams through every scan chain and checks what leaves each scan output and probed flop.
`timescale 1ns/1ps

module scan_flush #(
  parameter int CHAINS = 8
) (
  output logic              shift_clock,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  localparam int MARGIN = 64;
  localparam real HALF_PERIOD = 5.0;      // 10 ns shift clock

  // The chain table's runner writes the probed flops, with their positions and parities.
  `include "scan_probes.svh"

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
      if (count < 1)
        $fatal(1, "chain %0d has %0d flops", chain, count);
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
    for (int p = 0; p < PROBES; p++)
      if (PROBE_FLOP[p] >= flops[PROBE_CHAIN[p]])
        $fatal(1, "probe %0d sits at flop %0d of chain %0d, which has %0d", p, PROBE_FLOP[p], PROBE_CHAIN[p],
               flops[PROBE_CHAIN[p]]);
  endtask

  // STREAMS
  // Every chain gets its own phase of 0011 0101, then a walking one and a walking zero, each after a run
  // longer than the longest chain, then a pseudo-random section seeded by the chain index. The offsets by
  // chain index make a chain fed from another chain's flops fail as well.
  int section;
  int total_cycles;
  int one_at [CHAINS];
  int zero_at [CHAINS];
  bit stream [CHAINS][];

  task automatic build_streams();
    bit [7:0] pattern = 8'b0011_0101;
    bit [15:0] lfsr;
    section = longest + MARGIN;
    total_cycles = 6 * section + longest + 8;
    foreach (flops[k]) begin
      stream[k] = new[total_cycles];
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
  // Each cycle drives scan_in while the clock is low and samples just before the rising edge. Lockup
  // latches are open then, so after c rising edges flop i of a chain holds the bit that entered c - 1 - i
  // cycles earlier and scan_out the one from c - flops, each inverted once for every inversion before it.
  // The walking bits are timed by the first change at scan_out after they enter, whatever its polarity, so
  // a wrong length shows even where the inversion count is wrong too. The probes show that each flop
  // sits in the chain and at the place that the report gives it.
  int errors [CHAINS];
  int first_error [CHAINS];
  int probe_errors [CHAINS];
  int probe_samples [CHAINS];
  int first_probe [CHAINS];
  int one_seen [CHAINS];
  int zero_seen [CHAINS];
  logic observed;
  logic previous [CHAINS];
  logic expected;
  int chain;
  int one_length;
  int zero_length;
  int failed = 0;

  initial begin
    shift_clock = 1'b0;
    scan_in = '0;

    read_table();
    build_streams();
    foreach (flops[k]) begin
      errors[k] = 0;
      first_error[k] = -1;
      probe_errors[k] = 0;
      probe_samples[k] = 0;
      first_probe[k] = -1;
      one_seen[k] = -1;
      zero_seen[k] = -1;
    end

    for (int c = 0; c < total_cycles; c++) begin
      shift_clock = 1'b0;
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
      for (int p = 0; p < PROBES; p++) begin
        chain = PROBE_CHAIN[p];
        if (c > PROBE_FLOP[p]) begin
          probe_samples[chain]++;
          if (probe_value[p] !== (stream[chain][c - 1 - PROBE_FLOP[p]] ^ PROBE_PARITY[p])) begin
            if (probe_errors[chain] == 0)
              first_probe[chain] = p;
            probe_errors[chain]++;
          end
        end
      end
      #1.0;
      shift_clock = 1'b1;
      #HALF_PERIOD;
    end

    // RESULTS
    foreach (flops[k]) begin
      one_length = one_seen[k] < 0 ? -1 : one_seen[k] - one_at[k];
      zero_length = zero_seen[k] < 0 ? -1 : zero_seen[k] - zero_at[k];
      $display("chain %0d: report %0d flops, %0d inversions; walking one after %0d, walking zero after %0d; %0d of %0d bits wrong%s; %0d of %0d probe samples wrong%s",
               k, flops[k], inversions[k], one_length, zero_length, errors[k], total_cycles - flops[k],
               errors[k] ? $sformatf(", first at cycle %0d", first_error[k]) : "",
               probe_errors[k], probe_samples[k],
               probe_errors[k] ? $sformatf(", first at flop %0d", PROBE_FLOP[first_probe[k]]) : "");
      if (errors[k] != 0 || probe_errors[k] != 0 || probe_samples[k] == 0 || one_length != flops[k]
          || zero_length != flops[k]) begin
        failed++;
        $error("chain %0d does not shift as the chain report and netlist say", k);
      end
    end
    $display("%0d chains, %0d shift cycles of 10 ns, %0d probed flops", CHAINS, total_cycles, PROBES);
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
