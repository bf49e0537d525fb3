// Forward kinematics: turns each pose item into eight body transforms and writes them,
// one (pose, body) per store write, into the transform bank of the pose's step.
// A pose runs on a fixed 64-cycle schedule. The CORDIC sees angle j during slots
// 8(j-1) to 8j-1, and joint j takes slots 8j to 8j+7 on three row engines, each of
// which forms one three-term dot product per cycle: issue, multiply, round and write.
// Body k can be written during slots 8k+10 to 8k+14 (body 7 falls in the next period),
// and the engine freezes in the last of them until the store has taken the write.
module cdu_fk (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          item_valid,
  output wire          item_ready,
  input  wire          item_end,
  input  wire          item_discard,
  input  wire [3:0]    item_pose,
  input  wire [125:0]  item_angles,

  input  wire [1535:0] link_params,

  output wire          wr_req,
  input  wire          wr_ready,
  output wire [7:0]    wr_addr,
  output wire [63:0]   wr_row0,
  output wire [63:0]   wr_row1,
  output wire [63:0]   wr_row2,

  output wire          step_avail,
  output wire          step_bank,
  output wire [4:0]    step_poses_ready,
  output wire          step_closed,
  output wire          step_discard,
  input  wire          step_release
);

  localparam [2:0] OP_NONE = 3'd0;
  localparam [2:0] OP_A0   = 3'd1;
  localparam [2:0] OP_A1   = 3'd2;
  localparam [2:0] OP_R0   = 3'd3;
  localparam [2:0] OP_R1   = 3'd4;
  localparam [2:0] OP_R2   = 3'd5;
  localparam [2:0] OP_T    = 3'd6;

  // Sequencer state
  reg       run;
  reg [5:0] slot;
  reg       pose_active;
  reg       finish_active;
  reg       take;
  reg       write_pending;
  reg [7:0] write_addr;

  // Step state, head and tail
  reg       open;
  reg       last_bank;
  reg       head_valid;
  reg       head_bank;
  reg [4:0] head_count;
  reg       head_closed;
  reg       head_discard;
  reg       tail_valid;
  reg [4:0] tail_count;
  reg       tail_closed;
  reg       tail_discard;

  // Freeze and advance
  wire [2:0] phase = slot[2:0];
  wire [2:0] joint = slot[5:3];
  wire freeze  = write_pending & (phase == 3'd6);
  wire advance = run & ~freeze;

  // Pose start
  wire new_bank   = ~last_bank;
  wire bank_held  = (head_valid & (head_bank == new_bank)) | (tail_valid & (head_bank != new_bank));
  wire pose_ok    = item_valid & ~take & ~item_end & (open | ~bank_held);
  wire period_end = advance & (pose_active ? (slot == 6'd63) : (slot == 6'd6));
  wire boundary   = ~run | period_end;
  wire start      = boundary & pose_ok;
  wire begin_step = start & ~open;
  wire end_take   = ~run & item_valid & item_end & ~take;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      slot        <= 6'd0;
      pose_active <= 1'b0;
      finish_active <= 1'b0;
    end else if (boundary) begin
      run         <= pose_ok | (run & pose_active);
      slot        <= 6'd0;
      pose_active <= pose_ok;
      finish_active <= run & pose_active;
    end else if (advance) begin
      slot        <= slot + 6'd1;
    end
  end

  // Item handshake
  // The pose item is held at the ingress until its seventh angle has passed the
  // CORDIC input, so no angle register is needed here.
  wire pose_take = advance & pose_active & (slot == 6'd55);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= pose_take | end_take;
    end
  end

  assign item_ready = take;

  wire end_seen = item_valid & take & item_end;

  // Operation issue
  reg [2:0] issue_op;

  always @* begin
    issue_op = OP_NONE;
    if (advance & pose_active) begin
      case (phase)
        3'd0:    issue_op = OP_A0;
        3'd1:    issue_op = OP_A1;
        3'd4:    issue_op = OP_R0;
        3'd5:    issue_op = OP_R1;
        3'd6:    issue_op = OP_R2;
        3'd7:    issue_op = OP_T;
        default: issue_op = OP_NONE;
      endcase
    end
    if (joint == 3'd0) begin
      issue_op = OP_NONE;
    end
  end

  reg [2:0] mult_op;
  reg [2:0] result_op;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_op   <= OP_NONE;
      result_op <= OP_NONE;
    end else if (advance) begin
      mult_op   <= issue_op;
      result_op <= mult_op;
    end
  end

  wire load_base = advance & pose_active & (slot == 6'd7);

  // CORDIC
  // The angle stays on the CORDIC input for eight cycles, so with the eight-cycle
  // latency its output is steady from slot 8j to 8j+7 and both A operations of
  // joint j read it directly.
  reg [17:0] angle;

  always @* begin
    case (joint)
      3'd0:    angle = item_angles[17:0];
      3'd1:    angle = item_angles[35:18];
      3'd2:    angle = item_angles[53:36];
      3'd3:    angle = item_angles[71:54];
      3'd4:    angle = item_angles[89:72];
      3'd5:    angle = item_angles[107:90];
      default: angle = item_angles[125:108];
    endcase
  end

  wire        engine_clk;
  wire        cordic_valid;
  wire [15:0] cos_value;
  wire [15:0] sin_value;

  cdu_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (engine_clk)
  );

  cdu_cordic u_cordic (
    .clk       (engine_clk),
    .rst_n     (rst_n),
    .in_valid  (pose_active),
    .angle     (angle),
    .out_valid (cordic_valid),
    .cos_out   (cos_value),
    .sin_out   (sin_value)
  );

  // Second operands, shared by the rows
  // Rotation and translation ops take column q = phase - 4 of link block j, so the
  // translation column (q = 3) needs no case of its own.
  reg [191:0] link_block;

  always @* begin
    case (joint)
      3'd1:    link_block = link_params[383:192];
      3'd2:    link_block = link_params[575:384];
      3'd3:    link_block = link_params[767:576];
      3'd4:    link_block = link_params[959:768];
      3'd5:    link_block = link_params[1151:960];
      3'd6:    link_block = link_params[1343:1152];
      default: link_block = link_params[1535:1344];
    endcase
  end

  reg [15:0] link_term0;
  reg [15:0] link_term1;
  reg [15:0] link_term2;

  always @* begin
    case (phase[1:0])
      2'd0:    link_term0 = link_block[15:0];
      2'd1:    link_term0 = link_block[31:16];
      2'd2:    link_term0 = link_block[47:32];
      default: link_term0 = link_block[63:48];
    endcase
    case (phase[1:0])
      2'd0:    link_term1 = link_block[79:64];
      2'd1:    link_term1 = link_block[95:80];
      2'd2:    link_term1 = link_block[111:96];
      default: link_term1 = link_block[127:112];
    endcase
    case (phase[1:0])
      2'd0:    link_term2 = link_block[143:128];
      2'd1:    link_term2 = link_block[159:144];
      2'd2:    link_term2 = link_block[175:160];
      default: link_term2 = link_block[191:176];
    endcase
  end

  wire        operand_clk;
  wire        operand_load = issue_op != OP_NONE;
  reg  [15:0] operand0;
  reg  [15:0] operand1;
  reg  [15:0] operand2;

  cdu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  always @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand0 <= 16'd0;
      operand1 <= 16'd0;
      operand2 <= 16'd0;
    end else if (issue_op == OP_A0) begin
      operand0 <= cos_value;
      operand1 <= sin_value;
      operand2 <= 16'd0;
    end else if (issue_op == OP_A1) begin
      operand0 <= cos_value;
      operand1 <= 16'd0 - sin_value;
      operand2 <= 16'd0;
    end else begin
      operand0 <= link_term0;
      operand1 <= link_term1;
      operand2 <= link_term2;
    end
  end

  // Row engines
  wire product_load = advance & (mult_op != OP_NONE);
  wire a0_load      = advance & (result_op == OP_A0);
  wire a1_load      = advance & (result_op == OP_A1);
  wire r0_load      = (advance & (result_op == OP_R0)) | load_base;
  wire r1_load      = (advance & (result_op == OP_R1)) | load_base;
  wire r2_load      = (advance & (result_op == OP_R2)) | load_base;
  wire t_load       = (advance & (result_op == OP_T)) | load_base;

  wire product_clk;
  wire a0_clk;
  wire a1_clk;
  wire r0_clk;
  wire r1_clk;
  wire r2_clk;
  wire t_clk;

  cdu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_load),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  cdu_clock_gate u_a0_gate (
    .clk         (clk),
    .enable      (a0_load),
    .test_enable (scan_en),
    .gclk        (a0_clk)
  );

  cdu_clock_gate u_a1_gate (
    .clk         (clk),
    .enable      (a1_load),
    .test_enable (scan_en),
    .gclk        (a1_clk)
  );

  cdu_clock_gate u_r0_gate (
    .clk         (clk),
    .enable      (r0_load),
    .test_enable (scan_en),
    .gclk        (r0_clk)
  );

  cdu_clock_gate u_r1_gate (
    .clk         (clk),
    .enable      (r1_load),
    .test_enable (scan_en),
    .gclk        (r1_clk)
  );

  cdu_clock_gate u_r2_gate (
    .clk         (clk),
    .enable      (r2_load),
    .test_enable (scan_en),
    .gclk        (r2_clk)
  );

  cdu_clock_gate u_t_gate (
    .clk         (clk),
    .enable      (t_load),
    .test_enable (scan_en),
    .gclk        (t_clk)
  );


  wire issue_rot  = (issue_op == OP_R0) | (issue_op == OP_R1) | (issue_op == OP_R2) | (issue_op == OP_T);
  wire issue_swap = issue_op == OP_A1;

  wire [63:0] row_word [0:2];

  genvar r;
  generate
    for (r = 0; r < 3; r = r + 1) begin : g_row
      reg signed [15:0] rot0;
      reg signed [15:0] rot1;
      reg signed [15:0] rot2;
      reg signed [15:0] trans;
      reg signed [15:0] a0;
      reg signed [15:0] a1;
      reg signed [31:0] product0;
      reg signed [31:0] product1;
      reg signed [31:0] product2;

      // First operands
      // These are taken at issue, a cycle before the multiply, when the state they
      // read is already final. R times Rz puts the old third column through
      // unchanged, so the third product always takes rot2 itself, which is only
      // rewritten after the last op that reads it.
      reg signed [15:0] mul_a0;
      reg signed [15:0] mul_a1;

      always @(posedge operand_clk or negedge rst_n) begin
        if (!rst_n) begin
          mul_a0 <= 16'sd0;
          mul_a1 <= 16'sd0;
        end else if (issue_rot) begin
          mul_a0 <= a0;
          mul_a1 <= a1;
        end else if (issue_swap) begin
          mul_a0 <= rot1;
          mul_a1 <= rot0;
        end else begin
          mul_a0 <= rot0;
          mul_a1 <= rot1;
        end
      end

      // Multiply
      wire signed [15:0] mul_b0 = operand0;
      wire signed [15:0] mul_b1 = operand1;
      wire signed [15:0] mul_b2 = operand2;

      always @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
          product0 <= 32'sd0;
          product1 <= 32'sd0;
          product2 <= 32'sd0;
        end else begin
          product0 <= mul_a0 * mul_b0;
          product1 <= mul_a1 * mul_b1;
          product2 <= rot2 * mul_b2;
        end
      end

      // Sum, round and saturate
      // The translation goes into the sum at 2^14, which rounds exactly as
      // adding it after the rounding shift.
      wire signed [15:0] addend = (result_op == OP_T) ? trans : 16'sd0;
      wire signed [29:0] scaled = {addend, 14'd0};
      wire signed [34:0] sum    = product0 + product1 + product2 + scaled + 35'sd8192;
      wire signed [20:0] total  = sum[34:14];
      wire               over   = ~total[20] & (total[19:15] != 5'b00000);
      wire               under  = total[20] & (total[19:15] != 5'b11111);
      wire signed [15:0] value  = over ? 16'sh7fff : (under ? 16'sh8000 : total[15:0]);

      // Base transform
      wire [15:0] base_rot0  = link_params[64*r + 15 : 64*r];
      wire [15:0] base_rot1  = link_params[64*r + 31 : 64*r + 16];
      wire [15:0] base_rot2  = link_params[64*r + 47 : 64*r + 32];
      wire [15:0] base_trans = link_params[64*r + 63 : 64*r + 48];

      always @(posedge a0_clk or negedge rst_n) begin
        if (!rst_n) begin
          a0 <= 16'sd0;
        end else begin
          a0 <= value;
        end
      end

      always @(posedge a1_clk or negedge rst_n) begin
        if (!rst_n) begin
          a1 <= 16'sd0;
        end else begin
          a1 <= value;
        end
      end

      always @(posedge r0_clk or negedge rst_n) begin
        if (!rst_n) begin
          rot0 <= 16'sd0;
        end else begin
          rot0 <= load_base ? base_rot0 : value;
        end
      end

      always @(posedge r1_clk or negedge rst_n) begin
        if (!rst_n) begin
          rot1 <= 16'sd0;
        end else begin
          rot1 <= load_base ? base_rot1 : value;
        end
      end

      always @(posedge r2_clk or negedge rst_n) begin
        if (!rst_n) begin
          rot2 <= 16'sd0;
        end else begin
          rot2 <= load_base ? base_rot2 : value;
        end
      end

      always @(posedge t_clk or negedge rst_n) begin
        if (!rst_n) begin
          trans <= 16'sd0;
        end else begin
          trans <= load_base ? base_trans : value;
        end
      end

      assign row_word[r] = {trans, rot2, rot1, rot0};
    end
  endgenerate

  // Store writes
  // Body k is complete from slot 8k+10, so its write is raised at slot 8k+9 and
  // body 7 comes at slot 1 of the next period. The row words are the engine state
  // itself, which the freeze at phase 6 holds until the write is taken.
  wire write_set   = advance & (phase == 3'd1) & ((joint != 3'd0) ? pose_active : finish_active);
  wire write_first = write_set & (joint == 3'd1);
  wire write_done  = write_pending & wr_ready;
  wire pose_done   = write_done & (write_addr[2:0] == 3'd7);
  wire done_bank   = write_addr[7];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_addr    <= 8'd0;
    end else begin
      if (write_set) begin
        write_pending <= 1'b1;
      end else if (write_done) begin
        write_pending <= 1'b0;
      end
      if (write_first) begin
        write_addr <= {last_bank, item_pose, 3'd0};
      end else if (write_set) begin
        write_addr[2:0] <= joint - 3'd1;
      end
    end
  end

  assign wr_req  = write_pending;
  assign wr_addr = write_addr;
  assign wr_row0 = row_word[0];
  assign wr_row1 = row_word[1];
  assign wr_row2 = row_word[2];

  // Step tracking
  // A released head hands its place to the tail. Events name their step by bank,
  // so the rest of a step released before its end is still computed and written
  // but counted nowhere.
  wire       release_head = step_release & head_valid;
  wire       kept_valid   = release_head ? tail_valid   : head_valid;
  wire       kept_bank    = release_head ? ~head_bank   : head_bank;
  wire [4:0] kept_count   = release_head ? tail_count   : head_count;
  wire       kept_closed  = release_head ? tail_closed  : head_closed;
  wire       kept_discard = release_head ? tail_discard : head_discard;
  wire       back_valid   = tail_valid & ~release_head;

  wire close_step = end_seen & open;
  wire head_match = kept_valid & (kept_bank == done_bank);
  wire tail_match = back_valid & (kept_bank != done_bank);
  wire head_close = close_step & kept_valid & (kept_bank == last_bank);
  wire tail_close = close_step & back_valid & (kept_bank != last_bank);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open         <= 1'b0;
      last_bank    <= 1'b1;
      head_valid   <= 1'b0;
      head_bank    <= 1'b0;
      head_count   <= 5'd0;
      head_closed  <= 1'b0;
      head_discard <= 1'b0;
      tail_valid   <= 1'b0;
      tail_count   <= 5'd0;
      tail_closed  <= 1'b0;
      tail_discard <= 1'b0;
    end else begin
      if (begin_step) begin
        open      <= 1'b1;
        last_bank <= new_bank;
      end else if (close_step) begin
        open      <= 1'b0;
      end

      if (begin_step & ~kept_valid) begin
        head_valid   <= 1'b1;
        head_bank    <= new_bank;
        head_count   <= 5'd0;
        head_closed  <= 1'b0;
        head_discard <= 1'b0;
      end else begin
        head_valid   <= kept_valid;
        head_bank    <= kept_bank;
        head_count   <= kept_count + {4'd0, pose_done & head_match};
        head_closed  <= kept_closed | head_close;
        head_discard <= head_close ? item_discard : kept_discard;
      end

      if (begin_step & kept_valid) begin
        tail_valid   <= 1'b1;
        tail_count   <= 5'd0;
        tail_closed  <= 1'b0;
        tail_discard <= 1'b0;
      end else begin
        tail_valid   <= back_valid;
        tail_count   <= back_valid ? tail_count + {4'd0, pose_done & tail_match} : 5'd0;
        tail_closed  <= back_valid & (tail_closed | tail_close);
        tail_discard <= back_valid & (tail_close ? item_discard : tail_discard);
      end
    end
  end

  assign step_avail       = head_valid;
  assign step_bank        = head_bank;
  assign step_poses_ready = head_count;
  assign step_closed      = head_closed;
  assign step_discard     = head_discard;

endmodule
