// Pose ingress: frames the pose words into steps and hands them on as items.
// The port word and valid are registered as they arrive, and framing is decided
// from that register one cycle later. Every kept word is queued in a two-entry
// skid buffer together with the END items it implies (a discard before it, an END
// after it). The head entry is the item register, and it shows the END before,
// the pose and the END after in turn, one per handshake.
module cdu_pose_in (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         pose_valid,
  output wire         pose_ready,
  input  wire [127:0] pose_data,

  output wire         item_valid,
  input  wire         item_ready,
  output wire         item_end,
  output wire         item_discard,
  output wire [3:0]   item_pose,
  output wire [125:0] item_angles,

  output wire         framing_error
);

  localparam [1:0] SHOW_BEFORE = 2'd0;
  localparam [1:0] SHOW_POSE   = 2'd1;
  localparam [1:0] SHOW_AFTER  = 2'd2;

  // Port register
  // Valid, data and the ready that went with them are taken straight from the
  // port, so no decode sits on the input budget.
  reg         ready_q;
  reg         port_valid;
  reg         port_ready;
  reg [127:0] port_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      port_data  <= 128'd0;
    end else begin
      port_valid <= pose_valid;
      port_ready <= ready_q;
      port_data  <= pose_data;
    end
  end

  // Framing
  reg       open;
  reg [3:0] count;
  reg       error_q;

  wire accept = port_valid & port_ready;
  wire first  = port_data[127];
  wire last   = port_data[126];

  wire       drop         = ~first & ~open;
  wire       push         = accept & ~drop;
  wire       full_step    = ~first & (count == 4'd15);
  wire [3:0] in_pose      = first ? 4'd0 : count;
  wire       in_before    = first & open;
  wire       in_after     = last | full_step;
  wire       in_discard   = ~last;
  wire       discard_step = first ? open : (open & full_step & ~last);
  wire       error_event  = accept & (discard_step | drop);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open    <= 1'b0;
      count   <= 4'd0;
      error_q <= 1'b0;
    end else begin
      error_q <= error_event;
      if (accept & ~drop) begin
        if (first) begin
          open  <= ~last;
          count <= 4'd1;
        end else if (in_after) begin
          open  <= 1'b0;
        end else begin
          count <= count + 4'd1;
        end
      end
    end
  end

  assign framing_error = error_q;

  // Skid buffer
  reg         main_valid;
  reg [1:0]   main_show;
  reg         main_after;
  reg         main_after_discard;
  reg         main_end;
  reg         main_discard;
  reg [3:0]   main_pose;
  reg [125:0] main_angles;

  reg         skid_valid;
  reg         skid_before;
  reg         skid_after;
  reg         skid_after_discard;
  reg [3:0]   skid_pose;
  reg [125:0] skid_angles;

  wire handshake  = main_valid & item_ready;
  wire main_last  = (main_show == SHOW_AFTER) | ((main_show == SHOW_POSE) & ~main_after);
  wire main_free  = ~main_valid | (handshake & main_last);
  wire from_skid  = main_free & skid_valid;
  wire from_port  = main_free & ~skid_valid & push;
  wire to_skid    = push & ~from_port;
  wire skid_next  = to_skid | (skid_valid & ~from_skid);
  wire main_next  = from_skid | from_port | (main_valid & ~main_free);

  wire         load_before        = from_skid ? skid_before : in_before;
  wire         load_after         = from_skid ? skid_after : in_after;
  wire         load_after_discard = from_skid ? skid_after_discard : in_discard;
  wire [3:0]   load_pose          = from_skid ? skid_pose : in_pose;
  wire [125:0] load_angles        = from_skid ? skid_angles : port_data[125:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid         <= 1'b0;
      main_show          <= SHOW_POSE;
      main_after         <= 1'b0;
      main_after_discard <= 1'b0;
      main_end           <= 1'b0;
      main_discard       <= 1'b0;
      main_pose          <= 4'd0;
      main_angles        <= 126'd0;
    end else if (from_skid | from_port) begin
      main_valid         <= 1'b1;
      main_show          <= load_before ? SHOW_BEFORE : SHOW_POSE;
      main_after         <= load_after;
      main_after_discard <= load_after_discard;
      main_end           <= load_before;
      main_discard       <= load_before;
      main_pose          <= load_pose;
      main_angles        <= load_angles;
    end else if (main_free) begin
      main_valid         <= 1'b0;
    end else if (handshake & (main_show == SHOW_BEFORE)) begin
      main_show          <= SHOW_POSE;
      main_end           <= 1'b0;
      main_discard       <= 1'b0;
    end else if (handshake) begin
      main_show          <= SHOW_AFTER;
      main_end           <= 1'b1;
      main_discard       <= main_after_discard;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid         <= 1'b0;
      skid_before        <= 1'b0;
      skid_after         <= 1'b0;
      skid_after_discard <= 1'b0;
      skid_pose          <= 4'd0;
      skid_angles        <= 126'd0;
    end else begin
      skid_valid         <= skid_next;
      if (to_skid) begin
        skid_before        <= in_before;
        skid_after         <= in_after;
        skid_after_discard <= in_discard;
        skid_pose          <= in_pose;
        skid_angles        <= port_data[125:0];
      end
    end
  end

  // Port ready
  // The ready flop resets low and rises on the first clock after reset, so no
  // word is taken while the ingress is held in reset. A word taken at the port
  // is pushed one cycle later, from the port register, so the ready for the
  // next cycle is set before it is known whether a word is on its way. Ready
  // therefore stays high for a second cycle only when the main register will
  // be empty, which leaves room for both words that may be in flight.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~skid_next & (~ready_q | ~main_next);
    end
  end

  assign pose_ready   = ready_q;
  assign item_valid   = main_valid;
  assign item_end     = main_end;
  assign item_discard = main_discard;
  assign item_pose    = main_pose;
  assign item_angles  = main_angles;

endmodule
