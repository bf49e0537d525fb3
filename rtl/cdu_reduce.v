// Step reduction: verdict forwarding, running minimum, stop and slow flags and the result word.
// Every lane verdict is registered once on its way back to the traversal. In the same cycle a
// verdict that offers its clearance (not near, or a leaf) joins the running minimum, which is a
// single-cycle loop over all lanes. When the traversal ends a step, the result word is formed
// and loaded into the result register one cycle later.
module cdu_reduce #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst_n,

  input  wire [LANES-1:0]    lane_valid,
  input  wire [LANES*47-1:0] lane_verdict,

  output wire [LANES-1:0]    vt_valid,
  output wire [LANES*47-1:0] vt_verdict,

  input  wire                step_start,
  input  wire                end_valid,
  input  wire                end_overrun,
  input  wire                end_discard,
  input  wire                end_noframe,
  input  wire                end_depth,
  input  wire                end_stale,
  input  wire                end_frame_fault,

  output wire                res_load,
  output wire [31:0]         res_word
);

  localparam KEY_MAX     = 27'h7ffffff;
  localparam STOP_CYCLES = 5;

  // Verdicts back to traversal
  reg [LANES-1:0]    vt_valid_q;
  reg [LANES*47-1:0] vt_verdict_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vt_valid_q   <= {LANES{1'b0}};
      vt_verdict_q <= {LANES*47{1'b0}};
    end else begin
      vt_valid_q   <= lane_valid;
      vt_verdict_q <= lane_verdict;
    end
  end

  assign vt_valid   = vt_valid_q;
  assign vt_verdict = vt_verdict_q;

  // Running minimum and flags
  // The key is {clearance with its sign bit inverted, pose, body, capsule}, so one unsigned
  // compare gives the order of the four fields.
  reg [26:0] min_key_q;
  reg        offered_q;
  reg        slow_q;
  reg        stop_q;

  // Every candidate (each lane and the minimum so far) is compared with every other at once,
  // and the lower index wins a tie. This keeps the loop to one compare and a select.
  reg [27*(LANES+1)-1:0] candidate_key;
  reg [LANES:0]          candidate_valid;
  reg [LANES:0]          candidate_wins;
  reg [26:0]             min_key_next;
  reg                    slow_next;
  reg                    stop_next;

  always @* begin : running_minimum
    integer i;
    integer j;
    reg [46:0] verdict;
    reg [26:0] key_i;
    reg [26:0] key_j;
    slow_next = slow_q;
    stop_next = stop_q;
    for (i = 0; i < LANES; i = i + 1) begin
      verdict = lane_verdict[i*47 +: 47];
      candidate_key[i*27 +: 27] = {~verdict[12], verdict[11:0], verdict[28:22], verdict[19:13]};
      candidate_valid[i] = lane_valid[i] && (!verdict[21] || verdict[35]);
      if (lane_valid[i] && verdict[21] && verdict[35]) begin
        slow_next = 1'b1;
        if (verdict[20])
          stop_next = 1'b1;
      end
    end
    candidate_key[LANES*27 +: 27] = min_key_q;
    candidate_valid[LANES] = offered_q;
    min_key_next = 27'd0;
    for (i = 0; i <= LANES; i = i + 1) begin
      key_i = candidate_key[i*27 +: 27];
      candidate_wins[i] = candidate_valid[i];
      for (j = 0; j <= LANES; j = j + 1) begin
        key_j = candidate_key[j*27 +: 27];
        if (j < i && candidate_valid[j] && !(key_i < key_j))
          candidate_wins[i] = 1'b0;
        if (j > i && candidate_valid[j] && !(key_i <= key_j))
          candidate_wins[i] = 1'b0;
      end
      min_key_next = min_key_next | ({27{candidate_wins[i]}} & key_i);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min_key_q <= KEY_MAX;
      offered_q <= 1'b0;
      slow_q    <= 1'b0;
      stop_q    <= 1'b0;
    end else if (step_start) begin
      min_key_q <= KEY_MAX;
      offered_q <= 1'b0;
      slow_q    <= 1'b0;
      stop_q    <= 1'b0;
    end else begin
      min_key_q <= (|candidate_valid) ? min_key_next : min_key_q;
      offered_q <= |candidate_valid;
      slow_q    <= slow_next;
      stop_q    <= stop_next;
    end
  end

  // Result word
  wire        forced = end_overrun || end_discard || end_noframe || end_depth;
  wire [12:0] best_clearance = offered_q ? {~min_key_q[26], min_key_q[25:14]} : 13'd4095;
  wire [13:0] best_place = offered_q ? min_key_q[13:0] : 14'd0;

  reg        load_q;
  reg [31:0] word_q;
  reg        parity_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q   <= 1'b0;
      word_q   <= 32'd0;
      parity_q <= 1'b0;
    end else begin
      load_q <= end_valid;
      if (end_valid) begin
        parity_q    <= ~parity_q;
        word_q[31]  <= forced || stop_q;
        word_q[30]  <= forced || slow_q;
        word_q[29]  <= forced || end_frame_fault;
        word_q[28]  <= end_stale;
        word_q[0]   <= parity_q;
        if (forced) begin
          word_q[27:15] <= 13'h1000;
          word_q[14:1]  <= 14'd0;
        end else begin
          word_q[27:15] <= best_clearance;
          word_q[14:1]  <= best_place;
        end
      end
    end
  end

  assign res_load = load_q;
  assign res_word = word_q;

  // Stop bound checks
  // These registers feed only the assertions below, so synthesis removes them.
  reg [2:0] verdict_age_q;
  reg       step_verdicts_q;
  reg       step_open_q;
  reg       bound_applies_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_age_q   <= 3'd7;
      step_verdicts_q <= 1'b0;
      step_open_q     <= 1'b0;
      bound_applies_q <= 1'b0;
    end else begin
      if (|lane_valid)
        verdict_age_q <= 3'd1;
      else if (verdict_age_q != 3'd7)
        verdict_age_q <= verdict_age_q + 3'd1;
      if (step_start)
        step_verdicts_q <= 1'b0;
      else if (|lane_valid)
        step_verdicts_q <= 1'b1;
      if (step_start)
        step_open_q <= 1'b1;
      else if (end_valid)
        step_open_q <= 1'b0;
      bound_applies_q <= end_valid && !forced && step_verdicts_q;
    end
  end

  // A verdict must arrive while its step is open, so that the result counts it. For a step
  // that ends normally, the result is loaded no more than STOP_CYCLES - 1 cycles after the
  // last verdict leaves its lane, and the result register shows it one cycle later.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(|lane_valid) || (step_open_q && !end_valid));
      assert (!(load_q && bound_applies_q) || verdict_age_q <= STOP_CYCLES - 1);
    end
  end

endmodule
