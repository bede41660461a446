// Engine top-level testbench

// Bus latency table. The bench fills the rows that it sees at the die ports, and
// tdec_bus_monitor fills the partition rows where tb/run_bus_latency.sh binds it in.
package tdec_bus_latency;

  typedef struct {
    string  name;
    string  unit;
    int     bound;
    string  source;
    bit     monitored;
    longint samples;
    int     low;
    int     high;
  } bus_t;

  // Rows
  localparam int LOAD_HOP      = 0;
  localparam int LOAD          = 4;
  localparam int LOAD_EDGE     = 8;
  localparam int DECISION_HOP  = 9;
  localparam int DECISIONS     = 13;
  localparam int EXCHANGE_OUT  = 17;
  localparam int EXCHANGE_IN   = 21;
  localparam int OUT_3G        = 25;
  localparam int IN_3G         = 29;
  localparam int DRAIN_SWEEP   = 33;
  localparam int CONTROL_SLICE = 34;
  localparam int CONTROL_FRONT = 38;
  localparam int STATUS_SLICE  = 39;
  localparam int STATUS_FRONT  = 43;
  localparam int CORE_RESET    = 44;
  localparam int CORE_READY    = 45;
  localparam int RING_READY    = 46;
  localparam int RING_PASS     = 47;
  localparam int DEMAPPER      = 48;
  localparam int DECODED       = 49;
  localparam int SCAN          = 50;
  localparam int NONE          = -1;

  localparam string NO_BOUND   = "the specification gives none";
  localparam string BOUND_3G   = "the 6-cycle bound holds without contention, and 3G collisions wait in the crossbar queues";

  bus_t   buses [$];
  bit     monitor_bound = 1'b0;
  int     faults = 0;
  string  first_fault = "";
  longint exchange_in_flight = 0;

  function automatic void add(string name, string unit, int bound, string source, bit monitored);
    bus_t bus;
    bus.name      = name;
    bus.unit      = unit;
    bus.bound     = bound;
    bus.source    = source;
    bus.monitored = monitored;
    bus.samples   = 0;
    bus.low       = 0;
    bus.high      = 0;
    buses.push_back(bus);
  endfunction

  // List every bus once, in the order of the rows above. The bench and the monitor call this
  // at time 0, and record and report do not, because Verilator copies a function into each
  // caller and the table would then be compiled once for every call of those two.
  function automatic void setup();
    string sender;
    string receiver;
    if (buses.size() > 0) begin
      return;
    end
    for (int s = 0; s < 4; s++) begin
      sender = (s == 0) ? "u_front" : $sformatf("u_slice%0d", s - 1);
      add($sformatf("load link, %s to u_slice%0d", sender, s), "cycles", 1, "interface: Load words", 1'b1);
    end
    for (int s = 0; s < 4; s++) begin
      add($sformatf("load chain, u_front to u_slice%0d", s), "cycles", s + 1,
          "one cycle a slice, interface: Load words", 1'b1);
    end
    add("load chain, EDGE word to the east neighbour", "cycles", 1, "interface: Load words", 1'b1);
    for (int s = 0; s < 4; s++) begin
      receiver = (s == 0) ? "u_front" : $sformatf("u_slice%0d", s - 1);
      add($sformatf("hard-decision link, u_slice%0d to %s", s, receiver), "cycles", NONE, NO_BOUND, 1'b1);
    end
    for (int s = 0; s < 4; s++) begin
      add($sformatf("hard decisions, u_slice%0d to u_front", s), "cycles", NONE, NO_BOUND, 1'b1);
    end
    for (int s = 0; s < 4; s++) begin
      add($sformatf("exchange out of u_slice%0d, LTE", s), "cycles", 6, "specification: Exchange latency", 1'b1);
    end
    for (int s = 0; s < 4; s++) begin
      add($sformatf("exchange into u_slice%0d, LTE", s), "cycles", 6, "specification: Exchange latency", 1'b1);
    end
    for (int s = 0; s < 4; s++) begin
      add($sformatf("exchange out of u_slice%0d, 3G", s), "cycles", NONE, BOUND_3G, 1'b1);
    end
    for (int s = 0; s < 4; s++) begin
      add($sformatf("exchange into u_slice%0d, 3G", s), "cycles", NONE, BOUND_3G, 1'b1);
    end
    add("exchange, DRAIN sweep at the ports", "cycles", 6, "specification: Exchange latency", 1'b0);
    for (int s = 0; s < 4; s++) begin
      add($sformatf("control to u_slice%0d (ctl_start, ctl_abort)", s), "cycles", NONE, NO_BOUND, 1'b1);
    end
    add("control to u_front (ctl_accept, ctl_nat_start, ctl_a_free, ctl_final)", "cycles", NONE, NO_BOUND, 1'b1);
    for (int s = 0; s < 4; s++) begin
      add($sformatf("status from u_slice%0d (ctl_late)", s), "cycles", NONE, NO_BOUND, 1'b1);
    end
    add("status from u_front (ctl_blk_ready, ctl_p2_ready, ctl_crc_valid, ctl_out_free)", "cycles", NONE,
        NO_BOUND, 1'b1);
    add("core reset, rst_n release to the partitions' rst_n", "cycles", NONE, NO_BOUND, 1'b1);
    add("core reset, rst_n release to dm_ready", "cycles", 8, "specification: reset table", 1'b0);
    add("ring reset, ring_rst_n release to ring_in_ready", "ring_clk cycles", 4, "specification: reset table", 1'b0);
    add("register ring, passing packet in to out", "ring_clk cycles", NONE, NO_BOUND, 1'b0);
    add("demapper stream, die pins to u_front", "cycles", NONE, NO_BOUND, 1'b1);
    add("decoded stream, u_front to the receiver", "cycles", NONE, NO_BOUND, 1'b1);
    add("scan chains", "", NONE, "", 1'b0);
  endfunction

  function automatic void record(int row, int latency);
    if (buses[row].samples == 0 || latency < buses[row].low) begin
      buses[row].low = latency;
    end
    if (buses[row].samples == 0 || latency > buses[row].high) begin
      buses[row].high = latency;
    end
    buses[row].samples++;
  endfunction

  function automatic void fault(string message);
    if (faults == 0) begin
      first_fault = message;
    end
    faults++;
    if (faults <= 10) begin
      $display("[%0t] ERROR bus latency: %s", $time, message);
    end
  endfunction

  // Print one line a bus and return the number of faults, each bound exceeded among them
  function automatic int report();
    if (exchange_in_flight > 0) begin
      fault($sformatf("%0d exchange messages taken by the crossbar never reached their slice", exchange_in_flight));
    end
    foreach (buses[row]) begin
      if (row == SCAN) begin
        $display("BUS %-80s not measured: the bench holds scan_en low, and scripts/scan_shift.py shifts every chain",
                 buses[row].name);
      end else if (buses[row].monitored && !monitor_bound) begin
        $display("BUS %-80s not measured: only tb/run_bus_latency.sh binds the monitor, because the sign-off bench may not reach inside the design",
                 buses[row].name);
      end else if (buses[row].samples == 0) begin
        $display("BUS %-80s no sample in this run", buses[row].name);
      end else begin
        $display("BUS %-80s %8d samples  min %3d  max %3d %s  bound %s", buses[row].name, buses[row].samples,
                 buses[row].low, buses[row].high, buses[row].unit,
                 (buses[row].bound == NONE) ? $sformatf("none: %s", buses[row].source)
                                            : $sformatf("%0d (%s)", buses[row].bound, buses[row].source));
        if (buses[row].bound != NONE && buses[row].high > buses[row].bound) begin
          fault($sformatf("%s: %0d %s, over its bound of %0d", buses[row].name, buses[row].high, buses[row].unit,
                          buses[row].bound));
        end
      end
    end
    return faults;
  endfunction

endpackage

module tdec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Case table sizes
  localparam int MAX_BEATS  = 32768;
  localparam int MAX_WORDS  = 16384;
  localparam int MAX_BLOCKS = 1024;

  // Ring packet kinds
  localparam logic [1:0] KIND_IDLE     = 2'd0;
  localparam logic [1:0] KIND_READ     = 2'd1;
  localparam logic [1:0] KIND_WRITE    = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  // Response status
  localparam logic [1:0] DONE          = 2'd0;
  localparam logic [1:0] CORE_IN_RESET = 2'd1;
  localparam logic [1:0] NO_REGISTER   = 2'd2;

  // Stations and registers
  localparam logic [5:0]  STATION_CONTROL = 6'd0;
  localparam logic [5:0]  STATION_STATUS  = 6'd1;
  localparam logic [15:0] REG_CTRL   = 16'h0;
  localparam logic [15:0] REG_DRAIN  = 16'h1;
  localparam logic [15:0] REG_CLEAR  = 16'h2;
  localparam logic [15:0] REG_STATUS = 16'h0;
  localparam logic [15:0] REG_BLOCKS = 16'h1;
  localparam logic [15:0] REG_FAILS  = 16'h2;
  localparam logic [15:0] REG_ID     = 16'h3;
  localparam logic [15:0] REG_HALF   = 16'h4;
  localparam logic [31:0] ENGINE_ID  = 32'h7DEC_0004;

  // Limits from the reset table and the targets
  localparam int DM_READY_CYCLES      = 8;
  localparam int RING_READY_CYCLES    = 4;
  localparam int RING_RELEASE_CYCLES  = 4;
  localparam int HALF_ITERATION_LIMIT = 1700;
  localparam int DECODE_MBPS_MIN      = 240;
  localparam int EXCHANGE_LATENCY_MAX = 6;
  localparam real RING_PERIOD_NS      = 10.0;
  localparam int IDLE_POLLS           = 60;
  localparam int QUIET_CYCLES         = 500;
  localparam int HOLD_CYCLES          = 3000;
  localparam int WORKLOAD_BLOCKS      = 2;
  localparam int RESET_TRIALS         = 16;
  localparam real RESET_STEP_NS       = 4.1;
  localparam int REQUEST_CYCLES       = 2;

  // Two core resets around a ring write. The values keep every reset edge at least 0.125 ns
  // from a clk or ring_clk edge, because an edge that coincides with one races the bench's checks.
  localparam int DOUBLE_TRIALS        = 16;
  localparam real DOUBLE_FIRST_NS     = -51.7;
  localparam real DOUBLE_STEP_NS      = 3.5;
  localparam real DOUBLE_GAP_NS       = 38.875;
  localparam real DOUBLE_GAP_STEP_NS  = -2.25;
  localparam int DOUBLE_WRITE_CYCLES  = 3;
  localparam real DOUBLE_LEAD_NS      = (DOUBLE_WRITE_CYCLES + 3) * RING_PERIOD_NS - 1.0;

  // Cycles from the last word of a block until the 40-bit block after it has finished its
  // first natural half-iteration, with some margin. The last interleaved half-iteration of the
  // first block and the natural one of the second take about 420 cycles each.
  localparam int REGION_B_HOLD_CYCLES = 1100;

  // Output checks after an asynchronous reset assertion wait this long, so that the
  // reset has passed through the synchronizers' asynchronous clears
  localparam real SETTLE_NS           = 0.1;

  // Clocks and resets
  real  period_ns = 1.25;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  always #(period_ns / 2.0) clk = ~clk;

  // Start the ring clock at a phase unrelated to the core clock
  initial begin
    #3.7;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Design ports
  logic         dm_valid = 1'b0;
  logic         dm_ready;
  logic [127:0] dm_data = '0;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [63:0]  dec_data;
  logic         dec_last;
  logic         dec_crc_ok;
  logic [3:0]   dec_iter;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [31:0]  ring_out_data;
  logic [4:0]   scan_out;

  tdec_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (5'd0),
    .scan_out       (scan_out),
    .dm_valid       (dm_valid),
    .dm_ready       (dm_ready),
    .dm_data        (dm_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_crc_ok     (dec_crc_ok),
    .dec_iter       (dec_iter),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  // Run state and error reporting
  string test_name = "lte_40";
  string phase = "start";
  int    error_count = 0;
  string first_error = "";
  longint cycle = 0;
  bit    reset_seen = 1'b0;

  function automatic void report_error(string message);
    if (error_count == 0) begin
      first_error = message;
    end
    error_count++;
    if (error_count <= 30) begin
      $display("[%0t] ERROR %s", $time, message);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0t] %s", $time, message);
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) begin
      $display("[%0t] ok: %s", $time, message);
    end else begin
      report_error(message);
    end
  endfunction

  task automatic finish_run();
    if (tdec_bus_latency::report() > 0) begin
      report_error($sformatf("bus latency: %0d faults, first: %s", tdec_bus_latency::faults,
                             tdec_bus_latency::first_fault));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s, first: %s", error_count, test_name, first_error);
    end
    $finish;
    #1;
  endtask

  // Every run ends through this process, so that the report and the verdict are compiled once
  // and not in each inlined copy of a task that can stop a run
  bit stop_requested = 1'b0;

  initial begin
    wait (stop_requested);
    finish_run();
  end

  task automatic abort_run(string message);
    report_error(message);
    stop_requested = 1'b1;

    // Hold here while the finishing process ends the run in this time step
    wait (!stop_requested);
  endtask

  // Stop a run that hangs. A run of several cases arms the watchdog again for each, and only
  // the latest one counts.
  int watchdog_arms = 0;

  task automatic arm_watchdog(longint cycles);
    int armed;
    watchdog_arms++;
    armed = watchdog_arms;
    note($sformatf("watchdog set to %0d cycles", cycles));
    fork
      begin
        #(cycles * period_ns);
        if (armed == watchdog_arms) begin
          report_error($sformatf("watchdog expired after %0d cycles, phase: %s", cycles, phase));
          stop_requested = 1'b1;
        end
      end
    join_none
  endtask

  // Case files

  logic [128:0] beat_file [MAX_BEATS];
  logic [127:0] beats [MAX_BEATS];
  logic [72:0]  expected_file [MAX_WORDS];
  logic [32:0]  manifest [3];
  logic [63:0]  word_data [MAX_WORDS];
  logic         word_last [MAX_WORDS];
  logic         word_crc_ok [MAX_WORDS];
  logic [3:0]   word_iter [MAX_WORDS];
  int beat_count;
  int word_count;
  int block_count;
  int block_first_beat [MAX_BLOCKS + 1];
  int block_first_word [MAX_BLOCKS + 1];
  int block_code [MAX_BLOCKS];
  int block_k [MAX_BLOCKS];
  bit block_has_crc [MAX_BLOCKS];
  longint block_cycles [MAX_BLOCKS];

  function automatic int ceil_div(int numerator, int denominator);
    return (numerator + denominator - 1) / denominator;
  endfunction

  // Steps that slice s holds in a turbo block of k bits
  function automatic int slice_steps(int k, int s);
    if (k < 512) begin
      return (s == 0) ? k : 0;
    end
    return ((s + 1) * k) / 4 - (s * k) / 4;
  endfunction

  function automatic int header_code(logic [127:0] header);
    return (header[1:0] == 2'd3) ? 0 : int'(header[1:0]);
  endfunction

  function automatic int header_iterations(logic [127:0] header);
    return (header[20:17] == 4'd0) ? 1 : int'(header[20:17]);
  endfunction

  // First region B beat of a turbo block
  function automatic int region_b_beat(int first_beat, int k);
    int beat;
    beat = first_beat + 2;
    for (int s = 0; s < 4; s++) begin
      beat += ceil_div(slice_steps(k, s), 10);
    end
    return beat;
  endfunction

  function automatic int header_beats(logic [127:0] header);
    int code;
    int k;
    int region_a;
    int region_b;
    code = header_code(header);
    k = int'(header[14:2]);
    if (code == 2) begin
      return 1 + ceil_div(k, 7);
    end
    region_a = 0;
    region_b = 0;
    for (int s = 0; s < 4; s++) begin
      region_a += ceil_div(slice_steps(k, s), 10);
      region_b += ceil_div(slice_steps(k, s), 21);
    end
    return 2 + region_a + region_b;
  endfunction

  // Generous decode time of one block, for watchdogs only
  function automatic longint header_cycles(logic [127:0] header);
    int code;
    int k;
    int steps;
    longint half;
    longint lists;
    code = header_code(header);
    k = int'(header[14:2]);
    if (code == 2) begin
      return 18 * k + 1000;
    end
    steps = (k < 512) ? k : ceil_div(k, 16);
    half = (ceil_div(steps, 32) + 1) * 128 * ((code == 1) ? 2 : 1) + 100;

    // Allow for the interleaver lists of a new size, about 9 cycles a bit in 3G
    lists = (code == 1) ? 10 * k : 2 * k;
    return 2 * header_iterations(header) * half + lists + 2 * header_beats(header) + 1000;
  endfunction

  task automatic load_case(string name);
    string beats_path;
    string expected_path;
    string manifest_path;
    int beat;
    int word;
    beats_path = {"tests/cases/", name, ".beats"};
    expected_path = {"tests/cases/", name, ".dec"};
    manifest_path = {"tests/cases/", name, ".manifest"};

    // Read the files and count their lines by the marker bit
    for (int i = 0; i < MAX_BEATS; i++) begin
      beat_file[i] = {1'b1, 128'd0};
    end
    for (int i = 0; i < MAX_WORDS; i++) begin
      expected_file[i] = {1'b1, 72'd0};
    end
    for (int i = 0; i < 3; i++) begin
      manifest[i] = {1'b1, 32'd0};
    end
    $readmemh(beats_path, beat_file);
    $readmemh(expected_path, expected_file);
    $readmemh(manifest_path, manifest);
    beat_count = 0;
    while (beat_count < MAX_BEATS && !beat_file[beat_count][128]) begin
      beats[beat_count] = beat_file[beat_count][127:0];
      beat_count++;
    end

    // A line of the expected file is {data, 2'b0, dec_iter, dec_crc_ok, dec_last}
    word_count = 0;
    while (word_count < MAX_WORDS && !expected_file[word_count][72]) begin
      word_data[word_count]   = expected_file[word_count][71:8];
      word_iter[word_count]   = expected_file[word_count][5:2];
      word_crc_ok[word_count] = expected_file[word_count][1];
      word_last[word_count]   = expected_file[word_count][0];
      word_count++;
    end
    if (beat_count == 0 || word_count == 0) begin
      abort_run($sformatf("case %s: no beats or no expected words read", name));
    end

    // Split the beats into blocks by their headers
    block_count = 0;
    beat = 0;
    word = 0;
    while (beat < beat_count) begin
      if (block_count == MAX_BLOCKS) begin
        abort_run($sformatf("case %s: more than %0d blocks", name, MAX_BLOCKS));
      end
      block_first_beat[block_count] = beat;
      block_first_word[block_count] = word;
      block_code[block_count] = header_code(beats[beat]);
      block_k[block_count] = int'(beats[beat][14:2]);
      block_has_crc[block_count] = (beats[beat][16:15] == 2'd1) || (beats[beat][16:15] == 2'd2);
      block_cycles[block_count] = header_cycles(beats[beat]);
      beat += header_beats(beats[beat]);
      word += ceil_div(block_k[block_count], 64);
      block_count++;
    end
    block_first_beat[block_count] = beat;
    block_first_word[block_count] = word;

    // Check that the files agree with the headers
    if (beat != beat_count) begin
      abort_run($sformatf("case %s: headers give %0d beats, file has %0d", name, beat, beat_count));
    end
    if (word != word_count) begin
      abort_run($sformatf("case %s: headers give %0d words, file has %0d", name, word, word_count));
    end
    if (manifest[0] != 33'(beat_count) || manifest[1] != 33'(word_count) || manifest[2] != 33'(block_count)) begin
      abort_run($sformatf("case %s: manifest does not match the files", name));
    end
    for (int b = 0; b < block_count; b++) begin
      for (int i = block_first_word[b]; i < block_first_word[b + 1]; i++) begin
        if (word_last[i] != (i == block_first_word[b + 1] - 1)) begin
          abort_run($sformatf("case %s: word %0d has a misplaced last flag", name, i));
        end
      end
    end
    note($sformatf("case %s: %0d blocks, %0d beats, %0d words", name, block_count, beat_count, word_count));
  endtask

  function automatic longint case_cycles(int first_block, int end_block);
    longint total = 0;
    for (int b = first_block; b < end_block; b++) begin
      total += block_cycles[b];
    end
    return total;
  endfunction

  function automatic string block_label(int b);
    string code_name;
    case (block_code[b])
      0: code_name = "LTE";
      1: code_name = "3G";
      default: code_name = "TBCC";
    endcase
    return $sformatf("block %0d (%s, k %0d)", b, code_name, block_k[b]);
  endfunction

  // Blocks with a CRC that the expected output marks as failed
  function automatic int expected_fails(int first_block, int end_block);
    int fails = 0;
    for (int b = first_block; b < end_block; b++) begin
      if (block_has_crc[b] && !word_crc_ok[block_first_word[b + 1] - 1]) begin
        fails++;
      end
    end
    return fails;
  endfunction

  // Demapper stream driver

  bit     feed_enable = 1'b0;
  int     feed_next = 0;
  int     feed_end = 0;
  int     gap_percent = 0;
  int     beats_taken = 0;
  int     hold_beat = -1;
  int     hold_word = 0;
  int     hold_left = 0;
  bit     holding;

  always @(posedge clk) begin
    if (dm_valid && dm_ready) begin
      beats_taken++;
      feed_next++;
    end

    // Keep one beat back until some time after a given output word. The input staging
    // buffer takes beats long before their block starts, so the hold counts from the output.
    holding = feed_enable && (feed_next == hold_beat) && (hold_left > 0);
    if (holding && expect_next >= hold_word) begin
      hold_left--;
    end

    if (!feed_enable) begin
      dm_valid <= 1'b0;
    end else if (dm_valid && !dm_ready) begin
      dm_valid <= 1'b1;
    end else if (feed_next < feed_end && $urandom_range(99) >= gap_percent && !holding) begin
      dm_valid <= 1'b1;
      dm_data <= beats[feed_next];
    end else begin
      dm_valid <= 1'b0;
    end
  end

  // Decoded stream checker

  int     expect_next = 0;
  int     expect_end = 0;
  int     expect_block = 0;
  bit     record_only = 1'b0;
  int     recorded_mismatches = 0;
  int     block_mismatches = 0;
  int     dec_ready_percent = 100;
  int     dec_hold_word = -1;
  longint last_word_cycles [$];
  bit     dec_was_held = 1'b0;
  logic [69:0] dec_held_word;

  task automatic take_word();
    int index;
    bit mismatch;
    index = expect_next;
    if (index >= expect_end) begin
      report_error($sformatf("extra word at cycle %0d: data %h last %b", cycle, dec_data, dec_last));
      return;
    end
    while (expect_block < block_count && index >= block_first_word[expect_block + 1]) begin
      expect_block++;
    end
    mismatch = (dec_data !== word_data[index]) || (dec_last !== word_last[index])
               || (dec_crc_ok !== word_crc_ok[index]) || (dec_iter !== word_iter[index]);
    if (mismatch) begin
      block_mismatches++;
      if (record_only) begin
        recorded_mismatches++;
      end
      if ((!record_only && error_count < 30) || recorded_mismatches == 1) begin
        $display("[%0t] %0s word %0d (%0d of %0s) at cycle %0d: expected data %h last %b crc_ok %b iter %0d, got data %h last %b crc_ok %b iter %0d",
                 $time, record_only ? "recorded mismatch," : "ERROR mismatch,", index,
                 index - block_first_word[expect_block], block_label(expect_block), cycle,
                 word_data[index], word_last[index], word_crc_ok[index], word_iter[index],
                 dec_data, dec_last, dec_crc_ok, dec_iter);
      end
      if (!record_only) begin
        if (error_count == 0) begin
          first_error = $sformatf("word %0d at cycle %0d: expected %h last %b crc_ok %b iter %0d, got %h last %b crc_ok %b iter %0d",
                                  index, cycle, word_data[index], word_last[index], word_crc_ok[index], word_iter[index],
                                  dec_data, dec_last, dec_crc_ok, dec_iter);
        end
        error_count++;
      end
    end
    if (dec_last) begin
      last_word_cycles.push_back(cycle);
    end
    if (index == block_first_word[expect_block + 1] - 1) begin
      note($sformatf("%s: %0d words, %0d mismatches, iter %0d, crc_ok %b, last word at cycle %0d",
                     block_label(expect_block), index + 1 - block_first_word[expect_block],
                     block_mismatches, dec_iter, dec_crc_ok, cycle));
      block_mismatches = 0;
    end
    expect_next++;
  endtask

  always @(posedge clk) begin
    cycle++;

    // Check the outputs while the core is in reset
    if (reset_seen && !rst_n) begin
      if (dm_ready !== 1'b0) begin
        report_error($sformatf("dm_ready is %b during core reset at cycle %0d", dm_ready, cycle));
      end
      if (dec_valid !== 1'b0) begin
        report_error($sformatf("dec_valid is %b during core reset at cycle %0d", dec_valid, cycle));
      end
    end

    // Check that a held word stays valid and steady
    if (rst_n && dec_was_held && (dec_valid !== 1'b1 || {dec_data, dec_last, dec_crc_ok, dec_iter} !== dec_held_word)) begin
      report_error($sformatf("dec_ word changed or dropped while dec_ready was low at cycle %0d", cycle));
    end
    dec_was_held = reset_seen && rst_n && dec_valid && !dec_ready;
    dec_held_word = {dec_data, dec_last, dec_crc_ok, dec_iter};

    if (reset_seen && rst_n && dec_valid && dec_ready) begin
      take_word();
    end

    // Hold from a given word on. take_word has already counted a word taken at this edge.
    dec_ready <= !(dec_hold_word >= 0 && expect_next >= dec_hold_word) && ($urandom_range(99) < dec_ready_percent);
  end

  // Register ring driver

  int   ring_ready_percent = 100;
  int   ring_ready_force = -1;
  int   ring_gap_percent = 0;
  bit   ring_flit_held;
  logic [31:0] ring_send [$];
  int   ring_pushed = 0;
  int   ring_sent = 0;
  realtime ring_sent_times [$];
  logic [31:0] ring_received [$];
  realtime ring_received_times [$];
  realtime ring_flit_time;
  bit   ring_locked = 1'b0;
  logic [7:0] ring_tag = 8'd0;
  bit   ring_was_held = 1'b0;
  logic [31:0] ring_held_flit;

  always @(posedge ring_clk) begin

    // Check the outputs while the ring is in reset
    if (reset_seen && !ring_rst_n) begin
      if (ring_in_ready !== 1'b0) begin
        report_error($sformatf("ring_in_ready is %b during ring reset", ring_in_ready));
      end
      if (ring_out_valid !== 1'b0) begin
        report_error($sformatf("ring_out_valid is %b during ring reset", ring_out_valid));
      end
    end

    // Present queued flits in order, each until it is taken, with random gaps between them
    ring_flit_held = ring_in_valid;
    if (ring_in_valid && ring_in_ready === 1'b1) begin
      void'(ring_send.pop_front());
      ring_sent++;
      ring_sent_times.push_back($realtime);
      ring_flit_held = 1'b0;
    end
    if (ring_send.size() > 0 && (ring_flit_held || $urandom_range(99) >= ring_gap_percent)) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_send[0];
    end else begin
      ring_in_valid <= 1'b0;
    end

    // Check that a held flit stays valid and steady
    if (ring_rst_n && ring_was_held && (ring_out_valid !== 1'b1 || ring_out_data !== ring_held_flit)) begin
      report_error("ring_out flit changed or dropped while ring_out_ready was low");
    end
    ring_was_held = reset_seen && ring_rst_n && ring_out_valid && !ring_out_ready;
    ring_held_flit = ring_out_data;

    if (reset_seen && ring_rst_n && ring_out_valid && ring_out_ready) begin
      ring_received.push_back(ring_out_data);
      ring_received_times.push_back($realtime);
    end
    if (ring_ready_force >= 0) begin
      ring_out_ready <= ring_ready_force[0];
    end else begin
      ring_out_ready <= ($urandom_range(99) < ring_ready_percent);
    end
  end

  // Queue one flit, and wait until a queued flit is taken
  task automatic ring_push(logic [31:0] flit, output int number);
    ring_send.push_back(flit);
    ring_pushed++;
    number = ring_pushed;
  endtask

  task automatic ring_wait_sent(int number, int limit, output bit taken, output realtime taken_time);
    for (int i = 0; i < limit && ring_sent < number; i++) begin
      @(posedge ring_clk);
      #0.01;
    end
    taken = (ring_sent >= number);
    taken_time = taken ? ring_sent_times[number - 1] : 0.0;
  endtask

  // Wait for one flit from the ring output
  task automatic ring_get(int limit, output logic [31:0] flit, output bit received);
    received = 1'b0;
    for (int i = 0; i < limit && ring_received.size() == 0; i++) begin
      @(posedge ring_clk);
      #0.01;
    end
    if (ring_received.size() > 0) begin
      flit = ring_received.pop_front();
      ring_flit_time = ring_received_times.pop_front();
      received = 1'b1;
    end
  endtask

  task automatic ring_lock();
    while (ring_locked) begin
      @(posedge ring_clk);
    end
    ring_locked = 1'b1;
  endtask

  // One process sends every packet and collects the two flits that leave in its place
  localparam int MAX_PACKETS = 4096;
  logic [31:0] packet_header [$];
  logic [31:0] packet_data [$];
  int          packets_issued = 0;
  int          packets_done = 0;
  logic [31:0] packet_out_header [MAX_PACKETS];
  logic [31:0] packet_out_data [MAX_PACKETS];
  realtime     packet_start [MAX_PACKETS];
  realtime     packet_leave [MAX_PACKETS];

  initial begin
    logic [31:0] header;
    int header_number;
    int data_number;
    realtime data_time;
    bit taken;
    bit received;
    forever begin
      wait (packet_header.size() > 0 && !ring_locked);
      ring_locked = 1'b1;
      header = packet_header.pop_front();
      ring_push(header, header_number);
      ring_push(packet_data.pop_front(), data_number);
      ring_wait_sent(header_number, 2000, taken, packet_start[packets_done % MAX_PACKETS]);
      if (taken) begin
        ring_wait_sent(data_number, 2000, taken, data_time);
      end
      if (!taken) begin
        abort_run($sformatf("ring packet %h was not taken, phase: %s", header, phase));
      end
      ring_get(2000, packet_out_header[packets_done % MAX_PACKETS], received);
      packet_leave[packets_done % MAX_PACKETS] = ring_flit_time;
      if (received) begin
        ring_get(20, packet_out_data[packets_done % MAX_PACKETS], received);
      end
      if (!received) begin
        abort_run($sformatf("nothing left the ring in place of packet %h, phase: %s", header, phase));
      end
      ring_locked = 1'b0;
      packets_done++;
    end
  end

  task automatic ring_send_packet(logic [31:0] header, logic [31:0] data, output int number);
    number = packets_issued;
    packets_issued++;
    packet_header.push_back(header);
    packet_data.push_back(data);
    wait (packets_done > number);
    number = number % MAX_PACKETS;
  endtask

  // Send a request packet and wait for its response
  task automatic ring_access(logic [1:0] kind, logic [5:0] station, logic [15:0] address,
                             logic [31:0] write_data, output logic [1:0] status,
                             output logic [31:0] read_data, output realtime start_time);
    logic [31:0] header;
    int number;
    ring_tag++;
    header = {kind, station, ring_tag, address};
    ring_send_packet(header, write_data, number);
    if (packet_out_header[number] != {KIND_RESPONSE, packet_out_header[number][29:28], 4'd0, header[23:0]}) begin
      report_error($sformatf("response header %h does not answer request %h", packet_out_header[number], header));
    end
    status = packet_out_header[number][29:28];
    read_data = packet_out_data[number];
    start_time = packet_start[number];
  endtask

  // Register accesses are queued and then run in one loop, so that the access code appears once
  string       check_names [$];
  logic [1:0]  check_kinds [$];
  logic [5:0]  check_stations [$];
  logic [15:0] check_addresses [$];
  logic [31:0] check_writes [$];
  logic [1:0]  check_statuses [$];
  logic [31:0] check_masks [$];
  logic [31:0] check_values [$];

  function automatic void expect_access(string name, logic [1:0] kind, logic [5:0] station, logic [15:0] address,
                                        logic [31:0] write_data, logic [1:0] status, logic [31:0] mask,
                                        logic [31:0] expected);
    check_names.push_back(name);
    check_kinds.push_back(kind);
    check_stations.push_back(station);
    check_addresses.push_back(address);
    check_writes.push_back(write_data);
    check_statuses.push_back(status);
    check_masks.push_back(mask);
    check_values.push_back(expected);
  endfunction

  function automatic void expect_register(string name, logic [5:0] station, logic [15:0] address,
                                          logic [31:0] mask, logic [31:0] expected);
    expect_access(name, KIND_READ, station, address, 32'd0, DONE, mask, expected);
  endfunction

  function automatic void expect_write(string name, logic [5:0] station, logic [15:0] address, logic [31:0] data);
    expect_access(name, KIND_WRITE, station, address, data, DONE, 32'hFFFF_FFFF, 32'd0);
  endfunction

  logic [31:0] check_last_data;
  bit          check_running = 1'b0;

  initial begin
    logic [1:0] status;
    logic [31:0] data;
    realtime start_time;
    forever begin
      wait (check_names.size() > 0);
      check_running = 1'b1;
      ring_access(check_kinds[0], check_stations[0], check_addresses[0], check_writes[0], status, data, start_time);
      check(status == check_statuses[0] && (data & check_masks[0]) == check_values[0],
            $sformatf("%s: status %0d, data %h under mask %h, expected status %0d data %h", check_names[0],
                      status, data & check_masks[0], check_masks[0], check_statuses[0], check_values[0]));
      check_last_data = data;
      void'(check_names.pop_front());
      void'(check_kinds.pop_front());
      void'(check_stations.pop_front());
      void'(check_addresses.pop_front());
      void'(check_writes.pop_front());
      void'(check_statuses.pop_front());
      void'(check_masks.pop_front());
      void'(check_values.pop_front());
      check_running = 1'b0;
    end
  end

  task automatic check_registers();
    wait (check_names.size() == 0 && !check_running);
  endtask

  task automatic check_register(string name, logic [5:0] station, logic [15:0] address,
                                logic [31:0] mask, logic [31:0] expected);
    expect_register(name, station, address, mask, expected);
    check_registers();
  endtask

  task automatic read_register(string name, logic [5:0] station, logic [15:0] address, output logic [31:0] data);
    expect_register(name, station, address, 32'd0, 32'd0);
    check_registers();
    data = check_last_data;
  endtask

  // Send a packet that the engine must pass on, and check what leaves
  task automatic ring_pass(logic [31:0] header, logic [31:0] data, logic [31:0] expected_header, string label);
    int number;
    ring_send_packet(header, data, number);

    // Time the header through both stations while ring_out_ready stays high
    if (ring_ready_percent == 100) begin
      tdec_bus_latency::record(tdec_bus_latency::RING_PASS,
                               int'((packet_leave[number] - packet_start[number]) / RING_PERIOD_NS));
    end
    check(packet_out_header[number] == expected_header && packet_out_data[number] == data,
          $sformatf("%s: %h %h leaves as %h %h", label, header, data, packet_out_header[number], packet_out_data[number]));
  endtask

  // Common sequences

  // With bypass_resets set, power up with test_mode high, which takes the resets past their
  // synchronizers, and lower it once both resets are released
  bit bypass_resets = 1'b0;
  longint release_cycle = 0;

  task automatic power_up();
    int waited;
    phase = "power-up reset";
    test_mode = bypass_resets;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Judge the outputs only once the reset has reached every register, since
    // a simulator can miss an asynchronous reset edge at time 0
    repeat (2) @(posedge ring_clk);
    reset_seen = 1'b1;
    repeat (2) @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1'b1;
    waited = 0;
    while (ring_in_ready !== 1'b1 && waited <= RING_READY_CYCLES) begin
      @(posedge ring_clk);
      waited++;
    end
    check(ring_in_ready === 1'b1, $sformatf("ring_in_ready rises %0d ring_clk cycles after ring reset", waited));
    tdec_bus_latency::record(tdec_bus_latency::RING_READY, waited);
    @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    release_cycle = cycle;
    waited = 0;
    while (dm_ready !== 1'b1 && waited <= DM_READY_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    check(dm_ready === 1'b1, $sformatf("dm_ready rises %0d cycles after core reset", waited));
    tdec_bus_latency::record(tdec_bus_latency::CORE_READY, waited);
    check(dec_valid === 1'b0, "dec_valid low after core reset");
    repeat (RING_RELEASE_CYCLES + 2) @(posedge ring_clk);
    if (test_mode) begin
      @(posedge clk);
      #(period_ns * 0.3);
      test_mode = 1'b0;
      note("test_mode lowered");
    end
    check_register("ID", STATION_STATUS, REG_ID, 32'hFFFF_FFFF, ENGINE_ID);
  endtask

  task automatic start_stream(int first_block, int end_block);
    expect_next = block_first_word[first_block];
    expect_end = block_first_word[end_block];
    expect_block = first_block;
    feed_next = block_first_beat[first_block];
    feed_end = block_first_beat[end_block];
    feed_enable = 1'b1;
  endtask

  task automatic wait_words(longint limit, string label);
    longint waited = 0;
    phase = label;
    while (expect_next < expect_end && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (expect_next < expect_end) begin
      abort_run($sformatf("%s: %0d of %0d words after %0d cycles, %0d of %0d beats taken",
                          label, expect_next, expect_end, waited, feed_next, feed_end));
    end
    check(feed_next == feed_end, $sformatf("%s: every beat taken (%0d)", label, feed_next));
  endtask

  // Poll STATUS until the engine reports a block in work
  task automatic wait_busy();
    logic [31:0] data;
    int polls = 0;
    data = 32'd0;
    while (data[1] !== 1'b1 && polls < 40) begin
      read_register("STATUS", STATION_STATUS, REG_STATUS, data);
      polls++;
    end
    check(data[1] === 1'b1, $sformatf("STATUS.busy set after %0d reads, %0d beats taken", polls, feed_next));
    repeat (100) @(posedge clk);
  endtask

  // Check that no word follows the last one
  task automatic wait_quiet(int cycles);
    int words_before;
    words_before = expect_next;
    repeat (cycles) @(posedge clk);
    check(expect_next == words_before && dec_valid !== 1'b1, $sformatf("no further word in %0d cycles", cycles));
  endtask

  // Poll STATUS until the engine is idle, because a block ends only after its last
  // interleaved half-iteration, which runs after its output has left
  task automatic wait_idle();
    logic [31:0] data;
    int polls = 0;
    data = 32'h2;
    while (data[1] !== 1'b0 && polls < IDLE_POLLS) begin
      read_register("STATUS", STATION_STATUS, REG_STATUS, data);
      polls++;
    end
    check(data[1] === 1'b0, $sformatf("STATUS.busy clear after %0d reads", polls));
  endtask

  // Watch for a stray word while STATUS is polled, rather than before it
  task automatic check_final_status(int blocks, int fails, int last_iter);
    fork
      wait_quiet(QUIET_CYCLES);
      wait_idle();
    join
    expect_register("STATUS.late", STATION_STATUS, REG_STATUS, 32'h1, 32'h0);
    expect_register("STATUS iterations", STATION_STATUS, REG_STATUS, 32'hF0, 32'(last_iter) << 4);
    expect_register("BLOCKS", STATION_STATUS, REG_BLOCKS, 32'hFFFF_FFFF, 32'(blocks));
    expect_register("FAILS", STATION_STATUS, REG_FAILS, 32'hFFFF_FFFF, 32'(fails));
    check_registers();
  endtask

  // Stall ring_out while a passing packet and a status read follow each other in, then let one
  // flit leave, so that the read is taken and answered while a flit still waits at the output
  task automatic ring_output_stall();
    logic [31:0] pass_header;
    logic [31:0] read_header;
    logic [31:0] expected [4];
    logic [31:0] flit;
    int number;
    int leaving;
    bit received;
    wait (packets_done == packets_issued);
    ring_lock();
    ring_tag++;
    pass_header = {KIND_READ, 6'd2, ring_tag, REG_BLOCKS};
    ring_tag++;
    read_header = {KIND_READ, STATION_STATUS, ring_tag, REG_ID};
    expected[0] = {KIND_READ, 6'd0, pass_header[23:0]};
    expected[1] = 32'h0BAD_F00D;
    expected[2] = {KIND_RESPONSE, DONE, 4'd0, read_header[23:0]};
    expected[3] = ENGINE_ID;
    ring_ready_force = 0;
    ring_push(pass_header, number);
    ring_push(32'h0BAD_F00D, number);
    ring_push(read_header, number);
    ring_push(32'd0, number);
    repeat (20) @(posedge ring_clk);
    #0.01;
    check(ring_received.size() == 0, "no flit leaves while ring_out_ready is low");

    // Let one flit leave, then hold the output again while the read is answered
    ring_ready_force = 1;
    @(posedge ring_clk);
    #0.01;
    ring_ready_force = 0;
    repeat (40) @(posedge ring_clk);
    #0.01;
    leaving = ring_received.size();
    ring_ready_force = -1;
    for (int i = 0; i < 4; i++) begin
      ring_get(200, flit, received);
      check(received && flit == expected[i],
            $sformatf("flit %0d after the output stall: %h, expected %h", i, flit, expected[i]));
    end
    check(leaving == 1, $sformatf("%0d flit left in the one cycle that ring_out_ready was high", leaving));
    ring_locked = 1'b0;
  endtask

  // Reset values, missing registers, read-only registers and passing packets
  task automatic check_register_map();
    phase = "register map";
    expect_register("CTRL reset value", STATION_CONTROL, REG_CTRL, 32'h1, 32'h1);
    expect_register("DRAIN reset value", STATION_CONTROL, REG_DRAIN, 32'hF, 32'h3);
    expect_register("CLEAR", STATION_CONTROL, REG_CLEAR, 32'hFFFF_FFFF, 32'h0);
    expect_register("STATUS reset value", STATION_STATUS, REG_STATUS, 32'hF3, 32'h0);
    expect_register("BLOCKS reset value", STATION_STATUS, REG_BLOCKS, 32'hFFFF_FFFF, 32'h0);
    expect_register("FAILS reset value", STATION_STATUS, REG_FAILS, 32'hFFFF_FFFF, 32'h0);
    expect_register("HALF reset value", STATION_STATUS, REG_HALF, 32'hFFFF, 32'h0);
    check_registers();

    expect_access("control address 3", KIND_READ, STATION_CONTROL, 16'h3, 32'd0, NO_REGISTER, 32'hFFFF_FFFF, 32'd0);
    expect_access("status address 5", KIND_WRITE, STATION_STATUS, 16'h5, 32'hFFFF_FFFF, NO_REGISTER, 32'hFFFF_FFFF, 32'd0);
    expect_access("status address ffff", KIND_READ, STATION_STATUS, 16'hFFFF, 32'd0, NO_REGISTER, 32'hFFFF_FFFF, 32'd0);
    expect_write("write to ID", STATION_STATUS, REG_ID, 32'd0);
    expect_register("ID after a write", STATION_STATUS, REG_ID, 32'hFFFF_FFFF, ENGINE_ID);
    expect_write("write to BLOCKS", STATION_STATUS, REG_BLOCKS, 32'd5);
    expect_register("BLOCKS after a write", STATION_STATUS, REG_BLOCKS, 32'hFFFF_FFFF, 32'h0);
    expect_write("write DRAIN 9", STATION_CONTROL, REG_DRAIN, 32'h9);
    expect_register("DRAIN written", STATION_CONTROL, REG_DRAIN, 32'hF, 32'h9);
    expect_write("write DRAIN 3", STATION_CONTROL, REG_DRAIN, 32'h3);
    expect_register("DRAIN restored", STATION_CONTROL, REG_DRAIN, 32'hF, 32'h3);
    expect_write("write CTRL 0", STATION_CONTROL, REG_CTRL, 32'h0);
    expect_register("CTRL written", STATION_CONTROL, REG_CTRL, 32'h1, 32'h0);
    expect_write("write CTRL 1", STATION_CONTROL, REG_CTRL, 32'h1);
    expect_register("CTRL restored", STATION_CONTROL, REG_CTRL, 32'h1, 32'h1);
    check_registers();

    ring_pass({KIND_READ, 6'd2, 8'h51, 16'h0003}, 32'h0, {KIND_READ, 6'd0, 8'h51, 16'h0003}, "read with hop 2");
    ring_pass({KIND_WRITE, 6'd7, 8'h52, 16'h0001}, 32'h1234_5678, {KIND_WRITE, 6'd5, 8'h52, 16'h0001}, "write with hop 7");
    ring_pass({KIND_IDLE, 6'd0, 8'h53, 16'h0000}, 32'hCAFE_0001, {KIND_IDLE, 6'd0, 8'h53, 16'h0000}, "idle packet");
    ring_pass({KIND_RESPONSE, 6'd0, 8'h54, 16'h0001}, 32'h0000_0007, {KIND_RESPONSE, 6'd0, 8'h54, 16'h0001}, "response packet");
    check_register("DRAIN after passing packets", STATION_CONTROL, REG_DRAIN, 32'hF, 32'h3);

    // Repeat some accesses with gaps between flits and a slow ring output
    ring_gap_percent = 40;
    ring_ready_percent = 40;
    expect_write("write DRAIN 5 with gaps", STATION_CONTROL, REG_DRAIN, 32'h5);
    expect_register("DRAIN with gaps", STATION_CONTROL, REG_DRAIN, 32'hF, 32'h5);
    expect_write("write DRAIN 3 with gaps", STATION_CONTROL, REG_DRAIN, 32'h3);
    expect_register("ID with gaps", STATION_STATUS, REG_ID, 32'hFFFF_FFFF, ENGINE_ID);
    expect_access("status address 7 with gaps", KIND_READ, STATION_STATUS, 16'h7, 32'd0, NO_REGISTER, 32'hFFFF_FFFF, 32'd0);
    check_registers();
    ring_pass({KIND_WRITE, 6'd3, 8'h55, 16'h0000}, 32'h0000_0001, {KIND_WRITE, 6'd1, 8'h55, 16'h0000}, "write with hop 3 with gaps");
    ring_gap_percent = 0;
    ring_ready_percent = 100;
    ring_output_stall();
    check_register("CTRL after the output stall", STATION_CONTROL, REG_CTRL, 32'h1, 32'h1);
  endtask

  // Runs

  // These mutants of the slice and the crossbar change no port of a decoding run, so their
  // nearest test is this one:
  //  - the list readers' age priority lost, so that the backward reader always goes first: in
  //    LTE each reader needs a u_addr word every eight cycles and the channel-LLR ring takes two
  //    fixed cycles of eight, so the dummy reader still gets its word within the three cycles
  //    that it can wait;
  //  - a channel-word fetch for the last forward buffer made urgent while that buffer is done:
  //    it wins the grants that no urgent buffer claims, and every other buffer is served once it
  //    is urgent itself, two steps before it runs dry;
  //  - a staging-ring store after every thread instead of the last: the stores of one pair go to
  //    one word, and the last thread's store writes it whole before any recursion reads it;
  //  - ld_out_data loaded while ld_out_valid is low, where the interface leaves it undefined;
  //  - the crossbar's round-robin turn kept after a 3G send: the order of colliding messages is
  //    free, and every value still reaches its index;
  //  - the skid register of the exchange output: a 3G slice pushes a message only on alternate
  //    cycles, so a low xo_ready never meets a push while it holds the xo register, and the skid
  //    never fills.

  // Cycles from the core reset release to the first beat, if not 0
  int start_after_release = 0;

  // Decode a whole case and check every word and the status registers. With held_block set,
  // the region B beats of that block wait until its first natural half-iteration has ended,
  // so that its interleaved half-iteration must wait for them. The block before it must be
  // a short one that has sent its output before it ends.
  task automatic run_case(string name, int gaps, int ready, bit map_check, int held_block);
    load_case(name);
    arm_watchdog(3 * case_cycles(0, block_count) + 20000);
    if (held_block >= 0 && held_block < block_count && block_code[held_block] != 2) begin
      hold_beat = region_b_beat(block_first_beat[held_block], block_k[held_block]);
      hold_word = block_first_word[held_block];
      hold_left = REGION_B_HOLD_CYCLES;
      note($sformatf("region B of %s held back until %0d cycles after the last word of the block before",
                     block_label(held_block), REGION_B_HOLD_CYCLES));
    end
    power_up();
    if (map_check) begin
      check_register_map();
    end
    expect_write("write CLEAR", STATION_CONTROL, REG_CLEAR, 32'h3);
    check_registers();
    gap_percent = gaps;
    dec_ready_percent = ready;
    note($sformatf("stream %s with %0d%% valid gaps and dec_ready high %0d%% of cycles", name, gaps, ready));
    if (start_after_release > 0) begin
      check(cycle < release_cycle + start_after_release,
            $sformatf("register accesses done %0d cycles after the core reset release", cycle - release_cycle));
      while (cycle < release_cycle + start_after_release) begin
        @(posedge clk);
      end
    end
    start_stream(0, block_count);
    wait_words(2 * case_cycles(0, block_count) + 5000, name);
    dec_ready_percent = 100;
    check_final_status(block_count, expected_fails(0, block_count), int'(word_iter[word_count - 1]));
  endtask

  // Hold dec_ready low from the first word of the second block while the third arrives, because
  // the next block must not start until the held block has left the decision buffer. The first
  // block is not held, because it is short enough to leave the buffer at once.
  task automatic run_backpressure(string name, int hold_cycles);
    logic [31:0] data;
    longint offered;
    int beats_before;
    int held_block;
    load_case(name);
    held_block = (block_count > 2) ? 1 : 0;
    arm_watchdog(3 * case_cycles(0, block_count) + hold_cycles + 50000);
    power_up();
    dec_ready_percent = 100;
    dec_hold_word = block_first_word[held_block];
    start_stream(0, block_count);
    phase = "waiting for the held block";
    while (!(dec_valid === 1'b1 && expect_next == dec_hold_word)) begin
      @(posedge clk);
    end
    offered = cycle;
    beats_before = beats_taken;
    note($sformatf("first word of %s offered at cycle %0d, %0d beats taken; holding dec_ready low for %0d cycles",
                   block_label(held_block), offered, beats_before, hold_cycles));
    phase = "holding dec_ready low";
    repeat (hold_cycles) @(posedge clk);
    check(expect_next == dec_hold_word, "no word taken while dec_ready was low");
    note($sformatf("%0d more beats taken during the hold, %0d of %0d in all",
                   beats_taken - beats_before, beats_taken, beat_count));
    check(dm_ready === 1'b0 || feed_next == feed_end, "demapper stream stalled or complete at the end of the hold");

    // Check that the held block has ended and that no later block has started
    expect_register("BLOCKS during the hold", STATION_STATUS, REG_BLOCKS, 32'hFFFF_FFFF, 32'(held_block + 1));
    expect_register("STATUS.busy during the hold", STATION_STATUS, REG_STATUS, 32'h2, 32'h0);
    check_registers();

    dec_hold_word = -1;
    wait_words(2 * case_cycles(0, block_count) + 5000, name);
    check_final_status(block_count, expected_fails(0, block_count), int'(word_iter[word_count - 1]));
  endtask

  // Ring accesses that run across a core reset, with their outcome
  realtime ring_starts [$];
  logic [1:0] ring_statuses [$];
  logic [31:0] ring_results [$];
  logic [31:0] ring_expected [$];
  bit ring_loop_stop = 1'b0;
  bit ring_loop_done = 1'b0;

  task automatic ring_loop();
    logic [1:0] status;
    logic [31:0] data;
    realtime start_time;
    int step = 0;
    ring_loop_done = 1'b0;
    while (!ring_loop_stop) begin
      case (step % 3)
        0: begin
          ring_access(KIND_READ, STATION_STATUS, REG_ID, 32'd0, status, data, start_time);
          ring_expected.push_back(ENGINE_ID);
        end
        1: begin
          ring_access(KIND_WRITE, STATION_CONTROL, REG_CTRL, 32'h1, status, data, start_time);
          ring_expected.push_back(32'd0);
        end
        default: begin
          ring_access(KIND_READ, STATION_CONTROL, REG_CTRL, 32'd0, status, data, start_time);
          ring_expected.push_back(32'h1);
        end
      endcase
      ring_starts.push_back(start_time);
      ring_statuses.push_back(status);
      ring_results.push_back(data);
      step++;
    end
    ring_loop_done = 1'b1;
  endtask

  // Judge the logged accesses against the reset table
  function automatic void check_ring_log(realtime assert_time, realtime release_time);
    int during = 0;
    int early = 0;
    int after = 0;
    realtime window_end;
    window_end = release_time + RING_RELEASE_CYCLES * RING_PERIOD_NS;
    for (int i = 0; i < ring_starts.size(); i++) begin
      if (ring_starts[i] > assert_time && ring_starts[i] < release_time) begin
        during++;
        if (ring_statuses[i] != CORE_IN_RESET || ring_results[i] != 32'd0) begin
          report_error($sformatf("ring access started at %0t during core reset: status %0d data %h, expected status 1 data 0",
                                 ring_starts[i], ring_statuses[i], ring_results[i]));
        end
      end else if (ring_starts[i] >= release_time && ring_starts[i] <= window_end) begin
        early++;
        if (!(ring_statuses[i] == CORE_IN_RESET && ring_results[i] == 32'd0)
            && !(ring_statuses[i] == DONE && ring_results[i] == ring_expected[i])) begin
          report_error($sformatf("ring access started at %0t just after core reset: status %0d data %h",
                                 ring_starts[i], ring_statuses[i], ring_results[i]));
        end
      end else if (ring_starts[i] > window_end) begin
        after++;
        if (ring_statuses[i] != DONE || ring_results[i] != ring_expected[i]) begin
          report_error($sformatf("ring access started at %0t after core reset: status %0d data %h, expected status 0 data %h",
                                 ring_starts[i], ring_statuses[i], ring_results[i], ring_expected[i]));
        end
      end else if (ring_statuses[i] == DONE && ring_results[i] != ring_expected[i]) begin
        report_error($sformatf("ring access started at %0t before core reset returned %h", ring_starts[i], ring_results[i]));
      end
    end
    check(during >= 3, $sformatf("%0d ring accesses started during core reset, each checked for status 1", during));
    check(after >= 3, $sformatf("%0d ring accesses started after the release window, each checked for status 0", after));
    note($sformatf("%0d ring accesses in the release window of %0d ring_clk cycles", early, RING_RELEASE_CYCLES));
  endfunction

  // Pulse the core reset inside a ring write to DRAIN, later in each trial, so that the pulse
  // meets every step of the crossing handshake. Whatever the phase, a write answered with
  // status 1 must leave DRAIN at its reset value. A write whose data flit was taken at least
  // REQUEST_CYCLES ring_clk cycles before rst_n asserts is in the crossing, and some of those
  // must be refused. The read after the release window must be carried out.
  task automatic core_reset_in_write();
    logic [1:0] status;
    logic [1:0] read_status;
    logic [31:0] data;
    logic [31:0] value;
    realtime start_time;
    realtime taken_time;
    realtime assert_time;
    bit in_crossing;
    int flits;
    int refused = 0;
    int judged = 0;
    phase = "core reset inside a ring write";
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      check_registers();
      value = 32'(4 + trial % 12);
      flits = ring_sent;
      fork
        ring_access(KIND_WRITE, STATION_CONTROL, REG_DRAIN, value, status, data, start_time);
        begin
          while (ring_sent < flits + 2) begin
            @(posedge ring_clk);
            #0.01;
          end
          taken_time = ring_sent_times[flits + 1];
          #(trial * RESET_STEP_NS);
          assert_time = $realtime;
          core_reset_pulse();
        end
      join
      repeat (RING_RELEASE_CYCLES + 2) @(posedge ring_clk);
      ring_access(KIND_READ, STATION_CONTROL, REG_DRAIN, 32'd0, read_status, data, start_time);
      in_crossing = (assert_time - taken_time) >= REQUEST_CYCLES * RING_PERIOD_NS;
      if (status == CORE_IN_RESET) begin
        refused++;
      end
      if (status == CORE_IN_RESET && in_crossing) begin
        judged++;
      end
      if (read_status != DONE) begin
        report_error($sformatf("trial %0d: read of DRAIN after the release window has status %0d", trial, read_status));
      end else if (status == CORE_IN_RESET && data[3:0] != 4'd3) begin
        report_error($sformatf("trial %0d: write of DRAIN %0d answered with status 1, but DRAIN reads %0d",
                               trial, value, data[3:0]));
      end else if (status == DONE && data[3:0] != 4'd3 && data[3:0] != value[3:0]) begin
        report_error($sformatf("trial %0d: write of DRAIN %0d done, but DRAIN reads %0d", trial, value, data[3:0]));
      end else if (status != DONE && status != CORE_IN_RESET) begin
        report_error($sformatf("trial %0d: write of DRAIN answered with status %0d", trial, status));
      end
    end
    check(judged > 0 && refused < RESET_TRIALS,
          $sformatf("%0d of %0d writes cut by a core reset answered with status 1, %0d of them from the crossing",
                    refused, RESET_TRIALS, judged));
  endtask

  // Pulse the core reset for two to three core cycles
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
  endtask

  // Pulse the core reset twice around a ring write to DRAIN. From trial to trial the first pulse
  // moves from five ring_clk cycles before the write's data flit to the flit, and the gap shrinks
  // from about four ring_clk cycles to 0.5, so the second pulse meets the write while it falls on
  // each step of the crossing's recovery from the first. The outcome is judged as for one pulse,
  // and a write whose data flit follows both pulses must land if it is answered done.
  task automatic core_double_reset_in_write();
    logic [1:0] status;
    logic [1:0] read_status;
    logic [31:0] data;
    logic [31:0] value;
    realtime start_time;
    realtime taken_time;
    realtime first_time;
    realtime second_time;
    realtime gap;
    realtime delay;
    int flits;
    int refused = 0;
    int done = 0;
    for (int trial = 0; trial < DOUBLE_TRIALS; trial++) begin
      phase = $sformatf("two core resets around a ring write, trial %0d", trial);
      check_registers();
      value = 32'(4 + trial % 12);
      gap = DOUBLE_GAP_NS + trial * DOUBLE_GAP_STEP_NS;
      delay = DOUBLE_LEAD_NS + DOUBLE_FIRST_NS + trial * DOUBLE_STEP_NS;

      // Start from a ring_clk edge, so that the idle station takes the data flit DOUBLE_LEAD_NS later
      @(posedge ring_clk);
      #1.0;
      flits = ring_sent;
      fork
        begin
          repeat (DOUBLE_WRITE_CYCLES) @(posedge ring_clk);
          #1.0;
          ring_access(KIND_WRITE, STATION_CONTROL, REG_DRAIN, value, status, data, start_time);
        end
        begin
          #(delay);
          first_time = $realtime;
          core_reset_pulse();
          #(gap);
          second_time = $realtime;
          core_reset_pulse();
        end
      join
      taken_time = ring_sent_times[flits + 1];

      // Read DRAIN after the release window
      repeat (RING_RELEASE_CYCLES + 2) @(posedge ring_clk);
      ring_access(KIND_READ, STATION_CONTROL, REG_DRAIN, 32'd0, read_status, data, start_time);
      note($sformatf("trial %0d: pulses at %0.2f and %0.2f ns from the data flit, gap %0.3f ns, write status %0d, DRAIN %0d",
                     trial, first_time - taken_time, second_time - taken_time, gap, status, data[3:0]));

      // Judge the write
      if (status == CORE_IN_RESET) begin
        refused++;
      end
      if (status == DONE) begin
        done++;
      end
      if (read_status != DONE) begin
        report_error($sformatf("trial %0d: read of DRAIN after the release window has status %0d", trial, read_status));
      end else if (status == CORE_IN_RESET && data[3:0] != 4'd3) begin
        report_error($sformatf("trial %0d: write of DRAIN %0d answered with status 1, but DRAIN reads %0d",
                               trial, value, data[3:0]));
      end else if (status == DONE && second_time < taken_time && data[3:0] != value[3:0]) begin
        report_error($sformatf("trial %0d: write of DRAIN %0d done after both pulses, but DRAIN reads %0d",
                               trial, value, data[3:0]));
      end else if (status == DONE && data[3:0] != 4'd3 && data[3:0] != value[3:0]) begin
        report_error($sformatf("trial %0d: write of DRAIN %0d done, but DRAIN reads %0d", trial, value, data[3:0]));
      end else if (status != DONE && status != CORE_IN_RESET) begin
        report_error($sformatf("trial %0d: write of DRAIN answered with status %0d", trial, status));
      end
    end
    check(refused > 0, $sformatf("%0d of %0d writes around two core resets answered with status 1, %0d done",
                                 refused, DOUBLE_TRIALS, done));
  endtask

  // Reset the core alone while a block decodes, the next one streams in and the ring is busy.
  // A slice's pending single-block flag without its reset is not seen here or anywhere else,
  // because no start applies a configuration before a CFG word has rewritten the flag.
  task automatic run_core_reset(string name);
    realtime assert_time;
    realtime release_time;
    int waited;
    int resume_block;
    load_case(name);
    if (block_count < 3) begin
      abort_run($sformatf("case %s needs at least three blocks", name));
    end
    resume_block = 2;
    arm_watchdog(3 * case_cycles(0, block_count) + (RESET_TRIALS + DOUBLE_TRIALS) * 1000 + 20000);
    power_up();
    core_reset_in_write();
    core_double_reset_in_write();
    expect_write("write DRAIN", STATION_CONTROL, REG_DRAIN, 32'h4);
    check_register("DRAIN before core reset", STATION_CONTROL, REG_DRAIN, 32'hF, 32'h4);
    gap_percent = 10;
    dec_ready_percent = 90;

    // Reset while the first block decodes and the second streams in slowly
    phase = "first block";
    start_stream(0, resume_block);
    while (feed_next <= block_first_beat[1]) begin
      @(posedge clk);
    end
    gap_percent = 95;
    wait_busy();
    check(expect_next == 0, "no word of the first block before the reset");
    note($sformatf("%0d beats of %0d taken before the reset", feed_next, block_first_beat[resume_block]));

    phase = "core reset";
    ring_loop_stop = 1'b0;
    ring_loop_done = 1'b0;
    fork
      ring_loop();
    join_none
    repeat (3) @(posedge ring_clk);
    @(posedge clk);
    #(period_ns * 0.35);
    rst_n = 1'b0;
    feed_enable = 1'b0;
    gap_percent = 0;
    assert_time = $realtime;
    note("rst_n asserted");
    #(SETTLE_NS);
    check(dm_ready === 1'b0 && dec_valid === 1'b0, "dm_ready and dec_valid low at once after rst_n asserts");
    repeat (60) @(posedge ring_clk);
    ring_loop_stop = 1'b1;
    wait (ring_loop_done);

    // Present a header beat and a ring request in the first cycle after the release
    start_stream(resume_block, block_count);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    release_time = $realtime;
    ring_loop_stop = 1'b0;
    ring_loop_done = 1'b0;
    fork
      ring_loop();
    join_none
    note("rst_n released with a header beat and a ring request presented");
    waited = 0;
    while (!(dm_valid && dm_ready) && waited <= DM_READY_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    check(waited <= DM_READY_CYCLES, $sformatf("header beat taken %0d cycles after the release", waited));
    gap_percent = 10;
    repeat (400) @(posedge clk);
    ring_loop_stop = 1'b1;
    wait (ring_loop_done);
    check_ring_log(assert_time, release_time);
    check_register("DRAIN after core reset", STATION_CONTROL, REG_DRAIN, 32'hF, 32'h3);

    wait_words(2 * case_cycles(resume_block, block_count) + 5000, "blocks after core reset");
    check_final_status(block_count - resume_block, expected_fails(resume_block, block_count),
                       int'(word_iter[word_count - 1]));
  endtask

  // Withdraw every queued flit, counting each as handled so that later flit numbers stay in step
  task automatic ring_withdraw();
    while (ring_send.size() > 0) begin
      void'(ring_send.pop_front());
      ring_sent++;
      ring_sent_times.push_back(-1.0);
    end
  endtask

  // Reset the ring in the cycle that presents a read request, with its header still queued or
  // already taken, and read ID in the first cycle after the release
  task automatic ring_reset_request(bit cut_packet);
    logic [31:0] header;
    logic [31:0] presented;
    string flit_name;
    logic [31:0] response;
    logic [31:0] data;
    int header_number;
    int data_number;
    int accepted;
    int edges;
    realtime release_time;
    realtime taken_time;
    bit taken;
    bit received;
    wait (packets_done == packets_issued);
    ring_lock();

    // Queue a whole request, and wait for its header to be taken when the packet is to be cut
    ring_tag++;
    header = {KIND_READ, STATION_STATUS, ring_tag, REG_ID};
    ring_push(header, header_number);
    ring_push(32'd0, data_number);
    if (cut_packet) begin
      ring_wait_sent(header_number, 200, taken, taken_time);
      check(taken && ring_sent == header_number, "request header taken before the ring reset");
      presented = 32'd0;
    end else begin
      @(posedge ring_clk);
      presented = header;
    end

    // Assert the reset between edges while the next flit is presented
    #2.0;
    flit_name = cut_packet ? "data" : "header";
    check(ring_in_valid === 1'b1 && ring_in_data === presented,
          $sformatf("%s flit presented in the cycle that ring_rst_n asserts", flit_name));
    ring_rst_n = 1'b0;
    accepted = ring_sent - (header_number - 1);
    note($sformatf("ring_rst_n asserted with %0d of 2 request flits taken", accepted));
    #(SETTLE_NS);
    check(ring_in_ready === 1'b0 && ring_out_valid === 1'b0,
          "ring_in_ready and ring_out_valid low at once after ring_rst_n asserts");
    repeat (12) @(posedge ring_clk);
    #0.01;
    check(ring_sent - (header_number - 1) == accepted, "no flit taken during ring reset");

    // A packet cut by the reset is lost whole, so drop its remaining flit and queue a new request
    if (accepted > 0) begin
      ring_withdraw();
      ring_tag++;
      header = {KIND_READ, STATION_STATUS, ring_tag, REG_ID};
      ring_push(header, header_number);
      ring_push(32'd0, data_number);
      note("cut request dropped, new request queued during ring reset");
    end
    ring_received.delete();
    ring_received_times.delete();
    #3.0;
    ring_rst_n = 1'b1;
    release_time = $realtime;
    note("ring_rst_n released with a request presented");

    // The request must be taken within the reset table's limit and answered alone
    ring_wait_sent(header_number, 2000, taken, taken_time);
    edges = int'($ceil((taken_time - release_time) / RING_PERIOD_NS));
    check(taken && edges <= RING_READY_CYCLES,
          $sformatf("request presented since the release taken at ring_clk edge %0d after it", edges));
    if (taken) begin
      tdec_bus_latency::record(tdec_bus_latency::RING_READY, edges);
    end
    ring_wait_sent(data_number, 2000, taken, taken_time);
    check(taken, "data flit of the request taken");
    ring_get(2000, response, received);
    if (received) begin
      ring_get(20, data, received);
    end
    check(received && response == {KIND_RESPONSE, 2'd0, 4'd0, ring_tag, REG_ID} && data == ENGINE_ID,
          $sformatf("request after ring reset answered with %h %h", response, data));
    repeat (20) @(posedge ring_clk);
    #0.01;
    check(ring_received.size() == 0, $sformatf("no further flit leaves the ring (%0d seen)", ring_received.size()));
    ring_received.delete();
    ring_received_times.delete();
    ring_locked = 1'b0;
  endtask

  // Reset the ring alone in mid-traffic, twice, while blocks decode
  task automatic run_ring_reset(string name);
    load_case(name);
    arm_watchdog(3 * case_cycles(0, block_count) + 20000);
    power_up();
    expect_write("write DRAIN", STATION_CONTROL, REG_DRAIN, 32'h4);
    check_registers();
    ring_ready_percent = 70;
    gap_percent = 10;
    dec_ready_percent = 90;
    start_stream(0, block_count);

    // Wait until the first block decodes
    phase = "first block";
    while (feed_next <= block_first_beat[1] && feed_next < feed_end) begin
      @(posedge clk);
    end
    wait_busy();

    // Reset with a request header presented, then with a request cut after its header
    phase = "ring reset with a header presented";
    ring_reset_request(1'b0);
    check_register("DRAIN after ring reset", STATION_CONTROL, REG_DRAIN, 32'hF, 32'h4);
    phase = "ring reset with a request cut";
    ring_reset_request(1'b1);
    check_register("DRAIN after the second ring reset", STATION_CONTROL, REG_DRAIN, 32'hF, 32'h4);
    expect_write("write DRAIN", STATION_CONTROL, REG_DRAIN, 32'h3);
    check_registers();
    ring_ready_percent = 100;

    phase = "blocks after ring reset";
    wait_words(2 * case_cycles(0, block_count) + 5000, name);
    check_final_status(block_count, expected_fails(0, block_count), int'(word_iter[word_count - 1]));
  endtask

  // Back-to-back blocks at full rate for throughput
  task automatic run_workload(string name);
    logic [31:0] data;
    longint interval;
    longint longest;
    int blocks;
    int half_cycles;
    int mbps;
    load_case(name);

    // Decode two blocks, whose one interval is already steady, because the second block's
    // region A loads while the first block runs
    blocks = (block_count < WORKLOAD_BLOCKS) ? block_count : WORKLOAD_BLOCKS;
    arm_watchdog(3 * case_cycles(0, blocks) + 20000);
    power_up();
    expect_write("write CLEAR", STATION_CONTROL, REG_CLEAR, 32'h3);
    check_register("HALF after clearing", STATION_STATUS, REG_HALF, 32'hFFFF, 32'h0);
    gap_percent = 0;
    dec_ready_percent = 100;
    note($sformatf("stream %0d of %0d blocks at full rate", blocks, block_count));
    start_stream(0, blocks);
    wait_words(2 * case_cycles(0, blocks) + 5000, name);
    check_final_status(blocks, expected_fails(0, blocks), int'(word_iter[block_first_word[blocks] - 1]));
    for (int b = 0; b < blocks; b++) begin
      if (block_code[b] != 0 || block_k[b] != 6144 || word_iter[block_first_word[b + 1] - 1] != 4'd6) begin
        report_error($sformatf("%s is not a 6144-bit LTE block at six iterations", block_label(b)));
      end
    end

    // Longest half-iteration as counted by the engine
    read_register("HALF", STATION_STATUS, REG_HALF, data);
    half_cycles = int'(data[15:0]);
    $display("FIGURE half_iteration_cycles %0d", half_cycles);
    check(half_cycles > 0 && half_cycles <= HALF_ITERATION_LIMIT,
          $sformatf("half_iteration_cycles %0d within %0d", half_cycles, HALF_ITERATION_LIMIT));

    // Longest interval between the ends of consecutive blocks
    if (last_word_cycles.size() < 2) begin
      abort_run("workload needs at least two blocks for an interval");
    end
    longest = 0;
    for (int i = 1; i < last_word_cycles.size(); i++) begin
      interval = last_word_cycles[i] - last_word_cycles[i - 1];
      note($sformatf("interval between block %0d and %0d: %0d cycles", i - 1, i, interval));
      if (interval > longest) begin
        longest = interval;
      end
    end
    mbps = int'((64'd6144 * 64'd800) / longest);
    $display("FIGURE decode_mbps %0d", mbps);
    check(mbps >= DECODE_MBPS_MIN, $sformatf("decode_mbps %0d at least %0d (longest interval %0d cycles)",
                                             mbps, DECODE_MBPS_MIN, longest));
  endtask

  // Decode the drain case at growing DRAIN values to find the exchange latency. DRAIN 0 is
  // tried too, and a clean pass there means that the sweep cannot see the path at all, because
  // a value needs at least one register stage to cross.
  task automatic run_drain(string name);
    logic [31:0] data;
    bit clean;
    int latency = -1;
    int passes = 0;
    load_case(name);
    arm_watchdog(3 * (EXCHANGE_LATENCY_MAX + 2) * case_cycles(0, block_count) + 20000);
    bypass_resets = 1'b1;
    power_up();
    for (int drain = 0; drain <= EXCHANGE_LATENCY_MAX; drain++) begin
      if (drain > 3 && latency >= 0) begin
        break;
      end
      phase = $sformatf("drain %0d", drain);
      expect_write("write DRAIN", STATION_CONTROL, REG_DRAIN, 32'(drain));
      check_register("DRAIN", STATION_CONTROL, REG_DRAIN, 32'hF, 32'(drain));
      expect_write("write CLEAR", STATION_CONTROL, REG_CLEAR, 32'h1);
      check_register("STATUS.late after clearing", STATION_STATUS, REG_STATUS, 32'h1, 32'h0);
      record_only = 1'b1;
      recorded_mismatches = 0;
      start_stream(0, block_count);
      wait_words(2 * case_cycles(0, block_count) + 5000, phase);
      fork
        wait_quiet(QUIET_CYCLES);
        wait_idle();
      join
      passes++;
      read_register("STATUS", STATION_STATUS, REG_STATUS, data);
      clean = (data[0] == 1'b0) && (recorded_mismatches == 0);
      note($sformatf("DRAIN %0d: STATUS.late %b, %0d mismatched words", drain, data[0], recorded_mismatches));
      if (recorded_mismatches != 0 && data[0] == 1'b0) begin
        report_error($sformatf("DRAIN %0d: %0d wrong words without STATUS.late", drain, recorded_mismatches));
      end
      if (!clean && latency >= 0) begin
        report_error($sformatf("DRAIN %0d fails after DRAIN %0d passed", drain, latency));
      end
      if (clean && latency < 0) begin
        latency = drain;
      end
    end
    record_only = 1'b0;
    check_register("BLOCKS after every pass", STATION_STATUS, REG_BLOCKS, 32'hFFFF_FFFF, 32'(passes * block_count));
    if (latency < 0) begin
      report_error($sformatf("late values or wrong output at every DRAIN up to %0d", EXCHANGE_LATENCY_MAX));
    end else if (latency == 0) begin
      report_error("DRAIN 0 gives no late value, so the exchange latency cannot be measured");
    end else begin
      $display("FIGURE exchange_latency_cycles %0d", latency);
      tdec_bus_latency::record(tdec_bus_latency::DRAIN_SWEEP, latency);
      check(latency <= EXCHANGE_LATENCY_MAX,
            $sformatf("exchange_latency_cycles %0d within %0d", latency, EXCHANGE_LATENCY_MAX));
    end
  endtask

  // Cases streamed at full rate, because what they check depends on the cycle in which a block
  // starts or stops
  function automatic bit full_rate_case(string name);
    return (name == "g3_primes") || (name == "g3_tbcc_lte_25") || (name == "g3_tbcc_lte_26") || (name == "g3_et");
  endfunction

  // Run the cases of a comma-separated list in turn, each from its own power-up. Each stream
  // starts a fixed number of cycles after the core reset release, because the register accesses
  // before it take a number of cycles that depends on the phase of ring_clk, and a case must
  // start its blocks in the same cycles wherever it stands in the list.
  localparam int FULL_RATE_START_CYCLES = 1000;

  task automatic run_full_rate(string names);
    string list [$];
    int first = 0;

    // Split the names and check them all before the first run
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        list.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    end
    foreach (list[i]) begin
      if (!full_rate_case(list[i])) begin
        abort_run($sformatf("unknown test %s", list[i]));
      end
    end

    start_after_release = FULL_RATE_START_CYCLES;
    foreach (list[i]) begin
      note($sformatf("case %0d of %0d: %s at full rate", i + 1, list.size(), list[i]));
      run_case(list[i], 0, 100, 1'b0, -1);
    end
  endtask

  initial begin
    int seed;
    int gaps;
    int ready;
    string case_override;
    tdec_bus_latency::setup();
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case_override = "";
    void'($value$plusargs("case=%s", case_override));
    note($sformatf("test %s, clk period %0.3f ns", test_name, period_ns));

    // Assert both resets before the first clock edge
    #0.2;

    // Three mutants stay with no test in tbcc and lte_et, their nearest runs:
    //  - the forward array's peak loaded while the array is stalled: only TBCC reads it, and a
    //    TBCC slice never stalls, because xo_ready stays high without exchange traffic;
    //  - a QPP constant loaded in every cycle but the one meant to take it: the reduction's
    //    results change only after a CFG word arrives, which is after ctl_a_free, in the last
    //    interleaved half-iteration of the block before, whose values change no output;
    //  - iteration control waiting three cycles instead of seven for a steady ctl_out_free: the
    //    front end lowers ctl_out_free only after the ctl_nat_start that comes with taking a
    //    block, and no other turbo block is taken before that one ends, so a shorter wait only
    //    starts the next block sooner.
    case (test_name)
      "lte_40", "lte_6144", "g3_sizes", "tbcc", "lte_et", "lte_mixed": begin
        case (test_name)
          "lte_40":   begin gaps = 30; ready = 90; end
          "lte_6144": begin gaps = 10; ready = 90; end
          "g3_sizes": begin gaps = 10; ready = 90; end
          "tbcc":     begin gaps = 25; ready = 80; end
          "lte_et":   begin gaps = 15; ready = 90; end
          default:    begin gaps = 20; ready = 85; end
        endcase
        run_case((case_override != "") ? case_override : test_name, gaps, ready, test_name == "lte_40",
                 (test_name == "lte_40") ? 1 : -1);
      end
      "backpressure": run_backpressure((case_override != "") ? case_override : "lte_mixed", HOLD_CYCLES);
      "core_reset":   run_core_reset((case_override != "") ? case_override : "lte_mixed");
      "ring_reset":   run_ring_reset((case_override != "") ? case_override : "short");
      "workload":     run_workload("workload");
      "drain":        run_drain("drain");
      default:        run_full_rate(test_name);
    endcase
    finish_run();
  end

endmodule
