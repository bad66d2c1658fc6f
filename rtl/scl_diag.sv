// Diagonal interpolation pass

module scl_diag #(
  parameter int CURV_TERMS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  input  logic [3:0]   blend_ratio,
  input  logic         win_valid,
  input  logic [119:0] win_column,
  input  logic         win_first,
  input  logic         win_quad,
  input  logic         win_qsof,
  input  logic         win_qeol,
  input  logic         win_top,
  input  logic         win_dstore,
  output logic         i_wr_valid,
  output logic [59:0]  i_wr_data,
  output logic         d_valid,
  output logic         d_quad,
  output logic         d_qsof,
  output logic         d_qeol,
  output logic         d_top,
  output logic         d_first,
  output logic [29:0]  d_site,
  output logic [119:0] d_orig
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

  // Map each 45 degree term to its slot, 4 * row + p for row r + row and centre column s - 1 - p
  function automatic int rising_slot(input int k);
    case (k)
      0: rising_slot = 2;
      1: rising_slot = 1;
      2: rising_slot = 6;
      3: rising_slot = 5;
      4: rising_slot = 7;
      5: rising_slot = 0;
      6: rising_slot = 3;
      default: rising_slot = 4;
    endcase
  endfunction

  // Map each 135 degree term to its slot
  function automatic int falling_slot(input int k);
    case (k)
      0: falling_slot = 2;
      1: falling_slot = 1;
      2: falling_slot = 6;
      3: falling_slot = 5;
      4: falling_slot = 3;
      5: falling_slot = 4;
      6: falling_slot = 0;
      default: falling_slot = 7;
    endcase
  endfunction

  // The curvature sums straddle the stage 1 edge. Terms already in the history are reduced ahead of the
  // edge, and only the newest centre (position 0) is added after it.
  function automatic logic is_new(input int slot);
    is_new = (slot % 4) == 0;
  endfunction

  logic step;
  logic valid_1;
  logic valid_2;
  logic valid_3;

  logic clock_control;
  logic clock_history;
  logic clock_stage_2;
  logic clock_stage_3;
  logic clock_stage_4;
  logic clock_word;
  logic clock_word_control;

  assign step = advance & win_valid;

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

  // Advance the valid bits
  always_ff @(posedge clock_control) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      valid_1 <= win_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      d_valid <= valid_3;
    end
  end

  // Stage 1: column and term histories

  logic [119:0] column_history [5];
  logic [10:0]  rising_terms [8];
  logic [10:0]  falling_terms [8];
  logic [10:0]  rising_new [2];
  logic [10:0]  falling_new [2];
  logic [10:0]  edge_new [2];
  logic [10:0]  rising_next [2];
  logic [10:0]  falling_next [2];
  logic [7:0][19:0] rising_old;
  logic [7:0][19:0] falling_old;
  logic [1:0][19:0] rising_partial;
  logic [1:0][19:0] falling_partial;
  logic [27:0]  rising_partial_1;
  logic [27:0]  falling_partial_1;
  logic         first_1;
  logic         quad_1;
  logic         qsof_1;
  logic         qeol_1;
  logic         top_1;
  logic         store_1;
  logic [3:0]   ratio_1;

  // Compute the terms centred on column s - 1
  assign rising_new[0] = curvature(sample(column_history[1], 2, 0), sample(column_history[0], 1, 0), sample(win_column, 0, 0));
  assign rising_new[1] = curvature(sample(column_history[1], 3, 0), sample(column_history[0], 2, 0), sample(win_column, 1, 0));
  assign falling_new[0] = curvature(sample(column_history[1], 0, 0), sample(column_history[0], 1, 0), sample(win_column, 2, 0));
  assign falling_new[1] = curvature(sample(column_history[1], 1, 0), sample(column_history[0], 2, 0), sample(win_column, 3, 0));

  // Compute them for a row start, where columns left of 0 repeat column 0
  assign edge_new[0] = curvature(sample(win_column, 0, 0), sample(win_column, 1, 0), sample(win_column, 2, 0));
  assign edge_new[1] = curvature(sample(win_column, 1, 0), sample(win_column, 2, 0), sample(win_column, 3, 0));

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      rising_next[row] = win_first ? edge_new[row] : rising_new[row];
      falling_next[row] = win_first ? edge_new[row] : falling_new[row];
    end
  end

  // Reduce the older terms, one position short of where they will be
  always_comb begin
    rising_old = '0;
    falling_old = '0;
    for (int k = 0; k < CURV_TERMS; k++) begin
      if (!is_new(rising_slot(k))) begin
        rising_old[k] = {9'd0, rising_terms[rising_slot(k) - 1]};
      end
      if (!is_new(falling_slot(k))) begin
        falling_old[k] = {9'd0, falling_terms[falling_slot(k) - 1]};
      end
    end
  end

  assign rising_partial = reduce_eight(rising_old);
  assign falling_partial = reduce_eight(falling_old);

  // Shift the histories, after which position p holds column s - p, or fill them at a row start
  always_ff @(posedge clock_history) begin
    column_history[0] <= win_column;
    for (int p = 1; p < 5; p++) begin
      column_history[p] <= win_first ? win_column : column_history[p - 1];
    end
    for (int row = 0; row < 2; row++) begin
      rising_terms[4 * row] <= rising_next[row];
      falling_terms[4 * row] <= falling_next[row];
      for (int p = 1; p < 4; p++) begin
        rising_terms[4 * row + p] <= win_first ? edge_new[row] : rising_terms[4 * row + p - 1];
        falling_terms[4 * row + p] <= win_first ? edge_new[row] : falling_terms[4 * row + p - 1];
      end
    end
    // Clear the partial sums at a row start, where the older terms are not in place yet. That step sees
    // column 0 alone, so both cubics agree whatever the sums decide.
    rising_partial_1 <= win_first ? 28'd0 : {rising_partial[1][13:0], rising_partial[0][13:0]};
    falling_partial_1 <= win_first ? 28'd0 : {falling_partial[1][13:0], falling_partial[0][13:0]};
    first_1 <= win_first;
    quad_1 <= win_quad;
    qsof_1 <= win_qsof;
    qeol_1 <= win_qeol;
    top_1 <= win_top;
    store_1 <= win_dstore;
    ratio_1 <= blend_ratio;
  end

  // Stage 2: curvature sums and cubic trees

  logic [7:0][19:0] rising_operand;
  logic [7:0][19:0] falling_operand;
  logic [14:0]  rising_sum_2;
  logic [14:0]  falling_sum_2;
  logic [20:0]  rising_cubic_2 [3];
  logic [20:0]  falling_cubic_2 [3];
  logic [119:0] orig_2;
  logic         first_2;
  logic         quad_2;
  logic         qsof_2;
  logic         qeol_2;
  logic         top_2;
  logic         store_2;
  logic [3:0]   ratio_2;

  // Add the newest terms, which only occur from the fifth term on
  always_comb begin
    rising_operand = '0;
    falling_operand = '0;
    rising_operand[0] = {6'd0, rising_partial_1[13:0]};
    rising_operand[1] = {6'd0, rising_partial_1[27:14]};
    falling_operand[0] = {6'd0, falling_partial_1[13:0]};
    falling_operand[1] = {6'd0, falling_partial_1[27:14]};
    for (int k = 4; k < CURV_TERMS; k++) begin
      if (is_new(rising_slot(k))) begin
        rising_operand[k - 2] = {9'd0, rising_terms[rising_slot(k)]};
      end
      if (is_new(falling_slot(k))) begin
        falling_operand[k - 2] = {9'd0, falling_terms[falling_slot(k)]};
      end
    end
  end

  // Filter Y, Cb and Cr along both diagonals
  always_ff @(posedge clock_stage_2) begin
    rising_sum_2 <= sum_start(rising_operand);
    falling_sum_2 <= sum_start(falling_operand);
    for (int channel = 0; channel < 3; channel++) begin
      rising_cubic_2[channel] <= cubic_start(sample(column_history[4], 3, channel), sample(column_history[3], 2, channel), sample(column_history[2], 1, channel), sample(column_history[1], 0, channel));
      falling_cubic_2[channel] <= cubic_start(sample(column_history[4], 0, channel), sample(column_history[3], 1, channel), sample(column_history[2], 2, channel), sample(column_history[1], 3, channel));
    end
    orig_2 <= column_history[2];
    first_2 <= first_1;
    quad_2 <= quad_1;
    qsof_2 <= qsof_1;
    qeol_2 <= qeol_1;
    top_2 <= top_1;
    store_2 <= store_1;
    ratio_2 <= ratio_1;
  end

  // Stage 3: ratio tests and cubic results

  logic [20:0]  rising_test_3;
  logic [20:0]  falling_test_3;
  logic [9:0]   rising_pixel_3 [3];
  logic [9:0]   falling_pixel_3 [3];
  logic [119:0] orig_3;
  logic         first_3;
  logic         quad_3;
  logic         qsof_3;
  logic         qeol_3;
  logic         top_3;
  logic         store_3;

  always_ff @(posedge clock_stage_3) begin
    rising_test_3 <= ratio_start(rising_sum_2, falling_sum_2, ratio_2);
    falling_test_3 <= ratio_start(falling_sum_2, rising_sum_2, ratio_2);
    for (int channel = 0; channel < 3; channel++) begin
      rising_pixel_3[channel] <= cubic_finish(rising_cubic_2[channel]);
      falling_pixel_3[channel] <= cubic_finish(falling_cubic_2[channel]);
    end
    orig_3 <= orig_2;
    first_3 <= first_2;
    quad_3 <= quad_2;
    qsof_3 <= qsof_2;
    qeol_3 <= qeol_2;
    top_3 <= top_2;
    store_3 <= store_2;
  end

  // Stage 4: select or blend

  logic        pick_rising;
  logic        pick_falling;
  logic [10:0] mean [3];
  logic [29:0] site;
  logic        d_store;

  assign pick_rising = ratio_finish(rising_test_3);
  assign pick_falling = ratio_finish(falling_test_3);

  // Pick one direction or blend both
  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      mean[channel] = {1'b0, rising_pixel_3[channel]} + {1'b0, falling_pixel_3[channel]} + 11'd1;
      if (pick_rising) begin
        site[10 * channel +: 10] = rising_pixel_3[channel];
      end else if (pick_falling) begin
        site[10 * channel +: 10] = falling_pixel_3[channel];
      end else begin
        site[10 * channel +: 10] = mean[channel][10:1];
      end
    end
  end

  always_ff @(posedge clock_stage_4) begin
    d_site <= site;
    d_orig <= orig_3;
    d_first <= first_3;
    d_quad <= quad_3;
    d_qsof <= qsof_3;
    d_qeol <= qeol_3;
    d_top <= top_3;
    d_store <= store_3;
  end

  // Intermediate line word

  logic       store;
  logic [2:0] word_count;

  assign store = advance & d_valid & d_store;

  scl_clock_gate u_gate_word (
    .clk         (clk),
    .enable      (store | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_word)
  );

  scl_clock_gate u_gate_word_control (
    .clk         (clk),
    .enable      (advance | i_wr_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (clock_word_control)
  );

  // Shift stored lumas in from the top
  always_ff @(posedge clock_word) begin
    i_wr_data <= {d_site[9:0], i_wr_data[59:10]};
  end

  // Count the sites and flag each sixth
  always_ff @(posedge clock_word_control) begin
    if (rst) begin
      word_count <= 3'd0;
      i_wr_valid <= 1'b0;
    end else begin
      i_wr_valid <= store & (word_count == 3'd5);
      if (advance & d_valid & d_first) begin
        word_count <= 3'd0;
      end else if (store) begin
        word_count <= (word_count == 3'd5) ? 3'd0 : word_count + 3'd1;
      end
    end
  end

endmodule
