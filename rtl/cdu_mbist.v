// Memory BIST controller, March C- through the BIST ports of all 15 macros.
// The macros are tested in small groups, one pass per group and port, with
// one idle cycle on each side of every change of bist_en. Each read is checked
// in its collar, and the fail pulses come back a fixed ROUND_TRIP cycles after
// issue, which is how we tie a failure to its address and port.
module cdu_mbist (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        bist_mode,
  input  wire [15:0] bist_ctrl,
  output wire [31:0] bist_status,

  output wire [14:0] bist_en,
  output wire [14:0] bist_inj,
  output wire [15:0] bist_cmd,
  input  wire [14:0] bist_fail
);

  // Grouping
  // Two single-port macros writing together draw more than the peak step's
  // macro power, so they run alone; the capsule banks run in pairs.
  localparam SINGLE_GROUP  = 1;
  localparam DUAL_GROUP    = 2;
  localparam SINGLE_PORT   = 11;
  localparam DUAL_PORT     = 4;
  localparam SINGLE_PASSES = (SINGLE_PORT + SINGLE_GROUP - 1) / SINGLE_GROUP;
  localparam DUAL_GROUPS   = (DUAL_PORT + DUAL_GROUP - 1) / DUAL_GROUP;
  localparam PASSES        = SINGLE_PASSES + 2 * DUAL_GROUPS;

  // Issue to fail input: output register, store input stage, collar pin
  // flops, macro access, DOUT flops, compare flop, store output stage.
  localparam ROUND_TRIP   = 7;
  localparam TAG_STAGES   = ROUND_TRIP - 1;
  localparam DRAIN_CYCLES = ROUND_TRIP - 1;

  localparam [2:0] IDLE  = 3'd0;
  localparam [2:0] SETUP = 3'd1;
  localparam [2:0] RUN   = 3'd2;
  localparam [2:0] HOLD  = 3'd3;
  localparam [2:0] DRAIN = 3'd4;
  localparam [2:0] DONE  = 3'd5;

  function [14:0] pass_mask;
    input [3:0] pass_index;
    integer m;
    begin
      for (m = 0; m < SINGLE_PORT + DUAL_PORT; m = m + 1) begin
        if (m < SINGLE_PORT) begin
          pass_mask[m] = (pass_index < SINGLE_PASSES) && (m / SINGLE_GROUP == pass_index);
        end else begin
          pass_mask[m] = (pass_index >= SINGLE_PASSES) &&
                         ((m - SINGLE_PORT) / DUAL_GROUP == (pass_index - SINGLE_PASSES) / 2);
        end
      end
    end
  endfunction

  function pass_port;
    input [3:0] pass_index;
    begin
      pass_port = (pass_index >= SINGLE_PASSES) && (((pass_index - SINGLE_PASSES) % 2) == 1);
    end
  endfunction

  function [3:0] lowest_set;
    input [14:0] bits;
    integer m;
    begin
      lowest_set = 4'd0;
      for (m = 14; m >= 0; m = m - 1) begin
        if (bits[m]) begin
          lowest_set = m[3:0];
        end
      end
    end
  endfunction

  // Clock gating
  wire mode_sync;
  wire gclk;
  reg  [2:0]  state;
  reg  [14:0] bist_en_q;

  cdu_sync u_mode_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_mode),
    .q     (mode_sync)
  );

  wire clock_enable = mode_sync | (state != IDLE) | (|bist_en_q);

  cdu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Control from the TAP
  // The synchronizer runs on the free clk. On gclk it would keep the start
  // of a run cut by a mode change, since the gate closes once the controller
  // is idle, and start a run when BIST mode returns.
  wire [14:0] ctrl_sync;

  cdu_sync #(
    .WIDTH (15)
  ) u_ctrl_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bist_ctrl[14:0]),
    .q     (ctrl_sync)
  );

  wire       start      = ctrl_sync[0];
  wire       inj_enable = ctrl_sync[1];
  wire [3:0] inj_macro  = ctrl_sync[5:2];
  wire       inj_port   = ctrl_sync[6];
  wire [7:0] inj_addr   = ctrl_sync[14:7];

  // March sequence
  reg  [3:0] pass;
  reg  [2:0] element;
  reg  [7:0] count;
  reg        phase;
  reg  [2:0] drain;
  reg        aborted;

  wire descending = (element == 3'd3) | (element == 3'd4);
  wire paired     = (element != 3'd0) & (element != 3'd5);
  wire cmd_write  = (element == 3'd0) | (paired & phase);
  wire cmd_data   = cmd_write ? ((element == 3'd1) | (element == 3'd3)) :
                                ((element == 3'd2) | (element == 3'd4));
  wire [7:0] cmd_addr = descending ? ~count : count;
  wire cmd_port   = pass_port(pass);
  wire cmd_valid  = (state == RUN);
  wire cmd_inject = inj_enable & ~cmd_write & (cmd_addr == inj_addr) & (cmd_port == inj_port);
  wire last_op    = (element == 3'd5) & (count == 8'd255);
  wire last_pass  = (pass == PASSES - 1);

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= IDLE;
      pass    <= 4'd0;
      element <= 3'd0;
      count   <= 8'd0;
      phase   <= 1'b0;
      drain   <= 3'd0;
      aborted <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          pass    <= 4'd0;
          aborted <= 1'b0;
          if (start & mode_sync) begin
            state <= SETUP;
          end
        end

        SETUP: begin
          element <= 3'd0;
          count   <= 8'd0;
          phase   <= 1'b0;
          if (!mode_sync) begin
            aborted <= 1'b1;
            state   <= HOLD;
          end else begin
            state <= RUN;
          end
        end

        RUN: begin
          if (paired & ~phase) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            count <= count + 8'd1;
            if (count == 8'd255) begin
              element <= element + 3'd1;
            end
          end
          if (!mode_sync) begin
            aborted <= 1'b1;
            state   <= HOLD;
          end else if (last_op) begin
            state <= HOLD;
          end
        end

        HOLD: begin
          drain <= DRAIN_CYCLES - 1;
          if (aborted) begin
            state <= IDLE;
          end else if (last_pass) begin
            state <= DRAIN;
          end else begin
            pass  <= pass + 4'd1;
            state <= SETUP;
          end
        end

        DRAIN: begin
          drain <= drain - 3'd1;
          if (!mode_sync) begin
            state <= IDLE;
          end else if (drain == 3'd0) begin
            state <= DONE;
          end
        end

        DONE: begin
          if (!start | !mode_sync) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Command outputs
  reg [14:0] bist_inj_q;
  reg [15:0] bist_cmd_q;
  wire pass_active = (state == SETUP) | (state == RUN) | (state == HOLD);

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q  <= 15'd0;
      bist_inj_q <= 15'd0;
      bist_cmd_q <= 16'd0;
    end else begin
      bist_en_q  <= pass_active ? pass_mask(pass) : 15'd0;
      bist_inj_q <= inj_enable ? (15'd1 << inj_macro) : 15'd0;
      bist_cmd_q <= {3'b000, cmd_inject, cmd_port, cmd_data, cmd_write, cmd_valid, cmd_addr};
    end
  end

  assign bist_en  = bist_en_q;
  assign bist_inj = bist_inj_q;
  assign bist_cmd = bist_cmd_q;

  // Port and address of each command, aligned with its fail pulse
  reg [9*TAG_STAGES-1:0] tag;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= {9*TAG_STAGES{1'b0}};
    end else begin
      tag <= {tag[9*TAG_STAGES-10:0], bist_cmd_q[11], bist_cmd_q[7:0]};
    end
  end

  // Results
  reg        done;
  reg        passed;
  reg [14:0] fail_map;
  reg        first_seen;
  reg [3:0]  first_macro;
  reg        first_port;
  reg [7:0]  first_addr;

  wire starting = (state == IDLE) & start & mode_sync;
  wire [8:0] fail_tag = tag[9*TAG_STAGES-1 -: 9];

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      done        <= 1'b0;
      passed      <= 1'b0;
      fail_map    <= 15'd0;
      first_seen  <= 1'b0;
      first_macro <= 4'd0;
      first_port  <= 1'b0;
      first_addr  <= 8'd0;
    end else if (starting) begin
      done        <= 1'b0;
      passed      <= 1'b0;
      fail_map    <= 15'd0;
      first_seen  <= 1'b0;
      first_macro <= 4'd0;
      first_port  <= 1'b0;
      first_addr  <= 8'd0;
    end else begin
      fail_map <= fail_map | bist_fail;
      if (!first_seen && (|bist_fail)) begin
        first_seen  <= 1'b1;
        first_macro <= lowest_set(bist_fail);
        first_port  <= fail_tag[8];
        first_addr  <= fail_tag[7:0];
      end
      if ((state == DRAIN) && (drain == 3'd0) && mode_sync) begin
        done   <= 1'b1;
        passed <= ~(|(fail_map | bist_fail));
      end
    end
  end

  assign bist_status = {2'b00, first_addr, first_port, first_macro, fail_map, passed, done};

endmodule
