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
endmodule
