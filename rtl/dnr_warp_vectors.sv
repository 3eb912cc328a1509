// Motion-vector buffer

module dnr_warp_vectors (
  input  logic        clk,
  input  logic        rst,
  input  logic        stop,
  input  logic        scan_en,

  input  logic        cfg_narrow,
  input  logic [10:0] height_last,
  input  logic        strip_start,
  input  logic [10:0] warp_row,
  input  logic        hold,

  input  logic [31:0] mv_tdata,
  input  logic        mv_tvalid,
  output logic        mv_tready,

  output logic [6:0]  mv_rows,

  input  logic        lookup_slot,
  input  logic [2:0]  lookup_block,
  output logic [7:0]  lookup_dx,
  output logic [7:0]  lookup_dy
);

  logic        live;
  logic [2:0]  column;
  logic [6:0]  block_row;
  logic        ready_q;

  logic        fire;
  logic [2:0]  column_last;
  logic [6:0]  block_row_last;
  logic        row_end;
  logic        live_next;
  logic [2:0]  column_next;
  logic [6:0]  block_row_next;
  logic [7:0]  row_limit;
  logic [7:0]  clamped_dx;
  logic [7:0]  clamped_dy;
  logic [15:0] entry [16];

  function automatic logic [7:0] clamp_component(input logic [15:0] value);
    if ($signed(value) < -16'sd96) begin
      return 8'(-96);
    end else if ($signed(value) > 16'sd96) begin
      return 8'd96;
    end else begin
      return value[7:0];
    end
  endfunction

  assign mv_tready  = ready_q;
  assign mv_rows    = block_row;

  assign fire           = mv_tvalid & ready_q;
  assign column_last    = cfg_narrow ? 3'd3 : 3'd7;
  assign block_row_last = height_last[10:4];
  assign row_end        = column == column_last;

  // Advance the position of the next vector
  always_comb begin
    live_next      = live | strip_start;
    column_next    = column;
    block_row_next = block_row;
    if (strip_start) begin
      column_next    = '0;
      block_row_next = '0;
    end else if (fire) begin
      if (row_end) begin
        column_next    = '0;
        block_row_next = block_row + 7'd1;
      end else begin
        column_next = column + 3'd1;
      end
    end
  end

  // Accept block row b while b <= warp_row / 16 + 1 and the strip has it
  always_ff @(posedge clk) begin
    row_limit <= {1'b0, warp_row[10:4]} + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live      <= 1'b0;
      column    <= '0;
      block_row <= '0;
      ready_q   <= 1'b0;
    end else begin
      live      <= live_next;
      column    <= column_next;
      block_row <= block_row_next;
      ready_q   <= live_next & ~stop & ~hold & (block_row_next <= block_row_last)
                   & ({1'b0, block_row_next} <= row_limit);
    end
  end

  // Clamp both components to six pixels
  assign clamped_dx = clamp_component(mv_tdata[15:0]);
  assign clamped_dy = clamp_component(mv_tdata[31:16]);

  // Store two block rows, slot = block row mod 2
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar block = 0; block < 8; block++) begin : g_block
      logic        entry_clk;
      logic [15:0] stored;

      dnr_clock_gate u_gate (
        .clk     (clk),
        .en      (fire & (block_row[0] == slot[0]) & (column == block[2:0])),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= {clamped_dy, clamped_dx};
      end

      assign entry[8*slot+block] = stored;
    end
  end

  assign lookup_dx = entry[{lookup_slot, lookup_block}][7:0];
  assign lookup_dy = entry[{lookup_slot, lookup_block}][15:8];

endmodule
