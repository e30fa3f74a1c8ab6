// Starts the top from X and checks its control outputs after all three resets at their minimum lengths.
`timescale 1ns/1ps

module reset_x_top_tb;

  localparam real CLK_HALF = 0.625;       // 1.25 ns core clock
  localparam real AXIL_HALF = 1.25;       // core clock divided by two, rising edges aligned
  localparam real TCK_HALF = 10.0;        // 20 ns TAP clock
  localparam real TCK_PHASE = 3.3;        // TCK is asynchronous, so its edges fall between the core edges
  localparam int CORE_RESET_CYCLES = 8;   // rst_n minimum, clk cycles
  localparam int AXIL_RESET_CYCLES = 4;   // axil_rst_n minimum, axil_clk cycles
  localparam real TAP_RESET_NS = 20.0;    // trst_n minimum
  localparam int KNOWN_AFTER = 0;         // cycles of each clock after its release before its check starts
  localparam int IDLE_CYCLES = 2000;      // core clock cycles after the last release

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

  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  wire          s_axis_tready;
  wire  [127:0] m_axis_tdata;
  wire  [0:0]   m_axis_tuser;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready;

  logic [11:0]  s_axil_awaddr;
  logic [2:0]   s_axil_awprot;
  logic         s_axil_awvalid;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic [2:0]   s_axil_arprot;
  logic         s_axil_arvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready;

  logic         test_mode;
  logic         scan_en;

  // The scan ports are tied without a width, since their width follows the lane count.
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

  // CONTROL OUTPUTS
  // One group per reset. Data outputs are left out, since they may be unknown while their valid is low.
  localparam int OUTPUTS = 10;
  wire [OUTPUTS-1:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser[0],
                                s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                                tdo};
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser[0]",
                             "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                             "s_axil_rvalid", "tdo"};
  int group [OUTPUTS] = '{0, 0, 0, 0, 1, 1, 1, 1, 1, 2};
  string group_names [3] = '{"core", "registers", "TAP"};

  int unknown [OUTPUTS] = '{default: 0};
  int first_known [OUTPUTS] = '{default: 1 << 30};
  int samples [3] = '{default: 0};
  int cycles [3] = '{-CORE_RESET_CYCLES, -AXIL_RESET_CYCLES, 0};   // rising edges since the last in reset
  bit released [3] = '{default: 1'b0};
  bit running = 1'b1;
  int failed;

  always @(posedge clk)
    cycles[0] <= cycles[0] + 1;

  always @(posedge axil_clk)
    cycles[1] <= cycles[1] + 1;

  always @(posedge tck)
    if (released[2])
      cycles[2] <= cycles[2] + 1;

  // Each group is sampled just before every edge of its own clock, from KNOWN_AFTER of its cycles after
  // its own release on.
  task automatic sample(input int which);
    if (!running)
      return;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (group[i] != which)
        continue;
      if (first_known[i] == (1 << 30) && released[which] && !$isunknown(control[OUTPUTS - 1 - i]))
        first_known[i] = cycles[which];
      if (released[which] && cycles[which] >= KNOWN_AFTER && $isunknown(control[OUTPUTS - 1 - i])) begin
        if (unknown[i] == 0)
          $display("%t: %s is %b", $realtime, names[i], control[OUTPUTS - 1 - i]);
        unknown[i]++;
      end
    end
    if (released[which] && cycles[which] >= KNOWN_AFTER)
      samples[which]++;
  endtask

  always @(clk) begin
    #(CLK_HALF - 0.05);
    sample(0);
  end

  always @(axil_clk) begin
    #(AXIL_HALF - 0.05);
    sample(1);
  end

  always @(tck) begin
    #(TCK_HALF - 0.05);
    sample(2);
  end

  // RESETS
  // Each reset is low from time 0 across exactly its minimum number of its clock's rising edges, and is
  // released half a cycle after the last. The TAP reset is released while tms is high.
  initial begin
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES)
      @(posedge clk);
    @(negedge clk);
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)
      $error("s_axis_tready %b and m_axis_tvalid %b at the end of the core reset, both must be 0",
             s_axis_tready, m_axis_tvalid);
    rst_n = 1'b1;
    released[0] = 1'b1;
  end

  initial begin
    axil_rst_n = 1'b0;
    repeat (AXIL_RESET_CYCLES)
      @(posedge axil_clk);
    @(negedge axil_clk);
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
        s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
      $error("an AXI4-Lite ready or valid is not 0 at the end of its reset");
    axil_rst_n = 1'b1;
    released[1] = 1'b1;
  end

  initial begin
    trst_n = 1'b0;
    #TAP_RESET_NS;
    trst_n = 1'b1;
    released[2] = 1'b1;
  end

  // STIMULUS
  // Inputs that carry data are X while their valid is low, so that none of them can leak into control.
  initial begin
    s_axis_tdata = 'x;
    s_axis_tkeep = 'x;
    s_axis_tlast = 1'bx;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = 'x;
    s_axil_awprot = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = 'x;
    s_axil_arprot = 'x;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    tms = 1'b1;
    tdi = 1'bx;
    test_mode = 1'b0;
    scan_en = 1'b0;

    wait (released[0] && released[1] && released[2]);

    // Downstream and the register master stall now and then, so each output sees both states of its ready.
    for (int c = 0; c < IDLE_CYCLES; c++) begin
      @(negedge clk);
      m_axis_tready = (c % 64) < 40;
      s_axil_bready = (c % 48) < 30;
      s_axil_rready = (c % 40) < 24;
    end
    running = 1'b0;

    // RESULTS
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      $display("%s first known in cycle %s, unknown in %0d of %0d samples", names[i],
               first_known[i] == (1 << 30) ? "never" : $sformatf("%0d", first_known[i]), unknown[i],
               samples[group[i]]);
      if (unknown[i] != 0) begin
        failed++;
        $error("%s is unknown after the reset", names[i]);
      end
    end
    $display("resets %0d clk, %0d axil_clk cycles and %0.0f ns, each checked from %0d of its cycles after its release, %0d clk cycles idle",
             CORE_RESET_CYCLES, AXIL_RESET_CYCLES, TAP_RESET_NS, KNOWN_AFTER, IDLE_CYCLES);
    if (failed == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d control outputs unknown", failed);
    $finish;
  end

endmodule
