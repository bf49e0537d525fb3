// Sphere tree banks T0 to T7, one per body, with the configuration window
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
  output wire        cfg_done,

  input  wire [7:0]  bist_en,
  input  wire [7:0]  bist_inj,
  input  wire [15:0] bist_cmd,
  output wire [7:0]  bist_fail
);

  // BIST stages
  reg  [7:0]  bist_en_q;
  reg  [7:0]  bist_inj_q;
  reg  [15:0] bist_cmd_q;
  reg  [7:0]  bist_fail_q;
  wire [7:0]  bank_fail;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q   <= 8'd0;
      bist_inj_q  <= 8'd0;
      bist_cmd_q  <= 16'd0;
      bist_fail_q <= 8'd0;
    end else begin
      bist_en_q   <= bist_en;
      bist_inj_q  <= bist_inj;
      bist_cmd_q  <= bist_cmd;
      bist_fail_q <= bank_fail;
    end
  end

  // Bank select. The window is only used while traversal is idle, and a
  // traversal read wins if both ever meet.
  wire       access     = rd_req | cfg_req;
  wire       write      = ~rd_req & cfg_req & cfg_we;
  wire       cfg_access = ~rd_req & cfg_req;
  wire [2:0] body   = rd_req ? rd_body : cfg_body;
  wire [7:0] node   = rd_req ? rd_node : cfg_node;

  // Banks
  wire [63:0] bank_rdata [0:7];

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      localparam [3:0] ID = bank;

      cdu_sram_1p #(
        .MACRO_ID (ID)
      ) u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .req       (access & (body == bank)),
        .we        (write),
        .addr      (node),
        .wdata     (cfg_wdata),
        .rdata     (bank_rdata[bank]),
        .bist_en   (bist_en_q[bank]),
        .bist_inj  (bist_inj_q[bank]),
        .bist_cmd  (bist_cmd_q),
        .bist_fail (bank_fail[bank])
      );
    end
  endgenerate

  // Return path: three cycles in the wrapper, then the bank mux and a
  // register. A window write follows a read's timing to cfg_done, by which
  // time the macro has held the word for two cycles.
  reg [2:0]  body_d1;
  reg [2:0]  body_d2;
  reg [2:0]  body_d3;
  reg        cfg_d1;
  reg        cfg_d2;
  reg        cfg_d3;
  reg [63:0] data_q;
  reg        cfg_done_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      body_d1      <= 3'd0;
      body_d2      <= 3'd0;
      body_d3      <= 3'd0;
      cfg_d1       <= 1'b0;
      cfg_d2       <= 1'b0;
      cfg_d3       <= 1'b0;
      data_q       <= 64'd0;
      cfg_done_q   <= 1'b0;
    end else begin
      body_d1      <= body;
      body_d2      <= body_d1;
      body_d3      <= body_d2;
      cfg_d1       <= cfg_access;
      cfg_d2       <= cfg_d1;
      cfg_d3       <= cfg_d2;
      data_q       <= bank_rdata[body_d3];
      cfg_done_q   <= cfg_d3;
    end
  end

  // Outputs
  assign rd_data    = data_q;
  assign cfg_rdata  = data_q;
  assign cfg_done   = cfg_done_q;
  assign bist_fail  = bist_fail_q;

endmodule
