module bank_allocator
  import dmu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic [SOURCE_COUNT-1:0][BANK_COUNT-1:0] request,
  output logic [SOURCE_COUNT-1:0][BANK_COUNT-1:0] grant
);

  // the matching is made a cycle ahead from the queues' next occupancy and registered, which
  // leaves only the head select between the grant flops and the SRAM pins.

  // first wanted bank at or after start (one-hot), wrapping round
  function automatic logic [BANK_COUNT-1:0] pick(input logic [BANK_COUNT-1:0] wanted,
                                                 input logic [BANK_COUNT-1:0] start);
    logic [BANK_COUNT-1:0] upper;
    upper = wanted & ~(start - 1'b1);
    if (upper != '0) return upper & (~upper + 1'b1);
    return wanted & (~wanted + 1'b1);
  endfunction

  logic [SOURCE_COUNT-1:0]                  first;
  logic [SOURCE_COUNT-1:0][BANK_COUNT-1:0]  pointer;

  // one greedy pass per choosing order
  // all three orders are built side by side and the rotating one is selected last, which keeps
  // the order register off the three-source chain.
  logic [SOURCE_COUNT-1:0][SOURCE_COUNT-1:0][BANK_COUNT-1:0] candidate;

  always_comb begin
    logic [BANK_COUNT-1:0] taken;
    for (int order = 0; order < SOURCE_COUNT; order++) begin
      taken = '0;
      for (int step = 0; step < SOURCE_COUNT; step++) begin
        candidate[order][(order + step) % SOURCE_COUNT] =
            pick(request[(order + step) % SOURCE_COUNT] & ~taken,
                 pointer[(order + step) % SOURCE_COUNT]);
        taken |= candidate[order][(order + step) % SOURCE_COUNT];
      end
    end
  end

  logic [SOURCE_COUNT-1:0][BANK_COUNT-1:0] matching;

  always_comb begin
    matching = '0;
    for (int order = 0; order < SOURCE_COUNT; order++) begin
      if (first[order]) matching |= candidate[order];
    end
  end

  // grants and rotation
  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
      first <= SOURCE_COUNT'(1);
      for (int source = 0; source < SOURCE_COUNT; source++) pointer[source] <= BANK_COUNT'(1);
    end else begin
      grant <= matching;
      first <= {first[SOURCE_COUNT-2:0], first[SOURCE_COUNT-1]};
      for (int source = 0; source < SOURCE_COUNT; source++) begin
        if (matching[source] != '0)
          pointer[source] <= {matching[source][BANK_COUNT-2:0], matching[source][BANK_COUNT-1]};
      end
    end
  end

endmodule
