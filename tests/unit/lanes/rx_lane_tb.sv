`timescale 1ps/1fs

module rx_lane_tb;

  localparam real CORE_PERIOD = 943.0;
  localparam int  MAX_BEATS = 200000;
  localparam int  LANE_CAPACITY = 64;

  // clocks
  real ppm;
  real lane_period;
  real phase;
  int  seed;
  logic core_clk = 1'b0;
  logic rx_lclk = 1'b0;

  initial begin
    if (!$value$plusargs("ppm=%f", ppm)) ppm = 100.0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    $display("rx_lane_tb: ppm %0.1f, seed %0d", ppm, seed);
    void'($urandom(seed));
    lane_period = CORE_PERIOD * (1.0 + ppm * 1.0e-6);
    phase = real'($urandom_range(999)) / 1000.0 * lane_period;
    $display("lane period %0.4f ps, phase %0.1f ps", lane_period, phase);
  end

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #1;
    #(phase);
    forever #(lane_period / 2.0) rx_lclk = !rx_lclk;
  end

  // design under test
  logic        core_rst_n = 1'b0;
  logic        rx_lrst_n = 1'b0;
  logic        core_rst;
  logic [63:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic        rx_ctl = 1'b0;
  logic        lane_enable = 1'b1;
  logic        marker_sent;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_ctl;
  logic        beat_next;
  logic        beat_ready = 1'b0;
  logic        lane_reset;
  logic        pause;
  logic [15:0] drops;
  logic        occupancy_nonzero;
  logic        out_valid = 1'b0;
  logic        out_ctl = 1'b0;
  logic [63:0] out_data = '0;
  logic        tx_fclk;
  logic        tx_valid;
  logic        tx_ctl;
  logic [63:0] tx_data;
  logic        tx_pause;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  rx_lane dut (
    .rx_lclk           (rx_lclk),
    .rx_lrst_n         (rx_lrst_n),
    .rx_data           (rx_data),
    .rx_valid          (rx_valid),
    .rx_ctl            (rx_ctl),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_rst          (core_rst),
    .scan_en           (1'b0),
    .lane_enable       (lane_enable),
    .marker_sent       (marker_sent),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_ctl          (beat_ctl),
    .beat_next         (beat_next),
    .beat_ready        (beat_ready),
    .lane_reset        (lane_reset),
    .pause             (pause),
    .drops             (drops),
    .occupancy_nonzero (occupancy_nonzero)
  );

  tx_lane u_tx (
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .out_valid   (out_valid),
    .out_ctl     (out_ctl),
    .out_data    (out_data),
    .pause       (pause),
    .tx_fclk     (tx_fclk),
    .tx_valid    (tx_valid),
    .tx_ctl      (tx_ctl),
    .tx_data     (tx_data),
    .tx_pause    (tx_pause),
    .marker_sent (marker_sent)
  );

  // bookkeeping
  int   errors = 0;
  int   cycle = 0;
  logic [63:0] sent_data [MAX_BEATS];
  logic        sent_ctl [MAX_BEATS];
  logic        delivered [MAX_BEATS];
  logic        lossable [MAX_BEATS];
  logic        must_discard [MAX_BEATS];
  int   next_seq = 0;
  int   last_delivered = -1;
  int   delivered_count = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t ps, core cycle %0d: %s", $time, cycle, message);
  endtask

  always @(posedge core_clk) cycle <= cycle + 1;

  // sender
  int   send_percent = 0;
  bit   ignore_pause = 1'b0;
  bit   send_in_reset = 1'b0;
  bit   paused = 1'b1;
  int   allowance = 0;
  bit   reset_window = 1'b1;
  bit   spec_window = 1'b1;
  bit   drop_phase = 1'b0;

  always @(posedge tx_fclk) begin
    #50;
    if (tx_pause && !paused) begin
      paused = 1'b1;
      allowance = rx_valid ? 1 : 2;
    end else if (!tx_pause) begin
      paused = 1'b0;
    end
  end

  always @(posedge rx_lclk) begin
    bit may_send;
    may_send = ignore_pause || !paused || allowance > 0 || (spec_window && send_in_reset);
    if (may_send && next_seq < MAX_BEATS && int'($urandom_range(99)) < send_percent) begin
      if (paused && !ignore_pause && allowance > 0) allowance--;
      sent_data[next_seq] = {next_seq[31:0], $urandom()};
      sent_ctl[next_seq] = 1'($urandom_range(1));
      delivered[next_seq] = 1'b0;
      lossable[next_seq] = drop_phase;
      must_discard[next_seq] = 1'b0;
      rx_data <= sent_data[next_seq];
      rx_ctl <= sent_ctl[next_seq];
      rx_valid <= 1'b1;
      next_seq++;
    end else begin
      rx_data <= $urandom();
      rx_ctl <= 1'($urandom_range(1));
      rx_valid <= 1'b0;
    end
  end

  // reset window: from a reset pin falling to 16 core cycles after lane_reset falls
  realtime window_end = 0;
  logic    lane_reset_seen = 1'b1;

  always @(posedge core_clk) begin
    if (lane_reset_seen && !lane_reset) window_end = $realtime + 16.0 * CORE_PERIOD;
    lane_reset_seen <= lane_reset;
  end

  always @(posedge rx_lclk) begin
    int seq;
    if (spec_window && !lane_reset_seen && window_end > 0 && $realtime >= window_end) spec_window = 1'b0;
    if (rx_valid) begin
      seq = int'(rx_data[63:32]);
      if (spec_window) must_discard[seq] = 1'b1;
      else if (reset_window) lossable[seq] = 1'b1;
    end
  end

  task automatic start_reset_window();
    reset_window = 1'b1;
    spec_window = 1'b1;
    window_end = 0;
    for (int seq = 0; seq < next_seq; seq++)
      if (!delivered[seq]) lossable[seq] = 1'b1;
  endtask

  // accept rule and crossing latency
  realtime capture_time [$];
  realtime previous_lane_edge = 0;
  real     worst_latency = 0.0;
  int      shown = 0;

  always @(posedge rx_lclk) begin
    if (dut.u_write.write_enable && !dut.u_write.accept) fail("beat written while accept is clear");
    if (dut.u_write.write_enable) capture_time.push_back(previous_lane_edge);
    if (dut.u_write.rst) capture_time.delete();
    previous_lane_edge = $realtime;
  end

  always @(posedge core_clk) begin
    logic [6:0] binary;
    real latency;
    #1;
    binary = dut.u_read.write_pointer_binary;
    if (lane_reset) begin
      shown = 0;
    end else begin
      while (shown != int'(binary) && capture_time.size() > 0) begin
        latency = ($realtime - 1.0 - capture_time.pop_front()) / CORE_PERIOD;
        if (latency > worst_latency) worst_latency = latency;
        if (latency > 4.0) fail($sformatf("crossing latency %0.2f cycles", latency));
        shown = (shown + 1) % 128;
      end
    end
  end

  // buffer occupancy as the write side sees it, with a sender that obeys pause
  int max_occupancy = 0;
  bit measure_occupancy = 1'b0;

  always @(posedge rx_lclk) begin
    logic [6:0] read_binary;
    int occupancy;
    for (int i = 0; i < 7; i++) read_binary[i] = ^(dut.u_write.read_pointer_sync >> i);
    occupancy = int'(7'(dut.u_write.write_pointer - read_binary));
    if (measure_occupancy && !reset_window && occupancy > max_occupancy) max_occupancy = occupancy;
  end

  // front end
  int ready_percent = 100;

  always @(posedge core_clk) begin
    int seq;
    // a beat behind the offered one must have been sent
    if (beat_valid && beat_next && int'(beat_data[63:32]) >= next_seq - 1)
      fail($sformatf("beat_next with beat %0d offered and %0d sent", int'(beat_data[63:32]), next_seq));
    if (beat_valid && beat_ready) begin
      seq = int'(beat_data[63:32]);
      if (seq < 0 || seq >= next_seq) begin
        fail($sformatf("unknown beat %h", beat_data));
      end else begin
        if (seq <= last_delivered) fail($sformatf("beat %0d out of order after %0d", seq, last_delivered));
        if (beat_data != sent_data[seq] || beat_ctl != sent_ctl[seq]) fail($sformatf("beat %0d corrupted", seq));
        if (must_discard[seq]) fail($sformatf("beat %0d sent during a reset was delivered", seq));
        for (int skipped = last_delivered + 1; skipped < seq; skipped++)
          if (!lossable[skipped] && !must_discard[skipped]) fail($sformatf("beat %0d lost", skipped));
        delivered[seq] = 1'b1;
        last_delivered = seq;
        delivered_count++;
      end
    end
    beat_ready <= int'($urandom_range(99)) < ready_percent;
  end

  // replies and the reset marker
  bit marker_armed = 1'b0;
  int marker_delay = 0;
  int markers_launched = 0;
  bit marker_since_reset = 1'b0;

  always @(posedge core_clk) begin
    out_valid <= 1'b0;
    out_ctl <= 1'($urandom_range(1));
    out_data <= {$urandom(), $urandom()};
    if (lane_reset) begin
      marker_armed <= 1'b1;
      marker_delay <= $urandom_range(40);
    end else if (marker_armed && marker_delay == 0) begin
      out_valid <= 1'b1;
      out_ctl <= 1'b1;
      out_data <= 64'hF;
      marker_armed <= 1'b0;
    end else if (marker_armed) begin
      marker_delay <= marker_delay - 1;
    end else if ($urandom_range(3) == 0) begin
      out_valid <= 1'b1;
      out_data <= {$urandom(), 28'h0, 4'($urandom_range(1, 14))};
    end
  end

  // transmit pins
  logic        expect_valid;
  logic        expect_ctl;
  logic [63:0] expect_data;
  logic        reset_at_edge;

  always @(posedge core_clk) begin
    reset_at_edge = core_rst;
    #1;
    if (!reset_at_edge) begin
      if (tx_valid != expect_valid || tx_ctl != (expect_valid && expect_ctl)
          || tx_data != (expect_valid ? expect_data : 64'h0))
        fail("transmit pins differ from the launched reply");
      if (marker_sent != (expect_valid && expect_ctl && expect_data[3:0] == 4'hF))
        fail("marker_sent wrong");
    end else if (tx_valid || tx_data != 64'h0 || !tx_pause || marker_sent) begin
      fail("transmit lane not idle in core reset");
    end
    expect_valid = out_valid;
    expect_ctl = out_ctl;
    expect_data = out_data;
    if (marker_sent) markers_launched++;
  end

  // pause rules, against the state of the cycle before the launching edge
  int reset_low_cycles = 0;
  bit marker_done = 1'b0;
  bit marker_done_before = 1'b0;
  bit window_before = 1'b1;

  always @(posedge core_clk) begin
    #2;
    if (!rx_lrst_n || !core_rst_n) reset_low_cycles++;
    else reset_low_cycles = 0;
    if (reset_low_cycles >= 4 && !tx_pause) fail("tx_pause low 4 cycles into a reset");
    if (!tx_pause && !marker_done_before) fail("tx_pause low before the reset marker");
    if (!tx_pause && window_before) fail("tx_pause low within 16 cycles of the reset release");
    if (lane_reset) marker_done = 1'b0;
    else if (marker_sent) marker_done = 1'b1;
    marker_done_before = marker_done;
    window_before = lane_reset || (window_end > 0 && $realtime < window_end);
  end

  // stimulus
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_pause_low();
    int timeout = 0;
    while (paused && timeout < 500) begin
      @(posedge core_clk);
      timeout++;
    end
    if (paused) fail("tx_pause never fell");
    reset_window = 1'b0;
  endtask

  task automatic lane_reset_pulse(input int lane_cycles);
    start_reset_window();
    rx_lrst_n = 1'b0;
    repeat (lane_cycles) @(posedge rx_lclk);
    #(real'($urandom_range(900)));
    rx_lrst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int core_cycles);
    start_reset_window();
    core_rst_n = 1'b0;
    wait_core(core_cycles);
    #(real'($urandom_range(900)));
    core_rst_n = 1'b1;
  endtask

  int sent_before;
  int delivered_before;
  int drop_first;

  initial begin
    #(real'($urandom_range(5000)));
    wait_core(12);
    core_rst_n = 1'b1;
    #(real'($urandom_range(2000)));
    rx_lrst_n = 1'b1;
    wait_pause_low();
    $display("first release: pause low at core cycle %0d", cycle);
    measure_occupancy = 1'b1;

    // full rate, consumer always ready
    send_percent = 100;
    ready_percent = 100;
    wait_core(100);
    sent_before = next_seq;
    delivered_before = delivered_count;
    wait_core(3000);
    $display("full rate: %0d beats sent, %0d delivered in 3000 cycles",
             next_seq - sent_before, delivered_count - delivered_before);
    if (delivered_count - delivered_before < 2990) fail("lane does not sustain one beat per cycle");

    // random sender and consumer
    send_percent = 80;
    ready_percent = 60;
    wait_core(6000);

    // lane reset in mid-stream, with a sender that keeps sending through it
    send_in_reset = 1'b1;
    lane_reset_pulse(8 + $urandom_range(12));
    wait_pause_low();
    send_in_reset = 1'b0;
    $display("lane reset: pause low again at core cycle %0d", cycle);
    wait_core(4000);

    // core reset in mid-stream
    ready_percent = 90;
    core_reset_pulse(8 + $urandom_range(12));
    wait_pause_low();
    $display("core reset: pause low again at core cycle %0d", cycle);
    wait_core(4000);

    // lane disabled holds pause
    lane_enable = 1'b0;
    wait_core(6);
    if (!tx_pause) fail("tx_pause low with the lane disabled");
    wait_core(200);
    lane_enable = 1'b1;
    wait_core(2000);

    // sender ignoring pause against a stalled consumer
    measure_occupancy = 1'b0;
    send_percent = 0;
    ready_percent = 100;
    wait_core(200);
    if (delivered_count != next_seq - count_lost()) fail("beats left over before the drop test");
    ready_percent = 0;
    wait_core(10);
    drop_first = next_seq;
    drop_phase = 1'b1;
    ignore_pause = 1'b1;
    send_percent = 100;
    wait (next_seq == drop_first + 100);
    send_percent = 0;
    @(posedge rx_lclk);
    ignore_pause = 1'b0;
    drop_phase = 1'b0;
    wait_core(10);
    $display("drop test: 100 beats against a full buffer, drops %0d", drops);
    if (drops != 16'(100 - LANE_CAPACITY)) fail($sformatf("drops %0d, expected %0d", drops, 100 - LANE_CAPACITY));
    delivered_before = delivered_count;
    ready_percent = 100;
    wait_core(200);
    if (delivered_count - delivered_before != LANE_CAPACITY)
      fail($sformatf("%0d beats after the drop test, expected %0d", delivered_count - delivered_before, LANE_CAPACITY));
    if (last_delivered != drop_first + LANE_CAPACITY - 1) fail("wrong beats kept in the drop test");

    // a lane reset clears the drop count
    lane_reset_pulse(10);
    wait_pause_low();
    if (drops != 16'h0) fail($sformatf("drops %0d after a lane reset", drops));

    // drain and final check
    send_percent = 70;
    ready_percent = 80;
    wait_core(3000);
    send_percent = 0;
    ready_percent = 100;
    wait_core(300);
    for (int seq = 0; seq < next_seq; seq++)
      if (!delivered[seq] && !lossable[seq] && !must_discard[seq]) fail($sformatf("beat %0d never delivered", seq));

    $display("FIGURE crossing_latency_cycles %0.2f", worst_latency);
    $display("FIGURE max_buffer_occupancy %0d", max_occupancy);
    $display("beats sent %0d, delivered %0d, markers %0d, core cycles %0d",
             next_seq, delivered_count, markers_launched, cycle);
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  function automatic int count_lost();
    int lost = 0;
    for (int seq = 0; seq < next_seq; seq++)
      if (!delivered[seq]) lost++;
    return lost;
  endfunction

  initial begin
    #(real'(400000) * CORE_PERIOD);
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
