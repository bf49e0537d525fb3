// Configuration registers, tree window and the clk side of the APB crossing.
// Once the synchronized xreq is high we capture address and data and run the
// access in the next cycle, and a tree word waits until the tree store has
// done it. The answer is loaded into xrdata and xerr first, and xack rises one
// cycle later and stays high until xreq falls. After our own reset clk_alive
// stays low for 16 cycles and then until xreq is low, so the pclk side has
// seen the reset and dropped any request that it raised before.
module cdu_regs (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          scan_mode,

  input  wire          xreq,
  input  wire          xwrite,
  input  wire [11:0]   xaddr,
  input  wire [31:0]   xwdata,
  output wire          xack,
  output wire [31:0]   xrdata,
  output wire          xerr,
  output wire          clk_alive,

  output wire          enable,
  output wire [23:0]   age_limit,
  output wire [1535:0] link_params,

  input  wire          step_start,
  output wire [9:0]    snap_stop,
  output wire [9:0]    snap_slow,
  output wire [19:0]   snap_budget,
  output wire [7:0]    snap_body_en,

  output wire          cfg_req,
  output wire          cfg_we,
  output wire [2:0]    cfg_body,
  output wire [7:0]    cfg_node,
  output wire [63:0]   cfg_wdata,
  input  wire [63:0]   cfg_rdata,
  input  wire          cfg_done,

  input  wire          busy,
  input  wire          ev_pose_framing,
  input  wire          ev_caps_framing,
  input  wire          ev_step_end,
  input  wire          ev_overrun,
  input  wire          ev_depth,
  input  wire          ev_noframe,
  input  wire          ev_discard,
  input  wire [7:0]    frame_seq
);

  localparam [2:0] ST_SETTLE = 3'd0;
  localparam [2:0] ST_IDLE   = 3'd1;
  localparam [2:0] ST_EXEC   = 3'd2;
  localparam [2:0] ST_TREE   = 3'd3;
  localparam [2:0] ST_ACK    = 3'd4;

  localparam [11:0] ADDR_ID         = 12'h000;
  localparam [11:0] ADDR_CTRL       = 12'h004;
  localparam [11:0] ADDR_STATUS     = 12'h008;
  localparam [11:0] ADDR_FAULT      = 12'h00C;
  localparam [11:0] ADDR_STOP       = 12'h010;
  localparam [11:0] ADDR_SLOW       = 12'h014;
  localparam [11:0] ADDR_BUDGET     = 12'h018;
  localparam [11:0] ADDR_BODY_EN    = 12'h01C;
  localparam [11:0] ADDR_AGE        = 12'h020;
  localparam [11:0] ADDR_STEP_COUNT = 12'h024;
  localparam [11:0] ADDR_TREE_ADDR  = 12'h030;
  localparam [11:0] ADDR_TREE_LO    = 12'h034;
  localparam [11:0] ADDR_TREE_HI    = 12'h038;

  localparam [31:0] ID_VALUE = 32'h7A1C_D001;

  // Request synchronizer
  wire req_sync;

  cdu_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (xreq),
    .q     (req_sync)
  );

  // Registers
  reg  [2:0]  state;
  reg  [3:0]  settle;
  reg         alive_q;
  reg         ack_q;
  reg         err_q;
  reg  [31:0] rdata_q;
  reg         cap_write;
  reg  [11:0] cap_addr;
  reg  [31:0] cap_wdata;
  reg         cfg_req_q;
  reg         cfg_we_q;

  reg         enable_q;
  reg  [5:0]  fault_q;
  reg  [9:0]  stop_q;
  reg  [9:0]  slow_q;
  reg  [19:0] budget_q;
  reg  [7:0]  body_en_q;
  reg  [23:0] age_q;
  reg  [31:0] step_count_q;
  reg  [10:0] tree_addr_q;
  reg  [31:0] tree_lo_q;
  reg  [31:0] tree_hi_q;

  // Address decode
  wire sel_id         = cap_addr == ADDR_ID;
  wire sel_ctrl       = cap_addr == ADDR_CTRL;
  wire sel_status     = cap_addr == ADDR_STATUS;
  wire sel_fault      = cap_addr == ADDR_FAULT;
  wire sel_stop       = cap_addr == ADDR_STOP;
  wire sel_slow       = cap_addr == ADDR_SLOW;
  wire sel_budget     = cap_addr == ADDR_BUDGET;
  wire sel_body_en    = cap_addr == ADDR_BODY_EN;
  wire sel_age        = cap_addr == ADDR_AGE;
  wire sel_step_count = cap_addr == ADDR_STEP_COUNT;
  wire sel_tree_addr  = cap_addr == ADDR_TREE_ADDR;
  wire sel_tree_lo    = cap_addr == ADDR_TREE_LO;
  wire sel_tree_hi    = cap_addr == ADDR_TREE_HI;

  // Link terms: 0x100 + 64 block + 4 term, terms 12 to 15 unmapped
  wire       sel_link   = (cap_addr[11:10] == 2'b00) & (cap_addr[9:8] != 2'b00) & (cap_addr[9:8] != 2'b11) &
                          (cap_addr[5:4] != 2'b11) & (cap_addr[1:0] == 2'b00);
  wire [2:0] link_block = cap_addr[8:6] ^ 3'b100;
  wire [6:0] link_index = {link_block, 3'b000} + {1'b0, link_block, 2'b00} + {3'b000, cap_addr[5:2]};

  wire sel_window = sel_tree_addr | sel_tree_lo | sel_tree_hi | sel_link;
  wire sel_any    = sel_id | sel_ctrl | sel_status | sel_fault | sel_stop | sel_slow | sel_budget |
                    sel_body_en | sel_age | sel_step_count | sel_window;
  wire read_only  = sel_id | sel_status | sel_step_count;

  // Refused accesses
  wire stop_above_slow = (sel_stop & (cap_wdata[9:0] > slow_q)) | (sel_slow & (stop_q > cap_wdata[9:0]));
  wire refuse          = ~sel_any | (sel_window & (enable_q | busy)) | (cap_write & (read_only | stop_above_slow));

  wire exec_ok   = (state == ST_EXEC) & ~refuse;
  wire write_ok  = exec_ok & cap_write;
  wire tree_word = (sel_tree_lo & ~cap_write) | (sel_tree_hi & cap_write);
  wire tree_done = (state == ST_TREE) & cfg_done;

  // Read data
  wire [15:0] link_value = link_params[link_index * 16 +: 16];
  wire [31:0] read_value = ({32{sel_id}}         & ID_VALUE) |
                           ({32{sel_ctrl}}       & {31'd0, enable_q}) |
                           ({32{sel_status}}     & {16'd0, frame_seq, 7'd0, busy}) |
                           ({32{sel_fault}}      & {26'd0, fault_q}) |
                           ({32{sel_stop}}       & {22'd0, stop_q}) |
                           ({32{sel_slow}}       & {22'd0, slow_q}) |
                           ({32{sel_budget}}     & {12'd0, budget_q}) |
                           ({32{sel_body_en}}    & {24'd0, body_en_q}) |
                           ({32{sel_age}}        & {8'd0, age_q}) |
                           ({32{sel_step_count}} & step_count_q) |
                           ({32{sel_tree_addr}}  & {21'd0, tree_addr_q}) |
                           ({32{sel_tree_hi}}    & tree_hi_q) |
                           ({32{sel_link}}       & {{16{link_value[15]}}, link_value});

  // Handshake
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= ST_SETTLE;
      settle    <= 4'd0;
      alive_q   <= 1'b0;
      ack_q     <= 1'b0;
      cap_write <= 1'b0;
      cap_addr  <= 12'd0;
      cap_wdata <= 32'd0;
      cfg_req_q <= 1'b0;
      cfg_we_q  <= 1'b0;
    end else begin
      cfg_req_q <= 1'b0;

      case (state)
        // The pclk side may still see the old clk_alive for three pclk cycles
        // and raise a request on it. The 16 cycles let such a request reach
        // us, and we wait for the pclk side to abort it rather than run it.
        ST_SETTLE: begin
          if (settle != 4'd15) begin
            settle <= settle + 4'd1;
          end else if (!req_sync) begin
            alive_q <= 1'b1;
            state   <= ST_IDLE;
          end
        end

        ST_IDLE: begin
          if (req_sync) begin
            cap_write <= xwrite;
            cap_addr  <= xaddr;
            cap_wdata <= xwdata;
            state     <= ST_EXEC;
          end
        end

        ST_EXEC: begin
          if (!refuse && tree_word) begin
            cfg_req_q <= 1'b1;
            cfg_we_q  <= cap_write;
            state     <= ST_TREE;
          end else begin
            state <= ST_ACK;
          end
        end

        // A tree access always runs to its end, so that a word and its
        // TREE_ADDR increment go together even when presetn withdraws xreq.
        ST_TREE: begin
          if (cfg_done) begin
            state <= ST_ACK;
          end
        end

        // xack rises only while the synchronized xreq is still high, so a
        // request withdrawn by presetn gets no late xack that the next
        // request could take for its own.
        ST_ACK: begin
          if (!req_sync) begin
            ack_q <= 1'b0;
            state <= ST_IDLE;
          end else begin
            ack_q <= 1'b1;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Answer. rst_n leaves it alone in operation, so an answer whose xack the
  // pclk side has already seen stays whole while the pclk side takes it.
  // xack rises a cycle after the load, so a load that a reset spoils near a
  // clock edge is never acknowledged.
  wire answer_rst_n = rst_n | ~scan_mode;

  always @(posedge clk or negedge answer_rst_n) begin
    if (!answer_rst_n) begin
      err_q   <= 1'b0;
      rdata_q <= 32'd0;
    end else if (state == ST_EXEC && (refuse || !tree_word)) begin
      err_q   <= refuse;
      rdata_q <= (refuse || cap_write) ? 32'd0 : read_value;
    end else if (tree_done) begin
      err_q   <= 1'b0;
      rdata_q <= cfg_we_q ? 32'd0 : cfg_rdata[31:0];
    end
  end

  // Control and margins
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q  <= 1'b0;
      stop_q    <= 10'd100;
      slow_q    <= 10'd300;
      budget_q  <= 20'd133000;
      body_en_q <= 8'hFF;
      age_q     <= 24'd133000;
    end else if (write_ok) begin
      if (sel_ctrl) begin
        enable_q <= cap_wdata[0];
      end
      if (sel_stop) begin
        stop_q <= cap_wdata[9:0];
      end
      if (sel_slow) begin
        slow_q <= cap_wdata[9:0];
      end
      if (sel_budget) begin
        budget_q <= cap_wdata[19:0];
      end
      if (sel_body_en) begin
        body_en_q <= cap_wdata[7:0];
      end
      if (sel_age) begin
        age_q <= cap_wdata[23:0];
      end
    end
  end

  // Fault flags and step count
  wire [5:0] fault_set = {ev_step_end & ev_discard,
                          ev_step_end & ev_depth,
                          ev_step_end & ev_overrun,
                          ev_caps_framing,
                          ev_pose_framing,
                          ev_step_end & ev_noframe};
  wire [5:0] fault_clear = (write_ok & sel_fault) ? cap_wdata[5:0] : 6'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_q      <= 6'd0;
      step_count_q <= 32'd0;
    end else begin
      fault_q <= (fault_q & ~fault_clear) | fault_set;
      if (ev_step_end) begin
        step_count_q <= step_count_q + 32'd1;
      end
    end
  end

  // Tree window
  wire [10:0] tree_next = {tree_addr_q[10:8], tree_addr_q[7:0] + 8'd1};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_addr_q <= 11'd0;
      tree_lo_q   <= 32'd0;
      tree_hi_q   <= 32'd0;
    end else begin
      if (write_ok && sel_tree_addr) begin
        tree_addr_q <= cap_wdata[10:0];
      end
      if (write_ok && sel_tree_lo) begin
        tree_lo_q <= cap_wdata;
      end
      if (write_ok && sel_tree_hi) begin
        tree_hi_q <= cap_wdata;
      end
      if (exec_ok && sel_tree_hi && !cap_write) begin
        tree_addr_q <= tree_next;
      end
      if (tree_done && cfg_we_q) begin
        tree_addr_q <= tree_next;
      end
      if (tree_done && !cfg_we_q) begin
        tree_hi_q <= cfg_rdata[63:32];
      end
    end
  end

  // Step copies
  reg [9:0]  snap_stop_q;
  reg [9:0]  snap_slow_q;
  reg [19:0] snap_budget_q;
  reg [7:0]  snap_body_en_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_stop_q    <= 10'd100;
      snap_slow_q    <= 10'd300;
      snap_budget_q  <= 20'd133000;
      snap_body_en_q <= 8'hFF;
    end else if (step_start) begin
      snap_stop_q    <= stop_q;
      snap_slow_q    <= slow_q;
      snap_budget_q  <= budget_q;
      snap_body_en_q <= body_en_q;
    end
  end

  // Link parameters. Each 16-bit term has its own clock gate, so a write
  // clocks only the term it addresses and the flops need no load mux.
  genvar term;
  generate
    for (term = 0; term < 96; term = term + 1) begin : g_link
      localparam [15:0] RESET_VALUE = ((term % 12) == 0 || (term % 12) == 5 || (term % 12) == 10) ? 16'd16384 : 16'd0;

      wire       term_write = write_ok & sel_link & (link_index == term);
      wire       term_clk;
      reg [15:0] value;

      cdu_clock_gate u_gate (
        .clk         (clk),
        .enable      (term_write),
        .test_enable (scan_en),
        .gclk        (term_clk)
      );

      always @(posedge term_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= RESET_VALUE;
        end else begin
          value <= cap_wdata[15:0];
        end
      end

      assign link_params[term*16 +: 16] = value;
    end
  endgenerate

  // Outputs
  assign xack      = ack_q;
  assign xrdata    = rdata_q;
  assign xerr      = err_q;
  assign clk_alive = alive_q;

  assign enable    = enable_q;
  assign age_limit = age_q;

  assign snap_stop    = snap_stop_q;
  assign snap_slow    = snap_slow_q;
  assign snap_budget  = snap_budget_q;
  assign snap_body_en = snap_body_en_q;

  assign cfg_req   = cfg_req_q;
  assign cfg_we    = cfg_we_q;
  assign cfg_body  = tree_addr_q[10:8];
  assign cfg_node  = tree_addr_q[7:0];
  assign cfg_wdata = {tree_hi_q, tree_lo_q};

endmodule
