module cdu_sram_1p #(
  parameter [3:0] MACRO_ID = 4'd0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,

  input  wire        req,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata,

  input  wire        bist_en,
  input  wire        bist_inj,
  input  wire [15:0] bist_cmd,
  output wire        bist_fail
);
endmodule
