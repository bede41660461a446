// Exchange receiver

module tdec_exchange_in
  import tdec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   mode_3g,
  input  logic                   start,
  input  logic                   write_bank,
  input  logic [1:0]             tag,

  input  logic                   message_valid,
  input  logic [MSG_BITS-1:0]    message,
  output logic                   late,

  input  logic [1:0]             window_thread,
  input  logic [4:0]             window_step,
  output logic [VALUE_BITS-1:0]  window_value,

  output logic                   store_request,
  output logic                   store_write,
  output logic                   store_bank,
  output logic [7:0]             store_address,
  output logic [63:0]            store_data,
  input  logic [63:0]            store_rdata,
  input  logic                   store_grant
);

  localparam int ENTRIES = THREADS * WINDOW;

  logic [VALUE_BITS-1:0] value;
  logic [1:0]            thread;
  logic [8:0]            step;
  logic [INDEX_BITS-1:0] index;
  logic                  accepted;

  assign value    = message[VALUE_BITS-1:0];
  assign index    = message[17:7];
  assign step     = index[8:0];
  assign thread   = index[10:9];
  assign accepted = message_valid && (message[19:18] == tag);

  // Drop a message of another half-iteration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late <= 1'b0;
    end else begin
      late <= message_valid && (message[19:18] != tag);
    end
  end

  // Pack LTE arrivals eight to a word in arrival order
  logic [10:0]                arrival;
  logic [7:0][VALUE_BITS-1:0] pack;
  logic [7:0][VALUE_BITS-1:0] pack_next;
  logic                       pack_request;
  logic                       pack_bank;
  logic [7:0]                 pack_address;
  logic [63:0]                pack_data;

  always_comb begin
    pack_next = pack;
    pack_next[arrival[2:0]] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival      <= '0;
      pack         <= '0;
      pack_request <= 1'b0;
      pack_bank    <= 1'b0;
      pack_address <= '0;
      pack_data    <= '0;
    end else begin
      if (store_grant) begin
        pack_request <= 1'b0;
      end
      if (start) begin
        arrival <= '0;
        if (arrival[2:0] != 3'd0) begin
          pack_request <= 1'b1;
          pack_bank    <= write_bank;
          pack_address <= arrival[10:3];
          pack_data    <= widen(pack);
        end
      end else if (accepted && !mode_3g) begin
        arrival <= arrival + 11'd1;
        pack    <= pack_next;
        if (arrival[2:0] == 3'd7) begin
          pack_request <= 1'b1;
          pack_bank    <= write_bank;
          pack_address <= arrival[10:3];
          pack_data    <= widen(pack_next);
        end
      end
    end
  end

  function automatic logic [63:0] widen(logic [7:0][VALUE_BITS-1:0] values);
    logic [63:0]           word;
    logic [VALUE_BITS-1:0] lane_value;
    for (int lane = 0; lane < 8; lane++) begin
      lane_value = values[lane];
      word[8*lane +: 8] = {lane_value[VALUE_BITS-1], lane_value};
    end
    return word;
  endfunction

  // Read-modify-write each 3G arrival at its index, word 40 thread + step / 8: read in the
  // cycle after the arrival and write back in the next, before the next arrival can be read
  logic                  merge_read;
  logic                  merge_write;
  logic                  merge_bank;
  logic [7:0]            merge_address;
  logic [2:0]            merge_lane;
  logic [VALUE_BITS-1:0] merge_value;
  logic [63:0]           merge_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_read    <= 1'b0;
      merge_write   <= 1'b0;
      merge_bank    <= 1'b0;
      merge_address <= '0;
      merge_lane    <= '0;
      merge_value   <= '0;
    end else begin
      merge_read  <= accepted && mode_3g;
      merge_write <= merge_read;
      if (accepted && mode_3g) begin
        merge_bank    <= write_bank;
        merge_address <= {thread, 5'd0} + {2'd0, thread, 3'd0} + {2'd0, step[8:3]};
        merge_lane    <= step[2:0];
        merge_value   <= value;
      end
    end
  end

  always_comb begin
    merge_data = store_rdata;
    for (int lane = 0; lane < 8; lane++) begin
      if (merge_lane == 3'(lane)) begin
        merge_data[8*lane +: 8] = {merge_value[VALUE_BITS-1], merge_value};
      end
    end
  end

  assign store_request = merge_read || merge_write || pack_request;
  assign store_write   = !merge_read;
  assign store_bank    = (merge_read || merge_write) ? merge_bank : pack_bank;
  assign store_address = (merge_read || merge_write) ? merge_address : pack_address;
  assign store_data    = merge_write ? merge_data : pack_data;

  // Keep window 0 at its index, one clock gate per entry
  logic [VALUE_BITS-1:0] window_file [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = accepted && (step[8:5] == 4'd0) &&
                         ({thread, step[4:0]} == 7'(entry));

    tdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [VALUE_BITS-1:0] entry_value;

    always_ff @(posedge entry_clk) begin
      entry_value <= value;
    end

    assign window_file[entry] = entry_value;
  end

  assign window_value = window_file[{window_thread, window_step}];

endmodule
