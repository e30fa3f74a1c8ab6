// Scan shift of every chain of a lane netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  // DUT
  logic              clk;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  zdec_lane dut (
    .clk        (clk),
    .rst_n      (1'b1),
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

  // SHIFT MODE
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
  end

  scan_flush #(.CHAINS(CHAINS)) u_flush (
    .shift_clock (clk),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
