// Reset synchronizer: asynchronous assertion, release after two clock edges
module cdu_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg meta;
  reg stable;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta   <= 1'b0;
      stable <= 1'b0;
    end else begin
      meta   <= 1'b1;
      stable <= meta;
    end
  end

  // In scan test the tester drives the reset pin directly, so bypass the
  // synchronizer flops that are themselves on the chain.
  assign rst_out_n = test_mode ? rst_in_n : stable;

endmodule
