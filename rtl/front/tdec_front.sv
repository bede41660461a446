// Front-end partition

module tdec_front
  import tdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         dm_valid,
  output logic         dm_ready,
  input  logic [127:0] dm_data,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,
  output logic         dec_last,
  output logic         dec_crc_ok,
  output logic [3:0]   dec_iter,

  output logic         ld_out_valid,
  output logic [2:0]   ld_out_type,
  output logic [1:0]   ld_out_slice,
  output logic [7:0]   ld_out_addr,
  output logic [127:0] ld_out_data,

  input  logic [3:0]   hd_in_valid,
  input  logic [3:0]   hd_in_edge,
  input  logic [127:0] hd_in_data,

  output logic         ctl_blk_ready,
  output logic [1:0]   ctl_blk_code,
  output logic [3:0]   ctl_blk_iter,
  output logic         ctl_blk_crc,
  output logic [1:0]   ctl_blk_slice,
  output logic         ctl_p2_ready,
  output logic         ctl_crc_valid,
  output logic         ctl_crc_pass,
  output logic         ctl_out_free,
  input  logic         ctl_accept,
  input  logic         ctl_nat_start,
  input  logic         ctl_a_free,
  input  logic         ctl_final,
  input  logic [3:0]   ctl_final_iter,
  input  logic [3:0]   ctl_slice_busy
);

  // Scan is stitched after placement, so the chain ports stay open here
  assign scan_out = 4'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] test_ports;
  assign test_ports = {scan_en, test_mode, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the iteration control inputs
  logic       accept;
  logic       nat_start;
  logic       a_free;
  logic       final_block;
  logic [3:0] final_iter;
  logic [3:0] slice_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept      <= 1'b0;
      nat_start   <= 1'b0;
      a_free      <= 1'b0;
      final_block <= 1'b0;
      final_iter  <= 4'd0;
      slice_busy  <= 4'd0;
    end else begin
      accept      <= ctl_accept;
      nat_start   <= ctl_nat_start;
      a_free      <= ctl_a_free;
      final_block <= ctl_final;
      final_iter  <= ctl_final_iter;
      slice_busy  <= ctl_slice_busy;
    end
  end

  // Input staging buffer
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_take;
  logic         head_blocked;
  logic         stage0_en;
  logic         stage0_we;
  logic [7:0]   stage0_addr;
  logic [63:0]  stage0_wdata;
  logic [63:0]  stage0_rdata;

  tdec_front_stage u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .dm_valid     (dm_valid),
    .dm_ready     (dm_ready),
    .dm_data      (dm_data),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_take    (head_take),
    .head_blocked (head_blocked),
    .stage_en     (stage0_en),
    .stage_we     (stage0_we),
    .stage_addr   (stage0_addr),
    .stage_wdata  (stage0_wdata),
    .stage_rdata  (stage0_rdata)
  );

  tdec_sram_256x64 u_stage0 (
    .clk   (clk),
    .en    (stage0_en),
    .we    (stage0_we),
    .addr  (stage0_addr),
    .wdata (stage0_wdata),
    .rdata (stage0_rdata)
  );

  // Block loader
  logic              loader_valid;
  logic [2:0]        loader_type;
  logic [1:0]        loader_slice;
  logic [7:0]        loader_addr;
  logic [127:0]      loader_data;
  logic              lte_start;
  logic              prime_start;
  logic              lte_busy;
  logic              prime_busy;
  logic [12:0]       size;
  logic              single;
  logic [8:0]        f1;
  logic [9:0]        f2;
  logic [15:0][12:0] bounds;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][8:0]  lengths;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              out_free;
  logic [3:0]        tbcc_out_done;
  logic [12:0]       run_size;
  logic [1:0]        run_crc;
  logic [3:0]        run_iter;
  logic [3:0]        tbcc_start;
  logic [3:0][8:0]   tbcc_size;
  logic [3:0][1:0]   tbcc_crc;
  logic              bus_valid;
  logic [2:0]        bus_type;
  logic [1:0]        bus_slice;
  logic [7:0]        bus_addr;
  logic [127:0]      bus_data;
  logic              bus_accept;

  tdec_front_loader u_loader (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_take     (head_take),
    .head_blocked  (head_blocked),
    .bus_valid     (loader_valid),
    .bus_type      (loader_type),
    .bus_slice     (loader_slice),
    .bus_addr      (loader_addr),
    .bus_data      (loader_data),
    .bus_accept    (bus_accept && !lte_busy && !prime_busy),
    .accept        (accept),
    .nat_start     (nat_start),
    .a_free        (a_free),
    .final_block   (final_block),
    .slice_busy    (slice_busy),
    .blk_ready     (ctl_blk_ready),
    .blk_code      (ctl_blk_code),
    .blk_iter      (ctl_blk_iter),
    .blk_crc       (ctl_blk_crc),
    .blk_slice     (ctl_blk_slice),
    .p2_ready      (ctl_p2_ready),
    .lte_start     (lte_start),
    .prime_start   (prime_start),
    .lists_busy    (lte_busy || prime_busy),
    .size          (size),
    .single        (single),
    .f1            (f1),
    .f2            (f2),
    .bounds        (bounds),
    .lengths       (lengths),
    .out_free      (out_free),
    .tbcc_out_done (tbcc_out_done),
    .run_size      (run_size),
    .run_crc       (run_crc),
    .run_iter      (run_iter),
    .tbcc_start    (tbcc_start),
    .tbcc_size     (tbcc_size),
    .tbcc_crc      (tbcc_crc)
  );

  // Interleaver list generators
  logic         lte_valid;
  logic [1:0]   lte_slice;
  logic [7:0]   lte_addr;
  logic [127:0] lte_data;
  logic         prime_valid;
  logic [1:0]   prime_slice;
  logic [7:0]   prime_addr;
  logic [127:0] prime_data;
  logic         prime_ram_en;
  logic         prime_ram_we;
  logic [7:0]   prime_ram_addr;
  logic [8:0]   prime_ram_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  stage1_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  tdec_front_qpp u_qpp (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (lte_start),
    .size       (size),
    .single     (single),
    .f1         (f1),
    .f2         (f2),
    .lengths    (lengths[3:0]),
    .busy       (lte_busy),
    .bus_valid  (lte_valid),
    .bus_slice  (lte_slice),
    .bus_addr   (lte_addr),
    .bus_data   (lte_data),
    .bus_accept (bus_accept && lte_busy)
  );

  tdec_front_prime u_prime (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (prime_start),
    .size       (size),
    .bounds     (bounds),
    .busy       (prime_busy),
    .ram_en     (prime_ram_en),
    .ram_we     (prime_ram_we),
    .ram_addr   (prime_ram_addr),
    .ram_wdata  (prime_ram_wdata),
    .ram_rdata  (stage1_rdata[8:0]),
    .bus_valid  (prime_valid),
    .bus_slice  (prime_slice),
    .bus_addr   (prime_addr),
    .bus_data   (prime_data),
    .bus_accept (bus_accept && prime_busy)
  );

  // Share the load bus, which list generation and block loading never use together
  always_comb begin
    if (lte_busy) begin
      bus_valid = lte_valid;
      bus_type  = LD_ENTRY;
      bus_slice = lte_slice;
      bus_addr  = lte_addr;
      bus_data  = lte_data;
    end else if (prime_busy) begin
      bus_valid = prime_valid;
      bus_type  = LD_ENTRY;
      bus_slice = prime_slice;
      bus_addr  = prime_addr;
      bus_data  = prime_data;
    end else begin
      bus_valid = loader_valid;
      bus_type  = loader_type;
      bus_slice = loader_slice;
      bus_addr  = loader_addr;
      bus_data  = loader_data;
    end
  end

  tdec_front_loadbus u_loadbus (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (bus_valid),
    .req_type     (bus_type),
    .req_slice    (bus_slice),
    .req_addr     (bus_addr),
    .req_data     (bus_data),
    .req_accept   (bus_accept),
    .ld_out_valid (ld_out_valid),
    .ld_out_type  (ld_out_type),
    .ld_out_slice (ld_out_slice),
    .ld_out_addr  (ld_out_addr),
    .ld_out_data  (ld_out_data)
  );

  // Layout of the running block, worked out again at each natural half-iteration
  logic              run_layout_busy;
  logic              run_single;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][12:0] run_bounds;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0][8:0]  run_lengths;

  tdec_front_layout u_run_layout (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (nat_start),
    .size    (run_size),
    .busy    (run_layout_busy),
    .single  (run_single),
    .bounds  (run_bounds),
    .lengths (run_lengths)
  );

  // Decision collection
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        nat_done;
  logic [3:0]  tbcc_done;

  tdec_front_collect u_collect (
    .clk         (clk),
    .rst_n       (rst_n),
    .hd_in_valid (hd_in_valid),
    .hd_in_edge  (hd_in_edge),
    .hd_in_data  (hd_in_data),
    .nat_start   (nat_start),
    .layout_busy (run_layout_busy),
    .lengths     (run_lengths),
    .tbcc_start  (tbcc_start),
    .tbcc_size   (tbcc_size),
    .write_valid (write_valid),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .nat_done    (nat_done),
    .tbcc_done   (tbcc_done)
  );

  // CRC check and output
  logic       read_en;
  logic [7:0] read_addr;

  tdec_front_reader u_reader (
    .clk           (clk),
    .rst_n         (rst_n),
    .nat_start     (nat_start),
    .nat_done      (nat_done),
    .final_block   (final_block),
    .final_iter    (final_iter),
    .single        (run_single),
    .lengths       (run_lengths),
    .run_crc       (run_crc),
    .run_iter      (run_iter),
    .crc_valid     (ctl_crc_valid),
    .crc_pass      (ctl_crc_pass),
    .out_free      (out_free),
    .tbcc_done     (tbcc_done),
    .tbcc_size     (tbcc_size),
    .tbcc_crc      (tbcc_crc),
    .tbcc_out_done (tbcc_out_done),
    .port_busy     (write_valid),
    .read_en       (read_en),
    .read_addr     (read_addr),
    .read_data     (stage1_rdata[31:0]),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .dec_crc_ok    (dec_crc_ok),
    .dec_iter      (dec_iter)
  );

  assign ctl_out_free = out_free;

  // Lend the decision buffer to the 3G generator while no block runs
  logic        stage1_en;
  logic        stage1_we;
  logic [7:0]  stage1_addr;
  logic [63:0] stage1_wdata;

  always_comb begin
    if (prime_busy) begin
      stage1_en    = prime_ram_en;
      stage1_we    = prime_ram_we;
      stage1_addr  = prime_ram_addr;
      stage1_wdata = {55'd0, prime_ram_wdata};
    end else if (write_valid) begin
      stage1_en    = 1'b1;
      stage1_we    = 1'b1;
      stage1_addr  = write_addr;
      stage1_wdata = {32'd0, write_data};
    end else begin
      stage1_en    = read_en;
      stage1_we    = 1'b0;
      stage1_addr  = read_addr;
      stage1_wdata = {32'd0, write_data};
    end
  end

  tdec_sram_256x64 u_stage1 (
    .clk   (clk),
    .en    (stage1_en),
    .we    (stage1_we),
    .addr  (stage1_addr),
    .wdata (stage1_wdata),
    .rdata (stage1_rdata)
  );

endmodule
