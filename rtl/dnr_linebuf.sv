// Line buffers

module dnr_linebuf (
  input  logic         clk,
  input  logic         rst,
  input  logic         stop,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         ring_rd_valid,
  input  logic [2:0]   ring_rd_bank,
  input  logic [7:0]   ring_rd_addr,
  input  logic         pix_rd_valid,
  input  logic [7:0]   pix_rd_addr,
  input  logic         collect_wr_valid,
  input  logic [2:0]   collect_wr_bank,
  input  logic [7:0]   collect_wr_addr,
  input  logic [127:0] collect_wr_data,
  input  logic         collect_pix_valid,
  input  logic [7:0]   collect_pix_addr,
  input  logic         out_rd_valid,
  input  logic [7:0]   out_rd_addr,
  input  logic         bank6_busy,
  input  logic         bank7_busy,
  input  logic         strip_start,
  input  logic         strip_run,
  input  logic         strip_narrow,
  input  logic [10:0]  stage_rows,
  input  logic         pix_in_valid,
  input  logic [31:0]  pix_in_data,
  output logic         pix_in_ready,
  output logic [10:0]  pix_rows,
  output logic [127:0] ring_data,
  output logic [79:0]  pix_word,
  output logic         stage_valid,
  output logic [79:0]  stage_data
);

  // write the pixel ring
  logic        writer_valid;
  logic [7:0]  writer_addr;
  logic [79:0] writer_data;
  logic        writer_grant;

  dnr_linebuf_pixel u_pixel (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .strip_start  (strip_start),
    .strip_run    (strip_run),
    .strip_narrow (strip_narrow),
    .stage_rows   (stage_rows),
    .in_valid     (pix_in_valid),
    .in_data      (pix_in_data),
    .in_ready     (pix_in_ready),
    .rows         (pix_rows),
    .wr_valid     (writer_valid),
    .wr_addr      (writer_addr),
    .wr_data      (writer_data),
    .wr_grant     (writer_grant)
  );

  // Stream writes and the output drain take a macro only outside the
  // phases that own it.
  assign writer_grant = writer_valid && !bank6_busy && !stop;
  logic out_rd_grant;

  assign out_rd_grant = out_rd_valid && !bank7_busy && !stop;

  // share the ring macros
  logic [127:0] bank_rdata [8];
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [7:0]   bank_addr [8];
  logic [127:0] bank_wdata [8];

  for (genvar b = 0; b < 6; b++) begin : g_ring
    logic read_hit;
    logic write_hit;

    assign read_hit = ring_rd_valid && (ring_rd_bank == 3'(b));
    assign write_hit = collect_wr_valid && (collect_wr_bank == 3'(b));
    assign bank_ce[b] = (read_hit || write_hit) && !stop;
    assign bank_we[b] = write_hit;
    assign bank_addr[b] = write_hit ? collect_wr_addr : ring_rd_addr;
    assign bank_wdata[b] = collect_wr_data;

`ifndef SYNTHESIS
    // Arm the asserts after the first reset, because a simulation may start in any state.
    bit checks_on = 1'b0;

    always @(posedge clk) begin
      if (rst === 1'b1) begin
        checks_on <= 1'b1;
      end
    end

    a_one_access : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(read_hit && write_hit))
      else $error("line buffer bank %0d: read and write in one cycle", b);
`endif
  end

  // share the pixel ring
  logic pixel_seq;
  logic pixel_collect;

  assign pixel_seq = pix_rd_valid;
  assign pixel_collect = collect_pix_valid;
  assign bank_ce[6] = (pixel_seq || pixel_collect || writer_grant) && !stop;
  assign bank_we[6] = writer_grant;
  assign bank_addr[6] = writer_grant ? writer_addr : (pixel_collect ? collect_pix_addr : pix_rd_addr);
  assign bank_wdata[6] = {48'd0, writer_data};

`ifndef SYNTHESIS
  // Arm the asserts after the first reset, because a simulation may start in any state.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  a_one_access_pixel : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    $onehot0({pixel_seq, pixel_collect, writer_grant}))
    else $error("pixel ring: more than one access in a cycle");
`endif

  // share the output staging
  logic stage_write;

  assign stage_write = collect_wr_valid && (collect_wr_bank == 3'd7);
  assign bank_ce[7] = (stage_write || out_rd_grant) && !stop;
  assign bank_we[7] = stage_write;
  assign bank_addr[7] = stage_write ? collect_wr_addr : out_rd_addr;
  assign bank_wdata[7] = collect_wr_data;

`ifndef SYNTHESIS
  a_one_access_stage : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
    !(stage_write && out_rd_grant))
    else $error("output staging: write and drain read in one cycle");
`endif

  for (genvar b = 0; b < 8; b++) begin : g_bank
    dnr_sram_256x128 u_sram (
      .clk   (clk),
      .test_mode (test_mode),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (bank_wdata[b]),
      .rdata (bank_rdata[b])
    );
  end

  // flag the reads
  logic       ring_read;
  logic [2:0] ring_bank;
  logic       pix_read;
  logic       stage_read;
  logic       flag_clk;

  dnr_clock_gate u_gate_flag (
    .clk (clk),
    .en      (rst || ring_rd_valid || ring_read || pixel_seq || pixel_collect || pix_read ||
              out_rd_grant || stage_read || stage_valid),
    .test_en (scan_en),
    .gclk    (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst) begin
      ring_read <= 1'b0;
      ring_bank <= '0;
      pix_read <= 1'b0;
      stage_read <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      ring_read <= ring_rd_valid;
      ring_bank <= ring_rd_bank;
      pix_read <= pixel_seq || pixel_collect;
      stage_read <= out_rd_grant;
      stage_valid <= stage_read;
    end
  end

  // register the read data
  logic ring_clk;
  logic pix_clk;
  logic stage_clk;

  dnr_clock_gate u_gate_ring (
    .clk     (clk),
    .en      (ring_read),
    .test_en (scan_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring_data <= bank_rdata[ring_bank];
  end

  dnr_clock_gate u_gate_pix (
    .clk     (clk),
    .en      (pix_read),
    .test_en (scan_en),
    .gclk    (pix_clk)
  );

  always_ff @(posedge pix_clk) begin
    pix_word <= bank_rdata[6][79:0];
  end

  dnr_clock_gate u_gate_stage (
    .clk     (clk),
    .en      (stage_read),
    .test_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data <= bank_rdata[7][79:0];
  end

endmodule
