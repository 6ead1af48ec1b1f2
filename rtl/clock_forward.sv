module clock_forward (
  input  logic clk_in,
  output logic clk_out
);

  // the flow grows the forwarded branch from this buffer, so it must stay a single kit cell
  BUFx4_ASAP7_75t_L u_buffer (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
