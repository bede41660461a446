// Add-compare-select array

module tdec_acs_array
  import tdec_pkg::*;
#(
  parameter bit BACKWARD = 0,
  parameter int STAGES   = THREADS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        enable,

  input  logic                        in_load,
  input  logic [7:0][METRIC_BITS-1:0] in_init,
  input  logic                        in_step,
  input  logic [EXT_BITS-1:0]         in_lu,
  input  logic [LLR_BITS-1:0]         in_lp,
  output logic [7:0][METRIC_BITS-1:0] entry_metrics,

  input  logic                        tbcc_mode,
  input  logic [7:0][METRIC_BITS-1:0] tbcc_pred0,
  input  logic [7:0][METRIC_BITS-1:0] tbcc_pred1,
  input  logic [7:0][EXT_BITS-1:0]    tbcc_gamma0,
  input  logic [7:0][EXT_BITS-1:0]    tbcc_gamma1,
  input  logic [METRIC_BITS-1:0]      tbcc_offset,
  input  logic                        tbcc_valid,

  output logic                        out_valid,
  output logic [7:0][METRIC_BITS-1:0] out_metrics,
  output logic [7:0]                  out_decisions,
  output logic [METRIC_BITS-1:0]      out_peak,
  output logic [2:0]                  out_peak_state
);

  localparam int SUM_BITS   = METRIC_BITS + 1;
  localparam int GAMMA_BITS = EXT_BITS + 1;
  localparam int DIFF_BITS  = METRIC_BITS + 2;
  localparam int LAST       = STAGES - 2;

  localparam logic signed [DIFF_BITS-1:0] METRIC_MIN = -(2 ** (METRIC_BITS - 1));
  localparam logic signed [DIFF_BITS-1:0] METRIC_MAX = 2 ** (METRIC_BITS - 1) - 1;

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

  function automatic int prev_state(int target, int bit_u);
    int found;
    found = 0;
    for (int state = 0; state < 8; state++) begin
      if (next_state(state, bit_u) == target) begin
        found = state;
      end
    end
    return found;
  endfunction

  logic [7:0][SUM_BITS-1:0] acs_result;
  logic [7:0]               acs_select;
  logic                     step_taken;

  logic [STAGES-2:0][7:0][SUM_BITS-1:0]  stage_metrics;
  logic [STAGES-2:0][7:0]                stage_decisions;
  logic [STAGES-2:0]                     stage_valid;
  logic [STAGES-2:0]                     stage_step;
  logic [STAGES-2:0]                     stage_tbcc;
  logic [STAGES-2:0][METRIC_BITS-1:0]    stage_offset;

  // Choose the entering metrics
  for (genvar state = 0; state < 8; state++) begin : g_entry
    assign entry_metrics[state] = in_load ? in_init[state] : out_metrics[state];
  end

  // Form the four turbo branch metrics
  logic signed [GAMMA_BITS-1:0] gamma_table [2][2];

  assign gamma_table[0][0] = '0;
  assign gamma_table[0][1] = GAMMA_BITS'($signed(in_lp));
  assign gamma_table[1][0] = GAMMA_BITS'($signed(in_lu));
  assign gamma_table[1][1] = GAMMA_BITS'($signed(in_lu)) + GAMMA_BITS'($signed(in_lp));

  assign step_taken = tbcc_mode | in_step;

  // Add, compare and select
  for (genvar state = 0; state < 8; state++) begin : g_unit
    localparam int SOURCE0 = BACKWARD ? next_state(state, 0) : prev_state(state, 0);
    localparam int SOURCE1 = BACKWARD ? next_state(state, 1) : prev_state(state, 1);
    localparam int PARITY0 = BACKWARD ? parity(state, 0) : parity(SOURCE0, 0);
    localparam int PARITY1 = BACKWARD ? parity(state, 1) : parity(SOURCE1, 1);

    logic signed [METRIC_BITS-1:0] metric0;
    logic signed [METRIC_BITS-1:0] metric1;
    logic signed [GAMMA_BITS-1:0]  gamma0;
    logic signed [GAMMA_BITS-1:0]  gamma1;
    logic signed [SUM_BITS-1:0]    best;
    logic                          decision;

    assign metric0 = tbcc_mode ? tbcc_pred0[state] : entry_metrics[SOURCE0];
    assign metric1 = tbcc_mode ? tbcc_pred1[state] : entry_metrics[SOURCE1];
    assign gamma0  = tbcc_mode ? GAMMA_BITS'($signed(tbcc_gamma0[state])) : gamma_table[0][PARITY0];
    assign gamma1  = tbcc_mode ? GAMMA_BITS'($signed(tbcc_gamma1[state])) : gamma_table[1][PARITY1];

    tdec_acs_unit #(
      .METRIC_BITS (METRIC_BITS),
      .GAMMA_BITS  (GAMMA_BITS)
    ) u_unit (
      .metric0  (metric0),
      .gamma0   (gamma0),
      .metric1  (metric1),
      .gamma1   (gamma1),
      .best     (best),
      .decision (decision)
    );

    // Pass metrics round unchanged when no step is taken
    assign acs_result[state] = step_taken ? best : SUM_BITS'($signed(entry_metrics[state]));
    assign acs_select[state] = step_taken & decision;
  end

  // Register the selected metrics and carry them to the last stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_metrics   <= '0;
      stage_decisions <= '0;
      stage_valid     <= '0;
      stage_step      <= '0;
      stage_tbcc      <= '0;
      stage_offset    <= '0;
    end else if (enable) begin
      stage_metrics[0]   <= acs_result;
      stage_decisions[0] <= acs_select;
      stage_valid[0]     <= tbcc_mode ? tbcc_valid : in_step;
      stage_step[0]      <= step_taken;
      stage_tbcc[0]      <= tbcc_mode;
      stage_offset[0]    <= tbcc_offset;
      for (int stage = 1; stage <= LAST; stage++) begin
        stage_metrics[stage]   <= stage_metrics[stage-1];
        stage_decisions[stage] <= stage_decisions[stage-1];
        stage_valid[stage]     <= stage_valid[stage-1];
        stage_step[stage]      <= stage_step[stage-1];
        stage_tbcc[stage]      <= stage_tbcc[stage-1];
        stage_offset[stage]    <= stage_offset[stage-1];
      end
    end
  end

  // Compare every pair at once and pick the lowest-numbered largest metric
  // A tree of comparators is too slow for one cycle at SS, so all 28
  // comparisons run in parallel and the maximum is a one-hot select.
  logic [7:0][7:0]            beats;
  logic [7:0]                 winner;
  logic signed [SUM_BITS-1:0] step_max;

  for (genvar first = 0; first < 8; first++) begin : g_row
    for (genvar second = 0; second < 8; second++) begin : g_column
      if (first < second) begin : g_compare
        assign beats[first][second] = $signed(stage_metrics[LAST][first]) >= $signed(stage_metrics[LAST][second]);
      end else if (first > second) begin : g_mirror
        assign beats[first][second] = !beats[second][first];
      end else begin : g_self
        assign beats[first][second] = 1'b1;
      end
    end
    assign winner[first] = &beats[first];
  end

  always_comb begin
    step_max = '0;
    for (int state = 0; state < 8; state++) begin
      step_max = step_max | ({SUM_BITS{winner[state]}} & stage_metrics[LAST][state]);
    end
  end

  // Subtract the step maximum, or the TBCC offset, and limit
  logic signed [SUM_BITS-1:0] subtrahend;
  logic [7:0][METRIC_BITS-1:0] normalized;

  always_comb begin
    if (!stage_step[LAST]) begin
      subtrahend = '0;
    end else if (stage_tbcc[LAST]) begin
      subtrahend = SUM_BITS'($signed(stage_offset[LAST]));
    end else begin
      subtrahend = step_max;
    end
  end

  for (genvar state = 0; state < 8; state++) begin : g_limit
    logic signed [DIFF_BITS-1:0] difference;

    assign difference = $signed(stage_metrics[LAST][state]) - subtrahend;

    always_comb begin
      if (difference < METRIC_MIN) begin
        normalized[state] = METRIC_MIN[METRIC_BITS-1:0];
      end else if (difference > METRIC_MAX) begin
        normalized[state] = METRIC_MAX[METRIC_BITS-1:0];
      end else begin
        normalized[state] = difference[METRIC_BITS-1:0];
      end
    end
  end

  // Keep the largest normalized metric and its state for the TBCC decoder
  logic signed [DIFF_BITS-1:0] peak_difference;
  logic [METRIC_BITS-1:0]      peak;
  logic [2:0]                  peak_state;

  assign peak_difference = $signed(step_max) - subtrahend;

  always_comb begin
    if (peak_difference < METRIC_MIN) begin
      peak = METRIC_MIN[METRIC_BITS-1:0];
    end else if (peak_difference > METRIC_MAX) begin
      peak = METRIC_MAX[METRIC_BITS-1:0];
    end else begin
      peak = peak_difference[METRIC_BITS-1:0];
    end
    peak_state = '0;
    for (int state = 1; state < 8; state++) begin
      if (winner[state]) begin
        peak_state = 3'(state);
      end
    end
  end

  // Close the loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_metrics    <= '0;
      out_decisions  <= '0;
      out_valid      <= 1'b0;
      out_peak       <= '0;
      out_peak_state <= '0;
    end else if (enable) begin
      out_metrics    <= normalized;
      out_decisions  <= stage_decisions[LAST];
      out_valid      <= stage_valid[LAST];
      out_peak       <= peak;
      out_peak_state <= peak_state;
    end
  end

endmodule
