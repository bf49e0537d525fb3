// TAP: IDCODE after reset, BYPASS, mode register and BIST_CTRL read-back
`timescale 1ns/1ps
module tb_tap;

  reg  tck = 1'b0;
  reg  trst_n = 1'b0;
  reg  tms = 1'b1;
  reg  tdi = 1'b0;
  wire tdo;
  wire scan_mode;
  wire bist_mode;
  wire [15:0] bist_ctrl;
  reg  [31:0] bist_status = 32'd0;

  always #25 tck = ~tck;

  cdu_tap dut (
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

  `include "jtag_tasks.vh"

  localparam [31:0] IDCODE_VALUE = 32'h1CD01001;

  integer errors = 0;
  reg [2:0]  ir_out;
  reg [63:0] dr_out;
  reg        tdo_seen;

  task expect_value;
    input [255:0] what;
    input [63:0]  seen;
    input [63:0]  wanted;
    begin
      if (seen !== wanted) begin
        $display("BENCH FAIL %0s: read %h, expected %h", what, seen, wanted);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    #120 trst_n = 1'b1;
    jtag_reset;

    // IDCODE is selected by reset
    jtag_dr(32, 64'd0, dr_out);
    expect_value("IDCODE after reset", dr_out, {32'd0, IDCODE_VALUE});

    // IR capture pattern
    jtag_ir(3'b111, ir_out);
    expect_value("IR capture", {61'd0, ir_out}, 64'd1);

    // BYPASS delays TDI by one bit
    jtag_dr(9, 64'h0ab, dr_out);
    expect_value("BYPASS", dr_out, 64'h156);

    // Scan mode register
    jtag_ir(3'b010, ir_out);
    expect_value("scan_mode after SCAN_MODE", {63'd0, scan_mode}, 64'd1);
    expect_value("bist_mode after SCAN_MODE", {63'd0, bist_mode}, 64'd0);
    jtag_ir(3'b111, ir_out);
    expect_value("scan_mode kept by BYPASS", {63'd0, scan_mode}, 64'd1);

    // BIST mode and control register
    jtag_ir(3'b011, ir_out);
    expect_value("scan_mode after BIST_MODE", {63'd0, scan_mode}, 64'd0);
    expect_value("bist_mode after BIST_MODE", {63'd0, bist_mode}, 64'd1);
    jtag_ir(3'b100, ir_out);
    jtag_dr(16, 64'h2d6b, dr_out);
    expect_value("bist_ctrl after update", {48'd0, bist_ctrl}, 64'h2d6b);
    jtag_dr(16, 64'h0000, dr_out);
    expect_value("BIST_CTRL capture", dr_out, 64'h2d6b);
    expect_value("bist_mode kept by BIST_CTRL", {63'd0, bist_mode}, 64'd1);

    // BIST_STATUS reads zero until done, then the whole word
    bist_status = 32'h1234_5670;
    jtag_ir(3'b101, ir_out);
    jtag_dr(32, 64'd0, dr_out);
    expect_value("BIST_STATUS before done", dr_out, 64'd0);
    bist_status = 32'h1234_5671;
    jtag_dr(32, 64'd0, dr_out);
    expect_value("BIST_STATUS on the third edge after done", dr_out, 64'd0);

    // The TAP shows its copy of the fields from the seventh edge after done
    bist_status = 32'h1234_5670;
    repeat (8) jtag_clock(1'b0, 1'b0, tdo_seen);
    bist_status = 32'h1234_5671;
    repeat (6) jtag_clock(1'b0, 1'b0, tdo_seen);
    jtag_dr(32, 64'd0, dr_out);
    expect_value("BIST_STATUS after done", dr_out, 64'h1234_5671);

    // Test-Logic-Reset clears the modes and selects IDCODE
    jtag_reset;
    expect_value("bist_mode after reset", {63'd0, bist_mode}, 64'd0);
    expect_value("bist_ctrl after reset", {48'd0, bist_ctrl}, 64'd0);
    jtag_dr(32, 64'd0, dr_out);
    expect_value("IDCODE after Test-Logic-Reset", dr_out, {32'd0, IDCODE_VALUE});

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
