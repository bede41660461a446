// Four-state check of the control outputs

`timescale 1ns / 1ps

module tdec_xcheck;

  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES   = 400;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.625 clk = ~clk;

  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Data inputs are unknown, handshake and test inputs idle
  logic         dm_valid = 1'b0;
  logic         dec_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic         ring_out_ready = 1'b1;
  logic [127:0] dm_data = 'x;
  logic [31:0]  ring_in_data = 'x;
  logic [4:0]   scan_in = 'x;

  logic         dm_ready;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic         dec_last;
  logic         dec_crc_ok;
  logic [3:0]   dec_iter;
  logic         ring_in_ready;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [4:0]   scan_out;

  tdec_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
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
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  int  misses = 0;
  bit  checking = 1'b0;
  int  core_checks = 0;
  int  ring_checks = 0;

  // Sample the core outputs between edges
  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ((^{dm_ready, dec_valid, dec_last}) === 1'bx) begin
        misses++;
        if (misses <= 10) begin
          $display("[%0t] unknown core output: dm_ready %b dec_valid %b dec_last %b", $time, dm_ready, dec_valid, dec_last);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ((^{ring_in_ready, ring_out_valid}) === 1'bx) begin
        misses++;
        if (misses <= 10) begin
          $display("[%0t] unknown ring output: ring_in_ready %b ring_out_valid %b", $time, ring_in_ready, ring_out_valid);
        end
      end
    end
  end

  initial begin
    $display("holding both resets for %0d cycles", RESET_CYCLES);
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    $display("releasing ring_rst_n, then rst_n");
    #0.3;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #0.3;
    rst_n = 1'b1;

    $display("running %0d cycles with data inputs unknown", RUN_CYCLES);
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    $display("checked core outputs at %0d and ring outputs at %0d samples: %0d unknown", core_checks, ring_checks, misses);
    if (misses == 0 && core_checks > 0 && ring_checks > 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
