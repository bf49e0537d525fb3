// Pair-test lane. A sphere is tested against n consecutive words of the
// capsule stream, one pair per cycle, through a fixed pipeline that forms the
// clamped closest point, the squared distance, both threshold compares and an
// integer square root. The last stage folds the pairs of one sphere into its
// verdict. A new sphere waits in a pending register and moves in as the
// current sphere's last pair enters, so spheres follow back to back.
module cdu_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         load,
  input  wire [73:0]  sphere,
  output wire         idle,

  input  wire         cap_valid,
  input  wire [6:0]   cap_index,
  input  wire [127:0] cap_record,
  input  wire [7:0]   cap_count,

  input  wire [9:0]   stop_margin,
  input  wire [9:0]   slow_margin,

  output wire         verdict_valid,
  output wire [46:0]  verdict
);

  localparam [11:0] ALLOW = 12'd11;

  // Sphere hand-over
  reg         pend_valid;
  reg         cur_valid;
  reg  [7:0]  cur_left;
  reg         idle_q;
  reg  [73:0] pend_sphere;
  reg  [73:0] cur_sphere;

  wire pair_in   = cur_valid & cap_valid;
  wire pair_last = pair_in & (cur_left == 8'd1);
  wire advance   = pend_valid & (~cur_valid | pair_last);

  wire       pend_valid_next = load | (pend_valid & ~advance);
  wire       cur_valid_next  = advance | (cur_valid & ~pair_last);
  // A frame must hold at least one capsule, or the sphere never finishes.
  wire [7:0] cur_left_next   = advance ? cap_count :
                               pair_in ? cur_left - 8'd1 : cur_left;

  // The lane reports idle three pairs before the current sphere ends. The
  // transform unit's load then lands in the pending register one cycle before
  // the last pair, which is what back-to-back hand-over needs. With frames of
  // one or two capsules a lane takes a sphere every third cycle.
  wire idle_next = ~pend_valid_next & (~cur_valid_next | (cur_left_next <= 8'd3));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      cur_valid  <= 1'b0;
      cur_left   <= 8'd0;
      idle_q     <= 1'b0;
    end else begin
      pend_valid <= pend_valid_next;
      cur_valid  <= cur_valid_next;
      cur_left   <= cur_left_next;
      idle_q     <= idle_next;
    end
  end

  assign idle = idle_q;

  wire pend_clk;
  wire cur_clk;

  cdu_clock_gate u_pend_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (pend_clk)
  );

  cdu_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (cur_clk)
  );

  always @(posedge pend_clk or negedge rst_n) begin
    if (!rst_n)
      pend_sphere <= 74'd0;
    else
      pend_sphere <= sphere;
  end

  always @(posedge cur_clk or negedge rst_n) begin
    if (!rst_n)
      cur_sphere <= 74'd0;
    else
      cur_sphere <= pend_sphere;
  end

  // Pipeline clock
  // Every pipeline register, the accumulator and the verdict register run on
  // pipe_clk. The enable covers every valid bit, so a stopped stage holds only
  // bubbles and the verdict pulse still falls after one cycle.
  reg         s1_valid;
  reg         s2_valid;
  reg         s3_valid;
  reg         s4_valid;
  reg         s5_valid;
  reg         s6_valid;
  reg         s7_valid;
  reg         s8_valid;
  reg         s9_valid;
  reg         s10_valid;
  reg         s11_valid;
  reg         s12_valid;
  reg         s13_valid;
  reg         s14_valid;
  reg         s15_valid;
  reg         s16_valid;
  reg         verdict_valid_q;

  wire pipe_enable = pair_in | s1_valid | s2_valid | s3_valid | s4_valid |
                     s5_valid | s6_valid | s7_valid | s8_valid | s9_valid |
                     s10_valid | s11_valid | s12_valid | s13_valid | s14_valid |
                     s15_valid | s16_valid | verdict_valid_q;
  wire pipe_clk;

  cdu_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // Pair fields
  wire signed [12:0] wx = cur_sphere[12:0];
  wire signed [12:0] wy = cur_sphere[25:13];
  wire signed [12:0] wz = cur_sphere[38:26];
  wire        [9:0]  rs = cur_sphere[48:39];

  wire signed [12:0] p0x = cap_record[12:0];
  wire signed [12:0] p0y = cap_record[25:13];
  wire signed [12:0] p0z = cap_record[38:26];
  wire        [9:0]  rc  = cap_record[90:81];

  // Carried with each pair: last flag, capsule index and sphere fields
  wire [32:0] pair_tag = {pair_last, cap_index, cur_sphere[73:49]};

  // Offset from p0 and reach
  wire signed [13:0] vx = {wx[12], wx} - {p0x[12], p0x};
  wire signed [13:0] vy = {wy[12], wy} - {p0y[12], p0y};
  wire signed [13:0] vz = {wz[12], wz} - {p0z[12], p0z};
  wire        [11:0] reach = {2'b00, rs} + {2'b00, rc} + ALLOW;

  // Pipeline registers
  reg  signed [13:0] s1_vx, s1_vy, s1_vz;
  reg  signed [13:0] s1_dx, s1_dy, s1_dz;
  reg         [23:0] s1_m;
  reg         [4:0]  s1_k;
  reg                s1_deg;
  reg         [11:0] s1_reach;
  reg         [32:0] s1_tag;

  reg  signed [26:0] s2_px, s2_py, s2_pz;
  reg  signed [13:0] s2_vx, s2_vy, s2_vz;
  reg  signed [13:0] s2_dx, s2_dy, s2_dz;
  reg         [23:0] s2_m;
  reg         [4:0]  s2_k;
  reg                s2_deg;
  reg         [11:0] s2_reach;
  reg         [32:0] s2_tag;

  reg         [27:0] s3_tn;
  reg  signed [13:0] s3_vx, s3_vy, s3_vz;
  reg  signed [13:0] s3_dx, s3_dy, s3_dz;
  reg         [23:0] s3_m;
  reg         [4:0]  s3_k;
  reg         [11:0] s3_reach;
  reg         [32:0] s3_tag;

  reg         [33:0] s4_part0;
  reg         [33:0] s4_part1;
  reg         [33:0] s4_part2;
  reg         [33:0] s4_part3;
  reg  signed [13:0] s4_vx, s4_vy, s4_vz;
  reg  signed [13:0] s4_dx, s4_dy, s4_dz;
  reg         [4:0]  s4_k;
  reg         [11:0] s4_reach;
  reg         [32:0] s4_tag;

  reg         [51:0] s5_scaled;
  reg  signed [13:0] s5_vx, s5_vy, s5_vz;
  reg  signed [13:0] s5_dx, s5_dy, s5_dz;
  reg         [4:0]  s5_k;
  reg         [11:0] s5_reach;
  reg         [32:0] s5_tag;

  reg         [16:0] s6_t16;
  reg  signed [13:0] s6_vx, s6_vy, s6_vz;
  reg  signed [13:0] s6_dx, s6_dy, s6_dz;
  reg         [11:0] s6_reach;
  reg         [32:0] s6_tag;

  reg  signed [22:0] s7_ox_low, s7_oy_low, s7_oz_low;
  reg  signed [21:0] s7_ox_high, s7_oy_high, s7_oz_high;
  reg  signed [13:0] s7_vx, s7_vy, s7_vz;
  reg         [11:0] s7_reach;
  reg         [32:0] s7_tag;

  reg  signed [30:0] s8_ox, s8_oy, s8_oz;
  reg  signed [13:0] s8_vx, s8_vy, s8_vz;
  reg         [11:0] s8_reach;
  reg         [32:0] s8_tag;

  reg  signed [15:0] s9_ex, s9_ey, s9_ez;
  reg         [12:0] s9_slow_reach;
  reg         [12:0] s9_stop_reach;
  reg         [11:0] s9_reach;
  reg         [32:0] s9_tag;

  reg         [13:0] s10_x_high, s10_y_high, s10_z_high;
  reg  signed [15:0] s10_x_cross, s10_y_cross, s10_z_cross;
  reg         [15:0] s10_x_low, s10_y_low, s10_z_low;
  reg         [12:0] s10_slow_reach;
  reg         [12:0] s10_stop_reach;
  reg         [11:0] s10_reach;
  reg         [32:0] s10_tag;

  reg         [29:0] s11_d2;
  reg         [25:0] s11_slow_limit;
  reg         [25:0] s11_stop_limit;
  reg         [11:0] s11_reach;
  reg         [32:0] s11_tag;

  reg         [29:0] s12_d2;
  reg         [16:0] s12_rem;
  reg         [14:0] s12_root;
  reg                s12_near;
  reg                s12_stop;
  reg         [11:0] s12_reach;
  reg         [32:0] s12_tag;

  reg         [29:0] s13_d2;
  reg         [16:0] s13_rem;
  reg         [14:0] s13_root;
  reg                s13_near;
  reg                s13_stop;
  reg         [11:0] s13_reach;
  reg         [32:0] s13_tag;

  reg         [29:0] s14_d2;
  reg         [16:0] s14_rem;
  reg         [14:0] s14_root;
  reg                s14_near;
  reg                s14_stop;
  reg         [11:0] s14_reach;
  reg         [32:0] s14_tag;

  reg         [29:0] s15_d2;
  reg         [16:0] s15_rem;
  reg         [14:0] s15_root;
  reg                s15_near;
  reg                s15_stop;
  reg         [11:0] s15_reach;
  reg         [32:0] s15_tag;

  reg         [14:0] s16_root;
  reg                s16_near;
  reg                s16_stop;
  reg         [11:0] s16_reach;
  reg         [32:0] s16_tag;

  reg                acc_open;
  reg  signed [12:0] acc_clear;
  reg         [6:0]  acc_index;
  reg                acc_near;
  reg                acc_stop;
  reg         [46:0] verdict_q;

  // Dot product
  wire signed [26:0] px = s1_vx * s1_dx;
  wire signed [26:0] py = s1_vy * s1_dy;
  wire signed [26:0] pz = s1_vz * s1_dz;

  // Clamp below at zero
  wire signed [28:0] tn = {{2{s2_px[26]}}, s2_px} + {{2{s2_py[26]}}, s2_py} +
                          {{2{s2_pz[26]}}, s2_pz};
  wire               tn_positive = ~s2_deg & ~tn[28] & (tn != 29'd0);

  // Scaled by the reciprocal, in four slices
  wire [33:0] part0 = s3_tn * s3_m[5:0];
  wire [33:0] part1 = s3_tn * s3_m[11:6];
  wire [33:0] part2 = s3_tn * s3_m[17:12];
  wire [33:0] part3 = s3_tn * s3_m[23:18];

  // Slices summed
  wire [51:0] scaled = {18'd0, s4_part0} + {12'd0, s4_part1, 6'd0} +
                       {6'd0, s4_part2, 12'd0} + {s4_part3, 18'd0};

  // Segment parameter, clamped at 2^16
  wire [5:0]  shift  = {1'b0, s5_k} + 6'd8;
  wire [51:0] t_full = s5_scaled >> shift;
  wire [16:0] t16    = (t_full > 52'd65536) ? 17'd65536 : t_full[16:0];

  // Closest point offset, by halves of t16
  // The full 17 x 14 product missed the cycle at the slow corner, so t16 is
  // split at bit 9. The low product stays below 2^22 and the high half is at
  // most 128, so both fit their registers and the sum is exact.
  wire signed [9:0]  t16_low  = {1'b0, s6_t16[8:0]};
  wire signed [8:0]  t16_high = {1'b0, s6_t16[16:9]};
  wire signed [22:0] ox_low   = t16_low * s6_dx;
  wire signed [22:0] oy_low   = t16_low * s6_dy;
  wire signed [22:0] oz_low   = t16_low * s6_dz;
  wire signed [21:0] ox_high  = t16_high * s6_dx;
  wire signed [21:0] oy_high  = t16_high * s6_dy;
  wire signed [21:0] oz_high  = t16_high * s6_dz;

  // Halves summed
  wire signed [30:0] ox = {s7_ox_high, 9'd0} + {{8{s7_ox_low[22]}}, s7_ox_low};
  wire signed [30:0] oy = {s7_oy_high, 9'd0} + {{8{s7_oy_low[22]}}, s7_oy_low};
  wire signed [30:0] oz = {s7_oz_high, 9'd0} + {{8{s7_oz_low[22]}}, s7_oz_low};

  // Error vector and threshold reach
  wire signed [30:0] ox_round = s8_ox + 31'sd32768;
  wire signed [30:0] oy_round = s8_oy + 31'sd32768;
  wire signed [30:0] oz_round = s8_oz + 31'sd32768;
  wire signed [15:0] ex = {{2{s8_vx[13]}}, s8_vx} - {ox_round[30], ox_round[30:16]};
  wire signed [15:0] ey = {{2{s8_vy[13]}}, s8_vy} - {oy_round[30], oy_round[30:16]};
  wire signed [15:0] ez = {{2{s8_vz[13]}}, s8_vz} - {oz_round[30], oz_round[30:16]};
  wire        [12:0] slow_reach = {1'b0, s8_reach} + {3'b000, slow_margin};
  wire        [12:0] stop_reach = {1'b0, s8_reach} + {3'b000, stop_margin};

  // Square terms by bytes
  // A whole 16 x 16 square missed the cycle at the slow corner, so each error
  // is split into a signed high byte h and an unsigned low byte l, and
  // e^2 = h^2 2^16 + h l 2^9 + l^2 is summed in the next stage. Every error is
  // below 2^14 in magnitude, so h^2 fits 14 bits and h l fits 16.
  wire signed [7:0]  ex_high = s9_ex[15:8];
  wire signed [7:0]  ey_high = s9_ey[15:8];
  wire signed [7:0]  ez_high = s9_ez[15:8];
  wire signed [8:0]  ex_low  = {1'b0, s9_ex[7:0]};
  wire signed [8:0]  ey_low  = {1'b0, s9_ey[7:0]};
  wire signed [8:0]  ez_low  = {1'b0, s9_ez[7:0]};
  wire signed [15:0] x_high  = ex_high * ex_high;
  wire signed [15:0] y_high  = ey_high * ey_high;
  wire signed [15:0] z_high  = ez_high * ez_high;
  wire signed [15:0] x_cross = ex_high * ex_low;
  wire signed [15:0] y_cross = ey_high * ey_low;
  wire signed [15:0] z_cross = ez_high * ez_low;
  wire        [15:0] x_low   = s9_ex[7:0] * s9_ex[7:0];
  wire        [15:0] y_low   = s9_ey[7:0] * s9_ey[7:0];
  wire        [15:0] z_low   = s9_ez[7:0] * s9_ez[7:0];

  // Squared distance and threshold squares
  // Synthesis merges the nine terms into one adder tree.
  wire [29:0] sx = {s10_x_high, 16'd0} + {{5{s10_x_cross[15]}}, s10_x_cross, 9'd0} + {14'd0, s10_x_low};
  wire [29:0] sy = {s10_y_high, 16'd0} + {{5{s10_y_cross[15]}}, s10_y_cross, 9'd0} + {14'd0, s10_y_low};
  wire [29:0] sz = {s10_z_high, 16'd0} + {{5{s10_z_cross[15]}}, s10_z_cross, 9'd0} + {14'd0, s10_z_low};
  wire [29:0] d2 = sx + sy + sz;
  wire [25:0] slow_limit = s10_slow_reach * s10_slow_reach;
  wire [25:0] stop_limit = s10_stop_reach * s10_stop_reach;

  // Integer square root
  // One root bit per step, three steps per stage. The partial remainder never
  // exceeds twice the partial root, so step s works on s+3 bits only.
  wire [16:0] root_rem  [0:15];
  wire [14:0] root_bits [0:15];

  assign root_rem[0]  = 17'd0;
  assign root_bits[0] = 15'd0;

  genvar s;
  generate
    for (s = 0; s < 15; s = s + 1) begin : g_root
      wire [16:0] rem_in  = (s == 3)  ? s12_rem :
                            (s == 6)  ? s13_rem :
                            (s == 9)  ? s14_rem :
                            (s == 12) ? s15_rem : root_rem[s];
      wire [14:0] bits_in = (s == 3)  ? s12_root :
                            (s == 6)  ? s13_root :
                            (s == 9)  ? s14_root :
                            (s == 12) ? s15_root : root_bits[s];
      wire [29:0] source  = (s < 3)  ? s11_d2 :
                            (s < 6)  ? s12_d2 :
                            (s < 9)  ? s13_d2 :
                            (s < 12) ? s14_d2 : s15_d2;
      wire [18:0] partial = {rem_in, source[2 * (14 - s) + 1], source[2 * (14 - s)]};
      wire [16:0] trial   = {bits_in, 2'b01};
      wire        fits    = partial[s + 2:0] >= trial[s + 2:0];
      wire [16:0] reduced = partial[s + 2:0] - trial[s + 2:0];
      wire [16:0] kept    = fits ? reduced : partial[16:0];

      assign root_rem[s + 1]  = kept[s + 1:0];
      assign root_bits[s + 1] = {bits_in[13:0], fits};
    end
  endgenerate

  // Clearance
  // The reach is below 4096, so only the upper saturation can apply.
  wire signed [15:0] clear_diff = {1'b0, s16_root} - {4'b0000, s16_reach};
  wire signed [12:0] clear = (clear_diff > 16'sd4095) ? 13'sd4095 : clear_diff[12:0];

  // Per-sphere minimum, lower capsule index on a tie
  wire [6:0] pair_index = s16_tag[31:25];
  wire       take_pair  = ~acc_open | (clear < acc_clear) |
                          ((clear == acc_clear) & (pair_index < acc_index));

  wire signed [12:0] best_clear = take_pair ? clear : acc_clear;
  wire        [6:0]  best_index = take_pair ? pair_index : acc_index;
  wire               best_near  = s16_near | (acc_open & acc_near);
  wire               best_stop  = s16_stop | (acc_open & acc_stop);

  always @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_vx <= 14'sd0;
      s1_vy <= 14'sd0;
      s1_vz <= 14'sd0;
      s1_dx <= 14'sd0;
      s1_dy <= 14'sd0;
      s1_dz <= 14'sd0;
      s1_m <= 24'd0;
      s1_k <= 5'd0;
      s1_deg <= 1'b0;
      s1_reach <= 12'd0;
      s1_tag <= 33'd0;

      s2_valid <= 1'b0;
      s2_px <= 27'sd0;
      s2_py <= 27'sd0;
      s2_pz <= 27'sd0;
      s2_vx <= 14'sd0;
      s2_vy <= 14'sd0;
      s2_vz <= 14'sd0;
      s2_dx <= 14'sd0;
      s2_dy <= 14'sd0;
      s2_dz <= 14'sd0;
      s2_m <= 24'd0;
      s2_k <= 5'd0;
      s2_deg <= 1'b0;
      s2_reach <= 12'd0;
      s2_tag <= 33'd0;

      s3_valid <= 1'b0;
      s3_tn <= 28'd0;
      s3_vx <= 14'sd0;
      s3_vy <= 14'sd0;
      s3_vz <= 14'sd0;
      s3_dx <= 14'sd0;
      s3_dy <= 14'sd0;
      s3_dz <= 14'sd0;
      s3_m <= 24'd0;
      s3_k <= 5'd0;
      s3_reach <= 12'd0;
      s3_tag <= 33'd0;

      s4_valid <= 1'b0;
      s4_part0 <= 34'd0;
      s4_part1 <= 34'd0;
      s4_part2 <= 34'd0;
      s4_part3 <= 34'd0;
      s4_vx <= 14'sd0;
      s4_vy <= 14'sd0;
      s4_vz <= 14'sd0;
      s4_dx <= 14'sd0;
      s4_dy <= 14'sd0;
      s4_dz <= 14'sd0;
      s4_k <= 5'd0;
      s4_reach <= 12'd0;
      s4_tag <= 33'd0;

      s5_valid <= 1'b0;
      s5_scaled <= 52'd0;
      s5_vx <= 14'sd0;
      s5_vy <= 14'sd0;
      s5_vz <= 14'sd0;
      s5_dx <= 14'sd0;
      s5_dy <= 14'sd0;
      s5_dz <= 14'sd0;
      s5_k <= 5'd0;
      s5_reach <= 12'd0;
      s5_tag <= 33'd0;

      s6_valid <= 1'b0;
      s6_t16 <= 17'd0;
      s6_vx <= 14'sd0;
      s6_vy <= 14'sd0;
      s6_vz <= 14'sd0;
      s6_dx <= 14'sd0;
      s6_dy <= 14'sd0;
      s6_dz <= 14'sd0;
      s6_reach <= 12'd0;
      s6_tag <= 33'd0;

      s7_valid <= 1'b0;
      s7_ox_low <= 23'sd0;
      s7_oy_low <= 23'sd0;
      s7_oz_low <= 23'sd0;
      s7_ox_high <= 22'sd0;
      s7_oy_high <= 22'sd0;
      s7_oz_high <= 22'sd0;
      s7_vx <= 14'sd0;
      s7_vy <= 14'sd0;
      s7_vz <= 14'sd0;
      s7_reach <= 12'd0;
      s7_tag <= 33'd0;

      s8_valid <= 1'b0;
      s8_ox <= 31'sd0;
      s8_oy <= 31'sd0;
      s8_oz <= 31'sd0;
      s8_vx <= 14'sd0;
      s8_vy <= 14'sd0;
      s8_vz <= 14'sd0;
      s8_reach <= 12'd0;
      s8_tag <= 33'd0;

      s9_valid <= 1'b0;
      s9_ex <= 16'sd0;
      s9_ey <= 16'sd0;
      s9_ez <= 16'sd0;
      s9_slow_reach <= 13'd0;
      s9_stop_reach <= 13'd0;
      s9_reach <= 12'd0;
      s9_tag <= 33'd0;

      s10_valid <= 1'b0;
      s10_x_high <= 14'd0;
      s10_y_high <= 14'd0;
      s10_z_high <= 14'd0;
      s10_x_cross <= 16'sd0;
      s10_y_cross <= 16'sd0;
      s10_z_cross <= 16'sd0;
      s10_x_low <= 16'd0;
      s10_y_low <= 16'd0;
      s10_z_low <= 16'd0;
      s10_slow_reach <= 13'd0;
      s10_stop_reach <= 13'd0;
      s10_reach <= 12'd0;
      s10_tag <= 33'd0;

      s11_valid <= 1'b0;
      s11_d2 <= 30'd0;
      s11_slow_limit <= 26'd0;
      s11_stop_limit <= 26'd0;
      s11_reach <= 12'd0;
      s11_tag <= 33'd0;

      s12_valid <= 1'b0;
      s12_d2 <= 30'd0;
      s12_rem <= 17'd0;
      s12_root <= 15'd0;
      s12_near <= 1'b0;
      s12_stop <= 1'b0;
      s12_reach <= 12'd0;
      s12_tag <= 33'd0;

      s13_valid <= 1'b0;
      s13_d2 <= 30'd0;
      s13_rem <= 17'd0;
      s13_root <= 15'd0;
      s13_near <= 1'b0;
      s13_stop <= 1'b0;
      s13_reach <= 12'd0;
      s13_tag <= 33'd0;

      s14_valid <= 1'b0;
      s14_d2 <= 30'd0;
      s14_rem <= 17'd0;
      s14_root <= 15'd0;
      s14_near <= 1'b0;
      s14_stop <= 1'b0;
      s14_reach <= 12'd0;
      s14_tag <= 33'd0;

      s15_valid <= 1'b0;
      s15_d2 <= 30'd0;
      s15_rem <= 17'd0;
      s15_root <= 15'd0;
      s15_near <= 1'b0;
      s15_stop <= 1'b0;
      s15_reach <= 12'd0;
      s15_tag <= 33'd0;

      s16_valid <= 1'b0;
      s16_root <= 15'd0;
      s16_near <= 1'b0;
      s16_stop <= 1'b0;
      s16_reach <= 12'd0;
      s16_tag <= 33'd0;

      acc_open <= 1'b0;
      acc_clear <= 13'sd0;
      acc_index <= 7'd0;
      acc_near <= 1'b0;
      acc_stop <= 1'b0;
      verdict_valid_q <= 1'b0;
      verdict_q <= 47'd0;
    end else begin
      // Offset and reach
      s1_valid <= pair_in;
      s1_vx <= vx;
      s1_vy <= vy;
      s1_vz <= vz;
      s1_dx <= cap_record[52:39];
      s1_dy <= cap_record[66:53];
      s1_dz <= cap_record[80:67];
      s1_m <= cap_record[114:91];
      s1_k <= cap_record[119:115];
      s1_deg <= cap_record[120];
      s1_reach <= reach;
      s1_tag <= pair_tag;

      // Dot product terms
      s2_valid <= s1_valid;
      s2_px <= px;
      s2_py <= py;
      s2_pz <= pz;
      s2_vx <= s1_vx;
      s2_vy <= s1_vy;
      s2_vz <= s1_vz;
      s2_dx <= s1_dx;
      s2_dy <= s1_dy;
      s2_dz <= s1_dz;
      s2_m <= s1_m;
      s2_k <= s1_k;
      s2_deg <= s1_deg;
      s2_reach <= s1_reach;
      s2_tag <= s1_tag;

      // Projection
      s3_valid <= s2_valid;
      s3_tn <= tn_positive ? tn[27:0] : 28'd0;
      s3_vx <= s2_vx;
      s3_vy <= s2_vy;
      s3_vz <= s2_vz;
      s3_dx <= s2_dx;
      s3_dy <= s2_dy;
      s3_dz <= s2_dz;
      s3_m <= s2_m;
      s3_k <= s2_k;
      s3_reach <= s2_reach;
      s3_tag <= s2_tag;

      // Reciprocal partial products
      s4_valid <= s3_valid;
      s4_part0 <= part0;
      s4_part1 <= part1;
      s4_part2 <= part2;
      s4_part3 <= part3;
      s4_vx <= s3_vx;
      s4_vy <= s3_vy;
      s4_vz <= s3_vz;
      s4_dx <= s3_dx;
      s4_dy <= s3_dy;
      s4_dz <= s3_dz;
      s4_k <= s3_k;
      s4_reach <= s3_reach;
      s4_tag <= s3_tag;

      // Reciprocal product
      s5_valid <= s4_valid;
      s5_scaled <= scaled;
      s5_vx <= s4_vx;
      s5_vy <= s4_vy;
      s5_vz <= s4_vz;
      s5_dx <= s4_dx;
      s5_dy <= s4_dy;
      s5_dz <= s4_dz;
      s5_k <= s4_k;
      s5_reach <= s4_reach;
      s5_tag <= s4_tag;

      // Segment parameter
      s6_valid <= s5_valid;
      s6_t16 <= t16;
      s6_vx <= s5_vx;
      s6_vy <= s5_vy;
      s6_vz <= s5_vz;
      s6_dx <= s5_dx;
      s6_dy <= s5_dy;
      s6_dz <= s5_dz;
      s6_reach <= s5_reach;
      s6_tag <= s5_tag;

      // Closest point halves
      s7_valid <= s6_valid;
      s7_ox_low <= ox_low;
      s7_oy_low <= oy_low;
      s7_oz_low <= oz_low;
      s7_ox_high <= ox_high;
      s7_oy_high <= oy_high;
      s7_oz_high <= oz_high;
      s7_vx <= s6_vx;
      s7_vy <= s6_vy;
      s7_vz <= s6_vz;
      s7_reach <= s6_reach;
      s7_tag <= s6_tag;

      // Closest point
      s8_valid <= s7_valid;
      s8_ox <= ox;
      s8_oy <= oy;
      s8_oz <= oz;
      s8_vx <= s7_vx;
      s8_vy <= s7_vy;
      s8_vz <= s7_vz;
      s8_reach <= s7_reach;
      s8_tag <= s7_tag;

      // Error vector
      s9_valid <= s8_valid;
      s9_ex <= ex;
      s9_ey <= ey;
      s9_ez <= ez;
      s9_slow_reach <= slow_reach;
      s9_stop_reach <= stop_reach;
      s9_reach <= s8_reach;
      s9_tag <= s8_tag;

      // Square terms
      s10_valid <= s9_valid;
      s10_x_high <= x_high[13:0];
      s10_y_high <= y_high[13:0];
      s10_z_high <= z_high[13:0];
      s10_x_cross <= x_cross;
      s10_y_cross <= y_cross;
      s10_z_cross <= z_cross;
      s10_x_low <= x_low;
      s10_y_low <= y_low;
      s10_z_low <= z_low;
      s10_slow_reach <= s9_slow_reach;
      s10_stop_reach <= s9_stop_reach;
      s10_reach <= s9_reach;
      s10_tag <= s9_tag;

      // Distance and limits
      s11_valid <= s10_valid;
      s11_d2 <= d2;
      s11_slow_limit <= slow_limit;
      s11_stop_limit <= stop_limit;
      s11_reach <= s10_reach;
      s11_tag <= s10_tag;

      // Flags and root bits 14 to 12
      s12_valid <= s11_valid;
      s12_d2 <= s11_d2;
      s12_rem <= root_rem[3];
      s12_root <= root_bits[3];
      s12_near <= {4'd0, s11_slow_limit} >= s11_d2;
      s12_stop <= {4'd0, s11_stop_limit} >= s11_d2;
      s12_reach <= s11_reach;
      s12_tag <= s11_tag;

      // Root bits 11 to 9
      s13_valid <= s12_valid;
      s13_d2 <= s12_d2;
      s13_rem <= root_rem[6];
      s13_root <= root_bits[6];
      s13_near <= s12_near;
      s13_stop <= s12_stop;
      s13_reach <= s12_reach;
      s13_tag <= s12_tag;

      // Root bits 8 to 6
      s14_valid <= s13_valid;
      s14_d2 <= s13_d2;
      s14_rem <= root_rem[9];
      s14_root <= root_bits[9];
      s14_near <= s13_near;
      s14_stop <= s13_stop;
      s14_reach <= s13_reach;
      s14_tag <= s13_tag;

      // Root bits 5 to 3
      s15_valid <= s14_valid;
      s15_d2 <= s14_d2;
      s15_rem <= root_rem[12];
      s15_root <= root_bits[12];
      s15_near <= s14_near;
      s15_stop <= s14_stop;
      s15_reach <= s14_reach;
      s15_tag <= s14_tag;

      // Root bits 2 to 0
      s16_valid <= s15_valid;
      s16_root <= root_bits[15];
      s16_near <= s15_near;
      s16_stop <= s15_stop;
      s16_reach <= s15_reach;
      s16_tag <= s15_tag;

      // Accumulate and emit
      verdict_valid_q <= s16_valid & s16_tag[32];
      if (s16_valid) begin
        acc_open <= ~s16_tag[32];
        acc_clear <= best_clear;
        acc_index <= best_index;
        acc_near <= best_near;
        acc_stop <= best_stop;
      end
      if (s16_valid & s16_tag[32])
        verdict_q <= {s16_tag[24:0], best_near, best_stop, best_index, best_clear};
    end
  end

  assign verdict_valid = verdict_valid_q;
  assign verdict       = verdict_q;

endmodule
