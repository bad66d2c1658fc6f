// Output quad formatter

module scl_quad (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        a_valid,
  input  logic        a_qsof,
  input  logic        a_qeol,
  input  logic [9:0]  a_o_y,
  input  logic [9:0]  a_o_cb,
  input  logic [9:0]  a_o_cr,
  input  logic [9:0]  a_h_y,
  input  logic [9:0]  a_v_y,
  input  logic [9:0]  a_v_cb,
  input  logic [9:0]  a_v_cr,
  input  logic [9:0]  a_d_y,
  input  logic        quad_ready,
  output logic [39:0] quad_top,
  output logic [39:0] quad_bot,
  output logic        quad_valid,
  output logic        quad_sof,
  output logic        quad_eol,
  output logic        advance
);

  logic        incoming;
  logic        outgoing;
  logic        load_main;
  logic        load_skid;
  logic        skid_valid;
  logic [39:0] skid_top;
  logic [39:0] skid_bot;
  logic        skid_sof;
  logic        skid_eol;
  logic [39:0] packed_top;
  logic [39:0] packed_bot;

  logic clock_control;
  logic clock_main;
  logic clock_skid;

  // Pack O and H on top, V and D below
  assign packed_top = {a_o_cr, a_h_y, a_o_cb, a_o_y};
  assign packed_bot = {a_v_cr, a_d_y, a_v_cb, a_v_y};

  // Detect transfers in and out
  assign incoming = advance & a_valid;
  assign outgoing = quad_valid & quad_ready;

  // Refill the main register from the skid register first
  assign load_main = (outgoing & skid_valid) | (incoming & !skid_valid & (!quad_valid | outgoing));
  assign load_skid = incoming & quad_valid & !outgoing;

  // Gate each register group
  scl_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (incoming | outgoing | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_control)
  );

  scl_clock_gate u_gate_main (
    .clk         (clk),
    .enable      (load_main | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_main)
  );

  scl_clock_gate u_gate_skid (
    .clk         (clk),
    .enable      (load_skid | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_skid)
  );

  // Track occupancy. Advance is held low while the skid register is full, so that a quad already on its
  // way always finds room and quad_ready never reaches the pipeline enables.
  always_ff @(posedge clock_control) begin
    if (rst) begin
      quad_valid <= 1'b0;
      skid_valid <= 1'b0;
      advance <= 1'b1;
    end else begin
      quad_valid <= incoming | skid_valid | (quad_valid & !outgoing);
      skid_valid <= skid_valid ? !outgoing : load_skid;
      advance <= skid_valid ? outgoing : !load_skid;
    end
  end

  // Load the main register
  always_ff @(posedge clock_main) begin
    if (rst) begin
      quad_sof <= 1'b0;
      quad_eol <= 1'b0;
    end else begin
      quad_sof <= skid_valid ? skid_sof : a_qsof;
      quad_eol <= skid_valid ? skid_eol : a_qeol;
    end
    quad_top <= skid_valid ? skid_top : packed_top;
    quad_bot <= skid_valid ? skid_bot : packed_bot;
  end

  // Load the skid register
  always_ff @(posedge clock_skid) begin
    skid_top <= packed_top;
    skid_bot <= packed_bot;
    skid_sof <= a_qsof;
    skid_eol <= a_qeol;
  end

  // Check for an overrun
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(incoming && skid_valid));
    end
  end

endmodule
