// Input framer: sample ring of four blocks, read out as overlapped frames in transform input order.
module dpd_framer (
  input  logic        clk,
  input  logic [11:0] smp_i_q,
  input  logic [11:0] smp_q_q,
  input  logic        sample_accept,
  input  logic [4:0]  sample_slot,
  input  logic [1:0]  block_index,
  input  logic [4:0]  block_phase,
  input  logic [4:0]  ended_count,
  input  logic [4:0]  earlier_count,
  input  logic        ended_restart,
  output logic [13:0] frame_real,    // real part of frame item frame_index
  output logic [13:0] frame_imag,    // imaginary part of frame item frame_index - 1
  output logic [4:0]  frame_index
);

  // RING WRITE
  // Word {block, slot[4:1]}, even slot in bits 31:0 and odd slot in bits 63:32, I in 11:0 and Q in 27:16.
  // An even slot waits for the odd slot after it, so that each word is written once. A block that ends on
  // an even slot writes that half alone at edge B + 34, one edge before the frame reads the block's first
  // slot. The phase count foretells only the wrapping boundary: a block cut by a realignment or a reset
  // keeps a waiting even slot until the next one replaces it, and no frame reads such a block's slots.
  logic [23:0] sample_word;
  logic [23:0] even_word;
  logic [23:0] odd_word;
  logic [5:0]  even_address;
  logic        even_waiting;
  logic        even_accept;
  logic        odd_accept;
  logic        even_flush;
  logic        write_enable;
  logic        write_single;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign even_accept = sample_accept && !sample_slot[0];
  assign odd_accept = sample_accept && sample_slot[0];
  assign even_flush = (block_phase == 5'd31) && (even_waiting || even_accept) && !odd_accept;

  always_ff @(posedge clk) begin
    sample_word <= {smp_q_q, smp_i_q};
    if (even_accept) begin
      even_word <= sample_word;
      even_address <= {block_index, sample_slot[4:1]};
    end
    if (odd_accept) begin
      odd_word <= sample_word;
    end
  end

  always_ff @(posedge clk) begin
    even_waiting <= (even_waiting || even_accept) && !odd_accept && !even_flush;
    write_enable <= odd_accept || even_flush;
    write_single <= !odd_accept;
  end

  assign write_data = {4'd0, odd_word[23:12], 4'd0, odd_word[11:0], 4'd0, even_word[23:12], 4'd0, even_word[11:0]};
  assign write_mask = write_single ? {32'h0, 32'hFFFF_FFFF} : {64{1'b1}};

  // FRAME READ
  // Block b is read at edges B + 34 to B + 65, once its last possible sample is in the ring. Frame item
  // n < 8 is slot 16 + n of block b - 1, item 8 + j is slot j of block b.
  logic [4:0] read_time;
  logic [4:0] item;
  logic overlap;
  logic [4:0] slot;
  logic [4:0] next_count;
  logic [1:0] frame_block;
  logic [1:0] read_block;
  logic [5:0] read_address;
  logic read_enable;
  logic read_overlap;
  logic [4:0] read_slot;
  logic slot_valid;
  logic slot_high;
  logic [63:0] read_data;
  logic [31:0] read_half;
  logic [13:0] imag_hold;

  assign read_time = block_phase + 5'd1;
  assign item = {read_time[0], read_time[3], read_time[2], read_time[1], read_time[4]};
  assign overlap = (item[4:3] == 2'b00);
  assign slot = overlap ? item + 5'd16 : item - 5'd8;
  assign frame_block = (read_time == 5'd0) ? block_index : read_block;

  // The counts may move on at the next edge, to the open block's count, so a slot is read when either the
  // present or the next counts make it valid.
  assign next_count = sample_slot + 5'(sample_accept);

  always_ff @(posedge clk) begin
    read_block <= frame_block;
    read_overlap <= overlap;
    read_slot <= slot;
    if (overlap) begin
      read_address <= {frame_block - 2'd1, 2'b10, item[2:1]};
      read_enable <= (!ended_restart && slot < earlier_count) || slot < ended_count;
    end else begin
      read_address <= {frame_block, item[4:1] - 4'd4};
      read_enable <= slot < ended_count || slot < next_count;
    end
  end

  // Missing slots and the overlap of a restart block read as zero
  always_ff @(posedge clk) begin
    if (read_overlap) begin
      slot_valid <= !ended_restart && (read_slot < earlier_count);
    end else begin
      slot_valid <= (read_slot < ended_count);
    end
    slot_high <= read_slot[0];
  end

  dpd_ram_2p64x64 u_ram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (even_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // Port samples shifted left by one into 14 bits, imaginary part one cycle behind
  assign read_half = slot_high ? read_data[63:32] : read_data[31:0];

  always_ff @(posedge clk) begin
    frame_real <= slot_valid ? {read_half[11], read_half[11:0], 1'b0} : 14'd0;
    imag_hold <= slot_valid ? {read_half[27], read_half[27:16], 1'b0} : 14'd0;
    frame_imag <= imag_hold;
    frame_index <= block_phase - 5'd1;
  end

endmodule
