// Status sender

module scl_status_tx (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic [15:0] status_frames,
    input  logic [3:0]  status_errors,
    input  logic        status_ack,
    output logic        status_req,
    output logic [19:0] status_word
);

  // Wait this long after a reset before the word may change. A request that the reset
  // cuts can still be taken on the clk_ahb side, and its acknowledge needs a few clk_ahb
  // cycles more to fall and be seen here, so the wait covers about six clk_ahb cycles.
  localparam logic [3:0] SETTLE_CYCLES = 4'd15;

  logic       status_ack_sync;
  logic       status_req_q;
  logic [3:0] settle_q;
  logic       start;
  logic       clk_word;

  scl_sync u_ack_sync (
      .clk(clk),
      .d(status_ack),
      .q(status_ack_sync)
  );

  // Send the status again whenever the handshake is idle
  assign start = ~rst & ~status_req_q & ~status_ack_sync & (settle_q == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      status_req_q <= 1'b0;
      settle_q <= SETTLE_CYCLES;
    end else begin
      if (start) begin
        status_req_q <= 1'b1;
      end else if (status_ack_sync) begin
        status_req_q <= 1'b0;
      end
      if (settle_q != 4'd0) begin
        settle_q <= settle_q - 4'd1;
      end
    end
  end

  // Load the word only at the start of a transfer
  scl_clock_gate u_word_gate (
      .clk(clk),
      .enable(start),
      .test_enable(scan_en),
      .gated_clk(clk_word)
  );

  always_ff @(posedge clk_word) begin
    status_word <= {status_frames, status_errors};
  end

  assign status_req = status_req_q;

endmodule
