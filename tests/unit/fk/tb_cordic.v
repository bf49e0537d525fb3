// Every 18-bit angle through the CORDIC against the model, with gaps and restarts
`timescale 1ns/1ps
module tb_cordic;

  localparam LATENCY = 16;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  always #3.75 clk = ~clk;

  reg         in_valid = 1'b0;
  reg  [17:0] angle = 18'd0;
  wire        out_valid;
  wire [15:0] cos_out;
  wire [15:0] sin_out;

  cdu_cordic dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .angle     (angle),
    .out_valid (out_valid),
    .cos_out   (cos_out),
    .sin_out   (sin_out)
  );

  reg [31:0] expected [0:262143];
  integer checked = 0;
  integer restarts = 0;
  integer errors = 0;
  integer next_angle;
  integer wait_cycles;
  integer k;
  reg [31:0] seed = 32'd1;
  reg [1023:0] path;

  task fail;
    input [8*48-1:0] what;
    begin
      if (errors < 10) begin
        $display("angle %0d: %0s", next_angle, what);
      end
      errors = errors + 1;
    end
  endtask

  task advance_seed;
    begin
      seed = seed * 32'd1103515245 + 32'd12345;
    end
  endtask

  // One angle on in_valid for a cycle
  task send;
    input [17:0] value;
    begin
      in_valid <= 1'b1;
      angle <= value;
      @(posedge clk);
      in_valid <= 1'b0;
      angle <= seed[31:14];
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "cordic.hex";
    end
    $readmemh(path, expected);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    for (next_angle = 0; next_angle < 262144; next_angle = next_angle + 1) begin
      // Idle gap, in which the previous result must hold
      advance_seed;
      repeat (seed[17:16]) begin
        @(posedge clk);
        #1;
        if (next_angle > 0 && (out_valid !== 1'b1 || {cos_out, sin_out} !== expected[next_angle - 1])) begin
          fail("result not held while idle");
        end
      end

      // A decoy angle, cut short by the real one
      if (seed[20:18] == 3'd0) begin
        send(seed[31:14]);
        advance_seed;
        repeat (seed[19:16] % LATENCY) begin
          @(posedge clk);
          #1;
          if (out_valid !== 1'b0) begin
            fail("out_valid during a rotation");
          end
        end
        restarts = restarts + 1;
      end

      send(next_angle);
      wait_cycles = 0;
      #1;
      while (out_valid !== 1'b1 && wait_cycles < LATENCY + 4) begin
        @(posedge clk);
        #1;
        wait_cycles = wait_cycles + 1;
      end
      if (wait_cycles != LATENCY) begin
        $display("  result after %0d cycles", wait_cycles);
        fail("latency");
      end
      if ({cos_out, sin_out} !== expected[next_angle]) begin
        $display("  cos %0d sin %0d, expected %0d %0d", $signed(cos_out), $signed(sin_out),
                 $signed(expected[next_angle][31:16]), $signed(expected[next_angle][15:0]));
        fail("result differs from the model");
      end
      checked = checked + 1;
    end

    $display("tb_cordic: %0d angles, %0d restarts, %0d errors", checked, restarts, errors);
    if (errors == 0 && checked == 262144) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
