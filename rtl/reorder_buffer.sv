module reorder_buffer
  import dmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // slot allocation
  input  logic                  alloc,
  input  logic                  alloc_marker,
  output logic [SLOT_WIDTH-1:0] alloc_slot,
  output logic                  full,
  output logic                  empty,
  output logic                  marker_pending,
  input  logic                  hold_marker,

  // replies from the crossbar register
  input  logic                  reply_valid,
  input  logic [SLOT_WIDTH-1:0] reply_slot,
  input  logic [3:0]            reply_status,
  input  logic [DATA_WIDTH-1:0] reply_data,

  // in-order release
  input  logic                  release_enable,
  output logic                  read_pending,
  output logic                  out_valid,
  output logic [SLOT_WIDTH-1:0] out_slot,
  output logic [3:0]            out_status,
  output logic [DATA_WIDTH-1:0] out_data
);

  logic [SLOT_WIDTH:0]   head;
  logic [SLOT_COUNT-1:0] head_select;
  logic [SLOT_WIDTH:0]   tail;
  logic [SLOT_COUNT-1:0] valid;
  logic [3:0]            status [SLOT_COUNT];
  logic [SLOT_WIDTH-1:0] marker_slot;

  logic [SLOT_WIDTH-1:0] head_slot;
  logic [SLOT_WIDTH-1:0] tail_slot;
  assign head_slot = head[SLOT_WIDTH-1:0];
  assign tail_slot = tail[SLOT_WIDTH-1:0];

  assign alloc_slot = tail_slot;
  assign full       = (head[SLOT_WIDTH] != tail[SLOT_WIDTH]) && (head_slot == tail_slot);
  assign empty      = (head == tail) && !read_pending;

  // release loop
  logic head_valid;
  logic head_held;
  logic issue;
  logic bypass;

  // a one-hot copy of the head keeps the 64-way valid select out of the binary decode, because
  // the valid flag, the head step and the next read address close in one cycle.
  assign head_valid = (valid & head_select) != '0;
  assign head_held  = hold_marker && marker_pending && (marker_slot == head_slot);
  assign issue      = release_enable && head_valid && !head_held;

  // the head's reply goes straight to the output register when nothing older is still on its way
  // there, which saves the write and the synchronous read of the slot.
  assign bypass = release_enable && reply_valid && (reply_slot == head_slot) && !head_valid && !read_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      head        <= '0;
      head_select <= SLOT_COUNT'(1);
      tail        <= '0;
    end else begin
      if (issue || bypass) begin
        head        <= head + 1'b1;
        head_select <= {head_select[SLOT_COUNT-2:0], head_select[SLOT_COUNT-1]};
      end
      if (alloc || alloc_marker) tail <= tail + 1'b1;
    end
  end

  // slot flags
  logic [SLOT_COUNT-1:0] valid_next;

  always_comb begin
    valid_next = valid;
    if (issue) valid_next &= ~head_select;
    if (reply_valid && !bypass) valid_next[reply_slot] = 1'b1;
    if (alloc_marker) valid_next[tail_slot] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else     valid <= valid_next;
  end

  // status codes
  // a reply or a marker writes one slot, so each group of eight slots has its own clock gate
  localparam int GROUP_SIZE  = 8;
  localparam int GROUP_COUNT = SLOT_COUNT / GROUP_SIZE;
  localparam int GROUP_WIDTH = SLOT_WIDTH - $clog2(GROUP_SIZE);

  for (genvar group = 0; group < GROUP_COUNT; group++) begin : g_status
    logic       reply_here;
    logic       marker_here;
    logic       status_clk;

    assign reply_here  = reply_valid && reply_slot[SLOT_WIDTH-1 -: GROUP_WIDTH] == GROUP_WIDTH'(group);
    assign marker_here = alloc_marker && tail_slot[SLOT_WIDTH-1 -: GROUP_WIDTH] == GROUP_WIDTH'(group);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reply_here || marker_here),
      .test_enable (scan_en),
      .gated_clk   (status_clk)
    );

    for (genvar offset = 0; offset < GROUP_SIZE; offset++) begin : g_slot
      localparam int SLOT = group * GROUP_SIZE + offset;

      logic [3:0] value;

      always_ff @(posedge status_clk) begin
        if (reply_valid && reply_slot == SLOT_WIDTH'(SLOT)) value <= reply_status;
        if (alloc_marker && tail_slot == SLOT_WIDTH'(SLOT)) value <= STATUS_RESET_MARKER;
      end

      assign status[SLOT] = value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_pending <= 1'b0;
      marker_slot    <= '0;
    end else if (alloc_marker) begin
      marker_pending <= 1'b1;
      marker_slot    <= tail_slot;
    end else if (issue && marker_slot == head_slot) begin
      marker_pending <= 1'b0;
    end
  end

  // read data only, status replies keep their code in the flags
  logic [DATA_WIDTH-1:0] read_data;

  regfile_2clk u_slots (
    .write_clk     (clk),
    .write_enable  (reply_valid && reply_status == STATUS_READ_DATA),
    .write_address (reply_slot),
    .write_data    (reply_data),
    .read_clk      (clk),
    .read_enable   (issue),
    .read_address  (head_slot),
    .read_data     (read_data)
  );

  logic [SLOT_WIDTH-1:0] pending_slot;
  logic [3:0]            pending_status;

  always_ff @(posedge clk) begin
    if (rst) read_pending <= 1'b0;
    else     read_pending <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pending_slot   <= head_slot;
      pending_status <= status[head_slot];
    end
  end

  // output register inputs
  logic [DATA_WIDTH-1:0] payload;

  assign out_valid  = read_pending || bypass;
  assign out_slot   = read_pending ? pending_slot : reply_slot;
  assign out_status = read_pending ? pending_status : reply_status;
  assign payload    = read_pending ? read_data : reply_data;

  always_comb begin
    out_data = '0;
    if (out_valid) begin
      if (out_status == STATUS_READ_DATA) out_data = payload;
      else                                out_data[3:0] = out_status;
    end
  end

endmodule
