// Reset synchronizer: asserts at once, releases after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,     // the tester drives the reset pin directly
  output logic rst_n_out
);

  logic meta;
  logic sync;

  // Not on a scan chain: the kit's scan flops have no asynchronous reset.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end
  end

  // TEST BYPASS
  // Built of the kit's cells because synthesis maps a written choice here with the redundant term
  // rst_n_in & sync, which keeps the pin's path alive when test_mode is held low.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_bypass_select (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (test_mode_n),
    .B2 (sync),
    .Y  (rst_n_out)
  );

endmodule
