// One stage of the serial commutator transform: half butterfly, half rotator and the bit exchange after it.
module dpd_fft_stage #(
  parameter int STAGE   = 1,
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

  // The stream is skewed: the imaginary part of an item follows its real part by one cycle, so the half
  // butterfly takes the real parts of a pair in the cycle of its second item and the imaginary parts in
  // the next cycle, and the half rotator produces the real part of its result one cycle ahead of the
  // imaginary part.

  // STAGE CONSTANTS
  localparam bit SCALED = (STAGE <= (INVERSE != 0 ? 3 : 2));
  localparam int SHIFT = SCALED ? 14 : 13;
  localparam bit ROTATOR = (STAGE <= 3);
  localparam int PE_LATENCY = ROTATOR ? 4 : 2;
  localparam int EXCHANGE_BIT = (STAGE == 5) ? 0 :
                                (INVERSE != 0) ? ((STAGE == 1) ? 4 : STAGE - 1) :
                                ((STAGE == 4) ? 4 : 4 - STAGE);
  localparam int EXCHANGE_LENGTH = (EXCHANGE_BIT == 0) ? 0 : (1 << EXCHANGE_BIT) - 1;
  localparam int LATENCY = PE_LATENCY + EXCHANGE_LENGTH;

  // Twiddle phase of the pair that holds stream index t (t0 is the pair bit)
  function automatic logic [3:0] twiddle_phase(input logic [4:1] t);
    logic [3:0] phase;
    phase = 4'd0;
    if (INVERSE == 0) begin
      case (STAGE)
        1: phase = {t[3], t[2], t[1], t[4]};
        2: phase = {t[2], t[1], t[4], 1'b0};
        3: phase = {t[1], t[4], 2'b00};
        4: phase = {t[4], 3'b000};
        default: phase = 4'd0;
      endcase
    end else begin
      case (STAGE)
        1: phase = {t[4], t[1], t[2], t[3]};
        2: phase = {t[1], t[2], t[3], 1'b0};
        3: phase = {t[2], t[3], 2'b00};
        4: phase = {t[3], 3'b000};
        default: phase = 4'd0;
      endcase
    end
    return phase;
  endfunction

  // round(8192 cos(2 pi phase / 32)), phases 1 to 15
  function automatic logic signed [13:0] cosine(input logic [3:0] phase);
    logic signed [13:0] value;
    case (phase)
      4'd1:    value = 14'sd8035;
      4'd2:    value = 14'sd7568;
      4'd3:    value = 14'sd6811;
      4'd4:    value = 14'sd5793;
      4'd5:    value = 14'sd4551;
      4'd6:    value = 14'sd3135;
      4'd7:    value = 14'sd1598;
      4'd9:    value = -14'sd1598;
      4'd10:   value = -14'sd3135;
      4'd11:   value = -14'sd4551;
      4'd12:   value = -14'sd5793;
      4'd13:   value = -14'sd6811;
      4'd14:   value = -14'sd7568;
      4'd15:   value = -14'sd8035;
      default: value = 14'sd0;
    endcase
    return value;
  endfunction

  // round(8192 sin(2 pi phase / 32)), phases 1 to 15
  function automatic logic signed [13:0] sine(input logic [3:0] phase);
    logic signed [13:0] value;
    case (phase)
      4'd1, 4'd15: value = 14'sd1598;
      4'd2, 4'd14: value = 14'sd3135;
      4'd3, 4'd13: value = 14'sd4551;
      4'd4, 4'd12: value = 14'sd5793;
      4'd5, 4'd11: value = 14'sd6811;
      4'd6, 4'd10: value = 14'sd7568;
      4'd7, 4'd9:  value = 14'sd8035;
      default:     value = 14'sd0;
    endcase
    return value;
  endfunction

  // Sum, or trivially rotated difference, narrowed to 14 bits
  function automatic logic signed [13:0] narrow(input logic signed [14:0] value);
    logic signed [14:0] halved;
    logic signed [13:0] result;
    if (SCALED) begin
      halved = value >>> 1;
      halved = halved + $signed({14'd0, value[0] & ~value[14]});
      result = halved[13:0];
    end else if (value[14] != value[13]) begin
      result = {value[14], {13{~value[14]}}};
    end else begin
      result = value[13:0];
    end
    return result;
  endfunction

  // Radix-4 Booth digits {negative, two, one} of a 14-bit coefficient, digit k in bits 3k+2:3k
  localparam logic [2:0] BOOTH_PLUS_TWO = 3'b010;
  localparam logic [2:0] BOOTH_MINUS_TWO = 3'b110;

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

  // Row digit * operand, sign bit inverted; ROW_CONSTANT and the digit signs complete the sum
  function automatic logic [15:0] booth_row(input logic [14:0] operand, input logic [2:0] digit);
    logic [15:0] magnitude;
    logic [15:0] row;
    magnitude = digit[1] ? {operand, 1'b0} : digit[0] ? {operand[14], operand} : 16'd0;
    row = magnitude ^ {16{digit[2]}};
    return {~row[15], row[14:0]};
  endfunction

  localparam logic [29:0] ROW_CONSTANT = 30'(-(2 ** 16 + 2 ** 18 + 2 ** 20 + 2 ** 22 + 2 ** 24 + 2 ** 26 + 2 ** 28));

  // Signs of the seven digits at weights 4^k, the +1 that completes each negated row
  function automatic logic [12:0] sign_bits(input logic [20:0] digits);
    logic [12:0] bits;
    bits = '0;
    for (int k = 0; k < 7; k++) begin
      bits[2*k] = digits[3*k+2];
    end
    return bits;
  endfunction

  // Digits of both coefficients: real-part products when odd is set, imaginary-part products otherwise.
  // W(0) and W(8) pass, swap or negate a part with a single digit of +-2 at weight 4^6.
  function automatic logic [41:0] coefficient_digits(input logic odd, input logic [3:0] phase);
    logic [20:0] digits_a;
    logic [20:0] digits_b;
    digits_a = '0;
    digits_b = '0;
    if (!odd) begin
      if (phase == 4'd0) begin
        digits_a[20:18] = BOOTH_PLUS_TWO;
      end else if (phase == 4'd8) begin
        digits_b[20:18] = (INVERSE != 0) ? BOOTH_MINUS_TWO : BOOTH_PLUS_TWO;
      end else begin
        digits_a = booth_encode(cosine(phase));
        digits_b = booth_encode((INVERSE != 0) ? -sine(phase) : sine(phase));
      end
    end else begin
      if (phase == 4'd0) begin
        digits_b[20:18] = BOOTH_PLUS_TWO;
      end else if (phase == 4'd8) begin
        digits_a[20:18] = (INVERSE != 0) ? BOOTH_PLUS_TWO : BOOTH_MINUS_TWO;
      end else begin
        digits_a = booth_encode((INVERSE != 0) ? sine(phase) : -sine(phase));
        digits_b = booth_encode(cosine(phase));
      end
    end
    return {digits_a, digits_b};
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

  // HALF BUTTERFLY
  logic signed [13:0] hold_real;
  logic signed [13:0] hold_imag;
  logic signed [13:0] operand_top;
  logic signed [13:0] operand_bottom;
  logic signed [14:0] sum;
  logic signed [14:0] difference;

  always_ff @(posedge clk) begin
    if (!in_index[0]) begin
      hold_real <= in_real;
    end
    if (in_index[0]) begin
      hold_imag <= in_imag;
    end
  end

  // Real parts in the cycle of the pair's second item, imaginary parts in the cycle after
  assign operand_top = in_index[0] ? hold_real : hold_imag;
  assign operand_bottom = in_index[0] ? in_real : in_imag;
  assign sum = 15'(operand_top) + 15'(operand_bottom);
  assign difference = 15'(operand_top) - 15'(operand_bottom);

  // PROCESSING ELEMENT OUTPUT
  logic signed [13:0] pe_real;
  logic signed [13:0] pe_imag;
  logic [4:1] pair;

  // Pair index of the item that entered two cycles ago
  assign pair = in_index[4:1] - 4'd1;

  if (ROTATOR) begin : g_rotator
    logic signed [13:0] sum_part;
    logic signed [13:0] sum_delay;
    logic signed [14:0] difference_q;
    logic signed [14:0] rotate_real;
    logic signed [14:0] rotate_imag;
    logic [3:0] phase;
    logic [20:0] digits_a_next;
    logic [20:0] digits_b_next;
    logic [20:0] digits_a;
    logic [20:0] digits_b;
    logic signed [14:0] operand_a;
    logic signed [14:0] operand_b;
    logic [29:0] rows [16];
    logic [59:0] level_one [4];
    logic [59:0] level_two [2];
    logic [59:0] level_three;
    logic [29:0] partial_sum;
    logic [29:0] partial_carry;
    logic signed [29:0] rotated;
    logic round_up;
    logic signed [29-SHIFT:0] rotated_round;
    logic overflow;
    logic signed [13:0] rotated_part;

    // Butterfly results: real parts after the pair's second item, imaginary parts one cycle later
    always_ff @(posedge clk) begin
      sum_part <= narrow(sum);
      difference_q <= difference;
      sum_delay <= sum_part;
    end

    // Rotator operands: the real difference is held for both products, the imaginary one follows
    always_ff @(posedge clk) begin
      if (!in_index[0]) begin
        rotate_real <= difference_q;
      end
      if (in_index[0]) begin
        rotate_imag <= difference_q;
      end
    end

    // Coefficients as Booth digits for the products of the next cycle
    assign phase = twiddle_phase(pair);

    assign {digits_a_next, digits_b_next} = coefficient_digits(in_index[0], phase);

    always_ff @(posedge clk) begin
      digits_a <= digits_a_next;
      digits_b <= digits_b_next;
    end

    // Multiplier, first register stage: Booth rows of both products reduced to carry-save form
    assign operand_a = rotate_real;
    assign operand_b = in_index[0] ? difference_q : rotate_imag;

    for (genvar k = 0; k < 7; k++) begin : g_row
      assign rows[k] = 30'(booth_row(operand_a, digits_a[3*k +: 3])) << (2 * k);
      assign rows[7+k] = 30'(booth_row(operand_b, digits_b[3*k +: 3])) << (2 * k);
    end
    assign rows[14] = ROW_CONSTANT | 30'(sign_bits(digits_a));
    assign rows[15] = 30'(sign_bits(digits_b));

    for (genvar g = 0; g < 4; g++) begin : g_level_one
      assign level_one[g] = add4(rows[4*g], rows[4*g+1], rows[4*g+2], rows[4*g+3]);
    end
    for (genvar g = 0; g < 2; g++) begin : g_level_two
      assign level_two[g] = add4(level_one[2*g][29:0], level_one[2*g][59:30], level_one[2*g+1][29:0],
                                 level_one[2*g+1][59:30]);
    end
    assign level_three = add4(level_two[0][29:0], level_two[0][59:30], level_two[1][29:0], level_two[1][59:30]);

    always_ff @(posedge clk) begin
      partial_sum <= level_three[29:0];
      partial_carry <= level_three[59:30];
    end

    // Multiplier, second register stage: add, round and saturate
    assign rotated = partial_sum + partial_carry;
    assign round_up = rotated[SHIFT-1] & (~rotated[29] | (|rotated[SHIFT-2:0]));
    assign rotated_round = rotated[29:SHIFT] + (30-SHIFT)'(round_up);
    assign overflow = (rotated_round[29-SHIFT:13] != '0) && (rotated_round[29-SHIFT:13] != '1);
    assign rotated_part = overflow ? {rotated_round[29-SHIFT], {13{~rotated_round[29-SHIFT]}}} : rotated_round[13:0];

    // Sum of the pair, then its rotated difference, each part in its own cycle
    always_ff @(posedge clk) begin
      pe_real <= in_index[0] ? sum_delay : rotated_part;
      pe_imag <= in_index[0] ? rotated_part : sum_delay;
    end
  end else begin : g_trivial
    logic signed [14:0] difference_q;
    logic signed [14:0] rotate_real;
    logic swap;
    logic signed [13:0] rotated_real;
    logic signed [13:0] rotated_imag;

    always_ff @(posedge clk) begin
      difference_q <= difference;
      if (!in_index[0]) begin
        rotate_real <= difference_q;
      end
    end

    // W(8) takes the imaginary difference of this cycle and the held real difference
    assign swap = (twiddle_phase(pair) == 4'd8);
    assign rotated_real = !swap ? narrow(difference_q) :
                          (INVERSE != 0) ? narrow(-difference) : narrow(difference);
    assign rotated_imag = !swap ? narrow(difference_q) :
                          (INVERSE != 0) ? narrow(rotate_real) : narrow(-rotate_real);

    always_ff @(posedge clk) begin
      pe_real <= in_index[0] ? narrow(sum) : rotated_real;
      pe_imag <= in_index[0] ? rotated_imag : narrow(sum);
    end
  end

  // BIT EXCHANGE
  if (EXCHANGE_LENGTH > 0) begin : g_exchange
    logic [4:0] exchange_index;
    logic select_real;
    logic select_imag;
    logic [13:0] buffer_real [EXCHANGE_LENGTH];
    logic [13:0] buffer_imag [EXCHANGE_LENGTH];

    // Control bit of The Serial Commutator FFT, Section IV-B, eq. (5), for the item entering next
    assign exchange_index = in_index - 5'(PE_LATENCY - 1);

    always_ff @(posedge clk) begin
      select_real <= ~exchange_index[EXCHANGE_BIT] | exchange_index[0];
      select_imag <= select_real;
    end

    always_ff @(posedge clk) begin
      buffer_real[0] <= select_real ? pe_real : buffer_real[EXCHANGE_LENGTH-1];
      buffer_imag[0] <= select_imag ? pe_imag : buffer_imag[EXCHANGE_LENGTH-1];
      for (int k = 1; k < EXCHANGE_LENGTH; k++) begin
        buffer_real[k] <= buffer_real[k-1];
        buffer_imag[k] <= buffer_imag[k-1];
      end
    end

    assign out_real = select_real ? buffer_real[EXCHANGE_LENGTH-1] : pe_real;
    assign out_imag = select_imag ? buffer_imag[EXCHANGE_LENGTH-1] : pe_imag;
  end else begin : g_direct
    assign out_real = pe_real;
    assign out_imag = pe_imag;
  end

  // INDEX OF THE OUTPUT ITEM
  always_ff @(posedge clk) begin
    out_index <= in_index - 5'(LATENCY - 1);
  end

endmodule
