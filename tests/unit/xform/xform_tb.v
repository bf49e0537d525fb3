// Transform unit and sphere queue against model vectors
`timescale 1ns/1ps

module xform_tb;

  parameter LANES       = 2;
  parameter QUEUE_DEPTH = 8;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #3.75 clk = ~clk;

  reg              issue_valid;
  reg  [12:0]      issue_tag;
  reg  [63:0]      tree_word;
  reg  [63:0]      row0;
  reg  [63:0]      row1;
  reg  [63:0]      row2;
  reg  [LANES-1:0] lane_idle;
  wire [LANES-1:0] lane_load;
  wire [73:0]      sphere;
  wire             sphere_pop;

  cdu_xform #(
    .LANES       (LANES),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue_valid (issue_valid),
    .issue_tag   (issue_tag),
    .tree_word   (tree_word),
    .row0        (row0),
    .row1        (row1),
    .row2        (row2),
    .lane_idle   (lane_idle),
    .lane_load   (lane_load),
    .sphere      (sphere),
    .sphere_pop  (sphere_pop)
  );

  reg [127:0] vectors [0:4095];

  integer total;
  integer issued;
  integer received;
  integer credits;
  integer errors;
  integer cycle;
  integer seed;
  integer lane;
  integer busy [0:LANES-1];
  integer busy_next;
  integer read_delay [1:4];
  reg [LANES-1:0] idle_before;
  reg [LANES-1:0] load_before;
  reg [LANES-1:0] free_before;
  reg [LANES-1:0] lowest;

  // Store read latency: the words of an issue in cycle t arrive in t+4.
  integer delay_index [1:4];
  reg     delay_valid [1:4];

  always @(posedge clk) begin
    cycle = cycle + 1;

    // Protocol and order
    if (lane_load != 0) begin
      free_before = idle_before & ~load_before;
      lowest = free_before & (~free_before + 1'b1);
      if (lane_load !== lowest) begin
        errors = errors + 1;
        $display("LOAD %b with idle %b and previous load %b", lane_load, idle_before, load_before);
      end
      if (sphere !== vectors[3 + 3 * received][73:0]) begin
        errors = errors + 1;
        $display("MISMATCH sphere %0d: got %h expected %h", received, sphere,
                 vectors[3 + 3 * received][73:0]);
      end
      received = received + 1;
    end
    if (sphere_pop !== (lane_load != 0)) begin
      errors = errors + 1;
      $display("sphere_pop %b with lane_load %b", sphere_pop, lane_load);
    end
    if (sphere_pop)
      credits = credits + 1;
    idle_before = lane_idle;
    load_before = lane_load;

    // Lanes: busy for a random time after each load, idle registered
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (lane_load[lane])
        busy[lane] = 1 + ($random(seed) & 63) % ((cycle / 2000) % 2 ? 2 : 40);
      else if (busy[lane] > 0)
        busy[lane] = busy[lane] - 1;
      lane_idle[lane] <= (busy[lane] == 0);
    end

    // Store read pipeline
    tree_word <= 64'bx;
    row0 <= 64'bx;
    row1 <= 64'bx;
    row2 <= 64'bx;
    if (delay_valid[4]) begin
      row0 <= vectors[1 + 3 * delay_index[4]][63:0];
      row1 <= vectors[1 + 3 * delay_index[4]][127:64];
      row2 <= vectors[2 + 3 * delay_index[4]][63:0];
      tree_word <= vectors[2 + 3 * delay_index[4]][127:64];
    end
    delay_valid[4] = delay_valid[3];
    delay_index[4] = delay_index[3];
    delay_valid[3] = delay_valid[2];
    delay_index[3] = delay_index[2];
    delay_valid[2] = delay_valid[1];
    delay_index[2] = delay_index[1];
    delay_valid[1] = 1'b0;

    // Traversal issue, limited by credits
    issue_valid <= 1'b0;
    issue_tag <= 13'bx;
    if (rst_n && issued < total && credits > 0 && ($random(seed) & 3) != 0) begin
      issue_valid <= 1'b1;
      issue_tag <= vectors[3 + 3 * issued][86:74];
      delay_valid[1] = 1'b1;
      delay_index[1] = issued;
      issued = issued + 1;
      credits = credits - 1;
    end
  end

  initial begin
    $readmemh(`VECTORS, vectors);
    total = vectors[0];
    seed = 3;
    errors = 0;
    cycle = 0;
    issued = 0;
    received = 0;
    credits = QUEUE_DEPTH;
    issue_valid = 1'b0;
    issue_tag = 13'd0;
    lane_idle = {LANES{1'b0}};
    idle_before = {LANES{1'b0}};
    load_before = {LANES{1'b0}};
    for (lane = 0; lane < LANES; lane = lane + 1)
      busy[lane] = 0;
    for (lane = 1; lane <= 4; lane = lane + 1)
      delay_valid[lane] = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    while (received < total && cycle < 100000)
      @(posedge clk);
    repeat (20) @(posedge clk);

    if (received != total) begin
      errors = errors + 1;
      $display("%0d of %0d spheres delivered", received, total);
    end
    if (credits != QUEUE_DEPTH) begin
      errors = errors + 1;
      $display("%0d credits back, expected %0d", credits, QUEUE_DEPTH);
    end
    $display("%0d spheres checked, %0d errors", received, errors);
    if (errors == 0 && received > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
