package dmu_pkg;

  // opcodes
  localparam logic [3:0] OP_READ  = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;

  // reply status codes, as sent in a lane status word
  localparam logic [3:0] STATUS_READ_DATA    = 4'h0;
  localparam logic [3:0] STATUS_WRITE_ACK    = 4'h1;
  localparam logic [3:0] STATUS_WINDOW_MISS  = 4'h2;
  localparam logic [3:0] STATUS_SHARD_MISS   = 4'h3;
  localparam logic [3:0] STATUS_BAD_HEADER   = 4'h4;
  localparam logic [3:0] STATUS_FRAMING      = 4'h5;
  localparam logic [3:0] STATUS_RESET_MARKER = 4'hF;

  // local reply status
  localparam logic [1:0] LOCAL_READ_DATA    = 2'd0;
  localparam logic [1:0] LOCAL_WRITE_ACK    = 2'd1;
  localparam logic [1:0] LOCAL_ADDRESS_MISS = 2'd2;
  localparam logic [1:0] LOCAL_BAD_HEADER   = 2'd3;

  // sources
  localparam int SRC_LANE0 = 0;
  localparam int SRC_LANE1 = 1;
  localparam int SRC_LOCAL = 2;

  // sizes
  localparam int SOURCE_COUNT  = 3;
  localparam int BANK_COUNT    = 4;
  localparam int ADDRESS_WIDTH = 40;
  localparam int DATA_WIDTH    = 64;
  localparam int ROW_WIDTH     = 8;
  localparam int HASH_WIDTH    = 16;
  localparam int SLOT_COUNT    = 64;
  localparam int SLOT_WIDTH    = 6;

  // lane flow control
  localparam int PAUSE_LEVEL       = 4;
  localparam int RESET_HOLD_CYCLES = 16;

  typedef struct packed {
    logic [SLOT_WIDTH-1:0] slot;
    logic [3:0]            status;
    logic [ROW_WIDTH-1:0]  row;
    logic [DATA_WIDTH-1:0] data;
  } bank_request_t;

  function automatic logic [1:0] local_status(input logic [3:0] status);
    case (status)
      STATUS_READ_DATA:   return LOCAL_READ_DATA;
      STATUS_WRITE_ACK:   return LOCAL_WRITE_ACK;
      STATUS_BAD_HEADER:  return LOCAL_BAD_HEADER;
      default:            return LOCAL_ADDRESS_MISS;
    endcase
  endfunction

  // status 0 reads the bank, 1 writes it, every other code passes without an access
  function automatic logic is_access(input logic [3:0] status);
    return status <= STATUS_WRITE_ACK;
  endfunction

  // bank bits of the index hash, from bits 0, 1, 5 and 6 of the seeded sum alone. steering
  // needs only these in the decode cycle, and the full hash follows a cycle later.
  function automatic logic [1:0] hash_bank(input logic [6:0] index, input logic [6:0] seed_low,
                                           input logic [6:0] seed_high);
    logic [6:0] mixed;
    logic [1:0] sum_low;
    logic [1:0] sum_high;
    mixed    = index ^ seed_low;
    sum_low  = mixed[1:0] + seed_high[1:0];
    sum_high = mixed[6:5] + seed_high[6:5] + 2'(({1'b0, mixed[4:0]} + {1'b0, seed_high[4:0]}) >> 5);
    return {sum_low[1] ^ sum_high[1] ^ sum_low[0], sum_low[0] ^ sum_high[0]};
  endfunction

endpackage
