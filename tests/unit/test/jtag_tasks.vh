// JTAG driver tasks, included inside a testbench module with tck, tms, tdi, tdo

task jtag_clock;
  input  tms_value;
  input  tdi_value;
  output tdo_value;
  begin
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  end
endtask

task jtag_reset;
  integer n;
  reg unused;
  begin
    for (n = 0; n < 5; n = n + 1) begin
      jtag_clock(1'b1, 1'b0, unused);
    end
    jtag_clock(1'b0, 1'b0, unused);
  end
endtask

// From Run-Test/Idle back to Run-Test/Idle
task jtag_ir;
  input  [2:0] value;
  output [2:0] captured;
  integer n;
  reg bit_out;
  begin
    jtag_clock(1'b1, 1'b0, bit_out);
    jtag_clock(1'b1, 1'b0, bit_out);
    jtag_clock(1'b0, 1'b0, bit_out);
    jtag_clock(1'b0, 1'b0, bit_out);
    for (n = 0; n < 3; n = n + 1) begin
      jtag_clock(n == 2, value[n], bit_out);
      captured[n] = bit_out;
    end
    jtag_clock(1'b1, 1'b0, bit_out);
    jtag_clock(1'b0, 1'b0, bit_out);
  end
endtask

task jtag_dr;
  input  integer width;
  input  [63:0]  value;
  output [63:0]  captured;
  integer n;
  reg bit_out;
  begin
    captured = 64'd0;
    jtag_clock(1'b1, 1'b0, bit_out);
    jtag_clock(1'b0, 1'b0, bit_out);
    jtag_clock(1'b0, 1'b0, bit_out);
    for (n = 0; n < width; n = n + 1) begin
      jtag_clock(n == width - 1, value[n], bit_out);
      captured[n] = bit_out;
    end
    jtag_clock(1'b1, 1'b0, bit_out);
    jtag_clock(1'b0, 1'b0, bit_out);
  end
endtask
