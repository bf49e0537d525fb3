module cdu_mbist (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        bist_mode,
  input  wire [15:0] bist_ctrl,
  output wire [31:0] bist_status,

  output wire [14:0] bist_en,
  output wire [14:0] bist_inj,
  output wire [15:0] bist_cmd,
  input  wire [14:0] bist_fail
);
endmodule
