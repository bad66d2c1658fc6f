// Line memory macro wrapper

module scl_sram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clock;

  // Clock the macro only in its access cycles
  scl_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .gated_clk   (macro_clock)
  );

  fakeram_256x128 u_macro (
    .clk     (macro_clock),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
