// Extrinsic exchange crossbar

module tdec_crossbar
  import tdec_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     mode_3g,
  input  logic [1:0]               tag,
  input  logic [SLICES-1:0]        xo_valid,
  input  logic [MSG_BITS-1:0]      xo_data [SLICES],
  output logic                     xo_ready,
  output logic [SLICES-1:0]        xi_valid,
  output logic [MSG_BITS-1:0]      xi_data [SLICES],
  output logic                     activity
);

  localparam int DEPTH        = 4;
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);
  localparam int PAYLOAD_BITS = VALUE_BITS + INDEX_BITS;

  logic [SLICES-1:0]   in_valid;
  logic [1:0]          in_destination [SLICES];
  logic [MSG_BITS-1:0] in_message [SLICES];

  // Register each source, replacing the destination with the tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= xo_valid & {SLICES{xo_ready}};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      in_destination[s] <= xo_data[s][MSG_BITS-1 -: 2];
      in_message[s]     <= {tag, xo_data[s][PAYLOAD_BITS-1:0]};
    end
  end

  // Decode destinations
  logic [SLICES-1:0] hit [SLICES];

  always_comb begin
    for (int d = 0; d < SLICES; d++) begin
      for (int s = 0; s < SLICES; s++) begin
        hit[d][s] = in_valid[s] && (in_destination[s] == 2'(d));
      end
    end
  end

  // Queues for 3G, one for each source and destination pair
  logic [SLICES-1:0]     queue_push [SLICES];
  logic [SLICES-1:0]     queue_pop [SLICES];
  logic [SLICES-1:0]     queue_not_empty [SLICES];
  logic [MSG_BITS-1:0]   queue_head [SLICES][SLICES];
  logic [COUNT_BITS-1:0] queue_count [SLICES][SLICES];

  for (genvar d = 0; d < SLICES; d++) begin : g_destination
    for (genvar s = 0; s < SLICES; s++) begin : g_source
      assign queue_push[d][s] = mode_3g && hit[d][s];

      tdec_crossbar_queue #(
        .WIDTH (MSG_BITS),
        .DEPTH (DEPTH)
      ) u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .push        (queue_push[d][s]),
        .push_data   (in_message[s]),
        .pop         (queue_pop[d][s]),
        .head_data   (queue_head[d][s]),
        .not_empty   (queue_not_empty[d][s]),
        .count       (queue_count[d][s])
      );
    end
  end

  // Pick a queue for each output in turn, at most one message every two cycles
  logic [1:0]        turn [SLICES];
  logic [SLICES-1:0] send_3g;
  logic [1:0]        grant [SLICES];

  always_comb begin
    for (int d = 0; d < SLICES; d++) begin
      grant[d] = turn[d];
      for (int k = SLICES - 1; k >= 0; k--) begin
        if (queue_not_empty[d][2'(turn[d] + 2'(k))]) begin
          grant[d] = 2'(turn[d] + 2'(k));
        end
      end
      send_3g[d] = mode_3g && !xi_valid[d] && (queue_not_empty[d] != '0);
      for (int s = 0; s < SLICES; s++) begin
        queue_pop[d][s] = send_3g[d] && (grant[d] == 2'(s));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < SLICES; d++) begin
        turn[d] <= 2'(d);
      end
    end else begin
      for (int d = 0; d < SLICES; d++) begin
        if (send_3g[d]) begin
          turn[d] <= grant[d] + 1'b1;
        end
      end
    end
  end

  // Select the direct message in LTE, the granted queue head in 3G
  logic [MSG_BITS-1:0] direct_message [SLICES];

  always_comb begin
    for (int d = 0; d < SLICES; d++) begin
      direct_message[d] = '0;
      for (int s = 0; s < SLICES; s++) begin
        direct_message[d] = direct_message[d] | ({MSG_BITS{hit[d][s]}} & in_message[s]);
      end
    end
  end

  // Register each output; LTE traffic never collides
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xi_valid <= '0;
    end else begin
      for (int d = 0; d < SLICES; d++) begin
        xi_valid[d] <= mode_3g ? send_3g[d] : (hit[d] != '0);
        assert (mode_3g || $onehot0(hit[d]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < SLICES; d++) begin
      xi_data[d] <= mode_3g ? queue_head[d][grant[d]] : direct_message[d];
    end
  end

  // Lower the ready while any queue may fill within the round trip
  logic nearly_full;

  always_comb begin
    nearly_full = 1'b0;
    for (int d = 0; d < SLICES; d++) begin
      for (int s = 0; s < SLICES; s++) begin
        if ((queue_count[d][s] + COUNT_BITS'(queue_push[d][s])) >= COUNT_BITS'(DEPTH - 1)) begin
          nearly_full = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xo_ready <= 1'b0;
    end else begin
      xo_ready <= !nearly_full;
    end
  end

  // Report traffic that the drain count must wait for
  logic queues_busy;

  always_comb begin
    queues_busy = 1'b0;
    for (int d = 0; d < SLICES; d++) begin
      if (queue_not_empty[d] != '0) begin
        queues_busy = 1'b1;
      end
    end
  end

  assign activity = (xo_valid != '0) || (mode_3g && ((in_valid != '0) || queues_busy));

endmodule
