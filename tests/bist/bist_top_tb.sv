// Runs memory BIST on every lane of the top through the TAP alone and prints the pass or fail of each macro.
`timescale 1ns/1ps

module bist_top_tb #(
  parameter int WATCHDOG_CYCLES = 12000    // clk cycles from the start request to the end of the session
);

  localparam real CLK_HALF = 0.625;         // 1.25 ns core clock
  localparam real AXIL_HALF = 1.25;         // core clock divided by two, rising edges aligned
  localparam real TCK_HALF = 10.0;          // 20 ns TAP clock
  localparam real TCK_PHASE = 3.3;          // TCK is asynchronous, so its edges fall between the core edges
  localparam int CORE_RESET_CYCLES = 8;     // rst_n minimum, clk cycles
  localparam int AXIL_RESET_CYCLES = 4;     // axil_rst_n minimum, axil_clk cycles
  localparam real TAP_RESET_NS = 20.0;      // trst_n minimum
  localparam int LANES = 6;
  localparam int MACROS = 7;
  localparam int STATUS_BITS = 73;
  localparam logic [7:0] LANE_MASK = 8'((1 << LANES) - 1);
  localparam logic [31:0] IDCODE_VALUE = 32'h1ADE_C001;

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  string macro_names [MACROS] = '{"u_frame_ram", "u_huff_ram", "u_lit_ram", "u_hist_ram", "u_ll_ram",
                                  "u_ml_ram", "u_of_ram"};

  // DUT
  logic         clk;
  logic         rst_n;
  logic         axil_clk;
  logic         axil_rst_n;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  wire          tdo;

  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire  [0:0]   m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;

  logic [11:0]  s_axil_awaddr = '0;
  logic [2:0]   s_axil_awprot = '0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [11:0]  s_axil_araddr = '0;
  logic [2:0]   s_axil_arprot = '0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'b1;

  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;

  zdec dut (.*, .scan_in ('0), .scan_out ());

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #CLK_HALF clk = !clk;
  end

  initial begin
    axil_clk = 1'b0;
    forever #AXIL_HALF axil_clk = !axil_clk;
  end

  initial begin
    tck = 1'b0;
    #TCK_PHASE;
    forever #TCK_HALF tck = !tck;
  end

  // WATCHDOG
  bit started = 1'b0;
  int core_cycles = 0;

  always @(posedge clk)
    if (started) begin
      core_cycles <= core_cycles + 1;
      if (core_cycles == WATCHDOG_CYCLES) begin
        $display("BIST RUN FAIL: no result within %0d core cycles of the start request", WATCHDOG_CYCLES);
        $error("BIST watchdog");
        $finish;
      end
    end

  task automatic run_fail(input string reason);
    $display("BIST RUN FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // TAP ACCESS
  // TMS and TDI change on the falling edge of tck and TDO is sampled on the rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // From Run-Test/Idle through one IR or DR scan and back to Run-Test/Idle.
  task automatic tap_scan(input bit instruction, input int length, input logic [127:0] data_in,
                          output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [127:0] captured;
    tap_scan(1'b1, 4, {124'd0, code}, captured);
    if (captured[3:0] !== 4'b0001)
      run_fail($sformatf("instruction register captured %b, not 0001", captured[3:0]));
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic [127:0] captured;
    tap_scan(1'b0, STATUS_BITS, '0, captured);
    status = captured[STATUS_BITS-1:0];
    if ($isunknown(status))
      run_fail($sformatf("status bits unknown: %b", status));
  endtask

  function automatic logic [1:0] lane_state(input logic [STATUS_BITS-1:0] status, input int lane);
    return status[1+9*lane +: 2];
  endfunction

  function automatic logic [MACROS-1:0] lane_fail(input logic [STATUS_BITS-1:0] status, input int lane);
    return status[3+9*lane +: MACROS];
  endfunction

  function automatic bit all_in_state(input logic [STATUS_BITS-1:0] status, input logic [1:0] state);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_state(status, lane) != state)
        return 1'b0;
    return 1'b1;
  endfunction

  // Polls until two captures in a row agree and show every lane in the given state, and notes the lanes
  // seen running on the way.
  task automatic wait_status(input logic [1:0] state, output logic [STATUS_BITS-1:0] status, output int polls,
                             output logic [LANES-1:0] running);
    logic [STATUS_BITS-1:0] previous;
    bit have_previous = 1'b0;
    polls = 0;
    running = '0;
    forever begin
      read_status(status);
      polls++;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_state(status, lane) == 2'd2)
          running[lane] = 1'b1;
      if (have_previous && status === previous && all_in_state(status, state))
        return;
      previous = status;
      have_previous = 1'b1;
    end
  endtask

  // RESETS
  // Each reset is held for its minimum length. The TAP reset is released while tms is high.
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    axil_rst_n = 1'b0;
    repeat (AXIL_RESET_CYCLES)
      @(posedge axil_clk);
    @(negedge axil_clk);
    axil_rst_n = 1'b1;
  end

  // SESSION
  logic [127:0]           captured;
  logic [STATUS_BITS-1:0] status;
  logic [STATUS_BITS-1:0] result;
  logic                   unused_tdo;
  int                     polls;
  logic [LANES-1:0]       seen_running;
  int                     done_cycles;
  logic [MACROS-1:0]      lane_fails;
  int                     failures;

  initial begin
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b0;
    #TAP_RESET_NS;
    trst_n = 1'b1;

    // Test-Logic-Reset to Run-Test/Idle, then IDCODE, which the reset selects
    repeat (5)
      tap_step(1'b1, 1'b0, unused_tdo);
    tap_step(1'b0, 1'b0, unused_tdo);
    tap_scan(1'b0, 32, '0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      run_fail($sformatf("IDCODE read %h, not %h", captured[31:0], IDCODE_VALUE));
    $display("IDCODE %h", captured[31:0]);

    // Start with every lane masked
    load_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 9, {119'd0, LANE_MASK, 1'b1}, captured);
    if (captured[8:0] !== 9'd0)
      run_fail($sformatf("MBIST_CTRL captured %b before the first request, not 0", captured[8:0]));
    started = 1'b1;

    load_instruction(IR_MBIST_STATUS);
    wait_status(2'd3, result, polls, seen_running);
    done_cycles = core_cycles;
    $display("every lane done after %0d status reads, %0d core cycles after the start request", polls, done_cycles);
    if (seen_running !== '1)
      run_fail($sformatf("lanes %b were never seen running before done", ~seen_running));
    if (result[0] !== 1'b1)
      run_fail("the acknowledge bit is low while the request is high");
    if (result[STATUS_BITS-1:1+9*LANES] !== '0)
      run_fail($sformatf("status bits of absent lanes are %b, not 0", result[STATUS_BITS-1:1+9*LANES]));

    // Clear the request, so that the lanes leave BIST and keep their fail bits
    load_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 9, {119'd0, LANE_MASK, 1'b0}, captured);
    if (captured[8:0] !== {LANE_MASK, 1'b1})
      run_fail($sformatf("MBIST_CTRL captured %b, not the request loaded", captured[8:0]));
    load_instruction(IR_MBIST_STATUS);
    wait_status(2'd0, status, polls, seen_running);
    if (status[0] !== 1'b0)
      run_fail("the acknowledge bit stays high after the request fell");
    for (int lane = 0; lane < LANES; lane++)
      if (lane_fail(status, lane) !== lane_fail(result, lane))
        run_fail($sformatf("lane %0d fail bits changed from %b to %b when the request fell", lane,
                           lane_fail(result, lane), lane_fail(status, lane)));
    started = 1'b0;

    // BIST MAP
    failures = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_fails = lane_fail(result, lane);
      for (int macro = 0; macro < MACROS; macro++) begin
        $display("macro lane %0d bit %0d %s %s", lane, macro, macro_names[macro], lane_fails[macro] ? "FAIL" : "PASS");
        failures += lane_fails[macro];
      end
    end
    $display("session ended %0d core cycles after the start request", core_cycles);
    if (failures == 0)
      $display("BIST PASS: %0d of %0d macros pass", LANES * MACROS, LANES * MACROS);
    else begin
      $display("BIST FAIL: %0d of %0d macros fail", failures, LANES * MACROS);
      $error("BIST fails on %0d of %0d macros", failures, LANES * MACROS);
    end
    $finish;
  end

endmodule
