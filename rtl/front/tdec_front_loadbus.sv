// Load bus output stage

module tdec_front_loadbus
  import tdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic [2:0]   req_type,
  input  logic [1:0]   req_slice,
  input  logic [7:0]   req_addr,
  input  logic [127:0] req_data,
  output logic         req_accept,
  output logic         ld_out_valid,
  output logic [2:0]   ld_out_type,
  output logic [1:0]   ld_out_slice,
  output logic [7:0]   ld_out_addr,
  output logic [127:0] ld_out_data
);

  logic [3:0] cycle;
  logic       last_memory;
  logic       req_memory;
  logic       idle_cycle;
  logic       same_slice;

  // Keep CHAN and ENTRY words to one slice at least two cycles apart
  assign req_memory = (req_type == LD_CHAN) || (req_type == LD_ENTRY);
  assign same_slice = last_memory && req_memory && (ld_out_slice == req_slice);

  // Leave the bus idle in every 16th cycle so that slices can send EDGE words
  assign idle_cycle = (cycle == 4'd15);
  assign req_accept = req_valid && !idle_cycle && !same_slice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle        <= 4'd0;
      last_memory  <= 1'b0;
      ld_out_valid <= 1'b0;
      ld_out_type  <= 3'd0;
      ld_out_slice <= 2'd0;
      ld_out_addr  <= 8'd0;
      ld_out_data  <= 128'd0;
    end else begin
      cycle        <= cycle + 4'd1;
      ld_out_valid <= req_accept;
      last_memory  <= req_accept && req_memory;
      if (req_accept) begin
        ld_out_type  <= req_type;
        ld_out_slice <= req_slice;
        ld_out_addr  <= req_addr;
        ld_out_data  <= req_data;
      end
    end
  end

endmodule
