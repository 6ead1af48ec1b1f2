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
  logic [1:0]               hashed_bank;
  logic [ROW_WIDTH-1:0]     hashed_row;
  logic [5:0]               hashed_shard;
  logic                     window_miss;
  logic [3:0]               header_status;

  assign opcode       = in_data[63:60];
  assign address      = in_data[59:20];
  assign reserved_set = in_data[19:0] != '0;
  assign is_read      = opcode == OP_READ;
  assign is_write     = opcode == OP_WRITE;

  shard_hash u_hash (
    .address     (address),
    .shard_base  (shard_base),
    .shard_bits  (shard_bits),
    .hash_seed   (hash_seed),
    .bank        (hashed_bank),
    .row         (hashed_row),
    .shard       (hashed_shard),
    .window_miss (window_miss)
  );

  // The shard compare waits for the hash register, so that the decode cycle ends at the hash.
  // Until then a request that passes the other checks carries its read or write status.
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
  logic [5:0]    stage_shard;
  bank_request_t stage_request;
  logic          stage_ready;

  assign stage_ready = !stage_valid || !queue_full[stage_bank];

  // framing and marker state, lanes only
  logic                 expect_data;
  logic [1:0]           held_bank;
  logic [ROW_WIDTH-1:0] held_row;
  logic [5:0]           held_shard;
  logic [3:0]           held_status;
  logic                 marker_armed;

  // request completion
  logic                  room;
  logic                  take;
  logic                  complete;
  logic                  framing_cut;
  logic                  stray_data;
  logic [1:0]            complete_bank;
  logic [ROW_WIDTH-1:0]  complete_row;
  logic [5:0]            complete_shard;
  logic [3:0]            complete_status;
  logic [DATA_WIDTH-1:0] complete_data;

  assign room = stage_ready && !slot_full;

  always_comb begin
    alloc_marker    = 1'b0;
    in_ready        = 1'b0;
    framing_cut     = 1'b0;
    complete        = 1'b0;
    stray_data      = 1'b0;
    complete_bank   = hashed_bank;
    complete_row    = hashed_row;
    complete_shard  = hashed_shard;
    complete_status = header_status;
    complete_data   = in_write_data;

    if (!LANE) begin
      in_ready = room;
      complete = in_valid && room;
    end else if (lane_reset) begin
      // nothing is taken until the reset marker has its slot
    end else if (marker_armed) begin
      alloc_marker = !slot_full;
    end else if (expect_data) begin
      complete_bank = held_bank;
      complete_row   = held_row;
      complete_shard = held_shard;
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
      in_ready   = room && enable;
      complete   = in_valid && in_ready && in_ctl && !is_write;
      stray_data = in_valid && in_ready && !in_ctl;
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

  always_ff @(posedge clk) begin
    if (take && in_ctl && is_write && !expect_data) begin
      held_bank   <= hashed_bank;
      held_row    <= hashed_row;
      held_shard  <= hashed_shard;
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
      stage_bank           <= complete_bank;
      stage_shard          <= complete_shard;
      stage_request.slot   <= slot;
      stage_request.status <= complete_status;
      stage_request.row    <= complete_row;
      stage_request.data   <= complete_data;
    end
  end

  // queue write
  always_comb begin
    for (int bank = 0; bank < BANK_COUNT; bank++)
      push[bank] = stage_valid && stage_bank == 2'(bank) && !queue_full[bank];
  end

  // shard check
  logic [5:0] shard_mask;
  logic       shard_miss;
  logic [3:0] final_status;

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++)
      shard_mask[bit_index] = 3'(bit_index) < shard_bits;
  end

  assign shard_miss   = ((stage_shard ^ shard_id) & shard_mask) != '0;
  assign final_status = (is_access(stage_request.status) && shard_miss) ? STATUS_SHARD_MISS : stage_request.status;

  always_comb begin
    push_request        = stage_request;
    push_request.status = final_status;
  end

  // events, counted once per request
  assign address_error = stage_fresh && (final_status == STATUS_WINDOW_MISS || final_status == STATUS_SHARD_MISS);
  assign header_error  = stage_fresh && final_status == STATUS_BAD_HEADER;
  assign framing_error = framing_cut || stray_data;
  assign busy          = stage_valid || expect_data;

endmodule
