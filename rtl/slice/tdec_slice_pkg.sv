// Slice constants and functions

package tdec_slice_pkg;

  import tdec_pkg::*;

  // Sub-block digit and step of a position modulo K
  typedef struct packed {
    logic [3:0] block;
    logic [8:0] step;
  } qpp_value_t;

  // Word and lane of a step in a channel region
  typedef struct packed {
    logic [7:0] word;
    logic [4:0] lane;
  } chan_position_t;

  // Prefetch cycles between the start of a half-iteration and the dummy recursion
  localparam int PREFETCH = 10;

  // Staging ring in the extrinsic banks
  localparam logic [7:0] STAGING_BASE = 8'd192;
  localparam logic [7:0] REGION_B_BASE = 8'd154;

  // Channel LLR ring in u_addr, one window of sixteen words above both list layouts
  localparam logic [7:0] RING_BASE = 8'd234;

  // 3G lists: 11-bit entries in u_addr, 2-bit slice fields in u_chan
  localparam logic [7:0] ELEVEN_INTERLEAVED_BASE = 8'd117;
  localparam logic [7:0] FIELD_NATURAL_BASE      = 8'd216;
  localparam logic [7:0] FIELD_INTERLEAVED_BASE  = 8'd236;

  // Store a metric as min(255, -m)
  function automatic logic [STORED_BITS-1:0] to_stored(logic [METRIC_BITS-1:0] metric);
    logic signed [METRIC_BITS:0] negated;
    negated = -$signed({metric[METRIC_BITS-1], metric});
    if (negated > 255) begin
      return 8'd255;
    end
    if (negated < 0) begin
      return 8'd0;
    end
    return negated[STORED_BITS-1:0];
  endfunction

  // Read a stored metric back as -x
  function automatic logic [METRIC_BITS-1:0] from_stored(logic [STORED_BITS-1:0] value);
    return METRIC_BITS'(-$signed({2'b00, value}));
  endfunction

  // Add two values modulo K, digits (16, L); the block digit is dropped for a single sub-block
  function automatic qpp_value_t qpp_add(qpp_value_t first, qpp_value_t second,
                                         logic [8:0] length, logic single);
    qpp_value_t sum;
    logic [9:0] step_sum;
    logic       carry;
    step_sum = {1'b0, first.step} + {1'b0, second.step};
    carry = step_sum >= {1'b0, length};
    if (carry) begin
      step_sum = step_sum - {1'b0, length};
    end
    sum.step = step_sum[8:0];
    sum.block = single ? 4'd0 : first.block + second.block + {3'd0, carry};
    return sum;
  endfunction

  // Subtract modulo K in the same digits
  function automatic qpp_value_t qpp_sub(qpp_value_t first, qpp_value_t second,
                                         logic [8:0] length, logic single);
    qpp_value_t difference;
    logic [9:0] step_difference;
    logic       borrow;
    step_difference = {1'b0, first.step} - {1'b0, second.step};
    borrow = step_difference[9];
    if (borrow) begin
      step_difference = step_difference + {1'b0, length};
    end
    difference.step = step_difference[8:0];
    difference.block = single ? 4'd0 : first.block - second.block - {3'd0, borrow};
    return difference;
  endfunction

  // Add a constant to a channel position in a radix of 10 or 21 lanes
  function automatic chan_position_t chan_add(chan_position_t position, logic [7:0] words,
                                              logic [4:0] lanes, logic [4:0] radix);
    chan_position_t sum;
    logic [5:0] lane_sum;
    logic       carry;
    lane_sum = {1'b0, position.lane} + {1'b0, lanes};
    carry = lane_sum >= {1'b0, radix};
    if (carry) begin
      lane_sum = lane_sum - {1'b0, radix};
    end
    sum.lane = lane_sum[4:0];
    sum.word = position.word + words + {7'd0, carry};
    return sum;
  endfunction

endpackage
