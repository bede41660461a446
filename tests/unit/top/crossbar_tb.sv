// Crossbar latency and queue test

module crossbar_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import tdec_pkg::*;

  localparam int LTE_CYCLES = 2000;
  localparam int G3_MESSAGES = 3000;

  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                mode_3g = 1'b0;
  logic [1:0]          tag = 2'd0;
  logic [SLICES-1:0]   xo_valid = '0;
  logic [MSG_BITS-1:0] xo_data [SLICES];
  logic                xo_ready;
  logic [SLICES-1:0]   xi_valid;
  logic [MSG_BITS-1:0] xi_data [SLICES];
  logic                activity;

  tdec_crossbar dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .mode_3g  (mode_3g),
    .tag      (tag),
    .xo_valid (xo_valid),
    .xo_data  (xo_data),
    .xo_ready (xo_ready),
    .xi_valid (xi_valid),
    .xi_data  (xi_data),
    .activity (activity)
  );

  always #0.625 clk = !clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Expected arrivals, keyed by destination and {tag, index, value}
  int expected_cycle [SLICES][int];
  int last_arrival [SLICES];
  int delivered = 0;
  int sent = 0;

  task automatic fail(input string text);
    $display("FAIL at cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // Check every arrival at the crossbar outputs, between clock edges
  always @(negedge clk) begin
    if (rst_n) begin
      for (int d = 0; d < SLICES; d++) begin
        if (xi_valid[d]) begin
          int key;
          key = int'(xi_data[d]);
          if (!expected_cycle[d].exists(key)) begin
            fail($sformatf("output %0d got an unexpected message %05h", d, xi_data[d]));
          end else begin
            if (!mode_3g && (cycle != expected_cycle[d][key])) begin
              fail($sformatf("output %0d message %05h at cycle %0d, expected %0d",
                             d, xi_data[d], cycle, expected_cycle[d][key]));
            end
            expected_cycle[d].delete(key);
            delivered++;
          end
          if (mode_3g && (last_arrival[d] == cycle - 1)) begin
            fail($sformatf("output %0d sent two messages in consecutive cycles", d));
          end
          last_arrival[d] = cycle;
        end
      end
    end
  end

  // Drive one message from a source between clock edges, as the slice xo
  // register would present it for the next edge
  task automatic put(input int s, input int d, input logic [17:0] payload, input int latency);
    xo_valid[s] = 1'b1;
    xo_data[s]  = {2'(d), payload};
    expected_cycle[d][int'({tag, payload})] = cycle + latency;
  endtask

  initial begin
    int   order [SLICES];
    int   count;
    logic ready_before;

    for (int d = 0; d < SLICES; d++) begin
      last_arrival[d] = -10;
      xo_data[d] = '0;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // LTE: a random permutation in every cycle, with gaps
    $display("LTE: %0d cycles of permutations", LTE_CYCLES);
    for (int n = 0; n < LTE_CYCLES; n++) begin
      @(negedge clk);
      if (n % 500 == 0) begin
        tag = 2'(n / 500);
      end
      for (int s = 0; s < SLICES; s++) begin
        order[s] = s;
      end
      order.shuffle();
      xo_valid = '0;
      for (int s = 0; s < SLICES; s++) begin
        if ($urandom_range(0, 9) != 0) begin
          // sampled at the end of this cycle, so the crossbar output
          // register holds it two cycles later and the slice one more
          put(s, order[s], 18'(n * 4 + s), 2);
          sent++;
        end
      end
    end
    @(negedge clk);
    xo_valid = '0;
    repeat (6) @(negedge clk);
    if (!xo_ready) begin
      fail("xo_ready low in LTE mode");
    end
    for (int d = 0; d < SLICES; d++) begin
      if (expected_cycle[d].num() != 0) begin
        fail($sformatf("output %0d lost %0d LTE messages", d, expected_cycle[d].num()));
      end
    end
    $display("LTE: %0d sent, %0d delivered, every path 3 cycles from xo to the input register", sent, delivered);

    // 3G: one hot destination and random others, sources honour xo_ready
    mode_3g   = 1'b1;
    tag       = 2'd2;
    sent      = 0;
    delivered = 0;
    count     = 0;
    ready_before = 1'b0;
    @(negedge clk);
    $display("3G: %0d messages with a hot destination", G3_MESSAGES);
    while (count < G3_MESSAGES) begin
      @(negedge clk);
      for (int s = 0; s < SLICES; s++) begin
        if (xo_valid[s] && !ready_before) begin
          continue;
        end
        if ((count < G3_MESSAGES) && ($urandom_range(0, 2) != 0)) begin
          int d;
          d = ($urandom_range(0, 1) == 0) ? 1 : $urandom_range(0, 3);
          put(s, d, 18'(count), 0);
          count++;
          sent++;
        end else begin
          xo_valid[s] = 1'b0;
        end
      end
      ready_before = xo_ready;
    end
    while (xo_valid != '0) begin
      @(negedge clk);
      if (ready_before) begin
        xo_valid = '0;
      end
      ready_before = xo_ready;
    end
    count = 0;
    while (activity && (count < 1000)) begin
      @(negedge clk);
      count++;
    end
    repeat (4) @(negedge clk);
    for (int d = 0; d < SLICES; d++) begin
      if (expected_cycle[d].num() != 0) begin
        fail($sformatf("output %0d lost %0d 3G messages", d, expected_cycle[d].num()));
      end
    end
    if (activity) begin
      fail("activity still high after the queues drained");
    end
    $display("3G: %0d sent, %0d delivered, none lost, at most one per output every two cycles", sent, delivered);

    if (errors == 0) begin
      $display("CROSSBAR PASS");
    end else begin
      $display("CROSSBAR FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
