module cdu_result (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        load,
  input  wire [31:0] word,
  output wire        res_free,
  output wire        res_valid,
  input  wire        res_ready,
  output wire [31:0] res_data
);
endmodule
