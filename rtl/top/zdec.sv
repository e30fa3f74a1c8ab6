// Zstandard page decompressor with its dispatcher, page collector, spine, registers, TAP and decode lanes.
module zdec #(
  parameter int LANES = 6
) (
  // PAGE INPUT
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // PAGE OUTPUT
  output logic [127:0] m_axis_tdata,
  output logic [0:0]   m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // REGISTERS
  input  logic         axil_clk,
  input  logic         axil_rst_n,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // TAP
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // CORE CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // SCAN
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [4*LANES+3:0] scan_in,
  output logic [4*LANES+3:0] scan_out
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int POCKETS = (LANES + 1) / 2;
  localparam int MIDDLE = (POCKETS - 1) / 2;   // pocket of the registers, TAP and BIST sequencer

  // RESETS
  // The core reset is synchronized in every spine stage, for that pocket's units.
  logic [POCKETS-1:0] pocket_rst_n;
  logic               axil_reset_n;

  reset_sync u_axil_reset (
    .clk       (axil_clk),
    .rst_n_in  (axil_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axil_reset_n)
  );

  // SCAN
  // Chain k of upper lane 2p+1 and chain k of lower lane 2p run from scan_in[8p + k] to scan_out[8p + k]
  // through a lockup latch in the lower lane's stage. The top's own chains, on the ports above those, are
  // stitched after placement, so the RTL ties their outputs low.
  localparam int JOINED = 8 * (LANES / 2);

  logic [8*LANES-1:0] lane_scan_out;
  logic               unused_scan;

  assign scan_out[4*LANES+3:JOINED] = '0;
  assign unused_scan = ^scan_in[4*LANES+3:JOINED];

  // DISPATCHER
  logic [LANES-1:0]     lane_enable;
  logic [LANES-1:0]     lane_hold;
  logic [LANES-1:0]     lane_busy;
  logic [LANES-1:0]     lane_idle;
  logic                 frame_received;

  logic                 order_bus_valid [POCKETS+1];
  logic [LANE_BITS-1:0] order_bus_lane [POCKETS+1];
  logic                 page_end_bus_valid [POCKETS+1];
  logic [LANE_BITS-1:0] page_end_bus_lane [POCKETS+1];

  logic [LANES-1:0]     frame_bus_valid [POCKETS+1];
  logic                 frame_bus_ready [POCKETS+1];
  logic [72:0]          frame_bus_data [POCKETS+1];

  // DISPATCHER RELEASE
  // The dispatcher leaves reset four cycles after its own pocket, so that the other pockets, which may see
  // the pin's release up to four edges later, are running before its first order entry or frame beat
  // reaches them. Assertion still acts at once.
  logic [3:0] dispatch_release;
  logic       dispatch_rst_n;

  always_ff @(posedge clk) begin
    if (!pocket_rst_n[0])
      dispatch_release <= '0;
    else
      dispatch_release <= {dispatch_release[2:0], 1'b1};
  end

  assign dispatch_rst_n = pocket_rst_n[0] && dispatch_release[3];

  zdec_dispatch #(
    .LANES     (LANES),
    .LANE_BITS (LANE_BITS)
  ) u_dispatch (
    .clk            (clk),
    .rst_n          (dispatch_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .lane_enable    (lane_enable),
    .lane_hold      (lane_hold),
    .page_end       (page_end_bus_valid[0]),
    .page_end_lane  (page_end_bus_lane[0]),
    .lane_busy      (lane_busy),
    .lane_idle      (lane_idle),
    .frame_valid    (frame_bus_valid[0]),
    .frame_ready    (frame_bus_ready[0]),
    .frame_data     (frame_bus_data[0]),
    .order_push      (order_bus_valid[0]),
    .order_push_lane (order_bus_lane[0]),
    .frame_received  (frame_received)
  );

  // SPINE
  // Pocket p serves lanes 2p and 2p+1. Both buses and the order entries run from the west pocket to
  // the east pocket. The grants run back from the collector in the east, and the page ends from the
  // pocket whose lane sent the page.
  logic                 page_bus_valid [POCKETS+1];
  logic                 page_bus_ready [POCKETS+1];
  logic [129:0]         page_bus_data [POCKETS+1];
  logic [LANES-1:0]     grant_bus [POCKETS+1];

  logic [2*POCKETS-1:0]   link_valid;
  logic [2*POCKETS-1:0]   link_ready;
  logic [72:0]            link_data [POCKETS];
  logic [2*POCKETS-1:0]   lane_page_valid;
  logic [2*POCKETS-1:0]   lane_page_ready;
  logic [260*POCKETS-1:0] lane_page_data;

  assign page_bus_valid[0] = 1'b0;
  assign page_bus_data[0] = '0;
  assign frame_bus_ready[POCKETS] = 1'b0;
  assign page_end_bus_valid[POCKETS] = 1'b0;
  assign page_end_bus_lane[POCKETS] = '0;

  for (genvar p = 0; p < POCKETS; p++) begin : g_pocket
    zdec_spine_stage #(
      .LANES      (LANES),
      .LANE_BITS  (LANE_BITS),
      .FIRST_LANE (2*p)
    ) u_spine_stage (
      .clk             (clk),
      .rst_n_in        (rst_n),
      .test_mode       (test_mode),
      .pocket_rst_n    (pocket_rst_n[p]),
      .frame_in_valid  (frame_bus_valid[p]),
      .frame_in_ready  (frame_bus_ready[p]),
      .frame_in_data   (frame_bus_data[p]),
      .frame_out_valid (frame_bus_valid[p+1]),
      .frame_out_ready (frame_bus_ready[p+1]),
      .frame_out_data  (frame_bus_data[p+1]),
      .page_in_valid   (page_bus_valid[p]),
      .page_in_ready   (page_bus_ready[p]),
      .page_in_data    (page_bus_data[p]),
      .page_out_valid  (page_bus_valid[p+1]),
      .page_out_ready  (page_bus_ready[p+1]),
      .page_out_data   (page_bus_data[p+1]),
      .grant_in        (grant_bus[p+1]),
      .grant_out       (grant_bus[p]),
      .order_in_valid     (order_bus_valid[p]),
      .order_in_lane      (order_bus_lane[p]),
      .order_out_valid    (order_bus_valid[p+1]),
      .order_out_lane     (order_bus_lane[p+1]),
      .page_end_in_valid  (page_end_bus_valid[p+1]),
      .page_end_in_lane   (page_end_bus_lane[p+1]),
      .page_end_out_valid (page_end_bus_valid[p]),
      .page_end_out_lane  (page_end_bus_lane[p]),
      .link_valid      (link_valid[2*p +: 2]),
      .link_ready      (link_ready[2*p +: 2]),
      .link_data       (link_data[p]),
      .lane_page_valid (lane_page_valid[2*p +: 2]),
      .lane_page_ready (lane_page_ready[2*p +: 2]),
      .lane_page_data  (lane_page_data[260*p +: 260])
    );
  end

  // COLLECTOR
  logic             page_sent;
  logic             error_page_sent;
  logic [LANES-1:0] lane_page_sent;

  zdec_collect #(
    .LANES     (LANES),
    .LANE_BITS (LANE_BITS)
  ) u_collect (
    .clk             (clk),
    .rst_n           (pocket_rst_n[POCKETS-1]),
    .order_push      (order_bus_valid[POCKETS]),
    .order_push_lane (order_bus_lane[POCKETS]),
    .page_valid      (page_bus_valid[POCKETS]),
    .page_ready      (page_bus_ready[POCKETS]),
    .page_data       (page_bus_data[POCKETS]),
    .grant           (grant_bus[POCKETS]),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .page_sent       (page_sent),
    .error_page_sent (error_page_sent),
    .lane_page_sent  (lane_page_sent)
  );

  // LANES
  logic [LANES-1:0]   lane_bist_start;
  logic [LANES-1:0]   lane_bist_done;
  logic [7*LANES-1:0] lane_bist_fail;
  logic [LANES-1:0]   gathered_done;
  logic [7*LANES-1:0] gathered_fail;

  for (genvar i = 0; i < 2*POCKETS; i++) begin : g_lane
    if (i < LANES) begin : g_present
      logic       lane_rst_n;
      logic       bist_start;
      logic       bist_done;
      logic [6:0] bist_fail;
      logic [7:0] stage_scan_in;
      logic [7:0] lane_scan_in;

      // Scan chain entry
      // A lane without a facing partner keeps its chains off the ports.
      if (i % 2 == 1) begin : g_scan_upper
        assign stage_scan_in = scan_in[8*(i/2) +: 8];
      end else if (i + 1 < LANES) begin : g_scan_lower
        assign stage_scan_in = lane_scan_out[8*(i+1) +: 8];
        assign scan_out[8*(i/2) +: 8] = lane_scan_out[8*i +: 8];
      end else begin : g_scan_alone
        assign stage_scan_in = 8'd0;
      end

      // Both links run straight between the spine stage and the lane. Each side drives them from a
      // register and takes them into one, so they need no staging register of their own.
      zdec_lane_stage #(
        .SCAN_JOIN (i % 2 == 0 && i + 1 < LANES)
      ) u_lane_stage (
        .clk             (clk),
        .rst_n           (pocket_rst_n[i/2]),
        .bist_start_in   (lane_bist_start[i]),
        .bist_done_out   (lane_bist_done[i]),
        .bist_fail_out   (lane_bist_fail[7*i +: 7]),
        .lane_rst_n      (lane_rst_n),
        .lane_bist_start (bist_start),
        .lane_bist_done  (bist_done),
        .lane_bist_fail  (bist_fail),
        .scan_in         (stage_scan_in),
        .lane_scan_in    (lane_scan_in)
      );

      // BIST status gather
      // A second register between the lane stage and the BIST sequencer, placed on the way between the
      // pockets, so that neither part of the path spans a whole hop. It needs no reset, because the lane
      // stage clears done in the first edge of a core reset and the reset lasts longer than that.
      always_ff @(posedge clk) begin
        gathered_done[i] <= lane_bist_done[i];
        gathered_fail[7*i +: 7] <= lane_bist_fail[7*i +: 7];
      end

      zdec_lane u_lane (
        .clk        (clk),
        .rst_n      (lane_rst_n),
        .in_data    (link_data[i/2][63:0]),
        .in_keep    (link_data[i/2][71:64]),
        .in_last    (link_data[i/2][72]),
        .in_valid   (link_valid[i]),
        .in_ready   (link_ready[i]),
        .out_data   (lane_page_data[130*i +: 128]),
        .out_error  (lane_page_data[130*i+128]),
        .out_last   (lane_page_data[130*i+129]),
        .out_valid  (lane_page_valid[i]),
        .out_ready  (lane_page_ready[i]),
        .bist_start (bist_start),
        .bist_done  (bist_done),
        .bist_fail  (bist_fail),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (lane_scan_in),
        .scan_out   (lane_scan_out[8*i +: 8])
      );
    end else begin : g_absent
      assign link_ready[i] = 1'b0;
      assign lane_page_valid[i] = 1'b0;
      assign lane_page_data[130*i +: 130] = '0;
    end
  end

  // MEMORY BIST
  logic        bist_request;
  logic [7:0]  bist_lane_mask;
  logic [72:0] bist_status;
  logic        unused_bist_mask;

  // The TAP keeps a mask bit for eight lanes whatever the lane count.
  assign unused_bist_mask = ^bist_lane_mask;

  zdec_mbist #(
    .LANES (LANES)
  ) u_mbist (
    .clk          (clk),
    .rst_n        (pocket_rst_n[MIDDLE]),
    .request      (bist_request),
    .request_mask (bist_lane_mask[LANES-1:0]),
    .lane_idle    (lane_idle),
    .lane_done    (gathered_done),
    .lane_fail    (gathered_fail),
    .lane_start   (lane_bist_start),
    .lane_hold    (lane_hold),
    .status       (bist_status)
  );

  zdec_tap u_tap (
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .bist_request   (bist_request),
    .bist_lane_mask (bist_lane_mask),
    .bist_status    (bist_status)
  );

  // REGISTERS
  logic [2*(LANES+3)-1:0] event_count;
  logic                   unused_axil;

  zdec_event_count #(
    .EVENTS (LANES + 3)
  ) u_event_count (
    .clk         (clk),
    .clear_n     (axil_reset_n),
    .event_pulse ({lane_page_sent, error_page_sent, page_sent, frame_received}),
    .event_count (event_count)
  );

  zdec_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk            (axil_clk),
    .rst_n          (axil_reset_n),
    .s_axil_awaddr  (s_axil_awaddr[11:2]),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr[11:2]),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .lane_enable    (lane_enable),
    .lane_busy      (lane_busy),
    .lane_bist_hold (lane_hold),
    .event_count    (event_count)
  );

  // Byte offsets and protection attributes are not decoded.
  assign unused_axil = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0], s_axil_awprot, s_axil_arprot};

endmodule
