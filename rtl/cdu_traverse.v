module cdu_traverse #(
  parameter LANES       = 2,
  parameter QUEUE_DEPTH = 8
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
endmodule
