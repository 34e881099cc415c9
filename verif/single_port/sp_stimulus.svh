// Stream segments, stops and the buffer read-back

  localparam int NO_GAPS = 0;
  localparam int PATTERN_GAPS = 1;
  localparam int RANDOM_GAPS = 2;
  localparam int EVEN_GAPS = 3;
  localparam int ODD_GAPS = 4;
  localparam int UNDEFINED_WORD_LIMIT = 80;

  int compared_words = 0;
  longint first_error_cycle = -1;

  always @(negedge clk)
    if (first_error_cycle < 0 && error_count > 0)
      first_error_cycle = clk_cycle;

  // Idle cycles after a column
  // The pattern gives every pair of gaps from 0 to 3 after an even column and after the odd
  // column that follows, and a gap of line % 4 after column 511.
  function automatic int gap_length(int column, int line, int kind);
    int pair;
    int draw;
    pair = column >> 1;
    case (kind)
      PATTERN_GAPS:
        return column % 2 == 0 ? (pair + line) % 4 : ((pair >> 2) + line + 1) % 4;
      RANDOM_GAPS: begin
        draw = random_range(0, 99);
        if (draw < 55)
          return 0;
        if (draw < 80)
          return 1;
        if (draw < 88)
          return 2;
        if (draw < 93)
          return 3;
        if (draw < 98)
          return random_range(4, 12);
        return random_range(13, 40);
      end
      EVEN_GAPS:
        return column % 2 == 0 ? 1 + (pair + line) % 3 : 0;
      ODD_GAPS:
        return column % 2 == 1 ? 1 + (pair + line) % 3 : 0;
      default:
        return 0;
    endcase
  endfunction

  function automatic int entry_at(int line, int column);
    return line * COLUMNS + column + 1;
  endfunction

  task automatic idle_cycles(int count);
    drive_pixel_idle();
    clk_steps(count);
  endtask

  // Case entries
  // Called at a clk drive point, returns at one right after the last pixel, with no gap after it.
  task automatic play_entries_step(int first, int last, int kind);
    int column;
    int line;
    output_sequence = 0;
    optional_cut = 1'b0;
    play_number++;
    for (int i = first; i <= last; i++) begin
      column = (i - 1) % COLUMNS;
      line = (i - 1) / COLUMNS;
      drive_pixel(i);
      clk_step();
      if (i < last)
        repeat (gap_length(column, line, kind)) begin
          drive_pixel_idle();
          clk_step();
        end
    end
    drive_pixel_idle();
  endtask

  // Strip of random pixels up to (last_column, last_line)
  // Lines 0 to 3 of a strip give no output, so random content needs no expected stream.
  task automatic play_random_strip_step(int last_line, int last_column, int kind);
    if (last_line > 3)
      report_error("bench sequence", "a random strip of at most four lines", $sformatf("%0d lines", last_line + 1));
    optional_cut = 1'b0;
    play_number++;
    for (int line = 0; line <= last_line; line++)
      for (int column = 0; column < COLUMNS && (line < last_line || column <= last_column); column++) begin
        sr_valid = 1'b1;
        sr_data = {4'(random_word()), random_word()};
        sr_sol = column == 0;
        sr_sos = line == 0 && column == 0;
        clk_step();
        if (line < last_line || column < last_column)
          repeat (gap_length(column, line, kind)) begin
            drive_pixel_idle();
            clk_step();
          end
      end
    drive_pixel_idle();
  endtask

  // One random pixel with the given markers
  task automatic drive_marked_pixel(bit sol, bit sos);
    sr_valid = 1'b1;
    sr_data = {4'(random_word()), random_word()};
    sr_sol = sol;
    sr_sos = sos;
    clk_step();
    drive_pixel_idle();
  endtask

  task automatic drive_random_pixels(int count);
    repeat (count)
      drive_marked_pixel(random_range(0, 7) == 0, 1'b0);
  endtask

  // Every accepted pixel index of a case maps to (column, line)
  task automatic check_case_geometry();
    for (int i = 1; i <= input_count; i++) begin
      if (input_sol(i) != ((i - 1) % COLUMNS == 0) || input_sos(i) != (i == 1)) begin
        report_error($sformatf("%s/input.hex entry %0d", case_name, i), "full lines from one strip start", "other markers");
        break;
      end
    end
  endtask

  // Disabled and idle beforehand; returns at a clk drive point, enabled and waiting for a strip start
  task automatic start_case_step(string name);
    pclk_step();
    prepare_case(name, 1'b1);
    check_case_geometry();
    clk_step();
  endtask

  task automatic wait_status_clear(logic [31:0] mask, string what);
    logic [31:0] value;
    for (int tries = 0; tries < 100; tries++) begin
      apb_read(STATUS, value, 1'b0);
      if ((value & mask) == 0)
        return;
    end
    report_error($sformatf("STATUS %s", what), "0 within 100 reads", "still 1");
  endtask

  task automatic bist_model_write(int select, int address, logic [31:0] data);
    model_bist_write(select, address, data);
    bist_write(select, address, data);
  endtask

  task automatic bist_model_read(int select, int address);
    bist_read(select, address, word_expected(select, address));
    compared_words++;
  endtask

  task automatic leave_bist();
    bist_exit();
    clk_steps(4);
    pclk_step();
    wait_status_clear(32'h8, "bist_active");
    clk_step();
  endtask

  // Known content in every word before the first strip
  task automatic preload_buffers();
    clk_step();
    bist_enter();
    for (int select = 0; select < 5; select++)
      for (int address = 0; address < COLUMNS; address++)
        bist_model_write(select, address, random_word());
    leave_bist();
  endtask

  // Stop, disable, drain, and compare every defined buffer word through BIST
  // Returns at a clk drive point with the core disabled.
  task automatic check_buffers_step(string where);
    int compared;
    int undefined;
    drive_pixel_idle();
    pclk_step();
    if (tracked_enable != ENABLE_OFF)
      set_enable(1'b0);
    wait_status_clear(32'h4, "busy");
    if (unsure_pixels.size() != 0)
      report_error("bench sequence", "no unresolved pixels before a read-back", $sformatf("%0d", unsure_pixels.size()));
    clk_step();
    bist_enter();
    compared = 0;
    undefined = 0;
    for (int select = 0; select < 5; select++)
      for (int address = 0; address < COLUMNS; address++) begin
        if (word_known(select, address)) begin
          bist_model_read(select, address);
          compared++;
        end else begin
          undefined++;
        end
      end
    leave_bist();
    $display("buffers %s: %0d words compared, %0d left undefined by the stream", where, compared, undefined);
    if (undefined > UNDEFINED_WORD_LIMIT)
      report_error($sformatf("defined buffer words %s", where), $sformatf("at most %0d undefined", UNDEFINED_WORD_LIMIT),
                   $sformatf("%0d", undefined));
  endtask

  // Step server
  // The simulator elaborates a timed task again at every call site, so the long steps run in one
  // server process and the runs only post requests. This keeps the build to a few minutes.
  typedef enum int {STEP_NONE, STEP_ENTRIES, STEP_RANDOM, STEP_START, STEP_CHECK, STEP_COUNTERS} step_t;

  step_t step_request = STEP_NONE;
  int step_first;
  int step_last;
  int step_kind;
  string step_text;

  initial forever begin
    wait (step_request != STEP_NONE);
    case (step_request)
      STEP_ENTRIES:  play_entries_step(step_first, step_last, step_kind);
      STEP_RANDOM:   play_random_strip_step(step_first, step_last, step_kind);
      STEP_START:    start_case_step(step_text);
      STEP_CHECK:    check_buffers_step(step_text);
      default: begin
        pclk_step();
        check_counters(step_text);
        clk_step();
      end
    endcase
    step_request = STEP_NONE;
  end

  task automatic run_step(step_t request, int first, int last, int kind, string text);
    step_first = first;
    step_last = last;
    step_kind = kind;
    step_text = text;
    step_request = request;
    wait (step_request == STEP_NONE);
  endtask

  task automatic play_entries(int first, int last, int kind);
    run_step(STEP_ENTRIES, first, last, kind, "");
  endtask

  task automatic play_random_strip(int last_line, int last_column, int kind);
    run_step(STEP_RANDOM, last_line, last_column, kind, "");
  endtask

  task automatic start_case(string name);
    run_step(STEP_START, 0, 0, 0, name);
  endtask

  task automatic check_buffers(string where);
    run_step(STEP_CHECK, 0, 0, 0, where);
  endtask

  task automatic check_stream_counters();
    run_step(STEP_COUNTERS, 0, 0, 0, "at the end");
  endtask

  // Verdict
  task automatic finish_sp_run();
    if (max_latency < 0)
      report_error("latency", "at least one output pixel", "none");
    else
      $display("FIGURE latency_cycles %0d", max_latency);
    $display("run %s: %0d output pixels and %0d buffer words checked, %0d errors, %0d clk cycles", test_name,
             matched_outputs, compared_words, error_count, clk_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first at clk cycle %0d (ERROR lines above)", error_count, first_error_cycle);
    $finish;
  endtask
