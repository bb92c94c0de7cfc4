package dpd_ram_writes;

  // PROBES ATTACHED
  int capture_probes;
  int result_probes;

  // WRITES SEEN
  int          capture_count;
  logic [7:0]  capture_address;
  logic [63:0] capture_data;
  int          result_count;
  logic [6:0]  result_address;
  logic [63:0] result_data;

endpackage

module dpd_capture_write_probe
  import dpd_ram_writes::*;
(
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in
);

  initial begin
    capture_probes = capture_probes + 1;
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      capture_count = capture_count + 1;
      capture_address = addr_in;
      capture_data = wd_in;
    end
  end

endmodule

module dpd_result_write_probe
  import dpd_ram_writes::*;
(
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [6:0]  addr_in,
  input logic [63:0] wd_in
);

  initial begin
    result_probes = result_probes + 1;
  end

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      result_count = result_count + 1;
      result_address = addr_in;
      result_data = wd_in;
    end
  end

endmodule
