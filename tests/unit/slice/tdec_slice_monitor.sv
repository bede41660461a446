// Exchange and decision trace of one slice

module tdec_slice_monitor (
  input logic         clk,
  input logic [1:0]   ctl_slice_id,
  input logic         ctl_start,
  input logic         ctl_interleaved,
  input logic         xo_valid,
  input logic         xo_ready,
  input logic [19:0]  xo_data,
  input logic [3:0]   hd_out_valid,
  input logic [3:0]   hd_out_edge,
  input logic [127:0] hd_out_data,
  input logic [8:0]   length,
  input logic [12:0]  qpp_top,
  input logic [12:0]  qpp_top_step,
  input logic [12:0]  qpp_top_gap,
  input logic [12:0]  qpp_gap_step,
  input logic [12:0]  backward_pi,
  input logic         init,
  input logic         word_cfg,
  input logic [3:0][12:0] offset_a,
  input logic [4:0]   windows,
  input logic [127:0] ld_out_data
);

  int cycle = 0;
  bit trace;

  initial begin
    trace = $test$plusargs("slice_trace");
  end

  // Print every start, message and own lane word
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (trace && ctl_start) begin
      $display("SLICE %0d START interleaved %0d at %0d", ctl_slice_id, ctl_interleaved, cycle);
    end
    if (trace && word_cfg) begin
      $display("SLICE %0d CFG at %0d code %0d k %0d f1 %0d f2 %0d single %0d broadcast %0d", ctl_slice_id,
               cycle, ld_out_data[1:0], ld_out_data[14:2], ld_out_data[23:15], ld_out_data[33:24], ld_out_data[34], ld_out_data[35]);
    end
    if (trace && init) begin
      $display("SLICE %0d CONFIG at %0d windows %0d offsets %0d/%0d %0d/%0d length %0d top %0d/%0d step %0d/%0d gap %0d/%0d gap_step %0d/%0d", ctl_slice_id, cycle, windows, offset_a[1][12:5], offset_a[1][4:0], offset_a[3][12:5], offset_a[3][4:0], length,
               qpp_top[12:9], qpp_top[8:0], qpp_top_step[12:9], qpp_top_step[8:0], qpp_top_gap[12:9], qpp_top_gap[8:0],
               qpp_gap_step[12:9], qpp_gap_step[8:0]);
    end
    if (trace && xo_valid && xo_ready) begin
      $display("SLICE %0d MSG value %0d slice %0d thread %0d step %0d",
               ctl_slice_id, $signed(xo_data[6:0]), xo_data[19:18], xo_data[17:16], xo_data[15:7]);
    end
    if (trace && hd_out_valid[0]) begin
      $display("SLICE %0d LANE edge %0d data %08x", ctl_slice_id, hd_out_edge[0], hd_out_data[31:0]);
    end
  end

endmodule

bind tdec_slice tdec_slice_monitor u_monitor (.*);
