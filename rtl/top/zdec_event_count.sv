// Two-bit event counts in the core clock domain, read by the register block on the divided clock.
module zdec_event_count #(
  parameter int EVENTS = 4
) (
  input  logic                  clk,
  input  logic                  clear_n,        // register block reset, from the divided clock domain
  input  logic [EVENTS-1:0]     event_pulse,
  output logic [2*EVENTS-1:0]   event_count
);

  // The register block samples these counts once every two core cycles and adds the difference,
  // so no event is lost while at most three arrive between samples.
  for (genvar i = 0; i < EVENTS; i++) begin : g_count
    always_ff @(posedge clk) begin
      if (!clear_n)
        event_count[2*i +: 2] <= 2'd0;
      else if (event_pulse[i])
        event_count[2*i +: 2] <= event_count[2*i +: 2] + 2'd1;
    end
  end

endmodule
