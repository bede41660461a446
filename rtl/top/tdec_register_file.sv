// Control and status registers

module tdec_register_file
  import tdec_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        write,
  input  logic [3:0]  index,
  input  logic [3:0]  write_data,
  output logic [31:0] read_data,

  output logic        et_enable,
  output logic [3:0]  drain,

  input  logic        late_event,
  input  logic        block_done,
  input  logic        block_failed,
  input  logic [3:0]  block_iterations,
  input  logic        engine_busy,
  input  logic        half_done,
  input  logic [15:0] half_cycles
);

  // Register index: station in bit 3, word address below
  localparam logic [3:0] INDEX_CTRL   = 4'h0;
  localparam logic [3:0] INDEX_DRAIN  = 4'h1;
  localparam logic [3:0] INDEX_CLEAR  = 4'h2;
  localparam logic [3:0] INDEX_STATUS = 4'h8;
  localparam logic [3:0] INDEX_BLOCKS = 4'h9;
  localparam logic [3:0] INDEX_FAILS  = 4'ha;
  localparam logic [3:0] INDEX_ID     = 4'hb;
  localparam logic [3:0] INDEX_HALF   = 4'hc;

  localparam logic [31:0] ENGINE_ID = {16'h7dec, 16'(THREADS)};

  logic        late;
  logic [3:0]  last_iterations;
  logic [31:0] blocks;
  logic [31:0] fails;
  logic [15:0] longest_half;
  logic        clear_late;
  logic        clear_counters;

  assign clear_late     = access && write && (index == INDEX_CLEAR) && write_data[0];
  assign clear_counters = access && write && (index == INDEX_CLEAR) && write_data[1];

  // Update registers; an event in the cycle of a clear is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      et_enable       <= 1'b1;
      drain           <= 4'd3;
      late            <= 1'b0;
      last_iterations <= '0;
      blocks          <= '0;
      fails           <= '0;
      longest_half    <= '0;
    end else begin
      if (access && write && (index == INDEX_CTRL)) begin
        et_enable <= write_data[0];
      end
      if (access && write && (index == INDEX_DRAIN)) begin
        drain <= write_data[3:0];
      end

      late <= late_event || (late && !clear_late);

      if (block_done) begin
        last_iterations <= block_iterations;
      end

      if (clear_counters) begin
        blocks       <= 32'(block_done);
        fails        <= 32'(block_failed);
        longest_half <= half_done ? half_cycles : '0;
      end else begin
        if (block_done) begin
          blocks <= blocks + 1'b1;
        end
        if (block_failed) begin
          fails <= fails + 1'b1;
        end
        if (half_done && (half_cycles > longest_half)) begin
          longest_half <= half_cycles;
        end
      end
    end
  end

  // Read
  always_comb begin
    case (index)
      INDEX_CTRL:   read_data = {31'd0, et_enable};
      INDEX_DRAIN:  read_data = {28'd0, drain};
      INDEX_STATUS: read_data = {24'd0, last_iterations, 2'd0, engine_busy, late};
      INDEX_BLOCKS: read_data = blocks;
      INDEX_FAILS:  read_data = fails;
      INDEX_ID:     read_data = ENGINE_ID;
      INDEX_HALF:   read_data = {16'd0, longest_half};
      default:      read_data = '0;
    endcase
  end

endmodule
