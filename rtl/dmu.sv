module dmu #(
  parameter int QUEUE_DEPTH = 4
) (
  // receive lane 0
  input  logic         rx_lclk0,
  input  logic         rx_lrst0_n,
  input  logic [63:0]  rx0_data,
  input  logic         rx0_valid,
  input  logic         rx0_ctl,

  // receive lane 1
  input  logic         rx_lclk1,
  input  logic         rx_lrst1_n,
  input  logic [63:0]  rx1_data,
  input  logic         rx1_valid,
  input  logic         rx1_ctl,

  // transmit lane 0
  output logic         tx_fclk0,
  output logic [63:0]  tx0_data,
  output logic         tx0_valid,
  output logic         tx0_ctl,
  output logic         tx0_pause,

  // transmit lane 1
  output logic         tx_fclk1,
  output logic [63:0]  tx1_data,
  output logic         tx1_valid,
  output logic         tx1_ctl,
  output logic         tx1_pause,

  // core clock and reset
  input  logic         core_clk,
  input  logic         core_rst_n,

  // local port
  input  logic         lp_req_valid,
  output logic         lp_req_ready,
  input  logic [107:0] lp_req_data,
  output logic         lp_rsp_valid,
  input  logic         lp_rsp_ready,
  output logic [71:0]  lp_rsp_data,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // design-signal bus
  input  logic [255:0] bus_in,
  output logic [255:0] bus_out,

  // scan
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  import dmu_pkg::*;

  // core reset
  logic core_rst;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .rst_n_async (core_rst_n),
    .rst         (core_rst)
  );

  // registers
  logic [1:0]  lane_enable;
  logic        local_enable;
  logic [29:0] shard_base;
  logic [2:0]  shard_bits;
  logic [5:0]  shard_id;
  logic [31:0] hash_seed;
  logic        idle;
  logic [15:0] drops [2];
  logic [1:0]  lane_pause;
  logic [2:0]  address_error;
  logic [2:0]  header_error;
  logic [1:0]  framing_error;

  register_block u_registers (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .lane_enable   (lane_enable),
    .local_enable  (local_enable),
    .shard_base    (shard_base),
    .shard_bits    (shard_bits),
    .shard_id      (shard_id),
    .hash_seed     (hash_seed),
    .idle          (idle),
    .pause         (lane_pause),
    .drops0        (drops[SRC_LANE0]),
    .drops1        (drops[SRC_LANE1]),
    .address_error (address_error),
    .header_error  (header_error),
    .framing_error (framing_error)
  );

  // design-signal bus
  bus_stages u_bus (
    .core_clk (core_clk),
    .bus_in   (bus_in),
    .bus_out  (bus_out)
  );

  // per-source wiring
  logic                  rx_lclk     [2];
  logic                  rx_lrst_n   [2];
  logic [63:0]           rx_data     [2];
  logic                  rx_valid    [2];
  logic                  rx_ctl      [2];
  logic                  tx_fclk     [2];
  logic                  tx_valid    [2];
  logic                  tx_ctl      [2];
  logic [63:0]           tx_data     [2];
  logic                  tx_pause    [2];

  assign rx_lclk   = '{rx_lclk0, rx_lclk1};
  assign rx_lrst_n = '{rx_lrst0_n, rx_lrst1_n};
  assign rx_data   = '{rx0_data, rx1_data};
  assign rx_valid  = '{rx0_valid, rx1_valid};
  assign rx_ctl    = '{rx0_ctl, rx1_ctl};

  assign tx_fclk0  = tx_fclk[0];
  assign tx_fclk1  = tx_fclk[1];
  assign tx0_valid = tx_valid[0];
  assign tx1_valid = tx_valid[1];
  assign tx0_ctl   = tx_ctl[0];
  assign tx1_ctl   = tx_ctl[1];
  assign tx0_data  = tx_data[0];
  assign tx1_data  = tx_data[1];
  assign tx0_pause = tx_pause[0];
  assign tx1_pause = tx_pause[1];

  logic                  in_valid      [SOURCE_COUNT];
  logic                  in_ready      [SOURCE_COUNT];
  logic                  in_ctl        [SOURCE_COUNT];
  logic                  in_next       [SOURCE_COUNT];
  logic [DATA_WIDTH-1:0] in_data       [SOURCE_COUNT];
  logic [DATA_WIDTH-1:0] in_write_data [SOURCE_COUNT];
  logic                  lane_reset    [SOURCE_COUNT];
  logic                  source_enable [SOURCE_COUNT];
  logic                  busy          [SOURCE_COUNT];

  logic                  slot_full      [SOURCE_COUNT];
  logic [SLOT_WIDTH-1:0] alloc_slot     [SOURCE_COUNT];
  logic                  marker_pending [SOURCE_COUNT];
  logic                  alloc          [SOURCE_COUNT];
  logic                  alloc_marker   [SOURCE_COUNT];
  logic                  buffer_empty   [SOURCE_COUNT];

  logic                  reply_valid  [SOURCE_COUNT];
  logic [SLOT_WIDTH-1:0] reply_slot   [SOURCE_COUNT];
  logic [3:0]            reply_status [SOURCE_COUNT];
  logic [DATA_WIDTH-1:0] reply_data   [SOURCE_COUNT];

  logic                  release_enable [SOURCE_COUNT];
  logic                  read_pending   [SOURCE_COUNT];
  logic                  out_valid      [SOURCE_COUNT];
  logic [SLOT_WIDTH-1:0] out_slot       [SOURCE_COUNT];
  logic [3:0]            out_status     [SOURCE_COUNT];
  logic [DATA_WIDTH-1:0] out_data       [SOURCE_COUNT];

  logic [SOURCE_COUNT-1:0][BANK_COUNT-1:0] queue_push;
  logic [SOURCE_COUNT-1:0][BANK_COUNT-1:0] queue_full;
  logic [SOURCE_COUNT-1:0][BANK_COUNT-1:0] queue_request;
  logic [SOURCE_COUNT-1:0][BANK_COUNT-1:0] grant;
  bank_request_t                           push_request [SOURCE_COUNT];
  bank_request_t                           queue_head   [SOURCE_COUNT][BANK_COUNT];
  logic [DATA_WIDTH-1:0]                   bank_data    [BANK_COUNT];

  // receive and transmit lanes
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic pause;
    logic marker_sent;
    logic unused_occupancy;

    rx_lane #(
      .PAUSE_LEVEL (PAUSE_LEVEL),
      .HOLD_CYCLES (RESET_HOLD_CYCLES)
    ) u_rx (
      .rx_lclk           (rx_lclk[lane]),
      .rx_lrst_n         (rx_lrst_n[lane]),
      .rx_data           (rx_data[lane]),
      .rx_valid          (rx_valid[lane]),
      .rx_ctl            (rx_ctl[lane]),
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .core_rst          (core_rst),
      .scan_en           (scan_en),
      .lane_enable       (lane_enable[lane]),
      .marker_sent       (marker_sent),
      .beat_valid        (in_valid[lane]),
      .beat_data         (in_data[lane]),
      .beat_ctl          (in_ctl[lane]),
      .beat_next         (in_next[lane]),
      .beat_ready        (in_ready[lane]),
      .lane_reset        (lane_reset[lane]),
      .pause             (pause),
      .drops             (drops[lane]),
      .occupancy_nonzero (unused_occupancy)
    );

    tx_lane u_tx (
      .core_clk    (core_clk),
      .core_rst    (core_rst),
      .out_valid   (out_valid[lane]),
      .out_ctl     (out_status[lane] != STATUS_READ_DATA),
      .out_data    (out_data[lane]),
      .pause       (pause),
      .tx_fclk     (tx_fclk[lane]),
      .tx_valid    (tx_valid[lane]),
      .tx_ctl      (tx_ctl[lane]),
      .tx_data     (tx_data[lane]),
      .tx_pause    (tx_pause[lane]),
      .marker_sent (marker_sent)
    );

    // the status register samples pause before the pin flop, which keeps that flop beside its pin
    assign lane_pause[lane] = pause;

    assign in_write_data[lane]  = '0;
    assign source_enable[lane]  = lane_enable[lane];
    assign release_enable[lane] = 1'b1;
  end

  // local port
  logic         local_busy;
  logic [107:0] local_request;

  local_port u_local (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .local_enable   (local_enable),
    .lp_req_valid   (lp_req_valid),
    .lp_req_ready   (lp_req_ready),
    .lp_req_data    (lp_req_data),
    .lp_rsp_valid   (lp_rsp_valid),
    .lp_rsp_ready   (lp_rsp_ready),
    .lp_rsp_data    (lp_rsp_data),
    .request_valid  (in_valid[SRC_LOCAL]),
    .request_ready  (in_ready[SRC_LOCAL]),
    .request_data   (local_request),
    .reply_valid    (out_valid[SRC_LOCAL]),
    .reply_slot     (out_slot[SRC_LOCAL]),
    .reply_status   (out_status[SRC_LOCAL]),
    .reply_data     (out_data[SRC_LOCAL]),
    .read_pending   (read_pending[SRC_LOCAL]),
    .release_enable (release_enable[SRC_LOCAL]),
    .busy           (local_busy)
  );

  assign in_ctl[SRC_LOCAL]        = 1'b1;
  assign in_next[SRC_LOCAL]       = 1'b1;
  assign in_data[SRC_LOCAL]       = {local_request[107:64], 20'h0};
  assign in_write_data[SRC_LOCAL] = local_request[63:0];
  assign lane_reset[SRC_LOCAL]    = 1'b0;
  assign source_enable[SRC_LOCAL] = 1'b1;

  // front ends, bank queues, crossbars and reorder buffers
  for (genvar source = 0; source < SOURCE_COUNT; source++) begin : g_source
    logic event_address;
    logic event_header;
    logic event_framing;

    front_end #(
      .LANE (source != SRC_LOCAL)
    ) u_front_end (
      .clk            (core_clk),
      .rst            (core_rst),
      .shard_base     (shard_base),
      .shard_bits     (shard_bits),
      .shard_id       (shard_id),
      .hash_seed      (hash_seed),
      .enable         (source_enable[source]),
      .lane_reset     (lane_reset[source]),
      .in_valid       (in_valid[source]),
      .in_ready       (in_ready[source]),
      .in_ctl         (in_ctl[source]),
      .in_next        (in_next[source]),
      .in_data        (in_data[source]),
      .in_write_data  (in_write_data[source]),
      .slot_full      (slot_full[source]),
      .slot           (alloc_slot[source]),
      .marker_pending (marker_pending[source]),
      .alloc          (alloc[source]),
      .alloc_marker   (alloc_marker[source]),
      .queue_full     (queue_full[source]),
      .push           (queue_push[source]),
      .push_request   (push_request[source]),
      .address_error  (event_address),
      .header_error   (event_header),
      .framing_error  (event_framing),
      .busy           (busy[source])
    );

    assign address_error[source] = event_address;
    assign header_error[source]  = event_header;
    if (source != SRC_LOCAL) begin : g_framing
      assign framing_error[source] = event_framing;
    end else begin : g_no_framing
      logic unused_framing;
      assign unused_framing = event_framing;
    end

    for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_queue
      bank_queue #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
      ) u_queue (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .push         (queue_push[source][bank]),
        .push_request (push_request[source]),
        .pop          (grant[source][bank]),
        .full         (queue_full[source][bank]),
        .request_next (queue_request[source][bank]),
        .head         (queue_head[source][bank])
      );
    end

    reply_crossbar u_crossbar (
      .clk          (core_clk),
      .rst          (core_rst),
      .grant        (grant[source]),
      .head         (queue_head[source]),
      .read_data    (bank_data),
      .reply_valid  (reply_valid[source]),
      .reply_slot   (reply_slot[source]),
      .reply_status (reply_status[source]),
      .reply_data   (reply_data[source])
    );

    reorder_buffer u_reorder (
      .clk            (core_clk),
      .rst            (core_rst),
      .alloc          (alloc[source]),
      .alloc_marker   (alloc_marker[source]),
      .alloc_slot     (alloc_slot[source]),
      .full           (slot_full[source]),
      .empty          (buffer_empty[source]),
      .marker_pending (marker_pending[source]),
      .hold_marker    (lane_reset[source]),
      .reply_valid    (reply_valid[source]),
      .reply_slot     (reply_slot[source]),
      .reply_status   (reply_status[source]),
      .reply_data     (reply_data[source]),
      .release_enable (release_enable[source]),
      .read_pending   (read_pending[source]),
      .out_valid      (out_valid[source]),
      .out_slot       (out_slot[source]),
      .out_status     (out_status[source]),
      .out_data       (out_data[source]),
      .scan_en        (scan_en)
    );
  end

  // allocation and banks
  bank_allocator u_allocator (
    .clk     (core_clk),
    .rst     (core_rst),
    .request (queue_request),
    .grant   (grant)
  );

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
    logic [SOURCE_COUNT-1:0] bank_grant;
    bank_request_t           bank_head [SOURCE_COUNT];

    for (genvar source = 0; source < SOURCE_COUNT; source++) begin : g_source
      assign bank_grant[source] = grant[source][bank];
      assign bank_head[source]  = queue_head[source][bank];
    end

    bank u_bank (
      .clk       (core_clk),
      .grant     (bank_grant),
      .head      (bank_head),
      .read_data (bank_data[bank])
    );
  end

  // idle
  always_comb begin
    idle = !local_busy;
    for (int source = 0; source < SOURCE_COUNT; source++)
      idle &= buffer_empty[source] && !busy[source];
  end

  // scan chains are stitched after synthesis
  logic [9:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

endmodule
