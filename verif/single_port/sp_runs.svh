// Runs

  // Full rate across line ends and strip ends
  task automatic run_full_rate();
    preload_buffers();
    start_case("small");
    play_entries(1, input_count, NO_GAPS);
    play_entries(1, input_count, NO_GAPS);
    play_random_strip(3, 300, NO_GAPS);
    idle_cycles(20);
    check_buffers("after a full-rate strip that stops after column 300");

    start_case("workload");
    play_entries(1, input_count, NO_GAPS);
    play_random_strip(1, 511, NO_GAPS);
    check_buffers("after a full-rate strip that stops at a line end");
    check_stream_counters();
  endtask

  // Every gap of 0 to 3 cycles after even and odd columns and at line ends
  task automatic run_gap_patterns();
    preload_buffers();
    start_case("workload");
    play_entries(1, entry_at(9, 511), PATTERN_GAPS);
    idle_cycles(2);
    play_random_strip(3, 257, EVEN_GAPS);
    idle_cycles(1);
    check_buffers("after gaps behind even columns, stopped after column 257");

    start_case("small");
    play_entries(1, input_count, ODD_GAPS);
    idle_cycles(3);
    play_entries(1, input_count, EVEN_GAPS);
    play_entries(1, entry_at(3, 128), PATTERN_GAPS);
    idle_cycles(30);
    check_buffers("after gap patterns, stopped after column 128");
    check_stream_counters();
  endtask

  // Random gap patterns
  task automatic run_random_gaps();
    preload_buffers();
    start_case("workload");
    play_entries(1, entry_at(11, 511), RANDOM_GAPS);
    idle_cycles(random_range(0, 3));
    play_random_strip(random_range(0, 3), random_range(0, 511), RANDOM_GAPS);
    idle_cycles(random_range(0, 30));
    check_buffers("after random gaps");

    start_case("small");
    play_entries(1, input_count, RANDOM_GAPS);
    idle_cycles(random_range(0, 3));
    play_entries(1, input_count, RANDOM_GAPS);
    play_random_strip(random_range(0, 3), random_range(0, 511), RANDOM_GAPS);
    check_buffers("after random gaps at the end");
    check_stream_counters();
  endtask

  // Strip starts in mid-line
  task automatic run_strip_start();
    preload_buffers();

    // Two strip starts in a row after an even column
    start_case("small");
    play_random_strip(2, 100, NO_GAPS);
    play_random_strip(0, 0, NO_GAPS);
    play_entries(1, input_count, NO_GAPS);

    // Three after an even column
    play_random_strip(1, 250, NO_GAPS);
    play_random_strip(0, 0, NO_GAPS);
    play_random_strip(0, 0, NO_GAPS);
    play_entries(1, input_count, NO_GAPS);

    // Two after an odd column
    play_random_strip(3, 301, NO_GAPS);
    play_random_strip(0, 0, NO_GAPS);
    play_entries(1, input_count, NO_GAPS);

    // The new strip stops short, so the old strip's lone even column stays visible
    play_random_strip(3, 200, NO_GAPS);
    play_random_strip(0, 0, NO_GAPS);
    play_random_strip(0, 120, NO_GAPS);
    idle_cycles(20);
    check_buffers("after strip starts in a row behind column 200");

    start_case("small");

    // After even and odd columns, with 0 to 3 idle cycles before the strip start
    play_random_strip(2, 200, NO_GAPS);
    play_random_strip(3, 301, PATTERN_GAPS);
    idle_cycles(1);
    play_random_strip(1, 100, NO_GAPS);
    idle_cycles(2);
    play_random_strip(2, 57, NO_GAPS);
    idle_cycles(3);

    // One, two and three pixels into a line
    play_random_strip(1, 0, NO_GAPS);
    play_random_strip(1, 1, NO_GAPS);
    play_random_strip(2, 2, NO_GAPS);

    // The new strip stops before the old strip's last column, so both stay visible
    play_random_strip(3, 400, NO_GAPS);
    play_random_strip(0, 150, NO_GAPS);
    idle_cycles(20);
    check_buffers("after a strip start behind column 400");

    start_case("small");
    play_random_strip(2, 333, NO_GAPS);
    play_entries(1, input_count, NO_GAPS);
    play_entries(1, entry_at(4, 212), RANDOM_GAPS);
    play_entries(1, input_count, PATTERN_GAPS);
    play_random_strip(3, 44, ODD_GAPS);
    play_random_strip(0, 11, NO_GAPS);
    idle_cycles(5);
    check_buffers("at the end");
    check_stream_counters();
  endtask

  // Line-length errors
  task automatic run_line_error();
    preload_buffers();
    start_case("small");

    // Early line start after an even column
    play_random_strip(2, 150, NO_GAPS);
    drive_marked_pixel(1'b1, 1'b0);
    drive_random_pixels(12);
    idle_cycles(20);
    check_buffers("after an early line start behind column 150");

    // Early line start after an odd column, then a strip at once
    start_case("small");
    play_random_strip(3, 301, PATTERN_GAPS);
    idle_cycles(2);
    drive_marked_pixel(1'b1, 1'b0);
    play_entries(1, input_count, NO_GAPS);

    // Long line, strip start without a line start
    play_random_strip(2, 511, NO_GAPS);
    drive_marked_pixel(1'b0, 1'b0);
    play_random_strip(1, 77, NO_GAPS);
    drive_marked_pixel(1'b0, 1'b1);
    idle_cycles(3);

    // Early line starts one and two pixels into a line, each followed by a strip start
    play_random_strip(1, 0, NO_GAPS);
    drive_marked_pixel(1'b1, 1'b0);
    play_random_strip(1, 1, NO_GAPS);
    drive_marked_pixel(1'b1, 1'b0);
    play_random_strip(3, 2, NO_GAPS);
    drive_marked_pixel(1'b1, 1'b0);
    play_entries(1, input_count, RANDOM_GAPS);

    play_random_strip(3, 88, NO_GAPS);
    drive_marked_pixel(1'b1, 1'b0);
    idle_cycles(20);
    check_buffers("after an early line start behind column 88");
    check_stream_counters();
  endtask

  // Disable and enable
  task automatic run_disable();
    logic [31:0] dropped_before;
    logic [31:0] dropped_after;
    int last_column;
    bit even_seen;
    bit odd_seen;
    int attempt;

    preload_buffers();

    // Stopped after an even column, disabled once idle, then dropped pixels
    start_case("small");
    play_random_strip(2, 254, NO_GAPS);
    idle_cycles(16);
    pclk_step();
    set_enable(1'b0);
    clk_step();
    drive_random_pixels(24);
    check_buffers("after a disable behind column 254");

    // Disabled with the last odd column still in the pipeline
    start_case("small");
    play_entries(1, input_count, NO_GAPS);
    play_random_strip(3, 409, EVEN_GAPS);
    pclk_step();
    set_enable(1'b0);
    check_buffers("after a disable right behind column 409");

    // Disable while the strip runs at full rate, until the cut has fallen after both an even and an odd column
    even_seen = 1'b0;
    odd_seen = 1'b0;
    for (attempt = 0; attempt < 12 && !(even_seen && odd_seen); attempt++) begin
      start_case("small");
      pclk_step();
      apb_read(DROPPED_COUNT, dropped_before, 1'b0);
      drops_while_off = 0;
      clk_step();
      fork
        play_entries(1, input_count, NO_GAPS);
        begin
          clk_steps(random_range(1400, 2900));
          pclk_step();
          set_enable(1'b0);
        end
      join
      idle_cycles(16);
      pclk_step();
      apb_read(DROPPED_COUNT, dropped_after, 1'b0);
      last_column = resolve_unsure(int'(dropped_after - dropped_before) - drops_while_off);
      if (last_column >= 0 && last_column % 2 == 0)
        even_seen = 1'b1;
      if (last_column >= 0 && last_column % 2 == 1)
        odd_seen = 1'b1;
      wait_outputs_done();
      check_buffers($sformatf("after a disable at full rate behind column %0d", last_column));
    end
    if (!(even_seen && odd_seen))
      report_error("disable at full rate", "cuts after an even and an odd column", $sformatf("%0d attempts without both", attempt));

    start_case("small");
    play_entries(1, input_count, RANDOM_GAPS);
    check_buffers("at the end");
    check_stream_counters();
  endtask

  // Core reset in mid-line
  task automatic run_core_reset();
    preload_buffers();

    // Reset with the path idle after an even column
    start_case("small");
    play_random_strip(3, 200, NO_GAPS);
    idle_cycles(20);
    core_reset_now();
    wait_core_ready();
    clk_step();
    check_buffers("after a core reset behind column 200");

    // Reset at full rate right after an even column, tables reloaded after each reset
    start_case("small");
    play_entries(1, input_count, NO_GAPS);
    play_random_strip(2, 346, NO_GAPS);
    core_reset_now();
    wait_core_ready();
    clk_step();
    check_buffers("after a core reset at full rate behind column 346");

    // Reset in an output line with gaps, then a new strip
    start_case("small");
    play_entries(1, entry_at(4, 101), PATTERN_GAPS);
    core_reset_now();
    wait_core_ready();
    start_case("small");
    play_entries(1, input_count, PATTERN_GAPS);
    play_random_strip(1, 64, NO_GAPS);
    check_buffers("at the end");
    check_stream_counters();
  endtask

  // BIST view of the two halves of every word
  function automatic logic [31:0] half_pattern(int address, int phase);
    case (((address >> 1) + phase) % 5)
      0:       return address % 2 == 0 ? 32'hFFFF_FFFF : 32'h0000_0000;
      1:       return address % 2 == 0 ? 32'h0000_0000 : 32'hFFFF_FFFF;
      2:       return address % 2 == 0 ? 32'h5555_5555 : 32'hAAAA_AAAA;
      3:       return 32'h1 << ((address + 7 * phase) % 32);
      default: return random_word();
    endcase
  endfunction

  task automatic read_all_words(int select);
    for (int address = 0; address < COLUMNS; address++)
      bist_model_read(select, address);
  endtask

  task automatic run_bist_halves();
    int even;
    int odd;

    pclk_step();
    clk_step();
    bist_enter();
    for (int select = 0; select < 5; select++) begin
      // Every word, then even halves alone, then odd halves alone
      for (int address = 0; address < COLUMNS; address++)
        bist_model_write(select, address, half_pattern(address, 0));
      read_all_words(select);
      for (int address = 0; address < COLUMNS; address += 2)
        bist_model_write(select, address, half_pattern(address, 1));
      read_all_words(select);
      for (int address = 1; address < COLUMNS; address += 2)
        bist_model_write(select, address, half_pattern(address, 2));
      read_all_words(select);

      // Both halves of a word back to back, in every order
      for (int word = 0; word < COLUMNS / 2; word++) begin
        even = 2 * word;
        odd = even + 1;
        case (word % 4)
          0: begin
            bist_model_write(select, even, random_word());
            bist_model_write(select, odd, random_word());
            bist_model_read(select, even);
            bist_model_read(select, odd);
          end
          1: begin
            bist_model_write(select, odd, random_word());
            bist_model_read(select, even);
            bist_model_read(select, odd);
            bist_model_write(select, even, random_word());
            bist_model_read(select, odd);
          end
          2: begin
            bist_model_read(select, even);
            bist_model_write(select, odd, random_word());
            bist_model_read(select, even);
            model_bist_write(select, even, 32'h0F0F_F0F0 ^ 32'(word));
            bist_write_and_read(select, even, 32'h0F0F_F0F0 ^ 32'(word));
            bist_model_read(select, even);
          end
          default: begin
            bist_model_write(select, even, random_word());
            bist_model_read(select, odd);
            bist_model_write(select, odd, random_word());
            bist_model_read(select, even);
            bist_model_read(select, odd);
          end
        endcase
      end
    end
    leave_bist();

    // A strip on the words that BIST left behind
    start_case("small");
    play_random_strip(3, 306, PATTERN_GAPS);
    idle_cycles(12);
    check_buffers("after a strip on BIST content");
    start_case("small");
    play_entries(1, input_count, NO_GAPS);
    check_buffers("at the end");
    check_stream_counters();
  endtask

  // Random mix of gaps, strip starts, line-length errors, stops and read-backs
  task automatic run_random_events();
    int kind;
    preload_buffers();
    start_case("small");
    for (int step = 0; step < 16; step++) begin
      kind = random_range(0, 4);
      case (random_range(0, 9))
        0, 1: play_entries(1, input_count, kind);
        2:    play_entries(1, entry_at(random_range(2, 5), random_range(0, 511)), kind);
        3, 4: play_random_strip(random_range(0, 3), random_range(0, 511), kind);
        5:    drive_marked_pixel(1'b1, 1'b0);
        6: begin
          play_random_strip(random_range(0, 2), 511, kind);
          drive_marked_pixel(1'b0, 1'b0);
        end
        7:    idle_cycles(random_range(0, 40));
        8: begin
          check_buffers($sformatf("at step %0d", step));
          start_case("small");
        end
        default: drive_marked_pixel(1'b0, 1'b1);
      endcase
      if (random_range(0, 1) == 0)
        idle_cycles(random_range(0, 3));
    end
    play_entries(1, input_count, RANDOM_GAPS);
    check_buffers("at the end");
    check_stream_counters();
  endtask
