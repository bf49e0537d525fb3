// Two-port 256x32 SRAM wrapper with its BIST collar.
// Port A writes and port B reads, each from flops placed beside the macro, and
// B_DOUT goes straight into the rd_data flops, so a read issued in cycle t is on
// rd_data in cycle t+3. In BIST either port runs the march, chosen by the port
// bit of bist_cmd, and the collar checks each read against the background.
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

  // Functional port registers
  reg        a_men;
  reg [7:0]  a_addr;
  reg [31:0] a_din;
  reg        b_men;
  reg [7:0]  b_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men  <= 1'b0;
      a_addr <= 8'd0;
      a_din  <= 32'd0;
      b_men  <= 1'b0;
      b_addr <= 8'd0;
    end else begin
      a_men  <= wr_req;
      a_addr <= wr_addr;
      a_din  <= wr_data;
      b_men  <= rd_req;
      b_addr <= rd_addr;
    end
  end

  // BIST port registers
  wire bist_access = bist_en & bist_cmd[8];
  wire bist_read   = bist_access & ~bist_cmd[9];

  reg       bist_en_q;
  reg       a_bist_men;
  reg       b_bist_men;
  reg       bist_wen;
  reg       bist_ren;
  reg [7:0] bist_addr;
  reg       bist_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q  <= 1'b0;
      a_bist_men <= 1'b0;
      b_bist_men <= 1'b0;
      bist_wen   <= 1'b0;
      bist_ren   <= 1'b0;
      bist_addr  <= 8'd0;
      bist_data  <= 1'b0;
    end else begin
      bist_en_q  <= bist_en;
      a_bist_men <= bist_access & ~bist_cmd[11];
      b_bist_men <= bist_access & bist_cmd[11];
      bist_wen   <= bist_cmd[9];
      bist_ren   <= ~bist_cmd[9];
      bist_addr  <= bist_cmd[7:0];
      bist_data  <= bist_cmd[10];
    end
  end

  // Scan shift and capture leave arbitrary values in the enable flops, so the
  // enables are gated after the flops to keep the macro idle in scan test.
  wire a_men_pin      = a_men & ~scan_mode;
  wire b_men_pin      = b_men & ~scan_mode;
  wire a_bist_men_pin = a_bist_men & ~scan_mode;
  wire b_bist_men_pin = b_bist_men & ~scan_mode;

  // Macro
  wire [31:0] a_dout;
  wire [31:0] b_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men_pin),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_q),
    .A_BIST_MEN  (a_bist_men_pin),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_data}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men_pin),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_q),
    .B_BIST_MEN  (b_bist_men_pin),
    .B_BIST_WEN  (bist_wen),
    .B_BIST_REN  (bist_ren),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{bist_data}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Read data capture, port A only for BIST
  reg [31:0] a_dout_q;
  reg [31:0] b_dout_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_dout_q <= 32'd0;
      b_dout_q <= 32'd0;
    end else begin
      a_dout_q <= a_dout;
      b_dout_q <= b_dout;
    end
  end

  assign rd_data = b_dout_q;

  // Compare pipeline
  reg check_issue;
  reg expect_issue;
  reg check_access;
  reg expect_access;
  reg port_issue;
  reg port_access;
  reg check_dout;
  reg expect_dout;
  reg port_dout;
  reg fail_q;

  wire [31:0] bist_dout = port_dout ? b_dout_q : a_dout_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issue   <= 1'b0;
      expect_issue  <= 1'b0;
      check_access  <= 1'b0;
      expect_access <= 1'b0;
      port_issue    <= 1'b0;
      port_access   <= 1'b0;
      check_dout    <= 1'b0;
      expect_dout   <= 1'b0;
      port_dout     <= 1'b0;
      fail_q        <= 1'b0;
    end else begin
      check_issue   <= bist_read;
      expect_issue  <= bist_cmd[10] ^ (bist_inj & bist_cmd[12]);
      port_issue    <= bist_cmd[11];
      check_access  <= check_issue;
      expect_access <= expect_issue;
      check_dout    <= check_access;
      expect_dout   <= expect_access;
      port_access   <= port_issue;
      port_dout     <= port_access;
      fail_q        <= check_dout & (|(bist_dout ^ {32{expect_dout}}));
    end
  end

  assign bist_fail = fail_q;

endmodule
