// Traversal controller: up to WALKS depth-first walks of the bodies' sphere trees at once.
// A free walk slot takes the next (pose, body) pair of the step, issues a group of siblings
// (first the root), collects their verdicts and then descends into each near, internal
// sibling in sibling order, with one stack level per group. Walks share only the issue port,
// which spends a credit of the sphere queue. The controller also starts and ends steps, and
// stops issuing and drains on a discard, a missing frame, the depth fault or the cycle budget.
module cdu_traverse #(
  parameter LANES       = 2,
  parameter QUEUE_DEPTH = 8,
  parameter WALKS       = 8,
  parameter LEVELS      = 8
) (
  input  wire              clk,
  input  wire              rst_n,

  input  wire              enable,
  input  wire [19:0]       budget,
  input  wire [7:0]        body_en,
  output wire              step_start,
  output wire              busy,

  input  wire              step_avail,
  input  wire              step_bank,
  input  wire [4:0]        step_poses_ready,
  input  wire              step_closed,
  input  wire              step_discard,
  output wire              step_release,

  output wire              frame_take,
  output wire              frame_release,
  input  wire              frame_ok,
  input  wire              frame_stale,
  input  wire              frame_fault,

  input  wire              res_free,

  output wire              issue_valid,
  output wire [12:0]       issue_tag,
  output wire [7:0]        issue_node,
  output wire [7:0]        issue_xform_addr,
  input  wire              sphere_pop,

  input  wire [LANES-1:0]    vt_valid,
  input  wire [LANES*47-1:0] vt_verdict,

  output wire              end_valid,
  output wire              end_overrun,
  output wire              end_discard,
  output wire              end_noframe,
  output wire              end_depth,
  output wire              end_stale,
  output wire              end_frame_fault
);

  function integer bits_for;
    input integer value;
    integer rest;
    begin
      bits_for = 1;
      rest = value >> 1;
      while (rest > 0) begin
        bits_for = bits_for + 1;
        rest = rest >> 1;
      end
    end
  endfunction

  // Level 0 holds the root alone. The deepest level keeps no child ranges, because a near,
  // internal sphere there is the depth fault.
  localparam ENTRIES     = 1 + (LEVELS - 2) * 8;
  localparam CREDIT_BITS = bits_for(QUEUE_DEPTH);

  integer k;
  integer w;
  genvar lane;
  genvar slot;
  genvar place;

  // Verdict fields
  wire [LANES*3-1:0]  vt_walk;
  wire [LANES*3-1:0]  vt_sibling;
  wire [LANES*11-1:0] vt_range;
  wire [LANES-1:0]    vt_descend;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_field
      assign vt_walk[lane*3 +: 3]     = vt_verdict[lane*47 + 32 +: 3];
      assign vt_sibling[lane*3 +: 3]  = vt_verdict[lane*47 + 29 +: 3];
      assign vt_range[lane*11 +: 11]  = vt_verdict[lane*47 + 36 +: 11];
      assign vt_descend[lane]         = vt_valid[lane] && vt_verdict[lane*47 + 21] && !vt_verdict[lane*47 + 35];
    end
  endgenerate

  // Step state
  reg        running_q;
  reg        checked_q;
  reg        start_q;
  reg        result_pending_q;
  reg        overrun_q;
  reg        discard_q;
  reg        noframe_q;
  reg        depth_q;
  reg [19:0] cycles_q;
  reg [4:0]  next_pose_q;
  reg [2:0]  next_body_q;

  wire stopping = overrun_q || discard_q || noframe_q || depth_q;
  wire go = running_q && checked_q && !stopping;
  wire check_cycle = running_q && !checked_q && !start_q;

  // Walk status
  wire [WALKS-1:0]   walk_active;
  wire [WALKS-1:0]   walk_idle;
  wire [WALKS-1:0]   walk_quiet;
  wire [WALKS-1:0]   walk_depth;
  wire [WALKS*8-1:0] walk_node;
  wire [WALKS*3-1:0] walk_sibling;
  wire [WALKS*4-1:0] walk_pose;
  wire [WALKS*3-1:0] walk_body;

  // Next pair, pose-major over enabled bodies
  reg [2:0] first_body;
  reg [2:0] later_body;
  reg       later_found;

  always @* begin
    first_body  = 3'd0;
    later_body  = 3'd0;
    later_found = 1'b0;
    for (k = 7; k >= 0; k = k - 1) begin
      if (body_en[k])
        first_body = k[2:0];
      if (body_en[k] && k[2:0] > next_body_q) begin
        later_body  = k[2:0];
        later_found = 1'b1;
      end
    end
  end

  wire body_any   = |body_en;
  wire pairs_left = body_any && (next_pose_q < step_poses_ready);
  wire pairs_done = !pairs_left;

  // Pair to the lowest free walk
  reg [WALKS-1:0] start_walk;
  reg             start_found;

  always @* begin
    start_walk  = {WALKS{1'b0}};
    start_found = 1'b0;
    for (w = 0; w < WALKS; w = w + 1) begin
      if (!start_found && !walk_active[w] && go && pairs_left) begin
        start_walk[w] = 1'b1;
        start_found   = 1'b1;
      end
    end
  end

  // Issue arbitration, round robin
  // Requests and grants are both registered, because the walks and the arbiter lie far apart
  // after placement. A request is then one cycle old, so a walk granted in the previous cycle
  // sits out one turn. The credit is spent when the grant is chosen.
  reg [CREDIT_BITS-1:0] credits_q;
  reg [WALKS-1:0]       request_q;
  reg [WALKS-1:0]       after_grant_q;
  reg [WALKS-1:0]       grant_q;
  reg [WALKS-1:0]       requests;
  reg [WALKS-1:0]       later_requests;
  reg [WALKS-1:0]       grant;
  reg                   grant_found;
  reg [WALKS-1:0]       after_grant;

  wire [WALKS-1:0] walk_requesting;

  // The lowest requesting walk after the last grant wins, else the lowest of all
  always @* begin : arbiter
    integer index;
    requests       = request_q & ~grant_q;
    later_requests = requests & after_grant_q;
    if (|later_requests)
      grant = later_requests & (~later_requests + {{WALKS-1{1'b0}}, 1'b1});
    else
      grant = requests & (~requests + {{WALKS-1{1'b0}}, 1'b1});
    grant_found = |requests;
    if (!(go && credits_q != 0)) begin
      grant       = {WALKS{1'b0}};
      grant_found = 1'b0;
    end
    after_grant[0] = 1'b0;
    for (index = 1; index < WALKS; index = index + 1)
      after_grant[index] = after_grant[index-1] || grant[index-1];
  end

  wire issuing_now = |grant_q;

  // Granted walk
  reg [2:0] grant_index;
  reg [7:0] grant_node;
  reg [2:0] grant_sibling;
  reg [3:0] grant_pose;
  reg [2:0] grant_body;

  always @* begin : grant_select
    integer index;
    grant_index   = 3'd0;
    grant_node    = 8'd0;
    grant_sibling = 3'd0;
    grant_pose    = 4'd0;
    grant_body    = 3'd0;
    for (index = 0; index < WALKS; index = index + 1) begin
      grant_index   = grant_index | ({3{grant_q[index]}} & index[2:0]);
      grant_node    = grant_node | ({8{grant_q[index]}} & walk_node[index*8 +: 8]);
      grant_sibling = grant_sibling | ({3{grant_q[index]}} & walk_sibling[index*3 +: 3]);
      grant_pose    = grant_pose | ({4{grant_q[index]}} & walk_pose[index*4 +: 4]);
      grant_body    = grant_body | ({3{grant_q[index]}} & walk_body[index*3 +: 3]);
    end
  end

  // Step end
  wire discard_now = step_closed && step_discard;
  wire overrun_now = running_q && !start_q && cycles_q >= budget;
  wire all_quiet   = &walk_quiet;
  wire all_idle    = &walk_idle;
  wire end_now     = running_q && checked_q && all_quiet && !grant_found && !issuing_now &&
                     (stopping || discard_now || (step_closed && pairs_done && all_idle));

  // Walk slots
  generate
    for (slot = 0; slot < WALKS; slot = slot + 1) begin : g_walk
      reg                  active_q;
      reg                  issuing_q;
      reg [3:0]            pose_q;
      reg [2:0]            body_q;
      reg [2:0]            level_q;
      reg [7:0]            node_q;
      reg [2:0]            sibling_q;
      reg [2:0]            last_q;
      reg [3:0]            pending_q;
      reg [ENTRIES-1:0]    mask_q;
      wire [ENTRIES*11-1:0] ranges;

      // Verdicts for this walk
      reg [3:0]       hits;
      reg [LANES-1:0] lane_here;
      reg             depth_hit;

      always @* begin : verdict_decode
        integer lane_index;
        hits      = 4'd0;
        lane_here = {LANES{1'b0}};
        depth_hit = 1'b0;
        for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
          if (vt_valid[lane_index] && vt_walk[lane_index*3 +: 3] == slot)
            hits = hits + 4'd1;
          if (vt_descend[lane_index] && vt_walk[lane_index*3 +: 3] == slot)
            lane_here[lane_index] = 1'b1;
        end
        if (|lane_here && {29'd0, level_q} == LEVELS - 1)
          depth_hit = 1'b1;
      end

      // Child ranges, {count minus one, first child}
      wire [ENTRIES-1:0] mask_set;

      for (place = 0; place < ENTRIES; place = place + 1) begin : g_entry
        localparam integer LEVEL_INDEX   = (place == 0) ? 0 : 1 + (place - 1) / 8;
        localparam integer SIBLING_INDEX = (place == 0) ? 0 : (place - 1) % 8;
        localparam [2:0]   LEVEL         = LEVEL_INDEX[2:0];
        localparam [2:0]   SIBLING       = SIBLING_INDEX[2:0];

        reg [LANES-1:0] write;
        reg [10:0]      range_next;
        reg [10:0]      range_q;

        always @* begin : write_select
          integer lane_index;
          range_next = range_q;
          for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
            write[lane_index] = lane_here[lane_index] && level_q == LEVEL &&
                                (place == 0 || vt_sibling[lane_index*3 +: 3] == SIBLING);
            if (write[lane_index])
              range_next = vt_range[lane_index*11 +: 11];
          end
        end

        always @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            range_q <= 11'd0;
          else
            range_q <= range_next;
        end

        assign mask_set[place]           = |write;
        assign ranges[place*11 +: 11]    = range_q;
      end

      // Deepest pending level, then its first pending sibling
      reg [ENTRIES-1:0] pick;
      reg [10:0]        pick_range;
      reg [2:0]         pick_level;
      reg               deeper;
      reg               earlier;

      always @* begin : pick_select
        integer entry;
        integer level;
        integer sibling;
        pick       = {ENTRIES{1'b0}};
        pick_range = 11'd0;
        pick_level = 3'd0;
        deeper     = 1'b0;
        for (level = LEVELS - 2; level >= 0; level = level - 1) begin
          earlier = 1'b0;
          for (sibling = 0; sibling < 8; sibling = sibling + 1) begin
            if (level > 0 || sibling == 0) begin
              entry = (level == 0) ? 0 : 1 + (level - 1) * 8 + sibling;
              if (mask_q[entry] && !earlier && !deeper)
                pick[entry] = 1'b1;
              earlier = earlier || mask_q[entry];
            end
          end
          deeper = deeper || earlier;
        end
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin
          level      = (entry == 0) ? 0 : 1 + (entry - 1) / 8;
          pick_range = pick_range | ({11{pick[entry]}} & ranges[entry*11 +: 11]);
          pick_level = pick_level | ({3{pick[entry]}} & level[2:0]);
        end
      end

      wire group_done = active_q && !issuing_q && pending_q == 4'd0;
      wire any_mask   = |mask_q;
      wire descend    = group_done && any_mask && !stopping;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          active_q  <= 1'b0;
          issuing_q <= 1'b0;
          pose_q    <= 4'd0;
          body_q    <= 3'd0;
          level_q   <= 3'd0;
          node_q    <= 8'd0;
          sibling_q <= 3'd0;
          last_q    <= 3'd0;
        end else if (end_now) begin
          active_q  <= 1'b0;
          issuing_q <= 1'b0;
        end else if (start_walk[slot]) begin
          active_q  <= 1'b1;
          issuing_q <= 1'b1;
          pose_q    <= next_pose_q[3:0];
          body_q    <= next_body_q;
          level_q   <= 3'd0;
          node_q    <= 8'd0;
          sibling_q <= 3'd0;
          last_q    <= 3'd0;
        end else if (grant_q[slot]) begin
          node_q    <= node_q + 8'd1;
          sibling_q <= sibling_q + 3'd1;
          if (sibling_q == last_q)
            issuing_q <= 1'b0;
        end else if (stopping) begin
          if (pending_q == 4'd0) begin
            active_q  <= 1'b0;
            issuing_q <= 1'b0;
          end
        end else if (descend) begin
          issuing_q <= 1'b1;
          level_q   <= pick_level + 3'd1;
          node_q    <= pick_range[7:0];
          sibling_q <= 3'd0;
          last_q    <= pick_range[10:8];
        end else if (group_done) begin
          active_q  <= 1'b0;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          pending_q <= 4'd0;
        else
          pending_q <= pending_q + {3'd0, grant_q[slot]} - hits;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          mask_q <= {ENTRIES{1'b0}};
        else if (start_walk[slot])
          mask_q <= {ENTRIES{1'b0}};
        else if (descend)
          mask_q <= (mask_q & ~pick) | mask_set;
        else
          mask_q <= mask_q | mask_set;
      end

      assign walk_active[slot]          = active_q;
      assign walk_requesting[slot]      = active_q && issuing_q && !(grant_q[slot] && sibling_q == last_q);
      assign walk_idle[slot]            = !active_q || (group_done && !any_mask);
      assign walk_quiet[slot]           = pending_q == 4'd0;
      assign walk_depth[slot]           = depth_hit;
      assign walk_node[slot*8 +: 8]     = node_q;
      assign walk_sibling[slot*3 +: 3]  = sibling_q;
      assign walk_pose[slot*4 +: 4]     = pose_q;
      assign walk_body[slot*3 +: 3]     = body_q;
    end
  endgenerate

  // Step start and end
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q        <= 1'b0;
      checked_q        <= 1'b0;
      start_q          <= 1'b0;
      result_pending_q <= 1'b0;
    end else begin
      start_q <= step_avail && res_free && enable && !running_q && !result_pending_q;
      if (step_avail && res_free && enable && !running_q && !result_pending_q)
        running_q <= 1'b1;
      else if (end_now)
        running_q <= 1'b0;
      if (end_now)
        checked_q <= 1'b0;
      else if (check_cycle)
        checked_q <= 1'b1;
      if (end_now)
        result_pending_q <= 1'b1;
      else if (!res_free)
        result_pending_q <= 1'b0;
    end
  end

  // Aborts
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_q <= 1'b0;
      discard_q <= 1'b0;
      noframe_q <= 1'b0;
      depth_q   <= 1'b0;
    end else if (end_now || !running_q) begin
      overrun_q <= 1'b0;
      discard_q <= 1'b0;
      noframe_q <= 1'b0;
      depth_q   <= 1'b0;
    end else begin
      if (overrun_now)
        overrun_q <= 1'b1;
      if (discard_now)
        discard_q <= 1'b1;
      if (check_cycle && !frame_ok)
        noframe_q <= 1'b1;
      if (|walk_depth)
        depth_q <= 1'b1;
    end
  end

  // Budget counter
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cycles_q <= 20'd0;
    else if (start_q)
      cycles_q <= 20'd1;
    else if (running_q && cycles_q != 20'hfffff)
      cycles_q <= cycles_q + 20'd1;
  end

  // Pair pointer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pose_q <= 5'd0;
      next_body_q <= 3'd0;
    end else if (check_cycle) begin
      next_pose_q <= 5'd0;
      next_body_q <= first_body;
    end else if (|start_walk) begin
      if (later_found) begin
        next_body_q <= later_body;
      end else begin
        next_pose_q <= next_pose_q + 5'd1;
        next_body_q <= first_body;
      end
    end
  end

  // Credits
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credits_q <= QUEUE_DEPTH;
    else
      credits_q <= credits_q + {{CREDIT_BITS-1{1'b0}}, sphere_pop} - {{CREDIT_BITS-1{1'b0}}, grant_found};
  end

  // Issue port
  reg        issue_valid_q;
  reg [12:0] issue_tag_q;
  reg [7:0]  issue_node_q;
  reg [7:0]  issue_xform_addr_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q      <= 1'b0;
      issue_tag_q        <= 13'd0;
      issue_node_q       <= 8'd0;
      issue_xform_addr_q <= 8'd0;
    end else begin
      issue_valid_q <= issuing_now;
      if (issuing_now) begin
        issue_tag_q        <= {grant_index, grant_sibling, grant_pose, grant_body};
        issue_node_q       <= grant_node;
        issue_xform_addr_q <= {step_bank, grant_pose, grant_body};
      end
    end
  end

  // Grant register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q     <= {WALKS{1'b0}};
      grant_q       <= {WALKS{1'b0}};
      after_grant_q <= {{WALKS-1{1'b1}}, 1'b0};
    end else begin
      request_q <= walk_requesting;
      grant_q   <= grant;
      if (grant_found)
        after_grant_q <= after_grant;
    end
  end

  // End report
  reg end_valid_q;
  reg end_overrun_q;
  reg end_discard_q;
  reg end_noframe_q;
  reg end_depth_q;
  reg end_stale_q;
  reg end_frame_fault_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_valid_q       <= 1'b0;
      end_overrun_q     <= 1'b0;
      end_discard_q     <= 1'b0;
      end_noframe_q     <= 1'b0;
      end_depth_q       <= 1'b0;
      end_stale_q       <= 1'b0;
      end_frame_fault_q <= 1'b0;
    end else begin
      end_valid_q       <= end_now;
      end_overrun_q     <= end_now && overrun_q;
      end_discard_q     <= end_now && (discard_q || discard_now);
      end_noframe_q     <= end_now && noframe_q;
      end_depth_q       <= end_now && depth_q;
      end_stale_q       <= end_now && frame_stale;
      end_frame_fault_q <= end_now && frame_fault;
    end
  end

  assign step_start       = start_q;
  assign frame_take       = start_q;
  assign busy             = running_q;
  assign step_release     = end_valid_q;
  assign frame_release    = end_valid_q;
  assign issue_valid      = issue_valid_q;
  assign issue_tag        = issue_tag_q;
  assign issue_node       = issue_node_q;
  assign issue_xform_addr = issue_xform_addr_q;
  assign end_valid        = end_valid_q;
  assign end_overrun      = end_overrun_q;
  assign end_discard      = end_discard_q;
  assign end_noframe      = end_noframe_q;
  assign end_depth        = end_depth_q;
  assign end_stale        = end_stale_q;
  assign end_frame_fault  = end_frame_fault_q;

endmodule
