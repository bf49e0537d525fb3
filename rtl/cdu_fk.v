module cdu_fk (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          item_valid,
  output wire          item_ready,
  input  wire          item_end,
  input  wire          item_discard,
  input  wire [3:0]    item_pose,
  input  wire [125:0]  item_angles,

  input  wire [1535:0] link_params,

  output wire          wr_req,
  input  wire          wr_ready,
  output wire [7:0]    wr_addr,
  output wire [63:0]   wr_row0,
  output wire [63:0]   wr_row1,
  output wire [63:0]   wr_row2,

  output wire          step_avail,
  output wire          step_bank,
  output wire [4:0]    step_poses_ready,
  output wire          step_closed,
  output wire          step_discard,
  input  wire          step_release
);
endmodule
