// Frame dispatcher that narrows the input stream to 64 bits and sends each frame whole to the next free lane.
module zdec_dispatch #(
  parameter int LANES = 6,
  parameter int LANE_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // PAGE INPUT STREAM
  input  logic [127:0]         s_axis_tdata,
  input  logic [15:0]          s_axis_tkeep,
  input  logic                 s_axis_tlast,
  input  logic                 s_axis_tvalid,
  output logic                 s_axis_tready,

  // LANE STATE
  input  logic [LANES-1:0]     lane_enable,
  input  logic [LANES-1:0]     lane_hold,
  input  logic                 page_end,       // a page has left its lane, along the spine
  input  logic [LANE_BITS-1:0] page_end_lane,
  output logic [LANES-1:0]     lane_busy,
  output logic [LANES-1:0]     lane_idle,

  // FRAME BUS
  output logic [LANES-1:0]     frame_valid,
  input  logic                 frame_ready,
  output logic [72:0]          frame_data,

  // ORDER ENTRIES, TO THE COLLECTOR ALONG THE SPINE
  output logic                 order_push,
  output logic [LANE_BITS-1:0] order_push_lane,

  output logic                 frame_received
);

  // INPUT SLICE
  logic         beat_valid;
  logic         beat_pop;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic         beat_last;
  logic         slice_ready;

  skid_buffer #(.WIDTH(145)) u_in_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (s_axis_tvalid),
    .in_ready  (slice_ready),
    .in_data   ({s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
    .out_valid (beat_valid),
    .out_ready (beat_pop),
    .out_data  ({beat_last, beat_keep, beat_data})
  );

  assign s_axis_tready = slice_ready && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      frame_received <= 1'b0;
    else
      frame_received <= s_axis_tvalid && s_axis_tready && s_axis_tlast;
  end

  // GEARBOX
  // A last beat with no byte above byte 7 goes out as one half, any other beat as two.
  logic        upper_half;
  logic        single_half;
  logic        half_last;
  logic [63:0] half_data;
  logic [7:0]  half_keep;

  assign single_half = beat_last && (beat_keep[15:8] == 8'd0);
  assign half_last = beat_last && (upper_half || single_half);
  assign half_data = upper_half ? beat_data[127:64] : beat_data[63:0];

  always_comb begin
    if (!beat_last)
      half_keep = 8'hFF;
    else if (upper_half)
      half_keep = beat_keep[15:8];
    else if (single_half)
      half_keep = beat_keep[7:0];
    else
      half_keep = 8'hFF;
  end

  // LANE CHOICE
  // The choice is registered and dropped for one cycle after each frame start, so the next one
  // sees the counts and pointer that include that start. A BIST hold rising after the choice does
  // not stop the frame, because the sequencer counts a pending choice as a frame held by the lane.
  logic [1:0]           outstanding [LANES];
  logic [LANES-1:0]     eligible;
  logic                 choice_valid;
  logic [LANE_BITS-1:0] choice;
  logic                 next_valid;
  logic [LANE_BITS-1:0] next_lane;
  logic [LANE_BITS-1:0] last_lane;

  for (genvar i = 0; i < LANES; i++) begin : g_eligible
    assign eligible[i] = lane_enable[i] && !lane_hold[i] && (outstanding[i] != 2'd2);
  end

  logic [2*LANES-1:0] eligible_rotated;

  assign eligible_rotated = {eligible, eligible} >> (int'(last_lane) + 1);

  always_comb begin
    next_valid = 1'b0;
    next_lane = '0;
    for (int step = LANES - 1; step >= 0; step--) begin
      if (eligible_rotated[step]) begin
        next_valid = 1'b1;
        next_lane = LANE_BITS'((int'(last_lane) + 1 + step) % LANES);
      end
    end
  end

  // FRAME SEND
  logic                 in_frame;
  logic [LANE_BITS-1:0] target;
  logic                 send_ok;
  logic [LANE_BITS-1:0] send_lane;
  logic                 send;
  logic                 frame_start;

  assign send_ok = beat_valid && (in_frame || choice_valid);
  assign send_lane = in_frame ? target : choice;
  assign send = send_ok && frame_ready;
  assign frame_start = send && !in_frame;
  assign beat_pop = send && (upper_half || single_half);

  for (genvar i = 0; i < LANES; i++) begin : g_frame_valid
    assign frame_valid[i] = send_ok && (send_lane == LANE_BITS'(i));
  end

  assign frame_data = {half_last, half_keep, half_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_half <= 1'b0;
      in_frame <= 1'b0;
      choice_valid <= 1'b0;
      last_lane <= LANE_BITS'(LANES - 1);
    end else begin
      if (send)
        upper_half <= !upper_half && !single_half;

      if (send && half_last)
        in_frame <= 1'b0;
      else if (frame_start)
        in_frame <= 1'b1;

      if (frame_start) begin
        last_lane <= choice;
        choice_valid <= 1'b0;
      end else begin
        choice_valid <= next_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start)
      target <= choice;
    if (!frame_start)
      choice <= next_lane;
  end

  // ORDER ENTRIES
  // The order queue sits with the collector, and each frame start travels there along the spine.
  always_ff @(posedge clk) begin
    if (!rst_n)
      order_push <= 1'b0;
    else
      order_push <= frame_start;
  end

  always_ff @(posedge clk) begin
    order_push_lane <= choice;
  end

  // OUTSTANDING FRAMES
  // A lane holds at most two frames, from the frame's first beat until its page's last beat has left
  // the lane. The count covers the frame from its start here until the page end arrives along the
  // spine, which only delays a choice.
  logic [LANES-1:0] idle_next;

  for (genvar i = 0; i < LANES; i++) begin : g_outstanding
    logic add;
    logic remove;

    assign add = frame_start && (choice == LANE_BITS'(i));
    assign remove = page_end && (page_end_lane == LANE_BITS'(i));

    always_ff @(posedge clk) begin
      if (!rst_n)
        outstanding[i] <= 2'd0;
      else if (add && !remove)
        outstanding[i] <= outstanding[i] + 2'd1;
      else if (remove && !add)
        outstanding[i] <= outstanding[i] - 2'd1;
    end

    assign lane_busy[i] = (outstanding[i] != 2'd0) || (in_frame && target == LANE_BITS'(i));

    assign idle_next[i] = (outstanding[i] == 2'd0) && !(in_frame && target == LANE_BITS'(i))
                          && !(choice_valid && choice == LANE_BITS'(i));
  end

  // The BIST sequencer sits in another pocket, so idle leaves here from a register. The sequencer takes it
  // from the hold's second cycle on, when it covers every choice of the lane. A held lane is never chosen
  // again, so from then on its idle can only rise.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_idle <= '0;
    else
      lane_idle <= idle_next;
  end

endmodule
