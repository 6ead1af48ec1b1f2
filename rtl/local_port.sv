module local_port
  import dmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  local_enable,

  // port
  input  logic                  lp_req_valid,
  output logic                  lp_req_ready,
  input  logic [107:0]          lp_req_data,
  output logic                  lp_rsp_valid,
  input  logic                  lp_rsp_ready,
  output logic [71:0]           lp_rsp_data,

  // to the front end
  output logic                  request_valid,
  input  logic                  request_ready,
  output logic [107:0]          request_data,

  // from the reorder buffer
  input  logic                  reply_valid,
  input  logic [SLOT_WIDTH-1:0] reply_slot,
  input  logic [3:0]            reply_status,
  input  logic [DATA_WIDTH-1:0] reply_data,
  input  logic                  read_pending,
  output logic                  release_enable,

  output logic                  busy
);

  // request register and skid
  logic         ready_reg;
  logic [1:0]   request_count;
  logic [1:0]   request_count_next;
  logic [107:0] request_skid;
  logic         accept;
  logic         request_pop;

  assign accept        = lp_req_valid && lp_req_ready;
  assign request_pop   = request_valid && request_ready;
  assign request_valid = request_count != 2'd0;
  assign request_count_next = request_count + 2'(accept) - 2'(request_pop);

  always_ff @(posedge clk) begin
    if (rst) request_count <= '0;
    else     request_count <= request_count_next;
  end

  always_ff @(posedge clk) begin
    if (accept && (request_count == 2'd0 || (request_count == 2'd1 && request_pop)))
      request_data <= lp_req_data;
    else if (request_pop)
      request_data <= request_skid;
    if (accept) request_skid <= lp_req_data;
  end

  // outstanding requests, counted until their reply is taken
  logic [6:0] outstanding;
  logic [6:0] outstanding_next;
  logic       reply_taken;

  assign reply_taken      = lp_rsp_valid && lp_rsp_ready;
  assign outstanding_next = outstanding + 7'(accept) - 7'(reply_taken);

  always_ff @(posedge clk) begin
    if (rst) outstanding <= '0;
    else     outstanding <= outstanding_next;
  end

  always_ff @(posedge clk) begin
    if (rst) ready_reg <= 1'b0;
    else     ready_reg <= request_count_next != 2'd2 && outstanding_next != 7'(SLOT_COUNT);
  end

  // the enable register gates the ready flop directly, so that a CONTROL write that clears
  // LOCAL_EN stops acceptance at the edge that performs it.
  assign lp_req_ready = ready_reg && local_enable;

  // reply register and two skid entries
  // the reorder buffer releases only with room for its read in flight as well, so that no
  // release depends on lp_rsp_ready in the same cycle.
  localparam int REPLY_DEPTH = 3;

  logic [71:0] reply_entry [REPLY_DEPTH];
  logic [1:0]  reply_count;
  logic [71:0] reply_word;
  logic [1:0]  fill_index;
  logic [1:0]  reply_count_next;

  assign reply_word = {reply_slot, local_status(reply_status), reply_data};
  assign fill_index = reply_count - 2'(reply_taken);

  assign reply_count_next = reply_count + 2'(reply_valid) - 2'(reply_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_count  <= '0;
      lp_rsp_valid <= 1'b0;
    end else begin
      reply_count  <= reply_count_next;
      lp_rsp_valid <= reply_count_next != 2'd0;
    end
  end

  // reply entries
  // the last entry loads only on a fill and is clocked only then. The first
  // two stay on the free clock, because they shift on nearly every cycle under
  // load and entry 0 is the port register of lp_rsp_data, which must stay
  // beside the mean clock arrival
  for (genvar index = 0; index < REPLY_DEPTH; index++) begin : g_reply_entry
    logic        fill;
    logic [71:0] value;

    assign fill = reply_valid && fill_index == 2'(index);

    if (index < REPLY_DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (fill)             value <= reply_word;
        else if (reply_taken) value <= reply_entry[index + 1];
      end
    end else begin : g_last
      logic entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (fill),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= reply_word;
      end
    end

    assign reply_entry[index] = value;
  end

  assign lp_rsp_data    = reply_entry[0];
  assign release_enable = 3'(reply_count) + 3'(read_pending) <= 3'd2;

  assign busy = request_count != 2'd0 || reply_count > 2'd1;

endmodule
