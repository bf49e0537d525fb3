module cdu_apb (
  input  wire        pclk,
  input  wire        prst_n,

  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  output wire        xreq,
  output wire        xwrite,
  output wire [11:0] xaddr,
  output wire [31:0] xwdata,
  input  wire        xack,
  input  wire [31:0] xrdata,
  input  wire        xerr,
  input  wire        clk_alive
);
endmodule
