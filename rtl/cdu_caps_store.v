// Capsule banks C0 to C3 holding two frames, handed to the steps as a mailbox.
// Records are framed by their first and last flags and written into the frame
// bank that no step holds. A complete frame that no step has taken is never
// overwritten while a step holds the other bank, so rec_ready falls for the
// next first record until a step takes it. A step takes the newest complete
// frame and, while it holds it, we stream the frame's records round and round.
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

  // BIST stages
  reg  [3:0]  bist_en_q;
  reg  [3:0]  bist_inj_q;
  reg  [15:0] bist_cmd_q;
  reg  [3:0]  bist_fail_q;
  wire [3:0]  bank_fail;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q   <= 4'd0;
      bist_inj_q  <= 4'd0;
      bist_cmd_q  <= 16'd0;
      bist_fail_q <= 4'd0;
    end else begin
      bist_en_q   <= bist_en;
      bist_inj_q  <= bist_inj;
      bist_cmd_q  <= bist_cmd;
      bist_fail_q <= bank_fail;
    end
  end

  // Frame state
  reg         rec_ready_q;
  reg         open_q;
  reg  [6:0]  wr_index;
  reg  [1:0]  complete_q;
  reg  [1:0]  taken_q;
  reg         newest_q;
  reg         held_q;
  reg         held_bank_q;
  reg  [7:0]  count0_q;
  reg  [7:0]  count1_q;
  reg  [7:0]  seq_q;
  reg  [23:0] age_q;
  reg         fault_pending_q;
  reg         framing_error_q;

  // Record handling. A new frame goes into the bank that no step holds, and
  // between steps into the bank without the newest frame. An open frame is
  // always in that same bank.
  wire       accept      = rec_valid & rec_ready_q;
  wire       write_bank  = held_q ? ~held_bank_q : ~newest_q;
  wire       start       = accept & rec_first;
  wire       extend      = accept & ~rec_first & open_q;
  wire       drop        = accept & ~rec_first & ~open_q;
  wire       finish      = (start | extend) & rec_last;
  wire       overflow    = extend & ~rec_last & (wr_index == 7'd127);
  wire       discard     = (start & open_q) | overflow;
  wire [6:0] write_index = start ? 7'd0 : wr_index;
  wire [7:0] finish_size = {1'b0, write_index} + 8'd1;

  // Take and release
  wire       have_frame = complete_q[newest_q];
  wire [7:0] newest_size = newest_q ? count1_q : count0_q;
  wire       too_old    = age_q >= age_limit;

  reg        held_next;
  reg        held_bank_next;
  reg  [1:0] complete_next;
  reg  [1:0] taken_next;
  reg        newest_next;

  always @(*) begin
    held_next      = held_q & ~frame_release;
    held_bank_next = held_bank_q;
    complete_next  = complete_q;
    taken_next     = taken_q;
    newest_next    = newest_q;

    if (frame_take) begin
      held_next      = have_frame;
      held_bank_next = newest_q;
      if (have_frame) begin
        taken_next[newest_q] = 1'b1;
      end
    end

    if (start) begin
      complete_next[write_bank] = 1'b0;
    end

    if (finish) begin
      complete_next[write_bank] = 1'b1;
      taken_next[write_bank]    = 1'b0;
      newest_next               = write_bank;
    end
  end

  // The bank that no step holds keeps a frame that no step has taken
  wire stall_next = held_next & complete_next[~held_bank_next] & (newest_next == ~held_bank_next);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ready_q     <= 1'b0;
      open_q          <= 1'b0;
      wr_index        <= 7'd0;
      complete_q      <= 2'b00;
      taken_q         <= 2'b00;
      newest_q        <= 1'b0;
      held_q          <= 1'b0;
      held_bank_q     <= 1'b0;
      count0_q        <= 8'd0;
      count1_q        <= 8'd0;
      seq_q           <= 8'd0;
      age_q           <= 24'd0;
      fault_pending_q <= 1'b0;
      framing_error_q <= 1'b0;
    end else begin
      held_q      <= held_next;
      held_bank_q <= held_bank_next;
      complete_q  <= complete_next;
      taken_q     <= taken_next;
      newest_q    <= newest_next;

      // A record that waits and is not a first record is dropped or extends
      // the open frame, so it never needs to wait for the mailbox.
      rec_ready_q <= ~stall_next | (rec_valid & ~rec_first & ~accept);

      if (start | extend) begin
        open_q   <= ~rec_last & ~overflow;
        wr_index <= write_index + 7'd1;
      end

      if (finish) begin
        seq_q <= seq_q + 8'd1;
        age_q <= 24'd0;
        if (write_bank) begin
          count1_q <= finish_size;
        end else begin
          count0_q <= finish_size;
        end
      end else if (age_q != 24'hFF_FFFF) begin
        age_q <= age_q + 24'd1;
      end

      if (frame_take) begin
        fault_pending_q <= 1'b0;
      end else if (discard) begin
        fault_pending_q <= 1'b1;
      end

      framing_error_q <= discard | drop;
    end
  end

  // Step view of the frame
  reg       frame_ok_q;
  reg       frame_stale_q;
  reg       frame_fault_q;
  reg [7:0] frame_count_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ok_q    <= 1'b0;
      frame_stale_q <= 1'b0;
      frame_fault_q <= 1'b0;
      frame_count_q <= 8'd0;
    end else if (frame_take) begin
      frame_ok_q    <= have_frame;
      frame_stale_q <= have_frame & (taken_q[newest_q] | too_old);
      frame_fault_q <= fault_pending_q | discard;
      frame_count_q <= have_frame ? newest_size : 8'd0;
    end else if (frame_release) begin
      frame_ok_q    <= 1'b0;
      frame_stale_q <= 1'b0;
      frame_fault_q <= 1'b0;
      frame_count_q <= 8'd0;
    end
  end

  // Read stream: request in t, wrapper data in t+3, our register in t+4
  reg [6:0]   rd_index;
  reg [2:0]   pipe_valid;
  reg [6:0]   pipe_index0;
  reg [6:0]   pipe_index1;
  reg [6:0]   pipe_index2;
  reg         cap_valid_q;
  reg [6:0]   cap_index_q;
  reg [127:0] cap_record_q;

  wire         flush = frame_take | frame_release;
  wire         rd_last = {1'b0, rd_index} + 8'd1 == frame_count_q;
  wire [127:0] bank_rdata;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_index     <= 7'd0;
      pipe_valid   <= 3'd0;
      pipe_index0  <= 7'd0;
      pipe_index1  <= 7'd0;
      pipe_index2  <= 7'd0;
      cap_valid_q  <= 1'b0;
      cap_index_q  <= 7'd0;
      cap_record_q <= 128'd0;
    end else begin
      if (flush || rd_last) begin
        rd_index <= 7'd0;
      end else if (held_q) begin
        rd_index <= rd_index + 7'd1;
      end

      pipe_valid  <= flush ? 3'd0 : {pipe_valid[1:0], held_q};
      pipe_index0 <= rd_index;
      pipe_index1 <= pipe_index0;
      pipe_index2 <= pipe_index1;

      cap_valid_q  <= pipe_valid[2] & ~flush;
      cap_index_q  <= pipe_index2;
      cap_record_q <= bank_rdata;
    end
  end

  // Banks: C0 holds record bits 31:0, C3 bits 127:96
  genvar slice;
  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_bank
      localparam [3:0] ID = 11 + slice;

      cdu_sram_2p #(
        .MACRO_ID (ID)
      ) u_sram (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .wr_req    (start | extend),
        .wr_addr   ({write_bank, write_index}),
        .wr_data   (rec_data[slice*32 +: 32]),
        .rd_req    (held_q),
        .rd_addr   ({held_bank_q, rd_index}),
        .rd_data   (bank_rdata[slice*32 +: 32]),
        .bist_en   (bist_en_q[slice]),
        .bist_inj  (bist_inj_q[slice]),
        .bist_cmd  (bist_cmd_q),
        .bist_fail (bank_fail[slice])
      );
    end
  endgenerate

  // Outputs
  assign rec_ready     = rec_ready_q;
  assign frame_ok      = frame_ok_q;
  assign frame_stale   = frame_stale_q;
  assign frame_fault   = frame_fault_q;
  assign frame_count   = frame_count_q;
  assign cap_valid     = cap_valid_q;
  assign cap_index     = cap_index_q;
  assign cap_record    = cap_record_q;
  assign framing_error = framing_error_q;
  assign frame_seq     = seq_q;
  assign bist_fail     = bist_fail_q;

endmodule
