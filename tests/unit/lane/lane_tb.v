// Pair-test lane against model vectors
`timescale 1ns/1ps

module lane_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #3.75 clk = ~clk;

  reg          load;
  reg  [73:0]  sphere;
  wire         idle;
  reg          cap_valid;
  reg  [6:0]   cap_index;
  reg  [127:0] cap_record;
  reg  [7:0]   cap_count;
  reg  [9:0]   stop_margin;
  reg  [9:0]   slow_margin;
  wire         verdict_valid;
  wire [46:0]  verdict;

  cdu_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .load          (load),
    .sphere        (sphere),
    .idle          (idle),
    .cap_valid     (cap_valid),
    .cap_index     (cap_index),
    .cap_record    (cap_record),
    .cap_count     (cap_count),
    .stop_margin   (stop_margin),
    .slow_margin   (slow_margin),
    .verdict_valid (verdict_valid),
    .verdict       (verdict)
  );

  reg [127:0] vectors [0:8191];
  reg [127:0] frame   [0:127];
  reg [73:0]  spheres [0:255];
  reg [46:0]  expected  [0:255];

  integer base;
  integer count;
  integer total;
  integer gaps;
  integer rate;
  integer issued;
  integer received;
  integer errors;
  integer checked;
  integer index;
  integer last_verdict;
  integer cycle;
  integer wait_cycles;
  integer seed;
  integer spacing;

  // Capsule stream and sphere hand-over, as the transform unit drives them
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (count > 0) begin
      cap_valid <= gaps ? ($random(seed) % 4 != 0) : 1'b1;
      if (cap_valid) begin
        cap_index <= (cap_index + 1 == count) ? 7'd0 : cap_index + 1'b1;
        cap_record <= frame[(cap_index + 1 == count) ? 0 : cap_index + 1];
      end
    end
    load <= 1'b0;
    if (idle && !load && issued < total) begin
      load <= 1'b1;
      sphere <= spheres[issued];
      issued <= issued + 1;
    end
  end

  // Verdict check
  always @(posedge clk) begin
    if (verdict_valid) begin
      if (received >= total || verdict !== expected[received]) begin
        errors = errors + 1;
        $display("MISMATCH sphere %0d: got %h expected %h", received, verdict, expected[received]);
      end
      if (rate && received > 0 && cycle - last_verdict != spacing) begin
        errors = errors + 1;
        $display("RATE sphere %0d: %0d cycles after the previous verdict, frame of %0d",
                 received, cycle - last_verdict, count);
      end
      last_verdict = cycle;
      received = received + 1;
      checked = checked + 1;
    end
  end

  initial begin
    $readmemh(`VECTORS, vectors);
    seed = 7;
    errors = 0;
    checked = 0;
    cycle = 0;
    count = 0;
    total = 0;
    issued = 0;
    received = 0;
    load = 1'b0;
    sphere = 74'd0;
    cap_valid = 1'b0;
    cap_index = 7'd0;
    cap_record = 128'd0;
    cap_count = 8'd0;
    stop_margin = 10'd0;
    slow_margin = 10'd0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    base = 0;
    while (vectors[base][7:0] != 0) begin
      @(negedge clk);
      count = 0;
      cap_count = vectors[base][7:0];
      stop_margin = vectors[base][17:8];
      slow_margin = vectors[base][27:18];
      gaps = vectors[base][28];
      rate = vectors[base][29];
      total = vectors[base][47:32];
      for (index = 0; index < cap_count; index = index + 1)
        frame[index] = vectors[base + 1 + index];
      for (index = 0; index < total; index = index + 1) begin
        spheres[index] = vectors[base + 1 + cap_count + index][73:0];
        expected[index] = vectors[base + 1 + cap_count + index][120:74];
      end
      base = base + 1 + cap_count + total;
      issued = 0;
      received = 0;
      cap_index = (seed & 32'h7fffffff) % cap_count;
      cap_record = frame[cap_index];
      count = cap_count;
      // Frames of one or two capsules give a sphere every third cycle, because
      // idle is registered and the pending register frees one cycle late.
      spacing = (count < 3) ? 3 : count;

      wait_cycles = 0;
      while (received < total && wait_cycles < 200000) begin
        @(posedge clk);
        wait_cycles = wait_cycles + 1;
      end
      if (received < total) begin
        errors = errors + 1;
        $display("TIMEOUT frame of %0d: %0d of %0d verdicts", cap_count, received, total);
      end
      @(negedge clk);
      count = 0;
      cap_valid = 1'b0;
      repeat (30) @(posedge clk);
      if (verdict_valid) begin
        errors = errors + 1;
        $display("verdict_valid still high with the lane empty");
      end
    end

    $display("%0d verdicts checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
