// Register slice with registered ready on the input side and registered valid and data on the output side.
module skid_buffer #(
  parameter int WIDTH = 8,
  parameter int CONTROL_BITS = 0      // top bits of the word that are control and get a reset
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
  logic [WIDTH-1:0] main_data;

  always_ff @(posedge clk) begin
    if (main_load) begin
      if (skid_valid)
        main_data <= skid_data;
      else if (in_fire)
        main_data <= in_data;
    end
    if (!main_load && in_fire)
      skid_data <= in_data;
  end

  // CONTROL BITS OF THE WORD
  // A flag that travels in the word is an output of its own, so it must not be unknown after reset.
  if (CONTROL_BITS > 0) begin : control_word
    logic [CONTROL_BITS-1:0] control_data;

    always_ff @(posedge clk) begin
      if (!rst_n)
        control_data <= '0;
      else if (main_load && skid_valid)
        control_data <= skid_data[WIDTH-1 -: CONTROL_BITS];
      else if (main_load && in_fire)
        control_data <= in_data[WIDTH-1 -: CONTROL_BITS];
    end

    assign out_data = {control_data, main_data[WIDTH-CONTROL_BITS-1:0]};
  end else begin : plain_word
    assign out_data = main_data;
  end

endmodule
