// Denoiser top-level testbench

module dnr_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_PIXELS = 4096;
  localparam int MAX_VECTORS = 512;
  localparam int WEIGHT_WORDS = 620;
  localparam int FULL_RATE = 40;
  localparam int HALF_RATE = 80;
  localparam longint RUN_LIMIT = 50000;
  localparam int IDLE_CYCLES = 2000;
  localparam int ROW_SLOTS = 16;
  localparam int LOAD_COUNT_LAG = 36;  // words in 10 pclk cycles at one transfer a cycle
  localparam int MEMORY_WORDS = 768;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_STRIP = 12'h010;
  localparam logic [11:0] REG_LOAD_COUNT = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_WADDR = 12'h020;
  localparam logic [11:0] REG_WDATA0 = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h444E_5201;
  localparam logic [31:0] STRIP_RESET = 32'h0000_0400;
  localparam logic [31:0] STRIP_NARROW = 32'h0001_0000;
  localparam logic [31:0] ARMED = 32'h01;
  localparam logic [31:0] BUSY = 32'h02;
  localparam logic [31:0] LOADING = 32'h04;
  localparam logic [31:0] CORE_RESET = 32'h08;
  localparam logic [31:0] READBACK = 32'h10;
  localparam logic [31:0] IRQ_DONE = 32'h1;
  localparam logic [31:0] IRQ_FRAMING = 32'h2;

  // Clocks and resets
  real  period_ns = 0.694;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin : core_clock
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    #1;
    forever begin
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // The APB clock starts at an odd offset, so its edges drift across the core clock's
  initial begin : apb_clock
    #3.217;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  // Ports
  logic [31:0] s_pix_tdata;
  logic        s_pix_tvalid;
  logic        s_pix_tready;
  logic        s_pix_tlast;
  logic        s_pix_tuser;
  logic [63:0] s_hid_tdata;
  logic        s_hid_tvalid;
  logic        s_hid_tready;
  logic        s_hid_tlast;
  logic        s_hid_tuser;
  logic [31:0] s_mv_tdata;
  logic        s_mv_tvalid;
  logic        s_mv_tready;
  logic        s_mv_tlast;
  logic        s_mv_tuser;
  logic [15:0] m_pix_tdata;
  logic        m_pix_tvalid;
  logic        m_pix_tready;
  logic        m_pix_tlast;
  logic        m_pix_tuser;
  logic [63:0] m_hid_tdata;
  logic        m_hid_tvalid;
  logic        m_hid_tready;
  logic        m_hid_tlast;
  logic        m_hid_tuser;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic        apb_pready;
  logic [31:0] apb_prdata;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  dnr_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_pix_tdata  (s_pix_tdata),
    .s_pix_tvalid (s_pix_tvalid),
    .s_pix_tready (s_pix_tready),
    .s_pix_tlast  (s_pix_tlast),
    .s_pix_tuser  (s_pix_tuser),
    .s_hid_tdata  (s_hid_tdata),
    .s_hid_tvalid (s_hid_tvalid),
    .s_hid_tready (s_hid_tready),
    .s_hid_tlast  (s_hid_tlast),
    .s_hid_tuser  (s_hid_tuser),
    .s_mv_tdata   (s_mv_tdata),
    .s_mv_tvalid  (s_mv_tvalid),
    .s_mv_tready  (s_mv_tready),
    .s_mv_tlast   (s_mv_tlast),
    .s_mv_tuser   (s_mv_tuser),
    .m_pix_tdata  (m_pix_tdata),
    .m_pix_tvalid (m_pix_tvalid),
    .m_pix_tready (m_pix_tready),
    .m_pix_tlast  (m_pix_tlast),
    .m_pix_tuser  (m_pix_tuser),
    .m_hid_tdata  (m_hid_tdata),
    .m_hid_tvalid (m_hid_tvalid),
    .m_hid_tready (m_hid_tready),
    .m_hid_tlast  (m_hid_tlast),
    .m_hid_tuser  (m_hid_tuser),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_pready   (apb_pready),
    .apb_prdata   (apb_prdata),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Cycle count and core reset tracking
  longint cycle = 0;
  longint fall_cycle = 0;
  longint watchdog_cycles = 200000;
  bit     closing = 1'b1;
  bit     powering_up = 1'b1;
  logic   reset_exempt;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge rst_n) begin
    fall_cycle = cycle;
  end

  // From the fourth edge after rst_n falls the outputs may drop a stalled beat
  assign reset_exempt = closing && (powering_up || cycle - fall_cycle + 1 >= 4);

  // The block may start in any state, so outputs are judged only from the
  // fourth edge of the power-up reset, when the ports must be closed.
  logic before_reset;

  assign before_reset = powering_up && cycle + 1 < 4;

  dnr_tb_source #(.WIDTH(32)) pix_source (
    .clk    (clk),
    .cycle  (cycle),
    .tdata  (s_pix_tdata),
    .tvalid (s_pix_tvalid),
    .tlast  (s_pix_tlast),
    .tuser  (s_pix_tuser),
    .tready (s_pix_tready)
  );

  dnr_tb_source #(.WIDTH(64)) hid_source (
    .clk    (clk),
    .cycle  (cycle),
    .tdata  (s_hid_tdata),
    .tvalid (s_hid_tvalid),
    .tlast  (s_hid_tlast),
    .tuser  (s_hid_tuser),
    .tready (s_hid_tready)
  );

  dnr_tb_source #(.WIDTH(32)) mv_source (
    .clk    (clk),
    .cycle  (cycle),
    .tdata  (s_mv_tdata),
    .tvalid (s_mv_tvalid),
    .tlast  (s_mv_tlast),
    .tuser  (s_mv_tuser),
    .tready (s_mv_tready)
  );

  dnr_tb_sink #(.WIDTH(16), .NAME("m_pix")) pix_sink (
    .clk          (clk),
    .exempt       (reset_exempt),
    .before_reset (before_reset),
    .tdata        (m_pix_tdata),
    .tvalid       (m_pix_tvalid),
    .tlast        (m_pix_tlast),
    .tuser        (m_pix_tuser),
    .tready       (m_pix_tready)
  );

  dnr_tb_sink #(.WIDTH(64), .NAME("m_hid")) hid_sink (
    .clk          (clk),
    .exempt       (reset_exempt),
    .before_reset (before_reset),
    .tdata        (m_hid_tdata),
    .tvalid       (m_hid_tvalid),
    .tlast        (m_hid_tlast),
    .tuser        (m_hid_tuser),
    .tready       (m_hid_tready)
  );

  dnr_tb_apb apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .pready  (apb_pready),
    .prdata  (apb_prdata),
    .pslverr (apb_pslverr)
  );

  // Reporting
  string phase = "power-up";
  int    error_count = 0;
  int    mismatches = 0;

  function automatic string stamp();
    return $sformatf("[%12.3f ns]", $realtime);
  endfunction

  function automatic void note(input string text);
    $display("%s %s", stamp(), text);
  endfunction

  function automatic void begin_phase(input string name);
    phase = name;
    note(name);
  endfunction

  function automatic void error(input string text);
    error_count++;
    if (error_count <= 25) begin
      $display("%s ERROR in %s: %s", stamp(), phase, text);
    end
  endfunction

  // Print the verdict before $error, because $error stops a Verilator run at once
  task automatic fail(input string text);
    $display("%s FAIL in %s: %s", stamp(), phase, text);
    $display("BENCH FAIL");
    $error("%s", text);
    $finish;
  endtask

  // Case data
  logic [31:0]  meta [0:1];
  logic [127:0] weights [0:WEIGHT_WORDS-1];
  logic [31:0]  pix_in [0:MAX_PIXELS-1];
  logic [63:0]  hid_in [0:MAX_PIXELS-1];
  logic [31:0]  mv_in [0:MAX_VECTORS-1];
  logic [15:0]  pix_out [0:MAX_PIXELS-1];
  logic [63:0]  hid_out [0:MAX_PIXELS-1];
  int           strip_width = 0;
  int           strip_height = 0;
  int           strip_pixels = 0;
  int           block_columns = 0;
  int           strip_vectors = 0;

  task automatic read_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    meta[0] = '0;
    meta[1] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    strip_width = int'(meta[0]);
    strip_height = int'(meta[1]);
    if (!(strip_width == 64 || strip_width == 128) || strip_height < 1 || strip_height > 1024 ||
        strip_width * strip_height > MAX_PIXELS) begin
      fail($sformatf("%smeta.hex is missing or holds W = %0d, H = %0d", folder, strip_width, strip_height));
    end
    strip_pixels = strip_width * strip_height;
    block_columns = strip_width / 16;
    strip_vectors = block_columns * ((strip_height + 15) / 16);
    $readmemh({folder, "weights.hex"}, weights);
    $readmemh({folder, "pix_in.hex"}, pix_in);
    $readmemh({folder, "hid_in.hex"}, hid_in);
    $readmemh({folder, "mv_in.hex"}, mv_in);
    $readmemh({folder, "pix_out.hex"}, pix_out);
    $readmemh({folder, "hid_out.hex"}, hid_out);
    note($sformatf("case %s: W = %0d, H = %0d, %0d motion vectors", name, strip_width, strip_height,
                   strip_vectors));
  endtask

  function automatic logic [31:0] strip_register();
    return (strip_width == 64 ? STRIP_NARROW : 32'h0) | 32'(strip_height);
  endfunction

  // Word i of a load: the case's weights, then a pattern for the unused words
  function automatic logic [127:0] memory_word(input int index, input bit alternate = 1'b0);
    logic [31:0] tag;
    tag = 32'(index);
    if (!alternate && index < WEIGHT_WORDS) begin
      return weights[index];
    end
    if (alternate) begin
      tag = tag ^ 32'h6B00_0000;
    end
    return {tag * 32'h9E37_79B1, ~tag, tag ^ 32'h5A5A_A5A5, 32'hC0DE_0000 | tag};
  endfunction

  // Output check
  longint pix_expected = 0;
  longint hid_expected = 0;
  longint pix_count = 0;
  longint hid_count = 0;
  longint pix_first_end = -1;
  longint hid_first_end = -1;
  longint row_end_cycle [0:1023];
  real    row_end_ns [0:1023];
  bit     outputs_quiet = 1'b0;
  bit     load_window = 1'b0;

  function automatic void mismatch(input string text);
    mismatches++;
    if (mismatches <= 10) begin
      $display("%s MISMATCH %s", stamp(), text);
    end
  endfunction

  task automatic expect_strips(input int count);
    pix_expected = longint'(count) * strip_pixels;
    hid_expected = longint'(count) * strip_pixels;
    pix_count = 0;
    hid_count = 0;
    pix_first_end = -1;
    hid_first_end = -1;
  endtask

  always @(posedge clk) begin : pixel_check
    int   index;
    logic last;
    logic first;
    if (m_pix_tvalid === 1'b1 && m_pix_tready === 1'b1 && !before_reset) begin
      if (pix_count >= pix_expected) begin
        error($sformatf("m_pix transfer %0d with %0d expected (data %h)", pix_count, pix_expected,
                        m_pix_tdata));
      end else begin
        index = int'(pix_count % strip_pixels);
        last = (index % strip_width) == strip_width - 1;
        first = index == 0;
        if (m_pix_tdata !== pix_out[index] || m_pix_tlast !== last || m_pix_tuser !== first) begin
          mismatch($sformatf("m_pix row %0d column %0d: got %h last %b user %b, expected %h last %b user %b",
                             index / strip_width, index % strip_width, m_pix_tdata, m_pix_tlast,
                             m_pix_tuser, pix_out[index], last, first));
        end
        if (last && pix_count < strip_pixels) begin
          row_end_cycle[index / strip_width] = cycle;
          row_end_ns[index / strip_width] = $realtime;
        end
      end
      if (pix_count == strip_pixels - 1) begin
        pix_first_end = cycle;
      end
      pix_count++;
    end
  end

  always @(posedge clk) begin : hidden_check
    int   index;
    logic last;
    logic first;
    if (m_hid_tvalid === 1'b1 && m_hid_tready === 1'b1 && !before_reset) begin
      if (hid_count >= hid_expected) begin
        error($sformatf("m_hid transfer %0d with %0d expected (data %h)", hid_count, hid_expected,
                        m_hid_tdata));
      end else begin
        index = int'(hid_count % strip_pixels);
        last = (index % strip_width) == strip_width - 1;
        first = index == 0;
        if (m_hid_tdata !== hid_out[index] || m_hid_tlast !== last || m_hid_tuser !== first) begin
          mismatch($sformatf("m_hid row %0d column %0d: got %h last %b user %b, expected %h last %b user %b",
                             index / strip_width, index % strip_width, m_hid_tdata, m_hid_tlast,
                             m_hid_tuser, hid_out[index], last, first));
        end
      end
      if (hid_count == strip_pixels - 1) begin
        hid_first_end = cycle;
      end
      hid_count++;
    end
  end

  // Time the output rows, so that a read-back can be placed within a row
  longint row_out_cycle = -1;
  longint row_out_period = 0;

  always @(posedge clk) begin : row_timing
    if (m_pix_tvalid === 1'b1 && m_pix_tready === 1'b1 && m_pix_tlast === 1'b1 && !before_reset) begin
      if (row_out_cycle >= 0) begin
        row_out_period = cycle - row_out_cycle;
      end
      row_out_cycle = cycle;
    end
  end

  // Port rules outside the strip data
  always @(posedge clk) begin : port_rules
    if (closing && cycle - fall_cycle + 1 >= 4) begin
      if (s_pix_tready !== 1'b0 || s_hid_tready !== 1'b0 || s_mv_tready !== 1'b0) begin
        error($sformatf("input tready %b%b%b (pix hid mv) at edge %0d after rst_n fell, before CMD.START",
                        s_pix_tready, s_hid_tready, s_mv_tready, cycle - fall_cycle + 1));
      end
      if (m_pix_tvalid !== 1'b0 || m_hid_tvalid !== 1'b0) begin
        error($sformatf("output tvalid %b%b (pix hid) at edge %0d after rst_n fell, before CMD.START",
                        m_pix_tvalid, m_hid_tvalid, cycle - fall_cycle + 1));
      end
    end
    if (!powering_up && $isunknown({s_pix_tready, s_hid_tready, s_mv_tready, m_pix_tvalid, m_hid_tvalid})) begin
      error("unknown tready or tvalid");
    end
    if (load_window && (s_hid_tready !== 1'b0 || s_mv_tready !== 1'b0)) begin
      error($sformatf("s_hid_tready %b, s_mv_tready %b in load mode", s_hid_tready, s_mv_tready));
    end
    if (outputs_quiet && (m_pix_tvalid !== 1'b0 || m_hid_tvalid !== 1'b0)) begin
      error("an output raised tvalid with no strip offered");
    end
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: the run reached %0d cycles", watchdog_cycles));
    end
  end

  // Every APB access runs in this one process, so that its checks are built once and not at each call
  logic        apb_request = 1'b0;
  logic        request_write = 1'b0;
  logic [11:0] request_addr = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strb = '0;
  logic [31:0] request_expected = '0;
  logic [31:0] request_mask = '0;
  logic        request_error = 1'b0;
  bit          request_check_error = 1'b1;
  int          request_polls = 0;
  string       request_what = "";
  logic [31:0] response_data = '0;
  logic        response_error = 1'b0;
  int          response_waits = 0;
  int          reset_waits = 0;

  function automatic string register_name(input logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_ID:         return "ID";
      REG_CTRL:       return "CTRL";
      REG_CMD:        return "CMD";
      REG_STATUS:     return "STATUS";
      REG_STRIP:      return "STRIP";
      REG_LOAD_COUNT: return "LOAD_COUNT";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_WADDR:      return "WADDR";
      12'h024:        return "WDATA0";
      12'h028:        return "WDATA1";
      12'h02C:        return "WDATA2";
      12'h030:        return "WDATA3";
      default:        return $sformatf("0x%03h", addr);
    endcase
  endfunction

  initial begin : apb_agent
    bit    timeout;
    bit    wdata_read;
    string access;
    forever begin
      wait (apb_request);

      // Poll a register until the masked value matches
      for (int poll = 1; poll < request_polls; poll++) begin
        apb.transfer(1'b0, request_addr, 32'h0, 4'h0, response_data, response_error, response_waits, timeout);
        if (timeout || (response_data & request_mask) === request_expected) begin
          break;
        end
      end

      apb.transfer(request_write, request_addr, request_data, request_strb, response_data, response_error,
                   response_waits, timeout);
      access = {request_write ? "write" : "read", " of ", register_name(request_addr)};
      if (timeout) begin
        fail($sformatf("%s: no apb_pready after %0d wait states", access, response_waits));
      end

      // Every access takes exactly one wait state, except a WDATA read that waits for its word
      // and an access under way while the APB side leaves its reset (reset_waits).
      wdata_read = !request_write && {request_addr[11:2], 2'b00} >= REG_WDATA0 &&
                   {request_addr[11:2], 2'b00} <= 12'h030;
      if (reset_waits > 0) begin
        if (response_waits != reset_waits) begin
          error($sformatf("%s took %0d wait states, not %0d", access, response_waits, reset_waits));
        end
        reset_waits = 0;
      end else if (wdata_read ? response_waits < 1 : response_waits != 1) begin
        error($sformatf("%s took %0d wait states", access, response_waits));
      end
      if (request_write) begin
        access = $sformatf("%s (data %h, strobes %b)", access, request_data, request_strb);
      end
      if (request_check_error && response_error !== request_error) begin
        error($sformatf("%s: apb_pslverr %b, expected %b", access, response_error, request_error));
      end
      if (request_polls > 0) begin
        if ((response_data & request_mask) !== request_expected) begin
          fail($sformatf("%s did not show %s in %0d reads (last %h)", register_name(request_addr), request_what,
                         request_polls, response_data));
        end
      end else if (!request_write && (response_data & request_mask) !== (request_expected & request_mask)) begin
        error($sformatf("%s returned %h, expected %h under mask %h", access, response_data, request_expected,
                        request_mask));
      end
      apb_request = 1'b0;
    end
  end

  task automatic apb_call(input logic write, input logic [11:0] addr, input logic [31:0] data,
                          input logic [3:0] strb, input logic [31:0] expected, input logic [31:0] mask,
                          input logic expect_error, input bit check_error);
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_strb = strb;
    request_expected = expected;
    request_mask = mask;
    request_error = expect_error;
    request_check_error = check_error;
    request_polls = 0;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb = 4'hF,
                           input bit expect_error = 1'b0);
    request_write = 1'b1;
    request_addr = addr;
    request_data = data;
    request_strb = strb;
    request_mask = 32'h0;
    request_error = expect_error;
    request_check_error = 1'b1;
    request_polls = 0;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 1'b0);
    request_write = 1'b0;
    request_addr = addr;
    request_mask = 32'h0;
    request_error = expect_error;
    request_check_error = 1'b1;
    request_polls = 0;
    apb_request = 1'b1;
    wait (!apb_request);
    data = response_data;
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input bit expect_error = 1'b0);
    request_write = 1'b0;
    request_addr = addr;
    request_expected = expected;
    request_mask = mask;
    request_error = expect_error;
    request_check_error = 1'b1;
    request_polls = 0;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  // The response to a write of a read-only register is left open, so only its timing is checked
  task automatic write_read_only(input logic [11:0] addr, input logic [31:0] data);
    apb_call(1'b1, addr, data, 4'hF, 32'h0, 32'h0, 1'b0, 1'b0);
  endtask

  // Poll a register until the masked value matches, or fail
  task automatic wait_register(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] value,
                               input int polls, input string what);
    request_write = 1'b0;
    request_addr = addr;
    request_expected = value;
    request_mask = mask;
    request_error = 1'b0;
    request_check_error = 1'b1;
    request_polls = polls;
    request_what = what;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic expect_irq(input logic level);
    repeat (3) @(posedge pclk);
    if (apb_irq !== level) begin
      error($sformatf("apb_irq is %b, expected %b", apb_irq, level));
    end
  endtask

  // Common steps
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  // The streams may open as soon as the START write is seen, before it completes
  task automatic arm();
    closing = 1'b0;
    powering_up = 1'b0;
    apb_write(REG_CMD, 32'h1);
    wait_register(REG_STATUS, ARMED, ARMED, 10, "ARMED");
  endtask

  task automatic enter_load_mode();
    apb_write(REG_CTRL, 32'h1);
    wait_register(REG_STATUS, LOADING, LOADING, 20, "LOADING");
    load_window = 1'b1;
  endtask

  task automatic leave_load_mode();
    load_window = 1'b0;
    apb_write(REG_CTRL, 32'h0);
    wait_register(REG_STATUS, LOADING, 32'h0, 20, "LOADING clear");
  endtask

  // Send words over s_pix, four transfers a word, then a partial word
  task automatic send_words(input int words, input int partial, input bit alternate, input bit random_framing,
                            input int checkpoint, input bit read_back = 1'b0);
    logic [127:0] word;
    int           target;
    int           count;
    pix_source.clear();
    for (int index = 0; index < words; index++) begin
      word = memory_word(index, alternate);
      for (int part = 0; part < 4; part++) begin
        pix_source.push(word[32*part +: 32], random_framing ? 1'($urandom) : 1'b0,
                        random_framing ? 1'($urandom) : 1'b0);
      end
    end
    for (int part = 0; part < partial; part++) begin
      pix_source.push($urandom, 1'b0, 1'b0);
    end

    // Stop at the checkpoint and compare LOAD_COUNT
    if (checkpoint > 0) begin
      pix_source.limit = 4 * checkpoint;
      pix_source.enable = 1'b1;
      wait (pix_source.accepted >= 4 * checkpoint);
      wait_pclk(8);
      apb_expect(REG_LOAD_COUNT, 32'(checkpoint));
      pix_source.limit = -1;
    end

    pix_source.enable = 1'b1;

    // Read back words that the load has already written while it goes on. The word before the last complete
    // one is safe, because a request takes several pclk cycles to reach the memory.
    count = 0;
    while (read_back && pix_source.accepted + 64 < 4 * words + partial) begin
      target = int'(pix_source.accepted / 4) - 2 - count % 5;
      if (target >= 0 && target < MEMORY_WORDS) begin
        word = memory_word(target, alternate);
        apb_write(REG_WADDR, 32'(target));
        for (int part = 0; part < 4; part++) begin
          apb_expect(REG_WDATA0 + 12'(4 * part), word[32*part +: 32]);
        end
        count++;
      end
      wait_pclk(1 + count % 3);
    end
    if (read_back) begin
      note($sformatf("%0d read-backs in load mode", count));
    end

    wait (pix_source.accepted >= 4 * words + partial);
    pix_source.enable = 1'b0;
    note($sformatf("%0d words and %0d more transfers sent by cycle %0d", words, partial, cycle));
  endtask

  task automatic load_weights(input bit random_framing, input bit read_back = 1'b0);
    begin_phase("weight load");
    enter_load_mode();
    send_words(WEIGHT_WORDS, 0, 1'b0, random_framing, 0, read_back);
    leave_load_mode();
    apb_expect(REG_LOAD_COUNT, WEIGHT_WORDS);
  endtask

  // Queue copies of the case's strip on the three inputs
  task automatic queue_strip(input int copies);
    pix_source.clear();
    hid_source.clear();
    mv_source.clear();
    for (int copy = 0; copy < copies; copy++) begin
      for (int index = 0; index < strip_pixels; index++) begin
        pix_source.push(pix_in[index], (index % strip_width) == strip_width - 1, index == 0);
        hid_source.push(hid_in[index], (index % strip_width) == strip_width - 1, index == 0);
      end
      for (int index = 0; index < strip_vectors; index++) begin
        mv_source.push(mv_in[index], (index % block_columns) == block_columns - 1, index == 0);
      end
    end
    expect_strips(copies);
  endtask

  task automatic enable_sources(input bit on);
    pix_source.enable = on;
    hid_source.enable = on;
    mv_source.enable = on;
  endtask

  task automatic wait_outputs();
    begin_phase($sformatf("strip output, %0d pixels", pix_expected));
    wait (pix_count >= pix_expected && hid_count >= hid_expected);
    note($sformatf("%0d m_pix and %0d m_hid transfers checked by cycle %0d, %0d mismatches", pix_count,
                   hid_count, cycle, mismatches));
  endtask

  // Confirm that the strip ended cleanly: no late output, BUSY clear, DONE set and FRAMING clear
  task automatic finish_strip();
    wait_cycles(300);
    wait_register(REG_STATUS, BUSY, 32'h0, 20, "BUSY clear");
    wait_register(REG_IRQ_STATUS, IRQ_DONE, IRQ_DONE, 20, "DONE");
    apb_expect(REG_IRQ_STATUS, IRQ_DONE);
  endtask

  // Wait for an edge at which the port transferred (or give up after 500 edges), then move into the cycle
  task automatic wait_transfer_edge(input int port, input real fraction);
    bit seen;
    seen = 1'b0;
    for (int edges = 0; edges < 500 && !seen; edges++) begin
      @(posedge clk);
      case (port)
        0:       seen = s_pix_tvalid && s_pix_tready;
        default: seen = m_hid_tvalid && m_hid_tready;
      endcase
    end
    #(fraction * period_ns);
  endtask

  // Stall the outputs at random, for up to 1,500 cycles at a time
  task automatic apply_pressure();
    pix_sink.ready_percent = 50;
    hid_sink.ready_percent = 35;
    pix_sink.stall_permille = 2;
    hid_sink.stall_permille = 1;
    pix_sink.stall_max = 1500;
    hid_sink.stall_max = 1500;
  endtask

  task automatic release_pressure();
    pix_sink.ready_percent = 100;
    hid_sink.ready_percent = 100;
    pix_sink.stall_permille = 0;
    hid_sink.stall_permille = 0;
  endtask

  // Leave gaps between input transfers, with random data and framing while tvalid is low
  task automatic apply_gaps();
    pix_source.gap_percent = 30;
    hid_source.gap_percent = 45;
    mv_source.gap_percent = 70;
    pix_source.scramble_idle = 1'b1;
    hid_source.scramble_idle = 1'b1;
    mv_source.scramble_idle = 1'b1;
  endtask

  task automatic check_readback(input int index, input logic [127:0] expected);
    int waits;
    apb_write(REG_WADDR, 32'(index));
    waits = 0;
    for (int word = 0; word < 4; word++) begin
      apb_expect(REG_WDATA0 + 12'(4 * word), expected[32*word +: 32]);
      waits += response_waits;
    end
    note($sformatf("word %0d read back in %0d wait states", index, waits));
  endtask

  task automatic expect_framing();
    wait_pclk(6);
    apb_expect(REG_IRQ_STATUS, IRQ_FRAMING, IRQ_FRAMING);
    expect_irq(1'b0);
    apb_write(REG_IRQ_ENABLE, IRQ_FRAMING);
    expect_irq(1'b1);
    apb_write(REG_IRQ_STATUS, IRQ_DONE);
    apb_expect(REG_IRQ_STATUS, IRQ_FRAMING, IRQ_FRAMING);
    apb_write(REG_IRQ_STATUS, IRQ_FRAMING);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    expect_irq(1'b0);
    apb_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic run_workload();
    int  rows;
    real per_pixel;
    rows = strip_height - 5;
    if (rows < 1) begin
      fail("the workload strip needs at least six rows");
    end

    // Leave the chain idle before the first word
    begin_phase("idle gap");
    wait_cycles(400);

    begin_phase("full-rate strip");
    queue_strip(1);
    enable_sources(1'b1);
    while (row_end_cycle[rows] < 0) begin
      @(posedge clk);
    end
    per_pixel = real'(row_end_cycle[rows] - row_end_cycle[0]) / real'(rows * strip_width);
    $display("FIGURE cycles_per_pixel %0.2f", per_pixel);
    $display("FIGURE workload_from_ns %0.3f", row_end_ns[0]);
    $display("FIGURE workload_to_ns %0.3f", row_end_ns[rows]);
    if (per_pixel > real'(FULL_RATE)) begin
      error($sformatf("%0.2f cycles per output pixel, above %0d", per_pixel, FULL_RATE));
    end

    // Stall the outputs of the last rows, which the figure leaves out
    begin_phase("last rows under output stalls");
    apply_pressure();
    wait_outputs();
    finish_strip();
  endtask

  // Register map, reset values and byte strobes, then a short load read back while idle
  task automatic check_registers();
    logic [31:0]  data;
    logic [127:0] kept;

    // Reset values
    begin_phase("register reset values");
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_CMD, 32'h0);
    apb_expect(REG_STATUS, 32'h0);
    apb_expect(REG_STRIP, STRIP_RESET);
    apb_expect(REG_LOAD_COUNT, 32'h0);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_WADDR, 32'h0);
    for (int word = 0; word < 4; word++) begin
      apb_expect(REG_WDATA0 + 12'(4 * word), 32'h0);
    end
    apb_expect(12'h001, ID_VALUE);
    apb_expect(12'h003, ID_VALUE);
    expect_irq(1'b0);

    // Unmapped addresses
    begin_phase("unmapped addresses");
    apb_expect(12'h034, 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_expect(12'h040, 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_expect(12'h7FC, 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_expect(12'hFFC, 32'h0, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h034, 32'hFFFF_FFFF, 4'hF, 1'b1);
    apb_write(12'h810, 32'h0001_0003, 4'hF, 1'b1);
    apb_expect(REG_STRIP, STRIP_RESET);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_IRQ_ENABLE, 32'h0);

    // Read and write, with byte strobes
    begin_phase("read, write and strobes");
    apb_write(REG_STRIP, 32'h0001_0003);
    apb_expect(REG_STRIP, 32'h0001_0003);
    apb_write(REG_STRIP, 32'h0000_0021, 4'b0001);
    apb_expect(REG_STRIP, 32'h0001_0021);
    apb_write(REG_STRIP, 32'h0000_0021, 4'b0100);
    apb_expect(REG_STRIP, 32'h0000_0021);
    apb_write(REG_STRIP, 32'h0001_0102, 4'b0010);
    apb_expect(REG_STRIP, 32'h0000_0121);
    apb_write(REG_STRIP, 32'h0000_0400);
    apb_expect(REG_STRIP, 32'h0000_0400);
    apb_write(REG_STRIP, 32'h0001_0001);
    apb_expect(REG_STRIP, 32'h0001_0001);
    apb_write(REG_STRIP, 32'h0000_0000, 4'hF, 1'b1);
    apb_write(REG_STRIP, 32'h0000_0401, 4'hF, 1'b1);
    apb_write(REG_STRIP, 32'h0001_07FF, 4'hF, 1'b1);
    apb_write(REG_STRIP, 32'h0001_0000, 4'hF, 1'b1);
    apb_expect(REG_STRIP, 32'h0001_0001);
    apb_write(REG_CTRL, 32'h1);
    apb_expect(REG_CTRL, 32'h1);
    apb_write(REG_CTRL, 32'h0, 4'h0);
    apb_expect(REG_CTRL, 32'h1);
    apb_write(REG_CTRL, 32'h0);
    apb_expect(REG_CTRL, 32'h0);
    apb_write(REG_IRQ_ENABLE, 32'h3);
    apb_expect(REG_IRQ_ENABLE, 32'h3);
    apb_write(REG_IRQ_ENABLE, 32'h0, 4'b1110);
    apb_expect(REG_IRQ_ENABLE, 32'h3);
    apb_write(REG_IRQ_ENABLE, 32'h1, 4'b0001);
    apb_expect(REG_IRQ_ENABLE, 32'h1);
    apb_write(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_IRQ_ENABLE, 32'h0);

    // Read-only and write-only registers
    begin_phase("read-only and write-only registers");
    write_read_only(REG_ID, 32'h0);
    apb_expect(REG_ID, ID_VALUE);
    write_read_only(REG_LOAD_COUNT, 32'h3FF);
    apb_expect(REG_LOAD_COUNT, 32'h0);
    write_read_only(REG_STATUS, 32'h1F);
    apb_expect(REG_STATUS, 32'h0);
    write_read_only(REG_WDATA0, 32'hFFFF_FFFF);
    apb_expect(REG_WDATA0, 32'h0);
    apb_write(REG_CMD, 32'h0);
    apb_expect(REG_CMD, 32'h0);

    // Core state is refused while the core is in reset
    begin_phase("accesses during a core reset");
    #(0.3 * period_ns);
    rst_n = 1'b0;
    closing = 1'b1;
    wait_pclk(5);
    apb_expect(REG_STATUS, CORE_RESET);
    apb_read(REG_CMD, data, 1'b1);
    apb_write(REG_CMD, 32'h1, 4'hF, 1'b1);
    apb_write(REG_CTRL, 32'h1, 4'hF, 1'b1);
    apb_read(REG_WADDR, data, 1'b1);
    apb_write(REG_WADDR, 32'h1, 4'hF, 1'b1);
    for (int word = 0; word < 4; word++) begin
      apb_read(REG_WDATA0 + 12'(4 * word), data, 1'b1);
    end
    apb_expect(REG_STRIP, 32'h0001_0001);
    wait_cycles(3);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    wait_pclk(5);
    apb_expect(REG_STATUS, 32'h0, CORE_RESET | ARMED | LOADING);
    apb_write(REG_CTRL, 32'h0);
    arm();

    // Three words and a partial one with gaps between the transfers, read back while idle
    begin_phase("short load with a partial word");
    pix_source.gap_percent = 30;
    pix_source.scramble_idle = 1'b1;
    enter_load_mode();
    send_words(3, 2, 1'b1, 1'b0, 0);
    leave_load_mode();
    apb_expect(REG_LOAD_COUNT, 32'd3);
    check_readback(2, memory_word(2, 1'b1));
    check_readback(0, memory_word(0, 1'b1));
    apb_expect(REG_STATUS, 32'h0, READBACK);

    // WDATA keeps the word as it was read back, after a load has changed it in memory
    begin_phase("reload of a word read back");
    enter_load_mode();
    send_words(1, 0, 1'b0, 1'b0, 0);
    leave_load_mode();
    apb_expect(REG_LOAD_COUNT, 32'd1);
    kept = memory_word(0, 1'b1);
    wait_pclk(20);
    for (int word = 0; word < 4; word++) begin
      apb_expect(REG_WDATA0 + 12'(4 * word), kept[32*word +: 32]);
    end
    check_readback(0, memory_word(0));
    pix_source.gap_percent = 0;
    pix_source.scramble_idle = 1'b0;
  endtask

  task automatic run_idle();
    real         from_ns;
    logic [31:0] data;
    check_registers();

    begin_phase("idle, armed with no stream data");
    outputs_quiet = 1'b1;
    from_ns = $realtime;
    wait_cycles(IDLE_CYCLES);
    $display("FIGURE idle_from_ns %0.3f", from_ns);
    $display("FIGURE idle_to_ns %0.3f", $realtime);
    outputs_quiet = 1'b0;
    apb_expect(REG_STATUS, ARMED, ARMED | BUSY | LOADING | CORE_RESET);
    apb_expect(REG_IRQ_STATUS, 32'h0);

    // With test_mode high every memory is held inactive, so a read-back returns no stored word and a loaded
    // word is lost, although LOAD_COUNT counts it. The words stored before are read back once it falls.
    begin_phase("test_mode high with scan_en low");
    test_mode = 1'b1;
    apb_write(REG_WADDR, 32'd2);
    for (int word = 0; word < 4; word++) begin
      apb_read(REG_WDATA0 + 12'(4 * word), data);
      note($sformatf("WDATA%0d with test_mode high: %h", word, data));
    end
    apb_expect(REG_STATUS, 32'h0, READBACK);
    enter_load_mode();
    send_words(1, 0, 1'b1, 1'b0, 0);
    leave_load_mode();
    apb_expect(REG_LOAD_COUNT, 32'd1);
    test_mode = 1'b0;
    check_readback(0, memory_word(0));
    check_readback(2, memory_word(2, 1'b1));
  endtask

  task automatic run_halfrate();
    longint start;
    longint from_cycle;
    longint to_cycle;
    real    from_ns;
    if (strip_height < 6) begin
      fail("the half-rate strip needs at least six rows");
    end

    // Rows 0 to 2 as fast as the block takes them, rows 3 and 4 at one pixel every 40 cycles, then one every
    // 80. The first three steps end within a full-rate row, so from row 3 on the block waits for its input
    // as it would with every row paced.
    begin_phase("half-rate stream");
    start = cycle + 4;
    from_cycle = start + FULL_RATE * 2 * strip_width;
    to_cycle = from_cycle + HALF_RATE * strip_width;
    queue_strip(1);
    pix_source.pace(3 * strip_width, start, FULL_RATE);
    pix_source.pace(5 * strip_width, from_cycle, HALF_RATE);
    enable_sources(1'b1);
    wait (cycle >= from_cycle);
    from_ns = $realtime;
    note("row 5 starts at the half rate");
    wait (cycle >= to_cycle);
    $display("FIGURE halfrate_from_ns %0.3f", from_ns);
    $display("FIGURE halfrate_to_ns %0.3f", $realtime);

    // Check the output rows that complete within the cycle budget
    begin_phase("half-rate output");
    wait ((pix_count >= 2 * strip_width && hid_count >= 2 * strip_width) || cycle >= RUN_LIMIT - 1500);
    note($sformatf("%0d m_pix and %0d m_hid transfers checked by cycle %0d", pix_count, hid_count, cycle));
    if (pix_count < strip_width || hid_count < strip_width) begin
      error("output row 0 is incomplete");
    end
  endtask

  function automatic int row_slot();
    longint slot;
    slot = (cycle - row_out_cycle) * ROW_SLOTS / row_out_period;
    return slot < ROW_SLOTS ? int'(slot) : ROW_SLOTS - 1;
  endfunction

  // Read back words across the memory until the last row comes out. Once the output rows have a period, each
  // read-back waits for a slot of the row in which none has started yet, so the requests meet every phase of
  // the schedule whatever its timing.
  task automatic readback_sweep(input int first_word, input int words, input int strips, input bit every_slot);
    logic [127:0]         word;
    logic [ROW_SLOTS-1:0] slots;
    int                   index;
    int                   count;
    int                   rounds;
    int                   waits;
    slots = '0;
    count = 0;
    rounds = 0;
    while (pix_count < strips * strip_pixels - strip_width) begin
      index = (first_word + 97 * count) % words;
      word = memory_word(index);

      // Find a slot not yet taken in this round
      if (row_out_period > 0) begin
        for (int step = 0; step < 4 * ROW_SLOTS && slots[row_slot()]; step++) begin
          wait_cycles(int'(row_out_period / (2 * ROW_SLOTS)) + 1);
        end
        slots[row_slot()] = 1'b1;
        if (slots == '1) begin
          rounds++;
          slots = '0;
        end
      end

      apb_write(REG_WADDR, 32'(index));
      waits = 0;
      for (int part = 0; part < 4; part++) begin
        apb_expect(REG_WDATA0 + 12'(4 * part), word[32*part +: 32]);
        waits += response_waits;
      end
      if (count % 16 == 0) begin
        note($sformatf("read-back %0d: word %0d in %0d wait states", count, index, waits));
      end
      count++;
    end
    note($sformatf("%0d read-backs during the strip, %0d times over all %0d row slots", count, rounds, ROW_SLOTS));
    if (every_slot && rounds == 0) begin
      error($sformatf("the read-backs reached only row slots %b", slots));
    end
  endtask

  task automatic run_warp();
    arm();

    // The strip takes the STRIP value written last, here after a height one row less
    begin_phase("STRIP written twice");
    apb_write(REG_STRIP, strip_register() - 32'd1);
    wait_pclk(10);
    apb_write(REG_STRIP, strip_register());

    // A load past the end of the memory, with random framing and s_hid offered throughout
    begin_phase("load of 770 words with s_hid offered");
    queue_strip(1);
    hid_source.set_framing(5, 1'b0, 1'b1);
    enter_load_mode();
    hid_source.enable = 1'b1;
    send_words(770, 0, 1'b0, 1'b1, 300, 1'b1);
    if (hid_source.accepted != 0) begin
      error($sformatf("%0d s_hid transfers accepted in load mode", hid_source.accepted));
    end
    apb_expect(REG_IRQ_STATUS, 32'h0);
    leave_load_mode();
    apb_expect(REG_LOAD_COUNT, 32'd768);
    apply_gaps();

    // Misplaced framing on each input in turn
    begin_phase("misplaced tuser on s_hid");
    wait (hid_source.accepted >= 6);
    expect_framing();
    begin_phase("misplaced tlast on s_pix");
    pix_source.clear();
    for (int index = 0; index < strip_pixels; index++) begin
      pix_source.push(pix_in[index], (index % strip_width) == strip_width - 1 || index == 10, index == 0);
    end
    pix_source.limit = 20;
    pix_source.enable = 1'b1;
    wait (pix_source.accepted >= 11);
    expect_framing();
    pix_source.limit = -1;
    begin_phase("missing tlast on s_mv");
    mv_source.set_framing(block_columns - 1, 1'b0, 1'b0);
    mv_source.enable = 1'b1;
    wait (mv_source.accepted >= block_columns);
    expect_framing();

    // Load refused while a strip runs
    begin_phase("LOAD while BUSY");
    wait_register(REG_STATUS, BUSY, BUSY, 10, "BUSY");
    apb_write(REG_CTRL, 32'h1, 4'hF, 1'b1);
    apb_expect(REG_CTRL, 32'h0);

    // Read-back while the strip runs
    begin_phase("read-back during the strip");
    check_readback(0, weights[0]);
    check_readback(1, weights[1]);
    check_readback(601, weights[601]);
    check_readback(602, weights[602]);
    check_readback(619, weights[619]);
    check_readback(620, memory_word(620));
    check_readback(767, memory_word(767));
    apb_write(REG_WADDR, 32'h0000_0155, 4'b0010);
    apb_expect(REG_WADDR, 32'h0000_01FF);
    apb_write(REG_WADDR, 32'h0000_0300, 4'hF, 1'b1);
    apb_write(REG_WADDR, 32'h0000_03FF, 4'hF, 1'b1);
    apb_expect(REG_WADDR, 32'h0000_01FF);
    apb_write(REG_WADDR, 32'h0000_0100);
    apb_write(REG_WADDR, 32'h0000_0205, 4'b0010);
    apb_expect(REG_WADDR, 32'h0000_0200);
    apb_write(REG_WADDR, 32'h0000_0005, 4'b0001);
    apb_expect(REG_WADDR, 32'd517);
    for (int word = 0; word < 4; word++) begin
      apb_expect(REG_WDATA0 + 12'(4 * word), weights[517][32*word +: 32]);
    end
    readback_sweep(700, MEMORY_WORDS, 1, 1'b1);

    // The strip still matches, and DONE follows IRQ_ENABLE
    wait_outputs();
    finish_strip();
    expect_irq(1'b0);
    apb_write(REG_IRQ_ENABLE, IRQ_DONE);
    expect_irq(1'b1);
    apb_write(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_IRQ_STATUS, IRQ_DONE);
    expect_irq(1'b1);
    apb_write(REG_IRQ_STATUS, IRQ_DONE);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    expect_irq(1'b0);
  endtask

  // Assert rst_n a fraction into the cycle after a transfer on the port, and check the core in reset
  task automatic core_reset_at(input int port, input real fraction, input logic [31:0] ctrl_value);
    logic [31:0] data;
    wait_transfer_edge(port, fraction);
    rst_n = 1'b0;
    closing = 1'b1;
    load_window = 1'b0;
    note($sformatf("rst_n falls after %0d s_pix, %0d s_hid, %0d m_pix and %0d m_hid transfers",
                   pix_source.accepted, hid_source.accepted, pix_count, hid_count));

    // Core state is refused, and the other registers are kept
    wait_pclk(5);
    apb_expect(REG_STATUS, CORE_RESET, CORE_RESET | ARMED | LOADING);
    apb_expect(REG_STRIP, strip_register());
    apb_expect(REG_IRQ_ENABLE, IRQ_FRAMING);
    apb_expect(REG_CTRL, ctrl_value);
    apb_read(REG_CMD, data, 1'b1);
    apb_write(REG_CMD, 32'h1, 4'hF, 1'b1);
    apb_read(REG_WADDR, data, 1'b1);
    apb_write(REG_WADDR, 32'h7, 4'hF, 1'b1);
    for (int word = 0; word < 4; word++) begin
      apb_read(REG_WDATA0 + 12'(4 * word), data, 1'b1);
    end
    if (ctrl_value == 32'h1) begin
      apb_write(REG_CTRL, 32'h1, 4'hF, 1'b1);
    end
    apb_expect(REG_STATUS, CORE_RESET, CORE_RESET | ARMED | LOADING);
  endtask

  // Restart the senders so that the strip's first beats are offered across the release
  task automatic release_core_reset(input int copies);
    if (copies > 0) begin
      queue_strip(copies);
      enable_sources(1'b1);
    end else begin
      enable_sources(1'b0);
      pix_source.clear();
      hid_source.clear();
      mv_source.clear();
    end
    wait_cycles(3);
    #(0.4 * period_ns);
    rst_n = 1'b1;
  endtask

  // Pulse rst_n from a quarter into the cycle after the next s_pix transfer, and return the transfers taken
  // by then
  task automatic pulse_core_reset(output longint taken);
    wait_transfer_edge(0, 0.25);
    rst_n = 1'b0;
    closing = 1'b1;
    load_window = 1'b0;
    taken = pix_source.accepted;
    wait_pclk(2);
    release_core_reset(0);
    wait_pclk(6);
  endtask

  task automatic check_kept(input logic [31:0] ctrl_value, input logic [31:0] waddr_value);
    wait_pclk(4);
    apb_expect(REG_STATUS, 32'h0, CORE_RESET | ARMED | LOADING);
    apb_expect(REG_STRIP, strip_register());
    apb_expect(REG_IRQ_ENABLE, IRQ_FRAMING);
    apb_expect(REG_CTRL, ctrl_value);
    apb_expect(REG_WADDR, waddr_value);
    if (pix_source.accepted != 0 || hid_source.accepted != 0 || mv_source.accepted != 0) begin
      error("a stream transfer was accepted after the core reset, before CMD.START");
    end
  endtask

  task automatic run_resets();
    logic        slverr;
    logic [31:0] status;
    longint      strip_end;
    arm();

    // APB reset in load mode, with a write set up in its last cycle
    begin_phase("APB reset in load mode");
    enter_load_mode();
    send_words(30, 0, 1'b0, 1'b0, 0);
    load_window = 1'b0;
    @(posedge pclk);
    #3;
    presetn = 1'b0;
    wait_pclk(6);
    #1;

    // The write's access phase starts at the first pclk edge after presetn rises and
    // completes at the fifth, so it takes three wait states.
    reset_waits = 3;
    fork
      begin
        @(posedge pclk);
        #5;
        presetn = 1'b1;
      end
      apb_write(REG_IRQ_ENABLE, IRQ_DONE);
    join
    note($sformatf("IRQ_ENABLE write set up in the last cycle of the APB reset: %0d wait states", response_waits));
    wait_register(REG_STATUS, LOADING, 32'h0, 20, "LOADING clear after the APB reset");
    apb_expect(REG_IRQ_ENABLE, IRQ_DONE);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_STRIP, STRIP_RESET);
    apb_expect(REG_LOAD_COUNT, 32'h0);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_WADDR, 32'h0);
    apb_write(REG_STRIP, strip_register());
    apb_write(REG_IRQ_ENABLE, IRQ_FRAMING);

    // A word is written when its fourth transfer comes before rst_n falls, and lost when it comes at one of the
    // three edges after. rst_n falls a quarter into the cycle after transfer 4 * last + 3 + offset of a
    // continuous load, so the fourth transfer of word last comes at edge -offset after the fall.
    begin_phase("core reset at the fourth transfer of a word");
    for (int offset = -3; offset <= 1; offset++) begin
      int           last;
      longint       taken;
      logic [127:0] word;
      logic [31:0]  count;
      last = 11 + offset;
      enter_load_mode();
      pix_source.clear();
      for (int index = 0; index < last + 2; index++) begin
        word = memory_word(index, 1'b1);
        for (int part = 0; part < 4; part++) begin
          pix_source.push(word[32*part +: 32], 1'b0, 1'b0);
        end
      end
      pix_source.enable = 1'b1;
      wait (pix_source.accepted >= 4 * last + 3 + offset);
      pulse_core_reset(taken);
      apb_read(REG_LOAD_COUNT, count);
      note($sformatf("fourth transfer of word %0d at edge %0d after rst_n fell: LOAD_COUNT reads %0d", last,
                     -offset, count));
      check_readback(last - 1, memory_word(last - 1, 1'b1));
      check_readback(last, memory_word(last, offset >= 0));
      arm();
    end

    // After a core reset LOAD_COUNT keeps the count that last crossed, up to LOAD_COUNT_LAG words short, until
    // the next load has written a word
    begin_phase("LOAD_COUNT across a core reset");
    for (int step = 0; step < 7; step++) begin
      longint      taken;
      longint      written;
      logic [31:0] count;
      enter_load_mode();
      pix_source.clear();
      for (int index = 0; index < 80; index++) begin
        for (int part = 0; part < 4; part++) begin
          pix_source.push(weights[index][32*part +: 32], 1'b0, 1'b0);
        end
      end
      pix_source.enable = 1'b1;
      wait (pix_source.accepted >= 200 + 15 * step);
      pulse_core_reset(taken);
      written = taken / 4;
      apb_read(REG_LOAD_COUNT, count);
      note($sformatf("rst_n fell after %0d words: LOAD_COUNT reads %0d", written, count));
      if (count > written || written - count > LOAD_COUNT_LAG) begin
        error($sformatf("LOAD_COUNT reads %0d after a core reset that met word %0d", count, written));
      end
      arm();
      wait_register(REG_STATUS, LOADING, LOADING, 20, "LOADING");
      wait_pclk(20);
      apb_expect(REG_LOAD_COUNT, count);
      pix_source.clear();
      for (int part = 0; part < 4; part++) begin
        pix_source.push(weights[0][32*part +: 32], 1'b0, 1'b0);
      end
      pix_source.enable = 1'b1;
      wait (pix_source.accepted >= 4);
      wait_pclk(10);
      apb_expect(REG_LOAD_COUNT, 32'd1);
      pix_source.enable = 1'b0;
    end

    // Core reset in load mode just after the fourth transfer of a word, then reload
    begin_phase("core reset in load mode");
    enter_load_mode();
    pix_source.clear();
    for (int index = 0; index < 100; index++) begin
      for (int part = 0; part < 4; part++) begin
        pix_source.push(weights[index][32*part +: 32], 1'b0, 1'b0);
      end
    end
    pix_source.enable = 1'b1;
    wait (pix_source.accepted >= 199);
    core_reset_at(0, 0.25, 32'h1);
    release_core_reset(0);
    apb_expect(REG_STATUS, 32'h0, ARMED | LOADING);
    check_kept(32'h1, 32'd12);
    apb_write(REG_CTRL, 32'h0);
    arm();
    load_weights(1'b0, 1'b1);

    // Reset while the inputs stream, then restart with two strips back to back under output stalls
    begin_phase("core reset while the inputs stream");
    apb_write(REG_WADDR, 32'd100);
    queue_strip(1);
    enable_sources(1'b1);
    wait (pix_source.accepted >= 100);
    core_reset_at(0, 0.5, 32'h0);
    apply_pressure();
    pix_sink.limit = strip_pixels - 1;
    release_core_reset(2);
    pix_source.watch_index = strip_pixels;
    hid_source.watch_index = strip_pixels;
    mv_source.watch_index = strip_vectors;

    // CMD.START in the first pclk cycle after the reset may go either way
    closing = 1'b0;
    apb_call(1'b1, REG_CMD, 32'h1, 4'hF, 32'h0, 32'h0, 1'b0, 1'b0);
    slverr = response_error;
    closing = slverr;
    note($sformatf("CMD.START in the first pclk cycle after rst_n rose: apb_pslverr %b", slverr));
    wait_pclk(4);
    apb_expect(REG_STATUS, slverr ? 32'h0 : ARMED, CORE_RESET | ARMED);
    if (slverr) begin
      check_kept(32'h0, 32'd100);
      arm();
    end

    // APB reset while the first strip runs and a read-back waits for a layer change, with a read set up in
    // the first cycle after it
    begin_phase("APB reset mid-strip");
    wait (pix_source.accepted >= strip_width);
    wait_register(REG_STATUS, BUSY, BUSY, 10, "BUSY");
    status = 32'h0;
    for (int tries = 0; tries < 20 && (status & READBACK) == 0; tries++) begin
      apb_write(REG_WADDR, 32'd5);
      wait_pclk(8);
      apb_read(REG_STATUS, status);
    end
    @(posedge pclk);
    #2;
    presetn = 1'b0;
    wait_pclk(5);
    @(posedge pclk);
    #5;
    presetn = 1'b1;
    #0.5;

    // Set up in the first cycle after presetn rises, this read also completes at the fifth edge.
    reset_waits = 2;
    apb_expect(REG_ID, ID_VALUE);
    note($sformatf("ID read set up in the first cycle after the APB reset: %0d wait states", response_waits));
    if (pix_count >= strip_pixels) begin
      error("the strip ended before the APB reset");
    end
    apb_expect(REG_STRIP, STRIP_RESET);
    apb_expect(REG_IRQ_ENABLE, 32'h0);
    apb_expect(REG_CTRL, 32'h0);
    apb_expect(REG_WADDR, 32'h0);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    apb_expect(REG_LOAD_COUNT, 32'h0);
    apb_expect(REG_CMD, 32'h0);
    apb_expect(REG_STATUS, BUSY, BUSY | READBACK);

    // The read-back that the APB reset met is dropped, so WDATA reads 0 with one wait state, also once the
    // core has passed the layer change at which it would have served the read
    begin_phase("WDATA after an APB reset with a read-back pending");
    for (int pass = 0; pass < 2; pass++) begin
      for (int part = 0; part < 4; part++) begin
        apb_expect(REG_WDATA0 + 12'(4 * part), 32'h0);
        if (response_waits != 1) begin
          error($sformatf("WDATA%0d read took %0d wait states after the APB reset", part, response_waits));
        end
      end
      apb_expect(REG_STATUS, 32'h0, READBACK);
      if (pass == 0) begin
        wait_pclk(80);
      end
    end
    apb_write(REG_IRQ_ENABLE, IRQ_FRAMING);
    readback_sweep(0, WEIGHT_WORDS, 1, 1'b0);
    apb_write(REG_WADDR, 32'd100);

    // The first strip keeps the width and height that it captured, and its last beat waits
    begin_phase("first strip's last m_pix beat held");
    wait (pix_count >= strip_pixels - 1);
    apb_write(REG_STRIP, strip_register());
    apb_expect(REG_STRIP, strip_register());
    wait_cycles(300);
    if (pix_source.accepted != strip_pixels || hid_source.accepted != strip_pixels ||
        mv_source.accepted != strip_vectors) begin
      error($sformatf("inputs accepted %0d %0d %0d (pix hid mv) while the first strip's last output waited",
                      pix_source.accepted, hid_source.accepted, mv_source.accepted));
    end

    // No input of the second strip before the first strip's last output, and m_pix stalls again at its first
    pix_sink.limit = strip_pixels;
    wait (pix_source.accepted > strip_pixels && hid_source.accepted > strip_pixels &&
          mv_source.accepted > strip_vectors);
    strip_end = pix_first_end > hid_first_end ? pix_first_end : hid_first_end;
    note($sformatf("first strip ends at cycle %0d, second starts at cycles %0d %0d %0d (pix hid mv)", strip_end,
                   pix_source.watch_cycle, hid_source.watch_cycle, mv_source.watch_cycle));
    if (pix_source.watch_cycle <= strip_end || hid_source.watch_cycle <= strip_end ||
        mv_source.watch_cycle <= strip_end) begin
      error("the second strip started before the first strip's outputs had completed");
    end
    wait_register(REG_IRQ_STATUS, IRQ_DONE, IRQ_DONE, 20, "DONE");

    // Reset with m_pix stalled and m_hid moving
    begin_phase("core reset with m_pix stalled");
    release_pressure();
    wait (pix_count >= strip_pixels && m_pix_tvalid === 1'b1);
    wait_cycles(8);
    core_reset_at(1, 0.75, 32'h0);
    release_core_reset(0);
    pix_sink.limit = -1;
    apb_expect(REG_STATUS, 32'h0, ARMED);
    check_kept(32'h0, 32'd100);

    // No beat of the lost strip comes out once the block is armed again
    arm();
    outputs_quiet = 1'b1;
    wait_cycles(500);
    outputs_quiet = 1'b0;
    apb_expect(REG_STATUS, ARMED, ARMED | BUSY | LOADING | CORE_RESET);

    // A read-back that a core reset meets at any point of its flight still returns the stored word.
    // STATUS.READBACK clears about 115 cycles after the WADDR write when the core is idle, so rst_n
    // falls from 1 to 157 clk edges after the write has completed.
    begin_phase("read-back across a core reset");
    for (int delay = 0; delay < 160; delay += 4) begin
      int           index;
      logic [127:0] word;
      index = (37 * delay + 11) % WEIGHT_WORDS;
      word = memory_word(index);
      apb_write(REG_WADDR, 32'(index));
      wait_cycles(delay + 1);
      #(0.3 * period_ns);
      rst_n = 1'b0;
      closing = 1'b1;
      wait_pclk(2);
      wait_cycles(3);
      #(0.4 * period_ns);
      rst_n = 1'b1;
      wait_pclk(6);
      apb_expect(REG_WADDR, 32'(index));
      apb_expect(REG_WDATA0, word[31:0]);
      apb_expect(REG_WDATA0 + 12'd12, word[127:96]);
      arm();
    end
    note("40 read-backs met a core reset 1 to 157 clk edges after WADDR was written");
  endtask


  // pclk edges, read between edges
  longint pclk_edges = 0;
  real    pclk_edge_ns = 0.0;

  always @(posedge pclk) begin
    pclk_edges = pclk_edges + 1;
    pclk_edge_ns = $realtime;
  end

  // Move a third into the cycle of the first clk edge that comes offset_ns after the next pclk edge
  task automatic clk_after_pclk(input real offset_ns);
    @(posedge pclk);
    #(offset_ns);
    @(posedge clk);
    #(0.3 * period_ns);
  endtask

  // Pull rst_n low between edges late and late + 1 from now, for 30 cycles
  task automatic core_reset_after(input int late);
    wait_cycles(late);
    #(0.3 * period_ns);
    rst_n = 1'b0;
    closing = 1'b1;
    wait_cycles(30);
    #(0.4 * period_ns);
    rst_n = 1'b1;
  endtask

  // Read IRQ_STATUS ten pclk cycles after the core reset, then clear it and arm again
  task automatic expect_event(input logic [31:0] expected, input string what, output bit lost);
    logic [31:0] status;
    wait_pclk(10);
    apb_read(REG_IRQ_STATUS, status);
    note($sformatf("%s: IRQ_STATUS %h, apb_irq %b", what, status, apb_irq));
    lost = status !== expected || apb_irq !== 1'b1;
    if (lost) begin
      error($sformatf("IRQ_STATUS reads %h and apb_irq %b after %s, expected %h and apb_irq high", status,
                      apb_irq, what, expected));
    end
    apb_write(REG_IRQ_STATUS, IRQ_DONE | IRQ_FRAMING);
    arm();
  endtask

  // Hold the strip's last m_pix beat and take it at edge N, two cycles after the first clk edge offset_ns past a
  // pclk edge. rst_n falls between edges N + late and N + late + 1.
  task automatic done_trial(input real offset_ns, input int late, output bit lost);
    longint taken;
    real    phase_ns;
    queue_strip(1);
    taken = pix_sink.transfers;
    pix_sink.limit = taken + strip_pixels - 1;
    enable_sources(1'b1);
    wait (pix_count == strip_pixels - 1 && hid_count == strip_pixels && m_pix_tvalid === 1'b1);
    wait_cycles(20);

    // Take the last beat, then reset the core
    clk_after_pclk(offset_ns);
    pix_sink.limit = taken + strip_pixels;
    wait_cycles(2);
    phase_ns = $realtime - pclk_edge_ns;
    core_reset_after(late);
    if (pix_count != strip_pixels || fall_cycle != pix_first_end + late + 1) begin
      error($sformatf("the last m_pix transfer came at cycle %0d and rst_n fell at cycle %0d, not %0d after it",
                      pix_first_end, fall_cycle, late));
    end
    expect_event(IRQ_DONE, $sformatf("rst_n fell after edge N + %0d, with the strip's last m_pix transfer at edge N, %0.3f ns after a pclk edge",
                                     late, phase_ns), lost);
  endtask

  // The same with the strip's last s_pix beat, which carries tlast low
  task automatic framing_trial(input real offset_ns, input int late, output bit lost);
    real phase_ns;
    queue_strip(1);
    pix_source.set_framing(strip_pixels - 1, 1'b0, 1'b0);
    pix_source.limit = strip_pixels - 1;
    pix_source.watch_index = strip_pixels - 1;
    enable_sources(1'b1);
    wait (pix_source.accepted == strip_pixels - 1 && hid_source.accepted == strip_pixels &&
          mv_source.accepted == strip_vectors);
    wait_cycles(20);

    // Offer the last beat, then reset the core
    clk_after_pclk(offset_ns);
    pix_source.limit = -1;
    wait_cycles(2);
    phase_ns = $realtime - pclk_edge_ns;
    core_reset_after(late);
    if (fall_cycle != pix_source.watch_cycle + late + 1) begin
      error($sformatf("the last s_pix transfer came at cycle %0d and rst_n fell at cycle %0d, not %0d after it",
                      pix_source.watch_cycle, fall_cycle, late));
    end
    pix_source.watch_index = -1;
    expect_event(IRQ_FRAMING, $sformatf("rst_n fell after edge N + %0d, with the strip's last s_pix transfer, tlast low, at edge N, %0.3f ns after a pclk edge",
                                        late, phase_ns), lost);
  endtask

  task automatic run_reset_events();
    int lost_count;
    bit lost;
    arm();
    load_weights(1'b0);
    apb_write(REG_STRIP, strip_register());
    apb_expect(REG_STRIP, strip_register());

    // Step the last transfer through the pclk period, so that each fall time meets two phases 5 ns apart
    begin_phase("core reset after a strip's last output");
    apb_write(REG_IRQ_ENABLE, IRQ_DONE);
    lost_count = 0;
    for (int trial = 0; trial < 6; trial++) begin
      done_trial(10.0 * trial / 6, trial % 3, lost);
      lost_count += int'(lost);
    end
    note($sformatf("DONE lost in %0d of 6 strips", lost_count));

    // Here each fall time meets three phases
    begin_phase("core reset after a misplaced tlast");
    apb_write(REG_IRQ_ENABLE, IRQ_FRAMING);
    lost_count = 0;
    for (int trial = 0; trial < 9; trial++) begin
      framing_trial(10.0 * trial / 9, trial % 3, lost);
      lost_count += int'(lost);
    end
    note($sformatf("FRAMING lost in %0d of 9 strips", lost_count));
  endtask

  function automatic string edge_name(input longint count, input longint fall_edge, input longint rise_edge);
    if (count <= rise_edge) begin
      return $sformatf("edge %0d after presetn fell", count - fall_edge);
    end
    return $sformatf("edge %0d after presetn rose", count - rise_edge);
  endfunction

  // Pull presetn low now for eight pclk cycles. Gives the pclk edge counts at the fall and at the rise, and the
  // first edge from the fourth after the fall to the fourth after the rise at which apb_pready was high (0 if
  // none).
  task automatic apb_reset_pulse(output longint fall_edge, output longint rise_edge, output longint high_edge);
    presetn = 1'b0;
    fall_edge = pclk_edges;
    rise_edge = -1;
    high_edge = 0;
    for (int step = 1; step <= 12; step++) begin
      @(posedge pclk);
      if (step >= 4 && apb_pready !== 1'b0 && high_edge == 0) begin
        high_edge = pclk_edges;
      end
      if (step == 8) begin
        #5;
        presetn = 1'b1;
        rise_edge = pclk_edges;
      end
    end
  endtask

  // Start an access in the cycle after presetn falls, so that its access phase begins at the second edge after
  // the fall. The bench's agent expects fixed wait states, so the access goes to the master directly.
  task automatic access_across_reset(input logic write, input logic [11:0] addr, input logic [31:0] data,
                                     input logic [31:0] expected, input real fraction);
    logic [31:0] read_data;
    logic        slverr;
    int          waits;
    bit          timeout;
    longint      done_edge;
    longint      fall_edge;
    longint      rise_edge;
    longint      high_edge;
    string       access;
    access = {write ? "write" : "read", " of ", register_name(addr)};

    // Move STRIP and IRQ_ENABLE off their reset values
    apb_write(REG_STRIP, 32'h0001_0021);
    apb_write(REG_IRQ_ENABLE, IRQ_DONE | IRQ_FRAMING);

    @(posedge pclk);
    #(fraction * 10.0);
    fork
      apb_reset_pulse(fall_edge, rise_edge, high_edge);
      begin
        apb.transfer(write, addr, data, 4'hF, read_data, slverr, waits, timeout);
        done_edge = pclk_edges;
      end
    join
    note($sformatf("%s, presetn falling %0.2f into the cycle before psel rises: completes at %s, apb_pslverr %b, data %h",
                   access, fraction, edge_name(done_edge, fall_edge, rise_edge), slverr, read_data));
    if (timeout || high_edge != 0 || done_edge != rise_edge + 5 || slverr !== 1'b0 ||
        (!write && read_data !== expected)) begin
      error($sformatf("%s completed at %s with apb_pslverr %b and data %h, expected apb_pready low from edge 3 after presetn fell and completion at edge 5 after presetn rose with OKAY%s",
                      access, edge_name(done_edge, fall_edge, rise_edge), slverr, read_data,
                      write ? "" : $sformatf(" and %h", expected)));
    end

    // A write completes after the reset, so it takes effect
    wait_pclk(2);
    if (write) begin
      apb_expect(addr, data);
    end
    apb_expect(REG_STRIP, write && addr == REG_STRIP ? data : STRIP_RESET);
    apb_expect(REG_IRQ_ENABLE, write && addr == REG_IRQ_ENABLE ? data : 32'h0);
  endtask

  // Write WADDR, read WDATA0 at once, and pull presetn low fall_periods pclk periods after the write completed.
  // Sets held when the read still waited at the third edge after the fall.
  task automatic readback_across_reset(input int index, input real fall_periods, output bit held);
    logic [127:0] word;
    logic [31:0]  read_data;
    logic         slverr;
    int           waits;
    bit           timeout;
    longint       write_edge;
    longint       done_edge;
    longint       fall_edge;
    longint       rise_edge;
    longint       high_edge;
    word = memory_word(index, 1'b1);
    apb_write(REG_WADDR, 32'(index));
    write_edge = pclk_edges;
    fork
      begin
        // Time the fall from the edge at which the write completed
        #(fall_periods * 10.0 - ($realtime - pclk_edge_ns));
        apb_reset_pulse(fall_edge, rise_edge, high_edge);
      end
      begin
        apb.transfer(1'b0, REG_WDATA0, 32'h0, 4'h0, read_data, slverr, waits, timeout);
        done_edge = pclk_edges;
      end
    join
    note($sformatf("WDATA0 read of word %0d, presetn falling %0.2f periods after the WADDR write: completes at %s, apb_pslverr %b, data %h",
                   index, fall_periods, edge_name(done_edge, fall_edge, rise_edge), slverr, read_data));
    if (fall_edge != write_edge + 3) begin
      error($sformatf("presetn fell after edge %0d of the WADDR write, not after edge 3", fall_edge - write_edge));
    end

    // Before the APB side's reset the read returns the stored word, and after it 0
    held = done_edge > fall_edge + 3;
    if (timeout || high_edge != 0 || slverr !== 1'b0 ||
        (held ? done_edge != rise_edge + 5 || read_data !== 32'h0 : read_data !== word[31:0])) begin
      error($sformatf("WDATA0 read of word %0d completed at %s with apb_pslverr %b and data %h, expected %h by edge 3 after presetn fell, or apb_pready low from edge 3 and 0 at edge 5 after presetn rose",
                      index, edge_name(done_edge, fall_edge, rise_edge), slverr, read_data, word[31:0]));
    end
    wait_pclk(2);
  endtask

  task automatic run_apb_reset();
    int failed_count;
    int held_count;
    int errors_before;
    bit held;

    // No strip runs and the core is not armed, so STATUS reads 0
    begin_phase("accesses begun as presetn falls");
    failed_count = 0;
    for (int trial = 0; trial < 12; trial++) begin
      real fraction;
      fraction = trial < 6 ? 0.25 : 0.75;
      errors_before = error_count;
      case (trial % 6)
        0: access_across_reset(1'b0, REG_ID, 32'h0, ID_VALUE, fraction);
        1: access_across_reset(1'b0, REG_STRIP, 32'h0, STRIP_RESET, fraction);
        2: access_across_reset(1'b0, REG_STATUS, 32'h0, 32'h0, fraction);
        3: access_across_reset(1'b0, REG_IRQ_ENABLE, 32'h0, 32'h0, fraction);
        4: access_across_reset(1'b1, REG_STRIP, 32'h0001_0005, 32'h0, fraction);
        default: access_across_reset(1'b1, REG_IRQ_ENABLE, IRQ_FRAMING, 32'h0, fraction);
      endcase
      failed_count += int'(error_count > errors_before);
    end
    note($sformatf("%0d of 12 accesses failed", failed_count));

    // Store 16 words to read back
    arm();
    enter_load_mode();
    send_words(16, 0, 1'b1, 1'b0, 0);
    leave_load_mode();

    begin_phase("WDATA0 read whose word arrives as presetn falls");
    failed_count = 0;
    held_count = 0;
    for (int trial = 0; trial < 40; trial++) begin
      errors_before = error_count;
      readback_across_reset(trial % 16, 3.02 + 0.1 * (trial % 10), held);
      failed_count += int'(error_count > errors_before);
      held_count += int'(held);
    end
    note($sformatf("%0d of 40 WDATA0 reads were still waiting at the third edge after presetn fell, %0d failed",
                   held_count, failed_count));
    if (held_count == 0) begin
      error("no WDATA0 read was waiting for its word as the APB side's reset took hold");
    end
    check_readback(5, memory_word(5, 1'b1));
  endtask

  // Strips of the held-framing runs, and the transfers that a port has taken
  localparam int HELD_WIDTH = 64;
  localparam int HELD_HEIGHT = 128;
  localparam int HELD_VECTORS = (HELD_WIDTH / 16) * (HELD_HEIGHT / 16);

  bit held_lost;
  int held_lost_count = 0;

  function automatic longint held_accepted(input int port);
    case (port)
      0:       return pix_source.accepted;
      1:       return hid_source.accepted;
      default: return mv_source.accepted;
    endcase
  endfunction

  // A misplaced transfer that an input buffer still holds when a core reset acts. The port's sender offers
  // its stream at every cycle, and so does s_mv beside it, while the third stream sends nothing, so that the
  // strip stalls and the port stops after taken transfers. Transfer faulty, the last or the one before it in
  // the input buffer, carries tuser high at column 1 or tlast high at column 0 of its row. 100 cycles into the
  // stall rst_n falls for 30 cycles, and FRAMING must then be set, since the transfer came long before the fall.
  task automatic held_framing_trial(input int port, input int taken, input int faulty, input bit user_fault);
    string  name;
    int     row_length;
    int     beats;
    longint pix_before;
    longint hid_before;
    case (port)
      0:       name = "s_pix";
      1:       name = "s_hid";
      default: name = "s_mv";
    endcase
    row_length = port == 2 ? HELD_WIDTH / 16 : HELD_WIDTH;
    beats = taken + 2 * row_length;
    begin_phase($sformatf("core reset with %s transfer %0d (%s high) in the input buffer", name, faulty,
                          user_fault ? "tuser" : "tlast"));
    enable_sources(1'b0);
    pix_source.clear();
    hid_source.clear();
    mv_source.clear();
    expect_strips(0);
    for (int index = 0; index < beats; index++) begin
      logic last;
      logic user;
      last = (index % row_length) == row_length - 1;
      user = index == 0;
      if (index == faulty) begin
        if (user_fault) begin
          user = 1'b1;
        end else begin
          last = 1'b1;
        end
      end
      case (port)
        0:       pix_source.push(32'(index) * 32'h0101_0101, last, user);
        1:       hid_source.push({32'(index), ~32'(index)}, last, user);
        default: mv_source.push(32'h0000_0000, last, user);
      endcase
    end
    if (port != 2) begin
      for (int index = 0; index < HELD_VECTORS; index++) begin
        mv_source.push(32'h0000_0000, (index % (HELD_WIDTH / 16)) == HELD_WIDTH / 16 - 1, index == 0);
      end
    end
    pix_before = pix_sink.transfers;
    hid_before = hid_sink.transfers;
    pix_source.enable = port == 0;
    hid_source.enable = port == 1;
    mv_source.enable = 1'b1;

    // Wait for the stall, then check that it holds for 100 cycles
    for (int wait_count = 0; wait_count < 5000 && held_accepted(port) < taken; wait_count++) begin
      @(posedge clk);
    end
    wait_cycles(100);
    if (held_accepted(port) != taken) begin
      error($sformatf("%s took %0d transfers before the stall, not %0d", name, held_accepted(port), taken));
    end
    core_reset_after(0);
    enable_sources(1'b0);
    pix_source.clear();
    hid_source.clear();
    mv_source.clear();
    if (pix_sink.transfers != pix_before || hid_sink.transfers != hid_before) begin
      error("an output transfer came from a strip that had no pixel row or no hidden state");
    end
    expect_event(IRQ_FRAMING, $sformatf("%s transfer %0d, %s high, held %0d cycles before rst_n fell", name,
                                        faulty, user_fault ? "tuser" : "tlast", 100), held_lost);
    held_lost_count += int'(held_lost);
  endtask

  // The warp unit takes ten hidden rows ahead of pixel row 0, the pixel ring six rows, and the vector buffer two
  // block rows, and each input buffer two transfers more.
  task automatic run_held_framing();
    arm();
    load_weights(1'b0);
    apb_write(REG_STRIP, STRIP_NARROW | 32'(HELD_HEIGHT));
    apb_expect(REG_STRIP, STRIP_NARROW | 32'(HELD_HEIGHT));
    apb_write(REG_IRQ_STATUS, IRQ_DONE | IRQ_FRAMING);
    apb_expect(REG_IRQ_STATUS, 32'h0);
    apb_write(REG_IRQ_ENABLE, IRQ_FRAMING);
    held_framing_trial(1, 10 * HELD_WIDTH + 2, 10 * HELD_WIDTH + 1, 1'b1);
    held_framing_trial(1, 10 * HELD_WIDTH + 2, 10 * HELD_WIDTH, 1'b0);
    held_framing_trial(0, 6 * HELD_WIDTH + 2, 6 * HELD_WIDTH + 1, 1'b1);
    held_framing_trial(0, 6 * HELD_WIDTH + 2, 6 * HELD_WIDTH, 1'b0);
    held_framing_trial(2, 2 * (HELD_WIDTH / 16) + 2, 2 * (HELD_WIDTH / 16) + 1, 1'b1);
    held_framing_trial(2, 2 * (HELD_WIDTH / 16) + 2, 2 * (HELD_WIDTH / 16), 1'b0);
    note($sformatf("FRAMING lost in %0d of 6 core resets", held_lost_count));
  endtask

  // Each run is a process of its own, started by the main process below
  typedef enum int {
    NO_RUN,
    WORKLOAD_RUN,
    IDLE_RUN,
    HALFRATE_RUN,
    WARP_RUN,
    RESETS_RUN,
    RESET_EVENTS_RUN,
    APB_RESET_RUN,
    HELD_FRAMING_RUN
  } run_t;

  run_t run_selected = NO_RUN;
  bit   run_finished = 1'b0;

  initial begin : workload_run
    wait (run_selected == WORKLOAD_RUN);
    run_workload();
    run_finished = 1'b1;
  end

  initial begin : idle_run
    wait (run_selected == IDLE_RUN);
    run_idle();
    run_finished = 1'b1;
  end

  initial begin : halfrate_run
    wait (run_selected == HALFRATE_RUN);
    run_halfrate();
    run_finished = 1'b1;
  end

  initial begin : warp_run
    wait (run_selected == WARP_RUN);
    run_warp();
    run_finished = 1'b1;
  end

  initial begin : resets_run
    wait (run_selected == RESETS_RUN);
    run_resets();
    run_finished = 1'b1;
  end

  initial begin : reset_events_run
    wait (run_selected == RESET_EVENTS_RUN);
    run_reset_events();
    run_finished = 1'b1;
  end

  initial begin : apb_reset_run
    wait (run_selected == APB_RESET_RUN);
    run_apb_reset();
    run_finished = 1'b1;
  end

  initial begin : held_framing_run
    wait (run_selected == HELD_FRAMING_RUN);
    run_held_framing();
    run_finished = 1'b1;
  end

  // Run selection, power-up and verdict
  initial begin : main
    string test;
    string name;
    run_t  run;
    int    total;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    for (int row = 0; row < 1024; row++) begin
      row_end_cycle[row] = -1;
      row_end_ns[row] = 0.0;
    end
    #2;
    note($sformatf("test %s, clk period %0.3f ns", test, period_ns));

    case (test)
      "workload": begin
        name = "workload";
        run = WORKLOAD_RUN;
      end
      "idle": begin
        name = "workload";
        run = IDLE_RUN;
      end
      "halfrate": begin
        name = "halfrate";
        run = HALFRATE_RUN;
      end
      "warp": begin
        name = "warp";
        run = WARP_RUN;
      end
      "resets": begin
        name = "requant";
        run = RESETS_RUN;
      end
      "reset_events": begin
        name = "row";
        run = RESET_EVENTS_RUN;
      end
      "apb_reset": begin
        name = "row";
        run = APB_RESET_RUN;
      end
      "held_framing": begin
        name = "row";
        run = HELD_FRAMING_RUN;
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    case (run)
      IDLE_RUN, HALFRATE_RUN: watchdog_cycles = RUN_LIMIT - 1;
      default:                watchdog_cycles = 150000;
    endcase
    read_case(name);

    // Release the APB side first, and the core once presetn has been high for four pclk cycles
    begin_phase("power-up");
    wait_pclk(4);
    #4.1;
    presetn = 1'b1;
    wait_pclk(4);
    #4.1;
    @(posedge clk);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    wait_pclk(6);
    apb_expect(REG_ID, ID_VALUE);
    apb_expect(REG_STATUS, 32'h0, CORE_RESET);

    // Arm, load the case's weights and set the strip
    if (run inside {WORKLOAD_RUN, HALFRATE_RUN}) begin
      arm();
      load_weights(1'b0);

      // Read STRIP back, so that the write has crossed to the core before the strip starts
      apb_write(REG_STRIP, strip_register());
      apb_expect(REG_STRIP, strip_register());
    end

    // Hand over to the selected run
    run_selected = run;
    wait (run_finished);

    $display("FIGURE cycles %0d", cycle);
    if (run inside {IDLE_RUN, HALFRATE_RUN} && cycle >= RUN_LIMIT) begin
      error($sformatf("the run took %0d cycles, %0d allowed", cycle, RUN_LIMIT));
    end
    total = error_count + mismatches + pix_sink.errors + hid_sink.errors;
    if (total > 0) begin
      fail($sformatf("%0d errors, %0d mismatches, %0d m_pix and %0d m_hid rule violations", error_count,
                     mismatches, pix_sink.errors, hid_sink.errors));
    end
    note($sformatf("%s passed in %0d cycles", test, cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule
