// Clock-domain crossings

module dnr_cdc (
  input  logic         pclk,
  input  logic         apb_rst,
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic [10:0]  strip_height,
  input  logic         strip_narrow,
  input  logic         strip_written,
  input  logic         load_mode,
  input  logic         start_written,
  input  logic [9:0]   readback_addr,
  input  logic         readback_written,
  output logic         core_in_reset,
  output logic         status_armed,
  output logic         status_busy,
  output logic         status_loading,
  output logic         readback_pending,
  output logic [127:0] readback_word,
  output logic [9:0]   load_count_apb,
  output logic         done_event,
  output logic         framing_event,

  output logic [10:0]  cfg_height,
  output logic         cfg_narrow,
  output logic         load_req,
  output logic         start_pulse,
  output logic         rb_req,
  output logic [9:0]   rb_addr,
  input  logic         rb_ack,
  input  logic [127:0] rb_data,
  input  logic         st_armed,
  input  logic         st_busy,
  input  logic         st_loading,
  input  logic [9:0]   load_count,
  input  logic         ev_done,
  input  logic         ev_framing
);

  // Strip configuration into the core
  dnr_cdc_config u_config (
    .pclk          (pclk),
    .apb_rst       (apb_rst),
    .scan_en       (scan_en),
    .strip_height  (strip_height),
    .strip_narrow  (strip_narrow),
    .strip_written (strip_written),
    .clk           (clk),
    .cfg_height    (cfg_height),
    .cfg_narrow    (cfg_narrow)
  );

  // Load mode level
  dnr_sync u_load_sync (
    .clk (clk),
    .d   (load_mode),
    .q   (load_req)
  );

  // The APB reset, as the core sees it
  logic apb_rst_core;

  dnr_sync u_apb_reset_sync (
    .clk (clk),
    .d   (apb_rst),
    .q   (apb_rst_core)
  );

  // One core pulse for each START write
  dnr_cdc_pulse u_start (
    .source_clk        (pclk),
    .source_rst        (apb_rst),
    .source_target_rst (core_in_reset),
    .source_pulse      (start_written),
    .target_clk        (clk),
    .target_rst        (core_rst),
    .target_pulse      (start_pulse)
  );

  // Weight read-back
  dnr_cdc_readback u_readback (
    .pclk             (pclk),
    .apb_rst          (apb_rst),
    .scan_en          (scan_en),
    .readback_addr    (readback_addr),
    .readback_written (readback_written),
    .readback_pending (readback_pending),
    .readback_word    (readback_word),
    .clk              (clk),
    .core_rst         (core_rst),
    .rb_req           (rb_req),
    .rb_addr          (rb_addr),
    .rb_ack           (rb_ack),
    .rb_data          (rb_data)
  );

  // Core status levels, launched from local flops
  logic armed_q;
  logic busy_q;
  logic loading_q;

  always_ff @(posedge clk) begin
    armed_q   <= st_armed;
    busy_q    <= st_busy;
    loading_q <= st_loading;
  end

  dnr_sync u_armed_sync (
    .clk (pclk),
    .d   (armed_q),
    .q   (status_armed)
  );

  dnr_sync u_busy_sync (
    .clk (pclk),
    .d   (busy_q),
    .q   (status_busy)
  );

  dnr_sync u_loading_sync (
    .clk (pclk),
    .d   (loading_q),
    .q   (status_loading)
  );

  dnr_sync u_reset_sync (
    .clk (pclk),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  // Words written in load mode
  dnr_cdc_count u_count (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .load_count     (load_count),
    .pclk           (pclk),
    .apb_rst        (apb_rst),
    .load_count_apb (load_count_apb)
  );

  // Interrupt events out of the core
  dnr_cdc_pulse u_done (
    .source_clk        (clk),
    .source_rst        (core_rst),
    .source_target_rst (apb_rst_core),
    .source_pulse      (ev_done),
    .target_clk        (pclk),
    .target_rst        (apb_rst),
    .target_pulse      (done_event)
  );

  dnr_cdc_pulse u_framing (
    .source_clk        (clk),
    .source_rst        (core_rst),
    .source_target_rst (apb_rst_core),
    .source_pulse      (ev_framing),
    .target_clk        (pclk),
    .target_rst        (apb_rst),
    .target_pulse      (framing_event)
  );

endmodule
