module cdu_tree_store (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_mode,

  input  wire        rd_req,
  input  wire [2:0]  rd_body,
  input  wire [7:0]  rd_node,
  output wire [63:0] rd_data,

  input  wire        cfg_req,
  input  wire        cfg_we,
  input  wire [2:0]  cfg_body,
  input  wire [7:0]  cfg_node,
  input  wire [63:0] cfg_wdata,
  output wire [63:0] cfg_rdata,
  output wire        cfg_rvalid,

  input  wire [7:0]  bist_en,
  input  wire [7:0]  bist_inj,
  input  wire [15:0] bist_cmd,
  output wire [7:0]  bist_fail
);
endmodule
