module cdu_tap (
  input  wire        tck,
  input  wire        trst_n,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,

  output wire        scan_mode,
  output wire        bist_mode,
  output wire [15:0] bist_ctrl,
  input  wire [31:0] bist_status
);
endmodule
