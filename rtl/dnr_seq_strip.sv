// Strip and mode control

module dnr_seq_strip (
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
  output logic        ev_framing
);

  // find strip boundaries
  logic idle;
  logic start;
  logic strip_end;
  logic [10:0] pix_out_rows;
  logic [10:0] hid_out_rows;

  assign idle = !busy && !loading;
  assign start = idle && (pix_transfer || hid_transfer || mv_transfer);
  assign strip_end = busy && (pix_out_rows == strip_height) && (hid_out_rows == strip_height);

  // enter and leave load mode
  logic load_enter;
  logic load_exit;
  logic [1:0] quiet;

  // A strip can start while load_req rises, so the entry waits until the
  // idle ports have closed.
  assign load_enter = idle && armed && load_req && !pix_allow;
  assign load_exit = loading && !load_req && !pix_allow && (quiet == 2'b11);

  logic busy_next;
  logic loading_next;

  assign busy_next = start || (busy && !strip_end);
  assign loading_next = load_enter || (loading && !load_exit);

  // count transfers left in the strip
  logic [17:0] total_pixels;
  logic [6:0]  block_rows;
  logic [9:0]  total_vectors;

  assign total_pixels = cfg_narrow ? {1'b0, cfg_height, 6'd0} : {cfg_height, 7'd0};
  assign block_rows = 7'((cfg_height + 11'd15) >> 4);
  assign total_vectors = cfg_narrow ? {1'b0, block_rows, 2'd0} : {block_rows, 3'd0};

  logic [17:0] pix_left;
  logic [17:0] hid_left;
  logic [9:0]  mv_left;
  logic        pix_seen;
  logic        hid_seen;
  logic        mv_seen;
  logic        pix_one;
  logic        hid_one;
  logic        mv_one;

  // The counts take each handshake one cycle late, so that the port signals
  // only gate the permission registers. A count and its late handshake
  // together give the transfers still to come.
  assign pix_one = pix_seen ? (pix_left == 18'd2) : (pix_left == 18'd1);
  assign hid_one = hid_seen ? (hid_left == 18'd2) : (hid_left == 18'd1);
  assign mv_one = mv_seen ? (mv_left == 10'd2) : (mv_left == 10'd1);

  logic seen_clk;

  dnr_clock_gate u_gate_seen (
    .clk     (clk),
    .en      (rst || pix_transfer || hid_transfer || mv_transfer || pix_seen || hid_seen || mv_seen),
    .test_en (scan_en),
    .gclk    (seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    if (rst) begin
      pix_seen <= 1'b0;
      hid_seen <= 1'b0;
      mv_seen <= 1'b0;
    end else begin
      pix_seen <= pix_transfer;
      hid_seen <= hid_transfer;
      mv_seen <= mv_transfer;
    end
  end

  // The framing bits are read only beside the late handshake, so they need
  // no reset.
  logic pix_last_seen;
  logic pix_user_seen;
  logic hid_last_seen;
  logic hid_user_seen;
  logic mv_last_seen;
  logic mv_user_seen;

  always_ff @(posedge seen_clk) begin
    pix_last_seen <= pix_tlast;
    pix_user_seen <= pix_tuser;
    hid_last_seen <= hid_tlast;
    hid_user_seen <= hid_tuser;
    mv_last_seen <= mv_tlast;
    mv_user_seen <= mv_tuser;
  end

  // Between strips the counts and the strip configuration follow the
  // registers, so that a strip start (which comes from the port pins) only
  // stops them.
  logic count_clk;
  logic count_follow;

  assign count_follow = idle && ((pix_left != total_pixels) || (hid_left != total_pixels) ||
                                 (mv_left != total_vectors));

  dnr_clock_gate u_gate_count (
    .clk     (clk),
    .en      (rst || count_follow || pix_seen || hid_seen || mv_seen),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      pix_left <= '0;
      hid_left <= '0;
      mv_left <= '0;
    end else if (idle) begin
      pix_left <= total_pixels;
      hid_left <= total_pixels;
      mv_left <= total_vectors;
    end else begin
      pix_left <= pix_left - {17'd0, pix_seen};
      hid_left <= hid_left - {17'd0, hid_seen};
      mv_left <= mv_left - {9'd0, mv_seen};
    end
  end

  // check framing at the ports
  // Each transfer is judged against the count as it is taken, ahead of the
  // input buffers, so that a word still held there when a core reset acts has
  // been judged. A strip is a whole number of rows and block rows, so a count
  // of 1 modulo the row length marks each row's last transfer.
  logic pix_first;
  logic hid_first;
  logic mv_first;
  logic pix_row_last;
  logic hid_row_last;
  logic mv_row_last;
  logic pix_misframed;
  logic hid_misframed;
  logic mv_misframed;

  assign pix_row_last = strip_narrow ? (pix_left[5:0] == 6'd1) : (pix_left[6:0] == 7'd1);
  assign hid_row_last = strip_narrow ? (hid_left[5:0] == 6'd1) : (hid_left[6:0] == 7'd1);
  assign mv_row_last = strip_narrow ? (mv_left[1:0] == 2'd1) : (mv_left[2:0] == 3'd1);

  // A load's words carry no framing.
  assign pix_misframed = pix_seen && !loading &&
                         ((pix_user_seen != pix_first) || (pix_last_seen != pix_row_last));
  assign hid_misframed = hid_seen && ((hid_user_seen != hid_first) || (hid_last_seen != hid_row_last));
  assign mv_misframed = mv_seen && ((mv_user_seen != mv_first) || (mv_last_seen != mv_row_last));

  // mark each stream's first transfer
  // The transfer that starts a strip clocks these flags while the block is
  // still idle, so they need no reset.
  always_ff @(posedge seen_clk) begin
    pix_first <= idle || (pix_first && !pix_seen);
    hid_first <= idle || (hid_first && !hid_seen);
    mv_first <= idle || (mv_first && !mv_seen);
  end

  // open and close the ports
  logic idle_allow;
  logic pix_allow_next;
  logic hid_allow_next;
  logic mv_allow_next;

  assign idle_allow = armed && !load_req && !stop;

  always_comb begin
    if (loading_next) begin
      pix_allow_next = load_req && !stop;
      hid_allow_next = 1'b0;
      mv_allow_next = 1'b0;
    end else if (busy_next) begin
      pix_allow_next = start || (pix_allow && !(pix_transfer && pix_one));
      hid_allow_next = start || (hid_allow && !(hid_transfer && hid_one));
      mv_allow_next = start || (mv_allow && !(mv_transfer && mv_one));
    end else begin
      pix_allow_next = idle_allow;
      hid_allow_next = idle_allow;
      mv_allow_next = idle_allow;
    end
  end

  // hold the mode
  // These thirteen flops stay on the free clock, because the port handshakes
  // that change them arrive too late in the cycle for a gate enable.
  logic run_next;
  logic [1:0] quiet_next;
  logic framing_next;

  assign run_next = busy_next && !start;
  assign quiet_next = {quiet[0], loading && !pix_allow && !pix_in_valid};
  assign framing_next = pix_misframed || hid_misframed || mv_misframed;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      busy <= 1'b0;
      loading <= 1'b0;
      strip_run <= 1'b0;
      strip_start <= 1'b0;
      load_start <= 1'b0;
      ev_done <= 1'b0;
      ev_framing <= 1'b0;
      pix_allow <= 1'b0;
      hid_allow <= 1'b0;
      mv_allow <= 1'b0;
      quiet <= 2'b00;
    end else begin
      if (start_pulse) begin
        armed <= 1'b1;
      end
      busy <= busy_next;
      loading <= loading_next;
      strip_run <= run_next;
      strip_start <= start;
      load_start <= load_enter;
      ev_done <= strip_end;
      ev_framing <= framing_next;
      pix_allow <= pix_allow_next;
      hid_allow <= hid_allow_next;
      mv_allow <= mv_allow_next;
      quiet <= quiet_next;
    end
  end

  // keep the strip configuration
  logic config_clk;

  dnr_clock_gate u_gate_config (
    .clk     (clk),
    .en      (rst || (idle && ((strip_height != cfg_height) || (strip_narrow != cfg_narrow)))),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      strip_height <= 11'd1;
      strip_narrow <= 1'b0;
    end else begin
      strip_height <= cfg_height;
      strip_narrow <= cfg_narrow;
    end
  end

  // count output rows; each row's end arrives one cycle late from a
  // register beside the output ports
  logic rows_clk;

  // The counts clear at the end of each strip rather than at the start,
  // which comes from the port pins.
  dnr_clock_gate u_gate_rows (
    .clk     (clk),
    .en      (rst || strip_end || pix_row_seen || hid_row_seen),
    .test_en (scan_en),
    .gclk    (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    if (rst || strip_end) begin
      pix_out_rows <= '0;
      hid_out_rows <= '0;
    end else begin
      pix_out_rows <= pix_out_rows + {10'd0, pix_row_seen};
      hid_out_rows <= hid_out_rows + {10'd0, hid_row_seen};
    end
  end

endmodule
