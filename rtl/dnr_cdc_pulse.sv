// Pulse crossing by request and answer

module dnr_cdc_pulse (
  input  logic source_clk,
  input  logic source_rst,
  input  logic source_target_rst,
  input  logic source_pulse,

  input  logic target_clk,
  input  logic target_rst,
  output logic target_pulse
);

  logic [1:0] pending;
  logic       request;
  logic       answer_sync;
  logic [2:0] count;
  logic       send;

  logic       request_sync;
  logic       answer;

  // Queue up to three pulses while a handshake is under way. A reset of the source side alone drops
  // neither the request in flight nor the pulses queued behind it, so every pulse raised before that
  // reset acts still reaches the target. Only a reset of both sides (source_target_rst is the target's
  // reset, synchronized to source_clk) clears them, as at power-up.
  assign count = {1'b0, pending} + {2'b00, source_pulse};
  assign send  = ~request & ~answer_sync & (count != 3'd0);

  always_ff @(posedge source_clk) begin
    if (source_rst & source_target_rst) begin
      pending <= '0;
      request <= 1'b0;
    end else begin
      if (send) begin
        pending <= 2'(count - 3'd1);
      end else if (count > 3'd3) begin
        pending <= 2'd3;
      end else begin
        pending <= count[1:0];
      end

      if (request & answer_sync) begin
        request <= 1'b0;
      end else if (send) begin
        request <= 1'b1;
      end
    end
  end

  dnr_sync u_request_sync (
    .clk (target_clk),
    .d   (request),
    .q   (request_sync)
  );

  // The answer follows the request without a reset, so a reset on either side never makes a pulse.
  always_ff @(posedge target_clk) begin
    answer       <= request_sync;
    target_pulse <= request_sync & ~answer & ~target_rst;
  end

  dnr_sync u_answer_sync (
    .clk (source_clk),
    .d   (answer),
    .q   (answer_sync)
  );

endmodule
