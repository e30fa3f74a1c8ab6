// Order queue of lane numbers, one entry for each frame dispatched and not yet collected.
module zdec_order_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]    entries [DEPTH];
  logic [PTR_BITS-1:0] write_ptr;
  logic [PTR_BITS-1:0] read_ptr;
  logic [PTR_BITS:0]   count;
  logic                push_fire;
  logic                pop_fire;

  assign push_fire = push && !full;
  assign pop_fire = pop && out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
      full <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (push_fire)
        write_ptr <= write_ptr + 1'b1;
      if (pop_fire)
        read_ptr <= read_ptr + 1'b1;
      if (push_fire && !pop_fire) begin
        count <= count + 1'b1;
        full <= (count == (PTR_BITS+1)'(DEPTH - 1));
        out_valid <= 1'b1;
      end else if (pop_fire && !push_fire) begin
        count <= count - 1'b1;
        full <= 1'b0;
        out_valid <= (count != (PTR_BITS+1)'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_fire)
      entries[write_ptr] <= push_data;
  end

  assign out_data = entries[read_ptr];

endmodule
