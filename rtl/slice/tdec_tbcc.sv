// TBCC wrap-around Viterbi decoder

module tdec_tbcc
  import tdec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        start,
  input  logic [8:0]                  size,
  output logic                        busy,

  output logic                        chan_read,
  output logic [7:0]                  chan_address,
  input  logic [127:0]                chan_rdata,

  output logic                        pass_valid,
  output logic [7:0][METRIC_BITS-1:0] pass_pred0,
  output logic [7:0][METRIC_BITS-1:0] pass_pred1,
  output logic [7:0][EXT_BITS-1:0]    pass_gamma0,
  output logic [7:0][EXT_BITS-1:0]    pass_gamma1,
  output logic [METRIC_BITS-1:0]      pass_offset,
  input  logic [7:0][METRIC_BITS-1:0] result_metrics,
  input  logic [7:0]                  result_decisions,
  input  logic [METRIC_BITS-1:0]      result_peak,
  input  logic [2:0]                  result_peak_state,

  output logic                        stack_en,
  output logic                        stack_we,
  output logic                        stack_bank,
  output logic [6:0]                  stack_address,
  output logic [63:0]                 stack_wdata,
  input  logic [63:0]                 stack_rdata [2],

  output logic                        word_valid,
  output logic [31:0]                 word_data
);

  // Code bits of a register value for the generators 133, 171 and 165 (octal)
  function automatic logic [2:0] code_bits(logic [6:0] register);
    return {^(register & 7'o165), ^(register & 7'o171), ^(register & 7'o133)};
  endfunction

  typedef enum logic [2:0] {
    TBCC_IDLE,
    TBCC_READ,
    TBCC_TAKE,
    TBCC_PREPARE,
    TBCC_STEP,
    TBCC_SAVE,
    TBCC_TRACE
  } tbcc_state_t;

  tbcc_state_t state;
  logic [3:0]  count;
  logic [8:0]  step;
  logic        second;
  logic [5:0]  fetch_word;
  logic [2:0]  fetch_lane;
  logic [8:0]  trace_step;
  logic        trace_data;
  logic [4:0]  data_step;

  logic last_step;

  assign last_step = second && (step == size - 9'd1);

  // Pass order 0, 4, 1, 5, 2, 6, 3, 7: a pass overwrites its eight states of the step before
  // only after both passes that read them have started
  function automatic logic [2:0] pass_group(logic [2:0] slot);
    return {slot[0], slot[2:1]};
  endfunction

  // Step through the block: 12 cycles a step, passes issued in cycles 0 to 7 and their
  // results back in cycles 4 to 11
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= TBCC_IDLE;
      count      <= '0;
      step       <= '0;
      second     <= 1'b0;
      fetch_word <= '0;
      fetch_lane <= '0;
      trace_step <= '0;
      trace_data <= 1'b0;
      data_step  <= '0;
    end else begin
      trace_data <= (state == TBCC_TRACE);
      data_step  <= trace_step[4:0];
      case (state)
        TBCC_IDLE: begin
          if (start) begin
            step       <= '0;
            second     <= 1'b0;
            fetch_word <= '0;
            fetch_lane <= '0;
            state      <= TBCC_READ;
          end
        end

        TBCC_READ: begin
          state <= TBCC_TAKE;
        end

        TBCC_TAKE: begin
          state <= TBCC_PREPARE;
        end

        TBCC_PREPARE: begin
          count <= '0;
          state <= TBCC_STEP;
        end

        TBCC_STEP: begin
          count <= count + 4'd1;
          if (count == 4'd11) begin
            count <= '0;
            step  <= step + 9'd1;
            if (step == size - 9'd1) begin
              step   <= '0;
              second <= 1'b1;
            end
            if (last_step) begin
              state <= TBCC_SAVE;
            end
          end
        end

        TBCC_SAVE: begin
          trace_step <= size - 9'd1;
          state      <= TBCC_TRACE;
        end

        TBCC_TRACE: begin
          trace_step <= trace_step - 9'd1;
          if (trace_step == '0) begin
            state <= TBCC_IDLE;
          end
        end

        default: begin
          state <= TBCC_IDLE;
        end
      endcase

      // Move the fetch to the next step after each read, back to step 0 after the last
      if (chan_read) begin
        if ({fetch_word, 3'd0} - {3'd0, fetch_word} + {6'd0, fetch_lane} == size - 9'd1) begin
          fetch_word <= '0;
          fetch_lane <= '0;
        end else if (fetch_lane == 3'd6) begin
          fetch_word <= fetch_word + 6'd1;
          fetch_lane <= '0;
        end else begin
          fetch_lane <= fetch_lane + 3'd1;
        end
      end
    end
  end

  assign busy = (state != TBCC_IDLE) || trace_data || word_valid;

  // Read the three LLRs of the next step, seven steps a word at 18 bits a step
  logic                     take;
  logic [2:0]               take_lane;
  logic [2:0][LLR_BITS-1:0] llr;

  assign chan_read    = (state == TBCC_READ) || ((state == TBCC_STEP) && (count == 4'd8));
  assign chan_address = {2'd0, fetch_word};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take      <= 1'b0;
      take_lane <= '0;
    end else begin
      take      <= chan_read;
      take_lane <= fetch_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      for (int lane = 0; lane < 7; lane++) begin
        if (take_lane == 3'(lane)) begin
          llr <= chan_rdata[18*lane +: 18];
        end
      end
    end
  end

  // Branch metric of every code word, then reorder them for the next pass. The code bits of
  // slot i of pass g split into a part of i and a part of g, so one reordering serves all
  // eight slots, and the second branch is the inverse code word.
  logic [7:0][EXT_BITS-1:0] branch;
  logic [EXT_BITS-1:0]      llr0;
  logic [EXT_BITS-1:0]      llr1;
  logic [EXT_BITS-1:0]      llr2;

  assign llr0 = EXT_BITS'($signed(llr[0]));
  assign llr1 = EXT_BITS'($signed(llr[1]));
  assign llr2 = EXT_BITS'($signed(llr[2]));

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      branch[word] = (word[0] ? llr0 : '0) + (word[1] ? llr1 : '0) + (word[2] ? llr2 : '0);
    end
  end

  logic [2:0]               next_slot;
  logic [2:0]               next_group;
  logic [2:0]               group_bits;
  logic [3:0][7:0][EXT_BITS-1:0] reorder;
  logic [7:0][EXT_BITS-1:0] branch_order;
  logic                     prepare;

  assign prepare    = (state == TBCC_PREPARE) || ((state == TBCC_STEP) && ((count < 4'd7) || (count == 4'd11)));
  assign next_slot  = (state == TBCC_STEP && count != 4'd11) ? 3'(count + 4'd1) : 3'd0;
  assign next_group = pass_group(next_slot);
  assign group_bits = code_bits({next_group[2], next_group[1:0], 4'd0});

  assign reorder[0] = branch;

  for (genvar level = 0; level < 3; level++) begin : g_reorder
    for (genvar word = 0; word < 8; word++) begin : g_word
      assign reorder[level+1][word] = group_bits[level] ? reorder[level][word ^ (1 << level)] : reorder[level][word];
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      branch_order <= reorder[3];
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_gamma
    localparam logic [2:0] SLOT_BITS = code_bits(7'(slot << 1));

    assign pass_gamma0[slot] = branch_order[SLOT_BITS];
    assign pass_gamma1[slot] = branch_order[~SLOT_BITS];
  end

  // State metrics, eight groups of eight states, each behind its own clock gate
  logic [7:0][7:0][METRIC_BITS-1:0] metric;
  logic [2:0]                       result_group;
  logic                             result_valid;

  assign result_group = pass_group(3'(count - 4'd4));
  assign result_valid = (state == TBCC_STEP) && (count >= 4'd4);

  for (genvar group = 0; group < 8; group++) begin : g_group
    logic group_write;
    logic group_clk;

    assign group_write = start || (result_valid && (result_group == 3'(group)));

    tdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_write),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic [7:0][METRIC_BITS-1:0] group_value;

    always_ff @(posedge group_clk) begin
      group_value <= start ? '0 : result_metrics;
    end

    assign metric[group] = group_value;
  end

  // Predecessors of state 8g + i are 16 (g mod 4) + 2i and the next state, g mod 4 being
  // bits 2:1 of the pass slot
  logic [1:0][7:0][METRIC_BITS-1:0] source;

  always_comb begin
    source = {metric[1], metric[0]};
    for (int half = 1; half < 4; half++) begin
      if (count[2:1] == 2'(half)) begin
        source = {metric[2*half+1], metric[2*half]};
      end
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_pred
    assign pass_pred0[slot] = source[slot / 4][2 * (slot % 4)];
    assign pass_pred1[slot] = source[slot / 4][2 * (slot % 4) + 1];
  end

  assign pass_valid = (state == TBCC_STEP) && (count < 4'd8);

  // Offset of a step: the largest metric of the step before, the first step's being zero
  logic [METRIC_BITS-1:0] offset;
  logic [METRIC_BITS-1:0] peak;
  logic [METRIC_BITS-1:0] peak_next;
  logic [METRIC_BITS-1:0] best;
  logic [5:0]             best_state;
  logic [5:0]             result_state;

  assign pass_offset  = offset;
  assign result_state = {result_group, result_peak_state};
  assign peak_next    = ((count == 4'd4) || ($signed(result_peak) > $signed(peak))) ? result_peak : peak;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset     <= '0;
      peak       <= '0;
      best       <= '0;
      best_state <= '0;
    end else if (start) begin
      offset <= '0;
    end else if (result_valid) begin
      peak <= peak_next;
      if (count == 4'd11) begin
        offset <= peak_next;
      end

      // Keep the start of the traceback, the lowest state on ties
      if (last_step && ((count == 4'd4) || ($signed(result_peak) > $signed(best)) ||
                        ((result_peak == best) && (result_state < best_state)))) begin
        best       <= result_peak;
        best_state <= result_state;
      end
    end
  end

  // Collect the survivor bits of a step and write them to the stack, steps 0 to 127 in
  // u_stk0 and the rest in u_stk1
  logic [7:0][7:0] survivor;
  logic            survivor_write;
  logic [7:0]      survivor_step;

  for (genvar group = 0; group < 8; group++) begin : g_survivor
    logic survivor_clk;
    logic [7:0] survivor_value;

    tdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (result_valid && (result_group == 3'(group))),
      .test_enable (scan_en),
      .gated_clk   (survivor_clk)
    );

    always_ff @(posedge survivor_clk) begin
      survivor_value <= result_decisions;
    end

    assign survivor[group] = survivor_value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_write <= 1'b0;
      survivor_step  <= '0;
    end else begin
      survivor_write <= (state == TBCC_STEP) && (count == 4'd11);
      if ((state == TBCC_STEP) && (count == 4'd11)) begin
        survivor_step <= step[7:0];
      end
    end
  end

  // Trace back one step a cycle from the best state
  logic [5:0] trace_state;
  logic       trace_bank;
  logic [63:0] trace_word;
  logic       decided;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_bank <= 1'b0;
    end else begin
      trace_bank <= trace_step[7];
    end
  end

  assign trace_word = stack_rdata[trace_bank];
  assign decided    = trace_state[5];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= '0;
    end else if (state == TBCC_SAVE) begin
      trace_state <= best_state;
    end else if (trace_data) begin
      trace_state <= {trace_state[4:0], trace_word[trace_state]};
    end
  end

  assign stack_en      = survivor_write || (state == TBCC_TRACE);
  assign stack_we      = survivor_write;
  assign stack_bank    = survivor_write ? survivor_step[7] : trace_step[7];
  assign stack_address = survivor_write ? survivor_step[6:0] : trace_step[6:0];
  assign stack_wdata   = survivor;

  // Send the decoded bits as 32-bit words from the last word to the first; bit 0 goes out
  // straight from the traceback
  logic [31:0] word;
  logic        unused_word;

  assign unused_word = word[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word       <= '0;
      word_valid <= 1'b0;
      word_data  <= '0;
    end else begin
      word_valid <= trace_data && (data_step == 5'd0);
      if (trace_data) begin
        word[data_step] <= decided;
        if (data_step == 5'd0) begin
          word      <= '0;
          word_data <= {word[31:1], decided};
        end
      end
    end
  end

endmodule
