// Every 18-bit angle through the CORDIC against the model, with random input gaps
`timescale 1ns/1ps
module tb_cordic;

  localparam LATENCY = 8;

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
  reg [17:0] sent [0:LATENCY];
  reg        sent_valid [0:LATENCY];
  integer next_angle = 0;
  integer checked = 0;
  integer errors = 0;
  integer cycle = 0;
  integer k;
  reg [31:0] vector_seed = 32'd1;
  reg [1023:0] path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "cordic.hex";
    end
    $readmemh(path, expected);
    for (k = 0; k <= LATENCY; k = k + 1) begin
      sent[k] = 18'd0;
      sent_valid[k] = 1'b0;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Stimulus and check
  // An angle driven after edge t is sampled at edge t+1 and read here after edge t+1+LATENCY.
  always @(posedge clk) begin
    if (rst_n) begin
      cycle = cycle + 1;
      if (out_valid !== sent_valid[LATENCY]) begin
        $display("cycle %0d: out_valid %b, expected %b", cycle, out_valid, sent_valid[LATENCY]);
        errors = errors + 1;
      end
      if (sent_valid[LATENCY] && {cos_out, sin_out} !== expected[sent[LATENCY]]) begin
        if (errors < 10) begin
          $display("angle %0d: cos %0d sin %0d, expected %0d %0d", sent[LATENCY],
                   $signed(cos_out), $signed(sin_out),
                   $signed(expected[sent[LATENCY]][31:16]), $signed(expected[sent[LATENCY]][15:0]));
        end
        errors = errors + 1;
      end
      if (sent_valid[LATENCY]) begin
        checked = checked + 1;
      end
      for (k = LATENCY; k > 0; k = k - 1) begin
        sent[k] = sent[k - 1];
        sent_valid[k] = sent_valid[k - 1];
      end
      vector_seed = vector_seed * 32'd1103515245 + 32'd12345;
      if (next_angle < 262144 && vector_seed[20:18] != 3'd0) begin
        in_valid <= 1'b1;
        angle <= next_angle;
        sent[0] = next_angle;
        sent_valid[0] = 1'b1;
        next_angle = next_angle + 1;
      end else begin
        in_valid <= 1'b0;
        angle <= vector_seed[31:14];
        sent[0] = 18'd0;
        sent_valid[0] = 1'b0;
      end
      if (checked == 262144) begin
        $display("tb_cordic: %0d angles, %0d errors", checked, errors);
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
        end
        $finish;
      end
    end
  end

  initial begin
    #(7.5 * 400000);
    $display("tb_cordic: watchdog after %0d angles", checked);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
