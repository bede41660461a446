// Demapper input staging

module tdec_front_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         dm_valid,
  output logic         dm_ready,
  input  logic [127:0] dm_data,
  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         head_take,
  input  logic         head_blocked,
  output logic         stage_en,
  output logic         stage_we,
  output logic [7:0]   stage_addr,
  output logic [63:0]  stage_wdata,
  input  logic [63:0]  stage_rdata
);

  typedef enum logic [1:0] {
    PORT_FREE,
    PORT_WRITE_HIGH,
    PORT_READ_HIGH
  } port_state_t;

  port_state_t port_state;

  logic         entry0_valid;
  logic         entry1_valid;
  logic [127:0] entry0;
  logic [127:0] entry1;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   count;
  logic         empty;
  logic         read_valid;
  logic [127:0] read_beat;
  logic         capture_low;
  logic         capture_high;
  logic         reading;

  logic         accept_beat;
  logic         head_from_entry;
  logic         take_entry;
  logic         entry_to_buffer;
  logic         start_read;
  logic         start_write;
  logic         finish_write;
  logic         pop_entry;
  logic [1:0]   entries_next;

  assign accept_beat = dm_valid && dm_ready;

  // Present the oldest beat to the loader
  assign head_from_entry = entry0_valid && empty && !reading && !read_valid && (port_state != PORT_WRITE_HIGH);
  assign head_valid      = read_valid || head_from_entry;
  assign head_data       = read_valid ? read_beat : entry0;
  assign take_entry      = head_take && !read_valid;

  // Buffer beats only while the loader waits, and otherwise let the buffer drain at
  // the full port rate, because a beat that is both written and read costs four cycles
  assign entry_to_buffer = entry0_valid && !take_entry && head_blocked;
  assign start_read      = (port_state == PORT_FREE) && !empty && !read_valid && !reading;
  assign start_write     = (port_state == PORT_FREE) && !start_read && entry_to_buffer && (count != 8'd128);
  assign finish_write    = (port_state == PORT_WRITE_HIGH);
  assign pop_entry       = take_entry || finish_write;

  // Drive the single SRAM port
  always_comb begin
    stage_en    = 1'b0;
    stage_we    = 1'b0;
    stage_addr  = {read_pointer, 1'b0};
    stage_wdata = entry0[63:0];
    if (start_read) begin
      stage_en = 1'b1;
    end else if (port_state == PORT_READ_HIGH) begin
      stage_en   = 1'b1;
      stage_addr = {read_pointer, 1'b1};
    end else if (start_write) begin
      stage_en   = 1'b1;
      stage_we   = 1'b1;
      stage_addr = {write_pointer, 1'b0};
    end else if (finish_write) begin
      stage_en    = 1'b1;
      stage_we    = 1'b1;
      stage_addr  = {write_pointer, 1'b1};
      stage_wdata = entry0[127:64];
    end
  end

  // Track the two input entries
  always_comb begin
    entries_next = {1'b0, entry0_valid} + {1'b0, entry1_valid} + {1'b0, accept_beat} - {1'b0, pop_entry};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_ready     <= 1'b0;
      entry0_valid <= 1'b0;
      entry1_valid <= 1'b0;
    end else begin
      dm_ready     <= entries_next <= 2'd1;
      entry0_valid <= entries_next != 2'd0;
      entry1_valid <= entries_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_entry) begin
      entry0 <= entry1_valid ? entry1 : dm_data;
      if (accept_beat) begin
        entry1 <= dm_data;
      end
    end else if (accept_beat) begin
      if (entry0_valid) begin
        entry1 <= dm_data;
      end else begin
        entry0 <= dm_data;
      end
    end
  end

  // Sequence buffer writes and reads, two words a beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_state    <= PORT_FREE;
      write_pointer <= 7'd0;
      read_pointer  <= 7'd0;
      count         <= 8'd0;
      empty         <= 1'b1;
      reading       <= 1'b0;
      capture_low   <= 1'b0;
      capture_high  <= 1'b0;
      read_valid    <= 1'b0;
    end else begin
      capture_low  <= start_read;
      capture_high <= (port_state == PORT_READ_HIGH);
      if (start_read) begin
        port_state <= PORT_READ_HIGH;
        reading    <= 1'b1;
      end else if (port_state == PORT_READ_HIGH) begin
        port_state   <= PORT_FREE;
        read_pointer <= read_pointer + 7'd1;
      end else if (start_write) begin
        port_state <= PORT_WRITE_HIGH;
      end else if (finish_write) begin
        port_state    <= PORT_FREE;
        write_pointer <= write_pointer + 7'd1;
      end
      if (capture_high) begin
        reading    <= 1'b0;
        read_valid <= 1'b1;
      end else if (head_take) begin
        read_valid <= 1'b0;
      end
      count <= count + {7'd0, finish_write} - {7'd0, start_read};
      empty <= (count + {7'd0, finish_write} - {7'd0, start_read}) == 8'd0;
    end
  end

  // Collect the two halves of a buffered beat
  always_ff @(posedge clk) begin
    if (capture_low) begin
      read_beat[63:0] <= stage_rdata;
    end
    if (capture_high) begin
      read_beat[127:64] <= stage_rdata;
    end
  end

endmodule
