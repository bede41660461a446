// Iteration control sequencing and drain test

module iteration_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tdec_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              et_enable = 1'b1;
  logic [3:0]        drain = 4'd3;
  logic              blk_ready = 1'b0;
  logic [1:0]        blk_code = '0;
  logic [3:0]        blk_iter = '0;
  logic              blk_crc = 1'b0;
  logic [1:0]        blk_slice = '0;
  logic              p2_ready = 1'b0;
  logic              crc_valid = 1'b0;
  logic              crc_pass = 1'b0;
  logic              out_free = 1'b1;
  logic              accept;
  logic              nat_start;
  logic              a_free;
  logic              final_pulse;
  logic [3:0]        final_iter;
  logic [SLICES-1:0] slice_busy_out;
  logic [SLICES-1:0] start;
  logic              interleaved;
  logic              first;
  logic [1:0]        tag;
  logic              abort;
  logic [SLICES-1:0] busy = '0;
  logic              activity = 1'b0;
  logic              mode_3g;
  logic              late_event;
  logic              block_done;
  logic              block_failed;
  logic [3:0]        block_iterations;
  logic              engine_busy;
  logic              half_done;
  logic [15:0]       half_cycles;

  tdec_iteration_control dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .et_enable         (et_enable),
    .drain             (drain),
    .ctl_blk_ready     (blk_ready),
    .ctl_blk_code      (blk_code),
    .ctl_blk_iter      (blk_iter),
    .ctl_blk_crc       (blk_crc),
    .ctl_blk_slice     (blk_slice),
    .ctl_p2_ready      (p2_ready),
    .ctl_crc_valid     (crc_valid),
    .ctl_crc_pass      (crc_pass),
    .ctl_out_free      (out_free),
    .ctl_accept        (accept),
    .ctl_nat_start     (nat_start),
    .ctl_a_free        (a_free),
    .ctl_final         (final_pulse),
    .ctl_final_iter    (final_iter),
    .ctl_slice_busy    (slice_busy_out),
    .slice_start       (start),
    .slice_interleaved (interleaved),
    .slice_first       (first),
    .slice_tag         (tag),
    .slice_abort       (abort),
    .slice_busy        (busy),
    .slice_late        (4'd0),
    .mode_3g           (mode_3g),
    .exchange_activity (activity),
    .late_event        (late_event),
    .block_done        (block_done),
    .block_failed      (block_failed),
    .block_iterations  (block_iterations),
    .engine_busy       (engine_busy),
    .half_done         (half_done),
    .half_cycles       (half_cycles)
  );

  always #0.625 clk = !clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string text);
    $display("FAIL at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // Log every control pulse between edges
  string events [$];
  logic [1:0] last_tag = 2'd3;
  int blocks = 0;
  int failed = 0;

  always @(negedge clk) begin
    if (block_done) begin
      blocks++;
    end
    if (block_failed) begin
      failed++;
    end
  end

  always @(negedge clk) begin
    if (start != '0) begin
      string order;
      order = "natural";
      if (interleaved) begin
        order = "interleaved";
      end
      if (first) begin
        order = {order, " first"};
      end
      events.push_back($sformatf("start %b %s", start, order));
      if (start == '1) begin
        if (tag != 2'(last_tag + 1)) begin
          fail($sformatf("tag %0d after tag %0d", tag, last_tag));
        end
        last_tag = tag;
      end
    end
    if (accept) begin
      events.push_back("accept");
    end
    if (nat_start) begin
      events.push_back("nat_start");
    end
    if (a_free) begin
      events.push_back("a_free");
    end
    if (abort) begin
      events.push_back("abort");
    end
    if (final_pulse) begin
      events.push_back($sformatf("final %0d", final_iter));
    end
  end

  // Slice model: busy from two cycles after a start for a fixed time, the
  // last message in xo in cycle L; busy falls busy_tail cycles after L
  int half_length = 60;
  int busy_tail = 0;
  int last_message [SLICES];
  int started_at [SLICES];

  always @(negedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (start[s]) begin
        started_at[s] = cycle;
      end
      if (abort) begin
        started_at[s] = -1000;
      end
      busy[s] = (started_at[s] >= 0) && (cycle >= started_at[s] + 2) && (cycle < started_at[s] + 2 + half_length - 1 + busy_tail);
      if ((started_at[s] >= 0) && (cycle == started_at[s] + 2 + half_length - 1)) begin
        last_message[s] = cycle;
      end
    end
    activity = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if ((started_at[s] >= 0) && (cycle >= started_at[s] + 2) && (cycle <= started_at[s] + 2 + half_length - 1)) begin
        activity = 1'b1;
      end
    end
  end

  // Wait for an event of a given text, checking nothing else came first
  task automatic expect_events(input string wanted [$], input int limit);
    int waited;
    waited = 0;
    foreach (wanted[n]) begin
      while ((events.size() == 0) && (waited < limit)) begin
        @(negedge clk);
        waited++;
      end
      if (events.size() == 0) begin
        fail($sformatf("waited for '%s'", wanted[n]));
        return;
      end
      if (events[0] != wanted[n]) begin
        fail($sformatf("got '%s', expected '%s'", events[0], wanted[n]));
      end
      void'(events.pop_front());
    end
  endtask

  task automatic offer_block(input int code, input int iterations, input bit crc, input int slice);
    @(negedge clk);
    blk_ready = 1'b1;
    blk_code  = 2'(code);
    blk_iter  = 4'(iterations);
    blk_crc   = crc;
    blk_slice = 2'(slice);
    while (!accept) begin
      @(negedge clk);
    end
    @(negedge clk);
    @(negedge clk);
    blk_ready = 1'b0;
  endtask

  // Front-end CRC model: a result some cycles after each natural
  // half-iteration, passing from a chosen iteration on
  int crc_delay = 70;
  int pass_from = 99;
  int natural_count = 0;
  int crc_due = -1;

  always @(negedge clk) begin
    crc_valid = 1'b0;
    if (accept) begin
      natural_count = 0;
    end
    if (nat_start && blk_crc) begin
      natural_count++;
      crc_due = cycle + crc_delay;
    end
    if (cycle == crc_due) begin
      crc_valid = 1'b1;
      crc_pass  = (natural_count >= pass_from);
    end
  end

  initial begin
    int start_cycle;
    int crc_cycle;

    for (int s = 0; s < SLICES; s++) begin
      started_at[s] = -1000;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // Three iterations without a CRC
    $display("iteration: LTE block of three iterations");
    p2_ready = 1'b1;
    offer_block(0, 3, 1'b0, 0);
    expect_events('{"start 1111 natural first", "accept", "nat_start",
                    "start 1111 interleaved first",
                    "start 1111 natural", "nat_start", "start 1111 interleaved",
                    "start 1111 natural", "nat_start", "start 1111 interleaved", "a_free",
                    "final 3"}, 2000);
    if (mode_3g) begin
      fail("mode_3g set for an LTE block");
    end

    // Drain counts from the last message leaving its slice, first with a
    // slice whose busy falls as its last message enters xo, then with one
    // whose busy register covers xo one cycle longer
    for (int n = 0; n < 10; n++) begin
      int d;
      int want;
      d         = 2 + (n % 5);
      busy_tail = 2 * (n / 5);
      want      = (d > busy_tail + 1) ? d : busy_tail + 1;
      drain     = 4'(d);
      offer_block(1, 1, 1'b0, 0);
      while (!((start != '0) && interleaved)) begin
        @(negedge clk);
      end
      start_cycle = cycle;
      $display("iteration: DRAIN %0d, busy low %0d cycles after the last message, start %0d cycles after it",
               d, busy_tail, start_cycle - last_message[0]);
      if (start_cycle != last_message[0] + want) begin
        fail($sformatf("DRAIN %0d: start %0d cycles after the last message, expected %0d", d,
                       start_cycle - last_message[0], want));
      end
      if (!mode_3g) begin
        fail("mode_3g clear for a 3G block");
      end
      expect_events('{"start 1111 natural first", "accept", "nat_start",
                      "start 1111 interleaved first", "a_free", "final 1"}, 2000);
    end
    drain     = 4'd3;
    busy_tail = 2;

    // The interleaved half-iteration waits for region B
    $display("iteration: interleaved start waits for ctl_p2_ready");
    p2_ready = 1'b0;
    offer_block(0, 1, 1'b0, 0);
    expect_events('{"start 1111 natural first", "accept", "nat_start", "a_free"}, 2000);
    repeat (100) @(negedge clk);
    if (events.size() != 0) begin
      fail($sformatf("'%s' without ctl_p2_ready", events[0]));
    end
    p2_ready = 1'b1;
    expect_events('{"start 1111 interleaved first", "final 1"}, 2000);

    // Early termination stops the interleaved half-iteration
    $display("iteration: early termination in iteration 2");
    pass_from = 2;
    blocks    = 0;
    offer_block(0, 5, 1'b1, 0);
    expect_events('{"start 1111 natural first", "accept", "nat_start", "start 1111 interleaved first",
                    "start 1111 natural", "nat_start", "start 1111 interleaved",
                    "abort", "a_free", "final 2"}, 3000);

    // A pass without early termination runs every iteration
    $display("iteration: CRC pass with early termination off");
    et_enable = 1'b0;
    pass_from = 1;
    offer_block(0, 2, 1'b1, 0);
    expect_events('{"start 1111 natural first", "accept", "nat_start", "start 1111 interleaved first",
                    "start 1111 natural", "nat_start", "start 1111 interleaved", "a_free", "final 2"}, 3000);
    et_enable = 1'b1;

    // A failing block counts in FAILS
    $display("iteration: CRC never passes");
    pass_from = 99;
    offer_block(0, 2, 1'b1, 0);
    expect_events('{"start 1111 natural first", "accept", "nat_start", "start 1111 interleaved first",
                    "start 1111 natural", "nat_start", "start 1111 interleaved", "a_free", "final 2"}, 3000);
    if ((blocks != 3) || (failed != 1)) begin
      fail($sformatf("%0d blocks and %0d failed, expected 3 and 1", blocks, failed));
    end

    // A late CRC result holds the next natural half-iteration back
    $display("iteration: late CRC result");
    crc_delay = 250;
    pass_from = 99;
    offer_block(0, 2, 1'b1, 0);
    expect_events('{"start 1111 natural first", "accept", "nat_start", "start 1111 interleaved first"}, 3000);
    while (!crc_valid) begin
      @(negedge clk);
    end
    crc_cycle = cycle;
    expect_events('{"start 1111 natural", "nat_start"}, 3000);
    if (cycle - crc_cycle > 4) begin
      fail($sformatf("natural start %0d cycles after the CRC result", cycle - crc_cycle));
    end
    $display("iteration: natural start %0d cycles after a CRC result that came %0d cycles late",
             cycle - crc_cycle, crc_delay - half_length);
    expect_events('{"start 1111 interleaved", "a_free", "final 2"}, 3000);
    crc_delay = 70;

    // Late pass after the interleaved half-iteration ended: no abort
    $display("iteration: late CRC pass ends the block without an abort");
    crc_delay = 250;
    pass_from = 1;
    offer_block(0, 4, 1'b1, 0);
    expect_events('{"start 1111 natural first", "accept", "nat_start", "start 1111 interleaved first",
                    "a_free", "final 1"}, 3000);
    crc_delay = 70;

    // TBCC blocks run in their own slices at once
    $display("iteration: two TBCC blocks");
    half_length = 300;
    offer_block(2, 0, 1'b0, 1);
    offer_block(2, 0, 1'b0, 2);
    expect_events('{"start 0010 natural first", "accept", "start 0100 natural first", "accept"}, 100);
    if (slice_busy_out != 4'b0110) begin
      fail($sformatf("ctl_slice_busy %b", slice_busy_out));
    end
    blocks = 0;
    while (engine_busy) begin
      @(negedge clk);
    end
    repeat (3) @(negedge clk);
    if ((blocks != 2) || (slice_busy_out != '0)) begin
      fail($sformatf("%0d TBCC blocks ended, ctl_slice_busy %b", blocks, slice_busy_out));
    end
    half_length = 60;

    repeat (20) @(negedge clk);
    if (events.size() != 0) begin
      fail($sformatf("unexpected '%s'", events[0]));
    end
    if (errors == 0) begin
      $display("ITERATION PASS");
    end else begin
      $display("ITERATION FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("ITERATION FAIL: watchdog");
    $finish;
  end

endmodule
