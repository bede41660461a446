// Block loader

module tdec_front_loader
  import tdec_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Beats in stream order
  input  logic              head_valid,
  input  logic [127:0]      head_data,
  output logic              head_take,
  output logic              head_blocked,

  // Load bus request
  output logic              bus_valid,
  output logic [2:0]        bus_type,
  output logic [1:0]        bus_slice,
  output logic [7:0]        bus_addr,
  output logic [127:0]      bus_data,
  input  logic              bus_accept,

  // Iteration control, registered at the partition ports
  input  logic              accept,
  input  logic              nat_start,
  input  logic              a_free,
  input  logic              final_block,
  input  logic [3:0]        slice_busy,
  output logic              blk_ready,
  output logic [1:0]        blk_code,
  output logic [3:0]        blk_iter,
  output logic              blk_crc,
  output logic [1:0]        blk_slice,
  output logic              p2_ready,

  // Interleaver list generators
  output logic              lte_start,
  output logic              prime_start,
  input  logic              lists_busy,
  output logic [12:0]       size,
  output logic              single,
  output logic [8:0]        f1,
  output logic [9:0]        f2,
  output logic [15:0][12:0] bounds,
  output logic [15:0][8:0]  lengths,

  // Decision side
  input  logic              out_free,
  input  logic [3:0]        tbcc_out_done,
  output logic [12:0]       run_size,
  output logic [1:0]        run_crc,
  output logic [3:0]        run_iter,
  output logic [3:0]        tbcc_start,
  output logic [3:0][8:0]   tbcc_size,
  output logic [3:0][1:0]   tbcc_crc
);

  typedef enum logic [3:0] {
    LOAD_HEADER,
    LOAD_LAYOUT,
    LOAD_REGION_A,
    LOAD_TAIL,
    LOAD_LISTS,
    LOAD_CONFIG,
    LOAD_TAIL_WORD,
    LOAD_READY,
    LOAD_REGION_B
  } load_state_t;

  load_state_t state;

  // Block at the head of the stream
  logic [1:0]   code;
  logic [1:0]   crc;
  logic [3:0]   iterations;
  logic [1:0]   slice;
  logic [10:0]  remaining;
  logic [7:0]   word;
  logic         region_open;
  logic         region_fresh;
  logic         lists_started;

  // Blocks handed to iteration control
  logic         pend_b_done;
  logic [12:0]  pend_size;
  logic [1:0]   pend_crc;
  logic         run_a_held;
  logic         run_b_done;
  logic         run_nat_seen;
  logic         run_valid;
  logic [12:0]  run_size_held;

  // TBCC slices and interleaver lists
  logic [3:0]   tbcc_loaded;
  logic [1:0]   tbcc_next;
  logic         lists_valid;
  logic [1:0]   lists_code;
  logic [12:0]  lists_size;

  logic         layout_busy;
  logic [18:0]  coef;
  logic [7:0]   rom_index;
  logic         tail_done;
  logic [127:0] tail_metrics;
  logic         tail_start;

  logic         is_tbcc;
  logic         region_a_free;
  logic         region_b_free;
  logic         lists_match;
  logic         lists_may_start;
  logic         config_allowed;
  logic [4:0]   step_count;
  logic         last_beat;
  logic         last_slice;
  logic [12:0]  slice_first;
  logic [12:0]  slice_end;
  logic [10:0]  next_quota;
  logic         header_take;
  logic         beat_sent;
  logic         region_b_done;
  logic         ready_raise;

  // Read the header fields and map the reserved values
  logic [1:0]   header_code;
  logic [1:0]   header_crc;
  logic [3:0]   header_iter;

  assign header_code = (head_data[1:0] == 2'd3) ? CODE_LTE : head_data[1:0];
  assign header_crc  = (head_data[16:15] == 2'd3) ? 2'd0 : head_data[16:15];
  assign header_iter = (head_data[20:17] == 4'd0) ? 4'd1 : head_data[20:17];

  // Work out the sub-blocks of the block at the head
  tdec_front_layout u_layout (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (header_take),
    .size    (head_data[14:2]),
    .busy    (layout_busy),
    .single  (single),
    .bounds  (bounds),
    .lengths (lengths)
  );

  // Find the QPP coefficients without a divider
  always_ff @(posedge clk) begin
    if (size <= 13'd512) begin
      rom_index <= 8'((size - 13'd40) >> 3);
    end else if (size <= 13'd1024) begin
      rom_index <= 8'd60 + 8'((size - 13'd528) >> 4);
    end else if (size <= 13'd2048) begin
      rom_index <= 8'd92 + 8'((size - 13'd1056) >> 5);
    end else begin
      rom_index <= 8'd124 + 8'((size - 13'd2112) >> 6);
    end
  end

  tdec_front_qpp_rom u_qpp_rom (
    .clk   (clk),
    .index (rom_index),
    .coef  (coef)
  );

  assign f1 = coef[18:10];
  assign f2 = coef[9:0];

  tdec_front_tail u_tail (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (tail_start),
    .beat    (head_data[71:0]),
    .done    (tail_done),
    .metrics (tail_metrics)
  );

  // Decide when each region may be written, a cycle ahead to keep the bus request short
  assign is_tbcc = (code == CODE_TBCC);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      region_a_free <= 1'b0;
      region_b_free <= 1'b0;
    end else begin
      region_a_free <= is_tbcc ? (!blk_ready && !run_valid && out_free && !tbcc_loaded[slice] && !slice_busy[slice])
                               : (!blk_ready && !(run_valid && run_a_held) && (tbcc_loaded == 4'd0));
      region_b_free <= !(run_valid && blk_ready);
    end
  end

  assign lists_match    = lists_valid && (lists_code == code) && (lists_size == size);
  assign lists_may_start = !run_valid && !blk_ready && out_free && (tbcc_loaded == 4'd0) && !lists_busy;
  assign config_allowed = is_tbcc || !run_valid || run_nat_seen;

  // Step through the slices of a region
  assign step_count  = is_tbcc ? 5'd7 : ((state == LOAD_REGION_B) ? 5'd21 : 5'd10);
  assign last_beat   = (remaining <= {6'd0, step_count});
  assign last_slice  = is_tbcc || single || (slice == 2'd3);

  // Steps held by the next slice
  always_comb begin
    case (slice)
      2'd0:    slice_first = bounds[3];
      2'd1:    slice_first = bounds[7];
      default: slice_first = bounds[11];
    endcase
    case (slice)
      2'd0:    slice_end = bounds[7];
      2'd1:    slice_end = bounds[11];
      default: slice_end = bounds[15];
    endcase
  end

  assign next_quota = 11'(slice_end - slice_first);

  // Request the load bus
  always_comb begin
    bus_valid = 1'b0;
    bus_type  = LD_CHAN;
    bus_slice = slice;
    bus_addr  = word;
    bus_data  = head_data;
    case (state)
      LOAD_REGION_A,
      LOAD_REGION_B: begin
        bus_valid = head_valid && (region_open || (!region_fresh && (state == LOAD_REGION_A ? region_a_free : region_b_free)));
      end
      LOAD_CONFIG: begin
        bus_valid = config_allowed;
        bus_type  = LD_CFG;
        bus_addr  = 8'd0;
        bus_data  = '0;
        bus_data[1:0]   = code;
        bus_data[14:2]  = size;
        bus_data[23:15] = (code == CODE_LTE) ? f1 : 9'd0;
        bus_data[33:24] = (code == CODE_LTE) ? f2 : 10'd0;
        bus_data[34]    = single && !is_tbcc;
        bus_data[35]    = !is_tbcc;
        if (!is_tbcc) begin
          bus_slice = 2'd0;
        end
      end
      LOAD_TAIL_WORD: begin
        bus_valid = tail_done;
        bus_type  = LD_TAIL;
        bus_slice = single ? 2'd0 : 2'd3;
        bus_addr  = 8'd0;
        bus_data  = tail_metrics;
      end
      default: begin
      end
    endcase
  end

  assign beat_sent    = bus_accept && ((state == LOAD_REGION_A) || (state == LOAD_REGION_B));
  assign header_take  = (state == LOAD_HEADER) && head_valid;
  assign tail_start   = (state == LOAD_TAIL) && head_valid;
  assign head_take    = header_take || tail_start || beat_sent;
  assign region_b_done = beat_sent && (state == LOAD_REGION_B) && last_beat && last_slice;
  assign ready_raise  = (state == LOAD_READY);

  always_comb begin
    case (state)
      LOAD_HEADER,
      LOAD_TAIL:     head_blocked = 1'b0;
      LOAD_REGION_A: head_blocked = !region_open && (region_fresh || !region_a_free);
      LOAD_REGION_B: head_blocked = !region_open && (region_fresh || !region_b_free);
      default:       head_blocked = 1'b1;
    endcase
  end

  assign lte_start   = (state == LOAD_LISTS) && !lists_match && !lists_started && lists_may_start && (code == CODE_LTE);
  assign prime_start = (state == LOAD_LISTS) && !lists_match && !lists_started && lists_may_start && (code == CODE_3G);

  // Walk the beats of one block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= LOAD_HEADER;
      code          <= CODE_LTE;
      size          <= 13'd40;
      crc           <= 2'd0;
      iterations    <= 4'd1;
      slice         <= 2'd0;
      remaining     <= 11'd0;
      word          <= 8'd0;
      region_open   <= 1'b0;
      region_fresh  <= 1'b0;
      lists_started <= 1'b0;
      tbcc_next     <= 2'd0;
      lists_valid   <= 1'b0;
      lists_code    <= CODE_LTE;
      lists_size    <= 13'd0;
    end else begin
      // The registered region checks are a cycle old when a region is entered
      region_fresh <= (state == LOAD_LAYOUT) || (state == LOAD_READY);

      case (state)
        LOAD_HEADER: begin
          if (head_valid) begin
            code       <= header_code;
            size       <= head_data[14:2];
            crc        <= header_crc;
            iterations <= header_iter;
            state      <= LOAD_LAYOUT;
          end
        end

        LOAD_LAYOUT: begin
          region_open <= 1'b0;
          word        <= 8'd0;
          if (!layout_busy) begin
            slice     <= is_tbcc ? tbcc_next : 2'd0;
            remaining <= is_tbcc ? 11'(size) : 11'(bounds[3]);
            state     <= LOAD_REGION_A;
          end
        end

        LOAD_REGION_A,
        LOAD_REGION_B: begin
          if (beat_sent) begin
            region_open <= 1'b1;
            word        <= word + 8'd1;
            remaining   <= remaining - {6'd0, step_count};
            if (last_beat) begin
              remaining <= next_quota;
              word      <= (state == LOAD_REGION_B) ? 8'd154 : 8'd0;
              if (!last_slice) begin
                slice <= slice + 2'd1;
              end
              if (last_slice) begin
                if (state == LOAD_REGION_B) begin
                  state <= LOAD_HEADER;
                end else if (is_tbcc) begin
                  state <= LOAD_CONFIG;
                end else begin
                  state <= LOAD_TAIL;
                end
              end
            end
          end
        end

        LOAD_TAIL: begin
          lists_started <= 1'b0;
          if (head_valid) begin
            state <= LOAD_LISTS;
          end
        end

        LOAD_LISTS: begin
          if (lte_start || prime_start) begin
            lists_started <= 1'b1;
            lists_valid   <= 1'b0;
          end
          if (lists_match) begin
            state <= LOAD_CONFIG;
          end else if (lists_started && !lists_busy) begin
            lists_valid <= 1'b1;
            lists_code  <= code;
            lists_size  <= size;
          end
        end

        LOAD_CONFIG: begin
          if (bus_accept && is_tbcc) begin
            state <= LOAD_READY;
          end else if (bus_accept) begin
            state <= LOAD_TAIL_WORD;
          end
        end

        LOAD_TAIL_WORD: begin
          if (bus_accept) begin
            state <= LOAD_READY;
          end
        end

        LOAD_READY: begin
          region_open <= 1'b0;
          slice       <= is_tbcc ? slice : 2'd0;
          remaining   <= 11'(bounds[3]);
          word        <= 8'd154;
          if (is_tbcc) begin
            tbcc_next <= tbcc_next + 2'd1;
            state     <= LOAD_HEADER;
          end else begin
            state <= LOAD_REGION_B;
          end
        end

        default: begin
          state <= LOAD_HEADER;
        end
      endcase
    end
  end

  // Pass the size of a block that is taken in the same cycle as its first natural
  // half-iteration starts, because the layout of the running block starts then
  assign run_size = (accept && blk_ready && (blk_code != CODE_TBCC)) ? pend_size : run_size_held;

  // Track the ready block and the running block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_ready    <= 1'b0;
      blk_code     <= CODE_LTE;
      blk_iter     <= 4'd1;
      blk_crc      <= 1'b0;
      blk_slice    <= 2'd0;
      pend_b_done  <= 1'b0;
      pend_size    <= 13'd0;
      pend_crc     <= 2'd0;
      run_valid    <= 1'b0;
      run_a_held   <= 1'b0;
      run_b_done   <= 1'b0;
      run_nat_seen <= 1'b0;
      run_size_held <= 13'd0;
      run_crc      <= 2'd0;
      run_iter     <= 4'd1;
      p2_ready     <= 1'b0;
      tbcc_loaded  <= 4'd0;
      tbcc_start   <= 4'd0;
      tbcc_size    <= '0;
      tbcc_crc     <= '0;
    end else begin
      tbcc_start <= 4'd0;

      if (final_block) begin
        run_valid <= 1'b0;
      end
      if (a_free) begin
        run_a_held <= 1'b0;
      end
      if (nat_start) begin
        run_nat_seen <= 1'b1;
      end
      if (region_b_done) begin
        if (blk_ready && !accept) begin
          pend_b_done <= 1'b1;
        end else begin
          run_b_done <= 1'b1;
        end
      end

      if (accept && blk_ready) begin
        blk_ready <= 1'b0;
        if (blk_code == CODE_TBCC) begin
          tbcc_start[blk_slice] <= 1'b1;
        end else begin
          run_valid    <= 1'b1;
          run_a_held   <= 1'b1;
          run_b_done   <= pend_b_done || region_b_done;
          run_nat_seen <= nat_start;
          run_size_held <= pend_size;
          run_crc      <= pend_crc;
          run_iter     <= blk_iter;
        end
      end

      if (ready_raise) begin
        blk_ready   <= 1'b1;
        blk_code    <= code;
        blk_iter    <= iterations;
        blk_crc     <= (crc != 2'd0);
        blk_slice   <= is_tbcc ? slice : 2'd0;
        pend_b_done <= 1'b0;
        pend_size   <= size;
        pend_crc    <= crc;
        if (is_tbcc) begin
          tbcc_size[slice] <= 9'(size);
          tbcc_crc[slice]  <= crc;
        end
      end

      // Claim a TBCC slice with its first beat and free it once its block is sent
      for (int index = 0; index < 4; index++) begin
        if (tbcc_out_done[index]) begin
          tbcc_loaded[index] <= 1'b0;
        end
      end
      if (beat_sent && is_tbcc) begin
        tbcc_loaded[slice] <= 1'b1;
      end

      p2_ready <= run_valid && run_b_done && !final_block;
    end
  end

endmodule
