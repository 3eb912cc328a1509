// Sequencer

module dnr_seq (
  input  logic        clk,
  input  logic        rst,
  input  logic        stop,
  input  logic        scan_en,
  input  logic [10:0] cfg_height,
  input  logic        cfg_narrow,
  input  logic        load_req,
  input  logic        start_pulse,
  input  logic        pix_transfer,
  input  logic        hid_transfer,
  input  logic        mv_transfer,
  input  logic        pix_tlast,
  input  logic        pix_tuser,
  input  logic        hid_tlast,
  input  logic        hid_tuser,
  input  logic        mv_tlast,
  input  logic        mv_tuser,
  input  logic        pix_row_seen,
  input  logic        hid_row_seen,
  input  logic        pix_in_valid,
  output logic        pix_allow,
  output logic        hid_allow,
  output logic        mv_allow,
  output logic        armed,
  output logic        busy,
  output logic        loading,
  output logic        load_start,
  output logic        strip_start,
  output logic        strip_run,
  output logic [10:0] strip_height,
  output logic        strip_narrow,
  output logic        ev_done,
  output logic        ev_framing,
  input  logic [10:0] pix_rows,
  input  logic [10:0] hid_rows,
  input  logic [6:0]  mv_rows,
  input  logic [10:0] out_rows,
  input  logic        collect_done,
  output logic        collect_start,
  output logic [2:0]  collect_bank,
  output logic        collect_half,
  output logic        collect_stage_slot,
  output logic [2:0]  collect_pix_slot,
  output logic        warp_go,
  output logic [10:0] warp_go_row,
  output logic [10:0] warp_row,
  output logic        bank6_busy,
  output logic        bank7_busy,
  output logic        ring_rd_valid,
  output logic [2:0]  ring_rd_bank,
  output logic [7:0]  ring_rd_addr,
  output logic        pix_rd_valid,
  output logic [7:0]  pix_rd_addr,
  output logic        feed_valid,
  output logic [3:0]  feed_tile,
  output logic        feed_pad,
  output logic        feed_l1,
  output logic [1:0]  feed_pos,
  output logic        wt_valid,
  output logic [9:0]  wt_addr,
  output logic        wt_kind,
  output logic        wt_first,
  output logic        wt_last,
  output logic        wt_pset,
  output logic        wt_narrow,
  output logic [1:0]  wt_pidx
);

  dnr_seq_strip u_strip (
    .clk          (clk),
    .rst          (rst),
    .stop         (stop),
    .scan_en      (scan_en),
    .cfg_height   (cfg_height),
    .cfg_narrow   (cfg_narrow),
    .load_req     (load_req),
    .start_pulse  (start_pulse),
    .pix_transfer (pix_transfer),
    .hid_transfer (hid_transfer),
    .mv_transfer  (mv_transfer),
    .pix_tlast    (pix_tlast),
    .pix_tuser    (pix_tuser),
    .hid_tlast    (hid_tlast),
    .hid_tuser    (hid_tuser),
    .mv_tlast     (mv_tlast),
    .mv_tuser     (mv_tuser),
    .pix_row_seen  (pix_row_seen),
    .hid_row_seen  (hid_row_seen),
    .pix_in_valid (pix_in_valid),
    .pix_allow    (pix_allow),
    .hid_allow    (hid_allow),
    .mv_allow     (mv_allow),
    .armed        (armed),
    .busy         (busy),
    .loading      (loading),
    .load_start   (load_start),
    .strip_start  (strip_start),
    .strip_run    (strip_run),
    .strip_height (strip_height),
    .strip_narrow (strip_narrow),
    .ev_done      (ev_done),
    .ev_framing   (ev_framing)
  );

  // pick and describe phases
  logic       param_start;
  logic       phase_start;
  logic       kind_l1;
  logic       kind_l6;
  logic       pset;
  logic [9:0] weight_base;
  logic [9:0] param_base;
  logic       read_group;
  logic [2:0] slot_top;
  logic [2:0] slot_mid;
  logic [2:0] slot_bot;
  logic       pad_top;
  logic       pad_bot;
  logic [2:0] pix_slot;
  logic [2:0] write_bank;
  logic       write_half;
  logic       stage_slot;
  logic [2:0] stage_pix_slot;
  logic       issue_busy;
  logic       issue_finish;

  dnr_seq_phase u_phase (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .strip_start    (strip_start),
    .strip_height   (strip_height),
    .pix_rows       (pix_rows),
    .hid_rows       (hid_rows),
    .mv_rows        (mv_rows),
    .out_rows       (out_rows),
    .collect_done   (collect_done),
    .issue_busy     (issue_busy),
    .issue_finish   (issue_finish),
    .param_start    (param_start),
    .phase_start    (phase_start),
    .kind_l1        (kind_l1),
    .kind_l6        (kind_l6),
    .pset           (pset),
    .weight_base    (weight_base),
    .param_base     (param_base),
    .read_group     (read_group),
    .slot_top       (slot_top),
    .slot_mid       (slot_mid),
    .slot_bot       (slot_bot),
    .pad_top        (pad_top),
    .pad_bot        (pad_bot),
    .pix_slot       (pix_slot),
    .write_bank     (write_bank),
    .write_half     (write_half),
    .stage_slot     (stage_slot),
    .stage_pix_slot (stage_pix_slot),
    .warp_go        (warp_go),
    .warp_go_row    (warp_go_row),
    .warp_row       (warp_row),
    .bank6_busy     (bank6_busy),
    .bank7_busy     (bank7_busy)
  );

  // start the collector a cycle after the launch
  logic start_clk;

  dnr_clock_gate u_gate_start (
    .clk     (clk),
    .en      (rst || phase_start || collect_start),
    .test_en (scan_en),
    .gclk    (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (rst) begin
      collect_start <= 1'b0;
    end else begin
      collect_start <= phase_start;
    end
  end

  assign collect_bank = write_bank;
  assign collect_half = write_half;
  assign collect_stage_slot = stage_slot;
  assign collect_pix_slot = stage_pix_slot;

  dnr_seq_issue u_issue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .strip_narrow  (strip_narrow),
    .param_start   (param_start),
    .phase_start   (phase_start),
    .kind_l1       (kind_l1),
    .kind_l6       (kind_l6),
    .pset          (pset),
    .weight_base   (weight_base),
    .param_base    (param_base),
    .read_group    (read_group),
    .slot_top      (slot_top),
    .slot_mid      (slot_mid),
    .slot_bot      (slot_bot),
    .pad_top       (pad_top),
    .pad_bot       (pad_bot),
    .pix_slot      (pix_slot),
    .busy          (issue_busy),
    .finish        (issue_finish),
    .ring_rd_valid (ring_rd_valid),
    .ring_rd_bank  (ring_rd_bank),
    .ring_rd_addr  (ring_rd_addr),
    .pix_rd_valid  (pix_rd_valid),
    .pix_rd_addr   (pix_rd_addr),
    .feed_valid    (feed_valid),
    .feed_tile     (feed_tile),
    .feed_pad      (feed_pad),
    .feed_l1       (feed_l1),
    .feed_pos      (feed_pos),
    .wt_valid      (wt_valid),
    .wt_addr       (wt_addr),
    .wt_kind       (wt_kind),
    .wt_first      (wt_first),
    .wt_last       (wt_last),
    .wt_pset       (wt_pset),
    .wt_narrow     (wt_narrow),
    .wt_pidx       (wt_pidx)
  );

endmodule
