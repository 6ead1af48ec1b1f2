module hash_tb;
  import dmu_pkg::*;

  logic [ADDRESS_WIDTH-1:0] address;
  logic [29:0]              shard_base;
  logic [2:0]               shard_bits;
  logic [5:0]               shard_id;
  logic [31:0]              hash_seed;
  logic [1:0]               bank;
  logic [ROW_WIDTH-1:0]     row;
  logic [5:0]               shard;
  logic                     window_miss;
  logic                     shard_miss;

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
      shard_bits = 3'(bits);
      shard_id = 6'($urandom);
      shard_base = 30'($urandom);
      for (int value = 0; value < (1 << HASH_WIDTH); value++) seen[value] = 1'b0;
      for (int word = 0; word < 1024; word++) word_used[word] = 1'b0;

      for (int x = 0; x < size; x++) begin
        int hashed;
        int expected;
        logic [39:0] upper;
        upper = {shard_base, 10'h0} & ~((40'h1 << (10 + bits)) - 1);
        // random bits above the window on every other try must give a window miss
        address = upper | 40'(x);
        if (x % 2 == 1) address = address ^ (40'h1 << $urandom_range(10 + bits, 39));
        #1;
        hashed = int'(dut.hash);
        shard_miss = ((shard ^ shard_id) & 6'((1 << bits) - 1)) != '0;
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
        if (window_miss != (x % 2 == 1)) begin
          $display("ERROR S %0d address %h window miss %b", bits, address, window_miss);
          errors++;
        end
        if (!shard_miss) begin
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
