// Input window and line-buffer control

module scl_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  input  logic         advance,

  input  logic [9:0]   cfg_width_words,
  input  logic [11:0]  cfg_height,
  input  logic [3:0]   cfg_blend,
  input  logic         cfg_valid,
  input  logic         err_clear,
  output logic [15:0]  status_frames,
  output logic [3:0]   status_errors,

  input  logic [19:0]  pix_data,
  input  logic         pix_valid,
  input  logic         pix_sof,
  input  logic         pix_eol,
  output logic         pix_ready,

  output logic         win_valid,
  output logic [119:0] win_column,
  output logic         win_first,
  output logic         win_quad,
  output logic         win_qsof,
  output logic         win_qeol,
  output logic         win_top,
  output logic         win_dstore,
  output logic [3:0]   blend_ratio,

  input  logic         i_wr_valid,
  input  logic [59:0]  i_wr_data,
  output logic [59:0]  i_rd_data,
  output logic         i_rd_ready,
  input  logic         i_rd_pop
);

  // Run the six-phase slot

  logic [5:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 6'b000001;
    end else begin
      phase <= {phase[4:0], phase[5]};
    end
  end

  // Buffer input pixels

  logic        pixel_accept;
  logic        skid_pop;
  logic        skid_main_valid;
  logic        skid_spare_valid;
  logic        skid_main_next;
  logic        skid_spare_next;
  logic        skid_main_load;
  logic        skid_spare_load;
  logic [21:0] skid_main;
  logic [21:0] skid_spare;
  logic        head_sof;
  logic        head_eol;
  logic        skid_main_clock;
  logic        skid_spare_clock;

  assign pixel_accept = pix_valid & pix_ready;

  // Refill the head from the spare entry first, else from the port
  assign skid_main_load = (skid_pop & (skid_spare_valid | pixel_accept)) | (!skid_main_valid & pixel_accept);
  assign skid_spare_load = pixel_accept & skid_main_valid & (skid_spare_valid | !skid_pop);
  assign skid_main_next = skid_pop ? (skid_spare_valid | pixel_accept) : (skid_main_valid | pixel_accept);
  assign skid_spare_next = skid_pop ? (skid_spare_valid & pixel_accept) : (skid_spare_valid | (pixel_accept & skid_main_valid));

  scl_clock_gate u_skid_main_gate (
    .clk         (clk),
    .enable      (rst | skid_main_load),
    .test_enable (scan_en),
    .gated_clk   (skid_main_clock)
  );

  scl_clock_gate u_skid_spare_gate (
    .clk         (clk),
    .enable      (rst | skid_spare_load),
    .test_enable (scan_en),
    .gated_clk   (skid_spare_clock)
  );

  always_ff @(posedge skid_main_clock) begin
    skid_main <= skid_spare_valid ? skid_spare : {pix_eol, pix_sof, pix_data};
  end

  always_ff @(posedge skid_spare_clock) begin
    skid_spare <= {pix_eol, pix_sof, pix_data};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_main_valid <= 1'b0;
      skid_spare_valid <= 1'b0;
    end else begin
      skid_main_valid <= skid_main_next;
      skid_spare_valid <= skid_spare_next;
    end
  end

  // Clear pix_ready one edge ahead of the reset
  // The synchroniser output leads the reset register, so no pixel is taken at an edge that clears the skid buffer.
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= cfg_valid & !skid_spare_next;
    end
  end

  assign head_sof = skid_main[20];
  assign head_eol = skid_main[21];

  // Latch the configuration at frame start

  logic        frame_start;
  logic [9:0]  frame_words;
  logic [9:0]  frame_words_last;
  logic [9:0]  frame_words_less_two;
  logic [11:0] frame_height;
  logic [11:0] frame_height_less_two;
  logic [3:0]  frame_blend;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_words <= 10'd640;
      frame_height <= 12'd2160;
      frame_blend <= 4'd7;
    end else if (frame_start) begin
      frame_words <= cfg_width_words;
      frame_height <= cfg_height;
      frame_blend <= cfg_blend;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_words_last <= 10'd639;
      frame_words_less_two <= 10'd638;
      frame_height_less_two <= 12'd2158;
    end else begin
      frame_words_last <= frame_words - 10'd1;
      frame_words_less_two <= frame_words - 10'd2;
      frame_height_less_two <= frame_height - 12'd2;
    end
  end

  // Decide the window step

  logic        state_wait;
  logic        state_pixels;
  logic        state_tail;
  logic        state_made_wait;
  logic        state_made;
  logic        padding;
  logic        dropping;
  logic [5:0]  column_index;
  logic [9:0]  column_word;
  logic        word_first;
  logic        word_second;
  logic        word_final;
  logic [6:0]  tail_index;
  logic        made_due;
  logic        lines_ready;
  logic        start_ready;
  logic        take_ready;
  logic        pad_ready;
  logic        made_ready;
  logic        column_step;
  logic        tail_step;
  logic        step;
  logic        pixel_take;
  logic        drop;
  logic        column_final;
  logic        row_begin;
  logic        row_end;
  logic        tail_final;
  logic        line_pop;
  logic [3:0]  stream_ready;

  logic [11:0] row_number;
  logic        row_first;
  logic        row_second;
  logic        row_top;
  logic        row_output;
  logic        row_final_input;
  logic        row_made_first;
  logic        row_made_second;
  logic [2:0]  row_set;
  logic [3:0][2:0] row_source;
  logic        row_input;

  assign lines_ready = stream_ready[0] & stream_ready[1] & stream_ready[2];
  assign start_ready = state_wait & skid_main_valid & head_sof & !dropping & lines_ready;
  assign take_ready = state_pixels & !padding & !dropping & skid_main_valid & lines_ready;
  assign pad_ready = state_pixels & padding & lines_ready;
  assign made_ready = (state_made | (state_made_wait & made_due)) & lines_ready;

  assign column_step = advance & (start_ready | take_ready | pad_ready | made_ready);
  assign tail_step = advance & state_tail;
  assign step = column_step | tail_step;
  assign frame_start = advance & start_ready;
  assign pixel_take = advance & (start_ready | take_ready);
  assign drop = skid_main_valid & (dropping | (state_wait & !head_sof));
  assign skid_pop = pixel_take | drop;

  assign column_final = word_final & column_index[5];
  assign row_begin = column_step & word_first & column_index[0];
  assign row_end = column_step & column_final;
  assign tail_final = tail_step & tail_index[6];
  assign line_pop = column_step & column_index[5];

  // Sequence the frame
  always_ff @(posedge clk) begin
    if (rst) begin
      state_wait <= 1'b1;
      state_pixels <= 1'b0;
      state_tail <= 1'b0;
      state_made_wait <= 1'b0;
      state_made <= 1'b0;
    end else begin
      state_wait <= (state_wait & !frame_start) | (tail_final & row_made_second);
      state_pixels <= frame_start | (state_pixels & !row_end) | (tail_final & row_input & !row_final_input);
      state_tail <= row_end | (state_tail & !tail_final);
      state_made_wait <= (tail_final & (row_final_input | row_made_first)) | (state_made_wait & !column_step);
      state_made <= (state_made_wait & column_step) | (state_made & !row_end);
    end
  end

  // Pad short lines, drop the rest of long ones
  always_ff @(posedge clk) begin
    if (rst) begin
      padding <= 1'b0;
      dropping <= 1'b0;
    end else begin
      padding <= (padding & !row_end) | (pixel_take & head_eol & !column_final);
      dropping <= (dropping & !(drop & head_eol)) | (pixel_take & column_final & !head_eol);
    end
  end

  // Count columns in words of six
  logic word_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_index <= 6'b000001;
    end else if (column_step) begin
      column_index <= {column_index[4:0], column_index[5]};
    end
  end

  scl_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (rst | line_pop),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (rst) begin
      column_word <= 10'd0;
      word_first <= 1'b1;
      word_second <= 1'b0;
      word_final <= 1'b0;
    end else begin
      column_word <= column_final ? 10'd0 : column_word + 10'd1;
      word_first <= column_final;
      word_second <= word_first;
      word_final <= column_word == frame_words_less_two;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_index <= 7'd0;
    end else if (row_end) begin
      tail_index <= 7'b0000001;
    end else if (tail_step) begin
      tail_index <= {tail_index[5:0], 1'b0};
    end
  end

  // Advance the row and its SRAM sets
  logic [2:0] next_set;
  logic [2:0] next_set_plus1;
  logic [2:0] next_set_plus2;

  assign next_set = row_made_second ? 3'b001 : {row_set[1:0], row_set[2]};
  assign next_set_plus1 = {next_set[1:0], next_set[2]};
  assign next_set_plus2 = {next_set[0], next_set[2:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      row_number <= 12'd0;
      row_first <= 1'b1;
      row_second <= 1'b0;
      row_top <= 1'b0;
      row_output <= 1'b0;
      row_final_input <= 1'b0;
      row_made_first <= 1'b0;
      row_made_second <= 1'b0;
      row_input <= 1'b1;
      row_set <= 3'b001;
      row_source <= {3'b000, 3'b100, 3'b010, 3'b001};
    end else if (tail_final) begin
      row_number <= row_made_second ? 12'd0 : row_number + 12'd1;
      row_first <= row_made_second;
      row_second <= row_first;
      row_top <= row_second;
      row_output <= (row_output | row_second) & !row_made_second;
      row_final_input <= row_input & (row_number == frame_height_less_two);
      row_made_first <= row_final_input;
      row_made_second <= row_made_first;
      row_input <= !row_final_input & !row_made_first;
      row_set <= next_set;
      // Take row -1 from row 0 and the made rows from row H-1, never from an earlier frame's SRAM data
      row_source[0] <= row_second ? next_set_plus1 : next_set;
      row_source[1] <= next_set_plus1;
      row_source[2] <= row_made_first ? next_set_plus1 : next_set_plus2;
      row_source[3] <= row_final_input ? next_set_plus2 : (row_made_first ? next_set_plus1 : 3'b000);
    end
  end

  // Pace made rows at the measured line period
  logic [13:0] line_clocks;
  logic [13:0] line_period;
  logic [13:0] made_countdown;
  logic        row_began;

  // Time rows from row_begin one clock late, which keeps the step logic off these
  // counters; the due threshold of 2 instead of 1 takes back the clock.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_began <= 1'b0;
      line_clocks <= 14'd0;
      line_period <= 14'd0;
      made_countdown <= 14'd0;
      made_due <= 1'b0;
    end else begin
      row_began <= row_begin;
      if (row_began & row_input) begin
        line_clocks <= 14'd0;
        line_period <= line_clocks;
      end else if (line_clocks != 14'h3fff) begin
        line_clocks <= line_clocks + 14'd1;
      end
      if (row_began) begin
        made_countdown <= row_input ? line_clocks : line_period;
      end else if (made_countdown != 14'd0) begin
        made_countdown <= made_countdown - 14'd1;
      end
      made_due <= !row_began & (made_countdown[13:2] == 12'd0) & !(made_countdown[1] & made_countdown[0]);
    end
  end

  // Apply the blend ratio once the previous frame has left the passes
  always_ff @(posedge clk) begin
    if (rst) begin
      blend_ratio <= 4'd7;
    end else if (row_begin & row_second) begin
      blend_ratio <= frame_blend;
    end
  end

  // Report errors and frames

  logic [3:0] error_events;

  assign error_events[0] = pixel_take & head_eol & !column_final;
  assign error_events[1] = pixel_take & column_final & !head_eol;
  assign error_events[2] = (advance & take_ready & head_sof) | (drop & dropping & head_sof);
  assign error_events[3] = drop & !dropping & state_wait;

  logic frame_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_errors <= 4'd0;
      status_frames <= 16'd0;
      frame_done <= 1'b0;
    end else begin
      status_errors <= (err_clear ? 4'd0 : status_errors) | error_events;
      frame_done <= tail_final & row_made_second;
      if (frame_done) begin
        status_frames <= status_frames + 16'd1;
      end
    end
  end

  // Load the window entry

  logic [3:0][19:0]  entry_row;
  logic [3:0][19:0]  entry_next;
  logic [2:0][19:0]  line_pixel;
  logic [3:0][119:0] stream_head;
  logic              entry_clock;
  logic              select_skid;

  assign select_skid = row_input & !padding;

  // Pick this column's pixel from each line head
  for (genvar j = 0; j < 3; j++) begin : line_column
    logic [119:0] head;
    logic [19:0]  pixel;

    assign head = stream_head[j];

    always_comb begin
      pixel = 20'd0;
      for (int k = 0; k < 6; k++) begin
        pixel = pixel | (head[20*k +: 20] & {20{column_index[k]}});
      end
    end

    assign line_pixel[j] = pixel;
  end

  // Route the line sets to window rows, substituting at the frame edges
  for (genvar k = 0; k < 4; k++) begin : entry_slot
    logic [2:0]  source;
    logic [19:0] from_lines;

    assign source = row_source[k];
    assign from_lines = (line_pixel[0] & {20{source[0]}}) | (line_pixel[1] & {20{source[1]}}) | (line_pixel[2] & {20{source[2]}});

    if (k == 3) begin : incoming
      assign entry_next[k] = from_lines | (skid_main[19:0] & {20{select_skid}}) | (entry_row[3] & {20{padding}});
    end else begin : stored
      assign entry_next[k] = from_lines;
    end
  end

  scl_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (rst | column_step),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_row <= entry_next;
  end

  // Tag the entry column
  logic       entry_valid;
  logic       entry_write;
  logic [5:0] entry_index;
  logic       entry_odd;
  logic       entry_last;
  logic       entry_hold;
  logic       entry_output;
  logic       entry_first;
  logic       entry_quad;
  logic       entry_dstore;
  logic       entry_qsof;
  logic       entry_qeol;
  logic       entry_top;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_write <= 1'b0;
      entry_index <= 6'd0;
      entry_odd <= 1'b0;
      entry_last <= 1'b0;
      entry_hold <= 1'b0;
      entry_output <= 1'b0;
      entry_first <= 1'b0;
      entry_quad <= 1'b0;
      entry_dstore <= 1'b0;
      entry_qsof <= 1'b0;
      entry_qeol <= 1'b0;
      entry_top <= 1'b0;
    end else if (advance) begin
      entry_valid <= step;
      entry_write <= column_step & row_input;
      entry_index <= column_index;
      entry_odd <= column_step & (column_index[1] | column_index[3] | column_index[5]);
      entry_last <= tail_step & tail_index[1];
      entry_hold <= tail_step & (tail_index[6:2] != 5'd0);
      entry_output <= row_output & (tail_step | !(word_first & (column_index[0] | column_index[1])));
      entry_first <= column_step & word_first & column_index[2];
      entry_quad <= tail_step | !(word_first | (word_second & column_index[0]));
      entry_dstore <= tail_step ? (tail_index[6:5] == 2'd0) : !(word_first & !column_index[5]);
      entry_qsof <= column_step & row_top & word_second & column_index[1];
      entry_qeol <= tail_step & tail_index[6];
      entry_top <= row_top;
    end
  end

  // Keep three columns of history

  logic [3:0][19:0] history1;
  logic [3:0][19:0] history2;
  logic [3:0][19:0] history3;
  logic [3:0][29:0] rebuilt;
  logic             entry_consume;
  logic             history_clock;
  logic             column_clock;

  assign entry_consume = advance & entry_valid;

  scl_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (rst | entry_consume),
    .test_enable (scan_en),
    .gated_clk   (history_clock)
  );

  always_ff @(posedge history_clock) begin
    history1 <= entry_row;
    history2 <= history1;
    history3 <= history2;
  end

  // Rebuild Cb and Cr of column s from pixels s-1 .. s+2
  for (genvar k = 0; k < 4; k++) begin : rebuild
    logic [9:0]  luma;
    logic [9:0]  chroma_left;
    logic [9:0]  chroma_centre;
    logic [9:0]  chroma_right;
    logic [9:0]  chroma_far;
    logic [10:0] mean_blue;
    logic [10:0] mean_red;
    logic [9:0]  blue;
    logic [9:0]  red;

    assign luma = history2[k][9:0];
    assign chroma_left = history3[k][19:10];
    assign chroma_centre = history2[k][19:10];
    assign chroma_right = history1[k][19:10];
    assign chroma_far = entry_row[k][19:10];
    assign mean_blue = {1'b0, chroma_left} + {1'b0, chroma_right} + 11'd1;
    assign mean_red = {1'b0, chroma_centre} + {1'b0, chroma_far} + 11'd1;

    assign blue = entry_last ? chroma_left : (entry_odd ? mean_blue[10:1] : chroma_centre);
    assign red = entry_last ? chroma_centre : (entry_odd ? mean_red[10:1] : chroma_right);

    assign rebuilt[k] = {red, blue, luma};
  end

  // Register the window output

  scl_clock_gate u_column_gate (
    .clk         (clk),
    .enable      (rst | (entry_consume & entry_output & !entry_hold)),
    .test_enable (scan_en),
    .gated_clk   (column_clock)
  );

  // Hold column W-1 past the right edge
  always_ff @(posedge column_clock) begin
    win_column <= rebuilt;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      win_valid <= 1'b0;
      win_first <= 1'b0;
      win_quad <= 1'b0;
      win_qsof <= 1'b0;
      win_qeol <= 1'b0;
      win_top <= 1'b0;
      win_dstore <= 1'b0;
    end else if (advance) begin
      win_valid <= entry_valid & entry_output;
      win_first <= entry_first;
      win_quad <= entry_quad;
      win_qsof <= entry_qsof;
      win_qeol <= entry_qeol;
      win_top <= entry_top;
      win_dstore <= entry_dstore;
    end
  end

  // Assemble line words

  logic [4:0][19:0] assembly;
  logic             line_write_load;
  logic             line_write_valid;
  logic             line_write_go;
  logic [119:0]     line_write_data;
  logic [9:0]       line_write_word;
  logic [2:0]       line_write_set;
  logic [9:0]       write_word_count;
  logic             line_write_clock;

  for (genvar k = 0; k < 5; k++) begin : assembly_slot
    logic        slot_clock;
    logic [19:0] pixel;

    scl_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (entry_consume & entry_write & entry_index[k])),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      pixel <= entry_row[3];
    end

    assign assembly[k] = pixel;
  end

  // A word is complete only after its pixels entered the window, which needed the old word
  // of the same set, so the read of an address always comes before its write.
  assign line_write_load = entry_consume & entry_write & entry_index[5];
  assign line_write_go = phase[3] & line_write_valid;

  scl_clock_gate u_line_write_gate (
    .clk         (clk),
    .enable      (rst | line_write_load),
    .test_enable (scan_en),
    .gated_clk   (line_write_clock)
  );

  always_ff @(posedge line_write_clock) begin
    line_write_data <= {entry_row[3], assembly[4], assembly[3], assembly[2], assembly[1], assembly[0]};
    line_write_word <= write_word_count;
    line_write_set <= row_set;
  end

  // Hold the word until its write phase
  always_ff @(posedge clk) begin
    if (rst) begin
      line_write_valid <= 1'b0;
      write_word_count <= 10'd0;
    end else begin
      line_write_valid <= line_write_load | (line_write_valid & !line_write_go);
      if (tail_final) begin
        write_word_count <= 10'd0;
      end else if (line_write_load) begin
        write_word_count <= write_word_count + 10'd1;
      end
    end
  end

  // Take intermediate words from the diagonal pass

  logic        inter_write_valid;
  logic        inter_write_go;
  logic        inter_write_allowed;
  logic [59:0] inter_write_data;
  logic [9:0]  inter_write_word;
  logic        inter_write_row;
  logic [9:0]  inter_word_count;
  logic        inter_row_count;
  logic [9:0]  inter_words_last;
  logic        inter_write_clock;
  logic [3:0][9:0] stream_word;
  logic [3:0]  stream_row;

  // Write a word only after its old contents were read for the same row
  logic [9:0]  inter_write_word_next;
  logic        inter_write_row_next;

  assign inter_write_word_next = i_wr_valid ? inter_word_count : inter_write_word;
  assign inter_write_row_next = i_wr_valid ? inter_row_count : inter_write_row;
  assign inter_write_go = phase[4] & inter_write_valid & inter_write_allowed;

  // Compare a cycle early, the read position is fixed after phase 1
  always_ff @(posedge clk) begin
    if (rst) begin
      inter_write_allowed <= 1'b0;
    end else begin
      inter_write_allowed <= (stream_row[3] != inter_write_row_next) | (stream_word[3] > inter_write_word_next);
    end
  end

  scl_clock_gate u_inter_write_gate (
    .clk         (clk),
    .enable      (rst | i_wr_valid),
    .test_enable (scan_en),
    .gated_clk   (inter_write_clock)
  );

  always_ff @(posedge inter_write_clock) begin
    inter_write_data <= i_wr_data;
    inter_write_word <= inter_word_count;
    inter_write_row <= inter_row_count;
  end

  // Take the row length at word 0 so a late write of the previous frame wraps at its own width
  always_ff @(posedge clk) begin
    if (rst) begin
      inter_write_valid <= 1'b0;
      inter_word_count <= 10'd0;
      inter_row_count <= 1'b0;
      inter_words_last <= 10'd639;
    end else begin
      inter_write_valid <= i_wr_valid | (inter_write_valid & !inter_write_go);
      if (i_wr_valid) begin
        inter_word_count <= (inter_word_count == inter_words_last) ? 10'd0 : inter_word_count + 10'd1;
        inter_row_count <= inter_row_count ^ (inter_word_count == inter_words_last);
      end
      if (inter_word_count == 10'd0) begin
        inter_words_last <= frame_words_last;
      end
    end
  end

  // Prefetch line sets 0 to 2 and the intermediate line

  logic [3:0]        stream_decide;
  logic [3:0]        stream_move;
  logic [3:0]        stream_pop;
  logic [3:0]        stream_issue;
  logic [3:0][2:0]   stream_next_band;
  logic [3:0]        stream_pending;
  logic [3:0][2:0]   stream_read_band;
  logic [2:0][119:0] capture_pair_a;
  logic [2:0][119:0] capture_pair_b;

  assign stream_decide = {phase[1], phase[5], phase[1], phase[5]};
  assign stream_move = {phase[4], phase[2], phase[4], phase[2]};
  assign stream_pop = {i_rd_pop, line_pop, line_pop, line_pop};

  for (genvar j = 0; j < 4; j++) begin : stream
    logic [9:0]   word;
    logic         row;
    logic         pending;
    logic [2:0]   read_band;
    logic [2:0]   fill;
    logic         room;
    logic [2:0]   fill_popped;
    logic [2:0]   place;
    logic         incoming;
    logic [119:0] slot0;
    logic [119:0] slot1;
    logic [119:0] slot2;
    logic [119:0] captured;
    logic         slot0_clock;
    logic         slot1_clock;
    logic         slot2_clock;
    logic         word_wrap;

    // Prefetch while fewer than three words are held
    assign stream_issue[j] = stream_decide[j] & room;
    assign word_wrap = word == frame_words_last;

    always_ff @(posedge clk) begin
      if (rst) begin
        word <= 10'd0;
        row <= 1'b0;
        pending <= 1'b0;
        read_band <= 3'd0;
      end else begin
        if (stream_issue[j]) begin
          word <= word_wrap ? 10'd0 : word + 10'd1;
          row <= row ^ word_wrap;
          read_band <= stream_next_band[j];
        end
        pending <= stream_issue[j] | (pending & !stream_move[j]);
      end
    end

    // Select the band that was read
    if (j < 2) begin : from_pair_a
      assign captured = (capture_pair_a[0] & {120{read_band[0]}}) | (capture_pair_a[1] & {120{read_band[1]}}) | (capture_pair_a[2] & {120{read_band[2]}});
    end else begin : from_pair_b
      assign captured = (capture_pair_b[0] & {120{read_band[0]}}) | (capture_pair_b[1] & {120{read_band[1]}}) | (capture_pair_b[2] & {120{read_band[2]}});
    end

    // Keep the words in order, head in slot 0
    assign incoming = stream_move[j] & pending;
    assign fill_popped = stream_pop[j] ? {1'b0, fill[2:1]} : fill;
    assign place = {fill_popped[1] & !fill_popped[2], fill_popped[0] & !fill_popped[1], !fill_popped[0]} & {3{incoming}};

    scl_clock_gate u_slot0_gate (
      .clk         (clk),
      .enable      (rst | (stream_pop[j] & fill[1]) | place[0]),
      .test_enable (scan_en),
      .gated_clk   (slot0_clock)
    );

    scl_clock_gate u_slot1_gate (
      .clk         (clk),
      .enable      (rst | (stream_pop[j] & fill[2]) | place[1]),
      .test_enable (scan_en),
      .gated_clk   (slot1_clock)
    );

    scl_clock_gate u_slot2_gate (
      .clk         (clk),
      .enable      (rst | place[2]),
      .test_enable (scan_en),
      .gated_clk   (slot2_clock)
    );

    // Shift down only when the next slot holds a word, so the data selects are registers
    always_ff @(posedge slot0_clock) begin
      slot0 <= fill[1] ? slot1 : captured;
    end

    always_ff @(posedge slot1_clock) begin
      slot1 <= fill[2] ? slot2 : captured;
    end

    always_ff @(posedge slot2_clock) begin
      slot2 <= captured;
    end

    // Keep a separate copy of the free entry for the prefetch decision, since fill drives the data selects
    always_ff @(posedge clk) begin
      if (rst) begin
        fill <= 3'd0;
        room <= 1'b1;
      end else begin
        fill <= fill_popped | place;
        room <= !(fill_popped[2] | place[2]);
      end
    end

    assign stream_pending[j] = pending;
    assign stream_read_band[j] = read_band;
    assign stream_word[j] = word;
    assign stream_row[j] = row;
    assign stream_next_band[j] = {word[9], word[8], !word[9] & !word[8]};
    assign stream_head[j] = slot0;
    assign stream_ready[j] = fill[0];
  end

  assign i_rd_data = stream_head[3][59:0];
  assign i_rd_ready = stream_ready[3];

  // Drive each pair's channel in every band

  logic [2:0][2:0] line_enable;
  logic [2:0]      inter_enable;
  logic [2:0]      write_enable_pair_a;
  logic [2:0]      write_enable_pair_b;
  logic [2:0][7:0] address_pair_a;
  logic [2:0][7:0] address_pair_b;
  logic [2:0][119:0] write_data_pair_a;
  logic [2:0][119:0] write_data_pair_b;
  logic [2:0][2:0][127:0] line_read_data;
  logic [2:0][127:0] inter_read_data;
  logic [2:0]      line_write_band;
  logic [2:0]      inter_write_band;
  logic            line_write_pair_a;

  assign line_write_band = {line_write_word[9], line_write_word[8], !line_write_word[9] & !line_write_word[8]};
  assign inter_write_band = {inter_write_word[9], inter_write_word[8], !inter_write_word[9] & !inter_write_word[8]};
  assign line_write_pair_a = line_write_set[0] | line_write_set[1];

  for (genvar b = 0; b < 3; b++) begin : band
    logic read0;
    logic read1;
    logic read2;
    logic read_inter;
    logic write_a;
    logic write_line_b;
    logic write_inter;
    logic enable0;
    logic enable1;
    logic enable2;
    logic enable_inter;
    logic write_enable_a;
    logic write_enable_b;
    logic address_a_load;
    logic address_b_load;
    logic capture0;
    logic capture1;
    logic capture2;
    logic capture_inter;
    logic address_a_clock;
    logic address_b_clock;
    logic data_a_clock;
    logic data_b_clock;
    logic capture_a_clock;
    logic capture_b_clock;
    logic [7:0]   address_a;
    logic [7:0]   address_b;
    logic [119:0] data_a;
    logic [119:0] data_b;
    logic [119:0] capture_a;
    logic [119:0] capture_b;

    // Start the accesses of this band
    assign read0 = stream_issue[0] & stream_next_band[0][b];
    assign read1 = stream_issue[1] & stream_next_band[1][b];
    assign read2 = stream_issue[2] & stream_next_band[2][b];
    assign read_inter = stream_issue[3] & stream_next_band[3][b];
    assign write_a = line_write_go & line_write_pair_a & line_write_band[b];
    assign write_line_b = line_write_go & line_write_set[2] & line_write_band[b];
    assign write_inter = inter_write_go & inter_write_band[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        enable0 <= 1'b0;
        enable1 <= 1'b0;
        enable2 <= 1'b0;
        enable_inter <= 1'b0;
        write_enable_a <= 1'b0;
        write_enable_b <= 1'b0;
      end else begin
        enable0 <= read0 | (write_a & line_write_set[0]);
        enable1 <= read1 | (write_a & line_write_set[1]);
        enable2 <= read2 | write_line_b;
        enable_inter <= read_inter | write_inter;
        write_enable_a <= write_a;
        write_enable_b <= write_line_b | write_inter;
      end
    end

    // Share the address within pair A (L0, L1) and pair B (L2, I)
    assign address_a_load = read0 | read1 | write_a;
    assign address_b_load = read2 | read_inter | write_line_b | write_inter;

    scl_clock_gate u_address_a_gate (
      .clk         (clk),
      .enable      (rst | address_a_load),
      .test_enable (scan_en),
      .gated_clk   (address_a_clock)
    );

    scl_clock_gate u_address_b_gate (
      .clk         (clk),
      .enable      (rst | address_b_load),
      .test_enable (scan_en),
      .gated_clk   (address_b_clock)
    );

    always_ff @(posedge address_a_clock) begin
      address_a <= (stream_word[0][7:0] & {8{read0}}) | (stream_word[1][7:0] & {8{read1}}) | (line_write_word[7:0] & {8{write_a}});
    end

    always_ff @(posedge address_b_clock) begin
      address_b <= (stream_word[2][7:0] & {8{read2}}) | (stream_word[3][7:0] & {8{read_inter}}) | (line_write_word[7:0] & {8{write_line_b}}) | (inter_write_word[7:0] & {8{write_inter}});
    end

    // Share the write data
    scl_clock_gate u_data_a_gate (
      .clk         (clk),
      .enable      (rst | write_a),
      .test_enable (scan_en),
      .gated_clk   (data_a_clock)
    );

    scl_clock_gate u_data_b_gate (
      .clk         (clk),
      .enable      (rst | write_line_b | write_inter),
      .test_enable (scan_en),
      .gated_clk   (data_b_clock)
    );

    always_ff @(posedge data_a_clock) begin
      data_a <= line_write_data;
    end

    always_ff @(posedge data_b_clock) begin
      data_b <= (line_write_data & {120{write_line_b}}) | ({60'd0, inter_write_data} & {120{write_inter}});
    end

    // Capture L0 or L2 in phase 1, L1 or I in phase 3
    always_ff @(posedge clk) begin
      if (rst) begin
        capture0 <= 1'b0;
        capture1 <= 1'b0;
        capture2 <= 1'b0;
        capture_inter <= 1'b0;
      end else begin
        capture0 <= phase[0] & stream_pending[0] & stream_read_band[0][b];
        capture1 <= phase[2] & stream_pending[1] & stream_read_band[1][b];
        capture2 <= phase[0] & stream_pending[2] & stream_read_band[2][b];
        capture_inter <= phase[2] & stream_pending[3] & stream_read_band[3][b];
      end
    end

    scl_clock_gate u_capture_a_gate (
      .clk         (clk),
      .enable      (rst | capture0 | capture1),
      .test_enable (scan_en),
      .gated_clk   (capture_a_clock)
    );

    scl_clock_gate u_capture_b_gate (
      .clk         (clk),
      .enable      (rst | capture2 | capture_inter),
      .test_enable (scan_en),
      .gated_clk   (capture_b_clock)
    );

    always_ff @(posedge capture_a_clock) begin
      capture_a <= (line_read_data[0][b][119:0] & {120{capture0}}) | (line_read_data[1][b][119:0] & {120{capture1}});
    end

    always_ff @(posedge capture_b_clock) begin
      capture_b <= (line_read_data[2][b][119:0] & {120{capture2}}) | ({60'd0, inter_read_data[b][59:0]} & {120{capture_inter}});
    end

    assign line_enable[0][b] = enable0;
    assign line_enable[1][b] = enable1;
    assign line_enable[2][b] = enable2;
    assign inter_enable[b] = enable_inter;
    assign write_enable_pair_a[b] = write_enable_a;
    assign write_enable_pair_b[b] = write_enable_b;
    assign address_pair_a[b] = address_a;
    assign address_pair_b[b] = address_b;
    assign write_data_pair_a[b] = data_a;
    assign write_data_pair_b[b] = data_b;
    assign capture_pair_a[b] = capture_a;
    assign capture_pair_b[b] = capture_b;
  end

  // Place the line and intermediate SRAMs

  scl_sram u_line0_band0 (
    .clk   (clk),
    .ce    (line_enable[0][0]),
    .we    (write_enable_pair_a[0]),
    .addr  (address_pair_a[0]),
    .wdata ({8'd0, write_data_pair_a[0]}),
    .rdata (line_read_data[0][0])
  );

  scl_sram u_line1_band0 (
    .clk   (clk),
    .ce    (line_enable[1][0]),
    .we    (write_enable_pair_a[0]),
    .addr  (address_pair_a[0]),
    .wdata ({8'd0, write_data_pair_a[0]}),
    .rdata (line_read_data[1][0])
  );

  scl_sram u_line2_band0 (
    .clk   (clk),
    .ce    (line_enable[2][0]),
    .we    (write_enable_pair_b[0]),
    .addr  (address_pair_b[0]),
    .wdata ({8'd0, write_data_pair_b[0]}),
    .rdata (line_read_data[2][0])
  );

  scl_sram u_inter_band0 (
    .clk   (clk),
    .ce    (inter_enable[0]),
    .we    (write_enable_pair_b[0]),
    .addr  (address_pair_b[0]),
    .wdata ({8'd0, write_data_pair_b[0]}),
    .rdata (inter_read_data[0])
  );

  scl_sram u_line0_band1 (
    .clk   (clk),
    .ce    (line_enable[0][1]),
    .we    (write_enable_pair_a[1]),
    .addr  (address_pair_a[1]),
    .wdata ({8'd0, write_data_pair_a[1]}),
    .rdata (line_read_data[0][1])
  );

  scl_sram u_line1_band1 (
    .clk   (clk),
    .ce    (line_enable[1][1]),
    .we    (write_enable_pair_a[1]),
    .addr  (address_pair_a[1]),
    .wdata ({8'd0, write_data_pair_a[1]}),
    .rdata (line_read_data[1][1])
  );

  scl_sram u_line2_band1 (
    .clk   (clk),
    .ce    (line_enable[2][1]),
    .we    (write_enable_pair_b[1]),
    .addr  (address_pair_b[1]),
    .wdata ({8'd0, write_data_pair_b[1]}),
    .rdata (line_read_data[2][1])
  );

  scl_sram u_inter_band1 (
    .clk   (clk),
    .ce    (inter_enable[1]),
    .we    (write_enable_pair_b[1]),
    .addr  (address_pair_b[1]),
    .wdata ({8'd0, write_data_pair_b[1]}),
    .rdata (inter_read_data[1])
  );

  scl_sram u_line0_band2 (
    .clk   (clk),
    .ce    (line_enable[0][2]),
    .we    (write_enable_pair_a[2]),
    .addr  (address_pair_a[2]),
    .wdata ({8'd0, write_data_pair_a[2]}),
    .rdata (line_read_data[0][2])
  );

  scl_sram u_line1_band2 (
    .clk   (clk),
    .ce    (line_enable[1][2]),
    .we    (write_enable_pair_a[2]),
    .addr  (address_pair_a[2]),
    .wdata ({8'd0, write_data_pair_a[2]}),
    .rdata (line_read_data[1][2])
  );

  scl_sram u_line2_band2 (
    .clk   (clk),
    .ce    (line_enable[2][2]),
    .we    (write_enable_pair_b[2]),
    .addr  (address_pair_b[2]),
    .wdata ({8'd0, write_data_pair_b[2]}),
    .rdata (line_read_data[2][2])
  );

  scl_sram u_inter_band2 (
    .clk   (clk),
    .ce    (inter_enable[2]),
    .we    (write_enable_pair_b[2]),
    .addr  (address_pair_b[2]),
    .wdata ({8'd0, write_data_pair_b[2]}),
    .rdata (inter_read_data[2])
  );

  // Flag impossible states

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(line_write_load & line_write_valid & !line_write_go)) else $error("line write word overrun");
      assert (!(i_wr_valid & inter_write_valid & !inter_write_go)) else $error("intermediate write word overrun");
      assert (!(i_rd_pop & !i_rd_ready)) else $error("intermediate word popped before it was read");
      assert (!(entry_consume & entry_output & entry_quad & !i_rd_ready)) else $error("intermediate read stream fell behind");
      assert (!(frame_start & (stream_word[3] > 10'd3))) else $error("intermediate read stream still in the previous frame");
    end
  end

endmodule
