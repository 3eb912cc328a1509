// Weight memory

module dnr_weights (
  input  logic         clk,
  input  logic         rst,
  input  logic         stop,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic         req_valid,
  input  logic [9:0]   req_addr,
  input  logic         req_kind,
  input  logic         req_first,
  input  logic         req_last,
  input  logic         req_pset,
  input  logic         req_narrow,
  input  logic [1:0]   req_pidx,
  input  logic         load_start,
  input  logic         load_valid,
  input  logic [31:0]  load_data,
  output logic [9:0]   load_count,
  input  logic         rb_req,
  input  logic [9:0]   rb_addr,
  output logic         rb_ack,
  output logic [127:0] rb_data,
  output logic         chain_valid,
  output logic         chain_kind,
  output logic         chain_first,
  output logic         chain_last,
  output logic         chain_pset,
  output logic         chain_narrow,
  output logic [1:0]   chain_pidx,
  output logic [127:0] chain_data
);

  localparam int BANKS = 3;

  // assemble load words
  logic [1:0]   load_part;
  logic [95:0]  load_low;
  logic [9:0]   load_addr;
  logic         write_valid;
  logic [9:0]   write_addr;
  logic [127:0] write_data;
  logic         load_word;
  logic         load_keep;

  assign load_word = load_valid && (load_part == 2'd3);
  assign load_keep = load_addr < 10'd768;

  logic part_clk;

  dnr_clock_gate u_gate_part (
    .clk     (clk),
    .en      (rst || load_start || load_valid),
    .test_en (scan_en),
    .gclk    (part_clk)
  );

  always_ff @(posedge part_clk) begin
    if (rst || load_start) begin
      load_part <= '0;
    end else begin
      load_part <= load_part + 2'd1;
    end
  end

  for (genvar p = 0; p < 3; p++) begin : g_part
    logic        low_clk;
    logic [31:0] part;

    dnr_clock_gate u_gate_low (
      .clk     (clk),
      .en      (load_valid && (load_part == 2'(p))),
      .test_en (scan_en),
      .gclk    (low_clk)
    );

    always_ff @(posedge low_clk) begin
      part <= load_data;
    end

    assign load_low[32*p +: 32] = part;
  end

  logic write_data_clk;

  dnr_clock_gate u_gate_write_data (
    .clk     (clk),
    .en      (load_word),
    .test_en (scan_en),
    .gclk    (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= {load_data, load_low};
    write_addr <= load_addr;
  end

  // Words past the end are dropped without moving the address.
  logic load_clk;

  dnr_clock_gate u_gate_load (
    .clk     (clk),
    .en      (rst || load_start || load_word || write_valid),
    .test_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      load_addr <= '0;
      load_count <= '0;
    end else if (load_start) begin
      write_valid <= 1'b0;
      load_addr <= '0;
      load_count <= '0;
    end else begin
      write_valid <= load_word && load_keep;
      if (load_word && load_keep) begin
        load_addr <= load_addr + 10'd1;
      end
      if (write_valid && !stop) begin
        load_count <= load_count + 10'd1;
      end
    end
  end

  // serve read-back in idle cycles
  logic       rb_pending;
  logic [9:0] rb_addr_q;
  logic       rb_go;

  assign rb_go = rb_pending && !req_valid && !write_valid;

  logic rb_clk;

  dnr_clock_gate u_gate_rb (
    .clk     (clk),
    .en      (rst || rb_req || rb_go),
    .test_en (scan_en),
    .gclk    (rb_clk)
  );

  always_ff @(posedge rb_clk) begin
    if (rst) begin
      rb_pending <= 1'b0;
    end else begin
      if (rb_req) begin
        rb_pending <= 1'b1;
      end else if (rb_go) begin
        rb_pending <= 1'b0;
      end
    end
  end

  logic rb_addr_clk;

  dnr_clock_gate u_gate_rb_addr (
    .clk     (clk),
    .en      (rb_req),
    .test_en (scan_en),
    .gclk    (rb_addr_clk)
  );

  always_ff @(posedge rb_addr_clk) begin
    rb_addr_q <= rb_addr;
  end

  // share the macros
  logic [127:0] bank_rdata [BANKS];
  logic [BANKS-1:0] seq_hit;
  logic [BANKS-1:0] write_hit;
  logic [BANKS-1:0] rb_hit;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       ce;
    logic       we;
    logic [7:0] addr;

    assign seq_hit[b] = req_valid && (req_addr[9:8] == 2'(b));
    assign write_hit[b] = write_valid && (write_addr[9:8] == 2'(b));
    assign rb_hit[b] = rb_go && (rb_addr_q[9:8] == 2'(b));

    assign ce = (seq_hit[b] || write_hit[b] || rb_hit[b]) && !stop;
    assign we = write_hit[b];
    assign addr = write_hit[b] ? write_addr[7:0] : (seq_hit[b] ? req_addr[7:0] : rb_addr_q[7:0]);

    dnr_sram_256x128 u_sram (
      .clk   (clk),
      .test_mode (test_mode),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (write_data),
      .rdata (bank_rdata[b])
    );

`ifndef SYNTHESIS
    // Arm the asserts after the first reset, because a simulation may start in any state.
    bit checks_on = 1'b0;

    always @(posedge clk) begin
      if (rst === 1'b1) begin
        checks_on <= 1'b1;
      end
    end

    a_one_access : assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_on)
      $onehot0({seq_hit[b], write_hit[b], rb_hit[b]}))
      else $error("weight bank %0d: more than one access in a cycle", b);
`endif
  end

  // flag the reads
  logic         seq_read;
  logic         rb_read;
  logic [1:0]   read_bank;
  logic [127:0] read_word;
  logic         read_clk;

  dnr_clock_gate u_gate_read (
    .clk     (clk),
    .en      (rst || req_valid || rb_go || seq_read || rb_read),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rst) begin
      seq_read <= 1'b0;
      rb_read <= 1'b0;
      read_bank <= '0;
    end else begin
      seq_read <= req_valid;
      rb_read <= rb_go;
      read_bank <= req_valid ? req_addr[9:8] : rb_addr_q[9:8];
    end
  end

  assign read_word = (read_bank == 2'd0) ? bank_rdata[0] :
                     (read_bank == 2'd1) ? bank_rdata[1] : bank_rdata[2];

  // drive the head of the chain
  logic chain_clk;

  dnr_clock_gate u_gate_chain (
    .clk     (clk),
    .en      (seq_read),
    .test_en (scan_en),
    .gclk    (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_data <= read_word;
  end

  // The control of a word leads its data by one cycle.
  logic control_clk;

  dnr_clock_gate u_gate_control (
    .clk     (clk),
    .en      (req_valid),
    .test_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk) begin
    chain_kind <= req_kind;
    chain_first <= req_first;
    chain_last <= req_last;
    chain_pset <= req_pset;
    chain_narrow <= req_narrow;
    chain_pidx <= req_pidx;
  end

  assign chain_valid = seq_read;

  // return the read-back word
  logic rb_data_clk;

  dnr_clock_gate u_gate_rb_data (
    .clk     (clk),
    .en      (rb_read),
    .test_en (scan_en),
    .gclk    (rb_data_clk)
  );

  always_ff @(posedge rb_data_clk) begin
    rb_data <= read_word;
  end

  logic ack_clk;

  dnr_clock_gate u_gate_ack (
    .clk     (clk),
    .en      (rst || rb_read || rb_ack),
    .test_en (scan_en),
    .gclk    (ack_clk)
  );

  always_ff @(posedge ack_clk) begin
    if (rst) begin
      rb_ack <= 1'b0;
    end else begin
      rb_ack <= rb_read;
    end
  end

endmodule
