module front_end
  import dmu_pkg::*;
#(
  parameter bit LANE = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst,

  // shard map
  input  logic [29:0]           shard_base,
  input  logic [2:0]            shard_bits,
  input  logic [5:0]            shard_id,
  input  logic [31:0]           hash_seed,

  // lane control
  input  logic                  enable,
  input  logic                  lane_reset,

  // lane beats, or whole local requests shaped as a header
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic                  in_ctl,
  input  logic                  in_next,
  input  logic [DATA_WIDTH-1:0] in_data,
  input  logic [DATA_WIDTH-1:0] in_write_data,

  // reorder buffer slots
  input  logic                  slot_full,
  input  logic [SLOT_WIDTH-1:0] slot,
  input  logic                  marker_pending,
  output logic                  alloc,
  output logic                  alloc_marker,

  // bank queues
  input  logic [BANK_COUNT-1:0] queue_full,
  output logic [BANK_COUNT-1:0] push,
  output bank_request_t         push_request,

  // events and state
  output logic                  address_error,
  output logic                  header_error,
  output logic                  framing_error,
  output logic                  busy
);

  // header decode
  logic [3:0]               opcode;
  logic [ADDRESS_WIDTH-1:0] address;
  logic                     reserved_set;
  logic                     is_read;
  logic                     is_write;
  logic [HASH_WIDTH-1:0]    index;
  logic [1:0]               early_bank;
  logic [5:0]               shard_mask;
  logic                     window_miss;
  logic [3:0]               header_status;

  assign opcode       = in_data[63:60];
  assign address      = in_data[59:20];
  assign reserved_set = in_data[19:0] != '0;
  assign is_read      = opcode == OP_READ;
  assign is_write     = opcode == OP_WRITE;

  assign index = address[HASH_WIDTH-1:0];

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++)
      shard_mask[bit_index] = 3'(bit_index) < shard_bits;
  end

  // window and bank
  assign window_miss = ((address[ADDRESS_WIDTH-1:10] ^ shard_base) & ~{24'h0, shard_mask}) != '0;
  assign early_bank  = hash_bank(index[6:0], hash_seed[6:0], hash_seed[22:16]);

  // the row, the shard bits and so the shard check come from the full hash in the next cycle,
  // which keeps the seed add off the elastic buffer's read data. until then a request that
  // passes the other checks carries its read or write status.
  always_comb begin
    if (!(is_read || is_write) || reserved_set) header_status = STATUS_BAD_HEADER;
    else if (window_miss)                       header_status = STATUS_WINDOW_MISS;
    else if (is_write)                          header_status = STATUS_WRITE_ACK;
    else                                        header_status = STATUS_READ_DATA;
  end

  // hash register
  logic          stage_valid;
  logic          stage_fresh;
  logic [1:0]    stage_bank;
  logic [HASH_WIDTH-1:0] stage_index;
  logic [SLOT_WIDTH-1:0] stage_slot;
  logic [3:0]            stage_status;
  logic [DATA_WIDTH-1:0] stage_data;
  logic          stage_ready;

  assign stage_ready = !stage_valid || !queue_full[stage_bank];

  // framing and marker state, lanes only
  logic                 expect_data;
  logic [1:0]           held_bank;
  logic [HASH_WIDTH-1:0] held_index;
  logic [3:0]           held_status;
  logic                 marker_armed;

  // request completion
  logic                  room;
  logic                  take;
  logic                  offer_ready;
  logic                  complete;
  logic                  framing_cut;
  logic                  stray_data;
  logic [1:0]            complete_bank;
  logic [HASH_WIDTH-1:0] complete_index;
  logic [3:0]            complete_status;
  logic [DATA_WIDTH-1:0] complete_data;

  assign room = stage_ready && !slot_full;

  always_comb begin
    alloc_marker    = 1'b0;
    in_ready        = 1'b0;
    offer_ready     = 1'b0;
    framing_cut     = 1'b0;
    complete        = 1'b0;
    stray_data      = 1'b0;
    complete_bank   = early_bank;
    complete_index  = index;
    complete_status = header_status;
    complete_data   = in_write_data;

    if (!LANE) begin
      offer_ready = room;
      in_ready    = room;
      complete    = in_valid && room;
    end else if (lane_reset) begin
      // nothing is taken until the reset marker has its slot
    end else if (marker_armed) begin
      alloc_marker = !slot_full;
    end else if (expect_data) begin
      complete_bank = held_bank;
      complete_index = held_index;
      complete_data  = in_data;
      if (in_valid && in_ctl) begin
        // the write is answered with a framing reply first, and the header waits a cycle
        framing_cut     = room;
        complete        = room;
        complete_status = STATUS_FRAMING;
      end else begin
        in_ready        = room;
        complete        = in_valid && room;
        complete_status = held_status;
      end
    end else begin
      // a write header is taken only with a beat behind it, so a taken write never waits on
      // its sender, and a header that waits in the lane is decoded under the map of its taking
      offer_ready = room && enable;
      in_ready    = offer_ready && !(in_ctl && is_write && !in_next);
      complete    = in_valid && in_ready && in_ctl && !is_write;
      stray_data  = in_valid && in_ready && !in_ctl;
    end
  end

  assign take  = in_valid && in_ready;
  assign alloc = complete;

  always_ff @(posedge clk) begin
    if (rst || !LANE) begin
      expect_data  <= 1'b0;
      marker_armed <= LANE;
    end else begin
      if (lane_reset) expect_data <= 1'b0;
      else if (framing_cut || (expect_data && take)) expect_data <= 1'b0;
      else if (take && in_ctl && is_write) expect_data <= 1'b1;

      // overlapping resets share the marker that is still waiting in the reorder buffer
      if (lane_reset && !marker_pending) marker_armed <= 1'b1;
      else if (alloc_marker)             marker_armed <= 1'b0;
    end
  end

  // the held fields load with every offered write header, taken or not, and last at the
  // edge that takes it. this keeps their logic that of the routed block, out of the eco
  always_ff @(posedge clk) begin
    if (in_valid && offer_ready && in_ctl && is_write && !expect_data) begin
      held_bank   <= early_bank;
      held_index  <= index;
      held_status <= header_status;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_fresh <= 1'b0;
    end else begin
      if (stage_ready) stage_valid <= complete;
      stage_fresh <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      stage_bank   <= complete_bank;
      stage_index  <= complete_index;
      stage_slot   <= slot;
      stage_status <= complete_status;
      stage_data   <= complete_data;
    end
  end

  // queue write
  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++)
      push[bank] = stage_valid && stage_bank == 2'(bank) && !queue_full[bank];
  end

  // full hash and shard check
  logic [1:0]           stage_hash_bank;
  logic [ROW_WIDTH-1:0] stage_row;
  logic [5:0]           stage_shard;
  logic                 shard_miss;
  logic [3:0]           final_status;

  shard_hash u_hash (
    .index      (stage_index),
    .shard_bits (shard_bits),
    .hash_seed  (hash_seed),
    .bank       (stage_hash_bank),
    .row        (stage_row),
    .shard      (stage_shard)
  );

  // the decode cycle steers by the short form of the same hash
  always_ff @(posedge clk) begin
    if (!rst && stage_valid) assert (stage_hash_bank == stage_bank);
  end

  assign shard_miss   = ((stage_shard ^ shard_id) & shard_mask) != '0;
  assign final_status = (is_access(stage_status) && shard_miss) ? STATUS_SHARD_MISS : stage_status;

  assign push_request = '{slot: stage_slot, status: final_status, row: stage_row, data: stage_data};

  // events, counted once per request
  assign address_error = stage_fresh && (final_status == STATUS_WINDOW_MISS || final_status == STATUS_SHARD_MISS);
  assign header_error  = stage_fresh && final_status == STATUS_BAD_HEADER;
  assign framing_error = framing_cut || stray_data;
  assign busy          = stage_valid || expect_data;

endmodule
