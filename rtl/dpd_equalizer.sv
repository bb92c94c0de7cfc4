// Equalizer: per-bin complex multiply by the coefficients of the block's set, in transform output order.
module dpd_equalizer (
  input  logic        clk,
  input  logic [13:0] in_real,             // real part of item in_index
  input  logic [13:0] in_imag,             // imaginary part of item in_index - 1
  input  logic [4:0]  in_index,
  input  logic        equalizer_set,       // set of the block whose bins enter next
  input  logic        equalizer_used = 1'b1, // that block carries samples (left open: every block)
  input  logic        coef_write_enable,
  input  logic [5:0]  coef_write_address,  // {set, bin}
  input  logic [13:0] coef_write_real,
  input  logic [13:0] coef_write_imag,
  output logic [13:0] out_real,
  output logic [13:0] out_imag,
  output logic [4:0]  out_index
);

  // Item t enters with in_index = t and leaves three cycles later: coefficient digits and the real
  // part wait for the imaginary part, then carry-save products, then add, round and saturate.

  // Radix-4 Booth digits {negative, two, one} of a 14-bit coefficient, digit k in bits 3k+2:3k
  function automatic logic [20:0] booth_encode(input logic [13:0] coefficient);
    logic [20:0] digits;
    logic low;
    for (int k = 0; k < 7; k++) begin
      low = (k == 0) ? 1'b0 : coefficient[2*k-1];
      digits[3*k+2] = coefficient[2*k+1] & ~(coefficient[2*k] & low);
      digits[3*k+1] = (coefficient[2*k+1] & ~coefficient[2*k] & ~low) | (~coefficient[2*k+1] & coefficient[2*k] & low);
      digits[3*k] = coefficient[2*k] ^ low;
    end
    return digits;
  endfunction

  // Digits of the negated coefficient
  function automatic logic [20:0] booth_negate(input logic [20:0] digits);
    logic [20:0] negated;
    negated = digits;
    for (int k = 0; k < 7; k++) begin
      negated[3*k+2] = ~digits[3*k+2] & (digits[3*k+1] | digits[3*k]);
    end
    return negated;
  endfunction

  // Row digit * operand, sign bit inverted; ROW_CONSTANT and the digit signs complete the sum
  function automatic logic [14:0] booth_row(input logic [13:0] operand, input logic [2:0] digit);
    logic [14:0] magnitude;
    logic [14:0] row;
    magnitude = digit[1] ? {operand, 1'b0} : digit[0] ? {operand[13], operand} : 15'd0;
    row = magnitude ^ {15{digit[2]}};
    return {~row[14], row[13:0]};
  endfunction

  localparam logic [29:0] ROW_CONSTANT = 30'(-(2 ** 15 + 2 ** 17 + 2 ** 19 + 2 ** 21 + 2 ** 23 + 2 ** 25 + 2 ** 27));

  function automatic logic [12:0] sign_bits(input logic [20:0] digits);
    logic [12:0] bits;
    bits = '0;
    for (int k = 0; k < 7; k++) begin
      bits[2*k] = digits[3*k+2];
    end
    return bits;
  endfunction

  // Carry-save adders: {carry, sum}
  function automatic logic [59:0] add3(input logic [29:0] x, input logic [29:0] y, input logic [29:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  function automatic logic [59:0] add4(input logic [29:0] w, input logic [29:0] x, input logic [29:0] y,
                                       input logic [29:0] z);
    logic [59:0] first;
    first = add3(w, x, y);
    return add3(first[29:0], first[59:30], z);
  endfunction

  // Sum of two products of digits and operands, in carry-save form
  function automatic logic [59:0] product_sum(input logic [13:0] operand_a, input logic [20:0] digits_a,
                                              input logic [13:0] operand_b, input logic [20:0] digits_b);
    logic [29:0] rows [16];
    logic [59:0] level_one [4];
    logic [59:0] level_two [2];
    for (int k = 0; k < 7; k++) begin
      rows[k] = 30'(booth_row(operand_a, digits_a[3*k +: 3])) << (2 * k);
      rows[7+k] = 30'(booth_row(operand_b, digits_b[3*k +: 3])) << (2 * k);
    end
    rows[14] = ROW_CONSTANT | 30'(sign_bits(digits_a));
    rows[15] = 30'(sign_bits(digits_b));
    for (int g = 0; g < 4; g++) begin
      level_one[g] = add4(rows[4*g], rows[4*g+1], rows[4*g+2], rows[4*g+3]);
    end
    for (int g = 0; g < 2; g++) begin
      level_two[g] = add4(level_one[2*g][29:0], level_one[2*g][59:30], level_one[2*g+1][29:0],
                          level_one[2*g+1][59:30]);
    end
    return add4(level_two[0][29:0], level_two[0][59:30], level_two[1][29:0], level_two[1][59:30]);
  endfunction

  // Add, round by 12 to nearest with ties away from zero, saturate to 14 bits
  function automatic logic [13:0] round_product(input logic [59:0] carry_save);
    logic [29:0] product;
    logic round_up;
    logic [17:0] rounded;
    logic overflow;
    product = carry_save[29:0] + carry_save[59:30];
    round_up = product[11] & (~product[29] | (|product[10:0]));
    rounded = product[29:12] + 18'(round_up);
    overflow = (rounded[17:13] != '0) && (rounded[17:13] != '1);
    return overflow ? {rounded[17], {13{~rounded[17]}}} : rounded[13:0];
  endfunction

  // COEFFICIENT READ
  // The read for item t is issued two cycles ahead; the set is taken at the block's first bin. A block
  // without samples reads nothing, since no output of its frame is ever released.
  // Bin order of the forward output: k = 16 t0 + 8 t4 + 4 t1 + 2 t2 + t3.
  logic [4:0] lead_index;
  logic [4:0] lead_bin;
  logic frame_set;
  logic lead_set;
  logic frame_used;
  logic lead_used;
  logic [5:0] coef_read_address;
  logic [63:0] coef_read_data;

  assign lead_index = in_index + 5'd2;
  assign lead_bin = {lead_index[0], lead_index[4], lead_index[1], lead_index[2], lead_index[3]};
  assign lead_set = (lead_index == 5'd0) ? equalizer_set : frame_set;
  assign lead_used = (lead_index == 5'd0) ? equalizer_used : frame_used;

  always_ff @(posedge clk) begin
    frame_set <= lead_set;
    frame_used <= lead_used;
    coef_read_address <= {lead_set, lead_bin};
  end

  dpd_ram_2p64x64 u_ram (
    .clk           (clk),
    .read_enable   (frame_used),
    .read_address  (coef_read_address),
    .read_data     (coef_read_data),
    .write_enable  (coef_write_enable),
    .write_address (coef_write_address),
    .write_data    ({34'd0, coef_write_imag, 2'd0, coef_write_real}),
    .write_mask    ({34'd0, 14'h3FFF, 2'd0, 14'h3FFF})
  );

  // PRODUCTS
  logic [20:0] digits_real;
  logic [20:0] digits_imag;
  logic [13:0] real_delay;
  logic [59:0] product_real;
  logic [59:0] product_imag;
  logic [13:0] imag_result;

  always_ff @(posedge clk) begin
    digits_real <= booth_encode(coef_read_data[13:0]);
    digits_imag <= booth_encode(coef_read_data[29:16]);
    real_delay <= in_real;
  end

  // Y = X * C: real part XR CR - XI CI, imaginary part XR CI + XI CR
  always_ff @(posedge clk) begin
    product_real <= product_sum(real_delay, digits_real, in_imag, booth_negate(digits_imag));
    product_imag <= product_sum(real_delay, digits_imag, in_imag, digits_real);
  end

  always_ff @(posedge clk) begin
    out_real <= round_product(product_real);
    imag_result <= round_product(product_imag);
    out_imag <= imag_result;
    out_index <= in_index - 5'd2;
  end

endmodule
