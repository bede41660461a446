// Channel-fetch write mask: the shift-and-subtract form and the per-unit compare

module old_mask(input logic [4:0] first_unit, input logic [5:0] unit_count, output logic [31:0] write_mask);
  logic [63:0] count_mask, placed_mask;
  assign count_mask  = (64'd1 << unit_count) - 64'd1;
  assign placed_mask = count_mask << first_unit;
  assign write_mask  = placed_mask[31:0] | placed_mask[63:32];
endmodule
module new_mask(input logic [4:0] first_unit, input logic [5:0] unit_count, output logic [31:0] write_mask);
  for (genvar unit = 0; unit < 32; unit++) begin : g_mask
    logic [4:0] offset;
    assign offset = 5'(unit) - first_unit;
    assign write_mask[unit] = {1'b0, offset} < unit_count;
  end
endmodule
