// Bus latency monitor

// Bound into tdec_top by tb/run_bus_latency.sh. A latency counts the cycles from the
// sending register to the receiving register, both taken from the RTL.
module tdec_bus_monitor
  import tdec_pkg::*;
(
  input logic              clk,
  input logic              rst_n,
  input logic              test_mode,
  input logic              core_rst_n,
  input logic              mode_3g,

  // Load chain: link 0 leaves u_front, link n + 1 is the station register of u_slice n
  input logic              ld_valid [SLICES],
  input logic [2:0]        ld_type [SLICES],
  input logic [1:0]        ld_slice [SLICES],
  input logic [7:0]        ld_addr [SLICES],
  input logic [127:0]      ld_data [SLICES],
  input logic              east_valid,
  input logic [2:0]        east_type,
  input logic [1:0]        east_slice,
  input logic [7:0]        east_addr,
  input logic [127:0]      east_data,

  // Hard decisions: lane 0 of each slice, and the lane registers of u_front
  input logic [3:0]        hd_valid [SLICES],
  input logic [3:0]        hd_edge [SLICES],
  input logic [127:0]      hd_data [SLICES],
  input logic [3:0]        lane_valid,
  input logic [3:0]        lane_edge,
  input logic [127:0]      lane_data,

  // Exchange: xo registers and the slices' xi registers
  input logic [SLICES-1:0] xo_valid,
  input logic [19:0]       xo_data [SLICES],
  input logic              xo_ready,
  input logic [3:0]        arrival_valid,
  input logic [3:0][19:0]  arrival_data,

  // Control and status, as sent and as registered
  input logic [3:0]        ctl_start,
  input logic              ctl_abort,
  input logic [3:0]        start_taken,
  input logic [3:0]        abort_taken,
  input logic [3:0]        front_control_sent,
  input logic [3:0]        front_control_taken,
  input logic [3:0]        ctl_late,
  input logic [3:0]        late_taken,
  input logic [3:0]        front_status_sent,
  input logic [3:0]        front_status_taken,

  // Streams
  input logic              dm_valid,
  input logic              dm_ready,
  input logic [127:0]      dm_data,
  input logic              entry0_valid,
  input logic              entry1_valid,
  input logic [127:0]      entry0,
  input logic [127:0]      entry1,
  input logic              dec_valid,
  input logic              dec_ready,
  input logic [63:0]       dec_data,
  input logic              front_dec_valid,
  input logic [63:0]       front_dec_data
);

  import tdec_bus_latency::*;

  localparam int LINKS   = 20;
  localparam int CHANGES = 8;

  typedef struct {
    logic [2:0]   kind;
    logic [1:0]   slice;
    logic [7:0]   addr;
    logic [127:0] data;
    longint       origin;
    longint       hop;
    int           sender;
  } load_word_t;

  typedef struct {
    logic         edge_flag;
    logic [31:0]  data;
    longint       origin;
  } lane_word_t;

  typedef struct {
    logic [10:0]  index;
    logic [6:0]   value;
    int           source;
    longint       presented;
    bit           in_3g;
  } message_t;

  longint             cycle = 0;
  load_word_t         load_queue [SLICES][$];
  lane_word_t         lane_queue [SLICES][$];
  message_t           pending [SLICES][$];
  bit                 waiting [SLICES];
  longint             presented [SLICES];
  logic [CHANGES-1:0] change_value [LINKS];
  longint             change_cycle [LINKS][CHANGES];
  int                 change_count [LINKS];
  logic [LINKS-1:0]   link_sent;
  logic [LINKS-1:0]   link_taken;
  logic [3:0]         lane_sent_valid [SLICES];
  logic [3:0]         lane_sent_edge [SLICES];
  logic [127:0]       lane_sent_data [SLICES];
  bit                 release_pending = 1'b0;
  int                 release_edges = 0;
  bit                 beat_pending = 1'b0;
  logic [127:0]       beat;

  initial begin
    tdec_bus_latency::setup();
    tdec_bus_latency::monitor_bound = 1'b1;
    $display("bus monitor bound into %m");
  end

  // Station register n of the load chain
  function automatic load_word_t station(int n);
    load_word_t word;
    if (n < SLICES - 1) begin
      word.kind  = ld_type[n+1];
      word.slice = ld_slice[n+1];
      word.addr  = ld_addr[n+1];
      word.data  = ld_data[n+1];
    end else begin
      word.kind  = east_type;
      word.slice = east_slice;
      word.addr  = east_addr;
      word.data  = east_data;
    end
    return word;
  endfunction

  function automatic bit same_word(load_word_t a, load_word_t b);
    return a.kind == b.kind && a.slice == b.slice && a.addr == b.addr && a.data == b.data;
  endfunction

  // Follow one bit from its sending register to its receiving register by its changes
  function automatic void follow(int link, int row, logic sent, logic taken);
    if (sent !== link_sent[link]) begin
      if (change_count[link] == CHANGES) begin
        fault($sformatf("control or status link %0d sent %0d changes that were not taken", link, CHANGES));
      end else begin
        change_value[link][change_count[link]] = sent;
        change_cycle[link][change_count[link]] = cycle;
        change_count[link]++;
      end
      link_sent[link] = sent;
    end
    if (taken !== link_taken[link]) begin
      if (change_count[link] == 0) begin
        fault($sformatf("control or status link %0d changed to %b at cycle %0d with no change sent", link, taken, cycle));
      end else if (change_value[link][0] !== taken) begin
        fault($sformatf("control or status link %0d took %b at cycle %0d where %b was sent", link, taken, cycle,
                        change_value[link][0]));
      end else begin
        record(row, int'(cycle - change_cycle[link][0]));
      end
      if (change_count[link] > 0) begin
        for (int i = 1; i < CHANGES; i++) begin
          change_value[link][i-1] = change_value[link][i];
          change_cycle[link][i-1] = change_cycle[link][i];
        end
        change_count[link]--;
      end
      link_taken[link] = taken;
    end
  endfunction

  function automatic void clear();
    for (int s = 0; s < SLICES; s++) begin
      load_queue[s].delete();
      lane_queue[s].delete();
      pending[s].delete();
      waiting[s] = 1'b0;
      lane_sent_valid[s] = '0;
    end
    for (int link = 0; link < LINKS; link++) begin
      change_count[link] = 0;
    end
    // Start each link from its receiving register, so that a sender that leaves reset at
    // another value is followed as a change
    link_taken = {front_status_taken, late_taken, front_control_taken, abort_taken, start_taken};
    link_sent  = link_taken;
    beat_pending = 1'b0;
    exchange_in_flight = 0;
  endfunction

  // Time the release of the core reset through its synchronizer
  always @(posedge rst_n) begin
    release_pending = !test_mode;
    release_edges = 0;
  end

  // Every value below is the one held in the cycle that this edge ends
  always @(posedge clk) begin
    if (release_pending) begin
      if (core_rst_n === 1'b1) begin
        record(CORE_RESET, release_edges);
        release_pending = 1'b0;
      end
      release_edges++;
    end

    if (core_rst_n !== 1'b1) begin
      clear();
    end else begin
      watch_load();
      watch_lanes();
      watch_exchange();
      watch_links();
      watch_streams();
    end
    cycle++;
  end

  // Load chain: each station passes on the word of the link before or sends its own EDGE word
  task automatic watch_load();
    load_word_t word;
    load_word_t head;
    for (int n = SLICES - 1; n >= 0; n--) begin
      if ((n < SLICES - 1) ? ld_valid[n+1] : east_valid) begin
        word = station(n);
        if (load_queue[n].size() > 0 && same_word(load_queue[n][0], word)) begin
          head = load_queue[n].pop_front();
          record(LOAD_HOP + n, int'(cycle - head.hop));
          word.origin = head.origin;
          word.sender = head.sender;
          if (head.sender < 0) begin
            record(LOAD + n, int'(cycle - head.origin));
          end else if (head.sender == n - 1) begin
            record(LOAD_EDGE, int'(cycle - head.origin));
          end
        end else if (word.kind == LD_EDGE && word.slice == 2'(n + 1)) begin
          word.origin = cycle;
          word.sender = n;
        end else begin
          fault($sformatf("u_slice%0d holds load word type %0d for slice %0d address %0d at cycle %0d that was not sent to it",
                          n, word.kind, word.slice, word.addr, cycle));
          continue;
        end
        if (n < SLICES - 1) begin
          word.hop = cycle;
          load_queue[n+1].push_back(word);
        end
      end
    end
    if (ld_valid[0]) begin
      word.kind   = ld_type[0];
      word.slice  = ld_slice[0];
      word.addr   = ld_addr[0];
      word.data   = ld_data[0];
      word.origin = cycle;
      word.hop    = cycle;
      word.sender = -1;
      load_queue[0].push_back(word);
    end
  endtask

  // Hard decisions: lane k that a slice sent in the cycle before leaves its west neighbour as
  // lane k + 1, or is held in lane register k of u_front; the own lane of slice s reaches lane s
  // of u_front
  task automatic watch_lanes();
    lane_word_t word;
    logic passed_valid;
    logic passed_edge;
    logic [31:0] passed_data;
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 0; k < 4 - s; k++) begin
        if (lane_sent_valid[s][k]) begin
          passed_valid = (s == 0) ? lane_valid[k] : hd_valid[s-1][k+1];
          passed_edge  = (s == 0) ? lane_edge[k] : hd_edge[s-1][k+1];
          passed_data  = (s == 0) ? lane_data[32*k +: 32] : hd_data[s-1][32*(k+1) +: 32];
          if (passed_valid === 1'b1 && passed_edge === lane_sent_edge[s][k] && passed_data === lane_sent_data[s][32*k +: 32]) begin
            record(DECISION_HOP + s, 1);
          end else begin
            fault($sformatf("lane %0d that u_slice%0d sent at cycle %0d was not taken in the next cycle", k, s, cycle - 1));
          end
        end
      end
      lane_sent_valid[s] = hd_valid[s];
      lane_sent_edge[s]  = hd_edge[s];
      lane_sent_data[s]  = hd_data[s];
    end
    for (int s = 0; s < SLICES; s++) begin
      if (lane_valid[s]) begin
        if (lane_queue[s].size() == 0) begin
          fault($sformatf("u_front took a word on lane %0d at cycle %0d that u_slice%0d did not send", s, cycle, s));
        end else begin
          word = lane_queue[s].pop_front();
          if (word.edge_flag !== lane_edge[s] || word.data !== lane_data[32*s +: 32]) begin
            fault($sformatf("lane %0d word at cycle %0d differs from what u_slice%0d sent", s, cycle, s));
          end else begin
            record(DECISIONS + s, int'(cycle - word.origin));
          end
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (hd_valid[s][0]) begin
        word.edge_flag = hd_edge[s][0];
        word.data      = hd_data[s][31:0];
        word.origin    = cycle;
        lane_queue[s].push_back(word);
      end
    end
  endtask

  // Exchange: a message counts from its first cycle in the xo register, because a
  // low xo_ready holds it there
  task automatic watch_exchange();
    message_t message;
    int found;
    for (int d = 0; d < SLICES; d++) begin
      if (arrival_valid[d]) begin
        found = -1;
        foreach (pending[d][i]) begin
          if (found < 0 && pending[d][i].index == arrival_data[d][17:7] && pending[d][i].value == arrival_data[d][6:0]) begin
            found = i;
          end
        end
        if (found < 0) begin
          fault($sformatf("u_slice%0d took message index %h value %h at cycle %0d that no slice sent it", d,
                          arrival_data[d][17:7], arrival_data[d][6:0], cycle));
        end else begin
          message = pending[d][found];
          pending[d].delete(found);
          exchange_in_flight--;
          record((message.in_3g ? OUT_3G : EXCHANGE_OUT) + message.source, int'(cycle - message.presented));
          record((message.in_3g ? IN_3G : EXCHANGE_IN) + d, int'(cycle - message.presented));
        end
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (xo_valid[s]) begin
        if (!waiting[s]) begin
          presented[s] = cycle;
        end
        waiting[s] = !xo_ready;
        if (xo_ready) begin
          message.index     = xo_data[s][17:7];
          message.value     = xo_data[s][6:0];
          message.source    = s;
          message.presented = presented[s];
          message.in_3g     = mode_3g;
          pending[xo_data[s][19:18]].push_back(message);
          exchange_in_flight++;
        end
      end else begin
        waiting[s] = 1'b0;
      end
    end
  endtask

  task automatic watch_links();
    for (int s = 0; s < SLICES; s++) begin
      follow(s, CONTROL_SLICE + s, ctl_start[s], start_taken[s]);
      follow(4 + s, CONTROL_SLICE + s, ctl_abort, abort_taken[s]);
      follow(8 + s, CONTROL_FRONT, front_control_sent[s], front_control_taken[s]);
      follow(12 + s, STATUS_SLICE + s, ctl_late[s], late_taken[s]);
      follow(16 + s, STATUS_FRONT, front_status_sent[s], front_status_taken[s]);
    end
  endtask

  // Streams: a beat taken at the die pins lands in an input entry of u_front, and a
  // decoded word leaves the output register of u_front on the die pins
  task automatic watch_streams();
    if (beat_pending) begin
      if ((entry0_valid && entry0 == beat) || (entry1_valid && entry1 == beat)) begin
        record(DEMAPPER, 1);
      end else begin
        fault($sformatf("demapper beat taken at cycle %0d is in no input entry of u_front", cycle - 1));
      end
    end
    beat_pending = dm_valid && dm_ready;
    beat = dm_data;
    if (dec_valid && dec_ready) begin
      if (front_dec_valid === 1'b1 && front_dec_data === dec_data) begin
        record(DECODED, 1);
      end else begin
        fault($sformatf("decoded word at the die pins at cycle %0d is not the output register of u_front", cycle));
      end
    end
  endtask

endmodule

bind tdec_top tdec_bus_monitor u_bus_monitor (
  .clk                 (clk),
  .rst_n               (rst_n),
  .test_mode           (test_mode),
  .core_rst_n          (core_rst_n),
  .mode_3g             (mode_3g),
  .ld_valid            (ld_valid),
  .ld_type             (ld_type),
  .ld_slice            (ld_slice),
  .ld_addr             (ld_addr),
  .ld_data             (ld_data),
  .east_valid          (u_slice3.ld_out_valid),
  .east_type           (u_slice3.ld_out_type),
  .east_slice          (u_slice3.ld_out_slice),
  .east_addr           (u_slice3.ld_out_addr),
  .east_data           (u_slice3.ld_out_data),
  .hd_valid            (hd_valid),
  .hd_edge             (hd_edge),
  .hd_data             (hd_data),
  .lane_valid          (u_front.u_collect.lane_valid),
  .lane_edge           (u_front.u_collect.lane_edge),
  .lane_data           (u_front.u_collect.lane_data),
  .xo_valid            (xo_valid),
  .xo_data             (xo_data),
  .xo_ready            (xo_ready),
  .arrival_valid       ({u_slice3.xi_valid_q, u_slice2.xi_valid_q, u_slice1.xi_valid_q, u_slice0.xi_valid_q}),
  .arrival_data        ({u_slice3.xi_data_q, u_slice2.xi_data_q, u_slice1.xi_data_q, u_slice0.xi_data_q}),
  .ctl_start           (ctl_start),
  .ctl_abort           (ctl_abort),
  .start_taken         ({u_slice3.start_q, u_slice2.start_q, u_slice1.start_q, u_slice0.start_q}),
  .abort_taken         ({u_slice3.abort_q, u_slice2.abort_q, u_slice1.abort_q, u_slice0.abort_q}),
  .front_control_sent  ({ctl_final, ctl_a_free, ctl_nat_start, ctl_accept}),
  .front_control_taken ({u_front.final_block, u_front.a_free, u_front.nat_start, u_front.accept}),
  .ctl_late            (ctl_late),
  .late_taken          (u_iteration.late_q),
  .front_status_sent   ({ctl_out_free, ctl_crc_valid, ctl_p2_ready, ctl_blk_ready}),
  .front_status_taken  ({u_iteration.out_free_q, u_iteration.crc_valid_q, u_iteration.p2_ready_q, u_iteration.blk_ready_q}),
  .dm_valid            (dm_valid),
  .dm_ready            (dm_ready),
  .dm_data             (dm_data),
  .entry0_valid        (u_front.u_input.entry0_valid),
  .entry1_valid        (u_front.u_input.entry1_valid),
  .entry0              (u_front.u_input.entry0),
  .entry1              (u_front.u_input.entry1),
  .dec_valid           (dec_valid),
  .dec_ready           (dec_ready),
  .dec_data            (dec_data),
  .front_dec_valid     (u_front.dec_valid),
  .front_dec_data      (u_front.dec_data)
);
