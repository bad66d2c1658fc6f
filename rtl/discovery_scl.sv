// Discovery-SCL top level

module discovery_scl #(
    parameter int CURV_TERMS = 8
) (
    input  logic         clk_pix,
    input  logic         clk_mem,
    input  logic         clk_ahb,
    input  logic         rst_pix_n,

    input  logic [19:0]  pix_data,
    input  logic         pix_valid,
    input  logic         pix_sof,
    input  logic         pix_eol,
    output logic         pix_ready,

    output logic [39:0]  quad_top,
    output logic [39:0]  quad_bot,
    output logic         quad_valid,
    output logic         quad_sof,
    output logic         quad_eol,
    input  logic         quad_ready,

    input  logic         ahb_hresetn,
    input  logic         ahb_hsel,
    input  logic [11:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hreadyout,
    output logic         ahb_hresp,

    input  logic [543:0] dma_in,
    output logic [543:0] dma_out,

    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

  logic         rst_early;
  logic         rst;
  logic         advance;

  logic [9:0]   cfg_width_words;
  logic [11:0]  cfg_height;
  logic [3:0]   cfg_blend;
  logic         cfg_valid;
  logic         err_clear;
  logic [15:0]  status_frames;
  logic [3:0]   status_errors;

  logic         win_valid;
  logic [119:0] win_column;
  logic         win_first;
  logic         win_quad;
  logic         win_qsof;
  logic         win_qeol;
  logic         win_top;
  logic         win_dstore;
  logic [3:0]   blend_ratio;

  logic         i_wr_valid;
  logic [59:0]  i_wr_data;
  logic [59:0]  i_rd_data;
  logic         i_rd_ready;
  logic         i_rd_pop;

  logic         d_valid;
  logic         d_quad;
  logic         d_qsof;
  logic         d_qeol;
  logic         d_top;
  logic         d_first;
  logic [29:0]  d_site;
  logic [119:0] d_orig;

  logic         a_valid;
  logic         a_qsof;
  logic         a_qeol;
  logic [9:0]   a_o_y;
  logic [9:0]   a_o_cb;
  logic [9:0]   a_o_cr;
  logic [9:0]   a_h_y;
  logic [9:0]   a_v_y;
  logic [9:0]   a_v_cb;
  logic [9:0]   a_v_cr;
  logic [9:0]   a_d_y;

  logic [543:0] dma_middle;

  // Pixel reset
  scl_reset_sync u_pix_reset (
      .clk(clk_pix),
      .rst_n(rst_pix_n),
      .test_mode(test_mode),
      .rst_early(rst_early),
      .rst(rst)
  );

  // Registers and crossings
  scl_regs u_regs (
      .clk_ahb(clk_ahb),
      .ahb_hresetn(ahb_hresetn),
      .ahb_hsel(ahb_hsel),
      .ahb_haddr(ahb_haddr),
      .ahb_htrans(ahb_htrans),
      .ahb_hwrite(ahb_hwrite),
      .ahb_hsize(ahb_hsize),
      .ahb_hwdata(ahb_hwdata),
      .ahb_hready(ahb_hready),
      .ahb_hrdata(ahb_hrdata),
      .ahb_hreadyout(ahb_hreadyout),
      .ahb_hresp(ahb_hresp),
      .clk_pix(clk_pix),
      .rst(rst),
      .cfg_width_words(cfg_width_words),
      .cfg_height(cfg_height),
      .cfg_blend(cfg_blend),
      .cfg_valid(cfg_valid),
      .err_clear(err_clear),
      .status_frames(status_frames),
      .status_errors(status_errors),
      .test_mode(test_mode),
      .scan_en(scan_en)
  );

  // Input window and line buffers
  scl_window u_window (
      .clk(clk_pix),
      .rst(rst),
      .rst_early(rst_early),
      .scan_en(scan_en),
      .pix_data(pix_data),
      .pix_valid(pix_valid),
      .pix_sof(pix_sof),
      .pix_eol(pix_eol),
      .pix_ready(pix_ready),
      .advance(advance),
      .cfg_width_words(cfg_width_words),
      .cfg_height(cfg_height),
      .cfg_blend(cfg_blend),
      .cfg_valid(cfg_valid),
      .err_clear(err_clear),
      .status_frames(status_frames),
      .status_errors(status_errors),
      .win_valid(win_valid),
      .win_column(win_column),
      .win_first(win_first),
      .win_quad(win_quad),
      .win_qsof(win_qsof),
      .win_qeol(win_qeol),
      .win_top(win_top),
      .win_dstore(win_dstore),
      .blend_ratio(blend_ratio),
      .i_wr_valid(i_wr_valid),
      .i_wr_data(i_wr_data),
      .i_rd_data(i_rd_data),
      .i_rd_ready(i_rd_ready),
      .i_rd_pop(i_rd_pop)
  );

  // Diagonal pass
  scl_diag #(
      .CURV_TERMS(CURV_TERMS)
  ) u_diag (
      .clk(clk_pix),
      .rst(rst),
      .scan_en(scan_en),
      .advance(advance),
      .blend_ratio(blend_ratio),
      .win_valid(win_valid),
      .win_column(win_column),
      .win_first(win_first),
      .win_quad(win_quad),
      .win_qsof(win_qsof),
      .win_qeol(win_qeol),
      .win_top(win_top),
      .win_dstore(win_dstore),
      .i_wr_valid(i_wr_valid),
      .i_wr_data(i_wr_data),
      .d_valid(d_valid),
      .d_quad(d_quad),
      .d_qsof(d_qsof),
      .d_qeol(d_qeol),
      .d_top(d_top),
      .d_first(d_first),
      .d_site(d_site),
      .d_orig(d_orig)
  );

  // Axial pass
  scl_axial #(
      .CURV_TERMS(CURV_TERMS)
  ) u_axial (
      .clk(clk_pix),
      .rst(rst),
      .scan_en(scan_en),
      .advance(advance),
      .blend_ratio(blend_ratio),
      .d_valid(d_valid),
      .d_quad(d_quad),
      .d_qsof(d_qsof),
      .d_qeol(d_qeol),
      .d_top(d_top),
      .d_first(d_first),
      .d_site(d_site),
      .d_orig(d_orig),
      .i_rd_data(i_rd_data),
      .i_rd_ready(i_rd_ready),
      .i_rd_pop(i_rd_pop),
      .a_valid(a_valid),
      .a_qsof(a_qsof),
      .a_qeol(a_qeol),
      .a_o_y(a_o_y),
      .a_o_cb(a_o_cb),
      .a_o_cr(a_o_cr),
      .a_h_y(a_h_y),
      .a_v_y(a_v_y),
      .a_v_cb(a_v_cb),
      .a_v_cr(a_v_cr),
      .a_d_y(a_d_y)
  );

  // Output quad formatter
  scl_quad u_quad (
      .clk(clk_pix),
      .rst(rst),
      .scan_en(scan_en),
      .a_valid(a_valid),
      .a_qsof(a_qsof),
      .a_qeol(a_qeol),
      .a_o_y(a_o_y),
      .a_o_cb(a_o_cb),
      .a_o_cr(a_o_cr),
      .a_h_y(a_h_y),
      .a_v_y(a_v_y),
      .a_v_cb(a_v_cb),
      .a_v_cr(a_v_cr),
      .a_d_y(a_d_y),
      .quad_ready(quad_ready),
      .quad_top(quad_top),
      .quad_bot(quad_bot),
      .quad_valid(quad_valid),
      .quad_sof(quad_sof),
      .quad_eol(quad_eol),
      .advance(advance)
  );

  // Frame-buffer bus stages
  scl_dma_stage u_dma_west (
      .clk(clk_mem),
      .data_in(dma_in),
      .data_out(dma_middle)
  );

  scl_dma_stage u_dma_east (
      .clk(clk_mem),
      .data_in(dma_middle),
      .data_out(dma_out)
  );

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
