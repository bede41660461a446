// ACS array vector bench

module tdec_acs_array_tb
  import tdec_pkg::*;
#(
  parameter bit BACKWARD = 0,
  parameter int STAGES   = THREADS
);

  logic                        clk;
  logic                        rst_n;
  logic                        enable;
  logic                        in_load;
  logic [7:0][METRIC_BITS-1:0] in_init;
  logic                        in_step;
  logic [EXT_BITS-1:0]         in_lu;
  logic [LLR_BITS-1:0]         in_lp;
  logic [7:0][METRIC_BITS-1:0] entry_metrics;
  logic                        tbcc_mode;
  logic [7:0][METRIC_BITS-1:0] tbcc_pred0;
  logic [7:0][METRIC_BITS-1:0] tbcc_pred1;
  logic [7:0][EXT_BITS-1:0]    tbcc_gamma0;
  logic [7:0][EXT_BITS-1:0]    tbcc_gamma1;
  logic [METRIC_BITS-1:0]      tbcc_offset;
  logic                        tbcc_valid;
  logic                        out_valid;
  logic [7:0][METRIC_BITS-1:0] out_metrics;
  logic [7:0]                  out_decisions;

  tdec_acs_array #(
    .BACKWARD (BACKWARD),
    .STAGES   (STAGES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .enable        (enable),
    .in_load       (in_load),
    .in_init       (in_init),
    .in_step       (in_step),
    .in_lu         (in_lu),
    .in_lp         (in_lp),
    .entry_metrics (entry_metrics),
    .tbcc_mode     (tbcc_mode),
    .tbcc_pred0    (tbcc_pred0),
    .tbcc_pred1    (tbcc_pred1),
    .tbcc_gamma0   (tbcc_gamma0),
    .tbcc_gamma1   (tbcc_gamma1),
    .tbcc_offset   (tbcc_offset),
    .tbcc_valid    (tbcc_valid),
    .out_valid     (out_valid),
    .out_metrics   (out_metrics),
    .out_decisions (out_decisions)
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
      fields = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       rst_n, enable, in_load, in_init, in_step, in_lu, in_lp, tbcc_mode,
                       tbcc_pred0, tbcc_pred1, tbcc_gamma0, tbcc_gamma1, tbcc_offset, tbcc_valid);
      if (fields != 14) begin
        break;
      end
      #5;
      $fdisplay(response, "%h %h %h %h", out_valid, out_metrics, out_decisions, entry_metrics);
      clk = 1'b1;
      #5;
      clk = 1'b0;
      cycles++;
      if (cycles % 10000 == 0) begin
        $display("acs array bench: %0d cycles", cycles);
      end
    end

    $fclose(stimulus);
    $fclose(response);
    $display("acs array bench: %0d cycles applied", cycles);
    $finish;
  end

endmodule
