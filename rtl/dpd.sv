// Transmit linearizer: overlap-save equalizer, memory-polynomial predistorter and training engine.
module dpd #(
  parameter int MEM_TAPS = 3
) (
  // NORTH
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        blk_strobe,
  input  logic [1:0]  inst_id,
  input  logic        smp_valid,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // WEST
  input  logic        cfg_in_valid,
  input  logic        cfg_in_sop,
  input  logic [15:0] cfg_in_data,

  // EAST
  output logic        cfg_out_valid,
  output logic        cfg_out_sop,
  output logic [15:0] cfg_out_data,

  // SOUTH
  output logic        dac_valid,
  output logic [11:0] dac_i,
  output logic [11:0] dac_q,
  input  logic        fb_valid,
  input  logic [11:0] fb_i,
  input  logic [11:0] fb_q
);

  localparam int LATENCY = 169;

  // RESET TREE
  // rst_n is registered at the north edge and passes two more stages, so the units see it three edges late.
  logic reset_stage0;
  logic reset_stage1;
  logic reset_stage2;
  logic reset;

  always_ff @(posedge core_clk) begin
    reset_stage0 <= rst_n;
    reset_stage1 <= reset_stage0;
    reset_stage2 <= reset_stage1;
  end

  assign reset = !reset_stage2;

  // NORTH INPUT REGISTERS
  logic        strobe_q;
  logic        smp_valid_q;
  logic [11:0] smp_i_q;
  logic [11:0] smp_q_q;
  logic [1:0]  inst_id_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      strobe_q <= 1'b0;
      smp_valid_q <= 1'b0;
    end else begin
      strobe_q <= blk_strobe;
      smp_valid_q <= smp_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    smp_i_q <= smp_i;
    smp_q_q <= smp_q;
    inst_id_q <= inst_id;
  end

  // SOUTH INPUT REGISTERS
  logic        fb_valid_q;
  logic [11:0] fb_i_q;
  logic [11:0] fb_q_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      fb_valid_q <= 1'b0;
    end else begin
      fb_valid_q <= fb_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    fb_i_q <= fb_i;
    fb_q_q <= fb_q;
  end

  // TIMEBASE
  logic       block_start;
  logic       block_set;
  logic       timebase_aligned;
  logic       strobe_error;
  logic       overflow_error;
  logic       short_block_error;
  logic       realignment;
  logic       sample_accept;
  logic [4:0] sample_slot;
  logic [1:0] block_index;
  logic [4:0] block_phase;
  logic [4:0] ended_count;
  logic [4:0] earlier_count;
  logic       ended_restart;
  logic       equalizer_set;
  logic       release_valid;
  logic       release_boundary;
  logic       release_restart;
  logic       release_set;

  dpd_timebase u_timebase (
    .clk               (core_clk),
    .reset             (reset),
    .strobe_q          (strobe_q),
    .smp_valid_q       (smp_valid_q),
    .block_set         (block_set),
    .block_start       (block_start),
    .block_restart     (),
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

  // BLOCK USE
  // One bit a block, shifted in when the next block starts: the block accepted a sample. Bit 1 belongs to
  // the block whose bins enter the equalizer next and bit 2 to the block whose outputs the output buffer
  // writes next, as the sets of the timebase do.
  logic [2:0] block_used;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      block_used <= '0;
    end else if (block_start) begin
      block_used <= {block_used[1:0], ended_count != 5'd0};
    end
  end

  // FRAMER
  logic [13:0] frame_real;
  logic [13:0] frame_imag;
  logic [4:0]  frame_index;

  dpd_framer u_framer (
    .clk           (core_clk),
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

  // FORWARD TRANSFORM
  logic [13:0] bin_real;
  logic [13:0] bin_imag;
  logic [4:0]  bin_index;

  dpd_fft #(
    .INVERSE (0)
  ) u_forward (
    .clk       (core_clk),
    .in_real   (frame_real),
    .in_imag   (frame_imag),
    .in_index  (frame_index),
    .out_real  (bin_real),
    .out_imag  (bin_imag),
    .out_index (bin_index)
  );

  // EQUALIZER
  logic        coef_write_enable;
  logic [5:0]  coef_write_address;
  logic [13:0] coef_write_real;
  logic [13:0] coef_write_imag;
  logic [13:0] equalized_real;
  logic [13:0] equalized_imag;
  logic [4:0]  equalized_index;

  dpd_equalizer u_equalizer (
    .clk                (core_clk),
    .in_real            (bin_real),
    .in_imag            (bin_imag),
    .in_index           (bin_index),
    .equalizer_set      (equalizer_set),
    .equalizer_used     (block_used[1]),
    .coef_write_enable  (coef_write_enable),
    .coef_write_address (coef_write_address),
    .coef_write_real    (coef_write_real),
    .coef_write_imag    (coef_write_imag),
    .out_real           (equalized_real),
    .out_imag           (equalized_imag),
    .out_index          (equalized_index)
  );

  // INVERSE TRANSFORM
  logic [13:0] inverse_real;
  logic [13:0] inverse_imag;
  logic [4:0]  inverse_index;

  dpd_fft #(
    .INVERSE (1)
  ) u_inverse (
    .clk       (core_clk),
    .in_real   (equalized_real),
    .in_imag   (equalized_imag),
    .in_index  (equalized_index),
    .out_real  (inverse_real),
    .out_imag  (inverse_imag),
    .out_index (inverse_index)
  );

  // OUTPUT BUFFER
  logic        pd_in_valid;
  logic [11:0] pd_in_i;
  logic [11:0] pd_in_q;
  logic        pd_in_boundary;
  logic        pd_in_restart;
  logic        pd_in_set;

  dpd_outbuf u_outbuf (
    .clk              (core_clk),
    .reset            (reset),
    .realignment      (realignment),
    .in_real          (inverse_real),
    .in_imag          (inverse_imag),
    .in_index         (inverse_index),
    .block_index      (block_index),
    .output_used      (block_used[2]),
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

  // PREDISTORTER
  logic [MEM_TAPS-1:0] gain_write_enable;
  logic [6:0]          gain_write_address;
  logic                gain_write_set;
  logic [13:0]         gain_write_real;
  logic [13:0]         gain_write_imag;

  dpd_predistorter #(
    .MEM_TAPS (MEM_TAPS)
  ) u_predistorter (
    .clk                (core_clk),
    .reset              (reset),
    .realignment        (realignment),
    .pd_in_valid        (pd_in_valid),
    .pd_in_i            (pd_in_i),
    .pd_in_q            (pd_in_q),
    .pd_in_boundary     (pd_in_boundary),
    .pd_in_restart      (pd_in_restart),
    .pd_in_set          (pd_in_set),
    .gain_write_enable  (gain_write_enable),
    .gain_write_address (gain_write_address),
    .gain_write_set     (gain_write_set),
    .gain_write_real    (gain_write_real),
    .gain_write_imag    (gain_write_imag),
    .dac_valid          (dac_valid),
    .dac_i              (dac_i),
    .dac_q              (dac_q)
  );

  // CONFIGURATION
  logic        train_arm;
  logic        train_latch;
  logic [7:0]  fb_delay;
  logic        train_busy;
  logic        train_done;
  logic [5:0]  train_lag;
  logic        read_active;
  logic        read_enable;
  logic [11:0] read_address;
  logic [15:0] read_data;

  dpd_config #(
    .MEM_TAPS (MEM_TAPS),
    .LATENCY  (LATENCY)
  ) u_config (
    .clk                (core_clk),
    .reset              (reset),
    .inst_id            (inst_id_q),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_sop         (cfg_in_sop),
    .cfg_in_data        (cfg_in_data),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_sop        (cfg_out_sop),
    .cfg_out_data       (cfg_out_data),
    .block_start        (block_start),
    .realignment        (realignment),
    .timebase_aligned   (timebase_aligned),
    .strobe_error       (strobe_error),
    .overflow_error     (overflow_error),
    .short_block_error  (short_block_error),
    .block_set          (block_set),
    .coef_write_enable  (coef_write_enable),
    .coef_write_address (coef_write_address),
    .coef_write_real    (coef_write_real),
    .coef_write_imag    (coef_write_imag),
    .gain_write_enable  (gain_write_enable),
    .gain_write_address (gain_write_address),
    .gain_write_set     (gain_write_set),
    .gain_write_real    (gain_write_real),
    .gain_write_imag    (gain_write_imag),
    .train_arm          (train_arm),
    .train_latch        (train_latch),
    .fb_delay           (fb_delay),
    .train_busy         (train_busy),
    .train_done         (train_done),
    .train_lag          (train_lag),
    .read_active        (read_active),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data)
  );

  // TRAINING ENGINE
  dpd_train #(
    .MEM_TAPS (MEM_TAPS)
  ) u_train (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .train_arm    (train_arm),
    .train_latch  (train_latch),
    .fb_delay     (fb_delay),
    .train_busy   (train_busy),
    .train_done   (train_done),
    .train_lag    (train_lag),
    .dac_valid    (dac_valid),
    .dac_i        (dac_i),
    .dac_q        (dac_q),
    .fb_valid_q   (fb_valid_q),
    .fb_i_q       (fb_i_q),
    .fb_q_q       (fb_q_q),
    .read_active  (read_active),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data)
  );

  // SCAN
  // The flow stitches the chains and replaces these ties
  assign scan_out = '0;

endmodule
