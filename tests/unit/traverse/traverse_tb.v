// Unit testbench of cdu_traverse, cdu_reduce and cdu_result with a behavioural lane stand-in
`timescale 1ns / 1ps

module traverse_tb;

  localparam LANES       = 2;
  localparam QUEUE_DEPTH = 8;
  localparam DELAY       = 7;

  reg clk;
  reg rst_n;

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Configuration and step copies
  reg        enable;
  reg [19:0] budget;
  reg [7:0]  body_en;
  reg [19:0] snap_budget;
  reg [7:0]  snap_body_en;

  // Forward kinematics and capsule store stand-ins
  reg        step_avail;
  reg        step_bank;
  reg [4:0]  step_poses_ready;
  reg        step_closed;
  reg        step_discard;
  reg        frame_ok;
  reg        frame_stale;
  reg        frame_fault;

  wire       step_start;
  wire       busy;
  wire       step_release;
  wire       frame_take;
  wire       frame_release;
  wire       res_free;
  wire       issue_valid;
  wire [12:0] issue_tag;
  wire [7:0] issue_node;
  wire [7:0] issue_xform_addr;
  reg        sphere_pop;

  wire [LANES-1:0]    vt_valid;
  wire [LANES*47-1:0] vt_verdict;
  reg  [LANES-1:0]    lane_valid;
  reg  [LANES*47-1:0] lane_verdict;

  wire        end_valid;
  wire        end_overrun;
  wire        end_discard;
  wire        end_noframe;
  wire        end_depth;
  wire        end_stale;
  wire        end_frame_fault;
  wire        res_load;
  wire [31:0] res_word;
  wire        res_valid;
  reg         res_ready;
  wire [31:0] res_data;

  cdu_traverse #(.LANES(LANES), .QUEUE_DEPTH(QUEUE_DEPTH)) dut_traverse (
    .clk              (clk),
    .rst_n            (rst_n),
    .enable           (enable),
    .budget           (snap_budget),
    .body_en          (snap_body_en),
    .step_start       (step_start),
    .busy             (busy),
    .step_avail       (step_avail),
    .step_bank        (step_bank),
    .step_poses_ready (step_poses_ready),
    .step_closed      (step_closed),
    .step_discard     (step_discard),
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

  cdu_reduce #(.LANES(LANES)) dut_reduce (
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

  cdu_result dut_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .load      (res_load),
    .word      (res_word),
    .res_free  (res_free),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  always @(posedge clk) begin
    if (step_start) begin
      snap_budget  <= budget;
      snap_body_en <= body_en;
    end
  end

  // Trees and scene
  reg        tree_leaf  [0:2047];
  reg [7:0]  tree_first [0:2047];
  reg [2:0]  tree_last  [0:2047];
  reg        scene_near [0:32767];
  reg        scene_stop [0:32767];

  integer errors;
  integer seed;

  function [12:0] clearance_of;
    input integer pose;
    input integer body;
    input integer node;
    begin
      clearance_of = ((pose * 37 + body * 101 + node * 13) % 700) - 40;
    end
  endfunction

  function [6:0] capsule_of;
    input integer pose;
    input integer body;
    input integer node;
    begin
      capsule_of = (pose * 5 + body * 3 + node) % 96;
    end
  endfunction

  // Random tree: breadth-first allocation up to the given depth
  integer build_level [0:255];

  task build_tree;
    input integer body;
    input integer max_depth;
    input integer spread;
    integer next_free;
    integer node;
    integer count;
    integer child;
    begin
      for (node = 0; node < 256; node = node + 1) begin
        tree_leaf[body*256 + node]  = 1'b1;
        tree_first[body*256 + node] = 8'd0;
        tree_last[body*256 + node]  = 3'd0;
      end
      build_level[0] = 0;
      next_free = 1;
      for (node = 0; node < 256; node = node + 1) begin
        if (node < next_free && build_level[node] < max_depth && ($random(seed) & 3) != 0) begin
          count = 1 + ({$random(seed)} % spread);
          if (next_free + count <= 256) begin
            tree_leaf[body*256 + node]  = 1'b0;
            tree_first[body*256 + node] = next_free;
            tree_last[body*256 + node]  = count - 1;
            for (child = 0; child < count; child = child + 1)
              build_level[next_free + child] = build_level[node] + 1;
            next_free = next_free + count;
          end
        end
      end
    end
  endtask

  // A straight chain of the given length, every sphere near
  task build_chain;
    input integer body;
    input integer length;
    integer node;
    begin
      for (node = 0; node < 256; node = node + 1) begin
        tree_leaf[body*256 + node]  = node >= length - 1;
        tree_first[body*256 + node] = node + 1;
        tree_last[body*256 + node]  = 3'd0;
      end
    end
  endtask

  task build_scene;
    input integer near_percent;
    integer index;
    begin
      for (index = 0; index < 32768; index = index + 1) begin
        scene_near[index] = ({$random(seed)} % 100) < near_percent;
        scene_stop[index] = scene_near[index] && (({$random(seed)} % 8) == 0);
      end
    end
  endtask

  // Expected visit order per walk
  integer expect_node    [0:65535];
  integer expect_sibling [0:65535];
  integer expect_count   [0:127];
  integer seen_count     [0:127];
  integer work_first     [0:4095];
  integer work_last      [0:4095];

  reg        expect_slow;
  reg        expect_stop;
  reg        expect_offered;
  reg [26:0] expect_key;

  task expect_walks;
    input integer poses;
    integer pose;
    integer body;
    integer top;
    integer first;
    integer last;
    integer member;
    integer node;
    integer index;
    reg [26:0] key;
    begin
      expect_slow    = 1'b0;
      expect_stop    = 1'b0;
      expect_offered = 1'b0;
      expect_key     = 27'h7ffffff;
      for (index = 0; index < 128; index = index + 1) begin
        expect_count[index] = 0;
        seen_count[index]   = 0;
      end
      for (pose = 0; pose < poses; pose = pose + 1) begin
        for (body = 0; body < 8; body = body + 1) begin
          if (body_en[body]) begin
            index = pose * 8 + body;
            top = 0;
            work_first[0] = 0;
            work_last[0]  = 0;
            while (top >= 0) begin
              first = work_first[top];
              last  = work_last[top];
              top   = top - 1;
              for (member = 0; member <= last; member = member + 1) begin
                node = first + member;
                expect_node[index*512 + expect_count[index]]    = node;
                expect_sibling[index*512 + expect_count[index]] = member;
                expect_count[index] = expect_count[index] + 1;
                if (!scene_near[pose*2048 + body*256 + node] || tree_leaf[body*256 + node]) begin
                  key = {clearance_of(pose, body, node) ^ 13'h1000, pose[3:0], body[2:0], capsule_of(pose, body, node)};
                  if (!expect_offered || key < expect_key)
                    expect_key = key;
                  expect_offered = 1'b1;
                end
                if (scene_near[pose*2048 + body*256 + node] && tree_leaf[body*256 + node]) begin
                  expect_slow = 1'b1;
                  if (scene_stop[pose*2048 + body*256 + node])
                    expect_stop = 1'b1;
                end
              end
              for (member = last; member >= 0; member = member - 1) begin
                node = first + member;
                if (scene_near[pose*2048 + body*256 + node] && !tree_leaf[body*256 + node]) begin
                  top = top + 1;
                  work_first[top] = tree_first[body*256 + node];
                  work_last[top]  = tree_last[body*256 + node];
                end
              end
            end
          end
        end
      end
    end
  endtask

  // Issue monitor
  reg        stop_seen;
  integer    stop_seen_cycle;
  integer    cycle;
  integer    issues_after_stop;
  integer    issued;
  integer    returned;
  integer    last_verdict_cycle;
  integer    end_cycle;
  integer    start_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (step_start)
      start_cycle <= cycle;
    if (issue_valid) begin
      issued <= issued + 1;
      if (stop_seen && cycle > stop_seen_cycle + 2)
        issues_after_stop <= issues_after_stop + 1;
      if (issue_xform_addr !== {step_bank, issue_tag[6:0]}) begin
        $display("ERROR transform address %h for tag %h", issue_xform_addr, issue_tag);
        errors = errors + 1;
      end
      if (seen_count[issue_tag[6:0]] < expect_count[issue_tag[6:0]]) begin
        if (expect_node[issue_tag[6:0]*512 + seen_count[issue_tag[6:0]]] != issue_node ||
            expect_sibling[issue_tag[6:0]*512 + seen_count[issue_tag[6:0]]] != issue_tag[9:7]) begin
          $display("ERROR walk pose %0d body %0d visit %0d: node %0d sibling %0d, expected node %0d sibling %0d",
                   issue_tag[6:3], issue_tag[2:0], seen_count[issue_tag[6:0]], issue_node, issue_tag[9:7],
                   expect_node[issue_tag[6:0]*512 + seen_count[issue_tag[6:0]]],
                   expect_sibling[issue_tag[6:0]*512 + seen_count[issue_tag[6:0]]]);
          errors = errors + 1;
        end
      end else if (!stop_seen) begin
        $display("ERROR walk pose %0d body %0d issues node %0d beyond its %0d visits",
                 issue_tag[6:3], issue_tag[2:0], issue_node, expect_count[issue_tag[6:0]]);
        errors = errors + 1;
      end
      seen_count[issue_tag[6:0]] = seen_count[issue_tag[6:0]] + 1;
    end
  end

  // Lane stand-in: transform delay, sphere queue, lanes that hold a sphere for a revolution
  reg [21:0] pipe [0:DELAY-1];
  reg [21:0] queue [0:QUEUE_DEPTH-1];
  integer    queue_count;
  integer    pipe_count;
  reg [LANES-1:0] lane_busy;
  integer    lane_left [0:LANES-1];
  reg [21:0] lane_sphere [0:LANES-1];
  integer    revolution;
  integer    stage;
  integer    lane;
  integer    entry;
  reg        taken;
  reg [46:0] verdict;
  integer    vpose;
  integer    vbody;
  integer    vnode;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (stage = 0; stage < DELAY; stage = stage + 1)
        pipe[stage] <= 22'd0;
      queue_count  = 0;
      lane_busy    = {LANES{1'b0}};
      lane_valid   <= {LANES{1'b0}};
      lane_verdict <= {LANES*47{1'b0}};
      sphere_pop   <= 1'b0;
      returned     = 0;
    end else begin
      // Verdicts
      lane_valid <= {LANES{1'b0}};
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (lane_busy[lane]) begin
          lane_left[lane] = lane_left[lane] - 1;
          if (lane_left[lane] == 0) begin
            vnode = lane_sphere[lane][7:0];
            vpose = lane_sphere[lane][14:11];
            vbody = lane_sphere[lane][10:8];
            verdict[12:0]  = clearance_of(vpose, vbody, vnode);
            verdict[19:13] = capsule_of(vpose, vbody, vnode);
            verdict[20]    = scene_stop[vpose*2048 + vbody*256 + vnode];
            verdict[21]    = scene_near[vpose*2048 + vbody*256 + vnode];
            verdict[34:22] = lane_sphere[lane][20:8];
            verdict[35]    = tree_leaf[vbody*256 + vnode];
            verdict[43:36] = tree_first[vbody*256 + vnode];
            verdict[46:44] = tree_last[vbody*256 + vnode];
            lane_valid[lane] <= 1'b1;
            lane_verdict[lane*47 +: 47] <= verdict;
            lane_busy[lane] = 1'b0;
            returned = returned + 1;
          end
        end
      end

      // One sphere a cycle from the queue into the lowest idle lane
      taken = 1'b0;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (!taken && !lane_busy[lane] && queue_count > 0) begin
          lane_busy[lane]   = 1'b1;
          lane_left[lane]   = revolution + ({$random(seed)} % 3);
          lane_sphere[lane] = queue[0];
          for (entry = 0; entry < QUEUE_DEPTH - 1; entry = entry + 1)
            queue[entry] = queue[entry + 1];
          queue_count = queue_count - 1;
          taken = 1'b1;
        end
      end
      sphere_pop <= taken;

      // Transform delay into the queue
      if (pipe[DELAY-1][21]) begin
        queue[queue_count] = {1'b0, pipe[DELAY-1][20:0]};
        queue_count = queue_count + 1;
      end
      pipe[0] <= {issue_valid, issue_tag, issue_node};
      for (stage = 1; stage < DELAY; stage = stage + 1)
        pipe[stage] <= pipe[stage - 1];

      pipe_count = issue_valid;
      for (stage = 0; stage < DELAY - 1; stage = stage + 1)
        if (pipe[stage][21])
          pipe_count = pipe_count + 1;
      if (queue_count + pipe_count > QUEUE_DEPTH) begin
        $display("ERROR sphere queue overflow: %0d queued, %0d in the transform pipeline", queue_count, pipe_count);
        errors = errors + 1;
      end
    end
  end

  // Forward kinematics stand-in: one more pose ready every pose_gap cycles
  integer fk_poses;
  integer fk_gap;
  integer fk_timer;
  integer fk_discard_after;
  reg     fk_running;

  always @(posedge clk) begin
    if (fk_running && !step_closed) begin
      fk_timer = fk_timer + 1;
      if (fk_discard_after >= 0 && fk_timer >= fk_discard_after) begin
        step_closed  <= 1'b1;
        step_discard <= 1'b1;
        stop_seen = 1'b1;
        stop_seen_cycle = cycle;
      end else if (fk_timer >= fk_gap && step_poses_ready < fk_poses) begin
        fk_timer = 0;
        step_poses_ready <= step_poses_ready + 5'd1;
        if (step_poses_ready + 1 == fk_poses && fk_discard_after < 0)
          step_closed <= 1'b1;
      end
    end
    if (step_release) begin
      fk_running   = 1'b0;
      step_avail   <= 1'b0;
      step_bank    <= ~step_bank;
    end
  end

  // One step from the start of its poses to its result
  reg [31:0] result;
  reg [6:0]  causes;
  integer    result_latency;

  task run_step;
    input integer poses;
    input integer gap;
    input integer discard_after;
    integer wait_cycles;
    begin
      expect_walks(poses);
      stop_seen         = 1'b0;
      issues_after_stop = 0;
      issued            = 0;
      returned          = 0;
      last_verdict_cycle = -1000;
      fk_poses          = poses;
      fk_gap            = gap;
      fk_timer          = 0;
      fk_discard_after  = discard_after;
      @(negedge clk);
      step_poses_ready  = 5'd0;
      step_closed       = poses == 0;
      step_discard      = 1'b0;
      step_avail        = 1'b1;
      fk_running        = 1'b1;
      wait_cycles = 0;
      while (!end_valid && wait_cycles < 200000) begin
        @(posedge clk);
        #1;
        wait_cycles = wait_cycles + 1;
      end
      if (!end_valid) begin
        $display("ERROR step never ended");
        errors = errors + 1;
      end
      causes = {end_overrun, end_discard, end_noframe, end_depth, end_stale, end_frame_fault, 1'b1};
      end_cycle = cycle;
      if (issued != returned) begin
        $display("ERROR step ended with %0d issued and %0d returned", issued, returned);
        errors = errors + 1;
      end
      while (!(res_valid && res_ready)) begin
        @(posedge clk);
        #1;
      end
      result = res_data;
      @(posedge clk);
      #1;
    end
  endtask

  task check_normal;
    input integer poses;
    integer index;
    begin
      for (index = 0; index < poses * 8; index = index + 1) begin
        if (body_en[index % 8] && seen_count[index] != expect_count[index]) begin
          $display("ERROR walk pose %0d body %0d visited %0d spheres, expected %0d",
                   index / 8, index % 8, seen_count[index], expect_count[index]);
          errors = errors + 1;
        end
      end
      if (causes[6:3] != 4'd0) begin
        $display("ERROR normal step ended with causes %b", causes);
        errors = errors + 1;
      end
      if (result[31] !== expect_stop || result[30] !== expect_slow ||
          result[27:1] !== (expect_offered ? {expect_key[26] ^ 1'b1, expect_key[25:0]} : {13'd4095, 14'd0})) begin
        $display("ERROR result %h, expected stop %b slow %b key %h offered %b",
                 result, expect_stop, expect_slow, expect_key, expect_offered);
        errors = errors + 1;
      end
    end
  endtask

  task check_forced;
    begin
      if (result[31:29] !== 3'b111 || result[27:1] !== {13'h1000, 14'd0}) begin
        $display("ERROR forced result %h", result);
        errors = errors + 1;
      end
      if (issued != returned) begin
        $display("ERROR forced end left %0d spheres in flight", issued - returned);
        errors = errors + 1;
      end
    end
  endtask

  // Back-pressure on the result port
  always @(posedge clk)
    res_ready <= ({$random(seed)} % 4) != 0;

  // Stop bound, seen at the port
  reg     res_valid_q;
  integer verdict_to_result;

  always @(posedge clk) begin
    res_valid_q <= res_valid;
    if (|lane_valid)
      last_verdict_cycle = cycle;
    if (res_valid && !res_valid_q)
      verdict_to_result = cycle - last_verdict_cycle;
  end

  integer parity;
  integer test_index;
  integer body;
  reg [8*16-1:0] test_name;
  integer passed;
  integer failed;
  integer errors_before;

  task report;
    input [8*16-1:0] name;
    begin
      if (errors == errors_before) begin
        passed = passed + 1;
        $display("PASS %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s", name);
      end
      errors_before = errors;
    end
  endtask

  initial begin
    errors = 0;
    errors_before = 0;
    passed = 0;
    failed = 0;
    seed = 7;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    cycle = 0;
    rst_n = 1'b0;
    enable = 1'b1;
    budget = 20'hfffff;
    body_en = 8'hff;
    step_avail = 1'b0;
    step_bank = 1'b0;
    step_poses_ready = 5'd0;
    step_closed = 1'b0;
    step_discard = 1'b0;
    frame_ok = 1'b1;
    frame_stale = 1'b0;
    frame_fault = 1'b0;
    fk_running = 1'b0;
    revolution = 4;
    parity = 0;
    for (test_index = 0; test_index < 128; test_index = test_index + 1) begin
      expect_count[test_index] = 0;
      seen_count[test_index] = 0;
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Walk order over random trees, bodies and scenes
    for (test_index = 0; test_index < 6; test_index = test_index + 1) begin
      for (body = 0; body < 8; body = body + 1)
        build_tree(body, 7, 8);
      build_scene(30 + test_index * 10);
      body_en = (test_index == 0) ? 8'hff : ({$random(seed)} % 255) + 1;
      revolution = 1 + test_index;
      run_step(1 + test_index * 3, 3 + test_index * 20, -1);
      check_normal(1 + test_index * 3);
      if (result[0] !== parity[0]) begin
        $display("ERROR parity %b", result[0]);
        errors = errors + 1;
      end
      parity = parity + 1;
      if (verdict_to_result > 5) begin
        $display("ERROR stop bound: result %0d cycles after the last verdict", verdict_to_result);
        errors = errors + 1;
      end
    end
    report("walk_order");

    // No body enabled, then no pose at all
    body_en = 8'h00;
    run_step(3, 5, -1);
    check_normal(3);
    parity = parity + 1;
    body_en = 8'h81;
    run_step(0, 5, -1);
    check_normal(0);
    parity = parity + 1;
    report("empty_steps");

    // Depth fault: a chain of nine near spheres
    body_en = 8'h04;
    build_scene(100);
    build_chain(2, 9);
    run_step(2, 4, -1);
    if (!causes[3] || causes[6:4] != 3'd0) begin
      $display("ERROR depth fault causes %b", causes);
      errors = errors + 1;
    end
    check_forced;
    parity = parity + 1;
    build_chain(2, 8);
    run_step(1, 4, -1);
    check_normal(1);
    parity = parity + 1;
    report("depth_fault");

    // Budget overrun with full trees
    for (body = 0; body < 8; body = body + 1)
      build_tree(body, 7, 8);
    build_scene(90);
    body_en = 8'hff;
    budget = 20'd300;
    revolution = 6;
    run_step(4, 10, -1);
    if (!causes[6]) begin
      $display("ERROR overrun not reported, causes %b", causes);
      errors = errors + 1;
    end
    if (end_cycle < 300) begin
      $display("ERROR overrun step ended at %0d cycles", end_cycle);
      errors = errors + 1;
    end
    check_forced;
    budget = 20'hfffff;
    parity = parity + 1;
    report("overrun");

    // Budget runs out while the step waits for its next pose
    budget = 20'd300;
    run_step(4, 5000, -1);
    if (!causes[6] || end_cycle - start_cycle > 300 + 1200) begin
      $display("ERROR open step: causes %b, ended %0d cycles after its start", causes, end_cycle - start_cycle);
      errors = errors + 1;
    end
    check_forced;
    budget = 20'hfffff;
    parity = parity + 1;
    report("overrun_open");

    // Discard found while walks run
    revolution = 5;
    run_step(8, 10, 60);
    if (!causes[5]) begin
      $display("ERROR discard not reported, causes %b", causes);
      errors = errors + 1;
    end
    if (issues_after_stop != 0) begin
      $display("ERROR %0d issues after the discard", issues_after_stop);
      errors = errors + 1;
    end
    check_forced;
    parity = parity + 1;
    report("discard_drain");

    // No frame since reset
    frame_ok = 1'b0;
    run_step(2, 3, -1);
    if (!causes[4] || issued != 0) begin
      $display("ERROR no-frame step: causes %b, %0d issues", causes, issued);
      errors = errors + 1;
    end
    check_forced;
    parity = parity + 1;
    report("no_frame");

    // No frame, and the step's later poses still to come
    run_step(3, 5000, -1);
    if (!causes[4] || end_cycle - start_cycle > 20) begin
      $display("ERROR open no-frame step: causes %b, ended %0d cycles after its start", causes, end_cycle - start_cycle);
      errors = errors + 1;
    end
    check_forced;
    frame_ok = 1'b1;
    parity = parity + 1;
    report("no_frame_open");

    $display("%0d passed, %0d failed", passed, failed);
    if (errors != 0)
      $fatal(1, "traverse unit tests failed");
    $finish;
  end

  // Watchdog
  initial begin
    #50000000;
    $display("ERROR watchdog");
    $fatal(1, "traverse unit tests timed out");
  end

endmodule
