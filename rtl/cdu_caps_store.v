module cdu_caps_store (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_mode,

  input  wire         rec_valid,
  output wire         rec_ready,
  input  wire         rec_first,
  input  wire         rec_last,
  input  wire [127:0] rec_data,

  input  wire [23:0]  age_limit,

  input  wire         frame_take,
  input  wire         frame_release,
  output wire         frame_ok,
  output wire         frame_stale,
  output wire         frame_fault,
  output wire [7:0]   frame_count,

  output wire         cap_valid,
  output wire [6:0]   cap_index,
  output wire [127:0] cap_record,

  output wire         framing_error,
  output wire [7:0]   frame_seq,

  input  wire [3:0]   bist_en,
  input  wire [3:0]   bist_inj,
  input  wire [15:0]  bist_cmd,
  output wire [3:0]   bist_fail
);
endmodule
