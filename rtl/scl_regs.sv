// AHB-Lite registers and crossings

module scl_regs (
    input  logic        clk_ahb,
    input  logic        ahb_hresetn,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    input  logic        clk_pix,
    input  logic        rst,
    output logic [9:0]  cfg_width_words,
    output logic [11:0] cfg_height,
    output logic [3:0]  cfg_blend,
    output logic        cfg_valid,
    output logic        err_clear,
    input  logic [15:0] status_frames,
    input  logic [3:0]  status_errors,

    input  logic        test_mode,
    input  logic        scan_en
);

  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_CTRL = 10'h001;
  localparam logic [9:0] WORD_WIDTH = 10'h002;
  localparam logic [9:0] WORD_HEIGHT = 10'h003;
  localparam logic [9:0] WORD_BLEND = 10'h004;
  localparam logic [9:0] WORD_STATUS = 10'h005;

  localparam logic [31:0] ID_VALUE = 32'h5C1A_0001;
  localparam logic [9:0] WIDTH_RESET = 10'd640;
  localparam logic [11:0] HEIGHT_RESET = 12'd2160;
  localparam logic [3:0] BLEND_RESET = 4'd7;

  // Wait this long after a reset before the configuration word may change. A request that
  // the reset cuts can still be captured on the pixel side, and its acknowledge must have
  // fallen and been seen here first.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  logic        ahb_rst;
  logic        taken;
  logic [9:0]  word;
  logic [1:0]  lanes;

  logic        write_ctrl_q;
  logic        write_width_q;
  logic        write_height_q;
  logic        write_blend_q;
  logic [1:0]  write_lanes_q;

  logic        clear_write;
  logic        register_write;
  logic        config_write;
  logic [9:0]  width_q;
  logic [11:0] height_q;
  logic [3:0]  blend_q;
  logic [9:0]  width_next;
  logic [11:0] height_next;
  logic [3:0]  blend_next;
  logic        clk_registers;

  logic        read_taken;
  logic [31:0] read_data;
  logic        pending;
  logic        clk_read;
  logic        ready_q;

  logic        cfg_req_q;
  logic        cfg_dirty_q;
  logic        clear_request_q;
  logic [1:0]  settle_q;
  logic        cfg_ack;
  logic        cfg_ack_sync;
  logic        pix_configured_sync;
  logic        cfg_start;
  logic [9:0]  width_used;
  logic [11:0] height_used;
  logic [3:0]  blend_used;
  logic [26:0] cfg_word_q;
  logic        clk_config_word;

  logic        status_req;
  logic        status_req_sync;
  logic        status_ack_q;
  logic        status_capture;
  logic [19:0] status_word;
  logic [19:0] status_q;
  logic        clk_status;

  // Scan shift keeps the registers out of reset
  assign ahb_rst = ~ahb_hresetn & ~test_mode;

  // Decode the address phase
  assign taken = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word = ahb_haddr[11:2];
  assign read_taken = taken & ~ahb_hwrite;

  // Select the byte lanes of bits 15:0, which hold every field
  always_comb begin
    case (ahb_hsize)
      3'd0: lanes = {ahb_haddr[1:0] == 2'd1, ahb_haddr[1:0] == 2'd0};
      3'd1: lanes = {~ahb_haddr[1], ~ahb_haddr[1]};
      default: lanes = 2'b11;
    endcase
  end

  // Hold a write for its data phase
  always_ff @(posedge clk_ahb) begin
    if (ahb_rst) begin
      write_ctrl_q <= 1'b0;
      write_width_q <= 1'b0;
      write_height_q <= 1'b0;
      write_blend_q <= 1'b0;
    end else begin
      write_ctrl_q <= taken & ahb_hwrite & (word == WORD_CTRL);
      write_width_q <= taken & ahb_hwrite & (word == WORD_WIDTH);
      write_height_q <= taken & ahb_hwrite & (word == WORD_HEIGHT);
      write_blend_q <= taken & ahb_hwrite & (word == WORD_BLEND);
    end
  end

  always_ff @(posedge clk_ahb) begin
    write_lanes_q <= lanes;
  end

  // Merge the data phase into each register
  always_comb begin
    width_next = width_q;
    height_next = height_q;
    blend_next = blend_q;
    if (write_width_q && write_lanes_q[0]) begin
      width_next[7:0] = ahb_hwdata[7:0];
    end
    if (write_width_q && write_lanes_q[1]) begin
      width_next[9:8] = ahb_hwdata[9:8];
    end
    if (write_height_q && write_lanes_q[0]) begin
      height_next[7:0] = ahb_hwdata[7:0];
    end
    if (write_height_q && write_lanes_q[1]) begin
      height_next[11:8] = ahb_hwdata[11:8];
    end
    if (write_blend_q && write_lanes_q[0]) begin
      blend_next = ahb_hwdata[3:0];
    end
  end

  assign clear_write = write_ctrl_q & write_lanes_q[0] & ahb_hwdata[0];
  assign register_write = write_width_q | write_height_q | write_blend_q;
  assign config_write = register_write | clear_write;

  // Store WIDTH, HEIGHT and BLEND as written
  scl_clock_gate u_registers_gate (
      .clk(clk_ahb),
      .enable(register_write | ahb_rst),
      .test_enable(scan_en),
      .gated_clk(clk_registers)
  );

  always_ff @(posedge clk_registers) begin
    if (ahb_rst) begin
      width_q <= WIDTH_RESET;
      height_q <= HEIGHT_RESET;
      blend_q <= BLEND_RESET;
    end else begin
      width_q <= width_next;
      height_q <= height_next;
      blend_q <= blend_next;
    end
  end

  // Read the next values, so a read right after a write returns the written data
  // CONFIG_PENDING also covers a pixel side that has lost its copy in a reset.
  assign pending = cfg_dirty_q | cfg_req_q | config_write | ~pix_configured_sync;

  always_comb begin
    case (word)
      WORD_ID: read_data = ID_VALUE;
      WORD_WIDTH: read_data = {22'd0, width_next};
      WORD_HEIGHT: read_data = {20'd0, height_next};
      WORD_BLEND: read_data = {28'd0, blend_next};
      WORD_STATUS: read_data = {status_q[19:4], 11'd0, pending, status_q[3:0]};
      default: read_data = 32'd0;
    endcase
  end

  // Load the read data at the end of the address phase
  scl_clock_gate u_read_gate (
      .clk(clk_ahb),
      .enable(read_taken | ahb_rst),
      .test_enable(scan_en),
      .gated_clk(clk_read)
  );

  always_ff @(posedge clk_read) begin
    if (ahb_rst) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= read_data;
    end
  end

  // Every transfer completes at once with OKAY
  always_ff @(posedge clk_ahb) begin
    ready_q <= 1'b1;
  end

  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = 1'b0;

  // Clamp the values that the pixel side uses
  always_comb begin
    width_used = width_q;
    height_used = height_q;
    blend_used = blend_q;
    if (width_q < 10'd8) begin
      width_used = 10'd8;
    end
    if (width_q > 10'd640) begin
      width_used = 10'd640;
    end
    if (height_q < 12'd4) begin
      height_used = 12'd4;
    end
    if (blend_q > 4'd8) begin
      blend_used = 4'd8;
    end
  end

  // Send the configuration
  // A transfer starts after a write, after this reset, or when the pixel side has lost its
  // copy, and the word is loaded only then.
  scl_sync u_config_ack_sync (
      .clk(clk_ahb),
      .d(cfg_ack),
      .q(cfg_ack_sync)
  );

  scl_sync u_config_valid_sync (
      .clk(clk_ahb),
      .d(cfg_valid),
      .q(pix_configured_sync)
  );

  assign cfg_start = ~ahb_rst & ~cfg_req_q & ~cfg_ack_sync & (settle_q == 2'd0) & (cfg_dirty_q | ~pix_configured_sync);

  always_ff @(posedge clk_ahb) begin
    if (ahb_rst) begin
      cfg_req_q <= 1'b0;
      cfg_dirty_q <= 1'b1;
      clear_request_q <= 1'b0;
      settle_q <= SETTLE_CYCLES;
    end else begin
      if (cfg_start) begin
        cfg_req_q <= 1'b1;
      end else if (cfg_ack_sync) begin
        cfg_req_q <= 1'b0;
      end
      if (config_write) begin
        cfg_dirty_q <= 1'b1;
      end else if (cfg_start) begin
        cfg_dirty_q <= 1'b0;
      end
      if (clear_write) begin
        clear_request_q <= 1'b1;
      end else if (cfg_start) begin
        clear_request_q <= 1'b0;
      end
      if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end
    end
  end

  // Load the word only at the start of a transfer
  scl_clock_gate u_config_word_gate (
      .clk(clk_ahb),
      .enable(cfg_start),
      .test_enable(scan_en),
      .gated_clk(clk_config_word)
  );

  always_ff @(posedge clk_config_word) begin
    cfg_word_q <= {clear_request_q, blend_used, height_used, width_used};
  end

  // Receive the configuration on the pixel side
  scl_config_rx u_config_rx (
      .clk(clk_pix),
      .rst(rst),
      .scan_en(scan_en),
      .cfg_req(cfg_req_q),
      .cfg_word(cfg_word_q),
      .cfg_ack(cfg_ack),
      .cfg_valid(cfg_valid),
      .cfg_width_words(cfg_width_words),
      .cfg_height(cfg_height),
      .cfg_blend(cfg_blend),
      .err_clear(err_clear)
  );

  // Send the status from the pixel side
  scl_status_tx u_status_tx (
      .clk(clk_pix),
      .rst(rst),
      .scan_en(scan_en),
      .status_frames(status_frames),
      .status_errors(status_errors),
      .status_ack(status_ack_q),
      .status_req(status_req),
      .status_word(status_word)
  );

  // Receive the status
  scl_sync u_status_req_sync (
      .clk(clk_ahb),
      .d(status_req),
      .q(status_req_sync)
  );

  // Take each request once
  // The acknowledge comes out of reset high, so a request that was already up when the
  // reset began is let go without a capture.
  assign status_capture = ~ahb_rst & status_req_sync & ~status_ack_q;

  always_ff @(posedge clk_ahb) begin
    if (ahb_rst) begin
      status_ack_q <= 1'b1;
    end else begin
      status_ack_q <= status_req_sync;
    end
  end

  // Capture the word
  scl_clock_gate u_status_gate (
      .clk(clk_ahb),
      .enable(status_capture | ahb_rst),
      .test_enable(scan_en),
      .gated_clk(clk_status)
  );

  always_ff @(posedge clk_status) begin
    if (ahb_rst) begin
      status_q <= 20'd0;
    end else begin
      status_q <= status_word;
    end
  end

endmodule
