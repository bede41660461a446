`verilator_config
// The shared package holds constants for every partition
lint_off -rule UNUSEDPARAM -file "*/tdec_pkg.sv"
