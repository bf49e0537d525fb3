module cdu_xform_store (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,

  input  wire        wr_req,
  output wire        wr_ready,
  input  wire [7:0]  wr_addr,
  input  wire [63:0] wr_row0,
  input  wire [63:0] wr_row1,
  input  wire [63:0] wr_row2,

  input  wire        rd_req,
  input  wire [7:0]  rd_addr,
  output wire [63:0] rd_row0,
  output wire [63:0] rd_row1,
  output wire [63:0] rd_row2,

  input  wire [2:0]  bist_en,
  input  wire [2:0]  bist_inj,
  input  wire [15:0] bist_cmd,
  output wire [2:0]  bist_fail
);
endmodule
