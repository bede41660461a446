// Iteration control

module tdec_iteration_control
  import tdec_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  input  logic              et_enable,
  input  logic [3:0]        drain,

  input  logic              ctl_blk_ready,
  input  logic [1:0]        ctl_blk_code,
  input  logic [3:0]        ctl_blk_iter,
  input  logic              ctl_blk_crc,
  input  logic [1:0]        ctl_blk_slice,
  input  logic              ctl_p2_ready,
  input  logic              ctl_crc_valid,
  input  logic              ctl_crc_pass,
  input  logic              ctl_out_free,
  output logic              ctl_accept,
  output logic              ctl_nat_start,
  output logic              ctl_a_free,
  output logic              ctl_final,
  output logic [3:0]        ctl_final_iter,
  output logic [SLICES-1:0] ctl_slice_busy,

  output logic [SLICES-1:0] slice_start,
  output logic              slice_interleaved,
  output logic              slice_first,
  output logic [1:0]        slice_tag,
  output logic              slice_abort,
  input  logic [SLICES-1:0] slice_busy,
  input  logic [SLICES-1:0] slice_late,

  output logic              mode_3g,
  input  logic              exchange_activity,

  output logic              late_event,
  output logic              block_done,
  output logic              block_failed,
  output logic [3:0]        block_iterations,
  output logic              engine_busy,
  output logic              half_done,
  output logic [15:0]       half_cycles
);

  // Cycles after a start in which ctl_busy does not yet show it: the start
  // register, the slice input register and the slice busy register, plus one
  localparam logic [2:0] BUSY_BLANK = 3'd4;

  // Register partition outputs; ctl_busy is used as it comes, so that the
  // drain count loses no cycle to a register of ours
  logic              blk_ready_q;
  logic [1:0]        blk_code_q;
  logic [3:0]        blk_iter_q;
  logic              blk_crc_q;
  logic [1:0]        blk_slice_q;
  logic              p2_ready_q;
  logic              crc_valid_q;
  logic              crc_pass_q;
  logic              out_free_q;
  logic [SLICES-1:0] late_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_ready_q <= 1'b0;
      blk_code_q  <= '0;
      blk_iter_q  <= '0;
      blk_crc_q   <= 1'b0;
      blk_slice_q <= '0;
      p2_ready_q  <= 1'b0;
      crc_valid_q <= 1'b0;
      crc_pass_q  <= 1'b0;
      out_free_q  <= 1'b0;
      late_q      <= '0;
    end else begin
      blk_ready_q <= ctl_blk_ready;
      blk_code_q  <= ctl_blk_code;
      blk_iter_q  <= ctl_blk_iter;
      blk_crc_q   <= ctl_blk_crc;
      blk_slice_q <= ctl_blk_slice;
      p2_ready_q  <= ctl_p2_ready;
      crc_valid_q <= ctl_crc_valid;
      crc_pass_q  <= ctl_crc_pass;
      out_free_q  <= ctl_out_free;
      late_q      <= slice_late;
    end
  end

  assign late_event = (late_q != '0);

  // Level inputs count only once they have been steady for seven cycles,
  // because the front end lowers them a few cycles after a pulse of ours
  logic [2:0]        ready_age;
  logic [2:0]        free_age;
  logic              take_block;
  logic              end_block;
  logic [SLICES-1:0] tbcc_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_age <= '0;
      free_age  <= '0;
    end else begin
      if (take_block || !blk_ready_q) begin
        ready_age <= '0;
      end else if (ready_age != 3'd7) begin
        ready_age <= ready_age + 1'b1;
      end
      if (end_block || (tbcc_end != '0) || !out_free_q) begin
        free_age <= '0;
      end else if (free_age != 3'd7) begin
        free_age <= free_age + 1'b1;
      end
    end
  end

  // Count cycles since the last exchange traffic
  logic [3:0] gap;
  logic       drained;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 4'd15;
    end else if (exchange_activity) begin
      gap <= 4'd1;
    end else if (gap != 4'd15) begin
      gap <= gap + 1'b1;
    end
  end

  // A start in the next cycle lands DRAIN cycles after the last message left its slice
  assign drained = !exchange_activity && (({1'b0, gap} + 5'd1) >= {1'b0, drain});

  // Block state
  logic              active;
  logic              block_3g;
  logic              block_crc;
  logic [3:0]        max_iter;
  logic [3:0]        iteration;
  logic              running;
  logic              natural;
  logic [2:0]        blank [SLICES];
  logic              crc_pending;
  logic              crc_ok;
  logic              aborted;
  logic              a_free_sent;
  logic [1:0]        next_tag;
  logic [15:0]       half_count;
  logic [SLICES-1:0] tbcc_running;

  // Decide
  logic              blanked;
  logic              half_end;
  logic              finished;
  logic              et_now;
  logic              can_take;
  logic              take_turbo;
  logic              take_tbcc;
  logic              start_interleaved;
  logic              start_natural;
  logic [SLICES-1:0] tbcc_idle;

  always_comb begin
    blanked = 1'b1;
    for (int s = 0; s < SLICES; s++) begin
      if (blank[s] != '0) begin
        blanked = 1'b0;
      end
    end
  end

  assign half_end = running && blanked && (slice_busy == '0) && drained;
  assign finished = active && (!running || half_end);
  assign et_now   = et_enable && block_crc && (crc_ok || (crc_valid_q && crc_pass_q));

  assign can_take   = !active && (ready_age == 3'd7) && (free_age == 3'd7);
  assign take_turbo = can_take && (blk_code_q != CODE_TBCC) && (tbcc_running == '0);
  assign take_tbcc  = can_take && (blk_code_q == CODE_TBCC) && !tbcc_running[blk_slice_q];
  assign take_block = take_turbo || take_tbcc;

  assign start_interleaved = finished && natural && !et_now && p2_ready_q;
  assign start_natural     = finished && !natural && !et_now && !crc_pending && (iteration != max_iter);
  assign end_block         = finished && (et_now || (!natural && !crc_pending && (iteration == max_iter)));

  // End one TBCC block a cycle, the lowest slice first
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      tbcc_idle[s] = tbcc_running[s] && (blank[s] == '0) && !slice_busy[s];
    end
    tbcc_end = tbcc_idle & ~(tbcc_idle - 1'b1);
  end

  // Sequence the blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      block_3g     <= 1'b0;
      block_crc    <= 1'b0;
      max_iter     <= 4'd1;
      iteration    <= 4'd1;
      running      <= 1'b0;
      natural      <= 1'b0;
      crc_pending  <= 1'b0;
      crc_ok       <= 1'b0;
      aborted      <= 1'b0;
      a_free_sent  <= 1'b0;
      next_tag     <= '0;
      half_count   <= '0;
      tbcc_running <= '0;
      for (int s = 0; s < SLICES; s++) begin
        blank[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (blank[s] != '0) begin
          blank[s] <= blank[s] - 1'b1;
        end
      end

      if (running && (half_count != 16'hffff)) begin
        half_count <= half_count + 1'b1;
      end

      if (crc_valid_q) begin
        crc_pending <= 1'b0;
        crc_ok      <= crc_pass_q;
      end

      if (half_end) begin
        running <= 1'b0;
        if (natural && (iteration == max_iter)) begin
          a_free_sent <= 1'b1;
        end
      end

      if (running && !natural && et_now) begin
        aborted <= 1'b1;
      end

      if (take_turbo) begin
        active      <= 1'b1;
        block_3g    <= (blk_code_q == CODE_3G);
        block_crc   <= blk_crc_q;
        max_iter    <= (blk_iter_q == 4'd0) ? 4'd1 : blk_iter_q;
        iteration   <= 4'd1;
        crc_pending <= blk_crc_q;
        crc_ok      <= 1'b0;
        aborted     <= 1'b0;
        a_free_sent <= 1'b0;
      end

      if (start_natural) begin
        iteration   <= iteration + 1'b1;
        crc_pending <= block_crc;
        crc_ok      <= 1'b0;
      end

      if (take_turbo || start_natural || start_interleaved) begin
        running    <= 1'b1;
        natural    <= !start_interleaved;
        next_tag   <= next_tag + 1'b1;
        half_count <= 16'd1;
        for (int s = 0; s < SLICES; s++) begin
          blank[s] <= BUSY_BLANK;
        end
      end

      if (end_block) begin
        active <= 1'b0;
      end

      if (take_tbcc) begin
        blank[blk_slice_q] <= BUSY_BLANK;
      end

      tbcc_running <= (tbcc_running & ~tbcc_end) | (take_tbcc ? (SLICES'(1) << blk_slice_q) : '0);
    end
  end

  assign mode_3g     = block_3g;
  assign engine_busy = active || (tbcc_running != '0);

  // Drive the partitions
  logic start_any_turbo;

  assign start_any_turbo = take_turbo || start_natural || start_interleaved;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_start       <= '0;
      slice_interleaved <= 1'b0;
      slice_first       <= 1'b0;
      slice_tag         <= '0;
      slice_abort       <= 1'b0;
      ctl_accept        <= 1'b0;
      ctl_nat_start     <= 1'b0;
      ctl_a_free        <= 1'b0;
      ctl_final         <= 1'b0;
      ctl_final_iter    <= '0;
      ctl_slice_busy    <= '0;
    end else begin
      slice_start    <= '0;
      slice_abort    <= running && !natural && et_now && !aborted;
      ctl_accept     <= take_block;
      ctl_nat_start  <= take_turbo || start_natural;
      ctl_a_free     <= (half_end && natural && (iteration == max_iter)) || (end_block && !a_free_sent);
      ctl_final      <= end_block;
      ctl_slice_busy <= tbcc_running;

      if (end_block) begin
        ctl_final_iter <= iteration;
      end

      if (start_any_turbo) begin
        slice_start       <= '1;
        slice_interleaved <= start_interleaved;
        slice_first       <= take_turbo || (start_interleaved && (iteration == 4'd1));
        slice_tag         <= next_tag;
      end

      if (take_tbcc) begin
        slice_start[blk_slice_q] <= 1'b1;
        slice_interleaved        <= 1'b0;
        slice_first              <= 1'b1;
      end
    end
  end

  // Report block ends and half-iteration lengths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_done       <= 1'b0;
      block_failed     <= 1'b0;
      block_iterations <= '0;
      half_done        <= 1'b0;
      half_cycles      <= '0;
    end else begin
      block_done   <= end_block || (tbcc_end != '0);
      block_failed <= end_block && block_crc && !crc_ok && !(crc_valid_q && crc_pass_q);
      half_done    <= half_end;
      half_cycles  <= half_count;
      if (end_block) begin
        block_iterations <= iteration;
      end else if (tbcc_end != '0) begin
        block_iterations <= '0;
      end
    end
  end

endmodule
