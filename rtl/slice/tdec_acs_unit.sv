// Radix-2 add-compare-select unit

module tdec_acs_unit #(
  parameter int METRIC_BITS = 10,
  parameter int GAMMA_BITS  = 9
) (
  input  logic signed [METRIC_BITS-1:0] metric0,
  input  logic signed [GAMMA_BITS-1:0]  gamma0,
  input  logic signed [METRIC_BITS-1:0] metric1,
  input  logic signed [GAMMA_BITS-1:0]  gamma1,
  output logic signed [METRIC_BITS:0]   best,
  output logic                          decision
);

  logic signed [METRIC_BITS:0] candidate0;
  logic signed [METRIC_BITS:0] candidate1;

  // Add branch metrics
  assign candidate0 = (METRIC_BITS + 1)'(metric0) + (METRIC_BITS + 1)'(gamma0);
  assign candidate1 = (METRIC_BITS + 1)'(metric1) + (METRIC_BITS + 1)'(gamma1);

  // Select the second branch only when strictly larger
  assign decision = candidate1 > candidate0;
  assign best     = decision ? candidate1 : candidate0;

endmodule
