// Output buffer: rounds the inverse transform to 12 bits, drops the overlap and releases slots in order.
module dpd_outbuf (
  input  logic        clk,
  input  logic        reset,
  input  logic        realignment,       // in the cycle after a realigning strobe's edge
  input  logic [13:0] in_real,           // real part of inverse output item in_index
  input  logic [13:0] in_imag,           // imaginary part of item in_index - 1
  input  logic [4:0]  in_index,
  input  logic [1:0]  block_index,
  input  logic        output_used = 1'b1, // block of the next item 0 carries samples (left open: every block)
  input  logic        release_valid,
  input  logic        release_boundary,
  input  logic        release_restart,
  input  logic        release_set,
  output logic        pd_in_valid,
  output logic [11:0] pd_in_i,
  output logic [11:0] pd_in_q,
  output logic        pd_in_boundary,
  output logic        pd_in_restart,
  output logic        pd_in_set
);

  // z = sat12(rnd(y, 1))
  function automatic logic [11:0] round_output(input logic [13:0] value);
    logic [13:0] halved;
    halved = {value[13], value[13:1]} + {13'd0, value[0] & ~value[13]};
    return (halved[13:11] == '0 || halved[13:11] == '1) ? halved[11:0] : {halved[13], {11{~halved[13]}}};
  endfunction

  // OUTPUT RAM WRITE
  // Inverse output item t is sample n = 16 t0 + 8 t3 + 4 t2 + 2 t1 + t4 of the frame, slot n - 8.
  // The block's item 0 arrives 122 edges after its boundary, three boundaries later. A block without
  // samples is not written, because no slot of it is ever released.
  logic [4:0] sample;
  logic [11:0] real_round;
  logic [4:0] slot;
  logic keep;
  logic [1:0] write_block;
  logic write_used;
  logic write_enable;
  logic [5:0] write_address;
  logic write_high;
  logic [23:0] write_sample;

  assign sample = {in_index[0], in_index[3], in_index[2], in_index[1], in_index[4]};

  always_ff @(posedge clk) begin
    real_round <= round_output(in_real);
    slot <= sample - 5'd8;
    keep <= (sample[4:3] != 2'b00);
    if (in_index == 5'd0) begin
      write_block <= block_index - 2'd3;
      write_used <= output_used;
    end
  end

  always_ff @(posedge clk) begin
    write_enable <= keep && write_used;
    write_address <= {write_block, slot[4:1]};
    write_high <= slot[0];
    write_sample <= {round_output(in_imag), real_round};
  end

  // RELEASE
  // The read pointer restarts at each delayed boundary; each delayed accept flag reads the next slot
  logic [1:0] block_select;
  logic [4:0] slot_select;
  logic [1:0] read_block;
  logic [4:0] read_pointer;
  logic [5:0] read_address;
  logic read_enable;
  logic read_high;
  logic read_high_delay;
  logic [63:0] read_data;
  logic [3:0] flags_one;
  logic [3:0] flags_two;

  assign block_select = release_boundary ? block_index : read_block;
  assign slot_select = release_boundary ? 5'd0 : read_pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
      read_enable <= 1'b0;
      flags_one <= '0;
      flags_two <= '0;
      pd_in_valid <= 1'b0;
      pd_in_boundary <= 1'b0;
      pd_in_restart <= 1'b0;
      pd_in_set <= 1'b0;
    end else begin
      read_pointer <= slot_select + 5'(release_valid);
      read_enable <= release_valid;
      // A realignment at edge R clears the flags in flight here at edge R + 1
      flags_one <= realignment ? 4'd0 : {release_valid, release_boundary, release_restart, release_set};
      flags_two <= realignment ? 4'd0 : flags_one;
      {pd_in_valid, pd_in_boundary, pd_in_restart, pd_in_set} <= realignment ? 4'd0 : flags_two;
    end
  end

  always_ff @(posedge clk) begin
    read_block <= block_select;
    read_address <= {block_select, slot_select[4:1]};
    read_high <= slot_select[0];
    read_high_delay <= read_high;
  end

  dpd_ram_2p64x64 u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({2{4'd0, write_sample[23:12], 4'd0, write_sample[11:0]}}),
    .write_mask    (write_high ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF})
  );

  always_ff @(posedge clk) begin
    pd_in_i <= read_high_delay ? read_data[43:32] : read_data[11:0];
    pd_in_q <= read_high_delay ? read_data[59:48] : read_data[27:16];
  end

endmodule
