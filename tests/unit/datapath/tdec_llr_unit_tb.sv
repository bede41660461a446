// LLR unit vector bench

module tdec_llr_unit_tb
  import tdec_pkg::*;
#(
  parameter int TAG_BITS = 16
);

  logic                        clk;
  logic                        rst_n;
  logic                        enable;
  logic                        in_valid;
  logic                        in_interleaved;
  logic [7:0][STORED_BITS-1:0] in_alpha;
  logic [7:0][METRIC_BITS-1:0] in_beta;
  logic [LLR_BITS-1:0]         in_ls;
  logic [EXT_BITS-1:0]         in_la;
  logic [LLR_BITS-1:0]         in_lp;
  logic [TAG_BITS-1:0]         in_tag;
  logic                        out_valid;
  logic [VALUE_BITS-1:0]       out_value;
  logic                        out_decision;
  logic [TAG_BITS-1:0]         out_tag;

  tdec_llr_unit #(
    .TAG_BITS (TAG_BITS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .enable         (enable),
    .in_valid       (in_valid),
    .in_interleaved (in_interleaved),
    .in_alpha       (in_alpha),
    .in_beta        (in_beta),
    .in_ls          (in_ls),
    .in_la          (in_la),
    .in_lp          (in_lp),
    .in_tag         (in_tag),
    .out_valid      (out_valid),
    .out_value      (out_value),
    .out_decision   (out_decision),
    .out_tag        (out_tag)
  );

  initial begin
    string stimulus_path;
    string response_path;
    int    stimulus;
    int    response;
    int    fields;
    int    cycles;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "no +stimulus file given");
    end
    if (!$value$plusargs("response=%s", response_path)) begin
      $fatal(1, "no +response file given");
    end
    stimulus = $fopen(stimulus_path, "r");
    response = $fopen(response_path, "w");
    if (stimulus == 0 || response == 0) begin
      $fatal(1, "cannot open the vector files");
    end

    clk    = 1'b0;
    cycles = 0;

    // Apply one vector per cycle and record the outputs before the edge
    while (!$feof(stimulus)) begin
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h\n",
                       rst_n, enable, in_valid, in_interleaved, in_alpha, in_beta,
                       in_ls, in_la, in_lp, in_tag);
      if (fields != 10) begin
        break;
      end
      #5;
      $fdisplay(response, "%h %h %h %h", out_valid, out_value, out_decision, out_tag);
      clk = 1'b1;
      #5;
      clk = 1'b0;
      cycles++;
      if (cycles % 10000 == 0) begin
        $display("llr unit bench: %0d cycles", cycles);
      end
    end

    $fclose(stimulus);
    $fclose(response);
    $display("llr unit bench: %0d cycles applied", cycles);
    $finish;
  end

endmodule
