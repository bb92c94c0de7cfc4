// Integrated clock gate for one register-file clock pin.
module dpd_ram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The engine's ICGx1 would drive the 25 fF pin with a slew over the macro's limit
  ICGx5p33DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
