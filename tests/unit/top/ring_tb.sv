// Register ring, crossing and reset test

module ring_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] ENGINE_ID = 32'h7dec0004;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.625 clk = !clk;

  initial begin
    #3.3;
    forever #5 ring_clk = !ring_clk;
  end

  // Device: reset synchronizers, two stations, crossing and registers
  logic        core_rst_n;
  logic        ring_side_rst_n;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b0;
  logic [31:0] ring_out_data;
  logic        link_valid;
  logic        link_ready;
  logic [31:0] link_data;
  logic [1:0]  access_request;
  logic [2:0]  access_address [2];
  logic [1:0]  access_write;
  logic [3:0]  access_write_data [2];
  logic [1:0]  access_done;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;
  logic        register_access;
  logic        register_write;
  logic [3:0]  register_index;
  logic [3:0]  register_write_data;
  logic [31:0] register_read_data;
  logic        et_enable;
  logic [3:0]  drain;
  logic        block_done = 1'b0;
  logic        block_failed = 1'b0;
  logic        half_done = 1'b0;
  logic [15:0] half_cycles = '0;

  tdec_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (core_rst_n)
  );

  tdec_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .test_mode   (1'b0),
    .rst_sync_n  (ring_side_rst_n)
  );

  tdec_ring_station #(
    .REGISTERS (3)
  ) u_station_control (
    .clk               (ring_clk),
    .rst_n             (ring_side_rst_n),
    .in_valid          (ring_in_valid),
    .in_ready          (ring_in_ready),
    .in_data           (ring_in_data),
    .out_valid         (link_valid),
    .out_ready         (link_ready),
    .out_data          (link_data),
    .access_request    (access_request[0]),
    .access_address    (access_address[0]),
    .access_write      (access_write[0]),
    .access_write_data (access_write_data[0]),
    .access_done       (access_done[0]),
    .access_status     (access_status),
    .access_read_data  (access_read_data)
  );

  tdec_ring_station #(
    .REGISTERS (5)
  ) u_station_status (
    .clk               (ring_clk),
    .rst_n             (ring_side_rst_n),
    .in_valid          (link_valid),
    .in_ready          (link_ready),
    .in_data           (link_data),
    .out_valid         (ring_out_valid),
    .out_ready         (ring_out_ready),
    .out_data          (ring_out_data),
    .access_request    (access_request[1]),
    .access_address    (access_address[1]),
    .access_write      (access_write[1]),
    .access_write_data (access_write_data[1]),
    .access_done       (access_done[1]),
    .access_status     (access_status),
    .access_read_data  (access_read_data)
  );

  tdec_ring_crossing u_crossing (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_side_rst_n),
    .station_request     (access_request),
    .station_address     (access_address),
    .station_write       (access_write),
    .station_write_data  (access_write_data),
    .station_done        (access_done),
    .station_status      (access_status),
    .station_read_data   (access_read_data),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .register_access     (register_access),
    .register_write      (register_write),
    .register_index      (register_index),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  tdec_register_file u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access           (register_access),
    .write            (register_write),
    .index            (register_index),
    .write_data       (register_write_data),
    .read_data        (register_read_data),
    .et_enable        (et_enable),
    .drain            (drain),
    .late_event       (1'b0),
    .block_done       (block_done),
    .block_failed     (block_failed),
    .block_iterations (4'd7),
    .engine_busy      (1'b0),
    .half_done        (half_done),
    .half_cycles      (half_cycles)
  );

  // Ring cycle count, read between edges
  int ring_cycle = 0;
  int errors = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  task automatic fail(input string text);
    $display("FAIL at ring cycle %0d: %s", ring_cycle, text);
    errors++;
  endtask

  // Packets: what goes in and what must come out
  typedef struct {
    logic [31:0] header;
    logic [31:0] data;
    int          accepted;
    bit          check_data;
    logic [31:0] read_value;
    bit          lost;
  } packet_t;

  packet_t packets [$];
  int      next_send = 0;
  int      next_check = 0;
  bit      sending_data = 0;
  int      gap_percent = 20;
  int      stall_percent = 20;

  int in_reset_count = 0;
  int core_reset_low = -1000;
  int core_reset_high = -1000;

  function automatic logic [31:0] header(input int kind, input int hop, input int tag, input int address);
    return {2'(kind), 6'(hop), 8'(tag), 16'(address)};
  endfunction

  function automatic bit taken(input logic [31:0] flit);
    return ((flit[31:30] == 2'd1) || (flit[31:30] == 2'd2)) && (flit[29:24] < 6'd2);
  endfunction

  task automatic add(input logic [31:0] head, input logic [31:0] data, input bit check_data,
                     input logic [31:0] read_value);
    packet_t p;
    p.header     = head;
    p.data       = data;
    p.accepted   = -1;
    p.check_data = check_data;
    p.read_value = read_value;
    p.lost       = 1'b0;
    packets.push_back(p);
  endtask

  // Drive the input between edges; a flit moves at the next edge when
  // valid and ready are both high now
  bit moving = 0;

  always @(negedge ring_clk) begin
    if (moving) begin
      if (!sending_data) begin
        sending_data = 1'b1;
      end else begin
        sending_data = 1'b0;
        next_send++;
      end
    end
    ring_in_valid = 1'b0;
    if (ring_rst_n && (next_send < packets.size()) && (sending_data || ($urandom_range(1, 100) > gap_percent))) begin
      ring_in_valid = 1'b1;
      ring_in_data  = sending_data ? packets[next_send].data : packets[next_send].header;
    end
    moving = ring_in_valid && ring_in_ready;
    if (moving && !sending_data) begin
      packets[next_send].accepted = ring_cycle;
    end
  end

  // Check the output against the packet list
  bit          receiving_data = 0;
  logic [31:0] response_header;

  always @(negedge ring_clk) begin
    if (!ring_rst_n && ring_out_valid) begin
      fail("ring_out_valid high during ring reset");
    end
    ring_out_ready = ($urandom_range(1, 100) > stall_percent);
    if (ring_out_valid && ring_out_ready && ring_rst_n) begin
      while ((next_check < packets.size()) && packets[next_check].lost) begin
        next_check++;
      end
      if (next_check >= packets.size()) begin
        fail($sformatf("unexpected flit %08h", ring_out_data));
      end else if (!receiving_data) begin
        response_header = ring_out_data;
        receiving_data  = 1'b1;
        check_header(packets[next_check], ring_out_data);
      end else begin
        receiving_data = 1'b0;
        check_data(packets[next_check], response_header, ring_out_data);
        next_check++;
      end
    end
  end

  task automatic check_header(input packet_t p, input logic [31:0] flit);
    logic [31:0] expected;
    if (!taken(p.header)) begin
      expected = p.header;
      if ((p.header[31:30] == 2'd1) || (p.header[31:30] == 2'd2)) begin
        expected[29:24] = p.header[29:24] - 6'd2;
      end
      if (flit !== expected) begin
        fail($sformatf("passed header %08h, expected %08h", flit, expected));
      end
    end else begin
      if ((flit[31:30] != 2'd3) || (flit[27:24] != 4'd0) || (flit[23:0] != p.header[23:0])) begin
        fail($sformatf("response header %08h to request %08h", flit, p.header));
      end
    end
  endtask

  task automatic check_data(input packet_t p, input logic [31:0] head, input logic [31:0] flit);
    logic [1:0] status;
    bit         exists;
    bit         may_be_in_reset;
    bit         must_be_in_reset;
    status = head[29:28];
    if (!taken(p.header)) begin
      if (flit !== p.data) begin
        fail($sformatf("passed data %08h, expected %08h", flit, p.data));
      end
      return;
    end
    exists           = (p.header[15:0] < ((p.header[29:24] == 6'd0) ? 16'd3 : 16'd5));
    // a request still queued in the ring when the reset asserts may see it
    may_be_in_reset  = (ring_cycle >= core_reset_low) && ((p.accepted <= core_reset_high + 4) || (core_reset_high < core_reset_low));
    must_be_in_reset = (p.accepted >= core_reset_low + 1) && (p.accepted <= core_reset_high);
    if (!exists) begin
      if ((status != 2'd2) || (flit != '0)) begin
        fail($sformatf("request %08h to a missing register: status %0d data %08h", p.header, status, flit));
      end
    end else if (status == 2'd1) begin
      in_reset_count++;
      if (!may_be_in_reset) begin
        fail($sformatf("request %08h accepted at %0d completed with status 1 outside the core reset (%0d to %0d)",
                       p.header, p.accepted, core_reset_low, core_reset_high));
      end
      if (flit != '0) begin
        fail($sformatf("status 1 with data %08h", flit));
      end
    end else if (status != 2'd0) begin
      fail($sformatf("request %08h: status %0d", p.header, status));
    end else if (must_be_in_reset) begin
      fail($sformatf("request %08h accepted at %0d during the core reset was carried out", p.header, p.accepted));
    end else if (p.header[31:30] == 2'd2) begin
      if (flit != '0) begin
        fail($sformatf("write response data %08h", flit));
      end
    end else if (p.check_data && (flit !== p.read_value)) begin
      fail($sformatf("read %08h returned %08h, expected %08h", p.header, flit, p.read_value));
    end
  endtask

  // Wait until every packet has come back
  task automatic settle(input int limit);
    int waited;
    waited = 0;
    while (((next_send < packets.size()) || (next_check < packets.size())) && (waited < limit)) begin
      @(negedge ring_clk);
      while ((next_check < packets.size()) && packets[next_check].lost) begin
        next_check++;
      end
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("ring stuck: %0d of %0d packets sent, %0d checked", next_send, packets.size(), next_check));
    end
  endtask

  task automatic read(input int station, input int address, input logic [31:0] value, input bit check);
    add(header(1, station, $urandom_range(0, 255), address), 32'h0, check, value);
  endtask

  task automatic write(input int station, input int address, input logic [31:0] value);
    add(header(2, station, $urandom_range(0, 255), address), value, 1'b0, '0);
  endtask

  task automatic random_traffic(input int count, input logic [31:0] drain_value);
    for (int n = 0; n < count; n++) begin
      case ($urandom_range(0, 5))
        0: read(1, 3, ENGINE_ID, 1'b1);
        1: read(0, 1, 32'(drain_value), 1'b1);
        2: add(header(1, $urandom_range(2, 63), n, $urandom), $urandom, 1'b0, '0);
        3: add(header(3, $urandom_range(0, 63), n, $urandom), $urandom, 1'b0, '0);
        4: add(header(0, $urandom_range(0, 63), n, $urandom), $urandom, 1'b0, '0);
        default: read($urandom_range(0, 1), $urandom_range(5, 9), '0, 1'b0);
      endcase
    end
  endtask

  // Drop every packet not yet checked at a ring reset
  task automatic lose_in_flight();
    for (int n = next_check; n < packets.size(); n++) begin
      packets[n].lost = 1'b1;
    end
    next_send      = packets.size();
    next_check     = packets.size();
    sending_data   = 1'b0;
    receiving_data = 1'b0;
    moving         = 1'b0;
  endtask

  initial begin
    int release_cycle;
    int ready_cycle;

    repeat (3) @(negedge ring_clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);

    // Registers
    $display("ring: register reads and writes");
    read(1, 3, ENGINE_ID, 1'b1);
    read(0, 0, 32'h1, 1'b1);
    read(0, 1, 32'h3, 1'b1);
    write(0, 1, 32'h5);
    read(0, 1, 32'h5, 1'b1);
    write(0, 0, 32'h0);
    read(0, 0, 32'h0, 1'b1);
    write(1, 3, 32'h0);
    read(1, 3, ENGINE_ID, 1'b1);
    read(0, 2, 32'h0, 1'b1);
    read(0, 3, 32'h0, 1'b0);
    read(1, 5, 32'h0, 1'b0);
    read(1, 16'h0103, 32'h0, 1'b0);
    settle(2000);

    // Counters
    $display("ring: counters and clear");
    for (int n = 0; n < 5; n++) begin
      @(negedge clk);
      block_done   = 1'b1;
      block_failed = (n < 2);
      half_done    = 1'b1;
      half_cycles  = 16'(100 + 37 * n * (n % 2));
      @(negedge clk);
      block_done   = 1'b0;
      block_failed = 1'b0;
      half_done    = 1'b0;
    end
    read(1, 1, 32'd5, 1'b1);
    read(1, 2, 32'd2, 1'b1);
    read(1, 4, 32'd211, 1'b1);
    read(1, 0, 32'h70, 1'b1);
    write(0, 2, 32'h2);
    read(1, 1, 32'd0, 1'b1);
    read(1, 2, 32'd0, 1'b1);
    read(1, 4, 32'd0, 1'b1);
    settle(2000);

    // Pass-through and random traffic under back-pressure
    $display("ring: 400 random packets with gaps and back-pressure");
    random_traffic(400, 32'h5);
    settle(20000);
    $display("ring: %0d packets checked", next_check);

    // Core reset alone, with requests before, during and after it
    $display("ring: core reset in mid-traffic");
    write(0, 1, 32'h9);
    settle(2000);
    gap_percent   = 0;
    stall_percent = 0;
    for (int n = 0; n < 60; n++) begin
      read(1, 3, ENGINE_ID, 1'b1);
    end
    repeat (6) @(negedge ring_clk);
    @(posedge ring_clk);
    #0.5;
    rst_n          = 1'b0;
    core_reset_low = ring_cycle;
    repeat (12) @(negedge ring_clk);
    #2;
    rst_n           = 1'b1;
    core_reset_high = ring_cycle;
    settle(5000);
    read(0, 1, 32'h3, 1'b1);
    read(0, 0, 32'h1, 1'b1);
    settle(2000);
    $display("ring: %0d requests completed with status 1, registers back at reset values", in_reset_count);
    in_reset_count = 0;

    // A short core reset must still stop a request in flight
    $display("ring: 2 ns core reset");
    for (int n = 0; n < 20; n++) begin
      read(1, 3, ENGINE_ID, 1'b1);
    end
    repeat (5) @(negedge ring_clk);
    #1;
    rst_n          = 1'b0;
    core_reset_low = ring_cycle;
    #2;
    rst_n           = 1'b1;
    core_reset_high = ring_cycle;
    settle(5000);
    $display("ring: %0d requests completed with status 1", in_reset_count);
    in_reset_count = 0;

    // Access in the first cycle after the core reset ends
    $display("ring: access right after a core reset");
    @(negedge ring_clk);
    rst_n          = 1'b0;
    core_reset_low = ring_cycle;
    repeat (5) @(negedge ring_clk);
    rst_n           = 1'b1;
    core_reset_high = ring_cycle;
    read(1, 3, ENGINE_ID, 1'b1);
    read(0, 1, 32'h3, 1'b1);
    settle(2000);
    $display("ring: %0d requests completed with status 1", in_reset_count);

    // Ring reset alone in mid-traffic; the core keeps its registers
    $display("ring: ring reset in mid-traffic");
    core_reset_low  = -1000;
    core_reset_high = -1000;
    write(0, 1, 32'h6);
    settle(2000);
    gap_percent   = 10;
    stall_percent = 10;
    random_traffic(40, 32'h6);
    repeat (25) @(negedge ring_clk);
    #1;
    ring_rst_n = 1'b0;
    lose_in_flight();
    repeat (5) begin
      @(negedge ring_clk);
      if (ring_in_ready) begin
        fail("ring_in_ready high during ring reset");
      end
    end
    ring_rst_n    = 1'b1;
    release_cycle = ring_cycle;
    gap_percent   = 0;
    read(0, 1, 32'h6, 1'b1);
    ready_cycle = -1;
    while (ready_cycle < 0) begin
      @(posedge ring_clk);
      #0.1;
      if (ring_in_ready) begin
        ready_cycle = ring_cycle;
      end
    end
    if (ready_cycle - release_cycle > 4) begin
      fail($sformatf("ring_in_ready rose %0d cycles after the ring reset", ready_cycle - release_cycle));
    end
    $display("ring: ring_in_ready %0d cycles after release", ready_cycle - release_cycle);
    settle(2000);
    if (packets[packets.size()-1].accepted != ready_cycle) begin
      fail("first request after the ring reset was not taken in the first ready cycle");
    end
    random_traffic(40, 32'h6);
    settle(5000);

    $display("ring: %0d packets checked in all", next_check);
    if (errors == 0) begin
      $display("RING PASS");
    end else begin
      $display("RING FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("RING FAIL: watchdog");
    $finish;
  end

endmodule
