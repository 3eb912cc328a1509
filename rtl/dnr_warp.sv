// Hidden-state warp

module dnr_warp (
  input  logic        clk,
  input  logic        rst,
  input  logic        stop,
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        cfg_narrow,
  input  logic [10:0] cfg_height,
  input  logic        strip_start,

  input  logic [63:0] hid_tdata,
  input  logic        hid_tvalid,
  output logic        hid_tready,

  input  logic [31:0] mv_tdata,
  input  logic        mv_tvalid,
  output logic        mv_tready,

  input  logic [10:0] warp_row,
  output logic [10:0] hid_rows,
  output logic [6:0]  mv_rows,

  input  logic        go,
  input  logic [10:0] go_row,
  output logic        out_valid,
  output logic [63:0] out_data
);

  logic [6:0]  width_last;
  logic [10:0] height_last;
  logic [11:0] hid_row_limit;

  logic               sample_valid;
  logic               sample_last;
  logic               sample_load;
  logic [6:0]         sample_column;
  logic [6:0]         next_column;
  logic [10:0]        burst_row;
  logic signed [8:0]  sample_x;
  logic signed [11:0] sample_y;
  logic [3:0]         sample_fx;
  logic [3:0]         sample_fy;
  logic               sample_clk;

  logic [6:0]         start_column;
  logic [10:0]        start_row;

  assign width_last = cfg_narrow ? 7'd63 : 7'd127;

  // Register the strip limits, since cfg_height and warp_row arrive from other units
  always_ff @(posedge clk) begin
    height_last   <= cfg_height - 11'd1;
    hid_row_limit <= {1'b0, warp_row} + 12'd9;
  end

  // Hidden-state stream
  logic        hid_live;
  logic [6:0]  hid_column;
  logic [10:0] hid_row;
  logic        hid_ready_q;

  logic        hid_fire;
  logic        hid_row_end;
  logic        hid_live_next;
  logic [6:0]  hid_column_next;
  logic [10:0] hid_row_next;
  logic        hid_position_clk;

  assign hid_tready  = hid_ready_q;
  assign hid_rows    = hid_row;

  assign hid_fire    = hid_tvalid & hid_ready_q;
  assign hid_row_end = hid_column == width_last;

  // Advance the position of the next hidden word
  always_comb begin
    hid_live_next   = hid_live | strip_start;
    hid_column_next = hid_column;
    hid_row_next    = hid_row;
    if (strip_start) begin
      hid_column_next = '0;
      hid_row_next    = '0;
    end else if (hid_fire) begin
      if (hid_row_end) begin
        hid_column_next = '0;
        hid_row_next    = hid_row + 11'd1;
      end else begin
        hid_column_next = hid_column + 7'd1;
      end
    end
  end

  dnr_clock_gate u_hid_position_gate (
    .clk     (clk),
    .en      (rst | strip_start | hid_fire),
    .test_en (scan_en),
    .gclk    (hid_position_clk)
  );

  always_ff @(posedge hid_position_clk) begin
    if (rst) begin
      hid_live   <= 1'b0;
      hid_column <= '0;
      hid_row    <= '0;
    end else begin
      hid_live   <= hid_live_next;
      hid_column <= hid_column_next;
      hid_row    <= hid_row_next;
    end
  end

  // Accept row r while r <= warp_row + 9 and r < H, and never during a read burst
  always_ff @(posedge clk) begin
    if (rst) begin
      hid_ready_q <= 1'b0;
    end else begin
      hid_ready_q <= hid_live_next & ~stop & ~go & ~sample_valid
                     & (hid_row_next <= height_last)
                     & ({1'b0, hid_row_next} <= hid_row_limit);
    end
  end

  // Motion vectors

  logic [7:0] vector_dx;
  logic [7:0] vector_dy;

  dnr_warp_vectors u_vectors (
    .clk          (clk),
    .rst          (rst),
    .stop         (stop),
    .scan_en      (scan_en),
    .cfg_narrow   (cfg_narrow),
    .height_last  (height_last),
    .strip_start  (strip_start),
    .warp_row     (warp_row),
    .hold         (go | sample_valid),
    .mv_tdata     (mv_tdata),
    .mv_tvalid    (mv_tvalid),
    .mv_tready    (mv_tready),
    .mv_rows      (mv_rows),
    .lookup_slot  (start_row[4]),
    .lookup_block (start_column[6:4]),
    .lookup_dx    (vector_dx),
    .lookup_dy    (vector_dy)
  );

  // Read one position a cycle from column 0 to W-1, from the cycle after go
  assign sample_last = sample_column == width_last;
  assign sample_load = go | (sample_valid & ~sample_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= sample_load;
    end
  end

  dnr_clock_gate u_sample_gate (
    .clk     (clk),
    .en      (sample_load),
    .test_en (scan_en),
    .gclk    (sample_clk)
  );

  // Take column 0 of go_row straight from go, later columns from the counter
  assign start_column = go ? 7'd0 : next_column;
  assign start_row    = go ? go_row : burst_row;

  always_ff @(posedge sample_clk) begin
    next_column   <= start_column + 7'd1;
    burst_row     <= start_row;
    sample_column <= start_column;
    sample_x      <= $signed({2'b00, start_column}) + 9'($signed(vector_dx[7:4]));
    sample_y      <= $signed({1'b0, start_row}) + 12'($signed(vector_dy[7:4]));
    sample_fx     <= vector_dx[3:0];
    sample_fy     <= vector_dy[3:0];
  end

  // Clamp the four neighbours to the strip
  logic [6:0]  left_x;
  logic [6:0]  right_x;
  logic [10:0] near_y;
  logic [10:0] far_y;

  function automatic logic [6:0] clamp_column(input logic signed [9:0] x, input logic [6:0] last);
    if (x < 0) begin
      return '0;
    end else if (x > $signed({3'b000, last})) begin
      return last;
    end else begin
      return x[6:0];
    end
  endfunction

  function automatic logic [10:0] clamp_row(input logic signed [12:0] y, input logic [10:0] last);
    if (y < 0) begin
      return '0;
    end else if (y > $signed({2'b00, last})) begin
      return last;
    end else begin
      return y[10:0];
    end
  endfunction

  assign left_x  = clamp_column(10'(sample_x), width_last);
  assign right_x = clamp_column(10'(sample_x) + 10'sd1, width_last);
  assign near_y  = clamp_row(13'(sample_y), height_last);
  assign far_y   = clamp_row(13'(sample_y) + 13'sd1, height_last);

  // Map each neighbour to bank 4 (x mod 2) + (y mod 4), row 64 ((y mod 16) / 4) + x / 2
  logic [7:0] read_need;
  logic [7:0] read_addr [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic       parity;
      logic [1:0] phase;
      logic [5:0] word_column;
      logic [1:0] word_row;

      parity      = bank[2];
      phase       = bank[1:0];
      word_column = (left_x[0] == parity) ? left_x[6:1] : right_x[6:1];
      word_row    = (near_y[1:0] == phase) ? near_y[3:2] : far_y[3:2];
      read_need[bank] = ((left_x[0] == parity) | (right_x[0] == parity))
                        & ((near_y[1:0] == phase) | (far_y[1:0] == phase));
      read_addr[bank] = {word_row, word_column};
    end
  end

  // Give each bank one write from s_hid or one read a cycle
  logic [63:0] write_data;
  logic [2:0]  write_bank;
  logic [7:0]  write_addr;
  logic [7:0]  write_hit;
  logic [7:0]  read_hit;
  logic [7:0]  bank_ce;
  logic [7:0]  bank_we;
  logic [7:0]  bank_addr [8];
  logic [63:0] bank_rdata [8];
  logic        write_data_clk;
  logic        bank_addr_clk;

  assign write_bank = {hid_column[0], hid_row[1:0]};
  assign write_addr = {hid_row[3:2], hid_column[6:1]};

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      write_hit[bank] = hid_fire & (write_bank == 3'(bank));
      read_hit[bank]  = sample_valid & read_need[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= write_hit | read_hit;
      bank_we <= write_hit;
    end
  end

  dnr_clock_gate u_write_data_gate (
    .clk     (clk),
    .en      (hid_fire),
    .test_en (scan_en),
    .gclk    (write_data_clk)
  );

  dnr_clock_gate u_bank_addr_gate (
    .clk     (clk),
    .en      (hid_fire | sample_valid),
    .test_en (scan_en),
    .gclk    (bank_addr_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= hid_tdata;
  end

  always_ff @(posedge bank_addr_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_addr[bank] <= write_hit[bank] ? write_addr : read_addr[bank];
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_bank
    dnr_sram_256x64 u_sram (
      .clk   (clk),
      .test_mode (test_mode),
      .ce    (bank_ce[b] & ~stop),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (write_data),
      .rdata (bank_rdata[b])
    );
  end

  // Carry the neighbour selection alongside the bank access
  logic       access_valid;
  logic       access_left_parity;
  logic       access_right_parity;
  logic [1:0] access_near_phase;
  logic [1:0] access_far_phase;
  logic [3:0] access_fx;
  logic [3:0] access_fy;
  logic       access_clk;

  logic       fetch_valid;
  logic       fetch_left_parity;
  logic       fetch_right_parity;
  logic [1:0] fetch_near_phase;
  logic [1:0] fetch_far_phase;
  logic [3:0] fetch_fx;
  logic [3:0] fetch_fy;
  logic       fetch_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
      fetch_valid  <= 1'b0;
    end else begin
      access_valid <= sample_valid;
      fetch_valid  <= access_valid;
    end
  end

  dnr_clock_gate u_access_gate (
    .clk     (clk),
    .en      (sample_valid),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_left_parity  <= left_x[0];
    access_right_parity <= right_x[0];
    access_near_phase   <= near_y[1:0];
    access_far_phase    <= far_y[1:0];
    access_fx           <= sample_fx;
    access_fy           <= sample_fy;
  end

  dnr_clock_gate u_fetch_gate (
    .clk     (clk),
    .en      (access_valid),
    .test_en (scan_en),
    .gclk    (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_left_parity  <= access_left_parity;
    fetch_right_parity <= access_right_parity;
    fetch_near_phase   <= access_near_phase;
    fetch_far_phase    <= access_far_phase;
    fetch_fx           <= access_fx;
    fetch_fy           <= access_fy;
  end

  // Select the four neighbours from the bank outputs
  logic        pick_valid;
  logic [63:0] pick_near_left;
  logic [63:0] pick_near_right;
  logic [63:0] pick_far_left;
  logic [63:0] pick_far_right;
  logic [3:0]  pick_fx;
  logic [4:0]  pick_gx;
  logic [3:0]  pick_fy;
  logic        pick_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= fetch_valid;
    end
  end

  dnr_clock_gate u_pick_gate (
    .clk     (clk),
    .en      (fetch_valid),
    .test_en (scan_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_near_left  <= bank_rdata[{fetch_left_parity, fetch_near_phase}];
    pick_near_right <= bank_rdata[{fetch_right_parity, fetch_near_phase}];
    pick_far_left   <= bank_rdata[{fetch_left_parity, fetch_far_phase}];
    pick_far_right  <= bank_rdata[{fetch_right_parity, fetch_far_phase}];
    pick_fx         <= fetch_fx;
    pick_gx         <= 5'd16 - {1'b0, fetch_fx};
    pick_fy         <= fetch_fy;
  end

  // Interpolate

  dnr_warp_blend u_blend (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (pick_valid),
    .near_left  (pick_near_left),
    .near_right (pick_near_right),
    .far_left   (pick_far_left),
    .far_right  (pick_far_right),
    .fx         (pick_fx),
    .gx         (pick_gx),
    .fy         (pick_fy),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

`ifndef SYNTHESIS
  // Arm the asserts after the first reset, because a simulation may start in any state.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      checks_on <= 1'b1;
    end
  end

  // Assertions, held off until the reset is known to be low

  // Check one access a bank a cycle
  for (genvar b = 0; b < 8; b++) begin : g_bank_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(write_hit[b] && read_hit[b]))
      else $error("warp bank %0d: write and read in one cycle", b);
  end

  // Neighbours differ by at most one, so a shared bank means a shared word
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
                   sample_valid |-> ((right_x == left_x) || (right_x == left_x + 7'd1))
                                 && ((far_y == near_y) || (far_y == near_y + 11'd1)))
    else $error("warp neighbours are not adjacent");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(go && sample_valid))
    else $error("warp go during a read burst");

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on) !(hid_fire && sample_valid))
    else $error("warp window written during a read burst");
`endif

endmodule
