`timescale 1ns/1ps

module dmu_tb;
  import dmu_pkg::*;

  localparam real PERIOD = 0.943;

  logic         rx_lclk0 = 1'b0;
  logic         rx_lclk1 = 1'b0;
  logic         rx_lrst0_n = 1'b0;
  logic         rx_lrst1_n = 1'b0;
  logic [63:0]  rx0_data = '0;
  logic [63:0]  rx1_data = '0;
  logic         rx0_valid = 1'b0;
  logic         rx1_valid = 1'b0;
  logic         rx0_ctl = 1'b0;
  logic         rx1_ctl = 1'b0;
  logic         tx_fclk0;
  logic         tx_fclk1;
  logic [63:0]  tx0_data;
  logic [63:0]  tx1_data;
  logic         tx0_valid;
  logic         tx1_valid;
  logic         tx0_ctl;
  logic         tx1_ctl;
  logic         tx0_pause;
  logic         tx1_pause;
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         lp_req_valid;
  logic         lp_req_ready;
  logic [107:0] lp_req_data;
  logic         lp_rsp_valid;
  logic         lp_rsp_ready = 1'b1;
  logic [71:0]  lp_rsp_data;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [255:0] bus_in = '0;
  logic [255:0] bus_out;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  dmu dut (.*);

  always #(PERIOD / 2) core_clk = !core_clk;
  initial begin
    #0.2;
    forever #(PERIOD / 2) rx_lclk0 = !rx_lclk0;
  end
  initial begin
    #0.61;
    forever #(PERIOD / 2) rx_lclk1 = !rx_lclk1;
  end

  int errors = 0;
  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // reference memory, one address range per source so that order between sources never matters
  logic [63:0] memory [2048];
  bit          known [2048];
  int          configured_bits = 0;
  logic [31:0] configured_seed = '0;
  int          misses;

  // expected replies
  typedef struct {
    logic        ctl;
    logic [63:0] data;
    longint      sent;
  } reply_t;

  reply_t lane_expected [2][$];
  reply_t local_expected [$];
  int     lane_replies [2];
  int     lane_dropped [2] = '{0, 0};
  int     local_replies = 0;
  int     local_tag = 0;
  int     idle_latency = -1;

  // register port
  task automatic reg_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge core_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    do @(posedge core_clk); while (!reg_ack);
    rdata = reg_rdata;
    @(negedge core_clk);
    reg_req = 1'b0;
    @(negedge core_clk);
  endtask

  function automatic reply_t expect_access(input logic [3:0] opcode, input logic [39:0] address,
                                           input logic [63:0] data, input logic reserved);
    reply_t reply;
    reply.sent = cycle;
    if (!(opcode == OP_READ || opcode == OP_WRITE) || reserved) begin
      reply.ctl = 1'b1;
      reply.data = 64'(STATUS_BAD_HEADER);
    end else if (address >= (40'd1024 << configured_bits)) begin
      reply.ctl = 1'b1;
      reply.data = 64'(STATUS_WINDOW_MISS);
    end else if (configured_bits != 0 && (reference_hash(int'(address), configured_bits) >> 10) != 0) begin
      reply.ctl = 1'b1;
      reply.data = 64'(STATUS_SHARD_MISS);
    end else if (opcode == OP_WRITE) begin
      memory[address] = data;
      known[address] = 1'b1;
      reply.ctl = 1'b1;
      reply.data = 64'(STATUS_WRITE_ACK);
    end else begin
      reply.ctl = 1'b0;
      reply.data = known[address] ? memory[address] : 'x;
    end
    return reply;
  endfunction

  // lane senders, obeying pause as sampled at the forwarded clock
  typedef struct {
    logic        ctl;
    logic [63:0] data;
  } beat_t;

  beat_t lane_beats [2][$];
  logic  pause_seen [2] = '{1'b1, 1'b1};

  always @(posedge tx_fclk0) pause_seen[0] <= tx0_pause;
  always @(posedge tx_fclk1) pause_seen[1] <= tx1_pause;

  always @(posedge rx_lclk0) begin
    beat_t beat;
    rx0_valid <= 1'b0;
    rx0_ctl   <= 1'b0;
    rx0_data  <= '0;
    if (!pause_seen[0] && lane_beats[0].size() > 0) begin
      beat = lane_beats[0].pop_front();
      rx0_valid <= 1'b1;
      rx0_ctl   <= beat.ctl;
      rx0_data  <= beat.data;
    end
  end

  always @(posedge rx_lclk1) begin
    beat_t beat;
    rx1_valid <= 1'b0;
    rx1_ctl   <= 1'b0;
    rx1_data  <= '0;
    if (!pause_seen[1] && lane_beats[1].size() > 0) begin
      beat = lane_beats[1].pop_front();
      rx1_valid <= 1'b1;
      rx1_ctl   <= beat.ctl;
      rx1_data  <= beat.data;
    end
  end

  // lane receivers, sampling mid-beat
  task automatic check_lane(input int lane, input logic ctl, input logic [63:0] data);
    reply_t expected;
    if (lane_expected[lane].size() == 0) begin
      $display("ERROR lane %0d unexpected reply ctl %b data %h", lane, ctl, data);
      errors++;
      return;
    end
    // a marker retires every request still owed before it
    if (ctl && data == 64'(STATUS_RESET_MARKER)) begin
      while (lane_expected[lane].size() > 1
             && !(lane_expected[lane][0].ctl && lane_expected[lane][0].data == 64'(STATUS_RESET_MARKER))) begin
        void'(lane_expected[lane].pop_front());
        lane_dropped[lane]++;
      end
    end
    expected = lane_expected[lane].pop_front();
    if (ctl !== expected.ctl || (expected.data !== 'x && data !== expected.data)) begin
      $display("ERROR lane %0d reply ctl %b data %h, expected ctl %b data %h", lane, ctl, data,
               expected.ctl, expected.data);
      errors++;
    end
    lane_replies[lane]++;
  endtask

  always @(negedge tx_fclk0) begin
    if (tx0_valid) check_lane(0, tx0_ctl, tx0_data);
    else if (tx0_ctl || tx0_data != '0) begin
      $display("ERROR lane 0 data while idle");
      errors++;
    end
  end

  always @(negedge tx_fclk1) begin
    if (tx1_valid) check_lane(1, tx1_ctl, tx1_data);
  end

  // local port
  always @(posedge core_clk) begin
    if (lp_rsp_valid && lp_rsp_ready) begin
      reply_t expected;
      logic [1:0] status;
      if (local_expected.size() == 0) begin
        $display("ERROR unexpected local reply %h", lp_rsp_data);
        errors++;
      end else begin
        expected = local_expected.pop_front();
        status = expected.ctl ? local_status(expected.data[3:0]) : LOCAL_READ_DATA;
        if (lp_rsp_data[71:66] != 6'(local_replies) || lp_rsp_data[65:64] != status
            || (expected.data !== 'x && lp_rsp_data[63:0] !== expected.data)) begin
          $display("ERROR local reply %h, expected tag %0d status %0d data %h", lp_rsp_data,
                   local_replies % 64, status, expected.data);
          errors++;
        end
        if (idle_latency < 0) idle_latency = int'(cycle - expected.sent);
        if (one_bank && int'(cycle - expected.sent) > local_latency_max) local_latency_max = int'(cycle - expected.sent);
      end
      local_replies++;
    end
  end

  // local requests stream from a queue, one per cycle while lp_req_ready allows
  typedef struct {
    logic [3:0]  opcode;
    logic [39:0] address;
    logic [63:0] data;
  } request_t;

  request_t local_queue [$];

  always @(posedge core_clk) begin
    if (lp_req_valid && lp_req_ready) begin
      request_t taken;
      taken = local_queue.pop_front();
      local_expected.push_back(expect_access(taken.opcode, taken.address, taken.data, 1'b0));
    end
    lp_req_valid <= local_queue.size() > 0;
    lp_req_data  <= local_queue.size() > 0
                  ? {local_queue[0].opcode, local_queue[0].address, local_queue[0].data} : '0;
  end

  task automatic local_request(input logic [3:0] opcode, input logic [39:0] address, input logic [63:0] data);
    request_t request;
    request.opcode = opcode;
    request.address = address;
    request.data = data;
    local_queue.push_back(request);
  endtask

  function automatic logic [63:0] header(input logic [3:0] opcode, input logic [39:0] address);
    return {opcode, address, 20'h0};
  endfunction

  task automatic lane_request(input int lane, input logic [3:0] opcode, input logic [39:0] address,
                              input logic [63:0] data);
    beat_t beat;
    beat.ctl = 1'b1;
    beat.data = header(opcode, address);
    lane_beats[lane].push_back(beat);
    if (opcode == OP_WRITE) begin
      beat.ctl = 1'b0;
      beat.data = data;
      lane_beats[lane].push_back(beat);
    end
    lane_expected[lane].push_back(expect_access(opcode, address, data, 1'b0));
  endtask

  task automatic lane_raw(input int lane, input logic ctl, input logic [63:0] data);
    beat_t beat;
    beat.ctl = ctl;
    beat.data = data;
    lane_beats[lane].push_back(beat);
  endtask

  task automatic lane_status(input int lane, input logic [3:0] code);
    reply_t reply;
    reply.ctl = 1'b1;
    reply.data = 64'(code);
    reply.sent = cycle;
    lane_expected[lane].push_back(reply);
  endtask

  task automatic wait_drained(input int limit);
    for (int count = 0; count < limit; count++) begin
      @(posedge core_clk);
      if (lane_beats[0].size() == 0 && lane_beats[1].size() == 0 && lane_expected[0].size() == 0
          && local_queue.size() == 0
          && lane_expected[1].size() == 0 && local_expected.size() == 0) return;
    end
    $display("ERROR not drained: lane beats %0d %0d, replies owed %0d %0d %0d", lane_beats[0].size(),
             lane_beats[1].size(), lane_expected[0].size(), lane_expected[1].size(), local_expected.size());
    errors++;
  endtask

  logic [31:0] value;
  longint      pointer_edge;
  int          accesses;
  bit          one_bank = 1'b0;
  int          local_latency_max;
  logic [BANK_COUNT-1:0] bank_enable;

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_probe
    assign bank_enable[bank] = dut.g_bank[bank].u_bank.enable;
  end

  // the map under the configured seed
  function automatic int reference_hash(input int word, input int bits);
    int mask = (1 << (10 + bits)) - 1;
    int x1 = (word ^ int'(configured_seed[15:0])) & mask;
    int x2 = (x1 + int'(configured_seed[31:16])) & mask;
    int x3 = (x2 ^ (x2 << 6)) & mask;
    return x3 ^ (x3 >> 5);
  endfunction

  function automatic int reference_bank(input int word);
    return reference_hash(word, 0) & 3;
  endfunction

  initial begin
    for (int word = 0; word < 2048; word++) known[word] = 1'b0;
    lane_replies = '{0, 0};

    // both lanes send a reset marker first
    lane_status(0, STATUS_RESET_MARKER);
    lane_status(1, STATUS_RESET_MARKER);
    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;
    rx_lrst0_n = 1'b1;
    rx_lrst1_n = 1'b1;

    // idle local read and write
    repeat (40) @(posedge core_clk);
    local_request(OP_WRITE, 40'd5, 64'hdead_beef_0000_0005);
    wait_drained(40);
    idle_latency = -1;
    local_request(OP_READ, 40'd5, '0);
    wait_drained(40);
    $display("note idle local latency %0d", idle_latency);
    if (idle_latency != 6) begin
      $display("ERROR idle local latency %0d, not 6", idle_latency);
      errors++;
    end

    // local burst, then reads back with back-pressure
    for (int word = 0; word < 100; word++) local_request(OP_WRITE, 40'(word * 3), {32'h10c0, 32'(word)});
    for (int word = 0; word < 100; word++) local_request(OP_READ, 40'(word * 3), '0);
    repeat (300) begin
      @(negedge core_clk);
      lp_rsp_ready = $urandom_range(0, 2) != 0;
    end
    lp_rsp_ready = 1'b1;
    local_request(OP_READ, 40'h10_0000, '0);
    local_request(4'd7, 40'd3, '0);
    wait_drained(400);

    // lanes wait for their marker and the hold after reset
    wait (!tx0_pause && !tx1_pause);
    for (int word = 0; word < 120; word++) begin
      lane_request(0, OP_WRITE, 40'(word * 3 + 1), {32'h1a00, 32'(word)});
      lane_request(1, OP_WRITE, 40'(word * 3 + 2), {32'h1a01, 32'(word)});
    end
    for (int word = 0; word < 120; word++) begin
      lane_request(0, OP_READ, 40'(word * 3 + 1), '0);
      lane_request(1, OP_READ, 40'(word * 3 + 2), '0);
      local_request(OP_READ, 40'(word * 3), '0);
    end
    wait_drained(3000);

    // idle lane read, from the edge that shows the beat in the synchronized pointer to the launch
    lane_request(0, OP_READ, 40'd1, '0);
    @(posedge dut.g_lane[0].u_rx.u_read.available);
    pointer_edge = cycle;
    @(posedge tx0_valid);
    $display("note idle lane latency %0d", cycle - pointer_edge);
    if (cycle - pointer_edge != 6) begin
      $display("ERROR idle lane latency %0d, not 6", cycle - pointer_edge);
      errors++;
    end
    wait_drained(100);

    // framing and header errors on lane 1
    lane_raw(1, 1'b0, 64'h5555);
    lane_request(1, OP_READ, 40'd2, '0);
    lane_raw(1, 1'b1, header(OP_WRITE, 40'd8));
    lane_status(1, STATUS_FRAMING);
    lane_request(1, OP_READ, 40'd5, '0);
    lane_raw(1, 1'b1, header(OP_WRITE, 40'd11) | 64'h1);
    lane_raw(1, 1'b0, 64'h7777);
    lane_status(1, STATUS_BAD_HEADER);
    lane_raw(1, 1'b1, header(4'd3, 40'd11));
    lane_status(1, STATUS_BAD_HEADER);
    lane_request(1, OP_WRITE, 40'h3_0000_0000, 64'h1);
    lane_request(1, OP_READ, 40'd11, '0);
    wait_drained(400);

    reg_access(1'b0, 12'h054, '0, value);
    if (value != 2) begin
      $display("ERROR lane 1 framing errors %0d, not 2", value);
      errors++;
    end
    reg_access(1'b0, 12'h044, '0, value);
    if (value != 2) begin
      $display("ERROR lane 1 header errors %0d, not 2", value);
      errors++;
    end
    reg_access(1'b0, 12'h034, '0, value);
    if (value != 1) begin
      $display("ERROR lane 1 address errors %0d, not 1", value);
      errors++;
    end
    reg_access(1'b0, 12'h038, '0, value);
    if (value != 1) begin
      $display("ERROR local address errors %0d, not 1", value);
      errors++;
    end

    // lane 0 reset in mid-traffic: a marker follows the replies that are still owed
    for (int word = 0; word < 40; word++) lane_request(0, OP_READ, 40'(word * 3 + 1), '0);
    repeat (30) @(posedge core_clk);
    rx_lrst0_n = 1'b0;
    lane_beats[0].delete();
    lane_status(0, STATUS_RESET_MARKER);
    repeat (12) @(posedge core_clk);
    rx_lrst0_n = 1'b1;
    repeat (4) @(posedge core_clk);
    wait (!tx0_pause);
    $display("note lane 0 reset retired %0d requests at its marker", lane_dropped[0]);
    lane_request(0, OP_READ, 40'd4, '0);
    wait_drained(400);

    // saturated reads on all sources, then all sources on bank 0
    for (int word = 0; word < 1500; word++) begin
      lane_request(0, OP_READ, 40'($urandom_range(0, 340) * 3 + 1), '0);
      lane_request(1, OP_READ, 40'($urandom_range(0, 340) * 3 + 2), '0);
      local_request($urandom_range(0, 1) ? OP_READ : OP_WRITE, 40'($urandom_range(0, 340) * 3), 64'($urandom));
    end
    repeat (200) @(posedge core_clk);
    accesses = 0;
    repeat (1000) begin
      @(posedge core_clk);
      for (int bank = 0; bank < BANK_COUNT; bank++) accesses += int'(bank_enable[bank]);
    end
    $display("note workload: %0d bank accesses in 1000 cycles", accesses);
    wait_drained(4000);

    one_bank = 1'b1;
    local_latency_max = 0;
    for (int word = 0, found = 0; found < 600; word++) begin
      if ((reference_bank(word) == 0) && word % 3 == 0) begin
        lane_request(0, OP_READ, 40'(word + 1 < 1024 && reference_bank(word + 1) == 0 ? word + 1 : word), '0);
        lane_request(1, OP_READ, 40'(word), '0);
        local_request(OP_READ, 40'(word), '0);
        found++;
      end
      if (word == 1023) word = -1;
    end
    wait_drained(8000);
    one_bank = 1'b0;
    $display("note one bank: longest local latency %0d", local_latency_max);
    if (local_latency_max > 48) begin
      $display("ERROR one-bank local latency %0d over 48", local_latency_max);
      errors++;
    end

    // one shard bit: half of a 2,048-word window belongs to shard 0
    reg_access(1'b1, 12'h004, 32'h0, value);
    do reg_access(1'b0, 12'h008, '0, value); while (!value[0]);
    reg_access(1'b1, 12'h014, 32'h1, value);
    reg_access(1'b1, 12'h018, 32'h5a3c_96e1, value);
    configured_seed = 32'h5a3c_96e1;
    reg_access(1'b1, 12'h004, 32'h7, value);
    configured_bits = 1;
    for (int word = 0; word < 2048; word++) known[word] = 1'b0;
    repeat (20) @(posedge core_clk);
    wait (!tx0_pause);
    for (int word = 0; word < 40; word++) local_request(OP_WRITE, 40'(word * 3), 64'(word) << 8);
    for (int word = 0; word < 40; word++) local_request(OP_READ, 40'(word * 3), '0);
    lane_request(0, OP_WRITE, 40'd1201, 64'h1201);
    lane_request(0, OP_WRITE, 40'd1204, 64'h1204);
    lane_request(0, OP_READ, 40'd1201, '0);
    lane_request(0, OP_READ, 40'd1204, '0);
    lane_request(0, OP_READ, 40'd2048, '0);
    wait_drained(1000);
    reg_access(1'b0, 12'h038, '0, value);
    misses = 1;
    for (int word = 0; word < 40; word++) misses += 2 * int'((reference_hash(word * 3, 1) >> 10) != 0);
    $display("note local address errors with one shard bit: %0d", value);
    if (value != misses) begin
      $display("ERROR local address errors %0d, expected %0d", value, misses);
      errors++;
    end

    // idle and the bus
    bus_in = {8{32'hc0de_0001}};
    repeat (2) @(posedge core_clk);
    #0.1;
    if (bus_out != {8{32'hc0de_0001}}) begin
      $display("ERROR bus not two stages");
      errors++;
    end
    reg_access(1'b0, 12'h008, '0, value);
    if (!value[0]) begin
      $display("ERROR not idle at the end, status %h", value);
      errors++;
    end

    $display("note replies: lane 0 %0d, lane 1 %0d, local %0d", lane_replies[0], lane_replies[1], local_replies);
    if (errors == 0) $display("PASS dmu_tb");
    else             $display("FAIL dmu_tb, %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL dmu_tb, watchdog");
    $finish;
  end

endmodule
