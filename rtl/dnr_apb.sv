// APB4 register slave

module dnr_apb (
  input  logic         pclk,
  input  logic         apb_rst,
  input  logic         apb_stop,
  input  logic         scan_en,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,
  output logic         apb_irq,

  output logic [10:0]  strip_height,
  output logic         strip_narrow,
  output logic         strip_written,
  output logic         load_mode,
  output logic         start_written,
  output logic [9:0]   readback_addr,
  output logic         readback_written,
  input  logic         core_in_reset,
  input  logic         status_armed,
  input  logic         status_busy,
  input  logic         status_loading,
  input  logic         readback_pending,
  input  logic [127:0] readback_word,
  input  logic [9:0]   load_count_apb,
  input  logic         done_event,
  input  logic         framing_event
);

  localparam logic [9:0] ADDR_ID         = 10'd0;
  localparam logic [9:0] ADDR_CTRL       = 10'd1;
  localparam logic [9:0] ADDR_CMD        = 10'd2;
  localparam logic [9:0] ADDR_STATUS     = 10'd3;
  localparam logic [9:0] ADDR_STRIP      = 10'd4;
  localparam logic [9:0] ADDR_LOAD_COUNT = 10'd5;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'd6;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'd7;
  localparam logic [9:0] ADDR_WADDR      = 10'd8;
  localparam logic [9:0] ADDR_WDATA0     = 10'd9;
  localparam logic [9:0] ADDR_WDATA3     = 10'd12;

  localparam logic [31:0] BLOCK_ID = 32'h444E_5201;

  logic        ready_q;
  logic        error_q;
  logic [31:0] read_q;
  logic        read_clk;

  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic        irq_q;
  logic        register_clk;

  logic [9:0]  index;
  logic        is_wdata;
  logic [1:0]  word_select;
  logic        access;
  logic        wait_word;
  logic        complete;
  logic        write;
  logic [31:0] byte_mask;
  logic [31:0] strip_merged;
  logic [31:0] waddr_merged;
  logic [10:0] height_new;
  logic [9:0]  waddr_new;
  logic        load_new;
  logic        core_access;
  logic        error;
  logic [31:0] read_value;

  logic        ctrl_write;
  logic        strip_write;
  logic        waddr_write;
  logic        irq_status_write;
  logic        irq_enable_write;
  logic        start_write;
  logic [1:0]  irq_clear;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;

  assign apb_pready  = ready_q;
  assign apb_pslverr = error_q;
  assign apb_prdata  = read_q;
  assign apb_irq     = irq_q;

  // Decode the access phase
  assign index    = apb_paddr[11:2];
  assign is_wdata = (index >= ADDR_WDATA0) & (index <= ADDR_WDATA3);
  assign write    = apb_pwrite;

  assign word_select = 2'(index - ADDR_WDATA0);

  // The slave answers in the cycle after it first sees the access phase, so an access whose setup phase fell
  // in reset still ends with one wait state. From the edge before apb_rst rises (apb_stop) no access
  // completes, so an access under way as presetn falls completes only after the reset.
  assign access    = apb_psel & apb_penable & ~ready_q;
  assign wait_word = is_wdata & ~write & readback_pending & ~core_in_reset;
  assign complete  = access & ~wait_word & ~apb_stop;

  for (genvar i = 0; i < 4; i++) begin : g_byte_mask
    assign byte_mask[8*i +: 8] = {8{apb_pstrb[i]}};
  end

  assign strip_merged = ({15'd0, strip_narrow, 5'd0, strip_height} & ~byte_mask) | (apb_pwdata & byte_mask);
  assign waddr_merged = ({22'd0, readback_addr} & ~byte_mask) | (apb_pwdata & byte_mask);
  assign height_new   = strip_merged[10:0];
  assign waddr_new    = waddr_merged[9:0];
  assign load_new     = apb_pstrb[0] ? apb_pwdata[0] : load_mode;

  // Check the access against the register map and the core state
  assign core_access = (index == ADDR_CMD)
                     | (index == ADDR_WADDR)
                     | is_wdata
                     | ((index == ADDR_CTRL) & write & apb_pstrb[0]);

  always_comb begin
    error = 1'b0;
    if (index > ADDR_WDATA3) begin
      error = 1'b1;
    end else if (core_access & core_in_reset) begin
      error = 1'b1;
    end else if (write & (index == ADDR_STRIP) & ((height_new == 11'd0) | (height_new > 11'd1024))) begin
      error = 1'b1;
    end else if (write & (index == ADDR_WADDR) & (waddr_new > 10'd767)) begin
      error = 1'b1;
    end else if (write & (index == ADDR_CTRL) & load_new & status_busy) begin
      error = 1'b1;
    end
  end

  always_comb begin
    read_value = '0;
    if (~error & ~write) begin
      case (index)
        ADDR_ID:         read_value = BLOCK_ID;
        ADDR_CTRL:       read_value = {31'd0, load_mode};
        ADDR_STATUS:     read_value = {27'd0, readback_pending, core_in_reset, status_loading, status_busy,
                                       status_armed};
        ADDR_STRIP:      read_value = {15'd0, strip_narrow, 5'd0, strip_height};
        ADDR_LOAD_COUNT: read_value = {22'd0, load_count_apb};
        ADDR_IRQ_STATUS: read_value = {30'd0, irq_status};
        ADDR_IRQ_ENABLE: read_value = {30'd0, irq_enable};
        ADDR_WADDR:      read_value = {22'd0, readback_addr};
        default: begin
          if (is_wdata) begin
            read_value = readback_word[32*word_select +: 32];
          end
        end
      endcase
    end
  end

  // Respond one cycle later
  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      ready_q <= complete;
      error_q <= complete & error;
    end
  end

  dnr_clock_gate u_read_gate (
    .clk     (pclk),
    .en      (apb_rst | complete),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (apb_rst) begin
      read_q <= '0;
    end else begin
      read_q <= read_value;
    end
  end

  // Apply writes at the edge that raises apb_pready
  assign ctrl_write       = complete & write & ~error & (index == ADDR_CTRL);
  assign start_write      = complete & write & ~error & (index == ADDR_CMD) & apb_pstrb[0] & apb_pwdata[0];
  assign strip_write      = complete & write & ~error & (index == ADDR_STRIP);
  assign irq_status_write = complete & write & ~error & (index == ADDR_IRQ_STATUS);
  assign irq_enable_write = complete & write & ~error & (index == ADDR_IRQ_ENABLE);
  assign waddr_write      = complete & write & ~error & (index == ADDR_WADDR);

  dnr_clock_gate u_register_gate (
    .clk     (pclk),
    .en      (apb_rst | ctrl_write | strip_write | waddr_write),
    .test_en (scan_en),
    .gclk    (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (apb_rst) begin
      load_mode     <= 1'b0;
      strip_height  <= 11'd1024;
      strip_narrow  <= 1'b0;
      readback_addr <= '0;
    end else begin
      if (ctrl_write) begin
        load_mode <= load_new;
      end
      if (strip_write) begin
        strip_height <= height_new;
        strip_narrow <= strip_merged[16];
      end
      if (waddr_write) begin
        readback_addr <= waddr_new;
      end
    end
  end

  // STRIP goes to the crossing in the cycle that writes it, so that the core holds the new value before the
  // access completes. START and WADDR follow one cycle later, so that START never opens the streams before
  // its access has completed.
  assign strip_written = strip_write;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      start_written    <= 1'b0;
      readback_written <= 1'b0;
    end else begin
      start_written    <= start_write;
      readback_written <= waddr_write;
    end
  end

  // Let a core event win over a clear in the same cycle
  assign irq_clear       = irq_status_write & apb_pstrb[0] ? apb_pwdata[1:0] : 2'b00;
  assign irq_status_next = (irq_status & ~irq_clear) | {framing_event, done_event};
  assign irq_enable_next = irq_enable_write & apb_pstrb[0] ? apb_pwdata[1:0] : irq_enable;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq_q      <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq_q      <= |(irq_status_next & irq_enable_next);
    end
  end

endmodule
