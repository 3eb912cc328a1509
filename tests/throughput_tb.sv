// Strip throughput testbench

`timescale 1ns / 1ps

// Input stream that offers every beat of a list of strips back to back
module throughput_source #(
  parameter int WIDTH   = 32,
  parameter bit VECTORS = 1'b0
) (
  input  logic             clk,
  input  logic             enable,
  input  int               strips,
  input  logic [63:0]      narrow,
  input  int               height,
  output logic [WIDTH-1:0] tdata,
  output logic             tvalid,
  output logic             tlast,
  output logic             tuser,
  input  logic             tready
);

  int strip = 0;
  int column = 0;
  int row = 0;

  function automatic int columns(input int index);
    int width;
    width = narrow[index] ? 64 : 128;
    return VECTORS ? width / 16 : width;
  endfunction

  function automatic int rows();
    return VECTORS ? (height + 15) / 16 : height;
  endfunction

  // Vectors stay within -110..110 in each component, as in the generated cases
  function automatic logic [WIDTH-1:0] beat_data();
    logic [WIDTH-1:0] data;
    if (VECTORS) begin
      data = WIDTH'({16'($signed($urandom_range(220)) - 16'sd110), 16'($signed($urandom_range(220)) - 16'sd110)});
    end else begin
      data = {(WIDTH + 31) / 32{$urandom}};
    end
    return data;
  endfunction

  initial begin
    tdata = '0;
    tvalid = 1'b0;
    tlast = 1'b0;
    tuser = 1'b0;
  end

  always @(posedge clk) begin : drive
    // step past the beat just taken
    if (tvalid && tready) begin
      if (column == columns(strip) - 1) begin
        column = 0;
        if (row == rows() - 1) begin
          row = 0;
          strip++;
        end else begin
          row++;
        end
      end else begin
        column++;
      end
    end

    // offer the next beat
    if (!tvalid || tready) begin
      tvalid <= enable && strip < strips;
      tdata <= beat_data();
      tlast <= column == columns(strip) - 1;
      tuser <= column == 0 && row == 0;
    end
  end

endmodule

module throughput_tb;

  localparam int WEIGHT_WORDS = 620;
  localparam int MAX_STRIPS = 64;
  localparam int MAX_ROWS = 1024;
  localparam longint QUIET_LIMIT = 100000;

  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_CMD = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_STRIP = 12'h010;
  localparam logic [11:0] REG_LOAD_COUNT = 12'h014;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin : core_clock
    #1;
    forever begin
      clk = 1'b1;
      #0.347;
      clk = 1'b0;
      #0.347;
    end
  end

  initial begin : apb_clock
    #3.217;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Strip list: one letter a strip, w for 128 columns and n for 64
  string       pattern = "n";
  int          height = 14;
  int          strips = 0;
  logic [63:0] narrow = '0;

  function automatic int strip_width(input int index);
    return narrow[index] ? 64 : 128;
  endfunction

  function automatic logic [31:0] strip_register(input int index);
    return {15'd0, narrow[index], 5'd0, 11'(height)};
  endfunction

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
  logic        m_pix_tlast;
  logic        m_pix_tuser;
  logic [63:0] m_hid_tdata;
  logic        m_hid_tvalid;
  logic        m_hid_tlast;
  logic        m_hid_tuser;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic        apb_pready;
  logic [31:0] apb_prdata;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [19:0] scan_out;

  // The pixel port carries the weight load first, then the strips
  logic        loading = 1'b0;
  logic [31:0] load_tdata = '0;
  logic        load_tvalid = 1'b0;
  logic        streaming = 1'b0;
  logic [31:0] pix_tdata;
  logic        pix_tvalid;
  logic        pix_tlast;
  logic        pix_tuser;

  assign s_pix_tdata = loading ? load_tdata : pix_tdata;
  assign s_pix_tvalid = loading ? load_tvalid : pix_tvalid;
  assign s_pix_tlast = loading ? 1'b0 : pix_tlast;
  assign s_pix_tuser = loading ? 1'b0 : pix_tuser;

  throughput_source #(.WIDTH(32)) pix_source (
    .clk    (clk),
    .enable (streaming),
    .strips (strips),
    .narrow (narrow),
    .height (height),
    .tdata  (pix_tdata),
    .tvalid (pix_tvalid),
    .tlast  (pix_tlast),
    .tuser  (pix_tuser),
    .tready (s_pix_tready && !loading)
  );

  throughput_source #(.WIDTH(64)) hid_source (
    .clk    (clk),
    .enable (streaming),
    .strips (strips),
    .narrow (narrow),
    .height (height),
    .tdata  (s_hid_tdata),
    .tvalid (s_hid_tvalid),
    .tlast  (s_hid_tlast),
    .tuser  (s_hid_tuser),
    .tready (s_hid_tready)
  );

  throughput_source #(.WIDTH(32), .VECTORS(1'b1)) mv_source (
    .clk    (clk),
    .enable (streaming),
    .strips (strips),
    .narrow (narrow),
    .height (height),
    .tdata  (s_mv_tdata),
    .tvalid (s_mv_tvalid),
    .tlast  (s_mv_tlast),
    .tuser  (s_mv_tuser),
    .tready (s_mv_tready)
  );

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
    .m_pix_tready (1'b1),
    .m_pix_tlast  (m_pix_tlast),
    .m_pix_tuser  (m_pix_tuser),
    .m_hid_tdata  (m_hid_tdata),
    .m_hid_tvalid (m_hid_tvalid),
    .m_hid_tready (1'b1),
    .m_hid_tlast  (m_hid_tlast),
    .m_hid_tuser  (m_hid_tuser),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (4'hF),
    .apb_pprot    (3'd0),
    .apb_pready   (apb_pready),
    .apb_prdata   (apb_prdata),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Reporting
  int errors = 0;

  function automatic void error(input string text);
    errors++;
    if (errors <= 10) begin
      $display("throughput: ERROR %s", text);
    end
  endfunction

  task automatic fail(input string text);
    $display("throughput: FAIL %s", text);
    $finish;
  endtask

  // APB access from the next pclk edge; outputs change 1 ns after an edge
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata);
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) begin
      error($sformatf("APB access to 0x%03h ended with an error", addr));
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb(1'b1, addr, data, unused);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int poll = 0; poll < 50; poll++) begin
      apb(1'b0, REG_STATUS, 32'h0, data);
      if ((data & mask) == value) begin
        return;
      end
    end
    fail($sformatf("STATUS never showed %s", what));
  endtask

  // Strip starts: the first input transfer of each strip, on whichever stream takes it first
  longint start_cycle [MAX_STRIPS];
  int     started = 0;
  int     pix_firsts = 0;
  int     hid_firsts = 0;
  int     mv_firsts = 0;

  function automatic void mark_start(input int strip);
    if (strip == started && started < strips) begin
      start_cycle[started] = cycle;
      $display("throughput: strip %0d, %0d x %0d, first input at cycle %0d", strip, strip_width(strip), height,
               cycle);
      started++;
    end
  endfunction

  always @(posedge clk) begin : strip_starts
    if (streaming && s_pix_tvalid && s_pix_tready && s_pix_tuser) begin
      mark_start(pix_firsts);
      pix_firsts++;
    end
    if (streaming && s_hid_tvalid && s_hid_tready && s_hid_tuser) begin
      mark_start(hid_firsts);
      hid_firsts++;
    end
    if (streaming && s_mv_tvalid && s_mv_tready && s_mv_tuser) begin
      mark_start(mv_firsts);
      mv_firsts++;
    end
  end

  // Outputs: row ends of m_pix, the last transfer of each stream, framing
  longint row_end [MAX_STRIPS][MAX_ROWS];
  longint pix_last [MAX_STRIPS];
  longint hid_last [MAX_STRIPS];
  int     pix_strip = 0;
  int     hid_strip = 0;
  longint pix_index = 0;
  longint hid_index = 0;
  longint last_output = 0;

  always @(posedge clk) begin : pixel_outputs
    int width;
    if (m_pix_tvalid === 1'b1 && pix_strip >= strips) begin
      error("m_pix transfer after the last strip");
    end else if (m_pix_tvalid === 1'b1) begin
      width = strip_width(pix_strip);
      if (m_pix_tlast !== (pix_index % width == width - 1) || m_pix_tuser !== (pix_index == 0)) begin
        error($sformatf("m_pix framing at strip %0d transfer %0d", pix_strip, pix_index));
      end
      if (pix_index % width == width - 1) begin
        row_end[pix_strip][pix_index / width] = cycle;
        $display("throughput row: strip %0d row %0d out at cycle %0d", pix_strip, pix_index / width, cycle);
      end
      last_output = cycle;
      pix_index++;
      if (pix_index == longint'(width) * height) begin
        pix_last[pix_strip] = cycle;
        pix_index = 0;
        pix_strip++;
      end
    end
  end

  always @(posedge clk) begin : hidden_outputs
    int width;
    if (m_hid_tvalid === 1'b1 && hid_strip >= strips) begin
      error("m_hid transfer after the last strip");
    end else if (m_hid_tvalid === 1'b1) begin
      width = strip_width(hid_strip);
      if (m_hid_tlast !== (hid_index % width == width - 1) || m_hid_tuser !== (hid_index == 0)) begin
        error($sformatf("m_hid framing at strip %0d transfer %0d", hid_strip, hid_index));
      end
      last_output = cycle;
      hid_index++;
      if (hid_index == longint'(width) * height) begin
        hid_last[hid_strip] = cycle;
        hid_index = 0;
        hid_strip++;
      end
    end
  end

  // Write STRIP for the next strip once the current one has captured its own
  initial begin : strip_register_writes
    wait (streaming);
    for (int next = 1; next < strips; next++) begin
      wait (started >= next);
      if (narrow[next] != narrow[next - 1]) begin
        apb_write(REG_STRIP, strip_register(next));
      end
    end
  end

  // Load the weights of the workload case, four transfers a word
  logic [127:0] weights [WEIGHT_WORDS];

  task automatic load_weights();
    logic [31:0] count;
    $readmemh("tests/cases/workload/weights.hex", weights);
    apb_write(REG_CTRL, 32'h1);
    wait_status(32'h4, 32'h4, "LOADING");
    @(posedge clk);
    loading <= 1'b1;
    for (int beat = 0; beat < 4 * WEIGHT_WORDS; beat++) begin
      load_tdata <= weights[beat / 4][32 * (beat % 4) +: 32];
      load_tvalid <= 1'b1;
      do begin
        @(posedge clk);
      end while (!s_pix_tready);
    end
    load_tvalid <= 1'b0;
    apb_write(REG_CTRL, 32'h0);
    wait_status(32'h4, 32'h0, "LOADING clear");
    loading <= 1'b0;
    apb(1'b0, REG_LOAD_COUNT, 32'h0, count);
    if (count != WEIGHT_WORDS) begin
      fail($sformatf("LOAD_COUNT reads %0d after a load of %0d words", count, WEIGHT_WORDS));
    end
  endtask

  // Rows 0 to H-5 as in the workload run, since the last four rows of a strip come out faster
  task automatic summary();
    longint last;
    int     rows;
    for (int strip = 0; strip < strips; strip++) begin
      last = pix_last[strip] > hid_last[strip] ? pix_last[strip] : hid_last[strip];
      $display("throughput: strip %0d, %0d x %0d, last output at cycle %0d, %0d cycles after the first input",
               strip, strip_width(strip), height, last, last - start_cycle[strip]);
      rows = height - 5;
      if (rows > 0) begin
        $display("throughput: strip %0d, %0d x %0d, rows 0 to %0d out at %0.2f cycles a row", strip,
                 strip_width(strip), height, rows, real'(row_end[strip][rows] - row_end[strip][0]) / real'(rows));
      end
      if (strip + 1 < strips) begin
        $display("throughput: strip %0d, %0d x %0d, next strip's first input after %0d cycles", strip,
                 strip_width(strip), height, start_cycle[strip + 1] - start_cycle[strip]);
      end
    end
  endtask

  initial begin : main
    void'($value$plusargs("strips=%s", pattern));
    void'($value$plusargs("height=%d", height));
    strips = pattern.len();
    if (strips < 1 || strips > MAX_STRIPS || height < 1 || height > MAX_ROWS) begin
      fail($sformatf("+strips=%s +height=%0d is out of range", pattern, height));
    end
    for (int strip = 0; strip < strips; strip++) begin
      if (pattern[strip] != "w" && pattern[strip] != "n") begin
        fail($sformatf("strip letter %s is neither w nor n", pattern[strip]));
      end
      narrow[strip] = pattern[strip] == "n";
    end
    $display("throughput: strips %s, %0d rows each", pattern, height);

    // Release the APB side first, and the core once presetn has been high for four pclk cycles
    repeat (4) @(posedge pclk);
    #4.1;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    #4.1;
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);

    // Arm, load and set the first strip
    apb_write(REG_CMD, 32'h1);
    wait_status(32'h1, 32'h1, "ARMED");
    load_weights();
    apb_write(REG_STRIP, strip_register(0));
    repeat (8) @(posedge pclk);
    $display("throughput: weights loaded, strips start at cycle %0d", cycle);

    // Offer every strip at once and wait for the last output
    streaming = 1'b1;
    while (pix_strip < strips || hid_strip < strips) begin
      @(posedge clk);
      if (cycle > last_output + QUIET_LIMIT && cycle > start_cycle[0] + QUIET_LIMIT) begin
        fail($sformatf("no output for %0d cycles, at strip %0d", QUIET_LIMIT, pix_strip));
      end
    end
    if (started != strips) begin
      error($sformatf("%0d strip starts seen, %0d expected", started, strips));
    end

    summary();
    if (errors > 0) begin
      fail($sformatf("%0d errors", errors));
    end
    $display("throughput: PASS");
    $finish;
  end

endmodule
