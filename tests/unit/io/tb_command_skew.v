// presetn during a register write, with the clear reaching the command flops at different times
`timescale 1ns/1ps
module tb_command_skew;

  // The reset tree reaches some of the 45 command flops later than the others. We model that by
  // holding the chosen command bits SKEW_NS longer on their way to the clk side, which RTL and a
  // zero-delay netlist otherwise never show. The top-level bench may not reach inside the unit, so
  // this case lives here.
  localparam real SKEW_NS = 0.3;

  reg clk     = 1'b0;
  reg pclk    = 1'b0;
  reg rst_n   = 1'b0;
  reg presetn = 1'b0;

  integer seed   = 1;
  integer errors = 0;
  integer trials = 0;
  real    pclk_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    fork
      forever #3.75 clk = ~clk;
      begin
        pclk_phase = ($unsigned($random(seed)) % 1000) * 0.02;
        #(pclk_phase);
        forever #10.0 pclk = ~pclk;
      end
    join
  end

  // Unit, with its functional ports idle and the TAP in reset
  reg         psel    = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite  = 1'b0;
  reg  [11:0] paddr   = 12'd0;
  reg  [31:0] pwdata  = 32'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;
  wire        pose_ready;
  wire        caps_ready;
  wire        res_valid;
  wire [31:0] res_data;
  wire        tdo;
  wire [7:0]  scan_out;

  tayra_cdu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pose_valid  (1'b0),
    .pose_ready  (pose_ready),
    .pose_data   (128'd0),
    .caps_valid  (1'b0),
    .caps_ready  (caps_ready),
    .caps_data   (128'd0),
    .res_valid   (res_valid),
    .res_ready   (1'b0),
    .res_data    (res_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .tck         (1'b0),
    .tms         (1'b1),
    .tdi         (1'b0),
    .tdo         (tdo),
    .trst_n      (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Late command bits {write, address, data}. When presetn falls they keep their old value on the
  // way to the clk side for SKEW_NS, and the other bits follow the command flops.
  reg  [44:0] late_bits = 45'd0;
  reg  [44:0] held;
  wire [44:0] command = {dut.u_apb.write_q, dut.u_apb.addr_q, dut.u_apb.wdata_q};
  wire [44:0] command_seen = (held & late_bits) | (command & ~late_bits);
  wire        write_seen = command_seen[44];
  wire [11:0] addr_seen = command_seen[43:32];
  wire [31:0] wdata_seen = command_seen[31:0];

  always @(negedge presetn) begin
    held = command;
    if (late_bits != 45'd0) begin
      force dut.xwrite = write_seen;
      force dut.xaddr  = addr_seen;
      force dut.xwdata = wdata_seen;
      #(SKEW_NS);
      release dut.xwrite;
      release dut.xaddr;
      release dut.xwdata;
    end
  end

  // Watchdog
  initial begin
    #5_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // APB master. A transfer that presetn cuts short is abandoned, as a master on the same reset would.
  reg [31:0] result_data;
  reg        result_err;
  reg        result_done;
  integer    waits;

  task apb;
    input        write;
    input [11:0] addr;
    input [31:0] data;
    begin
      result_done = 1'b0;
      result_err  = 1'b0;
      result_data = 32'd0;
      @(posedge pclk);
      #1;
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = write;
      paddr   = addr;
      pwdata  = data;
      @(posedge pclk);
      #1;
      penable = 1'b1;
      waits = 0;
      @(posedge pclk);
      while (!pready && presetn) begin
        waits = waits + 1;
        if (waits > 500) begin
          $display("BENCH FAIL APB hang at %h", addr);
          $finish;
        end
        @(posedge pclk);
      end
      if (presetn) begin
        result_data = prdata;
        result_err  = pslverr;
        result_done = 1'b1;
      end
      #1;
      psel    = 1'b0;
      penable = 1'b0;
    end
  endtask

  task wait_alive;
    integer tries;
    begin
      tries = 0;
      result_err = 1'b1;
      while (result_err || !result_done) begin
        apb(1'b0, 12'h000, 32'd0);
        tries = tries + 1;
        if (tries > 20) begin
          $display("BENCH FAIL clk domain never answers");
          $finish;
        end
      end
    end
  endtask

  reg [44:0] late_set;
  integer    set;
  integer    clk_edge;
  real       lead;

  task check_read;
    input [11:0] addr;
    input [31:0] first;
    input [31:0] second;
    begin
      apb(1'b0, addr, 32'd0);
      if (result_err || (result_data !== first && result_data !== second)) begin
        errors = errors + 1;
        $display("ERROR read %h gave %h err %b, expected %h or %h (late bits %h, edge %0d, lead %0.2f ns) at %0.1f ns",
                 addr, result_data, result_err, first, second, late_set, clk_edge, lead, $realtime);
      end
    end
  endtask

  // One write of data to addr, cut by presetn lead ns before the clk_edge-th clk edge after xreq
  // rises (from the second). Every register must then hold its reset value, or the written one where
  // it was addressed.
  task cut_write;
    input [11:0] addr;
    input [31:0] data;
    input [44:0] late;
    begin
      rst_n   = 1'b0;
      presetn = 1'b0;
      #150;
      rst_n   = 1'b1;
      presetn = 1'b1;
      wait_alive;
      late_bits = late;
      fork
        apb(1'b1, addr, data);
        begin
          @(posedge dut.xreq);
          repeat (clk_edge - 1) @(posedge clk);
          #(7.5 - lead);
          presetn = 1'b0;
          #150;
          presetn = 1'b1;
        end
      join
      wait_alive;
      late_bits = 45'd0;
      check_read(12'h004, 32'd0, addr == 12'h004 ? data & 32'h1 : 32'd0);
      check_read(12'h010, 32'd100, addr == 12'h010 ? data & 32'h3FF : 32'd100);
      check_read(12'h014, 32'd300, addr == 12'h014 ? data & 32'h3FF : 32'd300);
      check_read(12'h018, 32'd133000, addr == 12'h018 ? data & 32'hF_FFFF : 32'd133000);
      check_read(12'h01C, 32'hFF, addr == 12'h01C ? data & 32'hFF : 32'hFF);
      trials = trials + 1;
    end
  endtask

  // Late bits: write, address bit 4 and data bit 3, then random sets
  initial begin
    #100;
    for (set = 0; set < 8; set = set + 1) begin
      if (set == 0) begin
        late_set = (45'd1 << 44) | (45'd1 << 36) | (45'd1 << 3);
      end else begin
        late_set = {$random(seed), $random(seed)};
      end
      for (clk_edge = 2; clk_edge <= 5; clk_edge = clk_edge + 1) begin
        lead = 0.1;
        cut_write(12'h010, 32'd200, late_set);
        lead = 0.2;
        cut_write(12'h01C, 32'h0F, late_set);
      end
    end
    $display("%0d cut writes, %0d errors", trials, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
