// 3G interleaver list generator

module tdec_front_prime
  import tdec_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [12:0]       size,
  input  logic [15:0][12:0] bounds,
  output logic              busy,

  // Base sequence s(j), kept in the decision buffer while no block runs
  output logic              ram_en,
  output logic              ram_we,
  output logic [7:0]        ram_addr,
  output logic [8:0]        ram_wdata,
  input  logic [8:0]        ram_rdata,

  output logic              bus_valid,
  output logic [1:0]        bus_slice,
  output logic [7:0]        bus_addr,
  output logic [127:0]      bus_data,
  input  logic              bus_accept
);

  typedef enum logic [3:0] {
    PRIME_IDLE,
    PRIME_SEARCH,
    PRIME_COLUMNS,
    PRIME_BASE_WRITE,
    PRIME_BASE_MULTIPLY,
    PRIME_ROW_TEST,
    PRIME_ROW_REDUCE,
    PRIME_FETCH,
    PRIME_SELECT,
    PRIME_INDEX,
    PRIME_OWNER,
    PRIME_OFFSET,
    PRIME_DIVIDE,
    PRIME_PUSH,
    PRIME_DRAIN
  } prime_state_t;

  prime_state_t state;

  // Prime p, its primitive root v and the matrix shape
  function automatic logic [13:0] prime_entry(input logic [5:0] index);
    logic [13:0] entry;
    case (index)
      6'd0 : entry = {9'd7  , 5'd3 };
      6'd1 : entry = {9'd11 , 5'd2 };
      6'd2 : entry = {9'd13 , 5'd2 };
      6'd3 : entry = {9'd17 , 5'd3 };
      6'd4 : entry = {9'd19 , 5'd2 };
      6'd5 : entry = {9'd23 , 5'd5 };
      6'd6 : entry = {9'd29 , 5'd2 };
      6'd7 : entry = {9'd31 , 5'd3 };
      6'd8 : entry = {9'd37 , 5'd2 };
      6'd9 : entry = {9'd41 , 5'd6 };
      6'd10: entry = {9'd43 , 5'd3 };
      6'd11: entry = {9'd47 , 5'd5 };
      6'd12: entry = {9'd53 , 5'd2 };
      6'd13: entry = {9'd59 , 5'd2 };
      6'd14: entry = {9'd61 , 5'd2 };
      6'd15: entry = {9'd67 , 5'd2 };
      6'd16: entry = {9'd71 , 5'd7 };
      6'd17: entry = {9'd73 , 5'd5 };
      6'd18: entry = {9'd79 , 5'd3 };
      6'd19: entry = {9'd83 , 5'd2 };
      6'd20: entry = {9'd89 , 5'd3 };
      6'd21: entry = {9'd97 , 5'd5 };
      6'd22: entry = {9'd101, 5'd2 };
      6'd23: entry = {9'd103, 5'd5 };
      6'd24: entry = {9'd107, 5'd2 };
      6'd25: entry = {9'd109, 5'd6 };
      6'd26: entry = {9'd113, 5'd3 };
      6'd27: entry = {9'd127, 5'd3 };
      6'd28: entry = {9'd131, 5'd2 };
      6'd29: entry = {9'd137, 5'd3 };
      6'd30: entry = {9'd139, 5'd2 };
      6'd31: entry = {9'd149, 5'd2 };
      6'd32: entry = {9'd151, 5'd6 };
      6'd33: entry = {9'd157, 5'd5 };
      6'd34: entry = {9'd163, 5'd2 };
      6'd35: entry = {9'd167, 5'd5 };
      6'd36: entry = {9'd173, 5'd2 };
      6'd37: entry = {9'd179, 5'd2 };
      6'd38: entry = {9'd181, 5'd2 };
      6'd39: entry = {9'd191, 5'd19};
      6'd40: entry = {9'd193, 5'd5 };
      6'd41: entry = {9'd197, 5'd2 };
      6'd42: entry = {9'd199, 5'd3 };
      6'd43: entry = {9'd211, 5'd2 };
      6'd44: entry = {9'd223, 5'd3 };
      6'd45: entry = {9'd227, 5'd2 };
      6'd46: entry = {9'd229, 5'd6 };
      6'd47: entry = {9'd233, 5'd3 };
      6'd48: entry = {9'd239, 5'd7 };
      6'd49: entry = {9'd241, 5'd7 };
      6'd50: entry = {9'd251, 5'd6 };
      6'd51: entry = {9'd257, 5'd3 };
      default: entry = {9'd257, 5'd3};
    endcase
    return entry;
  endfunction

  // Inter-row permutation T(i) of 20 rows, patterns A and C
  function automatic logic [4:0] row_pattern(input logic pattern_c, input logic [4:0] row);
    logic [4:0] original;
    case (row)
      5'd0:    original = 5'd19;
      5'd1:    original = 5'd9;
      5'd2:    original = 5'd14;
      5'd3:    original = 5'd4;
      5'd4:    original = 5'd0;
      5'd5:    original = 5'd2;
      5'd6:    original = 5'd5;
      5'd7:    original = 5'd7;
      5'd8:    original = 5'd12;
      5'd9:    original = 5'd18;
      5'd10:   original = pattern_c ? 5'd16 : 5'd10;
      5'd11:   original = pattern_c ? 5'd13 : 5'd8;
      5'd12:   original = pattern_c ? 5'd17 : 5'd13;
      5'd13:   original = pattern_c ? 5'd15 : 5'd17;
      5'd14:   original = 5'd3;
      5'd15:   original = 5'd1;
      5'd16:   original = pattern_c ? 5'd6 : 5'd16;
      5'd17:   original = pattern_c ? 5'd11 : 5'd6;
      5'd18:   original = pattern_c ? 5'd8 : 5'd15;
      default: original = pattern_c ? 5'd10 : 5'd11;
    endcase
    return original;
  endfunction

  logic [4:0]  rows;
  logic        pattern_c;
  logic [5:0]  prime_index;
  logic [8:0]  prime;
  logic [4:0]  root;
  logic [8:0]  columns;
  logic [1:0]  column_case;
  logic        full_matrix;
  logic [8:0]  period;

  // Rows times a value, for R of 5, 10 or 20
  function automatic logic [13:0] times_rows(input logic [4:0] row_count, input logic [8:0] value);
    logic [13:0] five;
    five = {3'd0, value, 2'd0} + {5'd0, value};
    case (row_count)
      5'd5:    return five;
      5'd10:   return {five[12:0], 1'b0};
      default: return {five[11:0], 2'd0};
    endcase
  endfunction

  // Row r as permuted row i
  function automatic logic [4:0] original_row(input logic [4:0] row_count, input logic pattern, input logic [4:0] row);
    return (row_count == 5'd20) ? row_pattern(pattern, row) : (row_count - 5'd1 - row);
  endfunction

  // Base sequence build
  logic [7:0]  base_position;
  logic [8:0]  base_value;
  logic [9:0]  product;
  logic [2:0]  product_bit;
  logic [10:0] doubled;

  // Row primes and their steps modulo p - 1
  logic [4:0]  row;
  logic [5:0]  candidate;
  logic [9:0]  remainder;
  logic [2:0]  shift;
  logic        reduce_prime;
  logic [19:0][7:0] row_step;
  logic [19:0][7:0] row_exponent;

  // Matrix walk
  logic [8:0]  column;
  logic [4:0]  matrix_row;
  logic [4:0]  source_row;
  logic [12:0] product_low;
  logic [12:0] product_high;
  logic [12:0] row_base;
  logic [8:0]  base_read;
  logic [12:0] index;
  logic [3:0]  owner_count;
  logic [3:0]  owner_block;
  logic [8:0]  exponent_sum;
  logic [8:0]  owner_step;
  logic [10:0] owner_offset;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [19:0] offset_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  owner_word;
  logic        last_element;

  // Producer position k, as counters
  logic [12:0] position;
  logic [3:0]  position_block;
  logic [8:0]  position_step;
  logic [10:0] position_offset;
  logic [6:0]  position_word;
  logic [3:0]  position_lane;

  // Entry words waiting for the bus
  logic        pair_valid;
  logic [1:0]  pair_word;
  logic [1:0]  natural_slice;
  logic [10:0] natural_value;
  logic [10:0] natural_offset;
  logic [6:0]  natural_word;
  logic [3:0]  natural_lane;
  logic [1:0]  interleaved_slice;
  logic [10:0] interleaved_value;
  logic [10:0] interleaved_offset;
  logic [6:0]  interleaved_word;
  logic [3:0]  interleaved_lane;

  logic [13:0] rows_next_prime;
  logic [13:0] rows_prime;
  logic [13:0] rows_prime_less;
  logic [13:0] divisor_shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [13:0] candidate_entry;
  logic [13:0] current_entry;
  logic [13:0] next_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  remainder_next;
  logic [8:0]  exponent_next;
  logic [12:0] owner_first;
  logic [12:0] slice_first;
  logic [12:0] position_next;

  assign rows_next_prime = times_rows(rows, prime + 9'd1);
  assign rows_prime      = times_rows(rows, prime);
  assign rows_prime_less = times_rows(rows, prime - 9'd1);
  assign period          = prime - 9'd1;

  // Double, add and take off p or 2p, one step of a modular product
  assign doubled = {product, 1'b0} + (root[product_bit] ? {2'd0, base_value} : 11'd0);

  // Shift-and-subtract remainder, six quotient bits
  assign candidate_entry = prime_entry(candidate);
  assign current_entry   = prime_entry(prime_index);
  assign next_entry      = prime_entry(prime_index + 6'd1);
  assign divisor_shifted = reduce_prime ? ({5'd0, period} << shift) : ({5'd0, candidate_entry[13:5]} << shift);

  // Next exponent of the fetched row, j r modulo p - 1
  assign exponent_next = {1'b0, row_exponent[source_row]} + {1'b0, row_step[source_row]};

  assign position_next  = position + 13'd1;
  assign offset_product = {9'd0, owner_offset} * 20'd745;

  assign remainder_next = ({4'd0, remainder} >= divisor_shifted) ? 10'({4'd0, remainder} - divisor_shifted) : remainder;

  // Count the sub-block ends at or below the index, which are in ascending order
  always_comb begin
    owner_count = 4'd0;
    for (int block = 0; block < 15; block++) begin
      owner_count = owner_count + {3'd0, index >= bounds[block]};
    end
  end

  // Start of the owner's sub-block and of its slice
  assign owner_first = (owner_block == 4'd0) ? 13'd0 : bounds[owner_block - 4'd1];
  always_comb begin
    case (owner_block[3:2])
      2'd0:    slice_first = 13'd0;
      2'd1:    slice_first = bounds[3];
      2'd2:    slice_first = bounds[7];
      default: slice_first = bounds[11];
    endcase
  end

  assign last_element = (column == columns - 9'd1) && (matrix_row == rows - 5'd1);

  // Read the base sequence while walking, write it while building
  always_comb begin
    ram_en    = 1'b0;
    ram_we    = 1'b0;
    ram_addr  = base_position;
    ram_wdata = base_value;
    if (state == PRIME_BASE_WRITE) begin
      ram_en = 1'b1;
      ram_we = 1'b1;
    end else if (state == PRIME_FETCH) begin
      ram_en   = 1'b1;
      ram_addr = row_exponent[source_row];
    end
  end


  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= PRIME_IDLE;
      busy         <= 1'b0;
      rows         <= 5'd5;
      pattern_c    <= 1'b0;
      prime_index  <= 6'd0;
      prime        <= 9'd7;
      root         <= 5'd3;
      columns      <= 9'd6;
      column_case  <= 2'd0;
      full_matrix  <= 1'b0;
      base_position <= 8'd0;
      base_value   <= 9'd1;
      product      <= 10'd0;
      product_bit  <= 3'd4;
      row          <= 5'd0;
      candidate    <= 6'd0;
      remainder    <= 10'd0;
      shift        <= 3'd5;
      reduce_prime <= 1'b0;
      column       <= 9'd0;
      matrix_row   <= 5'd0;
      source_row   <= 5'd0;
      position     <= 13'd0;
      position_block  <= 4'd0;
      position_step   <= 9'd0;
      position_offset <= 11'd0;
      position_word   <= 7'd0;
      position_lane   <= 4'd0;
      pair_valid   <= 1'b0;
      pair_word    <= 2'd0;
    end else begin
      case (state)
        // Rows and inter-row pattern from K
        PRIME_IDLE: begin
          if (start) begin
            busy        <= 1'b1;
            prime_index <= 6'd0;
            prime       <= 9'd7;
            pattern_c   <= (size >= 13'd2281 && size <= 13'd2480) || (size >= 13'd3161 && size <= 13'd3210);
            if (size <= 13'd159) begin
              rows <= 5'd5;
            end else if (size <= 13'd200 || (size >= 13'd481 && size <= 13'd530)) begin
              rows <= 5'd10;
            end else begin
              rows <= 5'd20;
            end
            if (size >= 13'd481 && size <= 13'd530) begin
              prime_index <= 6'd12;
              prime       <= 9'd53;
            end
            state <= PRIME_SEARCH;
          end
        end

        // Least prime p with K <= R (p + 1)
        PRIME_SEARCH: begin
          if ({1'b0, size} <= rows_next_prime || (size >= 13'd481 && size <= 13'd530)) begin
            root  <= current_entry[4:0];
            state <= PRIME_COLUMNS;
          end else begin
            prime_index <= prime_index + 6'd1;
            prime       <= next_entry[13:5];
          end
        end

        PRIME_COLUMNS: begin
          if (size >= 13'd481 && size <= 13'd530) begin
            columns     <= prime;
            column_case <= 2'd1;
            full_matrix <= 1'b0;
          end else if ({1'b0, size} <= rows_prime_less) begin
            columns     <= period;
            column_case <= 2'd0;
            full_matrix <= {1'b0, size} == rows_prime_less;
          end else if ({1'b0, size} <= rows_prime) begin
            columns     <= prime;
            column_case <= 2'd1;
            full_matrix <= {1'b0, size} == rows_prime;
          end else begin
            columns     <= prime + 9'd1;
            column_case <= 2'd2;
            full_matrix <= {1'b0, size} == times_rows(rows, prime + 9'd1);
          end
          base_position <= 8'd0;
          base_value    <= 9'd1;
          state         <= PRIME_BASE_WRITE;
        end

        // s(0) = 1 and s(j) = v s(j-1) mod p, for j up to p - 2
        PRIME_BASE_WRITE: begin
          product     <= 10'd0;
          product_bit <= 3'd4;
          if ({1'b0, base_position} == prime - 9'd2) begin
            row          <= 5'd1;
            candidate    <= 6'd0;
            remainder    <= {1'b0, period};
            shift        <= 3'd5;
            reduce_prime <= 1'b0;
            row_step[original_row(rows, pattern_c, 5'd0)] <= 8'd1;
            row_exponent <= '0;
            state        <= PRIME_ROW_TEST;
          end else begin
            state <= PRIME_BASE_MULTIPLY;
          end
        end

        PRIME_BASE_MULTIPLY: begin
          if (doubled >= {1'b0, prime, 1'b0}) begin
            product <= 10'(doubled - {1'b0, prime, 1'b0});
          end else if (doubled >= {2'd0, prime}) begin
            product <= 10'(doubled - {2'd0, prime});
          end else begin
            product <= doubled[9:0];
          end
          product_bit <= product_bit - 3'd1;
          if (product_bit == 3'd0) begin
            state <= PRIME_BASE_WRITE;
          end
        end

        // Find q(i), the next prime above 6 that does not divide p - 1
        PRIME_ROW_TEST: begin
          remainder <= remainder_next;
          shift     <= shift - 3'd1;
          if (shift == 3'd0) begin
            shift <= 3'd5;
            if (remainder_next != 10'd0) begin
              reduce_prime <= 1'b1;
              remainder    <= {1'b0, candidate_entry[13:5]};
              state        <= PRIME_ROW_REDUCE;
            end else begin
              remainder <= {1'b0, period};
              candidate <= candidate + 6'd1;
            end
          end
        end

        // Keep r(T(i)) = q(i) modulo p - 1
        PRIME_ROW_REDUCE: begin
          remainder <= remainder_next;
          shift     <= shift - 3'd1;
          if (shift == 3'd0) begin
            shift        <= 3'd5;
            reduce_prime <= 1'b0;
            candidate    <= candidate + 6'd1;
            row_step[original_row(rows, pattern_c, row)] <= remainder_next[7:0];
            remainder    <= {1'b0, period};
            row          <= row + 5'd1;
            if (row == rows - 5'd1) begin
              column     <= 9'd0;
              matrix_row <= 5'd0;
              source_row <= original_row(rows, pattern_c, 5'd0);
              position        <= 13'd0;
              position_block  <= 4'd0;
              position_step   <= 9'd0;
              position_offset <= 11'd0;
              position_word   <= 7'd0;
              position_lane   <= 4'd0;
              state      <= PRIME_FETCH;
            end else begin
              state <= PRIME_ROW_TEST;
            end
          end
        end

        // Read s at j r mod (p - 1) and advance the row exponent
        PRIME_FETCH: begin
          product_low  <= (source_row[0] ? {4'd0, columns} : 13'd0)
                        + (source_row[1] ? {3'd0, columns, 1'b0} : 13'd0)
                        + (source_row[2] ? {2'd0, columns, 2'd0} : 13'd0);
          product_high <= (source_row[3] ? {1'b0, columns, 3'd0} : 13'd0)
                        + (source_row[4] ? {columns[8:0], 4'd0} : 13'd0);
          exponent_sum <= exponent_next;
          state        <= PRIME_SELECT;
        end

        PRIME_SELECT: begin
          row_exponent[source_row] <= (exponent_sum >= period) ? 8'(exponent_sum - period) : exponent_sum[7:0];
          base_read <= ram_rdata;
          row_base  <= product_low + product_high;
          state     <= PRIME_INDEX;
        end

        // Intra-row permutation U(j), with the special columns of C = p and C = p + 1
        PRIME_INDEX: begin
          if (column_case == 2'd0) begin
            index <= row_base + {4'd0, base_read} - 13'd1;
          end else if (column_case == 2'd2 && full_matrix && source_row == rows - 5'd1 && column == 9'd0) begin
            index <= row_base + {4'd0, prime};
          end else if (column_case == 2'd2 && full_matrix && source_row == rows - 5'd1 && column == prime) begin
            index <= row_base + 13'd1;
          end else if (column == period) begin
            index <= row_base;
          end else if (column == prime) begin
            index <= row_base + {4'd0, prime};
          end else begin
            index <= row_base + {4'd0, base_read};
          end
          state <= PRIME_OWNER;
        end

        // Prune indices beyond K and find the owner by comparing with the sub-block ends
        PRIME_OWNER: begin
          owner_block <= owner_count;
          if (index < size) begin
            state <= PRIME_OFFSET;
          end else begin
            state <= PRIME_DRAIN;
          end
        end

        PRIME_OFFSET: begin
          owner_step   <= 9'(index - owner_first);
          owner_offset <= 11'(index - slice_first);
          state        <= PRIME_DIVIDE;
        end

        // Lane of eleven by the reciprocal 745 / 2^13, exact below 1,300
        PRIME_DIVIDE: begin
          owner_word <= offset_product[19:13];
          state          <= PRIME_PUSH;
        end

        PRIME_PUSH: begin
          if (!pair_valid) begin
            state <= PRIME_DRAIN;
          end
        end

        // Move to the next matrix element, or finish once the last words have gone
        PRIME_DRAIN: begin
          if (last_element) begin
            if (!pair_valid) begin
              busy  <= 1'b0;
              state <= PRIME_IDLE;
            end
          end else begin
            if (matrix_row == rows - 5'd1) begin
              matrix_row <= 5'd0;
              source_row <= original_row(rows, pattern_c, 5'd0);
              column     <= column + 9'd1;
            end else begin
              matrix_row <= matrix_row + 5'd1;
              source_row <= original_row(rows, pattern_c, matrix_row + 5'd1);
            end
            state <= PRIME_FETCH;
          end
        end

        default: begin
          state <= PRIME_IDLE;
        end
      endcase

      // Write the four entries of a pair, then advance the producer position
      if (state == PRIME_PUSH && !pair_valid) begin
        pair_valid <= 1'b1;
        pair_word  <= 2'd0;
        position   <= position_next;
        if (position_next == bounds[position_block]) begin
          position_block <= position_block + 4'd1;
          position_step  <= 9'd0;
          if (position_block[1:0] == 2'd3) begin
            position_offset <= 11'd0;
            position_word   <= 7'd0;
            position_lane   <= 4'd0;
          end else begin
            position_offset <= position_offset + 11'd1;
            position_word   <= (position_lane == 4'd10) ? position_word + 7'd1 : position_word;
            position_lane   <= (position_lane == 4'd10) ? 4'd0 : position_lane + 4'd1;
          end
        end else begin
          position_step   <= position_step + 9'd1;
          position_offset <= position_offset + 11'd1;
          position_word   <= (position_lane == 4'd10) ? position_word + 7'd1 : position_word;
          position_lane   <= (position_lane == 4'd10) ? 4'd0 : position_lane + 4'd1;
        end
      end else if (pair_valid && bus_accept) begin
        pair_word <= pair_word + 2'd1;
        if (pair_word == 2'd3) begin
          pair_valid <= 1'b0;
        end
      end

      if (state == PRIME_BASE_WRITE && {1'b0, base_position} != prime - 9'd2) begin
        base_position <= base_position + 8'd1;
      end
      if (state == PRIME_BASE_MULTIPLY && product_bit == 3'd0) begin
        base_value <= (doubled >= {1'b0, prime, 1'b0}) ? 9'(doubled - {1'b0, prime, 1'b0})
                    : ((doubled >= {2'd0, prime}) ? 9'(doubled - {2'd0, prime}) : doubled[8:0]);
      end
    end
  end

  // Capture both sides of the pair
  always_ff @(posedge clk) begin
    if (state == PRIME_PUSH && !pair_valid) begin
      natural_slice      <= owner_block[3:2];
      natural_value      <= {owner_block[1:0], owner_step};
      natural_offset     <= owner_offset;
      natural_word       <= owner_word;
      natural_lane       <= 4'(owner_offset - {4'd0, owner_word} * 11'd11);
      interleaved_slice  <= position_block[3:2];
      interleaved_value  <= {position_block[1:0], position_step};
      interleaved_offset <= position_offset;
      interleaved_word   <= position_word;
      interleaved_lane   <= position_lane;
    end
  end

  // Send the natural entry and slice field to the owner of pi(k), and the
  // interleaved ones to the owner of k
  always_comb begin
    bus_valid = pair_valid;
    bus_data  = '0;
    case (pair_word)
      2'd0: begin
        bus_slice       = natural_slice;
        bus_addr        = {1'b0, natural_word};
        bus_data[1:0]   = 2'd1;
        bus_data[11:8]  = natural_lane;
        bus_data[26:16] = interleaved_value;
      end
      2'd1: begin
        bus_slice       = interleaved_slice;
        bus_addr        = 8'd117 + {1'b0, interleaved_word};
        bus_data[1:0]   = 2'd1;
        bus_data[11:8]  = interleaved_lane;
        bus_data[26:16] = natural_value;
      end
      2'd2: begin
        bus_slice       = natural_slice;
        bus_addr        = 8'd216 + {3'd0, natural_offset[10:6]};
        bus_data[1:0]   = 2'd2;
        bus_data[13:8]  = natural_offset[5:0];
        bus_data[17:16] = interleaved_slice;
      end
      default: begin
        bus_slice       = interleaved_slice;
        bus_addr        = 8'd236 + {3'd0, interleaved_offset[10:6]};
        bus_data[1:0]   = 2'd2;
        bus_data[13:8]  = interleaved_offset[5:0];
        bus_data[17:16] = natural_slice;
      end
    endcase
  end

endmodule
