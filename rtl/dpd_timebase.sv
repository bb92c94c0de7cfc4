// Block timebase: phase count, strobe alignment, sample acceptance and the delay line of accept flags.
module dpd_timebase (
  input  logic       clk,
  input  logic       reset,
  input  logic       strobe_q,
  input  logic       smp_valid_q,
  input  logic       block_set,           // set of the block announced by block_start
  output logic       block_start,
  output logic       block_restart,
  output logic       timebase_aligned,
  output logic       strobe_error,
  output logic       overflow_error,
  output logic       short_block_error,
  output logic       realignment,         // in the cycle after a realigning strobe's edge
  output logic       sample_accept,
  output logic [4:0] sample_slot,
  output logic [1:0] block_index,
  output logic [4:0] block_phase,
  output logic [4:0] ended_count,         // samples of the block that ended at the last boundary
  output logic [4:0] earlier_count,       // samples of the block before it
  output logic       ended_restart,       // the block that ended was the first of its epoch
  output logic       equalizer_set,
  output logic       release_valid,
  output logic       release_boundary,
  output logic       release_restart,
  output logic       release_set
);

  // The block registers describe the transfer sampled at port edge x and are loaded at edge x + 1. A
  // sample sampled at edge e reaches pd_in_* after edge e + 156 and the DAC after edge e + 168 = e + L - 1:
  //
  //   edge        boundary B, slot j sampled at e
  //   e + 1       sample_accept, sample_slot
  //   e + 3       framer RAM write of an odd slot and the even slot before it
  //   B + 34      framer RAM write of an even slot that ends its block
  //   B + 34 + t  framer RAM read of transform input t, t = 0..31
  //   B + 35 + t  forward transform input (real part, imaginary part one cycle later)
  //   B + 77 + t  equalizer input (forward transform 42)
  //   B + 80 + t  inverse transform input (equalizer 3)
  //   B + 122 + t output buffer input (inverse transform 42)
  //   B + 125 + t output RAM write
  //   e + 153     release_valid, release_boundary (accept flag delayed by 152)
  //   e + 155     output RAM read
  //   e + 156     pd_in_*, then the predistorter's 12 cycles
  //
  // Slot j leaves the inverse transform as its item t with t - j at most 23, so its output RAM word is
  // written at or before edge B + 148 + j, seven or more edges before the read at e + 155 >= B + j + 155.

  localparam int RELEASE_DELAY = 152;        // sample_accept to release_valid
  localparam int AGE_LIMIT = RELEASE_DELAY;  // epoch age saturates here

  // PHASE AND ALIGNMENT
  logic wrap;
  logic align;
  logic realign;
  logic boundary;
  logic restart;
  logic running;
  logic full;
  logic accept;
  logic [4:0] block_count;
  logic current_restart;
  logic [4:0] set_history;
  logic [7:0] epoch_age;
  logic epoch_old;

  assign wrap = timebase_aligned && (block_phase == 5'd31);
  assign align = strobe_q && !timebase_aligned;
  assign realign = strobe_q && timebase_aligned && (block_phase != 5'd31);
  assign boundary = align || realign || wrap;
  assign restart = align || realign;
  assign running = timebase_aligned || strobe_q;
  assign realignment = realign;

  // At most 24 samples a block
  assign full = (block_count == 5'd24);
  assign accept = smp_valid_q && running && (boundary || !full);

  always_ff @(posedge clk) begin
    if (reset) begin
      timebase_aligned <= 1'b0;
      block_phase <= '0;
      block_count <= '0;
      block_index <= '0;
      block_start <= 1'b0;
      block_restart <= 1'b0;
      strobe_error <= 1'b0;
      overflow_error <= 1'b0;
      short_block_error <= 1'b0;
      sample_accept <= 1'b0;
      sample_slot <= '0;
    end else begin
      timebase_aligned <= running;
      block_phase <= (boundary || !running) ? 5'd0 : block_phase + 5'd1;
      block_count <= boundary ? 5'(accept) : block_count + 5'(accept);
      block_index <= block_index + 2'(boundary);
      block_start <= boundary;
      block_restart <= restart;
      strobe_error <= realign;
      overflow_error <= smp_valid_q && running && !boundary && full;
      short_block_error <= wrap && (block_count != 5'd0) && !full;
      sample_accept <= accept;
      sample_slot <= boundary ? 5'd0 : block_count;
    end
  end

  // BLOCK HISTORY
  // Counts and restart marks of the two blocks the framer reads, and the sets of the blocks in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      ended_count <= '0;
      earlier_count <= '0;
      current_restart <= 1'b0;
      ended_restart <= 1'b0;
      set_history <= '0;
    end else begin
      if (boundary) begin
        ended_count <= block_count;
        earlier_count <= ended_count;
        current_restart <= restart;
        ended_restart <= current_restart;
      end
      if (block_start) begin
        set_history <= {set_history[3:0], block_set};
      end
    end
  end

  // The equalizer takes a block's set at edge B + 76, when two later blocks have started
  assign equalizer_set = set_history[2];

  // DELAY LINE OF ACCEPT FLAGS
  // Flags are not cleared in the line. A flag or delayed boundary older than the last restart
  // boundary (reset or realignment) is masked at the end, which is the same as clearing it.
  logic [RELEASE_DELAY-2:0] accept_delay;

  always_ff @(posedge clk) begin
    accept_delay <= {accept_delay[RELEASE_DELAY-3:0], sample_accept};
  end

  // Edges since the last restart boundary
  assign epoch_old = (epoch_age >= 8'(AGE_LIMIT - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_age <= '0;
    end else if (restart || !running) begin
      epoch_age <= '0;
    end else if (epoch_age != 8'(AGE_LIMIT)) begin
      epoch_age <= epoch_age + 8'd1;
    end
  end

  // Boundary B shows at edge B + 153, when the phase of edge B + 151 is 23. Nothing from before a
  // restart boundary R is released from edge R + 1 on.
  logic release_phase;

  assign release_phase = (block_phase == 5'((RELEASE_DELAY - 1) % 32));

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
      release_boundary <= 1'b0;
      release_restart <= 1'b0;
      release_set <= 1'b0;
    end else begin
      release_valid <= accept_delay[RELEASE_DELAY-2] && epoch_old && !restart;
      release_boundary <= release_phase && epoch_old && !restart;
      release_restart <= release_phase && (epoch_age == 8'(AGE_LIMIT - 1)) && !restart;
      release_set <= set_history[4];
    end
  end

endmodule
