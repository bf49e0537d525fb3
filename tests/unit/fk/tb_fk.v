// Pose ingress, forward kinematics and transform store against the model's transforms
`timescale 1ns/1ps
module tb_fk;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #3.75 clk = ~clk;

  // Pose port
  reg          pose_valid = 1'b0;
  wire         pose_ready;
  reg  [127:0] pose_data = 128'd0;

  wire         item_valid;
  wire         item_ready;
  wire         item_end;
  wire         item_discard;
  wire [3:0]   item_pose;
  wire [125:0] item_angles;
  wire         framing_error;

  reg  [1535:0] link_params = 1536'd0;

  wire        wr_req;
  wire        wr_ready;
  wire [7:0]  wr_addr;
  wire [63:0] wr_row0;
  wire [63:0] wr_row1;
  wire [63:0] wr_row2;

  wire        step_avail;
  wire        step_bank;
  wire [4:0]  step_poses_ready;
  wire        step_closed;
  wire        step_discard;
  reg         step_release = 1'b0;

  reg         rd_req = 1'b0;
  reg  [7:0]  rd_addr = 8'd0;
  wire [63:0] rd_row0;
  wire [63:0] rd_row1;
  wire [63:0] rd_row2;
  wire [2:0]  bist_fail;

  cdu_pose_in u_pose_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .pose_valid    (pose_valid),
    .pose_ready    (pose_ready),
    .pose_data     (pose_data),
    .item_valid    (item_valid),
    .item_ready    (item_ready),
    .item_end      (item_end),
    .item_discard  (item_discard),
    .item_pose     (item_pose),
    .item_angles   (item_angles),
    .framing_error (framing_error)
  );

  cdu_fk u_fk (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item_end         (item_end),
    .item_discard     (item_discard),
    .item_pose        (item_pose),
    .item_angles      (item_angles),
    .link_params      (link_params),
    .wr_req           (wr_req),
    .wr_ready         (wr_ready),
    .wr_addr          (wr_addr),
    .wr_row0          (wr_row0),
    .wr_row1          (wr_row1),
    .wr_row2          (wr_row2),
    .step_avail       (step_avail),
    .step_bank        (step_bank),
    .step_poses_ready (step_poses_ready),
    .step_closed      (step_closed),
    .step_discard     (step_discard),
    .step_release     (step_release)
  );

  cdu_xform_store u_store (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .wr_req    (wr_req),
    .wr_ready  (wr_ready),
    .wr_addr   (wr_addr),
    .wr_row0   (wr_row0),
    .wr_row1   (wr_row1),
    .wr_row2   (wr_row2),
    .rd_req    (rd_req),
    .rd_addr   (rd_addr),
    .rd_row0   (rd_row0),
    .rd_row1   (rd_row1),
    .rd_row2   (rd_row2),
    .bist_en   (3'd0),
    .bist_inj  (3'd0),
    .bist_cmd  (16'd0),
    .bist_fail (bist_fail)
  );

  // Vectors
  reg [1535:0] link_mem [0:0];
  reg [135:0]  words [0:1023];
  reg [199:0]  writes [0:16383];
  reg [7:0]    steps [0:255];
  reg [15:0]   counts [0:3];
  reg [191:0]  shadow [0:255];
  reg [1023:0] prefix;
  integer noise;
  integer early;
  integer word_count;
  integer step_count;
  integer write_count;
  integer error_count;

  integer errors = 0;
  integer cycle = 0;
  integer write_index = 0;
  integer step_index = 0;
  integer framing_seen = 0;
  integer burst_start = -1;
  integer burst_end = -1;
  integer pose_worst = 0;
  integer k;

  task fail;
    input [8*64-1:0] what;
    begin
      if (errors < 20) begin
        $display("cycle %0d: %0s", cycle, what);
      end
      errors = errors + 1;
    end
  endtask

  initial begin
    if (!$value$plusargs("prefix=%s", prefix)) begin
      prefix = "framing_arm";
    end
    if (!$value$plusargs("noise=%d", noise)) begin
      noise = 0;
    end
    if (!$value$plusargs("early=%d", early)) begin
      early = -1;
    end
    $readmemh({prefix, "_link.hex"}, link_mem);
    $readmemh({prefix, "_words.hex"}, words);
    $readmemh({prefix, "_writes.hex"}, writes);
    $readmemh({prefix, "_steps.hex"}, steps);
    $readmemh({prefix, "_counts.hex"}, counts);
    word_count = counts[0];
    step_count = counts[1];
    write_count = counts[2];
    error_count = counts[3];
    link_params = link_mem[0];
    for (k = 0; k < 256; k = k + 1) begin
      shadow[k] = 192'd0;
    end
    repeat (4) @(posedge clk);
    if (pose_ready !== 1'b0) begin
      fail("pose_ready high in reset");
    end
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  // Pose driver
  integer word_index = 0;
  integer gap;

  initial begin
    @(posedge rst_n);
    while (word_index < word_count) begin
      gap = words[word_index][135:128];
      repeat (gap) @(posedge clk);
      pose_valid <= 1'b1;
      pose_data <= words[word_index][127:0];
      @(posedge clk);
      while (!pose_ready) begin
        @(posedge clk);
      end
      if (words[word_index][127] && burst_start < 0) begin
        burst_start = cycle;
      end
      pose_valid <= 1'b0;
      word_index = word_index + 1;
    end
  end

  // Pose latency
  // A pose counts from when its item is offered or the previous pose's last
  // write, whichever is later, to its own last write. Items are queued because
  // the ingress offers the next one while a pose is still running.
  localparam POSE_LIMIT = 500;

  integer item_cycle [0:1023];
  integer item_in = 0;
  integer item_out = 0;
  integer pose_from = 0;
  integer latency;
  reg     item_new = 1'b1;

  always @(posedge clk) begin
    if (rst_n && item_valid && item_new && !item_end) begin
      item_cycle[item_in % 1024] = cycle;
      item_in = item_in + 1;
    end
    if (rst_n && item_valid) begin
      item_new = item_ready;
    end
    if (rst_n && wr_req && wr_ready && wr_addr[2:0] == 3'd7) begin
      if (item_out < item_in && item_cycle[item_out % 1024] > pose_from) begin
        pose_from = item_cycle[item_out % 1024];
      end
      latency = cycle - pose_from;
      if (latency > pose_worst) begin
        pose_worst = latency;
      end
      if (noise == 0 && latency > POSE_LIMIT) begin
        $display("  pose %0d: last write %0d cycles after its start", item_out, latency);
        fail("pose latency over the limit");
      end
      pose_from = cycle;
      item_out = item_out + 1;
    end
  end

  // Write monitor
  always @(posedge clk) begin
    if (rst_n && framing_error) begin
      framing_seen = framing_seen + 1;
    end
    if (rst_n && wr_req && wr_ready) begin
      if (write_index >= write_count) begin
        fail("write beyond the expected ones");
      end else if ({wr_addr, wr_row0, wr_row1, wr_row2} !== writes[write_index]) begin
        $display("  write %0d: addr %h rows %h %h %h", write_index, wr_addr, wr_row0, wr_row1, wr_row2);
        $display("  expected  addr %h rows %h", writes[write_index][199:192], writes[write_index][191:0]);
        fail("write differs from the model");
      end
      if (step_avail && step_closed && wr_addr[7] == step_bank) begin
        fail("write into the bank of a closed head step");
      end
      shadow[wr_addr] = {wr_row0, wr_row1, wr_row2};
      if (write_index == 127) begin
        burst_end = cycle;
      end
      write_index = write_index + 1;
    end
  end

  // Traversal stand-in
  // Reads each ready pose of the head step, checks the rows four cycles later,
  // and releases the step once it is closed and fully read.
  reg [191:0] read_expect [0:4];
  reg         read_check [0:4];
  reg [31:0]  random_state = 32'd7;
  integer read_pose = 0;
  integer read_body = 0;
  integer settle = 0;
  reg issue;

  always @(posedge clk) begin
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    step_release <= 1'b0;
    rd_req <= 1'b0;
    issue = 1'b0;

    if (read_check[4] && {rd_row0, rd_row1, rd_row2} !== read_expect[4]) begin
      fail("read data differs from the written rows");
    end
    for (k = 4; k > 0; k = k - 1) begin
      read_check[k] = read_check[k - 1];
      read_expect[k] = read_expect[k - 1];
    end
    read_check[0] = 1'b0;

    if (settle > 0) begin
      settle = settle - 1;
    end else if (rst_n && step_avail && step_index < step_count) begin
      if (read_pose < step_poses_ready && random_state[31:30] != 2'd0) begin
        issue = 1'b1;
        rd_req <= 1'b1;
        rd_addr <= {step_bank, read_pose[3:0], read_body[2:0]};
        read_check[0] = 1'b1;
        read_expect[0] = shadow[{step_bank, read_pose[3:0], read_body[2:0]}];
        read_body = read_body + 1;
        if (read_body == 8) begin
          read_body = 0;
          read_pose = read_pose + 1;
        end
      end else if (step_index == early && read_pose == 1) begin
        step_release <= 1'b1;
        step_index = step_index + 1;
        read_pose = 0;
        settle = 2;
      end else if (step_closed && read_pose == step_poses_ready) begin
        if (step_bank !== step_index[0]) begin
          fail("step bank out of turn");
        end
        if ({step_discard, step_poses_ready} !== steps[step_index][5:0]) begin
          $display("  step %0d: discard %b poses %0d, expected %b %0d", step_index, step_discard,
                   step_poses_ready, steps[step_index][5], steps[step_index][4:0]);
          fail("step outcome differs");
        end
        step_release <= 1'b1;
        step_index = step_index + 1;
        read_pose = 0;
        settle = 2;
      end
    end

    // Noise reads hold the store's write port off
    if (!issue && random_state[15:8] < noise) begin
      rd_req <= 1'b1;
      rd_addr <= random_state[23:16];
    end
  end

  initial begin
    for (k = 0; k < 5; k = k + 1) begin
      read_check[k] = 1'b0;
      read_expect[k] = 192'd0;
    end
  end

  // End of run
  initial begin
    @(posedge rst_n);
    while (step_index < step_count || write_index < write_count) begin
      @(posedge clk);
      if (cycle > 200000) begin
        fail("watchdog");
        step_index = step_count;
        write_index = write_count;
      end
    end
    repeat (20) @(posedge clk);
    if (framing_seen != error_count) begin
      $display("  framing errors %0d, expected %0d", framing_seen, error_count);
      fail("framing error count");
    end
    if (step_avail) begin
      fail("a step is still available after the last release");
    end
    if (burst_end > 0) begin
      $display("FK cycles for the first step: %0d", burst_end - burst_start);
    end
    $display("FK cycles per pose, worst: %0d", pose_worst);
    $display("tb_fk: %0d writes, %0d steps, %0d errors", write_index, step_index, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
