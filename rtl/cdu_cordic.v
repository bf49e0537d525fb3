module cdu_cordic (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [17:0] angle,
  output wire        out_valid,
  output wire [15:0] cos_out,
  output wire [15:0] sin_out
);
endmodule
