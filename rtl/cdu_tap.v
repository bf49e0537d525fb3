// JTAG TAP with the test mode register and the BIST control and status registers.
// The state machine, IR shift and DR shift run on the rising edge of tck, while
// the instruction, BIST_CTRL, the mode register and TDO change on the falling
// edge. IDCODE, BIST_CTRL and BIST_STATUS share one 32-bit shift register.
module cdu_tap (
  input  wire        tck,
  input  wire        trst_n,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,

  output wire        scan_mode,
  output wire        bist_mode,
  output wire [15:0] bist_ctrl,
  input  wire [31:0] bist_status
);

  localparam [31:0] IDCODE_VALUE = 32'h1CD01001;

  localparam [2:0] IDCODE      = 3'b001;
  localparam [2:0] SCAN_MODE   = 3'b010;
  localparam [2:0] BIST_MODE   = 3'b011;
  localparam [2:0] BIST_CTRL   = 3'b100;
  localparam [2:0] BIST_STATUS = 3'b101;

  localparam [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam [3:0] SELECT_DR        = 4'h7;
  localparam [3:0] CAPTURE_DR       = 4'h6;
  localparam [3:0] SHIFT_DR         = 4'h2;
  localparam [3:0] EXIT1_DR         = 4'h1;
  localparam [3:0] PAUSE_DR         = 4'h3;
  localparam [3:0] EXIT2_DR         = 4'h0;
  localparam [3:0] UPDATE_DR        = 4'h5;
  localparam [3:0] SELECT_IR        = 4'h4;
  localparam [3:0] CAPTURE_IR       = 4'hE;
  localparam [3:0] SHIFT_IR         = 4'hA;
  localparam [3:0] EXIT1_IR         = 4'h9;
  localparam [3:0] PAUSE_IR         = 4'hB;
  localparam [3:0] EXIT2_IR         = 4'h8;
  localparam [3:0] UPDATE_IR        = 4'hD;

  // TAP controller
  reg [3:0] state;
  reg [3:0] next_state;

  always @(*) begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Instruction register
  reg [2:0] ir_shift;
  reg [2:0] instruction;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 3'b001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[2:1]};
    end
  end

  // Mode register and BIST control
  reg        scan_mode_q;
  reg        bist_mode_q;
  reg [15:0] ctrl_q;
  reg [31:0] dr_shift;

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      scan_mode_q <= 1'b0;
      bist_mode_q <= 1'b0;
      ctrl_q      <= 16'd0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      scan_mode_q <= 1'b0;
      bist_mode_q <= 1'b0;
      ctrl_q      <= 16'd0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      if (ir_shift == SCAN_MODE) begin
        scan_mode_q <= 1'b1;
        bist_mode_q <= 1'b0;
      end else if (ir_shift == BIST_MODE) begin
        scan_mode_q <= 1'b0;
        bist_mode_q <= 1'b1;
      end
    end else if ((state == UPDATE_DR) && (instruction == BIST_CTRL)) begin
      ctrl_q <= dr_shift[15:0];
    end
  end

  // BIST status copy
  // A clk reset or the start of a run clears done and the result fields
  // together, while done_sync shows the old done for two more edges. The
  // fields are therefore copied once done_sync is 1 and shown only if
  // done_sync is still 1 three edges later, when it reflects done after the
  // copy was taken.
  localparam [2:0] COPY_CONFIRMED = 3'd4;

  wire        done_sync;
  reg  [31:1] bist_status_q;
  reg  [2:0]  copy_age;

  cdu_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (bist_status[0]),
    .q     (done_sync)
  );

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      bist_status_q <= 31'd0;
      copy_age      <= 3'd0;
    end else if (!done_sync) begin
      copy_age <= 3'd0;
    end else if (copy_age == 3'd0) begin
      bist_status_q <= bist_status[31:1];
      copy_age      <= 3'd1;
    end else if (copy_age != COPY_CONFIRMED) begin
      copy_age <= copy_age + 3'd1;
    end
  end

  wire copy_valid = (copy_age == COPY_CONFIRMED);

  // Data registers
  wire select_wide = (instruction == IDCODE) | (instruction == BIST_STATUS);
  wire select_ctrl = (instruction == BIST_CTRL);

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:      dr_shift <= IDCODE_VALUE;
        BIST_CTRL:   dr_shift <= {16'd0, ctrl_q};
        BIST_STATUS: dr_shift <= copy_valid ? {bist_status_q, 1'b1} : 32'd0;
        default:     dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      if (select_wide) begin
        dr_shift <= {tdi, dr_shift[31:1]};
      end else if (select_ctrl) begin
        dr_shift[15:0] <= {tdi, dr_shift[15:1]};
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // TDO on the falling edge
  reg tdo_q;

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr_shift[0];
    end
  end

  assign tdo       = tdo_q;
  assign scan_mode = scan_mode_q;
  assign bist_mode = bist_mode_q;
  assign bist_ctrl = ctrl_q;

endmodule
