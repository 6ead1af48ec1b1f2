module reorder_tb;
  import dmu_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst = 1'b1;
  logic                  scan_en = 1'b0;
  logic                  alloc;
  logic                  alloc_marker;
  logic [SLOT_WIDTH-1:0] alloc_slot;
  logic                  full;
  logic                  empty;
  logic                  marker_pending;
  logic                  hold_marker;
  logic                  reply_valid;
  logic [SLOT_WIDTH-1:0] reply_slot;
  logic [3:0]            reply_status;
  logic [DATA_WIDTH-1:0] reply_data;
  logic                  release_enable;
  logic                  read_pending;
  logic                  out_valid;
  logic [SLOT_WIDTH-1:0] out_slot;
  logic [3:0]            out_status;
  logic [DATA_WIDTH-1:0] out_data;

  reorder_buffer dut (.*);

  always #5 clk = !clk;

  typedef struct {
    int                    slot;
    bit                    marker;
    bit                    replied;
    logic [3:0]            status;
    logic [DATA_WIDTH-1:0] data;
  } entry_t;

  entry_t order [$];
  int     errors = 0;
  int     released = 0;
  int     bypasses = 0;
  int     markers = 0;
  int     output_count = 0;
  int     output_limit;
  bit     back_pressure;
  int     allocate_percent;
  logic   hold_before = 1'b0;

  task automatic drive_cycle();
    int candidates [$];
    int pick;

    @(negedge clk);
    alloc        = 1'b0;
    alloc_marker = 1'b0;
    reply_valid  = 1'b0;
    reply_slot   = '0;
    reply_status = '0;
    reply_data   = '0;

    if (!full && $urandom_range(0, 99) < allocate_percent) begin
      if ($urandom_range(0, 49) == 0 && !marker_pending) alloc_marker = 1'b1;
      else                            alloc = 1'b1;
    end

    for (int index = 0; index < order.size(); index++)
      if (!order[index].marker && !order[index].replied) candidates.push_back(index);
    if (candidates.size() > 0 && $urandom_range(0, 9) < 7) begin
      pick = ($urandom_range(0, 1) == 0) ? candidates[0] : candidates[$urandom_range(0, candidates.size() - 1)];
      reply_valid  = 1'b1;
      reply_slot   = SLOT_WIDTH'(order[pick].slot);
      reply_status = ($urandom_range(0, 2) == 0) ? 4'($urandom_range(1, 5)) : STATUS_READ_DATA;
      reply_data   = {$urandom, $urandom};
      order[pick].replied = 1'b1;
      order[pick].status  = reply_status;
      order[pick].data    = reply_data;
    end

    hold_before = hold_marker;
    if ($urandom_range(0, 19) == 0) hold_marker = !hold_marker;

    // a local reply buffer of three entries, credited as the local port does
    if (back_pressure) begin
      if (output_count > 0 && $urandom_range(0, 2) == 0) output_count--;
      release_enable = output_count + int'(read_pending) <= 2;
    end else begin
      release_enable = 1'b1;
    end

    #1;
    if (dut.u_slots.read_enable && dut.u_slots.write_enable
        && dut.u_slots.read_address == dut.u_slots.write_address) begin
      $display("ERROR slot %0d read and written in one cycle", dut.u_slots.read_address);
      errors++;
    end
    if (dut.bypass) bypasses++;

    if (out_valid) begin
      entry_t expected;
      logic [DATA_WIDTH-1:0] expected_data;
      if (order.size() == 0) begin
        $display("ERROR release with nothing allocated");
        errors++;
      end else begin
        expected = order.pop_front();
        expected_data = expected.marker ? DATA_WIDTH'(STATUS_RESET_MARKER)
                      : (expected.status == STATUS_READ_DATA) ? expected.data : DATA_WIDTH'(expected.status);
        if (!expected.marker && !expected.replied) begin
          $display("ERROR slot %0d released before its reply", expected.slot);
          errors++;
        end
        if (int'(out_slot) != expected.slot || out_data !== expected_data
            || out_status !== (expected.marker ? STATUS_RESET_MARKER : expected.status)) begin
          $display("ERROR released slot %0d status %h data %h, expected slot %0d status %h data %h",
                   out_slot, out_status, out_data, expected.slot, expected.status, expected_data);
          errors++;
        end
        // the marker leaves the slots one cycle after the decision
        if (expected.marker && hold_before) begin
          $display("ERROR marker released during hold");
          errors++;
        end
        if (expected.marker) markers++;
      end
      released++;
      if (back_pressure) output_count++;
      if (output_count > output_limit) begin
        $display("ERROR reply buffer overflow");
        errors++;
      end
    end else if (out_data != '0) begin
      $display("ERROR output data not zero while idle");
      errors++;
    end

    if (alloc || alloc_marker) begin
      entry_t fresh;
      fresh.slot    = int'(alloc_slot);
      fresh.marker  = alloc_marker;
      fresh.replied = alloc_marker;
      fresh.status  = alloc_marker ? STATUS_RESET_MARKER : STATUS_READ_DATA;
      fresh.data    = '0;
      order.push_back(fresh);
    end
  endtask

  task automatic drain();
    allocate_percent = 0;
    hold_marker = 1'b0;
    for (int cycle = 0; cycle < 2000 && !(empty && order.size() == 0); cycle++) drive_cycle();
    hold_marker = 1'b0;
    if (order.size() != 0 || !empty) begin
      $display("ERROR %0d slots never released", order.size());
      errors++;
    end
  endtask

  initial begin
    alloc = 1'b0;
    alloc_marker = 1'b0;
    hold_marker = 1'b0;
    reply_valid = 1'b0;
    reply_slot = '0;
    reply_status = '0;
    reply_data = '0;
    release_enable = 1'b1;
    output_limit = 3;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    // head reply with nothing older pending leaves in its own cycle
    @(negedge clk);
    alloc = 1'b1;
    @(negedge clk);
    alloc = 1'b0;
    reply_valid = 1'b1;
    reply_slot = '0;
    reply_status = STATUS_READ_DATA;
    reply_data = 64'h0123_4567_89ab_cdef;
    #1;
    if (!out_valid || out_data != 64'h0123_4567_89ab_cdef || out_slot != 0) begin
      $display("ERROR head bypass missing");
      errors++;
    end
    @(negedge clk);
    reply_valid = 1'b0;
    #1;
    if (out_valid || !empty) begin
      $display("ERROR slot not retired after bypass");
      errors++;
    end

    foreach (allocate_percent_list[index]) begin
      allocate_percent = allocate_percent_list[index];
      back_pressure = index % 2 == 1;
      for (int cycle = 0; cycle < 50000; cycle++) drive_cycle();
      drain();
    end

    // fill to 64, then check that allocation stops
    allocate_percent = 100;
    for (int cycle = 0; cycle < 200; cycle++) begin
      drive_cycle();
      if (order.size() > SLOT_COUNT) begin
        $display("ERROR more than 64 slots allocated");
        errors++;
      end
    end
    drain();

    $display("note %0d released, %0d by bypass, %0d markers", released, bypasses, markers);
    if (bypasses == 0 || markers == 0) begin
      $display("ERROR bypass or marker never exercised");
      errors++;
    end
    if (errors == 0) $display("PASS reorder_tb");
    else             $display("FAIL reorder_tb, %0d errors", errors);
    $finish;
  end

  int allocate_percent_list [4] = '{30, 30, 80, 80};

endmodule
