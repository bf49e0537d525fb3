module cdu_pose_in (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         pose_valid,
  output wire         pose_ready,
  input  wire [127:0] pose_data,

  output wire         item_valid,
  input  wire         item_ready,
  output wire         item_end,
  output wire         item_discard,
  output wire [3:0]   item_pose,
  output wire [125:0] item_angles,

  output wire         framing_error
);
endmodule
