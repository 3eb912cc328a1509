// Pixel-ring writer

module dnr_linebuf_pixel (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        strip_start,
  input  logic        strip_run,
  input  logic        strip_narrow,
  input  logic [10:0] stage_rows,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic [10:0] rows,
  output logic        wr_valid,
  output logic [7:0]  wr_addr,
  output logic [79:0] wr_data,
  input  logic        wr_grant
);

  // track the position
  logic [6:0]  column;
  logic [10:0] row;
  logic [2:0]  slot;
  logic        row_open;
  logic        row_end;

  assign row_end = column == (strip_narrow ? 7'd63 : 7'd127);

  // A full word needs the pending register, and a row may be written only
  // once L6 has read the row six before it.
  logic accept;

  assign in_ready = strip_run && row_open && ((column[1:0] != 2'd3) || !wr_valid || wr_grant);
  assign accept = in_valid && in_ready;

  logic [6:0]  column_next;
  logic [10:0] row_next;
  logic [2:0]  slot_next;

  always_comb begin
    column_next = column;
    row_next = row;
    slot_next = slot;
    if (accept) begin
      if (row_end) begin
        column_next = '0;
        row_next = row + 11'd1;
        slot_next = (slot == 3'd5) ? 3'd0 : slot + 3'd1;
      end else begin
        column_next = column + 7'd1;
      end
    end
  end

  logic position_clk;

  dnr_clock_gate u_gate_position (
    .clk     (clk),
    .en      (rst || strip_start || strip_run),
    .test_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst || strip_start) begin
      column <= '0;
      row <= '0;
      slot <= '0;
      row_open <= 1'b0;
    end else begin
      column <= column_next;
      row <= row_next;
      slot <= slot_next;
      row_open <= {1'b0, row_next} < {1'b0, stage_rows} + 12'd6;
    end
  end

  // keep the first three positions
  logic [59:0] low;

  for (genvar p = 0; p < 3; p++) begin : g_part
    logic        part_clk;
    logic [19:0] part;

    dnr_clock_gate u_gate_part (
      .clk     (clk),
      .en      (accept && (column[1:0] == 2'(p))),
      .test_en (scan_en),
      .gclk    (part_clk)
    );

    always_ff @(posedge part_clk) begin
      part <= in_data[19:0];
    end

    assign low[20*p +: 20] = part;
  end

  // hold the pending word
  logic word_in;
  logic word_clk;
  logic word_row_end;

  assign word_in = accept && (column[1:0] == 2'd3);

  dnr_clock_gate u_gate_word (
    .clk     (clk),
    .en      (word_in),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    wr_data <= {in_data[19:0], low};
    wr_addr <= {slot, column[6:2]};
    word_row_end <= row_end;
  end

  logic pending_clk;

  dnr_clock_gate u_gate_pending (
    .clk     (clk),
    .en      (rst || strip_start || word_in || wr_grant),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (rst || strip_start) begin
      wr_valid <= 1'b0;
      rows <= '0;
    end else begin
      wr_valid <= word_in || (wr_valid && !wr_grant);
      if (wr_grant && word_row_end) begin
        rows <= rows + 11'd1;
      end
    end
  end

endmodule
