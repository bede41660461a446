// Channel LLR fetch for the dummy backward and forward recursions

module tdec_chan_fetch
  import tdec_pkg::*;
  import tdec_slice_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         advance,
  input  logic                         abort,
  input  logic                         scan_en,

  input  logic                         init,
  input  logic                         interleaved,
  input  logic [4:0]                   windows,
  input  logic [THREADS-1:0]           thread_mask,
  input  chan_position_t [THREADS-1:0] offset_a,
  input  chan_position_t [THREADS-1:0] offset_b,

  input  logic [1:0]                   extract_valid,
  input  logic [1:0][1:0]              extract_thread,
  input  logic [1:0][9:0]              extract_sequence,
  output logic [1:0][LLR_BITS-1:0]     systematic,
  output logic [1:0][LLR_BITS-1:0]     parity,
  output logic                         missing,

  input  logic                         memory_busy,
  output logic                         fetch_enable,
  output logic [7:0]                   fetch_address,
  input  logic [127:0]                 fetch_data
);

  localparam int BUFFERS = 2 * THREADS;
  localparam int UNITS   = 32;
  localparam int INDEX_BITS_LOCAL = $clog2(BUFFERS);

  // Buffers 0 to THREADS-1 serve the dummy backward, the others the forward
  logic [BUFFERS-1:0][9:0]           issued;
  logic [BUFFERS-1:0][9:0]           landed;
  chan_position_t [BUFFERS-1:0]      position;
  logic [BUFFERS-1:0][9:0]           step;
  logic [BUFFERS-1:0]                done;
  logic [UNITS-1:0][5:0]             store [BUFFERS];
  logic [1:0][9:0]                   consumed;

  logic [4:0] radix;
  logic [4:0] threshold;

  assign radix     = interleaved ? 5'd21 : 5'd10;
  assign threshold = interleaved ? 5'd11 : 5'd6;

  // Request a word while few fetched steps remain; a buffer within two steps of running dry
  // is urgent
  logic [BUFFERS-1:0] request;
  logic [BUFFERS-1:0] urgent;

  always_comb begin
    for (int buffer = 0; buffer < BUFFERS; buffer++) begin
      logic signed [10:0] ahead;
      ahead = $signed({1'b0, issued[buffer]}) - $signed({1'b0, consumed[buffer / THREADS]});
      request[buffer] = !done[buffer] && (ahead <= $signed({6'd0, threshold}));
      urgent[buffer]  = request[buffer] && (ahead <= 11'sd2);
    end
  end

  // Grant the first urgent request, else the first request, when the load traffic leaves
  // the port free
  logic                        grant;
  logic [INDEX_BITS_LOCAL-1:0] granted;

  always_comb begin
    grant   = 1'b0;
    granted = '0;
    for (int buffer = BUFFERS - 1; buffer >= 0; buffer--) begin
      if (request[buffer]) begin
        grant   = !memory_busy;
        granted = INDEX_BITS_LOCAL'(buffer);
      end
    end
    for (int buffer = BUFFERS - 1; buffer >= 0; buffer--) begin
      if (urgent[buffer]) begin
        granted = INDEX_BITS_LOCAL'(buffer);
      end
    end
  end

  // Work out the lanes that the granted word gives
  chan_position_t granted_position;
  logic [9:0]     granted_issued;
  logic [9:0]     granted_step;
  logic           granted_descending;
  logic [4:0]     granted_lane;
  logic [4:0]     granted_offset;
  logic [4:0]     granted_window;
  logic           window_edge;
  logic [5:0]     lane_count;

  assign granted_position   = position[granted];
  assign granted_issued     = issued[granted];
  assign granted_step       = step[granted];
  assign granted_descending = granted < INDEX_BITS_LOCAL'(THREADS);
  assign granted_lane       = granted_position.lane;
  assign granted_offset     = granted_step[4:0];
  assign granted_window     = granted_step[9:5];
  assign window_edge        = granted_offset <= granted_lane;

  always_comb begin
    if (granted_descending) begin
      lane_count = window_edge ? {1'b0, granted_offset} + 6'd1 : {1'b0, granted_lane} + 6'd1;
    end else begin
      lane_count = {1'b0, radix} - {1'b0, granted_lane};
    end
  end

  assign fetch_enable  = grant;
  assign fetch_address = interleaved ? REGION_B_BASE + granted_position.word : granted_position.word;

  // Note the word in flight
  logic                        flight_valid;
  logic [INDEX_BITS_LOCAL-1:0] flight_buffer;
  logic                        flight_descending;
  logic [4:0]                  flight_first;
  logic [4:0]                  flight_lane;
  logic [5:0]                  flight_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_valid      <= 1'b0;
      flight_buffer     <= '0;
      flight_descending <= 1'b0;
      flight_first      <= '0;
      flight_lane       <= '0;
      flight_count      <= '0;
    end else begin
      flight_valid <= grant && !abort;
      if (grant) begin
        flight_buffer     <= granted;
        flight_descending <= granted_descending;
        flight_first      <= granted_issued[4:0];
        flight_lane       <= granted_lane;
        flight_count      <= lane_count;
      end
    end
  end

  // Place the lanes at their slots: steps in consumption order, one slot each
  logic [UNITS-1:0][5:0] raw_units;
  logic [UNITS-1:0][5:0] source_units;
  logic [UNITS-1:0][5:0] rotated_units;
  logic [UNITS-1:0]      write_mask;
  logic [4:0]            rotation;
  logic [4:0]            first_unit;
  logic [5:0]            unit_count;

  logic [1:0] unused_data;
  assign unused_data = fetch_data[127:126];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_raw
    if (unit < 21) begin : g_data
      assign raw_units[unit] = fetch_data[6*unit+5:6*unit];
    end else begin : g_empty
      assign raw_units[unit] = '0;
    end
  end

  always_comb begin
    for (int unit = 0; unit < UNITS; unit++) begin
      if (!flight_descending) begin
        source_units[unit] = raw_units[unit];
      end else if (interleaved) begin
        source_units[unit] = raw_units[UNITS-1-unit];
      end else begin
        source_units[unit] = raw_units[2*(15-unit/2) + unit%2];
      end
    end
  end

  always_comb begin
    if (interleaved) begin
      rotation   = flight_descending ? flight_first + flight_lane + 5'd1 : flight_first - flight_lane;
      first_unit = flight_first;
      unit_count = flight_count;
    end else begin
      rotation   = flight_descending ? 5'({flight_first[3:0] + flight_lane[3:0] + 4'd1, 1'b0})
                                     : 5'({flight_first[3:0] - flight_lane[3:0], 1'b0});
      first_unit = {flight_first[3:0], 1'b0};
      unit_count = {flight_count[4:0], 1'b0};
    end
  end

  // Rotate in five stages
  logic [5:0][UNITS-1:0][5:0] rotate_stage;

  assign rotate_stage[0] = source_units;

  for (genvar level = 0; level < 5; level++) begin : g_rotate
    for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
      assign rotate_stage[level+1][unit] = rotation[level] ? rotate_stage[level][(unit + UNITS - (1 << level)) % UNITS]
                                                           : rotate_stage[level][unit];
    end
  end

  assign rotated_units = rotate_stage[5];

  // Mark the units that the lanes fill, counting round from the first. Each
  // unit compares its own offset, because a mask built by shift and subtract
  // put a 64-bit borrow chain in front of every unit's clock gate enable.
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_mask
    logic [4:0] offset;

    assign offset           = 5'(unit) - first_unit;
    assign write_mask[unit] = {1'b0, offset} < unit_count;
  end

  // Advance the fetch state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued   <= '0;
      landed   <= '0;
      position <= '0;
      step     <= '0;
      done     <= '1;
      consumed <= '0;
    end else if (abort) begin
      // A start still in the start line belongs to the stopped half-iteration
      done <= '1;
    end else if (init) begin
      consumed <= '0;
      for (int buffer = 0; buffer < BUFFERS; buffer++) begin
        int             thread;
        chan_position_t start;
        thread           = buffer % THREADS;
        start            = interleaved ? offset_b[thread] : offset_a[thread];
        issued[buffer]   <= '0;
        landed[buffer]   <= '0;
        if (buffer / THREADS == 0) begin
          step[buffer]     <= 10'd63;
          position[buffer] <= interleaved ? chan_add(start, 8'd3, 5'd0, 5'd21) : chan_add(start, 8'd6, 5'd3, 5'd10);
          done[buffer]     <= !thread_mask[thread] || (windows < 5'd2);
        end else begin
          step[buffer]     <= 10'd0;
          position[buffer] <= start;
          done[buffer]     <= !thread_mask[thread] || (windows == 5'd0);
        end
      end
    end else begin
      for (int recursion = 0; recursion < 2; recursion++) begin
        if (extract_valid[recursion] && advance) begin
          consumed[recursion] <= extract_sequence[recursion];
        end
      end
      if (grant) begin
        issued[granted] <= granted_issued + 10'(lane_count);
        if (granted_descending) begin
          if (window_edge) begin
            chan_position_t bottom;
            bottom.word = granted_position.word;
            bottom.lane = granted_lane - granted_offset;
            step[granted] <= {granted_window + 5'd1, 5'd31};
            position[granted] <= interleaved ? chan_add(bottom, 8'd3, 5'd0, 5'd21) : chan_add(bottom, 8'd6, 5'd3, 5'd10);
            if (granted_window + 5'd1 >= windows) begin
              done[granted] <= 1'b1;
            end
          end else begin
            step[granted]     <= granted_step - 10'(lane_count);
            position[granted] <= {granted_position.word - 8'd1, radix - 5'd1};
          end
        end else begin
          step[granted]     <= granted_step + 10'(lane_count);
          position[granted] <= {granted_position.word + 8'd1, 5'd0};
          if (granted_step + 10'(lane_count) >= {windows, 5'd0}) begin
            done[granted] <= 1'b1;
          end
        end
      end
      if (flight_valid) begin
        landed[flight_buffer] <= landed[flight_buffer] + 10'(flight_count);
      end
    end
  end

  // Write the slots, one clock gate for each six-bit unit
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : g_buffer
    logic buffer_write;

    assign buffer_write = flight_valid && (flight_buffer == INDEX_BITS_LOCAL'(buffer));

    for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
      logic unit_clk;
      logic [5:0] unit_value;

      tdec_clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_write && write_mask[unit]),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
      );

      always_ff @(posedge unit_clk) begin
        unit_value <= rotated_units[unit];
      end

      assign store[buffer][unit] = unit_value;
    end
  end

  // Read the step of each recursion: thread first, then the slot pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      systematic <= '0;
      parity     <= '0;
    end else if (advance) begin
      for (int recursion = 0; recursion < 2; recursion++) begin
        logic [UNITS-1:0][5:0] units;
        logic [4:0]            sequence_number;
        logic [3:0]            pair;
        logic [1:0][5:0]       slot;
        units           = store[recursion * THREADS];
        for (int thread = 1; thread < THREADS; thread++) begin
          if (extract_thread[recursion] == 2'(thread)) begin
            units = store[recursion * THREADS + thread];
          end
        end
        sequence_number = 5'(extract_sequence[recursion]);
        pair            = interleaved ? sequence_number[4:1] : sequence_number[3:0];
        slot            = {units[{pair, 1'b1}], units[{pair, 1'b0}]};
        if (interleaved) begin
          systematic[recursion] <= '0;
          parity[recursion]     <= slot[sequence_number[0]];
        end else begin
          systematic[recursion] <= slot[0];
          parity[recursion]     <= slot[1];
        end
      end
    end
  end

  // Flag a step read before its word has landed
  always_comb begin
    missing = 1'b0;
    for (int recursion = 0; recursion < 2; recursion++) begin
      int buffer;
      buffer = recursion * THREADS + int'(extract_thread[recursion]);
      if (extract_valid[recursion] && thread_mask[extract_thread[recursion]] &&
          (landed[buffer] <= extract_sequence[recursion])) begin
        missing = 1'b1;
      end
    end
  end

endmodule
