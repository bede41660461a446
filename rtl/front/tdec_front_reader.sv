// Decision reader, CRC and output

module tdec_front_reader (
  input  logic             clk,
  input  logic             rst_n,

  // Running turbo block
  input  logic             nat_start,
  input  logic             nat_done,
  input  logic             final_block,
  input  logic [3:0]       final_iter,
  input  logic             single,
  input  logic [15:0][8:0] lengths,
  input  logic [1:0]       run_crc,
  input  logic [3:0]       run_iter,
  output logic             crc_valid,
  output logic             crc_pass,
  output logic             out_free,

  // TBCC blocks, sent in the order of their slices
  input  logic [3:0]       tbcc_done,
  input  logic [3:0][8:0]  tbcc_size,
  input  logic [3:0][1:0]  tbcc_crc,
  output logic [3:0]       tbcc_out_done,

  // Decision buffer read port, free while the collector does not write
  input  logic             port_busy,
  output logic             read_en,
  output logic [7:0]       read_addr,
  input  logic [31:0]      read_data,

  output logic             dec_valid,
  input  logic             dec_ready,
  output logic [63:0]      dec_data,
  output logic             dec_last,
  output logic             dec_crc_ok,
  output logic [3:0]       dec_iter
);

  localparam int DEPTH = 8;

  // Pass in progress
  logic        active;
  logic        sending;
  logic        reporting;
  logic        tbcc_pass;
  logic [1:0]  pass_crc;
  logic [3:0]  pass_iter;
  logic [3:0]  block;
  logic [3:0]  last_block;
  logic [3:0]  window;
  logic [8:0]  segment_length;
  logic        issue_done;

  // Block bookkeeping
  logic [3:0]  nat_count;
  logic        block_busy;
  logic        block_sent;
  logic        final_waiting;
  logic [3:0]  final_count;
  logic [3:0]  tbcc_ready;
  logic [1:0]  tbcc_turn;

  // Read pipeline and packer
  logic        fetch_valid;
  logic [5:0]  fetch_bits;
  logic        fetch_last;
  logic        data_valid;
  logic [31:0] data_word;
  logic [5:0]  data_bits;
  logic        data_last;
  logic [94:0] packed_bits;
  logic [5:0]  fill;
  logic        flush;
  logic        emit_valid;
  logic [63:0] emit_word;
  logic        emit_last;
  logic [23:0] crc;
  logic [23:0] crc_next;

  // Output queue
  logic [69:0] queue [DEPTH];
  logic [69:0] queue_out;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [3:0]  queue_fill;

  logic [5:0]  segment_last_bits;
  logic        last_window;
  logic        last_read;
  logic [3:0]  in_flight;
  logic        issue;
  logic        start_crc;
  logic        start_output;
  logic        start_final;
  logic        start_tbcc;
  logic [31:0] masked;
  logic [94:0] combined;
  logic [6:0]  total;
  logic        queue_push;
  logic        queue_pop;

  // Windows and the bits of the last window of the current segment
  assign segment_last_bits = 6'(((segment_length - 9'd1) & 9'd31) + 9'd1);
  assign last_window       = (window == 4'((segment_length - 9'd1) >> 5));
  assign last_read         = last_window && (block == last_block);

  // Issue a read only when the output queue has room for every word in flight
  assign in_flight = {3'd0, fetch_valid} + {3'd0, data_valid} + {3'd0, emit_valid} + {3'd0, flush};
  assign issue     = active && !issue_done && !port_busy
                  && (!sending || (queue_fill + in_flight + 4'd2 <= 4'(DEPTH)));
  assign read_en   = issue;
  assign read_addr = {block, window};

  // Choose the next pass
  assign start_output = nat_done && (nat_count == run_iter);
  assign start_crc    = nat_done && (nat_count != run_iter) && (run_crc != 2'd0);
  assign start_final  = !active && final_waiting;
  assign start_tbcc   = !active && !final_waiting && !nat_done && tbcc_ready[tbcc_turn];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      sending        <= 1'b0;
      reporting      <= 1'b0;
      tbcc_pass      <= 1'b0;
      pass_crc       <= 2'd0;
      pass_iter      <= 4'd0;
      block          <= 4'd0;
      last_block     <= 4'd0;
      window         <= 4'd0;
      segment_length <= 9'd0;
      issue_done     <= 1'b0;
      nat_count      <= 4'd0;
      block_busy     <= 1'b0;
      block_sent     <= 1'b0;
      final_waiting  <= 1'b0;
      final_count    <= 4'd0;
      tbcc_ready     <= 4'd0;
      tbcc_turn      <= 2'd0;
      tbcc_out_done  <= 4'd0;
      out_free       <= 1'b1;
    end else begin
      tbcc_out_done <= 4'd0;
      tbcc_ready    <= tbcc_ready | tbcc_done;

      // A block holds the buffer from its first natural half-iteration until its
      // decisions have been read out
      if (nat_start) begin
        nat_count <= nat_count + 4'd1;
        if (!block_busy) begin
          block_busy <= 1'b1;
          block_sent <= 1'b0;
        end
      end
      if (final_block) begin
        nat_count <= 4'd0;
        if (block_busy && !block_sent) begin
          final_waiting <= 1'b1;
          final_count   <= final_iter;
        end
      end

      if (start_output || start_crc || start_final || start_tbcc) begin
        active         <= 1'b1;
        issue_done     <= 1'b0;
        window         <= 4'd0;
        tbcc_pass      <= start_tbcc;
        sending        <= !start_crc;
        reporting      <= start_crc || (start_output && run_crc != 2'd0);
        if (start_tbcc) begin
          block          <= {2'd0, tbcc_turn};
          last_block     <= {2'd0, tbcc_turn};
          segment_length <= tbcc_size[tbcc_turn];
          pass_crc       <= tbcc_crc[tbcc_turn];
          pass_iter      <= 4'd0;
          tbcc_ready[tbcc_turn] <= 1'b0;
        end else begin
          block          <= 4'd0;
          last_block     <= single ? 4'd0 : 4'd15;
          segment_length <= lengths[0];
          pass_crc       <= run_crc;
          pass_iter      <= start_final ? final_count : run_iter;
        end
        if (start_output || start_final) begin
          block_sent    <= 1'b1;
          final_waiting <= 1'b0;
        end
      end else if (issue) begin
        if (last_read) begin
          issue_done <= 1'b1;
        end else if (last_window) begin
          window         <= 4'd0;
          block          <= block + 4'd1;
          segment_length <= lengths[block + 4'd1];
        end else begin
          window <= window + 4'd1;
        end
      end

      // Finish once the last word has left the packer
      if (active && emit_valid && emit_last) begin
        active <= 1'b0;
        if (tbcc_pass) begin
          tbcc_out_done[tbcc_turn] <= 1'b1;
          tbcc_turn                <= tbcc_turn + 2'd1;
        end else if (sending) begin
          block_busy <= 1'b0;
        end
      end

      out_free <= !block_busy;
    end
  end

  // Read the SRAM, then capture the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      data_valid  <= 1'b0;
    end else begin
      fetch_valid <= issue;
      data_valid  <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_bits <= last_window ? segment_last_bits : 6'd32;
      fetch_last <= last_read;
    end
    if (fetch_valid) begin
      data_word <= read_data;
      data_bits <= fetch_bits;
      data_last <= fetch_last;
    end
  end

  // Append the valid bits of each word and send 64 at a time
  assign masked   = (data_bits == 6'd32) ? data_word : (data_word & ((32'd1 << data_bits[4:0]) - 32'd1));
  assign combined = packed_bits | ({63'd0, masked} << fill);
  assign total    = {1'b0, fill} + {1'b0, data_bits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_bits <= '0;
      fill        <= 6'd0;
      flush       <= 1'b0;
      emit_valid  <= 1'b0;
      emit_last   <= 1'b0;
    end else begin
      emit_valid <= 1'b0;
      emit_last  <= 1'b0;
      flush      <= 1'b0;
      if (flush) begin
        emit_valid  <= 1'b1;
        emit_last   <= 1'b1;
        emit_word   <= packed_bits[63:0];
        packed_bits <= '0;
        fill        <= 6'd0;
      end else if (data_valid) begin
        if (total >= 7'd64) begin
          emit_valid  <= 1'b1;
          emit_word   <= combined[63:0];
          packed_bits <= {64'd0, combined[94:64]};
          fill        <= 6'(total - 7'd64);
          emit_last   <= data_last && (total == 7'd64);
          flush       <= data_last && (total != 7'd64);
        end else if (data_last) begin
          emit_valid  <= 1'b1;
          emit_last   <= 1'b1;
          emit_word   <= combined[63:0];
          packed_bits <= '0;
          fill        <= 6'd0;
        end else begin
          packed_bits <= combined;
          fill        <= total[5:0];
        end
      end
    end
  end

  // Check the CRC on the packed words; padding zeros after the block keep a zero remainder zero
  tdec_front_crc u_crc (
    .crc_in  (crc),
    .data    (emit_word),
    .type_b  (pass_crc == 2'd2),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc       <= 24'd0;
      crc_valid <= 1'b0;
      crc_pass  <= 1'b0;
    end else begin
      crc_valid <= 1'b0;
      if (emit_valid) begin
        crc <= emit_last ? 24'd0 : crc_next;
        if (emit_last && reporting) begin
          crc_valid <= 1'b1;
          crc_pass  <= (crc_next == 24'd0);
        end
      end
    end
  end

  // Queue the output words; the last carries the CRC result and the iteration count
  assign queue_push = emit_valid && sending;
  assign queue_pop  = (queue_fill != 4'd0) && (!dec_valid || dec_ready);
  assign queue_out  = queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_fill <= 4'd0;
      dec_valid  <= 1'b0;
      dec_last   <= 1'b0;
      dec_crc_ok <= 1'b0;
      dec_iter   <= 4'd0;
      dec_data   <= 64'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 3'd1;
      end
      queue_fill <= queue_fill + {3'd0, queue_push} - {3'd0, queue_pop};
      if (queue_pop) begin
        dec_valid  <= 1'b1;
        dec_last   <= queue_out[64];
        dec_crc_ok <= queue_out[65];
        dec_iter   <= queue_out[69:66];
        dec_data   <= queue_out[63:0];
      end else if (dec_ready) begin
        dec_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= {emit_last ? pass_iter : 4'd0, emit_last && (pass_crc != 2'd0) && (crc_next == 24'd0), emit_last, emit_word};
    end
  end

endmodule
