// Scan shift of every chain of the top netlist, through the lane netlists.
`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  // DUT
  logic              shift_clock;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  zdec dut (
    .s_axis_tdata   (128'd0),
    .s_axis_tkeep   (16'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tuser   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .axil_clk       (shift_clock),
    .axil_rst_n     (1'b1),
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .tck            (1'b0),
    .trst_n         (1'b0),
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (),
    .clk            (shift_clock),
    .rst_n          (1'b1),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT MODE
  // Both core clocks run at the shift rate with their rising edges together, as in the shift constraints,
  // so a chain passes from clk to axil_clk through its lockup latch without a lost or doubled bit. The TAP
  // is held in reset, because its flops are off the chains.
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
  end

  scan_flush #(.CHAINS(CHAINS)) u_flush (
    .shift_clock (shift_clock),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
