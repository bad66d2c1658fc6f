// Four-state reset check
`timescale 1ps/1ps

module reset_xcheck_tb;

  localparam int PIX_HALF = 463;
  localparam int MEM_HALF = 500;
  localparam int AHB_HALF = 1250;
  localparam int WIDTH_WORDS = 8;
  localparam int HEIGHT = 4;
  localparam int LINE = WIDTH_WORDS * 6;

  logic         clk_pix;
  logic         clk_mem;
  logic         clk_ahb;
  logic         rst_pix_n;
  logic [19:0]  pix_data;
  logic         pix_valid;
  logic         pix_sof;
  logic         pix_eol;
  logic         pix_ready;
  logic [39:0]  quad_top;
  logic [39:0]  quad_bot;
  logic         quad_valid;
  logic         quad_sof;
  logic         quad_eol;
  logic         quad_ready;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [543:0] dma_in;
  logic [543:0] dma_out;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  discovery_scl dut (.*);

  // Run the three clocks
  initial begin
    clk_pix = 1'b0;
    forever #(PIX_HALF) clk_pix = ~clk_pix;
  end

  initial begin
    clk_mem = 1'b0;
    forever #(MEM_HALF) clk_mem = ~clk_mem;
  end

  initial begin
    clk_ahb = 1'b0;
    #(AHB_HALF / 3);
    forever #(AHB_HALF) clk_ahb = ~clk_ahb;
  end

  // Watch the control outputs once each domain has had its first reset
  logic pix_watch;
  logic ahb_watch;
  integer pix_checks;
  integer ahb_checks;
  integer unknowns;

  initial begin
    pix_watch = 1'b0;
    ahb_watch = 1'b0;
    pix_checks = 0;
    ahb_checks = 0;
    unknowns = 0;
  end

  always @(negedge clk_pix) begin
    if (pix_watch) begin
      pix_checks = pix_checks + 1;
      if ((^{pix_ready, quad_valid, quad_sof, quad_eol}) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10) begin
          $display("XCHECK FAIL at %0t ps: pix_ready %b quad_valid %b quad_sof %b quad_eol %b", $time, pix_ready, quad_valid, quad_sof, quad_eol);
        end
      end
    end
  end

  always @(negedge clk_ahb) begin
    if (ahb_watch) begin
      ahb_checks = ahb_checks + 1;
      if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 10) begin
          $display("XCHECK FAIL at %0t ps: ahb_hreadyout %b ahb_hresp %b", $time, ahb_hreadyout, ahb_hresp);
        end
      end
    end
  end

  // Apply each reset for its minimum length, changing it just after a clock edge
  task pixel_reset_release;
    begin
      repeat (4) @(posedge clk_pix);
      #100;
      rst_pix_n = 1'b1;
    end
  endtask

  task pixel_reset;
    begin
      @(posedge clk_pix);
      #100;
      rst_pix_n = 1'b0;
      pixel_reset_release;
    end
  endtask

  task ahb_reset_release;
    begin
      repeat (2) @(posedge clk_ahb);
      #200;
      ahb_hresetn = 1'b1;
    end
  endtask

  task ahb_reset;
    begin
      @(posedge clk_ahb);
      #200;
      ahb_hresetn = 1'b0;
      ahb_reset_release;
    end
  endtask

  // Write one word over AHB-Lite
  task ahb_write;
    input [11:0] address;
    input [31:0] data;
    begin
      @(posedge clk_ahb);
      #200;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_haddr = address;
      ahb_hsize = 3'd2;
      @(posedge clk_ahb);
      #200;
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = data;
    end
  endtask

  // Offer known pixels while streaming is on
  logic streaming;
  integer column;

  initial begin
    streaming = 1'b0;
    column = 0;
  end

  integer pixels;
  integer quads;

  initial begin
    pixels = 0;
    quads = 0;
  end

  always @(posedge clk_pix) begin
    if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
      column <= column + 1;
      pixels = pixels + 1;
    end
    if (quad_valid === 1'b1 && quad_ready === 1'b1) begin
      quads = quads + 1;
    end
  end

  always @(*) begin
    pix_valid = streaming;
    pix_data = {10'd512, 10'd64 + 10'(column % LINE)};
    pix_sof = (column == 0);
    pix_eol = (column % LINE == LINE - 1);
  end

  initial begin
    rst_pix_n = 1'b0;
    quad_ready = 1'b1;
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = 32'd0;
    ahb_hready = 1'b1;
    dma_in = {17{32'h0F0F_1234}};
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'd0;

    $display("reset_xcheck: power-up with both resets at their minimum lengths");
    fork
      begin
        pixel_reset_release;
        pix_watch = 1'b1;
      end
      begin
        ahb_reset_release;
        ahb_watch = 1'b1;
      end
    join
    repeat (200) @(posedge clk_pix);

    $display("reset_xcheck: configure %0d x %0d and stream pixels", LINE, HEIGHT);
    ahb_write(12'h008, WIDTH_WORDS);
    ahb_write(12'h00C, HEIGHT);
    repeat (100) @(posedge clk_pix);
    streaming = 1'b1;
    wait (column == LINE + LINE / 2);

    $display("reset_xcheck: pixel reset alone in mid-frame");
    pixel_reset;
    @(posedge clk_pix);
    streaming = 1'b0;
    column = 0;
    repeat (100) @(posedge clk_pix);
    streaming = 1'b1;
    wait (column == LINE * HEIGHT + 10);

    $display("reset_xcheck: AHB reset alone during traffic");
    ahb_reset;
    repeat (300) @(posedge clk_pix);

    $display("reset_xcheck: both resets together");
    fork
      pixel_reset;
      ahb_reset;
    join
    @(posedge clk_pix);
    streaming = 1'b0;
    repeat (300) @(posedge clk_pix);

    $display("reset_xcheck: %0d pixels taken and %0d quads given", pixels, quads);
    $display("reset_xcheck: %0d clk_pix and %0d clk_ahb checks, %0d unknown", pix_checks, ahb_checks, unknowns);
    if (unknowns == 0 && pix_checks > 1000 && ahb_checks > 100) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d checks found an unknown control output", unknowns);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #2000000;
    $display("XCHECK FAIL: time-out at %0t ps", $time);
    $finish;
  end

endmodule
