// Block configuration of a slice

module tdec_slice_config
  import tdec_pkg::*;
  import tdec_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 slice_id,

  input  logic                       cfg_valid,
  input  logic [34:0]                cfg_data,
  input  logic                       tail_valid,
  input  logic [127:0]               tail_data,
  input  logic                       apply,

  output logic [1:0]                 code,
  output logic [1:0]                 pending_code,
  output logic                       pending_tbcc,
  output logic                       single,
  output logic [8:0]                 length,
  output logic [8:0]                 size,
  output logic [4:0]                 windows,
  output logic [THREADS-1:0][4:0]    thread_windows,
  output logic [THREADS-1:0][5:0]    thread_last,
  output logic [THREADS-1:0]         thread_mask,
  output logic                       threads_all,
  output logic                       block_start_slice,
  output logic                       block_end_slice,

  output qpp_value_t                 qpp_top,
  output qpp_value_t                 qpp_top_step,
  output qpp_value_t                 qpp_top_gap,
  output qpp_value_t                 qpp_step_increment,
  output qpp_value_t                 qpp_gap_window,
  output qpp_value_t                 qpp_gap_step,
  output logic [THREADS-1:0][3:0]    thread_digit,
  output logic [THREADS-1:0][2:0]    thread_slope,

  output logic [THREADS-1:0][10:0]   offset_linear,
  output chan_position_t [THREADS-1:0] offset_a,
  output chan_position_t [THREADS-1:0] offset_b,
  output chan_position_t [THREADS-1:0] offset_list,

  output logic [63:0]                tail_first,
  output logic [63:0]                tail_second
);

  localparam int HORNER_BITS = 22;
  localparam int CONSTANTS   = 6;

  // Pending fields
  logic [1:0]  next_code;
  logic [8:0]  next_f1;
  logic [9:0]  next_f2;
  logic        next_single;
  logic [8:0]  next_length;
  logic [8:0]  next_k;
  logic [127:0] next_tail;

  logic [3:0]  horner_count;
  logic [2:0]  horner_index;
  logic        horner_busy;

  logic [CONSTANTS-1:0][HORNER_BITS-1:0] horner_source;
  qpp_value_t                            horner_value;
  qpp_value_t                            horner_next;
  qpp_value_t [CONSTANTS-1:0]            horner_result;

  // Capture the words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_code   <= '0;
      next_f1     <= '0;
      next_f2     <= '0;
      next_single <= 1'b1;
      next_length <= '0;
      next_k      <= '0;
      next_tail   <= '0;
    end else begin
      if (cfg_valid) begin
        next_code   <= cfg_data[1:0];
        next_f1     <= cfg_data[23:15];
        next_f2     <= cfg_data[33:24];
        next_single <= cfg_data[34];
        next_length <= cfg_data[34] ? cfg_data[10:2] : cfg_data[14:6];
        next_k      <= cfg_data[10:2];
      end
      if (tail_valid) begin
        next_tail <= tail_data;
      end
    end
  end

  assign pending_code = next_code;
  assign pending_tbcc = (next_code == CODE_TBCC);

  // Form the binary sources of the QPP constants
  assign horner_source[0] = HORNER_BITS'(31 * next_f1) + HORNER_BITS'(961 * next_f2);
  assign horner_source[1] = HORNER_BITS'(32 * next_f1) + HORNER_BITS'(3008 * next_f2);
  assign horner_source[2] = HORNER_BITS'(next_f1) + HORNER_BITS'(61 * next_f2);
  assign horner_source[3] = HORNER_BITS'(2048 * next_f2);
  assign horner_source[4] = HORNER_BITS'(64 * next_f2);
  assign horner_source[5] = HORNER_BITS'(2 * next_f2);

  // Reduce the constants modulo K into (sub-block, step) digits one after another, two bits
  // a cycle, which takes 66 cycles; the interleaved half-iteration needs them first
  function automatic qpp_value_t qpp_double(qpp_value_t value, logic bit_in);
    qpp_value_t doubled;
    logic [9:0] step_sum;
    logic       carry;
    step_sum = {value.step, bit_in};
    carry    = step_sum >= {1'b0, next_length};
    if (carry) begin
      step_sum = step_sum - {1'b0, next_length};
    end
    doubled.step  = step_sum[8:0];
    doubled.block = next_single ? 4'd0 : {value.block[2:0], carry};
    return doubled;
  endfunction

  // Pick the two source bits of this cycle
  logic [HORNER_BITS-1:0] horner_word;
  logic                   horner_high;
  logic                   horner_low;

  always_comb begin
    horner_word = horner_source[0];
    for (int index = 1; index < CONSTANTS; index++) begin
      if (horner_index == 3'(index)) begin
        horner_word = horner_source[index];
      end
    end
  end

  assign horner_high = horner_word[{horner_count, 1'b1}];
  assign horner_low  = horner_word[{horner_count, 1'b0}];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horner_busy  <= 1'b0;
      horner_count <= '0;
      horner_index <= '0;
      horner_value <= '0;
    end else if (cfg_valid) begin
      horner_busy  <= 1'b1;
      horner_count <= 4'(HORNER_BITS / 2 - 1);
      horner_index <= '0;
      horner_value <= '0;
    end else if (horner_busy) begin
      horner_value <= horner_next;
      horner_count <= horner_count - 4'd1;
      if (horner_count == 4'd0) begin
        horner_value <= '0;
        horner_count <= 4'(HORNER_BITS / 2 - 1);
        horner_index <= horner_index + 3'd1;
        if (horner_index == 3'(CONSTANTS - 1)) begin
          horner_busy <= 1'b0;
        end
      end
    end
  end

  // Keep each finished constant
  assign horner_next = qpp_double(qpp_double(horner_value, horner_high), horner_low);

  for (genvar index = 0; index < CONSTANTS; index++) begin : g_result
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        horner_result[index] <= '0;
      end else if (horner_busy && (horner_count == 4'd0) && (horner_index == 3'(index))) begin
        horner_result[index] <= horner_next;
      end
    end
  end

  // Derive the per-thread values of the pending block
  logic [THREADS-1:0]       derived_mask;
  logic [THREADS-1:0][3:0]  derived_digit;
  logic [THREADS-1:0][2:0]  derived_slope;
  logic [THREADS-1:0][10:0] derived_linear;
  logic [THREADS-1:0][4:0]  derived_windows;
  logic [THREADS-1:0][5:0]  derived_last;
  logic [4:0]               derived_most;
  chan_position_t [THREADS-1:0] derived_a;
  chan_position_t [THREADS-1:0] derived_b;
  chan_position_t [THREADS-1:0] derived_list;

  // Split the sub-block length into words and lanes of ten, eleven and 21 steps; the
  // reciprocals are exact below 512
  logic [19:0]    tens_product;
  logic [19:0]    elevens_product;
  logic [19:0]    twenties_product;
  chan_position_t length_a;
  chan_position_t length_list;
  chan_position_t length_b;

  assign tens_product     = 20'(next_length) * 20'd205;
  assign elevens_product  = 20'(next_length) * 20'd745;
  assign twenties_product = 20'(next_length) * 20'd781;
  assign length_a.word    = 8'(tens_product >> 11);
  assign length_a.lane    = 5'(next_length - 9'(10 * length_a.word));
  assign length_list.word = 8'(elevens_product >> 13);
  assign length_list.lane = 5'(next_length - 9'(11 * length_list.word));
  assign length_b.word    = 8'(twenties_product >> 14);
  assign length_b.lane    = 5'(next_length - 9'(21 * length_b.word));

  // A 3G block of 512 bits or more leaves K mod 16 spare steps, so sub-block b is one step
  // longer than K / 16 where floor((b+1) r / 16) passes an integer (r = K mod 16)
  logic [3:0]           remainder;
  logic [THREADS:0][3:0] share;
  logic [THREADS-1:0]   extra;

  assign remainder = next_single ? 4'd0 : next_k[3:0];

  always_comb begin
    for (int thread = 0; thread <= THREADS; thread++) begin
      logic [4:0] block;
      logic [7:0] product;
      block         = {slice_id, 2'd0} + 5'(thread);
      product       = 8'(block) * 8'(remainder);
      share[thread] = 4'(product >> 4);
    end
    for (int thread = 0; thread < THREADS; thread++) begin
      extra[thread] = (share[thread+1] != share[thread]);
    end
  end

  always_comb begin
    derived_most = '0;
    for (int thread = 0; thread < THREADS; thread++) begin
      logic [3:0]  block;
      logic [3:0]  square;
      logic [9:0]  steps;
      block  = {slice_id, 2'(thread)};
      square = block * block;
      steps  = {1'b0, next_length} + {9'd0, extra[thread]};
      derived_mask[thread]    = next_single ? (slice_id == 2'd0 && thread == 0) : 1'b1;
      derived_digit[thread]   = 4'(next_f1[3:0] * block) + 4'(next_f2[3:0] * square * next_length[3:0]);
      derived_slope[thread]   = 3'(next_f2[2:0] * block[2:0]);
      derived_windows[thread] = derived_mask[thread] ? 5'((steps + 10'd31) >> 5) : 5'd0;
      derived_last[thread]    = {steps[4:0] == 5'd0, steps[4:0]};
      if (derived_windows[thread] > derived_most) begin
        derived_most = derived_windows[thread];
      end
      if (thread == 0) begin
        derived_linear[thread] = '0;
        derived_a[thread]      = '0;
        derived_b[thread]      = '0;
        derived_list[thread]   = '0;
      end else begin
        derived_linear[thread] = derived_linear[thread-1] + {2'd0, next_length} + {10'd0, extra[thread-1]};
        derived_a[thread]      = chan_add(derived_a[thread-1], length_a.word,
                                          length_a.lane + {4'd0, extra[thread-1]}, 5'd10);
        derived_b[thread]      = chan_add(derived_b[thread-1], length_b.word,
                                          length_b.lane + {4'd0, extra[thread-1]}, 5'd21);
        derived_list[thread]   = chan_add(derived_list[thread-1], length_list.word,
                                          length_list.lane + {4'd0, extra[thread-1]}, 5'd11);
      end
    end
  end

  // Take the pending block at the first start. The QPP constants may still be in reduction when a short block starts at once; they are first needed by the
  // interleaved half-iteration, so they follow as soon as the reduction ends.
  logic late_apply;
  logic take_reduced;

  assign take_reduced = (apply || late_apply) && !horner_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_apply <= 1'b0;
    end else if (apply && horner_busy) begin
      late_apply <= 1'b1;
    end else if (!horner_busy) begin
      late_apply <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code               <= '0;
      single             <= 1'b1;
      length             <= '0;
      size               <= '0;
      windows            <= '0;
      thread_windows     <= '0;
      thread_last        <= '0;
      thread_mask        <= '0;
      threads_all        <= 1'b0;
      block_start_slice  <= 1'b0;
      block_end_slice    <= 1'b0;
      thread_digit       <= '0;
      thread_slope       <= '0;
      offset_linear      <= '0;
      offset_a           <= '0;
      offset_b           <= '0;
      offset_list        <= '0;
      tail_first         <= '0;
      tail_second        <= '0;
    end else if (apply) begin
      code               <= next_code;
      single             <= next_single;
      length             <= next_length;
      size               <= next_k;
      windows            <= derived_most;
      thread_windows     <= derived_windows;
      thread_last        <= derived_last;
      thread_mask        <= derived_mask;
      threads_all        <= !next_single;
      block_start_slice  <= (slice_id == 2'd0);
      block_end_slice    <= next_single ? (slice_id == 2'd0) : (slice_id == 2'(SLICES - 1));
      thread_digit       <= derived_digit;
      thread_slope       <= derived_slope;
      offset_linear      <= derived_linear;
      offset_a           <= derived_a;
      offset_b           <= derived_b;
      offset_list        <= derived_list;
      tail_first         <= next_tail[63:0];
      tail_second        <= next_tail[127:64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qpp_top            <= '0;
      qpp_top_step       <= '0;
      qpp_top_gap        <= '0;
      qpp_step_increment <= '0;
      qpp_gap_window     <= '0;
      qpp_gap_step       <= '0;
    end else if (take_reduced) begin
      qpp_top            <= horner_result[0];
      qpp_top_step       <= horner_result[1];
      qpp_top_gap        <= horner_result[2];
      qpp_step_increment <= horner_result[3];
      qpp_gap_window     <= horner_result[4];
      qpp_gap_step       <= horner_result[5];
    end
  end

endmodule
