module allocator_tb;
  import dmu_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [SOURCE_COUNT-1:0][BANK_COUNT-1:0] request;
  logic [SOURCE_COUNT-1:0][BANK_COUNT-1:0] grant;

  logic [SOURCE_COUNT-1:0][BANK_COUNT-1:0] presented = '0;
  int errors = 0;
  int grants = 0;
  int wait_cycles [SOURCE_COUNT];
  int share [SOURCE_COUNT];

  bank_allocator dut (.clk(clk), .rst(rst), .request(request), .grant(grant));

  always #5 clk = !clk;

  // grants answer the requests of the cycle before
  always @(posedge clk) presented <= request;

  task automatic check_matching();
    for (int source = 0; source < SOURCE_COUNT; source++) begin
      if ((grant[source] & ~presented[source]) != '0) begin
        $display("ERROR grant without presented, source %0d presented %b grant %b", source, presented[source], grant[source]);
        errors++;
      end
      if ($countones(grant[source]) > 1) begin
        $display("ERROR source %0d has %0d grants", source, $countones(grant[source]));
        errors++;
      end
    end
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      int count = 0;
      for (int source = 0; source < SOURCE_COUNT; source++) count += int'(grant[source][bank]);
      if (count > 1) begin
        $display("ERROR bank %0d granted to %0d sources", bank, count);
        errors++;
      end
    end
    // maximal: no presenteded pair whose source and bank are both left free
    for (int source = 0; source < SOURCE_COUNT; source++) begin
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        logic bank_used = 1'b0;
        for (int other = 0; other < SOURCE_COUNT; other++) bank_used |= grant[other][bank];
        if (presented[source][bank] && grant[source] == '0 && !bank_used) begin
          $display("ERROR not maximal, source %0d bank %0d free, presented %h grant %h", source, bank, presented, grant);
          errors++;
        end
      end
    end
  endtask

  initial begin
    request = '0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // random requests
    for (int source = 0; source < SOURCE_COUNT; source++) wait_cycles[source] = 0;
    for (int cycle = 0; cycle < 200000; cycle++) begin
      @(negedge clk);
      request = ($urandom_range(0, 3) == 0) ? '1 : SOURCE_COUNT*BANK_COUNT'($urandom);
      #1;
      check_matching();
      for (int source = 0; source < SOURCE_COUNT; source++) begin
        grants += $countones(grant[source]);
        if (presented[source] == '0 || grant[source] != '0) wait_cycles[source] = 0;
        else wait_cycles[source]++;
        // a source with work chooses first once in every three cycles
        if (wait_cycles[source] > 2) begin
          $display("ERROR source %0d waited %0d cycles with work", source, wait_cycles[source]);
          errors++;
        end
      end
    end
    $display("note random load: %0d grants in 200000 cycles", grants);

    // every pattern in every rotation state
    for (int pattern = 0; pattern < (1 << (SOURCE_COUNT * BANK_COUNT)); pattern++) begin
      for (int phase = 0; phase < 12; phase++) begin
        @(negedge clk);
        request = SOURCE_COUNT*BANK_COUNT'(pattern);
        #1;
        check_matching();
      end
    end

    // all three sources on one bank
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      @(negedge clk);
      for (int source = 0; source < SOURCE_COUNT; source++) begin
        request[source] = BANK_COUNT'(1) << bank;
        share[source] = 0;
      end
      @(negedge clk);
      for (int cycle = 0; cycle < 3000; cycle++) begin
        #1;
        check_matching();
        if ($countones(grant) != 1) begin
          $display("ERROR one-bank load made %0d grants", $countones(grant));
          errors++;
        end
        for (int source = 0; source < SOURCE_COUNT; source++) share[source] += int'(grant[source] != '0);
        if (cycle % 3 == 2) begin
          for (int source = 0; source < SOURCE_COUNT; source++) begin
            if (share[source] != (cycle + 1) / 3) begin
              $display("ERROR bank %0d source %0d had %0d grants after %0d cycles", bank, source, share[source], cycle + 1);
              errors++;
            end
          end
        end
        @(negedge clk);
      end
    end

    if (errors == 0) $display("PASS allocator_tb");
    else             $display("FAIL allocator_tb, %0d errors", errors);
    $finish;
  end

endmodule
