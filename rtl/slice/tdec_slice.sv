// SISO slice

module tdec_slice
  import tdec_pkg::*;
  import tdec_slice_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [1:0]   ctl_slice_id,

  input  logic         ld_in_valid,
  input  logic [2:0]   ld_in_type,
  input  logic [1:0]   ld_in_slice,
  input  logic [7:0]   ld_in_addr,
  input  logic [127:0] ld_in_data,
  output logic         ld_out_valid,
  output logic [2:0]   ld_out_type,
  output logic [1:0]   ld_out_slice,
  output logic [7:0]   ld_out_addr,
  output logic [127:0] ld_out_data,

  input  logic [2:0]   hd_in_valid,
  input  logic [2:0]   hd_in_edge,
  input  logic [95:0]  hd_in_data,
  output logic [3:0]   hd_out_valid,
  output logic [3:0]   hd_out_edge,
  output logic [127:0] hd_out_data,

  output logic         xo_valid,
  output logic [19:0]  xo_data,
  input  logic         xo_ready,
  input  logic         xi_valid,
  input  logic [19:0]  xi_data,

  input  logic         ctl_start,
  input  logic         ctl_interleaved,
  input  logic         ctl_first,
  input  logic [1:0]   ctl_tag,
  input  logic         ctl_abort,
  output logic         ctl_busy,
  output logic         ctl_late
);

  localparam int THREAD_BITS = $clog2(THREADS);
  localparam int LINE        = PREFETCH + 12;
  localparam int LLR_LATENCY = 4;
  localparam int OUT_STAGE   = 6 + LLR_LATENCY;

  typedef struct packed {
    logic                   valid;
    logic                   active;
    logic                   real_step;
    logic                   load;
    logic [THREAD_BITS-1:0] thread;
    logic [4:0]             round;
    logic [4:0]             slot;
    logic [1:0]             ring;
    logic [4:0]             window;
    logic [4:0]             offset;
    logic                   last_window;
  } schedule_t;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  logic unused_test;
  assign unused_test = test_mode ^ (^scan_in);

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  logic [1:0]  slice_id;
  logic        start_q;
  logic        interleaved_q;
  logic        first_q;
  logic [1:0]  tag_q;
  logic        abort_q;
  logic        ready_q;
  logic        xi_valid_q;
  logic [19:0] xi_data_q;
  logic        mode_3g;
  logic        mode_tbcc;
  logic [63:0] ext_rdata [2];
  logic [63:0] stack_rdata [2];
  logic [31:0] decision_current;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_id      <= '0;
      start_q       <= 1'b0;
      interleaved_q <= 1'b0;
      first_q       <= 1'b0;
      tag_q         <= '0;
      abort_q       <= 1'b0;
      ready_q       <= 1'b0;
      xi_valid_q    <= 1'b0;
      xi_data_q     <= '0;
    end else begin
      slice_id      <= ctl_slice_id;
      start_q       <= ctl_start;
      interleaved_q <= ctl_interleaved;
      first_q       <= ctl_first;
      tag_q         <= ctl_tag;
      abort_q       <= ctl_abort;
      ready_q       <= xo_ready;
      xi_valid_q    <= xi_valid;
      xi_data_q     <= xi_data;
    end
  end

  // ------------------------------------------------------------------
  // Pipeline stall
  // ------------------------------------------------------------------

  logic advance;
  logic advance_q;
  logic phase;
  logic pipe_clk;

  // Step on every other cycle in 3G, so that each arrival can be read and written back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase     <= 1'b0;
      advance_q <= 1'b0;
    end else begin
      phase     <= !phase;
      advance_q <= advance;
    end
  end

  assign advance = ready_q && (phase || !mode_3g);

  // Open the gate while in reset too. With rst_n low from time zero, a
  // two-state simulation otherwise gives the registers on pipe_clk no edge to
  // see their reset. The flag is registered, because rst_n reaches the gate
  // late through its buffer tree. The one extra step that it gives after the
  // release finds the pipeline empty.
  logic in_reset;

  always_ff @(posedge clk) begin
    in_reset <= !rst_n;
  end

  tdec_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (advance || in_reset),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // ------------------------------------------------------------------
  // Load station
  // ------------------------------------------------------------------

  logic        east_edge_pending;
  logic [63:0] east_edge;
  logic        station_own;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_out_valid <= 1'b0;
      ld_out_type  <= '0;
      ld_out_slice <= '0;
      ld_out_addr  <= '0;
      station_own  <= 1'b0;
    end else begin
      ld_out_valid <= ld_in_valid || east_edge_pending;
      station_own  <= !ld_in_valid && east_edge_pending;
      if (ld_in_valid) begin
        ld_out_type  <= ld_in_type;
        ld_out_slice <= ld_in_slice;
        ld_out_addr  <= ld_in_addr;
      end else if (east_edge_pending) begin
        ld_out_type  <= LD_EDGE;
        ld_out_slice <= slice_id + 2'd1;
        ld_out_addr  <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ld_in_valid) begin
      ld_out_data <= ld_in_data;
    end else if (east_edge_pending) begin
      ld_out_data <= {64'd0, east_edge};
    end
  end

  // Decode the words for this slice
  logic word_here;
  logic word_chan;
  logic word_addr;
  logic word_entry;
  logic word_cfg;
  logic word_tail;
  logic word_edge;

  assign word_here  = ld_out_valid && !station_own && (ld_out_slice == slice_id);
  assign word_chan  = word_here && (ld_out_type == LD_CHAN);
  assign word_addr  = word_here && (ld_out_type == LD_ADDR);
  assign word_entry = word_here && (ld_out_type == LD_ENTRY);
  assign word_cfg   = ld_out_valid && !station_own && (ld_out_type == LD_CFG) &&
                      (ld_out_data[35] || (ld_out_slice == slice_id));
  assign word_tail  = word_here && (ld_out_type == LD_TAIL);
  assign word_edge  = word_here && (ld_out_type == LD_EDGE);

  // Hold an ENTRY for its write-back: format, lane and value
  logic        entry_pending;
  logic        entry_in_chan;
  logic [7:0]  entry_address;
  logic [1:0]  entry_format;
  logic [5:0]  entry_lane;
  logic [15:0] entry_field;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_pending <= 1'b0;
      entry_in_chan <= 1'b0;
      entry_address <= '0;
      entry_format  <= '0;
      entry_lane    <= '0;
      entry_field   <= '0;
    end else begin
      entry_pending <= word_entry;
      if (word_entry) begin
        entry_in_chan <= (ld_out_data[1:0] == 2'd2);
        entry_address <= ld_out_addr;
        entry_format  <= ld_out_data[1:0];
        entry_lane    <= ld_out_data[13:8];
        entry_field   <= ld_out_data[31:16];
      end
    end
  end

  // Replace the lane bit by bit; each bit knows its lane and field bit in every format
  logic [127:0] entry_mask;
  logic [127:0] entry_value;

  always_comb begin
    for (int position = 0; position < 128; position++) begin
      case (entry_format)
        2'd0: begin
          entry_mask[position]  = (entry_lane == 6'(position / 16));
          entry_value[position] = entry_field[position % 16];
        end
        2'd1: begin
          entry_mask[position]  = (position < 121) && (entry_lane == 6'(position / 11));
          entry_value[position] = entry_field[position % 11];
        end
        default: begin
          entry_mask[position]  = (entry_lane == 6'(position / 2));
          entry_value[position] = entry_field[position % 2];
        end
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Block configuration
  // ------------------------------------------------------------------

  logic                         apply;
  logic [1:0]                   code;
  logic [1:0]                   pending_code;
  logic                         pending_tbcc;
  logic                         single;
  logic [8:0]                   length;
  logic [8:0]                   size;
  logic [4:0]                   windows;
  logic [THREADS-1:0][4:0]      thread_windows;
  logic [THREADS-1:0][5:0]      thread_last;
  logic [THREADS-1:0]           thread_mask;
  logic                         threads_all;
  logic                         block_start_slice;
  logic                         block_end_slice;
  qpp_value_t                   qpp_top;
  qpp_value_t                   qpp_top_step;
  qpp_value_t                   qpp_top_gap;
  qpp_value_t                   qpp_step_increment;
  qpp_value_t                   qpp_gap_window;
  qpp_value_t                   qpp_gap_step;
  logic [THREADS-1:0][3:0]      thread_digit;
  logic [THREADS-1:0][2:0]      thread_slope;
  logic [THREADS-1:0][10:0]     offset_linear;
  chan_position_t [THREADS-1:0] offset_a;
  chan_position_t [THREADS-1:0] offset_b;
  chan_position_t [THREADS-1:0] offset_list;
  logic [63:0]                  tail_first;
  logic [63:0]                  tail_second;

  assign apply = start_q && first_q && !interleaved_q;

  tdec_slice_config u_config (
    .clk                (clk),
    .rst_n              (rst_n),
    .slice_id           (slice_id),
    .cfg_valid          (word_cfg),
    .cfg_data           (ld_out_data[34:0]),
    .tail_valid         (word_tail),
    .tail_data          (ld_out_data),
    .apply              (apply),
    .code               (code),
    .pending_code       (pending_code),
    .pending_tbcc       (pending_tbcc),
    .single             (single),
    .length             (length),
    .size               (size),
    .windows            (windows),
    .thread_windows     (thread_windows),
    .thread_last        (thread_last),
    .thread_mask        (thread_mask),
    .threads_all        (threads_all),
    .block_start_slice  (block_start_slice),
    .block_end_slice    (block_end_slice),
    .qpp_top            (qpp_top),
    .qpp_top_step       (qpp_top_step),
    .qpp_top_gap        (qpp_top_gap),
    .qpp_step_increment (qpp_step_increment),
    .qpp_gap_window     (qpp_gap_window),
    .qpp_gap_step       (qpp_gap_step),
    .thread_digit       (thread_digit),
    .thread_slope       (thread_slope),
    .offset_linear      (offset_linear),
    .offset_a           (offset_a),
    .offset_b           (offset_b),
    .offset_list        (offset_list),
    .tail_first         (tail_first),
    .tail_second        (tail_second)
  );

  // Take the new block's code in the cycle of the start that applies it. The
  // applied code changes one cycle later, and a slice that stepped by the
  // earlier block's rule in that cycle would run one cycle apart from the others.
  logic [1:0] block_code;

  assign block_code = apply ? pending_code : code;
  assign mode_3g    = (block_code == CODE_3G);
  assign mode_tbcc  = (block_code == CODE_TBCC);

  // ------------------------------------------------------------------
  // Half-iteration state
  // ------------------------------------------------------------------

  logic       interleaved;
  logic       zero_apriori;
  logic [1:0] running_tag;
  logic       write_bank;
  logic       read_bank;
  logic       staging_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interleaved  <= 1'b0;
      zero_apriori <= 1'b1;
      running_tag  <= '0;
      write_bank   <= 1'b0;
    end else if (start_q) begin
      interleaved  <= interleaved_q;
      zero_apriori <= first_q && !interleaved_q;
      running_tag  <= tag_q;
      write_bank   <= !write_bank;
    end
  end

  // The 3G write bank is taken by read-modify-write, so its staging ring is in the read bank
  assign read_bank    = !write_bank;
  assign staging_bank = mode_3g ? read_bank : write_bank;

  // The new tag holds from the cycle the start takes effect, so that a message of the
  // closed half-iteration in that cycle is dropped as late
  logic [1:0] arrival_tag;

  assign arrival_tag = start_q ? tag_q : running_tag;

  // Time the start of each part from the start pulse
  logic [LINE-1:0] start_line;
  logic            start_turbo;
  logic            start_waiting;

  // A TBCC block runs on its own sequencer
  assign start_turbo = start_q && !(apply && pending_tbcc);

  logic            init;

  // Hold a start or abort that lands on a cycle without a step
  logic abort_waiting;
  logic abort_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_waiting <= 1'b0;
    end else begin
      abort_waiting <= abort_step && !advance;
    end
  end

  assign abort_step = abort_q || abort_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_waiting <= 1'b0;
    end else begin
      start_waiting <= (start_turbo || start_waiting) && !advance;
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_line <= '0;
    end else if (abort_step) begin
      start_line <= '0;
    end else begin
      start_line <= {start_line[LINE-2:0], start_turbo || start_waiting};
    end
  end

  assign init = start_line[0];

  // ------------------------------------------------------------------
  // Schedule counters: the forward runs one round after the dummy
  // backward and the real backward one round after the forward
  // ------------------------------------------------------------------

  logic                   dummy_running;
  logic [4:0]             dummy_slot;
  logic [1:0]             dummy_ring;
  logic [4:0]             dummy_round;
  logic [THREAD_BITS-1:0] dummy_thread;
  logic                   forward_running;
  logic [4:0]             forward_slot;
  logic [1:0]             forward_ring;
  logic [4:0]             forward_round;
  logic [THREAD_BITS-1:0] forward_thread;
  logic                   backward_running;
  logic [4:0]             backward_slot;
  logic [1:0]             backward_ring;
  logic [4:0]             backward_round;
  logic [THREAD_BITS-1:0] backward_thread;

  tdec_slice_counter u_dummy_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .abort     (abort_step),
    .start     (start_line[PREFETCH-1]),
    .last_slot (windows),
    .running   (dummy_running),
    .slot      (dummy_slot),
    .ring      (dummy_ring),
    .round     (dummy_round),
    .thread    (dummy_thread)
  );

  tdec_slice_counter u_forward_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .abort     (abort_step),
    .start     (start_line[PREFETCH+THREADS-1]),
    .last_slot (windows),
    .running   (forward_running),
    .slot      (forward_slot),
    .ring      (forward_ring),
    .round     (forward_round),
    .thread    (forward_thread)
  );

  tdec_slice_counter u_backward_counter (
    .clk       (clk),
    .rst_n     (rst_n),
    .advance   (advance),
    .abort     (abort_step),
    .start     (start_line[PREFETCH+2*THREADS-1]),
    .last_slot (windows),
    .running   (backward_running),
    .slot      (backward_slot),
    .ring      (backward_ring),
    .round     (backward_round),
    .thread    (backward_thread)
  );

  function automatic logic [1:0] ring_next(logic [1:0] ring);
    return (ring == 2'd2) ? 2'd0 : ring + 2'd1;
  endfunction

  function automatic schedule_t schedule(logic running, logic [4:0] window, logic window_exists,
                                         logic [1:0] ring, logic [4:0] round,
                                         logic [THREAD_BITS-1:0] thread, logic ascending,
                                         logic [4:0] slot, logic load);
    schedule_t entry;
    entry.valid       = running;
    entry.active      = running && window_exists;
    entry.thread      = thread;
    entry.round       = round;
    entry.slot        = slot;
    entry.ring        = ring;
    entry.window      = window;
    entry.offset      = ascending ? round : 5'd31 - round;
    entry.last_window = (window == thread_windows[thread] - 5'd1);
    entry.real_step   = entry.active && thread_mask[thread] && (window < thread_windows[thread]) &&
                        (!entry.last_window || ({1'b0, entry.offset} < thread_last[thread]));
    entry.load        = entry.active && load;
    return entry;
  endfunction

  schedule_t dummy_head;
  schedule_t forward_head;
  schedule_t backward_head;
  schedule_t dummy_stage    [1:9];
  schedule_t forward_stage  [1:9];
  schedule_t backward_stage [1:OUT_STAGE];

  assign dummy_head = schedule(dummy_running, dummy_slot + 5'd1,
                                   ({1'b0, dummy_slot} + 6'd1) < {1'b0, windows},
                                   ring_next(dummy_ring), dummy_round, dummy_thread, 1'b0,
                                   dummy_slot, dummy_round == 5'd0);
  assign forward_head = schedule(forward_running, forward_slot, forward_slot < windows,
                                     forward_ring, forward_round, forward_thread, 1'b1,
                                     forward_slot, (forward_slot == 5'd0) && (forward_round == 5'd0));
  assign backward_head = schedule(backward_running, backward_slot - 5'd1,
                                      (backward_slot != 5'd0) && (backward_slot <= windows),
                                      ring_next(ring_next(backward_ring)), backward_round,
                                      backward_thread, 1'b0, backward_slot, backward_round == 5'd0);

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage < 10; stage++) begin
        dummy_stage[stage]   <= '0;
        forward_stage[stage] <= '0;
      end
      for (int stage = 1; stage <= OUT_STAGE; stage++) begin
        backward_stage[stage] <= '0;
      end
    end else if (abort_step) begin
      for (int stage = 1; stage < 10; stage++) begin
        dummy_stage[stage]   <= '0;
        forward_stage[stage] <= '0;
      end
      for (int stage = 1; stage <= OUT_STAGE; stage++) begin
        backward_stage[stage] <= '0;
      end
    end else begin
      dummy_stage[1]    <= dummy_head;
      forward_stage[1]  <= forward_head;
      backward_stage[1] <= backward_head;
      for (int stage = 2; stage < 10; stage++) begin
        dummy_stage[stage]   <= dummy_stage[stage-1];
        forward_stage[stage] <= forward_stage[stage-1];
      end
      for (int stage = 2; stage <= OUT_STAGE; stage++) begin
        backward_stage[stage] <= backward_stage[stage-1];
      end
    end
  end

  // Name the stages in use, one signal each, because some simulators cannot select a
  // member of an array element
  // verilator lint_off UNUSEDSIGNAL

  schedule_t backward_at3;
  schedule_t backward_at4;
  schedule_t backward_at5;
  schedule_t backward_at6;
  schedule_t backward_at9;
  schedule_t backward_at_out;
  schedule_t dummy_at2;
  schedule_t dummy_at3;
  schedule_t dummy_at4;
  schedule_t dummy_at5;
  schedule_t dummy_at9;
  schedule_t forward_at3;
  schedule_t forward_at4;
  schedule_t forward_at5;
  schedule_t forward_at8;
  schedule_t forward_at9;

  assign backward_at3    = backward_stage[3];
  assign backward_at4    = backward_stage[4];
  assign backward_at5    = backward_stage[5];
  assign backward_at6    = backward_stage[6];
  assign backward_at9    = backward_stage[9];
  assign backward_at_out = backward_stage[OUT_STAGE];
  assign dummy_at2       = dummy_stage[2];
  assign dummy_at3       = dummy_stage[3];
  assign dummy_at4       = dummy_stage[4];
  assign dummy_at5       = dummy_stage[5];
  assign dummy_at9       = dummy_stage[9];
  assign forward_at3     = forward_stage[3];
  assign forward_at4     = forward_stage[4];
  assign forward_at5     = forward_stage[5];
  assign forward_at8     = forward_stage[8];
  assign forward_at9     = forward_stage[9];
  // verilator lint_on UNUSEDSIGNAL

  // Pair word and lane of a step in the list and staging layouts
  function automatic logic [2:0] pair_lane(logic [THREAD_BITS-1:0] thread, logic odd);
    return {2'(thread), odd};
  endfunction

  // The channel LLR ring holds one window of pairs, odd windows in reverse pair order, so that
  // the forward overwrites each pair six steps after the real backward has read it
  function automatic logic [7:0] ring_address(logic odd_window, logic [3:0] pair);
    return RING_BASE + {4'd0, odd_window ? ~pair : pair};
  endfunction

  function automatic logic [7:0] staging_address(logic [1:0] ring, logic [3:0] pair);
    return STAGING_BASE + {2'd0, ring, 4'd0} + {4'd0, pair};
  endfunction

  // ------------------------------------------------------------------
  // Exchange receiver
  // ------------------------------------------------------------------

  logic                  arrival_late;
  logic [VALUE_BITS-1:0] window_value;
  logic                  arrival_request;
  logic                  arrival_write;
  logic                  arrival_bank;
  logic [7:0]            arrival_address;
  logic [63:0]           arrival_data;
  logic                  arrival_grant;

  tdec_exchange_in u_exchange_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .mode_3g       (mode_3g),
    .start         (start_q),
    .write_bank    (write_bank),
    .tag           (arrival_tag),
    .message_valid (xi_valid_q),
    .message       (xi_data_q),
    .late          (arrival_late),
    .window_thread (2'(forward_at3.thread)),
    .window_step   (forward_at3.offset),
    .window_value  (window_value),
    .store_request (arrival_request),
    .store_write   (arrival_write),
    .store_bank    (arrival_bank),
    .store_address (arrival_address),
    .store_data    (arrival_data),
    .store_rdata   (ext_rdata[arrival_bank]),
    .store_grant   (arrival_grant)
  );

  // ------------------------------------------------------------------
  // Channel LLR fetch
  // ------------------------------------------------------------------

  logic [1:0]                extract_valid;
  logic [1:0][1:0]           extract_thread;
  logic [1:0][9:0]           extract_sequence;
  logic [1:0][LLR_BITS-1:0]  llr_systematic;
  logic [1:0][LLR_BITS-1:0]  llr_parity;
  logic                      llr_missing;
  logic                      chan_busy;
  logic                      fetch_enable;
  logic [7:0]                fetch_address;
  logic [127:0]              chan_rdata;

  assign extract_valid[0]    = dummy_at3.active;
  assign extract_thread[0]   = 2'(dummy_at3.thread);
  assign extract_sequence[0] = {dummy_at3.slot, dummy_at3.round};
  assign extract_valid[1]    = forward_at3.active;
  assign extract_thread[1]   = 2'(forward_at3.thread);
  assign extract_sequence[1] = {forward_at3.slot, forward_at3.round};

  tdec_chan_fetch u_chan_fetch (
    .clk              (clk),
    .rst_n            (rst_n),
    .advance          (advance),
    .abort            (abort_step),
    .scan_en          (scan_en),
    .init             (init),
    .interleaved      (interleaved),
    .windows          (windows),
    .thread_mask      (thread_mask),
    .offset_a         (offset_a),
    .offset_b         (offset_b),
    .extract_valid    (extract_valid),
    .extract_thread   (extract_thread),
    .extract_sequence (extract_sequence),
    .systematic       (llr_systematic),
    .parity           (llr_parity),
    .missing          (llr_missing),
    .memory_busy      (chan_busy),
    .fetch_enable     (fetch_enable),
    .fetch_address    (fetch_address),
    .fetch_data       (chan_rdata)
  );

  // ------------------------------------------------------------------
  // Interleaver: list holders (natural) and QPP walks (interleaved)
  // ------------------------------------------------------------------

  logic [127:0] addr_rdata;
  logic [12:0]  dummy_list_entry;
  logic [12:0]  backward_list_entry;
  logic         dummy_list_late;
  logic         backward_list_late;
  logic         dummy_list_request;
  logic [7:0]   dummy_list_word;
  logic [1:0]   dummy_list_age;
  logic         dummy_list_serve;
  logic         backward_list_request;
  logic [7:0]   backward_list_word;
  logic [1:0]   backward_list_age;
  logic         backward_list_serve;

  // Index of a step in the slice and of the step that follows it in a descending walk
  function automatic logic [10:0] list_index(logic [THREAD_BITS-1:0] thread, logic [4:0] window,
                                             logic [4:0] offset);
    return offset_linear[thread] + {1'b0, window, offset};
  endfunction

  function automatic logic [7:0] list_next(logic [THREAD_BITS-1:0] thread, logic [4:0] round,
                                           logic [4:0] window, logic [4:0] offset);
    logic [10:0] index;
    if (round == 5'd31) begin
      index = list_index(thread, window + 5'd1, 5'd31);
    end else begin
      index = list_index(thread, window, offset) - 11'd1;
    end
    return 8'(index >> 3);
  endfunction

  // Use the list words at stage 0 of the dummy and stage 4 of the real backward. In 3G the
  // dummy needs no partner, so its reader walks the real backward's steps through the
  // 11-bit list in u_addr while the backward reader takes the 2-bit slice fields from u_chan.
  // verilator lint_off UNUSEDSIGNAL
  schedule_t                    dummy_use;
  schedule_t                    backward_use;
  logic [10:0]                  dummy_linear;
  logic [10:0]                  backward_linear;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]                   dummy_lane;
  logic [2:0]                   backward_lane;
  logic [THREADS-1:0][7:0]      dummy_first_word;
  logic [7:0]                   dummy_next_word;
  logic [7:0]                   backward_next_word;

  assign dummy_use          = dummy_head;
  assign backward_use       = backward_stage[4];
  assign dummy_linear       = offset_linear[dummy_use.thread];
  assign backward_linear    = offset_linear[backward_use.thread];
  assign dummy_lane         = dummy_linear[2:0] + dummy_use.offset[2:0];
  assign backward_lane      = backward_linear[2:0] + backward_use.offset[2:0];
  assign dummy_next_word    = list_next(dummy_use.thread, dummy_use.round, dummy_use.window, dummy_use.offset);
  assign backward_next_word = list_next(backward_use.thread, backward_use.round, backward_use.window,
                                        backward_use.offset);

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      logic [10:0] index;
      index = offset_linear[thread] + 11'd63;
      dummy_first_word[thread] = 8'(index >> 3);
    end
  end

  // Track each thread's 3G list position, word and lane of eleven, for the real backward.
  // Slot 0 only asks for the top word of window 0; later steps count down and jump 63 up
  // to the top of the next window after offset 0.
  chan_position_t [THREADS-1:0] eleven_position;
  chan_position_t               eleven_now;
  chan_position_t               eleven_jump;
  chan_position_t               eleven_down;
  logic                         eleven_slot0;

  assign eleven_now   = eleven_position[backward_use.thread];
  assign eleven_jump  = chan_add(eleven_now, 8'd5, 5'd8, 5'd11);
  assign eleven_slot0 = (backward_use.slot == 5'd0);

  always_comb begin
    eleven_down = eleven_now;
    if (eleven_now.lane == 5'd0) begin
      eleven_down.word = eleven_now.word - 8'd1;
      eleven_down.lane = 5'd10;
    end else begin
      eleven_down.lane = eleven_now.lane - 5'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eleven_position <= '0;
    end else if (init) begin
      for (int thread = 0; thread < THREADS; thread++) begin
        eleven_position[thread] <= chan_add(offset_list[thread], 8'd2, 5'd9, 5'd11);
      end
    end else if (advance && backward_use.valid && !eleven_slot0) begin
      eleven_position[backward_use.thread] <= (backward_use.round == 5'd31) ? eleven_jump : eleven_down;
    end
  end

  logic       dummy_list_valid;
  logic [1:0] dummy_list_thread;
  logic [3:0] dummy_list_lane;
  logic       dummy_list_last;
  logic [7:0] dummy_list_next;
  logic       dummy_list_real;

  always_comb begin
    if (mode_3g) begin
      dummy_list_valid  = backward_use.valid && thread_mask[backward_use.thread] && advance;
      dummy_list_thread = 2'(backward_use.thread);
      dummy_list_lane   = 4'(eleven_now.lane);
      dummy_list_last   = (backward_use.round == 5'd31) || (!eleven_slot0 && (eleven_now.lane == 5'd0));
      dummy_list_next   = eleven_slot0 ? eleven_now.word : ((backward_use.round == 5'd31) ? eleven_jump.word
                                                                                          : eleven_down.word);
      dummy_list_real   = backward_use.real_step;
    end else begin
      dummy_list_valid  = !interleaved && dummy_use.valid && thread_mask[dummy_use.thread] && advance;
      dummy_list_thread = 2'(dummy_use.thread);
      dummy_list_lane   = {1'b0, dummy_lane};
      dummy_list_last   = (dummy_lane == 3'd0) || (dummy_use.round == 5'd31);
      dummy_list_next   = dummy_next_word;
      dummy_list_real   = dummy_use.real_step;
    end
  end

  tdec_list_reader #(
    .ELEVEN (1)
  ) u_dummy_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .mode_3g       (mode_3g),
    .preload       (init && !interleaved && !mode_3g),
    .preload_mask  (thread_mask),
    .preload_word  (dummy_first_word),
    .use_valid     (dummy_list_valid),
    .use_thread    (dummy_list_thread),
    .use_lane      (dummy_list_lane),
    .use_last      (dummy_list_last),
    .next_word     (dummy_list_next),
    .entry         (dummy_list_entry),
    .late          (dummy_list_late),
    .request       (dummy_list_request),
    .request_word  (dummy_list_word),
    .request_age   (dummy_list_age),
    .serve         (dummy_list_serve),
    .rdata         (addr_rdata)
  );

  logic         backward_list_valid;
  logic [1:0]   backward_list_thread;
  logic         backward_list_last;
  logic [127:0] backward_list_rdata;

  assign backward_list_valid  = (!interleaved || mode_3g) && backward_use.valid &&
                                thread_mask[backward_use.thread] && advance;
  assign backward_list_thread = 2'(backward_use.thread);
  assign backward_list_last   = (backward_lane == 3'd0) || (backward_use.round == 5'd31);
  assign backward_list_rdata  = mode_3g ? chan_rdata : addr_rdata;

  tdec_list_reader #(
    .FIELD (1)
  ) u_backward_list (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .mode_3g       (mode_3g),
    .preload       (1'b0),
    .preload_mask  ('0),
    .preload_word  ('0),
    .use_valid     (backward_list_valid),
    .use_thread    (backward_list_thread),
    .use_lane      ({1'b0, backward_lane}),
    .use_last      (backward_list_last),
    .next_word     (backward_next_word),
    .entry         (backward_list_entry),
    .late          (backward_list_late),
    .request       (backward_list_request),
    .request_word  (backward_list_word),
    .request_age   (backward_list_age),
    .serve         (backward_list_serve),
    .rdata         (backward_list_rdata)
  );

  // Checked out of reset only: until reset a gate-level run's registers hold random values
  always_ff @(posedge clk) if (rst_n) begin
    assert (!(dummy_list_late && dummy_list_real)) else $error("dummy list word late");
    assert (!(backward_list_late && backward_use.real_step)) else $error("backward list word late");
  end

  // Walk the QPP for the dummy (two windows in) and the real backward
  qpp_value_t dummy_pi;
  qpp_value_t backward_pi;
  logic       dummy_walk_jump;
  logic       dummy_walk_step;
  logic       backward_walk_jump;
  logic       backward_walk_step;

  assign dummy_walk_jump = start_line[1] || start_line[2] ||
                           (dummy_head.valid && (dummy_head.thread == THREAD_BITS'(THREADS - 1)) &&
                            (dummy_head.round == 5'd31));
  assign dummy_walk_step = dummy_head.valid && (dummy_head.thread == THREAD_BITS'(THREADS - 1));

  assign backward_walk_jump = backward_at4.valid &&
                              (backward_at4.thread == THREAD_BITS'(THREADS - 1)) &&
                              (backward_at4.round == 5'd31);
  assign backward_walk_step = backward_at4.valid && (backward_at4.slot != 5'd0) &&
                              (backward_at4.thread == THREAD_BITS'(THREADS - 1));

  tdec_qpp_walker u_dummy_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .init           (init),
    .jump           (dummy_walk_jump),
    .step           (dummy_walk_step),
    .length         (length),
    .single         (single),
    .top            (qpp_top),
    .top_step       (qpp_top_step),
    .top_gap        (qpp_top_gap),
    .step_increment (qpp_step_increment),
    .gap_window     (qpp_gap_window),
    .gap_step       (qpp_gap_step),
    .value          (dummy_pi)
  );

  tdec_qpp_walker u_backward_walker (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .init           (init),
    .jump           (backward_walk_jump),
    .step           (backward_walk_step),
    .length         (length),
    .single         (single),
    .top            (qpp_top),
    .top_step       (qpp_top_step),
    .top_gap        (qpp_top_gap),
    .step_increment (qpp_step_increment),
    .gap_window     (qpp_gap_window),
    .gap_step       (qpp_gap_step),
    .value          (backward_pi)
  );

  // Partner of a step: {slice, thread, step} in the other order
  function automatic logic [12:0] partner(logic [THREAD_BITS-1:0] thread, logic [2:0] offset,
                                          logic [12:0] list_entry, qpp_value_t pi);
    logic [3:0] block;
    logic [2:0] slope;
    if (!interleaved) begin
      return list_entry;
    end
    slope = 3'(thread_slope[thread] * offset);
    block = pi.block + thread_digit[thread] + {slope, 1'b0};
    return {block, pi.step};
  endfunction

  // ------------------------------------------------------------------
  // Dummy backward recursion
  // ------------------------------------------------------------------

  logic [1:0]             dummy_partner_thread;
  logic [8:0]             dummy_partner_step;
  logic [7:0]             dummy_read_word;
  logic [2:0]             dummy_read_lane;
  logic [2:0]             dummy_data_lane;
  logic [EXT_BITS-1:0]    dummy_apriori;
  logic [EXT_BITS-1:0]    dummy_lu;
  logic [LLR_BITS-1:0]    dummy_lp;
  logic [7:0][EXT_BITS-1:0] dummy_pack;
  logic                   dummy_store;
  logic [7:0]             dummy_store_address;

  // Rank of the partner step in its thread's output order
  function automatic logic [8:0] output_rank(logic [8:0] step);
    if (step[8:5] == 4'(windows - 5'd1)) begin
      return length - 9'd1 - {4'd0, step[4:0]};
    end
    return {step[8:5], ~step[4:0]};
  endfunction

  logic [12:0] dummy_partner_next;
  logic [1:0]  unused_partner_slice;
  logic [10:0] dummy_arrival;

  assign dummy_partner_next   = partner(dummy_head.thread, dummy_head.offset[2:0], dummy_list_entry, dummy_pi);
  assign unused_partner_slice = dummy_partner_next[12:11];
  assign dummy_arrival      = threads_all ? {output_rank(dummy_partner_step), dummy_partner_thread}
                                          : {2'd0, output_rank(dummy_partner_step)};

  always_ff @(posedge pipe_clk) begin
    dummy_partner_thread <= dummy_partner_next[10:9];
    dummy_partner_step   <= dummy_partner_next[8:0];
    dummy_read_word      <= dummy_arrival[10:3];
    dummy_read_lane      <= dummy_arrival[2:0];
    dummy_data_lane      <= dummy_read_lane;
  end

  // Read the a-priori value of each dummy step: in LTE at its arrival number, a cycle ahead,
  // and in 3G at its own index in the cycle after the step reaches stage 3, which is a
  // cycle without a step. The value is kept until the next step because a stall may
  // reach past the read.
  logic                dummy_read;
  logic                dummy_read_3g;
  logic                dummy_read_q;
  logic [7:0]          dummy_own_word;
  logic [2:0]          apriori_lane;
  logic [EXT_BITS-1:0] apriori_word_lane;
  logic [EXT_BITS-1:0] apriori_kept;

  assign dummy_read     = dummy_at2.real_step && !zero_apriori && !mode_3g;
  assign dummy_read_3g  = dummy_at3.real_step && !zero_apriori && mode_3g && advance_q;
  assign dummy_own_word = 8'({dummy_at3.thread, 5'd0}) + 8'({dummy_at3.thread, 3'd0}) +
                          8'({dummy_at3.window, dummy_at3.offset[4:3]});
  assign apriori_lane   = mode_3g ? dummy_at3.offset[2:0] : dummy_data_lane;

  always_comb begin
    apriori_word_lane = '0;
    for (int lane = 0; lane < 8; lane++) begin
      if (apriori_lane == 3'(lane)) begin
        apriori_word_lane = ext_rdata[read_bank][8*lane +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dummy_read_q <= 1'b0;
    end else begin
      dummy_read_q <= (dummy_read && advance) || dummy_read_3g;
    end
  end

  always_ff @(posedge clk) begin
    if (dummy_read_q) begin
      apriori_kept <= apriori_word_lane;
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (dummy_at3.real_step && !zero_apriori) begin
      dummy_apriori <= dummy_read_q ? apriori_word_lane : apriori_kept;
    end else begin
      dummy_apriori <= '0;
    end
  end

  // Sum the branch terms and pack the a-priori values for the staging ring
  logic [EXT_BITS-1:0] natural_lu_dummy;
  assign natural_lu_dummy = EXT_BITS'($signed(llr_systematic[0])) + dummy_apriori;

  always_ff @(posedge pipe_clk) begin
    dummy_lu <= interleaved ? dummy_apriori : natural_lu_dummy;
    dummy_lp <= llr_parity[0];
    dummy_pack[pair_lane(dummy_at4.thread, dummy_at4.offset[0])] <= dummy_apriori;
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      dummy_store         <= 1'b0;
      dummy_store_address <= '0;
    end else begin
      dummy_store         <= dummy_at4.active && dummy_at4.round[0] &&
                             (dummy_at4.thread == THREAD_BITS'(THREADS - 1));
      dummy_store_address <= staging_address(dummy_at4.ring, dummy_at4.offset[4:1]);
    end
  end

  logic [7:0][METRIC_BITS-1:0] dummy_entry;
  logic [7:0][METRIC_BITS-1:0] dummy_out;
  logic                        dummy_out_valid;
  logic [7:0]                  dummy_out_decisions;
  logic [METRIC_BITS-1:0]      dummy_out_peak;
  logic [2:0]                  dummy_out_peak_state;

  tdec_acs_array #(
    .BACKWARD (1)
  ) u_dummy_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (advance),
    .in_load       (dummy_at5.load),
    .in_init       ('0),
    .in_step       (dummy_at5.real_step),
    .in_lu         (dummy_lu),
    .in_lp         (dummy_lp),
    .entry_metrics (dummy_entry),
    .tbcc_mode     (1'b0),
    .tbcc_pred0    ('0),
    .tbcc_pred1    ('0),
    .tbcc_gamma0   ('0),
    .tbcc_gamma1   ('0),
    .tbcc_offset   ('0),
    .tbcc_valid    (1'b0),
    .out_valid     (dummy_out_valid),
    .out_metrics   (dummy_out),
    .out_decisions (dummy_out_decisions),
    .out_peak       (dummy_out_peak),
    .out_peak_state (dummy_out_peak_state)
  );

  // Keep each thread's dummy result for the real backward recursion
  logic [THREADS-1:0][7:0][STORED_BITS-1:0] dummy_result;

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_dummy_result
    logic result_write;
    logic result_clk;

    assign result_write = advance && dummy_at9.active && (dummy_at9.round == 5'd31) &&
                          (dummy_at9.thread == THREAD_BITS'(thread));

    tdec_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (result_write),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    logic [7:0][STORED_BITS-1:0] result_value;

    always_ff @(posedge result_clk) begin
      for (int state = 0; state < 8; state++) begin
        result_value[state] <= to_stored(dummy_out[state]);
      end
    end

    assign dummy_result[thread] = result_value;
  end

  // ------------------------------------------------------------------
  // Forward recursion
  // ------------------------------------------------------------------

  logic [7:0][EXT_BITS-1:0] forward_holder;
  logic                     forward_holder_read;
  logic [7:0]               forward_holder_address;
  logic                     forward_holder_take;
  logic [EXT_BITS-1:0]      forward_apriori;
  logic [EXT_BITS-1:0]      forward_lu;
  logic [LLR_BITS-1:0]      forward_lp;
  logic [7:0][EXT_BITS-1:0] copy_pack;
  logic [7:0][11:0]         forward_llr_pack;
  logic                     forward_llr_store;
  logic [7:0]               forward_llr_store_address;
  logic                     copy_store;
  logic [7:0]               copy_store_address;

  // Read the next pair from the staging ring; window 0 comes from the register file
  logic [4:0] forward_next_window;
  logic [1:0] forward_next_ring;
  logic [3:0] forward_next_pair;

  assign forward_next_window = (forward_at3.round == 5'd31) ? forward_at3.window + 5'd1 : forward_at3.window;
  assign forward_next_ring   = (forward_at3.round == 5'd31) ? ring_next(forward_at3.ring) : forward_at3.ring;
  assign forward_next_pair   = (forward_at3.round == 5'd31) ? 4'd0 : forward_at3.round[4:1] + 4'd1;

  assign forward_holder_read    = forward_at3.valid && forward_at3.round[0] &&
                                  (forward_at3.thread == THREAD_BITS'(THREADS - 1)) &&
                                  (forward_next_window != 5'd0) && (forward_next_window < windows);
  assign forward_holder_address = staging_address(forward_next_ring, forward_next_pair);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_holder_take <= 1'b0;
    end else begin
      forward_holder_take <= forward_holder_read && advance;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_holder_take) begin
      forward_holder <= ext_rdata[staging_bank];
    end
  end

  // The next pair is read on the last thread's step, so the first thread's step takes it
  // straight from the memory unless a stall lies between
  logic [7:0][EXT_BITS-1:0] forward_pair;

  assign forward_pair = forward_holder_take ? ext_rdata[staging_bank] : forward_holder;

  always_ff @(posedge pipe_clk) begin
    if (!forward_at3.real_step || zero_apriori) begin
      forward_apriori <= '0;
    end else if (forward_at3.window == 5'd0) begin
      forward_apriori <= {window_value[VALUE_BITS-1], window_value};
    end else begin
      forward_apriori <= forward_pair[pair_lane(forward_at3.thread, forward_at3.offset[0])];
    end
  end

  logic [EXT_BITS-1:0] natural_lu_forward;
  assign natural_lu_forward = EXT_BITS'($signed(llr_systematic[1])) + forward_apriori;

  always_ff @(posedge pipe_clk) begin
    forward_lu <= interleaved ? forward_apriori : natural_lu_forward;
    forward_lp <= llr_parity[1];
    copy_pack[pair_lane(forward_at4.thread, forward_at4.offset[0])] <= forward_apriori;
    forward_llr_pack[pair_lane(forward_at4.thread, forward_at4.offset[0])] <=
      {llr_parity[1], llr_systematic[1]};
  end

  // Leave the channel LLRs of each pair in the u_addr ring for the real backward
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_llr_store         <= 1'b0;
      forward_llr_store_address <= '0;
    end else begin
      forward_llr_store         <= forward_at4.active && forward_at4.round[0] &&
                                   (forward_at4.thread == THREAD_BITS'(THREADS - 1));
      forward_llr_store_address <= ring_address(forward_at4.window[0], forward_at4.offset[4:1]);
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_store         <= 1'b0;
      copy_store_address <= '0;
    end else begin
      copy_store         <= forward_at4.active && (forward_at4.window == 5'd0) &&
                            forward_at4.round[0] &&
                            (forward_at4.thread == THREAD_BITS'(THREADS - 1));
      copy_store_address <= staging_address(forward_at4.ring, forward_at4.offset[4:1]);
    end
  end

  // Sub-block edge metrics, one set for each order
  logic [1:0][THREADS-1:0][7:0][STORED_BITS-1:0] forward_edge;
  logic [1:0][THREADS-1:0][7:0][STORED_BITS-1:0] backward_edge;
  logic [THREADS-1:0][7:0][STORED_BITS-1:0]      backward_edge_next;

  logic [7:0][METRIC_BITS-1:0] forward_init;
  logic [7:0][METRIC_BITS-1:0] forward_entry;
  logic [7:0][METRIC_BITS-1:0] forward_out;
  logic                        forward_out_valid;
  logic [7:0]                  forward_out_decisions;
  logic [METRIC_BITS-1:0]      forward_out_peak;
  logic [2:0]                  forward_out_peak_state;
  logic                        tbcc_pass;
  logic [7:0][METRIC_BITS-1:0] tbcc_pred0;
  logic [7:0][METRIC_BITS-1:0] tbcc_pred1;
  logic [7:0][EXT_BITS-1:0]    tbcc_gamma0;
  logic [7:0][EXT_BITS-1:0]    tbcc_gamma1;
  logic [METRIC_BITS-1:0]      tbcc_offset;

  logic [THREADS-1:0][7:0][STORED_BITS-1:0] forward_start_order;
  logic [7:0][STORED_BITS-1:0]              forward_start_edge;

  assign forward_start_order = forward_edge[interleaved];
  assign forward_start_edge  = forward_start_order[forward_at5.thread];

  always_comb begin
    for (int state = 0; state < 8; state++) begin
      if (block_start_slice && (forward_at5.thread == '0)) begin
        forward_init[state] = (state == 0) ? '0 : from_stored(8'd255);
      end else begin
        forward_init[state] = from_stored(forward_start_edge[state]);
      end
    end
  end

  tdec_acs_array #(
    .BACKWARD (0)
  ) u_forward_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (advance || mode_tbcc),
    .in_load       (forward_at5.load),
    .in_init       (forward_init),
    .in_step       (forward_at5.real_step),
    .in_lu         (forward_lu),
    .in_lp         (forward_lp),
    .entry_metrics (forward_entry),
    .tbcc_mode     (mode_tbcc),
    .tbcc_pred0    (tbcc_pred0),
    .tbcc_pred1    (tbcc_pred1),
    .tbcc_gamma0   (tbcc_gamma0),
    .tbcc_gamma1   (tbcc_gamma1),
    .tbcc_offset   (tbcc_offset),
    .tbcc_valid    (tbcc_pass),
    .out_valid     (forward_out_valid),
    .out_metrics   (forward_out),
    .out_decisions (forward_out_decisions),
    .out_peak       (forward_out_peak),
    .out_peak_state (forward_out_peak_state)
  );

  // ------------------------------------------------------------------
  // TBCC decoder on the forward array
  // ------------------------------------------------------------------

  logic                        tbcc_start;
  logic                        tbcc_busy;
  logic                        tbcc_chan_read;
  logic [7:0]                  tbcc_chan_address;
  logic                        tbcc_stack_en;
  logic                        tbcc_stack_we;
  logic                        tbcc_stack_bank;
  logic [6:0]                  tbcc_stack_address;
  logic [63:0]                 tbcc_stack_wdata;
  logic                        tbcc_word_valid;
  logic [31:0]                 tbcc_word;

  // Start the decoder in the cycle after the configuration is applied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbcc_start <= 1'b0;
    end else begin
      tbcc_start <= apply && pending_tbcc;
    end
  end

  tdec_tbcc u_tbcc (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (tbcc_start),
    .size              (size),
    .busy              (tbcc_busy),
    .chan_read         (tbcc_chan_read),
    .chan_address      (tbcc_chan_address),
    .chan_rdata        (chan_rdata),
    .pass_valid        (tbcc_pass),
    .pass_pred0        (tbcc_pred0),
    .pass_pred1        (tbcc_pred1),
    .pass_gamma0       (tbcc_gamma0),
    .pass_gamma1       (tbcc_gamma1),
    .pass_offset       (tbcc_offset),
    .result_metrics    (forward_out),
    .result_decisions  (forward_out_decisions),
    .result_peak       (forward_out_peak),
    .result_peak_state (forward_out_peak_state),
    .stack_en          (tbcc_stack_en),
    .stack_we          (tbcc_stack_we),
    .stack_bank        (tbcc_stack_bank),
    .stack_address     (tbcc_stack_address),
    .stack_wdata       (tbcc_stack_wdata),
    .stack_rdata       (stack_rdata),
    .word_valid        (tbcc_word_valid),
    .word_data         (tbcc_word)
  );

  // Push the stored forward metrics three cycles later, in step with the backward reads
  logic [2:0][7:0][STORED_BITS-1:0] stack_line;

  always_ff @(posedge pipe_clk) begin
    for (int state = 0; state < 8; state++) begin
      stack_line[0][state] <= to_stored(forward_entry[state]);
    end
    stack_line[1] <= stack_line[0];
    stack_line[2] <= stack_line[1];
  end

  // Keep the forward metrics at the end of each sub-block
  logic forward_edge_take;

  assign forward_edge_take = forward_at9.real_step && forward_at9.last_window &&
                             ({1'b0, forward_at9.offset} == thread_last[forward_at9.thread] - 6'd1);

  // ------------------------------------------------------------------
  // Real backward recursion
  // ------------------------------------------------------------------

  logic [7:0][EXT_BITS-1:0] backward_holder;
  logic                     backward_holder_read;
  logic [7:0]               backward_holder_address;
  logic                     backward_holder_take;
  logic [EXT_BITS-1:0]      backward_apriori;
  logic [EXT_BITS-1:0]      backward_lu;
  logic [LLR_BITS-1:0]      backward_lp;
  logic [LLR_BITS-1:0]      backward_ls;
  logic [EXT_BITS-1:0]      backward_la;
  logic [12:0]              backward_partner;

  logic [4:0] backward_next_window;
  logic [1:0] backward_next_ring;
  logic [3:0] backward_next_pair;

  assign backward_next_window = (backward_at3.round == 5'd31) ? backward_at3.window + 5'd1 : backward_at3.window;
  assign backward_next_ring   = (backward_at3.round == 5'd31) ? ring_next(backward_at3.ring) : backward_at3.ring;
  assign backward_next_pair   = (backward_at3.round == 5'd31) ? 4'd15 : backward_at3.offset[4:1] - 4'd1;

  assign backward_holder_read    = backward_at3.valid && backward_at3.round[0] &&
                                   (backward_at3.thread == THREAD_BITS'(THREADS - 1)) &&
                                   (backward_next_window < windows);
  assign backward_holder_address = staging_address(backward_next_ring, backward_next_pair);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_holder_take <= 1'b0;
    end else begin
      backward_holder_take <= backward_holder_read && advance;
    end
  end

  always_ff @(posedge clk) begin
    if (backward_holder_take) begin
      backward_holder <= ext_rdata[staging_bank];
    end
  end

  logic [7:0][EXT_BITS-1:0] backward_pair;

  assign backward_pair = backward_holder_take ? ext_rdata[staging_bank] : backward_holder;

  always_ff @(posedge pipe_clk) begin
    if (!backward_at3.real_step || zero_apriori) begin
      backward_apriori <= '0;
    end else begin
      backward_apriori <= backward_pair[pair_lane(backward_at3.thread, backward_at3.offset[0])];
    end
  end

  // Take the channel LLRs that the forward recursion left in the u_addr ring
  logic [7:0][11:0]    backward_llr_holder;
  logic                backward_llr_take;
  logic [LLR_BITS-1:0] backward_llr_systematic;
  logic [LLR_BITS-1:0] backward_llr_parity;
  logic [7:0]          backward_llr_address;

  assign backward_llr_address = ring_address(backward_next_window[0], backward_next_pair);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      backward_llr_take <= 1'b0;
    end else begin
      backward_llr_take <= backward_holder_read && advance;
    end
  end

  always_ff @(posedge clk) begin
    if (backward_llr_take) begin
      backward_llr_holder <= addr_rdata[95:0];
    end
  end

  logic [7:0][11:0] backward_llr_pair;

  assign backward_llr_pair = backward_llr_take ? addr_rdata[95:0] : backward_llr_holder;

  always_ff @(posedge pipe_clk) begin
    {backward_llr_parity, backward_llr_systematic} <=
      backward_llr_pair[pair_lane(backward_at3.thread, backward_at3.offset[0])];
  end

  logic [EXT_BITS-1:0] natural_lu_backward;
  assign natural_lu_backward = EXT_BITS'($signed(backward_llr_systematic)) + backward_apriori;

  always_ff @(posedge pipe_clk) begin
    backward_lu      <= interleaved ? backward_apriori : natural_lu_backward;
    backward_lp      <= backward_llr_parity;
    backward_ls      <= backward_llr_systematic;
    backward_la      <= backward_apriori;
    backward_partner <= mode_3g ? {backward_list_entry[1:0], dummy_list_entry[10:0]}
                                : partner(backward_at4.thread, backward_at4.offset[2:0],
                                          backward_list_entry, backward_pi);
  end

  logic [7:0][METRIC_BITS-1:0] backward_init;
  logic [7:0][METRIC_BITS-1:0] backward_entry;
  logic [7:0][METRIC_BITS-1:0] backward_out;
  logic                        backward_out_valid;
  logic [7:0]                  backward_out_decisions;
  logic [METRIC_BITS-1:0]      backward_out_peak;
  logic [2:0]                  backward_out_peak_state;
  logic                        block_end_thread;

  assign block_end_thread = block_end_slice &&
                            (backward_at5.thread == (threads_all ? THREAD_BITS'(THREADS - 1) : '0));

  // Pick the start metrics of the thread in stage 5
  logic [7:0][STORED_BITS-1:0]              backward_start_dummy;
  logic [THREADS-1:0][7:0][STORED_BITS-1:0] backward_start_order;
  logic [7:0][STORED_BITS-1:0]              backward_start_edge;
  logic [63:0]                              backward_start_tail;

  assign backward_start_dummy = dummy_result[backward_at5.thread];
  assign backward_start_order = backward_edge[interleaved];
  assign backward_start_edge  = backward_start_order[backward_at5.thread];
  assign backward_start_tail  = interleaved ? tail_second : tail_first;

  always_comb begin
    for (int state = 0; state < 8; state++) begin
      if (!backward_at5.last_window) begin
        backward_init[state] = from_stored(backward_start_dummy[state]);
      end else if (block_end_thread) begin
        backward_init[state] = from_stored(backward_start_tail[8*state +: 8]);
      end else begin
        backward_init[state] = from_stored(backward_start_edge[state]);
      end
    end
  end

  tdec_acs_array #(
    .BACKWARD (1)
  ) u_backward_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (advance),
    .in_load       (backward_at5.load),
    .in_init       (backward_init),
    .in_step       (backward_at5.real_step),
    .in_lu         (backward_lu),
    .in_lp         (backward_lp),
    .entry_metrics (backward_entry),
    .tbcc_mode     (1'b0),
    .tbcc_pred0    ('0),
    .tbcc_pred1    ('0),
    .tbcc_gamma0   ('0),
    .tbcc_gamma1   ('0),
    .tbcc_offset   ('0),
    .tbcc_valid    (1'b0),
    .out_valid     (backward_out_valid),
    .out_metrics   (backward_out),
    .out_decisions (backward_out_decisions),
    .out_peak       (backward_out_peak),
    .out_peak_state (backward_out_peak_state)
  );

  logic unused_outputs;
  assign unused_outputs = (^dummy_entry) ^ dummy_out_valid ^ forward_out_valid ^ backward_out_valid ^
                          (^dummy_out_decisions) ^ (^forward_out_decisions) ^ (^backward_out_decisions) ^
                          (^dummy_out_peak) ^ (^dummy_out_peak_state) ^ (^backward_out_peak) ^
                          (^backward_out_peak_state) ^ decision_current[31];

  // Read the stack a cycle before the entry and meet the new beta at the LLR unit
  logic [7:0][STORED_BITS-1:0]     llr_alpha;
  logic [7:0][METRIC_BITS-1:0]     llr_beta;
  logic [LLR_BITS-1:0]             llr_ls;
  logic [EXT_BITS-1:0]             llr_la;
  logic [LLR_BITS-1:0]             llr_lp;
  logic [12:0]                     llr_partner;

  always_ff @(posedge pipe_clk) begin
    llr_alpha   <= stack_rdata[backward_at5.window[0]];
    llr_beta    <= backward_entry;
    llr_ls      <= backward_ls;
    llr_la      <= backward_la;
    llr_lp      <= backward_lp;
    llr_partner <= backward_partner;
  end

  logic                  llr_valid;
  logic [VALUE_BITS-1:0] llr_value;
  logic                  llr_decision;
  logic [12:0]           llr_destination;

  tdec_llr_unit #(
    .TAG_BITS (13),
    .LATENCY  (LLR_LATENCY)
  ) u_llr_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (advance),
    .in_valid       (backward_at6.real_step),
    .in_interleaved (interleaved),
    .in_alpha       (llr_alpha),
    .in_beta        (llr_beta),
    .in_ls          (llr_ls),
    .in_la          (llr_la),
    .in_lp          (llr_lp),
    .in_tag         (llr_partner),
    .out_valid      (llr_valid),
    .out_value      (llr_value),
    .out_decision   (llr_decision),
    .out_tag        (llr_destination)
  );

  logic unused_llr_valid;
  assign unused_llr_valid = llr_valid;

  // ------------------------------------------------------------------
  // Edge metrics
  // ------------------------------------------------------------------

  logic        backward_edge_take;
  logic        west_edge_pending;
  logic        west_edge_half;
  logic [63:0] west_edge;
  logic        east_half;
  logic [31:0] east_low;
  logic        hd_own_decision;
  logic        west_edge_now;

  assign backward_edge_take = backward_at9.active && (backward_at9.window == 5'd0) &&
                              (backward_at9.offset == 5'd0) && thread_mask[backward_at9.thread];

  // Stored metrics leaving the recursions at the sub-block edges
  logic [7:0][STORED_BITS-1:0] forward_out_stored;
  logic [7:0][STORED_BITS-1:0] backward_out_stored;
  logic                        forward_edge_write;
  logic                        backward_edge_write;
  logic                        east_edge_complete;

  always_comb begin
    for (int state = 0; state < 8; state++) begin
      forward_out_stored[state]  = to_stored(forward_out[state]);
      backward_out_stored[state] = to_stored(backward_out[state]);
    end
  end

  assign forward_edge_write  = forward_edge_take && advance && threads_all;
  assign backward_edge_write = backward_edge_take && advance && threads_all;

  // Send the first half of the west edge in the cycle it is found when the lane is free,
  // because at the end of a one-window half-iteration the edge would otherwise trail the
  // last message
  assign west_edge_now = backward_edge_write && (backward_at9.thread == '0) && !hd_own_decision &&
                         !west_edge_pending;
  assign east_edge_complete  = hd_out_valid[1] && hd_out_edge[1] && east_half;

  // Keep each edge set behind its own clock gate; the apply clears them all
  for (genvar order = 0; order < 2; order++) begin : g_order
    for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
      logic forward_write;
      logic backward_write;
      logic forward_clk;
      logic backward_clk;

      if (thread == 0) begin : g_west
        assign forward_write = apply || (word_edge && (interleaved == 1'(order)));
      end else begin : g_inner
        assign forward_write = apply || (forward_edge_write && (interleaved == 1'(order)) &&
                                         (forward_at9.thread == THREAD_BITS'(thread - 1)));
      end
      assign backward_write = apply || (start_q && (interleaved == 1'(order)));

      tdec_clock_gate u_forward_gate (
        .clk         (clk),
        .enable      (forward_write),
        .test_enable (scan_en),
        .gated_clk   (forward_clk)
      );

      tdec_clock_gate u_backward_gate (
        .clk         (clk),
        .enable      (backward_write),
        .test_enable (scan_en),
        .gated_clk   (backward_clk)
      );

      logic [7:0][STORED_BITS-1:0] forward_value;
      logic [7:0][STORED_BITS-1:0] backward_value;

      always_ff @(posedge forward_clk) begin
        if (apply) begin
          forward_value <= '0;
        end else if (thread == 0) begin
          forward_value <= ld_out_data[63:0];
        end else begin
          forward_value <= forward_out_stored;
        end
      end

      always_ff @(posedge backward_clk) begin
        backward_value <= apply ? '0 : backward_edge_next[thread];
      end

      assign forward_edge[order][thread]  = forward_value;
      assign backward_edge[order][thread] = backward_value;
    end
  end

  // Collect the new backward edges of this half-iteration; the last windows read those of
  // the previous iteration until the end of the half-iteration, so these wait for the next start
  for (genvar thread = 0; thread < THREADS; thread++) begin : g_next
    logic next_write;
    logic next_clk;

    if (thread == THREADS - 1) begin : g_east
      assign next_write = apply || east_edge_complete;
    end else begin : g_inner
      assign next_write = apply || (backward_edge_write && (backward_at9.thread == THREAD_BITS'(thread + 1)));
    end

    tdec_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_write),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    logic [7:0][STORED_BITS-1:0] next_value;

    always_ff @(posedge next_clk) begin
      if (apply) begin
        next_value <= '0;
      end else if (thread == THREADS - 1) begin
        next_value <= {hd_out_data[63:32], east_low};
      end else begin
        next_value <= backward_out_stored;
      end
    end

    assign backward_edge_next[thread] = next_value;
  end

  // Send the last thread's forward edge east and thread 0's backward edge west
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      east_edge_pending <= 1'b0;
      east_edge         <= '0;
      west_edge_pending <= 1'b0;
      west_edge_half    <= 1'b0;
      west_edge         <= '0;
      east_half         <= 1'b0;
      east_low          <= '0;
    end else if (apply) begin
      east_edge_pending <= 1'b0;
      west_edge_pending <= 1'b0;
      east_half         <= 1'b0;
    end else begin
      if (start_q) begin
        east_half <= 1'b0;
      end

      if (forward_edge_write && (forward_at9.thread == THREAD_BITS'(THREADS - 1))) begin
        east_edge_pending <= 1'b1;
        east_edge         <= forward_out_stored;
      end else if (east_edge_pending && !ld_in_valid) begin
        east_edge_pending <= 1'b0;
      end

      if (backward_edge_write && (backward_at9.thread == '0)) begin
        west_edge_pending <= 1'b1;
        west_edge_half    <= west_edge_now;
        west_edge         <= backward_out_stored;
      end else if (west_edge_pending && !hd_own_decision) begin
        west_edge_half <= !west_edge_half;
        if (west_edge_half) begin
          west_edge_pending <= 1'b0;
        end
      end

      // Take the east neighbour's edge halves for the last thread
      if (hd_out_valid[1] && hd_out_edge[1]) begin
        east_half <= !east_half;
        if (!east_half) begin
          east_low <= hd_out_data[63:32];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Hard-decision station
  // ------------------------------------------------------------------

  logic [THREADS-1:0][31:0] decision_word;
  logic [31:0]              decision_shifted;

  // Steps leave in descending order, so each new decision enters at bit 0
  assign decision_current = decision_word[backward_at_out.thread];
  assign decision_shifted = {decision_current[30:0], backward_at_out.real_step && llr_decision};
  assign hd_own_decision  = backward_at_out.active && (backward_at_out.offset == 5'd0) &&
                            !interleaved && advance;

  always_ff @(posedge pipe_clk) begin
    if (backward_at_out.active) begin
      decision_word[backward_at_out.thread] <= decision_shifted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hd_out_valid <= '0;
      hd_out_edge  <= '0;
      hd_out_data  <= '0;
    end else begin
      hd_out_valid[3:1]  <= hd_in_valid;
      hd_out_edge[3:1]   <= hd_in_edge;
      hd_out_data[127:32] <= hd_in_data;
      hd_out_valid[0]    <= hd_own_decision || west_edge_pending || west_edge_now || tbcc_word_valid;
      hd_out_edge[0]     <= !hd_own_decision && (west_edge_pending || west_edge_now) && !tbcc_word_valid;
      if (tbcc_word_valid) begin
        hd_out_data[31:0] <= tbcc_word;
      end else if (hd_own_decision) begin
        hd_out_data[31:0] <= decision_shifted;
      end else if (west_edge_now) begin
        hd_out_data[31:0] <= backward_out_stored[3:0];
      end else if (west_edge_pending) begin
        hd_out_data[31:0] <= west_edge_half ? west_edge[63:32] : west_edge[31:0];
      end
    end
  end

  // ------------------------------------------------------------------
  // Exchange output with a one-entry skid, because the ready is registered
  // before it stalls the pipeline
  // ------------------------------------------------------------------

  logic        message_push;
  logic [19:0] message;
  logic        skid_valid;
  logic [19:0] skid_data;
  logic        message_pop;

  assign message_push = advance && backward_at_out.real_step;
  assign message      = {llr_destination, llr_value};
  assign message_pop  = xo_valid && xo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xo_valid   <= 1'b0;
      xo_data    <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
    end else if (abort_step) begin
      xo_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!xo_valid || message_pop) begin
      if (skid_valid) begin
        xo_valid   <= 1'b1;
        xo_data    <= skid_data;
        skid_valid <= message_push;
        skid_data  <= message;
      end else begin
        xo_valid <= message_push;
        xo_data  <= message;
      end
    end else if (message_push) begin
      skid_valid <= 1'b1;
      skid_data  <= message;
    end
  end

  // ------------------------------------------------------------------
  // Busy and late
  // ------------------------------------------------------------------

  // Lower the busy in the cycle that the last message of a half-iteration sits in the xo
  // register, so that the drain count starts as that message leaves. The second half of the
  // west edge does not hold it, because no decision word follows that message, so the edge
  // leaves by then and reaches the neighbour before any start.
  logic                   work_ahead;
  logic [OUT_STAGE-1:1]   backward_valid_line;

  for (genvar stage = 1; stage < OUT_STAGE; stage++) begin : g_valid_line
    // verilator lint_off UNUSEDSIGNAL
    schedule_t element;
    // verilator lint_on UNUSEDSIGNAL

    assign element                    = backward_stage[stage];
    assign backward_valid_line[stage] = element.valid;
  end

  always_comb begin
    work_ahead = start_q || start_waiting || (start_line != '0) || dummy_running || forward_running ||
                 backward_running || skid_valid || east_edge_pending || (west_edge_pending && !west_edge_half) ||
                 tbcc_start || tbcc_busy;
    if (backward_valid_line[OUT_STAGE-1:1] != '0) begin
      work_ahead = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_busy <= 1'b0;
      ctl_late <= 1'b0;
    end else begin
      ctl_busy <= work_ahead || (backward_at_out.valid && !advance) ||
                  (message_push && xo_valid && !message_pop);
      ctl_late <= arrival_late;
    end
  end

  // ------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------

  // u_chan: load writes and ENTRY read-modify-write first, then 3G slice fields, then fetches
  logic         chan_load;
  logic         chan_entry_write;
  logic         chan_en;
  logic         chan_we;
  logic [7:0]   chan_addr;
  logic [127:0] chan_wdata;
  logic         field_serve;
  logic [7:0]   field_address;

  assign chan_load        = word_chan || (word_entry && (ld_out_data[1:0] == 2'd2));
  assign chan_entry_write = entry_pending && entry_in_chan;
  assign field_serve      = mode_3g && backward_list_request && !chan_load && !chan_entry_write;
  assign field_address    = (interleaved ? FIELD_INTERLEAVED_BASE : FIELD_NATURAL_BASE) +
                            {3'd0, backward_list_word[7:3]};
  assign chan_busy        = chan_load || chan_entry_write || field_serve;
  assign chan_en          = chan_busy || fetch_enable || tbcc_chan_read;
  assign chan_we          = word_chan || chan_entry_write;

  always_comb begin
    if (chan_entry_write) begin
      chan_addr = entry_address;
    end else if (chan_load) begin
      chan_addr = ld_out_addr;
    end else if (field_serve) begin
      chan_addr = field_address;
    end else if (mode_tbcc) begin
      chan_addr = tbcc_chan_address;
    end else begin
      chan_addr = fetch_address;
    end
  end

  assign chan_wdata       = chan_entry_write ? ((chan_rdata & ~entry_mask) | (entry_value & entry_mask)) : ld_out_data;

  // Checked out of reset only: until reset a gate-level run's registers hold random values
  always_ff @(posedge clk) if (rst_n) begin
    assert (!(chan_load && chan_entry_write)) else $error("u_chan asked for two accesses in one cycle");
    assert (!(tbcc_chan_read && (chan_load || chan_entry_write))) else $error("u_chan load during a TBCC read");
  end

  tdec_sram_256x128 u_chan (
    .clk   (clk),
    .en    (chan_en),
    .we    (chan_we),
    .addr  (chan_addr),
    .wdata (chan_wdata),
    .rdata (chan_rdata)
  );

  // u_addr: the channel LLR ring on its fixed cycles, list words in the cycles left, and
  // list loading between blocks
  logic         addr_load;
  logic         addr_entry_write;
  logic         addr_en;
  logic         addr_we;
  logic [7:0]   addr_addr;
  logic [127:0] addr_wdata;
  logic         ring_write;
  logic         ring_read;
  logic         list_free;
  logic         backward_addr_serve;

  assign addr_load            = word_addr || (word_entry && (ld_out_data[1:0] != 2'd2));
  assign addr_entry_write     = entry_pending && !entry_in_chan;
  assign ring_write           = forward_llr_store && advance;
  assign ring_read            = backward_holder_read && advance;
  assign list_free            = !(addr_load || addr_entry_write || ring_write || ring_read);
  assign dummy_list_serve     = list_free && dummy_list_request &&
                                (mode_3g || !backward_list_request || (dummy_list_age >= backward_list_age));
  assign backward_addr_serve  = list_free && backward_list_request && !dummy_list_serve && !mode_3g;
  assign addr_en              = !list_free || dummy_list_serve || backward_addr_serve;
  assign backward_list_serve  = backward_addr_serve || field_serve;
  assign addr_we              = word_addr || addr_entry_write || ring_write;

  always_comb begin
    if (addr_entry_write) begin
      addr_addr = entry_address;
    end else if (addr_load) begin
      addr_addr = ld_out_addr;
    end else if (dummy_list_serve) begin
      addr_addr = (mode_3g && interleaved) ? ELEVEN_INTERLEAVED_BASE + dummy_list_word : dummy_list_word;
    end else if (ring_write) begin
      addr_addr = forward_llr_store_address;
    end else if (ring_read) begin
      addr_addr = backward_llr_address;
    end else begin
      addr_addr = backward_list_word;
    end
  end

  always_comb begin
    if (addr_entry_write) begin
      addr_wdata = (addr_rdata & ~entry_mask) | (entry_value & entry_mask);
    end else if (ring_write) begin
      addr_wdata = {32'd0, forward_llr_pack};
    end else begin
      addr_wdata = ld_out_data;
    end
  end

  // Checked out of reset only: until reset a gate-level run's registers hold random values
  always_ff @(posedge clk) if (rst_n) begin
    assert ($countones({addr_load, addr_entry_write, ring_write, ring_read}) <= 1)
      else $error("u_addr asked for two accesses in one cycle");
  end

  tdec_sram_256x128 u_addr (
    .clk   (clk),
    .en    (addr_en),
    .we    (addr_we),
    .addr  (addr_addr),
    .wdata (addr_wdata),
    .rdata (addr_rdata)
  );

  // u_ext0 and u_ext1: the read bank serves the dummy, the staging bank the
  // staging ring, and arrival words take any cycle that is left
  logic [1:0]       bank_scheduled;
  logic [1:0]       bank_en;
  logic [1:0]       bank_we;
  logic [1:0][7:0]  bank_addr;
  logic [1:0][63:0] bank_wdata;
  logic             dummy_bank_read;
  logic             forward_bank_read;
  logic             backward_bank_read;
  logic             dummy_bank_write;
  logic             copy_bank_write;
  logic [7:0]       dummy_bank_word;

  assign dummy_bank_read    = (dummy_read && advance) || dummy_read_3g;
  assign dummy_bank_word    = mode_3g ? dummy_own_word : dummy_read_word;
  assign forward_bank_read  = forward_holder_read && advance;
  assign backward_bank_read = backward_holder_read && advance;
  assign dummy_bank_write   = dummy_store && advance;
  assign copy_bank_write    = copy_store && advance;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic is_read_bank;
      logic is_staging_bank;
      is_read_bank    = (1'(bank) == read_bank);
      is_staging_bank = (1'(bank) == staging_bank);
      bank_scheduled[bank] = (is_read_bank && dummy_bank_read) ||
                             (is_staging_bank && (forward_bank_read || backward_bank_read ||
                                                  dummy_bank_write || copy_bank_write));
      bank_en[bank]    = bank_scheduled[bank] || (arrival_request && (arrival_bank == 1'(bank)));
      bank_we[bank]    = 1'b0;
      bank_addr[bank]  = arrival_address;
      bank_wdata[bank] = arrival_data;
      if (is_read_bank && dummy_bank_read) begin
        bank_addr[bank] = dummy_bank_word;
      end else if (is_staging_bank && forward_bank_read) begin
        bank_addr[bank] = forward_holder_address;
      end else if (is_staging_bank && backward_bank_read) begin
        bank_addr[bank] = backward_holder_address;
      end else if (is_staging_bank && dummy_bank_write) begin
        bank_we[bank]    = 1'b1;
        bank_addr[bank]  = dummy_store_address;
        bank_wdata[bank] = dummy_pack;
      end else if (is_staging_bank && copy_bank_write) begin
        bank_we[bank]    = 1'b1;
        bank_addr[bank]  = copy_store_address;
        bank_wdata[bank] = copy_pack;
      end else begin
        bank_we[bank] = arrival_write;
      end
    end
  end

  assign arrival_grant = arrival_request && !bank_scheduled[arrival_bank];

  // In 3G every arrival is read and written back in the two cycles after it, so the
  // write bank must never be busy then
  // Checked out of reset only: until reset a gate-level run's registers hold random values
  always_ff @(posedge clk) if (rst_n) begin
    assert (!(mode_3g && arrival_request && !arrival_grant)) else $error("3G arrival blocked");
    assert ($countones({dummy_bank_read && (read_bank == 1'b0),
                        (staging_bank == 1'b0) && forward_bank_read,
                        (staging_bank == 1'b0) && backward_bank_read,
                        (staging_bank == 1'b0) && dummy_bank_write,
                        (staging_bank == 1'b0) && copy_bank_write}) <= 1)
      else $error("u_ext0 asked for two accesses in one cycle");
    assert ($countones({dummy_bank_read && (read_bank == 1'b1),
                        (staging_bank == 1'b1) && forward_bank_read,
                        (staging_bank == 1'b1) && backward_bank_read,
                        (staging_bank == 1'b1) && dummy_bank_write,
                        (staging_bank == 1'b1) && copy_bank_write}) <= 1)
      else $error("u_ext1 asked for two accesses in one cycle");
  end

  tdec_sram_256x64 u_ext0 (
    .clk   (clk),
    .en    (bank_en[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (ext_rdata[0])
  );

  tdec_sram_256x64 u_ext1 (
    .clk   (clk),
    .en    (bank_en[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (ext_rdata[1])
  );

  // u_stk0 and u_stk1: the forward writes window n while the real backward
  // reads window n - 1 from the other bank
  logic [1:0]      stack_en;
  logic [1:0]      stack_we;
  logic [1:0][6:0] stack_addr;
  logic [1:0][63:0] stack_wdata;
  logic            stack_push;
  logic            stack_pop;

  assign stack_push = forward_at8.active && advance;
  assign stack_pop  = backward_at4.active && advance;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic push_here;
      logic pop_here;
      push_here       = stack_push && (forward_at8.window[0] == 1'(bank));
      pop_here        = stack_pop && (backward_at4.window[0] == 1'(bank));
      stack_en[bank]  = push_here || pop_here;
      stack_we[bank]  = push_here;
      stack_addr[bank] = push_here ? {2'(forward_at8.thread), forward_at8.offset}
                                   : {2'(backward_at4.thread), backward_at4.offset};
      stack_wdata[bank] = stack_line[2];
      if (mode_tbcc) begin
        stack_en[bank]    = tbcc_stack_en && (tbcc_stack_bank == 1'(bank));
        stack_we[bank]    = tbcc_stack_we;
        stack_addr[bank]  = tbcc_stack_address;
        stack_wdata[bank] = tbcc_stack_wdata;
      end
    end
  end

  // Checked out of reset only: until reset a gate-level run's registers hold random values
  always_ff @(posedge clk) if (rst_n) begin
    assert (!(stack_push && stack_pop && (forward_at8.window[0] == backward_at4.window[0])))
      else $error("u_stk asked for two accesses in one cycle");
  end

  tdec_sram_128x64 u_stk0 (
    .clk   (clk),
    .en    (stack_en[0]),
    .we    (stack_we[0]),
    .addr  (stack_addr[0]),
    .wdata (stack_wdata[0]),
    .rdata (stack_rdata[0])
  );

  tdec_sram_128x64 u_stk1 (
    .clk   (clk),
    .en    (stack_en[1]),
    .we    (stack_we[1]),
    .addr  (stack_addr[1]),
    .wdata (stack_wdata[1]),
    .rdata (stack_rdata[1])
  );

  // A step must never be read before its channel word has landed
  // Checked out of reset only: until reset a gate-level run's registers hold random values
  always_ff @(posedge clk) if (rst_n) begin
    assert (!(llr_missing && advance)) else $error("channel LLR word late");
  end

endmodule
