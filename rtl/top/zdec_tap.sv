// IEEE 1149.1 test access port for memory BIST control and status.
module zdec_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_request,      // level request into the core clock domain
  output logic [7:0]  bist_lane_mask,
  input  logic [72:0] bist_status        // core clock domain registers, synchronized here
);

  // CONTROLLER STATES
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR_SCAN   = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR_SCAN   = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  // INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam logic [31:0] IDCODE_VALUE = 32'h1ADE_C001;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  // The controller, the instruction and the BIST request reset from trst_n directly. They are kept
  // off the scan chains, so the pin needs no release synchronizer.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // The instruction and the BIST request update on the falling edge of tck in their Update states, as
  // IEEE 1149.1 has it, so that they take effect with tck stopped low after that edge.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      ir <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      ir <= IR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // DATA REGISTERS
  logic        bypass_shift;
  logic [31:0] idcode_shift;
  logic [8:0]  ctrl_shift;
  logic [72:0] status_shift;
  logic [72:0] status_sync;

  for (genvar i = 0; i < 73; i++) begin : g_status_sync
    sync_bit u_sync (
      .clk (tck),
      .d   (bist_status[i]),
      .q   (status_sync[i])
    );
  end

  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      bypass_shift <= 1'b0;
      idcode_shift <= IDCODE_VALUE;
      ctrl_shift <= {bist_lane_mask, bist_request};
      status_shift <= status_sync;
    end else if (state == SHIFT_DR) begin
      bypass_shift <= tdi;
      idcode_shift <= {tdi, idcode_shift[31:1]};
      ctrl_shift <= {tdi, ctrl_shift[8:1]};
      status_shift <= {tdi, status_shift[72:1]};
    end
  end

  // BIST REQUEST
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_request <= 1'b0;
      bist_lane_mask <= 8'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      bist_request <= 1'b0;
      bist_lane_mask <= 8'd0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      bist_request <= ctrl_shift[0];
      bist_lane_mask <= ctrl_shift[8:1];
    end
  end

  // TEST DATA OUT
  logic dr_out;

  always_comb begin
    case (ir)
      IR_IDCODE:       dr_out = idcode_shift[0];
      IR_MBIST_CTRL:   dr_out = ctrl_shift[0];
      IR_MBIST_STATUS: dr_out = status_shift[0];
      IR_BYPASS:       dr_out = bypass_shift;
      default:         dr_out = bypass_shift;
    endcase
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_out;
    else
      tdo <= 1'b0;
  end

endmodule
