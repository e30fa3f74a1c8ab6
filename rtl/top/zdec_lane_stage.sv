// Staging registers and scan lockup latches of one lane, placed in the lane's notch.
module zdec_lane_stage #(
  parameter bit SCAN_JOIN = 1'b0   // chains arrive from the facing upper lane
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bist_start_in,
  output logic       bist_done_out,
  output logic [6:0] bist_fail_out,

  output logic       lane_rst_n,
  output logic       lane_bist_start,
  input  logic       lane_bist_done,
  input  logic [6:0] lane_bist_fail,

  input  logic [7:0] scan_in,
  output logic [7:0] lane_scan_in
);

  // RESET
  always_ff @(posedge clk) begin
    lane_rst_n <= rst_n;
  end

  // BIST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_bist_start <= 1'b0;
      bist_done_out <= 1'b0;
    end else begin
      lane_bist_start <= bist_start_in;
      bist_done_out <= lane_bist_done;
    end
  end

  always_ff @(posedge clk) begin
    bist_fail_out <= lane_bist_fail;
  end

  // SCAN
  // A chain from the facing upper lane passes a lockup latch here. The latch closes on the rising edge, so
  // it holds the bit for this lane's first flop against the skew between the two lanes' clock trees.
  if (SCAN_JOIN) begin : g_scan_join
    for (genvar k = 0; k < 8; k++) begin : g_chain
      lockup_latch scan_lockup (
        .clk (clk),
        .d   (scan_in[k]),
        .q   (lane_scan_in[k])
      );
    end
  end else begin : g_scan_direct
    assign lane_scan_in = scan_in;
  end

endmodule
