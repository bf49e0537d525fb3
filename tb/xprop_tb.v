// Four-state check that no control output of tayra_cdu is unknown after reset.
`timescale 1ns/1ps

module xprop_tb;

  reg clk;
  reg pclk;
  reg tck;
  reg rst_n;
  reg presetn;
  reg trst_n;

  reg          pose_valid;
  reg  [127:0] pose_data;
  reg          caps_valid;
  reg  [127:0] caps_data;
  reg          res_ready;
  reg          apb_psel;
  reg          apb_penable;
  reg          apb_pwrite;
  reg  [11:0]  apb_paddr;
  reg  [31:0]  apb_pwdata;
  reg          tms;
  reg          tdi;
  reg          scan_en;
  reg  [7:0]   scan_in;

  wire         pose_ready;
  wire         caps_ready;
  wire         res_valid;
  wire [31:0]  res_data;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         tdo;
  wire [7:0]   scan_out;

  integer errors;
  reg     checking;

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

  // Clocks
  initial begin
    clk = 1'b0;
    forever #3.75 clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever #10.0 pclk = ~pclk;
  end

  initial begin
    tck = 1'b0;
    #4.7;
    forever #25.0 tck = ~tck;
  end

  // Control outputs
  task check;
    input [8*12-1:0] name;
    input            value;
    begin
      if (value !== 1'b0 && value !== 1'b1) begin
        errors = errors + 1;
        $display("XPROP FAIL %0s is %b at %0.1f ns", name, value, $realtime);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check("pose_ready", pose_ready);
      check("caps_ready", caps_ready);
      check("res_valid", res_valid);
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
    end
  end

  always @(posedge tck) begin
    if (checking)
      check("tdo", tdo);
  end

  // Data inputs stay unknown throughout, so only the control inputs and resets decide the outputs.
  // Checking starts during reset, once every clock has had an edge.
  initial begin
    errors = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    trst_n = 1'b0;
    pose_valid = 1'b0;
    pose_data = {128{1'bx}};
    caps_valid = 1'b0;
    caps_data = {128{1'bx}};
    res_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = {12{1'bx}};
    apb_pwdata = {32{1'bx}};
    tms = 1'b1;
    tdi = 1'bx;
    scan_en = 1'b0;
    scan_in = {8{1'bx}};

    #150.0;
    checking = 1'b1;
    #250.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    trst_n = 1'b1;
    #3000.0;
    checking = 1'b0;

    if (errors == 0) begin
      $display("XPROP PASS");
      $finish;
    end else begin
      $display("XPROP FAIL %0d unknown samples", errors);
      $fatal(1);
    end
  end

endmodule
