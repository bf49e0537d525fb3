// Capsule ingress: turns each capsule word into its 128-bit capsule record.
// One word is in work at a time, held in the port register that took it. We
// form d = p1 - p0, square its axes by shift and add, normalize L2 by
// single-bit shifts and divide (2^53 - 1) by it one quotient bit per cycle, all
// on one set of registers. A capsule takes at most about 75 cycles, and
// caps_ready is high only while no word is in work.
module cdu_caps_in (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         caps_valid,
  output wire         caps_ready,
  input  wire [127:0] caps_data,

  output wire         rec_valid,
  input  wire         rec_ready,
  output wire         rec_first,
  output wire         rec_last,
  output wire [127:0] rec_data
);

  localparam [2:0] ST_IDLE   = 3'd0;
  localparam [2:0] ST_DIFF   = 3'd1;
  localparam [2:0] ST_SQUARE = 3'd2;
  localparam [2:0] ST_NORM   = 3'd3;
  localparam [2:0] ST_SHIFT  = 3'd4;
  localparam [2:0] ST_DIVIDE = 3'd5;
  localparam [2:0] ST_OUT    = 3'd6;

  reg  [2:0]  state;
  reg  [4:0]  count;
  reg         ready_q;
  reg         valid_q;
  reg         first_q;
  reg         last_q;
  reg  [38:0] p0;
  reg  [38:0] p1;
  reg  [9:0]  radius;
  reg  [13:0] seg_x;
  reg  [13:0] seg_y;
  reg  [13:0] seg_z;
  reg  [1:0]  axis;
  reg  [27:0] length2;
  reg  [29:0] divisor;
  reg  [29:0] remainder;
  reg  [23:0] quotient;
  reg  [4:0]  exponent;
  reg         degenerate;

  wire take = caps_valid & ready_q;

  // Port register
  // The word is taken straight from the port while ready is high and held
  // while the capsule is in work, so no logic sits on the input budget. The
  // record fields p0 and radius and the flags are read from it until the
  // record is handed on.
  wire port_clk;

  cdu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gclk        (port_clk)
  );

  always @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b0;
      last_q  <= 1'b0;
      p0      <= 39'd0;
      p1      <= 39'd0;
      radius  <= 10'd0;
    end else begin
      first_q <= caps_data[127];
      last_q  <= caps_data[126];
      p0      <= caps_data[38:0];
      p1      <= caps_data[77:39];
      radius  <= caps_data[87:78];
    end
  end

  // Magnitude of the axis being squared
  reg  [13:0] seg;

  always @(*) begin
    case (axis)
      2'd0:    seg = seg_x;
      2'd1:    seg = seg_y;
      default: seg = seg_z;
    endcase
  end

  wire [13:0] magnitude = seg[13] ? (~seg + 14'd1) : seg;

  // Control and operands
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= ST_IDLE;
      count   <= 5'd0;
      ready_q <= 1'b0;
      valid_q <= 1'b0;
      seg_x   <= 14'd0;
      seg_y   <= 14'd0;
      seg_z   <= 14'd0;
      axis    <= 2'd0;
      length2 <= 28'd0;
    end else begin
      case (state)
        ST_IDLE: begin
          ready_q <= 1'b1;
          if (take) begin
            ready_q <= 1'b0;
            state   <= ST_DIFF;
          end
        end

        ST_DIFF: begin
          seg_x   <= {p1[12], p1[12:0]} - {p0[12], p0[12:0]};
          seg_y   <= {p1[25], p1[25:13]} - {p0[25], p0[25:13]};
          seg_z   <= {p1[38], p1[38:26]} - {p0[38], p0[38:26]};
          axis    <= 2'd0;
          count   <= 5'd0;
          length2 <= 28'd0;
          state   <= ST_SQUARE;
        end

        // Count 0 loads an axis, and each later cycle adds one multiplier
        // bit until no set bit is left.
        ST_SQUARE: begin
          count <= 5'd1;
          if (count != 5'd0) begin
            if (remainder[0]) begin
              length2 <= length2 + divisor[27:0];
            end
            if (remainder[13:1] == 13'd0) begin
              count <= 5'd0;
              axis  <= axis + 2'd1;
              if (axis == 2'd2) begin
                state <= ST_NORM;
              end
            end
          end
        end

        ST_NORM: begin
          state <= (length2 == 28'd0) ? ST_OUT : ST_SHIFT;
          if (length2 == 28'd0) begin
            valid_q <= 1'b1;
          end
        end

        ST_SHIFT: begin
          count <= 5'd23;
          if (divisor[29]) begin
            state <= ST_DIVIDE;
          end
        end

        ST_DIVIDE: begin
          count <= count - 5'd1;
          if (count == 5'd0) begin
            valid_q <= 1'b1;
            state   <= ST_OUT;
          end
        end

        ST_OUT: begin
          if (rec_ready) begin
            valid_q <= 1'b0;
            ready_q <= 1'b1;
            state   <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Square and divide registers, clock-gated outside their own states
  wire divider_on = (state == ST_SQUARE) | (state == ST_NORM) | (state == ST_SHIFT) | (state == ST_DIVIDE);
  wire divider_clk;

  cdu_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divider_on),
    .test_enable (scan_en),
    .gclk        (divider_clk)
  );

  // Every dividend bit below the first 29 is one, so each step shifts in a 1
  wire [30:0] partial    = {remainder, 1'b1};
  wire [30:0] difference = partial - {1'b0, divisor};
  wire        subtract   = ~difference[30];

  always @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor    <= 30'd0;
      remainder  <= 30'd0;
      quotient   <= 24'd0;
      exponent   <= 5'd0;
      degenerate <= 1'b0;
    end else begin
      case (state)
        ST_SQUARE: begin
          if (count == 5'd0) begin
            divisor   <= {16'd0, magnitude};
            remainder <= {16'd0, magnitude};
          end else begin
            divisor   <= {divisor[28:0], 1'b0};
            remainder <= {1'b0, remainder[29:1]};
          end
        end

        ST_NORM: begin
          divisor    <= {2'b00, length2};
          remainder  <= 30'h1FFF_FFFF;
          quotient   <= 24'd0;
          exponent   <= (length2 == 28'd0) ? 5'd0 : 5'd29;
          degenerate <= length2 == 28'd0;
        end

        ST_SHIFT: begin
          if (!divisor[29]) begin
            divisor  <= {divisor[28:0], 1'b0};
            exponent <= exponent - 5'd1;
          end
        end

        ST_DIVIDE: begin
          remainder <= subtract ? difference[29:0] : partial[29:0];
          quotient  <= {quotient[22:0], subtract};
        end

        default: begin
        end
      endcase
    end
  end

  // Outputs
  assign caps_ready = ready_q;
  assign rec_valid  = valid_q;
  assign rec_first  = first_q;
  assign rec_last   = last_q;
  assign rec_data   = {7'd0, degenerate, exponent, quotient, radius, seg_z, seg_y, seg_x, p0};

endmodule
