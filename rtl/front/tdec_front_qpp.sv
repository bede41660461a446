// LTE interleaver list generator

module tdec_front_qpp
  import tdec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [12:0]      size,
  input  logic             single,
  input  logic [8:0]       f1,
  input  logic [9:0]       f2,
  input  logic [3:0][8:0]  lengths,
  output logic             busy,
  output logic             bus_valid,
  output logic [1:0]       bus_slice,
  output logic [7:0]       bus_addr,
  output logic [127:0]     bus_data,
  input  logic             bus_accept
);

  typedef enum logic [2:0] {
    QPP_IDLE,
    QPP_FOLD,
    QPP_SPLIT,
    QPP_RUN
  } qpp_state_t;

  qpp_state_t state;

  // pi(k0) and its increment g(k0), both as {quarter, offset} with offset below
  // the quarter length, so that pi(k0 + m K/4) differs only in the quarter
  logic [1:0]  quarter;
  logic [10:0] offset;
  logic [1:0]  step_quarter;
  logic [10:0] step_offset;
  logic [1:0]  delta_quarter;
  logic [10:0] delta_offset;
  logic [10:0] quarter_size;
  logic        f1_high;

  // Setup values, reduced below K and then split into quarters
  logic [13:0] step_value;
  logic [13:0] delta_value;
  logic [1:0]  split_count;

  // Position k0 as {thread, step} in slice 0, and the phase within its group
  logic [1:0]  thread;
  logic [8:0]  position;
  logic [1:0]  phase;

  logic [11:0] offset_sum;
  logic [11:0] step_sum;
  logic [1:0]  partner_slice;
  logic        group_end;
  logic        last_position;
  logic [8:0]  thread_length;

  // Pipeline the offset sums, which is safe because every group takes two cycles or more
  always_ff @(posedge clk) begin
    offset_sum <= {1'b0, offset} + {1'b0, step_offset};
    step_sum   <= {1'b0, step_offset} + {1'b0, delta_offset};
  end

  // Send the group k0 + m K/4 to slices 0 to 3 in turn. Slice c receives the
  // entry of m = (c - quarter) f1 mod 4, because f1 is odd.
  assign partner_slice = f1_high ? (quarter - phase) : (phase - quarter);
  assign thread_length = lengths[thread];
  assign last_position = (position == thread_length - 9'd1) && (single || thread == 2'd3);
  assign group_end     = single ? (phase == 2'd1) : (phase == 2'd3 && bus_accept);

  assign bus_valid = (state == QPP_RUN) && !(single && phase == 2'd1);
  assign bus_slice = phase;
  assign bus_addr  = offset[10:3];

  always_comb begin
    bus_data        = '0;
    bus_data[1:0]   = 2'd0;
    bus_data[10:8]  = offset[2:0];
    bus_data[28:16] = {single ? 2'd0 : partner_slice, thread, position};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= QPP_IDLE;
      busy          <= 1'b0;
      quarter       <= 2'd0;
      offset        <= 11'd0;
      step_quarter  <= 2'd0;
      step_offset   <= 11'd0;
      delta_quarter <= 2'd0;
      delta_offset  <= 11'd0;
      quarter_size  <= 11'd0;
      f1_high       <= 1'b0;
      step_value    <= 14'd0;
      delta_value   <= 14'd0;
      split_count   <= 2'd0;
      thread        <= 2'd0;
      position      <= 9'd0;
      phase         <= 2'd0;
    end else begin
      case (state)
        QPP_IDLE: begin
          if (start) begin
            busy         <= 1'b1;
            quarter      <= 2'd0;
            offset       <= 11'd0;
            quarter_size <= single ? 11'(size) : 11'(size >> 2);
            f1_high      <= f1[1];
            step_value   <= {5'd0, f1} + {4'd0, f2};
            delta_value  <= {3'd0, f2, 1'b0};
            state        <= QPP_FOLD;
          end
        end

        // Reduce g(0) = f1 + f2 and 2 f2 below K
        QPP_FOLD: begin
          if (step_value >= {1'b0, size}) begin
            step_value <= step_value - {1'b0, size};
          end
          if (delta_value >= {1'b0, size}) begin
            delta_value <= delta_value - {1'b0, size};
          end
          split_count   <= 2'd0;
          step_quarter  <= 2'd0;
          delta_quarter <= 2'd0;
          state         <= QPP_SPLIT;
        end

        // Take the quarter length off up to three times
        QPP_SPLIT: begin
          if (step_value >= {3'd0, quarter_size}) begin
            step_value   <= step_value - {3'd0, quarter_size};
            step_quarter <= step_quarter + 2'd1;
          end
          if (delta_value >= {3'd0, quarter_size}) begin
            delta_value   <= delta_value - {3'd0, quarter_size};
            delta_quarter <= delta_quarter + 2'd1;
          end
          split_count <= split_count + 2'd1;
          if (split_count == 2'd3) begin
            step_offset  <= step_value[10:0];
            delta_offset <= delta_value[10:0];
            thread       <= 2'd0;
            position     <= 9'd0;
            phase        <= 2'd0;
            state        <= QPP_RUN;
          end
        end

        QPP_RUN: begin
          if (bus_accept || (single && phase == 2'd1)) begin
            phase <= phase + 2'd1;
          end
          if (group_end) begin
            phase <= 2'd0;

            // Advance pi by g and g by 2 f2, both modulo K
            if (offset_sum >= {1'b0, quarter_size}) begin
              offset  <= 11'(offset_sum - {1'b0, quarter_size});
              quarter <= single ? 2'd0 : quarter + step_quarter + 2'd1;
            end else begin
              offset  <= offset_sum[10:0];
              quarter <= single ? 2'd0 : quarter + step_quarter;
            end
            if (step_sum >= {1'b0, quarter_size}) begin
              step_offset  <= 11'(step_sum - {1'b0, quarter_size});
              step_quarter <= step_quarter + delta_quarter + 2'd1;
            end else begin
              step_offset  <= step_sum[10:0];
              step_quarter <= step_quarter + delta_quarter;
            end

            // Advance k0
            if (position == thread_length - 9'd1) begin
              position <= 9'd0;
              thread   <= thread + 2'd1;
            end else begin
              position <= position + 9'd1;
            end
            if (last_position) begin
              busy  <= 1'b0;
              state <= QPP_IDLE;
            end
          end
        end

        default: begin
          state <= QPP_IDLE;
        end
      endcase
    end
  end

endmodule
