// IEEE 1149.1 test access port with IDCODE, SCAN_MODE and MBIST instructions.
module emap_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        test_mode,
  output logic        mbist_start_tgl,
  output logic [12:0] mbist_mask,
  output logic        mbist_sched,
  input  logic        mbist_busy,
  input  logic [12:0] mbist_done,
  input  logic [12:0] mbist_fail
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
  } state_t;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_SCAN_MODE = 4'b0100;
  localparam logic [3:0]  IR_MBIST = 4'b0101;
  localparam logic [31:0] IDCODE = 32'h1E3A0001;

  state_t      state_q;
  state_t      state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [31:0] dr_q;
  logic        bypass_q;
  logic        tdo_q;
  logic        test_mode_q;
  logic        start_tgl_q;
  logic [12:0] mask_q;
  logic        sched_q;
  logic        select_idcode;
  logic        select_mbist;
  logic        shift_out;

  logic        status_busy;
  logic [12:0] status_done;
  logic [12:0] status_fail;

  // STATUS FROM THE CORE CLOCK
  emap_sync #(
    .WIDTH (27)
  ) u_status_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     ({mbist_fail, mbist_done, mbist_busy}),
    .q     ({status_fail, status_done, status_busy})
  );

  // STATE MACHINE
  always_comb begin
    case (state_q)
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
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift_q <= IR_IDCODE;
      ir_q <= IR_IDCODE;
      test_mode_q <= 1'b0;
    end else if (state_next == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
      test_mode_q <= 1'b0;
    end else begin
      case (state_q)
        CAPTURE_IR: begin
          ir_shift_q <= 4'b0001;
        end
        SHIFT_IR: begin
          ir_shift_q <= {tdi, ir_shift_q[3:1]};
        end
        UPDATE_IR: begin
          ir_q <= ir_shift_q;
          test_mode_q <= (ir_shift_q == IR_SCAN_MODE);
        end
        default: begin
        end
      endcase
    end
  end

  assign select_idcode = (ir_q == IR_IDCODE);
  assign select_mbist = (ir_q == IR_MBIST);

  // DATA REGISTERS
  // IDCODE and MBIST share one 32-bit shift register, and every other instruction selects bypass.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_q <= 32'h0;
      bypass_q <= 1'b0;
    end else begin
      case (state_q)
        CAPTURE_DR: begin
          bypass_q <= 1'b0;
          if (select_idcode) begin
            dr_q <= IDCODE;
          end else if (select_mbist) begin
            dr_q <= {status_fail, status_done, 5'b00000, status_busy};
          end
        end
        SHIFT_DR: begin
          bypass_q <= tdi;
          if (select_idcode || select_mbist) begin
            dr_q <= {tdi, dr_q[31:1]};
          end
        end
        default: begin
        end
      endcase
    end
  end

  // MBIST START
  // Reset returns the toggle and the mask to zero together, and the test controller ignores a start
  // whose mask is empty, so a reset of the port never starts a test.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_tgl_q <= 1'b0;
      mask_q <= 13'h0000;
      sched_q <= 1'b0;
    end else if ((state_q == UPDATE_DR) && select_mbist && dr_q[14]) begin
      start_tgl_q <= !start_tgl_q;
      mask_q <= dr_q[12:0];
      sched_q <= dr_q[13];
    end
  end

  // TDO ON THE FALLING EDGE
  always_comb begin
    if (state_q == SHIFT_IR) begin
      shift_out = ir_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      if (select_idcode || select_mbist) begin
        shift_out = dr_q[0];
      end else begin
        shift_out = bypass_q;
      end
    end else begin
      shift_out = 1'b0;
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else begin
      tdo_q <= shift_out;
    end
  end

  assign tdo = tdo_q;
  assign test_mode = test_mode_q;
  assign mbist_start_tgl = start_tgl_q;
  assign mbist_mask = mask_q;
  assign mbist_sched = sched_q;

endmodule
