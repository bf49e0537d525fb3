// Proof harness: traversal, reduction and result register against free neighbours
module traverse_formal #(
  parameter LANES           = 2,
  parameter QUEUE_DEPTH     = 8,
  parameter WALKS           = 8,
  parameter LEVELS          = 8,
  parameter MAX_POSES       = 16,
  parameter BODY_MASK       = 8'hff,
  parameter COUNT_MASK      = 3'd7,
  parameter LIVE            = 1,
  parameter POP_LIMIT       = 3,
  parameter LANE_LIMIT      = 4,
  parameter PROGRESS_LIMIT  = 20,
  parameter PROGRESS_BOUNDS = 0,
  parameter OVERRUN_LIMIT   = (QUEUE_DEPTH + LANES + 1) * (POP_LIMIT + LANE_LIMIT + 3) + 3
) (
  input wire clk
);

  // Reset for the first cycle, then never again
  reg rst_n;
  initial rst_n = 1'b0;

  always @(posedge clk)
    rst_n <= 1'b1;

  // Free inputs
  (* anyseq *) wire        enable;
  (* anyseq *) wire [19:0] budget_in;
  (* anyseq *) wire [7:0]  body_en_in;
  (* anyseq *) wire        step_avail;
  (* anyseq *) wire        step_bank;
  (* anyseq *) wire        res_ready;
  (* anyseq *) wire        frame_ok_in;
  (* anyseq *) wire        frame_stale_in;
  (* anyseq *) wire        frame_fault_in;
  (* anyseq *) wire        fk_increment;
  (* anyseq *) wire        fk_close;
  (* anyseq *) wire        fk_close_discard;
  (* anyseq *) wire [4:0]  next_poses;
  (* anyseq *) wire        next_closed;
  (* anyseq *) wire        next_discard;
  (* anyseq *) wire        pop_request;
  (* anyseq *) wire [2:0]  pop_choice;
  (* anyseq *) wire [LANES-1:0]    lane_done;
  (* anyseq *) wire [LANES*47-1:0] verdict_data;

  wire              step_start;
  wire              busy;
  wire              step_release;
  wire              frame_take;
  wire              frame_release;
  wire              res_free;
  wire              issue_valid;
  wire [12:0]       issue_tag;
  wire [7:0]        issue_node;
  wire [7:0]        issue_xform_addr;
  reg               sphere_pop;
  wire [LANES-1:0]    vt_valid;
  wire [LANES*47-1:0] vt_verdict;
  reg  [LANES-1:0]    lane_valid;
  reg  [LANES*47-1:0] lane_verdict;
  wire              end_valid;
  wire              end_overrun;
  wire              end_discard;
  wire              end_noframe;
  wire              end_depth;
  wire              end_stale;
  wire              end_frame_fault;
  wire              res_load;
  wire [31:0]       res_word;
  wire              res_valid;
  wire [31:0]       res_data;

  // Step copies, as the registers make them
  reg [19:0] budget;
  reg [7:0]  body_en;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      budget  <= 20'd0;
      body_en <= 8'd0;
    end else if (step_start) begin
      budget  <= budget_in;
      body_en <= body_en_in & BODY_MASK;
    end
  end

  // Frame held by the step
  reg frame_ok;
  reg frame_stale;
  reg frame_fault;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ok    <= 1'b0;
      frame_stale <= 1'b0;
      frame_fault <= 1'b0;
    end else if (frame_take) begin
      frame_ok    <= frame_ok_in;
      frame_stale <= frame_stale_in;
      frame_fault <= frame_fault_in;
    end
  end

  // Forward kinematics: poses become ready one at a time, and a discard can close the step at
  // any time. For the stop bound a normal step closes together with its last pose (or with
  // none), while the liveness checks let it close in any cycle. The next step may already hold
  // poses, or be closed, when the traversal releases this one.
  reg [4:0] poses_ready;
  reg       closed;
  reg       discard;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      poses_ready <= 5'd0;
      closed      <= 1'b0;
      discard     <= 1'b0;
    end else if (step_release) begin
      poses_ready <= (next_poses <= MAX_POSES) ? next_poses : 5'd0;
      closed      <= next_closed;
      discard     <= next_closed && next_discard;
    end else if (!closed) begin
      if (fk_close_discard) begin
        closed  <= 1'b1;
        discard <= 1'b1;
      end else begin
        if (fk_increment && poses_ready < MAX_POSES)
          poses_ready <= poses_ready + 5'd1;
        if (fk_close && (LIVE || (fk_increment && poses_ready < MAX_POSES) || poses_ready == 5'd0))
          closed <= 1'b1;
      end
    end
  end

  // Sphere queue, lanes and verdicts
  reg [QUEUE_DEPTH-1:0]    queued;
  reg [QUEUE_DEPTH*13-1:0] queued_tag;
  reg [LANES-1:0]          lane_busy;
  reg [LANES*13-1:0]       lane_tag;
  reg [LANES*4-1:0]        lane_age;
  reg [3:0]                pop_wait;

  reg                   queue_room;
  reg [QUEUE_DEPTH-1:0] queue_slot;
  reg                   lane_room;
  reg [LANES-1:0]       lane_slot;
  reg                   pop_now;
  reg [12:0]            pop_tag;

  always @* begin : choose
    integer i;
    queue_room = 1'b0;
    queue_slot = {QUEUE_DEPTH{1'b0}};
    for (i = QUEUE_DEPTH - 1; i >= 0; i = i - 1) begin
      if (!queued[i]) begin
        queue_room = 1'b1;
        queue_slot = {{QUEUE_DEPTH-1{1'b0}}, 1'b1} << i;
      end
    end
    lane_room = 1'b0;
    lane_slot = {LANES{1'b0}};
    for (i = LANES - 1; i >= 0; i = i - 1) begin
      if (!lane_busy[i]) begin
        lane_room = 1'b1;
        lane_slot = {{LANES-1{1'b0}}, 1'b1} << i;
      end
    end
    pop_now = 1'b0;
    pop_tag = 13'd0;
    for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
      if (pop_choice == i && queued[i]) begin
        pop_now = pop_request && lane_room;
        pop_tag = queued_tag[i*13 +: 13];
      end
    end
  end

  integer i;

  always @(posedge clk or negedge rst_n) begin : lanes
    if (!rst_n) begin
      queued       <= {QUEUE_DEPTH{1'b0}};
      queued_tag   <= {QUEUE_DEPTH*13{1'b0}};
      lane_busy    <= {LANES{1'b0}};
      lane_tag     <= {LANES*13{1'b0}};
      lane_age     <= {LANES*4{1'b0}};
      lane_valid   <= {LANES{1'b0}};
      lane_verdict <= {LANES*47{1'b0}};
      sphere_pop   <= 1'b0;
    end else begin
      sphere_pop <= pop_now;
      lane_valid <= {LANES{1'b0}};
      for (i = 0; i < LANES; i = i + 1) begin
        if (lane_busy[i]) begin
          lane_age[i*4 +: 4] <= lane_age[i*4 +: 4] + 4'd1;
          if (lane_done[i] || lane_age[i*4 +: 4] == LANE_LIMIT - 1) begin
            lane_busy[i]  <= 1'b0;
            lane_valid[i] <= 1'b1;
            lane_verdict[i*47 +: 47] <= {verdict_data[i*47 + 44 +: 3] & COUNT_MASK, verdict_data[i*47 + 35 +: 9],
                                          lane_tag[i*13 +: 13], verdict_data[i*47 +: 22]};
          end
        end
        if (pop_now && lane_slot[i]) begin
          lane_busy[i]           <= 1'b1;
          lane_age[i*4 +: 4]     <= 4'd0;
          lane_tag[i*13 +: 13]   <= pop_tag;
        end
      end
      for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin
        if (pop_now && pop_choice == i)
          queued[i] <= 1'b0;
        if (issue_valid && queue_slot[i]) begin
          queued[i]             <= 1'b1;
          queued_tag[i*13 +: 13] <= issue_tag;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pop_wait <= 4'd0;
    else if (pop_now || !(|queued) || !lane_room)
      pop_wait <= 4'd0;
    else if (pop_wait != 4'd15)
      pop_wait <= pop_wait + 4'd1;
  end

  // Units under proof
  cdu_traverse #(
    .LANES       (LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH),
    .WALKS       (WALKS),
    .LEVELS      (LEVELS)
  ) u_traverse (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .budget           (budget),
    .body_en          (body_en),
    .step_start       (step_start),
    .busy             (busy),
    .step_avail       (step_avail),
    .step_bank        (step_bank),
    .step_poses_ready (poses_ready),
    .step_closed      (closed),
    .step_discard     (discard),
    .step_release     (step_release),
    .frame_take       (frame_take),
    .frame_release    (frame_release),
    .frame_ok         (frame_ok),
    .frame_stale      (frame_stale),
    .frame_fault      (frame_fault),
    .res_free         (res_free),
    .issue_valid      (issue_valid),
    .issue_tag        (issue_tag),
    .issue_node       (issue_node),
    .issue_xform_addr (issue_xform_addr),
    .sphere_pop       (sphere_pop),
    .vt_valid         (vt_valid),
    .vt_verdict       (vt_verdict),
    .end_valid        (end_valid),
    .end_overrun      (end_overrun),
    .end_discard      (end_discard),
    .end_noframe      (end_noframe),
    .end_depth        (end_depth),
    .end_stale        (end_stale),
    .end_frame_fault  (end_frame_fault)
  );

  cdu_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_valid      (lane_valid),
    .lane_verdict    (lane_verdict),
    .vt_valid        (vt_valid),
    .vt_verdict      (vt_verdict),
    .step_start      (step_start),
    .end_valid       (end_valid),
    .end_overrun     (end_overrun),
    .end_discard     (end_discard),
    .end_noframe     (end_noframe),
    .end_depth       (end_depth),
    .end_stale       (end_stale),
    .end_frame_fault (end_frame_fault),
    .res_load        (res_load),
    .res_word        (res_word)
  );

  cdu_result u_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (res_load),
    .word      (res_word),
    .res_free  (res_free),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  // Stop bound at the port
  reg [2:0] verdict_age;
  reg       step_verdicts;
  reg       normal_end;
  reg       res_valid_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_age   <= 3'd7;
      step_verdicts <= 1'b0;
      normal_end    <= 1'b0;
      res_valid_q   <= 1'b0;
    end else begin
      res_valid_q <= res_valid;
      if (|lane_valid)
        verdict_age <= 3'd1;
      else if (verdict_age != 3'd7)
        verdict_age <= verdict_age + 3'd1;
      if (step_start)
        step_verdicts <= 1'b0;
      else if (|lane_valid)
        step_verdicts <= 1'b1;
      if (end_valid)
        normal_end <= !(end_overrun || end_discard || end_noframe || end_depth) && step_verdicts;
    end
  end

  // Invariants that tie the units' own state to the harness, so that induction
  // starts only from consistent states
  reg [3:0] queue_count;

  always @* begin : count_queue
    integer i;
    queue_count = 4'd0;
    for (i = 0; i < QUEUE_DEPTH; i = i + 1)
      queue_count = queue_count + {3'd0, queued[i]};
  end

  wire [WALKS-1:0] walks_active;
  wire [WALKS-1:0] walks_issuing;
  wire [WALKS-1:0] groups_done;

  genvar walk;
  generate
    for (walk = 0; walk < WALKS; walk = walk + 1) begin : g_check
      reg [4:0] in_flight;

      assign walks_active[walk]  = u_traverse.g_walk[walk].active_q;
      assign walks_issuing[walk] = u_traverse.g_walk[walk].active_q && u_traverse.g_walk[walk].issuing_q;
      assign groups_done[walk]   = u_traverse.g_walk[walk].group_done;

      always @* begin : count_flight
        integer i;
        in_flight = {4'd0, issue_valid && issue_tag[12:10] == walk};
        for (i = 0; i < QUEUE_DEPTH; i = i + 1)
          in_flight = in_flight + {4'd0, queued[i] && queued_tag[i*13 + 10 +: 3] == walk};
        for (i = 0; i < LANES; i = i + 1) begin
          in_flight = in_flight + {4'd0, lane_busy[i] && lane_tag[i*13 + 10 +: 3] == walk};
          in_flight = in_flight + {4'd0, lane_valid[i] && lane_verdict[i*47 + 32 +: 3] == walk};
          in_flight = in_flight + {4'd0, vt_valid[i] && vt_verdict[i*47 + 32 +: 3] == walk};
        end
      end

      always @(posedge clk) begin
        if (rst_n) begin
          assert ({1'b0, u_traverse.g_walk[walk].pending_q} == in_flight);
          assert (u_traverse.g_walk[walk].active_q || !u_traverse.g_walk[walk].issuing_q);
          assert (u_traverse.g_walk[walk].active_q || u_traverse.g_walk[walk].pending_q == 4'd0);
          assert (busy || !u_traverse.g_walk[walk].active_q);
          if (u_traverse.grant_q[walk])
            assert (u_traverse.g_walk[walk].issuing_q && u_traverse.checked_q);
          if (u_traverse.request_q[walk] && u_traverse.go)
            assert (u_traverse.g_walk[walk].issuing_q);
          if (u_traverse.g_walk[walk].active_q)
            assert (body_en[u_traverse.g_walk[walk].body_q] && {1'b0, u_traverse.g_walk[walk].pose_q} < poses_ready &&
                    !step_start && u_traverse.checked_q);
          if (u_traverse.g_walk[walk].issuing_q)
            assert (u_traverse.g_walk[walk].pending_q <= {1'b0, u_traverse.g_walk[walk].sibling_q} &&
                    u_traverse.g_walk[walk].sibling_q <= u_traverse.g_walk[walk].last_q);
          else if (u_traverse.g_walk[walk].active_q)
            assert (u_traverse.g_walk[walk].pending_q <= {1'b0, u_traverse.g_walk[walk].last_q} + 4'd1);
        end
      end
    end
  endgenerate

  wire drained = !issue_valid && !sphere_pop && !(|queued) && !(|lane_busy) && !(|lane_valid) && !(|vt_valid);

  // Progress
  // A step that is still open may have walked every pose that forward kinematics has made
  // ready. Such cycles are not counted, unless the step is stopping, which must end it.
  wire pairs_waiting = body_en != 8'd0 && u_traverse.next_pose_q < poses_ready;
  wire pose_wait     = busy && u_traverse.checked_q && !closed && !u_traverse.stopping && drained &&
                       !(|walks_active) && !pairs_waiting;

  reg [5:0] quiet_cycles;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      quiet_cycles <= 6'd0;
    else if (!busy || issue_valid || (|vt_valid) || end_valid || pose_wait)
      quiet_cycles <= 6'd0;
    else if (quiet_cycles != 6'd63)
      quiet_cycles <= quiet_cycles + 6'd1;
  end

  // End after the budget runs out
  // The budget runs out CYCLE_BUDGET cycles after the step starts, counted as the unit counts
  // them. From then on the step must end in the cycle after nothing is left in flight, and
  // its result must be loaded within OVERRUN_LIMIT cycles, whatever forward kinematics does.
  reg [19:0] step_age;
  reg        result_due;
  reg [7:0]  overrun_wait;
  reg        end_owed;

  wire run_out = busy && !step_start && step_age >= budget;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      step_age <= 20'd0;
    else if (step_start)
      step_age <= 20'd1;
    else if (busy && step_age != 20'hfffff)
      step_age <= step_age + 20'd1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      end_owed <= 1'b0;
    else
      end_owed <= result_due && busy && drained && !(|u_traverse.grant_q);
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_due   <= 1'b0;
      overrun_wait <= 8'd0;
    end else if (res_load) begin
      result_due   <= 1'b0;
      overrun_wait <= 8'd0;
    end else if (result_due || run_out) begin
      result_due   <= 1'b1;
      overrun_wait <= (overrun_wait == 8'hff) ? 8'hff : overrun_wait + 8'd1;
    end
  end

  // Drain potential
  // Each sphere still in flight is charged the longest time it can take to reach the
  // traversal, and the sum falls by at least one in every cycle while it is not zero. With
  // stopping set nothing new is issued, so the wait plus this sum bounds the end.
  localparam integer QUEUED_COST = POP_LIMIT + LANE_LIMIT + 3;

  reg [9:0] drain_cost;

  always @* begin : count_drain
    integer i;
    drain_cost = {6'd0, queue_count} * QUEUED_COST;
    if (issue_valid)
      drain_cost = drain_cost + QUEUED_COST + 1;
    if (|u_traverse.grant_q)
      drain_cost = drain_cost + QUEUED_COST + 2;
    for (i = 0; i < LANES; i = i + 1) begin
      if (lane_busy[i])
        drain_cost = drain_cost + LANE_LIMIT + 2 - {6'd0, lane_age[i*4 +: 4]};
      if (lane_valid[i])
        drain_cost = drain_cost + 10'd2;
      if (vt_valid[i])
        drain_cost = drain_cost + 10'd1;
    end
  end

  wire [9:0] pop_credit = ((|queued) && lane_room) ? {6'd0, pop_wait} : 10'd0;

  // Quiet cycles against the work in hand
  // We bound the quiet count by the age of what is in flight (walk stage, queue wait, lane
  // age), so that induction closes within two cycles at the built sizes. Only the live_full
  // task turns these checks on.
  reg [5:0] lanes_taken;
  reg       lane_fresh;

  always @* begin : count_lanes
    integer i;
    lanes_taken = 6'd0;
    lane_fresh  = 1'b0;
    for (i = 0; i < LANES; i = i + 1) begin
      lanes_taken = lanes_taken + {5'd0, lane_busy[i]};
      lane_fresh  = lane_fresh || (lane_busy[i] && lane_age[i*4 +: 4] == 4'd0);
    end
  end

  always @(posedge clk) begin : progress_bounds
    integer i;
    if (rst_n && PROGRESS_BOUNDS) begin
      if (sphere_pop)
        assert (lane_fresh);
      if (|vt_valid)
        assert (verdict_age == 3'd1);
      if (end_valid || res_load)
        assert (u_traverse.result_pending_q);

      // Step start
      if (step_start)
        assert (quiet_cycles == 6'd0 && !u_traverse.stopping);
      if (busy && !u_traverse.checked_q)
        assert (quiet_cycles <= 6'd1);

      // Walk stages
      // A walk waits between groups for one cycle only, and only after a verdict.
      if (busy && (|groups_done))
        assert (quiet_cycles == 6'd0);
      if (busy && u_traverse.checked_q && drained) begin
        if (|u_traverse.grant_q)
          assert (quiet_cycles <= 6'd5);
        else if (|(u_traverse.request_q & walks_issuing))
          assert (quiet_cycles <= 6'd4);
        else if (|walks_issuing)
          assert (quiet_cycles <= 6'd3);
        else
          assert (quiet_cycles <= 6'd2);
      end

      // Queue and lanes
      if (|vt_valid)
        assert (quiet_cycles <= LANE_LIMIT + 1 + POP_LIMIT * LANES);
      else if (|lane_valid)
        assert (quiet_cycles <= LANE_LIMIT + POP_LIMIT * LANES);
      else begin
        if ((|queued) && lane_room)
          assert (quiet_cycles <= pop_wait + POP_LIMIT * lanes_taken);
        for (i = 0; i < LANES; i = i + 1)
          if (lane_busy[i])
            assert (quiet_cycles <= lane_age[i*4 +: 4] + POP_LIMIT * lanes_taken);
      end
    end
  end

  always @(posedge clk) begin : consistent
    integer i;
    if (rst_n) begin
      assert ({1'b0, u_traverse.credits_q} + {3'd0, |u_traverse.grant_q} + {3'd0, issue_valid} + queue_count +
              {3'd0, sphere_pop} == QUEUE_DEPTH);
      assert ((u_traverse.grant_q & (u_traverse.grant_q - 1'b1)) == {WALKS{1'b0}});
      assert (!issue_valid || issue_tag[12:10] < WALKS);
      for (i = 0; i < QUEUE_DEPTH; i = i + 1)
        assert (!queued[i] || queued_tag[i*13 + 10 +: 3] < WALKS);
      for (i = 0; i < LANES; i = i + 1) begin
        assert (!lane_busy[i] || lane_tag[i*13 + 10 +: 3] < WALKS);
        assert (!lane_valid[i] || lane_verdict[i*47 + 32 +: 3] < WALKS);
        assert (!vt_valid[i] || vt_verdict[i*47 + 32 +: 3] < WALKS);
      end
      assert (res_free == !res_valid);
      assert (poses_ready <= MAX_POSES && (closed || !discard));
      assert (busy || !u_traverse.checked_q);
      assert (!step_start || (busy && !u_traverse.checked_q));
      assert (u_reduce.step_open_q == ((busy && !step_start) || end_valid));
      assert (u_reduce.step_verdicts_q == step_verdicts);
      assert (u_reduce.verdict_age_q == verdict_age);
      if (busy) begin
        assert (res_free && !res_valid && !res_load && !u_traverse.result_pending_q);
        if (step_verdicts && !step_start)
          assert (body_en != 8'd0 && poses_ready != 5'd0);
        if (u_traverse.checked_q)
          assert (u_traverse.next_pose_q <= poses_ready && (body_en == 8'd0 || body_en[u_traverse.next_body_q]));
      end
      if (end_valid)
        assert (res_free && !res_valid && !res_load);
      if (res_load)
        assert (u_reduce.bound_applies_q == normal_end);
    end
  end

  // Overrun invariants
  always @(posedge clk) begin : overrun_checks
    integer i;
    if (rst_n && LIVE) begin
      for (i = 0; i < LANES; i = i + 1)
        assert (!lane_busy[i] || lane_age[i*4 +: 4] < LANE_LIMIT);
      assert (u_traverse.cycles_q == step_age);
      if (!result_due)
        assert (overrun_wait == 8'd0);
      if (busy && !run_out)
        assert (!result_due);
      if (busy && !step_start && step_age > budget && step_age - budget > 20'd1)
        assert (result_due);
      if (result_due && busy)
        assert (u_traverse.overrun_q && u_traverse.checked_q && !step_start &&
                overrun_wait + drain_cost + 10'd2 <= OVERRUN_LIMIT + pop_credit);
      if (result_due && !busy)
        assert ((end_valid && overrun_wait < OVERRUN_LIMIT) || res_load);
    end
  end

  // Neighbour rules and checks
  always @(posedge clk) begin
    if (rst_n) begin
      assume (pop_wait < POP_LIMIT);

      assert (!issue_valid || queue_room);
      assert (!res_load || res_free);
      if (!LIVE)
        assert (!(res_valid && !res_valid_q && normal_end) || verdict_age <= 5);
      if (LIVE) begin
        assert (!(|lane_valid) || (u_reduce.step_open_q && !end_valid));
        assert (quiet_cycles < PROGRESS_LIMIT);
        assert (!end_owed || end_valid);
        assert (overrun_wait <= OVERRUN_LIMIT);
      end
    end
  end

endmodule
