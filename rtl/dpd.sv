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

  // Scan chains are stitched in the flow
  assign scan_out = '0;

endmodule
