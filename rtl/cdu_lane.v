module cdu_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         load,
  input  wire [73:0]  sphere,
  output wire         idle,

  input  wire         cap_valid,
  input  wire [6:0]   cap_index,
  input  wire [127:0] cap_record,
  input  wire [7:0]   cap_count,

  input  wire [9:0]   stop_margin,
  input  wire [9:0]   slow_margin,

  output wire         verdict_valid,
  output wire [46:0]  verdict
);
endmodule
