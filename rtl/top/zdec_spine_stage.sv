// Spine stage of one pocket, which registers the shared frame and page buses and serves the pocket's two lanes.
module zdec_spine_stage #(
  parameter int LANES = 6,
  parameter int LANE_BITS = 3,
  parameter int FIRST_LANE = 0           // the pocket serves lanes FIRST_LANE and FIRST_LANE + 1
) (
  input  logic               clk,
  input  logic               rst_n_in,         // core reset pin, asynchronous
  input  logic               test_mode,
  output logic               pocket_rst_n,     // synchronized, for every unit in the pocket

  // FRAME BUS, FROM THE WEST
  input  logic [LANES-1:0]   frame_in_valid,   // one bit for each lane, at most one set
  output logic               frame_in_ready,
  input  logic [72:0]        frame_in_data,

  // FRAME BUS, TO THE EAST
  output logic [LANES-1:0]   frame_out_valid,
  input  logic               frame_out_ready,
  output logic [72:0]        frame_out_data,

  // PAGE BUS, FROM THE WEST
  input  logic               page_in_valid,
  output logic               page_in_ready,
  input  logic [129:0]       page_in_data,

  // PAGE BUS, TO THE EAST
  output logic               page_out_valid,
  input  logic               page_out_ready,
  output logic [129:0]       page_out_data,

  // COLLECTOR GRANTS, FROM THE EAST AND TO THE WEST
  input  logic [LANES-1:0]   grant_in,
  output logic [LANES-1:0]   grant_out,

  // ORDER ENTRIES, FROM THE WEST AND TO THE EAST
  input  logic                 order_in_valid,
  input  logic [LANE_BITS-1:0] order_in_lane,
  output logic                 order_out_valid,
  output logic [LANE_BITS-1:0] order_out_lane,

  // PAGE ENDS, FROM THE EAST AND TO THE WEST
  // A page end is sent when the last beat of a page leaves its lane.
  input  logic                 page_end_in_valid,
  input  logic [LANE_BITS-1:0] page_end_in_lane,
  output logic                 page_end_out_valid,
  output logic [LANE_BITS-1:0] page_end_out_lane,

  // LOCAL LANES
  output logic [1:0]         link_valid,
  input  logic [1:0]         link_ready,
  output logic [72:0]        link_data,
  input  logic [1:0]         lane_page_valid,
  output logic [1:0]         lane_page_ready,
  input  logic [259:0]       lane_page_data
);

  // POCKET RESET
  // Each pocket synchronizes the pin itself, so that the reset reaches the pocket's units over a short
  // path and still asserts at once. Pockets may leave reset one cycle apart.
  logic rst_n;

  reset_sync u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  assign pocket_rst_n = rst_n;

  // FRAME BUS SLICE
  logic             frame_valid;
  logic             frame_ready;
  logic [LANES-1:0] frame_lanes;
  logic [LANES-1:0] local_lanes;
  logic [1:0]       frame_local;

  skid_buffer #(.WIDTH(LANES+73)) u_frame_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (|frame_in_valid),
    .in_ready  (frame_in_ready),
    .in_data   ({frame_in_valid, frame_in_data}),
    .out_valid (frame_valid),
    .out_ready (frame_ready),
    .out_data  ({frame_lanes, frame_out_data})
  );

  // FRAME ROUTING
  always_comb begin
    local_lanes = '0;
    for (int k = 0; k < 2; k++) begin
      if (FIRST_LANE + k < LANES)
        local_lanes[FIRST_LANE+k] = 1'b1;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_frame_local
    if (FIRST_LANE + k < LANES) begin : g_lane
      assign frame_local[k] = frame_lanes[FIRST_LANE+k];
    end else begin : g_none
      assign frame_local[k] = 1'b0;
    end
  end

  assign link_valid = frame_valid ? frame_local : 2'b00;
  assign link_data = frame_out_data;
  assign frame_out_valid = frame_valid ? (frame_lanes & ~local_lanes) : '0;

  always_comb begin
    if (frame_local[0])
      frame_ready = link_ready[0];
    else if (frame_local[1])
      frame_ready = link_ready[1];
    else
      frame_ready = frame_out_ready;
  end

  // GRANTS
  // A lane may drive the page bus only after the collector has granted it the page at the head of
  // the order queue. The grant is held here until the lane's last beat has entered the bus.
  logic [1:0] granted;
  logic [1:0] lane_fire;
  logic [1:0] grant_local;

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_out <= '0;
    else
      grant_out <= grant_in;
  end

  for (genvar k = 0; k < 2; k++) begin : g_grant_local
    if (FIRST_LANE + k < LANES) begin : g_lane
      assign grant_local[k] = grant_out[FIRST_LANE+k];
    end else begin : g_none
      assign grant_local[k] = 1'b0;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_granted
    always_ff @(posedge clk) begin
      if (!rst_n)
        granted[k] <= 1'b0;
      else if (grant_local[k])
        granted[k] <= 1'b1;
      else if (lane_fire[k] && lane_page_data[130*k+129])
        granted[k] <= 1'b0;
    end
  end

  // PAGE BUS MERGE
  // The collector grants the next page only after the last beat of the previous one has reached
  // it, so at most one lane holds a grant and a beat from the west never meets a local beat.
  logic         merge_valid;
  logic [129:0] merge_data;
  logic         merge_ready;

  assign page_in_ready = merge_ready;
  assign lane_page_ready[0] = granted[0] && merge_ready;
  assign lane_page_ready[1] = granted[1] && merge_ready;
  assign lane_fire = lane_page_valid & lane_page_ready;

  assert property (@(posedge clk) disable iff (!rst_n) !(granted[0] && granted[1]));
  assert property (@(posedge clk) disable iff (!rst_n) !(page_in_valid && (|lane_fire)));

  always_comb begin
    merge_valid = page_in_valid;
    merge_data = page_in_data;
    if (lane_fire[0]) begin
      merge_valid = 1'b1;
      merge_data = lane_page_data[129:0];
    end else if (lane_fire[1]) begin
      merge_valid = 1'b1;
      merge_data = lane_page_data[259:130];
    end
  end

  // ORDER ENTRIES AND PAGE ENDS
  // Neither path stalls, so one register a pocket is enough. Only one lane holds a grant, and the next
  // grant comes long after a page end has passed, so a local page end never meets one from the east.
  logic [1:0]           lane_page_end;
  logic [LANE_BITS-1:0] local_end_lane;

  assign lane_page_end[0] = lane_fire[0] && lane_page_data[129];
  assign lane_page_end[1] = lane_fire[1] && lane_page_data[259];
  assign local_end_lane = lane_page_end[1] ? LANE_BITS'(FIRST_LANE + 1) : LANE_BITS'(FIRST_LANE);

  assert property (@(posedge clk) disable iff (!rst_n) !(page_end_in_valid && (|lane_page_end)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_out_valid <= 1'b0;
      page_end_out_valid <= 1'b0;
    end else begin
      order_out_valid <= order_in_valid;
      page_end_out_valid <= page_end_in_valid || (|lane_page_end);
    end
  end

  always_ff @(posedge clk) begin
    order_out_lane <= order_in_lane;
    page_end_out_lane <= (|lane_page_end) ? local_end_lane : page_end_in_lane;
  end

  skid_buffer #(.WIDTH(130)) u_page_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (merge_valid),
    .in_ready  (merge_ready),
    .in_data   (merge_data),
    .out_valid (page_out_valid),
    .out_ready (page_out_ready),
    .out_data  (page_out_data)
  );

endmodule
