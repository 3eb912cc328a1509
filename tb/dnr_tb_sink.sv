// AXI4-Stream sink and output rule check

module dnr_tb_sink #(
  parameter int    WIDTH = 16,
  parameter string NAME  = "m_pix"
) (
  input  logic             clk,
  input  logic             exempt,
  input  logic             before_reset,
  input  logic [WIDTH-1:0] tdata,
  input  logic             tvalid,
  input  logic             tlast,
  input  logic             tuser,
  output logic             tready
);

  timeunit 1ns;
  timeprecision 1ps;

  int     ready_percent = 100;
  int     stall_permille = 0;
  int     stall_max = 0;
  longint limit = -1;
  longint transfers = 0;
  int     errors = 0;

  logic             held = 1'b0;
  logic [WIDTH+1:0] held_beat = '0;
  int               stall_left = 0;

  initial begin
    tready = 1'b0;
  end

  function automatic void report(input string text);
    errors++;
    if (errors <= 10) begin
      $display("[%12.3f ns] ERROR %s %s", $realtime, NAME, text);
    end
  endfunction

  always @(posedge clk) begin : receive
    bit ready;

    // Check a stalled beat (a core reset may drop it)
    if (held && !exempt) begin
      if (tvalid !== 1'b1) begin
        report("withdrew tvalid before the transfer");
      end else if ({tdata, tlast, tuser} !== held_beat) begin
        report($sformatf("changed a stalled beat from %h to %h", held_beat, {tdata, tlast, tuser}));
      end
    end
    // Leave out handshakes before the power-up reset takes hold, which the
    // output check skips too, so that limit counts strip beats alone.
    if (tvalid === 1'b1 && tready && !before_reset) begin
      transfers++;
    end
    held = !exempt && tvalid === 1'b1 && !tready;
    held_beat = {tdata, tlast, tuser};

    // Choose the next tready
    if (stall_left > 0) begin
      stall_left--;
      ready = 1'b0;
    end else if (stall_permille > 0 && $urandom_range(999) < stall_permille) begin
      stall_left = $urandom_range(stall_max);
      ready = 1'b0;
    end else begin
      ready = $urandom_range(99) < ready_percent;
    end
    tready <= ready && (limit < 0 || transfers < limit);
  end

endmodule
