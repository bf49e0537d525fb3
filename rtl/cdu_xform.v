// Transform unit and sphere queue. The tree word and transform rows are
// registered on arrival, and an issue's tag is delayed five cycles to meet
// them at the multipliers. The world centre is formed in two stages (nine
// products, then one rounded and saturated sum per axis) and the finished
// sphere is registered once more before it is written into the
// queue. The queue head is handed to the lowest-numbered idle lane, and every
// hand-over returns one issue credit.
module cdu_xform #(
  parameter LANES       = 2,
  parameter QUEUE_DEPTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,

  input  wire             issue_valid,
  input  wire [12:0]      issue_tag,

  input  wire [63:0]      tree_word,
  input  wire [63:0]      row0,
  input  wire [63:0]      row1,
  input  wire [63:0]      row2,

  input  wire [LANES-1:0] lane_idle,
  output wire [LANES-1:0] lane_load,
  output wire [73:0]      sphere,
  output wire             sphere_pop
);

  function integer bits_for;
    input integer value;
    integer remaining;
    begin
      bits_for = 1;
      remaining = value;
      while (remaining > 1) begin
        bits_for = bits_for + 1;
        remaining = remaining / 2;
      end
    end
  endfunction

  localparam PTR_BITS   = bits_for(QUEUE_DEPTH - 1);
  localparam COUNT_BITS = bits_for(QUEUE_DEPTH);

  // Tag delay
  reg        issue_valid_d1;
  reg        issue_valid_d2;
  reg        issue_valid_d3;
  reg        issue_valid_d4;
  reg        issue_valid_d5;
  reg [12:0] issue_tag_d1;
  reg [12:0] issue_tag_d2;
  reg [12:0] issue_tag_d3;
  reg [12:0] issue_tag_d4;
  reg [12:0] issue_tag_d5;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_d1 <= 1'b0;
      issue_valid_d2 <= 1'b0;
      issue_valid_d3 <= 1'b0;
      issue_valid_d4 <= 1'b0;
      issue_valid_d5 <= 1'b0;
      issue_tag_d1 <= 13'd0;
      issue_tag_d2 <= 13'd0;
      issue_tag_d3 <= 13'd0;
      issue_tag_d4 <= 13'd0;
      issue_tag_d5 <= 13'd0;
    end else begin
      issue_valid_d1 <= issue_valid;
      issue_valid_d2 <= issue_valid_d1;
      issue_valid_d3 <= issue_valid_d2;
      issue_valid_d4 <= issue_valid_d3;
      issue_valid_d5 <= issue_valid_d4;
      issue_tag_d1 <= issue_tag;
      issue_tag_d2 <= issue_tag_d1;
      issue_tag_d3 <= issue_tag_d2;
      issue_tag_d4 <= issue_tag_d3;
      issue_tag_d5 <= issue_tag_d4;
    end
  end

  // Input registers
  // The store and the transform rows sit far from the multipliers, so the
  // operands are taken into flops placed beside them first.
  reg [60:0] tree_word_q;
  reg [63:0] row0_q;
  reg [63:0] row1_q;
  reg [63:0] row2_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_word_q <= 61'd0;
      row0_q <= 64'd0;
      row1_q <= 64'd0;
      row2_q <= 64'd0;
    end else begin
      tree_word_q <= tree_word[60:0];
      row0_q <= row0;
      row1_q <= row1;
      row2_q <= row2;
    end
  end

  // Rotation products
  wire signed [12:0] cx = tree_word_q[12:0];
  wire signed [12:0] cy = tree_word_q[25:13];
  wire signed [12:0] cz = tree_word_q[38:26];

  wire signed [15:0] r00 = row0_q[15:0];
  wire signed [15:0] r01 = row0_q[31:16];
  wire signed [15:0] r02 = row0_q[47:32];
  wire signed [15:0] r10 = row1_q[15:0];
  wire signed [15:0] r11 = row1_q[31:16];
  wire signed [15:0] r12 = row1_q[47:32];
  wire signed [15:0] r20 = row2_q[15:0];
  wire signed [15:0] r21 = row2_q[31:16];
  wire signed [15:0] r22 = row2_q[47:32];

  reg                prod_valid;
  reg         [12:0] prod_tag;
  reg         [21:0] prod_node;
  reg  signed [28:0] p00, p01, p02;
  reg  signed [28:0] p10, p11, p12;
  reg  signed [28:0] p20, p21, p22;
  reg  signed [15:0] t0, t1, t2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      prod_tag <= 13'd0;
      prod_node <= 22'd0;
      p00 <= 29'sd0;
      p01 <= 29'sd0;
      p02 <= 29'sd0;
      p10 <= 29'sd0;
      p11 <= 29'sd0;
      p12 <= 29'sd0;
      p20 <= 29'sd0;
      p21 <= 29'sd0;
      p22 <= 29'sd0;
      t0 <= 16'sd0;
      t1 <= 16'sd0;
      t2 <= 16'sd0;
    end else begin
      prod_valid <= issue_valid_d5;
      prod_tag <= issue_tag_d5;
      // radius, leaf, first child and child count minus one
      prod_node <= {tree_word_q[59:57], tree_word_q[56:49], tree_word_q[60], tree_word_q[48:39]};
      p00 <= r00 * cx;
      p01 <= r01 * cy;
      p02 <= r02 * cz;
      p10 <= r10 * cx;
      p11 <= r11 * cy;
      p12 <= r12 * cz;
      p20 <= r20 * cx;
      p21 <= r21 * cy;
      p22 <= r22 * cz;
      t0 <= row0_q[63:48];
      t1 <= row1_q[63:48];
      t2 <= row2_q[63:48];
    end
  end

  // World centre
  wire signed [30:0] shift0 = {{4{t0[15]}}, t0, 11'd0};
  wire signed [30:0] shift1 = {{4{t1[15]}}, t1, 11'd0};
  wire signed [30:0] shift2 = {{4{t2[15]}}, t2, 11'd0};

  wire signed [30:0] sum0 = p00 + p01 + p02 + shift0 + 31'sd8192;
  wire signed [30:0] sum1 = p10 + p11 + p12 + shift1 + 31'sd8192;
  wire signed [30:0] sum2 = p20 + p21 + p22 + shift2 + 31'sd8192;

  wire [12:0] wx = saturate(sum0[30:14]);
  wire [12:0] wy = saturate(sum1[30:14]);
  wire [12:0] wz = saturate(sum2[30:14]);

  function [12:0] saturate;
    input signed [16:0] value;
    begin
      if (value > 17'sd4095)
        saturate = 13'h0fff;
      else if (value < -17'sd4096)
        saturate = 13'h1000;
      else
        saturate = value[12:0];
    end
  endfunction

  wire [73:0] new_sphere = {prod_node[21:11], prod_node[10], prod_tag, prod_node[9:0], wz, wy, wx};

  // Finished sphere
  reg        push;
  reg [73:0] push_sphere;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push <= 1'b0;
      push_sphere <= 74'd0;
    end else begin
      push <= prod_valid;
      push_sphere <= new_sphere;
    end
  end

  // Sphere queue
  // The traversal holds one credit per entry, so a push never finds the
  // queue full and the transform stages never stall.
  reg  [PTR_BITS-1:0]   write_ptr;
  reg  [PTR_BITS-1:0]   read_ptr;
  reg  [COUNT_BITS-1:0] fill;
  reg  [LANES-1:0]      lane_load_q;
  reg  [73:0]           sphere_q;
  reg                   sphere_pop_q;

  wire [73:0] entry [0:QUEUE_DEPTH-1];

  genvar i;
  generate
    for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin : g_entry
      reg [73:0] data;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          data <= 74'd0;
        else if (push && write_ptr == i)
          data <= push_sphere;
      end

      assign entry[i] = data;
    end
  endgenerate

  // Lane hand-over
  // A lane's idle is a registered flag that cannot yet show a load sent in
  // the previous cycle, so that lane is skipped for one cycle.
  wire [LANES-1:0] free = lane_idle & ~lane_load_q;
  wire [LANES-1:0] pick = free & (~free + 1'b1);
  wire             hand = (fill != 0) & (free != 0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= 0;
      read_ptr <= 0;
      fill <= 0;
      lane_load_q <= 0;
      sphere_q <= 74'd0;
      sphere_pop_q <= 1'b0;
    end else begin
      if (push)
        write_ptr <= (write_ptr == QUEUE_DEPTH - 1) ? 0 : write_ptr + 1'b1;
      if (hand)
        read_ptr <= (read_ptr == QUEUE_DEPTH - 1) ? 0 : read_ptr + 1'b1;
      if (push & ~hand)
        fill <= fill + 1'b1;
      else if (hand & ~push)
        fill <= fill - 1'b1;
      lane_load_q <= hand ? pick : {LANES{1'b0}};
      sphere_q <= entry[read_ptr];
      sphere_pop_q <= hand;
    end
  end

  assign lane_load  = lane_load_q;
  assign sphere     = sphere_q;
  assign sphere_pop = sphere_pop_q;

endmodule
