// Ring to core register crossing

module tdec_ring_crossing (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [1:0]  station_request,
  input  logic [2:0]  station_address [2],
  input  logic [1:0]  station_write,
  input  logic [3:0]  station_write_data [2],
  output logic [1:0]  station_done,
  output logic [1:0]  station_status,
  output logic [31:0] station_read_data,

  input  logic        clk,
  input  logic        rst_n,
  output logic        register_access,
  output logic        register_write,
  output logic [3:0]  register_index,
  output logic [3:0]  register_write_data,
  input  logic [31:0] register_read_data
);

  localparam logic [1:0] STATUS_DONE     = 2'd0;
  localparam logic [1:0] STATUS_IN_RESET = 2'd1;

  // Ring side state
  typedef enum logic [1:0] {
    RING_IDLE,
    RING_HOLD,
    RING_REQUEST
  } ring_state_t;

  ring_state_t ring_state;
  logic        request;
  logic        ring_alive;
  logic        owner;
  logic [3:0]  held_index;
  logic        held_write;
  logic [3:0]  held_data;

  // Core side state
  logic        acknowledge;
  logic        armed;
  logic        core_alive;
  logic [31:0] read_hold;

  // Synchronize each side into the other
  logic core_alive_ring;
  logic acknowledge_ring;
  logic ring_alive_core;
  logic request_core;

  // The core reset clears the ring side's copy as well, so that the ring side
  // sees every core reset, however soon another follows it; its release needs
  // no synchronizing, since core_alive is low on both sides of it
  tdec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_alive_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n && rst_n),
    .d     (core_alive),
    .q     (core_alive_ring)
  );

  // The acknowledge resets high, so that the first request after a ring
  // reset waits until a low acknowledge has been seen
  tdec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  // The ring-alive copy resets high, so that after a core reset the core side
  // waits until the ring side has seen the reset and lowered the flag
  tdec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ring_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_alive),
    .q     (ring_alive_core)
  );

  tdec_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  // Pick a station, station 0 first
  logic pick;
  logic picked_request;

  assign pick           = station_request[0] ? 1'b0 : 1'b1;
  assign picked_request = (station_request != '0) && (station_done == '0);

  // Ring side handshake
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state        <= RING_IDLE;
      request           <= 1'b0;
      ring_alive        <= 1'b0;
      owner             <= 1'b0;
      station_done      <= '0;
      station_status    <= STATUS_DONE;
      station_read_data <= '0;
    end else begin
      station_done <= '0;

      // Echo the core-alive flag, so that the core side knows what this side has seen
      ring_alive <= core_alive_ring;

      case (ring_state)
        RING_IDLE: begin
          if (picked_request && !core_alive_ring) begin
            station_done[pick] <= 1'b1;
            station_status     <= STATUS_IN_RESET;
            station_read_data  <= '0;
          end else if (picked_request && !acknowledge_ring) begin
            owner      <= pick;
            ring_state <= RING_HOLD;
          end
        end

        RING_HOLD: begin
          request    <= 1'b1;
          ring_state <= RING_REQUEST;
        end

        RING_REQUEST: begin
          if (!core_alive_ring) begin
            request             <= 1'b0;
            station_done[owner] <= 1'b1;
            station_status      <= STATUS_IN_RESET;
            station_read_data   <= '0;
            ring_state          <= RING_IDLE;
          end else if (acknowledge_ring) begin
            request             <= 1'b0;
            station_done[owner] <= 1'b1;
            station_status      <= STATUS_DONE;
            station_read_data   <= read_hold;
            ring_state          <= RING_IDLE;
          end
        end

        default: begin
          ring_state <= RING_IDLE;
        end
      endcase
    end
  end

  // Held data changes only while the request is low; it has no reset, so
  // that a ring reset never changes it under a core access
  always_ff @(posedge ring_clk) begin
    if ((ring_state == RING_IDLE) && picked_request) begin
      held_index <= {pick, station_address[pick]};
      held_write <= station_write[pick];
      held_data  <= station_write_data[pick];
    end
  end

  // Raise the core-alive flag only after the ring side has seen the reset, and
  // arm only after it has also seen the flag rise. A request that the ring side
  // raised on a stale view of the core is then refused there and never lands.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else if (!ring_alive_core) begin
      core_alive <= 1'b1;
    end
  end

  // Core side handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      armed       <= 1'b0;
    end else if (!ring_alive_core || !core_alive) begin
      acknowledge <= 1'b0;
      armed       <= 1'b0;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
      armed       <= 1'b1;
    end else if (armed && !acknowledge) begin
      acknowledge <= 1'b1;
    end
  end

  assign register_access     = ring_alive_core && request_core && armed && !acknowledge;
  assign register_write      = held_write;
  assign register_index      = held_index;
  assign register_write_data = held_data;

  // Hold the read data for the ring side while the acknowledge is high
  always_ff @(posedge clk) begin
    if (register_access) begin
      read_hold <= register_read_data;
    end
  end

endmodule
