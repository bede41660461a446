// Tail metric unit

module tdec_front_tail (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [71:0]  beat,
  output logic         done,
  output logic [127:0] metrics
);

  logic [71:0]      llrs;
  logic             busy;
  logic [3:0]       count;
  logic [1:0][8:0]  best;
  logic [1:0][8:0]  raw;
  logic [1:0][8:0]  sum_x;
  logic [1:0][8:0]  sum_z;
  logic [2:0]       state;
  logic [2:0]       state_sum;
  logic             sum_valid;
  logic             sum_second;

  // Sum the systematic (first) or parity (second) tail metrics that lead a state back to zero
  function automatic logic [8:0] tail_sum(input logic [35:0] tail, input logic [2:0] start_state, input logic parity);
    logic [2:0] register_bits;
    logic [8:0] sum;
    logic       taken;
    register_bits = start_state;
    sum = 9'd0;
    for (int step = 0; step < 3; step++) begin
      taken = parity ? (register_bits[2] ^ register_bits[0]) : (register_bits[1] ^ register_bits[0]);
      if (taken) begin
        sum = sum + {{3{tail[12*step+6*parity+5]}}, tail[12*step+6*parity+:6]};
      end
      register_bits = {1'b0, register_bits[2:1]};
    end
    return sum;
  endfunction

  // Visit the eight states twice: first for the maximum, then for raw - max
  assign state = count[2:0];

  // Add the two halves a cycle later
  always_ff @(posedge clk) begin
    for (int encoder = 0; encoder < 2; encoder++) begin
      sum_x[encoder] <= tail_sum(llrs[36*encoder+:36], state, 1'b0);
      sum_z[encoder] <= tail_sum(llrs[36*encoder+:36], state, 1'b1);
    end
    state_sum  <= state;
    sum_second <= count[3];
  end

  always_comb begin
    for (int encoder = 0; encoder < 2; encoder++) begin
      raw[encoder] = sum_x[encoder] + sum_z[encoder];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      count     <= 4'd0;
      sum_valid <= 1'b0;
    end else if (start) begin
      busy  <= 1'b1;
      done  <= 1'b0;
      count <= 4'd0;
    end else begin
      sum_valid <= busy;
      if (busy) begin
        count <= count + 4'd1;
        if (count == 4'd15) begin
          busy <= 1'b0;
        end
      end
      if (sum_valid && !busy) begin
        done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      llrs <= beat;
    end
    for (int encoder = 0; encoder < 2; encoder++) begin
      if (sum_valid && !sum_second) begin
        if (state_sum == 3'd0 || $signed(raw[encoder]) > $signed(best[encoder])) begin
          best[encoder] <= raw[encoder];
        end
      end

      // Store raw - max, limited to 255; a constant slice per state keeps the
      // write a plain register enable in synthesis
      for (int target = 0; target < 8; target++) begin
        if (sum_valid && sum_second && state_sum == 3'(target)) begin
          metrics[64*encoder+8*target+:8] <= (9'(best[encoder] - raw[encoder]) > 9'd255) ? 8'd255 : 8'(best[encoder] - raw[encoder]);
        end
      end
    end
  end

endmodule
