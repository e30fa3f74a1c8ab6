// Simulation model of the fakeram_256x64 macro, with plain writes.
// Stuck-bit control shared by the three macro models. The benches set a lane's bit around a BIST run.
`ifndef FAKERAM_FAULT
`define FAKERAM_FAULT
package fakeram_fault;
  bit [7:0] lanes = '0;
endpackage
`endif

module fakeram_256x64 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [7:0]   addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  // STUCK BIT
  // In a lane named in fakeram_fault::lanes, bit 0 of word 0 reads 1. The lane number comes from the
  // instance path, which a netlist gives with escaped names. A lane on its own bench counts as lane 0.
  integer lane = 0;

  initial begin : find_lane
    string path;

    path = $sformatf("%m");
    for (int i = 0; i + 7 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_lane[" && path[i + 7] >= "0" && path[i + 7] <= "9")
        lane = path[i + 7] - "0";
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
      if (lane >= 0 && fakeram_fault::lanes[lane] && addr_in == 8'd0)
        rd_out[0] <= 1'b1;
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
