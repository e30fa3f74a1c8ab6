// Register slice with registered ready on the input side and registered valid and data on the output side.
module skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_load;

  assign in_fire = in_valid && in_ready;
  assign main_load = !out_valid || out_ready;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_load)
      skid_valid_next = 1'b0;
    else if (in_fire)
      skid_valid_next = 1'b1;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_load)
        out_valid <= skid_valid || in_fire;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (main_load) begin
      if (skid_valid)
        out_data <= skid_data;
      else if (in_fire)
        out_data <= in_data;
    end
    if (!main_load && in_fire)
      skid_data <= in_data;
  end

endmodule
