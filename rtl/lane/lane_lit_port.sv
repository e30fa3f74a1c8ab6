// Round-robin arbiter of the literal ring between its writer and its reader.
module lane_lit_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         wr_req,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         wr_gnt,

  input  logic         rd_req,
  input  logic [7:0]   rd_addr,
  output logic         rd_gnt,
  output logic         rd_valid,

  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata
);

  logic read_last;   // the last grant went to the reader

  // GRANT
  assign wr_gnt = wr_req && (!rd_req || read_last);
  assign rd_gnt = rd_req && (!wr_req || !read_last);

  // SRAM PINS
  assign ram_ce = wr_gnt || rd_gnt;
  assign ram_we = wr_gnt;
  assign ram_addr = wr_gnt ? wr_addr : rd_addr;
  assign ram_wdata = wr_data;

  // TURN AND READ RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      if (wr_gnt || rd_gnt)
        read_last <= rd_gnt;
      rd_valid <= rd_gnt;
    end
  end

endmodule
