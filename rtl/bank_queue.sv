module bank_queue
  import dmu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          push,
  input  bank_request_t push_request,
  input  logic          pop,

  output logic          full,
  output logic          request_next,
  output bank_request_t head
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  // one-hot pointers
  logic [QUEUE_DEPTH-1:0] write_select;
  logic [QUEUE_DEPTH-1:0] read_select;
  logic [COUNT_WIDTH-1:0] count;
  logic                   not_empty;
  logic                   single;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= QUEUE_DEPTH'(1);
      read_select  <= QUEUE_DEPTH'(1);
      count        <= '0;
      full         <= 1'b0;
      not_empty    <= 1'b0;
      single       <= 1'b0;
    end else begin
      if (push) write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
      if (pop)  read_select  <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      if (push && !pop) begin
        count     <= count + 1'b1;
        full      <= count == COUNT_WIDTH'(QUEUE_DEPTH - 1);
        not_empty <= 1'b1;
        single    <= count == '0;
      end else if (pop && !push) begin
        count     <= count - 1'b1;
        full      <= 1'b0;
        not_empty <= !single;
        single    <= count == COUNT_WIDTH'(2);
      end
    end
  end

  // occupancy in the next cycle, for the allocator
  assign request_next = push || (not_empty && !(pop && single));

  // payload, each entry clocked only when it is written
  bank_request_t entry [QUEUE_DEPTH];

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic          entry_clk;
    bank_request_t value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_select[index]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_request;
    end

    assign entry[index] = value;
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < QUEUE_DEPTH; index++)
      if (read_select[index]) head |= entry[index];
  end

endmodule
