// IEEE 1149.1 TAP with IDCODE, BYPASS and the two MBIST data registers.
// Every flop is reset asynchronously by trst_n, with no synchronizer, so the
// TAP resets with TCK idle and leaves reset on the first TCK edge; scan_mode
// holds it in reset too. IR and DR updates take effect at the rising edge that
// leaves Update-IR or Update-DR. The MBIST status from the core is copied
// into status_hold only while the synchronized valid flag is high.
module cfr_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        scan_mode,
  output logic        mbist_start,
  input  logic [15:0] mbist_status,
  input  logic        mbist_status_valid
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  localparam logic [31:0] IDCODE_VALUE = 32'h1CF0_1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  logic        tap_rst_n;
  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr;
  logic        dr_enable;
  logic        dr_clk;
  logic        status_valid;
  logic [15:0] status_hold;

  // Gating the reset keeps the TAP quiet in scan modes, where its flops are off the chains.
  assign tap_rst_n = trst_n & !scan_mode;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // instruction register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      ir_shift <= '0;
    else if (state == CAPTURE_IR)
      ir_shift <= IR_CAPTURE;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      ir <= IR_IDCODE;
    else if (next_state == TEST_LOGIC_RESET)
      ir <= IR_IDCODE;
    else if (state == UPDATE_IR)
      ir <= ir_shift;
  end

  // MBIST status from the core
  cfr_sync #(
    .WIDTH(1)
  ) u_status_sync (
    .clk(tck),
    .d(mbist_status_valid),
    .q(status_valid)
  );

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      status_hold <= '0;
    else if (status_valid)
      status_hold <= mbist_status;
  end

  // data registers share one shift register, clocked only in Capture-DR and Shift-DR
  assign dr_enable = (state == CAPTURE_DR) || (state == SHIFT_DR);

  cfr_clock_gate u_dr_gate (
    .clk(tck),
    .enable(dr_enable),
    .test_enable(scan_mode),
    .gated_clk(dr_clk)
  );

  always_ff @(posedge dr_clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: dr <= IDCODE_VALUE;
        IR_MBIST_CTRL: dr <= {31'd0, mbist_start};
        IR_MBIST_STATUS: dr <= {16'd0, status_hold};
        default: dr <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: dr <= {tdi, dr[31:1]};
        IR_MBIST_STATUS: dr[15:0] <= {tdi, dr[15:1]};
        default: dr[0] <= tdi;
      endcase
    end
  end

  // MBIST control register
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      mbist_start <= 1'b0;
    else if (next_state == TEST_LOGIC_RESET)
      mbist_start <= 1'b0;
    else if (state == UPDATE_DR && ir == IR_MBIST_CTRL)
      mbist_start <= dr[0];
  end

  // TDO on the falling edge
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr[0];
    else
      tdo <= 1'b0;
  end

endmodule
