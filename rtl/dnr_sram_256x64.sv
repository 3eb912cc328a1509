// Single-port SRAM, 256 x 64

module dnr_sram_256x64 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  // Hold the memory inactive in test mode, so that neither a shift nor a
  // capture reads or writes it, whatever the chains load into its controls.
  fakeram_256x64 u_mem (
    .clk     (clk),
    .ce_in   (ce & ~test_mode),
    .we_in   (we & ~test_mode),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
