`timescale 1ns / 1ps

module scan_shift_tb;

  // CONSTANTS
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 15;
  localparam int COMPARED_BITS = 256;
  localparam real PERIOD_NS = 10.0;     // mode shift, 100 MHz

  // DUT PORTS
  logic              core_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               cfg_out_valid;
  wire               cfg_out_sop;
  wire  [15:0]       cfg_out_data;
  wire               dac_valid;
  wire  [11:0]       dac_i;
  wire  [11:0]       dac_q;

  dpd dut (
    .core_clk      (core_clk),
    .rst_n         (1'b1),
    .blk_strobe    (1'b0),
    .inst_id       (2'd0),
    .smp_valid     (1'b0),
    .smp_i         (12'd0),
    .smp_q         (12'd0),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cfg_in_valid  (1'b0),
    .cfg_in_sop    (1'b0),
    .cfg_in_data   (16'd0),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_sop   (cfg_out_sop),
    .cfg_out_data  (cfg_out_data),
    .dac_valid     (dac_valid),
    .dac_i         (dac_i),
    .dac_q         (dac_q),
    .fb_valid      (1'b0),
    .fb_i          (12'd0),
    .fb_q          (12'd0)
  );

  // CLOCK
  initial begin
    core_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) core_clk = ~core_clk;
    end
  end

  // CHAIN DESCRIPTION
  int chain_length [CHAINS];
  bit chain_inverts [CHAINS];
  int longest;

  task automatic read_chains();
    int value;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), value) || value < 1) begin
        $display("ERROR no +length%0d=<flops> given", k);
        $display("SCAN FAIL");
        $finish;
      end
      chain_length[k] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), value)) begin
        $display("ERROR no +invert%0d=<0|1> given", k);
        $display("SCAN FAIL");
        $finish;
      end
      chain_inverts[k] = value != 0;
      if (chain_length[k] > longest) begin
        longest = chain_length[k];
      end
    end
    if (longest + COMPARED_BITS > MAX_CYCLES) begin
      $display("ERROR a chain of %0d flops is longer than the bench holds", longest);
      $display("SCAN FAIL");
      $finish;
    end
  endtask

  // PATTERN
  // Each chain gets alternating runs of its own pseudo-random lengths, 8 to 40 cycles, so a crossed,
  // shortened or inverted chain shows at every run boundary. Runs rather than random bits keep the
  // functional logic behind the flops quiet, which sets the simulation time.
  bit pattern [CHAINS][MAX_CYCLES];

  task automatic make_patterns(input int cycles);
    logic [31:0] state;
    bit value;
    int run;
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h9E37_79B9 ^ (32'(k) * 32'h0101_0101 + 32'd1);
      value = k[0];
      run = 0;
      for (int t = 0; t < cycles; t++) begin
        if (run == 0) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          run = 8 + int'(state % 32'd33);
          value = !value;
        end
        pattern[k][t] = value;
        run--;
      end
    end
  endtask

  // SHIFT
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int cycles;
    int failed;
    logic expected;

    scan_en = 1'b1;
    scan_in = '0;
    read_chains();
    cycles = longest + COMPARED_BITS;
    make_patterns(cycles);
    for (int k = 0; k < CHAINS; k++) begin
      compared[k] = 0;
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end

    // The bit driven before edge t + 1 leaves scan_out[k] after edge t + length
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][t];
      end
      @(posedge core_clk);
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t + 1 >= chain_length[k]) begin
          expected = pattern[k][t + 1 - chain_length[k]] ^ chain_inverts[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0) begin
              first_mismatch[k] = t + 1;
              $display("MISMATCH chain %0d after edge %0d: scan_out=%b, expected %b", k, t + 1, scan_out[k], expected);
            end
          end
        end
      end
    end

    // VERDICT
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0 && compared[k] >= COMPARED_BITS) begin
        $display("CHAIN %0d PASS length %0d inverts %0d compared %0d", k, chain_length[k], chain_inverts[k], compared[k]);
      end else begin
        failed++;
        $display("CHAIN %0d FAIL length %0d inverts %0d compared %0d mismatches %0d first after edge %0d",
                 k, chain_length[k], chain_inverts[k], compared[k], mismatches[k], first_mismatch[k]);
      end
    end
    $display("SCAN %0s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
