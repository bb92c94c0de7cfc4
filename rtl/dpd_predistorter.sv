// Memory-polynomial predistorter: table index, per-tap gain lookup and multiply, sum and DAC registers.
module dpd_predistorter #(
  parameter int MEM_TAPS = 3
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                realignment,     // in the cycle after a realigning strobe's edge R

  // RELEASED SAMPLES
  input  logic                pd_in_valid,
  input  logic [11:0]         pd_in_i,
  input  logic [11:0]         pd_in_q,
  input  logic                pd_in_boundary,
  input  logic                pd_in_restart,
  input  logic                pd_in_set,

  // GAIN TABLE WRITE
  input  logic [MEM_TAPS-1:0] gain_write_enable,
  input  logic [6:0]          gain_write_address,
  input  logic                gain_write_set,
  input  logic [13:0]         gain_write_real,
  input  logic [13:0]         gain_write_imag,

  // DAC
  output logic                dac_valid,
  output logic [11:0]         dac_i,
  output logic [11:0]         dac_q
);

  // REALIGNMENT
  // Outputs that the DAC would sample at edge R + 3 or later are dropped, those at R + 1 and R + 2 leave.
  // The output buffer clears the samples behind this pipeline.
  logic discard;

  always_ff @(posedge clk) begin
    if (reset) begin
      discard <= 1'b0;
    end else begin
      discard <= realignment;
    end
  end

  // BLOCK SET
  // The boundary's set applies to the sample that arrives with it and to every later one.
  logic block_set;
  logic sample_set;
  logic sample_restart;

  assign sample_set = pd_in_boundary ? pd_in_set : block_set;
  assign sample_restart = pd_in_boundary && pd_in_restart;

  always_ff @(posedge clk) begin
    if (reset) begin
      block_set <= 1'b0;
    end else if (pd_in_boundary) begin
      block_set <= pd_in_set;
    end
  end

  // STAGE 1: SQUARE PARTIAL PRODUCTS
  // x = 64 u + l with u = x[11:6] signed and l = x[5:0] unsigned, so x^2 = 4096 u^2 + 128 u l + l^2.
  logic signed [5:0]  upper_i;
  logic signed [5:0]  upper_q;
  logic signed [6:0]  lower_i;
  logic signed [6:0]  lower_q;
  logic               valid_1;
  logic               restart_1;
  logic               set_1;
  logic signed [11:0] sample_i_1;
  logic signed [11:0] sample_q_1;
  logic [10:0]        upper_square_i;
  logic [10:0]        upper_square_q;
  logic signed [11:0] cross_i;
  logic signed [11:0] cross_q;
  logic [11:0]        lower_square_i;
  logic [11:0]        lower_square_q;

  assign upper_i = pd_in_i[11:6];
  assign upper_q = pd_in_q[11:6];
  assign lower_i = {1'b0, pd_in_i[5:0]};
  assign lower_q = {1'b0, pd_in_q[5:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= pd_in_valid && !discard;
    end
  end

  always_ff @(posedge clk) begin
    restart_1 <= sample_restart;
    set_1 <= sample_set;
    sample_i_1 <= pd_in_i;
    sample_q_1 <= pd_in_q;
    upper_square_i <= 11'(upper_i * upper_i);
    upper_square_q <= 11'(upper_q * upper_q);
    cross_i <= 12'(upper_i * lower_i);
    cross_q <= 12'(upper_q * lower_q);
    lower_square_i <= 12'(pd_in_i[5:0] * pd_in_i[5:0]);
    lower_square_q <= 12'(pd_in_q[5:0] * pd_in_q[5:0]);
  end

  // STAGE 2: SQUARES
  logic               valid_2;
  logic               restart_2;
  logic               set_2;
  logic signed [11:0] sample_i_2;
  logic signed [11:0] sample_q_2;
  logic [22:0]        square_i;
  logic [22:0]        square_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1 && !discard;
    end
  end

  always_ff @(posedge clk) begin
    restart_2 <= restart_1;
    set_2 <= set_1;
    sample_i_2 <= sample_i_1;
    sample_q_2 <= sample_q_1;
    square_i <= {upper_square_i, 12'd0} + {{4{cross_i[11]}}, cross_i, 7'd0} + {11'd0, lower_square_i};
    square_q <= {upper_square_q, 12'd0} + {{4{cross_q[11]}}, cross_q, 7'd0} + {11'd0, lower_square_q};
  end

  // STAGE 3: MAGNITUDE SQUARED
  // Only bits 23:15 are kept, the index and its overflow.
  logic               valid_3;
  logic               restart_3;
  logic               set_3;
  logic signed [11:0] sample_i_3;
  logic signed [11:0] sample_q_3;
  logic [23:15]       power;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2 && !discard;
    end
  end

  always_ff @(posedge clk) begin
    restart_3 <= restart_2;
    set_3 <= set_2;
    sample_i_3 <= sample_i_2;
    sample_q_3 <= sample_q_2;
    power <= 9'(({1'b0, square_i} + {1'b0, square_q}) >> 15);
  end

  // STAGE 4: TABLE INDEX AND SAMPLE DELAY LINE
  // Entry 0 is the current sample and entry m the m-th valid sample before it. Entries are the gain RAM
  // address registers. A restart empties the history before the sample that carries it uses it.
  logic [6:0]          index_3;
  logic                current_valid;
  logic                current_set;
  logic [MEM_TAPS-1:1] history_valid;
  logic signed [11:0]  line_i [MEM_TAPS];
  logic signed [11:0]  line_q [MEM_TAPS];
  logic [6:0]          line_index [MEM_TAPS];

  assign index_3 = (power[23:22] != 2'd0) ? 7'd127 : power[21:15];

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= valid_3 && !discard;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || restart_3) begin
      history_valid <= '0;
    end else if (current_valid) begin
      history_valid[1] <= 1'b1;
      for (int m = 2; m < MEM_TAPS; m++) begin
        history_valid[m] <= history_valid[m-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    current_set <= set_3;
    line_i[0] <= sample_i_3;
    line_q[0] <= sample_q_3;
    line_index[0] <= index_3;
    for (int m = 1; m < MEM_TAPS; m++) begin
      if (current_valid) begin
        line_i[m] <= line_i[m-1];
        line_q[m] <= line_q[m-1];
      end
    end
  end

  // The delayed indexes are reset so that a tap without history reads a defined entry, whose gain is then
  // multiplied by the zero sample
  always_ff @(posedge clk) begin
    for (int m = 1; m < MEM_TAPS; m++) begin
      if (reset) begin
        line_index[m] <= '0;
      end else if (current_valid) begin
        line_index[m] <= line_index[m-1];
      end
    end
  end

  // STAGES 5 TO 8: TAPS
  logic signed [26:0] product_i [MEM_TAPS];
  logic signed [26:0] product_q [MEM_TAPS];

  for (genvar m = 0; m < MEM_TAPS; m++) begin : g_tap
    logic signed [11:0] tap_i;
    logic signed [11:0] tap_q;

    // An empty history entry contributes zero
    if (m == 0) begin : g_current
      assign tap_i = line_i[0];
      assign tap_q = line_q[0];
    end else begin : g_history
      assign tap_i = history_valid[m] ? line_i[m] : 12'sd0;
      assign tap_q = history_valid[m] ? line_q[m] : 12'sd0;
    end

    dpd_pd_tap u_tap (
      .clk                (clk),
      .lookup_enable      (current_valid),
      .lookup_index       (line_index[m]),
      .sample_i           (tap_i),
      .sample_q           (tap_q),
      .sample_set         (current_set),
      .gain_write_enable  (gain_write_enable[m]),
      .gain_write_address (gain_write_address),
      .gain_write_set     (gain_write_set),
      .gain_write_real    (gain_write_real),
      .gain_write_imag    (gain_write_imag),
      .product_i          (product_i[m]),
      .product_q          (product_q[m])
    );
  end

  // Valid flags alongside the taps
  logic [8:5] valid_tap;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_tap <= '0;
    end else begin
      valid_tap[5] <= current_valid && !discard;
      valid_tap[6] <= valid_tap[5] && !discard;
      valid_tap[7] <= valid_tap[6] && !discard;
      valid_tap[8] <= valid_tap[7] && !discard;
    end
  end

  // STAGE 9: SUM OF TAPS
  logic               valid_9;
  logic signed [28:0] tap_sum_i;
  logic signed [28:0] tap_sum_q;
  logic signed [28:0] sum_i;
  logic signed [28:0] sum_q;

  always_comb begin
    tap_sum_i = 29'sd0;
    tap_sum_q = 29'sd0;
    for (int m = 0; m < MEM_TAPS; m++) begin
      tap_sum_i = tap_sum_i + 29'(product_i[m]);
      tap_sum_q = tap_sum_q + 29'(product_q[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_9 <= 1'b0;
    end else begin
      valid_9 <= valid_tap[8] && !discard;
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= tap_sum_i;
    sum_q <= tap_sum_q;
  end

  // STAGE 10: ROUND
  // Adding 2047 plus one for a non-negative sum rounds to nearest with ties away from zero.
  logic               valid_10;
  logic signed [16:0] rounded_i;
  logic signed [16:0] rounded_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_10 <= 1'b0;
    end else begin
      valid_10 <= valid_9 && !discard;
    end
  end

  always_ff @(posedge clk) begin
    rounded_i <= 17'((sum_i + 29'sd2047 + {28'd0, !sum_i[28]}) >>> 12);
    rounded_q <= 17'((sum_q + 29'sd2047 + {28'd0, !sum_q[28]}) >>> 12);
  end

  // STAGE 11: SATURATE
  // This register feeds the DAC registers at the south edge with no logic in between.
  logic        valid_11;
  logic [11:0] output_i;
  logic [11:0] output_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_11 <= 1'b0;
    end else begin
      valid_11 <= valid_10 && !discard;
    end
  end

  always_ff @(posedge clk) begin
    if (rounded_i > 17'sd2047) begin
      output_i <= 12'h7FF;
    end else if (rounded_i < -17'sd2048) begin
      output_i <= 12'h800;
    end else begin
      output_i <= rounded_i[11:0];
    end
    if (rounded_q > 17'sd2047) begin
      output_q <= 12'h7FF;
    end else if (rounded_q < -17'sd2048) begin
      output_q <= 12'h800;
    end else begin
      output_q <= rounded_q[11:0];
    end
  end

  // STAGE 12: DAC REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      dac_valid <= 1'b0;
    end else begin
      dac_valid <= valid_11 && !discard;
    end
  end

  always_ff @(posedge clk) begin
    dac_i <= output_i;
    dac_q <= output_q;
  end

endmodule
