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

  assign rst_n_out = test_mode ? rst_n_in : sync;

endmodule
