// Tayra-CDU top-level testbench, driven by a command program from tests/cases
`timescale 1ns/1ps

module tayra_cdu_tb;

  // Program opcodes
  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_POSE         = 8'h01;
  localparam logic [7:0] OP_CAPS         = 8'h02;
  localparam logic [7:0] OP_EXPECT       = 8'h03;
  localparam logic [7:0] OP_WAIT_RESULTS = 8'h04;
  localparam logic [7:0] OP_WAIT_POSES   = 8'h05;
  localparam logic [7:0] OP_WAIT_CAPS    = 8'h06;
  localparam logic [7:0] OP_IDLE         = 8'h07;
  localparam logic [7:0] OP_APB_WRITE    = 8'h08;
  localparam logic [7:0] OP_APB_READ     = 8'h09;
  localparam logic [7:0] OP_APB_POLL     = 8'h0a;
  localparam logic [7:0] OP_RESET        = 8'h0b;
  localparam logic [7:0] OP_RESET_WAIT   = 8'h0c;
  localparam logic [7:0] OP_TAP_RESET    = 8'h0d;
  localparam logic [7:0] OP_TAP_IR       = 8'h0e;
  localparam logic [7:0] OP_TAP_DR       = 8'h0f;
  localparam logic [7:0] OP_TAP_POLL     = 8'h10;
  localparam logic [7:0] OP_RES_READY    = 8'h11;
  localparam logic [7:0] OP_STALLS       = 8'h12;
  localparam logic [7:0] OP_LABEL        = 8'h13;
  localparam logic [7:0] OP_WATCHDOG     = 8'h14;
  localparam logic [7:0] OP_FLUSH        = 8'h15;
  localparam logic [7:0] OP_WAIT_POSE_N  = 8'h16;
  localparam logic [7:0] OP_WAIT_CAPS_N  = 8'h17;
  localparam logic [7:0] OP_RANDOM       = 8'h18;
  localparam logic [7:0] OP_WAIT_CLK_N   = 8'h19;
  localparam logic [7:0] OP_PCLK_IDLE    = 8'h1a;
  localparam logic [7:0] OP_PRINT        = 8'h1b;
  localparam logic [7:0] OP_APB_READ2    = 8'h1c;
  localparam logic [7:0] OP_TAP_CLOCKS   = 8'h1d;
  localparam logic [7:0] OP_CLK_HOLD     = 8'h1e;
  localparam logic [7:0] OP_LATENCY      = 8'h1f;

  localparam logic [7:0] OP_APB_CUT    = 8'h28;
  localparam logic [7:0] OP_TREE_CHECK = 8'h29;
  localparam logic [7:0] OP_TAP_DR2    = 8'h2a;

  localparam int PROGRAM_WORDS = 16384;
  localparam int DEFAULT_WAIT = 400000;
  localparam int ERROR_LIMIT = 8;

  // Clocks
  real clk_period;
  real clk_half;
  int  seed;

  logic clk;
  logic pclk;
  logic tck;
  logic clk_hold;
  logic clk_stopped;

  // clk stops low while clk_hold is set, so a reset can be applied with no clk edge inside it.
  initial begin
    clk_period = 7.5;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 7.5;
    clk_half = clk_period / 2.0;
    clk = 1'b0;
    clk_hold = 1'b0;
    clk_stopped = 1'b0;
    forever begin
      #(clk_half);
      clk = ~clk;
      if (!clk && clk_hold) begin
        clk_stopped = 1'b1;
        wait (!clk_hold);
        clk_stopped = 1'b0;
      end
    end
  end

  // pclk and tck start at offsets that differ with the seed, so the phase between domains moves from run to run.
  initial begin
    real offset;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    offset = 1.3 + (seed % 7) * 2.1;
    pclk = 1'b0;
    #(offset);
    forever begin
      #10.0;
      pclk = ~pclk;
    end
  end

  initial begin
    real offset;
    offset = 4.7 + (seed % 5) * 6.3;
    tck = 1'b0;
    #(offset);
    forever begin
      #25.0;
      tck = ~tck;
    end
  end

  // Device ports
  logic         rst_n;
  logic         presetn;
  logic         trst_n;
  logic         pose_valid;
  logic         pose_ready;
  logic [127:0] pose_data;
  logic         caps_valid;
  logic         caps_ready;
  logic [127:0] caps_data;
  logic         res_valid;
  logic         res_ready;
  logic [31:0]  res_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  tayra_cdu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pose_valid  (pose_valid),
    .pose_ready  (pose_ready),
    .pose_data   (pose_data),
    .caps_valid  (caps_valid),
    .caps_ready  (caps_ready),
    .caps_data   (caps_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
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

  // Cycle count and errors
  logic   started;
  longint cycle;
  int     errors;
  string  test_name;
  string  section;

  initial begin
    cycle = 0;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL [%s] cycle %0d (%0.1f ns): %s", section, cycle, $realtime, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endtask

  // Watchdog
  longint watchdog_cycles;

  initial begin
    watchdog_cycles = 2000000;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: run still busy after %0d cycles in section %s", cycle, section);
      $finish;
    end
  end

  // Stall settings
  int pose_gap;
  int caps_gap;
  int res_gap;
  int res_mode;

  initial begin
    pose_gap = 20;
    caps_gap = 20;
    res_gap = 20;
    res_mode = 0;
  end

  // Pose driver
  logic [131:0] pose_queue[$];
  logic [3:0]   pose_mark;
  logic         withdraw;
  longint       pose_count;
  longint       figure_start[16];
  longint       last_pose_cycle;

  initial begin
    last_pose_cycle = 0;
    pose_valid = 1'b0;
    pose_data = '0;
    pose_mark = '0;
    pose_count = 0;
    withdraw = 1'b0;
  end

  always @(posedge clk) begin
    logic [131:0] entry;
    logic         taken;

    taken = pose_valid && pose_ready;
    if (taken) begin
      pose_count = pose_count + 1;
      last_pose_cycle = cycle;
      if (pose_mark != 0)
        figure_start[pose_mark] = cycle;
      if (pose_mark == 1)
        $display("FIGURE peak_start_ns %0.1f", $realtime);
    end

    if (withdraw) begin
      pose_valid <= 1'b0;
      pose_mark <= '0;
    end else if (!pose_valid || taken) begin
      if (started && pose_queue.size() > 0 && $urandom_range(99) >= pose_gap) begin
        entry = pose_queue.pop_front();
        pose_valid <= 1'b1;
        pose_data <= entry[127:0];
        pose_mark <= entry[131:128];
      end else begin
        pose_valid <= 1'b0;
        pose_data <= {$urandom, $urandom, $urandom, $urandom};
        pose_mark <= '0;
      end
    end
  end

  // Capsule driver
  logic [127:0] caps_queue[$];
  longint       caps_count;

  initial begin
    caps_valid = 1'b0;
    caps_data = '0;
    caps_count = 0;
  end

  always @(posedge clk) begin
    logic taken;

    taken = caps_valid && caps_ready;
    if (taken)
      caps_count = caps_count + 1;

    if (withdraw) begin
      caps_valid <= 1'b0;
    end else if (!caps_valid || taken) begin
      if (started && caps_queue.size() > 0 && $urandom_range(99) >= caps_gap) begin
        caps_valid <= 1'b1;
        caps_data <= caps_queue.pop_front();
      end else begin
        caps_valid <= 1'b0;
        caps_data <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // Result scoreboard
  logic [67:0] expect_queue[$];
  logic        ignore_results;
  longint      result_count;
  logic        res_held;
  logic [31:0] res_held_data;

  initial begin
    res_ready = 1'b0;
    ignore_results = 1'b0;
    result_count = 0;
    res_held = 1'b0;
    res_held_data = '0;
  end

  always @(posedge clk) begin
    logic [67:0] entry;
    logic [31:0] value;
    logic [31:0] mask;
    logic [3:0]  figure;

    if (started && res_valid && res_ready) begin
      result_count = result_count + 1;
      if (ignore_results) begin
        $display("[%0d] result %08h ignored", cycle, res_data);
      end else if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected result %08h (result %0d)", res_data, result_count));
      end else begin
        entry = expect_queue.pop_front();
        value = entry[31:0];
        mask = entry[63:32];
        figure = entry[67:64];
        if ((res_data & mask) !== (value & mask))
          fail($sformatf("result %0d is %08h, expected %08h under mask %08h (%s)",
                         result_count, res_data, value, mask, describe(res_data ^ value, mask)));
        if (figure == 1) begin
          $display("FIGURE peak_step_cycles %0d", cycle - figure_start[1]);
          $display("FIGURE peak_end_ns %0.1f", $realtime);
        end
        else if (figure == 2)
          $display("FIGURE uneven_step_cycles %0d", cycle - figure_start[2]);
        else if (figure != 0)
          $display("step %0d took %0d cycles", figure, cycle - figure_start[figure]);
      end
    end

    // A valid result holds its word until it is taken.
    if (started && res_held && rst_n && !(res_valid && res_data === res_held_data))
      fail($sformatf("result %08h withdrawn or changed to %08h before it was taken", res_held_data, res_data));
    res_held = res_valid && !res_ready && rst_n;
    res_held_data = res_data;

    case (started ? res_mode : 1)
      1: res_ready <= 1'b0;
      2: res_ready <= 1'b1;
      default: res_ready <= ($urandom_range(99) >= res_gap);
    endcase
  end

  // Result latency, from the last pose handshake to the first cycle of res_valid
  logic   res_valid_before;
  longint res_rise_cycle;
  longint latency;

  initial begin
    res_valid_before = 1'b0;
    res_rise_cycle = 0;
    latency = 0;
  end

  always @(posedge clk) begin
    if (res_valid && !res_valid_before)
      res_rise_cycle = cycle;
    res_valid_before = res_valid;
  end

  function automatic string describe(input logic [31:0] diff, input logic [31:0] mask);
    logic [31:0] bad;
    string text;

    bad = diff & mask;
    text = "";
    if (bad[31])
      text = {text, " stop"};
    if (bad[30])
      text = {text, " slow"};
    if (bad[29])
      text = {text, " fault"};
    if (bad[28])
      text = {text, " stale"};
    if (bad[27:15] != 0)
      text = {text, " clearance"};
    if (bad[14:11] != 0)
      text = {text, " pose"};
    if (bad[10:8] != 0)
      text = {text, " body"};
    if (bad[7:1] != 0)
      text = {text, " capsule"};
    if (bad[0])
      text = {text, " parity"};
    return {"differs in", text};
  endfunction

  // Ports in reset
  always @(posedge clk) begin
    if (!rst_n && pose_ready)
      fail("pose_ready high while rst_n is low");
    if (!rst_n && caps_ready)
      fail("caps_ready high while rst_n is low");
    if (!rst_n && res_valid)
      fail("res_valid high while rst_n is low");
  end

  always @(posedge pclk) begin
    if (!presetn && apb_pready && apb_psel && apb_penable)
      fail("APB transfer completed while presetn is low");
  end

  // Scan pins stay idle in function
  initial begin
    scan_en = 1'b0;
    scan_in = 8'h00;
  end

  // APB master
  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // A presetn that falls during a transfer ends it, as it would reset the real master too.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output logic aborted);
    int waited;

    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : $urandom;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waited = waited + 1;
      if (waited > 2000) begin
        fail($sformatf("APB %s of %03h never completed", write ? "write" : "read", address));
        aborted = 1'b1;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= $urandom;
    apb_pwdata <= $urandom;
  endtask

  // JTAG driver
  initial begin
    tms = 1'b1;
    tdi = 1'b0;
  end

  task automatic tap_clock(input logic mode, input logic data, output logic seen);
    @(negedge tck);
    tms <= mode;
    tdi <= data;
    @(posedge tck);
    seen = tdo;
  endtask

  task automatic tap_reset();
    logic seen;

    repeat (6)
      tap_clock(1'b1, 1'b0, seen);
    tap_clock(1'b0, 1'b0, seen);
  endtask

  // Shifts from Test-Logic-Reset or Run-Test/Idle and ends in Run-Test/Idle; bit 0 goes first. A trst_n
  // pulse during the shift ends it, as it resets the tester's sequence too.
  task automatic tap_shift(input logic instruction, input int length, input logic [63:0] value,
                           output logic [63:0] captured, output logic aborted);
    logic seen;
    logic [7:0] path;
    int steps;

    captured = '0;
    aborted = 1'b0;
    path = instruction ? 8'b0000_0110 : 8'b0000_0010;
    steps = instruction ? 5 : 4;
    for (int i = 0; i < steps && !aborted; i++) begin
      tap_clock(path[i], 1'b0, seen);
      aborted = !trst_n;
    end
    for (int i = 0; i < length && !aborted; i++) begin
      tap_clock(i == length - 1, value[i], seen);
      captured[i] = seen;
      aborted = !trst_n;
    end
    if (!aborted) begin
      tap_clock(1'b1, 1'b0, seen);
      tap_clock(1'b0, 1'b0, seen);
    end
    if (aborted)
      wait (trst_n);
  endtask

  // Resets
  int reset_busy;

  // Resets start high and fall at the first RESET command
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    reset_busy = 0;
    started = 1'b0;
  end

  // Each reset is held for its own time in ps, asserted and released independently of the clocks.
  task automatic start_reset(input logic [2:0] which, input logic [127:0] times);
    reset_busy = reset_busy + 1;
    fork
      begin
        if (times[127:96] > 0)
          #(times[127:96] * 0.001);
        fork
          if (which[0]) begin
            rst_n = 1'b0;
            #(times[31:0] * 0.001);
            rst_n = 1'b1;
          end
          if (which[1]) begin
            presetn = 1'b0;
            #(times[63:32] * 0.001);
            presetn = 1'b1;
          end
          if (which[2]) begin
            trst_n = 1'b0;
            #(times[95:64] * 0.001);
            trst_n = 1'b1;
          end
        join
        reset_busy = reset_busy - 1;
      end
    join_none
  endtask

  // Random inputs ahead of a reset
  task automatic random_traffic(input int cycles);
    logic [31:0] read_data;
    logic        error;
    logic        aborted;
    logic        seen;

    fork
      begin
        repeat (cycles) begin
          @(posedge clk);
          if ($urandom_range(3) == 0)
            pose_queue.push_back({4'h0, $urandom, $urandom, $urandom, $urandom});
          if ($urandom_range(3) == 0)
            caps_queue.push_back({$urandom, $urandom, $urandom, $urandom});
        end
      end
      begin
        repeat (cycles / 24)
          apb_access(1'b0, $urandom, 32'h0, read_data, error, aborted);
      end
      begin
        repeat (cycles / 8)
          tap_clock($urandom_range(1), $urandom_range(1), seen);
      end
    join
  endtask

  // Program words are {op 8 bits, arg 24, a 128, b 128}, as tests/cases/gen_cases.py writes them.
  logic [287:0] program_words[PROGRAM_WORDS];

  task automatic load_program(input string name);
    string file;

    foreach (program_words[i])
      program_words[i] = '0;
    file = $sformatf("tests/cases/%0s.hex", name);
    $display("test %s, seed %0d, clk %0.3f ns", name, seed, clk_period);
    $readmemh(file, program_words);
    if (program_words[0][287:280] == OP_END) begin
      $display("BENCH FAIL program %s is empty or missing", file);
      $finish;
    end
  endtask

  function automatic bit timed_out(input longint start, input longint limit);
    return (cycle - start) > (limit == 0 ? DEFAULT_WAIT : limit);
  endfunction

  // Accesses that rst_n meets
  logic note_taken;
  real  rst_fall_ns;
  real  setup_ns;
  real  phase_ns;

  initial
    rst_fall_ns = -1.0;

  always @(negedge rst_n)
    rst_fall_ns = $realtime;

  initial begin
    string        programs[$];
    int           from;
    int           pc;
    logic [287:0] word;
    logic [7:0]   op;
    logic [23:0]  arg;
    logic [127:0] a;
    logic [127:0] b;
    longint       start;
    logic [31:0]  read_data;
    logic         error;
    logic         aborted;
    logic [63:0]  captured;
    logic         seen;
    int           tries;
    bit           matched;
    logic [63:0]  tree_word;
    logic         tree_error;
    logic         met;
    logic         moved;

    errors = 0;
    section = "start";
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    // One run can hold several programs, named in +test with commas between them.
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        programs.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    void'($urandom(seed));
    load_program(programs.pop_front());

    // Resets stay high for a few edges of every clock first. A reset synchronizer that powers up
    // asserted would otherwise give no falling edge to the flops behind closed clock gates.
    #200.0;

    pc = 0;
    forever begin
      word = program_words[pc];
      op = word[287:280];
      arg = word[279:256];
      a = word[255:128];
      b = word[127:0];
      pc = pc + 1;

      case (op)
        OP_END: begin
          section = "end";
          start = cycle;
          while ((expect_queue.size() != 0 || pose_queue.size() != 0 || caps_queue.size() != 0) &&
                 !timed_out(start, 0))
            @(posedge clk);
          if (expect_queue.size() != 0)
            fail($sformatf("%0d expected results never arrived (%0d so far)", expect_queue.size(), result_count));
          if (pose_queue.size() != 0 || caps_queue.size() != 0)
            fail($sformatf("%0d poses and %0d capsules never taken", pose_queue.size(), caps_queue.size()));
          repeat (200)
            @(posedge clk);
          $display("%0d results, %0d poses, %0d capsules, %0d cycles", result_count, pose_count, caps_count, cycle);
          if (programs.size() == 0) begin
            if (errors == 0)
              $display("BENCH PASS");
            else
              $display("BENCH FAIL %0d errors", errors);
            $finish;
          end

          // Counters and port settings return to their defaults for the next program, which starts
          // with its own resets.
          @(negedge clk);
          pose_count = 0;
          caps_count = 0;
          result_count = 0;
          res_mode = 0;
          pose_gap = 20;
          caps_gap = 20;
          res_gap = 20;
          ignore_results = 1'b0;
          load_program(programs.pop_front());
          pc = 0;
        end

        OP_POSE:
          pose_queue.push_back({arg[3:0], a});

        OP_CAPS:
          caps_queue.push_back(a);

        OP_EXPECT:
          expect_queue.push_back({arg[3:0], b[63:0]});

        OP_WAIT_RESULTS: begin
          start = cycle;
          while (expect_queue.size() != 0 && !timed_out(start, a[31:0]))
            @(posedge clk);
          if (expect_queue.size() != 0)
            fail($sformatf("timed out waiting for %0d results (%0d so far, head %08h)",
                           expect_queue.size(), result_count, expect_queue[0][31:0]));
        end

        OP_WAIT_POSES: begin
          start = cycle;
          while ((pose_queue.size() != 0 || pose_valid) && !timed_out(start, a[31:0]))
            @(posedge clk);
          if (pose_queue.size() != 0 || pose_valid)
            fail($sformatf("timed out with %0d poses waiting (%0d taken)", pose_queue.size(), pose_count));
        end

        OP_WAIT_CAPS: begin
          start = cycle;
          while ((caps_queue.size() != 0 || caps_valid) && !timed_out(start, a[31:0]))
            @(posedge clk);
          if (caps_queue.size() != 0 || caps_valid)
            fail($sformatf("timed out with %0d capsules waiting (%0d taken)", caps_queue.size(), caps_count));
        end

        OP_IDLE:
          repeat (arg)
            @(posedge clk);

        OP_PCLK_IDLE:
          repeat (arg)
            @(posedge pclk);

        OP_APB_WRITE: begin
          apb_access(1'b1, a[11:0], b[31:0], read_data, error, aborted);
          if (!aborted && !arg[1] && error !== arg[0])
            fail($sformatf("APB write %03h <= %08h gave PSLVERR %0d, expected %0d", a[11:0], b[31:0], error, arg[0]));
        end

        OP_APB_READ: begin
          apb_access(1'b0, a[11:0], 32'h0, read_data, error, aborted);
          if (!aborted && !arg[1] && error !== arg[0])
            fail($sformatf("APB read %03h gave PSLVERR %0d, expected %0d", a[11:0], error, arg[0]));
          if (!aborted && error && read_data !== 32'h0)
            fail($sformatf("APB read %03h ended with PSLVERR but returned %08h", a[11:0], read_data));
          if (!aborted && !error && (read_data & b[63:32]) !== (b[31:0] & b[63:32]))
            fail($sformatf("APB read %03h is %08h, expected %08h under mask %08h",
                           a[11:0], read_data, b[31:0], b[63:32]));
        end

        OP_APB_READ2: begin
          apb_access(1'b0, a[11:0], 32'h0, read_data, error, aborted);
          if (!aborted && (error || (read_data !== b[31:0] && read_data !== b[63:32])))
            fail($sformatf("APB read %03h is %08h (PSLVERR %0d), expected %08h or %08h",
                           a[11:0], read_data, error, b[31:0], b[63:32]));
        end

        // An access that rst_n may meet ends normally only with its own result and only when rst_n fell
        // a[63:32] ps or more after its access phase began. Otherwise it ends with PSLVERR and zero, at
        // most a[95:64] ps after the fall. note_taken tells OP_TREE_CHECK how a write ended.
        OP_APB_CUT: begin
          fork
            begin
              @(posedge pclk);
              setup_ns = $realtime;
              @(posedge pclk);
              phase_ns = $realtime;
            end
          join_none
          apb_access(arg[0], a[11:0], b[31:0], read_data, error, aborted);
          note_taken = !aborted && !error;
          met = rst_fall_ns >= setup_ns;
          if (aborted)
            ;
          else if (!error) begin
            if (met && rst_fall_ns - phase_ns < a[63:32] * 0.001)
              fail($sformatf("APB %s of %03h ended without PSLVERR though rst_n fell %0.1f ns into its access phase",
                             arg[0] ? "write" : "read", a[11:0], rst_fall_ns - phase_ns));
            if (!arg[0] && read_data !== b[31:0])
              fail($sformatf("APB read %03h is %08h, expected %08h", a[11:0], read_data, b[31:0]));
          end else begin
            if (read_data !== 32'h0)
              fail($sformatf("APB read %03h ended with PSLVERR but returned %08h", a[11:0], read_data));
            if (met && $realtime - rst_fall_ns > a[95:64] * 0.001)
              fail($sformatf("APB %s of %03h ended with PSLVERR %0.1f ns after rst_n fell",
                             arg[0] ? "write" : "read", a[11:0], $realtime - rst_fall_ns));
          end
        end

        // The word at TREE_ADDR b must be a[63:0] after a noted write that ended without PSLVERR, and
        // either a[63:0] or the old word a[127:64] after one that ended with it. With arg[0] set,
        // TREE_ADDR must instead have moved on with the word (b + 1 with a[63:0], b with a[127:64]).
        OP_TREE_CHECK: begin
          tree_error = 1'b0;
          moved = 1'b1;
          if (arg[0]) begin
            apb_access(1'b0, 12'h030, 32'h0, read_data, tree_error, aborted);
            moved = read_data[10:0] == {b[10:8], b[7:0] + 8'd1};
            if (!tree_error && !moved && read_data[10:0] != b[10:0])
              fail($sformatf("TREE_ADDR is %03h after a tree word write at %03h", read_data[10:0], b[10:0]));
          end
          apb_access(1'b1, 12'h030, b[31:0], read_data, error, aborted);
          tree_error = tree_error | error;
          apb_access(1'b0, 12'h034, 32'h0, read_data, error, aborted);
          tree_error = tree_error | error;
          tree_word[31:0] = read_data;
          apb_access(1'b0, 12'h038, 32'h0, read_data, error, aborted);
          tree_error = tree_error | error;
          tree_word[63:32] = read_data;
          if (tree_error)
            fail($sformatf("tree word %03h could not be read back", b[10:0]));
          else if (arg[0] && tree_word !== (moved ? a[63:0] : a[127:64]))
            fail($sformatf("tree word %03h is %016h with TREE_ADDR %s", b[10:0], tree_word,
                           moved ? "moved on" : "left as it was"));
          else if (!arg[0] && note_taken && tree_word !== a[63:0])
            fail($sformatf("tree word %03h is %016h after a write of %016h that ended without PSLVERR",
                           b[10:0], tree_word, a[63:0]));
          else if (tree_word !== a[63:0] && tree_word !== a[127:64])
            fail($sformatf("tree word %03h is %016h, neither the written %016h nor the old %016h",
                           b[10:0], tree_word, a[63:0], a[127:64]));
          if (arg[0])
            $display("[%0d] tree word %03h %s", cycle, b[10:0], tree_word === a[63:0] ? "written" : "old");
          else
            $display("[%0d] tree word %03h %s, write ended %s", cycle, b[10:0],
                     tree_word === a[63:0] ? "written" : "old", note_taken ? "normally" : "with PSLVERR");
        end

        OP_APB_POLL: begin
          matched = 0;
          for (tries = 0; tries < arg[15:0] && !matched; tries++) begin
            apb_access(1'b0, a[11:0], 32'h0, read_data, error, aborted);
            matched = !error && ((read_data & b[63:32]) === (b[31:0] & b[63:32]));
          end
          if (!matched)
            fail($sformatf("APB poll of %03h ended at %08h, waiting for %08h under mask %08h",
                           a[11:0], read_data, b[31:0], b[63:32]));
        end

        OP_RESET: begin
          start_reset(arg[2:0], a);
          if (!arg[3]) begin
            #0.001;
            wait (reset_busy == 0);
          end
          started = 1'b1;
        end

        OP_RESET_WAIT:
          wait (reset_busy == 0);

        OP_TAP_RESET:
          tap_reset();

        OP_TAP_CLOCKS:
          repeat (arg[7:0])
            tap_clock(arg[8], 1'b0, seen);

        OP_TAP_IR, OP_TAP_DR: begin
          tap_shift(op == OP_TAP_IR, arg[7:0], a[63:0], captured, aborted);
          if (!aborted && (captured & b[127:64]) !== (b[63:0] & b[127:64]))
            fail($sformatf("TAP %s shift captured %016h, expected %016h under mask %016h",
                           op == OP_TAP_IR ? "IR" : "DR", captured, b[63:0], b[127:64]));
        end

        OP_TAP_POLL: begin
          matched = 0;
          for (tries = 0; tries < arg[23:8] && !matched; tries++) begin
            tap_shift(1'b0, arg[7:0], a[63:0], captured, aborted);
            matched = (captured & b[127:64]) === (b[63:0] & b[127:64]);
          end
          if (!matched)
            fail($sformatf("TAP poll ended at %016h, waiting for %016h under mask %016h",
                           captured, b[63:0], b[127:64]));
        end

        OP_TAP_DR2: begin
          tap_shift(1'b0, arg[7:0], a[63:0], captured, aborted);
          captured = captured & ((64'd1 << arg[7:0]) - 64'd1);
          if (!aborted && captured !== b[63:0] && captured !== b[127:64])
            fail($sformatf("TAP DR shift captured %016h, expected %016h or %016h", captured, b[63:0], b[127:64]));
        end

        OP_RES_READY:
          res_mode = arg;

        OP_STALLS: begin
          pose_gap = arg[7:0];
          caps_gap = arg[15:8];
          res_gap = arg[23:16];
        end

        OP_LABEL: begin
          section = "";
          for (int i = 15; i >= 0; i--)
            if (a[i*8 +: 8] != 0)
              section = {section, string'(a[i*8 +: 8])};
          $display("[%0d] %s", cycle, section);
        end

        OP_WATCHDOG:
          watchdog_cycles = cycle + a[39:0];

        OP_FLUSH: begin
          if (arg[0]) begin
            expect_queue.delete();
            ignore_results = 1'b0;
          end
          if (arg[3]) begin
            withdraw = 1'b1;
            @(posedge clk);
            @(posedge clk);
            withdraw = 1'b0;
          end
          if (arg[1])
            pose_queue.delete();
          if (arg[2])
            caps_queue.delete();
        end

        OP_WAIT_POSE_N: begin
          start = cycle;
          while (pose_count < a[39:0] && !timed_out(start, b[31:0]))
            @(posedge clk);
          if (pose_count < a[39:0])
            fail($sformatf("timed out at %0d poses taken, waiting for %0d", pose_count, a[39:0]));
        end

        OP_WAIT_CAPS_N: begin
          start = cycle;
          while (caps_count < a[39:0] && !timed_out(start, b[31:0]))
            @(posedge clk);
          if (caps_count < a[39:0])
            fail($sformatf("timed out at %0d capsules taken, waiting for %0d", caps_count, a[39:0]));
        end

        OP_WAIT_CLK_N:
          while (cycle < a[39:0])
            @(posedge clk);

        OP_RANDOM: begin
          ignore_results = 1'b1;
          random_traffic(arg);
        end

        // Mode 1 stops clk at once. Mode 2 stops it after the edge that lies a[7:0] cycles before
        // the result of the step now running would appear, counted with the latency measured last.
        OP_CLK_HOLD: begin
          if (arg[1:0] == 2'd0) begin
            clk_hold = 1'b0;
            wait (!clk_stopped);
          end else begin
            if (arg[1:0] == 2'd2) begin
              start = last_pose_cycle + latency - a[7:0];
              if (cycle > start)
                fail($sformatf("clk hold point %0d already passed", start));
              while (cycle < start)
                @(posedge clk);
            end
            clk_hold = 1'b1;
            wait (clk_stopped);
          end
        end

        OP_LATENCY: begin
          latency = res_rise_cycle - last_pose_cycle;
          if (latency <= 0)
            fail($sformatf("no result after the last pose (latency %0d)", latency));
          $display("[%0d] result latency %0d cycles", cycle, latency);
        end

        OP_PRINT:
          $display("[%0d] poses %0d, capsules %0d, results %0d", cycle, pose_count, caps_count, result_count);

        default: begin
          fail($sformatf("unknown opcode %02h at word %0d", op, pc - 1));
          $finish;
        end
      endcase
    end
  end

endmodule
