// Forward kinematics turns each pose item into eight body transforms and writes them,
// one (pose, body) per store write, into the transform bank of the pose's step.
// Every product runs through one 16x16 multiply-accumulate, first T0 times 1.0 while the
// CORDIC turns angle 1, then 16 per row and joint (A[r][0], A[r][1], then the sums for
// t, R0, R1 and R2), so the transform registers are updated in place. The product is
// registered before it is accumulated, and each row waits one cycle before it reads A1.
// The CORDIC turns the next angle once the last row of a joint has read its sine and cosine.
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

  // Destinations besides R columns 0 to 2
  localparam [2:0] DEST_T  = 3'd3;
  localparam [2:0] DEST_A0 = 3'd4;
  localparam [2:0] DEST_A1 = 3'd5;

  // Sequencer state
  reg       busy;
  reg       issuing;
  reg [2:0] joint;
  reg       second_half;
  reg [1:0] row;
  reg [1:0] column;
  reg [1:0] term;
  reg       take;
  reg       gap_done;
  reg       write_pending;
  reg [7:0] write_addr;

  // Pipeline control, multiply-accumulate and write-back stages
  reg       mul_valid;
  reg       mul_first;
  reg       mul_last;
  reg       mul_add_t;
  reg       mul_joint_end;
  reg [1:0] mul_row;
  reg [2:0] mul_dest;
  reg       prod_valid;
  reg       prod_first;
  reg       prod_last;
  reg       prod_add_t;
  reg       prod_joint_end;
  reg [1:0] prod_row;
  reg [2:0] prod_dest;
  reg       back_write;
  reg       back_joint_end;
  reg [1:0] back_row;
  reg [2:0] back_dest;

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

  // Freeze
  // A write-back into the transform registers waits while the previous body's
  // write is still pending, because the row words are those registers. The whole
  // pipeline stops with it.
  wire back_to_transform = back_write & ~back_dest[2];
  wire advance           = ~(write_pending & back_to_transform);

  // Pose start
  wire new_bank   = ~last_bank;
  wire bank_held  = (head_valid & (head_bank == new_bank)) | (tail_valid & (head_bank != new_bank));
  wire pose_ok    = item_valid & ~take & ~item_end & (open | ~bank_held);
  wire idle       = ~busy & ~write_pending;
  wire start      = idle & pose_ok;
  wire begin_step = start & ~open;
  wire end_take   = idle & item_valid & item_end & ~take;
  wire start_bank = open ? last_bank : new_bank;

  // Issue
  // A1 is written back four cycles after its last product issues, one cycle
  // after the first column would read it, so one empty cycle is issued first.
  wire cordic_valid;
  wire a1_gap     = second_half & (column == 2'd0) & (term == 2'd2) & ~gap_done;
  wire base_phase = joint == 3'd0;
  wire issue      = issuing & advance & (base_phase | second_half | cordic_valid) & ~a1_gap;
  wire row_end    = base_phase ? (column == 2'd3) : second_half & (column == 2'd3) & (term == 2'd2);
  wire joint_end  = row_end & (row == 2'd2);
  wire pose_end   = joint_end & (joint == 3'd7);
  wire next_angle = issue & ~second_half & (row == 2'd2) & (term == 2'd3) & (joint != 3'd7);

  // A1 gap
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_done <= 1'b0;
    end else if (start | issue) begin
      gap_done <= 1'b0;
    end else if (issuing & advance & a1_gap) begin
      gap_done <= 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy        <= 1'b0;
      issuing     <= 1'b0;
      joint       <= 3'd0;
      second_half <= 1'b0;
      row         <= 2'd0;
      column      <= 2'd0;
      term        <= 2'd0;
    end else if (start) begin
      busy        <= 1'b1;
      issuing     <= 1'b1;
      joint       <= 3'd0;
      second_half <= 1'b0;
      row         <= 2'd0;
      column      <= 2'd0;
      term        <= 2'd0;
    end else if (issue) begin
      if (pose_end) begin
        issuing <= 1'b0;
        joint   <= 3'd0;
      end else if (joint_end) begin
        joint   <= joint + 3'd1;
      end
      if (base_phase) begin
        column      <= column + 2'd1;
        if (row_end) begin
          row       <= (row == 2'd2) ? 2'd0 : row + 2'd1;
        end
      end else if (~second_half & (term == 2'd3)) begin
        second_half <= 1'b1;
        term        <= 2'd0;
      end else if (row_end) begin
        second_half <= 1'b0;
        row         <= (row == 2'd2) ? 2'd0 : row + 2'd1;
        column      <= 2'd0;
        term        <= 2'd0;
      end else if (second_half & (term == 2'd2)) begin
        column      <= column + 2'd1;
        term        <= 2'd0;
      end else begin
        term        <= term + 2'd1;
      end
    end else if (back_write & back_joint_end & advance & (write_addr[2:0] == 3'd6)) begin
      busy        <= 1'b0;
    end
  end

  // Item handshake
  // The pose item is held at the ingress until its seventh angle has entered the
  // CORDIC, so no angle register is needed here.
  wire pose_take = next_angle & (joint == 3'd6);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take <= 1'b0;
    end else begin
      take <= pose_take | end_take;
    end
  end

  assign item_ready = take;

  wire end_seen = item_valid & take & item_end;

  // CORDIC
  // The joint counter is zero between poses, so it also names the angle to load
  // next, joint 1 at the start and joint j+1 once joint j has read its sine.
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

  wire        cordic_start = start | next_angle;
  wire        cordic_clk;
  wire [15:0] cos_value;
  wire [15:0] sin_value;

  cdu_clock_gate u_cordic_gate (
    .clk         (clk),
    .enable      (cordic_start | ~cordic_valid),
    .test_enable (scan_en),
    .gclk        (cordic_clk)
  );

  cdu_cordic u_cordic (
    .clk       (cordic_clk),
    .rst_n     (rst_n),
    .in_valid  (cordic_start),
    .angle     (angle),
    .out_valid (cordic_valid),
    .cos_out   (cos_value),
    .sin_out   (sin_value)
  );

  // Transform and A registers
  wire [15:0] rot0 [0:2];
  wire [15:0] rot1 [0:2];
  wire [15:0] rot2 [0:2];
  wire [15:0] trans [0:2];
  reg  [15:0] a0;
  reg  [15:0] a1;

  // Operand selection
  // The first part of a row forms A[r][0] = R0 c + R1 s and A[r][1] = R1 c + R0 (-s),
  // where -s cannot overflow because |s| <= 2^14. The second part runs the columns
  // t, R0, R1, R2, each as R2 LR[2][q] + A0 LR[0][q] + A1 LR[1][q], so that R[r][2]
  // is rewritten only after the last product that reads it. A0 is read by the first
  // column in exactly the cycle its write-back lands, and A1 after the gap above, so
  // any reordering must keep those distances.
  wire [1:0] link_col   = column - 2'd1;
  wire [1:0] link_row   = {term == 2'd0, term == 2'd2};
  wire [3:0] link_index = base_phase ? {row, column} : {link_row, link_col};

  reg [191:0] link_block;

  always @* begin
    case (joint)
      3'd0:    link_block = link_params[191:0];
      3'd1:    link_block = link_params[383:192];
      3'd2:    link_block = link_params[575:384];
      3'd3:    link_block = link_params[767:576];
      3'd4:    link_block = link_params[959:768];
      3'd5:    link_block = link_params[1151:960];
      3'd6:    link_block = link_params[1343:1152];
      default: link_block = link_params[1535:1344];
    endcase
  end

  wire [15:0] link_term = link_block[16*link_index +: 16];

  reg [15:0] row_rot0;
  reg [15:0] row_rot1;
  reg [15:0] row_rot2;

  always @* begin
    case (row)
      2'd0: begin
        row_rot0 = rot0[0];
        row_rot1 = rot1[0];
        row_rot2 = rot2[0];
      end
      2'd1: begin
        row_rot0 = rot0[1];
        row_rot1 = rot1[1];
        row_rot2 = rot2[1];
      end
      default: begin
        row_rot0 = rot0[2];
        row_rot1 = rot1[2];
        row_rot2 = rot2[2];
      end
    endcase
  end

  wire [15:0] sin_negated = 16'd0 - sin_value;
  reg  [15:0] operand_a;
  reg  [15:0] operand_b;

  always @* begin
    if (base_phase) begin
      operand_a = 16'h4000;
      operand_b = link_term;
    end else if (second_half) begin
      case (term)
        2'd0:    operand_a = row_rot2;
        2'd1:    operand_a = a0;
        default: operand_a = a1;
      endcase
      operand_b = link_term;
    end else begin
      operand_a = (term == 2'd1 || term == 2'd2) ? row_rot1 : row_rot0;
      operand_b = term[0] ? (term[1] ? sin_negated : sin_value) : cos_value;
    end
  end

  // Issue controls
  wire       issue_first = base_phase | (second_half ? (term == 2'd0) : ~term[0]);
  wire       issue_last  = base_phase | (second_half ? (term == 2'd2) : term[0]);
  wire       issue_add_t = second_half & (column == 2'd0);
  wire [2:0] issue_dest  = base_phase  ? {1'b0, column} :
                           second_half ? ((column == 2'd0) ? DEST_T : {1'b0, link_col}) :
                                         (term[1] ? DEST_A1 : DEST_A0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid      <= 1'b0;
      mul_first      <= 1'b0;
      mul_last       <= 1'b0;
      mul_add_t      <= 1'b0;
      mul_joint_end  <= 1'b0;
      mul_row        <= 2'd0;
      mul_dest       <= 3'd0;
      prod_valid     <= 1'b0;
      prod_first     <= 1'b0;
      prod_last      <= 1'b0;
      prod_add_t     <= 1'b0;
      prod_joint_end <= 1'b0;
      prod_row       <= 2'd0;
      prod_dest      <= 3'd0;
      back_write     <= 1'b0;
      back_joint_end <= 1'b0;
      back_row       <= 2'd0;
      back_dest      <= 3'd0;
    end else if (advance) begin
      mul_valid      <= issue;
      mul_first      <= issue_first;
      mul_last       <= issue_last;
      mul_add_t      <= issue_add_t;
      mul_joint_end  <= joint_end;
      mul_row        <= row;
      mul_dest       <= issue_dest;
      prod_valid     <= mul_valid;
      prod_first     <= mul_first;
      prod_last      <= mul_last;
      prod_add_t     <= mul_add_t;
      prod_joint_end <= mul_joint_end;
      prod_row       <= mul_row;
      prod_dest      <= mul_dest;
      back_write     <= prod_valid & prod_last;
      back_joint_end <= prod_joint_end;
      back_row       <= prod_row;
      back_dest      <= prod_dest;
    end
  end

  // Multiply-accumulate
  // A sum starts from the rounding constant 2^13, and a translation sum also
  // from t[r] at 2^14, which rounds exactly as adding t after the shift. Three
  // full-range products and t stay inside 33 bits.
  wire operand_clk;
  wire product_clk;
  wire sum_clk;

  cdu_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (operand_clk)
  );

  cdu_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance & mul_valid),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  cdu_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (advance & prod_valid),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  reg signed [15:0] mul_a;
  reg signed [15:0] mul_b;
  reg signed [31:0] product;
  reg signed [32:0] sum;

  always @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_a <= 16'sd0;
      mul_b <= 16'sd0;
    end else begin
      mul_a <= operand_a;
      mul_b <= operand_b;
    end
  end

  always @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= 32'sd0;
    end else begin
      product <= mul_a * mul_b;
    end
  end

  reg [15:0] row_trans;

  always @* begin
    case (prod_row)
      2'd0:    row_trans = trans[0];
      2'd1:    row_trans = trans[1];
      default: row_trans = trans[2];
    endcase
  end

  wire signed [15:0] addend   = prod_add_t ? row_trans : 16'sd0;
  wire signed [32:0] start_at = {{3{addend[15]}}, addend, 14'h2000};
  wire signed [32:0] base     = prod_first ? start_at : sum;

  always @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum <= 33'sd0;
    end else begin
      sum <= base + product;
    end
  end

  // Round and saturate
  wire signed [18:0] total = sum[32:14];
  wire               over  = ~total[18] & (total[17:15] != 3'b000);
  wire               under = total[18] & (total[17:15] != 3'b111);
  wire signed [15:0] value = over ? 16'sh7fff : (under ? 16'sh8000 : total[15:0]);

  // Register write-back
  wire back_load = advance & back_write;
  wire a0_load   = back_load & (back_dest == DEST_A0);
  wire a1_load   = back_load & (back_dest == DEST_A1);
  wire a0_clk;
  wire a1_clk;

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

  always @(posedge a0_clk or negedge rst_n) begin
    if (!rst_n) begin
      a0 <= 16'd0;
    end else begin
      a0 <= value;
    end
  end

  always @(posedge a1_clk or negedge rst_n) begin
    if (!rst_n) begin
      a1 <= 16'd0;
    end else begin
      a1 <= value;
    end
  end

  genvar r;
  genvar c;
  generate
    for (r = 0; r < 3; r = r + 1) begin : g_row
      wire [63:0] word;

      for (c = 0; c < 4; c = c + 1) begin : g_reg
        wire       load = back_load & (back_row == r) & (back_dest == c);
        wire       reg_clk;
        reg [15:0] data;

        cdu_clock_gate u_gate (
          .clk         (clk),
          .enable      (load),
          .test_enable (scan_en),
          .gclk        (reg_clk)
        );

        always @(posedge reg_clk or negedge rst_n) begin
          if (!rst_n) begin
            data <= 16'd0;
          end else begin
            data <= value;
          end
        end

        assign word[16*c +: 16] = data;
      end

      assign rot0[r]  = word[15:0];
      assign rot1[r]  = word[31:16];
      assign rot2[r]  = word[47:32];
      assign trans[r] = word[63:48];
    end
  endgenerate

  // Store writes
  // Body j is written once the last sum of joint j is back, with joint 0 for T0.
  // The row words are the transform registers themselves. The body field is set
  // to 7 at the start so that the first write turns it to 0.
  wire write_set  = back_load & back_joint_end;
  wire write_done = write_pending & wr_ready;
  wire pose_done  = write_done & (write_addr[2:0] == 3'd7);
  wire done_bank  = write_addr[7];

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
      if (start) begin
        write_addr <= {start_bank, item_pose, 3'd7};
      end else if (write_set) begin
        write_addr[2:0] <= write_addr[2:0] + 3'd1;
      end
    end
  end

  assign wr_req  = write_pending;
  assign wr_addr = write_addr;
  assign wr_row0 = {trans[0], rot2[0], rot1[0], rot0[0]};
  assign wr_row1 = {trans[1], rot2[1], rot1[1], rot0[1]};
  assign wr_row2 = {trans[2], rot2[2], rot1[2], rot0[2]};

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
