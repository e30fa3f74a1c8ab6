// Memory BIST sequencer that takes the TAP's request into the core clock and starts each masked lane once it is idle.
module zdec_mbist #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               request,        // TAP clock domain level
  input  logic [LANES-1:0]   request_mask,   // TAP clock domain, stable while request is high

  input  logic [LANES-1:0]   lane_idle,      // no frame or page of the lane in the top
  input  logic [LANES-1:0]   lane_done,      // from the status gather
  input  logic [7*LANES-1:0] lane_fail,
  output logic [LANES-1:0]   lane_start,
  output logic [LANES-1:0]   lane_hold,      // keeps the dispatcher away from the lane

  output logic [72:0]        status          // to the TAP clock domain
);

  // REQUEST SYNCHRONIZER
  // Not reset by the core reset, so that a request held across a core reset is still seen high.
  logic request_sync;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // SESSION
  // armed resets low, so a request that is already high when the core reset ends is acknowledged
  // without a run. The request must be seen low before a new session can begin.
  logic             armed;
  logic             session;
  logic [LANES-1:0] session_mask;
  logic             session_begin;

  assign session_begin = request_sync && armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      session <= 1'b0;
    end else begin
      if (!request_sync)
        armed <= 1'b1;
      else if (session_begin)
        armed <= 1'b0;

      if (session_begin)
        session <= 1'b1;
      else if (!request_sync)
        session <= 1'b0;
    end
  end

  // The mask is taken when the synchronized request rises, two core edges or more after the TAP
  // changed both, so it has settled. Its path from the TAP needs a maximum delay of one core period.
  always_ff @(posedge clk) begin
    if (!rst_n)
      session_mask <= '0;
    else if (session_begin)
      session_mask <= request_mask;
  end

  // LANE STARTS
  // A lane that is running when the session ends keeps its start until it reports done, so a
  // TAP reset lets the run finish and dispatch stays away from the lane meanwhile.
  logic [LANES-1:0] requested;
  logic [LANES-1:0] held_before;  // requested in the previous cycle too

  assign requested = session ? session_mask : '0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_before <= '0;
    else
      held_before <= requested;
  end

  // The dispatcher's idle comes from a register. In the hold's first cycle it predates a choice of the
  // lane registered just before the hold arrived, whose frame can still start, so it is taken only from
  // the second cycle on.
  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_start <= '0;
    else begin
      for (int i = 0; i < LANES; i++) begin
        if (requested[i] && held_before[i] && lane_idle[i])
          lane_start[i] <= 1'b1;
        else if (!requested[i] && lane_done[i])
          lane_start[i] <= 1'b0;
      end
    end
  end

  assign lane_hold = requested | lane_start;

  // STATUS
  logic [72:0] status_next;

  always_comb begin
    status_next = '0;
    status_next[0] = request_sync;
    for (int i = 0; i < LANES; i++) begin
      status_next[1+9*i +: 2] = !lane_start[i] ? {1'b0, requested[i]} : (lane_done[i] ? 2'd3 : 2'd2);
      status_next[3+9*i +: 7] = lane_fail[7*i +: 7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      status <= '0;
    else
      status <= status_next;
  end

endmodule
