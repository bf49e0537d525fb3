// Two-state equivalents of the kit's UDPs that tayra_cdu's cells use, for Verilator
`timescale 1ns/10ps

module ihp_dff_r_v (output reg q, input v, input clk, input d, input r, input xcr);
  always @(posedge clk or posedge r) begin
    if (r) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end
endmodule

module ihp_latch_v (output reg q, input v, input clk, input d);
  always @* begin
    if (clk) begin
      q = d;
    end
  end
endmodule

module ihp_latch_r_v (output reg q, input v, input clk, input d, input r);
  always @* begin
    if (r) begin
      q = 1'b0;
    end else if (clk) begin
      q = d;
    end
  end
endmodule

module ihp_mux2_v (output z, input a, input b, input s);
  assign z = s ? b : a;
endmodule
