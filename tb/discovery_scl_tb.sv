// Discovery-SCL top-level testbench

`timescale 1ns / 1ps

module discovery_scl_tb;

  // Case store sizes
  localparam int MaxBeats = 65536;
  localparam int MaxQuads = 65536;
  localparam int MaxCases = 16;
  localparam int MaxPrinted = 12;

  // Register map
  localparam logic [11:0] AddrId = 12'h000;
  localparam logic [11:0] AddrCtrl = 12'h004;
  localparam logic [11:0] AddrWidth = 12'h008;
  localparam logic [11:0] AddrHeight = 12'h00C;
  localparam logic [11:0] AddrBlend = 12'h010;
  localparam logic [11:0] AddrStatus = 12'h014;
  localparam logic [31:0] IdValue = 32'h5C1A_0001;
  localparam logic [31:0] PendingMask = 32'h0000_0010;
  localparam logic [31:0] ErrorMask = 32'h0000_000F;
  localparam logic [31:0] FramesMask = 32'hFFFF_0000;

  // STATUS error bits
  localparam int EolEarly = 0;
  localparam int EolLate = 1;
  localparam int SofEarly = 2;
  localparam int SofMissing = 3;

  // Pixel source timing
  localparam int Nominal = 0;
  localparam int FixedGap = 1;
  localparam int RandomGap = 2;

  // quad_ready modes
  localparam int ReadyHigh = 0;
  localparam int ReadyLow = 1;
  localparam int ReadyRandom = 2;

  // AHB-Lite operations
  localparam logic [2:0] OpRead = 3'd0;
  localparam logic [2:0] OpWrite = 3'd1;
  localparam logic [2:0] OpForeign = 3'd2;
  localparam logic [2:0] OpIdle = 3'd3;
  localparam logic [2:0] OpBusy = 3'd4;
  localparam logic [2:0] OpReset = 3'd5;

  // Nominal line and latency limit
  localparam int LinePeriod = 4000;
  localparam int LatencyLimit = 2 * LinePeriod + 20;

  // Ports
  logic clk_pix = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_ahb = 1'b0;
  logic rst_pix_n = 1'b0;
  logic [19:0] pix_data = '0;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic pix_eol = 1'b0;
  logic pix_ready;
  logic [39:0] quad_top;
  logic [39:0] quad_bot;
  logic quad_valid;
  logic quad_sof;
  logic quad_eol;
  logic quad_ready = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [543:0] dma_in = '0;
  logic [543:0] dma_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // HREADY falls for every slave while another slave inserts wait states, which ahb_other_wait stands for.
  logic ahb_other_wait = 1'b0;
  assign ahb_hready = ahb_hreadyout & ~ahb_other_wait;

  discovery_scl dut (
    .clk_pix(clk_pix),
    .clk_mem(clk_mem),
    .clk_ahb(clk_ahb),
    .rst_pix_n(rst_pix_n),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_ready(pix_ready),
    .quad_top(quad_top),
    .quad_bot(quad_bot),
    .quad_valid(quad_valid),
    .quad_sof(quad_sof),
    .quad_eol(quad_eol),
    .quad_ready(quad_ready),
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
    .dma_in(dma_in),
    .dma_out(dma_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  real pix_period_ns = 0.9259;
  real limit_ns = 100000.0;

  // Results
  int error_count = 0;
  string first_error = "";

  function automatic string now();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void note_error(string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    if (error_count <= 40)
      $display("[%s] ERROR: %s", now(), message);
    else if (error_count == 41)
      $display("[%s] further errors are counted but not printed", now());
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("[%s] %s: all checks passed", now(), test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%s] %s: %0d errors, %0d quads wrong or extra", now(), test_name, error_count, quad_mismatches);
      $error("BENCH FAIL: %s: %s", test_name, first_error);
    end
    $finish;
  endtask

  // The simulator inlines a task at each call, so the verdict, the waits and the AHB master each run in a process of
  // their own and are reached through flags.
  bit stop_requested = 0;
  bit never = 0;

  task automatic fail_now(string message);
    note_error(message);
    stop_requested = 1;
    wait (never);
  endtask

  initial begin
    wait (stop_requested);
    finish_run();
  end

  // Seeded generators, one a domain
  int unsigned main_state = 32'h2545_F491;
  int unsigned pix_state = 32'h9E37_79B9;
  int unsigned mem_state = 32'h7F4A_7C15;
  int unsigned ahb_state = 32'h1B87_3593;

  function automatic int unsigned xorshift(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned main_random();
    main_state = xorshift(main_state);
    return main_state;
  endfunction

  function automatic int unsigned pix_random();
    pix_state = xorshift(pix_state);
    return pix_state;
  endfunction

  function automatic int unsigned mem_random();
    mem_state = xorshift(mem_state);
    return mem_state;
  endfunction

  function automatic int unsigned ahb_random();
    ahb_state = xorshift(ahb_state);
    return ahb_state;
  endfunction

  function automatic int main_between(int low, int high);
    return low + int'(main_random() % (high - low + 1));
  endfunction

  // Case store
  logic [21:0] beat_memory [MaxBeats];
  logic [81:0] quad_memory [MaxQuads];
  bit ready_required [MaxBeats];
  int accept_cycle [MaxBeats];
  int take_cycle [MaxQuads];
  int beat_fill = 0;
  int quad_fill = 0;
  int case_count = 0;
  string case_name [MaxCases];
  int case_beat_base [MaxCases];
  int case_beats [MaxCases];
  int case_quad_base [MaxCases];
  int case_quads [MaxCases];
  int case_width_words [MaxCases];
  int case_width [MaxCases];
  int case_height [MaxCases];
  int case_blend [MaxCases];
  int case_frames [MaxCases];
  logic [3:0] case_flags [MaxCases];
  int case_frames_seen [MaxCases];

  // Count data lines of a hex file
  function automatic int count_entries(string path);
    int handle;
    int entries;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    entries = 0;
    while ($fgets(line, handle) != 0) begin
      int position;
      position = 0;
      while (position < line.len() && (line[position] == " " || line[position] == "\t" || line[position] == "\n" ||
                                        line[position] == "\r"))
        position++;
      if (position < line.len() && line[position] != "/")
        entries++;
    end
    $fclose(handle);
    return entries;
  endfunction

  function automatic int case_id(string name);
    for (int i = 0; i < case_count; i++) begin
      if (case_name[i] == name)
        return i;
    end
    return 0;
  endfunction

  task automatic load_case(input string name, output int id);
    string stem;
    int config_entries;
    int beat_entries;
    int quad_entries;
    logic [31:0] config_words [0:4];
    for (int i = 0; i < case_count; i++) begin
      if (case_name[i] == name) begin
        id = i;
        return;
      end
    end
    if (case_count == MaxCases)
      fail_now("too many cases for the bench's case table");
    stem = {case_dir, "/", name};
    config_entries = count_entries({stem, ".cfg.hex"});
    beat_entries = count_entries({stem, ".in.hex"});
    quad_entries = count_entries({stem, ".out.hex"});
    if (config_entries < 0 || beat_entries < 0 || quad_entries < 0)
      fail_now($sformatf("the case files of %s cannot be read under %s", name, case_dir));
    if (config_entries != 5)
      fail_now($sformatf("%s.cfg.hex holds %0d words, not 5", name, config_entries));
    $readmemh({stem, ".cfg.hex"}, config_words, 0, 4);
    if (config_words[3] != beat_entries || config_words[4] != quad_entries)
      fail_now($sformatf("case %s states %0d beats and %0d quads, its files hold %0d and %0d", name, config_words[3],
                         config_words[4], beat_entries, quad_entries));
    if (config_words[0] < 8 || config_words[0] > 640 || config_words[1] < 4 || config_words[1] > 4095 ||
        config_words[2] > 8)
      fail_now($sformatf("case %s has settings outside the used ranges", name));
    if (beat_fill + beat_entries > MaxBeats || quad_fill + quad_entries > MaxQuads)
      fail_now($sformatf("case %s does not fit in the bench's case store", name));

    id = case_count;
    case_count++;
    case_name[id] = name;
    case_width_words[id] = config_words[0];
    case_width[id] = 6 * config_words[0];
    case_height[id] = config_words[1];
    case_blend[id] = config_words[2];
    case_beat_base[id] = beat_fill;
    case_beats[id] = beat_entries;
    case_quad_base[id] = quad_fill;
    case_quads[id] = quad_entries;
    case_frames[id] = quad_entries / (case_width[id] * case_height[id]);
    if (case_frames[id] * case_width[id] * case_height[id] != quad_entries)
      fail_now($sformatf("case %s: %0d quads are not whole frames of %0d x %0d", name, quad_entries, case_width[id],
                         case_height[id]));
    $readmemh({stem, ".in.hex"}, beat_memory, beat_fill, beat_fill + beat_entries - 1);
    $readmemh({stem, ".out.hex"}, quad_memory, quad_fill, quad_fill + quad_entries - 1);
    beat_fill += beat_entries;
    quad_fill += quad_entries;
    classify_beats(id);
    $display("[%s] case %s: %0d x %0d, BLEND %0d, %0d beats, %0d frames", now(), name, case_width[id], case_height[id],
             case_blend[id], beat_entries, case_frames[id]);
    if (case_frames_seen[id] != case_frames[id])
      fail_now($sformatf("case %s: its input makes %0d frames under the line rules, its output holds %0d", name,
                         case_frames_seen[id], case_frames[id]));
  endtask

  // Follow the frame and line rules over a case's input, for the flags that it raises and the beats during which
  // pix_ready must stay high (each beat of a whole line that follows a whole line of the same frame).
  task automatic classify_beats(int id);
    int width;
    int height;
    int state;
    int row;
    int column;
    int line_first;
    bit line_whole;
    bit previous_whole;
    logic [3:0] flags;
    int frames;
    width = case_width[id];
    height = case_height[id];
    state = 0;
    row = 0;
    column = 0;
    line_first = 0;
    previous_whole = 0;
    flags = '0;
    frames = 0;
    for (int i = case_beat_base[id]; i < case_beat_base[id] + case_beats[id]; i++) begin
      logic sof;
      logic eol;
      bit line_done;
      sof = beat_memory[i][20];
      eol = beat_memory[i][21];
      ready_required[i] = 0;
      line_done = 0;
      if (state == 0) begin
        if (!sof) begin
          flags[SofMissing] = 1'b1;
          continue;
        end
        state = 1;
        row = 0;
        column = 0;
        previous_whole = 0;
      end else if (state == 2) begin
        if (sof)
          flags[SofEarly] = 1'b1;
        if (eol)
          state = (row == height) ? 0 : 1;
        continue;
      end
      if (column == 0)
        line_first = i;
      if (sof && !(row == 0 && column == 0))
        flags[SofEarly] = 1'b1;
      if (column == width - 1) begin
        line_done = 1;
        line_whole = eol;
        if (!eol) begin
          flags[EolLate] = 1'b1;
          state = 2;
        end
      end else if (eol) begin
        line_done = 1;
        line_whole = 0;
        flags[EolEarly] = 1'b1;
      end else begin
        column++;
      end
      if (line_done) begin
        if (line_whole && previous_whole && row >= 1) begin
          for (int j = line_first; j <= i; j++)
            ready_required[j] = 1;
        end
        previous_whole = line_whole;
        row++;
        column = 0;
        if (row == height) begin
          frames++;
          if (state == 1)
            state = 0;
        end
      end
    end
    case_flags[id] = flags;
    case_frames_seen[id] = frames;
  endtask

  function automatic string quad_place(int id, int index);
    int per_frame;
    per_frame = case_width[id] * case_height[id];
    return $sformatf("case %s frame %0d row %0d column %0d", case_name[id], index / per_frame,
                     (index % per_frame) / case_width[id], index % case_width[id]);
  endfunction

  function automatic string beat_place(int index);
    for (int id = 0; id < case_count; id++) begin
      if (index >= case_beat_base[id] && index < case_beat_base[id] + case_beats[id])
        return $sformatf("case %s beat %0d", case_name[id], index - case_beat_base[id]);
    end
    return $sformatf("beat %0d", index);
  endfunction

  function automatic string quad_text(logic [81:0] value);
    return $sformatf("top %010h bot %010h sof %b eol %b", value[39:0], value[79:40], value[80], value[81]);
  endfunction

  // Interpolation model for frames that the bench makes itself
  // It follows the specification's formulas at CURV_TERMS 8, the value that the case files were made with, and is
  // checked against those files before it is trusted.
  localparam int ModelMaxWidth = 48;
  localparam int ModelMaxHeight = 8;
  localparam int CurvTerms = 8;

  int model_width = ModelMaxWidth;
  int model_height = ModelMaxHeight;
  int model_plane [3][ModelMaxHeight][ModelMaxWidth];
  int model_below [3][ModelMaxWidth + 5];
  int model_above [3][ModelMaxWidth + 5];
  logic [81:0] model_quads [ModelMaxWidth * ModelMaxHeight];

  // Term centres as row and column offsets, in the specification's order
  localparam int DiagonalARow [8] = '{0, 0, 1, 1, 1, 0, 0, 1};
  localparam int DiagonalAColumn [8] = '{0, 1, 0, 1, -1, 2, -1, 2};
  localparam int DiagonalBRow [8] = '{0, 0, 1, 1, 0, 1, 0, 1};
  localparam int DiagonalBColumn [8] = '{0, 1, 0, 1, -1, 2, 2, -1};
  localparam int VerticalBRow [8] = '{0, 1, 0, 0, 1, 1, 0, 1};
  localparam int VerticalBColumn [8] = '{0, 0, -1, 1, -1, 1, -2, 2};
  localparam int HorizontalARow [8] = '{0, 0, 1, 1, -1, -1, 0, 0};
  localparam int HorizontalAColumn [8] = '{0, 1, 0, 1, 0, 1, -1, 2};
  localparam int HorizontalBRow [8] = '{0, 0, 1, 1, 0, 0, 1, 1};
  localparam int HorizontalBColumn [8] = '{0, 1, 0, 1, -1, 2, -1, 2};

  function automatic int model_clamp(int value);
    return (value < 0) ? 0 : ((value > 1023) ? 1023 : value);
  endfunction

  function automatic int model_cubic(int a, int b, int c, int d);
    return model_clamp((9 * (b + c) - (a + d) + 8) >>> 4);
  endfunction

  function automatic int model_term(int a, int b, int c);
    int value;
    value = a - 2 * b + c;
    return (value < 0) ? -value : value;
  endfunction

  // Decide with 0 for A, 1 for B and 2 for the blend
  function automatic int model_decide(int sum_a, int sum_b, int ratio);
    if (8 * sum_a < ratio * sum_b)
      return 0;
    if (8 * sum_b < ratio * sum_a)
      return 1;
    return 2;
  endfunction

  function automatic int model_pick(int decision, int value_a, int value_b);
    case (decision)
      0: return value_a;
      1: return value_b;
      default: return (value_a + value_b + 1) >> 1;
    endcase
  endfunction

  // Read a clamped original, plane 0 being Y, 1 Cb and 2 Cr
  function automatic int model_read(int plane, int row, int column);
    row = (row < 0) ? 0 : ((row >= model_height) ? model_height - 1 : row);
    column = (column < 0) ? 0 : ((column >= model_width) ? model_width - 1 : column);
    return model_plane[plane][row][column];
  endfunction

  // Load one frame of beats and rebuild the chroma of odd columns
  function automatic void model_load(int first_beat, int width, int height);
    model_width = width;
    model_height = height;
    for (int row = 0; row < height; row++) begin
      for (int column = 0; column < width; column++) begin
        logic [19:0] pixel;
        pixel = beat_memory[first_beat + row * width + column][19:0];
        model_plane[0][row][column] = int'(pixel[9:0]);
        if (column % 2 == 0)
          model_plane[1][row][column] = int'(pixel[19:10]);
        else
          model_plane[2][row][column - 1] = int'(pixel[19:10]);
      end
      for (int column = 1; column < width; column += 2) begin
        for (int plane = 1; plane < 3; plane++) begin
          if (column < width - 1)
            model_plane[plane][row][column] = (model_plane[plane][row][column - 1] +
                                               model_plane[plane][row][column + 1] + 1) >> 1;
          else
            model_plane[plane][row][column] = model_plane[plane][row][column - 1];
        end
      end
    end
  endfunction

  // Fill D(r+1/2, k+1/2) for k = -3 .. W+1, stored at k + 3
  function automatic void model_diagonal_row(int r, int ratio);
    for (int k = -3; k <= model_width + 1; k++) begin
      int sum_a;
      int sum_b;
      int decision;
      sum_a = 0;
      sum_b = 0;
      for (int n = 0; n < CurvTerms; n++) begin
        int i;
        int j;
        i = r + DiagonalARow[n];
        j = k + DiagonalAColumn[n];
        sum_a += model_term(model_read(0, i + 1, j - 1), model_read(0, i, j), model_read(0, i - 1, j + 1));
        i = r + DiagonalBRow[n];
        j = k + DiagonalBColumn[n];
        sum_b += model_term(model_read(0, i - 1, j - 1), model_read(0, i, j), model_read(0, i + 1, j + 1));
      end
      decision = model_decide(sum_a, sum_b, ratio);
      for (int plane = 0; plane < 3; plane++) begin
        model_below[plane][k + 3] = model_pick(decision,
          model_cubic(model_read(plane, r + 2, k - 1), model_read(plane, r + 1, k), model_read(plane, r, k + 1),
                      model_read(plane, r - 1, k + 2)),
          model_cubic(model_read(plane, r - 1, k - 1), model_read(plane, r, k), model_read(plane, r + 1, k + 1),
                      model_read(plane, r + 2, k + 2)));
      end
    end
  endfunction

  function automatic int model_d_term(int k);
    return model_term(model_below[0][k + 2], model_below[0][k + 3], model_below[0][k + 4]);
  endfunction

  function automatic int model_row_term(int i, int j);
    return model_term(model_read(0, i, j - 1), model_read(0, i, j), model_read(0, i, j + 1));
  endfunction

  function automatic int model_column_term(int i, int j);
    return model_term(model_read(0, i - 1, j), model_read(0, i, j), model_read(0, i + 1, j));
  endfunction

  // Compute the quads of the loaded frame into model_quads
  function automatic void model_frame(int ratio);
    for (int r = 0; r < model_height; r++) begin
      model_diagonal_row(r, ratio);
      if (r == 0)
        model_above = model_below;
      for (int c = 0; c < model_width; c++) begin
        int terms_a [8];
        int sum_a;
        int sum_b;
        int decision;
        int v [3];
        int h;
        logic [39:0] top;
        logic [39:0] bot;

        // V(r+1/2, c)
        terms_a[0] = model_d_term(c - 1);
        terms_a[1] = model_d_term(c);
        terms_a[2] = model_row_term(r, c);
        terms_a[3] = model_row_term(r + 1, c);
        terms_a[4] = model_d_term(c - 2);
        terms_a[5] = model_d_term(c + 1);
        terms_a[6] = model_row_term(r - 1, c);
        terms_a[7] = model_row_term(r + 2, c);
        sum_a = 0;
        sum_b = 0;
        for (int n = 0; n < CurvTerms; n++) begin
          sum_a += terms_a[n];
          sum_b += model_column_term(r + VerticalBRow[n], c + VerticalBColumn[n]);
        end
        decision = model_decide(sum_a, sum_b, ratio);
        for (int plane = 0; plane < 3; plane++)
          v[plane] = model_pick(decision,
            model_cubic(model_below[plane][c + 1], model_below[plane][c + 2], model_below[plane][c + 3],
                        model_below[plane][c + 4]),
            model_cubic(model_read(plane, r - 1, c), model_read(plane, r, c), model_read(plane, r + 1, c),
                        model_read(plane, r + 2, c)));

        // H(r, c+1/2)
        sum_a = 0;
        sum_b = 0;
        for (int n = 0; n < CurvTerms; n++) begin
          sum_a += model_row_term(r + HorizontalARow[n], c + HorizontalAColumn[n]);
          sum_b += model_column_term(r + HorizontalBRow[n], c + HorizontalBColumn[n]);
        end
        decision = model_decide(sum_a, sum_b, ratio);
        h = model_pick(decision,
          model_cubic(model_read(0, r, c - 1), model_read(0, r, c), model_read(0, r, c + 1), model_read(0, r, c + 2)),
          (model_above[0][c + 3] + model_below[0][c + 3] + 1) >> 1);

        top = {10'(model_read(2, r, c)), 10'(h), 10'(model_read(1, r, c)), 10'(model_read(0, r, c))};
        bot = {10'(v[2]), 10'(model_below[0][c + 3]), 10'(v[1]), 10'(v[0])};
        model_quads[r * model_width + c] = {c == model_width - 1, r == 0 && c == 0, bot, top};
      end
      model_above = model_below;
    end
  endfunction

  // Check the model against every whole frame of a case made by the reference model
  function automatic void model_check_case(int id);
    int size;
    int wrong;
    size = case_width[id] * case_height[id];
    if (case_width[id] > ModelMaxWidth || case_height[id] > ModelMaxHeight || case_beats[id] != case_quads[id]) begin
      note_error($sformatf("the bench's model cannot take case %s", case_name[id]));
      return;
    end
    wrong = 0;
    for (int frame = 0; frame < case_frames[id]; frame++) begin
      model_load(case_beat_base[id] + frame * size, case_width[id], case_height[id]);
      model_frame(case_blend[id]);
      for (int i = 0; i < size; i++) begin
        if (model_quads[i] !== quad_memory[case_quad_base[id] + frame * size + i]) begin
          wrong++;
          if (wrong <= 3)
            note_error($sformatf("bench model differs at %s: model %s, case file %s", quad_place(id, frame * size + i),
                                 quad_text(model_quads[i]), quad_text(quad_memory[case_quad_base[id] + frame * size + i])));
        end
      end
    end
    $display("[%s] bench model agrees with case %s on %0d of %0d quads", now(), case_name[id],
             case_quads[id] - wrong, case_quads[id]);
  endfunction

  // Make a case of random frames, each with a column of alternating peaks and troughs at one edge
  // Luma stays in bands with bit 8 clear and the peaks have bit 7 clear, so the curvature terms of the clamped
  // columns past each edge meet carry patterns that the other cases never reach.
  task automatic make_peaks_case(input string name, output int id);
    int unsigned state;
    int width;
    int height;
    int size;
    if (case_count == MaxCases)
      fail_now("too many cases for the bench's case table");
    id = case_count;
    case_count++;
    width = ModelMaxWidth;
    height = ModelMaxHeight;
    size = width * height;
    case_name[id] = name;
    case_width_words[id] = width / 6;
    case_width[id] = width;
    case_height[id] = height;
    case_blend[id] = 7;
    case_frames[id] = 2;
    case_beat_base[id] = beat_fill;
    case_beats[id] = 2 * size;
    case_quad_base[id] = quad_fill;
    case_quads[id] = 2 * size;
    state = 32'h6D2B_79F5;
    for (int frame = 0; frame < 2; frame++) begin
      int band;
      int edge_column;
      band = (frame == 0) ? 0 : 512;
      edge_column = (frame == 0) ? 0 : width - 1;
      for (int row = 0; row < height; row++) begin
        for (int column = 0; column < width; column++) begin
          int luma;
          state = xorshift(state);
          luma = band + int'(state % 256);
          if (column == edge_column)
            luma = (row % 2 == 1) ? band + 96 + int'(state % 32) : band + int'(state % 64);
          beat_memory[beat_fill] = {column == width - 1, row == 0 && column == 0, 10'(state >> 8), 10'(luma)};
          beat_fill++;
        end
      end
      model_load(case_beat_base[id] + frame * size, width, height);
      model_frame(case_blend[id]);
      for (int i = 0; i < size; i++)
        quad_memory[quad_fill + i] = model_quads[i];
      quad_fill += size;
    end
    classify_beats(id);
    $display("[%s] case %s made by the bench: %0d x %0d, BLEND %0d, %0d frames", now(), name, width, height,
             case_blend[id], case_frames[id]);
  endtask

  // Start clocks at random phases
  task automatic start_clocks();
    real pix_phase;
    real mem_phase;
    real ahb_phase;
    pix_phase = 0.001 * (main_random() % 1000) * pix_period_ns;
    mem_phase = 0.001 * (main_random() % 1000);
    ahb_phase = 0.001 * (main_random() % 2500);
    $display("[%s] clock phases: clk_pix %0.3f ns (period %0.4f ns), clk_mem %0.3f ns, clk_ahb %0.3f ns", now(),
             pix_phase, pix_period_ns, mem_phase, ahb_phase);
    fork
      begin
        #(pix_phase);
        forever begin
          clk_pix = 1'b1;
          #(pix_period_ns / 2.0);
          clk_pix = 1'b0;
          #(pix_period_ns / 2.0);
        end
      end
      begin
        #(mem_phase);
        forever begin
          clk_mem = 1'b1;
          #0.5;
          clk_mem = 1'b0;
          #0.5;
        end
      end
      begin
        #(ahb_phase);
        forever begin
          clk_ahb = 1'b1;
          #1.25;
          clk_ahb = 1'b0;
          #1.25;
        end
      end
    join_none
  endtask

  // Drive and check the frame-buffer bus
  logic [543:0] dma_history [0:2];
  int dma_cycle = 0;
  int dma_errors = 0;

  always @(negedge clk_mem) begin
    logic [543:0] beat;
    if (dma_cycle >= 2 && dma_out !== dma_history[(dma_cycle - 2) % 3]) begin
      logic [543:0] difference;
      int first_bit;
      difference = dma_out ^ dma_history[(dma_cycle - 2) % 3];
      first_bit = -1;
      for (int i = 543; i >= 0; i--) begin
        if (difference[i] !== 1'b0)
          first_bit = i;
      end
      dma_errors++;
      if (dma_errors <= 5)
        note_error($sformatf("dma_out differs from dma_in two clk_mem edges earlier, first at bit %0d", first_bit));
    end
    for (int i = 0; i < 17; i++)
      beat[32 * i +: 32] = mem_random();
    dma_in = beat;
    dma_history[dma_cycle % 3] = beat;
    dma_cycle++;
  end

  // Check AHB-Lite outputs
  logic ahb_reset_sampled = 1'b0;
  int ahb_cycle = 0;
  int ahb_output_errors = 0;

  always @(posedge clk_ahb)
    ahb_reset_sampled <= ~ahb_hresetn & ~test_mode;

  // Time STATUS reads after a pixel reset
  // The status sender waits 15 clk_pix cycles after its own reset before it loads a word, and the word then needs
  // two clk_ahb edges through the synchroniser, so a read taken earlier must still show the flags of before the reset.
  localparam real AhbPeriodNs = 2.5;
  localparam int StatusSettleCycles = 15;

  bit status_watch = 0;
  real status_fresh_ns = 0.0;
  logic status_read_taken = 1'b0;
  real status_read_ns = 0.0;
  int status_fresh_reads = 0;
  real status_fresh_first_ns = 0.0;

  always @(posedge clk_ahb) begin
    status_read_taken <= ahb_hresetn & ahb_hsel & ahb_hready & ahb_htrans[1] & ~ahb_hwrite &
                         (ahb_haddr[11:2] == AddrStatus[11:2]);
    status_read_ns <= $realtime;
  end

  always @(negedge clk_ahb) begin
    ahb_cycle++;
    if (status_watch && status_read_taken && (ahb_hrdata & ErrorMask) == '0) begin
      if (status_fresh_reads == 0)
        status_fresh_first_ns = status_read_ns;
      status_fresh_reads++;
      if (status_read_ns < status_fresh_ns)
        note_error($sformatf("STATUS read at %0.3f ns shows the flags cleared by a pixel reset, before %0.3f ns %s",
                             status_read_ns, status_fresh_ns,
                             "(the status sender's wait after the reset and two clk_ahb synchroniser edges)"));
    end
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || (ahb_reset_sampled && ahb_hrdata !== '0)) begin
      ahb_output_errors++;
      if (ahb_output_errors <= 5)
        note_error($sformatf("ahb_hreadyout %b, ahb_hresp %b, ahb_hrdata 0x%08h after edge with ahb_hresetn %b: %s",
                             ahb_hreadyout, ahb_hresp, ahb_hrdata, ~ahb_reset_sampled,
                             "HREADYOUT must be 1 and HRESP 0 from the first edge, HRDATA 0 after a reset edge"));
    end
  end

  // Every input changes at a falling edge of its clock, so no gated clock in the design sees it change on its own
  // edge. Outputs are sampled there too, as they come from registers.
  typedef struct packed {
    int first;
    int count;
  } segment_t;

  typedef struct packed {
    int case_id;
    int index;
  } expect_t;

  int pix_cycle = 0;
  int pix_reset_state = 1;
  int pix_reset_edges = 8;
  int pix_reset_low = 0;
  int pix_reset_tail = 0;
  int pix_reset_request = 0;
  bit pix_reset_acted = 0;
  bit ready_window = 0;
  bit pix_reset_window = 0;
  int pix_reset_errors = 0;
  int pix_reset_count = 0;

  segment_t source_segments [$];
  bit source_busy = 0;
  bit source_offering = 0;
  bit source_stale = 0;
  bit source_line_open = 0;
  bit source_prompt = 0;
  int source_next = 0;
  int source_last = 0;
  int source_wait = 0;
  int source_bubble = 0;
  int source_line_start = 0;
  int source_mode = FixedGap;
  int source_gap = 8;
  int source_bubble_percent = 0;
  bit source_check_ready = 0;
  int source_accepted = 0;
  int source_valid_cycles = 0;
  int source_first_offer = -1;
  real video_start_ns = 0.0;
  real video_end_ns = 0.0;
  int ready_errors = 0;

  expect_t expected [$];
  int sink_mode = ReadyHigh;
  int sink_low_percent = 40;
  int sink_run = 0;
  bit sink_level = 1'b1;
  bit sink_stalled = 0;
  logic [81:0] sink_stalled_value = '0;
  int quads_taken = 0;
  int quad_mismatches = 0;
  int hold_errors = 0;
  int last_quad_cycle = 0;
  int last_progress_cycle = 0;
  int cositing_case = -1;
  int cositing_frame = -1;
  int cositing_checked = 0;

  function automatic void drop_expected(string reason);
    if (expected.size() > 0)
      $display("[%s] %0d quads due are dropped at the %s", now(), expected.size(), reason);
    expected.delete();
  endfunction

  function automatic void check_quad(logic [81:0] seen);
    expect_t entry;
    int slot;
    logic [81:0] wanted;
    quads_taken++;
    last_quad_cycle = pix_cycle;
    video_end_ns = $realtime;
    last_progress_cycle = pix_cycle;
    if (expected.size() == 0) begin
      quad_mismatches++;
      if (quad_mismatches <= MaxPrinted)
        note_error($sformatf("extra quad, none expected: %s", quad_text(seen)));
      return;
    end
    entry = expected.pop_front();
    slot = case_quad_base[entry.case_id] + entry.index;
    wanted = quad_memory[slot];
    take_cycle[slot] = pix_cycle;
    if (seen !== wanted) begin
      quad_mismatches++;
      if (quad_mismatches <= MaxPrinted)
        note_error($sformatf("quad mismatch at %s: expected %s, seen %s", quad_place(entry.case_id, entry.index),
                             quad_text(wanted), quad_text(seen)));
      else if (quad_mismatches == MaxPrinted + 1)
        note_error("further quad mismatches are counted but not printed");
    end
    if (entry.case_id == cositing_case &&
        entry.index / (case_width[entry.case_id] * case_height[entry.case_id]) == cositing_frame &&
        entry.index % case_width[entry.case_id] == 20) begin
      cositing_checked++;
      if (seen[19:10] != 10'd200 || seen[39:30] != 10'd200)
        note_error($sformatf("co-siting: %s carries Cb %0d in output column 40 and Cr %0d in column 41, not 200",
                             quad_place(entry.case_id, entry.index), seen[19:10], seen[39:30]));
    end
  endfunction

  always @(negedge clk_pix) begin
    logic ready_seen;
    logic valid_seen;
    logic [81:0] quad_seen;
    pix_cycle++;
    ready_seen = pix_ready;
    valid_seen = quad_valid;
    quad_seen = {quad_eol, quad_sof, quad_bot, quad_top};

    // Step the pixel reset. The synchronised reset is active at the edges from the fourth after rst_pix_n falls to
    // the third after it rises. pix_ready must be low before each of them, and quad_valid after the first.
    ready_window = 0;
    pix_reset_window = 0;
    case (pix_reset_state)
      1: begin
        pix_reset_low++;
        if (pix_reset_low >= 3)
          ready_window = 1;
        if (pix_reset_low >= 4)
          pix_reset_window = 1;
        if (pix_reset_low == 4)
          drop_expected("pixel reset");
        if (pix_reset_low >= pix_reset_edges) begin
          rst_pix_n = 1'b1;
          pix_reset_state = 2;
          pix_reset_tail = 0;
        end
      end
      2: begin
        pix_reset_tail++;
        pix_reset_window = 1;
        if (pix_reset_tail <= 2)
          ready_window = 1;
        if (pix_reset_tail == 3) begin
          if (status_watch)
            status_fresh_ns = $realtime - pix_period_ns / 2.0 + StatusSettleCycles * pix_period_ns + 2 * AhbPeriodNs;
          pix_reset_state = 0;
          pix_reset_acted = 1;
          source_stale = 0;
          source_prompt = 1;
          last_progress_cycle = pix_cycle;
        end
      end
      default: begin
        if (pix_reset_request > 0) begin
          rst_pix_n = 1'b0;
          pix_reset_edges = pix_reset_request;
          pix_reset_request = 0;
          pix_reset_state = 1;
          pix_reset_low = 0;
          pix_reset_count++;
          $display("[%s] rst_pix_n falls for %0d clk_pix edges", now(), pix_reset_edges);
          source_segments.delete();
          source_stale = source_offering || source_stale;
          source_busy = 0;
          source_offering = 0;
          source_line_open = 0;
          source_wait = 0;
        end
      end
    endcase

    // Check ports held in reset
    if ((ready_window && ready_seen !== 1'b0) || (pix_reset_window && valid_seen !== 1'b0)) begin
      pix_reset_errors++;
      if (pix_reset_errors <= 5)
        note_error($sformatf("pix_ready %b, quad_valid %b before edge %0d of a pixel reset low for %0d edges %s",
                             ready_seen, valid_seen,
                             (pix_reset_state == 1) ? pix_reset_low + 1 : pix_reset_edges + pix_reset_tail + 1,
                             pix_reset_edges, $sformatf("(the synchronised reset acts at edges 4 to %0d)",
                                                        pix_reset_edges + 3)));
    end

    // Drive quad_ready and take quads
    case (sink_mode)
      ReadyHigh: quad_ready = 1'b1;
      ReadyLow: quad_ready = 1'b0;
      default: begin
        if (sink_run == 0) begin
          sink_level = (pix_random() % 100) >= sink_low_percent;
          sink_run = 1 + int'(pix_random() % ((pix_random() % 8 == 0) ? 40 : 6));
        end
        sink_run--;
        quad_ready = sink_level;
      end
    endcase
    if (pix_reset_acted && !pix_reset_window) begin
      if (sink_stalled && (valid_seen !== 1'b1 || quad_seen !== sink_stalled_value)) begin
        hold_errors++;
        if (hold_errors <= 5)
          note_error($sformatf("quad output changed while quad_ready was low: was %s, now valid %b %s",
                               quad_text(sink_stalled_value), valid_seen, quad_text(quad_seen)));
      end
      if (valid_seen === 1'b1 && quad_ready)
        check_quad(quad_seen);
      sink_stalled = valid_seen === 1'b1 && !quad_ready;
      sink_stalled_value = quad_seen;
    end else begin
      sink_stalled = 0;
    end

    // Offer pixels
    if (pix_reset_state == 0) begin
      if (!source_busy && source_segments.size() > 0) begin
        segment_t segment;
        segment = source_segments.pop_front();
        source_next = segment.first;
        source_last = segment.first + segment.count;
        source_busy = segment.count > 0;
      end
      if (source_busy && !source_offering) begin
        if (source_wait > 0) begin
          source_wait--;
        end else if (source_mode == RandomGap && !source_prompt && source_bubble > 0) begin
          source_bubble--;
        end else if (source_mode == RandomGap && !source_prompt && (pix_random() % 100) < source_bubble_percent) begin
          source_bubble = int'(pix_random() % 6);
        end else begin
          source_offering = 1;
          source_prompt = 0;
          if (source_first_offer < 0) begin
            source_first_offer = pix_cycle;
            video_start_ns = $realtime;
          end
          if (!source_line_open) begin
            source_line_open = 1;
            source_line_start = pix_cycle;
          end
        end
      end
    end
    if (pix_reset_state == 0 && !source_busy)
      source_prompt = 0;
    if (source_offering) begin
      {pix_eol, pix_sof, pix_data} = beat_memory[source_next];
      pix_valid = 1'b1;
      source_valid_cycles++;
      if (ready_seen === 1'b1) begin
        accept_cycle[source_next] = pix_cycle;
        source_accepted++;
        last_progress_cycle = pix_cycle;
        source_offering = 0;
        if (beat_memory[source_next][21]) begin
          source_line_open = 0;
          case (source_mode)
            Nominal: source_wait = source_line_start + LinePeriod - pix_cycle - 1;
            FixedGap: source_wait = source_gap;
            default: source_wait = source_gap + int'(pix_random() % 24);
          endcase
          if (source_wait < 0)
            source_wait = 0;
        end
        source_next++;
        if (source_next == source_last)
          source_busy = 0;
      end else if (source_check_ready && ready_required[source_next]) begin
        ready_errors++;
        if (ready_errors <= 5)
          note_error($sformatf("pix_ready low inside a whole line after whole lines, with %s, at %s",
                               "8 or more clocks of blanking and quad_ready high", beat_place(source_next)));
      end
    end else if (!source_stale) begin
      pix_valid = 1'b0;
    end
  end

  // Queue pixels and expected quads
  function automatic void queue_beats(int id, int first, int count);
    segment_t segment;
    segment.first = case_beat_base[id] + first;
    segment.count = count;
    source_segments.push_back(segment);
  endfunction

  function automatic void expect_quads(int id, int first, int count);
    expect_t entry;
    for (int i = first; i < first + count; i++) begin
      entry.case_id = id;
      entry.index = i;
      expected.push_back(entry);
    end
  endfunction

  function automatic void queue_frames(int id, int first_frame, int frames);
    int beats_per_frame;
    int quads_per_frame;
    beats_per_frame = case_width[id] * case_height[id];
    quads_per_frame = beats_per_frame;
    queue_beats(id, first_frame * beats_per_frame, frames * beats_per_frame);
    expect_quads(id, first_frame * quads_per_frame, frames * quads_per_frame);
  endfunction

  function automatic void queue_case(int id);
    queue_beats(id, 0, case_beats[id]);
    expect_quads(id, 0, case_quads[id]);
  endfunction

  // Queue one case's frame against another's output
  function automatic void queue_frame_as(int input_id, int output_id, int frame);
    int size;
    size = case_width[input_id] * case_height[input_id];
    queue_beats(input_id, frame * size, size);
    expect_quads(output_id, frame * size, size);
  endfunction

  function automatic void set_timing(int mode, int gap, int bubble_percent, int ready_mode, bit check_ready);
    source_mode = mode;
    source_gap = gap;
    source_bubble_percent = bubble_percent;
    sink_mode = ready_mode;
    source_check_ready = check_ready;
  endfunction

  function automatic int stall_limit();
    int longest;
    longest = 48;
    for (int id = 0; id < case_count; id++) begin
      if (case_width[id] > longest)
        longest = case_width[id];
    end
    return 4 * (longest + 64) + 3000 + 3 * source_gap;
  endfunction

  task automatic wait_pixel_cycles(int count);
    repeat (count) @(negedge clk_pix);
  endtask

  // Wait on the pixel side
  localparam int WaitAccepted = 0;
  localparam int WaitSourceIdle = 1;
  localparam int WaitQuads = 2;
  localparam int WaitFirstPixel = 3;

  bit wait_busy = 0;
  int wait_kind = WaitQuads;
  int wait_target = 0;
  string wait_label = "";

  task automatic pixel_wait(int kind, int target, string what);
    wait_kind = kind;
    wait_target = target;
    wait_label = what;
    wait_busy = 1;
    wait (!wait_busy);
  endtask

  task automatic wait_accepted(int target);
    pixel_wait(WaitAccepted, target, "");
  endtask

  task automatic wait_source_idle(string what);
    pixel_wait(WaitSourceIdle, 0, what);
  endtask

  task automatic wait_quads(string what);
    pixel_wait(WaitQuads, 0, what);
  endtask

  task automatic wait_first_pixel(int accepted_mark, string what);
    pixel_wait(WaitFirstPixel, accepted_mark, what);
  endtask

  function automatic bit pixel_wait_over();
    case (wait_kind)
      WaitAccepted: return source_accepted >= wait_target;
      WaitSourceIdle: return !(source_busy || source_offering || source_segments.size() > 0);
      WaitFirstPixel: return source_accepted != wait_target;
      default: return !(source_busy || source_offering || source_segments.size() > 0 || expected.size() > 0);
    endcase
  endfunction

  initial begin
    forever begin
      int start;
      int count;
      int next_report;
      wait (wait_busy);
      start = pix_cycle;
      count = expected.size();
      next_report = pix_cycle + 5000;
      while (!pixel_wait_over()) begin
        @(negedge clk_pix);
        if (wait_kind == WaitQuads && pix_cycle >= next_report) begin
          $display("[%s] %s: %0d pixels accepted, %0d quads taken, %0d quads to come", now(), wait_label,
                   source_accepted, quads_taken, expected.size());
          next_report += 5000;
        end
        if (wait_kind == WaitFirstPixel && pix_cycle - start > 100)
          fail_now($sformatf("%s: pix_ready did not rise within 100 clk_pix cycles after the reset", wait_label));
        if (pix_cycle - ((last_progress_cycle > start) ? last_progress_cycle : start) > stall_limit()) begin
          if (expected.size() > 0)
            fail_now($sformatf("%s: %0d quads missing, the first at %s (no progress for %0d cycles, pix_ready %b)",
                               wait_label, expected.size(), quad_place(expected[0].case_id, expected[0].index),
                               stall_limit(), pix_ready));
          else
            fail_now($sformatf("%s: no pixel taken for %0d cycles, pix_ready %b, at %s", wait_label, stall_limit(),
                               pix_ready, beat_place(source_next)));
        end
      end
      if (wait_kind == WaitQuads)
        $display("[%s] %s: %0d quads compared", now(), wait_label, count);
      if (wait_kind == WaitFirstPixel)
        $display("[%s] %s: first pixel taken %0d cycles after the synchronised reset ended", now(), wait_label,
                 pix_cycle - start);
      wait_busy = 0;
    end
  end

  // Expect no quads for a while
  task automatic expect_silence(int cycles, string what);
    int taken_mark;
    taken_mark = quads_taken;
    wait_pixel_cycles(cycles);
    if (quads_taken != taken_mark)
      note_error($sformatf("%s: %0d quads appeared where none were due", what, quads_taken - taken_mark));
  endtask

  task automatic pix_reset_begin(int clock_edges);
    pix_reset_request = clock_edges;
    while (pix_reset_request != 0)
      @(negedge clk_pix);
  endtask

  task automatic pix_reset_end();
    while (pix_reset_state != 0)
      @(negedge clk_pix);
  endtask

  // Pulse rst_pix_n with test_mode high, which must hold the synchronised reset off
  // test_mode stays high until the synchroniser has taken rst_pix_n high again.
  task automatic pix_reset_in_test_mode(int clock_edges);
    @(negedge clk_pix);
    test_mode = 1'b1;
    rst_pix_n = 1'b0;
    $display("[%s] rst_pix_n falls for %0d clk_pix edges with test_mode high", now(), clock_edges);
    repeat (clock_edges) @(negedge clk_pix);
    rst_pix_n = 1'b1;
    repeat (4) @(negedge clk_pix);
    test_mode = 1'b0;
  endtask

  // Queue AHB-Lite operations
  typedef struct packed {
    logic [2:0] kind;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    logic [31:0] mask;
    logic [7:0] count;
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  logic [31:0] ahb_last_read = '0;

  function automatic logic [31:0] lane_mask(logic [11:0] address, logic [2:0] size);
    case (size)
      3'd0: return 32'h0000_00FF << (8 * address[1:0]);
      3'd1: return 32'h0000_FFFF << (16 * address[1]);
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic void ahb_push(logic [2:0] kind, logic [11:0] address, logic [2:0] size, logic [31:0] data,
                                   logic [31:0] mask, int count);
    ahb_op_t op;
    op.kind = kind;
    op.address = address;
    op.size = size;
    op.data = data;
    op.mask = mask;
    op.count = count[7:0];
    ahb_ops.push_back(op);
  endfunction

  function automatic void push_write(logic [11:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    ahb_push(OpWrite, address, size, data, '0, 0);
  endfunction

  // Compare reads on their own lanes
  function automatic void push_read(logic [11:0] address, logic [31:0] expected_data = '0, logic [31:0] mask = '0,
                                    logic [2:0] size = 3'd2);
    ahb_push(OpRead, address, size, expected_data, mask & lane_mask(address, size), 0);
  endfunction

  function automatic void push_reset(int clock_edges);
    ahb_push(OpReset, '0, 3'd2, '0, '0, clock_edges);
  endfunction

  function automatic void push_idle(int cycles);
    for (int i = 0; i < cycles; i++)
      ahb_push(OpIdle, '0, 3'd2, '0, '0, 0);
  endfunction

  task automatic ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = ahb_random();
    ahb_hsize = 3'd2;
  endtask

  // Run AHB-Lite operations back to back
  bit ahb_busy = 0;
  bit ahb_polling = 0;
  logic [31:0] poll_mask = '0;
  logic [31:0] poll_value = '0;
  int poll_reads = 0;
  string poll_label = "";

  task automatic ahb_run();
    ahb_polling = 0;
    ahb_busy = 1;
    wait (!ahb_busy);
  endtask

  // Poll STATUS
  task automatic poll_status(logic [31:0] mask, logic [31:0] value, int reads, string what);
    poll_mask = mask;
    poll_value = value;
    poll_reads = reads;
    poll_label = what;
    ahb_polling = 1;
    ahb_busy = 1;
    wait (!ahb_busy);
  endtask

  initial begin
    forever begin
      wait (ahb_busy);
      if (ahb_polling) begin
        int reads;
        reads = 0;
        do begin
          push_read(AddrStatus);
          ahb_execute();
          reads++;
          if (reads == poll_reads && (ahb_last_read & poll_mask) != (poll_value & poll_mask))
            fail_now($sformatf("%s: STATUS reads 0x%08h after %0d reads, expected 0x%08h under mask 0x%08h",
                               poll_label, ahb_last_read, reads, poll_value, poll_mask));
        end while ((ahb_last_read & poll_mask) != (poll_value & poll_mask));
      end else begin
        ahb_execute();
      end
      ahb_busy = 0;
    end
  end

  task automatic ahb_execute();
    ahb_op_t address_op;
    ahb_op_t data_op;
    bit address_busy;
    bit data_busy;
    int waits;
    address_busy = 0;
    data_busy = 0;
    waits = 0;
    address_op = '0;
    data_op = '0;
    @(negedge clk_ahb);
    forever begin
      bit hold;
      bit ready;
      if (!address_busy && ahb_ops.size() > 0) begin
        address_op = ahb_ops.pop_front();
        address_busy = 1;
        if (address_op.kind == OpReset) begin
          // Abort the transfer in flight
          address_busy = 0;
          data_busy = 0;
          ahb_drive_idle();
          ahb_other_wait = 1'b0;
          ahb_hresetn = 1'b0;
          $display("[%s] ahb_hresetn falls for %0d clk_ahb edges", now(), address_op.count);
          repeat (address_op.count) @(negedge clk_ahb);
          ahb_hresetn = 1'b1;
          continue;
        end
      end

      // Data phase
      hold = data_busy && data_op.kind == OpForeign && waits > 0;
      ahb_other_wait = hold;
      ready = ahb_hreadyout === 1'b1 && !hold;
      if (data_busy && data_op.kind == OpWrite)
        ahb_hwdata = (data_op.data & lane_mask(data_op.address, data_op.size)) |
                     (ahb_random() & ~lane_mask(data_op.address, data_op.size));
      else
        ahb_hwdata = ahb_random();

      // Address phase
      if (address_busy) begin
        ahb_haddr = address_op.address;
        ahb_hsize = address_op.size;
        case (address_op.kind)
          OpRead: begin
            ahb_hsel = 1'b1;
            ahb_htrans = (address_op.count == 1) ? 2'b11 : 2'b10;
            ahb_hwrite = 1'b0;
          end
          OpWrite: begin
            ahb_hsel = 1'b1;
            ahb_htrans = (address_op.count == 1) ? 2'b11 : 2'b10;
            ahb_hwrite = 1'b1;
          end
          OpForeign: begin
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b10;
            ahb_hwrite = 1'b1;
          end
          OpBusy: begin
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b01;
            ahb_hwrite = 1'b1;
          end
          default: begin
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b00;
            ahb_hwrite = 1'b1;
          end
        endcase
      end else begin
        ahb_drive_idle();
      end

      // Advance the pipeline
      if (ready) begin
        if (data_busy && data_op.kind == OpRead) begin
          ahb_last_read = ahb_hrdata;
          if ((ahb_hrdata & data_op.mask) !== (data_op.data & data_op.mask))
            note_error($sformatf("AHB read of 0x%03h (hsize %0d) returned 0x%08h, expected 0x%08h under mask 0x%08h",
                                 data_op.address, data_op.size, ahb_hrdata, data_op.data, data_op.mask));
        end
        data_op = address_op;
        data_busy = address_busy && (address_op.kind == OpRead || address_op.kind == OpWrite ||
                                     address_op.kind == OpForeign);
        waits = (address_busy && address_op.kind == OpForeign) ? address_op.count : 0;
        address_busy = 0;
      end else if (hold) begin
        waits--;
      end

      if (!address_busy && !data_busy && ahb_ops.size() == 0)
        break;
      @(negedge clk_ahb);
    end
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
    push_read(address);
    ahb_run();
    value = ahb_last_read;
  endtask

  task automatic ahb_initial_reset(int clock_edges);
    repeat (clock_edges) @(negedge clk_ahb);
    ahb_hresetn = 1'b1;
    $display("[%s] ahb_hresetn released after %0d clk_ahb edges", now(), clock_edges);
  endtask

  function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address)
      AddrId: return 32'hFFFF_FFFF;
      AddrWidth: return 32'h0000_03FF;
      AddrHeight: return 32'h0000_0FFF;
      AddrBlend: return 32'h0000_000F;
      default: return 32'h0000_0000;
    endcase
  endfunction

  task automatic wait_config_sent(string what);
    poll_status(PendingMask, '0, 200, {what, ": CONFIG_PENDING did not clear"});
  endtask

  // Configure a case
  task automatic configure(int id);
    push_write(AddrWidth, case_width_words[id]);
    push_write(AddrHeight, case_height[id]);
    push_write(AddrBlend, case_blend[id]);
    push_read(AddrWidth, case_width_words[id], field_mask(AddrWidth));
    push_read(AddrHeight, case_height[id], field_mask(AddrHeight));
    push_read(AddrBlend, case_blend[id], field_mask(AddrBlend));
    ahb_run();
    wait_config_sent({"settings of ", case_name[id]});
    $display("[%s] settings of %s written: WIDTH %0d, HEIGHT %0d, BLEND %0d", now(), case_name[id],
             case_width_words[id], case_height[id], case_blend[id]);
  endtask

  task automatic check_settings(int width_words, int height, int blend, string what);
    push_read(AddrId, IdValue, '1);
    push_read(AddrWidth, width_words, field_mask(AddrWidth));
    push_read(AddrHeight, height, field_mask(AddrHeight));
    push_read(AddrBlend, blend, field_mask(AddrBlend));
    ahb_run();
    $display("[%s] %s: registers read back", now(), what);
  endtask

  // Reset both domains from time zero
  task automatic start_run(int pix_edges, int ahb_edges);
    pix_reset_edges = pix_edges;
    start_clocks();
    ahb_initial_reset(ahb_edges);
    pix_reset_end();
    $display("[%s] both resets done (rst_pix_n %0d clk_pix edges, ahb_hresetn %0d clk_ahb edges)", now(), pix_edges,
             ahb_edges);
  endtask

  // Run the workload at nominal timing
  task automatic run_workload();
    int id;
    int beats;
    int width;
    int first_latency;
    int largest;
    int valid_before;
    int accepted_before;
    real ratio;
    start_run(8, 4);
    id = case_id("workload");
    configure(id);
    set_timing(Nominal, 0, 0, ReadyHigh, 1);
    valid_before = source_valid_cycles;
    accepted_before = source_accepted;
    source_first_offer = -1;
    queue_case(id);
    wait_quads("workload");

    beats = case_beats[id];
    width = case_width[id];
    first_latency = take_cycle[case_quad_base[id]] - accept_cycle[case_beat_base[id]];
    largest = first_latency;
    for (int row = 0; row < beats / width; row++) begin
      int row_largest;
      int row_smallest;
      row_largest = 0;
      row_smallest = 1 << 30;
      for (int column = 0; column < width; column++) begin
        int index;
        int latency;
        index = row * width + column;
        latency = take_cycle[case_quad_base[id] + index] - accept_cycle[case_beat_base[id] + index];
        if (latency > row_largest)
          row_largest = latency;
        if (latency < row_smallest)
          row_smallest = latency;
      end
      $display("[%s] workload row %0d: latency %0d to %0d clk_pix cycles", now(), row, row_smallest, row_largest);
      if (row_smallest != first_latency || row_largest != first_latency)
        note_error($sformatf("latency of row %0d is %0d to %0d cycles, row 0 column 0 has %0d: it must be fixed",
                             row, row_smallest, row_largest, first_latency));
      if (row_largest > largest)
        largest = row_largest;
    end
    ratio = real'(source_accepted - accepted_before) / real'(source_valid_cycles - valid_before);
    $display("FIGURE input_pixels_per_cycle %0.6f", ratio);
    $display("FIGURE latency_cycles %0d", largest);
    $display("FIGURE cycles %0d", last_quad_cycle - source_first_offer);
    $display("FIGURE video_start_ns %0.1f", video_start_ns);
    $display("FIGURE video_end_ns %0.1f", video_end_ns);
    if (source_accepted - accepted_before != source_valid_cycles - valid_before)
      note_error($sformatf("%0d pixels accepted in %0d cycles of pix_valid: one a clock is required",
                           source_accepted - accepted_before, source_valid_cycles - valid_before));
    if (largest > LatencyLimit)
      note_error($sformatf("latency %0d cycles exceeds two lines plus 20 cycles (%0d)", largest, LatencyLimit));
  endtask

  // Run the images with 8 clocks of blanking
  task automatic run_images();
    string names [5];
    int id;
    names = '{"edges", "chroma", "toprow", "blend0", "blend8"};
    start_run(8, 4);
    foreach (names[i]) begin
      id = case_id(names[i]);
      if (names[i] == "chroma")
        find_cositing_frame(id);
      configure(id);
      set_timing(FixedGap, 8, 0, ReadyHigh, 1);
      queue_case(id);
      wait_quads(names[i]);
    end
    if (cositing_checked != case_height[cositing_case])
      note_error($sformatf("co-siting checked on %0d quads, expected %0d", cositing_checked,
                           case_height[cositing_case]));

    // Check the bench's model, then run its own frames
    foreach (names[i])
      model_check_case(case_id(names[i]));
    id = case_id("peaks");
    configure(id);
    set_timing(FixedGap, 8, 0, ReadyHigh, 1);
    queue_case(id);
    wait_quads("peaks");
  endtask

  // Find the co-siting frame
  task automatic find_cositing_frame(int id);
    int size;
    size = case_width[id] * case_height[id];
    for (int frame = 0; frame < case_frames[id]; frame++) begin
      bit match;
      match = 1;
      for (int i = 0; i < size; i++) begin
        if (beat_memory[case_beat_base[id] + frame * size + i][19:10] != ((i % case_width[id] < 20) ? 100 : 200))
          match = 0;
      end
      if (match) begin
        cositing_case = id;
        cositing_frame = frame;
        $display("[%s] co-siting frame: %s frame %0d", now(), case_name[id], frame);
        return;
      end
    end
    fail_now("the chroma case holds no co-siting frame (C 100 before column 20, 200 from it)");
  endtask

  // Check that every quad of a frame is taken two line periods and 19 clocks after its pixel
  function automatic void check_line_latency(int id, int frame, string what);
    int width;
    int height;
    int beat_base;
    int quad_base;
    int period;
    int wrong;
    width = case_width[id];
    height = case_height[id];
    beat_base = case_beat_base[id] + frame * width * height;
    quad_base = case_quad_base[id] + frame * width * height;
    period = accept_cycle[beat_base + width] - accept_cycle[beat_base];
    for (int row = 2; row < height; row++) begin
      if (accept_cycle[beat_base + row * width] - accept_cycle[beat_base + (row - 1) * width] != period)
        note_error($sformatf("%s: row %0d started %0d cycles after the row before, not at the period of %0d", what, row,
                             accept_cycle[beat_base + row * width] - accept_cycle[beat_base + (row - 1) * width],
                             period));
    end
    wrong = 0;
    for (int i = 0; i < width * height; i++) begin
      int latency;
      latency = take_cycle[quad_base + i] - accept_cycle[beat_base + i];
      if (latency != 2 * period + 19) begin
        wrong++;
        if (wrong <= 3)
          note_error($sformatf("%s: quad at %s taken %0d cycles after its pixel, not 2 x %0d + 19 = %0d", what,
                               quad_place(id, frame * width * height + i), latency, period, 2 * period + 19));
      end
    end
    $display("[%s] %s: line period %0d, latency %0d on %0d of %0d quads", now(), what, period, 2 * period + 19,
             width * height - wrong, width * height);
  endfunction

  // Run frames at several line periods
  // The odd periods matter, because made rows are paced by the period that the window measures.
  task automatic run_periods();
    int edges_case;
    int small_case;
    int gaps [4];
    start_run(8, 4);
    edges_case = case_id("edges");
    small_case = case_id("small");
    gaps = '{9, 17, 45, 8};
    foreach (gaps[i]) begin
      set_timing(FixedGap, gaps[i], 0, ReadyHigh, 1);
      configure(edges_case);
      queue_frames(edges_case, 0, 1);
      wait_quads($sformatf("edges at %0d clocks of blanking", gaps[i]));
      check_line_latency(edges_case, 0, $sformatf("edges at %0d clocks of blanking", gaps[i]));
      configure(small_case);
      queue_frames(small_case, 0, 1);
      wait_quads($sformatf("small at %0d clocks of blanking", gaps[i]));
      check_line_latency(small_case, 0, $sformatf("small at %0d clocks of blanking", gaps[i]));
    end

    // Take a line period just over the nominal one
    set_timing(FixedGap, 4001 - case_width[small_case], 0, ReadyHigh, 1);
    queue_frames(small_case, 0, 1);
    wait_quads("small at a 4,001-clock line");
    check_line_latency(small_case, 0, "small at a 4,001-clock line");
  endtask

  // Run edges, chroma and lines with stalls
  task automatic run_stalls();
    string names [3];
    int id;
    names = '{"edges", "chroma", "lines"};
    start_run(8, 4);
    foreach (names[i]) begin
      id = case_id(names[i]);
      configure(id);
      set_timing(RandomGap, 2, 30, ReadyRandom, 0);
      sink_low_percent = 45;
      queue_case(id);
      wait_quads(names[i]);
    end
  endtask

  // Run broken lines at minimum blanking
  task automatic run_lines();
    int id;
    start_run(8, 4);
    id = case_id("lines");
    configure(id);
    set_timing(FixedGap, 8, 0, ReadyHigh, 1);
    queue_case(id);
    wait_quads("lines");
    check_error_flags(id, "lines");
  endtask

  task automatic check_error_flags(int id, string what);
    logic [31:0] wanted;
    wanted = {28'd0, case_flags[id]};
    poll_status(ErrorMask, wanted, 100, {what, ": STATUS flags"});
    $display("[%s] %s: STATUS flags %04b as the line rules give", now(), what, case_flags[id]);
  endtask

  // Reset the pixel side alone
  task automatic run_reset_pix();
    int id;
    int size;
    int accepted_mark;
    real earliest;
    real latest;
    start_run(8, 4);
    id = case_id("small");
    size = case_width[id] * case_height[id];
    configure(id);
    set_timing(FixedGap, 8, 0, ReadyHigh, 0);
    queue_frames(id, 0, 1);
    wait_quads("small before the resets");

    // Reset in mid-frame with quad_ready low
    queue_frames(id, 0, 1);
    wait_accepted(source_accepted + 2 * case_width[id] + 20);
    sink_mode = ReadyLow;
    wait_pixel_cycles(60);
    pix_reset_begin(6);
    accepted_mark = source_accepted;
    queue_beats(id, 0, size);
    pix_reset_end();
    expect_quads(id, 0, size);
    sink_mode = ReadyHigh;
    wait_first_pixel(accepted_mark, "pixel reset in mid-frame");
    wait_quads("small after a pixel reset in mid-frame");
    check_settings(case_width_words[id], case_height[id], case_blend[id], "after the pixel reset");
    poll_status(FramesMask, 1 << 16, 100, "FRAMES counted from the pixel reset");

    // Reset while made rows stream
    queue_frames(id, 0, 1);
    wait_source_idle("small");
    wait_pixel_cycles(case_width[id] + 30);
    pix_reset_begin(5);
    accepted_mark = source_accepted;
    queue_beats(id, 0, size);
    pix_reset_end();
    expect_quads(id, 0, size);
    wait_first_pixel(accepted_mark, "pixel reset in the frame's tail");
    wait_quads("small after a pixel reset in the frame's tail");
    check_settings(case_width_words[id], case_height[id], case_blend[id], "after the second pixel reset");

    // Hold the reset and read registers
    queue_frames(id, 0, 1);
    wait_accepted(source_accepted + case_width[id] + 7);
    pix_reset_begin(80);
    accepted_mark = source_accepted;
    queue_beats(id, 0, size);
    repeat (16) @(negedge clk_ahb);
    push_read(AddrStatus, PendingMask, PendingMask);
    push_read(AddrWidth, case_width_words[id], field_mask(AddrWidth));
    ahb_run();
    pix_reset_end();
    expect_quads(id, 0, size);
    wait_first_pixel(accepted_mark, "long pixel reset");
    wait_quads("small after a long pixel reset");
    queue_frames(id, 0, 1);
    wait_quads("small once more");
    poll_status(FramesMask | ErrorMask, 2 << 16, 100, "FRAMES and flags after the long pixel reset");

    // Run a frame through a pixel reset held off by test_mode
    queue_frames(id, 0, 1);
    wait_accepted(source_accepted + case_width[id] + 10);
    pix_reset_in_test_mode(6);
    wait_quads("small through a pixel reset held off by test_mode");
    poll_status(FramesMask | ErrorMask, 3 << 16, 100, "FRAMES kept through a pixel reset held off by test_mode");

    // Time the clearing of the flags after pixel resets at several offsets
    earliest = 1.0e12;
    latest = 0.0;
    for (int trial = 0; trial < 24; trial++) begin
      queue_beats(id, 1, 1);
      wait_source_idle("a pixel without pix_sof");
      poll_status(1 << SofMissing, 1 << SofMissing, 100, "SOF_MISSING before a pixel reset");
      wait_pixel_cycles(trial);
      status_fresh_ns = 1.0e12;
      status_fresh_reads = 0;
      status_watch = 1;
      for (int i = 0; i < 48; i++)
        push_read(AddrStatus);
      fork
        ahb_run();
        begin
          pix_reset_begin(4);
          pix_reset_end();
        end
      join
      status_watch = 0;
      if (status_fresh_reads == 0)
        poll_status(ErrorMask, 0, 100, "flags cleared by a pixel reset");
      else begin
        real delay;
        delay = status_fresh_first_ns - (status_fresh_ns - StatusSettleCycles * pix_period_ns - 2 * AhbPeriodNs);
        if (delay < earliest)
          earliest = delay;
        if (delay > latest)
          latest = delay;
      end
    end
    $display("[%s] cleared flags first read %0.1f to %0.1f ns after the synchronised pixel reset ended", now(),
             earliest, latest);
  endtask

  // Reset the AHB side alone
  task automatic run_reset_ahb();
    int small_case;
    int blend0_case;
    int workload_case;
    int frames;
    start_run(8, 4);
    small_case = case_id("small");
    blend0_case = case_id("blend0");
    workload_case = case_id("workload");
    configure(small_case);
    set_timing(FixedGap, 8, 0, ReadyHigh, 1);
    queue_frames(small_case, 0, 1);
    wait_quads("small before the resets");
    frames = 1;

    // Keep the registers through an AHB reset held off by test_mode
    @(negedge clk_ahb);
    test_mode = 1'b1;
    push_reset(3);
    push_read(AddrWidth, case_width_words[small_case], field_mask(AddrWidth));
    push_read(AddrHeight, case_height[small_case], field_mask(AddrHeight));
    push_read(AddrBlend, case_blend[small_case], field_mask(AddrBlend));
    push_read(AddrStatus, 0, PendingMask);
    ahb_run();
    @(negedge clk_ahb);
    test_mode = 1'b0;
    queue_frames(small_case, 0, 1);
    wait_quads("small after an AHB reset held off by test_mode");
    frames++;

    // Reset in each cycle of a configuration crossing
    for (int delay = 0; delay < 17; delay++) begin
      push_write(AddrBlend, 3);
      push_idle(delay);
      push_reset(2);
      push_write(AddrWidth, case_width_words[small_case]);
      push_read(AddrWidth, case_width_words[small_case], field_mask(AddrWidth));
      push_write(AddrHeight, case_height[small_case]);
      push_read(AddrHeight, case_height[small_case], field_mask(AddrHeight));
      push_read(AddrBlend, 7, field_mask(AddrBlend));
      push_read(AddrId, IdValue, '1);
      ahb_run();
      wait_config_sent($sformatf("AHB reset %0d cycles after a write", delay));
      queue_frames(small_case, 0, 1);
      wait_quads($sformatf("small after an AHB reset %0d cycles into a crossing", delay));
      frames++;
    end
    poll_status(FramesMask | ErrorMask, frames << 16, 100, "FRAMES kept across the AHB resets");

    // Reset in mid-frame during STATUS reads
    configure(blend0_case);
    queue_frames(blend0_case, 0, 1);
    wait_accepted(source_accepted + case_width[blend0_case]);
    push_write(AddrHeight, 4);
    ahb_run();
    wait_config_sent("HEIGHT 4 for the next frame");
    wait_accepted(source_accepted + 3 * case_width[blend0_case]);
    for (int i = 0; i < 6; i++)
      push_read(AddrStatus);
    push_reset(3);
    push_read(AddrStatus, PendingMask, '1);
    push_write(AddrWidth, 12'h155);
    push_read(AddrWidth, 12'h155, field_mask(AddrWidth));
    push_write(AddrWidth, 640);
    push_read(AddrWidth, 640, field_mask(AddrWidth));
    push_read(AddrHeight, 2160, field_mask(AddrHeight));
    push_read(AddrBlend, 7, field_mask(AddrBlend));
    push_read(AddrCtrl, 0, '1);
    push_read(AddrId, IdValue, '1);
    ahb_run();
    wait_quads("blend0 frame across an AHB reset");
    frames++;
    wait_config_sent("reset values");
    poll_status(FramesMask | ErrorMask, frames << 16, 100, "FRAMES kept across the AHB reset");

    // Four workload rows at the reset values (W 3840, K 7, H 2160) must give two output rows and nothing more.
    queue_beats(workload_case, 0, 4 * case_width[workload_case]);
    expect_quads(workload_case, 0, 2 * case_width[workload_case]);
    wait_quads("first rows at the reset values");
    expect_silence(600, "rows at the reset values");
  endtask

  function automatic bit frames_differ(int first, int second);
    for (int i = 0; i < case_width[first] * case_height[first]; i++) begin
      if (quad_memory[case_quad_base[first] + i] !== quad_memory[case_quad_base[second] + i])
        return 1;
    end
    return 0;
  endfunction

  // Apply minimum-length resets
  task automatic run_reset_min();
    int small_case;
    int edges_case;
    int blend0_case;
    int blend8_case;
    int accepted_mark;
    int blend;
    int reads;
    start_run(4, 2);
    small_case = case_id("small");
    edges_case = case_id("edges");
    blend0_case = case_id("blend0");
    blend8_case = case_id("blend8");
    configure(small_case);
    set_timing(RandomGap, 2, 20, ReadyRandom, 0);
    sink_low_percent = 30;
    queue_frames(small_case, 0, 1);
    wait_quads("small after both resets from the start");

    for (int round = 0; round < 2; round++) begin
      // Reset the pixel side alone
      queue_frames(small_case, 0, 1);
      wait_accepted(source_accepted + main_between(10, 170));
      pix_reset_begin(4);
      accepted_mark = source_accepted;
      queue_beats(small_case, 0, case_beats[small_case]);
      pix_reset_end();
      expect_quads(small_case, 0, case_quads[small_case]);
      wait_first_pixel(accepted_mark, "minimum pixel reset");
      wait_quads("small after a minimum pixel reset");
      check_settings(case_width_words[small_case], case_height[small_case], case_blend[small_case],
                     "after the pixel reset");

      // Reset the AHB side during STATUS reads
      queue_frames(small_case, 0, 1);
      wait_accepted(source_accepted + main_between(10, 170));
      reads = main_between(1, 6);
      for (int i = 0; i < reads; i++)
        push_read(AddrStatus);
      push_reset(2);
      push_write(AddrWidth, case_width_words[small_case]);
      push_read(AddrWidth, case_width_words[small_case], field_mask(AddrWidth));
      push_write(AddrHeight, case_height[small_case]);
      push_read(AddrHeight, case_height[small_case], field_mask(AddrHeight));
      push_read(AddrBlend, 7, field_mask(AddrBlend));
      ahb_run();
      wait_quads("small across a minimum AHB reset");
      wait_config_sent("settings after the AHB reset");
      queue_frames(small_case, 0, 1);
      wait_quads("small after a minimum AHB reset");

      // Reset both at a random offset
      queue_frames(small_case, 0, 1);
      wait_accepted(source_accepted + main_between(10, 170));
      fork
        begin
          pix_reset_begin(4);
          pix_reset_end();
        end
        begin
          #(0.001 * main_between(0, 6000));
          push_reset(2);
          push_write(AddrWidth, case_width_words[small_case]);
          push_write(AddrHeight, case_height[small_case]);
          ahb_run();
        end
      join
      wait_config_sent("settings after both resets");
      queue_frames(small_case, 0, 1);
      wait_quads("small after both minimum resets");
    end

    // Reset the pixel side in each cycle of a crossing
    if (!frames_differ(blend0_case, blend8_case))
      fail_now("frame 0 of blend0 and blend8 do not differ, so they cannot show which BLEND applied");
    push_write(AddrWidth, case_width_words[edges_case]);
    push_write(AddrHeight, case_height[edges_case]);
    push_write(AddrBlend, 0);
    ahb_run();
    wait_config_sent("edges settings");
    set_timing(FixedGap, 8, 0, ReadyHigh, 0);
    blend = 0;
    for (int delay = 0; delay < 32; delay++) begin
      blend = (blend == 0) ? 8 : 0;
      push_write(AddrBlend, blend);
      ahb_run();
      wait_pixel_cycles(delay);
      pix_reset_begin(4);
      accepted_mark = source_accepted;
      queue_beats(edges_case, 0, case_width[edges_case] * case_height[edges_case]);
      pix_reset_end();
      expect_quads((blend == 8) ? blend8_case : blend0_case, 0, case_width[edges_case] * case_height[edges_case]);
      wait_first_pixel(accepted_mark, $sformatf("pixel reset %0d cycles into a BLEND crossing", delay));
      wait_quads($sformatf("BLEND %0d after a pixel reset %0d cycles into its crossing", blend, delay));
    end
  endtask

  // Check AHB-Lite rules and registers
  task automatic run_ahb();
    int small_case;
    int lines_case;
    logic [31:0] model_width;
    logic [31:0] model_height;
    logic [31:0] model_blend;
    logic [31:0] status;
    logic [11:0] unmapped [9];
    start_run(8, 4);
    small_case = case_id("small");
    lines_case = case_id("lines");
    wait_config_sent("reset values");

    // Read reset values
    push_read(AddrId, IdValue, '1);
    push_read(AddrCtrl, 0, '1);
    push_read(AddrWidth, 640, '1);
    push_read(AddrHeight, 2160, '1);
    push_read(AddrBlend, 7, '1);
    push_read(AddrStatus, 0, '1);
    for (int offset = 0; offset < 4; offset++)
      push_read(AddrId + offset, IdValue, '1, 3'd0);
    push_read(AddrId, IdValue, '1, 3'd1);
    push_read(AddrId + 2, IdValue, '1, 3'd1);
    ahb_run();
    $display("[%s] reset values and byte and halfword reads checked", now());

    // Write whole words
    push_write(AddrWidth, 32'hFFFF_FFFF);
    push_read(AddrWidth, 32'h3FF, '1);
    push_write(AddrHeight, 32'hFFFF_FFFF);
    push_read(AddrHeight, 32'hFFF, '1);
    push_write(AddrBlend, 32'hFFFF_FFFF);
    push_read(AddrBlend, 32'hF, '1);
    push_write(AddrBlend, 9);
    push_read(AddrBlend, 9, '1);
    ahb_run();
    model_width = 32'h3FF;
    model_height = 32'hFFF;
    model_blend = 9;

    // Write every size and lane, then read back at once
    for (int step = 0; step < 48; step++) begin
      logic [11:0] address;
      logic [2:0] size;
      logic [31:0] data;
      logic [31:0] lanes;
      logic [31:0] updated;
      logic [2:0] read_size;
      logic [11:0] read_address;
      case (step % 3)
        0: address = AddrWidth;
        1: address = AddrHeight;
        default: address = AddrBlend;
      endcase
      size = (step / 3) % 3;
      address = address + ((size == 3'd0) ? ((step / 9) % 4) : (size == 3'd1) ? 2 * ((step / 9) % 2) : 0);
      data = main_random();
      lanes = lane_mask(address, size);
      updated = (address[11:2] == AddrWidth[11:2]) ? model_width :
                (address[11:2] == AddrHeight[11:2]) ? model_height : model_blend;
      updated = (updated & ~(lanes & field_mask({address[11:2], 2'b00}))) |
                (data & lanes & field_mask({address[11:2], 2'b00}));
      case ({address[11:2], 2'b00})
        AddrWidth: model_width = updated;
        AddrHeight: model_height = updated;
        default: model_blend = updated;
      endcase
      read_size = (step % 2 == 0) ? size : 3'd2;
      read_address = (read_size == size) ? address : {address[11:2], 2'b00};
      push_write(address, data, size);
      push_read(read_address, updated, '1, read_size);
    end
    ahb_run();
    push_read(AddrWidth, model_width, '1);
    push_read(AddrHeight, model_height, '1);
    push_read(AddrBlend, model_blend, '1);
    ahb_run();
    $display("[%s] sub-word writes and back-to-back reads checked", now());

    // Chain writes and reads
    push_write(AddrWidth, 100);
    push_write(AddrWidth, 200);
    push_read(AddrWidth, 200, '1);
    push_write(AddrHeight, 300);
    push_read(AddrWidth, 200, '1);
    push_read(AddrHeight, 300, '1);
    push_write(AddrBlend, 3);
    push_read(AddrBlend, 3, '1);
    push_read(AddrBlend, 3, '1);
    ahb_run();
    model_width = 200;
    model_height = 300;
    model_blend = 3;

    // Access unmapped and read-only registers
    unmapped = '{12'h018, 12'h01C, 12'h020, 12'h0FC, 12'h100, 12'h108, 12'h408, 12'h80C, 12'hFFC};
    foreach (unmapped[i]) begin
      push_write(unmapped[i], 32'hFFFF_FFFF);
      push_read(unmapped[i], 0, '1);
    end
    push_write(AddrId, 32'h0);
    push_read(AddrId, IdValue, '1);
    push_write(AddrStatus, 32'hFFFF_FFEF);
    push_read(AddrStatus, 0, ~PendingMask);
    push_write(AddrCtrl, 32'h0);
    push_read(AddrCtrl, 0, '1);
    push_read(AddrWidth, model_width, '1);
    push_read(AddrHeight, model_height, '1);
    push_read(AddrBlend, model_blend, '1);
    ahb_run();
    $display("[%s] unmapped addresses and read-only registers checked", now());

    // Send two-beat INCR bursts
    push_write(AddrHeight, 12'h0AB);
    ahb_push(OpWrite, AddrBlend, 3'd2, 5, 0, 1);
    push_read(AddrHeight, 12'h0AB, '1);
    ahb_push(OpRead, AddrBlend, 3'd2, 5, '1, 1);
    push_write(AddrHeight, model_height);
    push_write(AddrBlend, model_blend);
    ahb_run();

    // Send transfers to ignore
    ahb_push(OpForeign, AddrWidth, 3'd2, 0, 0, 0);
    ahb_push(OpBusy, AddrWidth, 3'd2, 0, 0, 0);
    ahb_push(OpIdle, AddrWidth, 3'd2, 0, 0, 0);
    push_read(AddrWidth, model_width, '1);
    ahb_run();

    // Hold addresses in wait states
    ahb_push(OpForeign, AddrHeight, 3'd2, 0, 0, 2);
    push_write(AddrWidth, 12'h123);
    push_read(AddrWidth, 12'h123, '1);
    ahb_push(OpForeign, AddrWidth, 3'd2, 0, 0, 3);
    push_read(AddrId, IdValue, '1);
    ahb_push(OpForeign, AddrBlend, 3'd2, 0, 0, 1);
    push_read(AddrHeight, model_height, '1);
    ahb_run();
    $display("[%s] ignored transfers and wait states checked", now());

    // Check CONFIG_PENDING
    push_write(AddrWidth, case_width_words[small_case]);
    push_write(AddrHeight, case_height[small_case]);
    push_write(AddrBlend, case_blend[small_case]);
    push_read(AddrStatus, PendingMask, PendingMask);
    push_read(AddrStatus, PendingMask, PendingMask);
    ahb_run();
    wait_config_sent("small settings");

    // Count frames and flags
    set_timing(FixedGap, 8, 0, ReadyHigh, 0);
    queue_frames(small_case, 0, case_frames[small_case]);
    queue_frames(small_case, 0, case_frames[small_case]);
    wait_quads("two small frames");
    poll_status(FramesMask | ErrorMask, (2 * case_frames[small_case]) << 16, 100, "frames after the small frames");
    configure(lines_case);
    queue_case(lines_case);
    wait_quads("lines");
    poll_status(FramesMask, (2 * case_frames[small_case] + case_frames[lines_case]) << 16, 100,
                "frames after the lines case");
    check_error_flags(lines_case, "lines");
    push_write(AddrCtrl, 0);
    ahb_run();
    repeat (40) @(negedge clk_ahb);
    ahb_read(AddrStatus, status);
    if (status[3:0] != case_flags[lines_case])
      note_error($sformatf("writing CTRL 0 changed the error flags to %04b", status[3:0]));
    push_write(AddrCtrl, 1);
    push_read(AddrStatus, PendingMask, PendingMask);
    push_read(AddrCtrl, 0, '1);
    ahb_run();
    poll_status(ErrorMask | FramesMask, (2 * case_frames[small_case] + case_frames[lines_case]) << 16, 100, "CLEAR");
    $display("[%s] STATUS frames, flags and CLEAR checked", now());

    // Run video once more
    configure(small_case);
    queue_frames(small_case, 0, 1);
    wait_quads("small after the register checks");
  endtask

  // Change settings while video runs
  task automatic run_config();
    int edges_case;
    int blend0_case;
    int blend8_case;
    int small_case;
    int start;
    int size;
    start_run(8, 4);
    edges_case = case_id("edges");
    blend0_case = case_id("blend0");
    blend8_case = case_id("blend8");
    small_case = case_id("small");
    configure(edges_case);
    set_timing(FixedGap, 8, 0, ReadyHigh, 1);
    size = case_width[edges_case] * case_height[edges_case];
    start = source_accepted;
    queue_frame_as(edges_case, edges_case, 0);
    queue_frame_as(edges_case, blend0_case, 0);
    queue_frame_as(edges_case, blend8_case, 0);
    queue_frame_as(small_case, small_case, 0);
    queue_frame_as(edges_case, edges_case, 0);
    queue_frame_as(edges_case, blend0_case, 0);

    wait_accepted(start + 120);
    push_write(AddrBlend, 0);
    ahb_run();
    $display("[%s] BLEND 0 written in frame 1", now());

    wait_accepted(start + size + 120);
    push_write(AddrBlend, 8);
    ahb_run();
    $display("[%s] BLEND 8 written in frame 2", now());

    wait_accepted(start + 2 * size + 120);
    push_write(AddrBlend, 7);
    push_write(AddrHeight, case_height[small_case]);
    ahb_run();
    $display("[%s] BLEND 7 and HEIGHT %0d written in frame 3", now(), case_height[small_case]);

    wait_accepted(start + 3 * size + 60);
    push_write(AddrWidth, 640);
    push_write(AddrHeight, case_height[edges_case]);
    push_write(AddrWidth, case_width_words[edges_case]);
    ahb_run();
    $display("[%s] WIDTH 640, HEIGHT %0d and WIDTH %0d written in frame 4", now(), case_height[edges_case],
             case_width_words[edges_case]);

    wait_accepted(start + 3 * size + case_width[small_case] * case_height[small_case] + size - case_width[edges_case]);
    push_write(AddrBlend, 0);
    ahb_run();
    $display("[%s] BLEND 0 written at the start of the last row of frame 5", now());
    wait_quads("six frames with settings changed in each");

    // Use settings outside the used ranges
    push_write(AddrWidth, 3);
    push_write(AddrHeight, 2);
    push_write(AddrBlend, 7);
    ahb_run();
    wait_config_sent("WIDTH 3 and HEIGHT 2");
    queue_frame_as(small_case, small_case, 0);
    wait_quads("small at WIDTH 3 and HEIGHT 2, used as 8 and 4");
    push_write(AddrWidth, 0);
    push_write(AddrHeight, case_height[edges_case]);
    push_write(AddrBlend, 15);
    ahb_run();
    wait_config_sent("WIDTH 0 and BLEND 15");
    queue_frame_as(edges_case, blend8_case, 0);
    wait_quads("edges at WIDTH 0 and BLEND 15, used as 8 and 8");
  endtask

  // Main sequence
  initial begin
    string needed [$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    void'($value$plusargs("case_dir=%s", case_dir));
    if (pix_period_ns < 0.1 || pix_period_ns > 100.0)
      pix_period_ns = 0.9259;
    main_state = xorshift(32'h2545_F491 ^ (seed * 32'h9E37_79B9)) | 1;
    pix_state = xorshift(main_state ^ 32'h6A09_E667) | 1;
    mem_state = xorshift(main_state ^ 32'hBB67_AE85) | 1;
    ahb_state = xorshift(main_state ^ 32'h3C6E_F372) | 1;
    $display("[%s] discovery_scl_tb: test %s, seed %0d", now(), test_name, seed);

    // Set the watchdog
    case (test_name)
      "workload", "reset_ahb", "reset_min", "periods": limit_ns = 90000 * pix_period_ns + 20000.0;
      default: limit_ns = 60000 * pix_period_ns + 20000.0;
    endcase
    case (test_name)
      "workload": needed = '{"workload"};
      "images": needed = '{"edges", "chroma", "toprow", "blend0", "blend8"};
      "stalls": needed = '{"edges", "chroma", "lines"};
      "lines": needed = '{"lines"};
      "reset_pix": needed = '{"small"};
      "reset_ahb": needed = '{"small", "blend0", "workload"};
      "reset_min": needed = '{"small", "edges", "blend0", "blend8"};
      "ahb": needed = '{"small", "lines"};
      "config": needed = '{"edges", "blend0", "blend8", "small"};
      "periods": needed = '{"edges", "small"};
      default: fail_now($sformatf("unknown test %s", test_name));
    endcase
    foreach (needed[i]) begin
      int id;
      load_case(needed[i], id);
    end
    if (test_name == "images") begin
      int id;
      make_peaks_case("peaks", id);
    end

    fork
      begin
        #(limit_ns);
        fail_now($sformatf("watchdog: %s still running after %0.0f ns", test_name, limit_ns));
      end
    join_none

    case (test_name)
      "workload": run_workload();
      "images": run_images();
      "stalls": run_stalls();
      "lines": run_lines();
      "reset_pix": run_reset_pix();
      "reset_ahb": run_reset_ahb();
      "reset_min": run_reset_min();
      "ahb": run_ahb();
      "periods": run_periods();
      default: run_config();
    endcase

    $display("[%s] %s: %0d quads taken, %0d pixels accepted, %0d clk_mem beats checked, %0d pixel resets", now(),
             test_name, quads_taken, source_accepted, dma_cycle > 2 ? dma_cycle - 2 : 0, pix_reset_count);
    finish_run();
  end

endmodule
