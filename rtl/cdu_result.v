// Result register on the 32-bit valid/ready port
module cdu_result (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        load,
  input  wire [31:0] word,
  output wire        res_free,
  output wire        res_valid,
  input  wire        res_ready,
  output wire [31:0] res_data
);

  reg        valid_q;
  reg        free_q;
  reg [31:0] data_q;

  wire accept = load && free_q;
  wire taken  = valid_q && res_ready;

  // free_q is kept as its own flop so that res_free leaves the unit registered
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      free_q  <= 1'b1;
    end else if (accept) begin
      valid_q <= 1'b1;
      free_q  <= 1'b0;
    end else if (taken) begin
      valid_q <= 1'b0;
      free_q  <= 1'b1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      data_q <= 32'd0;
    else if (accept)
      data_q <= word;
  end

  assign res_free  = free_q;
  assign res_valid = valid_q;
  assign res_data  = data_q;

endmodule
