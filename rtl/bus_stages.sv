module bus_stages (
  input  logic         core_clk,
  input  logic [255:0] bus_in,
  output logic [255:0] bus_out
);

  // no reset, because the bus must keep flowing through every reset of the unit
  logic [255:0] stage1;
  logic [255:0] stage2;

  always_ff @(posedge core_clk) begin
    stage1 <= bus_in;
    stage2 <= stage1;
  end

  assign bus_out = stage2;

endmodule
