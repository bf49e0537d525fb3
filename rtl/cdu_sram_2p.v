module cdu_sram_2p #(
  parameter [3:0] MACRO_ID = 4'd11
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,

  input  wire        wr_req,
  input  wire [7:0]  wr_addr,
  input  wire [31:0] wr_data,

  input  wire        rd_req,
  input  wire [7:0]  rd_addr,
  output wire [31:0] rd_data,

  input  wire        bist_en,
  input  wire        bist_inj,
  input  wire [15:0] bist_cmd,
  output wire        bist_fail
);
endmodule
