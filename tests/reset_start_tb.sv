// Reset start testbench: both resets from an unknown or random start state,
// then the registers and the interrupt with every stream idle, and then one
// hidden-state transfer out of place, which must set IRQ_STATUS.FRAMING

`timescale 1ns / 1ps

module reset_start_tb;

  localparam realtime CLK_PERIOD = 0.694;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int RELEASE_PCLK_CYCLES = 4;
  localparam int WATCH_PCLK_CYCLES = 100;

  // register map of the interface specification, with reset values
  localparam int REGISTERS = 13;
  localparam logic [11:0] ADDRESS [REGISTERS] = '{
    12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C,
    12'h020, 12'h024, 12'h028, 12'h02C, 12'h030};
  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{
    32'h444E5201, 32'h0, 32'h0, 32'h0, 32'h00000400, 32'h0, 32'h0, 32'h0,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
  localparam string NAME [REGISTERS] = '{
    "ID", "CTRL", "CMD", "STATUS", "STRIP", "LOAD_COUNT", "IRQ_STATUS", "IRQ_ENABLE",
    "WADDR", "WDATA0", "WDATA1", "WDATA2", "WDATA3"};
  localparam logic [11:0] IRQ_STATUS = 12'h018;
  localparam logic [11:0] IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] CMD = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [31:0] IRQ_ALL = 32'h3;
  localparam logic [31:0] IRQ_FRAMING = 32'h2;
  localparam logic [31:0] STATUS_ARMED = 32'h1;
  localparam int FRAMING_PCLK_CYCLES = 20;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic        s_pix_tready;
  logic        s_hid_tready;
  logic        s_hid_tvalid = 1'b0;
  logic        s_hid_tuser = 1'b0;
  logic        s_mv_tready;
  logic [15:0] m_pix_tdata;
  logic        m_pix_tvalid;
  logic        m_pix_tlast;
  logic        m_pix_tuser;
  logic [63:0] m_hid_tdata;
  logic        m_hid_tvalid;
  logic        m_hid_tlast;
  logic        m_hid_tuser;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic        apb_pready;
  logic [31:0] apb_prdata;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [19:0] scan_out;

  // The streams stay idle but for one hidden-state transfer, in functional mode.
  dnr_top u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_pix_tdata  ('0),
    .s_pix_tvalid (1'b0),
    .s_pix_tready (s_pix_tready),
    .s_pix_tlast  (1'b0),
    .s_pix_tuser  (1'b0),
    .s_hid_tdata  ('0),
    .s_hid_tvalid (s_hid_tvalid),
    .s_hid_tready (s_hid_tready),
    .s_hid_tlast  (1'b0),
    .s_hid_tuser  (s_hid_tuser),
    .s_mv_tdata   ('0),
    .s_mv_tvalid  (1'b0),
    .s_mv_tready  (s_mv_tready),
    .s_mv_tlast   (1'b0),
    .s_mv_tuser   (1'b0),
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
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_pready   (apb_pready),
    .apb_prdata   (apb_prdata),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  dnr_tb_apb u_apb (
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

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  int errors = 0;
  int reads = 0;
  int watched = 0;
  bit watching = 1'b0;
  bit framing_seen = 1'b0;

  task automatic fail(input string text);
    errors++;
    $display("reset start: FAIL %s (%0.3f ns)", text, $realtime);
  endtask

  // One access, which must complete without error within the APB master's wait limit
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    logic error;
    int waits;
    bit timeout;
    u_apb.transfer(write, addr, wdata, 4'hF, rdata, error, waits, timeout);
    if (timeout || error !== 1'b0) begin
      fail($sformatf("%s of 0x%03h: pslverr %b, timed out %0d", write ? "write" : "read", addr, error, timeout));
    end
  endtask

  task automatic read_all(input string when);
    logic [31:0] value;
    for (int i = 0; i < REGISTERS; i++) begin
      access(1'b0, ADDRESS[i], '0, value);
      reads++;
      if (value !== RESET_VALUE[i]) begin
        fail($sformatf("%s reads %h %s, not its reset value %h", NAME[i], value, when, RESET_VALUE[i]));
      end
    end
  endtask

  // With every interrupt enabled and nothing sent, apb_irq stays low.
  always @(negedge pclk) begin
    if (watching) begin
      watched++;
      if (apb_irq !== 1'b0) begin
        fail($sformatf("apb_irq is %b with nothing sent", apb_irq));
      end
    end
  end

  // One hidden-state transfer at row 0, column 0 with tuser low, where the
  // interface specification asks for tuser high
  task automatic send_misplaced_hidden();
    @(posedge clk);
    #(CLK_PERIOD / 4);
    s_hid_tuser = 1'b0;
    s_hid_tvalid = 1'b1;
    for (int cycle = 0; ; cycle++) begin
      @(posedge clk);
      if (s_hid_tready === 1'b1) begin
        break;
      end
      if (cycle == 1000) begin
        fail("s_hid_tready stayed low for 1,000 cycles after CMD.START");
        break;
      end
    end
    #(CLK_PERIOD / 4);
    s_hid_tvalid = 1'b0;
  endtask

  // Both resets start asserted. presetn is released first and rst_n once
  // presetn has been high for four pclk cycles, as the interface
  // specification asks at power-up.
  initial begin
    logic [31:0] value;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
    #(PCLK_PERIOD / 4) presetn = 1'b1;
    #(RELEASE_PCLK_CYCLES * PCLK_PERIOD);
    @(negedge clk);
    #(CLK_PERIOD / 4) rst_n = 1'b1;
    $display("reset start: presetn and rst_n released, rst_n at %0.3f ns", $realtime);

    // The core leaves its reset within three clk cycles and the APB side
    // learns of it three pclk cycles later.
    repeat (10) @(posedge pclk);
    read_all("after both resets");
    access(1'b1, IRQ_ENABLE, IRQ_ALL, value);
    watching = 1'b1;
    repeat (WATCH_PCLK_CYCLES) @(posedge pclk);
    watching = 1'b0;
    access(1'b0, IRQ_STATUS, '0, value);
    reads++;
    if (value !== 32'h0) begin
      fail($sformatf("IRQ_STATUS reads %h with nothing sent", value));
    end

    // Arm, and send the misplaced transfer, which starts a strip
    access(1'b1, CMD, 32'h1, value);
    repeat (5) @(posedge pclk);
    access(1'b0, STATUS, '0, value);
    reads++;
    if (value !== STATUS_ARMED) begin
      fail($sformatf("STATUS reads %h after CMD.START, not %h", value, STATUS_ARMED));
    end
    send_misplaced_hidden();
    for (int cycle = 0; cycle < FRAMING_PCLK_CYCLES; cycle++) begin
      @(negedge pclk);
      if (apb_irq === 1'b1) begin
        framing_seen = 1'b1;
        break;
      end
    end
    if (!framing_seen) begin
      fail($sformatf("apb_irq is %b %0d pclk cycles after a hidden-state transfer with tuser out of place",
                     apb_irq, FRAMING_PCLK_CYCLES));
    end
    access(1'b0, IRQ_STATUS, '0, value);
    reads++;
    if (value !== IRQ_FRAMING) begin
      fail($sformatf("IRQ_STATUS reads %h after a hidden-state transfer with tuser out of place, not %h",
                     value, IRQ_FRAMING));
    end

    $display("reset start: %0d register reads, apb_irq watched in %0d pclk cycles, framing %s, %0d errors",
             reads, watched, framing_seen ? "seen" : "not seen", errors);
    if (errors != 0 || reads != REGISTERS + 3 || watched != WATCH_PCLK_CYCLES || !framing_seen) begin
      $error("reset start failed");
    end
    $finish;
  end

endmodule
