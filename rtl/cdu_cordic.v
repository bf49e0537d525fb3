// Sine and cosine of an 18-bit binary angle by 16 CORDIC rotations over eight stages.
// The fold into [-pi/2, pi/2) is only wiring at the input. The first stage takes three
// rotations, because x and y are still constants chosen by the first directions, the next
// six take two each, and the last takes one with the rounding and the negation back,
// so a result leaves eight cycles after its angle.
// The pipeline never stalls, and out_valid only marks which results came from in_valid.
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

  function signed [18:0] atan_term;
    input integer i;
    begin
      case (i)
        0:       atan_term = 19'sd131072;
        1:       atan_term = 19'sd77376;
        2:       atan_term = 19'sd40884;
        3:       atan_term = 19'sd20753;
        4:       atan_term = 19'sd10417;
        5:       atan_term = 19'sd5213;
        6:       atan_term = 19'sd2607;
        7:       atan_term = 19'sd1304;
        8:       atan_term = 19'sd652;
        9:       atan_term = 19'sd326;
        10:      atan_term = 19'sd163;
        11:      atan_term = 19'sd81;
        12:      atan_term = 19'sd41;
        13:      atan_term = 19'sd20;
        14:      atan_term = 19'sd10;
        default: atan_term = 19'sd5;
      endcase
    end
  endfunction

  // Rotations first to last, returned as {x, y, z}
  function [54:0] rotate;
    input [17:0] x_in;
    input [17:0] y_in;
    input [18:0] z_in;
    input integer first;
    input integer last;
    reg signed [17:0] x;
    reg signed [17:0] y;
    reg signed [18:0] z;
    reg signed [17:0] x_shift;
    reg signed [17:0] y_shift;
    integer k;
    begin
      x = x_in;
      y = y_in;
      z = z_in;
      for (k = first; k <= last; k = k + 1) begin
        x_shift = x >>> k;
        y_shift = y >>> k;
        if (z[18]) begin
          x = x + y_shift;
          y = y - x_shift;
          z = z + atan_term(k);
        end else begin
          x = x - y_shift;
          y = y + x_shift;
          z = z - atan_term(k);
        end
      end
      rotate = {x, y, z};
    end
  endfunction

  // Stage inputs
  wire [8*18-1:0] x_chain;
  wire [8*18-1:0] y_chain;
  wire [8*19-1:0] z_chain;
  wire [7:0]      negate_chain;
  wire [7:0]      valid_chain;

  // Fold
  // Adding or subtracting pi flips bit 17, so the folded angle is bits 16:0 read
  // as signed, and a fold happened when bits 17 and 16 differ.
  assign x_chain[17:0]   = X_START;
  assign y_chain[17:0]   = 18'sd0;
  assign z_chain[18:0]   = {angle[16:0], 2'b00};
  assign negate_chain[0] = angle[17] ^ angle[16];
  assign valid_chain[0]  = in_valid;

  // Rotations 0 to 14
  // x and y stay within 18 bits and z within 17 - 2s bits after stage s for every
  // input angle, so the registers are cut below the 20 bits of the arithmetic
  // definition without changing any result.
  genvar s;
  generate
    for (s = 0; s < 7; s = s + 1) begin : g_stage
      localparam ZW    = 17 - 2 * s;
      localparam FIRST = (s == 0) ? 0 : 2 * s + 1;
      localparam LAST  = 2 * s + 2;

      wire [54:0] rotated = rotate(x_chain[18*s +: 18], y_chain[18*s +: 18], z_chain[19*s +: 19], FIRST, LAST);

      reg               valid_q;
      reg               negate_q;
      reg signed [17:0] x_q;
      reg signed [17:0] y_q;
      reg [ZW-1:0]      z_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid_q  <= 1'b0;
          negate_q <= 1'b0;
          x_q      <= 18'sd0;
          y_q      <= 18'sd0;
          z_q      <= {ZW{1'b0}};
        end else begin
          valid_q  <= valid_chain[s];
          negate_q <= negate_chain[s];
          x_q      <= rotated[54:37];
          y_q      <= rotated[36:19];
          z_q      <= rotated[ZW-1:0];
        end
      end

      assign x_chain[18*(s+1) +: 18] = x_q;
      assign y_chain[18*(s+1) +: 18] = y_q;
      assign z_chain[19*(s+1) +: 19] = {{(19 - ZW){z_q[ZW-1]}}, z_q};
      assign negate_chain[s+1]       = negate_q;
      assign valid_chain[s+1]        = valid_q;
    end
  endgenerate

  // Rotation 15, round to Q2.14 and unfold
  wire [54:0]        last_rotated = rotate(x_chain[143:126], y_chain[143:126], z_chain[151:133], 15, 15);
  wire signed [17:0] x_round      = last_rotated[54:37] + 18'sd2;
  wire signed [17:0] y_round      = last_rotated[36:19] + 18'sd2;
  wire signed [15:0] cos_fold     = x_round[17:2];
  wire signed [15:0] sin_fold     = y_round[17:2];

  reg               valid_q;
  reg signed [15:0] cos_q;
  reg signed [15:0] sin_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      cos_q   <= 16'sd0;
      sin_q   <= 16'sd0;
    end else begin
      valid_q <= valid_chain[7];
      cos_q   <= negate_chain[7] ? -cos_fold : cos_fold;
      sin_q   <= negate_chain[7] ? -sin_fold : sin_fold;
    end
  end

  assign out_valid = valid_q;
  assign cos_out   = cos_q;
  assign sin_out   = sin_q;

endmodule
