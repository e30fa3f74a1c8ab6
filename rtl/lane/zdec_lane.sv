// One decode lane: takes a frame on the input link and returns its 4 KB page on the output link.
module zdec_lane
  import lane_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [63:0]  in_data,
  input  logic [7:0]   in_keep,
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,

  output logic [127:0] out_data,
  output logic         out_error,
  output logic         out_last,
  output logic         out_valid,
  input  logic         out_ready,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [6:0]   bist_fail,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET AND BIST REQUEST REGISTERS
  logic rst_n_q;
  logic bist_start_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    bist_start_q <= bist_start;
  end

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // INPUT LINK
  logic        link_in_valid;
  logic        link_in_ready;
  logic [63:0] link_in_data;
  logic [7:0]  link_in_keep;
  logic        link_in_last;

  skid_buffer #(.WIDTH(73)) u_in_slice (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_last, in_keep, in_data}),
    .out_valid (link_in_valid),
    .out_ready (link_in_ready),
    .out_data  ({link_in_last, link_in_keep, link_in_data})
  );

  // OUTPUT LINK
  logic         page_valid;
  logic         page_ready;
  logic [127:0] page_data;
  logic         page_error;
  logic         page_last;

  skid_buffer #(.WIDTH(130), .CONTROL_BITS(2)) u_out_slice (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .in_valid  (page_valid),
    .in_ready  (page_ready),
    .in_data   ({page_last, page_error, page_data}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_last, out_error, out_data})
  );

  // FRAMES HELD
  // A frame is held from its first beat until the last beat of its page leaves the lane.
  logic       frame_start;
  logic       page_end;
  logic [1:0] frames_held;
  logic       mid_frame;
  logic       lane_idle;
  logic       accept_frames;
  logic       bist_active;

  assign page_end = out_valid && out_ready && out_last;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      frames_held <= 2'd0;
    else if (frame_start && !page_end)
      frames_held <= frames_held + 2'd1;
    else if (page_end && !frame_start)
      frames_held <= frames_held - 2'd1;
  end

  assign lane_idle = (frames_held == 2'd0) && !mid_frame && !link_in_valid && !out_valid;
  assign accept_frames = !bist_start_q && !bist_active && (frames_held < 2'd2);

  // SRAM PORTS
  logic         frame_ce, frame_we;
  logic [7:0]   frame_addr;
  logic [127:0] frame_wdata, frame_rdata;
  logic         huff_ce, huff_we;
  logic [7:0]   huff_addr;
  logic [127:0] huff_wdata, huff_rdata;
  logic         lit_ce, lit_we;
  logic [7:0]   lit_addr;
  logic [127:0] lit_wdata, lit_rdata;
  logic         hist_ce, hist_we;
  logic [7:0]   hist_addr;
  logic [127:0] hist_wdata, hist_rdata;
  logic         ll_ce, ll_we;
  logic [7:0]   ll_addr;
  logic [63:0]  ll_wdata, ll_rdata;
  logic         ml_ce, ml_we;
  logic [7:0]   ml_addr;
  logic [63:0]  ml_wdata, ml_rdata;
  logic         of_ce, of_we;
  logic [7:0]   of_addr;
  logic [31:0]  of_wdata, of_rdata;

  logic         bist_ce, bist_we, bist_data;
  logic [7:0]   bist_addr;

  // FRAME RING
  logic         parse_rd_req, parse_rd_gnt, parse_rd_valid;
  logic [7:0]   parse_rd_addr;
  logic         huff_rd_req, huff_rd_gnt, huff_rd_valid;
  logic [7:0]   huff_rd_addr;
  logic         seq_rd_req, seq_rd_gnt, seq_rd_valid;
  logic [7:0]   seq_rd_addr;
  logic [127:0] ring_rd_data;
  pos_t         avail_pos;
  logic         end_valid, end_pop;
  pos_t         end_pos;
  pos_t         parse_hold_pos;
  logic         huff_hold_valid, seq_hold_valid;
  pos_t         huff_hold_pos, seq_hold_pos;
  logic         huff_open_busy;

  lane_frame_ring u_frame_ring (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .in_data        (link_in_data),
    .in_keep        (link_in_keep),
    .in_last        (link_in_last),
    .in_valid       (link_in_valid),
    .in_ready       (link_in_ready),
    .accept_frames  (accept_frames),
    .frame_start    (frame_start),
    .mid_frame      (mid_frame),
    .avail_pos      (avail_pos),
    .end_valid      (end_valid),
    .end_pos        (end_pos),
    .end_pop        (end_pop),
    .parse_hold_pos (parse_hold_pos),
    .huff_hold_valid(huff_hold_valid),
    .huff_hold_pos  (huff_hold_pos),
    .seq_hold_valid (seq_hold_valid),
    .seq_hold_pos   (seq_hold_pos),
    .parse_rd_req   (parse_rd_req),
    .parse_rd_addr  (parse_rd_addr),
    .parse_rd_gnt   (parse_rd_gnt),
    .parse_rd_valid (parse_rd_valid),
    .huff_rd_req    (huff_rd_req),
    .huff_rd_addr   (huff_rd_addr),
    .huff_rd_gnt    (huff_rd_gnt),
    .huff_rd_valid  (huff_rd_valid),
    .seq_rd_req     (seq_rd_req),
    .seq_rd_addr    (seq_rd_addr),
    .seq_rd_gnt     (seq_rd_gnt),
    .seq_rd_valid   (seq_rd_valid),
    .rd_data        (ring_rd_data),
    .ram_ce         (frame_ce),
    .ram_we         (frame_we),
    .ram_addr       (frame_addr),
    .ram_wdata      (frame_wdata),
    .ram_rdata      (frame_rdata)
  );

  // PARSE
  logic     lit_job_valid, lit_job_ready;
  lit_job_t lit_job;
  logic     parse_active;

  lane_parse u_parse (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .rd_req        (parse_rd_req),
    .rd_addr       (parse_rd_addr),
    .rd_gnt        (parse_rd_gnt),
    .rd_valid      (parse_rd_valid),
    .rd_data       (ring_rd_data),
    .avail_pos     (avail_pos),
    .end_valid     (end_valid),
    .end_pos       (end_pos),
    .end_pop       (end_pop),
    .hold_pos      (parse_hold_pos),
    .lit_job_valid (lit_job_valid),
    .lit_job       (lit_job),
    .lit_job_ready (lit_job_ready),
    .open_busy     (huff_open_busy),
    .active        (parse_active)
  );

  // HUFFMAN
  logic         seq_job_valid, seq_job_ready;
  seq_job_t     seq_job;
  logic         lit_wr_req, lit_wr_gnt;
  logic [7:0]   lit_wr_addr;
  logic [127:0] lit_wr_data;
  pos_t         lit_tail;
  logic         huff_active;
  logic         huff_clk;

  clock_gate u_huff_gate (
    .clk         (clk),
    .enable      (huff_active || lit_job_valid || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (huff_clk)
  );

  lane_huffman u_huffman (
    .clk           (huff_clk),
    .rst_n         (rst_n_q),
    .lit_job_valid (lit_job_valid),
    .lit_job       (lit_job),
    .lit_job_ready (lit_job_ready),
    .rd_req        (huff_rd_req),
    .rd_addr       (huff_rd_addr),
    .rd_gnt        (huff_rd_gnt),
    .rd_valid      (huff_rd_valid),
    .rd_data       (ring_rd_data),
    .avail_pos     (avail_pos),
    .end_valid     (end_valid),
    .end_pos       (end_pos),
    .open_busy     (huff_open_busy),
    .hold_valid    (huff_hold_valid),
    .hold_pos      (huff_hold_pos),
    .table_ce      (huff_ce),
    .table_we      (huff_we),
    .table_addr    (huff_addr),
    .table_wdata   (huff_wdata),
    .table_rdata   (huff_rdata),
    .lit_wr_req    (lit_wr_req),
    .lit_wr_addr   (lit_wr_addr),
    .lit_wr_data   (lit_wr_data),
    .lit_wr_gnt    (lit_wr_gnt),
    .lit_tail      (lit_tail),
    .seq_job_valid (seq_job_valid),
    .seq_job       (seq_job),
    .seq_job_ready (seq_job_ready),
    .active        (huff_active)
  );

  // SEQUENCE
  logic      cmd_valid, cmd_ready;
  copy_cmd_t cmd;
  logic      seq_active;
  logic      seq_clk;

  clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (seq_active || seq_job_valid || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (seq_clk)
  );

  lane_sequence u_sequence (
    .clk           (seq_clk),
    .rst_n         (rst_n_q),
    .seq_job_valid (seq_job_valid),
    .seq_job       (seq_job),
    .seq_job_ready (seq_job_ready),
    .rd_req        (seq_rd_req),
    .rd_addr       (seq_rd_addr),
    .rd_gnt        (seq_rd_gnt),
    .rd_valid      (seq_rd_valid),
    .rd_data       (ring_rd_data),
    .hold_valid    (seq_hold_valid),
    .hold_pos      (seq_hold_pos),
    .ll_ce         (ll_ce),
    .ll_we         (ll_we),
    .ll_addr       (ll_addr),
    .ll_wdata      (ll_wdata),
    .ll_rdata      (ll_rdata),
    .ml_ce         (ml_ce),
    .ml_we         (ml_we),
    .ml_addr       (ml_addr),
    .ml_wdata      (ml_wdata),
    .ml_rdata      (ml_rdata),
    .of_ce         (of_ce),
    .of_we         (of_we),
    .of_addr       (of_addr),
    .of_wdata      (of_wdata),
    .of_rdata      (of_rdata),
    .cmd_valid     (cmd_valid),
    .cmd           (cmd),
    .cmd_ready     (cmd_ready),
    .active        (seq_active)
  );

  // LITERAL RING PORT
  logic         lit_rd_req, lit_rd_gnt, lit_rd_valid;
  logic [7:0]   lit_rd_addr;

  lane_lit_port u_lit_port (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .wr_req    (lit_wr_req),
    .wr_addr   (lit_wr_addr),
    .wr_data   (lit_wr_data),
    .wr_gnt    (lit_wr_gnt),
    .rd_req    (lit_rd_req),
    .rd_addr   (lit_rd_addr),
    .rd_gnt    (lit_rd_gnt),
    .rd_valid  (lit_rd_valid),
    .ram_ce    (lit_ce),
    .ram_we    (lit_we),
    .ram_addr  (lit_addr),
    .ram_wdata (lit_wdata)
  );

  // COPY
  logic copy_active;
  logic copy_clk;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_active || cmd_valid || !rst_n_q),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  lane_copy u_copy (
    .clk         (copy_clk),
    .rst_n       (rst_n_q),
    .cmd_valid   (cmd_valid),
    .cmd         (cmd),
    .cmd_ready   (cmd_ready),
    .lit_rd_req  (lit_rd_req),
    .lit_rd_addr (lit_rd_addr),
    .lit_rd_gnt  (lit_rd_gnt),
    .lit_rd_valid(lit_rd_valid),
    .lit_rd_data (lit_rdata),
    .lit_tail    (lit_tail),
    .hist_ce     (hist_ce),
    .hist_we     (hist_we),
    .hist_addr   (hist_addr),
    .hist_wdata  (hist_wdata),
    .hist_rdata  (hist_rdata),
    .page_valid  (page_valid),
    .page_ready  (page_ready),
    .page_data   (page_data),
    .page_error  (page_error),
    .page_last   (page_last),
    .active      (copy_active)
  );

  // MEMORY BIST
  logic bist_go;

  always_ff @(posedge clk) begin
    if (!rst_n_q)
      bist_go <= 1'b0;
    else if (!bist_start_q)
      bist_go <= 1'b0;
    else if (lane_idle)
      bist_go <= 1'b1;
  end

  lane_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .start       (bist_go),
    .active      (bist_active),
    .done        (bist_done),
    .fail        (bist_fail),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .frame_rdata (frame_rdata),
    .huff_rdata  (huff_rdata),
    .lit_rdata   (lit_rdata),
    .hist_rdata  (hist_rdata),
    .ll_rdata    (ll_rdata),
    .ml_rdata    (ml_rdata),
    .of_rdata    (of_rdata)
  );

  // MEMORIES
  sram_256x128 u_frame_ram (
    .clk (clk), .ce (frame_ce), .we (frame_we), .addr (frame_addr), .wdata (frame_wdata), .rdata (frame_rdata),
    .bist_sel (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data)
  );

  sram_256x128 u_huff_ram (
    .clk (clk), .ce (huff_ce), .we (huff_we), .addr (huff_addr), .wdata (huff_wdata), .rdata (huff_rdata),
    .bist_sel (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data)
  );

  sram_256x128 u_lit_ram (
    .clk (clk), .ce (lit_ce), .we (lit_we), .addr (lit_addr), .wdata (lit_wdata), .rdata (lit_rdata),
    .bist_sel (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data)
  );

  sram_256x128 u_hist_ram (
    .clk (clk), .ce (hist_ce), .we (hist_we), .addr (hist_addr), .wdata (hist_wdata), .rdata (hist_rdata),
    .bist_sel (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data)
  );

  sram_256x64 u_ll_ram (
    .clk (clk), .ce (ll_ce), .we (ll_we), .addr (ll_addr), .wdata (ll_wdata), .rdata (ll_rdata),
    .bist_sel (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data)
  );

  sram_256x64 u_ml_ram (
    .clk (clk), .ce (ml_ce), .we (ml_we), .addr (ml_addr), .wdata (ml_wdata), .rdata (ml_rdata),
    .bist_sel (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data)
  );

  sram_256x32 u_of_ram (
    .clk (clk), .ce (of_ce), .we (of_we), .addr (of_addr), .wdata (of_wdata), .rdata (of_rdata),
    .bist_sel (bist_active), .bist_ce (bist_ce), .bist_we (bist_we), .bist_addr (bist_addr), .bist_data (bist_data)
  );

endmodule
