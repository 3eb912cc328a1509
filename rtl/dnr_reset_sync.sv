// Reset synchronizer

module dnr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic stop,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic rst_q;

  // sample assertion and release alike
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    rst_q  <= ~stage2;
  end

  // The stages are scan flops, so in test the chains set the reset directly.
  assign stop = ~stage2;
  assign rst  = rst_q;

endmodule
