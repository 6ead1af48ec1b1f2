module tx_lane (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        out_valid,
  input  logic        out_ctl,
  input  logic [63:0] out_data,
  input  logic        pause,

  output logic        tx_fclk,
  output logic        tx_valid,
  output logic        tx_ctl,
  output logic [63:0] tx_data,
  output logic        tx_pause,
  output logic        marker_sent
);

  localparam logic [3:0] RESET_MARKER = 4'hF;

  clock_forward u_clock_forward (
    .clk_in  (core_clk),
    .clk_out (tx_fclk)
  );

  // output flops
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tx_valid    <= 1'b0;
      tx_ctl      <= 1'b0;
      tx_data     <= '0;
      tx_pause    <= 1'b1;
      marker_sent <= 1'b0;
    end else begin
      tx_valid    <= out_valid;
      tx_ctl      <= out_valid && out_ctl;
      tx_data     <= out_valid ? out_data : '0;
      tx_pause    <= pause;
      marker_sent <= out_valid && out_ctl && out_data[3:0] == RESET_MARKER;
    end
  end

endmodule
