// Transform rows X0 to X2, one 256x64 macro per row of the 3x4 transforms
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

  // Port arbitration
  wire       access = rd_req | wr_req;
  wire       write  = wr_req & ~rd_req;
  wire [7:0] addr   = rd_req ? rd_addr : wr_addr;

  assign wr_ready = ~rd_req;

  // BIST stages
  reg [2:0]  bist_en_q;
  reg [2:0]  bist_inj_q;
  reg [15:0] bist_cmd_q;
  reg [2:0]  bist_fail_q;
  wire [2:0] macro_fail;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q   <= 3'd0;
      bist_inj_q  <= 3'd0;
      bist_cmd_q  <= 16'd0;
      bist_fail_q <= 3'd0;
    end else begin
      bist_en_q   <= bist_en;
      bist_inj_q  <= bist_inj;
      bist_cmd_q  <= bist_cmd;
      bist_fail_q <= macro_fail;
    end
  end

  assign bist_fail = bist_fail_q;

  // Macros
  wire [63:0] rdata0;
  wire [63:0] rdata1;
  wire [63:0] rdata2;

  cdu_sram_1p #(
    .MACRO_ID (4'd8)
  ) u_x0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .req       (access),
    .we        (write),
    .addr      (addr),
    .wdata     (wr_row0),
    .rdata     (rdata0),
    .bist_en   (bist_en_q[0]),
    .bist_inj  (bist_inj_q[0]),
    .bist_cmd  (bist_cmd_q),
    .bist_fail (macro_fail[0])
  );

  cdu_sram_1p #(
    .MACRO_ID (4'd9)
  ) u_x1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .req       (access),
    .we        (write),
    .addr      (addr),
    .wdata     (wr_row1),
    .rdata     (rdata1),
    .bist_en   (bist_en_q[1]),
    .bist_inj  (bist_inj_q[1]),
    .bist_cmd  (bist_cmd_q),
    .bist_fail (macro_fail[1])
  );

  cdu_sram_1p #(
    .MACRO_ID (4'd10)
  ) u_x2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .req       (access),
    .we        (write),
    .addr      (addr),
    .wdata     (wr_row2),
    .rdata     (rdata2),
    .bist_en   (bist_en_q[2]),
    .bist_inj  (bist_inj_q[2]),
    .bist_cmd  (bist_cmd_q),
    .bist_fail (macro_fail[2])
  );

  // Read register
  reg [63:0] row0_q;
  reg [63:0] row1_q;
  reg [63:0] row2_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row0_q <= 64'd0;
      row1_q <= 64'd0;
      row2_q <= 64'd0;
    end else begin
      row0_q <= rdata0;
      row1_q <= rdata1;
      row2_q <= rdata2;
    end
  end

  assign rd_row0 = row0_q;
  assign rd_row1 = row1_q;
  assign rd_row2 = row2_q;

endmodule
