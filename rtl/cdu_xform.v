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
endmodule
