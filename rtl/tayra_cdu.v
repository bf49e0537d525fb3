// Tayra-CDU swept-volume collision detection unit, top level.
// Poses go through forward kinematics into the transform store, the traversal
// walks every enabled body's sphere tree for every pose, and the lanes test each
// visited sphere against every capsule of the frame that the step holds.
module tayra_cdu #(
  parameter LANES = 1
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         pose_valid,
  output wire         pose_ready,
  input  wire [127:0] pose_data,

  input  wire         caps_valid,
  output wire         caps_ready,
  input  wire [127:0] caps_data,

  output wire         res_valid,
  input  wire         res_ready,
  output wire [31:0]  res_data,

  input  wire         pclk,
  input  wire         presetn,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  input  wire         tck,
  input  wire         tms,
  input  wire         tdi,
  output wire         tdo,
  input  wire         trst_n,

  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // Scan chains are stitched after synthesis; the outputs are rewired then.
  assign scan_out = 8'b0;

  // Test access
  wire        scan_mode;
  wire        bist_mode;
  wire [15:0] bist_ctrl;
  wire [31:0] bist_status;
  wire        tck_rst_n;

  cdu_reset_sync u_tck_reset (
    .clk       (tck),
    .rst_in_n  (trst_n),
    .test_mode (1'b0),
    .rst_out_n (tck_rst_n)
  );

  cdu_tap u_tap (
    .tck         (tck),
    .trst_n      (tck_rst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .scan_mode   (scan_mode),
    .bist_mode   (bist_mode),
    .bist_ctrl   (bist_ctrl),
    .bist_status (bist_status)
  );

  // Resets
  wire core_rst_n;
  wire apb_rst_n;

  cdu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  cdu_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // APB bridge and registers
  wire          xreq;
  wire          xwrite;
  wire [11:0]   xaddr;
  wire [31:0]   xwdata;
  wire          xack;
  wire [31:0]   xrdata;
  wire          xerr;
  wire          clk_alive;

  cdu_apb u_apb (
    .pclk        (pclk),
    .prst_n      (apb_rst_n),
    .scan_mode   (scan_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .xreq        (xreq),
    .xwrite      (xwrite),
    .xaddr       (xaddr),
    .xwdata      (xwdata),
    .xack        (xack),
    .xrdata      (xrdata),
    .xerr        (xerr),
    .clk_alive   (clk_alive)
  );

  wire          enable;
  wire [23:0]   age_limit;
  wire [1535:0] link_params;
  wire          step_start;
  wire [9:0]    snap_stop;
  wire [9:0]    snap_slow;
  wire [19:0]   snap_budget;
  wire [7:0]    snap_body_en;
  wire          cfg_req;
  wire          cfg_we;
  wire [2:0]    cfg_body;
  wire [7:0]    cfg_node;
  wire [63:0]   cfg_wdata;
  wire [63:0]   cfg_rdata;
  wire          cfg_done;
  wire          busy;
  wire          pose_framing;
  wire          caps_framing;
  wire [7:0]    frame_seq;

  wire          end_valid;
  wire          end_overrun;
  wire          end_discard;
  wire          end_noframe;
  wire          end_depth;
  wire          end_stale;
  wire          end_frame_fault;

  cdu_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .xreq            (xreq),
    .xwrite          (xwrite),
    .xaddr           (xaddr),
    .xwdata          (xwdata),
    .xack            (xack),
    .xrdata          (xrdata),
    .xerr            (xerr),
    .clk_alive       (clk_alive),
    .enable          (enable),
    .age_limit       (age_limit),
    .link_params     (link_params),
    .step_start      (step_start),
    .snap_stop       (snap_stop),
    .snap_slow       (snap_slow),
    .snap_budget     (snap_budget),
    .snap_body_en    (snap_body_en),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_body        (cfg_body),
    .cfg_node        (cfg_node),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .cfg_done        (cfg_done),
    .busy            (busy),
    .ev_pose_framing (pose_framing),
    .ev_caps_framing (caps_framing),
    .ev_step_end     (end_valid),
    .ev_overrun      (end_overrun),
    .ev_depth        (end_depth),
    .ev_noframe      (end_noframe),
    .ev_discard      (end_discard),
    .frame_seq       (frame_seq)
  );

  // Memory BIST
  wire [14:0] bist_en;
  wire [14:0] bist_inj;
  wire [15:0] bist_cmd;
  wire [14:0] bist_fail;

  cdu_mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .bist_mode   (bist_mode),
    .bist_ctrl   (bist_ctrl),
    .bist_status (bist_status),
    .bist_en     (bist_en),
    .bist_inj    (bist_inj),
    .bist_cmd    (bist_cmd),
    .bist_fail   (bist_fail)
  );

  // Pose ingress and forward kinematics
  wire         item_valid;
  wire         item_ready;
  wire         item_end;
  wire         item_discard;
  wire [3:0]   item_pose;
  wire [125:0] item_angles;

  cdu_pose_in u_pose_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pose_valid    (pose_valid),
    .pose_ready    (pose_ready),
    .pose_data     (pose_data),
    .item_valid    (item_valid),
    .item_ready    (item_ready),
    .item_end      (item_end),
    .item_discard  (item_discard),
    .item_pose     (item_pose),
    .item_angles   (item_angles),
    .framing_error (pose_framing)
  );

  wire        fk_wr_req;
  wire        fk_wr_ready;
  wire [7:0]  fk_wr_addr;
  wire [63:0] fk_wr_row0;
  wire [63:0] fk_wr_row1;
  wire [63:0] fk_wr_row2;
  wire        step_avail;
  wire        step_bank;
  wire [4:0]  step_poses_ready;
  wire        step_closed;
  wire        step_discard;
  wire        step_release;

  cdu_fk u_fk (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .item_valid       (item_valid),
    .item_ready       (item_ready),
    .item_end         (item_end),
    .item_discard     (item_discard),
    .item_pose        (item_pose),
    .item_angles      (item_angles),
    .link_params      (link_params),
    .wr_req           (fk_wr_req),
    .wr_ready         (fk_wr_ready),
    .wr_addr          (fk_wr_addr),
    .wr_row0          (fk_wr_row0),
    .wr_row1          (fk_wr_row1),
    .wr_row2          (fk_wr_row2),
    .step_avail       (step_avail),
    .step_bank        (step_bank),
    .step_poses_ready (step_poses_ready),
    .step_closed      (step_closed),
    .step_discard     (step_discard),
    .step_release     (step_release)
  );

  // Capsule ingress and store
  wire         rec_valid;
  wire         rec_ready;
  wire         rec_first;
  wire         rec_last;
  wire [127:0] rec_data;

  cdu_caps_in u_caps_in (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .caps_valid (caps_valid),
    .caps_ready (caps_ready),
    .caps_data  (caps_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_first  (rec_first),
    .rec_last   (rec_last),
    .rec_data   (rec_data)
  );

  wire         frame_take;
  wire         frame_release;
  wire         frame_ok;
  wire         frame_stale;
  wire         frame_fault;
  wire [7:0]   frame_count;
  wire         cap_valid;
  wire [6:0]   cap_index;
  wire [127:0] cap_record;

  cdu_caps_store u_caps_store (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_first     (rec_first),
    .rec_last      (rec_last),
    .rec_data      (rec_data),
    .age_limit     (age_limit),
    .frame_take    (frame_take),
    .frame_release (frame_release),
    .frame_ok      (frame_ok),
    .frame_stale   (frame_stale),
    .frame_fault   (frame_fault),
    .frame_count   (frame_count),
    .cap_valid     (cap_valid),
    .cap_index     (cap_index),
    .cap_record    (cap_record),
    .framing_error (caps_framing),
    .frame_seq     (frame_seq),
    .bist_en       (bist_en[14:11]),
    .bist_inj      (bist_inj[14:11]),
    .bist_cmd      (bist_cmd),
    .bist_fail     (bist_fail[14:11])
  );

  // Traversal
  wire               res_free;
  wire               issue_valid;
  wire [12:0]        issue_tag;
  wire [7:0]         issue_node;
  wire [7:0]         issue_xform_addr;
  wire               sphere_pop;
  wire [LANES-1:0]   vt_valid;
  wire [LANES*47-1:0] vt_verdict;

  cdu_traverse #(
    .LANES (LANES)
  ) u_traverse (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .enable           (enable),
    .budget           (snap_budget),
    .body_en          (snap_body_en),
    .step_start       (step_start),
    .busy             (busy),
    .step_avail       (step_avail),
    .step_bank        (step_bank),
    .step_poses_ready (step_poses_ready),
    .step_closed      (step_closed),
    .step_discard     (step_discard),
    .step_release     (step_release),
    .frame_take       (frame_take),
    .frame_release    (frame_release),
    .frame_ok         (frame_ok),
    .frame_stale      (frame_stale),
    .frame_fault      (frame_fault),
    .res_free         (res_free),
    .issue_valid      (issue_valid),
    .issue_tag        (issue_tag),
    .issue_node       (issue_node),
    .issue_xform_addr (issue_xform_addr),
    .sphere_pop       (sphere_pop),
    .vt_valid         (vt_valid),
    .vt_verdict       (vt_verdict),
    .end_valid        (end_valid),
    .end_overrun      (end_overrun),
    .end_discard      (end_discard),
    .end_noframe      (end_noframe),
    .end_depth        (end_depth),
    .end_stale        (end_stale),
    .end_frame_fault  (end_frame_fault)
  );

  // Tree and transform stores
  wire [63:0] tree_word;
  wire [63:0] row0;
  wire [63:0] row1;
  wire [63:0] row2;

  cdu_tree_store u_tree_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rd_req     (issue_valid),
    .rd_body    (issue_tag[2:0]),
    .rd_node    (issue_node),
    .rd_data    (tree_word),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_body   (cfg_body),
    .cfg_node   (cfg_node),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_done   (cfg_done),
    .bist_en    (bist_en[7:0]),
    .bist_inj   (bist_inj[7:0]),
    .bist_cmd   (bist_cmd),
    .bist_fail  (bist_fail[7:0])
  );

  cdu_xform_store u_xform_store (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .wr_req    (fk_wr_req),
    .wr_ready  (fk_wr_ready),
    .wr_addr   (fk_wr_addr),
    .wr_row0   (fk_wr_row0),
    .wr_row1   (fk_wr_row1),
    .wr_row2   (fk_wr_row2),
    .rd_req    (issue_valid),
    .rd_addr   (issue_xform_addr),
    .rd_row0   (row0),
    .rd_row1   (row1),
    .rd_row2   (row2),
    .bist_en   (bist_en[10:8]),
    .bist_inj  (bist_inj[10:8]),
    .bist_cmd  (bist_cmd),
    .bist_fail (bist_fail[10:8])
  );

  // Transform unit and sphere queue
  wire [LANES-1:0] lane_idle;
  wire [LANES-1:0] lane_load;
  wire [73:0]      sphere;

  cdu_xform #(
    .LANES (LANES)
  ) u_xform (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .issue_valid (issue_valid),
    .issue_tag   (issue_tag),
    .tree_word   (tree_word),
    .row0        (row0),
    .row1        (row1),
    .row2        (row2),
    .lane_idle   (lane_idle),
    .lane_load   (lane_load),
    .sphere      (sphere),
    .sphere_pop  (sphere_pop)
  );

  // Pair-test lanes
  wire [LANES-1:0]    lane_valid;
  wire [LANES*47-1:0] lane_verdict;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      cdu_lane u_lane (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .load          (lane_load[lane]),
        .sphere        (sphere),
        .idle          (lane_idle[lane]),
        .cap_valid     (cap_valid),
        .cap_index     (cap_index),
        .cap_record    (cap_record),
        .cap_count     (frame_count),
        .stop_margin   (snap_stop),
        .slow_margin   (snap_slow),
        .verdict_valid (lane_valid[lane]),
        .verdict       (lane_verdict[lane*47 +: 47])
      );
    end
  endgenerate

  // Reduction and result port
  wire        res_load;
  wire [31:0] res_word;

  cdu_reduce #(
    .LANES (LANES)
  ) u_reduce (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .lane_valid      (lane_valid),
    .lane_verdict    (lane_verdict),
    .vt_valid        (vt_valid),
    .vt_verdict      (vt_verdict),
    .step_start      (step_start),
    .end_valid       (end_valid),
    .end_overrun     (end_overrun),
    .end_discard     (end_discard),
    .end_noframe     (end_noframe),
    .end_depth       (end_depth),
    .end_stale       (end_stale),
    .end_frame_fault (end_frame_fault),
    .res_load        (res_load),
    .res_word        (res_word)
  );

  cdu_result u_result (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .load      (res_load),
    .word      (res_word),
    .res_free  (res_free),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

endmodule
