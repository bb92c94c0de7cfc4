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
  // Word {block, slot[4:1]}, even slot in bits 31:0 and odd slot in bits 63:32, I in 11:0 and Q in 27:16
  logic [23:0] sample_word;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  always_ff @(posedge clk) begin
    sample_word <= {smp_q_q, smp_i_q};
  end

  assign write_data = {2{4'd0, sample_word[23:12], 4'd0, sample_word[11:0]}};
  assign write_mask = sample_slot[0] ? {32'hFFFF_FFFF, 32'h0} : {32'h0, 32'hFFFF_FFFF};

  // FRAME READ
  // Block b is read at edges B + 34 to B + 65, once its last possible sample is in the ring. Frame item
  // n < 8 is slot 16 + n of block b - 1, item 8 + j is slot j of block b.
  logic [4:0] read_time;
  logic [4:0] item;
  logic overlap;
  logic [1:0] frame_block;
  logic [1:0] read_block;
  logic [5:0] read_address;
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
  assign frame_block = (read_time == 5'd0) ? block_index : read_block;

  always_ff @(posedge clk) begin
    read_block <= frame_block;
    read_overlap <= overlap;
    if (overlap) begin
      read_address <= {frame_block - 2'd1, 2'b10, item[2:1]};
      read_slot <= item + 5'd16;
    end else begin
      read_address <= {frame_block, item[4:1] - 4'd4};
      read_slot <= item - 5'd8;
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
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (sample_accept),
    .write_address ({block_index, sample_slot[4:1]}),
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
