`timescale 1ns / 1ps

module reset_xsim_tb;

  localparam int CONTROLS = 9;
  localparam int FIRST_CHECKED_CYCLE = 5;
  localparam logic [31:0] ID_VALUE = 32'h444D5501;

  logic core_clk = 1'b0;
  logic rx_lclk0 = 1'b0;
  logic rx_lclk1 = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_lrst0_n = 1'b0;
  logic rx_lrst1_n = 1'b0;

  logic        reg_req = 1'b0;
  logic [11:0] reg_addr = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  wire tx0_valid, tx1_valid, tx0_ctl, tx1_ctl, tx0_pause, tx1_pause;
  wire lp_req_ready, lp_rsp_valid;

  // the lane clocks run 0.1% off core_clk, each at its own phase
  always #0.4715 core_clk = ~core_clk;

  initial begin
    #0.2;
    forever #0.472 rx_lclk0 = ~rx_lclk0;
  end

  initial begin
    #0.6;
    forever #0.471 rx_lclk1 = ~rx_lclk1;
  end

  // idle inputs, functional mode
  dmu dut (
    .rx_lclk0     (rx_lclk0),
    .rx_lrst0_n   (rx_lrst0_n),
    .rx0_data     (64'd0),
    .rx0_valid    (1'b0),
    .rx0_ctl      (1'b0),
    .rx_lclk1     (rx_lclk1),
    .rx_lrst1_n   (rx_lrst1_n),
    .rx1_data     (64'd0),
    .rx1_valid    (1'b0),
    .rx1_ctl      (1'b0),
    .tx_fclk0     (),
    .tx0_data     (),
    .tx0_valid    (tx0_valid),
    .tx0_ctl      (tx0_ctl),
    .tx0_pause    (tx0_pause),
    .tx_fclk1     (),
    .tx1_data     (),
    .tx1_valid    (tx1_valid),
    .tx1_ctl      (tx1_ctl),
    .tx1_pause    (tx1_pause),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lp_req_valid (1'b0),
    .lp_req_ready (lp_req_ready),
    .lp_req_data  (108'd0),
    .lp_rsp_valid (lp_rsp_valid),
    .lp_rsp_ready (1'b1),
    .lp_rsp_data  (),
    .reg_req      (reg_req),
    .reg_write    (1'b0),
    .reg_addr     (reg_addr),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .bus_in       (256'd0),
    .bus_out      (),
    .scan_en      (1'b0),
    .scan_in      (10'd0),
    .scan_out     ()
  );

  wire [CONTROLS-1:0] controls = {tx0_valid, tx1_valid, tx0_ctl, tx1_ctl, tx0_pause, tx1_pause,
                                  lp_req_ready, lp_rsp_valid, reg_ack};

  function automatic string control_name(input int index);
    case (index)
      8: return "tx0_valid";
      7: return "tx1_valid";
      6: return "tx0_ctl";
      5: return "tx1_ctl";
      4: return "tx0_pause";
      3: return "tx1_pause";
      2: return "lp_req_ready";
      1: return "lp_rsp_valid";
      default: return "reg_ack";
    endcase
  endfunction

  // every control output, on every falling core_clk edge once checking starts
  int cycle = 0;
  int samples = 0;
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  logic checking = 1'b0;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      unknown[index] = 0;
      first_unknown[index] = -1;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          unknown[index]++;
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
        end
      end
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  int register_reads = 0;
  int wrong_reads = 0;

  // one read of ID, which must be acknowledged within 4 cycles
  task automatic read_id;
    reg_addr = 12'h000;
    reg_req = 1'b1;
    for (int wait_cycle = 0; wait_cycle < 4; wait_cycle++) begin
      @(negedge core_clk);
      if (reg_ack === 1'b1) begin
        register_reads++;
        if (reg_rdata !== ID_VALUE) begin
          wrong_reads++;
          $display("FAIL: ID read %h at cycle %0d, %h expected", reg_rdata, cycle, ID_VALUE);
        end
        break;
      end
    end
    reg_req = 1'b0;
    wait_cycles(2);
  endtask

  initial begin
    int failures;

    // all three resets from the start, held for 16 core cycles
    wait_cycles(FIRST_CHECKED_CYCLE);
    checking = 1'b1;
    wait_cycles(16 - FIRST_CHECKED_CYCLE);
    core_rst_n = 1'b1;
    rx_lrst0_n = 1'b1;
    rx_lrst1_n = 1'b1;
    wait_cycles(60);
    read_id();

    // each reset alone
    wait_cycles(10);
    rx_lrst0_n = 1'b0;
    wait_cycles(12);
    rx_lrst0_n = 1'b1;
    wait_cycles(60);
    read_id();

    rx_lrst1_n = 1'b0;
    wait_cycles(12);
    rx_lrst1_n = 1'b1;
    wait_cycles(60);
    read_id();

    core_rst_n = 1'b0;
    wait_cycles(12);
    core_rst_n = 1'b1;
    wait_cycles(60);
    read_id();

    failures = 0;
    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown[index] == 0) begin
        $display("PASS: %s known at all %0d checked cycles", control_name(index), samples);
      end else begin
        $display("FAIL: %s unknown at %0d of %0d checked cycles, first at cycle %0d", control_name(index),
                 unknown[index], samples, first_unknown[index]);
        failures++;
      end
    end
    if (register_reads != 4) begin
      $display("FAIL: %0d of 4 register reads got reg_ack", register_reads);
      failures++;
    end
    failures += wrong_reads;
    if (failures > 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
