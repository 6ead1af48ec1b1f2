module hash_tb;
  import dmu_pkg::*;

  logic [HASH_WIDTH-1:0] index;
  logic [2:0]            shard_bits;
  logic [31:0]           hash_seed;
  logic [1:0]            bank;
  logic [ROW_WIDTH-1:0]  row;
  logic [5:0]            shard;

  shard_hash dut (.*);

  int errors = 0;
  int checked = 0;
  bit seen [1 << HASH_WIDTH];
  bit word_used [1024];
  logic [31:0] seeds [8];

  // the map as written in the specification, on plain integers
  function automatic int reference_hash(longint x_in, int bits, longint seed);
    longint mask = (longint'(1) << (10 + bits)) - 1;
    longint x1 = ((x_in & mask) ^ (seed & 'hffff)) & mask;
    longint x2 = (x1 + ((seed >> 16) & 'hffff)) & mask;
    longint x3 = (x2 ^ (x2 << 6)) & mask;
    return int'(x3 ^ (x3 >> 5));
  endfunction

  task automatic check_seed();
    logic [31:0] seed;
    seed = hash_seed;
    for (int bits = 0; bits <= 6; bits++) begin
      int size = 1 << (10 + bits);
      int shard_id = $urandom_range(0, (1 << bits) - 1);
      shard_bits = 3'(bits);
      for (int value = 0; value < (1 << HASH_WIDTH); value++) seen[value] = 1'b0;
      for (int word = 0; word < 1024; word++) word_used[word] = 1'b0;

      for (int x = 0; x < size; x++) begin
        int hashed;
        int expected;
        // bits above the window must not reach the hash
        index = HASH_WIDTH'(x) | (HASH_WIDTH'($urandom) & ~HASH_WIDTH'(size - 1));
        #1;
        hashed = int'(dut.hash);
        expected = reference_hash(longint'(x), bits, longint'(seed));
        if (hashed != expected) begin
          $display("ERROR S %0d seed %h x %h hash %h expected %h", bits, seed, x, hashed, expected);
          errors++;
        end
        if (hashed >= size) begin
          $display("ERROR S %0d hash %h outside the window", bits, hashed);
          errors++;
        end
        if (seen[hashed]) begin
          $display("ERROR S %0d seed %h hash %h reached twice", bits, seed, hashed);
          errors++;
        end
        seen[hashed] = 1'b1;
        if (bank != hashed[1:0] || row != hashed[9:2] || int'(shard) != hashed >> 10) begin
          $display("ERROR bank, row or shard do not follow the hash");
          errors++;
        end
        if (hash_bank(index[6:0], seed[6:0], seed[22:16]) != bank) begin
          $display("ERROR S %0d seed %h x %h early bank %0d, hash bank %0d", bits, seed, x,
                   hash_bank(index[6:0], seed[6:0], seed[22:16]), bank);
          errors++;
        end
        // the words of one shard fill the four banks one to one
        if (int'(shard) == shard_id) begin
          if (word_used[hashed & 'h3ff]) begin
            $display("ERROR S %0d two addresses of the shard reach bank %0d row %0d", bits, bank, row);
            errors++;
          end
          word_used[hashed & 'h3ff] = 1'b1;
        end
        checked++;
      end

      for (int word = 0; word < 1024; word++) begin
        if (!word_used[word]) begin
          $display("ERROR S %0d seed %h word %0d unreachable", bits, seed, word);
          errors++;
          break;
        end
      end
    end
  endtask

  initial begin
    // set the seed out here: an assignment to it inside the task was lost by the optimizer of Verilator 5.046
    seeds = '{32'h0000_0000, 32'hffff_ffff, 32'h8000_0001, $urandom, $urandom, $urandom, $urandom, $urandom};
    foreach (seeds[index]) begin
      hash_seed = seeds[index];
      check_seed();
    end
    $display("note %0d inputs checked over 8 seeds and S from 0 to 6", checked);
    if (errors == 0) $display("PASS hash_tb");
    else             $display("FAIL hash_tb, %0d errors", errors);
    $finish;
  end

endmodule
