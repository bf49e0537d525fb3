// APB crossing, register map, tree window and each reset alone
`timescale 1ns/1ps
module tb_crossing;

  reg clk     = 1'b0;
  reg pclk    = 1'b0;
  reg rst_n   = 1'b0;
  reg presetn = 1'b0;
  reg scan_en = 1'b0;

  integer seed = 1;
  integer errors = 0;
  integer checks = 0;

  // Clocks, pclk with a random phase. Other periods than the functional
  // ones (clk_ns=20 as in shift, a slow pclk) reach the crossing's guards.
  real clk_ns  = 7.5;
  real pclk_ns = 20.0;
  real pclk_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("clk_ns=%f", clk_ns)) begin
      clk_ns = 7.5;
    end
    if (!$value$plusargs("pclk_ns=%f", pclk_ns)) begin
      pclk_ns = 20.0;
    end
    fork
      forever #(clk_ns / 2.0) clk = ~clk;
      begin
        pclk_phase = ($unsigned($random(seed)) % 1000) * pclk_ns / 1000.0;
        #(pclk_phase);
        forever #(pclk_ns / 2.0) pclk = ~pclk;
      end
    join
  end

  // Resets
  wire core_rst_n;
  wire apb_rst_n;

  cdu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  cdu_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (apb_rst_n)
  );

  // APB side
  reg         psel    = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite  = 1'b0;
  reg  [11:0] paddr   = 12'd0;
  reg  [31:0] pwdata  = 32'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;

  wire        xreq;
  wire        xwrite;
  wire [11:0] xaddr;
  wire [31:0] xwdata;
  wire        xack;
  wire [31:0] xrdata;
  wire        xerr;
  wire        clk_alive;

  cdu_apb u_apb (
    .pclk        (pclk),
    .prst_n      (apb_rst_n),
    .scan_mode   (1'b0),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .xreq        (xreq),
    .xwrite      (xwrite),
    .xaddr       (xaddr),
    .xwdata      (xwdata),
    .xack        (xack),
    .xrdata      (xrdata),
    .xerr        (xerr),
    .clk_alive   (clk_alive)
  );

  // Registers and tree store
  reg          busy            = 1'b0;
  reg          step_start      = 1'b0;
  reg          ev_pose_framing = 1'b0;
  reg          ev_caps_framing = 1'b0;
  reg          ev_step_end     = 1'b0;
  reg          ev_overrun      = 1'b0;
  reg          ev_depth        = 1'b0;
  reg          ev_noframe      = 1'b0;
  reg          ev_discard      = 1'b0;
  reg  [7:0]   frame_seq       = 8'h5A;
  reg          rd_req          = 1'b0;
  reg  [2:0]   rd_body         = 3'd0;
  reg  [7:0]   rd_node         = 8'd0;

  wire          enable;
  wire [23:0]   age_limit;
  wire [1535:0] link_params;
  wire [9:0]    snap_stop;
  wire [9:0]    snap_slow;
  wire [19:0]   snap_budget;
  wire [7:0]    snap_body_en;
  wire          cfg_req;
  wire          cfg_we;
  wire [2:0]    cfg_body;
  wire [7:0]    cfg_node;
  wire [63:0]   cfg_wdata;
  wire [63:0]   cfg_rdata;
  wire          cfg_done;
  wire [63:0]   tree_word;
  wire [7:0]    tree_fail;

  cdu_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (1'b0),
    .xreq            (xreq),
    .xwrite          (xwrite),
    .xaddr           (xaddr),
    .xwdata          (xwdata),
    .xack            (xack),
    .xrdata          (xrdata),
    .xerr            (xerr),
    .clk_alive       (clk_alive),
    .enable          (enable),
    .age_limit       (age_limit),
    .link_params     (link_params),
    .step_start      (step_start),
    .snap_stop       (snap_stop),
    .snap_slow       (snap_slow),
    .snap_budget     (snap_budget),
    .snap_body_en    (snap_body_en),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_body        (cfg_body),
    .cfg_node        (cfg_node),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .cfg_done        (cfg_done),
    .busy            (busy),
    .ev_pose_framing (ev_pose_framing),
    .ev_caps_framing (ev_caps_framing),
    .ev_step_end     (ev_step_end),
    .ev_overrun      (ev_overrun),
    .ev_depth        (ev_depth),
    .ev_noframe      (ev_noframe),
    .ev_discard      (ev_discard),
    .frame_seq       (frame_seq)
  );

  cdu_tree_store u_tree (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (1'b0),
    .rd_req     (rd_req),
    .rd_body    (rd_body),
    .rd_node    (rd_node),
    .rd_data    (tree_word),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_body   (cfg_body),
    .cfg_node   (cfg_node),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_done   (cfg_done),
    .bist_en    (8'd0),
    .bist_inj   (8'd0),
    .bist_cmd   (16'd0),
    .bist_fail  (tree_fail)
  );

  // Watchdog
  initial begin
    #20_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // APB master. A transfer that presetn cuts short is abandoned, as a master
  // on the same reset would, and leaves result_done low.
  reg [31:0] result_data;
  reg        result_err;
  reg        result_done;
  reg        cut;
  integer    waits;

  always @(negedge presetn) begin
    cut = 1'b1;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  end

  task apb;
    input        write;
    input [11:0] addr;
    input [31:0] data;
    begin
      result_done = 1'b0;
      result_err  = 1'b0;
      result_data = 32'd0;
      cut         = !presetn;
      @(posedge pclk);
      #1;
      if (!cut) begin
        psel    = 1'b1;
        penable = 1'b0;
        pwrite  = write;
        paddr   = addr;
        pwdata  = data;
        @(posedge pclk);
        #1;
      end
      if (!cut) begin
        penable = 1'b1;
        waits = 0;
        @(posedge pclk);
        while (!pready && !cut) begin
          waits = waits + 1;
          if (waits > 500) begin
            $display("BENCH FAIL APB hang at %h", addr);
            $finish;
          end
          @(posedge pclk);
        end
      end
      if (!cut) begin
        result_data = prdata;
        result_err  = pslverr;
        result_done = 1'b1;
        #1;
        psel    = 1'b0;
        penable = 1'b0;
      end
    end
  endtask

  task fail;
    input [8*48-1:0] text;
    begin
      errors = errors + 1;
      $display("ERROR %0s at %0t", text, $time);
    end
  endtask

  task expect_read;
    input [11:0] addr;
    input [31:0] value;
    begin
      apb(1'b0, addr, 32'd0);
      checks = checks + 1;
      if (result_err || result_data !== value) begin
        errors = errors + 1;
        $display("ERROR read %h gave %h err %b, expected %h at %0t", addr, result_data, result_err, value, $time);
      end
    end
  endtask

  task expect_write;
    input [11:0] addr;
    input [31:0] value;
    input        err;
    begin
      apb(1'b1, addr, value);
      checks = checks + 1;
      if (result_err !== err) begin
        errors = errors + 1;
        $display("ERROR write %h = %h gave err %b, expected %b at %0t", addr, value, result_err, err, $time);
      end
    end
  endtask

  task expect_read_error;
    input [11:0] addr;
    begin
      apb(1'b0, addr, 32'd0);
      checks = checks + 1;
      if (!result_err || result_data !== 32'd0) begin
        errors = errors + 1;
        $display("ERROR read %h gave %h err %b, expected PSLVERR at %0t", addr, result_data, result_err, $time);
      end
    end
  endtask

  task clk_cycles;
    input integer count;
    begin
      repeat (count) @(posedge clk);
      #1;
    end
  endtask

  // Wait until the clk domain answers again after a reset
  task wait_alive;
    integer tries;
    begin
      tries = 0;
      result_err = 1'b1;
      while (result_err) begin
        apb(1'b0, 12'h000, 32'd0);
        tries = tries + 1;
        if (tries > 20) begin
          $display("BENCH FAIL clk domain never answers");
          $finish;
        end
      end
    end
  endtask

  task pulse_event;
    input integer which;
    begin
      @(posedge clk);
      #1;
      case (which)
        0: begin ev_step_end = 1'b1; ev_noframe = 1'b1; end
        1: ev_pose_framing = 1'b1;
        2: ev_caps_framing = 1'b1;
        3: begin ev_step_end = 1'b1; ev_overrun = 1'b1; end
        4: begin ev_step_end = 1'b1; ev_depth = 1'b1; end
        5: begin ev_step_end = 1'b1; ev_discard = 1'b1; end
        default: ev_step_end = 1'b1;
      endcase
      @(posedge clk);
      #1;
      ev_step_end     = 1'b0;
      ev_noframe      = 1'b0;
      ev_pose_framing = 1'b0;
      ev_caps_framing = 1'b0;
      ev_overrun      = 1'b0;
      ev_depth        = 1'b0;
      ev_discard      = 1'b0;
    end
  endtask

  function [15:0] link_reset;
    input integer term;
    begin
      link_reset = ((term % 12) == 0 || (term % 12) == 5 || (term % 12) == 10) ? 16'd16384 : 16'd0;
    end
  endfunction

  function [11:0] link_addr;
    input integer term;
    begin
      link_addr = 12'h100 + 64 * (term / 12) + 4 * (term % 12);
    end
  endfunction

  // Tree words the bench expects, by {body, node}
  reg [63:0] tree_model [0:2047];
  reg [63:0] word;
  reg [31:0] value;
  integer    index;
  integer    step;
  integer    delay;
  integer    term;
  integer    body;
  integer    node;
  integer    issue;
  reg        refused;
  integer    known [0:15];
  integer    known_count = 0;
  reg        issued [0:7];
  reg [10:0] issued_at [0:7];

  initial begin
    #100;
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_alive;

    // Reset values
    expect_read(12'h000, 32'h7A1C_D001);
    expect_read(12'h004, 32'd0);
    expect_read(12'h008, 32'h0000_5A00);
    expect_read(12'h00C, 32'd0);
    expect_read(12'h010, 32'd100);
    expect_read(12'h014, 32'd300);
    expect_read(12'h018, 32'd133000);
    expect_read(12'h01C, 32'hFF);
    expect_read(12'h020, 32'd133000);
    expect_read(12'h024, 32'd0);
    expect_read(12'h030, 32'd0);
    for (term = 0; term < 96; term = term + 1) begin
      expect_read(link_addr(term), {16'd0, link_reset(term)});
      if (link_params[term*16 +: 16] !== link_reset(term)) begin
        fail("link reset value on the bus");
      end
    end
    if (snap_stop !== 10'd100 || snap_slow !== 10'd300 || snap_budget !== 20'd133000 || snap_body_en !== 8'hFF) begin
      fail("step copies after reset");
    end

    // Read and write every plain register, with the bits outside each field
    expect_write(12'h004, 32'hFFFF_FFFF, 1'b0);
    expect_read(12'h004, 32'd1);
    if (!enable) fail("enable output");
    expect_write(12'h004, 32'd0, 1'b0);
    expect_write(12'h018, 32'hFFFF_FFFF, 1'b0);
    expect_read(12'h018, 32'h000F_FFFF);
    expect_write(12'h01C, 32'h1234_56A5, 1'b0);
    expect_read(12'h01C, 32'h0000_00A5);
    expect_write(12'h020, 32'hFFAB_CDEF, 1'b0);
    expect_read(12'h020, 32'h00AB_CDEF);
    if (age_limit !== 24'hAB_CDEF) fail("age_limit output");

    // Margin order
    expect_write(12'h010, 32'd301, 1'b1);
    expect_read(12'h010, 32'd100);
    expect_write(12'h014, 32'd99, 1'b1);
    expect_read(12'h014, 32'd300);
    expect_write(12'h010, 32'd300, 1'b0);
    expect_read(12'h010, 32'd300);
    expect_write(12'h014, 32'd500, 1'b0);
    expect_write(12'h010, 32'd200, 1'b0);
    expect_write(12'h014, 32'd200, 1'b0);
    expect_write(12'h014, 32'd199, 1'b1);
    expect_read(12'h014, 32'd200);
    expect_write(12'h014, 32'hFFFF_F3FF, 1'b0);
    expect_read(12'h014, 32'h3FF);

    // Step copies follow step_start only
    expect_write(12'h018, 32'd5000, 1'b0);
    expect_write(12'h01C, 32'h0F, 1'b0);
    if (snap_stop !== 10'd100 || snap_body_en !== 8'hFF) fail("step copies moved without step_start");
    @(posedge clk);
    #1;
    step_start = 1'b1;
    @(posedge clk);
    #1;
    step_start = 1'b0;
    if (snap_stop !== 10'd200 || snap_slow !== 10'h3FF || snap_budget !== 20'd5000 || snap_body_en !== 8'h0F) begin
      fail("step copies at step_start");
    end
    expect_write(12'h010, 32'd10, 1'b0);
    if (snap_stop !== 10'd200) fail("step copy changed by a later write");

    // Read-only and unmapped addresses
    expect_write(12'h000, 32'd0, 1'b1);
    expect_write(12'h008, 32'd0, 1'b1);
    expect_write(12'h024, 32'd7, 1'b1);
    expect_read(12'h000, 32'h7A1C_D001);
    expect_read_error(12'h028);
    expect_read_error(12'h02C);
    expect_read_error(12'h03C);
    expect_read_error(12'h0FC);
    expect_read_error(12'h130);
    expect_read_error(12'h2FF);
    expect_read_error(12'h300);
    expect_read_error(12'hFFC);
    expect_read_error(12'h002);
    expect_read_error(12'h101);
    expect_write(12'h13C, 32'd1, 1'b1);
    expect_write(12'h028, 32'd1, 1'b1);

    // Fault flags: set by events, cleared by writing ones
    for (step = 0; step < 6; step = step + 1) begin
      pulse_event(step);
    end
    expect_read(12'h00C, 32'h3F);
    expect_read(12'h024, 32'd4);
    expect_write(12'h00C, 32'h05, 1'b0);
    expect_read(12'h00C, 32'h3A);
    expect_write(12'h00C, 32'hFFFF_FFFF, 1'b0);
    expect_read(12'h00C, 32'h00);
    pulse_event(6);
    expect_read(12'h00C, 32'h00);
    expect_read(12'h024, 32'd5);
    frame_seq = 8'hC3;
    busy      = 1'b1;
    expect_read(12'h008, 32'h0000_C301);
    busy      = 1'b0;

    // Link terms, sign extension and the bus layout
    for (term = 0; term < 96; term = term + 1) begin
      expect_write(link_addr(term), {16'hDEAD, 16'h8000 ^ term[15:0] ^ (term[15:0] << 8)}, 1'b0);
    end
    for (term = 0; term < 96; term = term + 1) begin
      value = {16'd0, 16'h8000 ^ term[15:0] ^ (term[15:0] << 8)};
      expect_read(link_addr(term), {{16{value[15]}}, value[15:0]});
      if (link_params[term*16 +: 16] !== value[15:0]) fail("link term on the bus");
    end
    expect_write(link_addr(7), 32'h0000_7FFF, 1'b0);
    expect_read(link_addr(7), 32'h0000_7FFF);

    // Tree window: one word in every bank, then a streamed run
    for (index = 0; index < 2048; index = index + 1) begin
      tree_model[index] = 64'bx;
    end
    for (body = 0; body < 8; body = body + 1) begin
      node = ($unsigned($random(seed)) % 256);
      word = {$random(seed), $random(seed)};
      tree_model[body*256 + node] = word;
      known[known_count] = body*256 + node;
      known_count = known_count + 1;
      expect_write(12'h030, body*256 + node, 1'b0);
      expect_write(12'h034, word[31:0], 1'b0);
      expect_write(12'h038, word[63:32], 1'b0);
      expect_read(12'h030, body*256 + ((node + 1) % 256));
    end
    for (body = 0; body < 8; body = body + 1) begin
      for (node = 0; node < 256; node = node + 1) begin
        if (tree_model[body*256 + node] !== 64'bx) begin
          word = tree_model[body*256 + node];
          expect_write(12'h030, body*256 + node, 1'b0);
          expect_read(12'h034, word[31:0]);
          expect_read(12'h038, word[63:32]);
          expect_read(12'h030, body*256 + ((node + 1) % 256));
        end
      end
    end

    // Streamed write across the node wrap of body 5, read back the same way
    expect_write(12'h030, 12'h5FC, 1'b0);
    for (step = 0; step < 8; step = step + 1) begin
      word = {$random(seed), $random(seed)};
      tree_model[5*256 + ((252 + step) % 256)] = word;
      known[known_count] = 5*256 + ((252 + step) % 256);
      known_count = known_count + 1;
      expect_write(12'h034, word[31:0], 1'b0);
      expect_write(12'h038, word[63:32], 1'b0);
    end
    expect_read(12'h030, 12'h504);
    expect_write(12'h030, 12'h5FC, 1'b0);
    for (step = 0; step < 8; step = step + 1) begin
      word = tree_model[5*256 + ((252 + step) % 256)];
      expect_read(12'h034, word[31:0]);
      expect_read(12'h038, word[63:32]);
    end
    expect_read(12'h030, 12'h504);

    // The HI latch doubles as the write holding register
    expect_write(12'h038, 32'h1357_9BDF, 1'b0);
    expect_read(12'h038, 32'h1357_9BDF);

    // Traversal reads: any bank in any cycle, data four cycles later
    expect_write(12'h004, 32'd1, 1'b0);
    fork
      for (issue = 0; issue < 400; issue = issue + 1) begin
        @(posedge clk);
        #1;
        rd_req = ($unsigned($random(seed)) % 4) != 0;
        index  = known[$unsigned($random(seed)) % known_count];
        rd_body = index[10:8];
        rd_node = index[7:0];
      end
      for (step = 0; step < 404; step = step + 1) begin
        @(posedge clk);
        if (step >= 4 && issued[(step - 4) % 8]) begin
          checks = checks + 1;
          if (tree_word !== tree_model[issued_at[(step - 4) % 8]]) begin
            errors = errors + 1;
            $display("ERROR traversal read of %h gave %h, expected %h", issued_at[(step - 4) % 8], tree_word,
                     tree_model[issued_at[(step - 4) % 8]]);
          end
        end
        issued[step % 8]    = rd_req;
        issued_at[step % 8] = {rd_body, rd_node};
      end
    join
    rd_req = 1'b0;
    expect_write(12'h004, 32'd0, 1'b0);

    // The window is closed while enabled or busy, and nothing changes
    expect_write(12'h030, 12'h5FC, 1'b0);
    expect_write(12'h004, 32'd1, 1'b0);
    expect_write(12'h030, 12'h000, 1'b1);
    expect_write(12'h034, 32'h0, 1'b1);
    expect_write(12'h038, 32'h0, 1'b1);
    expect_read_error(12'h030);
    expect_read_error(12'h034);
    expect_read_error(12'h038);
    expect_read_error(link_addr(3));
    expect_write(link_addr(3), 32'h0, 1'b1);
    expect_write(12'h004, 32'd0, 1'b0);
    busy = 1'b1;
    expect_write(12'h030, 12'h000, 1'b1);
    expect_read_error(12'h034);
    expect_write(link_addr(3), 32'h0, 1'b1);
    busy = 1'b0;
    expect_read(12'h030, 12'h5FC);
    word = tree_model[5*256 + 252];
    expect_read(12'h034, word[31:0]);
    expect_read(12'h038, word[63:32]);
    value = {16'd0, 16'h8000 ^ 16'd3 ^ (16'd3 << 8)};
    expect_read(link_addr(3), {{16{value[15]}}, value[15:0]});

    // clk reset alone, in every cycle of a write. A refused write must not
    // take effect, and the register is back at its reset value either way.
    for (delay = 0; delay < 48; delay = delay + 1) begin
      expect_write(12'h010, 32'd20, 1'b0);
      fork
        apb(1'b1, 12'h010, 32'd50);
        begin
          #(delay * pclk_ns * 0.15);
          rst_n = 1'b0;
          #(clk_ns * (1 + (delay % 5)));
          rst_n = 1'b1;
        end
      join
      checks = checks + 1;
      if (!result_done) fail("write with clk reset not finished");
      refused = result_err;
      wait_alive;
      apb(1'b0, 12'h010, 32'd0);
      if (refused && result_data == 32'd50) begin
        $display("ERROR refused write took effect, clk reset at step %0d", delay);
        errors = errors + 1;
      end
      if (result_data != 32'd100 && result_data != 32'd50) begin
        $display("ERROR STOP_MARGIN %0d after clk reset at delay %0d", result_data, delay);
        errors = errors + 1;
      end
    end

    // An access in the first pclk cycle after the clk reset ends
    clk_cycles(20);
    @(posedge clk);
    rst_n = 1'b0;
    #(2 * pclk_ns);
    @(posedge pclk);
    rst_n = 1'b1;
    expect_read_error(12'h000);
    wait_alive;
    expect_read(12'h010, 32'd100);

    // presetn alone, in every cycle of a tree word read. The next access, in
    // the first cycle after presetn ends, must get its own answer.
    expect_write(12'h030, 12'h5FC, 1'b0);
    for (delay = 0; delay < 60; delay = delay + 1) begin
      expect_write(12'h010, 32'd33, 1'b0);
      fork
        apb(1'b0, 12'h034, 32'd0);
        begin
          #(delay * pclk_ns * 0.17);
          presetn = 1'b0;
          #(pclk_ns * (1 + (delay % 3)));
          presetn = 1'b1;
        end
      join
      expect_read(12'h010, 32'd33);
      expect_read(12'h000, 32'h7A1C_D001);
    end

    // presetn alone during writes: each write lands or not, nothing else moves
    for (delay = 0; delay < 30; delay = delay + 1) begin
      expect_write(12'h018, 32'd1000, 1'b0);
      fork
        apb(1'b1, 12'h018, 32'd2000);
        begin
          #(delay * pclk_ns * 0.33);
          presetn = 1'b0;
          #(pclk_ns);
          presetn = 1'b1;
        end
      join
      apb(1'b0, 12'h018, 32'd0);
      checks = checks + 1;
      if (result_err || (result_data != 32'd1000 && result_data != 32'd2000)) begin
        fail("BUDGET after presetn");
      end
      expect_read(12'h010, 32'd33);
    end

    // Both resets together, then the first access
    for (delay = 0; delay < 12; delay = delay + 1) begin
      fork
        apb(1'b1, 12'h01C, 32'h33);
        begin
          #(delay * pclk_ns * 0.55);
          presetn = 1'b0;
          rst_n   = 1'b0;
          #(pclk_ns * (1 + delay % 2));
          presetn = 1'b1;
          rst_n   = 1'b1;
        end
      join
      wait_alive;
      expect_read(12'h01C, 32'hFF);
    end

    // One pulse of the minimum length on each reset, during a tree write
    expect_write(12'h030, 12'h100, 1'b0);
    expect_write(12'h034, 32'h1111_2222, 1'b0);
    fork
      apb(1'b1, 12'h038, 32'h3333_4444);
      begin
        #(pclk_ns * 1.25);
        rst_n = 1'b0;
        #(clk_ns);
        rst_n = 1'b1;
      end
    join
    wait_alive;
    expect_read(12'h030, 12'h000);

    $display("checks %0d", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
