// Turbo and TBCC decoder engine

module tdec_top
  import tdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chain 4 holds only ring_clk flops, which the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]   scan_out,

  input  logic         dm_valid,
  output logic         dm_ready,
  input  logic [127:0] dm_data,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,
  output logic         dec_last,
  output logic         dec_crc_ok,
  output logic [3:0]   dec_iter,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [31:0]  ring_out_data
);

  // Resets
  logic core_rst_n;
  logic ring_side_rst_n;

  tdec_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  tdec_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_side_rst_n)
  );

  // Load chain, west to east; link n enters slice n
  logic         ld_valid [SLICES];
  logic [2:0]   ld_type [SLICES];
  logic [1:0]   ld_slice [SLICES];
  logic [7:0]   ld_addr [SLICES];
  logic [127:0] ld_data [SLICES];

  // Hard-decision chain, east to west; link n leaves slice n. The top lane
  // of slices 1 to 3 only carries the zero lanes of the east end.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]   hd_valid [SLICES];
  logic [3:0]   hd_edge [SLICES];
  logic [127:0] hd_data [SLICES];
  /* verilator lint_on UNUSEDSIGNAL */

  // Scan chains, front end first
  logic [3:0] scan_link [SLICES+2];

  assign scan_link[0] = scan_in[3:0];
  assign scan_out     = {1'b0, scan_link[SLICES+1]};

  // Exchange
  logic [SLICES-1:0]   xo_valid;
  logic [MSG_BITS-1:0] xo_data [SLICES];
  logic                xo_ready;
  logic [SLICES-1:0]   xi_valid;
  logic [MSG_BITS-1:0] xi_data [SLICES];

  // Iteration control
  logic              ctl_blk_ready;
  logic [1:0]        ctl_blk_code;
  logic [3:0]        ctl_blk_iter;
  logic              ctl_blk_crc;
  logic [1:0]        ctl_blk_slice;
  logic              ctl_p2_ready;
  logic              ctl_crc_valid;
  logic              ctl_crc_pass;
  logic              ctl_out_free;
  logic              ctl_accept;
  logic              ctl_nat_start;
  logic              ctl_a_free;
  logic              ctl_final;
  logic [3:0]        ctl_final_iter;
  logic [SLICES-1:0] ctl_slice_busy;
  logic [SLICES-1:0] ctl_start;
  logic              ctl_interleaved;
  logic              ctl_first;
  logic [1:0]        ctl_tag;
  logic              ctl_abort;
  logic [SLICES-1:0] ctl_busy;
  logic [SLICES-1:0] ctl_late;

  tdec_front u_front (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_link[0]),
    .scan_out       (scan_link[1]),
    .dm_valid       (dm_valid),
    .dm_ready       (dm_ready),
    .dm_data        (dm_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_crc_ok     (dec_crc_ok),
    .dec_iter       (dec_iter),
    .ld_out_valid   (ld_valid[0]),
    .ld_out_type    (ld_type[0]),
    .ld_out_slice   (ld_slice[0]),
    .ld_out_addr    (ld_addr[0]),
    .ld_out_data    (ld_data[0]),
    .hd_in_valid    (hd_valid[0]),
    .hd_in_edge     (hd_edge[0]),
    .hd_in_data     (hd_data[0]),
    .ctl_blk_ready  (ctl_blk_ready),
    .ctl_blk_code   (ctl_blk_code),
    .ctl_blk_iter   (ctl_blk_iter),
    .ctl_blk_crc    (ctl_blk_crc),
    .ctl_blk_slice  (ctl_blk_slice),
    .ctl_p2_ready   (ctl_p2_ready),
    .ctl_crc_valid  (ctl_crc_valid),
    .ctl_crc_pass   (ctl_crc_pass),
    .ctl_out_free   (ctl_out_free),
    .ctl_accept     (ctl_accept),
    .ctl_nat_start  (ctl_nat_start),
    .ctl_a_free     (ctl_a_free),
    .ctl_final      (ctl_final),
    .ctl_final_iter (ctl_final_iter),
    .ctl_slice_busy (ctl_slice_busy)
  );

  // Slices; the east slice passes no load words and receives no lanes
  tdec_slice u_slice0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[1]),
    .scan_out        (scan_link[2]),
    .ctl_slice_id    (2'd0),
    .ld_in_valid     (ld_valid[0]),
    .ld_in_type      (ld_type[0]),
    .ld_in_slice     (ld_slice[0]),
    .ld_in_addr      (ld_addr[0]),
    .ld_in_data      (ld_data[0]),
    .ld_out_valid    (ld_valid[1]),
    .ld_out_type     (ld_type[1]),
    .ld_out_slice    (ld_slice[1]),
    .ld_out_addr     (ld_addr[1]),
    .ld_out_data     (ld_data[1]),
    .hd_in_valid     (hd_valid[1][2:0]),
    .hd_in_edge      (hd_edge[1][2:0]),
    .hd_in_data      (hd_data[1][95:0]),
    .hd_out_valid    (hd_valid[0]),
    .hd_out_edge     (hd_edge[0]),
    .hd_out_data     (hd_data[0]),
    .xo_valid        (xo_valid[0]),
    .xo_data         (xo_data[0]),
    .xo_ready        (xo_ready),
    .xi_valid        (xi_valid[0]),
    .xi_data         (xi_data[0]),
    .ctl_start       (ctl_start[0]),
    .ctl_interleaved (ctl_interleaved),
    .ctl_first       (ctl_first),
    .ctl_tag         (ctl_tag),
    .ctl_abort       (ctl_abort),
    .ctl_busy        (ctl_busy[0]),
    .ctl_late        (ctl_late[0])
  );

  tdec_slice u_slice1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[2]),
    .scan_out        (scan_link[3]),
    .ctl_slice_id    (2'd1),
    .ld_in_valid     (ld_valid[1]),
    .ld_in_type      (ld_type[1]),
    .ld_in_slice     (ld_slice[1]),
    .ld_in_addr      (ld_addr[1]),
    .ld_in_data      (ld_data[1]),
    .ld_out_valid    (ld_valid[2]),
    .ld_out_type     (ld_type[2]),
    .ld_out_slice    (ld_slice[2]),
    .ld_out_addr     (ld_addr[2]),
    .ld_out_data     (ld_data[2]),
    .hd_in_valid     (hd_valid[2][2:0]),
    .hd_in_edge      (hd_edge[2][2:0]),
    .hd_in_data      (hd_data[2][95:0]),
    .hd_out_valid    (hd_valid[1]),
    .hd_out_edge     (hd_edge[1]),
    .hd_out_data     (hd_data[1]),
    .xo_valid        (xo_valid[1]),
    .xo_data         (xo_data[1]),
    .xo_ready        (xo_ready),
    .xi_valid        (xi_valid[1]),
    .xi_data         (xi_data[1]),
    .ctl_start       (ctl_start[1]),
    .ctl_interleaved (ctl_interleaved),
    .ctl_first       (ctl_first),
    .ctl_tag         (ctl_tag),
    .ctl_abort       (ctl_abort),
    .ctl_busy        (ctl_busy[1]),
    .ctl_late        (ctl_late[1])
  );

  tdec_slice u_slice2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[3]),
    .scan_out        (scan_link[4]),
    .ctl_slice_id    (2'd2),
    .ld_in_valid     (ld_valid[2]),
    .ld_in_type      (ld_type[2]),
    .ld_in_slice     (ld_slice[2]),
    .ld_in_addr      (ld_addr[2]),
    .ld_in_data      (ld_data[2]),
    .ld_out_valid    (ld_valid[3]),
    .ld_out_type     (ld_type[3]),
    .ld_out_slice    (ld_slice[3]),
    .ld_out_addr     (ld_addr[3]),
    .ld_out_data     (ld_data[3]),
    .hd_in_valid     (hd_valid[3][2:0]),
    .hd_in_edge      (hd_edge[3][2:0]),
    .hd_in_data      (hd_data[3][95:0]),
    .hd_out_valid    (hd_valid[2]),
    .hd_out_edge     (hd_edge[2]),
    .hd_out_data     (hd_data[2]),
    .xo_valid        (xo_valid[2]),
    .xo_data         (xo_data[2]),
    .xo_ready        (xo_ready),
    .xi_valid        (xi_valid[2]),
    .xi_data         (xi_data[2]),
    .ctl_start       (ctl_start[2]),
    .ctl_interleaved (ctl_interleaved),
    .ctl_first       (ctl_first),
    .ctl_tag         (ctl_tag),
    .ctl_abort       (ctl_abort),
    .ctl_busy        (ctl_busy[2]),
    .ctl_late        (ctl_late[2])
  );

  tdec_slice u_slice3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_link[4]),
    .scan_out        (scan_link[5]),
    .ctl_slice_id    (2'd3),
    .ld_in_valid     (ld_valid[3]),
    .ld_in_type      (ld_type[3]),
    .ld_in_slice     (ld_slice[3]),
    .ld_in_addr      (ld_addr[3]),
    .ld_in_data      (ld_data[3]),
    /* verilator lint_off PINCONNECTEMPTY */
    .ld_out_valid    (),
    .ld_out_type     (),
    .ld_out_slice    (),
    .ld_out_addr     (),
    .ld_out_data     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .hd_in_valid     (3'd0),
    .hd_in_edge      (3'd0),
    .hd_in_data      (96'd0),
    .hd_out_valid    (hd_valid[3]),
    .hd_out_edge     (hd_edge[3]),
    .hd_out_data     (hd_data[3]),
    .xo_valid        (xo_valid[3]),
    .xo_data         (xo_data[3]),
    .xo_ready        (xo_ready),
    .xi_valid        (xi_valid[3]),
    .xi_data         (xi_data[3]),
    .ctl_start       (ctl_start[3]),
    .ctl_interleaved (ctl_interleaved),
    .ctl_first       (ctl_first),
    .ctl_tag         (ctl_tag),
    .ctl_abort       (ctl_abort),
    .ctl_busy        (ctl_busy[3]),
    .ctl_late        (ctl_late[3])
  );

  // Crossbar
  logic mode_3g;
  logic exchange_activity;

  tdec_crossbar u_crossbar (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .mode_3g  (mode_3g),
    .tag      (ctl_tag),
    .xo_valid (xo_valid),
    .xo_data  (xo_data),
    .xo_ready (xo_ready),
    .xi_valid (xi_valid),
    .xi_data  (xi_data),
    .activity (exchange_activity)
  );

  // Iteration control
  logic        et_enable;
  logic [3:0]  drain;
  logic        late_event;
  logic        block_done;
  logic        block_failed;
  logic [3:0]  block_iterations;
  logic        engine_busy;
  logic        half_done;
  logic [15:0] half_cycles;

  tdec_iteration_control u_iteration (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .et_enable         (et_enable),
    .drain             (drain),
    .ctl_blk_ready     (ctl_blk_ready),
    .ctl_blk_code      (ctl_blk_code),
    .ctl_blk_iter      (ctl_blk_iter),
    .ctl_blk_crc       (ctl_blk_crc),
    .ctl_blk_slice     (ctl_blk_slice),
    .ctl_p2_ready      (ctl_p2_ready),
    .ctl_crc_valid     (ctl_crc_valid),
    .ctl_crc_pass      (ctl_crc_pass),
    .ctl_out_free      (ctl_out_free),
    .ctl_accept        (ctl_accept),
    .ctl_nat_start     (ctl_nat_start),
    .ctl_a_free        (ctl_a_free),
    .ctl_final         (ctl_final),
    .ctl_final_iter    (ctl_final_iter),
    .ctl_slice_busy    (ctl_slice_busy),
    .slice_start       (ctl_start),
    .slice_interleaved (ctl_interleaved),
    .slice_first       (ctl_first),
    .slice_tag         (ctl_tag),
    .slice_abort       (ctl_abort),
    .slice_busy        (ctl_busy),
    .slice_late        (ctl_late),
    .mode_3g           (mode_3g),
    .exchange_activity (exchange_activity),
    .late_event        (late_event),
    .block_done        (block_done),
    .block_failed      (block_failed),
    .block_iterations  (block_iterations),
    .engine_busy       (engine_busy),
    .half_done         (half_done),
    .half_cycles       (half_cycles)
  );

  // Registers
  logic        register_access;
  logic        register_write;
  logic [3:0]  register_index;
  logic [3:0]  register_write_data;
  logic [31:0] register_read_data;

  tdec_register_file u_registers (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access           (register_access),
    .write            (register_write),
    .index            (register_index),
    .write_data       (register_write_data),
    .read_data        (register_read_data),
    .et_enable        (et_enable),
    .drain            (drain),
    .late_event       (late_event),
    .block_done       (block_done),
    .block_failed     (block_failed),
    .block_iterations (block_iterations),
    .engine_busy      (engine_busy),
    .half_done        (half_done),
    .half_cycles      (half_cycles)
  );

  // Register ring: control station, then status station
  logic [1:0]  access_request;
  logic [2:0]  access_address [2];
  logic [1:0]  access_write;
  logic [3:0]  access_write_data [2];
  logic [1:0]  access_done;
  logic [1:0]  access_status;
  logic [31:0] access_read_data;
  logic        link_valid;
  logic        link_ready;
  logic [31:0] link_data;

  tdec_ring_station #(
    .REGISTERS (3)
  ) u_station_control (
    .clk               (ring_clk),
    .rst_n             (ring_side_rst_n),
    .in_valid          (ring_in_valid),
    .in_ready          (ring_in_ready),
    .in_data           (ring_in_data),
    .out_valid         (link_valid),
    .out_ready         (link_ready),
    .out_data          (link_data),
    .access_request    (access_request[0]),
    .access_address    (access_address[0]),
    .access_write      (access_write[0]),
    .access_write_data (access_write_data[0]),
    .access_done       (access_done[0]),
    .access_status     (access_status),
    .access_read_data  (access_read_data)
  );

  tdec_ring_station #(
    .REGISTERS (5)
  ) u_station_status (
    .clk               (ring_clk),
    .rst_n             (ring_side_rst_n),
    .in_valid          (link_valid),
    .in_ready          (link_ready),
    .in_data           (link_data),
    .out_valid         (ring_out_valid),
    .out_ready         (ring_out_ready),
    .out_data          (ring_out_data),
    .access_request    (access_request[1]),
    .access_address    (access_address[1]),
    .access_write      (access_write[1]),
    .access_write_data (access_write_data[1]),
    .access_done       (access_done[1]),
    .access_status     (access_status),
    .access_read_data  (access_read_data)
  );

  tdec_ring_crossing u_crossing (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_side_rst_n),
    .station_request     (access_request),
    .station_address     (access_address),
    .station_write       (access_write),
    .station_write_data  (access_write_data),
    .station_done        (access_done),
    .station_status      (access_status),
    .station_read_data   (access_read_data),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .register_access     (register_access),
    .register_write      (register_write),
    .register_index      (register_index),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

endmodule
