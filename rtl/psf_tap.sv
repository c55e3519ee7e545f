// IEEE 1149.1 test access port with the MBIST registers
//
// The usual sixteen-state controller selects one of four data registers by
// the 4-bit instruction: IDCODE, BYPASS, MBIST_CTRL (the RUN bit) and
// MBIST_STATUS (done and the seventeen fail bits). All data registers share
// one shift register, and tdo is launched on the falling edge of tck.
module psf_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        mbist_run,
  input  logic        mbist_done,
  input  logic [16:0] mbist_fail
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h1505_3001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;
  logic [3:0]  instruction;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;

  // state sequence
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
      instruction <= IR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // every unknown code selects BYPASS
  assign select_idcode = (instruction == IR_IDCODE);
  assign select_ctrl = (instruction == IR_MBIST_CTRL);
  assign select_status = (instruction == IR_MBIST_STATUS);

  // data registers
  // The fail bits come from the clk domain and are only taken while the
  // synchronized done is high, because they are stable from then on.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE;
      end else if (select_ctrl) begin
        dr_shift <= {31'd0, mbist_run};
      end else if (select_status) begin
        dr_shift <= {14'd0, mbist_done ? mbist_fail : 17'd0, mbist_done};
      end else begin
        dr_shift <= '0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_status) begin
        dr_shift <= {14'd0, tdi, dr_shift[17:1]};
      end else begin
        dr_shift <= {31'd0, tdi};
      end
    end
  end

  // RUN bit
  // Test-Logic-Reset clears it too, so a TAP reset by TMS also stops MBIST.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_run <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_run <= 1'b0;
    end else if (state == UPDATE_DR && select_ctrl) begin
      mbist_run <= dr_shift[0];
    end
  end

  // tdo on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

endmodule
