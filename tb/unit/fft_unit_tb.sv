// Unit bench of the forward and inverse transforms against the model's frame vectors.
`timescale 1ns / 1ps
module fft_unit_tb;

  `include "counts.svh"

  localparam int LATENCY = 42;
  localparam int FRAME = 32;
  localparam int CHAIN_FIRST = INVERSE_FRAMES - FORWARD_FRAMES;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic [27:0] forward_in  [FORWARD_FRAMES * FRAME];
  logic [27:0] forward_out [FORWARD_FRAMES * FRAME];
  logic [27:0] inverse_in  [INVERSE_FRAMES * FRAME];
  logic [27:0] inverse_out [INVERSE_FRAMES * FRAME];

  // STREAM ORDERS
  function automatic int sample_order(input int t);
    return 16 * (t & 1) + 8 * ((t >> 3) & 1) + 4 * ((t >> 2) & 1) + 2 * ((t >> 1) & 1) + ((t >> 4) & 1);
  endfunction

  function automatic int bin_order(input int t);
    return 16 * (t & 1) + 8 * ((t >> 4) & 1) + 4 * ((t >> 1) & 1) + 2 * ((t >> 2) & 1) + ((t >> 3) & 1);
  endfunction

  // DEVICES
  logic [13:0] forward_real;
  logic [13:0] forward_imag;
  logic [4:0]  forward_index;
  logic [13:0] forward_result_real;
  logic [13:0] forward_result_imag;
  logic [4:0]  forward_result_index;
  logic [13:0] inverse_real;
  logic [13:0] inverse_imag;
  logic [4:0]  inverse_index;
  logic [13:0] inverse_result_real;
  logic [13:0] inverse_result_imag;
  logic [4:0]  inverse_result_index;
  logic [13:0] chain_result_real;
  logic [13:0] chain_result_imag;
  logic [4:0]  chain_result_index;

  dpd_fft #(.INVERSE(0)) u_forward (
    .clk       (clk),
    .in_real   (forward_real),
    .in_imag   (forward_imag),
    .in_index  (forward_index),
    .out_real  (forward_result_real),
    .out_imag  (forward_result_imag),
    .out_index (forward_result_index)
  );

  dpd_fft #(.INVERSE(1)) u_inverse (
    .clk       (clk),
    .in_real   (inverse_real),
    .in_imag   (inverse_imag),
    .in_index  (inverse_index),
    .out_real  (inverse_result_real),
    .out_imag  (inverse_result_imag),
    .out_index (inverse_result_index)
  );

  // Forward output straight into an inverse: unit coefficients
  dpd_fft #(.INVERSE(1)) u_chain (
    .clk       (clk),
    .in_real   (forward_result_real),
    .in_imag   (forward_result_imag),
    .in_index  (forward_result_index),
    .out_real  (chain_result_real),
    .out_imag  (chain_result_imag),
    .out_index (chain_result_index)
  );

  // STIMULUS AND CHECKS
  int errors = 0;
  int checked = 0;
  int cycle = 0;
  logic [13:0] forward_last_imag = '0;
  logic [13:0] inverse_last_imag = '0;

  task automatic expect_item(input string name, input int item, input int frames, input logic [27:0] table_word,
                             input logic [13:0] real_part, input logic [13:0] imag_part, input logic [4:0] index,
                             input logic [13:0] previous_imag_expected);
    if (item < 0 || item >= frames * FRAME) begin
      return;
    end
    checked++;
    if (index !== 5'(item % FRAME) || real_part !== table_word[27:14] ||
        (item > 0 && imag_part !== previous_imag_expected)) begin
      errors++;
      if (errors <= 20) begin
        $display("%s frame %0d item %0d: got %0d %0d index %0d, expected real %0d (imag of previous %0d)",
                 name, item / FRAME, item % FRAME, $signed(real_part), $signed(imag_part), index,
                 $signed(table_word[27:14]), $signed(previous_imag_expected));
      end
    end
  endtask

  logic [13:0] forward_previous = '0;
  logic [13:0] inverse_previous = '0;
  logic [13:0] chain_previous = '0;

  always @(negedge clk) begin
    int item;
    int frame;
    int t;
    logic [27:0] word;

    // Item `cycle` enters the forward and inverse devices in stream order
    t = cycle % FRAME;
    frame = cycle / FRAME;
    forward_index <= 5'(t);
    inverse_index <= 5'(t);
    if (frame < FORWARD_FRAMES) begin
      word = forward_in[frame * FRAME + sample_order(t)];
      forward_real <= word[27:14];
      forward_imag <= forward_last_imag;
      forward_last_imag <= word[13:0];
    end else begin
      forward_real <= '0;
      forward_imag <= forward_last_imag;
      forward_last_imag <= '0;
    end
    if (frame < INVERSE_FRAMES) begin
      word = inverse_in[frame * FRAME + bin_order(t)];
      inverse_real <= word[27:14];
      inverse_imag <= inverse_last_imag;
      inverse_last_imag <= word[13:0];
    end else begin
      inverse_real <= '0;
      inverse_imag <= inverse_last_imag;
      inverse_last_imag <= '0;
    end

    // Outputs of item `cycle - LATENCY`
    item = cycle - LATENCY;
    if (item >= 0 && item < FORWARD_FRAMES * FRAME) begin
      word = forward_out[(item / FRAME) * FRAME + bin_order(item % FRAME)];
      expect_item("forward", item, FORWARD_FRAMES, word, forward_result_real, forward_result_imag,
                  forward_result_index, forward_previous);
      forward_previous = word[13:0];
    end
    if (item >= 0 && item < INVERSE_FRAMES * FRAME) begin
      word = inverse_out[(item / FRAME) * FRAME + sample_order(item % FRAME)];
      expect_item("inverse", item, INVERSE_FRAMES, word, inverse_result_real, inverse_result_imag,
                  inverse_result_index, inverse_previous);
      inverse_previous = word[13:0];
    end
    item = cycle - 2 * LATENCY;
    if (item >= 0 && item < FORWARD_FRAMES * FRAME) begin
      word = inverse_out[(CHAIN_FIRST + item / FRAME) * FRAME + sample_order(item % FRAME)];
      expect_item("chain", item, FORWARD_FRAMES, word, chain_result_real, chain_result_imag,
                  chain_result_index, chain_previous);
      chain_previous = word[13:0];
    end

    cycle++;
    if (cycle == INVERSE_FRAMES * FRAME + 2 * LATENCY + 4) begin
      $display("checked %0d items, %0d errors", checked, errors);
      if (errors == 0 && checked == (2 * FORWARD_FRAMES + INVERSE_FRAMES) * FRAME) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

  initial begin
    $readmemh("tests/cases/unit_fft/forward_in.hex", forward_in);
    $readmemh("tests/cases/unit_fft/forward_out.hex", forward_out);
    $readmemh("tests/cases/unit_fft/inverse_in.hex", inverse_in);
    $readmemh("tests/cases/unit_fft/inverse_out.hex", inverse_out);
  end

endmodule
