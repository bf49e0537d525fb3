// March C- through the TAP on one wrapper of each kind, clean and with injection
`timescale 1ns/1ps
module tb_bist;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg tck = 1'b0;
  reg trst_n = 1'b0;
  reg tms = 1'b1;
  reg tdi = 1'b0;
  wire tdo;

  always #3.75 clk = ~clk;

  initial begin
    #11;
    forever #25 tck = ~tck;
  end

  wire        scan_mode;
  wire        bist_mode;
  wire [15:0] bist_ctrl;
  wire [31:0] bist_status;
  wire [14:0] bist_en;
  wire [14:0] bist_inj;
  wire [15:0] bist_cmd;
  wire [14:0] bist_fail;

  cdu_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_mode   (scan_mode),
    .bist_mode   (bist_mode),
    .bist_ctrl   (bist_ctrl),
    .bist_status (bist_status)
  );

  cdu_mbist u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .bist_mode   (bist_mode),
    .bist_ctrl   (bist_ctrl),
    .bist_status (bist_status),
    .bist_en     (bist_en),
    .bist_inj    (bist_inj),
    .bist_cmd    (bist_cmd),
    .bist_fail   (bist_fail)
  );

  // One register stage each way, as in every store
  reg [14:0] store_en;
  reg [14:0] store_inj;
  reg [15:0] store_cmd;
  reg [14:0] store_fail;
  wire       fail_1p;
  wire       fail_2p;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_en   <= 15'd0;
      store_inj  <= 15'd0;
      store_cmd  <= 16'd0;
      store_fail <= 15'd0;
    end else begin
      store_en   <= bist_en;
      store_inj  <= bist_inj;
      store_cmd  <= bist_cmd;
      store_fail <= {3'd0, fail_2p, 10'd0, fail_1p};
    end
  end

  assign bist_fail = store_fail;

  wire [63:0] rdata;
  wire [31:0] rd_data;

  cdu_sram_1p #(.MACRO_ID(4'd0)) u_tree0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .req       (1'b0),
    .we        (1'b0),
    .addr      (8'd0),
    .wdata     (64'd0),
    .rdata     (rdata),
    .bist_en   (store_en[0]),
    .bist_inj  (store_inj[0]),
    .bist_cmd  (store_cmd),
    .bist_fail (fail_1p)
  );

  cdu_sram_2p #(.MACRO_ID(4'd11)) u_caps0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .wr_req    (1'b0),
    .wr_addr   (8'd0),
    .wr_data   (32'd0),
    .rd_req    (1'b0),
    .rd_addr   (8'd0),
    .rd_data   (rd_data),
    .bist_en   (store_en[11]),
    .bist_inj  (store_inj[11]),
    .bist_cmd  (store_cmd),
    .bist_fail (fail_2p)
  );

  `include "jtag_tasks.vh"

  integer errors = 0;
  reg [2:0]  ir_out;
  reg [63:0] dr_out;

  // Access rule around BIST_EN edges, at the macro pins
  reg  en_1p_prev = 1'b0;
  reg  en_2p_prev = 1'b0;
  reg  access_1p_prev = 1'b0;
  reg  access_2p_prev = 1'b0;
  wire access_1p = u_tree0.u_macro.A_MEN | u_tree0.u_macro.A_BIST_MEN;
  wire access_2p = u_caps0.u_macro.A_MEN | u_caps0.u_macro.A_BIST_MEN |
                   u_caps0.u_macro.B_MEN | u_caps0.u_macro.B_BIST_MEN;

  always @(posedge clk) begin
    if (u_tree0.u_macro.A_BIST_EN !== en_1p_prev && (access_1p || access_1p_prev)) begin
      $display("BENCH FAIL 1P access next to a BIST_EN change at %0t", $time);
      errors = errors + 1;
    end
    if (u_caps0.u_macro.A_BIST_EN !== en_2p_prev && (access_2p || access_2p_prev)) begin
      $display("BENCH FAIL 2P access next to a BIST_EN change at %0t", $time);
      errors = errors + 1;
    end
    en_1p_prev     <= u_tree0.u_macro.A_BIST_EN;
    en_2p_prev     <= u_caps0.u_macro.A_BIST_EN;
    access_1p_prev <= access_1p;
    access_2p_prev <= access_2p;
  end

  // Run length and the last fail pulse against done
  integer cycle = 0;
  integer start_cycle = 0;
  integer done_cycle = 0;
  integer last_fail_cycle = -1;
  integer reads_1p = 0;
  integer reads_2p = 0;
  reg start_prev = 1'b0;
  reg done_prev = 1'b0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (bist_ctrl[0] && !start_prev) begin
      start_cycle = cycle;
      last_fail_cycle = -1;
      reads_1p = 0;
      reads_2p = 0;
    end
    if (bist_status[0] && !done_prev) begin
      done_cycle = cycle;
    end
    if (|bist_fail) begin
      last_fail_cycle = cycle;
    end
    if (u_tree0.u_macro.A_BIST_EN && u_tree0.u_macro.A_BIST_MEN && u_tree0.u_macro.A_BIST_REN) begin
      reads_1p = reads_1p + 1;
    end
    if (u_caps0.u_macro.B_BIST_MEN && u_caps0.u_macro.B_BIST_REN) begin
      reads_2p = reads_2p + 1;
    end
    start_prev <= bist_ctrl[0];
    done_prev  <= bist_status[0];
  end

  // One BIST run through the TAP, returning BIST_STATUS
  task bist_run;
    input  [15:0] ctrl;
    output [31:0] status;
    integer polls;
    begin
      jtag_ir(3'b100, ir_out);
      jtag_dr(16, 64'd0, dr_out);
      jtag_dr(16, {48'd0, ctrl}, dr_out);
      jtag_ir(3'b101, ir_out);
      polls = 0;
      dr_out = 64'd0;
      while (dr_out[0] !== 1'b1 && polls < 200) begin
        repeat (40) @(posedge tck);
        jtag_dr(32, 64'd0, dr_out);
        polls = polls + 1;
      end
      status = dr_out[31:0];
      if (polls >= 200) begin
        $display("BENCH FAIL BIST never finished");
        errors = errors + 1;
      end
    end
  endtask

  task expect_status;
    input [255:0] what;
    input [31:0]  status;
    input         passed;
    input [14:0]  fail_map;
    input [3:0]   macro;
    input         port;
    input [7:0]   addr;
    reg   [31:0]  wanted;
    begin
      wanted = {2'b00, addr, port, macro, fail_map, passed, 1'b1};
      if (status !== wanted) begin
        $display("BENCH FAIL %0s: status %h, expected %h", what, status, wanted);
        errors = errors + 1;
      end
      if (last_fail_cycle >= done_cycle) begin
        $display("BENCH FAIL %0s: fail pulse at cycle %0d, done at %0d", what,
                 last_fail_cycle - start_cycle, done_cycle - start_cycle);
        errors = errors + 1;
      end
    end
  endtask

  function [15:0] inject;
    input [3:0] macro;
    input       port;
    input [7:0] addr;
    inject = {1'b0, addr, port, macro, 1'b1, 1'b1};
  endfunction

  reg [31:0] status;

  initial begin
    #100;
    rst_n = 1'b1;
    trst_n = 1'b1;
    jtag_reset;
    jtag_ir(3'b011, ir_out);

    // Clean run
    bist_run(16'h0001, status);
    expect_status("clean run", status, 1'b1, 15'd0, 4'd0, 1'b0, 8'd0);
    if (reads_1p != 1280 || reads_2p != 1280) begin
      $display("BENCH FAIL reads per port: 1P %0d, 2P port B %0d, expected 1280", reads_1p, reads_2p);
      errors = errors + 1;
    end
    $display("FIGURE bist_cycles %0d", done_cycle - start_cycle);

    // Injected failures
    bist_run(inject(4'd0, 1'b0, 8'h5a), status);
    expect_status("tree bank 0 at 0x5a", status, 1'b0, 15'h0001, 4'd0, 1'b0, 8'h5a);
    bist_run(16'h2d6f, status);
    expect_status("capsule bank 0 port B at 0x5a", status, 1'b0, 15'h0800, 4'd11, 1'b1, 8'h5a);
    if (status !== 32'h16b6_2001) begin
      $display("BENCH FAIL status word %h, expected 16b62001", status);
      errors = errors + 1;
    end
    bist_run(inject(4'd11, 1'b1, 8'hff), status);
    expect_status("capsule bank 0 port B at 0xff", status, 1'b0, 15'h0800, 4'd11, 1'b1, 8'hff);
    bist_run(inject(4'd11, 1'b0, 8'h00), status);
    expect_status("capsule bank 0 port A at 0x00", status, 1'b0, 15'h0800, 4'd11, 1'b0, 8'h00);

    // Injection aimed at a port that the macro has not
    bist_run(inject(4'd0, 1'b1, 8'h10), status);
    expect_status("tree bank 0 port B", status, 1'b1, 15'd0, 4'd0, 1'b0, 8'd0);

    // A real cell fault, one bit stuck in capsule bank 0
    force u_caps0.u_macro.B_DOUT[7] = 1'b0;
    bist_run(16'h0001, status);
    release u_caps0.u_macro.B_DOUT[7];
    expect_status("stuck B_DOUT bit", status, 1'b0, 15'h0800, 4'd11, 1'b1, 8'h00);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
