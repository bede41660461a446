// Exchange queue

module tdec_crossbar_queue #(
  parameter int WIDTH = 20,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic                       not_empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        entry [DEPTH];

  // Move pointers and count; never push into a full queue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end

      assert (!(push && !pop && (count == COUNT_BITS'(DEPTH))));
      assert (!(pop && (count == '0)));
    end
  end

  // Store entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] word;

    // Load an entry by enable, not by a clock gate, because the top's tree
    // clocks gates with the partitions, far ahead of the registers that
    // drive their enables
    always_ff @(posedge clk) begin
      if (push && (write_pointer == POINTER_BITS'(e))) begin
        word <= push_data;
      end
    end

    assign entry[e] = word;
  end

  assign head_data = entry[read_pointer];
  assign not_empty = (count != '0);

endmodule
