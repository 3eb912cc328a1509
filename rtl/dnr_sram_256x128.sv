// Single-port SRAM, 256 x 128

module dnr_sram_256x128 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic selected;
  logic memory_clk;

  // Hold the memory inactive in test mode, so that neither a shift nor a
  // capture reads or writes it, whatever the chains load into its controls.
  assign selected = ce & ~test_mode;

  // Clock the memory only in cycles in which it is selected. Its clock pin
  // draws most of its power, and draws it on every edge. The test enable is
  // tied low, so the gate also stays shut through a shift.
  dnr_clock_gate u_gate (
    .clk     (clk),
    .en      (selected),
    .test_en (1'b0),
    .gclk    (memory_clk)
  );

  fakeram_256x128 u_mem (
    .clk     (memory_clk),
    .ce_in   (selected),
    .we_in   (we & ~test_mode),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
