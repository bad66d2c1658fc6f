// Configuration receiver

module scl_config_rx (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        cfg_req,
    input  logic [26:0] cfg_word,
    output logic        cfg_ack,
    output logic        cfg_valid,
    output logic [9:0]  cfg_width_words,
    output logic [11:0] cfg_height,
    output logic [3:0]  cfg_blend,
    output logic        err_clear
);

  logic cfg_req_sync;
  logic cfg_ack_q;
  logic cfg_valid_q;
  logic err_clear_q;
  logic capture;
  logic clk_capture;

  scl_sync u_request_sync (
      .clk(clk),
      .d(cfg_req),
      .q(cfg_req_sync)
  );

  // Take each request once
  // The acknowledge comes out of reset high, so a request that was already up when the
  // reset began is let go without a capture and its word can change safely.
  assign capture = ~rst & cfg_req_sync & ~cfg_ack_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack_q <= 1'b1;
      cfg_valid_q <= 1'b0;
      err_clear_q <= 1'b0;
    end else begin
      cfg_ack_q <= cfg_req_sync;
      if (capture) begin
        cfg_valid_q <= 1'b1;
      end
      err_clear_q <= capture & cfg_word[26];
    end
  end

  // Capture the word
  scl_clock_gate u_capture_gate (
      .clk(clk),
      .enable(capture),
      .test_enable(scan_en),
      .gated_clk(clk_capture)
  );

  always_ff @(posedge clk_capture) begin
    cfg_blend <= cfg_word[25:22];
    cfg_height <= cfg_word[21:10];
    cfg_width_words <= cfg_word[9:0];
  end

  assign cfg_ack = cfg_ack_q;
  assign cfg_valid = cfg_valid_q;
  assign err_clear = err_clear_q;

endmodule
