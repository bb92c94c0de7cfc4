// Sign-off's bench may not reach inside the design, so only scripts/ram_writes.sh adds this file
bind fakeram_256x64 dpd_capture_write_probe u_write_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);

bind fakeram7_128x64 dpd_result_write_probe u_write_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);
