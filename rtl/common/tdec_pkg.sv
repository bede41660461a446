// Engine-wide constants

package tdec_pkg;

  // Threads per slice; the forward-metric stack bounds it at 4
  localparam int THREADS = 4;

  localparam int SLICES = 4;
  localparam int WINDOW = 32;

  // Number formats
  localparam int LLR_BITS    = 6;
  localparam int VALUE_BITS  = 7;
  localparam int EXT_BITS    = 8;
  localparam int METRIC_BITS = 10;
  localparam int STORED_BITS = 8;

  // Codes
  localparam logic [1:0] CODE_LTE  = 2'd0;
  localparam logic [1:0] CODE_3G   = 2'd1;
  localparam logic [1:0] CODE_TBCC = 2'd2;

  // Load word types
  localparam logic [2:0] LD_CHAN  = 3'd0;
  localparam logic [2:0] LD_ADDR  = 3'd1;
  localparam logic [2:0] LD_ENTRY = 3'd2;
  localparam logic [2:0] LD_CFG   = 3'd3;
  localparam logic [2:0] LD_TAIL  = 3'd4;
  localparam logic [2:0] LD_EDGE  = 3'd5;

  // Extrinsic message fields
  localparam int INDEX_BITS = 11;
  localparam int MSG_BITS   = 20;

endpackage
