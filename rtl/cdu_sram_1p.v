// Single-port 256x64 SRAM wrapper with its BIST collar.
// Every macro input comes from a flop placed beside the macro and every DOUT
// bit goes straight into a flop, so a read issued in cycle t is on rdata in
// cycle t+3. In BIST the collar drives the macro's BIST port from bist_cmd and
// checks each read against the expected background, with bist_fail registered.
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

  // Functional port registers
  reg        a_men;
  reg        a_wen;
  reg        a_ren;
  reg [7:0]  a_addr;
  reg [63:0] a_din;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men  <= 1'b0;
      a_wen  <= 1'b0;
      a_ren  <= 1'b0;
      a_addr <= 8'd0;
      a_din  <= 64'd0;
    end else begin
      a_men  <= req;
      a_wen  <= we;
      a_ren  <= ~we;
      a_addr <= addr;
      a_din  <= wdata;
    end
  end

  // BIST port registers
  wire bist_access = bist_en & bist_cmd[8] & ~bist_cmd[11];
  wire bist_read   = bist_access & ~bist_cmd[9];

  reg       a_bist_en;
  reg       a_bist_men;
  reg       a_bist_wen;
  reg       a_bist_ren;
  reg [7:0] a_bist_addr;
  reg       a_bist_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_bist_en   <= 1'b0;
      a_bist_men  <= 1'b0;
      a_bist_wen  <= 1'b0;
      a_bist_ren  <= 1'b0;
      a_bist_addr <= 8'd0;
      a_bist_data <= 1'b0;
    end else begin
      a_bist_en   <= bist_en;
      a_bist_men  <= bist_access;
      a_bist_wen  <= bist_cmd[9];
      a_bist_ren  <= ~bist_cmd[9];
      a_bist_addr <= bist_cmd[7:0];
      a_bist_data <= bist_cmd[10];
    end
  end

  // Scan shift and capture leave arbitrary values in the enable flops, so the
  // enables are gated after the flops to keep the macro idle in scan test.
  wire a_men_pin      = a_men & ~scan_mode;
  wire a_bist_men_pin = a_bist_men & ~scan_mode;

  // Macro
  wire [63:0] a_dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_pin),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (a_bist_en),
    .A_BIST_MEN  (a_bist_men_pin),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  ({64{a_bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read data capture
  reg [63:0] dout_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= 64'd0;
    end else begin
      dout_q <= a_dout;
    end
  end

  assign rdata = dout_q;

  // Compare pipeline
  reg check_issue;
  reg expect_issue;
  reg check_access;
  reg expect_access;
  reg check_dout;
  reg expect_dout;
  reg fail_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issue   <= 1'b0;
      expect_issue  <= 1'b0;
      check_access  <= 1'b0;
      expect_access <= 1'b0;
      check_dout    <= 1'b0;
      expect_dout   <= 1'b0;
      fail_q        <= 1'b0;
    end else begin
      check_issue   <= bist_read;
      expect_issue  <= bist_cmd[10] ^ (bist_inj & bist_cmd[12]);
      check_access  <= check_issue;
      expect_access <= expect_issue;
      check_dout    <= check_access;
      expect_dout   <= expect_access;
      fail_q        <= check_dout & (|(dout_q ^ {64{expect_dout}}));
    end
  end

  assign bist_fail = fail_q;

endmodule
