// Wrapper read latency and scan-mode blocking, with the kit's SRAM models
`timescale 1ns/1ps
module tb_sram;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_mode = 1'b0;
  always #3.75 clk = ~clk;

  reg        req = 1'b0;
  reg        we = 1'b0;
  reg [7:0]  addr = 8'd0;
  reg [63:0] wdata = 64'd0;
  wire [63:0] rdata;

  reg        wr_req = 1'b0;
  reg [7:0]  wr_addr = 8'd0;
  reg [31:0] wr_data = 32'd0;
  reg        rd_req = 1'b0;
  reg [7:0]  rd_addr = 8'd0;
  wire [31:0] rd_data;

  wire fail_1p;
  wire fail_2p;
  integer errors = 0;
  integer i;

  cdu_sram_1p #(.MACRO_ID(4'd0)) u_1p (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .req       (req),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .rdata     (rdata),
    .bist_en   (1'b0),
    .bist_inj  (1'b0),
    .bist_cmd  (16'd0),
    .bist_fail (fail_1p)
  );

  cdu_sram_2p #(.MACRO_ID(4'd11)) u_2p (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .wr_req    (wr_req),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .rd_req    (rd_req),
    .rd_addr   (rd_addr),
    .rd_data   (rd_data),
    .bist_en   (1'b0),
    .bist_inj  (1'b0),
    .bist_cmd  (16'd0),
    .bist_fail (fail_2p)
  );

  function [63:0] pattern64;
    input [7:0] a;
    pattern64 = {a, ~a, a ^ 8'h5a, a + 8'd3, ~a ^ 8'h33, a, a + 8'd77, ~a};
  endfunction

  function [31:0] pattern32;
    input [7:0] a;
    pattern32 = {~a, a ^ 8'hc3, a + 8'd19, a};
  endfunction

  // Drive one request in the cycle after the next rising edge
  task write_both;
    input [7:0] a;
    begin
      @(negedge clk);
      req = 1'b1;
      we = 1'b1;
      addr = a;
      wdata = pattern64(a);
      wr_req = 1'b1;
      wr_addr = a;
      wr_data = pattern32(a);
      @(negedge clk);
      req = 1'b0;
      we = 1'b0;
      wr_req = 1'b0;
    end
  endtask

  // Issue a read in cycle t and check rdata in cycle t+3 exactly
  task read_both;
    input [7:0]  a;
    input [63:0] expect64;
    input [31:0] expect32;
    begin
      @(negedge clk);
      req = 1'b1;
      we = 1'b0;
      addr = a;
      rd_req = 1'b1;
      rd_addr = a;
      @(negedge clk);
      req = 1'b0;
      rd_req = 1'b0;
      addr = a + 8'd1;
      rd_addr = a + 8'd1;
      @(negedge clk);
      if (rdata === expect64 || rd_data === expect32) begin
        $display("BENCH FAIL read data early at cycle t+2, address %0d", a);
        errors = errors + 1;
      end
      @(negedge clk);
      if (rdata !== expect64 || rd_data !== expect32) begin
        $display("BENCH FAIL address %0d: 1P %h (expected %h), 2P %h (expected %h)",
                 a, rdata, expect64, rd_data, expect32);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Write and read back
    for (i = 0; i < 8; i = i + 1) begin
      write_both(i * 37);
    end
    for (i = 0; i < 8; i = i + 1) begin
      read_both(i * 37, pattern64(i * 37), pattern32(i * 37));
    end

    // Scan mode blocks every access
    scan_mode = 1'b1;
    @(negedge clk);
    req = 1'b1;
    we = 1'b1;
    addr = 8'd37;
    wdata = 64'd0;
    wr_req = 1'b1;
    wr_addr = 8'd37;
    wr_data = 32'd0;
    @(negedge clk);
    req = 1'b0;
    we = 1'b0;
    wr_req = 1'b0;
    repeat (2) @(negedge clk);
    scan_mode = 1'b0;
    read_both(8'd37, pattern64(8'd37), pattern32(8'd37));

    if (fail_1p !== 1'b0 || fail_2p !== 1'b0) begin
      $display("BENCH FAIL bist_fail set outside BIST");
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
