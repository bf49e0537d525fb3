// Transform store BIST path: exactly one register stage in and one out, per macro
`timescale 1ns/1ps
module tb_xform_bist;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #3.75 clk = ~clk;

  reg  [2:0]  bist_en = 3'd0;
  reg  [2:0]  bist_inj = 3'd0;
  reg  [15:0] bist_cmd = 16'd0;
  wire [2:0]  bist_fail;
  wire        wr_ready;
  wire [63:0] rd_row0;
  wire [63:0] rd_row1;
  wire [63:0] rd_row2;

  cdu_xform_store dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (1'b0),
    .wr_req    (1'b0),
    .wr_ready  (wr_ready),
    .wr_addr   (8'd0),
    .wr_row0   (64'd0),
    .wr_row1   (64'd0),
    .wr_row2   (64'd0),
    .rd_req    (1'b0),
    .rd_addr   (8'd0),
    .rd_row0   (rd_row0),
    .rd_row1   (rd_row1),
    .rd_row2   (rd_row2),
    .bist_en   (bist_en),
    .bist_inj  (bist_inj),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail)
  );

  // Reference collars, driven one cycle later, and their fail delayed by one
  reg  [2:0]  late_en = 3'd0;
  reg  [2:0]  late_inj = 3'd0;
  reg  [15:0] late_cmd = 16'd0;
  wire [2:0]  reference_fail;
  reg  [2:0]  reference_late = 3'd0;
  wire [63:0] unused_rdata [0:2];

  genvar m;
  generate
    for (m = 0; m < 3; m = m + 1) begin : g_reference
      cdu_sram_1p #(.MACRO_ID(4'd8 + m)) u_reference (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (1'b0),
        .req       (1'b0),
        .we        (1'b0),
        .addr      (8'd0),
        .wdata     (64'd0),
        .rdata     (unused_rdata[m]),
        .bist_en   (late_en[m]),
        .bist_inj  (late_inj[m]),
        .bist_cmd  (late_cmd),
        .bist_fail (reference_fail[m])
      );
    end
  endgenerate

  reg [31:0] random_state = 32'd99;
  integer cycle = 0;
  integer errors = 0;
  integer fails = 0;

  always @(posedge clk) begin
    late_en <= bist_en;
    late_inj <= bist_inj;
    late_cmd <= bist_cmd;
    reference_late <= reference_fail;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      cycle = cycle + 1;
      if (bist_fail !== reference_late) begin
        if (errors < 10) begin
          $display("cycle %0d: bist_fail %b, reference %b", cycle, bist_fail, reference_late);
        end
        errors = errors + 1;
      end
      if (bist_fail != 3'd0) begin
        fails = fails + 1;
      end
      random_state = random_state * 32'd1664525 + 32'd1013904223;
      bist_en <= random_state[31:29] | 3'b001;
      bist_inj <= random_state[28:26] & {3{random_state[25]}};
      bist_cmd <= {3'd0, random_state[24], 1'b0, random_state[23], random_state[22], 1'b1, 4'd0, random_state[21:18]};
    end
  end

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (600) @(posedge clk);
    $display("tb_xform_bist: %0d cycles, %0d with a fail, %0d errors", cycle, fails, errors);
    if (errors == 0 && fails > 20) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
