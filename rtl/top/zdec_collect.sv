// Page collector that grants the lane at the head of the order queue and forwards its page to the output stream.
module zdec_collect #(
  parameter int LANES = 6,
  parameter int LANE_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // ORDER ENTRIES, FROM THE DISPATCHER ALONG THE SPINE
  input  logic                 order_push,
  input  logic [LANE_BITS-1:0] order_push_lane,

  // PAGE BUS AND GRANTS
  input  logic                 page_valid,
  output logic                 page_ready,
  input  logic [129:0]         page_data,      // {last, error, data[127:0]}
  output logic [LANES-1:0]     grant,

  // PAGE OUTPUT STREAM
  output logic [127:0]         m_axis_tdata,
  output logic [0:0]           m_axis_tuser,
  output logic                 m_axis_tlast,
  output logic                 m_axis_tvalid,
  input  logic                 m_axis_tready,

  // PAGE EVENTS
  output logic                 page_sent,      // the last beat of a page has left on the stream
  output logic                 error_page_sent,
  output logic [LANES-1:0]     lane_page_sent
);

  // ORDER QUEUE
  // The head entry stays in the queue until its page has passed. The dispatcher lets each lane hold
  // two frames, counted until the page leaves the lane, and at most one page is on its way from a lane
  // to here, so the queue never holds more than 2 * LANES + 1 entries.
  localparam int ORDER_DEPTH = 2 ** $clog2(2 * LANES + 1);

  logic                 order_valid;
  logic [LANE_BITS-1:0] order_lane;
  logic                 order_pop;
  logic                 order_full;

  zdec_order_fifo #(
    .DEPTH (ORDER_DEPTH),
    .WIDTH (LANE_BITS)
  ) u_order_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (order_push),
    .push_data (order_push_lane),
    .full      (order_full),
    .pop       (order_pop),
    .out_valid (order_valid),
    .out_data  (order_lane)
  );

  assert property (@(posedge clk) disable iff (!rst_n) !(order_push && order_full));

  // HEAD OF THE ORDER QUEUE
  logic                 forwarding;
  logic [LANE_BITS-1:0] current_lane;
  logic [7:0]           beat_count;
  logic                 take;
  logic                 beat_fire;
  logic                 slice_ready;
  logic                 page_done;

  // The head entry is popped with the registered page end, and the next grant waits for the
  // queue to show its new head.
  assign take = !forwarding && !page_done && order_valid;
  assign order_pop = page_done;
  assign page_ready = forwarding && slice_ready;
  assign beat_fire = page_valid && page_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forwarding <= 1'b0;
      grant <= '0;
      page_done <= 1'b0;
    end else begin
      grant <= '0;
      page_done <= 1'b0;
      if (take) begin
        forwarding <= 1'b1;
        grant[order_lane] <= 1'b1;
      end else if (beat_fire && beat_count == 8'd255) begin
        forwarding <= 1'b0;
        page_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      current_lane <= order_lane;
      beat_count <= 8'd0;
    end else if (beat_fire) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  // OUTPUT SLICE
  // The lane number travels with each beat so that the page counters follow the stream port.
  logic                 out_valid;
  logic                 out_last;
  logic                 out_error;
  logic                 out_fire;
  logic [LANE_BITS-1:0] out_lane;

  skid_buffer #(.WIDTH(LANE_BITS+130)) u_out_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (beat_fire),
    .in_ready  (slice_ready),
    .in_data   ({current_lane, beat_count == 8'd255, page_data[128:0]}),
    .out_valid (out_valid),
    .out_ready (m_axis_tready),
    .out_data  ({out_lane, out_last, out_error, m_axis_tdata})
  );

  // The slice data has no reset, so the flags are qualified to keep them known between pages.
  assign m_axis_tvalid = out_valid && rst_n;
  assign m_axis_tlast = out_valid && out_last;
  assign m_axis_tuser[0] = out_valid && out_error;

  // The page ends by the beat count. The lane's own last flag releases its grant in the spine,
  // so the two must agree.
  assert property (@(posedge clk) disable iff (!rst_n) beat_fire |-> (page_data[129] == (beat_count == 8'd255)));

  // PAGE EVENTS
  assign out_fire = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_sent <= 1'b0;
      error_page_sent <= 1'b0;
      lane_page_sent <= '0;
    end else begin
      page_sent <= out_fire;
      error_page_sent <= out_fire && m_axis_tuser[0];
      for (int i = 0; i < LANES; i++)
        lane_page_sent[i] <= out_fire && (out_lane == LANE_BITS'(i));
    end
  end

endmodule
