module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  // plain flops without a reset pin, so that both can sit on a scan chain
  logic [1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n_async};
  end

  assign rst = !stage[1];

endmodule
