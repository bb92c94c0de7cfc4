// Training engine: capture, lag search and basis sums behind its own clock gate.
module dpd_train #(
  parameter int MEM_TAPS = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // CONFIGURATION
  input  logic        train_arm,
  input  logic        train_latch,
  input  logic [7:0]  fb_delay,
  output logic        train_busy,
  output logic        train_done,
  output logic [5:0]  train_lag,

  // CAPTURE
  input  logic        dac_valid,
  input  logic [11:0] dac_i,
  input  logic [11:0] dac_q,
  input  logic        fb_valid_q,
  input  logic [11:0] fb_i_q,
  input  logic [11:0] fb_q_q,

  // CHAIN READS
  input  logic        read_active,
  input  logic        read_enable,
  input  logic [11:0] read_address,
  output logic [15:0] read_data
);

  // CONSTANTS
  localparam int BASIS = 3 * MEM_TAPS;
  localparam int SUMS = BASIS * (BASIS + 1) / 2 + BASIS;
  localparam int FIRST_TERM = 16 + MEM_TAPS - 1;
  localparam int PAIR_START = FIRST_TERM - FIRST_TERM % 2;
  localparam int FIRST_PASS = PAIR_START - 2 * (MEM_TAPS / 2);
  localparam logic SKIP_FIRST_TERM = FIRST_TERM % 2 == 1;
  localparam logic [6:0] LAST_SUM = 7'(SUMS - 1);
  localparam logic [1:0] LAST_TAP = 2'(MEM_TAPS - 1);
  localparam logic [6:0] FIRST_PASS_WORD = 7'(FIRST_PASS / 2);
  localparam logic [6:0] PAIR_START_WORD = 7'(PAIR_START / 2);
  localparam logic [6:0] LAST_PASS_WORD = 7'd120;    // output_index after the pass at n = 238
  localparam logic [8:0] DAC_OPEN = 9'd165;          // window open after edge B + 168
  localparam logic [8:0] FEEDBACK_OPEN = 9'd166;     // plus fb_delay, open after edge B + 169 + fb_delay

  localparam logic [1:0] LOAD_NONE = 2'd0;
  localparam logic [1:0] LOAD_OUTPUT = 2'd1;
  localparam logic [1:0] LOAD_FEEDBACK = 2'd2;

  localparam logic [2:0] KIND_NONE = 3'd0;
  localparam logic [2:0] KIND_CORRELATE = 3'd1;
  localparam logic [2:0] KIND_METRIC = 3'd2;
  localparam logic [2:0] KIND_ENERGY = 3'd3;
  localparam logic [2:0] KIND_ORDER1 = 3'd4;
  localparam logic [2:0] KIND_ORDER2 = 3'd5;
  localparam logic [2:0] KIND_TERM0 = 3'd6;
  localparam logic [2:0] KIND_TERM1 = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    CORRELATE,
    SETUP,
    ACCUMULATE,
    DRAIN
  } state_t;

  // Round off 11 bits, ties away from zero, and saturate to 12 bits
  function automatic logic [11:0] round_saturate(input logic [31:0] value);
    logic signed [31:0] biased;
    logic signed [31:0] shifted;
    biased = signed'(value + 32'd1023 + {31'd0, !value[31]});
    shifted = biased >>> 11;
    if (shifted > 32'sd2047) begin
      return 12'h7FF;
    end
    if (shifted < -32'sd2048) begin
      return 12'h800;
    end
    return shifted[11:0];
  endfunction

  // CLOCK GATE
  logic clock_enable;
  logic gate_enable;
  logic engine_clk;
  logic run_complete;
  logic signed [5:0] best_lag;

  always_ff @(posedge clk) begin
    if (reset) begin
      clock_enable <= 1'b0;
    end else begin
      clock_enable <= train_arm | train_busy | read_active;
    end
  end

  // The arm opens the gate a cycle early, so that a latch in the block right after the arm is seen.
  // The reset opens it so that the engine's own state is reset even by a one-cycle reset.
  assign gate_enable = clock_enable | reset;

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // STATUS
  // train_done is cleared by the arm itself, in a cycle in which the gate may still be closed
  always_ff @(posedge clk) begin
    if (reset) begin
      train_busy <= 1'b0;
      train_done <= 1'b0;
      train_lag <= 6'd0;
    end else if (train_arm) begin
      train_busy <= 1'b1;
      train_done <= 1'b0;
    end else if (run_complete) begin
      train_busy <= 1'b0;
      train_done <= 1'b1;
      train_lag <= best_lag;
    end
  end

  // ENGINE REGISTERS
  state_t state;
  logic [7:0] step;
  logic signed [5:0] lag;
  logic [6:0] output_index;
  logic [6:0] feedback_index;

  logic [8:0] timer;
  logic [7:0] capture_delay;  // FB_DELAY held from the latching boundary
  logic dac_window;
  logic feedback_window;
  logic [8:0] dac_count;
  logic [8:0] feedback_count;
  logic feedback_pending;

  logic [47:0] output_word;      // two output samples, {imag, real} each
  logic [23:0] output_spare;
  logic [47:0] feedback_word;
  logic [23:0] feedback_spare;
  logic [63:0] result_word;
  logic [1:0] capture_load;
  logic result_load;

  logic [2:0][MEM_TAPS:0][23:0] basis;    // order, sample n + 1 - index
  logic [1:0][11:0] energy;
  logic [1:0] order_i;
  logic [1:0] tap_i;
  logic [1:0] order_j;
  logic [1:0] tap_j;
  logic right_side;                      // b(i) sums
  logic [6:0] sum_read_index;
  logic [6:0] sum_write_index;
  logic write_pending;

  logic signed [15:0] op_a_real;
  logic signed [15:0] op_a_imag;
  logic signed [15:0] op_b_real;
  logic signed [15:0] op_b_imag;
  logic signed [21:0] rr_high;
  logic signed [21:0] rr_middle;
  logic signed [21:0] rr_low;
  logic signed [21:0] ii_high;
  logic signed [21:0] ii_middle;
  logic signed [21:0] ii_low;
  logic signed [18:0] ri_high;
  logic signed [18:0] ri_low;
  logic signed [17:0] ir_high;
  logic signed [17:0] ir_low;
  logic signed [31:0] rr_product;
  logic signed [31:0] ii_product;
  logic signed [24:0] ri_product;
  logic signed [23:0] ir_product;
  logic [31:0] product_real;
  logic signed [25:0] product_imag;
  logic [3:0][2:0] stage_kind;
  logic [3:0] stage_first;
  logic [3:0] stage_slot;

  logic [31:0] acc_real;
  logic [31:0] acc_imag;
  logic [31:0] best_metric;

  logic [1:0] read_kind_1;
  logic [1:0] read_kind_2;
  logic [1:0] read_select_1;
  logic [1:0] read_select_2;

  // CAPTURE CONTROL
  logic dac_take;
  logic dac_write;
  logic feedback_take;
  logic feedback_complete;
  logic feedback_write;
  logic capture_finished;

  assign dac_take = state == CAPTURE && dac_valid && dac_window && !dac_count[8];
  assign dac_write = dac_take && dac_count[0];
  assign feedback_take = state == CAPTURE && fb_valid_q && feedback_window && !feedback_count[8];
  assign feedback_complete = feedback_take && feedback_count[0];
  assign feedback_write = feedback_pending && !dac_write;
  assign capture_finished = dac_count[8] && feedback_count[8] && !feedback_pending;

  // SCHEDULE
  logic correlate_feedback_read;
  logic correlate_output_read;
  logic correlate_issue;
  logic correlate_metric;
  logic correlate_end;
  logic first_pass;
  logic sums_pass;
  logic first_pair;
  logic last_pass;
  logic accumulate_feedback_read;
  logic accumulate_output_read;
  logic basis_load;
  logic energy_issue;
  logic order1_issue;
  logic order2_issue;
  logic sum_issue;
  logic last_sum;
  logic pass_end;
  logic feedback_read;
  logic output_read;
  logic pipeline_empty;

  assign correlate_feedback_read = state == CORRELATE && !step[0] && step <= 8'd224;
  assign correlate_output_read = state == CORRELATE && step[0] && step <= 8'd223;
  assign correlate_issue = state == CORRELATE && step >= 8'd4 && step <= 8'd227;
  assign correlate_metric = state == CORRELATE && step == 8'd232;
  assign correlate_end = state == CORRELATE && step == 8'd236;

  assign first_pass = output_index == FIRST_PASS_WORD;
  assign sums_pass = output_index > PAIR_START_WORD;
  assign first_pair = output_index == PAIR_START_WORD + 7'd1;
  assign last_pass = output_index == LAST_PASS_WORD;
  assign accumulate_feedback_read = state == ACCUMULATE && (step == 8'd1 || (step == 8'd0 && first_pass));
  assign accumulate_output_read = state == ACCUMULATE && step == 8'd2;
  assign basis_load = state == ACCUMULATE && step == 8'd3;
  assign energy_issue = state == ACCUMULATE && (step == 8'd4 || step == 8'd5);
  assign order1_issue = state == ACCUMULATE && (step == 8'd9 || step == 8'd10);
  assign order2_issue = state == ACCUMULATE && (step == 8'd14 || step == 8'd15);
  assign sum_issue = state == ACCUMULATE && sums_pass && step >= 8'd20;
  assign last_sum = right_side && order_i == 2'd2 && tap_i == LAST_TAP;
  assign pass_end = state == ACCUMULATE && (sums_pass ? sum_issue && step[0] && last_sum : step == 8'd19);

  assign feedback_read = correlate_feedback_read || accumulate_feedback_read;
  assign output_read = correlate_output_read || accumulate_output_read;
  assign pipeline_empty = stage_kind == '0 && !write_pending;

  // SUM INDICES
  logic [1:0] next_order_i;
  logic [1:0] next_tap_i;
  logic [2:0] index_i;
  logic [2:0] index_j;
  logic [MEM_TAPS:0][23:0] basis_row_i;
  logic [MEM_TAPS:0][23:0] basis_row_j;

  assign next_order_i = tap_i == LAST_TAP ? order_i + 2'd1 : order_i;
  assign next_tap_i = tap_i == LAST_TAP ? 2'd0 : tap_i + 2'd1;
  assign index_i = {1'b0, tap_i} + {2'b0, !step[0]};
  assign index_j = {1'b0, tap_j} + {2'b0, !step[0]};
  assign basis_row_i = basis[order_i];
  assign basis_row_j = basis[order_j];

  // FIRST FEEDBACK WORDS
  // The word before the first pair primes feedback_spare for odd lags
  logic [6:0] next_lag_prime;
  logic [6:0] pass_prime;

  assign next_lag_prime = ({lag[5], lag} + 7'd16) >> 1;
  assign pass_prime = 7'((8'(FIRST_PASS - 1) + 8'(best_lag)) >>> 1);

  // OPERAND ISSUE
  logic [2:0] issue_kind;
  logic issue_first;
  logic issue_slot;
  logic [23:0] issue_a;
  logic [23:0] issue_b;
  logic issue_by_energy;

  always_comb begin
    issue_kind = KIND_NONE;
    issue_first = 1'b0;
    issue_slot = 1'b0;
    issue_a = '0;
    issue_b = '0;
    issue_by_energy = 1'b0;
    if (correlate_issue) begin
      issue_kind = KIND_CORRELATE;
      issue_first = step == 8'd4;
      if (!step[0]) begin
        issue_a = lag[0] ? feedback_spare : feedback_word[23:0];
        issue_b = output_word[23:0];
      end else begin
        issue_a = lag[0] ? feedback_word[23:0] : feedback_word[47:24];
        issue_b = output_spare;
      end
    end
    if (correlate_metric) begin
      issue_kind = KIND_METRIC;
      issue_first = lag == -6'sd16;
    end
    if (energy_issue) begin
      issue_kind = KIND_ENERGY;
      issue_slot = step == 8'd4;
      issue_a = basis[0][issue_slot];
      issue_b = basis[0][issue_slot];
    end
    if (order1_issue || order2_issue) begin
      issue_kind = order1_issue ? KIND_ORDER1 : KIND_ORDER2;
      issue_slot = step == 8'd9 || step == 8'd14;
      issue_by_energy = 1'b1;
      issue_b = order1_issue ? basis[0][issue_slot] : basis[1][issue_slot];
    end
    if (sum_issue) begin
      issue_kind = step[0] ? KIND_TERM1 : KIND_TERM0;
      issue_first = first_pair && !step[0];
      issue_a = basis_row_i[index_i];
      if (SKIP_FIRST_TERM && first_pair && !step[0]) begin
        issue_a = '0;
      end
      if (right_side) begin
        issue_b = step[0] ? output_word[47:24] : output_word[23:0];
      end else begin
        issue_b = basis_row_j[index_j];
      end
    end
  end

  // CAPTURE RAM
  logic capture_enable;
  logic capture_write;
  logic [7:0] capture_address;
  logic [63:0] capture_write_data;
  logic [63:0] capture_read_data;
  logic [15:0] unused_capture_bits;     // the top quarter of a capture word is written as zero
  logic read_capture;
  logic read_result;

  assign read_capture = state == IDLE && read_enable && read_address[11:10] == 2'b01;
  assign read_result = state == IDLE && read_enable && read_address[11:9] == 3'b100 && read_address[8:2] <= LAST_SUM;

  always_comb begin
    capture_enable = read_capture || dac_write || feedback_write || feedback_read || output_read;
    capture_write = dac_write || feedback_write;
    capture_address = {1'b0, output_index};
    capture_write_data = {16'd0, feedback_word};
    if (read_capture) begin
      capture_address = read_address[9:2];
    end
    if (feedback_read) begin
      capture_address = {1'b1, feedback_index};
    end
    if (feedback_write) begin
      capture_address = {1'b1, feedback_count[7:1] - 7'd1};
    end
    if (dac_write) begin
      capture_address = {1'b0, dac_count[7:1]};
      capture_write_data = {16'd0, dac_q, dac_i, output_spare};
    end
  end

  assign unused_capture_bits = capture_read_data[63:48];

  dpd_ram_1p256x64 u_capture_ram (
    .clk          (engine_clk),
    .chip_enable  (capture_enable),
    .write_enable (capture_write),
    .address      (capture_address),
    .write_data   (capture_write_data),
    .read_data    (capture_read_data)
  );

  // RESULT RAM
  logic result_enable;
  logic result_read;
  logic [6:0] result_address;
  logic [63:0] result_read_data;

  assign result_read = stage_kind[0] == KIND_TERM0 && !stage_first[0];
  assign result_enable = read_result || result_read || write_pending;
  assign result_address = write_pending ? sum_write_index : read_result ? read_address[8:2] : sum_read_index;

  dpd_ram_1p128x64 u_result_ram (
    .clk          (engine_clk),
    .chip_enable  (result_enable),
    .write_enable (write_pending),
    .address      (result_address),
    .write_data   ({acc_imag, acc_real}),
    .read_data    (result_read_data)
  );

  // SEQUENCER
  always_ff @(posedge engine_clk) begin
    if (reset) begin
      state <= IDLE;
      run_complete <= 1'b0;
    end else begin
      run_complete <= 1'b0;
      if (state == IDLE && train_latch) begin
        state <= CAPTURE;
      end
      if (state == CAPTURE && capture_finished) begin
        state <= CORRELATE;
      end
      if (correlate_end && lag == 6'sd16) begin
        state <= SETUP;
      end
      if (state == SETUP) begin
        state <= ACCUMULATE;
      end
      if (pass_end && last_pass) begin
        state <= DRAIN;
      end
      if (state == DRAIN && pipeline_empty) begin
        state <= IDLE;
        run_complete <= 1'b1;
      end
    end
  end

  // Loop counters need no reset, since each phase loads them on entry
  always_ff @(posedge engine_clk) begin
    if (state == CAPTURE || correlate_end || state == SETUP || pass_end) begin
      step <= 8'd0;
    end else begin
      step <= step + 8'd1;
    end

    if (state == IDLE) begin
      lag <= -6'sd16;
      output_index <= 7'd8;
      feedback_index <= 7'h7F;
    end else if (correlate_end) begin
      lag <= lag + 6'sd1;
      output_index <= 7'd8;
      feedback_index <= next_lag_prime;
    end else if (state == SETUP) begin
      lag <= best_lag;
      output_index <= FIRST_PASS_WORD;
      feedback_index <= pass_prime;
    end else begin
      if (output_read) begin
        output_index <= output_index + 7'd1;
      end
      if (feedback_read) begin
        feedback_index <= feedback_index + 7'd1;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (state == SETUP || (sum_issue && step[0] && last_sum)) begin
      order_i <= 2'd0;
      tap_i <= 2'd0;
      order_j <= 2'd0;
      tap_j <= 2'd0;
      right_side <= 1'b0;
    end else if (sum_issue && step[0]) begin
      if (right_side) begin
        order_i <= next_order_i;
        tap_i <= next_tap_i;
      end else if (order_j == 2'd2 && tap_j == LAST_TAP) begin
        order_i <= next_order_i;
        tap_i <= next_tap_i;
        order_j <= next_order_i;
        tap_j <= next_tap_i;
        if (order_i == 2'd2 && tap_i == LAST_TAP) begin
          order_i <= 2'd0;
          tap_i <= 2'd0;
          right_side <= 1'b1;
        end
      end else begin
        order_j <= tap_j == LAST_TAP ? order_j + 2'd1 : order_j;
        tap_j <= tap_j == LAST_TAP ? 2'd0 : tap_j + 2'd1;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (state == SETUP) begin
      sum_read_index <= 7'd0;
      sum_write_index <= 7'd0;
    end else begin
      if (stage_kind[0] == KIND_TERM0) begin
        sum_read_index <= sum_read_index == LAST_SUM ? 7'd0 : sum_read_index + 7'd1;
      end
      if (write_pending) begin
        sum_write_index <= sum_write_index == LAST_SUM ? 7'd0 : sum_write_index + 7'd1;
      end
    end
  end

  // CAPTURE
  always_ff @(posedge engine_clk) begin
    if (state == IDLE && train_latch) begin
      capture_delay <= fb_delay;
    end
  end

  // The window timer starts at the edge after train_latch, which is edge B + 2.
  // The reset clears the capture in its own edge. A feedback pair still waiting for the RAM would otherwise
  // be written after the reset, at its next edge or, after a one-cycle reset, at the gate's next opening.
  always_ff @(posedge engine_clk) begin
    if (reset || state == IDLE) begin
      timer <= 9'd0;
      dac_window <= 1'b0;
      feedback_window <= 1'b0;
      dac_count <= 9'd0;
      feedback_count <= 9'd0;
      feedback_pending <= 1'b0;
    end else if (state == CAPTURE) begin
      if (!feedback_window) begin
        timer <= timer + 9'd1;
      end
      if (timer == DAC_OPEN) begin
        dac_window <= 1'b1;
      end
      if (timer == FEEDBACK_OPEN + {1'b0, capture_delay}) begin
        feedback_window <= 1'b1;
      end
      if (dac_take) begin
        dac_count <= dac_count + 9'd1;
      end
      if (feedback_take) begin
        feedback_count <= feedback_count + 9'd1;
      end
      feedback_pending <= feedback_complete || (feedback_pending && !feedback_write);
    end
  end

  // SAMPLE REGISTERS
  // The feedback side of the capture waits in feedback_word when the output side holds the RAM port
  always_ff @(posedge engine_clk) begin
    capture_load <= LOAD_NONE;
    if (read_capture || output_read) begin
      capture_load <= LOAD_OUTPUT;
    end
    if (feedback_read) begin
      capture_load <= LOAD_FEEDBACK;
    end
    result_load <= read_result || result_read;

    if (capture_load == LOAD_OUTPUT) begin
      output_word <= capture_read_data[47:0];
    end

    if (dac_take && !dac_count[0]) begin
      output_spare <= {dac_q, dac_i};
    end else if (correlate_issue && !step[0]) begin
      output_spare <= output_word[47:24];
    end

    if (capture_load == LOAD_FEEDBACK) begin
      feedback_word <= capture_read_data[47:0];
      feedback_spare <= feedback_word[47:24];
    end else begin
      if (feedback_complete) begin
        feedback_word <= {fb_q_q, fb_i_q, feedback_spare};
      end
      if (feedback_take && !feedback_count[0]) begin
        feedback_spare <= {fb_q_q, fb_i_q};
      end
    end

    if (result_load) begin
      result_word <= result_read_data;
    end
  end

  // MULTIPLIER
  // conj(a) * b, each product formed from slices of b in one stage and summed in the next
  always_ff @(posedge engine_clk) begin
    if (correlate_metric) begin
      op_a_real <= acc_real[31:16];
      op_a_imag <= acc_imag[31:16];
      op_b_real <= acc_real[31:16];
      op_b_imag <= acc_imag[31:16];
    end else if (issue_by_energy) begin
      op_a_real <= {4'd0, energy[issue_slot]};
      op_a_imag <= 16'sd0;
      op_b_real <= 16'(signed'(issue_b[11:0]));
      op_b_imag <= 16'(signed'(issue_b[23:12]));
    end else begin
      op_a_real <= 16'(signed'(issue_a[11:0]));
      op_a_imag <= 16'(signed'(issue_a[23:12]));
      op_b_real <= 16'(signed'(issue_b[11:0]));
      op_b_imag <= 16'(signed'(issue_b[23:12]));
    end

    rr_high <= 22'(op_a_real) * 22'(signed'(op_b_real[15:10]));
    rr_middle <= 22'(op_a_real) * 22'(signed'({1'b0, op_b_real[9:5]}));
    rr_low <= 22'(op_a_real) * 22'(signed'({1'b0, op_b_real[4:0]}));
    ii_high <= 22'(op_a_imag) * 22'(signed'(op_b_imag[15:10]));
    ii_middle <= 22'(op_a_imag) * 22'(signed'({1'b0, op_b_imag[9:5]}));
    ii_low <= 22'(op_a_imag) * 22'(signed'({1'b0, op_b_imag[4:0]}));
    ri_high <= 19'(signed'(op_a_real[12:0])) * 19'(signed'(op_b_imag[11:6]));
    ri_low <= 19'(signed'(op_a_real[12:0])) * 19'(signed'({1'b0, op_b_imag[5:0]}));
    ir_high <= 18'(signed'(op_a_imag[11:0])) * 18'(signed'(op_b_real[11:6]));
    ir_low <= 18'(signed'(op_a_imag[11:0])) * 18'(signed'({1'b0, op_b_real[5:0]}));

    rr_product <= (32'(rr_high) <<< 10) + (32'(rr_middle) <<< 5) + 32'(rr_low);
    ii_product <= (32'(ii_high) <<< 10) + (32'(ii_middle) <<< 5) + 32'(ii_low);
    ri_product <= (25'(ri_high) <<< 6) + 25'(ri_low);
    ir_product <= (24'(ir_high) <<< 6) + 24'(ir_low);

    product_real <= 32'(rr_product + ii_product);
    product_imag <= 26'(ri_product) - 26'(ir_product);
  end

  // A reset empties the pipeline, so that no sum in flight is written to the result RAM after it
  always_ff @(posedge engine_clk) begin
    if (reset) begin
      stage_kind <= '0;
    end else begin
      stage_kind <= {stage_kind[2:0], issue_kind};
    end
  end

  always_ff @(posedge engine_clk) begin
    stage_first <= {stage_first[2:0], issue_first};
    stage_slot <= {stage_slot[2:0], issue_slot};
  end

  // WRITE-BACK
  // A sum has at most 224 terms of at most 2^23 in each part, so the 32-bit saturation of the sums
  // can never act and the accumulator is a plain adder
  logic accumulator_load;
  logic base_zero;
  logic base_result;
  logic [31:0] base_real;
  logic [31:0] base_imag;
  logic [31:0] term_imag;
  logic [13:0] energy_rounded;

  always_comb begin
    base_real = acc_real;
    base_imag = acc_imag;
    if (base_result) begin
      base_real = result_word[31:0];
      base_imag = result_word[63:32];
    end
    if (base_zero) begin
      base_real = 32'd0;
      base_imag = 32'd0;
    end
  end

  assign term_imag = 32'(product_imag);
  assign energy_rounded = {1'b0, product_real[23:11]} + {13'd0, product_real[10]};

  always_ff @(posedge engine_clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= stage_kind[3] == KIND_TERM1;
    end
  end

  always_ff @(posedge engine_clk) begin
    // The accumulator selects come from the stage before, off the adder's path
    accumulator_load <= stage_kind[2] == KIND_CORRELATE || stage_kind[2] == KIND_TERM0 || stage_kind[2] == KIND_TERM1;
    base_zero <= stage_first[2];
    base_result <= stage_kind[2] == KIND_TERM0;

    if (accumulator_load) begin
      acc_real <= base_real + product_real;
      acc_imag <= base_imag + term_imag;
    end

    if (stage_kind[3] == KIND_METRIC && (stage_first[3] || product_real > best_metric)) begin
      best_metric <= product_real;
      best_lag <= lag;
    end

    if (stage_kind[3] == KIND_ENERGY) begin
      energy[stage_slot[3]] <= energy_rounded[13:12] != 2'd0 ? 12'hFFF : energy_rounded[11:0];
    end

    if (basis_load) begin
      for (int m = 2; m <= MEM_TAPS; m++) begin
        basis[0][m] <= basis[0][m - 2];
        basis[1][m] <= basis[1][m - 2];
        basis[2][m] <= basis[2][m - 2];
      end
      basis[0][1] <= lag[0] ? feedback_spare : feedback_word[23:0];
      basis[0][0] <= lag[0] ? feedback_word[23:0] : feedback_word[47:24];
    end
    if (stage_kind[3] == KIND_ORDER1) begin
      basis[1][stage_slot[3]] <= {round_saturate(term_imag), round_saturate(product_real)};
    end
    if (stage_kind[3] == KIND_ORDER2) begin
      basis[2][stage_slot[3]] <= {round_saturate(term_imag), round_saturate(product_real)};
    end
  end

  // READ PORT
  always_ff @(posedge engine_clk) begin
    read_kind_1 <= {read_result, read_capture};
    read_select_1 <= read_address[1:0];
    read_kind_2 <= read_kind_1;
    read_select_2 <= read_select_1;
    if (read_kind_2[0]) begin
      read_data <= 16'(signed'(output_word[12 * read_select_2 +: 12]));
    end else if (read_kind_2[1]) begin
      read_data <= result_word[16 * read_select_2 +: 16];
    end else begin
      read_data <= 16'd0;
    end
  end

endmodule
