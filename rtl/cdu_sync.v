// Two-flop synchronizer, one per bit
module cdu_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] meta;
  reg [WIDTH-1:0] stable;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta   <= {WIDTH{1'b0}};
      stable <= {WIDTH{1'b0}};
    end else begin
      meta   <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
