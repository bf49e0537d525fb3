// Sine and cosine of an 18-bit binary angle by 16 CORDIC rotations on one reused stage.
// in_valid loads the folded angle and restarts the rotations, even if an angle is still
// in progress. out_valid rises 16 cycles later and stays high, with the rounded and
// unfolded results on cos_out and sin_out, until the next in_valid.
module cdu_cordic (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [17:0] angle,
  output wire        out_valid,
  output wire [15:0] cos_out,
  output wire [15:0] sin_out
);

  localparam signed [17:0] X_START = 18'sd39797;

  reg               busy;
  reg               done;
  reg [3:0]         step;
  reg               negate;
  reg signed [17:0] x;
  reg signed [17:0] y;
  reg signed [18:0] z;

  // Arctangent table
  reg signed [18:0] atan_term;

  always @* begin
    case (step)
      4'd0:    atan_term = 19'sd131072;
      4'd1:    atan_term = 19'sd77376;
      4'd2:    atan_term = 19'sd40884;
      4'd3:    atan_term = 19'sd20753;
      4'd4:    atan_term = 19'sd10417;
      4'd5:    atan_term = 19'sd5213;
      4'd6:    atan_term = 19'sd2607;
      4'd7:    atan_term = 19'sd1304;
      4'd8:    atan_term = 19'sd652;
      4'd9:    atan_term = 19'sd326;
      4'd10:   atan_term = 19'sd163;
      4'd11:   atan_term = 19'sd81;
      4'd12:   atan_term = 19'sd41;
      4'd13:   atan_term = 19'sd20;
      4'd14:   atan_term = 19'sd10;
      default: atan_term = 19'sd5;
    endcase
  end

  // Rotation
  // x and y stay within 18 bits and z within 19 for every input angle, so the
  // registers are cut below the 20 bits of the arithmetic definition without
  // changing any result.
  wire signed [17:0] x_shift = x >>> step;
  wire signed [17:0] y_shift = y >>> step;
  wire signed [17:0] x_next  = z[18] ? x + y_shift : x - y_shift;
  wire signed [17:0] y_next  = z[18] ? y - x_shift : y + x_shift;
  wire signed [18:0] z_next  = z[18] ? z + atan_term : z - atan_term;

  // Fold
  // Adding or subtracting pi flips bit 17, so the folded angle is bits 16:0 read
  // as signed, and a fold happened when bits 17 and 16 differ.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      done   <= 1'b0;
      step   <= 4'd0;
      negate <= 1'b0;
      x      <= 18'sd0;
      y      <= 18'sd0;
      z      <= 19'sd0;
    end else if (in_valid) begin
      busy   <= 1'b1;
      done   <= 1'b0;
      step   <= 4'd0;
      negate <= angle[17] ^ angle[16];
      x      <= X_START;
      y      <= 18'sd0;
      z      <= {angle[16:0], 2'b00};
    end else if (busy) begin
      busy   <= step != 4'd15;
      done   <= step == 4'd15;
      step   <= step + 4'd1;
      x      <= x_next;
      y      <= y_next;
      z      <= z_next;
    end
  end

  // Round to Q2.14 and unfold
  // Negation is folded into the rounding, since -((x + 2) >>> 2) equals
  // (~x + 2) >>> 2 exactly, which leaves one adder per output.
  wire signed [17:0] x_round = (x ^ {18{negate}}) + 18'sd2;
  wire signed [17:0] y_round = (y ^ {18{negate}}) + 18'sd2;

  assign out_valid = done;
  assign cos_out   = x_round[17:2];
  assign sin_out   = y_round[17:2];

endmodule
