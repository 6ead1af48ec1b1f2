module bank
  import dmu_pkg::*;
(
  input  logic                    clk,
  input  logic [SOURCE_COUNT-1:0] grant,
  input  bank_request_t           head [SOURCE_COUNT],
  output logic [DATA_WIDTH-1:0]   read_data
);

  logic                  enable;
  logic                  write;
  logic [ROW_WIDTH-1:0]  row;
  logic [DATA_WIDTH-1:0] write_data;

  // granted head to the macro pins
  always_comb begin
    enable     = 1'b0;
    write      = 1'b0;
    row        = '0;
    write_data = '0;
    for (int source = 0; source < SOURCE_COUNT; source++) begin
      if (grant[source]) begin
        enable     |= is_access(head[source].status);
        write      |= head[source].status == STATUS_WRITE_ACK;
        row        |= head[source].row;
        write_data |= head[source].data;
      end
    end
  end

  sram_bank u_bank (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .row        (row),
    .write_data (write_data),
    .read_data  (read_data)
  );

endmodule
