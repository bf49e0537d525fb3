// tayra_cdu with idle functional ports, inside the scan and BIST testbenches

wire [7:0]   scan_out;

wire         pose_ready;
wire         caps_ready;
wire         res_valid;
wire [31:0]  res_data;
wire [31:0]  apb_prdata;
wire         apb_pready;
wire         apb_pslverr;
wire         tdo;

tayra_cdu dut (
  .clk         (clk),
  .rst_n       (rst_n),
  .pose_valid  (1'b0),
  .pose_ready  (pose_ready),
  .pose_data   (128'b0),
  .caps_valid  (1'b0),
  .caps_ready  (caps_ready),
  .caps_data   (128'b0),
  .res_valid   (res_valid),
  .res_ready   (1'b0),
  .res_data    (res_data),
  .pclk        (pclk),
  .presetn     (presetn),
  .apb_psel    (1'b0),
  .apb_penable (1'b0),
  .apb_pwrite  (1'b0),
  .apb_paddr   (12'b0),
  .apb_pwdata  (32'b0),
  .apb_prdata  (apb_prdata),
  .apb_pready  (apb_pready),
  .apb_pslverr (apb_pslverr),
  .tck         (tck),
  .tms         (tms),
  .tdi         (tdi),
  .tdo         (tdo),
  .trst_n      (trst_n),
  .scan_en     (scan_en),
  .scan_in     (scan_in),
  .scan_out    (scan_out)
);
