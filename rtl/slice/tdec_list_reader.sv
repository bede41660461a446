// Interleaver list words for one recursion

module tdec_list_reader
  import tdec_pkg::*;
#(
  parameter bit ELEVEN = 0,
  parameter bit FIELD  = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        mode_3g,

  input  logic                        preload,
  input  logic [THREADS-1:0]          preload_mask,
  input  logic [THREADS-1:0][7:0]     preload_word,

  input  logic                        use_valid,
  input  logic [1:0]                  use_thread,
  input  logic [3:0]                  use_lane,
  input  logic                        use_last,
  input  logic [7:0]                  next_word,
  output logic [12:0]                 entry,
  output logic                        late,

  output logic                        request,
  output logic [7:0]                  request_word,
  output logic [1:0]                  request_age,
  input  logic                        serve,
  input  logic [127:0]                rdata
);

  // LTE words hold eight 13-bit entries in 16-bit lanes. With ELEVEN a 3G word holds
  // eleven 11-bit entries; with FIELD a 3G word is one of the eight 16-bit parts of a
  // memory word, eight 2-bit slice fields, chosen by the low bits of the word number.
  localparam int HOLD_BITS = ELEVEN ? 121 : 104;

  logic [THREADS-1:0]                pending;
  logic [THREADS-1:0][7:0]           word;
  logic [THREADS-1:0][1:0]           age;
  logic [THREADS-1:0][HOLD_BITS-1:0] holder;
  logic                              capture;
  logic [1:0]                        capture_thread;
  logic [2:0]                        capture_part;
  logic [HOLD_BITS-1:0]              arriving;

  // Offer the oldest waiting word, or the word asked for in this cycle, which may be read
  // at once because the holder is last used in this same cycle. A word read up to three
  // cycles after the last use still arrives in time for the next one.
  logic [1:0] chosen;
  logic       raise;

  assign raise = use_valid && use_last;

  always_comb begin
    logic       found;
    logic [1:0] oldest;
    logic [1:0] oldest_age;
    found      = 1'b0;
    oldest     = '0;
    oldest_age = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      if (pending[thread] && (!found || (age[thread] > oldest_age))) begin
        found      = 1'b1;
        oldest     = 2'(thread);
        oldest_age = age[thread];
      end
    end
    if (found) begin
      chosen       = oldest;
      request      = 1'b1;
      request_age  = oldest_age;
      request_word = word[oldest];
    end else begin
      chosen       = use_thread;
      request      = raise;
      request_age  = '0;
      request_word = next_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending        <= '0;
      word           <= '0;
      age            <= '0;
      capture        <= 1'b0;
      capture_thread <= '0;
      capture_part   <= '0;
    end else begin
      capture        <= serve;
      capture_thread <= chosen;
      capture_part   <= request_word[2:0];
      for (int thread = 0; thread < THREADS; thread++) begin
        if (pending[thread] && (age[thread] != 2'd3)) begin
          age[thread] <= age[thread] + 2'd1;
        end
      end
      if (serve) begin
        pending[chosen] <= 1'b0;
      end
      if (preload) begin
        for (int thread = 0; thread < THREADS; thread++) begin
          pending[thread] <= preload_mask[thread];
          word[thread]    <= preload_word[thread];
          age[thread]     <= '0;
        end
      end else if (raise && !(serve && (chosen == use_thread))) begin
        pending[use_thread] <= 1'b1;
        word[use_thread]    <= next_word;
        age[use_thread]     <= 2'd1;
      end
    end
  end

  // Hold the entries of each thread's word behind the thread's clock gate
  for (genvar thread = 0; thread < THREADS; thread++) begin : g_holder
    logic                 holder_clk;
    logic [HOLD_BITS-1:0] holder_value;

    tdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture && (capture_thread == 2'(thread))),
      .test_enable (scan_en),
      .gated_clk   (holder_clk)
    );

    always_ff @(posedge holder_clk) begin
      holder_value <= arriving;
    end

    assign holder[thread] = holder_value;
  end

  // Lay out the arriving word in the holder format
  logic [15:0] part;

  always_comb begin
    part = rdata[15:0];
    for (int index = 1; index < 8; index++) begin
      if (capture_part == 3'(index)) begin
        part = rdata[16*index +: 16];
      end
    end
  end

  always_comb begin
    arriving = '0;
    for (int lane = 0; lane < 8; lane++) begin
      arriving[13*lane +: 13] = rdata[16*lane +: 13];
    end
    if (ELEVEN && mode_3g) begin
      arriving = HOLD_BITS'(rdata[120:0]);
    end
    if (FIELD && mode_3g) begin
      arriving = '0;
      for (int lane = 0; lane < 8; lane++) begin
        arriving[13*lane +: 2] = part[2*lane +: 2];
      end
    end
  end

  // Take the entry from the memory in the cycle that its word arrives
  logic [HOLD_BITS-1:0] source;

  assign source = (capture && (capture_thread == use_thread)) ? arriving : holder[use_thread];

  always_comb begin
    entry = '0;
    if (ELEVEN && mode_3g) begin
      for (int lane = 0; lane < 11; lane++) begin
        if (use_lane == 4'(lane)) begin
          entry = 13'(source[11*lane +: 11]);
        end
      end
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        if (use_lane == 4'(lane)) begin
          entry = source[13*lane +: 13];
        end
      end
    end
  end

  // A word that has not been read by its first use is late
  assign late = use_valid && pending[use_thread];

endmodule
