`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 10;
  localparam int COMPARED = 256;
  localparam int LONGEST = 8192;

  logic       core_clk = 1'b0;
  logic       rx_lclk0 = 1'b0;
  logic       rx_lclk1 = 1'b0;
  logic [9:0] scan_in = '0;
  wire  [9:0] scan_out;

  // shift mode, every other input held low
  dmu dut (
    .rx_lclk0     (rx_lclk0),
    .rx_lclk1     (rx_lclk1),
    .core_clk     (core_clk),
    .rx_lrst0_n   (1'b1),
    .rx_lrst1_n   (1'b1),
    .core_rst_n   (1'b1),
    .rx0_data     (64'd0),
    .rx0_valid    (1'b0),
    .rx0_ctl      (1'b0),
    .rx1_data     (64'd0),
    .rx1_valid    (1'b0),
    .rx1_ctl      (1'b0),
    .lp_req_valid (1'b0),
    .lp_req_data  (108'd0),
    .lp_rsp_ready (1'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .bus_in       (256'd0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int length [CHAINS];
  int inverting [CHAINS];
  bit pattern [CHAINS][LONGEST + COMPARED];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    string chains_file;
    int file;
    int chain;
    int shifts;
    int bit_index;
    int failures;

    // chain lengths and inversions traced from the database
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("ERROR: scan_shift: no +chains= file given");
      $fatal(2);
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("ERROR: scan_shift: cannot read %s", chains_file);
      $fatal(2);
    end
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d\n", chain, length[index], inverting[index]) != 3 || chain != index) begin
        $display("ERROR: scan_shift: %s has no line for chain %0d", chains_file, index);
        $fatal(2);
      end
      if (length[index] < 1 || length[index] > LONGEST) begin
        $display("ERROR: scan_shift: chain %0d has %0d flops, outside 1 to %0d", index, length[index], LONGEST);
        $fatal(2);
      end
    end
    $fclose(file);

    shifts = 0;
    for (int index = 0; index < CHAINS; index++) begin
      shifts = length[index] > shifts ? length[index] : shifts;
      mismatches[index] = 0;
      first_mismatch[index] = -1;
      for (int bit_index = 0; bit_index < LONGEST + COMPARED; bit_index++) begin
        pattern[index][bit_index] = $urandom % 2;
      end
    end
    shifts += COMPARED;

    // bit k enters before shift k + 1 and must leave after shift k + length
    // the three clocks rise 2 ns apart, so that a chain that mixes domains
    // loses a bit
    for (int shift = 1; shift <= shifts; shift++) begin
      for (int index = 0; index < CHAINS; index++) begin
        scan_in[index] = pattern[index][shift - 1];
      end
      #2ns core_clk = 1'b1;
      #2ns rx_lclk0 = 1'b1;
      #2ns rx_lclk1 = 1'b1;
      #2ns {core_clk, rx_lclk0, rx_lclk1} = 3'b000;
      #2ns;
      for (int index = 0; index < CHAINS; index++) begin
        bit_index = shift - length[index];
        if (bit_index >= 0 && bit_index < COMPARED && scan_out[index] !== (pattern[index][bit_index] ^ inverting[index][0])) begin
          mismatches[index]++;
          if (first_mismatch[index] < 0) begin
            first_mismatch[index] = shift;
          end
        end
      end
    end

    failures = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (mismatches[index] == 0) begin
        if (inverting[index]) begin
          $display("PASS: chain %0d shifts %0d bits through %0d flops, inverted", index, COMPARED, length[index]);
        end else begin
          $display("PASS: chain %0d shifts %0d bits through %0d flops", index, COMPARED, length[index]);
        end
      end else begin
        $display("FAIL: chain %0d of %0d flops: %0d of %0d bits wrong, first after shift %0d", index, length[index],
                 mismatches[index], COMPARED, first_mismatch[index]);
        failures++;
      end
    end
    if (failures > 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
