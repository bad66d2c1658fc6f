// Axial interpolation pass

module scl_axial #(
  parameter int CURV_TERMS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [3:0]   blend_ratio,
  input  logic         d_valid,
  input  logic         d_quad,
  input  logic         d_qsof,
  input  logic         d_qeol,
  input  logic         d_top,
  input  logic         d_first,
  input  logic [29:0]  d_site,
  input  logic [119:0] d_orig,
  input  logic [59:0]  i_rd_data,
  input  logic         i_rd_ready,
  output logic         i_rd_pop,
  output logic         a_valid,
  output logic         a_qsof,
  output logic         a_qeol,
  output logic [9:0]   a_o_y,
  output logic [9:0]   a_o_cb,
  output logic [9:0]   a_o_cr,
  output logic [9:0]   a_h_y,
  output logic [9:0]   a_v_y,
  output logic [9:0]   a_v_cb,
  output logic [9:0]   a_v_cr,
  output logic [9:0]   a_d_y
);

  // Select a sample, row 0 being r - 1 and channel 0 being Y
  function automatic logic [9:0] sample(input logic [119:0] column, input int row, input int channel);
    sample = column[30 * row + 10 * channel +: 10];
  endfunction

  // Add three words in carry-save form
  function automatic logic [19:0] save_sum(input logic [19:0] x, input logic [19:0] y, input logic [19:0] z);
    save_sum = x ^ y ^ z;
  endfunction

  function automatic logic [19:0] save_carry(input logic [19:0] x, input logic [19:0] y, input logic [19:0] z);
    logic [19:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    save_carry = {majority[18:0], 1'b0};
  endfunction

  // Reduce eight words to a sum (index 0) and a carry (index 1)
  function automatic logic [1:0][19:0] reduce_eight(input logic [7:0][19:0] operand);
    logic [19:0] sum_a;
    logic [19:0] carry_a;
    logic [19:0] sum_b;
    logic [19:0] carry_b;
    logic [19:0] sum_c;
    logic [19:0] carry_c;
    logic [19:0] sum_d;
    logic [19:0] carry_d;
    logic [19:0] sum_e;
    logic [19:0] carry_e;
    sum_a = save_sum(operand[0], operand[1], operand[2]);
    carry_a = save_carry(operand[0], operand[1], operand[2]);
    sum_b = save_sum(operand[3], operand[4], operand[5]);
    carry_b = save_carry(operand[3], operand[4], operand[5]);
    sum_c = save_sum(sum_a, carry_a, sum_b);
    carry_c = save_carry(sum_a, carry_a, sum_b);
    sum_d = save_sum(carry_b, operand[6], operand[7]);
    carry_d = save_carry(carry_b, operand[6], operand[7]);
    sum_e = save_sum(sum_c, carry_c, sum_d);
    carry_e = save_carry(sum_c, carry_c, sum_d);
    reduce_eight[0] = save_sum(sum_e, carry_e, carry_d);
    reduce_eight[1] = save_carry(sum_e, carry_e, carry_d);
  endfunction

  // Compute |a - 2b + c| with both signs side by side
  function automatic logic [10:0] curvature(input logic [9:0] outer_a, input logic [9:0] centre, input logic [9:0] outer_b);
    logic [19:0] a;
    logic [19:0] b;
    logic [19:0] c;
    logic [19:0] upward;
    logic [19:0] downward;
    a = {10'd0, outer_a};
    b = {9'd0, centre, 1'b0};
    c = {10'd0, outer_b};
    upward = save_sum(a, c, ~b) + (save_carry(a, c, ~b) | 20'd1);
    downward = save_sum(b | 20'd1, ~a, ~c) + (save_carry(b | 20'd1, ~a, ~c) | 20'd1);
    curvature = upward[11] ? downward[10:0] : upward[10:0];
  endfunction

  // Each long addition is split over two stages, because a ripple of more than about 12 bits and a mux
  // does not fit one clock. The cubic (9(b + c) - (a + d) + 8) >>> 4 keeps its high byte in carry-save
  // form with the carry out of the low byte and bits 7:4.
  function automatic logic [20:0] cubic_start(input logic [9:0] tap_a, input logic [9:0] tap_b, input logic [9:0] tap_c, input logic [9:0] tap_d);
    logic [7:0][19:0] operand;
    logic [1:0][19:0] reduced;
    logic [8:0] low;
    operand[0] = {7'd0, tap_b, 3'd0};
    operand[1] = {7'd0, tap_c, 3'd0};
    operand[2] = {10'd0, tap_b};
    operand[3] = {10'd0, tap_c};
    operand[4] = ~{10'd0, tap_a};
    operand[5] = ~{10'd0, tap_d};
    operand[6] = 20'd10;
    operand[7] = 20'd0;
    reduced = reduce_eight(operand);
    low = {1'b0, reduced[0][7:0]} + {1'b0, reduced[1][7:0]};
    cubic_start = {reduced[0][15:8], reduced[1][15:8], low[8:4]};
  endfunction

  // Finish a cubic and clamp it
  function automatic logic [9:0] cubic_finish(input logic [20:0] started);
    logic [7:0] high;
    logic [11:0] value;
    high = started[20:13] + started[12:5] + {7'd0, started[4]};
    value = {high, started[3:0]};
    if (value[11]) begin
      cubic_finish = 10'd0;
    end else if (value[10]) begin
      cubic_finish = 10'd1023;
    end else begin
      cubic_finish = value[9:0];
    end
  endfunction

  // Sum terms as two 7-bit halves, keeping the carry between them in bit 7
  function automatic logic [14:0] sum_start(input logic [7:0][19:0] operand);
    logic [1:0][19:0] reduced;
    logic [7:0] low;
    logic [6:0] high;
    reduced = reduce_eight(operand);
    low = {1'b0, reduced[0][6:0]} + {1'b0, reduced[1][6:0]};
    high = reduced[0][13:7] + reduced[1][13:7];
    sum_start = {high, low};
  endfunction

  // Test 8 * own < K * other as the sign of K * other - 8 * own - 1, resolving bits 9:0 first
  function automatic logic [20:0] ratio_start(input logic [14:0] own, input logic [14:0] other, input logic [3:0] ratio);
    logic [13:0] own_base;
    logic [13:0] other_base;
    logic [7:0][19:0] operand;
    logic [1:0][19:0] reduced;
    logic [10:0] low;
    own_base = {own[14:8], own[6:0]};
    other_base = {other[14:8], other[6:0]};
    operand[0] = ratio[0] ? {6'd0, other_base} : 20'd0;
    operand[1] = ratio[1] ? {5'd0, other_base, 1'b0} : 20'd0;
    operand[2] = ratio[2] ? {4'd0, other_base, 2'd0} : 20'd0;
    operand[3] = ratio[3] ? {3'd0, other_base, 3'd0} : 20'd0;
    operand[4] = {9'd0, ratio & {4{other[7]}}, 7'd0};
    operand[5] = ~{3'd0, own_base, 3'd0};
    operand[6] = ~{9'd0, own[7], 10'd0};
    operand[7] = 20'd1;
    reduced = reduce_eight(operand);
    low = {1'b0, reduced[0][9:0]} + {1'b0, reduced[1][9:0]};
    ratio_start = {reduced[0][19:10], reduced[1][19:10], low[10]};
  endfunction

  // Take the sign from the high half
  function automatic logic ratio_finish(input logic [20:0] started);
    logic [9:0] high;
    high = started[20:11] + started[10:1] + {9'd0, started[0]};
    ratio_finish = !high[9];
  endfunction

  // Map each term of V across the D row to its slot. Slots 0 to 3 hold D-row terms centred on
  // c + 1 - p, slots 4 + 4 * row + p hold row terms of row r - 1 + row centred on c + 2 - p, and
  // slots 20 + 5 * row + p hold column terms of row r + row in column c + 2 - p.
  function automatic int v_across_slot(input int k);
    case (k)
      0: v_across_slot = 2;
      1: v_across_slot = 1;
      2: v_across_slot = 10;
      3: v_across_slot = 14;
      4: v_across_slot = 3;
      5: v_across_slot = 0;
      6: v_across_slot = 6;
      default: v_across_slot = 18;
    endcase
  endfunction

  // Map the terms of V down the column
  function automatic int v_down_slot(input int k);
    case (k)
      0: v_down_slot = 22;
      1: v_down_slot = 27;
      2: v_down_slot = 23;
      3: v_down_slot = 21;
      4: v_down_slot = 28;
      5: v_down_slot = 26;
      6: v_down_slot = 24;
      default: v_down_slot = 25;
    endcase
  endfunction

  // Map the terms of H along the row
  function automatic int h_across_slot(input int k);
    case (k)
      0: h_across_slot = 10;
      1: h_across_slot = 9;
      2: h_across_slot = 14;
      3: h_across_slot = 13;
      4: h_across_slot = 6;
      5: h_across_slot = 5;
      6: h_across_slot = 11;
      default: h_across_slot = 8;
    endcase
  endfunction

  // Map the terms of H down the columns
  function automatic int h_down_slot(input int k);
    case (k)
      0: h_down_slot = 22;
      1: h_down_slot = 21;
      2: h_down_slot = 27;
      3: h_down_slot = 26;
      4: h_down_slot = 23;
      5: h_down_slot = 20;
      6: h_down_slot = 28;
      default: h_down_slot = 25;
    endcase
  endfunction

  // The curvature sums straddle the stage 1 edge. Terms already in the history are reduced ahead of the
  // edge, and only the newest centres (position 0) are added after it.
  function automatic logic is_new(input int slot);
    if (slot < 4) begin
      is_new = slot == 0;
    end else if (slot < 20) begin
      is_new = ((slot - 4) % 4) == 0;
    end else begin
      is_new = ((slot - 20) % 5) == 0;
    end
  endfunction

  // Average two pixels, rounding up
  function automatic logic [9:0] mean(input logic [9:0] x, input logic [9:0] y);
    logic [10:0] total;
    total = {1'b0, x} + {1'b0, y} + 11'd1;
    mean = total[10:1];
  endfunction

  logic step;
  logic quad_step;
  logic valid_1;
  logic valid_2;
  logic valid_3;
  logic [2:0] word_position;

  logic clock_control;
  logic clock_history;
  logic clock_stage_2;
  logic clock_stage_3;
  logic clock_stage_4;

  assign step = advance & d_valid;
  assign quad_step = step & d_quad;

  // Gate each register group
  scl_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_control)
  );

  scl_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (step | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_history)
  );

  scl_clock_gate u_gate_stage_2 (
    .clk         (clk),
    .enable      ((advance & valid_1) | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_stage_2)
  );

  scl_clock_gate u_gate_stage_3 (
    .clk         (clk),
    .enable      ((advance & valid_2) | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_stage_3)
  );

  scl_clock_gate u_gate_stage_4 (
    .clk         (clk),
    .enable      ((advance & valid_3) | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_stage_4)
  );

  // Advance the valid bits of quad steps
  always_ff @(posedge clock_control) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      a_valid <= 1'b0;
    end else begin
      valid_1 <= d_valid & d_quad;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      a_valid <= valid_3;
    end
  end

  // Intermediate line words

  // Track the site within the head word
  always_ff @(posedge clock_control) begin
    if (rst) begin
      word_position <= 3'd0;
    end else if (step & d_first) begin
      word_position <= 3'd0;
    end else if (quad_step) begin
      word_position <= (word_position == 3'd5) ? 3'd0 : word_position + 3'd1;
    end
  end

  // Release the head word after its last site, row 0 included
  assign i_rd_pop = quad_step & ((word_position == 3'd5) | d_qeol);

  // Check that the word has arrived
  always_ff @(posedge clk) begin
    if (!rst && quad_step) begin
      assert (i_rd_ready);
    end
  end

  // Stage 1: histories and new terms

  logic [119:0] orig_history [5];
  logic [29:0]  site_history [5];
  logic [10:0]  terms [30];
  logic [10:0]  site_new;
  logic [10:0]  row_new [4];
  logic [10:0]  column_new [2];
  logic [9:0]   previous_site;
  logic [3:0][7:0][19:0] old_operand;
  logic [1:0][19:0] partial [4];
  logic [27:0] partial_1 [4];
  logic [9:0]   previous_1;
  logic         qsof_1;
  logic         qeol_1;
  logic         top_1;
  logic [3:0]   ratio_1;

  // Compute the newest D-row, row and column terms
  assign site_new = curvature(site_history[1][9:0], site_history[0][9:0], d_site[9:0]);

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      row_new[row] = curvature(sample(orig_history[1], row, 0), sample(orig_history[0], row, 0), sample(d_orig, row, 0));
    end
    for (int row = 0; row < 2; row++) begin
      column_new[row] = curvature(sample(orig_history[0], row, 0), sample(orig_history[0], row + 1, 0), sample(orig_history[0], row + 2, 0));
    end
  end

  // Select D(r - 1/2, c + 1/2) from the head word
  always_comb begin
    case (word_position)
      3'd0: previous_site = i_rd_data[9:0];
      3'd1: previous_site = i_rd_data[19:10];
      3'd2: previous_site = i_rd_data[29:20];
      3'd3: previous_site = i_rd_data[39:30];
      3'd4: previous_site = i_rd_data[49:40];
      default: previous_site = i_rd_data[59:50];
    endcase
  end

  // Reduce the older terms, one position short of where they will be
  always_comb begin
    old_operand = '0;
    for (int k = 0; k < CURV_TERMS; k++) begin
      if (!is_new(v_across_slot(k))) begin
        old_operand[0][k] = {9'd0, terms[v_across_slot(k) - 1]};
      end
      if (!is_new(v_down_slot(k))) begin
        old_operand[1][k] = {9'd0, terms[v_down_slot(k) - 1]};
      end
      if (!is_new(h_across_slot(k))) begin
        old_operand[2][k] = {9'd0, terms[h_across_slot(k) - 1]};
      end
      if (!is_new(h_down_slot(k))) begin
        old_operand[3][k] = {9'd0, terms[h_down_slot(k) - 1]};
      end
    end
    for (int list = 0; list < 4; list++) begin
      partial[list] = reduce_eight(old_operand[list]);
    end
  end

  // Shift the histories, after which position p holds original column c + 3 - p and D index c + 2 - p
  always_ff @(posedge clock_history) begin
    orig_history[0] <= d_orig;
    site_history[0] <= d_site;
    for (int p = 1; p < 5; p++) begin
      orig_history[p] <= orig_history[p - 1];
      site_history[p] <= site_history[p - 1];
    end
    terms[0] <= site_new;
    for (int p = 1; p < 4; p++) begin
      terms[p] <= terms[p - 1];
    end
    for (int row = 0; row < 4; row++) begin
      terms[4 + 4 * row] <= row_new[row];
      for (int p = 1; p < 4; p++) begin
        terms[4 + 4 * row + p] <= terms[4 + 4 * row + p - 1];
      end
    end
    for (int row = 0; row < 2; row++) begin
      terms[20 + 5 * row] <= column_new[row];
      for (int p = 1; p < 5; p++) begin
        terms[20 + 5 * row + p] <= terms[20 + 5 * row + p - 1];
      end
    end
    for (int list = 0; list < 4; list++) begin
      partial_1[list] <= {partial[list][1][13:0], partial[list][0][13:0]};
    end
    previous_1 <= previous_site;
    qsof_1 <= d_qsof;
    qeol_1 <= d_qeol;
    top_1 <= d_top;
    ratio_1 <= blend_ratio;
  end

  // Stage 2: curvature sums, cubic trees and the mean for H

  logic [7:0][19:0] v_across_operand;
  logic [7:0][19:0] v_down_operand;
  logic [7:0][19:0] h_across_operand;
  logic [7:0][19:0] h_down_operand;
  logic [9:0]   centre_site;
  logic [14:0]  v_across_sum_2;
  logic [14:0]  v_down_sum_2;
  logic [14:0]  h_across_sum_2;
  logic [14:0]  h_down_sum_2;
  logic [20:0]  v_across_cubic_2 [3];
  logic [20:0]  v_down_cubic_2 [3];
  logic [20:0]  h_across_cubic_2;
  logic [9:0]   h_down_mean_2;
  logic [29:0]  orig_2;
  logic [9:0]   centre_2;
  logic         qsof_2;
  logic         qeol_2;
  logic [3:0]   ratio_2;

  // Add the newest terms, which only occur from the fifth term on
  always_comb begin
    v_across_operand = '0;
    v_down_operand = '0;
    h_across_operand = '0;
    h_down_operand = '0;
    v_across_operand[0] = {6'd0, partial_1[0][13:0]};
    v_across_operand[1] = {6'd0, partial_1[0][27:14]};
    v_down_operand[0] = {6'd0, partial_1[1][13:0]};
    v_down_operand[1] = {6'd0, partial_1[1][27:14]};
    h_across_operand[0] = {6'd0, partial_1[2][13:0]};
    h_across_operand[1] = {6'd0, partial_1[2][27:14]};
    h_down_operand[0] = {6'd0, partial_1[3][13:0]};
    h_down_operand[1] = {6'd0, partial_1[3][27:14]};
    for (int k = 4; k < CURV_TERMS; k++) begin
      if (is_new(v_across_slot(k))) begin
        v_across_operand[k - 2] = {9'd0, terms[v_across_slot(k)]};
      end
      if (is_new(v_down_slot(k))) begin
        v_down_operand[k - 2] = {9'd0, terms[v_down_slot(k)]};
      end
      if (is_new(h_across_slot(k))) begin
        h_across_operand[k - 2] = {9'd0, terms[h_across_slot(k)]};
      end
      if (is_new(h_down_slot(k))) begin
        h_down_operand[k - 2] = {9'd0, terms[h_down_slot(k)]};
      end
    end
  end

  assign centre_site = site_history[2][9:0];

  // Filter V across the D row and down column c, and H along row r
  always_ff @(posedge clock_stage_2) begin
    v_across_sum_2 <= sum_start(v_across_operand);
    v_down_sum_2 <= sum_start(v_down_operand);
    h_across_sum_2 <= sum_start(h_across_operand);
    h_down_sum_2 <= sum_start(h_down_operand);
    for (int channel = 0; channel < 3; channel++) begin
      v_across_cubic_2[channel] <= cubic_start(site_history[4][10 * channel +: 10], site_history[3][10 * channel +: 10], site_history[2][10 * channel +: 10], site_history[1][10 * channel +: 10]);
      v_down_cubic_2[channel] <= cubic_start(sample(orig_history[3], 0, channel), sample(orig_history[3], 1, channel), sample(orig_history[3], 2, channel), sample(orig_history[3], 3, channel));
    end
    h_across_cubic_2 <= cubic_start(sample(orig_history[4], 1, 0), sample(orig_history[3], 1, 0), sample(orig_history[2], 1, 0), sample(orig_history[1], 1, 0));
    h_down_mean_2 <= mean(top_1 ? centre_site : previous_1, centre_site);
    orig_2 <= orig_history[3][59:30];
    centre_2 <= centre_site;
    qsof_2 <= qsof_1;
    qeol_2 <= qeol_1;
    ratio_2 <= ratio_1;
  end

  // Stage 3: ratio tests and cubic results

  logic [20:0] v_across_test_3;
  logic [20:0] v_down_test_3;
  logic [20:0] h_across_test_3;
  logic [20:0] h_down_test_3;
  logic [9:0]  v_across_pixel_3 [3];
  logic [9:0]  v_down_pixel_3 [3];
  logic [9:0]  h_across_pixel_3;
  logic [9:0]  h_down_pixel_3;
  logic [29:0] orig_3;
  logic [9:0]  centre_3;
  logic        qsof_3;
  logic        qeol_3;

  always_ff @(posedge clock_stage_3) begin
    v_across_test_3 <= ratio_start(v_across_sum_2, v_down_sum_2, ratio_2);
    v_down_test_3 <= ratio_start(v_down_sum_2, v_across_sum_2, ratio_2);
    h_across_test_3 <= ratio_start(h_across_sum_2, h_down_sum_2, ratio_2);
    h_down_test_3 <= ratio_start(h_down_sum_2, h_across_sum_2, ratio_2);
    for (int channel = 0; channel < 3; channel++) begin
      v_across_pixel_3[channel] <= cubic_finish(v_across_cubic_2[channel]);
      v_down_pixel_3[channel] <= cubic_finish(v_down_cubic_2[channel]);
    end
    h_across_pixel_3 <= cubic_finish(h_across_cubic_2);
    h_down_pixel_3 <= h_down_mean_2;
    orig_3 <= orig_2;
    centre_3 <= centre_2;
    qsof_3 <= qsof_2;
    qeol_3 <= qeol_2;
  end

  // Stage 4: select or blend

  logic        pick_v_across;
  logic        pick_v_down;
  logic        pick_h_across;
  logic        pick_h_down;
  logic [9:0]  v_pixel [3];
  logic [9:0]  h_pixel;

  assign pick_v_across = ratio_finish(v_across_test_3);
  assign pick_v_down = ratio_finish(v_down_test_3);
  assign pick_h_across = ratio_finish(h_across_test_3);
  assign pick_h_down = ratio_finish(h_down_test_3);

  // Pick one direction or blend both
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      if (pick_v_across) begin
        v_pixel[channel] = v_across_pixel_3[channel];
      end else if (pick_v_down) begin
        v_pixel[channel] = v_down_pixel_3[channel];
      end else begin
        v_pixel[channel] = mean(v_across_pixel_3[channel], v_down_pixel_3[channel]);
      end
    end
    if (pick_h_across) begin
      h_pixel = h_across_pixel_3;
    end else if (pick_h_down) begin
      h_pixel = h_down_pixel_3;
    end else begin
      h_pixel = mean(h_across_pixel_3, h_down_pixel_3);
    end
  end

  always_ff @(posedge clock_stage_4) begin
    a_v_y <= v_pixel[0];
    a_v_cb <= v_pixel[1];
    a_v_cr <= v_pixel[2];
    a_h_y <= h_pixel;
    a_o_y <= orig_3[9:0];
    a_o_cb <= orig_3[19:10];
    a_o_cr <= orig_3[29:20];
    a_d_y <= centre_3;
    a_qsof <= qsof_3;
    a_qeol <= qeol_3;
  end

endmodule
