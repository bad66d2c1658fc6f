// Pixel reset synchroniser

module scl_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_early,
    output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Synchronise the asynchronous reset
  // Scan flops have no asynchronous clear, so assertion waits for the clock as well.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // Drive the reset tree from its own register
  // The synchroniser output leads it by one edge, so pix_ready can be cleared before the
  // logic behind it is.
  always_ff @(posedge clk) begin
    stage3 <= stage2;
  end

  // Hold both resets off during scan
  assign rst_early = ~stage2 & ~test_mode;
  assign rst = ~stage3 & ~test_mode;

endmodule
