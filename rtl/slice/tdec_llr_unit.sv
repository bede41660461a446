// LLR and extrinsic unit

module tdec_llr_unit
  import tdec_pkg::*;
#(
  parameter int TAG_BITS = 16,
  parameter int LATENCY  = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        enable,

  input  logic                        in_valid,
  input  logic                        in_interleaved,
  input  logic [7:0][STORED_BITS-1:0] in_alpha,
  input  logic [7:0][METRIC_BITS-1:0] in_beta,
  input  logic [LLR_BITS-1:0]         in_ls,
  input  logic [EXT_BITS-1:0]         in_la,
  input  logic [LLR_BITS-1:0]         in_lp,
  input  logic [TAG_BITS-1:0]         in_tag,

  output logic                        out_valid,
  output logic [VALUE_BITS-1:0]       out_value,
  output logic                        out_decision,
  output logic [TAG_BITS-1:0]         out_tag
);

  localparam int SUM_BITS     = METRIC_BITS + 1;
  localparam int RAW_BITS     = SUM_BITS + 1;
  localparam int SCALED_BITS  = RAW_BITS + 2;
  localparam int DECIDE_BITS  = RAW_BITS + 1;

  localparam logic signed [SCALED_BITS-3:0] VALUE_MIN = -(2 ** (VALUE_BITS - 1));
  localparam logic signed [SCALED_BITS-3:0] VALUE_MAX = 2 ** (VALUE_BITS - 1) - 1;

  // Refuse a parent that assumes another latency
  if (LATENCY != 4) begin : g_latency_check
    $error("tdec_llr_unit has a latency of 4 cycles");
  end

  // Turbo encoder state 4 r1 + 2 r2 + r3
  function automatic int next_state(int state, int bit_u);
    int feedback;
    feedback = bit_u ^ ((state >> 1) & 1) ^ (state & 1);
    return 4 * feedback + ((state >> 1) & 3);
  endfunction

  function automatic int parity(int state, int bit_u);
    int feedback;
    feedback = bit_u ^ ((state >> 1) & 1) ^ (state & 1);
    return feedback ^ ((state >> 2) & 1) ^ (state & 1);
  endfunction

  function automatic logic signed [SUM_BITS-1:0] larger(logic signed [SUM_BITS-1:0] first,
                                                        logic signed [SUM_BITS-1:0] second);
    return second > first ? second : first;
  endfunction

  // Add the parity term to every backward metric
  logic signed [SUM_BITS-1:0] beta_plain  [8];
  logic signed [SUM_BITS-1:0] beta_parity [8];

  for (genvar state = 0; state < 8; state++) begin : g_beta
    assign beta_plain[state]  = SUM_BITS'($signed(in_beta[state]));
    assign beta_parity[state] = beta_plain[state] + SUM_BITS'($signed(in_lp));
  end

  // Sum each branch, grouped by input bit
  logic signed [SUM_BITS-1:0] branch_sum [2][8];

  for (genvar bit_u = 0; bit_u < 2; bit_u++) begin : g_input
    for (genvar state = 0; state < 8; state++) begin : g_branch
      localparam int TARGET = next_state(state, bit_u);

      if (parity(state, bit_u) == 1) begin : g_parity
        assign branch_sum[bit_u][state] = beta_parity[TARGET] - SUM_BITS'(in_alpha[state]);
      end else begin : g_plain
        assign branch_sum[bit_u][state] = beta_plain[TARGET] - SUM_BITS'(in_alpha[state]);
      end
    end
  end

  // Register the first level of both maxima
  logic [1:0][3:0][SUM_BITS-1:0] pair_max;
  logic [LLR_BITS-1:0]           branch_ls;
  logic [EXT_BITS-1:0]           branch_la;
  logic                          branch_interleaved;
  logic [TAG_BITS-1:0]           branch_tag;
  logic                          branch_valid;

  for (genvar bit_u = 0; bit_u < 2; bit_u++) begin : g_pair_input
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      always_ff @(posedge clk) begin
        if (enable) begin
          pair_max[bit_u][pair] <= larger(branch_sum[bit_u][2*pair], branch_sum[bit_u][2*pair+1]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      branch_ls          <= in_ls;
      branch_la          <= in_la;
      branch_interleaved <= in_interleaved;
      branch_tag         <= in_tag;
    end
  end

  // Finish both maxima
  logic signed [SUM_BITS-1:0] best_next [2];

  for (genvar bit_u = 0; bit_u < 2; bit_u++) begin : g_max
    assign best_next[bit_u] = larger(larger(pair_max[bit_u][0], pair_max[bit_u][1]),
                                     larger(pair_max[bit_u][2], pair_max[bit_u][3]));
  end

  logic [1:0][SUM_BITS-1:0] best_max;
  logic [LLR_BITS-1:0]      best_ls;
  logic [EXT_BITS-1:0]      best_la;
  logic                     best_interleaved;
  logic [TAG_BITS-1:0]      best_tag;
  logic                     best_valid;

  always_ff @(posedge clk) begin
    if (enable) begin
      best_max[0]      <= best_next[0];
      best_max[1]      <= best_next[1];
      best_ls          <= branch_ls;
      best_la          <= branch_la;
      best_interleaved <= branch_interleaved;
      best_tag         <= branch_tag;
    end
  end

  // Take the raw extrinsic value
  logic signed [RAW_BITS-1:0] raw_next;

  assign raw_next = RAW_BITS'($signed(best_max[1])) - RAW_BITS'($signed(best_max[0]));

  logic signed [RAW_BITS-1:0] raw_extrinsic;
  logic [LLR_BITS-1:0]        raw_ls;
  logic [EXT_BITS-1:0]        raw_la;
  logic                       raw_interleaved;
  logic [TAG_BITS-1:0]        raw_tag;
  logic                       raw_valid;

  always_ff @(posedge clk) begin
    if (enable) begin
      raw_extrinsic   <= raw_next;
      raw_ls          <= best_ls;
      raw_la          <= best_la;
      raw_interleaved <= best_interleaved;
      raw_tag         <= best_tag;
    end
  end

  // Scale by 3/4 and add the systematic LLR in the natural order
  logic signed [SCALED_BITS-1:0] systematic_term;
  logic signed [SCALED_BITS-1:0] scaled_sum;
  logic signed [SCALED_BITS-3:0] scaled_value;
  logic [VALUE_BITS-1:0]         value_next;

  assign systematic_term = raw_interleaved ? '0 : SCALED_BITS'($signed(raw_ls)) <<< 2;
  assign scaled_sum      = SCALED_BITS'(raw_extrinsic) + (SCALED_BITS'(raw_extrinsic) <<< 1) + systematic_term;
  assign scaled_value    = scaled_sum[SCALED_BITS-1:2];

  logic [1:0] unused_fraction;
  assign unused_fraction = scaled_sum[1:0];

  always_comb begin
    if (scaled_value < VALUE_MIN) begin
      value_next = VALUE_MIN[VALUE_BITS-1:0];
    end else if (scaled_value > VALUE_MAX) begin
      value_next = VALUE_MAX[VALUE_BITS-1:0];
    end else begin
      value_next = scaled_value[VALUE_BITS-1:0];
    end
  end

  // Decide the natural-order bit
  logic signed [DECIDE_BITS-1:0] decision_sum;
  logic                          decision_next;

  assign decision_sum  = DECIDE_BITS'(raw_extrinsic) + DECIDE_BITS'($signed(raw_ls)) + DECIDE_BITS'($signed(raw_la));
  assign decision_next = !raw_interleaved && decision_sum > 0;

  always_ff @(posedge clk) begin
    if (enable) begin
      out_value    <= value_next;
      out_decision <= decision_next;
      out_tag      <= raw_tag;
    end
  end

  // Track valid entries through the four stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      best_valid   <= 1'b0;
      raw_valid    <= 1'b0;
      out_valid    <= 1'b0;
    end else if (enable) begin
      branch_valid <= in_valid;
      best_valid   <= branch_valid;
      raw_valid    <= best_valid;
      out_valid    <= raw_valid;
    end
  end

endmodule
