// Front-end unit testbench

module tb_front;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         dm_valid = 1'b0;
  logic         dm_ready;
  logic [127:0] dm_data = '0;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [63:0]  dec_data;
  logic         dec_last;
  logic         dec_crc_ok;
  logic [3:0]   dec_iter;
  logic         ld_out_valid;
  logic [2:0]   ld_out_type;
  logic [1:0]   ld_out_slice;
  logic [7:0]   ld_out_addr;
  logic [127:0] ld_out_data;
  logic [3:0]   hd_in_valid = '0;
  logic [3:0]   hd_in_edge = '0;
  logic [127:0] hd_in_data = '0;
  logic         ctl_blk_ready;
  logic [1:0]   ctl_blk_code;
  logic [3:0]   ctl_blk_iter;
  logic         ctl_blk_crc;
  logic [1:0]   ctl_blk_slice;
  logic         ctl_p2_ready;
  logic         ctl_crc_valid;
  logic         ctl_crc_pass;
  logic         ctl_out_free;
  logic         ctl_accept = 1'b0;
  logic         ctl_nat_start = 1'b0;
  logic         ctl_a_free = 1'b0;
  logic         ctl_final = 1'b0;
  logic [3:0]   ctl_final_iter = '0;
  logic [3:0]   ctl_slice_busy = '0;
  logic [3:0]   scan_out;

  tdec_front dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .dm_valid       (dm_valid),
    .dm_ready       (dm_ready),
    .dm_data        (dm_data),
    .dec_valid      (dec_valid),
    .dec_ready      (dec_ready),
    .dec_data       (dec_data),
    .dec_last       (dec_last),
    .dec_crc_ok     (dec_crc_ok),
    .dec_iter       (dec_iter),
    .ld_out_valid   (ld_out_valid),
    .ld_out_type    (ld_out_type),
    .ld_out_slice   (ld_out_slice),
    .ld_out_addr    (ld_out_addr),
    .ld_out_data    (ld_out_data),
    .hd_in_valid    (hd_in_valid),
    .hd_in_edge     (hd_in_edge),
    .hd_in_data     (hd_in_data),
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

  always #5 clk = ~clk;

  integer cycle = 0;
  integer log_file;
  integer beat_file;
  integer plan_file;
  integer gap_percent;
  integer stall_percent;
  logic   beats_done = 1'b0;
  logic   plan_done = 1'b0;
  integer words_out = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Record the load bus and the control outputs
  always @(posedge clk) begin
    if (rst_n) begin
      if (ld_out_valid) begin
        $fdisplay(log_file, "LD %0d %0d %0d %0d %032x", cycle, ld_out_type, ld_out_slice, ld_out_addr, ld_out_data);
      end
      if (ctl_crc_valid) begin
        $fdisplay(log_file, "CRC %0d %0d", cycle, ctl_crc_pass);
      end
      if (dec_valid && dec_ready) begin
        $fdisplay(log_file, "DEC %0d %016x %0d %0d %0d", cycle, dec_data, dec_last, dec_crc_ok, dec_iter);
        words_out <= words_out + 1;
      end
    end
  end

  // Randomize dec_ready
  always @(posedge clk) begin
    dec_ready <= ($urandom() % 100) >= stall_percent;
  end

  // Send the demapper beats, with random gaps
  initial begin : demapper
    logic [127:0] beat;
    integer       status;
    wait (rst_n);
    @(posedge clk);
    while (!$feof(beat_file)) begin
      status = $fscanf(beat_file, "%h\n", beat);
      if (status != 1) begin
        break;
      end
      while (($urandom() % 100) < gap_percent) begin
        @(posedge clk);
      end
      dm_valid <= 1'b1;
      dm_data  <= beat;
      @(posedge clk);
      while (!dm_ready) begin
        @(posedge clk);
      end
      dm_valid <= 1'b0;
    end
    beats_done = 1'b1;
  end

  // Play iteration control and the slices from the plan file
  initial begin : control
    string  kind;
    integer status;
    integer value;
    integer lane;
    logic [31:0] word;
    integer count;
    integer iterations;
    integer code;
    logic [3:0] busy_slices;
    busy_slices = '0;
    wait (rst_n);
    forever begin
      status = $fscanf(plan_file, "%s", kind);
      if (status != 1) begin
        break;
      end
      if (kind == "READY") begin
        // READY code together: wait for a ready block and take it, with the first
        // natural start in the same cycle when together is 1
        status = $fscanf(plan_file, "%d %d\n", code, value);
        while (!ctl_blk_ready) @(posedge clk);
        if (code != 2) begin
          while (!ctl_out_free) @(posedge clk);
        end
        $fdisplay(log_file, "READY %0d %0d %0d %0d %0d", cycle, ctl_blk_code, ctl_blk_iter, ctl_blk_crc, ctl_blk_slice);
        if (value == 1) begin
          $fdisplay(log_file, "NAT %0d", cycle);
        end
        ctl_accept    <= 1'b1;
        ctl_nat_start <= value[0];
        @(posedge clk);
        ctl_accept    <= 1'b0;
        ctl_nat_start <= 1'b0;
        repeat (3) @(posedge clk);
      end else if (kind == "NAT") begin
        status = $fscanf(plan_file, "%d\n", value);
        $fdisplay(log_file, "NAT %0d", cycle);
        ctl_nat_start <= 1'b1;
        @(posedge clk);
        ctl_nat_start <= 1'b0;
        repeat (value) @(posedge clk);
      end else if (kind == "WORDS") begin
        // WORDS count, then count lines of "lane word"; lanes advance together
        status = $fscanf(plan_file, "%d\n", count);
        for (int index = 0; index < count; index++) begin
          status = $fscanf(plan_file, "%d %h\n", lane, word);
          if (lane == 4) begin
            @(posedge clk);
            hd_in_valid <= '0;
          end else begin
            hd_in_valid[lane] <= 1'b1;
            hd_in_data[32*lane+:32] <= word;
          end
        end
        hd_in_valid <= '0;
        @(posedge clk);
      end else if (kind == "EDGE") begin
        status = $fscanf(plan_file, "%d\n", lane);
        hd_in_valid[lane] <= 1'b1;
        hd_in_edge[lane]  <= 1'b1;
        hd_in_data[32*lane+:32] <= 32'hDEAD_BEEF;
        @(posedge clk);
        hd_in_valid <= '0;
        hd_in_edge  <= '0;
      end else if (kind == "P2") begin
        while (!ctl_p2_ready) @(posedge clk);
        $fdisplay(log_file, "P2 %0d", cycle);
      end else if (kind == "AFREE") begin
        $fdisplay(log_file, "AFREE %0d", cycle);
        ctl_a_free <= 1'b1;
        @(posedge clk);
        ctl_a_free <= 1'b0;
      end else if (kind == "WAIT") begin
        status = $fscanf(plan_file, "%d\n", value);
        repeat (value) @(posedge clk);
      end else if (kind == "FINAL") begin
        status = $fscanf(plan_file, "%d\n", iterations);
        $fdisplay(log_file, "FINAL %0d", cycle);
        ctl_final_iter <= 4'(iterations);
        ctl_final <= 1'b1;
        @(posedge clk);
        ctl_final <= 1'b0;
      end else if (kind == "BUSY") begin
        status = $fscanf(plan_file, "%d %d\n", lane, value);
        busy_slices[lane] = value[0];
        ctl_slice_busy <= busy_slices;
      end else if (kind == "OUT") begin
        // OUT n: wait until n output words have been taken
        status = $fscanf(plan_file, "%d\n", value);
        while (words_out < value) @(posedge clk);
      end
    end
    plan_done = 1'b1;
  end

  initial begin
    string path;
    if (!$value$plusargs("dir=%s", path)) begin
      path = ".";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    beat_file = $fopen({path, "/beats.hex"}, "r");
    plan_file = $fopen({path, "/plan.txt"}, "r");
    log_file  = $fopen({path, "/log.txt"}, "w");
    if (beat_file == 0 || plan_file == 0 || log_file == 0) begin
      $display("FAIL cannot open the case files in %s", path);
      $finish;
    end
    if ($test$plusargs("trace")) begin
      $dumpfile({path, "/wave.vcd"});
      $dumpvars(0, tb_front);
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
  end

  // Stop when the plan has run and the output has drained, or at the cycle limit
  initial begin
    wait (plan_done);
    repeat (2000) @(posedge clk);
    $fdisplay(log_file, "END %0d", cycle);
    $fclose(log_file);
    $finish;
  end

  initial begin
    integer limit;
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 400000;
    end
    wait (cycle >= limit);
    $fdisplay(log_file, "TIMEOUT %0d", cycle);
    $fclose(log_file);
    $finish;
  end

endmodule
