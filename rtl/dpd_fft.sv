// Serial commutator 32-point transform, forward or inverse, one skewed complex sample per cycle.
module dpd_fft #(
  parameter int INVERSE = 0
) (
  input  logic        clk,
  input  logic [13:0] in_real,    // real part of item in_index
  input  logic [13:0] in_imag,    // imaginary part of item in_index - 1
  input  logic [4:0]  in_index,
  output logic [13:0] out_real,
  output logic [13:0] out_imag,
  output logic [4:0]  out_index
);

  // Item t of a frame enters with in_index = t and leaves 42 cycles later with out_index = t:
  // processing elements 4 + 4 + 4 + 2 + 2, exchanges 7 + 3 + 1 + 15 (forward) or 15 + 1 + 3 + 7 (inverse).

  logic [13:0] stage_real  [6];
  logic [13:0] stage_imag  [6];
  logic [4:0]  stage_index [6];

  assign stage_real[0] = in_real;
  assign stage_imag[0] = in_imag;
  assign stage_index[0] = in_index;

  for (genvar s = 1; s <= 5; s++) begin : g_stage
    dpd_fft_stage #(
      .STAGE   (s),
      .INVERSE (INVERSE)
    ) u_stage (
      .clk       (clk),
      .in_real   (stage_real[s-1]),
      .in_imag   (stage_imag[s-1]),
      .in_index  (stage_index[s-1]),
      .out_real  (stage_real[s]),
      .out_imag  (stage_imag[s]),
      .out_index (stage_index[s])
    );
  end

  assign out_real = stage_real[5];
  assign out_imag = stage_imag[5];
  assign out_index = stage_index[5];

endmodule
