module shard_hash
  import dmu_pkg::*;
(
  input  logic [HASH_WIDTH-1:0] index,
  input  logic [2:0]            shard_bits,
  input  logic [31:0]           hash_seed,
  output logic [1:0]            bank,
  output logic [ROW_WIDTH-1:0]  row,
  output logic [5:0]            shard
);

  // index mask for S shard bits
  logic [HASH_WIDTH-1:0] index_mask;

  always_comb begin
    index_mask = HASH_WIDTH'(10'h3ff);
    for (int bit_index = 0; bit_index < 6; bit_index++)
      index_mask[10 + bit_index] = 3'(bit_index) < shard_bits;
  end

  // the seed add is written as a parallel-prefix adder, because synthesis kept a ripple carry
  // for the plain sum.
  function automatic logic [HASH_WIDTH-1:0] prefix_add(input logic [HASH_WIDTH-1:0] left,
                                                       input logic [HASH_WIDTH-1:0] right);
    logic [HASH_WIDTH-1:0] generate_bits;
    logic [HASH_WIDTH-1:0] propagate_bits;
    logic [HASH_WIDTH-1:0] half_sum;
    half_sum       = left ^ right;
    generate_bits  = left & right;
    propagate_bits = half_sum;
    for (int span = 1; span < HASH_WIDTH; span *= 2) begin
      for (int position = HASH_WIDTH - 1; position >= span; position--) begin
        generate_bits[position]  = generate_bits[position] | (propagate_bits[position] & generate_bits[position - span]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - span];
      end
    end
    return half_sum ^ {generate_bits[HASH_WIDTH-2:0], 1'b0};
  endfunction

  // seeded bijection on the index
  logic [HASH_WIDTH-1:0] step1;
  logic [HASH_WIDTH-1:0] step2;
  logic [HASH_WIDTH-1:0] step3;
  logic [HASH_WIDTH-1:0] hash;

  assign step1 = (index ^ hash_seed[15:0]) & index_mask;
  assign step2 = prefix_add(step1, hash_seed[31:16]) & index_mask;
  assign step3 = (step2 ^ (step2 << 6)) & index_mask;
  assign hash  = step3 ^ (step3 >> 5);

  assign bank  = hash[1:0];
  assign row   = hash[9:2];
  assign shard = hash[HASH_WIDTH-1:10];

endmodule
