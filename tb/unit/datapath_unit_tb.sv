// Unit bench of the datapath from the timebase to pd_in_*, cycle by cycle against the model's arithmetic.
`timescale 1ns / 1ps
module datapath_unit_tb;

  `include "cycles.svh"

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic [27:0] stimulus [CYCLES];
  logic [31:0] expected [CYCLES];
  logic [27:0] coefficients [64];
  logic        set_table [1024];

  // INPUTS, DRIVEN AS REGISTERS
  logic        reset = 1'b1;
  logic        strobe_q = 1'b0;
  logic        smp_valid_q = 1'b0;
  logic [11:0] smp_i_q = '0;
  logic [11:0] smp_q_q = '0;
  logic        coef_write_enable = 1'b0;
  logic [5:0]  coef_write_address = '0;
  logic [13:0] coef_write_real = '0;
  logic [13:0] coef_write_imag = '0;
  logic        block_set;
  int          starts = 0;

  // The set of the n-th block is entry n of the table, offered in its block_start cycle
  assign block_set = set_table[starts];

  // DEVICES
  logic        block_start;
  logic        block_restart;
  logic        timebase_aligned;
  logic        strobe_error;
  logic        overflow_error;
  logic        short_block_error;
  logic        realignment;
  logic        sample_accept;
  logic [4:0]  sample_slot;
  logic [1:0]  block_index;
  logic [4:0]  block_phase;
  logic [4:0]  ended_count;
  logic [4:0]  earlier_count;
  logic        ended_restart;
  logic        equalizer_set;
  logic        release_valid;
  logic        release_boundary;
  logic        release_restart;
  logic        release_set;
  logic [13:0] frame_real;
  logic [13:0] frame_imag;
  logic [4:0]  frame_index;
  logic [13:0] bin_real;
  logic [13:0] bin_imag;
  logic [4:0]  bin_index;
  logic [13:0] equalized_real;
  logic [13:0] equalized_imag;
  logic [4:0]  equalized_index;
  logic [13:0] inverse_real;
  logic [13:0] inverse_imag;
  logic [4:0]  inverse_index;
  logic        pd_in_valid;
  logic [11:0] pd_in_i;
  logic [11:0] pd_in_q;
  logic        pd_in_boundary;
  logic        pd_in_restart;
  logic        pd_in_set;

  dpd_timebase u_timebase (
    .clk               (clk),
    .reset             (reset),
    .strobe_q          (strobe_q),
    .smp_valid_q       (smp_valid_q),
    .block_set         (block_set),
    .block_start       (block_start),
    .block_restart     (block_restart),
    .timebase_aligned  (timebase_aligned),
    .strobe_error      (strobe_error),
    .overflow_error    (overflow_error),
    .short_block_error (short_block_error),
    .realignment       (realignment),
    .sample_accept     (sample_accept),
    .sample_slot       (sample_slot),
    .block_index       (block_index),
    .block_phase       (block_phase),
    .ended_count       (ended_count),
    .earlier_count     (earlier_count),
    .ended_restart     (ended_restart),
    .equalizer_set     (equalizer_set),
    .release_valid     (release_valid),
    .release_boundary  (release_boundary),
    .release_restart   (release_restart),
    .release_set       (release_set)
  );

  dpd_framer u_framer (
    .clk           (clk),
    .smp_i_q       (smp_i_q),
    .smp_q_q       (smp_q_q),
    .sample_accept (sample_accept),
    .sample_slot   (sample_slot),
    .block_index   (block_index),
    .block_phase   (block_phase),
    .ended_count   (ended_count),
    .earlier_count (earlier_count),
    .ended_restart (ended_restart),
    .frame_real    (frame_real),
    .frame_imag    (frame_imag),
    .frame_index   (frame_index)
  );

  dpd_fft #(.INVERSE(0)) u_forward (
    .clk       (clk),
    .in_real   (frame_real),
    .in_imag   (frame_imag),
    .in_index  (frame_index),
    .out_real  (bin_real),
    .out_imag  (bin_imag),
    .out_index (bin_index)
  );

  dpd_equalizer u_equalizer (
    .clk                (clk),
    .in_real            (bin_real),
    .in_imag            (bin_imag),
    .in_index           (bin_index),
    .equalizer_set      (equalizer_set),
    .coef_write_enable  (coef_write_enable),
    .coef_write_address (coef_write_address),
    .coef_write_real    (coef_write_real),
    .coef_write_imag    (coef_write_imag),
    .out_real           (equalized_real),
    .out_imag           (equalized_imag),
    .out_index          (equalized_index)
  );

  dpd_fft #(.INVERSE(1)) u_inverse (
    .clk       (clk),
    .in_real   (equalized_real),
    .in_imag   (equalized_imag),
    .in_index  (equalized_index),
    .out_real  (inverse_real),
    .out_imag  (inverse_imag),
    .out_index (inverse_index)
  );

  dpd_outbuf u_outbuf (
    .clk              (clk),
    .reset            (reset),
    .realignment      (realignment),
    .in_real          (inverse_real),
    .in_imag          (inverse_imag),
    .in_index         (inverse_index),
    .block_index      (block_index),
    .release_valid    (release_valid),
    .release_boundary (release_boundary),
    .release_restart  (release_restart),
    .release_set      (release_set),
    .pd_in_valid      (pd_in_valid),
    .pd_in_i          (pd_in_i),
    .pd_in_q          (pd_in_q),
    .pd_in_boundary   (pd_in_boundary),
    .pd_in_restart    (pd_in_restart),
    .pd_in_set        (pd_in_set)
  );

  // CHECKS
  int cycle = 0;
  int errors = 0;
  int samples = 0;
  int boundaries = 0;
  int realignments = 0;
  int overflows = 0;
  int short_blocks = 0;
  logic [31:0] want;

  always @(posedge clk) begin
    // The outputs still hold their values after edge cycle - 1
    if (cycle >= 1 && cycle <= CYCLES) begin
      want = expected[cycle-1];
      if (pd_in_valid !== want[28] || pd_in_boundary !== want[27] ||
          (want[27] && (pd_in_restart !== want[26] || pd_in_set !== want[25])) ||
          (want[28] && (pd_in_i !== want[23:12] || pd_in_q !== want[11:0]))) begin
        errors++;
        if (errors <= 20) begin
          $display("edge %0d: pd_in valid %0d boundary %0d restart %0d set %0d data %0d %0d, expected %0d %0d %0d %0d %0d %0d",
                   cycle - 1, pd_in_valid, pd_in_boundary, pd_in_restart, pd_in_set, $signed(pd_in_i),
                   $signed(pd_in_q), want[28], want[27], want[26], want[25], $signed(want[23:12]),
                   $signed(want[11:0]));
        end
      end
      samples += int'(pd_in_valid);
      boundaries += int'(block_start);
      realignments += int'(strobe_error);
      overflows += int'(overflow_error);
      short_blocks += int'(short_block_error);
    end
    if (block_start) begin
      starts <= starts + 1;
    end

    // Inputs after edge `cycle`; the coefficient RAM is loaded while the timebase is still idle
    if (cycle < CYCLES) begin
      reset <= stimulus[cycle][27];
      strobe_q <= stimulus[cycle][26];
      smp_valid_q <= stimulus[cycle][25];
      smp_i_q <= stimulus[cycle][23:12];
      smp_q_q <= stimulus[cycle][11:0];
    end
    coef_write_enable <= (cycle < 64);
    coef_write_address <= 6'(cycle);
    coef_write_real <= coefficients[cycle%64][27:14];
    coef_write_imag <= coefficients[cycle%64][13:0];

    cycle <= cycle + 1;
    if (cycle == CYCLES + 1) begin
      $display("%0d samples on pd_in, %0d boundaries, %0d realignments, %0d overflows, %0d short blocks, %0d errors",
               samples, boundaries, realignments, overflows, short_blocks, errors);
      if (boundaries != EXPECTED_BOUNDARIES || realignments != EXPECTED_REALIGNMENTS ||
          overflows != EXPECTED_OVERFLOWS || short_blocks != EXPECTED_SHORT_BLOCKS) begin
        errors++;
        $display("error pulses differ: expected %0d boundaries, %0d realignments, %0d overflows, %0d short blocks",
                 EXPECTED_BOUNDARIES, EXPECTED_REALIGNMENTS, EXPECTED_OVERFLOWS, EXPECTED_SHORT_BLOCKS);
      end
      if (errors == 0 && samples > 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
      end
      $finish;
    end
  end

  initial begin
    $readmemh("tests/cases/unit_datapath/stimulus.hex", stimulus);
    $readmemh("tests/cases/unit_datapath/expected.hex", expected);
    $readmemh("tests/cases/unit_datapath/coefficients.hex", coefficients);
    $readmemh("tests/cases/unit_datapath/sets.hex", set_table);
  end

endmodule
