// Sub-block layout

module tdec_front_layout (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [12:0]       size,
  output logic              busy,
  output logic              single,
  output logic [15:0][12:0] bounds,
  output logic [15:0][8:0]  lengths
);

  logic [3:0]  index;
  logic [12:0] block_size;
  logic [16:0] total;
  logic [12:0] previous;
  logic [16:0] total_next;
  logic [12:0] bound_next;

  // Step through the sub-blocks, one a cycle
  assign total_next = total + {4'd0, block_size};
  assign bound_next = single ? block_size : total_next[16:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      single   <= 1'b1;
      block_size <= 13'd0;
      index    <= 4'd0;
      total    <= 17'd0;
      previous <= 13'd0;
    end else if (start) begin
      busy     <= 1'b1;
      single   <= size < 13'd512;
      block_size <= size;
      index    <= 4'd0;
      total    <= 17'd0;
      previous <= 13'd0;
    end else if (busy) begin
      total    <= total_next;
      previous <= bound_next;
      index    <= index + 4'd1;
      if (index == 4'd15) begin
        busy <= 1'b0;
      end
    end
  end

  // Record the end and length of each sub-block
  always_ff @(posedge clk) begin
    if (busy) begin
      bounds[index]  <= bound_next;
      lengths[index] <= 9'(bound_next - previous);
    end
  end

endmodule
