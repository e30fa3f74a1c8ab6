// AXI4-Lite register block on the divided clock.
module zdec_regs #(
  parameter int LANES = 6
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [11:2]        s_axil_awaddr,      // word address
  input  logic               s_axil_awvalid,
  output logic               s_axil_awready,
  input  logic [31:0]        s_axil_wdata,
  input  logic [3:0]         s_axil_wstrb,
  input  logic               s_axil_wvalid,
  output logic               s_axil_wready,
  output logic [1:0]         s_axil_bresp,
  output logic               s_axil_bvalid,
  input  logic               s_axil_bready,
  input  logic [11:2]        s_axil_araddr,      // word address
  input  logic               s_axil_arvalid,
  output logic               s_axil_arready,
  output logic [31:0]        s_axil_rdata,
  output logic [1:0]         s_axil_rresp,
  output logic               s_axil_rvalid,
  input  logic               s_axil_rready,

  output logic [LANES-1:0]   lane_enable,
  input  logic [LANES-1:0]   lane_busy,        // core clock domain, synchronous
  input  logic [LANES-1:0]   lane_bist_hold,   // core clock domain, synchronous
  input  logic [2*(LANES+3)-1:0] event_count   // frames, pages, error pages, then one per lane
);

  localparam int EVENTS = LANES + 3;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // REGISTER MAP
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_CONTROL = 10'h002;
  localparam logic [9:0] WORD_STATUS = 10'h003;
  localparam logic [9:0] WORD_FRAMES = 10'h004;
  localparam logic [9:0] WORD_PAGES = 10'h005;
  localparam logic [9:0] WORD_ERROR_PAGES = 10'h006;
  localparam logic [9:0] WORD_LANE_PAGES = 10'h008;

  localparam logic [31:0] ID_VALUE = 32'h5A44_4543;
  localparam logic [31:0] CONFIG_VALUE = {16'h0001, 12'd0, 4'(LANES)};

  // EVENT COUNTERS
  // The core clock counts are sampled into a register first, so that the crossing is a plain
  // register to register path and the 32-bit add has the whole divided clock period.
  logic [2*EVENTS-1:0] count_sampled;
  logic [2*EVENTS-1:0] count_seen;
  logic [31:0]         counter [EVENTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_sampled <= '0;
      count_seen <= '0;
    end else begin
      count_sampled <= event_count;
      count_seen <= count_sampled;
    end
  end

  for (genvar i = 0; i < EVENTS; i++) begin : g_counter
    logic [1:0] increment;

    assign increment = count_sampled[2*i +: 2] - count_seen[2*i +: 2];

    always_ff @(posedge clk) begin
      if (!rst_n)
        counter[i] <= 32'd0;
      else
        counter[i] <= counter[i] + 32'(increment);
    end
  end

  // WRITE CHANNELS
  logic             aw_held;
  logic             w_held;
  logic             write_fire;
  logic [9:0]       write_word;
  logic [LANES-1:0] write_data;
  logic [LANES-1:0] write_mask;
  logic             unused_write;
  logic             bvalid;
  logic [LANES-1:0] control;

  assign s_axil_awready = rst_n && !aw_held && !bvalid;
  assign s_axil_wready = rst_n && !w_held && !bvalid;
  assign s_axil_bvalid = rst_n && bvalid;
  assign write_fire = aw_held && w_held && !bvalid;

  // Only the lane enable bits of CONTROL are held.
  assign unused_write = ^{s_axil_wdata, s_axil_wstrb};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      if (write_fire) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        bvalid <= 1'b1;
      end else begin
        if (s_axil_awvalid && s_axil_awready)
          aw_held <= 1'b1;
        if (s_axil_wvalid && s_axil_wready)
          w_held <= 1'b1;
        if (s_axil_bready)
          bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s_axil_awvalid && s_axil_awready)
      write_word <= s_axil_awaddr[11:2];
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata[LANES-1:0];
      for (int i = 0; i < LANES; i++)
        write_mask[i] <= s_axil_wstrb[i/8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s_axil_bresp <= RESP_OKAY;
    else if (write_fire)
      s_axil_bresp <= word_mapped(write_word) ? RESP_OKAY : RESP_SLVERR;
  end

  // CONTROL
  logic [31:0]      control_word;
  logic [LANES-1:0] control_next;

  assign control_word = 32'(control);

  assign control_next = (write_data & write_mask) | (control & ~write_mask);

  always_ff @(posedge clk) begin
    if (!rst_n)
      control <= '1;
    else if (write_fire && write_word == WORD_CONTROL)
      control <= control_next;
  end

  assign lane_enable = control;

  // READ CHANNEL
  // Read data is taken in the cycle of the address handshake, so a write landing on the same
  // edge is not seen by that read.
  logic        rvalid;
  logic [9:0]  read_word;
  logic [31:0] read_value;

  assign read_word = s_axil_araddr[11:2];
  assign s_axil_arready = rst_n && !rvalid;
  assign s_axil_rvalid = rst_n && rvalid;

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      WORD_ID:          read_value = ID_VALUE;
      WORD_CONFIG:      read_value = CONFIG_VALUE;
      WORD_CONTROL:     read_value = control_word;
      WORD_STATUS:      read_value = {16'd0, 8'(lane_bist_hold), 8'(lane_busy)};
      WORD_FRAMES:      read_value = counter[0];
      WORD_PAGES:       read_value = counter[1];
      WORD_ERROR_PAGES: read_value = counter[2];
      default: begin
        for (int i = 0; i < LANES; i++) begin
          if (read_word == WORD_LANE_PAGES + 10'(i))
            read_value = counter[3+i];
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      rvalid <= 1'b0;
    else if (s_axil_arvalid && s_axil_arready)
      rvalid <= 1'b1;
    else if (s_axil_rready)
      rvalid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (s_axil_arvalid && s_axil_arready)
      s_axil_rdata <= read_value;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      s_axil_rresp <= RESP_OKAY;
    else if (s_axil_arvalid && s_axil_arready)
      s_axil_rresp <= word_mapped(read_word) ? RESP_OKAY : RESP_SLVERR;
  end

  // ADDRESS DECODE
  function automatic logic word_mapped(input logic [9:0] word);
    word_mapped = (word <= WORD_ERROR_PAGES) || (word >= WORD_LANE_PAGES && word < WORD_LANE_PAGES + 10'(LANES));
  endfunction

endmodule
