// Memory BIST of a tayra_cdu netlist, run and read back through the TAP only
`timescale 1ns/1ps

module bist_tap_tb;

  localparam PERIOD = 7.5;
  localparam TCK_PERIOD = 50.0;
  localparam POLL_LIMIT = 400;

  localparam [2:0] BIST_MODE = 3'b011;
  localparam [2:0] BIST_CTRL = 3'b100;
  localparam [2:0] BIST_STATUS = 3'b101;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b0;
  reg          presetn = 1'b0;
  reg          tck = 1'b0;
  reg          tms = 1'b1;
  reg          tdi = 1'b0;
  reg          trst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'b0;

  `include "test_dut.svh"

  always #(PERIOD / 2) clk = ~clk;
  always #10.0 pclk = ~pclk;

  initial begin
    if ($test$plusargs("progress")) begin
      forever begin
        #(10000.0);
        $display("at %0.1f us", $realtime / 1000.0);
      end
    end
  end

  // JTAG
  // tms and tdi change on the falling edge of tck, and tdo is read just
  // before the rising edge.
  task tck_cycle(input bit mode_select, input bit data_in, output bit data_out);
    tms = mode_select;
    tdi = data_in;
    #(TCK_PERIOD / 2);
    data_out = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  // From Run-Test/Idle to Run-Test/Idle, bit 0 first
  task shift_register(input bit instruction, input int length, input bit [31:0] value,
                      output bit [31:0] captured);
    bit seen;

    captured = 32'b0;
    tck_cycle(1'b1, 1'b0, seen);
    if (instruction) begin
      tck_cycle(1'b1, 1'b0, seen);
    end
    tck_cycle(1'b0, 1'b0, seen);
    tck_cycle(1'b0, 1'b0, seen);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, value[i], seen);
      captured[i] = seen;
    end
    tck_cycle(1'b1, 1'b0, seen);
    tck_cycle(1'b0, 1'b0, seen);
  endtask

  task load_instruction(input bit [2:0] code);
    bit [31:0] ignored;
    shift_register(1'b1, 3, {29'b0, code}, ignored);
  endtask

  initial begin
    bit inject;
    int macro;
    int port;
    int address;
    bit [15:0] start_word;
    bit [31:0] expected;
    bit [31:0] status;
    bit [31:0] ignored;
    bit seen;
    realtime started;
    int polls;

    inject = $test$plusargs("inject");
    if (!$value$plusargs("macro=%d", macro)) macro = 0;
    if (!$value$plusargs("port=%d", port)) port = 0;
    if (!$value$plusargs("address=%d", address)) address = 0;
    if (macro < 0 || macro > 14 || port < 0 || port > 1 || address < 0 || address > 255) begin
      $display("ERROR injection at macro %0d, port %0d, address %0d is out of range", macro, port, address);
      $display("BIST TAP FAIL");
      $finish;
    end
    start_word = {1'b0, address[7:0], port[0], macro[3:0], inject, 1'b1};

    // Expected status
    // A port B injection at a single-port macro never matches, so that run passes.
    if (inject && (macro >= 11 || port == 0)) begin
      expected = {2'b00, address[7:0], port[0], macro[3:0], 15'b0, 1'b0, 1'b1};
      expected[2 + macro] = 1'b1;
    end else begin
      expected = 32'h0000_0003;
    end

    // Resets
    #(20 * PERIOD);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(3 * TCK_PERIOD);
    trst_n = 1'b1;
    repeat (5) tck_cycle(1'b1, 1'b0, seen);
    tck_cycle(1'b0, 1'b0, seen);

    // Run
    load_instruction(BIST_MODE);
    load_instruction(BIST_CTRL);
    shift_register(1'b0, 16, 32'h0, ignored);
    shift_register(1'b0, 16, {16'b0, start_word}, ignored);
    started = $realtime;
    load_instruction(BIST_STATUS);
    status = 32'b0;
    polls = 0;
    while (status[0] !== 1'b1 && polls < POLL_LIMIT) begin
      #(20000.0);
      shift_register(1'b0, 32, 32'h0, status);
      polls++;
    end

    // Result
    // The tester line is the status word as shifted out, for the defect locator.
    $display("BIST_CTRL 0x%04h, BIST_STATUS 0x%08h after %0.1f us, expected 0x%08h",
      start_word, status, ($realtime - started) / 1000.0, expected);
    $display("TESTER bist %08h", status);
    if (status === expected) begin
      $display("BIST TAP PASS");
    end else begin
      $display("BIST TAP FAIL");
    end
    $finish;
  end

endmodule
