// Scan shift testbench
`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam integer PATTERN = 96;

  // Shift clocks
  // The three clocks are near 100 MHz but apart in period, so that a chain on the wrong clock loses step.
  reg clk_pix = 1'b0;
  reg clk_mem = 1'b0;
  reg clk_ahb = 1'b0;
  always #5.0 clk_pix = ~clk_pix;
  always #5.2 clk_mem = ~clk_mem;
  always #5.4 clk_ahb = ~clk_ahb;
  wire [2:0] clocks = {clk_ahb, clk_mem, clk_pix};

  reg  [7:0]   scan_in = 8'd0;
  wire [7:0]   scan_out;
  wire         pix_ready;
  wire [39:0]  quad_top;
  wire [39:0]  quad_bot;
  wire         quad_valid;
  wire         quad_sof;
  wire         quad_eol;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [543:0] dma_out;

  // Hold the functional inputs low in shift mode
  discovery_scl dut (
    .clk_pix       (clk_pix),
    .clk_mem       (clk_mem),
    .clk_ahb       (clk_ahb),
    .rst_pix_n     (1'b0),
    .pix_data      (20'd0),
    .pix_valid     (1'b0),
    .pix_sof       (1'b0),
    .pix_eol       (1'b0),
    .pix_ready     (pix_ready),
    .quad_top      (quad_top),
    .quad_bot      (quad_bot),
    .quad_valid    (quad_valid),
    .quad_sof      (quad_sof),
    .quad_eol      (quad_eol),
    .quad_ready    (1'b0),
    .ahb_hresetn   (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .dma_in        (544'd0),
    .dma_out       (dma_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  reg [7:0] done = 8'd0;
  reg [7:0] failed = 8'd0;

  genvar chain;
  generate
    for (chain = 0; chain < 8; chain = chain + 1) begin : chains
      localparam integer LENGTH = CHAIN_LENGTH[32*chain +: 32];
      localparam integer CLOCK = CHAIN_CLOCK[32*chain +: 32];
      localparam INVERT = CHAIN_INVERT[chain];

      reg sent [0:LENGTH+PATTERN];
      reg [6:0] prbs = 7'd1 + 7'd13 * chain;
      reg expected;
      integer edges = 0;
      integer errors = 0;
      integer unknown = 0;

      // Compare scan_out and drive the next bit at each falling edge of the chain's clock
      // Bit k is driven before rising edge k+1, so it reaches scan_out after rising edge k+LENGTH.
      initial begin
        if (LENGTH == 0 || CLOCK > 2) begin
          $display("chain %0d: FAIL, no traced flops or no clock", chain);
          failed[chain] = 1'b1;
          done[chain] = 1'b1;
        end else begin
          sent[0] = 1'b0;
          scan_in[chain] = 1'b0;
          while (edges < LENGTH + PATTERN) begin
            @(negedge clocks[CLOCK]);
            edges = edges + 1;
            if (edges >= LENGTH) begin
              expected = sent[edges - LENGTH] ^ INVERT;
              if ($isunknown(scan_out[chain])) begin
                unknown = unknown + 1;
              end
              if (scan_out[chain] !== expected) begin
                if (errors < 4) begin
                  $display("chain %0d: bit %0d at scan_out is %b, expected %b", chain, edges - LENGTH,
                           scan_out[chain], expected);
                end
                errors = errors + 1;
              end
            end

            // Start with 0011 runs, then PRBS7
            if (edges < 16) begin
              sent[edges] = (edges % 4) >= 2;
            end else begin
              sent[edges] = prbs[6];
              prbs = {prbs[5:0], prbs[6] ^ prbs[5]};
            end
            scan_in[chain] = sent[edges];
          end
          $display("chain %0d: %s, %0d flops, %0d bits compared, %0d wrong, %0d unknown", chain,
                   errors == 0 ? "PASS" : "FAIL", LENGTH, PATTERN + 1, errors, unknown);
          failed[chain] = errors != 0;
          done[chain] = 1'b1;
        end
      end
    end
  endgenerate

  // Finish when every chain has been flushed
  initial begin
    wait (&done);
    if (failed == 8'd0) begin
      $display("SCAN FLUSH PASS");
    end else begin
      $display("SCAN FLUSH FAIL chains %b", failed);
    end
    $finish;
  end

  // Stop a simulation that hangs, at twice the time the longest chain needs
  integer longest = 0;
  integer index;
  initial begin
    for (index = 0; index < 8; index = index + 1) begin
      if (CHAIN_LENGTH[32*index +: 32] > longest) begin
        longest = CHAIN_LENGTH[32*index +: 32];
      end
    end
    #(2 * 11.0 * (longest + PATTERN + 2));
    $display("SCAN FLUSH FAIL time-out, done chains %b", done);
    $finish;
  end

  // Report progress
  always @(posedge clk_pix) begin
    if (chains[0].edges % 500 == 0 && chains[0].edges > 0) begin
      $display("scan_flush_tb: %0d clk_pix shift cycles at %0t", chains[0].edges, $time);
    end
  end

endmodule
