// Scan shift through all eight chains of the tayra_cdu netlist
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
  wire [7:0]   scan_out;

  wire         pose_ready;
  wire         caps_ready;
  wire         res_valid;
  wire [31:0]  res_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         tdo;

  tayra_cdu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pose_valid  (1'b0),
    .pose_ready  (pose_ready),
    .pose_data   (128'b0),
    .caps_valid  (1'b0),
    .caps_ready  (caps_ready),
    .caps_data   (128'b0),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'b0),
    .apb_pwdata  (32'b0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .trst_n      (trst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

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

  // Chains and patterns
  int length [CHAINS];
  int pattern_bits;
  int seed;
  int first_seed;
  bit pattern [CHAINS][MAX_PATTERN_BITS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int longest;
    int cycles;
    int failed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    first_seed = seed;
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
    end

    // Test mode
    // The resets stay inactive throughout. With SCAN_MODE loaded, they reach
    // the flops straight from the pins, so the shifted reset synchronizers
    // cannot reset the core.
    load_scan_mode();
    scan_en = 1'b1;
    #(PERIOD);

    // Shift
    // Bit n enters before rising edge n and leaves a chain of length L after
    // edge n + L - 1. clk and pclk are pulsed together, and scan_out is read
    // just before the next bit goes in.
    cycles = longest + pattern_bits;
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (edge_index < pattern_bits) ? pattern[chain][edge_index] : ($random(seed) & 1);
      end
      #(PERIOD / 4);
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      pclk = 1'b0;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = edge_index - length[chain] + 1;
        if (bit_index >= 0 && bit_index < pattern_bits) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][bit_index]) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = bit_index;
            end
          end
        end
      end
    end

    // Results
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] == pattern_bits) begin
        $display("chain %0d: length %0d, %0d of %0d bits out as shifted in, PASS",
          chain, length[chain], compared[chain], pattern_bits);
      end else begin
        failed++;
        $display("chain %0d: length %0d, %0d of %0d bits wrong, first at bit %0d, FAIL",
          chain, length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
      end
    end
    $display("%0d shift cycles, %0d pattern bits per chain, seed %0d", cycles, pattern_bits, first_seed);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
