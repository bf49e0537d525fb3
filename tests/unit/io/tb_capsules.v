// Capsule records, framing, the frame mailbox and the read stream
`timescale 1ns/1ps
module tb_capsules;

  reg clk   = 1'b0;
  reg rst_n = 1'b0;

  always #3.75 clk = ~clk;

  integer seed   = 1;
  integer errors = 0;
  integer checks = 0;
  integer cycle  = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Capsule port
  reg          caps_valid = 1'b0;
  reg  [127:0] caps_data  = 128'd0;
  wire         caps_ready;

  wire         rec_valid;
  wire         rec_ready;
  wire         rec_first;
  wire         rec_last;
  wire [127:0] rec_data;

  cdu_caps_in u_in (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .caps_valid (caps_valid),
    .caps_ready (caps_ready),
    .caps_data  (caps_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_first  (rec_first),
    .rec_last   (rec_last),
    .rec_data   (rec_data)
  );

  // Store
  reg  [23:0]  age_limit     = 24'd133000;
  reg          frame_take    = 1'b0;
  reg          frame_release = 1'b0;
  wire         frame_ok;
  wire         frame_stale;
  wire         frame_fault;
  wire [7:0]   frame_count;
  wire         cap_valid;
  wire [6:0]   cap_index;
  wire [127:0] cap_record;
  wire         framing_error;
  wire [7:0]   frame_seq;
  wire [3:0]   bist_fail;

  cdu_caps_store u_store (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (1'b0),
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
    .framing_error (framing_error),
    .frame_seq     (frame_seq),
    .bist_en       (4'd0),
    .bist_inj      (4'd0),
    .bist_cmd      (16'd0),
    .bist_fail     (bist_fail)
  );

  // Watchdog
  initial begin
    #50_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Reference record, as the specification defines it
  function [127:0] record_of;
    input [127:0] word;
    reg signed [63:0] p0x, p0y, p0z, p1x, p1y, p1z;
    reg signed [63:0] dx, dy, dz;
    reg        [63:0] length2, normal, mantissa;
    integer           k;
    begin
      p0x = {{51{word[12]}}, word[12:0]};
      p0y = {{51{word[25]}}, word[25:13]};
      p0z = {{51{word[38]}}, word[38:26]};
      p1x = {{51{word[51]}}, word[51:39]};
      p1y = {{51{word[64]}}, word[64:52]};
      p1z = {{51{word[77]}}, word[77:65]};
      dx = p1x - p0x;
      dy = p1y - p0y;
      dz = p1z - p0z;
      length2 = dx * dx + dy * dy + dz * dz;
      record_of = 128'd0;
      record_of[38:0]  = word[38:0];
      record_of[52:39] = dx[13:0];
      record_of[66:53] = dy[13:0];
      record_of[80:67] = dz[13:0];
      record_of[90:81] = word[87:78];
      if (length2 == 64'd0) begin
        record_of[120] = 1'b1;
      end else begin
        k = 0;
        while ((length2 >> (k + 1)) != 64'd0) begin
          k = k + 1;
        end
        normal   = length2 << (29 - k);
        mantissa = ((64'd1 << 53) - 64'd1) / normal;
        record_of[114:91]  = mantissa[23:0];
        record_of[119:115] = k;
      end
    end
  endfunction

  // Frames the bench has sent, by frame number
  reg [127:0] expected [0:64*128-1];
  integer     frame_size [0:63];
  integer     next_frame = 0;

  function [12:0] position;
    input integer kind;
    begin
      case (kind)
        0: position = 13'h1000;
        1: position = 13'h0FFF;
        2: position = 13'd0;
        default: position = $random(seed);
      endcase
    end
  endfunction

  function [127:0] capsule_word;
    input first;
    input last;
    reg [38:0] p0;
    reg [38:0] p1;
    integer    style;
    begin
      style = $unsigned($random(seed)) % 8;
      p0 = {position($unsigned($random(seed)) % 6), position($unsigned($random(seed)) % 6), position($unsigned($random(seed)) % 6)};
      case (style)
        0: p1 = p0;
        1: p1 = {p0[38:13], p0[12:0] + 13'd1};
        2: p1 = {~p0[38:26] + 13'd1, ~p0[25:13] + 13'd1, ~p0[12:0] + 13'd1};
        3: p1 = {p0[38:1], ~p0[0]};
        default: p1 = {position($unsigned($random(seed)) % 6), position($unsigned($random(seed)) % 6), position($unsigned($random(seed)) % 6)};
      endcase
      capsule_word = {first, last, 38'd0, 10'd0, p1, p0};
      capsule_word[87:78] = $random(seed);
    end
  endfunction

  // Send one word on the capsule port
  integer longest = 0;
  integer started;

  task send_word;
    input [127:0] word;
    integer waits;
    begin
      @(posedge clk);
      #1;
      caps_valid = 1'b1;
      caps_data  = word;
      waits = 0;
      started = cycle;
      @(posedge clk);
      while (!caps_ready) begin
        waits = waits + 1;
        if (waits > 100_000) begin
          $display("BENCH FAIL capsule port never ready");
          $finish;
        end
        @(posedge clk);
      end
      if (cycle - started > longest) begin
        longest = cycle - started;
      end
      #1;
      caps_valid = 1'b0;
    end
  endtask

  // A frame of n capsules; a missing first or last flag makes it malformed
  task send_frame;
    input integer n;
    input         with_first;
    input         with_last;
    integer       i;
    reg [127:0]   word;
    begin
      for (i = 0; i < n; i = i + 1) begin
        word = capsule_word(with_first && i == 0, with_last && i == n - 1);
        expected[next_frame*128 + (i % 128)] = record_of(word);
        send_word(word);
      end
      frame_size[next_frame] = n;
      next_frame = next_frame + 1;
    end
  endtask

  // Wait until the frame sequence number reaches a value
  task wait_seq;
    input [7:0] value;
    integer waits;
    begin
      waits = 0;
      while (frame_seq !== value) begin
        @(posedge clk);
        waits = waits + 1;
        if (waits > 20_000) begin
          $display("BENCH FAIL frame_seq stuck at %0d, expected %0d", frame_seq, value);
          $finish;
        end
      end
      #1;
    end
  endtask

  task idle;
    input integer count;
    begin
      repeat (count) @(posedge clk);
      #1;
    end
  endtask

  // Stream check: the frame that the current step should hold
  integer watch_frame = -1;
  integer watch_index;
  integer streamed;
  integer gaps;
  reg     stream_on;

  always @(posedge clk) begin
    if (watch_frame >= 0) begin
      if (cap_valid) begin
        stream_on <= 1'b1;
        streamed = streamed + 1;
        if (cap_index !== watch_index[6:0] || cap_record !== expected[watch_frame*128 + watch_index]) begin
          errors = errors + 1;
          $display("ERROR stream of frame %0d: index %0d (expected %0d), record %h, expected %h", watch_frame,
                   cap_index, watch_index, cap_record, expected[watch_frame*128 + watch_index]);
        end
        watch_index = (watch_index + 1 == frame_size[watch_frame]) ? 0 : watch_index + 1;
      end else if (stream_on) begin
        gaps = gaps + 1;
      end
    end
  end

  // Count framing error pulses
  integer framing_pulses = 0;

  always @(posedge clk) begin
    if (framing_error) begin
      framing_pulses = framing_pulses + 1;
    end
  end

  // Take the newest frame and check what the store reports
  task take;
    input integer frame;
    input         stale;
    input         fault;
    begin
      @(posedge clk);
      #1;
      frame_take = 1'b1;
      @(posedge clk);
      #1;
      frame_take = 1'b0;
      checks = checks + 1;
      if (frame < 0) begin
        if (frame_ok !== 1'b0 || frame_count !== 8'd0 || frame_fault !== fault) begin
          errors = errors + 1;
          $display("ERROR take without a frame: ok %b count %0d fault %b at %0t", frame_ok, frame_count, frame_fault, $time);
        end
        watch_frame = -1;
      end else begin
        if (frame_ok !== 1'b1 || frame_count !== frame_size[frame] || frame_stale !== stale || frame_fault !== fault) begin
          errors = errors + 1;
          $display("ERROR take of frame %0d: ok %b count %0d (expected %0d) stale %b (%b) fault %b (%b) at %0t", frame,
                   frame_ok, frame_count, frame_size[frame], frame_stale, stale, frame_fault, fault, $time);
        end
        watch_frame = frame;
        watch_index = 0;
        streamed    = 0;
        gaps        = 0;
        stream_on   = 1'b0;
      end
    end
  endtask

  // Release after checking that the stream ran without gaps
  task release_frame;
    input integer laps;
    begin
      if (watch_frame >= 0) begin
        idle(laps * frame_size[watch_frame] + 6);
        checks = checks + 1;
        if (streamed < laps * frame_size[watch_frame] || gaps != 0) begin
          errors = errors + 1;
          $display("ERROR stream of frame %0d: %0d words, %0d gaps", watch_frame, streamed, gaps);
        end
      end
      @(posedge clk);
      #1;
      frame_release = 1'b1;
      @(posedge clk);
      #1;
      frame_release = 1'b0;
      watch_frame = -1;
      idle(6);
      checks = checks + 1;
      if (cap_valid || frame_ok) begin
        errors = errors + 1;
        $display("ERROR stream still valid after release at %0t", $time);
      end
    end
  endtask

  integer    i;
  integer    mark;
  integer    accepted;
  reg [7:0]  seq;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Port held off in reset
    idle(3);
    if (caps_ready !== 1'b0) begin
      errors = errors + 1;
      $display("ERROR caps_ready high in reset");
    end
    rst_n = 1'b1;

    // No frame since reset
    take(-1, 1'b0, 1'b0);
    release_frame(0);

    // A frame, taken twice: the second take is stale
    send_frame(5, 1'b1, 1'b1);
    wait_seq(8'd1);
    take(0, 1'b0, 1'b0);
    release_frame(3);
    take(0, 1'b1, 1'b0);
    release_frame(1);

    // Records, long enough to cover the divider's corner values
    mark = cycle;
    send_frame(128, 1'b1, 1'b1);
    wait_seq(8'd2);
    take(1, 1'b0, 1'b0);
    release_frame(2);
    $display("capsule rate: 128 capsules in %0d cycles", cycle - mark);
    if (cycle - mark > 128 * 80) begin
      errors = errors + 1;
      $display("ERROR capsule rate too low");
    end

    // Frames back to back between steps: the step gets the newest
    send_frame(3, 1'b1, 1'b1);
    send_frame(4, 1'b1, 1'b1);
    send_frame(6, 1'b1, 1'b1);
    wait_seq(8'd5);
    take(4, 1'b0, 1'b0);

    // While the step holds frame 4, frame 5 completes and frame 6 must wait
    send_frame(7, 1'b1, 1'b1);
    wait_seq(8'd6);
    fork
      send_frame(2, 1'b1, 1'b1);
      begin
        idle(400);
        checks = checks + 1;
        if (frame_seq !== 8'd6 || caps_ready !== 1'b0) begin
          errors = errors + 1;
          $display("ERROR mailbox let a frame through: seq %0d caps_ready %b", frame_seq, caps_ready);
        end
        release_frame(4);
      end
    join
    wait_seq(8'd7);
    take(6, 1'b0, 1'b0);
    release_frame(1);

    // Step takes while a frame is being written: it gets the last complete one
    take(6, 1'b1, 1'b0);
    fork
      send_frame(9, 1'b1, 1'b1);
      release_frame(3);
    join
    wait_seq(8'd8);
    take(7, 1'b0, 1'b0);
    release_frame(1);

    // Words before a first flag are dropped, and accepted
    framing_pulses = 0;
    send_frame(3, 1'b0, 1'b1);
    idle(100);
    checks = checks + 1;
    if (frame_seq !== 8'd8 || framing_pulses != 3) begin
      errors = errors + 1;
      $display("ERROR dropped words: seq %0d, %0d framing errors", frame_seq, framing_pulses);
    end

    // A first flag before the last one discards the open frame
    framing_pulses = 0;
    send_frame(4, 1'b1, 1'b0);
    send_frame(3, 1'b1, 1'b1);
    wait_seq(8'd9);
    checks = checks + 1;
    if (framing_pulses != 1) begin
      errors = errors + 1;
      $display("ERROR discarded frame gave %0d framing errors", framing_pulses);
    end
    take(10, 1'b0, 1'b1);
    release_frame(1);
    take(10, 1'b1, 1'b0);
    release_frame(1);

    // 129 capsules without a last flag: discarded at the 128th, then dropped
    framing_pulses = 0;
    send_frame(129, 1'b1, 1'b0);
    idle(100);
    checks = checks + 1;
    if (frame_seq !== 8'd9 || framing_pulses != 2) begin
      errors = errors + 1;
      $display("ERROR 129 capsules: seq %0d, %0d framing errors", frame_seq, framing_pulses);
    end
    send_frame(128, 1'b1, 1'b1);
    wait_seq(8'd10);
    take(12, 1'b0, 1'b1);
    release_frame(1);

    // One capsule, first and last together
    send_frame(1, 1'b1, 1'b1);
    wait_seq(8'd11);
    take(13, 1'b0, 1'b0);
    release_frame(5);

    // Frame age
    age_limit = 24'd500;
    send_frame(2, 1'b1, 1'b1);
    wait_seq(8'd12);
    idle(480);
    take(14, 1'b0, 1'b0);
    release_frame(1);
    send_frame(2, 1'b1, 1'b1);
    wait_seq(8'd13);
    idle(520);
    take(15, 1'b1, 1'b0);
    release_frame(1);
    age_limit = 24'd133000;

    // clk reset in the middle of a frame: the rest is dropped
    fork
      send_frame(20, 1'b1, 1'b1);
      begin
        idle(300);
        rst_n = 1'b0;
        idle(2);
        checks = checks + 1;
        if (caps_ready !== 1'b0) begin
          errors = errors + 1;
          $display("ERROR caps_ready high in reset");
        end
        rst_n = 1'b1;
      end
    join
    idle(100);
    checks = checks + 1;
    if (frame_seq !== 8'd0) begin
      errors = errors + 1;
      $display("ERROR a frame cut by reset completed");
    end
    take(-1, 1'b0, 1'b0);
    release_frame(0);
    send_frame(3, 1'b1, 1'b1);
    wait_seq(8'd1);
    take(17, 1'b0, 1'b0);
    release_frame(2);

    // Longest and shortest segments, one frame each
    longest = 0;
    send_word({2'b11, 48'd0, 13'h0FFF, 13'h0FFF, 13'h0FFF, 13'h1000, 13'h1000, 13'h1000});
    expected[next_frame*128] = record_of({2'b11, 48'd0, 13'h0FFF, 13'h0FFF, 13'h0FFF, 13'h1000, 13'h1000, 13'h1000});
    frame_size[next_frame] = 1;
    next_frame = next_frame + 1;
    send_word({2'b11, 48'd0, 13'h0000, 13'h0000, 13'h0001, 13'h0000, 13'h0000, 13'h0000});
    expected[next_frame*128] = record_of({2'b11, 48'd0, 13'h0000, 13'h0000, 13'h0001, 13'h0000, 13'h0000, 13'h0000});
    frame_size[next_frame] = 1;
    next_frame = next_frame + 1;
    send_word({2'b11, 48'd0, 13'h0FFF, 13'h0FFF, 13'h0FFF, 13'h1000, 13'h1000, 13'h1000});
    wait_seq(8'd3);
    take(19, 1'b0, 1'b0);
    release_frame(1);
    $display("longest capsule: %0d cycles", longest);
    if (longest > 80) begin
      errors = errors + 1;
      $display("ERROR capsule took %0d cycles", longest);
    end

    $display("checks %0d", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
