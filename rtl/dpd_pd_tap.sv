// One memory tap of the predistorter: gain table lookup and complex multiply.
module dpd_pd_tap (
  input  logic               clk,

  // STAGE 4 (address registers and tap sample)
  input  logic               lookup_enable,
  input  logic [6:0]         lookup_index,
  input  logic signed [11:0] sample_i,
  input  logic signed [11:0] sample_q,
  input  logic               sample_set,

  // GAIN TABLE WRITE
  input  logic               gain_write_enable,
  input  logic [6:0]         gain_write_address,
  input  logic               gain_write_set,
  input  logic [13:0]        gain_write_real,
  input  logic [13:0]        gain_write_imag,

  // STAGE 8
  output logic signed [26:0] product_i,
  output logic signed [26:0] product_q
);

  // GAIN TABLE
  // Word e holds entry e of set 0 in bits 31:0 and of set 1 in bits 63:32. A write masks the other half.
  logic [31:0] write_half;
  logic [63:0] write_word;
  logic [63:0] write_mask;
  logic [63:0] read_word;

  assign write_half = {2'b00, gain_write_imag, 2'b00, gain_write_real};
  assign write_word = {write_half, write_half};
  assign write_mask = gain_write_set ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  dpd_ram_2p128x64 u_gain_ram (
    .clk           (clk),
    .read_enable   (lookup_enable),
    .read_address  (lookup_index),
    .read_data     (read_word),
    .write_enable  (gain_write_enable),
    .write_address (gain_write_address),
    .write_data    (write_word),
    .write_mask    (write_mask)
  );

  // STAGE 5: RAM READ
  logic signed [11:0] sample_i_5;
  logic signed [11:0] sample_q_5;
  logic               sample_set_5;

  always_ff @(posedge clk) begin
    sample_i_5 <= sample_i;
    sample_q_5 <= sample_q;
    sample_set_5 <= sample_set;
  end

  // STAGE 6: GAIN OF THE OUTPUT'S SET
  logic signed [11:0] sample_i_6;
  logic signed [11:0] sample_q_6;
  logic signed [13:0] gain_real;
  logic signed [13:0] gain_imag;

  always_ff @(posedge clk) begin
    sample_i_6 <= sample_i_5;
    sample_q_6 <= sample_q_5;
    gain_real <= sample_set_5 ? read_word[45:32] : read_word[13:0];
    gain_imag <= sample_set_5 ? read_word[61:48] : read_word[29:16];
  end

  // STAGE 7: PARTIAL PRODUCTS
  // The gains are split at bit 7 into a signed upper and an unsigned lower part, so that each of the eight
  // products is 12 x 8 bits and fits a cycle with its own adder.
  logic signed [6:0]  real_upper;
  logic signed [6:0]  imag_upper;
  logic signed [7:0]  real_lower;
  logic signed [7:0]  imag_lower;
  logic signed [18:0] i_real_upper;
  logic signed [18:0] q_imag_upper;
  logic signed [18:0] i_real_lower;
  logic signed [18:0] q_imag_lower;
  logic signed [18:0] i_imag_upper;
  logic signed [18:0] q_real_upper;
  logic signed [18:0] i_imag_lower;
  logic signed [18:0] q_real_lower;

  assign real_upper = gain_real[13:7];
  assign imag_upper = gain_imag[13:7];
  assign real_lower = {1'b0, gain_real[6:0]};
  assign imag_lower = {1'b0, gain_imag[6:0]};

  always_ff @(posedge clk) begin
    i_real_upper <= 19'(sample_i_6 * real_upper);
    q_imag_upper <= 19'(sample_q_6 * imag_upper);
    i_real_lower <= 19'(sample_i_6 * real_lower);
    q_imag_lower <= 19'(sample_q_6 * imag_lower);
    i_imag_upper <= 19'(sample_i_6 * imag_upper);
    q_real_upper <= 19'(sample_q_6 * real_upper);
    i_imag_lower <= 19'(sample_i_6 * imag_lower);
    q_real_lower <= 19'(sample_q_6 * real_lower);
  end

  // STAGE 8: TAP PRODUCT
  always_ff @(posedge clk) begin
    product_i <= ((27'(i_real_upper) - 27'(q_imag_upper)) <<< 7) + 27'(i_real_lower) - 27'(q_imag_lower);
    product_q <= ((27'(i_imag_upper) + 27'(q_real_upper)) <<< 7) + 27'(i_imag_lower) + 27'(q_real_lower);
  end

endmodule
