// Descending QPP walk over the windows of a sub-block

module tdec_qpp_walker
  import tdec_pkg::*;
  import tdec_slice_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       advance,

  input  logic       init,
  input  logic       jump,
  input  logic       step,

  input  logic [8:0] length,
  input  logic       single,
  input  qpp_value_t top,
  input  qpp_value_t top_step,
  input  qpp_value_t top_gap,
  input  qpp_value_t step_increment,
  input  qpp_value_t gap_window,
  input  qpp_value_t gap_step,

  output qpp_value_t value
);

  // pi(j) and g(j-1) = pi(j) - pi(j-1) at the current step
  qpp_value_t gap;

  // pi, its increment and g at the top of the next window
  qpp_value_t next_top;
  qpp_value_t next_step;
  qpp_value_t next_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value     <= '0;
      gap       <= '0;
      next_top  <= '0;
      next_step <= '0;
      next_gap  <= '0;
    end else if (init) begin
      next_top  <= top;
      next_step <= top_step;
      next_gap  <= top_gap;
    end else if (advance) begin
      if (jump) begin
        value     <= next_top;
        gap       <= next_gap;
        next_top  <= qpp_add(next_top, next_step, length, single);
        next_step <= qpp_add(next_step, step_increment, length, single);
        next_gap  <= qpp_add(next_gap, gap_window, length, single);
      end else if (step) begin
        value <= qpp_sub(value, gap, length, single);
        gap   <= qpp_sub(gap, gap_step, length, single);
      end
    end
  end

endmodule
