// Register ring station

module tdec_ring_station #(
  parameter int REGISTERS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [31:0] out_data,

  output logic        access_request,
  output logic [2:0]  access_address,
  output logic        access_write,
  output logic [3:0]  access_write_data,
  input  logic        access_done,
  input  logic [1:0]  access_status,
  input  logic [31:0] access_read_data
);

  localparam logic [1:0] KIND_READ     = 2'd1;
  localparam logic [1:0] KIND_WRITE    = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;

  typedef enum logic [2:0] {
    STATION_PASS,
    STATION_COLLECT,
    STATION_ACCESS,
    STATION_HEADER,
    STATION_DATA,
    STATION_FLUSH
  } station_state_t;

  station_state_t state;
  station_state_t state_next;

  logic        header_next;
  logic [7:0]  request_tag;
  logic [15:0] request_address;
  logic [1:0]  response_status;
  logic [31:0] response_data;

  // Output buffer of two flits, so that in_ready comes from a register
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        push;
  logic [31:0] push_data;
  logic        pop;
  logic        out_valid_next;
  logic        skid_valid_next;

  assign pop = out_valid && out_ready;

  always_comb begin
    out_valid_next  = out_valid;
    skid_valid_next = skid_valid;
    if (!out_valid || pop) begin
      out_valid_next  = skid_valid || push;
      skid_valid_next = skid_valid && push;
    end else if (push) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || pop) begin
      out_data <= skid_valid ? skid_data : push_data;
    end
    if (push && (skid_valid || (out_valid && !pop))) begin
      skid_data <= push_data;
    end
  end

  // Classify the incoming flit
  logic       accept;
  logic [1:0] kind;
  logic [5:0] hop;
  logic       is_request;
  logic       take;
  logic       exists;

  assign accept     = in_valid && in_ready;
  assign kind       = in_data[31:30];
  assign hop        = in_data[29:24];
  assign is_request = (kind == KIND_READ) || (kind == KIND_WRITE);
  assign take       = header_next && is_request && (hop == 6'd0);
  assign exists     = (request_address[15:3] == '0) && (request_address[2:0] < 3'(REGISTERS));

  // Pass flits on, lowering the hop count of requests for other stations
  always_comb begin
    state_next = state;
    push       = 1'b0;
    push_data  = in_data;

    case (state)
      STATION_PASS: begin
        if (accept && take) begin
          state_next = STATION_COLLECT;
        end else if (accept) begin
          push = 1'b1;
          if (header_next && is_request) begin
            push_data[29:24] = hop - 1'b1;
          end
        end
      end

      STATION_COLLECT: begin
        if (accept) begin
          state_next = STATION_ACCESS;
        end
      end

      STATION_ACCESS: begin
        if (!exists || access_done) begin
          state_next = STATION_HEADER;
        end
      end

      STATION_HEADER: begin
        push_data = {KIND_RESPONSE, response_status, 4'd0, request_tag, request_address};
        if (!skid_valid) begin
          push       = 1'b1;
          state_next = STATION_DATA;
        end
      end

      STATION_DATA: begin
        push_data = response_data;
        if (!skid_valid) begin
          push       = 1'b1;
          state_next = STATION_FLUSH;
        end
      end

      STATION_FLUSH: begin
        if (!out_valid_next) begin
          state_next = STATION_PASS;
        end
      end

      default: begin
        state_next = STATION_PASS;
      end
    endcase
  end

  // Hold the input ready low from the data flit of a taken request until
  // the response has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATION_PASS;
      in_ready    <= 1'b0;
      header_next <= 1'b1;
    end else begin
      state    <= state_next;
      in_ready <= !skid_valid_next && ((state_next == STATION_PASS) || (state_next == STATION_COLLECT));
      if (accept) begin
        header_next <= !header_next;
      end
    end
  end

  // Keep the request and its result
  always_ff @(posedge clk) begin
    if ((state == STATION_PASS) && accept && take) begin
      request_tag     <= in_data[23:16];
      request_address <= in_data[15:0];
      access_write    <= (kind == KIND_WRITE);
    end
    if ((state == STATION_COLLECT) && accept) begin
      access_write_data <= in_data[3:0];
    end
    if ((state == STATION_ACCESS) && !exists) begin
      response_status <= STATUS_NO_REGISTER;
      response_data   <= '0;
    end else if ((state == STATION_ACCESS) && access_done) begin
      response_status <= access_status;
      response_data   <= access_write ? '0 : access_read_data;
    end
  end

  assign access_request = (state == STATION_ACCESS) && exists;
  assign access_address = request_address[2:0];

endmodule
