// Interleaver list words for one recursion

module tdec_list_reader
  import tdec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        preload,
  input  logic [THREADS-1:0]          preload_mask,
  input  logic [THREADS-1:0][7:0]     preload_word,

  input  logic                        use_valid,
  input  logic [1:0]                  use_thread,
  input  logic [2:0]                  use_lane,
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

  logic [THREADS-1:0]           pending;
  logic [THREADS-1:0][7:0]      word;
  logic [THREADS-1:0][1:0]      age;
  logic [THREADS-1:0][7:0][12:0] holder;
  logic                         capture;
  logic [1:0]                   capture_thread;
  logic [7:0][12:0]             arriving;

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
    end else begin
      capture        <= serve;
      capture_thread <= chosen;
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

  // Hold the eight entries of each thread's word behind the thread's clock gate
  for (genvar thread = 0; thread < THREADS; thread++) begin : g_holder
    logic             holder_clk;
    logic [7:0][12:0] holder_value;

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

  // Take the entry from the memory in the cycle that its word arrives
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    assign arriving[lane] = rdata[16*lane +: 13];
  end

  assign entry = (capture && (capture_thread == use_thread)) ? arriving[use_lane] : holder[use_thread][use_lane];

  // A word that has not been read by its first use is late
  assign late = use_valid && pending[use_thread];

  logic [23:0] unused_rdata;
  assign unused_rdata = {rdata[127:125], rdata[111:109], rdata[95:93], rdata[79:77],
                         rdata[63:61], rdata[47:45], rdata[31:29], rdata[15:13]};

endmodule
