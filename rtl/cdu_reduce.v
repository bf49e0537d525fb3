module cdu_reduce #(
  parameter LANES = 2
) (
  input  wire                clk,
  input  wire                rst_n,

  input  wire [LANES-1:0]    lane_valid,
  input  wire [LANES*47-1:0] lane_verdict,

  output wire [LANES-1:0]    vt_valid,
  output wire [LANES*47-1:0] vt_verdict,

  input  wire                step_start,
  input  wire                end_valid,
  input  wire                end_overrun,
  input  wire                end_discard,
  input  wire                end_noframe,
  input  wire                end_depth,
  input  wire                end_stale,
  input  wire                end_frame_fault,

  output wire                res_load,
  output wire [31:0]         res_word
);
endmodule
