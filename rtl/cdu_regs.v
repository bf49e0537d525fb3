module cdu_regs (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire          xreq,
  input  wire          xwrite,
  input  wire [11:0]   xaddr,
  input  wire [31:0]   xwdata,
  output wire          xack,
  output wire [31:0]   xrdata,
  output wire          xerr,
  output wire          clk_alive,

  output wire          enable,
  output wire [23:0]   age_limit,
  output wire [1535:0] link_params,

  input  wire          step_start,
  output wire [9:0]    snap_stop,
  output wire [9:0]    snap_slow,
  output wire [19:0]   snap_budget,
  output wire [7:0]    snap_body_en,

  output wire          cfg_req,
  output wire          cfg_we,
  output wire [2:0]    cfg_body,
  output wire [7:0]    cfg_node,
  output wire [63:0]   cfg_wdata,
  input  wire [63:0]   cfg_rdata,
  input  wire          cfg_rvalid,

  input  wire          busy,
  input  wire          ev_pose_framing,
  input  wire          ev_caps_framing,
  input  wire          ev_step_end,
  input  wire          ev_overrun,
  input  wire          ev_depth,
  input  wire          ev_noframe,
  input  wire          ev_discard,
  input  wire [7:0]    frame_seq
);
endmodule
