// APB3 slave and the pclk side of the register crossing.
// Each access is passed to the clk domain as a four-phase request: xreq rises
// with address and data already stable, the clk side answers with xack and its
// read data and error, and xreq falls only after xack has been seen. While the
// clk domain is in reset (clk_alive low) an access ends at once with PSLVERR.
module cdu_apb (
  input  wire        pclk,
  input  wire        prst_n,
  input  wire        scan_mode,

  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  output wire        xreq,
  output wire        xwrite,
  output wire [11:0] xaddr,
  output wire [31:0] xwdata,
  input  wire        xack,
  input  wire [31:0] xrdata,
  input  wire        xerr,
  input  wire        clk_alive
);

  localparam [2:0] ST_SETTLE    = 3'd0;
  localparam [2:0] ST_IDLE      = 3'd1;
  localparam [2:0] ST_WAIT_ACK  = 3'd2;
  localparam [2:0] ST_WAIT_DROP = 3'd3;
  localparam [2:0] ST_ABORT     = 3'd4;

  // Synchronizers
  wire ack_sync;
  wire alive_sync;

  cdu_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     ({xack, clk_alive}),
    .q     ({ack_sync, alive_sync})
  );

  // Handshake state
  reg  [2:0]  state;
  reg  [1:0]  settle;
  reg         req_q;
  reg         write_q;
  reg  [11:0] addr_q;
  reg  [31:0] wdata_q;
  reg  [31:0] prdata_q;
  reg         pready_q;
  reg         pslverr_q;

  wire access = apb_psel & apb_penable & ~pready_q;

  always @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      state     <= ST_SETTLE;
      settle    <= 2'd0;
      req_q     <= 1'b0;
      prdata_q  <= 32'd0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;

      case (state)
        // After our own reset the synchronizers hold zero for two cycles, so
        // we wait until they show the real xack before trusting it. An
        // access that arrives meanwhile gets wait states.
        ST_SETTLE: begin
          if (settle != 2'd3) begin
            settle <= settle + 2'd1;
          end else if (!ack_sync) begin
            state <= ST_IDLE;
          end
        end

        ST_IDLE: begin
          if (access) begin
            if (!alive_sync) begin
              pready_q  <= 1'b1;
              pslverr_q <= 1'b1;
              prdata_q  <= 32'd0;
            end else begin
              req_q <= 1'b1;
              state <= ST_WAIT_ACK;
            end
          end
        end

        ST_WAIT_ACK: begin
          if (!alive_sync) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q  <= 32'd0;
            req_q     <= 1'b0;
            state     <= ST_ABORT;
          end else if (ack_sync) begin
            pready_q  <= 1'b1;
            pslverr_q <= xerr;
            prdata_q  <= xrdata;
            req_q     <= 1'b0;
            state     <= ST_WAIT_DROP;
          end
        end

        ST_WAIT_DROP: begin
          if (!ack_sync) begin
            state <= ST_IDLE;
          end
        end

        // A clk reset cut the transfer short. The clk side may still raise a
        // late xack for it, so we leave only once the clk side is alive again
        // and xack is low.
        ST_ABORT: begin
          if (access && !alive_sync) begin
            pready_q  <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q  <= 32'd0;
          end
          if (alive_sync && !ack_sync) begin
            state <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // Command. presetn leaves it alone in operation, because the clk side may be
  // taking it in the very cycle that the reset pulls xreq down. It is loaded
  // only with the rise of xreq, and in scan test it resets like every flop.
  wire command_rst_n = prst_n | ~scan_mode;
  wire command_load  = (state == ST_IDLE) & access & alive_sync;

  always @(posedge pclk or negedge command_rst_n) begin
    if (!command_rst_n) begin
      write_q <= 1'b0;
      addr_q  <= 12'd0;
      wdata_q <= 32'd0;
    end else if (command_load) begin
      write_q <= apb_pwrite;
      addr_q  <= apb_paddr;
      wdata_q <= apb_pwdata;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;

  assign xreq   = req_q;
  assign xwrite = write_q;
  assign xaddr  = addr_q;
  assign xwdata = wdata_q;

endmodule
