// Slot, round and thread counter

module tdec_slice_counter
  import tdec_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       advance,
  input  logic                       abort,
  input  logic                       start,
  input  logic [4:0]                 last_slot,

  output logic                       running,
  output logic [4:0]                 slot,
  output logic [1:0]                 ring,
  output logic [4:0]                 round,
  output logic [$clog2(THREADS)-1:0] thread
);

  localparam int THREAD_BITS = $clog2(THREADS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot    <= '0;
      ring    <= '0;
      round   <= '0;
      thread  <= '0;
    end else if (abort) begin
      running <= 1'b0;
    end else if (advance) begin
      if (start) begin
        running <= 1'b1;
        slot    <= '0;
        ring    <= '0;
        round   <= '0;
        thread  <= '0;
      end else if (running) begin
        if (thread == THREAD_BITS'(THREADS - 1)) begin
          thread <= '0;
          round  <= round + 5'd1;
          if (round == 5'd31) begin
            slot <= slot + 5'd1;
            ring <= (ring == 2'd2) ? 2'd0 : ring + 2'd1;
            if (slot == last_slot) begin
              running <= 1'b0;
            end
          end
        end else begin
          thread <= thread + 1'b1;
        end
      end
    end
  end

endmodule
