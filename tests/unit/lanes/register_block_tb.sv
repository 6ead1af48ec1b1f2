`timescale 1ns/1ps

module register_block_tb;

  logic        clk = 1'b0;
  logic        core_rst = 1'b1;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  lane_enable;
  logic        local_enable;
  logic [29:0] shard_base;
  logic [2:0]  shard_bits;
  logic [5:0]  shard_id;
  logic [31:0] hash_seed;
  logic        idle = 1'b1;
  logic [1:0]  pause = 2'b00;
  logic [15:0] drops0 = 16'h0;
  logic [15:0] drops1 = 16'h0;
  logic [2:0]  address_error = '0;
  logic [2:0]  header_error = '0;
  logic [1:0]  framing_error = '0;

  always #0.4715 clk = !clk;

  register_block dut (
    .core_clk      (clk),
    .core_rst      (core_rst),
    .scan_en       (1'b0),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .lane_enable   (lane_enable),
    .local_enable  (local_enable),
    .shard_base    (shard_base),
    .shard_bits    (shard_bits),
    .shard_id      (shard_id),
    .hash_seed     (hash_seed),
    .idle          (idle),
    .pause         (pause),
    .drops0        (drops0),
    .drops1        (drops1),
    .address_error (address_error),
    .header_error  (header_error),
    .framing_error (framing_error)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR at %0t: %s", $time, message);
  endtask

  // port rules
  int ack_cycles = 0;
  int ack_seen = 0;

  always @(posedge clk) if (reg_ack) ack_seen++;

  always @(posedge clk) begin
    #0.1;
    if (!reg_ack && reg_rdata != 32'h0) fail("reg_rdata not 0 while reg_ack is low");
    if (reg_ack) ack_cycles++;
    else ack_cycles = 0;
    if (ack_cycles > 1) fail("reg_ack high for more than one cycle");
  end

  // requester
  logic [31:0] last_read;
  int          gap = 1;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int edges = 0;
    @(posedge clk);
    #0.1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_write = write;
    do begin
      @(posedge clk);
      #0.1;
      edges++;
    end while (!reg_ack && edges < 10);
    if (edges != 2) fail($sformatf("reg_ack %0d edges after the access was taken, expected 2", edges));
    last_read = reg_rdata;
    @(posedge clk);
    #0.1;
    reg_req = 1'b0;
    reg_write = $urandom_range(1);
    reg_addr = $urandom();
    reg_wdata = $urandom();
    repeat (gap - 1) @(posedge clk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    access(1'b1, address, data);
    if (last_read != 32'h0) fail($sformatf("write to %h returned data %h", address, last_read));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    access(1'b0, address, $urandom());
    if (last_read !== value) fail($sformatf("read %h gave %h, expected %h", address, last_read, value));
  endtask

  // counter 0 to 7 in register order
  task automatic set_event(input int counter, input logic value);
    if (counter < 3) address_error[counter] = value;
    else if (counter < 6) header_error[counter - 3] = value;
    else framing_error[counter - 6] = value;
  endtask

  task automatic pulse(input int counter, input int count);
    repeat (count) begin
      @(posedge clk);
      #0.1;
      set_event(counter, 1'b1);
      @(posedge clk);
      #0.1;
      set_event(counter, 1'b0);
    end
  endtask

  localparam logic [95:0] COUNTER_ADDRESS = {
    12'h054, 12'h050, 12'h048, 12'h044, 12'h040, 12'h038, 12'h034, 12'h030
  };

  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    core_rst = 1'b0;

    // reset values
    expect_register(12'h000, 32'h444D5501);
    expect_register(12'h004, 32'h7);
    expect_register(12'h008, 32'h1);
    expect_register(12'h010, 32'h0);
    expect_register(12'h014, 32'h0);
    expect_register(12'h018, 32'h0);
    expect_register(12'h020, 32'h0);
    expect_register(12'h024, 32'h0);
    for (int i = 0; i < 8; i++) expect_register(COUNTER_ADDRESS[12 * i +: 12], 32'h0);
    if (lane_enable != 2'b11 || !local_enable) fail("enables not set after reset");

    // byte offset ignored, unlisted addresses read 0 and ignore writes
    expect_register(12'h003, 32'h444D5501);
    expect_register(12'h00C, 32'h0);
    write_register(12'h00C, 32'hFFFFFFFF);
    expect_register(12'h00C, 32'h0);
    write_register(12'hFFC, 32'hFFFFFFFF);
    expect_register(12'hFFC, 32'h0);
    write_register(12'h000, 32'h0);
    expect_register(12'h000, 32'h444D5501);
    expect_register(12'h004, 32'h7);

    // a write takes effect at the edge that raises reg_ack
    fork
      write_register(12'h005, 32'hFFFFFFFA);
      begin
        @(posedge reg_ack);
        #0.1;
        if (lane_enable != 2'b10 || local_enable) fail("CONTROL write not in effect with reg_ack");
      end
      begin
        @(posedge clk);
        @(posedge clk);
        #0.1;
        if (lane_enable != 2'b11) fail("CONTROL write in effect before reg_ack");
      end
    join
    expect_register(12'h004, 32'h2);

    // guarded writes while a source is enabled
    write_register(12'h010, 32'h3FFFFFFF);
    write_register(12'h018, 32'h12345678);
    expect_register(12'h010, 32'h0);
    expect_register(12'h018, 32'h0);
    expect_register(12'h008, 32'h3);
    write_register(12'h008, 32'hFFFFFFFD);
    expect_register(12'h008, 32'h3);
    write_register(12'h008, 32'h2);
    expect_register(12'h008, 32'h1);

    // guarded writes while not idle
    write_register(12'h004, 32'h0);
    if (lane_enable != 2'b00 || local_enable) fail("enables not cleared");
    idle = 1'b0;
    write_register(12'h014, 32'h00000503);
    expect_register(12'h014, 32'h0);
    expect_register(12'h008, 32'h2);
    write_register(12'h008, 32'h2);

    // guarded writes while disabled and idle
    idle = 1'b1;
    write_register(12'h010, 32'hFFFFFFFF);
    write_register(12'h014, 32'hFFFFFF06);
    write_register(12'h018, 32'hCAFEF00D);
    expect_register(12'h010, 32'h3FFFFFFF);
    expect_register(12'h014, 32'h00003F06);
    expect_register(12'h018, 32'hCAFEF00D);
    expect_register(12'h008, 32'h1);
    if (shard_base != 30'h3FFFFFFF || shard_bits != 3'd6 || shard_id != 6'h3F || hash_seed != 32'hCAFEF00D)
      fail("shard map outputs differ from the registers");

    // SHARD_BITS of 7 is refused
    write_register(12'h014, 32'h00000107);
    expect_register(12'h014, 32'h00003F06);
    expect_register(12'h008, 32'h3);
    write_register(12'h008, 32'h2);
    write_register(12'h014, 32'h00000102);
    expect_register(12'h014, 32'h00000102);
    expect_register(12'h008, 32'h1);
    write_register(12'h004, 32'h5);
    expect_register(12'h004, 32'h5);
    if (lane_enable != 2'b01 || !local_enable) fail("enables wrong after CONTROL = 5");

    // status inputs and drop counts
    pause = 2'b10;
    idle = 1'b0;
    drops0 = 16'hBEEF;
    drops1 = 16'h1234;
    expect_register(12'h008, 32'h8);
    pause = 2'b01;
    idle = 1'b1;
    expect_register(12'h008, 32'h5);
    expect_register(12'h020, 32'hBEEF);
    expect_register(12'h024, 32'h1234);
    pause = 2'b00;

    // counters count their own events
    for (int i = 0; i < 8; i++) pulse(i, 3 + i);
    for (int i = 0; i < 8; i++) expect_register(COUNTER_ADDRESS[12 * i +: 12], 32'(3 + i));

    // simultaneous events on every source
    @(posedge clk);
    #0.1;
    address_error = 3'b111;
    header_error = 3'b111;
    framing_error = 2'b11;
    @(posedge clk);
    #0.1;
    address_error = '0;
    header_error = '0;
    framing_error = '0;
    for (int i = 0; i < 8; i++) expect_register(COUNTER_ADDRESS[12 * i +: 12], 32'(4 + i));

    // any write clears
    for (int i = 0; i < 8; i++) begin
      write_register(COUNTER_ADDRESS[12 * i +: 12], 32'h0);
      expect_register(COUNTER_ADDRESS[12 * i +: 12], 32'h0);
      if (i < 7) expect_register(COUNTER_ADDRESS[12 * (i + 1) +: 12], 32'(4 + i + 1));
    end

    // the clear wins over an event that reaches the counter at the same edge, and events are
    // registered once before they count; an event one edge later counts
    pulse(4, 2);
    fork
      write_register(12'h044, 32'h1);
      begin
        @(posedge clk);
        #0.1;
        header_error[1] = 1'b1;
        @(posedge clk);
        #0.1;
        header_error[1] = 1'b0;
      end
    join
    expect_register(12'h044, 32'h0);
    fork
      write_register(12'h044, 32'h1);
      begin
        @(posedge clk);
        @(posedge clk);
        #0.1;
        header_error[1] = 1'b1;
        @(posedge clk);
        #0.1;
        header_error[1] = 1'b0;
      end
    join
    expect_register(12'h044, 32'h1);

    // saturation
    @(posedge clk);
    #0.1;
    address_error[2] = 1'b1;
    repeat (65540) @(posedge clk);
    #0.1;
    address_error[2] = 1'b0;
    expect_register(12'h038, 32'hFFFF);
    write_register(12'h038, 32'h0);
    expect_register(12'h038, 32'h0);

    // back-to-back accesses with the shortest gap, then longer gaps
    gap = 1;
    for (int i = 0; i < 20; i++) begin
      write_register(12'h004, 32'(i % 8));
      expect_register(12'h004, 32'(i % 8));
    end
    gap = 5;
    write_register(12'h004, 32'h3);
    expect_register(12'h004, 32'h3);
    gap = 1;

    // requester holding reg_req past the ack gets one access
    @(posedge clk);
    #0.1;
    ack_seen = 0;
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = 12'h000;
    repeat (12) @(posedge clk);
    #0.1;
    reg_req = 1'b0;
    if (ack_seen != 1) fail($sformatf("%0d acks for one held request", ack_seen));

    // core reset in the middle of an access
    @(posedge clk);
    #0.1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = 12'h004;
    reg_wdata = 32'h0;
    @(posedge clk);
    #0.1;
    core_rst = 1'b1;
    reg_req = 1'b0;
    @(posedge clk);
    #0.1;
    if (reg_ack) fail("reg_ack high in core reset");
    repeat (3) @(posedge clk);
    #0.1;
    core_rst = 1'b0;
    expect_register(12'h004, 32'h7);
    expect_register(12'h010, 32'h0);
    expect_register(12'h014, 32'h0);
    expect_register(12'h018, 32'h0);
    expect_register(12'h008, 32'h1);

    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #500000;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
