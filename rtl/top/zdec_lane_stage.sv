// Staging registers for the reset and BIST signals of one lane, placed in the lane's notch.
module zdec_lane_stage (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bist_start_in,
  output logic       bist_done_out,
  output logic [6:0] bist_fail_out,

  output logic       lane_rst_n,
  output logic       lane_bist_start,
  input  logic       lane_bist_done,
  input  logic [6:0] lane_bist_fail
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

endmodule
