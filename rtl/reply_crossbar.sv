module reply_crossbar
  import dmu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  input  logic [BANK_COUNT-1:0] grant,
  input  bank_request_t         head [BANK_COUNT],
  input  logic [DATA_WIDTH-1:0] read_data [BANK_COUNT],

  output logic                  reply_valid,
  output logic [SLOT_WIDTH-1:0] reply_slot,
  output logic [3:0]            reply_status,
  output logic [DATA_WIDTH-1:0] reply_data
);

  // granted request, while the bank is accessed
  logic                  access_valid;
  logic [BANK_COUNT-1:0] access_bank;
  logic [SLOT_WIDTH-1:0] access_slot;
  logic [3:0]            access_status;
  logic [SLOT_WIDTH-1:0] granted_slot;
  logic [3:0]            granted_status;

  always_comb begin
    granted_slot   = '0;
    granted_status = '0;
    for (int bank = 0; bank < BANK_COUNT; bank++) begin
      if (grant[bank]) begin
        granted_slot   |= head[bank].slot;
        granted_status |= head[bank].status;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) access_valid <= 1'b0;
    else     access_valid <= grant != '0;
  end

  always_ff @(posedge clk) begin
    if (grant != '0) begin
      access_bank   <= grant;
      access_slot   <= granted_slot;
      access_status <= granted_status;
    end
  end

  // crossbar register
  logic [DATA_WIDTH-1:0] selected_data;

  always_comb begin
    selected_data = '0;
    for (int bank = 0; bank < BANK_COUNT; bank++)
      if (access_bank[bank]) selected_data |= read_data[bank];
  end

  always_ff @(posedge clk) begin
    if (rst) reply_valid <= 1'b0;
    else     reply_valid <= access_valid;
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      reply_slot   <= access_slot;
      reply_status <= access_status;
    end
    if (access_valid && access_status == STATUS_READ_DATA) reply_data <= selected_data;
  end

endmodule
