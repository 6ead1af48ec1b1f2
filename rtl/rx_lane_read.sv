module rx_lane_read #(
  parameter int PAUSE_LEVEL = 4,
  parameter int HOLD_CYCLES = 16
) (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lane_enable,
  input  logic        marker_sent,

  input  logic [6:0]  write_pointer_gray,
  input  logic [15:0] drop_count_gray,
  input  logic        accept,
  input  logic [63:0] ctl_bits,

  output logic        accept_request,
  output logic [6:0]  release_pointer_gray,

  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,

  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_ctl,
  output logic        beat_next,
  input  logic        beat_ready,

  output logic        pause,
  output logic [15:0] drops,
  output logic        occupancy_nonzero
);

  localparam int HOLD_WIDTH = $clog2(HOLD_CYCLES);

  // crossings from the lane
  logic [6:0]  write_pointer_sync;
  logic [15:0] drop_count_sync;
  logic        accept_ack;

  for (genvar i = 0; i < 7; i++) begin : g_write_pointer
    sync_bit u_sync (
      .clk (core_clk),
      .rst (1'b0),
      .d   (write_pointer_gray[i]),
      .q   (write_pointer_sync[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_drop_count
    sync_bit u_sync (
      .clk (core_clk),
      .rst (1'b0),
      .d   (drop_count_gray[i]),
      .q   (drop_count_sync[i])
    );
  end

  sync_bit u_accept_ack_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (accept),
    .q   (accept_ack)
  );

  // hold after reset, then accept request
  logic [HOLD_WIDTH-1:0] hold_count;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      hold_count     <= '0;
      accept_request <= 1'b0;
    end else if (!accept_request) begin
      hold_count     <= hold_count + 1'b1;
      accept_request <= hold_count == HOLD_WIDTH'(HOLD_CYCLES - 1);
    end
  end

  // marker outstanding
  logic marker_outstanding;

  always_ff @(posedge core_clk) begin
    if (rst)              marker_outstanding <= 1'b1;
    else if (marker_sent) marker_outstanding <= 1'b0;
  end

  // read pointer
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_gray;
  logic [6:0] read_pointer_next;
  logic [6:0] write_pointer_binary;
  logic [6:0] occupancy;
  logic       available;

  for (genvar i = 0; i < 7; i++) begin : g_write_pointer_binary
    assign write_pointer_binary[i] = ^write_pointer_sync[6:i];
  end

  assign occupancy = write_pointer_binary - read_pointer;
  assign available = write_pointer_sync != read_pointer_gray;
  assign occupancy_nonzero = available;
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else if (read_enable) begin
      read_pointer      <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // beats come straight from the regfile output, and an unconsumed beat moves to the skid register
  // when a new read overwrites it. reads depend on registered state alone to keep beat_ready off the
  // regfile pins.
  logic        held_valid;
  logic        held_ctl;
  logic        skid_valid;
  logic        skid_ctl;
  logic [63:0] skid_data;
  logic        consume;
  logic        skid_load;
  logic        skid_clk;

  assign read_enable = available && !(held_valid && skid_valid);
  assign read_address = read_pointer[5:0];
  assign consume = held_valid && beat_ready;
  assign skid_load = read_enable && held_valid && !consume;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      held_valid <= read_enable || (held_valid && !(consume && !skid_valid));
      skid_valid <= skid_load || (skid_valid && !consume);
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_enable) held_ctl <= ctl_bits[read_address];
  end

  clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= read_data;
    skid_ctl  <= held_ctl;
  end

  assign beat_valid = held_valid;
  assign beat_data = skid_valid ? skid_data : read_data;
  assign beat_ctl = skid_valid ? skid_ctl : held_ctl;

  // a beat follows the offered one: in the output register behind the skid, or unread in the buffer
  assign beat_next = skid_valid || available;

  // release pointer
  // the lane sees entries free only once the front end has taken their beats, so the output and
  // skid registers never let the lane hold more than 64 beats
  logic [6:0] taken_pointer;
  logic [6:0] taken_pointer_next;

  assign taken_pointer_next = taken_pointer + 7'd1;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      taken_pointer        <= '0;
      release_pointer_gray <= '0;
    end else if (consume) begin
      taken_pointer        <= taken_pointer_next;
      release_pointer_gray <= taken_pointer_next ^ (taken_pointer_next >> 1);
    end
  end

  // pause
  // beats already read into the output and skid registers count too, because they still wait
  // for the front end and so add to a request's wait behind them
  logic [7:0] waiting;

  assign waiting = 8'(occupancy) + 8'(held_valid) + 8'(skid_valid);
  assign pause = rst || !accept_request || !accept_ack || marker_outstanding || !lane_enable
              || waiting >= 8'(PAUSE_LEVEL);

  // drop count
  logic [15:0] drop_count_binary;

  for (genvar i = 0; i < 16; i++) begin : g_drop_count_binary
    assign drop_count_binary[i] = ^drop_count_sync[15:i];
  end

  always_ff @(posedge core_clk) begin
    if (rst) drops <= '0;
    else     drops <= drop_count_binary;
  end

endmodule
