// Hard-decision collector

module tdec_front_collect (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       hd_in_valid,
  input  logic [3:0]       hd_in_edge,
  input  logic [127:0]     hd_in_data,
  input  logic             nat_start,
  input  logic             layout_busy,
  input  logic [15:0][8:0] lengths,
  input  logic [3:0]       tbcc_start,
  input  logic [3:0][8:0]  tbcc_size,
  output logic             write_valid,
  output logic [7:0]       write_addr,
  output logic [31:0]      write_data,
  output logic             nat_done,
  output logic [3:0]       tbcc_done
);

  localparam int DEPTH = 6;

  logic [3:0]        lane_valid;
  logic [3:0]        lane_edge;
  logic [127:0]      lane_data;

  logic              armed;
  logic [3:0][1:0]   lane_thread;
  logic [3:0][4:0]   lane_window;
  logic [3:0]        lane_tbcc;
  logic [3:0][3:0]   lane_count;
  logic [3:0]        lane_closing;

  logic [39:0]       queue [4*DEPTH];
  logic [3:0][2:0]   queue_head;
  logic [3:0][2:0]   queue_tail;
  logic [3:0][2:0]   queue_fill;
  logic [1:0]        turn;

  logic [15:0][4:0]  windows;
  logic [3:0][4:0]   lane_windows;
  logic [3:0]        lane_finished;
  logic [2:0]        settle;
  logic              layout_ready;
  logic [3:0]        push;
  logic [3:0][7:0]   push_addr;
  logic [3:0][3:0]   window_low;
  logic [3:0]        pop;
  logic [1:0]        chosen;
  logic              any_ready;

  // Register the lanes at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 4'd0;
      lane_edge  <= 4'd0;
    end else begin
      lane_valid <= hd_in_valid;
      lane_edge  <= hd_in_edge;
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= hd_in_data;
  end

  // Windows of each sub-block and the most of any thread in each slice, registered
  // because they change only with the layout
  always_ff @(posedge clk) begin
    for (int block = 0; block < 16; block++) begin
      windows[block] <= (lengths[block] == 9'd0) ? 5'd0 : 5'(((lengths[block] - 9'd1) >> 5) + 9'd1);
    end
    for (int lane = 0; lane < 4; lane++) begin
      lane_windows[lane] <= max4(windows[4*lane], windows[4*lane+1], windows[4*lane+2], windows[4*lane+3]);
    end
  end

  function automatic logic [4:0] max4(input logic [4:0] a, input logic [4:0] b, input logic [4:0] c, input logic [4:0] d);
    logic [4:0] first;
    logic [4:0] second;
    first  = (a > b) ? a : b;
    second = (c > d) ? c : d;
    return (first > second) ? first : second;
  endfunction

  // Wait two cycles after the layout for the registered counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 3'd0;
    end else begin
      settle <= {settle[1:0], !layout_busy};
    end
  end

  assign layout_ready = !layout_busy && (settle == 3'b111);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_finished[lane] = layout_ready && (lane_window[lane] >= lane_windows[lane]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      window_low[lane] = 4'(lane_window[lane]);
    end
  end

  // Place each word by counting windows, then threads, and drop the words of missing windows
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_tbcc[lane]) begin
        push[lane]      = lane_valid[lane] && !lane_edge[lane];
        push_addr[lane] = {2'd0, 2'(lane), lane_count[lane]};
      end else begin
        push[lane]      = lane_valid[lane] && !lane_edge[lane] && armed && !lane_finished[lane]
                       && (lane_window[lane] < windows[{2'(lane), lane_thread[lane]}]);
        push_addr[lane] = {2'(lane), lane_thread[lane], window_low[lane]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed        <= 1'b0;
      lane_thread  <= '0;
      lane_window  <= '0;
      lane_tbcc    <= 4'd0;
      lane_count   <= '0;
      lane_closing <= 4'd0;
      nat_done     <= 1'b0;
      tbcc_done    <= 4'd0;
    end else begin
      nat_done  <= 1'b0;
      tbcc_done <= 4'd0;

      if (nat_start) begin
        armed       <= 1'b1;
        lane_thread <= '0;
        lane_window <= '0;
      end else if (armed && (lane_finished == 4'hF) && (queue_fill == '0) && !write_valid) begin
        armed    <= 1'b0;
        nat_done <= 1'b1;
      end

      for (int lane = 0; lane < 4; lane++) begin
        if (!nat_start && !lane_tbcc[lane] && armed && lane_valid[lane] && !lane_edge[lane] && !lane_finished[lane]) begin
          lane_thread[lane] <= lane_thread[lane] + 2'd1;
          if (lane_thread[lane] == 2'd3) begin
            lane_window[lane] <= lane_window[lane] + 5'd1;
          end
        end

        // TBCC words arrive last word first
        if (tbcc_start[lane]) begin
          lane_tbcc[lane]  <= 1'b1;
          lane_count[lane] <= 4'((tbcc_size[lane] - 9'd1) >> 5);
        end else if (lane_tbcc[lane] && push[lane]) begin
          lane_count[lane] <= lane_count[lane] - 4'd1;
          if (lane_count[lane] == 4'd0) begin
            lane_tbcc[lane]    <= 1'b0;
            lane_closing[lane] <= 1'b1;
          end
        end
        if (lane_closing[lane] && (queue_fill[lane] == 3'd0) && !write_valid) begin
          lane_closing[lane] <= 1'b0;
          tbcc_done[lane]    <= 1'b1;
        end
      end
    end
  end

  // Queue each lane and write one word a cycle in turn
  always_comb begin
    any_ready = 1'b0;
    chosen    = turn;
    for (int step = 3; step >= 0; step--) begin
      if (queue_fill[2'(turn + 2'(step))] != 3'd0) begin
        any_ready = 1'b1;
        chosen    = 2'(turn + 2'(step));
      end
    end
    pop = 4'd0;
    pop[chosen] = any_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_fill  <= '0;
      turn        <= 2'd0;
      write_valid <= 1'b0;
    end else begin
      write_valid <= any_ready;
      if (any_ready) begin
        turn <= chosen + 2'd1;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (push[lane]) begin
          queue_tail[lane] <= (queue_tail[lane] == 3'(DEPTH - 1)) ? 3'd0 : queue_tail[lane] + 3'd1;
        end
        if (pop[lane]) begin
          queue_head[lane] <= (queue_head[lane] == 3'(DEPTH - 1)) ? 3'd0 : queue_head[lane] + 3'd1;
        end
        queue_fill[lane] <= queue_fill[lane] + {2'd0, push[lane]} - {2'd0, pop[lane]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (push[lane]) begin
        queue[DEPTH*lane+int'(queue_tail[lane])] <= {push_addr[lane], lane_data[32*lane+:32]};
      end
    end
    if (any_ready) begin
      {write_addr, write_data} <= queue[DEPTH*int'(chosen)+int'(queue_head[chosen])];
    end
  end

endmodule
