module dmu_tb;
  import dmu_model_pkg::*;

  // beat kinds on a receive lane
  localparam int BEAT_HEADER = 0;
  localparam int BEAT_DATA = 1;
  localparam int BEAT_STRAY = 2;

  // address choices
  localparam int PICK_SHARD = 0;
  localparam int PICK_BANK_ZERO = 1;
  localparam int PICK_POOL = 2;

  typedef struct {
    bit [63:0] data;
    bit ctl;
    int kind;
    int wait_cycles;
    request_t request;
  } beat_t;

  // every queue is the only member of its own object, because Verilator
  // 5.046 loses queue methods called on an element of an array of queues
  class request_list;
    request_t items[$];
    function void push(request_t r);
      items.push_back(r);
    endfunction
    function request_t pop();
      return items.pop_front();
    endfunction
    function void clear();
      items.delete();
    endfunction
    function int size();
      return items.size();
    endfunction
    function void last_beat_taken(realtime taken);
      items[items.size() - 1].issue = taken;
    endfunction
    function void replace_last(request_t r);
      items[items.size() - 1] = r;
    endfunction
  endclass

  class beat_list;
    beat_t items[$];
    function void push(beat_t beat);
      items.push_back(beat);
    endfunction
    function beat_t pop();
      return items.pop_front();
    endfunction
    function void clear();
      items.delete();
    endfunction
    function int size();
      return items.size();
    endfunction
    // the data beat of a write whose header went before a marker
    function void drop_data();
      while (items.size() > 0 && items[0].kind == BEAT_DATA)
        void'(items.pop_front());
    endfunction
    function void delay_first(int index, int cycles);
      items[index].wait_cycles = cycles;
    endfunction
    function bit waiting();
      if (items.size() == 0 || items[0].wait_cycles == 0)
        return 0;
      items[0].wait_cycles--;
      return 1;
    endfunction
  endclass

  typedef struct {
    bit active;
    int read_pct;
    int error_pct;
    int gap_pct;
    int data_delay;
    int pick;
    int spacing;
  } traffic_t;

  // run settings
  string test_name;
  int unsigned seed;
  real period;
  real lane_period[2];
  int errors;
  bit checking;

  dmu_model model;
  request_list lane_open[2];
  beat_list lane_beats[2];
  request_list local_open = new();
  request_list local_queue = new();

  // pins
  logic rx_lclk[2];
  logic rx_lrst_n[2];
  logic [63:0] rx_data[2];
  logic rx_valid[2];
  logic rx_ctl[2];
  logic tx_fclk[2];
  logic [63:0] tx_data[2];
  logic tx_valid[2];
  logic tx_ctl[2];
  logic tx_pause[2];
  logic core_clk;
  logic core_rst_n;
  logic lp_req_valid;
  logic lp_req_ready;
  logic [107:0] lp_req_data;
  logic lp_rsp_valid;
  logic lp_rsp_ready;
  logic [71:0] lp_rsp_data;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [255:0] bus_in;
  logic [255:0] bus_out;
  logic scan_en;
  logic [9:0] scan_in;
  logic [9:0] scan_out;

  dmu dut (
    .rx_lclk0(rx_lclk[0]),
    .rx_lrst0_n(rx_lrst_n[0]),
    .rx0_data(rx_data[0]),
    .rx0_valid(rx_valid[0]),
    .rx0_ctl(rx_ctl[0]),
    .rx_lclk1(rx_lclk[1]),
    .rx_lrst1_n(rx_lrst_n[1]),
    .rx1_data(rx_data[1]),
    .rx1_valid(rx_valid[1]),
    .rx1_ctl(rx_ctl[1]),
    .tx_fclk0(tx_fclk[0]),
    .tx0_data(tx_data[0]),
    .tx0_valid(tx_valid[0]),
    .tx0_ctl(tx_ctl[0]),
    .tx0_pause(tx_pause[0]),
    .tx_fclk1(tx_fclk[1]),
    .tx1_data(tx_data[1]),
    .tx1_valid(tx_valid[1]),
    .tx1_ctl(tx_ctl[1]),
    .tx1_pause(tx_pause[1]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lp_req_valid(lp_req_valid),
    .lp_req_ready(lp_req_ready),
    .lp_req_data(lp_req_data),
    .lp_rsp_valid(lp_rsp_valid),
    .lp_rsp_ready(lp_rsp_ready),
    .lp_rsp_data(lp_rsp_data),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .bus_in(bus_in),
    .bus_out(bus_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors == 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // clocks

  longint core_cycle;
  event core_strobe;
  real lane_next_rise[2];

  // the strobe samples every core-side output 10 ps before the rising edge
  // that takes the inputs, so that clock-tree delta cycles in a netlist cannot
  // race the bench
  initial begin : core_clock
    real edge_time;
    core_clk = 0;
    core_cycle = 0;
    wait (period > 0.0);
    edge_time = period;
    forever begin
      #(edge_time - 0.010 - $realtime);
      core_cycle++;
      -> core_strobe;
      #(edge_time - $realtime) core_clk = 1;
      #(edge_time + period / 2.0 - $realtime) core_clk = 0;
      edge_time += period;
    end
  end

  for (genvar L = 0; L < 2; L++) begin : lane_clock
    initial begin
      real edge_time;
      rx_lclk[L] = 0;
      wait (lane_period[L] > 0.0);
      edge_time = lane_next_rise[L];
      forever begin
        #(edge_time - $realtime) rx_lclk[L] = 1;
        lane_next_rise[L] = edge_time + lane_period[L];
        #(edge_time + lane_period[L] / 2.0 - $realtime) rx_lclk[L] = 0;
        edge_time += lane_period[L];
      end
    end
  end

  // scoreboard state

  request_t local_offer;
  beat_t lane_driven[2];
  traffic_t traffic[SOURCES];
  bit [39:0] pool[$];

  longint next_seq[SOURCES];
  int local_tag;
  bit local_offer_taken;
  int rsp_ready_pct;
  longint replies[SOURCES];
  longint markers[2];
  int max_local_latency;
  real max_lane_latency[2];
  int local_bound;
  bit local_exact;
  real lane_pin_bound;
  real lane_pin_floor;

  // flow control and resets per lane
  bit pause_seen[2];
  bit pause_known[2];
  real pause_high_edge[2];
  real resume_edge[2];
  int beats_after_pause[2];
  int pause_episodes[2];
  int late_pairs[2];
  real tx_rise_time[2];
  bit sender_blocked[2];
  bit sender_ignores_pause[2];
  bit quiet_ctl[2];
  bit junk[2];
  int overflow_kept[2];
  bit marker_expected[2];
  bit marker_from_core[2];
  bit marker_must_lead[2];
  bit pause_must_be_high[2];
  real pause_high_from[2];
  real pause_high_until[2];
  real core_release_time;
  real core_reset_start;
  real reset_start[2];
  int link_delay[2];
  bit [31:0] pause_history[2];
  bit eager_sender[2];
  real marker_time[2];
  real reset_fall_time[2];
  real reset_rise_time[2];
  real last_reply_time[2];
  longint last_reply_seq[2];
  bit [3:0] last_reply_code[2];
  real pause_rise_time[2];
  int stale_beats[2];
  int retired[2];
  int retired_late[2];
  real max_pause_rise[2];
  bit lane_disabled[2];
  real lane_disabled_from[2];
  bit no_lane_replies[2];

  // directed protocol cases
  bit keep_sender[2];
  bit allowance_data[2];
  real header_taken[2];
  real data_taken[2];
  longint watched_seq[2];
  real watched_reply[2];
  bit watch_marker[2];
  real first_marker[2];
  bit decode_at_data[2];
  longint framing_replies[2];

  // counter clears aimed at an event
  longint aimed_clear_edge;
  bit [11:0] aimed_clear_address;
  bit stray_at_event[2];
  int strays_waiting[2];
  real stray_taken[2];
  longint event_edge[2];

  // a lane event reaches the register block through a synchronizer, so the
  // lane case reads the block's event strobe. signoff's bench builds leave
  // it out, because the bench must not reach inside the design there
`ifdef EVENT_PROBE
  wire [7:0] counter_event = dut.u_registers.counter_event;
  localparam bit EVENT_PROBED = 1;
`else
  wire [7:0] counter_event = '0;
  localparam bit EVENT_PROBED = 0;
`endif

  // core side
  bit core_reset_active;
  longint release_cycle;
  real core_reset_from;
  longint local_closed_after;
  bit local_closed;
  longint first_accept_cycle;
  longint last_accept_cycle;
  longint rsp_first_valid;
  bit rsp_first_valid_set;
  bit rsp_waiting;
  bit [71:0] rsp_held;
  bit [255:0] bus_seen[4];
  longint bus_from_cycle;
  bit reg_busy;
  bit reg_ack_last;

  // time of the nth core_clk rising edge after t, the edges lying at whole periods
  function automatic real core_edge_after(real t, int n);
    return ($floor(t / period + 1.0e-6) + n) * period;
  endfunction

  function automatic real oldest_open();
    real oldest;
    oldest = $realtime;
    if (local_open.size() > 0 && local_open.items[0].issue < oldest)
      oldest = local_open.items[0].issue;
    for (int l = 0; l < 2; l++)
      if (lane_open[l].size() > 0 && lane_open[l].items[0].issue < oldest)
        oldest = lane_open[l].items[0].issue;
    return oldest;
  endfunction

  // address and request generation

  function automatic bit [39:0] pick_address(int pick);
    int n;
    int unsigned x;
    int unsigned h;
    int unsigned id_mask;
    if (pick == PICK_POOL && pool.size() > 0)
      return pool[$urandom_range(pool.size() - 1)];
    n = model.index_width();
    id_mask = (1 << model.shard_bits) - 1;
    forever begin
      x = $urandom & ((1 << n) - 1);
      h = shard_hash(x, n, model.hash_seed);
      if ((h >> 10) != (model.shard_id & id_mask))
        continue;
      if (pick == PICK_BANK_ZERO && h[1:0] != 0)
        continue;
      return model.window_address(x);
    end
  endfunction

  function automatic bit [39:0] window_miss_address();
    bit [39:0] address;
    int n;
    int flipped;
    n = model.index_width();
    address = pick_address(PICK_SHARD);
    flipped = $urandom_range(39, n);
    address[flipped] = !address[flipped];
    return address;
  endfunction

  function automatic bit [39:0] shard_miss_address();
    int n;
    int unsigned x;
    int unsigned h;
    int unsigned id_mask;
    n = model.index_width();
    id_mask = (1 << model.shard_bits) - 1;
    forever begin
      x = $urandom & ((1 << n) - 1);
      h = shard_hash(x, n, model.hash_seed);
      if ((h >> 10) != (model.shard_id & id_mask))
        return model.window_address(x);
    end
  endfunction

  function automatic request_t make_request(int source, bit [3:0] opcode, bit [39:0] address, bit [19:0] reserved);
    request_t r;
    r.source = source;
    r.seq = 0;
    r.opcode = opcode;
    r.is_write = opcode == OP_WRITE;
    r.address = address;
    r.data = random64();
    r.code = model.request_code(opcode, address, reserved, r.word);
    r.issue = 0.0;
    r.accept_cycle = 0;
    r.tag = 0;
    r.check_latency = 1;
    return r;
  endfunction

  function automatic request_t random_request(int source, output bit [19:0] reserved);
    traffic_t t;
    bit [3:0] opcode;
    bit [39:0] address;
    t = traffic[source];
    opcode = chance(t.read_pct) ? OP_READ : OP_WRITE;
    address = pick_address(t.pick);
    reserved = 0;
    if (chance(t.error_pct))
      case ($urandom_range(3))
        0: address = window_miss_address();
        1: if (model.shard_bits != 0) address = shard_miss_address();
        2: reserved = 20'(1 << $urandom_range(19));
        default: opcode = 4'($urandom_range(15));
      endcase
    if (source == LOCAL)
      reserved = 0;
    return make_request(source, opcode, address, reserved);
  endfunction

  function automatic void push_data_beat(int lane, request_t r, int data_wait);
    beat_t data;
    data.data = r.data;
    data.ctl = 0;
    data.kind = BEAT_DATA;
    data.wait_cycles = data_wait;
    data.request = r;
    lane_beats[lane].push(data);
  endfunction

  function automatic void push_lane_request(int lane, request_t r, bit [19:0] reserved, int data_wait,
                                            bit with_data = 1);
    beat_t header;
    header.data = lane_header(r.opcode, r.address, reserved);
    header.ctl = 1;
    header.kind = BEAT_HEADER;
    header.wait_cycles = 0;
    header.request = r;
    lane_beats[lane].push(header);
    if (r.opcode == OP_WRITE && with_data)
      push_data_beat(lane, r, data_wait);
  endfunction

  function automatic void push_lane(int lane, request_t r);
    push_lane_request(lane, r, 0, 0);
  endfunction

  function automatic void push_stray_beat(int lane);
    beat_t stray;
    stray.data = random64();
    stray.ctl = 0;
    stray.kind = BEAT_STRAY;
    stray.wait_cycles = 0;
    stray.request = make_request(lane, OP_READ, 0, 0);
    lane_beats[lane].push(stray);
  endfunction

  function automatic void lane_refill(int lane);
    request_t r;
    bit [19:0] reserved;
    int data_wait;
    int first;
    if (!traffic[lane].active)
      return;
    r = random_request(lane, reserved);
    data_wait = traffic[lane].data_delay > 0 ? $urandom_range(traffic[lane].data_delay) : 0;
    first = lane_beats[lane].size();
    push_lane_request(lane, r, reserved, data_wait);
    if (chance(traffic[lane].gap_pct))
      lane_beats[lane].delay_first(first, $urandom_range(1, 6));
    if (traffic[lane].spacing > 0)
      lane_beats[lane].delay_first(first, traffic[lane].spacing);
  endfunction

  // receive lane senders

  function automatic bit sender_may_send(int lane, real capture);
    if (sender_ignores_pause[lane])
      return 1;
    if (link_delay[lane] > 0)
      return pause_history[lane][link_delay[lane] - 1] == 0;
    if (!pause_known[lane])
      return 0;
    if (pause_seen[lane])
      return capture <= pause_high_edge[lane]
             || beats_after_pause[lane] < 2 && capture <= pause_high_edge[lane] + 2.0 * lane_period[lane];
    return capture > resume_edge[lane];
  endfunction

  // a data beat held for the last edge of the allowance
  function automatic bit held_for_allowance(int lane, real capture);
    if (!allowance_data[lane] || lane_beats[lane].size() == 0 || lane_beats[lane].items[0].kind != BEAT_DATA)
      return 0;
    return !(pause_seen[lane] && capture > pause_high_edge[lane] + lane_period[lane]);
  endfunction

  for (genvar L = 0; L < 2; L++) begin : lane_side

    always @(negedge rx_lclk[L]) begin
      real capture;
      beat_t beat;
      capture = lane_next_rise[L];
      rx_valid[L] = 0;
      rx_ctl[L] = quiet_ctl[L] ? 1'b0 : 1'($urandom_range(1));
      rx_data[L] = random64();
      lane_driven[L].kind = -1;
      if (junk[L]) begin
        rx_valid[L] = 1;
      end else if (!sender_blocked[L]) begin
        if (lane_beats[L].size() == 0)
          lane_refill(L);
        if (!lane_beats[L].waiting() && lane_beats[L].size() > 0 && sender_may_send(L, capture)
            && !held_for_allowance(L, capture)) begin
          beat = lane_beats[L].pop();
          rx_valid[L] = 1;
          rx_ctl[L] = beat.ctl;
          rx_data[L] = beat.data;
          lane_driven[L] = beat;
        end
      end
    end

    always @(posedge rx_lclk[L]) begin
      request_t r;
      int word;
      if (rx_valid[L] && lane_driven[L].kind >= 0) begin
        if (pause_seen[L] && $realtime > pause_high_edge[L]) begin
          beats_after_pause[L]++;
          if (beats_after_pause[L] == 2)
            late_pairs[L]++;
        end
        // behind a link delay, beats that reach the pins shortly after the
        // marker were sent before the requester saw it, so it retired them
        if (link_delay[L] > 0 && marker_time[L] > reset_start[L] && $realtime < marker_time[L] + link_delay[L] * period) begin
          stale_beats[L]++;
        end else if (sender_ignores_pause[L] && overflow_kept[L] >= 64) begin
          model.count_drop(L);
        end else begin
          if (sender_ignores_pause[L])
            overflow_kept[L]++;
          case (lane_driven[L].kind)
            BEAT_HEADER: begin
              r = lane_driven[L].request;
              if (r.is_write)
                header_taken[L] = $realtime;
              r.seq = next_seq[L]++;
              r.issue = $realtime;
              lane_open[L].push(r);
            end
            BEAT_DATA: begin
              data_taken[L] = $realtime;
              if (lane_open[L].size() == 0)
                fail($sformatf("lane %0d bench sent a data beat with no open write", L));
              else begin
                lane_open[L].last_beat_taken($realtime);
                r = lane_open[L].items[lane_open[L].size() - 1];

                // the front end reads a write's header only behind its data
                // beat, so a header held across a map change is decoded here
                if (decode_at_data[L]) begin
                  r.code = model.request_code(r.opcode, r.address, 0, word);
                  r.word = word;
                  lane_open[L].replace_last(r);
                  decode_at_data[L] = 0;
                end
                if (r.code == CODE_WRITE_ACK)
                  model.write_issued(r.word, L, r.seq, $realtime, r.data);
              end
            end
            default: begin
              stray_taken[L] = $realtime;
              if (stray_at_event[L])
                strays_waiting[L]++;
              else
                model.count_stray_beat(L);
            end
          endcase
        end
      end
    end

    // transmit lane monitor

    always @(posedge tx_fclk[L])
      tx_rise_time[L] = $realtime;

    always @(negedge tx_fclk[L]) begin
      real launch;
      bit is_marker;
      launch = tx_rise_time[L];
      is_marker = tx_valid[L] === 1'b1 && tx_ctl[L] === 1'b1 && tx_data[L][3:0] == CODE_RESET_MARKER;

      if (checking) begin
        if ($isunknown({tx_valid[L], tx_ctl[L], tx_pause[L]}) || (tx_valid[L] && $isunknown(tx_data[L])))
          fail($sformatf("tx%0d control or data unknown", L));
        if (!tx_valid[L] && (tx_data[L] != 0 || tx_ctl[L]))
          fail($sformatf("tx%0d data or ctl not 0 while valid is low", L));
        if (pause_must_be_high[L] && launch >= pause_high_from[L] && !tx_pause[L] && !is_marker)
          fail($sformatf("tx%0d_pause low during a reset or before its marker", L));
        if (launch < pause_high_until[L] && !tx_pause[L])
          fail($sformatf("tx%0d_pause low within 16 cycles of a reset release", L));
        if (lane_disabled[L] && launch >= lane_disabled_from[L] && !tx_pause[L])
          fail($sformatf("tx%0d_pause low while LANE%0d_EN is 0", L, L));
        if (core_reset_active && launch >= core_reset_from && tx_valid[L])
          fail($sformatf("tx%0d_valid high in core reset", L));
      end

      // pause as the sender sees it
      if (tx_pause[L] === 1'b1 && !(pause_known[L] && pause_seen[L])) begin
        pause_high_edge[L] = launch + period;
        beats_after_pause[L] = 0;
        pause_episodes[L]++;
      end
      if (tx_pause[L] === 1'b0 && !(pause_known[L] && !pause_seen[L]))
        resume_edge[L] = launch + period;
      pause_seen[L] = tx_pause[L] === 1'b1;
      pause_known[L] = !$isunknown(tx_pause[L]);
      pause_history[L] = {pause_history[L][30:0], tx_pause[L] !== 1'b0};
      if (pause_rise_time[L] < 0.0 && marker_expected[L] && !marker_from_core[L] && checking && tx_pause[L] === 1'b1) begin
        pause_rise_time[L] = launch;
        if ((launch - reset_start[L]) / period > max_pause_rise[L])
          max_pause_rise[L] = (launch - reset_start[L]) / period;
      end
      if (sender_blocked[L] && (!marker_expected[L] || eager_sender[L]) && rx_lrst_n[L] && core_rst_n && pause_known[L]
          && !pause_seen[L])
        sender_blocked[L] = 0;

      if (checking && tx_valid[L] === 1'b1)
        lane_reply(L, launch);
    end

  end

  // a write lost in a core reset may have been performed, except one whose
  // last beat reached the pins after the reset began
  function automatic void retire_lane(int lane);
    retired[lane] += lane_open[lane].size();
    foreach (lane_open[lane].items[i])
      if (lane_open[lane].items[i].issue >= reset_start[lane])
        retired_late[lane]++;
    foreach (lane_open[lane].items[i])
      if (lane_open[lane].items[i].code == CODE_WRITE_ACK
          && (!marker_from_core[lane] || lane_open[lane].items[i].issue >= reset_start[lane]))
        model.write_discarded(lane_open[lane].items[i].word, lane, lane_open[lane].items[i].seq);
    if (marker_from_core[lane])
      model.writes_lost(lane, core_release_time);
    lane_open[lane].clear();
    lane_beats[lane].drop_data();
  endfunction

  function automatic void lane_reply(int lane, real launch);
    request_t r;
    bit [3:0] code;
    string expected;
    real latency;

    if (tx_ctl[lane]) begin
      code = tx_data[lane][3:0];
      if (tx_data[lane][63:4] != 0)
        fail($sformatf("tx%0d status word %h has bits above [3:0] set", lane, tx_data[lane]));
      if (code == CODE_RESET_MARKER) begin
        if (!marker_expected[lane])
          fail($sformatf("tx%0d sent a reset marker with no reset", lane));
        markers[lane]++;
        marker_time[lane] = launch;
        if (watch_marker[lane]) begin
          first_marker[lane] = launch;
          watch_marker[lane] = 0;
        end
        retire_lane(lane);

        // a reset that the core has not yet seen when the marker leaves
        // needs a marker of its own
        if (reset_fall_time[lane] <= launch
            && !(reset_rise_time[lane] >= reset_fall_time[lane] && reset_rise_time[lane] <= launch)) begin
          if (launch - reset_fall_time[lane] >= 4.0 * period)
            fail($sformatf("tx%0d reset marker launched %0.1f cycles into a reset", lane,
                           (launch - reset_fall_time[lane]) / period));
          reset_start[lane] = reset_fall_time[lane];
          return;
        end
        if (launch < core_edge_after(reset_rise_time[lane], 2) - 0.1 * period)
          fail($sformatf("tx%0d reset marker launched before the core can see the lane out of reset", lane));
        marker_expected[lane] = 0;
        marker_must_lead[lane] = 0;
        pause_must_be_high[lane] = 0;
        return;
      end
      if (code == CODE_FRAMING)
        framing_replies[lane]++;
    end

    if (marker_must_lead[lane] && launch >= core_reset_from) begin
      fail($sformatf("tx%0d reply before the reset marker of a core reset", lane));
      return;
    end
    if (marker_expected[lane] && lane_open[lane].size() > 0 && lane_open[lane].items[0].issue >= reset_start[lane]) begin
      fail($sformatf("tx%0d reply before the reset marker to request %0d, sent after the reset began", lane,
                     lane_open[lane].items[0].seq));
      return;
    end
    if (no_lane_replies[lane])
      fail($sformatf("tx%0d reply while LANE%0d_EN is 0 and every earlier request has completed", lane, lane));
    if (lane_open[lane].size() == 0) begin
      fail($sformatf("tx%0d reply %h ctl %0d without a request", lane, tx_data[lane], tx_ctl[lane]));
      return;
    end

    r = lane_open[lane].pop();
    replies[lane]++;
    if (r.seq == watched_seq[lane])
      watched_reply[lane] = launch;
    last_reply_time[lane] = launch;
    last_reply_seq[lane] = r.seq;
    last_reply_code[lane] = tx_ctl[lane] ? code : CODE_READ_DATA;
    model.count_reply(lane, r.code);
    if (tx_ctl[lane]) begin
      if (r.code == CODE_READ_DATA || code != r.code)
        fail($sformatf("tx%0d status %h for request %0d (opcode %0d address %h), expected code %h", lane, code, r.seq,
                       r.opcode, r.address, r.code));
    end else if (r.code != CODE_READ_DATA) begin
      fail($sformatf("tx%0d read data for request %0d (opcode %0d address %h), expected code %h", lane, r.seq, r.opcode,
                     r.address, r.code));
    end else if (!model.read_matches(r.word, lane, r.seq, r.issue, $realtime, tx_data[lane], expected)) begin
      fail($sformatf("tx%0d read of %h (word %0d) returned %h, expected one of%s", lane, r.address, r.word,
                     tx_data[lane], expected));
    end
    if (r.code == CODE_WRITE_ACK)
      model.write_done(r.word, lane, r.seq, $realtime, oldest_open());

    latency = (launch - r.issue) / period;
    if (r.check_latency && latency > max_lane_latency[lane])
      max_lane_latency[lane] = latency;
    if (r.check_latency && lane_pin_bound > 0.0 && latency > lane_pin_bound + 0.002)
      fail($sformatf("tx%0d reply %0.2f cycles after the pins took request %0d, bound %0.0f", lane, latency, r.seq,
                     lane_pin_bound));
    if (r.check_latency && latency <= lane_pin_floor)
      fail($sformatf("tx%0d reply %0.2f cycles after the pins took request %0d, sooner than its pointer edge allows",
                     lane, latency, r.seq));
  endfunction

  // core side monitor

  function automatic void local_accept();
    request_t r;
    r = local_offer;
    r.seq = next_seq[LOCAL]++;
    r.accept_cycle = core_cycle;
    r.issue = $realtime + 0.010;
    r.data = lp_req_data[63:0];
    if (r.code == CODE_WRITE_ACK)
      model.write_issued(r.word, LOCAL, r.seq, r.issue, r.data);
    r.tag = local_tag;
    local_open.push(r);
    local_tag++;
    if (local_open.size() > 64 && !core_reset_active)
      fail("local port took a request with 64 requests already without a reply");
    if (first_accept_cycle < 0)
      first_accept_cycle = core_cycle;
    last_accept_cycle = core_cycle;
  endfunction

  function automatic void local_reply();
    request_t r;
    bit [5:0] tag;
    bit [1:0] status;
    bit [63:0] data;
    string expected;
    int latency;

    r = local_open.pop();
    tag = r.tag[5:0];
    replies[LOCAL]++;
    model.count_reply(LOCAL, r.code);
    if (lp_rsp_data[71:66] != tag)
      fail($sformatf("local reply tag %0d, expected %0d", lp_rsp_data[71:66], tag));
    status = lp_rsp_data[65:64];
    data = lp_rsp_data[63:0];
    if (status != local_status(r.code))
      fail($sformatf("local status %0d for request %0d (opcode %0d address %h), expected %0d", status, r.seq, r.opcode,
                     r.address, local_status(r.code)));
    else if (r.code == CODE_READ_DATA) begin
      if (!model.read_matches(r.word, LOCAL, r.seq, r.issue, $realtime, data, expected))
        fail($sformatf("local read of %h (word %0d) returned %h, expected one of%s", r.address, r.word, data, expected));
    end else if (data != 64'(r.code))
      fail($sformatf("local reply data %h with status %0d, expected status word %h", data, status, r.code));
    if (r.code == CODE_WRITE_ACK)
      model.write_done(r.word, LOCAL, r.seq, $realtime, oldest_open());

    latency = int'(rsp_first_valid - r.accept_cycle);
    if (latency > max_local_latency)
      max_local_latency = latency;
    if (local_bound > 0 && latency > local_bound)
      fail($sformatf("local reply latency %0d for request %0d, bound %0d", latency, r.seq, local_bound));
    if (local_exact && latency != 6)
      fail($sformatf("uncontended local reply latency %0d for request %0d, expected 6", latency, r.seq));
  endfunction

  always @(core_strobe) begin
    bit accept;
    bit in_reset;

    // design-signal bus
    if (core_cycle >= bus_from_cycle + 2 && bus_out !== bus_seen[(core_cycle - 2) % 4])
      fail($sformatf("bus_out differs from bus_in of two cycles before"));
    bus_seen[core_cycle % 4] = bus_in;

    in_reset = core_reset_active && $realtime >= core_reset_from;
    if (checking) begin
      if ($isunknown({lp_req_ready, lp_rsp_valid, reg_ack}))
        fail("local or register port control output unknown");
      if (lp_rsp_valid === 1'b1 && $isunknown(lp_rsp_data))
        fail("lp_rsp_data unknown while valid");
      if (in_reset && (lp_req_ready || lp_rsp_valid || reg_ack))
        fail("local or register port active in core reset");
      if (!reg_ack && reg_rdata != 0)
        fail("reg_rdata not 0 while reg_ack is low");
      if (reg_ack && reg_ack_last)
        fail("reg_ack high for more than one cycle");
      if (reg_ack && !reg_busy)
        fail("reg_ack with no access");
    end
    reg_ack_last = reg_ack === 1'b1;

    if (checking && !in_reset) begin
      accept = lp_req_valid && lp_req_ready === 1'b1;
      if (accept && local_closed && core_cycle > local_closed_after)
        fail("local port took a request after LOCAL_EN was cleared");
      if (rsp_waiting && !core_reset_active && (lp_rsp_valid !== 1'b1 || lp_rsp_data !== rsp_held))
        fail("local reply changed or withdrawn while lp_rsp_ready was low");
      rsp_waiting = 0;
      if (lp_rsp_valid === 1'b1 && !core_reset_active) begin
        if (local_open.size() == 0)
          fail($sformatf("local reply %h without a request", lp_rsp_data));
        else begin
          if (!rsp_first_valid_set) begin
            rsp_first_valid = core_cycle;
            rsp_first_valid_set = 1;
          end
          if (lp_rsp_ready) begin
            local_reply();
            rsp_first_valid_set = 0;
          end else begin
            rsp_waiting = 1;
            rsp_held = lp_rsp_data;
          end
        end
      end
      if (accept) begin
        local_accept();
        local_offer_taken = 1;
      end
    end
  end

  // an aimed clear acts on the model at its own edge, and a stray beat of a
  // watched lane counts at the edge of its event, the clear first
  always @(core_strobe) begin
    if (core_cycle == aimed_clear_edge)
      model.register_write(aimed_clear_address, 0, 0);
    for (int l = 0; l < 2; l++)
      if (stray_at_event[l] && counter_event[6 + l] === 1'b1) begin
        event_edge[l] = core_cycle;
        if (strays_waiting[l] == 0)
          fail($sformatf("lane %0d FRAMING_ERRORS event with no stray beat", l));
        else begin
          strays_waiting[l]--;
          model.count_stray_beat(l);
        end
      end
  end

  // core side drivers

  always @(negedge core_clk) begin
    bit [19:0] unused_reserved;
    if (local_offer_taken || !lp_req_valid) begin
      local_offer_taken = 0;
      lp_req_valid = 0;
      if (local_queue.size() > 0) begin
        local_offer = local_queue.pop();
        lp_req_valid = 1;
      end else if (traffic[LOCAL].active && !chance(traffic[LOCAL].gap_pct)) begin
        local_offer = random_request(LOCAL, unused_reserved);
        lp_req_valid = 1;
      end
      lp_req_data = {local_offer.opcode, local_offer.address, local_offer.data};
      if (!lp_req_valid)
        lp_req_data = {random64(), random64()};
    end
    lp_rsp_ready = chance(rsp_ready_pct);
    for (int i = 0; i < 8; i++)
      bus_in[i*32+:32] = $urandom;

    // lp_req_ready must not follow lp_req_valid within a cycle
    if (checking) begin
      bit offered;
      bit ready_other;
      offered = lp_req_valid;
      lp_req_valid = !offered;
      #0.02;
      ready_other = lp_req_ready;
      lp_req_valid = offered;
      #0.02;
      if (lp_req_ready !== ready_other)
        fail("lp_req_ready depends on lp_req_valid in the same cycle");
    end
  end

  // register port

  task automatic reg_access(input bit write, input bit [11:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output longint effect_cycle, input bit exact = 1);
    longint take_cycle;
    @(negedge core_clk);
    reg_busy = 1;
    reg_req = 1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    @(core_strobe);
    take_cycle = core_cycle;
    while (reg_ack !== 1'b1) begin
      if (core_cycle > take_cycle + 20) begin
        fail($sformatf("no reg_ack for access to %h", address));
        break;
      end
      @(core_strobe);
    end
    if (exact && core_cycle != take_cycle + 2)
      fail($sformatf("reg_ack %0d cycles after the access was taken, expected the second cycle", core_cycle - take_cycle));
    rdata = reg_rdata;
    effect_cycle = core_cycle - 1;
    if (write && address[11:2] == REG_CONTROL[11:2])
      control_effect(wdata[2:0], effect_cycle);
    @(negedge core_clk);
    reg_req = 0;
    reg_write = $urandom_range(1);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    @(core_strobe);
    reg_busy = 0;
  endtask

  task automatic reg_write_idle(bit [11:0] address, bit [31:0] data, bit idle);
    bit [31:0] unused;
    longint effect;
    reg_access(1, address, data, unused, effect);
    model.register_write(address, data, idle);
  endtask

  task automatic reg_write_now(bit [11:0] address, bit [31:0] data);
    reg_write_idle(address, data, 0);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    longint effect;
    reg_access(0, address, 0, data, effect);
  endtask

  task automatic reg_check(bit [11:0] address, bit [31:0] live_value = 0, bit [31:0] live_mask = 0);
    bit [31:0] data;
    bit [31:0] value;
    bit [31:0] mask;
    reg_read(address, data);
    model.register_read(address, value, mask);
    value = (value & ~live_mask) | (live_value & live_mask);
    mask = mask | live_mask;
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  // called as soon as reg_ack shows the write's edge. the monitor may
  // already have passed the next accepting edge, so that one is checked here.
  function automatic void control_effect(bit [2:0] value, longint effect);
    if (!value[2]) begin
      if (last_accept_cycle > effect)
        fail($sformatf("local port took a request %0d cycles after the write that cleared LOCAL_EN",
                       last_accept_cycle - effect));
      local_closed = 1;
      local_closed_after = effect;
    end
    for (int l = 0; l < 2; l++)
      if (!value[l]) begin
        lane_disabled[l] = 1;
        lane_disabled_from[l] = (effect + 1.5) * period;
      end
  endfunction

  // an enable is released before the access, because pause may fall at any
  // edge after the write takes effect
  task automatic control_write(bit [2:0] value);
    bit [31:0] unused;
    longint effect;
    if (value[2])
      local_closed = 0;
    for (int l = 0; l < 2; l++)
      if (value[l])
        lane_disabled[l] = 0;
    reg_access(1, REG_CONTROL, 32'(value), unused, effect);
    model.register_write(REG_CONTROL, 32'(value), 0);
  endtask

  // run steps

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  function automatic bit all_done();
    if (local_queue.size() > 0 || lp_req_valid || local_open.size() > 0)
      return 0;
    for (int l = 0; l < 2; l++)
      if (lane_beats[l].size() > 0 || lane_open[l].size() > 0 || marker_expected[l])
        return 0;
    return 1;
  endfunction

  task automatic drain(int limit = 4000);
    int waited;
    for (int s = 0; s < SOURCES; s++)
      traffic[s].active = 0;
    waited = 0;
    while (!all_done()) begin
      wait_cycles(1);
      waited++;
      if (waited == limit) begin
        fail($sformatf("requests without a reply after %0d cycles: lane0 %0d lane1 %0d local %0d", limit,
                       lane_open[0].size(), lane_open[1].size(), local_open.size()));
        lane_open[0].clear();
        lane_open[1].clear();
        local_open.clear();
        lane_beats[0].clear();
        lane_beats[1].clear();
        break;
      end
    end
    wait_cycles(30);
  endtask

  task automatic wait_idle();
    bit [31:0] status;
    for (int i = 0; i < 50; i++) begin
      reg_read(REG_STATUS, status);
      if (status[0])
        return;
    end
    fail("STATUS.IDLE stays 0 with no request inside");
  endtask

  task automatic configure_map(bit [29:0] base, bit [2:0] bits, bit [5:0] id, bit [31:0] hash_seed);
    drain();
    control_write(0);
    wait_idle();
    reg_write_idle(REG_SHARD_BASE, 32'(base), 1);
    reg_write_idle(REG_SHARD_CONFIG, {18'd0, id, 5'd0, bits}, 1);
    reg_write_idle(REG_HASH_SEED, hash_seed, 1);
    reg_check(REG_SHARD_BASE);
    reg_check(REG_SHARD_CONFIG);
    reg_check(REG_HASH_SEED);
    reg_check(REG_STATUS, 0, 0);
    control_write(7);
    wait_cycles(40);
  endtask

  task automatic check_counters();
    reg_check(REG_LANE0_DROPS);
    reg_check(REG_LANE1_DROPS);
    for (int s = 0; s < SOURCES; s++) begin
      reg_check(REG_ADDRESS_ERRORS + 12'(4 * s));
      reg_check(REG_HEADER_ERRORS + 12'(4 * s));
    end
    reg_check(REG_FRAMING_ERRORS);
    reg_check(REG_FRAMING_ERRORS + 4);
  endtask

  task automatic clear_counters();
    for (int s = 0; s < SOURCES; s++) begin
      reg_write_now(REG_ADDRESS_ERRORS + 12'(4 * s), $urandom);
      reg_write_now(REG_HEADER_ERRORS + 12'(4 * s), $urandom);
    end
    reg_write_now(REG_FRAMING_ERRORS, $urandom);
    reg_write_now(REG_FRAMING_ERRORS + 4, $urandom);
  endtask

  function automatic void set_traffic(int source, bit active, int read_pct, int error_pct, int gap_pct, int data_delay,
                                      int pick);
    traffic[source].active = active;
    traffic[source].read_pct = read_pct;
    traffic[source].error_pct = error_pct;
    traffic[source].gap_pct = gap_pct;
    traffic[source].data_delay = data_delay;
    traffic[source].pick = pick;
    traffic[source].spacing = 0;
  endfunction

  function automatic void make_pool(int size);
    pool.delete();
    for (int i = 0; i < size; i++)
      pool.push_back(pick_address(PICK_SHARD));
  endfunction

  function automatic longint total_replies();
    return replies[LANE0] + replies[LANE1] + replies[LOCAL];
  endfunction

  // resets

  task automatic start();
    for (int l = 0; l < 2; l++) begin
      rx_lrst_n[l] = 0;
      rx_valid[l] = 0;
      rx_ctl[l] = 0;
      rx_data[l] = 0;
      sender_blocked[l] = 1;
      marker_expected[l] = 1;
      marker_from_core[l] = 1;
      marker_must_lead[l] = 1;
      pause_must_be_high[l] = 1;
      pause_high_from[l] = core_edge_after(0.0, 4);
      reset_start[l] = 0.0;
    end
    core_rst_n = 0;
    core_reset_active = 1;
    core_reset_start = 0.0;
    core_reset_from = core_edge_after(0.0, 4);

    // outputs are judged from the values that the fourth edge launches
    wait_cycles(3);
    #(period * 0.75);
    checking = 1;
    wait_cycles(10);
    #(period * 0.05);
    rx_lrst_n[0] = 1;
    #(period * 0.2);
    fork
      begin
        core_rst_n = 1;
        inputs_rise(0);
        core_release_time = $realtime;
        release_cycle = core_cycle + 1;
        core_reset_active = 0;
        pause_high_until[0] = $realtime + 16.0 * period;
        #(period * 0.4);
        rx_lrst_n[1] = 1;
        inputs_rise(1);
        pause_high_until[1] = $realtime + 16.0 * period;
      end
      check_status_after_reset(32'hD, 32'hFFFF_FFFF);
    join
    wait (!sender_blocked[0] && !sender_blocked[1]);
    wait_cycles(4);
  endtask

  // the first access after a core reset, raised before core_rst_n rises
  task automatic check_status_after_reset(bit [31:0] value, bit [31:0] mask);
    bit [31:0] data;
    longint effect;
    reg_access(0, REG_STATUS, 0, data, effect, 0);
    if (effect > release_cycle + 4)
      fail("register port took no access within 4 cycles of core_rst_n rising");
    if ((data & mask) != (value & mask))
      fail($sformatf("STATUS reads %h after core reset, expected %h (mask %h)", data, value, mask));
  endtask

  function automatic void inputs_fall(int lane);
    if (rx_lrst_n[lane] && core_rst_n)
      reset_fall_time[lane] = $realtime;
  endfunction

  function automatic void inputs_rise(int lane);
    if (rx_lrst_n[lane] && core_rst_n)
      reset_rise_time[lane] = $realtime;
  endfunction

  // a reset that comes before the marker of an earlier one keeps the earlier
  // start, because pause must stay high through both
  function automatic void reset_begins(int lane, real pause_from, bit from_core);
    if (!marker_expected[lane]) begin
      reset_start[lane] = $realtime;
      marker_from_core[lane] = 0;
      pause_rise_time[lane] = -1.0;
    end
    marker_from_core[lane] |= from_core;
    if (!pause_must_be_high[lane])
      pause_high_from[lane] = pause_from;
    marker_expected[lane] = 1;
    pause_must_be_high[lane] = 1;
  endfunction

  // a sender behind a link delay, or one kept on by a directed case, keeps
  // sending through the reset, and its beats are tracked as requests
  task automatic lane_reset(int lane, int cycles);
    inputs_fall(lane);
    rx_lrst_n[lane] = 0;
    model.clear_drops(lane);
    reset_begins(lane, $realtime + 4 * period, 0);
    if (link_delay[lane] == 0 && !keep_sender[lane]) begin
      sender_blocked[lane] = 1;
      lane_beats[lane].clear();
    end
    wait_cycles(2);
    junk[lane] = link_delay[lane] == 0 && !keep_sender[lane];
    wait_cycles(cycles - 4);
    junk[lane] = 0;
    wait_cycles(2);
    #(period * $urandom_range(10, 90) / 100.0);
    rx_lrst_n[lane] = 1;
    inputs_rise(lane);
    if (core_rst_n)
      pause_high_until[lane] = $realtime + 16.0 * period;
  endtask

  task automatic core_reset(int cycles);
    inputs_fall(0);
    inputs_fall(1);
    core_rst_n = 0;
    core_reset_active = 1;
    core_reset_start = $realtime;
    core_reset_from = core_edge_after($realtime, 4);
    for (int l = 0; l < 2; l++) begin
      reset_begins(l, core_reset_from, 1);
      marker_must_lead[l] = 1;
      if (link_delay[l] == 0) begin
        sender_blocked[l] = 1;
        lane_beats[l].clear();
      end
    end
    wait_cycles(2);
    junk[0] = link_delay[0] == 0;
    junk[1] = link_delay[1] == 0;
    wait_cycles(cycles - 4);
    junk[0] = 0;
    junk[1] = 0;
    wait_cycles(2);
    #(period * $urandom_range(10, 40) / 100.0);
    core_rst_n = 1;
    inputs_rise(0);
    inputs_rise(1);
    core_release_time = $realtime;
    release_cycle = core_cycle + 1;
    for (int l = 0; l < 2; l++)
      if (rx_lrst_n[l])
        pause_high_until[l] = $realtime + 16.0 * period;
    first_accept_cycle = -1;
    core_reset_active = 0;
    model.writes_lost(LOCAL, $realtime);
    local_open.clear();
    local_tag = 0;
    rsp_first_valid_set = 0;
    rsp_waiting = 0;
    model.reset_registers();
    local_closed = 0;
    lane_disabled[0] = 0;
    lane_disabled[1] = 0;
  endtask

  task automatic wait_until_lane_quiet(int lane, int limit = 2000);
    int waited;
    waited = 0;
    while (lane_beats[lane].size() > 0 || lane_open[lane].size() > 0 || marker_expected[lane]) begin
      wait_cycles(1);
      if (++waited == limit) begin
        fail($sformatf("lane %0d still has requests without a reply after %0d cycles", lane, limit));
        return;
      end
    end
  endtask

  task automatic write_known(bit [39:0] addresses[$]);
    foreach (addresses[i])
      local_queue.push(make_request(LOCAL, OP_WRITE, addresses[i], 0));
    drain();
  endtask

  task automatic read_back(bit [39:0] addresses[$]);
    foreach (addresses[i])
      local_queue.push(make_request(LOCAL, OP_READ, addresses[i], 0));
    drain();
  endtask

  // pause must hold for the marker while older reads are still queued. the
  // reads go 5 cycles before the reset, so that they have left the buffer
  // but not yet been served under the bank 0 load. a second reset, begun
  // just after the first is released, must share its marker.
  task automatic reset_behind_reads(int lane, int reads, bit twice);
    bit [39:0] addresses[$];
    longint read_b;
    longint markers_before;
    real second_start;
    int queued;
    int waited;
    traffic[lane].active = 0;
    wait_until_lane_quiet(lane);
    while (addresses.size() < reads + 1) begin
      bit [39:0] address;
      address = pick_address(PICK_BANK_ZERO);
      if (!(address inside {addresses}))
        addresses.push_back(address);
    end
    foreach (addresses[i])
      push_lane(lane, make_request(lane, OP_WRITE, addresses[i], 0));
    wait_until_lane_quiet(lane);

    for (int i = 0; i < reads; i++)
      push_lane(lane, make_request(lane, OP_READ, addresses[i], 0));
    while (lane_beats[lane].size() > 0)
      wait_cycles(1);
    wait_cycles(5);
    queued = lane_open[lane].size();
    markers_before = markers[lane];
    eager_sender[lane] = 1;
    lane_reset(lane, 8);
    second_start = reset_start[lane];
    if (twice) begin
      #(period * 0.3);
      second_start = $realtime;
      lane_reset(lane, 8);
    end

    // read B goes on the first cycle that pause allows
    read_b = next_seq[lane];
    push_lane(lane, make_request(lane, OP_READ, addresses[reads], 0));
    waited = 0;
    while (last_reply_seq[lane] < read_b && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    eager_sender[lane] = 0;
    if (last_reply_seq[lane] != read_b)
      fail($sformatf("lane %0d read sent after the reset got no reply", lane));
    else if (last_reply_time[lane] <= marker_time[lane] || marker_time[lane] < reset_start[lane])
      fail($sformatf("lane %0d read sent after the reset replied before the reset marker", lane));
    $display("lane %0d %0s behind %0d queued reads: %0d marker, %0.1f cycles after the last reset began, pause low %0.1f, read B replied %0.1f",
             lane, twice ? "two resets" : "reset", queued, markers[lane] - markers_before,
             (marker_time[lane] - second_start) / period, (resume_edge[lane] - period - second_start) / period,
             (last_reply_time[lane] - second_start) / period);
    traffic[lane].active = 1;
  endtask

  // a sender 10 cycles behind pause streams reads and writes through a short
  // reset. its beats after the reset began must all be lost, and the words
  // are read back to show that none of its lost writes was performed.
  task automatic late_sender_reset(int lane, bit core);
    longint markers_before[2];
    longint replies_before[2];
    int retired_before[2];
    int late_before[2];
    int stale_before[2];
    int waited;
    drain();
    make_pool(24);
    write_known(pool);
    for (int l = 0; l < 2; l++)
      if (core || l == lane) begin
        link_delay[l] = 10;
        set_traffic(l, 1, 50, 0, 0, 0, PICK_POOL);
      end
    markers_before[0] = markers[0];
    markers_before[1] = markers[1];
    wait_cycles(100 + $urandom_range(20));
    #(period * $urandom_range(5, 95) / 100.0);
    if (core)
      core_reset(8);
    else
      lane_reset(lane, 8);

    for (int l = 0; l < 2; l++) begin
      retired_before[l] = retired[l];
      late_before[l] = retired_late[l];
      stale_before[l] = stale_beats[l];
    end
    waited = 0;
    while ((markers[lane] == markers_before[lane] || core && markers[1 - lane] == markers_before[1 - lane])
           && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    replies_before[0] = replies[0];
    replies_before[1] = replies[1];
    wait_cycles(150);
    for (int l = 0; l < 2; l++)
      if (core || l == lane) begin
        if (replies[l] == replies_before[l])
          fail($sformatf("lane %0d: no reply to requests sent after the reset marker", l));
        $display("lane %0d late sender through a %s reset: %0d requests retired at the marker (%0d sent after the reset began), %0d beats after it",
                 l, core ? "core" : "lane", retired[l] - retired_before[l], retired_late[l] - late_before[l],
                 stale_beats[l] - stale_before[l]);
      end
    drain();
    link_delay[0] = 0;
    link_delay[1] = 0;
    read_back(pool);
  endtask

  // a write header waits in the buffer for the data beat that the sender
  // keeps back when the lane is reset
  task automatic reset_inside_write(int lane);
    bit [39:0] address[$];
    request_t r;
    bit [31:0] status;
    drain();
    address.push_back(pick_address(PICK_SHARD));
    write_known(address);
    r = make_request(lane, OP_WRITE, address[0], 0);
    push_lane_request(lane, r, 0, 1000);
    while (lane_open[lane].size() == 0)
      wait_cycles(1);
    wait_cycles(10);
    reg_read(REG_STATUS, status);
    if (!status[0])
      fail($sformatf("STATUS.IDLE is 0 while a lane %0d write header waits for its data beat", lane));
    lane_reset(lane, 8 + $urandom_range(3));
    push_lane(lane, make_request(lane, OP_READ, address[0], 0));
    drain();
    read_back(address);
    reg_check(REG_FRAMING_ERRORS + 12'(4 * lane));
    wait_idle();
  endtask

  // runs

  task automatic run_workload();
    longint first_count;
    real first_time;
    int measured;
    configure_map(30'($urandom), 0, 0, $urandom);
    set_traffic(LANE0, 1, 100, 0, 0, 0, PICK_SHARD);
    set_traffic(LANE1, 1, 100, 0, 0, 0, PICK_SHARD);
    set_traffic(LOCAL, 1, 50, 0, 0, 0, PICK_SHARD);
    rsp_ready_pct = 100;
    wait_cycles(1000);
    first_count = total_replies();
    first_time = $realtime;
    measured = 6000;
    wait_cycles(measured);
    $display("FIGURE accesses_per_kcycle %0d",
             $rtoi((total_replies() - first_count) * 1000.0 * period / ($realtime - first_time)));
    $display("lane pin latency max: lane0 %0.2f lane1 %0.2f, local max %0d", max_lane_latency[0], max_lane_latency[1],
             max_local_latency);
    drain();
  endtask

  task automatic run_one_bank();
    configure_map(30'($urandom), 0, 0, $urandom);
    set_traffic(LANE0, 1, 100, 0, 0, 0, PICK_BANK_ZERO);
    set_traffic(LANE1, 1, 100, 0, 0, 0, PICK_BANK_ZERO);
    set_traffic(LOCAL, 1, 50, 0, 0, 0, PICK_BANK_ZERO);
    rsp_ready_pct = 100;
    lane_pin_bound = 48 + 4;
    wait_cycles(5000);
    for (int reads = 4; reads <= 6; reads++)
      for (int lane = 0; lane < 2; lane++) begin
        reset_behind_reads(lane, reads, reads > 4);
        wait_cycles(300);
      end
    drain();
    $display("FIGURE one_bank_reply_cycles %0d", max_local_latency);
    $display("FIGURE lane_one_bank_reply_cycles %0d",
             $rtoi($ceil(max_lane_latency[0] > max_lane_latency[1] ? max_lane_latency[0] : max_lane_latency[1])));
    $display("lane pin latency max: lane0 %0.2f lane1 %0.2f", max_lane_latency[0], max_lane_latency[1]);
  endtask

  task automatic run_idle();
    request_t r;
    configure_map(30'($urandom), 0, 0, $urandom);
    rsp_ready_pct = 100;
    local_bound = 9;
    local_exact = 1;
    lane_pin_bound = 6 + 4;
    lane_pin_floor = 6;
    max_local_latency = 0;
    for (int i = 0; i < 40; i++) begin
      for (int s = 0; s < SOURCES; s++) begin
        r = make_request(s, chance(50) ? OP_READ : OP_WRITE, pick_address(PICK_SHARD), 0);
        send_request(s, r);
        drain(200);
        wait_cycles($urandom_range(0, 5));
      end
    end
    $display("FIGURE idle_reply_cycles %0d", max_local_latency);
    $display("lane pin latency max: lane0 %0.2f lane1 %0.2f", max_lane_latency[0], max_lane_latency[1]);
  endtask

  task automatic run_mixed(int cycles);
    configure_map(30'($urandom), 2, 6'($urandom), $urandom);
    make_pool(160);
    set_traffic(LANE0, 1, 50, 5, 2, 3, PICK_POOL);
    set_traffic(LANE1, 1, 50, 5, 2, 3, PICK_POOL);
    set_traffic(LOCAL, 1, 50, 5, 10, 0, PICK_POOL);
    rsp_ready_pct = 80;
    wait_cycles(cycles);
    drain();
  endtask

  task automatic run_shard_fill();
    bit [39:0] addresses[$];
    bit [2:0] bits_choice[2];
    int n;
    int unsigned h;
    bit seen[WORDS];
    request_t r;
    int source;
    bits_choice[0] = 0;
    bits_choice[1] = 4;
    for (int pass = 0; pass < 2; pass++) begin
      configure_map(30'($urandom), bits_choice[pass], pass == 0 ? 6'd0 : 6'($urandom_range(1, 63) | 1), $urandom);
      addresses.delete();
      foreach (seen[w])
        seen[w] = 0;
      n = model.index_width();
      for (int unsigned x = 0; x < (1 << n); x++) begin
        h = shard_hash(x, n, model.hash_seed);
        if ((h >> 10) == (model.shard_id & ((1 << model.shard_bits) - 1))) begin
          addresses.push_back(model.window_address(x));
          if (seen[h & 10'h3FF])
            fail("bench hash maps two addresses of the shard to one word");
          seen[h & 10'h3FF] = 1;
        end
      end
      if (addresses.size() != WORDS)
        fail($sformatf("shard holds %0d addresses, expected %0d", addresses.size(), WORDS));

      // write every word
      addresses.shuffle();
      foreach (addresses[i]) begin
        r = make_request(i % SOURCES, OP_WRITE, addresses[i], 0);
        if (r.code != CODE_WRITE_ACK)
          fail("shard address not accepted by the model");
        send_request(i % SOURCES, r);
      end
      drain(8000);

      // read back, with misses mixed in
      addresses.shuffle();
      foreach (addresses[i]) begin
        source = $urandom_range(SOURCES - 1);
        r = make_request(source, OP_READ, addresses[i], 0);
        send_request(source, r);
        if (i % 16 == 0) begin
          r = make_request(source, chance(50) ? OP_READ : OP_WRITE,
                           (model.shard_bits != 0 && chance(50)) ? shard_miss_address() : window_miss_address(), 0);
          if (r.code == CODE_READ_DATA || r.code == CODE_WRITE_ACK)
            fail("miss address accepted by the model");
          send_request(source, r);
        end
      end
      drain(8000);
    end
    check_counters();
  endtask

  task automatic run_errors();
    request_t r;
    request_t framed;
    bit [39:0] address;
    bit [19:0] reserved;
    configure_map(30'($urandom), 2, 6'd6, $urandom);
    rsp_ready_pct = 90;

    // every error kind, mixed with good requests
    for (int i = 0; i < 300; i++) begin
      for (int lane = 0; lane < 2; lane++) begin
        address = pick_address(PICK_SHARD);
        case ($urandom_range(9))
          0: push_lane(lane, make_request(lane, OP_READ, window_miss_address(), 0));
          1: push_lane(lane, make_request(lane, OP_READ, shard_miss_address(), 0));
          2: push_lane(lane, make_request(lane, OP_WRITE, window_miss_address(), 0));
          3: push_lane(lane, make_request(lane, OP_WRITE, shard_miss_address(), 0));
          4: begin
            reserved = 20'(1 << $urandom_range(19));
            push_lane_request(lane, make_request(lane, OP_READ, address, reserved), reserved, 0);
          end
          5: begin
            r = make_request(lane, OP_WRITE, address, 20'h80000);
            push_lane_request(lane, r, 20'h80000, $urandom_range(2));
            push_lane(lane, make_request(lane, OP_READ, address, 0));
          end
          6: begin
            r = make_request(lane, 4'($urandom_range(3, 15)), address, 0);
            push_lane(lane, r);
          end
          7: push_stray_beat(lane);
          8: begin
            framed = make_request(lane, OP_WRITE, address, 0);
            framed.code = CODE_FRAMING;
            push_lane_request(lane, framed, 0, 0, 0);
            push_lane(lane, make_request(lane, OP_READ, address, 0));
          end
          default: push_lane(lane, make_request(lane, chance(50) ? OP_READ : OP_WRITE, address, 0));
        endcase
      end
      case ($urandom_range(4))
        0: local_queue.push(make_request(LOCAL, OP_READ, window_miss_address(), 0));
        1: local_queue.push(make_request(LOCAL, OP_WRITE, shard_miss_address(), 0));
        2: local_queue.push(make_request(LOCAL, chance(50) ? 4'd0 : 4'($urandom_range(3, 15)),
                                              pick_address(PICK_SHARD), 0));
        default: local_queue.push(make_request(LOCAL, chance(50) ? OP_READ : OP_WRITE, pick_address(PICK_SHARD), 0));
      endcase
    end
    drain(8000);
    check_counters();
    clear_counters();
    check_counters();

    // precedence of errors that apply together
    for (int lane = 0; lane < 2; lane++) begin
      r = make_request(lane, 4'd7, window_miss_address(), 0);
      push_lane(lane, r);
      r = make_request(lane, OP_READ, shard_miss_address(), 20'h1);
      push_lane_request(lane, r, 20'h1, 0);
      framed = make_request(lane, OP_WRITE, window_miss_address(), 20'h4);
      framed.code = CODE_FRAMING;
      push_lane_request(lane, framed, 20'h4, 0, 0);
      push_lane(lane, make_request(lane, OP_READ, pick_address(PICK_SHARD), 0));
    end
    local_queue.push(make_request(LOCAL, 4'd9, window_miss_address(), 0));
    drain();
    clear_counters();
    check_counters();

    // overflow with a sender that ignores pause
    for (int lane = 0; lane < 2; lane++) begin
      control_write(lane == 0 ? 3'b110 : 3'b101);
      wait_cycles(20);
      sender_ignores_pause[lane] = 1;
      quiet_ctl[lane] = 1;
      overflow_kept[lane] = 0;
      no_lane_replies[lane] = 1;
      // the buffer is filled up to a write's data beat and then offered more
      // data beats, with rx_ctl low between beats, so that a full buffer that
      // still writes a control bit turns the oldest header into data
      for (int i = 0; i < 62; i++)
        push_lane(lane, make_request(lane, OP_READ, pick_address(PICK_SHARD), 0));
      push_lane(lane, make_request(lane, OP_WRITE, pick_address(PICK_SHARD), 0));
      for (int i = 0; i < 5 + 3 * lane; i++)
        push_stray_beat(lane);
      while (lane_beats[lane].size() != 0)
        wait_cycles(1);
      wait_cycles(30);
      sender_ignores_pause[lane] = 0;
      reg_check(lane == 0 ? REG_LANE0_DROPS : REG_LANE1_DROPS);
      reg_check(REG_STATUS, lane == 0 ? 32'h5 : 32'h9, 32'hD);
      wait_cycles(200);
      no_lane_replies[lane] = 0;
      control_write(7);
      drain();
      quiet_ctl[lane] = 0;
    end
    check_counters();
  endtask

  task automatic run_registers();
    bit [31:0] data;
    bit [31:0] unused;
    longint effect;
    bit [11:0] unlisted[$];

    // reset values, unlisted addresses and ignored address bits
    reg_check(REG_ID);
    reg_check(REG_CONTROL);
    reg_check(REG_STATUS, 32'h1, 32'hD);
    reg_check(REG_SHARD_BASE);
    reg_check(REG_SHARD_CONFIG);
    reg_check(REG_HASH_SEED);
    check_counters();
    unlisted = '{12'h00C, 12'h01C, 12'h028, 12'h02C, 12'h03C, 12'h04C, 12'h058, 12'h060, 12'h100, 12'h800, 12'hFFC};
    foreach (unlisted[i]) begin
      reg_check(unlisted[i]);
      reg_write_now(unlisted[i], 32'hFFFF_FFFF);
      reg_check(unlisted[i]);
    end
    reg_check(REG_ID | 12'h3);
    reg_check(REG_CONTROL | 12'h1);

    // read-only registers ignore writes
    reg_write_now(REG_ID, 32'h0);
    reg_write_now(REG_LANE0_DROPS, 32'hFFFF);
    reg_write_now(REG_LANE1_DROPS, 32'hFFFF);
    reg_write_now(REG_STATUS, 32'hFFFF_FFFD);
    reg_check(REG_ID);
    check_counters();
    reg_check(REG_STATUS, 32'h1, 32'hD);

    // control and its unused bits
    control_write(3'b101);
    lane_disabled[0] = 0;
    lane_disabled[1] = 0;
    reg_access(1, REG_CONTROL | 12'h2, 32'hFFFF_FFF8 | 32'h3, unused, effect);
    model.register_write(REG_CONTROL, 32'h3, 0);
    reg_check(REG_CONTROL);
    control_write(7);

    // guarded writes while enabled
    reg_write_now(REG_HASH_SEED, 32'h1234_5678);
    reg_check(REG_HASH_SEED);
    reg_check(REG_STATUS, 32'h1, 32'hD);
    reg_write_now(REG_STATUS, 32'hFFFF_FFFD);
    reg_check(REG_STATUS, 32'h1, 32'hD);
    reg_write_now(REG_STATUS, 32'h2);
    reg_check(REG_STATUS, 32'h1, 32'hD);

    // guarded writes while disabled and idle
    control_write(0);
    wait_cycles(20);
    reg_check(REG_STATUS, 32'hD, 32'hD);
    reg_write_idle(REG_SHARD_CONFIG, 32'h0000_3F07, 1);
    reg_check(REG_SHARD_CONFIG);
    reg_check(REG_STATUS, 32'hD, 32'hD);
    reg_write_now(REG_STATUS, 32'h2);
    reg_write_idle(REG_SHARD_BASE, 32'hFFFF_FFFF, 1);
    reg_write_idle(REG_SHARD_CONFIG, 32'hFFFF_FFFE, 1);
    reg_write_idle(REG_HASH_SEED, 32'hFFFF_FFFF, 1);
    reg_check(REG_SHARD_BASE);
    reg_check(REG_SHARD_CONFIG);
    reg_check(REG_HASH_SEED);
    reg_check(REG_STATUS, 32'hD, 32'hD);
    reg_write_idle(REG_SHARD_BASE, $urandom, 1);
    reg_write_idle(REG_SHARD_CONFIG, 32'h0000_0100, 1);
    reg_write_idle(REG_HASH_SEED, $urandom, 1);
    control_write(7);
    wait_cycles(40);

    // seed write with traffic flowing
    set_traffic(LANE0, 1, 50, 0, 20, 2, PICK_SHARD);
    set_traffic(LANE1, 1, 50, 0, 20, 2, PICK_SHARD);
    set_traffic(LOCAL, 1, 50, 0, 20, 0, PICK_SHARD);
    rsp_ready_pct = 70;
    wait_cycles(300);
    reg_write_now(REG_HASH_SEED, 32'hA5A5_0F0F);
    reg_check(REG_HASH_SEED);
    reg_check(REG_STATUS);
    reg_write_now(REG_STATUS, 32'h2);
    drain();

    // seed write with requests inside and every source disabled
    rsp_ready_pct = 0;
    wait_cycles(2);
    for (int i = 0; i < 12; i++)
      local_queue.push(make_request(LOCAL, chance(50) ? OP_READ : OP_WRITE, pick_address(PICK_SHARD), 0));
    while (local_queue.size() != 0 || lp_req_valid)
      wait_cycles(1);
    control_write(0);
    wait_cycles(10);
    reg_check(REG_STATUS, 32'hC, 32'hD);
    reg_write_idle(REG_HASH_SEED, 32'h0F0F_A5A5, 0);
    reg_check(REG_HASH_SEED);
    reg_check(REG_STATUS, 32'hC, 32'hD);
    reg_write_now(REG_STATUS, 32'h2);
    rsp_ready_pct = 100;
    drain();
    wait_idle();
    reg_write_idle(REG_HASH_SEED, 32'h0F0F_A5A5, 1);
    reg_check(REG_HASH_SEED);
    reg_check(REG_STATUS, 32'hD, 32'hD);
    control_write(7);
    wait_cycles(40);

    // IDLE read in the first cycles after a local request is taken
    for (int delay = 1; delay <= 4; delay++) begin
      bit [31:0] status;
      longint effect;
      wait_cycles(1);
      #(period * 0.1);
      local_queue.push(make_request(LOCAL, OP_READ, pick_address(PICK_SHARD), 0));
      wait_cycles(delay);
      reg_access(0, REG_STATUS, 0, status, effect);
      if (last_accept_cycle == effect - 1 - delay && status[0])
        fail($sformatf("STATUS.IDLE is 1 %0d cycles after a local request was taken", delay));
      drain();
    end

    // IDLE with only one lane's requests inside, its buffer mostly empty
    for (int lane = 0; lane < 2; lane++) begin
      bit [31:0] status;
      set_traffic(lane, 1, 100, 0, 0, 0, PICK_SHARD);
      traffic[lane].spacing = 2;
      wait_cycles(50);
      for (int i = 0; i < 6; i++) begin
        reg_read(REG_STATUS, status);
        if (status[0])
          fail($sformatf("STATUS.IDLE is 1 with lane %0d requests inside", lane));
      end
      drain();
    end

    // counters and their clears
    for (int lane = 0; lane < 2; lane++) begin
      push_lane(lane, make_request(lane, OP_READ, window_miss_address(), 0));
      push_lane(lane, make_request(lane, 4'd5, pick_address(PICK_SHARD), 0));
      push_stray_beat(lane);
      push_lane(lane, make_request(lane, OP_READ, pick_address(PICK_SHARD), 0));
    end
    local_queue.push(make_request(LOCAL, OP_WRITE, window_miss_address(), 0));
    local_queue.push(make_request(LOCAL, 4'd0, pick_address(PICK_SHARD), 0));
    drain();
    check_counters();
    clear_counters();
    check_counters();

    // the local port holds 64 requests without a reply
    rsp_ready_pct = 0;
    set_traffic(LOCAL, 1, 50, 0, 0, 0, PICK_SHARD);
    wait_cycles(300);
    if (local_open.size() != 64)
      fail($sformatf("local port holds %0d requests without a reply, expected 64", local_open.size()));
    traffic[LOCAL].active = 0;
    rsp_ready_pct = 100;
    drain();

    // clearing LOCAL_EN while requests are being taken
    set_traffic(LOCAL, 1, 50, 0, 0, 0, PICK_SHARD);
    wait_cycles(50);
    control_write(3'b011);
    wait_cycles(100);
    if (local_open.size() != 0)
      fail("local requests taken before LOCAL_EN was cleared did not complete");
    traffic[LOCAL].active = 0;
    control_write(7);
    drain();

    // clearing a lane enable with the lane saturated
    for (int lane = 0; lane < 2; lane++) begin
      set_traffic(lane, 1, 100, 0, 0, 0, PICK_SHARD);
      wait_cycles(100);
      control_write(lane == 0 ? 3'b110 : 3'b101);
      wait_cycles(100);
      no_lane_replies[lane] = 1;
      reg_check(REG_STATUS, lane == 0 ? 32'h5 : 32'h9, 32'hD);
      wait_cycles(200);
      no_lane_replies[lane] = 0;
      control_write(7);
      drain();
    end
    check_counters();
  endtask

  task automatic run_reset_lane(int lane);
    longint other_before;
    longint local_before;

    // drops before the reset
    control_write(lane == 0 ? 3'b110 : 3'b101);
    wait_cycles(20);
    sender_ignores_pause[lane] = 1;
    overflow_kept[lane] = 0;
    for (int i = 0; i < 66; i++)
      push_lane(lane, make_request(lane, OP_READ, pick_address(PICK_SHARD), 0));
    while (lane_beats[lane].size() != 0)
      wait_cycles(1);
    wait_cycles(30);
    sender_ignores_pause[lane] = 0;
    reg_check(lane == 0 ? REG_LANE0_DROPS : REG_LANE1_DROPS);
    control_write(7);
    drain();

    // reset in mid-traffic
    make_pool(160);
    set_traffic(LANE0, 1, 60, 0, 5, 2, PICK_POOL);
    set_traffic(LANE1, 1, 60, 0, 5, 2, PICK_POOL);
    set_traffic(LOCAL, 1, 50, 0, 5, 0, PICK_POOL);
    rsp_ready_pct = 90;
    for (int round = 0; round < 3; round++) begin
      wait_cycles(800 + $urandom_range(200));
      other_before = replies[1 - lane];
      local_before = replies[LOCAL];
      #(period * $urandom_range(5, 95) / 100.0);
      lane_reset(lane, $urandom_range(9, 14));

      // the last round resets the lane again before its marker is likely to
      // be sent. the second reset starts just after a falling edge, so every
      // marker already sampled belongs to the first.
      if (round == 2) begin
        wait_cycles(1);
        #(period * 0.1);
        lane_reset(lane, 10);
      end
      if (replies[1 - lane] == other_before || replies[LOCAL] == local_before)
        fail("the other sources stalled during a lane reset");
    end
    wait_cycles(800);
    drain();

    late_sender_reset(lane, 0);
    reset_inside_write(lane);
    if (markers[1 - lane] != 1)
      fail($sformatf("lane %0d sent %0d markers", 1 - lane, markers[1 - lane]));
    check_counters();
  endtask

  task automatic run_reset_core();
    bit [31:0] data;
    longint effect;
    longint markers_before[2];

    // registers away from their reset values
    local_queue.push(make_request(LOCAL, OP_READ, window_miss_address(), 0));
    push_lane(LANE0, make_request(LANE0, 4'd3, pick_address(PICK_SHARD), 0));
    drain();
    reg_write_now(REG_HASH_SEED, 32'h1);
    reg_write_now(REG_CONTROL | 12'h0, 32'h7);
    reg_check(REG_STATUS, 32'h1, 32'hD);
    check_counters();

    // reset in mid-traffic
    make_pool(160);
    set_traffic(LANE0, 1, 60, 0, 5, 2, PICK_POOL);
    set_traffic(LANE1, 1, 60, 0, 5, 2, PICK_POOL);
    set_traffic(LOCAL, 1, 50, 0, 0, 0, PICK_POOL);
    rsp_ready_pct = 90;
    wait_cycles(1500 + $urandom_range(50));
    #(period * $urandom_range(5, 95) / 100.0);

    // the register access is raised before core_rst_n rises, so that it is
    // taken at the first edge that the port allows
    fork
      core_reset(12);
      begin
        wait_cycles(9);
        reg_access(0, REG_CONTROL, 0, data, effect, 0);
      end
    join
    if (effect > release_cycle + 4)
      fail($sformatf("register port acknowledged its first access %0d cycles after core_rst_n rose",
                     effect + 1 - release_cycle + 1));
    if (data != 32'h7)
      fail($sformatf("CONTROL reads %h after core reset", data));
    if (first_accept_cycle < 0 || first_accept_cycle > release_cycle + 3)
      fail("local port took no request within 4 cycles of core_rst_n rising");
    reg_check(REG_STATUS, 32'hC, 32'hC);
    reg_check(REG_HASH_SEED);
    check_counters();
    wait_cycles(1500);

    // a lane reset that overlaps a core reset, with one marker for both
    markers_before[0] = markers[0];
    markers_before[1] = markers[1];
    #(period * $urandom_range(5, 95) / 100.0);
    fork
      core_reset(12);
      begin
        wait_cycles(5);
        lane_reset(0, 14);
      end
    join
    if (first_accept_cycle < 0 || first_accept_cycle > release_cycle + 3)
      fail("local port took no request within 4 cycles of core_rst_n rising");
    wait_cycles(1000);
    drain();
    for (int l = 0; l < 2; l++)
      if (markers[l] != markers_before[l] + 1)
        fail($sformatf("tx%0d sent %0d markers for one core reset", l, markers[l] - markers_before[l]));
    check_counters();

    late_sender_reset(LANE0, 1);
    check_counters();
  endtask

  // protocol cases

  function automatic void distinct_addresses(int count, int pick, ref bit [39:0] addresses[$]);
    addresses.delete();
    while (addresses.size() < count) begin
      bit [39:0] address;
      address = pick_address(pick);
      if (!(address inside {addresses}))
        addresses.push_back(address);
    end
  endfunction

  // three reads fill the local reply register and its two skid entries, so
  // that read B is written to its slot. lp_rsp_ready then rises while read C
  // is on its way, and C must not pass B or be lost behind its slot read.
  task automatic held_reads(bit [39:0] addresses[$], int gap_b, int gap_c, int hold, output bit passed);
    int errors_before;
    longint replies_before;
    int waited;
    errors_before = errors;
    replies_before = replies[LOCAL];
    rsp_ready_pct = 0;
    wait_cycles(1);
    #(period * 0.1);
    fork
      begin
        for (int i = 0; i < 3; i++) begin
          local_queue.push(make_request(LOCAL, OP_READ, addresses[i], 0));
          wait_cycles(1);
          #(period * 0.1);
        end
        wait_cycles(gap_b - 1);
        #(period * 0.1);
        local_queue.push(make_request(LOCAL, OP_READ, addresses[3], 0));
        wait_cycles(gap_c);
        #(period * 0.1);
        local_queue.push(make_request(LOCAL, OP_READ, addresses[4], 0));
      end
      begin
        do
          @(core_strobe);
        while (lp_rsp_valid !== 1'b1);
        repeat (hold - 1)
          @(core_strobe);
        rsp_ready_pct = 100;
      end
    join
    waited = 0;
    while ((replies[LOCAL] < replies_before + 5 || local_open.size() > 0) && waited < 80) begin
      wait_cycles(1);
      waited++;
    end
    passed = errors == errors_before && replies[LOCAL] == replies_before + 5 && local_open.size() == 0;
    local_open.clear();
    wait_cycles(3);
  endtask

  task automatic run_bypass_overtake();
    bit [39:0] addresses[$];
    bit passed;
    int combinations;
    drain();
    distinct_addresses(5, PICK_BANK_ZERO, addresses);
    write_known(addresses);
    combinations = 0;
    for (int gap_b = 1; gap_b <= 4; gap_b++)
      for (int gap_c = 1; gap_c <= 4; gap_c++)
        for (int hold = 1; hold <= 8; hold++) begin
          held_reads(addresses, gap_b, gap_c, hold, passed);
          combinations++;
          if (!passed)
            fail($sformatf("bypass_overtake: local replies lost or out of order, read B %0d and read C %0d cycles later, lp_rsp_ready low for %0d edges",
                           gap_b, gap_c, hold));
        end
    rsp_ready_pct = 100;
    drain();
    $display("bypass_overtake: %0d combinations of read spacing and lp_rsp_ready hold", combinations);
  endtask

  // a write whose header reaches the pins at a given offset from a lane reset,
  // up to the first edge of the allowance, and whose data beat takes the last
  // edge of the allowance. read A goes 8 cycles before the reset and read Q at
  // the first edge at which pause is low again.
  task automatic send_request(int source, request_t r);
    if (source == LOCAL)
      local_queue.push(r);
    else
      push_lane(source, r);
  endtask

  // the lane quiet, and its pause seen low
  task automatic wait_pause_low(int lane);
    int waited;
    wait_until_lane_quiet(lane);
    waited = 0;
    while (!(pause_known[lane] && !pause_seen[lane]) && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(4);
  endtask

  task automatic split_write(int lane, int offset, output bit header_at_edge, output bit data_at_edge);
    bit [39:0] addresses[$];
    bit [31:0] framing_before;
    bit [31:0] framing_after;
    int errors_before;
    longint markers_before;
    longint read_q;
    real reset_time;
    int waited;
    string problem;
    distinct_addresses(3, PICK_SHARD, addresses);
    wait_pause_low(lane);
    reg_read(REG_FRAMING_ERRORS + 12'(4 * lane), framing_before);
    errors_before = errors;
    markers_before = markers[lane];
    keep_sender[lane] = 1;
    allowance_data[lane] = 1;
    watched_reply[lane] = 0.0;
    header_taken[lane] = 0.0;
    data_taken[lane] = 0.0;

    wait_cycles(1);
    #(period * 0.05);
    watched_seq[lane] = next_seq[lane];
    push_lane(lane, make_request(lane, OP_READ, addresses[0], 0));
    fork
      begin
        wait_cycles(8);
        #(period * 0.3);
        reset_time = $realtime;
        lane_reset(lane, 8);
      end
      begin
        wait_cycles(8 + offset);
        #(period * 0.05);
        push_lane(lane, make_request(lane, OP_WRITE, addresses[1], 0));
      end
    join

    waited = 0;
    while (markers[lane] == markers_before && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    allowance_data[lane] = 0;
    read_q = next_seq[lane];
    push_lane(lane, make_request(lane, OP_READ, addresses[2], 0));
    waited = 0;
    while (last_reply_seq[lane] < read_q && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    keep_sender[lane] = 0;
    wait_cycles(4);
    reg_read(REG_FRAMING_ERRORS + 12'(4 * lane), framing_after);

    header_at_edge = header_taken[lane] > pause_high_edge[lane] - lane_period[lane]
                     && header_taken[lane] <= pause_high_edge[lane];
    data_at_edge = data_taken[lane] > pause_high_edge[lane] + lane_period[lane]
                   && data_taken[lane] <= pause_high_edge[lane] + 2.0 * lane_period[lane];
    problem = "";
    if (markers[lane] != markers_before + 1)
      problem = $sformatf("%s, %0d markers", problem, markers[lane] - markers_before);
    if (watched_reply[lane] == 0.0 || watched_reply[lane] > marker_time[lane])
      problem = {problem, ", read A not replied before the marker"};
    if (last_reply_seq[lane] < read_q)
      problem = {problem, ", read Q not replied"};
    if (framing_after != framing_before)
      problem = $sformatf("%s, FRAMING_ERRORS from %0d to %0d", problem, framing_before, framing_after);
    if (errors != errors_before)
      problem = $sformatf("%s, %0d errors", problem, errors - errors_before);
    if (problem != "")
      fail($sformatf("late_allowance: lane %0d write split by a reset, header %0.2f and data beat %0.2f cycles from the reset%s",
                     lane, (header_taken[lane] - reset_time) / period, (data_taken[lane] - reset_time) / period, problem));
    watched_seq[lane] = -1;
  endtask

  // the data beat follows its header on the next lane edge, and the reset
  // falls a fraction of a cycle after the given core_clk edge behind it
  task automatic reset_behind_write(int lane, bit [39:0] address, int edges, real fraction,
                                    output bit acknowledged);
    bit [31:0] framing_before;
    bit [31:0] framing_after;
    int errors_before;
    longint markers_before;
    longint framing_replies_before;
    longint read_q;
    real data_before;
    real reset_time;
    int waited;
    string problem;
    wait_pause_low(lane);
    reg_read(REG_FRAMING_ERRORS + 12'(4 * lane), framing_before);
    errors_before = errors;
    markers_before = markers[lane];
    framing_replies_before = framing_replies[lane];
    watched_reply[lane] = 0.0;
    data_before = data_taken[lane];

    wait_cycles(1);
    #(period * 0.05);
    watched_seq[lane] = next_seq[lane];
    push_lane(lane, make_request(lane, OP_WRITE, address, 0));
    waited = 0;
    while (data_taken[lane] == data_before && waited < 100) begin
      @(posedge rx_lclk[lane]);
      #(period * 0.05);
      waited++;
    end
    if (data_taken[lane] == data_before) begin
      fail($sformatf("late_allowance: lane %0d write not sent", lane));
      return;
    end
    #(core_edge_after(data_taken[lane], edges) + fraction * period - $realtime);
    reset_time = $realtime;
    lane_reset(lane, 8);

    waited = 0;
    while (markers[lane] == markers_before && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    acknowledged = watched_reply[lane] != 0.0 && watched_reply[lane] < marker_time[lane];
    watched_seq[lane] = -1;
    read_q = next_seq[lane];
    push_lane(lane, make_request(lane, OP_READ, address, 0));
    waited = 0;
    while (last_reply_seq[lane] < read_q && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(4);
    reg_read(REG_FRAMING_ERRORS + 12'(4 * lane), framing_after);

    problem = "";
    if (markers[lane] != markers_before + 1)
      problem = $sformatf("%s, %0d markers", problem, markers[lane] - markers_before);
    if (last_reply_seq[lane] < read_q)
      problem = {problem, ", read Q not replied"};
    if (framing_replies[lane] == framing_replies_before + 1)
      problem = {problem, ", a FRAMING reply"};
    else if (framing_replies[lane] != framing_replies_before)
      problem = $sformatf("%s, %0d FRAMING replies", problem, framing_replies[lane] - framing_replies_before);
    if (framing_after != framing_before)
      problem = $sformatf("%s, FRAMING_ERRORS from %0d to %0d", problem, framing_before, framing_after);
    if (errors != errors_before)
      problem = $sformatf("%s, %0d errors", problem, errors - errors_before);
    if (problem != "")
      fail($sformatf("late_allowance: lane %0d write split by a reset, reset %0.2f cycles after the data beat reached the pins%s",
                     lane, (reset_time - data_taken[lane]) / period, problem));
  endtask

  task automatic run_late_allowance(int lane);
    bit header_at_edge;
    bit data_at_edge;
    int header_edges;
    int data_edges;
    bit [39:0] addresses[$];
    bit acknowledged[8][3];
    int first_acknowledged;
    int between;
    drain();
    header_edges = 0;
    data_edges = 0;
    for (int offset = -7; offset <= 3; offset++) begin
      split_write(lane, offset, header_at_edge, data_at_edge);
      header_edges += header_at_edge;
      data_edges += data_at_edge;
    end
    if (header_edges == 0)
      fail($sformatf("late_allowance: no lane %0d write header reached the pins at the last edge before pause", lane));
    $display("late_allowance: lane %0d, 11 writes split by a reset, header at the last edge before pause in %0d, data beat at the last edge of the allowance in %0d",
             lane, header_edges, data_edges);

    // resets from 1 to 8 edges behind a whole write
    distinct_addresses(24, PICK_SHARD, addresses);
    write_known(addresses);
    for (int edges = 1; edges <= 8; edges++)
      for (int i = 0; i < 3; i++)
        reset_behind_write(lane, addresses[3 * (edges - 1) + i], edges, 0.2 + 0.3 * i, acknowledged[edges - 1][i]);
    read_back(addresses);
    reg_check(REG_FRAMING_ERRORS + 12'(4 * lane));

    // the lane reset reaches the core one cycle later for each edge, so the
    // resets one edge before the first acknowledged write reached it after
    // the header was read and before the data beat was. a later reset may not
    // lose a write that an earlier one let through.
    first_acknowledged = 0;
    for (int edges = 8; edges >= 1; edges--)
      for (int i = 0; i < 3; i++)
        if (acknowledged[edges - 1][i])
          first_acknowledged = edges;
    between = 0;
    for (int edges = 1; edges <= 8; edges++)
      for (int i = 0; i < 3; i++) begin
        if (edges == first_acknowledged - 1 && !acknowledged[edges - 1][i])
          between++;
        if (first_acknowledged > 0 && edges >= first_acknowledged && !acknowledged[edges - 1][i])
          fail($sformatf("late_allowance: lane %0d write lost with the reset %0d edges behind its data beat, though one was acknowledged at %0d",
                         lane, edges, first_acknowledged));
      end
    if (first_acknowledged == 0)
      fail($sformatf("late_allowance: no lane %0d write acknowledged with the reset up to 8 edges behind its data beat", lane));
    else if (between == 0)
      fail($sformatf("late_allowance: no lane %0d reset reached the core between a write's header and its data beat, first write acknowledged with the reset %0d edges behind it",
                     lane, first_acknowledged));
    $display("late_allowance: lane %0d, 24 writes with a reset 1 to 8 edges behind the data beat, acknowledged from %0d edges on, %0d resets between the header and the data beat",
             lane, first_acknowledged, between);
  endtask

  // the second reset begins once the core has placed the marker behind the
  // lane's queued reads, and lasts until they are all replied
  task automatic reset_twice_behind_queue(int lane);
    longint markers_before;
    longint replies_held;
    longint first_after;
    int in_second;
    real second_fall;
    int waited;
    wait_cycles(100 + $urandom_range(20));
    #(period * $urandom_range(5, 95) / 100.0);
    markers_before = markers[lane];
    watch_marker[lane] = 1;
    lane_reset(lane, 8);
    wait_cycles(2);
    #(period * 0.1);
    second_fall = $realtime;
    fork
      lane_reset(lane, 20);
      begin
        wait_cycles(3);
        replies_held = replies[lane];
      end
    join
    in_second = int'(replies[lane] - replies_held);

    waited = 0;
    while (markers[lane] == markers_before && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    first_after = next_seq[lane];
    waited = 0;
    while ((last_reply_seq[lane] < first_after || marker_expected[lane]) && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    watch_marker[lane] = 0;

    if (markers[lane] != markers_before + 1)
      fail($sformatf("marker_in_reset: lane %0d sent %0d markers for two resets, expected one", lane,
                     markers[lane] - markers_before));
    if (first_marker[lane] > second_fall && first_marker[lane] < core_edge_after(reset_rise_time[lane], 2) - 0.1 * period)
      fail($sformatf("marker_in_reset: tx%0d reset marker launched %0.1f cycles into the second reset, before the core could see rx_lrst%0d_n high",
                     lane, (first_marker[lane] - second_fall) / period, lane));
    if (first_marker[lane] <= pause_high_edge[lane] + 2.0 * period)
      fail($sformatf("marker_in_reset: tx%0d reset marker within 2 cycles of the first edge with pause high", lane));
    if (in_second == 0)
      fail($sformatf("marker_in_reset: lane %0d had no reply during the second reset, so the marker was never held", lane));
    if (last_reply_seq[lane] < first_after)
      fail($sformatf("marker_in_reset: lane %0d request sent when pause fell got no reply", lane));
    $display("marker_in_reset: lane %0d two resets, %0d replies during the second, marker %0.1f cycles after it began",
             lane, in_second, (first_marker[lane] - second_fall) / period);
  endtask

  task automatic run_marker_in_reset();
    longint markers_before[2];
    longint first_after[2];
    int waited;
    drain();
    set_traffic(LANE0, 1, 100, 0, 0, 0, PICK_BANK_ZERO);
    set_traffic(LANE1, 1, 100, 0, 0, 0, PICK_BANK_ZERO);
    set_traffic(LOCAL, 1, 50, 0, 0, 0, PICK_BANK_ZERO);
    rsp_ready_pct = 100;
    for (int lane = 0; lane < 2; lane++)
      reset_twice_behind_queue(lane);

    // core reset
    wait_cycles(100 + $urandom_range(20));
    #(period * $urandom_range(5, 95) / 100.0);
    for (int l = 0; l < 2; l++) begin
      markers_before[l] = markers[l];
      watch_marker[l] = 1;
    end
    core_reset(8);
    waited = 0;
    while ((markers[0] == markers_before[0] || markers[1] == markers_before[1]) && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    for (int l = 0; l < 2; l++)
      first_after[l] = next_seq[l];
    waited = 0;
    while ((last_reply_seq[0] < first_after[0] || last_reply_seq[1] < first_after[1]) && waited < 300) begin
      wait_cycles(1);
      waited++;
    end
    for (int l = 0; l < 2; l++) begin
      watch_marker[l] = 0;
      if (markers[l] != markers_before[l] + 1)
        fail($sformatf("marker_in_reset: tx%0d sent %0d markers for a core reset", l, markers[l] - markers_before[l]));
      if (first_marker[l] < core_edge_after(core_release_time, 2) - 0.1 * period)
        fail($sformatf("marker_in_reset: tx%0d reset marker launched before the core could see core_rst_n high", l));
      if (first_marker[l] <= pause_high_edge[l] + 2.0 * period)
        fail($sformatf("marker_in_reset: tx%0d reset marker within 2 cycles of the first edge with pause high", l));
      if (last_reply_seq[l] < first_after[l])
        fail($sformatf("marker_in_reset: lane %0d request sent when pause fell after the core reset got no reply", l));
    end
    $display("marker_in_reset: core reset, markers %0.1f and %0.1f cycles after core_rst_n rose",
             (first_marker[0] - core_release_time) / period, (first_marker[1] - core_release_time) / period);
    drain();
  endtask

  // lane 0 holds the data beat of a write while the hash seed changes. the
  // other sources then write every other word of the new shard, the old map's
  // word of the held address among them, so a write performed there is seen
  // in the read-back.
  task automatic run_map_change_held_write();
    bit [29:0] base;
    bit [31:0] old_seed;
    bit [31:0] new_seed;
    int unsigned held_index;
    int old_word;
    int new_word;
    bit [39:0] held_address;
    bit [39:0] addresses[$];
    request_t held;
    request_t r;
    longint held_seq;
    bit [31:0] status;
    bit idle;
    int reads;
    int waited;
    int source;
    int errors_before;
    real data_sent;
    real held_reply;
    drain();
    rsp_ready_pct = 100;
    base = 30'($urandom);
    old_seed = $urandom;
    do
      new_seed = $urandom;
    while (new_seed == old_seed);
    configure_map(base, 0, 0, old_seed);
    reg_write_now(REG_STATUS, 32'h2);

    // an address whose word moves with the seed
    do begin
      held_index = $urandom_range(WORDS - 1);
      old_word = shard_hash(held_index, 10, old_seed);
      new_word = shard_hash(held_index, 10, new_seed);
    end while (old_word == new_word);
    held_address = model.window_address(held_index);

    // write header with its data beat held
    held_seq = next_seq[LANE0];
    held = make_request(LANE0, OP_WRITE, held_address, 0);
    push_lane_request(LANE0, held, 0, 0, 0);
    decode_at_data[LANE0] = 1;
    waited = 0;
    while (lane_open[LANE0].size() == 0 && waited < 100) begin
      wait_cycles(1);
      waited++;
    end
    if (lane_open[LANE0].size() == 0)
      fail("map_change_held_write: lane 0 write header not sent");
    wait_cycles(16);

    // map change
    control_write(0);
    idle = 0;
    reads = 0;
    while (!idle && reads < 100) begin
      reg_read(REG_STATUS, status);
      reads++;
      idle = status[0];
    end
    if (!idle)
      fail($sformatf("map_change_held_write: STATUS reads %h after %0d reads, IDLE never 1", status, reads));
    reg_write_idle(REG_HASH_SEED, new_seed, idle);
    reg_check(REG_HASH_SEED);
    reg_read(REG_STATUS, status);
    if (status[1])
      fail($sformatf("map_change_held_write: HASH_SEED write ignored, STATUS reads %h", status));
    control_write(7);

    // every other word of the new shard, from the local port and lane 1
    for (int unsigned x = 0; x < WORDS; x++)
      if (x != held_index)
        addresses.push_back(model.window_address(x));
    addresses.shuffle();
    foreach (addresses[i]) begin
      if (i % 3 == 2)
        push_lane(LANE1, make_request(LANE1, OP_WRITE, addresses[i], 0));
      else
        local_queue.push(make_request(LOCAL, OP_WRITE, addresses[i], 0));
    end
    waited = 0;
    while ((local_queue.size() > 0 || lp_req_valid || local_open.size() > 0 || lane_beats[LANE1].size() > 0
            || lane_open[LANE1].size() > 0) && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited == 4000)
      fail("map_change_held_write: writes of the local port and lane 1 without a reply after 4000 cycles");
    if (last_reply_seq[LANE0] >= held_seq)
      fail("map_change_held_write: lane 0 write replied before its data beat was sent");

    // data beat
    errors_before = errors;
    push_data_beat(LANE0, held, 0);
    data_sent = $realtime;
    waited = 0;
    while (last_reply_seq[LANE0] < held_seq && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    held_reply = last_reply_time[LANE0];
    if (last_reply_seq[LANE0] < held_seq)
      fail("map_change_held_write: lane 0 write got no reply within 200 cycles of its data beat");
    else if (last_reply_code[LANE0] != CODE_WRITE_ACK)
      fail($sformatf("map_change_held_write: lane 0 write replied with status %h, expected %h", last_reply_code[LANE0],
                     CODE_WRITE_ACK));

    // read back every word
    addresses.push_back(held_address);
    addresses.shuffle();
    foreach (addresses[i]) begin
      source = $urandom_range(SOURCES - 1);
      r = make_request(source, OP_READ, addresses[i], 0);
      send_request(source, r);
    end
    drain(8000);
    if (errors != errors_before)
      fail($sformatf("map_change_held_write: %0d errors after the data beat, held write at word %0d under the new seed and %0d under the old",
                     errors - errors_before, new_word, old_word));
    check_counters();
    $display("map_change_held_write: IDLE after %0d STATUS reads, held write at word %0d under the new seed and %0d under the old, replied %0.1f cycles after its data beat was queued",
             reads, new_word, old_word, (held_reply - data_sent) / period);
  endtask

  // the write is inside from the edge that takes its header, one edge after
  // the pointer edge of its data beat, until the edge that launches its reply
  // five edges later. the cycle that a STATUS read samples is not fixed
  // against its access, so the read moves one edge later in each trial, and
  // exactly five consecutive read edges must see IDLE at 0.
  task automatic idle_sweep(int lane);
    bit [39:0] address;
    bit [31:0] status;
    bit idle_at[int];
    longint start_edge;
    longint seq;
    longint launch_edge;
    int relative;
    int busy_reads;
    int first_busy;
    int last_busy;
    int trials;
    int waited;
    bit seen_busy;
    bit done;
    address = pick_address(PICK_SHARD);
    seen_busy = 0;
    done = 0;
    trials = 0;

    // one write per read edge
    for (int offset = 1; offset <= 40 && !done; offset++) begin
      wait_until_lane_quiet(lane);
      wait_cycles(20);
      seq = next_seq[lane];
      start_edge = core_cycle + 2;
      fork
        begin
          #(start_edge * period + 0.1 * period - $realtime);
          push_lane(lane, make_request(lane, OP_WRITE, address, 0));
        end
        reg_access_at(start_edge + offset, 0, REG_STATUS, 0, status);
      join
      waited = 0;
      while (last_reply_seq[lane] < seq && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      if (last_reply_seq[lane] < seq) begin
        fail($sformatf("idle_held_write: lane %0d write got no reply within 100 cycles", lane));
        return;
      end
      trials++;
      launch_edge = longint'($floor(last_reply_time[lane] / period + 0.5));
      relative = int'(start_edge + offset - launch_edge);
      if (idle_at.exists(relative) && idle_at[relative] != status[0])
        fail($sformatf("idle_held_write: IDLE reads %0d and %0d in lane %0d reads taken %0d edges from the reply's launch edge",
                       idle_at[relative], status[0], lane, relative));
      idle_at[relative] = status[0];
      if (!status[0])
        seen_busy = 1;
      else if (seen_busy)
        done = 1;
    end

    // one run of five
    busy_reads = 0;
    first_busy = 1000;
    last_busy = -1000;
    foreach (idle_at[i])
      if (!idle_at[i]) begin
        busy_reads++;
        if (i < first_busy) first_busy = i;
        if (i > last_busy) last_busy = i;
      end
    if (busy_reads != 5 || last_busy - first_busy != 4 || !done || !idle_at.exists(first_busy - 1))
      fail($sformatf("idle_held_write: IDLE is 0 in %0d of %0d STATUS reads across a lane %0d write, taken %0d to %0d edges from its reply's launch edge, expected 5 consecutive reads",
                     busy_reads, trials, lane, first_busy, last_busy));
    $display("idle_held_write: %0d lane %0d writes, IDLE 0 in the reads taken %0d to %0d edges from the reply's launch edge",
             trials, lane, first_busy, last_busy);
  endtask

  task automatic run_idle_held_write();
    drain();
    rsp_ready_pct = 100;
    control_write(7);
    wait_idle();
    idle_sweep(LANE0);
    idle_sweep(LANE1);
  endtask

  // counter cases

  function automatic longint edge_after(real t);
    return longint'($floor(t / period + 1.0e-6)) + 1;
  endfunction

  function automatic string clear_relation(longint event_after_clear);
    case (event_after_clear)
      0: return "in the cycle of its event";
      1: return "a cycle before its event";
      -1: return "a cycle after its event";
      default: return $sformatf("%0d cycles before its event", event_after_clear);
    endcase
  endfunction

  // the access is raised at the falling edge before take_edge
  task automatic reg_access_at(longint take_edge, bit write, bit [11:0] address, bit [31:0] wdata,
                               output bit [31:0] rdata);
    longint effect;
    if ($realtime >= (take_edge - 0.5) * period - 0.05) begin
      fail($sformatf("register access aimed at edge %0d too late", take_edge));
      take_edge = edge_after($realtime + 0.5 * period);
    end
    if ($realtime < (take_edge - 1) * period)
      #((take_edge - 1) * period + 0.1 * period - $realtime);
    reg_access(write, address, wdata, rdata, effect);
    if (effect != take_edge + 1)
      fail($sformatf("register access aimed at edge %0d taken at edge %0d", take_edge, effect - 1));
  endtask

  task automatic local_at_edge(request_t r, longint accept_edge);
    #((accept_edge - 1) * period + 0.1 * period - $realtime);
    local_queue.push(r);
  endtask

  function automatic request_t local_error(bit header);
    if (header)
      return make_request(LOCAL, chance(50) ? 4'd0 : 4'($urandom_range(3, 15)), pick_address(PICK_SHARD), 0);
    return make_request(LOCAL, OP_READ, window_miss_address(), 0);
  endfunction

  function automatic bit [15:0] model_counter(bit [11:0] address);
    bit [31:0] value;
    bit [31:0] mask;
    model.register_read(address, value, mask);
    return value[15:0];
  endfunction

  // a local error request taken at edge A counts at edge A + delay. a read
  // taken at edge A + d shows the count when d >= delay, in either release.
  task automatic local_event_delay(bit header, bit [11:0] address, output int delay);
    bit [31:0] data;
    bit [15:0] previous;
    longint accept_edge;
    delay = 0;
    for (int d = 1; d <= 8 && delay == 0; d++) begin
      previous = model_counter(address);
      accept_edge = core_cycle + 3;
      fork
        local_at_edge(local_error(header), accept_edge);
        reg_access_at(accept_edge + d, 0, address, 0, data);
      join
      if (last_accept_cycle != accept_edge)
        fail($sformatf("clear_event_local: error request taken at edge %0d, aimed at %0d", last_accept_cycle,
                       accept_edge));
      if (data[15:0] != previous)
        delay = d;
      drain();
    end
    if (delay == 0)
      fail($sformatf("clear_event_local: register %h never counted a local error", address));
  endtask

  task automatic aim_local_clear(bit header, bit [11:0] address, int delay);
    bit [31:0] data;
    bit [31:0] unused;
    bit [15:0] previous;
    bit [15:0] expected;
    longint accept_edge;
    longint replies_before;
    string name;
    previous = model_counter(address);
    replies_before = replies[LOCAL];
    accept_edge = core_cycle + 3;
    aimed_clear_edge = accept_edge + delay;
    aimed_clear_address = address;
    fork
      local_at_edge(local_error(header), accept_edge);
      reg_access_at(accept_edge + delay - 1, 1, address, $urandom, unused);
    join
    if (last_accept_cycle != accept_edge)
      fail($sformatf("clear_event_local: error request taken at edge %0d, aimed at %0d", last_accept_cycle,
                     accept_edge));
    drain();
    aimed_clear_edge = -1;
    reg_read(address, data);
    expected = model_counter(address);
    name = header ? "HEADER_ERRORS" : "ADDRESS_ERRORS";
    if (data[15:0] != expected)
      fail($sformatf("clear_event_local: local %s reads %h after a clear in the cycle of its event, from %h, expected %h",
                     name, data[15:0], previous, expected));
    if (replies[LOCAL] != replies_before + 1)
      fail("clear_event_local: the error request got no reply");
  endtask

  task automatic fill_local_errors(int count);
    int sent;
    sent = 0;
    while (sent < 2 * count) begin
      while (local_queue.size() < 64 && sent < 2 * count) begin
        local_queue.push(local_error(sent % 2 == 1));
        sent++;
      end
      wait_cycles(32);
    end
    drain();
  endtask

  // the clear's edge is the one at which the error request counts, found from
  // the pins before each pair of clears
  task automatic run_clear_event_local(bit from_full);
    bit [11:0] address[2];
    int delay[2];
    drain();
    address[0] = REG_ADDRESS_ERRORS + 12'(4 * LOCAL);
    address[1] = REG_HEADER_ERRORS + 12'(4 * LOCAL);
    rsp_ready_pct = 100;
    for (int kind = 0; kind < 2; kind++) begin
      local_event_delay(kind == 1, address[kind], delay[kind]);
      if (delay[kind] > 4)
        fail($sformatf("clear_event_local: error counted %0d edges after it was taken, after its reply", delay[kind]));
      reg_write_now(address[kind], $urandom);
      aim_local_clear(kind == 1, address[kind], delay[kind]);
    end
    $display("clear_event_local: ADDRESS_ERRORS counts %0d and HEADER_ERRORS %0d edges after the accepting edge",
             delay[0], delay[1]);
    if (!from_full)
      return;

    fill_local_errors(65535);
    for (int kind = 0; kind < 2; kind++) begin
      reg_check(address[kind]);
      if (model_counter(address[kind]) != 16'hFFFF)
        fail($sformatf("clear_event_local: register %h not full after 65,535 errors", address[kind]));
      aim_local_clear(kind == 1, address[kind], delay[kind]);
    end
    $display("clear_event_local: clears from 0xFFFF after %0d local requests", next_seq[LOCAL]);
  endtask

  // stray beats of the lane count at their event edge, which the case
  // reads through the register block's strobe
  task automatic wait_stray_taken(int lane, real previous);
    int edges;
    edges = 0;
    do begin
      @(posedge rx_lclk[lane]);
      #0.01;
      edges++;
    end while (stray_taken[lane] == previous && edges < 100);
    if (stray_taken[lane] == previous)
      fail($sformatf("clear_event_lane: lane %0d stray beat not taken", lane));
  endtask

  task automatic wait_strays_counted(int lane);
    int waited;
    waited = 0;
    while ((strays_waiting[lane] > 0 || lane_beats[lane].size() > 0) && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (strays_waiting[lane] > 0)
      fail($sformatf("clear_event_lane: lane %0d %0d stray beats without a FRAMING_ERRORS event", lane,
                     strays_waiting[lane]));
    wait_cycles(2);
  endtask

  task automatic framing_event_delay(int lane, output int delay);
    real previous;
    previous = stray_taken[lane];
    push_stray_beat(lane);
    wait_stray_taken(lane, previous);
    wait_strays_counted(lane);
    delay = int'(event_edge[lane] - edge_after(stray_taken[lane]));
  endtask

  // the clear takes effect offset edges after the predicted event
  task automatic aim_framing_clear(int lane, int delay, int offset, output longint event_after_clear);
    bit [11:0] address;
    bit [31:0] data;
    bit [31:0] unused;
    bit [15:0] previous;
    bit [15:0] expected;
    longint clear_edge;
    real taken_before;
    address = REG_FRAMING_ERRORS + 12'(4 * lane);
    previous = model_counter(address);
    taken_before = stray_taken[lane];
    push_stray_beat(lane);
    wait_stray_taken(lane, taken_before);
    clear_edge = edge_after(stray_taken[lane]) + delay + offset;
    aimed_clear_edge = clear_edge;
    aimed_clear_address = address;
    reg_access_at(clear_edge - 1, 1, address, $urandom, unused);
    wait_strays_counted(lane);
    aimed_clear_edge = -1;
    event_after_clear = event_edge[lane] - clear_edge;
    reg_read(address, data);
    expected = model_counter(address);
    if (data[15:0] != expected)
      fail($sformatf("clear_event_lane: lane %0d FRAMING_ERRORS reads %h after a clear %s, from %h, expected %h", lane,
                     data[15:0], clear_relation(event_after_clear), previous, expected));
  endtask

  task automatic send_strays(int lane, int count);
    int sent;
    sent = 0;
    while (sent < count) begin
      while (lane_beats[lane].size() < 64 && sent < count) begin
        push_stray_beat(lane);
        sent++;
      end
      wait_cycles(32);
    end
    wait_strays_counted(lane);
  endtask

  // lane 0 runs 100 ppm fast and lane 1 100 ppm slow, so the event drifts
  // between its edges over the run
  task automatic run_clear_event_lane();
    int delay;
    int delay_min[2];
    int delay_max[2];
    int aimed[2];
    int hits[2];
    int full_hits;
    longint event_after_clear;
    bit [11:0] address;
    if (!EVENT_PROBED) begin
      fail("clear_event_lane: this build has no event probe (EVENT_PROBE undefined), so the case cannot run");
      return;
    end
    drain();
    for (int lane = 0; lane < 2; lane++) begin
      address = REG_FRAMING_ERRORS + 12'(4 * lane);
      stray_at_event[lane] = 1;
      delay_min[lane] = 1000;
      delay_max[lane] = 0;
      aimed[lane] = 0;
      hits[lane] = 0;

      // from 0, with the clear also an edge early and an edge late
      for (int round = 0; round < 4; round++)
        for (int offset = -1; offset <= 1; offset++) begin
          framing_event_delay(lane, delay);
          if (delay < delay_min[lane]) delay_min[lane] = delay;
          if (delay > delay_max[lane]) delay_max[lane] = delay;
          reg_write_now(address, $urandom);
          aim_framing_clear(lane, delay, offset, event_after_clear);
          aimed[lane]++;
          hits[lane] += event_after_clear == 0;
        end

      // from 0xFFFF, filled again after a clear that missed its event
      full_hits = 0;
      for (int attempt = 0; attempt < 3 && full_hits == 0; attempt++) begin
        send_strays(lane, 65535);
        reg_check(address);
        if (model_counter(address) != 16'hFFFF)
          fail($sformatf("clear_event_lane: lane %0d FRAMING_ERRORS not full after 65,535 stray beats", lane));
        framing_event_delay(lane, delay);
        if (delay < delay_min[lane]) delay_min[lane] = delay;
        if (delay > delay_max[lane]) delay_max[lane] = delay;
        aim_framing_clear(lane, delay, 0, event_after_clear);
        aimed[lane]++;
        hits[lane] += event_after_clear == 0;
        full_hits += event_after_clear == 0;
      end
      stray_at_event[lane] = 0;
      if (full_hits == 0)
        fail($sformatf("clear_event_lane: no lane %0d clear from 0xFFFF in the cycle of its event", lane));
      if (hits[lane] == 0)
        fail($sformatf("clear_event_lane: no lane %0d clear in the cycle of its event", lane));
      $display("clear_event_lane: lane %0d, %0d clears aimed at the event strobe, %0d in its cycle, event %0d to %0d core edges after the first one that followed the beat",
               lane, aimed[lane], hits[lane], delay_min[lane], delay_max[lane]);
    end
  endtask

  // a disabled lane keeps 64 beats and drops every later one
  task automatic run_drops_saturate();
    int dropped;
    bit [31:0] data;
    bit [15:0] expected;
    dropped = 65536 + 128;
    drain();
    control_write(3'b100);
    wait_cycles(20);
    for (int lane = 0; lane < 2; lane++) begin
      sender_ignores_pause[lane] = 1;
      overflow_kept[lane] = 0;
      no_lane_replies[lane] = 1;
      for (int i = 0; i < 64; i++)
        push_lane(lane, make_request(lane, OP_READ, pick_address(PICK_SHARD), 0));
    end
    for (int sent = 0; sent < dropped; sent += 32) begin
      for (int lane = 0; lane < 2; lane++)
        for (int i = 0; i < 32; i++)
          push_stray_beat(lane);
      while (lane_beats[0].size() > 32 || lane_beats[1].size() > 32)
        wait_cycles(1);
    end
    while (lane_beats[0].size() > 0 || lane_beats[1].size() > 0)
      wait_cycles(1);
    wait_cycles(30);
    for (int lane = 0; lane < 2; lane++) begin
      sender_ignores_pause[lane] = 0;
      reg_read(lane == 0 ? REG_LANE0_DROPS : REG_LANE1_DROPS, data);
      expected = model.drops[lane];
      if (data[15:0] != expected)
        fail($sformatf("drops_saturate: LANE%0d_DROPS reads %h after %0d drops, expected %h", lane, data[15:0],
                       dropped, expected));
    end

    // a lane reset clears the count
    for (int lane = 0; lane < 2; lane++)
      lane_reset(lane, 8);
    no_lane_replies[0] = 0;
    no_lane_replies[1] = 0;
    control_write(7);
    wait_until_lane_quiet(0);
    wait_until_lane_quiet(1);
    for (int waited = 0; (sender_blocked[0] || sender_blocked[1]) && waited < 200; waited++)
      wait_cycles(1);
    for (int lane = 0; lane < 2; lane++) begin
      reg_read(lane == 0 ? REG_LANE0_DROPS : REG_LANE1_DROPS, data);
      if (data[15:0] != model.drops[lane])
        fail($sformatf("drops_saturate: LANE%0d_DROPS reads %h after a lane reset, expected %h", lane, data[15:0],
                       model.drops[lane]));
    end

    // and counts again from 0
    control_write(3'b100);
    wait_cycles(20);
    for (int lane = 0; lane < 2; lane++) begin
      sender_ignores_pause[lane] = 1;
      overflow_kept[lane] = 0;
      for (int i = 0; i < 67; i++)
        push_lane(lane, make_request(lane, OP_READ, pick_address(PICK_SHARD), 0));
    end
    while (lane_beats[0].size() > 0 || lane_beats[1].size() > 0)
      wait_cycles(1);
    wait_cycles(30);
    for (int lane = 0; lane < 2; lane++) begin
      sender_ignores_pause[lane] = 0;
      reg_check(lane == 0 ? REG_LANE0_DROPS : REG_LANE1_DROPS);
    end
    control_write(7);
    drain();
    $display("drops_saturate: %0d drops on each lane read as %h and %h, then 0 after a lane reset, then %0d and %0d",
             dropped, expected, expected, model.drops[0], model.drops[1]);
  endtask

  // watchdog
  initial begin : watchdog
    #300_000;
    fail("watchdog: the run did not finish");
    $finish;
  end

  initial begin : main
    real period_ns;
    real ppm[2];
    foreach (lane_open[l]) begin
      lane_open[l] = new();
      lane_beats[l] = new();
    end
    model = new();
    errors = 0;
    checking = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    void'($urandom(seed));

    // static state
    core_rst_n = 0;
    lp_req_valid = 0;
    lp_req_data = 0;
    lp_rsp_ready = 0;
    reg_req = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
    bus_in = 0;
    scan_en = 0;
    scan_in = 0;
    local_tag = 0;
    local_offer_taken = 0;
    local_offer = make_request(LOCAL, OP_READ, 0, 0);
    rsp_ready_pct = 100;
    max_local_latency = 0;
    local_bound = 0;
    local_exact = 0;
    lane_pin_bound = 0.0;
    lane_pin_floor = 0.0;
    core_reset_active = 0;
    core_reset_from = 0.0;
    core_release_time = 0.0;
    core_reset_start = 0.0;
    local_closed = 0;
    local_closed_after = 0;
    first_accept_cycle = 0;
    last_accept_cycle = 0;
    rsp_first_valid = 0;
    rsp_first_valid_set = 0;
    rsp_waiting = 0;
    rsp_held = 0;
    bus_from_cycle = 1;
    aimed_clear_edge = -1;
    aimed_clear_address = 0;
    reg_busy = 0;
    reg_ack_last = 0;
    for (int s = 0; s < SOURCES; s++) begin
      next_seq[s] = 0;
      replies[s] = 0;
      set_traffic(s, 0, 50, 0, 0, 0, PICK_SHARD);
    end
    for (int l = 0; l < 2; l++) begin
      markers[l] = 0;
      max_lane_latency[l] = 0.0;
      pause_seen[l] = 0;
      pause_known[l] = 0;
      pause_high_edge[l] = 0.0;
      resume_edge[l] = 0.0;
      beats_after_pause[l] = 0;
      pause_episodes[l] = 0;
      late_pairs[l] = 0;
      pause_high_until[l] = 0.0;
      tx_rise_time[l] = 0.0;
      sender_ignores_pause[l] = 0;
      quiet_ctl[l] = 0;
      junk[l] = 0;
      overflow_kept[l] = 0;
      lane_disabled[l] = 0;
      lane_disabled_from[l] = 0.0;
      link_delay[l] = 0;
      pause_history[l] = '1;
      eager_sender[l] = 0;
      marker_time[l] = 0.0;
      reset_fall_time[l] = 0.0;
      reset_rise_time[l] = -1.0;
      last_reply_time[l] = 0.0;
      last_reply_seq[l] = -1;
      last_reply_code[l] = 0;
      pause_rise_time[l] = -1.0;
      max_pause_rise[l] = 0.0;
      stale_beats[l] = 0;
      retired[l] = 0;
      retired_late[l] = 0;
      no_lane_replies[l] = 0;
      keep_sender[l] = 0;
      allowance_data[l] = 0;
      header_taken[l] = 0.0;
      data_taken[l] = 0.0;
      watched_seq[l] = -1;
      watched_reply[l] = 0.0;
      watch_marker[l] = 0;
      first_marker[l] = 0.0;
      decode_at_data[l] = 0;
      framing_replies[l] = 0;
      stray_at_event[l] = 0;
      strays_waiting[l] = 0;
      stray_taken[l] = 0.0;
      event_edge[l] = 0;
      lane_driven[l].kind = -1;
      lane_next_rise[l] = period_ns * $urandom_range(50, 950) / 1000.0;
    end
    foreach (bus_seen[i])
      bus_seen[i] = 0;

    // lane clocks 100 ppm fast or slow
    ppm[0] = 0.0;
    if (test_name == "ppm_fast" || test_name == "clear_event_lane")
      ppm[0] = 100.0;
    if (test_name == "ppm_slow")
      ppm[0] = -100.0;
    ppm[1] = test_name == "clear_event_lane" ? -100.0 : ppm[0];
    for (int l = 0; l < 2; l++)
      lane_period[l] = period_ns / (1.0 + ppm[l] * 1.0e-6);
    period = period_ns;
    start();

    case (test_name)
      "workload": run_workload();
      "one_bank": run_one_bank();
      "idle": run_idle();
      "errors": run_errors();
      "registers": run_registers();
      "shard_fill": run_shard_fill();
      "reset_core": run_reset_core();
      "reset_lane0": run_reset_lane(0);
      "reset_lane1": run_reset_lane(1);
      "bypass_overtake": run_bypass_overtake();
      "late_allowance": run_late_allowance(0);
      "marker_in_reset": run_marker_in_reset();
      "clear_event_local": run_clear_event_local(1);
      "clear_event_lane": run_clear_event_lane();
      "drops_saturate": run_drops_saturate();
      "map_change_held_write": run_map_change_held_write();
      "idle_held_write": run_idle_held_write();
      "protocol_cases": begin
        run_bypass_overtake();
        run_late_allowance(0);
        run_marker_in_reset();
        run_clear_event_local(0);
        run_map_change_held_write();
        run_idle_held_write();
      end
      "ppm_fast", "ppm_slow": begin
        run_mixed(20000);
        check_counters();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    for (int l = 0; l < 2; l++)
      if (markers[l] == 0)
        fail($sformatf("tx%0d never sent its reset marker", l));
    $display("replies: lane0 %0d lane1 %0d local %0d, cycles %0d", replies[LANE0], replies[LANE1], replies[LOCAL],
             core_cycle);
    $display("pause: lane0 %0d times, %0d with two late beats; lane1 %0d times, %0d with two late beats",
             pause_episodes[0], late_pairs[0], pause_episodes[1], late_pairs[1]);
    $display("pause rose at most %0.2f (lane0) and %0.2f (lane1) cycles after a lane reset began", max_pause_rise[0],
             max_pause_rise[1]);
    $display("reads checked: %0d against one value, %0d against several, %0d of unwritten words", model.reads_single,
             model.reads_several, model.reads_unwritten);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
