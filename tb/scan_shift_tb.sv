// Scan shift and capture through all eight chains of the tayra_cdu netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam PERIOD = 20.0;
  localparam TCK_PERIOD = 50.0;
  localparam MAX_PATTERN_BITS = 1024;

  reg          clk = 1'b0;
  reg          pclk = 1'b0;
  reg          rst_n = 1'b1;
  reg          presetn = 1'b1;
  reg          tck = 1'b0;
  reg          tms = 1'b1;
  reg          tdi = 1'b0;
  reg          trst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'b0;
  `include "test_dut.svh"

  // JTAG
  // tms and tdi change on the falling edge, and the TAP takes them on the
  // rising edge.
  task tck_cycle(input bit mode_select, input bit data_in);
    tms = mode_select;
    tdi = data_in;
    #(TCK_PERIOD / 2) tck = 1'b1;
    #(TCK_PERIOD / 2) tck = 1'b0;
  endtask

  task load_scan_mode;
    trst_n = 1'b0;
    #(3 * TCK_PERIOD) trst_n = 1'b1;
    // Two edges for the tck reset synchronizer, then more to stay in Test-Logic-Reset
    repeat (5) tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);  // Run-Test/Idle
    tck_cycle(1'b1, 1'b0);  // Select-DR-Scan
    tck_cycle(1'b1, 1'b0);  // Select-IR-Scan
    tck_cycle(1'b0, 1'b0);  // Capture-IR
    tck_cycle(1'b0, 1'b0);  // Shift-IR
    // SCAN_MODE is 010, shifted in from bit 0
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b1);
    tck_cycle(1'b1, 1'b0);  // last bit, to Exit1-IR
    tck_cycle(1'b1, 1'b0);  // Update-IR
    tck_cycle(1'b0, 1'b0);  // Run-Test/Idle
    repeat (2) tck_cycle(1'b0, 1'b0);
  endtask

  // Tester side
  // A reset in scan mode clears every scan flop, so the unload that follows
  // reads zeros until the shifted pattern arrives. Shift n is the bit read
  // after n clocks: the content of flop L-1-n of a chain of length L.
  task reset_core;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(2.5 * PERIOD);
    rst_n = 1'b1;
    presetn = 1'b1;
    #(PERIOD);
  endtask

  task clock_pulse;
    #(PERIOD / 4);
    clk = 1'b1;
    pclk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    pclk = 1'b0;
    #(PERIOD / 4);
  endtask

`ifdef FAULTS
  `include "scan_faults.vh"
`endif

  // Chains and patterns
  int length [CHAINS];
  int pattern_bits;
  int seed;
  int first_seed;
  int fault;
  bit pattern [CHAINS][MAX_PATTERN_BITS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int stuck [CHAINS];
  int last_good [CHAINS][2];
  string capture_bits [CHAINS];

  initial begin
    int longest;
    int cycles;
    int failed;
    int stuck_high;
    string expect_file;
    string dump_file;
    int file;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    first_seed = seed;
    if (!$value$plusargs("fault=%d", fault)) begin
      fault = 0;
    end
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) begin
      pattern_bits = 128;
    end
    if (pattern_bits < 8 || pattern_bits > MAX_PATTERN_BITS) begin
      $display("ERROR pattern_bits must lie between 8 and %0d", MAX_PATTERN_BITS);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("ERROR no length for chain %0d (+length%0d=N)", chain, chain);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[chain] = value;
      longest = (value > longest) ? value : longest;
    end

    // 0011 0101, then random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        if (bit_index < 8) begin
          pattern[chain][bit_index] = (8'b1010_1100 >> bit_index) & 1'b1;
        end else begin
          pattern[chain][bit_index] = $random(seed) & 1;
        end
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      stuck[chain] = -1;
      last_good[chain][0] = -1;
      last_good[chain][1] = -1;
    end

    // Test mode
    // The resets stay inactive while the chains shift. With SCAN_MODE loaded,
    // they reach the flops straight from the pins, so the shifted reset
    // synchronizers cannot reset the core.
    load_scan_mode();
`ifdef FAULTS
    if (fault > FAULT_COUNT) begin
      $display("ERROR fault %0d of %0d", fault, FAULT_COUNT);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    if (fault > 0) begin
      inject_fault(fault);
      $display("fault %0d injected", fault);
    end
`endif
    reset_core();
    scan_en = 1'b1;
    #(PERIOD);

    // Shift
    // Bit n enters before clock n and leaves a chain of length L after clock
    // n + L - 1. clk and pclk are pulsed together, and scan_out is read
    // before the first clock and after each one.
    cycles = longest + pattern_bits - 1;
    for (int shift = 0; shift <= cycles; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit expected;
        bit_index = shift - length[chain];
        if (bit_index < pattern_bits) begin
          expected = (bit_index < 0) ? 1'b0 : pattern[chain][bit_index];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = shift;
              stuck[chain] = scan_out[chain];
            end else if (scan_out[chain] !== stuck[chain]) begin
              stuck[chain] = 2;
            end
          end else if (first_mismatch[chain] < 0) begin
            last_good[chain][expected] = shift;
          end else if (scan_out[chain] !== stuck[chain]) begin
            stuck[chain] = 2;
          end
        end
      end
      if (shift < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in[chain] = (shift < pattern_bits) ? pattern[chain][shift] : ($random(seed) & 1);
        end
        clock_pulse();
      end
    end

    // Results
    failed = 0;
    stuck_high = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d: length %0d, %0d of %0d bits out as expected, PASS",
          chain, length[chain], compared[chain], compared[chain]);
      end else begin
        failed++;
        $display("chain %0d: length %0d, %0d of %0d bits wrong, first at shift %0d, FAIL",
          chain, length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
        if (stuck[chain] == 1) begin
          stuck_high++;
          // Every flop was cleared, so only a break can show a 1 before the
          // pattern arrives, and the first one locates it.
          if (last_good[chain][0] == first_mismatch[chain] - 1) begin
            $display("TESTER chain %0d stuck 1 first %0d", chain, first_mismatch[chain]);
          end else begin
            $display("TESTER chain %0d stuck 1 first %0d good %0d", chain, first_mismatch[chain], last_good[chain][0]);
          end
        end else if (stuck[chain] != 0) begin
          $display("chain %0d does not read stuck, so the shift test cannot locate a break", chain);
        end
      end
    end
    $display("%0d shift cycles, %0d pattern bits per chain, seed %0d", cycles, pattern_bits, first_seed);

    // Capture
    // One clock with scan_en low after a reset, then an unload. A chain that
    // reads stuck at 0 holds 0 at its break in both the good and the faulty
    // circuit after the reset, so the capture is the same in both, and the
    // first flop past the break that captured a 1 locates the break. A chain
    // stuck at 1 skips this, since its break drives the logic too.
    if (stuck_high == 0) begin
      reset_core();
      scan_en = 1'b0;
      #(PERIOD / 4);
      clock_pulse();
      scan_en = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        capture_bits[chain] = "";
      end
      for (int shift = 0; shift < longest; shift++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (shift < length[chain]) begin
            capture_bits[chain] = {capture_bits[chain], (scan_out[chain] === 1'b1) ? "1" : (scan_out[chain] === 1'b0) ? "0" : "x"};
          end
        end
        scan_in = 8'b0;
        clock_pulse();
      end
      if ($value$plusargs("capture_dump=%s", dump_file)) begin
        file = $fopen(dump_file, "w");
        for (int chain = 0; chain < CHAINS; chain++) begin
          $fdisplay(file, "%0d %s", chain, capture_bits[chain]);
        end
        $fclose(file);
      end
      if ($value$plusargs("capture_expect=%s", expect_file)) begin
        compare_capture(expect_file, failed);
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

  // Capture against the fault-free unload, x bits left out
  task compare_capture(input string expect_file, input int failed_chains);
    int file;
    int chain;
    string bits;
    int first;
    int good;

    file = $fopen(expect_file, "r");
    if (file == 0) begin
      $display("ERROR cannot read %s", expect_file);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    while ($fscanf(file, "%d %s", chain, bits) == 2) begin
      if (chain < 0 || chain >= CHAINS || bits.len() != length[chain]) begin
        $display("ERROR %s does not hold chain %0d with %0d bits", expect_file, chain, length[chain]);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      first = -1;
      good = -1;
      for (int shift = 0; shift < length[chain] && first < 0; shift++) begin
        if (bits[shift] == "x") begin
          continue;
        end
        if (capture_bits[chain][shift] != bits[shift]) begin
          if (failed_chains == 0) begin
            $display("TESTER capture %0d %0d", chain, shift);
          end else begin
            first = shift;
          end
        end else if (bits[shift] == "1") begin
          good = shift;
        end
      end
      if (stuck[chain] == 0) begin
        if (first >= 0) begin
          $display("TESTER chain %0d stuck 0 first %0d good %0d", chain, first, good);
        end else begin
          $display("TESTER chain %0d stuck 0", chain);
        end
      end
    end
    $fclose(file);
  endtask

endmodule
