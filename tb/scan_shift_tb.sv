// Scan shift and capture through all eight chains of the tayra_cdu netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 8;
  localparam PERIOD = 20.0;
  localparam TCK_PERIOD = 50.0;
  localparam MAX_PATTERN_BITS = 1024;
  localparam MAX_CAPTURES = 65;
  localparam MAX_LENGTH = 2048;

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

  // Scan enable lead
  // Capture mode times scan_en over two clk periods, which holds only while
  // no clock edge comes within 10 ns of a scan_en edge, so every clk and
  // pclk edge is checked against the last scan_en edge.
  localparam real SCAN_ENABLE_LEAD = 10.0;
  real tester_lead = PERIOD / 2;
  realtime scan_enable_edge = -1.0e6;
  int lead_errors = 0;

  always @(posedge scan_en or negedge scan_en) begin
    scan_enable_edge = $realtime;
  end

  task check_lead(input string clock);
    if ($realtime - scan_enable_edge < SCAN_ENABLE_LEAD) begin
      lead_errors++;
      if (lead_errors <= 4) begin
        $display("ERROR %s edge at %0.3f ns, %0.3f ns after a scan_en edge (at least %0.1f ns)",
          clock, $realtime, $realtime - scan_enable_edge, SCAN_ENABLE_LEAD);
      end
    end
  endtask

  always @(posedge clk) check_lead("clk");
  always @(posedge pclk) check_lead("pclk");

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

  // Capture patterns
  // Pattern 0 is the reset state. Patterns 1 to N are loaded from the LFSR
  // and are indexed here by flop; unloads are indexed by shift.
  int captures;
  bit [31:0] lfsr;
  bit load_bits [MAX_CAPTURES][CHAINS][MAX_LENGTH];
  byte unload [MAX_CAPTURES][CHAINS][MAX_LENGTH];
  byte expected [MAX_CAPTURES][CHAINS][MAX_LENGTH];
  bit masked [CHAINS][MAX_LENGTH];
  byte trial [CHAINS][MAX_LENGTH];
  byte care [MAX_CAPTURES][CHAINS][MAX_LENGTH];

  int longest;

  initial begin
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
    if (!$value$plusargs("patterns=%d", captures)) begin
      captures = 0;
    end
    if (captures < 0 || captures >= MAX_CAPTURES) begin
      $display("ERROR patterns must lie between 0 and %0d", MAX_CAPTURES - 1);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    // The tester's scan_en lead around each capture pulse, only ever
    // changed to see the lead check fail
    if ($value$plusargs("scan_en_lead=%f", tester_lead) && tester_lead < PERIOD / 4) begin
      $display("ERROR scan_en_lead must be at least %0.1f ns", PERIOD / 4);
      $display("SCAN SHIFT FAIL");
      $finish;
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
      if (value > MAX_LENGTH) begin
        $display("ERROR chain %0d is longer than %0d flops", chain, MAX_LENGTH);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[chain] = value;
      longest = (value > longest) ? value : longest;
    end

    read_care();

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
    // Pattern 0 is one clock with scan_en low after a reset. Each further
    // pattern is loaded from the LFSR while the previous one unloads, and
    // then captured. A chain stuck at 1 skips this, since the chain test has
    // located its break already.
    if (stuck_high == 0) begin
      lfsr = 32'h5eed_c0de;
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int flop = 0; flop < length[chain]; flop++) begin
          load_bits[0][chain][flop] = 1'b0;
        end
      end
      reset_core();
      capture_clock();
      for (int capture = 0; capture <= captures; capture++) begin
        for (int shift = 0; shift < longest; shift++) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            if (shift < length[chain]) begin
              unload[capture][chain][shift] = (scan_out[chain] === 1'b1) ? "1" : (scan_out[chain] === 1'b0) ? "0" : "x";
            end
            scan_in[chain] = 1'b0;
            if (capture < captures) begin
              scan_in[chain] = lfsr_bit();
              if (longest - 1 - shift < length[chain]) begin
                if (care[capture + 1][chain][longest - 1 - shift] != 0) begin
                  scan_in[chain] = care[capture + 1][chain][longest - 1 - shift] == "1";
                end
                load_bits[capture + 1][chain][longest - 1 - shift] = scan_in[chain];
              end
            end
          end
          clock_pulse();
        end
        if (capture < captures) begin
          capture_clock();
        end
      end
      if ($value$plusargs("capture_dump=%s", dump_file)) begin
        file = $fopen(dump_file, "w");
        for (int capture = 0; capture <= captures; capture++) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            $fwrite(file, "%0d %0d ", capture, chain);
            for (int shift = 0; shift < length[chain]; shift++) begin
              $fwrite(file, "%c", unload[capture][chain][shift]);
            end
            $fwrite(file, "\n");
          end
        end
        $fclose(file);
      end
      if ($value$plusargs("capture_expect=%s", expect_file)) begin
        read_expected(expect_file);
        compare_capture(failed);
      end
    end

    if (lead_errors > 0) begin
      $display("ERROR %0d clock edges came within %0.1f ns of a scan_en edge", lead_errors, SCAN_ENABLE_LEAD);
    end
    if (failed == 0 && lead_errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

  task capture_clock;
    scan_en = 1'b0;
    #(tester_lead - PERIOD / 4);
    clock_pulse();
    scan_en = 1'b1;
    #(tester_lead - PERIOD / 4);
  endtask

  // Care bits of the capture patterns
  // Lines of +care=FILE (scripts/stack_patterns.py) set one flop of one
  // pattern, "pattern chain flop value"; the other bits come from the LFSR,
  // which runs on as before so that they do not change.
  task read_care;
    int file;
    int pattern_index;
    int chain;
    int flop;
    int value;
    int lines;
    string care_file;
    string line;

    for (int index = 0; index < MAX_CAPTURES; index++) begin
      for (int chain_index = 0; chain_index < CHAINS; chain_index++) begin
        for (int flop_index = 0; flop_index < MAX_LENGTH; flop_index++) begin
          care[index][chain_index][flop_index] = 0;
        end
      end
    end
    if (!$value$plusargs("care=%s", care_file)) begin
      return;
    end
    file = $fopen(care_file, "r");
    if (file == 0) begin
      $display("ERROR cannot read %s", care_file);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    lines = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#" || line == "\n") begin
        continue;
      end
      if ($sscanf(line, "%d %d %d %d", pattern_index, chain, flop, value) != 4 || pattern_index < 1
          || pattern_index > captures || chain < 0 || chain >= CHAINS || flop < 0 || flop >= length[chain]
          || value < 0 || value > 1) begin
        $display("ERROR %s line '%s' is no care bit of patterns 1 to %0d", care_file, line, captures);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      care[pattern_index][chain][flop] = value ? "1" : "0";
      lines++;
    end
    $fclose(file);
    $display("%0d care bits from %s", lines, care_file);
  endtask

  // Galois LFSR, x^32 + x^22 + x^2 + x + 1
  function bit lfsr_bit;
    lfsr_bit = lfsr[0];
    lfsr = (lfsr >> 1) ^ (lfsr[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // Fault-free unloads, and the tester's mask
  // A masked bit comes from a flop whose data cone reaches a macro output,
  // which scan mode leaves unknown on silicon. Without a mask file only the
  // bits that the fault-free run read as x are left out.
  task read_expected(input string expect_file);
    int file;
    int capture;
    int chain;
    string bits;
    string mask_file;

    for (chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < MAX_LENGTH; shift++) begin
        masked[chain][shift] = 1'b0;
      end
      for (capture = 0; capture <= captures; capture++) begin
        expected[capture][chain][0] = 0;
      end
    end
    file = $fopen(expect_file, "r");
    if (file == 0) begin
      $display("ERROR cannot read %s", expect_file);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    while ($fscanf(file, "%d %d %s", capture, chain, bits) == 3) begin
      if (capture < 0 || capture > captures || chain < 0 || chain >= CHAINS || bits.len() != length[chain]) begin
        $display("ERROR %s line for pattern %0d chain %0d does not fit %0d patterns of %0d bits", expect_file, capture, chain, captures, length[chain]);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      for (int shift = 0; shift < length[chain]; shift++) begin
        expected[capture][chain][shift] = bits[shift];
      end
    end
    $fclose(file);
    for (capture = 0; capture <= captures; capture++) begin
      for (chain = 0; chain < CHAINS; chain++) begin
        if (expected[capture][chain][0] == 0) begin
          $display("ERROR %s holds no pattern %0d for chain %0d", expect_file, capture, chain);
          $display("SCAN SHIFT FAIL");
          $finish;
        end
      end
    end

    if ($value$plusargs("capture_mask=%s", mask_file)) begin
      file = $fopen(mask_file, "r");
      if (file == 0) begin
        $display("ERROR cannot read %s", mask_file);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      while ($fscanf(file, "%d %s", chain, bits) == 2) begin
        if (chain < 0 || chain >= CHAINS || bits.len() != length[chain]) begin
          $display("ERROR %s does not hold chain %0d with %0d bits", mask_file, chain, length[chain]);
          $display("SCAN SHIFT FAIL");
          $finish;
        end
        for (int shift = 0; shift < length[chain]; shift++) begin
          masked[chain][shift] = (bits[shift] == "x");
        end
      end
      $fclose(file);
    end
  endtask

  // Capture against the fault-free unload
  // A die whose chains pass gets one line per failing bit. A chain stuck at
  // V is diagnosed: the last shift that read other than V in any pattern is
  // a flop past the break, and diagnose() narrows the break from there.
  task compare_capture(input int failed_chains);
    int down;
    int up;
    int low;
    int high;
    bit value;
    byte other;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (failed_chains == 0) begin
        for (int capture = 0; capture <= captures; capture++) begin
          for (int shift = 0; shift < length[chain]; shift++) begin
            if (!masked[chain][shift] && expected[capture][chain][shift] != "x"
                && unload[capture][chain][shift] != expected[capture][chain][shift]) begin
              $display("TESTER capture %0d %0d pattern %0d", chain, shift, capture);
            end
          end
        end
      end else if (stuck[chain] == 0 || stuck[chain] == 1) begin
        value = stuck[chain][0];
        other = value ? "0" : "1";
        down = -1;
        for (int capture = 0; capture <= captures; capture++) begin
          for (int shift = down + 1; shift < length[chain]; shift++) begin
            if (!masked[chain][shift] && unload[capture][chain][shift] == other) begin
              down = shift;
            end
          end
        end
        diagnose(chain, value, length[chain] - 1 - down, low, high);
        if (low > high) begin
          $display("chain %0d: no break stuck at %0d before flop %0d fits the unloads", chain, value, length[chain] - 1 - down);
          up = -1;
        end else begin
          down = length[chain] - 2 - high;
          up = (low >= 0) ? length[chain] - 1 - low : -1;
        end
        $display("TESTER chain %0d stuck %0d%s%s", chain, value,
          (down >= 0) ? $sformatf(" down %0d", down) : "",
          (up >= 0) ? $sformatf(" up %0d", up) : "");
      end
    end
  endtask

  // Diagnosis
  // A break stuck at V after flop k loads V into flops k+1 onwards instead
  // of the pattern, and those flops capture from that state; flops 0 to k
  // capture from the pattern but unload as V. With the fault released, each
  // place below the last flop seen past the break is simulated with that
  // load, and its unloads on every chain compared with the die's. The net into flop k+1 may
  // also be flop k's own output, which then holds V for the logic too, so
  // every load with V from flop m onwards stands for a break after flop m-1
  // and for one on flop m's output. Each load is tried with the first
  // diagnose_patterns random patterns (all by default) to bound the time.
  // Places are tried towards scan_in until one fits and 32 loads in a row
  // after it fit neither. Flops that hold their load can lie between the last
  // flop seen past the break and the break itself, and their places fit
  // nothing, so the search goes on until one fits. The stop is not a proof,
  // since another run of such places can lie below a place that fits. After
  // 160 loads the search gives up, and every place before the last one tried
  // stays open.
  task diagnose(input int chain, input bit value, input int first_past, output int low, output int high);
    byte level;
    int misses;
    int tried;
    bit fits_output;
    bit fits_wire;
    int trials;

    if (!$value$plusargs("diagnose_patterns=%d", trials) || trials > captures) begin
      trials = captures;
    end
    level = value ? "1" : "0";
    low = length[chain];
    high = -1;
    misses = 0;
    tried = 0;
`ifdef FAULTS
    release_fault(fault);
`endif
    for (int start = first_past; start >= 0 && (high < 0 || misses < 32) && tried < 160; start--) begin
      tried++;
      fits_output = (start < first_past);
      fits_wire = 1'b1;

      // Pattern 0 loads zeros by reset, so a break stuck at 0 does not change it.
      if (value == 1'b0) begin
        fits_output = fits_output && unload_fits(chain, 0, start, level, 1'b0);
        fits_wire = fits_wire && unload_fits(chain, 0, start - 1, level, 1'b0);
      end

      for (int capture = 1; capture <= trials + 1 && (fits_output || fits_wire); capture++) begin
        for (int shift = 0; shift < longest; shift++) begin
          for (int other_chain = 0; other_chain < CHAINS; other_chain++) begin
            int flop;
            if (capture > 1 && shift < length[other_chain]) begin
              trial[other_chain][shift] = (scan_out[other_chain] === 1'b1) ? "1" : (scan_out[other_chain] === 1'b0) ? "0" : "x";
            end
            flop = longest - 1 - shift;
            scan_in[other_chain] = 1'b0;
            if (capture <= trials && flop < length[other_chain]) begin
              scan_in[other_chain] = (other_chain == chain && flop >= start) ? value : load_bits[capture][other_chain][flop];
            end
          end
          clock_pulse();
        end
        if (capture > 1) begin
          fits_output = fits_output && unload_fits(chain, capture - 1, start, level, 1'b1);
          fits_wire = fits_wire && unload_fits(chain, capture - 1, start - 1, level, 1'b1);
        end
        if (capture <= trials) begin
          capture_clock();
        end
      end

      if (fits_output || fits_wire) begin
        misses = 0;
        high = (high < 0) ? (fits_output ? start : start - 1) : high;
        low = fits_wire ? start - 1 : start;
      end else begin
        misses++;
      end
    end
    if (misses < 32 && first_past - tried >= 0 && high >= 0) begin
      low = -1;
    end
    $display("chain %0d: %0d places tried from flop %0d with %0d patterns, breaks after flops %0d to %0d fit", chain, tried,
      first_past, trials, low, high);
  endtask

  // The die's unload of one pattern against a break after flop k: flops
  // past k unload what the trial (or the fault-free run) captured, the rest V.
  // A trial's other chains must unload as the die's did, because the flops
  // that its load changed also feed flops on them.
  function bit unload_fits(input int chain, input int capture, input int k, input byte level, input bit from_trial);
    byte predicted;
    unload_fits = 1'b1;
    for (int shift = 0; shift < length[chain]; shift++) begin
      if (masked[chain][shift]) begin
        continue;
      end
      if (length[chain] - 1 - shift > k) begin
        predicted = from_trial ? trial[chain][shift] : expected[capture][chain][shift];
      end else begin
        predicted = level;
      end
      if (predicted != "x" && unload[capture][chain][shift] != predicted) begin
        return 1'b0;
      end
    end
    for (int other_chain = 0; other_chain < CHAINS && from_trial; other_chain++) begin
      for (int shift = 0; shift < length[other_chain] && other_chain != chain; shift++) begin
        predicted = trial[other_chain][shift];
        if (!masked[other_chain][shift] && predicted != "x" && unload[capture][other_chain][shift] != predicted) begin
          return 1'b0;
        end
      end
    end
  endfunction

endmodule
