// Denoiser top level

module dnr_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_pix_tdata,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tuser,

  input  logic [63:0] s_hid_tdata,
  input  logic        s_hid_tvalid,
  output logic        s_hid_tready,
  input  logic        s_hid_tlast,
  input  logic        s_hid_tuser,

  input  logic [31:0] s_mv_tdata,
  input  logic        s_mv_tvalid,
  output logic        s_mv_tready,
  input  logic        s_mv_tlast,
  input  logic        s_mv_tuser,

  output logic [15:0] m_pix_tdata,
  output logic        m_pix_tvalid,
  input  logic        m_pix_tready,
  output logic        m_pix_tlast,
  output logic        m_pix_tuser,

  output logic [63:0] m_hid_tdata,
  output logic        m_hid_tvalid,
  input  logic        m_hid_tready,
  output logic        m_hid_tlast,
  output logic        m_hid_tuser,

  input  logic        pclk,
  input  logic        presetn,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,
  output logic        apb_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int TILES = 16;

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

  // synchronize the resets
  logic core_stop;
  logic core_rst;
  logic apb_stop;
  logic apb_rst;

  dnr_reset_sync u_rst (
    .clk       (clk),
    .rst_n     (rst_n),
    .stop      (core_stop),
    .rst       (core_rst)
  );

  dnr_reset_sync u_prst (
    .clk       (pclk),
    .rst_n     (presetn),
    .stop      (apb_stop),
    .rst       (apb_rst)
  );

  // declare the core side of the crossings
  logic [10:0]  cfg_height;
  logic         cfg_narrow;
  logic         load_req;
  logic         start_pulse;
  logic         rb_req;
  logic [9:0]   rb_addr;
  logic         rb_ack;
  logic [127:0] rb_data;
  logic         st_armed;
  logic         st_busy;
  logic         st_loading;
  logic [9:0]   load_count;
  logic         ev_done;
  logic         ev_framing;

  // connect the APB registers and the crossings
  logic [10:0]  strip_height;
  logic         strip_narrow;
  logic         strip_written;
  logic         load_mode;
  logic         start_written;
  logic [9:0]   readback_addr;
  logic         readback_written;
  logic         core_in_reset;
  logic         status_armed;
  logic         status_busy;
  logic         status_loading;
  logic         readback_pending;
  logic [127:0] readback_word;
  logic [9:0]   load_count_apb;
  logic         done_event;
  logic         framing_event;

  dnr_apb u_apb (
    .pclk             (pclk),
    .apb_rst          (apb_rst),
    .apb_stop         (apb_stop),
    .scan_en          (scan_en),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_pstrb        (apb_pstrb),
    .apb_pprot        (apb_pprot),
    .apb_pready       (apb_pready),
    .apb_prdata       (apb_prdata),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .strip_height     (strip_height),
    .strip_narrow     (strip_narrow),
    .strip_written    (strip_written),
    .load_mode        (load_mode),
    .start_written    (start_written),
    .readback_addr    (readback_addr),
    .readback_written (readback_written),
    .core_in_reset    (core_in_reset),
    .status_armed     (status_armed),
    .status_busy      (status_busy),
    .status_loading   (status_loading),
    .readback_pending (readback_pending),
    .readback_word    (readback_word),
    .load_count_apb   (load_count_apb),
    .done_event       (done_event),
    .framing_event    (framing_event)
  );

  dnr_cdc u_cdc (
    .pclk             (pclk),
    .apb_rst          (apb_rst),
    .clk              (clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .strip_height     (strip_height),
    .strip_narrow     (strip_narrow),
    .strip_written    (strip_written),
    .load_mode        (load_mode),
    .start_written    (start_written),
    .readback_addr    (readback_addr),
    .readback_written (readback_written),
    .core_in_reset    (core_in_reset),
    .status_armed     (status_armed),
    .status_busy      (status_busy),
    .status_loading   (status_loading),
    .readback_pending (readback_pending),
    .readback_word    (readback_word),
    .load_count_apb   (load_count_apb),
    .done_event       (done_event),
    .framing_event    (framing_event),
    .cfg_height       (cfg_height),
    .cfg_narrow       (cfg_narrow),
    .load_req         (load_req),
    .start_pulse      (start_pulse),
    .rb_req           (rb_req),
    .rb_addr          (rb_addr),
    .rb_ack           (rb_ack),
    .rb_data          (rb_data),
    .st_armed         (st_armed),
    .st_busy          (st_busy),
    .st_loading       (st_loading),
    .load_count       (load_count),
    .ev_done          (ev_done),
    .ev_framing       (ev_framing)
  );

  // gate the input ports
  logic pix_allow;
  logic hid_allow;
  logic mv_allow;
  logic pix_skid_ready;
  logic hid_skid_ready;
  logic mv_skid_ready;
  logic pix_transfer;
  logic hid_transfer;
  logic mv_transfer;

  // The strip count closes a port with a register of its own beside the
  // buffer's, so that the next strip waits outside the block.
  assign s_pix_tready = pix_skid_ready && pix_allow;
  assign s_hid_tready = hid_skid_ready && hid_allow;
  assign s_mv_tready = mv_skid_ready && mv_allow;
  assign pix_transfer = s_pix_tvalid && s_pix_tready;
  assign hid_transfer = s_hid_tvalid && s_hid_tready;
  assign mv_transfer = s_mv_tvalid && s_mv_tready;

  logic [31:0] pix_in_data;
  logic        pix_in_valid;
  logic        pix_in_ready;
  logic [63:0] hid_in_data;
  logic        hid_in_valid;
  logic        hid_in_ready;
  logic [31:0] mv_in_data;
  logic        mv_in_valid;
  logic        mv_in_ready;

  dnr_axis_skid #(
    .WIDTH (32)
  ) u_pix_in (
    .clk      (clk),
    .rst      (core_rst),
    .open     (!core_stop),
    .scan_en  (scan_en),
    .s_tdata  (s_pix_tdata),
    .s_tvalid (s_pix_tvalid && pix_allow),
    .s_tready (pix_skid_ready),
    .m_tdata  (pix_in_data),
    .m_tvalid (pix_in_valid),
    .m_tready (pix_in_ready)
  );

  dnr_axis_skid #(
    .WIDTH (64)
  ) u_hid_in (
    .clk      (clk),
    .rst      (core_rst),
    .open     (!core_stop),
    .scan_en  (scan_en),
    .s_tdata  (s_hid_tdata),
    .s_tvalid (s_hid_tvalid && hid_allow),
    .s_tready (hid_skid_ready),
    .m_tdata  (hid_in_data),
    .m_tvalid (hid_in_valid),
    .m_tready (hid_in_ready)
  );

  dnr_axis_skid #(
    .WIDTH (32)
  ) u_mv_in (
    .clk      (clk),
    .rst      (core_rst),
    .open     (!core_stop),
    .scan_en  (scan_en),
    .s_tdata  (s_mv_tdata),
    .s_tvalid (s_mv_tvalid && mv_allow),
    .s_tready (mv_skid_ready),
    .m_tdata  (mv_in_data),
    .m_tvalid (mv_in_valid),
    .m_tready (mv_in_ready)
  );

  // buffer the output ports
  logic [17:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_ready;
  logic [65:0] hid_out_data;
  logic        hid_out_valid;
  logic        hid_out_ready;
  logic [17:0] m_pix_word;
  logic [65:0] m_hid_word;

  dnr_axis_skid #(
    .WIDTH (18)
  ) u_pix_out (
    .clk      (clk),
    .rst      (core_rst),
    .open     (!core_stop),
    .scan_en  (scan_en),
    .s_tdata  (pix_out_data),
    .s_tvalid (pix_out_valid),
    .s_tready (pix_out_ready),
    .m_tdata  (m_pix_word),
    .m_tvalid (m_pix_tvalid),
    .m_tready (m_pix_tready)
  );

  dnr_axis_skid #(
    .WIDTH (66)
  ) u_hid_out (
    .clk      (clk),
    .rst      (core_rst),
    .open     (!core_stop),
    .scan_en  (scan_en),
    .s_tdata  (hid_out_data),
    .s_tvalid (hid_out_valid),
    .s_tready (hid_out_ready),
    .m_tdata  (m_hid_word),
    .m_tvalid (m_hid_tvalid),
    .m_tready (m_hid_tready)
  );

  // The framing bits ride in the buffer's data register, which has no reset,
  // so they are qualified with tvalid to be known from reset on.
  assign m_pix_tuser = m_pix_word[17] && m_pix_tvalid;
  assign m_pix_tlast = m_pix_word[16] && m_pix_tvalid;
  assign m_pix_tdata = m_pix_word[15:0];
  assign m_hid_tuser = m_hid_word[65] && m_hid_tvalid;
  assign m_hid_tlast = m_hid_word[64] && m_hid_tvalid;
  assign m_hid_tdata = m_hid_word[63:0];

  logic pix_out_row;
  logic hid_out_row;

  assign pix_out_row = m_pix_tvalid && m_pix_tready && m_pix_tlast;
  assign hid_out_row = m_hid_tvalid && m_hid_tready && m_hid_tlast;

  // Mark each row's last output beat in a register beside the output buffers,
  // so that the handshake at the port pins reaches nothing further away.
  logic pix_row_seen;
  logic hid_row_seen;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pix_row_seen <= 1'b0;
      hid_row_seen <= 1'b0;
    end else begin
      pix_row_seen <= pix_out_row;
      hid_row_seen <= hid_out_row;
    end
  end

  // sequence strips and phases
  logic         armed;
  logic         busy;
  logic         loading;
  logic         load_start;
  logic         strip_start;
  logic         strip_run;
  logic [10:0]  run_height;
  logic         run_narrow;
  logic [10:0]  pix_rows;
  logic [10:0]  hid_rows;
  logic [6:0]   mv_rows;
  logic [10:0]  drained_rows;
  logic [10:0]  stage_rows;
  logic         collect_done;
  logic         collect_start;
  logic [2:0]   collect_bank;
  logic         collect_half;
  logic         collect_stage_slot;
  logic [2:0]   collect_pix_slot;
  logic         warp_go;
  logic [10:0]  warp_go_row;
  logic [10:0]  warp_row;
  logic         bank6_busy;
  logic         bank7_busy;
  logic         ring_rd_valid;
  logic [2:0]   ring_rd_bank;
  logic [7:0]   ring_rd_addr;
  logic         pix_rd_valid;
  logic [7:0]   pix_rd_addr;
  logic         feed_valid;
  logic [3:0]   feed_tile;
  logic         feed_pad;
  logic         feed_l1;
  logic [1:0]   feed_pos;
  logic         wt_valid;
  logic [9:0]   wt_addr;
  logic         wt_kind;
  logic         wt_first;
  logic         wt_last;
  logic         wt_pset;
  logic         wt_narrow;
  logic [1:0]   wt_pidx;

  dnr_seq u_seq (
    .clk                (clk),
    .rst                (core_rst),
    .stop               (core_stop),
    .scan_en            (scan_en),
    .cfg_height         (cfg_height),
    .cfg_narrow         (cfg_narrow),
    .load_req           (load_req),
    .start_pulse        (start_pulse),
    .pix_transfer       (pix_transfer),
    .hid_transfer       (hid_transfer),
    .mv_transfer        (mv_transfer),
    .pix_tlast          (s_pix_tlast),
    .pix_tuser          (s_pix_tuser),
    .hid_tlast          (s_hid_tlast),
    .hid_tuser          (s_hid_tuser),
    .mv_tlast           (s_mv_tlast),
    .mv_tuser           (s_mv_tuser),
    .pix_row_seen       (pix_row_seen),
    .hid_row_seen       (hid_row_seen),
    .pix_in_valid       (pix_in_valid),
    .pix_allow          (pix_allow),
    .hid_allow          (hid_allow),
    .mv_allow           (mv_allow),
    .armed              (armed),
    .busy               (busy),
    .loading            (loading),
    .load_start         (load_start),
    .strip_start        (strip_start),
    .strip_run          (strip_run),
    .strip_height       (run_height),
    .strip_narrow       (run_narrow),
    .ev_done            (ev_done),
    .ev_framing         (ev_framing),
    .pix_rows           (pix_rows),
    .hid_rows           (hid_rows),
    .mv_rows            (mv_rows),
    .out_rows           (drained_rows),
    .collect_done       (collect_done),
    .collect_start      (collect_start),
    .collect_bank       (collect_bank),
    .collect_half       (collect_half),
    .collect_stage_slot (collect_stage_slot),
    .collect_pix_slot   (collect_pix_slot),
    .warp_go            (warp_go),
    .warp_go_row        (warp_go_row),
    .warp_row           (warp_row),
    .bank6_busy         (bank6_busy),
    .bank7_busy         (bank7_busy),
    .ring_rd_valid      (ring_rd_valid),
    .ring_rd_bank       (ring_rd_bank),
    .ring_rd_addr       (ring_rd_addr),
    .pix_rd_valid       (pix_rd_valid),
    .pix_rd_addr        (pix_rd_addr),
    .feed_valid         (feed_valid),
    .feed_tile          (feed_tile),
    .feed_pad           (feed_pad),
    .feed_l1            (feed_l1),
    .feed_pos           (feed_pos),
    .wt_valid           (wt_valid),
    .wt_addr            (wt_addr),
    .wt_kind            (wt_kind),
    .wt_first           (wt_first),
    .wt_last            (wt_last),
    .wt_pset            (wt_pset),
    .wt_narrow          (wt_narrow),
    .wt_pidx            (wt_pidx)
  );

  assign st_armed = armed;
  assign st_busy = busy;
  assign st_loading = loading;

  // read weights into the head of the chain
  logic         chain_valid [TILES+1];
  logic         chain_kind [TILES+1];
  logic         chain_first [TILES+1];
  logic         chain_last [TILES+1];
  logic         chain_pset [TILES+1];
  logic         chain_narrow [TILES+1];
  logic [1:0]   chain_pidx [TILES+1];
  logic [127:0] chain_data [TILES+1];

  dnr_weights u_weights (
    .clk          (clk),
    .rst          (core_rst),
    .stop         (core_stop),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .req_valid    (wt_valid),
    .req_addr     (wt_addr),
    .req_kind     (wt_kind),
    .req_first    (wt_first),
    .req_last     (wt_last),
    .req_pset     (wt_pset),
    .req_narrow   (wt_narrow),
    .req_pidx     (wt_pidx),
    .load_start   (load_start),
    .load_valid   (pix_in_valid && loading),
    .load_data    (pix_in_data),
    .load_count   (load_count),
    .rb_req       (rb_req),
    .rb_addr      (rb_addr),
    .rb_ack       (rb_ack),
    .rb_data      (rb_data),
    .chain_valid  (chain_valid[0]),
    .chain_kind   (chain_kind[0]),
    .chain_first  (chain_first[0]),
    .chain_last   (chain_last[0]),
    .chain_pset   (chain_pset[0]),
    .chain_narrow (chain_narrow[0]),
    .chain_pidx   (chain_pidx[0]),
    .chain_data   (chain_data[0])
  );

  // hold rings, pixels and staging
  logic         pix_write_ready;
  logic         collect_wr_valid;
  logic [2:0]   collect_wr_bank;
  logic [7:0]   collect_wr_addr;
  logic [127:0] collect_wr_data;
  logic         collect_pix_valid;
  logic [7:0]   collect_pix_addr;
  logic         out_rd_valid;
  logic [7:0]   out_rd_addr;
  logic [127:0] ring_data;
  logic [79:0]  pix_word;
  logic         stage_valid;
  logic [79:0]  stage_data;

  // In load mode the pixel stream goes to the weight memory, which always
  // takes it.
  assign pix_in_ready = loading || pix_write_ready;

  dnr_linebuf u_linebuf (
    .clk               (clk),
    .rst               (core_rst),
    .stop              (core_stop),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .ring_rd_valid     (ring_rd_valid),
    .ring_rd_bank      (ring_rd_bank),
    .ring_rd_addr      (ring_rd_addr),
    .pix_rd_valid      (pix_rd_valid),
    .pix_rd_addr       (pix_rd_addr),
    .collect_wr_valid  (collect_wr_valid),
    .collect_wr_bank   (collect_wr_bank),
    .collect_wr_addr   (collect_wr_addr),
    .collect_wr_data   (collect_wr_data),
    .collect_pix_valid (collect_pix_valid),
    .collect_pix_addr  (collect_pix_addr),
    .out_rd_valid      (out_rd_valid),
    .out_rd_addr       (out_rd_addr),
    .bank6_busy        (bank6_busy),
    .bank7_busy        (bank7_busy),
    .strip_start       (strip_start),
    .strip_run         (strip_run && !loading),
    .strip_narrow      (run_narrow),
    .stage_rows        (stage_rows),
    .pix_in_valid      (pix_in_valid && !loading),
    .pix_in_data       (pix_in_data),
    .pix_in_ready      (pix_write_ready),
    .pix_rows          (pix_rows),
    .ring_data         (ring_data),
    .pix_word          (pix_word),
    .stage_valid       (stage_valid),
    .stage_data        (stage_data)
  );

  // warp the hidden state
  logic        warp_valid;
  logic [63:0] warp_data;
  logic        warp_hid_ready;
  logic        warp_mv_ready;

  assign hid_in_ready = strip_run && warp_hid_ready;
  assign mv_in_ready = strip_run && warp_mv_ready;

  dnr_warp u_warp (
    .clk         (clk),
    .rst         (core_rst),
    .stop        (core_stop),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .cfg_narrow  (run_narrow),
    .cfg_height  (run_height),
    .strip_start (strip_start),
    .hid_tdata   (hid_in_data),
    .hid_tvalid  (hid_in_valid && strip_run),
    .hid_tready  (warp_hid_ready),
    .mv_tdata    (mv_in_data),
    .mv_tvalid   (mv_in_valid && strip_run),
    .mv_tready   (warp_mv_ready),
    .warp_row    (warp_row),
    .hid_rows    (hid_rows),
    .mv_rows     (mv_rows),
    .go          (warp_go),
    .go_row      (warp_go_row),
    .out_valid   (warp_valid),
    .out_data    (warp_data)
  );

  // feed activations
  logic [8*TILES-1:0] act_data;

  dnr_feed #(
    .TILES (TILES)
  ) u_feed (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .cmd_valid  (feed_valid),
    .cmd_tile   (feed_tile),
    .cmd_pad    (feed_pad),
    .cmd_l1     (feed_l1),
    .cmd_pos    (feed_pos),
    .warp_valid (warp_valid),
    .ring_data  (ring_data),
    .pix_word   (pix_word),
    .warp_data  (warp_data),
    .act_data   (act_data)
  );

  // chain the tiles
  logic [16*TILES-1:0] res_data;
  logic [TILES-1:0]    res_valid;

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    dnr_tile u_tile (
      .clk           (clk),
      .rst_n         (!core_rst),
      .wt_in_valid   (chain_valid[k]),
      .wt_in_kind    (chain_kind[k]),
      .wt_in_first   (chain_first[k]),
      .wt_in_last    (chain_last[k]),
      .wt_in_pset    (chain_pset[k]),
      .wt_in_narrow  (chain_narrow[k]),
      .wt_in_pidx    (chain_pidx[k]),
      .wt_in_data    (chain_data[k]),
      .act_data      (act_data[8*k +: 8]),
      .wt_out_valid  (chain_valid[k+1]),
      .wt_out_kind   (chain_kind[k+1]),
      .wt_out_first  (chain_first[k+1]),
      .wt_out_last   (chain_last[k+1]),
      .wt_out_pset   (chain_pset[k+1]),
      .wt_out_narrow (chain_narrow[k+1]),
      .wt_out_pidx   (chain_pidx[k+1]),
      .wt_out_data   (chain_data[k+1]),
      .res_data      (res_data[16*k +: 16]),
      .res_valid     (res_valid[k]),
      .scan_en       (scan_en),
      .scan_in       (1'b0),
      .scan_out      ()
    );
  end

  // collect results
  dnr_collect #(
    .TILES (TILES)
  ) u_collect (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .strip_start      (strip_start),
    .strip_narrow     (run_narrow),
    .start            (collect_start),
    .start_bank       (collect_bank),
    .start_half       (collect_half),
    .start_stage_slot (collect_stage_slot),
    .start_pix_slot   (collect_pix_slot),
    .res_data         (res_data),
    .res_valid        (res_valid),
    .pix_word         (pix_word),
    .wr_valid         (collect_wr_valid),
    .wr_bank          (collect_wr_bank),
    .wr_addr          (collect_wr_addr),
    .wr_data          (collect_wr_data),
    .pix_valid        (collect_pix_valid),
    .pix_addr         (collect_pix_addr),
    .done             (collect_done),
    .stage_rows       (stage_rows)
  );

  // drain the staging
  dnr_out u_out (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .strip_start  (strip_start),
    .strip_narrow (run_narrow),
    .stage_rows   (stage_rows),
    .stop         (core_stop),
    .bank7_busy   (bank7_busy),
    .rd_valid     (out_rd_valid),
    .rd_addr      (out_rd_addr),
    .stage_valid  (stage_valid),
    .stage_data   (stage_data),
    .drained_rows (drained_rows),
    .pix_valid    (pix_out_valid),
    .pix_data     (pix_out_data),
    .pix_ready    (pix_out_ready),
    .hid_valid    (hid_out_valid),
    .hid_data     (hid_out_data),
    .hid_ready    (hid_out_ready)
  );

endmodule
