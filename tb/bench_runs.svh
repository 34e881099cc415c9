// Runs

  localparam int SMALL_LINES = 6;
  localparam int STRIP_LINES = 8;

  function automatic string main_case(string fallback);
    string name;
    if ($value$plusargs("case=%s", name))
      return name;
    return fallback;
  endfunction

  task automatic check_reset_values();
    apb_read_check(CTRL, 0);
    apb_read_check(CONFIG, 0);
    apb_read_check(EDGE, 0);
    apb_read_check(TRAP, 0);
    apb_read_check(THIN, 0);
    apb_read_check(OVERRIDE, 0);
    apb_read_check(STATUS, 0);
    for (int i = 0; i < 4; i++)
      apb_read_check(counter_address(i), 0);
    apb_read_check(PARAMS, 32'(expected_grad_planes));
  endtask

  task automatic check_status(logic [31:0] expected, logic [31:0] mask);
    logic [31:0] value;
    apb_read(STATUS, value, 1'b0);
    if ((value & mask) != expected || value[31:4] != 0)
      report_error("STATUS", $sformatf("0x%0h under mask 0x%0h", expected, mask), $sformatf("0x%0h", value));
  endtask

  function automatic string outcome(bit completed, bit error);
    if (!completed)
      return "abandoned";
    return error ? "apb_pslverr" : "completed";
  endfunction

  // Length of an undisturbed read, setup phase included, in pclk cycles
  task automatic measure_transfer(output int cycles);
    logic [31:0] data;
    apb_read(PARAMS, data, 1'b0);
    cycles = apb_access_cycles + 1;
    $display("APB read of PARAMS: %0d pclk cycles", cycles);
  endtask

  task automatic wait_for_position(int play, int line, int column);
    wait (play_number == play);
    wait (strip_line == 0);
    wait (strip_line > line || (strip_line == line && expected_column >= column));
  endtask

  // Small strip after a disturbance
  task automatic small_strip_check(string name);
    prepare_case(name, 1'b1);
    play_case_lines(SMALL_LINES, 0);
    check_counters("after the small strip");
  endtask

  // Workload at full input rate
  task automatic run_workload();
    pclk_step();
    prepare_case(main_case("workload"), 1'b1);
    measure_rate = 1'b1;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    play_case_full(0);
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    pclk_step();
    check_counters("after the workload");
    check_case_counters();
  endtask

  // Random input gaps, a gap after every column position, two strips
  task automatic run_gaps();
    int last;
    pclk_step();
    prepare_case(main_case("workload"), 1'b1);
    last = last_entry_of_lines(STRIP_LINES);
    clk_step();
    clk_steps(random_range(0, 5));
    play_input(1, last, 1);
    clk_steps(random_range(0, 12));
    play_input(1, last, 1);
    check_play_done(1'b0);
    pclk_step();
    check_counters("after the gap strips");
  endtask

  // Feature cases back to back
  task automatic run_features();
    string names [5];
    names = '{"trap", "butt_joint", "flat_ramp", "text", "soft_edges"};
    pclk_step();
    foreach (names[i]) begin
      prepare_case(names[i], 1'b1);
      play_case_full(0);
      pclk_step();
      check_counters({"after ", names[i]});
      check_case_counters();
    end
  endtask

  // Disable in mid-strip, then a table write that must wait for the idle path
  task automatic run_reconfig();
    logic [31:0] data;
    logic [31:0] edge_value;
    bit error;
    bit completed;
    int last;
    int refused;
    logic [15:0] new_word;

    pclk_step();
    prepare_case(main_case("workload"), 1'b1);
    apb_read(EDGE, edge_value, 1'b0);
    last = last_entry_of_lines(STRIP_LINES);
    new_word = ~table_word(5 + 1);

    // Guarded while enabled
    apb_write(table_address(1, 7), 32'(~table_word(512 + 7 + 1)), 1'b1);
    apb_read(table_address(1, 7), data, 1'b1);
    apb_write(EDGE, ~edge_value, 1'b1);
    apb_read_check(EDGE, edge_value);

    fork
      begin
        clk_step();
        play_input(1, last, 0);
        play_input(1, last, 0);
        wait_outputs_done();
      end
      begin
        wait_for_position(2, 5, 0);
        pclk_step();
        set_enable(1'b0);
        refused = 0;
        completed = 1'b0;
        for (int attempt = 0; attempt < 64; attempt++) begin
          apb_transfer(1'b1, table_address(0, 5), 32'(new_word), data, error, completed);
          if (!completed) begin
            report_error("table write after disable", "completed", "abandoned");
            break;
          end
          if (!error)
            break;
          refused++;
        end
        if (error)
          report_error("table write after disable", "completes once the path is idle", "refused 64 times");
        idle_from_cycle = clk_cycle;
        tables_loaded = 1'b0;
        $display("table write after disable: refused %0d times, then completed", refused);
      end
    join

    pclk_step();
    idle_from_cycle = -1;
    apb_read_check(table_address(0, 5), 32'(new_word));
    apb_read_check(table_address(1, 7), 32'(table_word(512 + 7 + 1)));
    check_counters("after the disable");
    apb_write(EDGE, ~edge_value, 1'b0);
    apb_read_check(EDGE, ~edge_value & register_mask(EDGE));

    small_strip_check("small");
  endtask

  // Core reset alone: in mid-strip, around an APB transfer, then a full reload
  task automatic run_core_reset();
    logic [31:0] data;
    bit error;
    bit completed;
    int transfer_cycles;

    pclk_step();
    prepare_case(main_case("workload"), 1'b1);

    fork
      begin
        clk_step();
        play_input(1, last_entry_of_lines(STRIP_LINES), 0);
        wait_outputs_done();
      end
      begin
        wait_for_position(1, 5, 100);
        core_reset_pulse();
      end
      begin
        // A transfer wholly inside the reset ends with apb_pslverr in its second access cycle. The
        // next one, back to back, is first seen at the first pclk edge after release.
        wait (!rst_n);
        pclk_step();
        apb_read(STATUS, data, 1'b1);
        if (apb_access_cycles != 2)
          report_error("access cycles of a transfer in core reset", "2", $sformatf("%0d", apb_access_cycles));
        if (rst_n)
          report_error("bench sequence", "transfer inside the core reset", "reset already released");
        apb_read(STATUS, data, 1'b1);
      end
    join

    // Pixels from the third edge after release are dropped and counted
    wait_core_ready();
    check_counters("after a core reset in mid-strip");
    apb_read_check(CTRL, 0);
    apb_read_check(CONFIG, 0);
    apb_read_check(EDGE, 0);

    // Core reset in each cycle of a write
    measure_transfer(transfer_cycles);
    for (int offset = 0; offset <= transfer_cycles; offset++) begin
      apb_write(EDGE, 32'h0000_A5C3 ^ 32'(offset), 1'b0);
      fork
        begin
          apb_transfer(1'b1, EDGE, 32'h0000_5A3C, data, error, completed);
          if (!completed)
            report_error($sformatf("write with core reset at access offset %0d", offset), "completed", "abandoned");
          $display("core reset %0d pclk cycles into a write: %s", offset, outcome(completed, error));
        end
        begin
          pclk_steps(offset);
          core_reset_now();
        end
      join
      wait_core_ready();
      apb_read_check(EDGE, 0);
    end

    small_strip_check("small");
  endtask

  // APB reset alone: in mid-strip, in each cycle of a transfer, and across an access phase
  task automatic run_apb_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [13:0] address;
    bit error;
    bit completed;
    int transfer_cycles;
    int offset;

    pclk_step();
    prepare_case(main_case("workload"), 1'b1);
    measure_transfer(transfer_cycles);

    // Pixel path keeps running through APB resets
    fork
      begin
        clk_step();
        play_input(1, last_entry_of_lines(STRIP_LINES), 0);
        check_play_done(1'b0);
      end
      begin
        wait_for_position(1, 1, 0);
        pclk_step();
        for (int offset = 0; offset <= transfer_cycles; offset++) begin
          fork
            apb_transfer(1'b0, STATUS, '0, data, error, completed);
            begin
              pclk_steps(offset);
              apb_reset_now();
            end
          join
          $display("APB reset %0d pclk cycles into a read: %s", offset, outcome(completed, error));
          pclk_step();
          check_status(32'h3, 32'hB);
          apb_read_check(CTRL, 1);
        end
      end
    join
    pclk_step();
    check_counters("after APB resets in mid-strip");

    // Old or new value, never a mixture
    set_enable(1'b0);
    pclk_steps(4);
    for (int step = 0; step <= 2 * transfer_cycles + 1; step++) begin
      offset = step / 2;
      if (step % 2 == 0) begin
        address = offset % 2 == 0 ? EDGE : TRAP;
        old_value = 32'h0000_3CA5 ^ 32'(offset * 32'h0101);
      end else begin
        address = table_address(offset % 4, 100 + offset);
        old_value = 32'h0000_C35A ^ 32'(offset);
        tables_loaded = 1'b0;
      end
      new_value = ~old_value & 32'h0000_FFFF;
      apb_write(address, old_value, 1'b0);
      fork
        apb_transfer(1'b1, address, new_value, data, error, completed);
        begin
          pclk_steps(offset);
          apb_reset_now();
        end
      join
      pclk_step();
      apb_read(address, data, 1'b0);
      $display("APB reset %0d pclk cycles into a write of 0x%04h: %s, %s", offset, address, outcome(completed, error),
               data == new_value ? "new value" : data == old_value ? "old value" : "mixture");
      if (data != old_value && data != new_value)
        report_error($sformatf("0x%04h after APB reset at write cycle %0d", address, offset),
                     $sformatf("0x%0h or 0x%0h", old_value, new_value), $sformatf("0x%0h", data));
      if (completed && !error && data != new_value)
        report_error($sformatf("0x%04h after a completed write and an APB reset", address),
                     $sformatf("0x%0h", new_value), $sformatf("0x%0h", data));
    end

    // Access phase held across the release
    for (int kind = 0; kind < 2; kind++) begin
      presetn = 1'b0;
      pclk_step();
      apb_psel = 1'b1;
      apb_penable = 1'b1;
      apb_pwrite = kind == 0;
      apb_paddr = kind == 0 ? EDGE : PARAMS;
      apb_pwdata = 32'h0000_1E87;
      apb_transfer_active = 1'b1;
      apb_transfer_read = kind != 0;
      apb_access_first_edge = pclk_cycle + 1;
      pclk_steps(4);
      presetn = 1'b1;
      completed = 1'b0;
      for (int waited = 0; waited < APB_TIMEOUT && !completed; waited++) begin
        pclk_step();
        if (apb_sampled_pready) begin
          completed = 1'b1;
          check_value("apb_pslverr of the access held across presetn", 0, apb_sampled_pslverr);
          if (kind == 1)
            check_value("apb_prdata of PARAMS held across presetn", 32'(expected_grad_planes), apb_sampled_prdata);
        end
      end
      if (!completed)
        report_error("access held across presetn", "served after release", "no apb_pready");
      apb_bus_idle();
      pclk_step();
    end
    apb_read_check(EDGE, 32'h0000_1E87);

    // Transfers started in each cycle after the release
    for (int offset = 0; offset < 6; offset++) begin
      presetn = 1'b0;
      pclk_steps(5);
      presetn = 1'b1;
      pclk_steps(offset);
      if (offset % 2 == 0) begin
        apb_read_check(PARAMS, 32'(expected_grad_planes));
      end else begin
        apb_write(THIN, 32'(offset * 17), 1'b0);
        apb_read_check(THIN, 32'(offset * 17));
      end
    end

    small_strip_check("small");
  endtask

  // Both resets together from a random point of traffic
  task automatic run_both_resets();
    logic [31:0] data;
    logic [13:0] address;
    bit error;
    bit completed;
    bit write;
    bit expect_error;
    bit resets_started;
    int cut;

    pclk_step();
    prepare_case(main_case("workload"), 1'b1);
    cut = random_range(200, 4000);
    resets_started = 1'b0;

    fork
      begin
        clk_step();
        play_input(1, last_entry_of_lines(STRIP_LINES), 1);
      end
      begin
        while (!resets_started) begin
          case (random_range(0, 5))
            0: begin address = STATUS; write = 1'b0; expect_error = 1'b0; end
            1: begin address = counter_address(random_range(0, 3)); write = 1'b0; expect_error = 1'b0; end
            2: begin address = table_address(random_range(0, 3), random_range(0, 511)); write = random_word() % 2 == 1; expect_error = 1'b1; end
            3: begin address = CONFIG + 14'(4 * random_range(0, 4)); write = 1'b1; expect_error = 1'b1; end
            4: begin address = 14'h0038 + 14'(4 * random_range(0, 100)); write = random_word() % 2 == 1; expect_error = 1'b1; end
            default: begin address = PARAMS; write = 1'b0; expect_error = 1'b0; end
          endcase
          apb_transfer(write, address, random_word(), data, error, completed);
          if (!resets_started && completed && error != expect_error)
            report_error($sformatf("apb_pslverr of 0x%04h while enabled", address), $sformatf("%0d", expect_error), $sformatf("%0d", error));
          if (!completed)
            pclk_step();
        end
      end
      begin
        clk_steps(cut);
        avoid_clock_edges();
        play_abort = 1'b1;
        resets_started = 1'b1;
        rst_n = 1'b0;
        presetn = 1'b0;
        #(MIN_RESET_NS);
        presetn = 1'b1;
        clk_step();
        rst_n = 1'b1;
      end
    join

    wait_core_ready();
    check_reset_values();
    small_strip_check("small");
  endtask

  // SRAM BIST
  function automatic int walk_address(int index);
    if (index < 9)
      return 1 << index;
    if (index == 9)
      return 0;
    if (index < 19)
      return 511 ^ (1 << (index - 10));
    return 511 - 3 * index;
  endfunction

  function automatic logic [31:0] macro_mask(int select);
    if (select < 4)
      return 32'hFFFF_FFFF;
    if (select < 9)
      return 32'h0000_FFFF;
    return 32'h0000_0000;
  endfunction

  function automatic logic [31:0] walk_data(int select, int index);
    return (32'h1 << index) ^ (32'(select) << ((index + 16) % 32));
  endfunction

  task automatic run_bist();
    logic [31:0] data;
    logic [31:0] race_word;
    bit error;
    bit completed;
    bit apb_done;
    int table_select;

    pclk_step();
    load_case(main_case("workload"));
    check_status(32'h0, 32'hF);

    // Table write racing the rise of bist_en, at each clk offset across the transfer
    for (int offset = 0; offset < 28; offset++) begin
      race_word = 32'h0000_6D2B ^ 32'(offset);
      apb_write(table_address(2, 60 + offset), race_word, 1'b0);
      fork
        apb_transfer(1'b1, table_address(2, 60 + offset), ~race_word & 32'h0000_FFFF, data, error, completed);
        begin
          clk_step();
          clk_steps(offset);
          bist_enter();
        end
      join
      if (!completed)
        report_error("table write racing bist_en", "completed", "abandoned");
      if (completed && !error)
        race_word = ~race_word & 32'h0000_FFFF;
      $display("table write %0d clk cycles before the rise of bist_en: %s", offset, outcome(completed, error));
      clk_step();
      clk_steps(12);
      bist_read(7, 60 + offset, race_word);
      clk_steps(4);
      bist_exit();
      clk_steps(12);
      pclk_step();
    end
    clk_step();
    bist_enter();

    // APB while BIST is active
    apb_done = 1'b0;
    fork
      begin
        pclk_step();
        check_status(32'h8, 32'hF);
        apb_write(table_address(0, 3), 32'h0000_1234, 1'b1);
        apb_read(table_address(3, 500), data, 1'b1);
        apb_write(EDGE, 32'h0000_0101, 1'b1);
        apb_read_check(EDGE, 0);
        apb_done = 1'b1;
      end
      begin
        // Walking ones over data and address bits, every macro written before any is read
        for (int select = 0; select < 9; select++)
          for (int index = 0; index < 32; index++)
            bist_write(select, walk_address(index), walk_data(select, index));
        for (int select = 0; select < 16; select++)
          for (int index = 0; index < 32; index++)
            bist_read(select, walk_address(index), walk_data(select, index) & macro_mask(select));

        // Walking zeros, each read right after its write
        for (int select = 0; select < 16; select++)
          for (int index = 0; index < 32; index += 3) begin
            if (index % 2 == 0)
              bist_write(select, walk_address(index), ~walk_data(select, index));
            else
              bist_write_and_read(select, walk_address(index), ~walk_data(select, index));
            bist_read(select, walk_address(index), ~walk_data(select, index) & macro_mask(select));
          end
        wait (apb_done);
        clk_step();
      end
    join

    // Pulse tables loaded through BIST
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      table_select = 5 + i / 512;
      bist_write(table_select, i % 512, {random_word() & 32'hFFFF_0000} | 32'(table_word(i + 1)));
    end
    for (int i = 0; i < 4; i++)
      bist_read(5 + i, 511 - i, 32'(table_word(i * 512 + 511 - i + 1)));
    tables_loaded = 1'b0;

    // Exit with the last read still in flight
    bist_exit();
    clk_steps(12);

    pclk_step();
    check_status(32'h0, 32'hF);
    for (int i = 0; i < TABLE_DEPTH; i++)
      loaded_tables[i] = table_word(i + 1);
    tables_loaded = 1'b1;
    check_table_samples(8);
    prepare_case(case_name, 1'b1);
    play_case_lines(STRIP_LINES, 0);
    check_counters("after the strip on BIST tables");
  endtask

  // Malformed lines and strips, counters against the model
  task automatic run_malformed();
    pclk_step();
    prepare_case(main_case("malformed"), 1'b1);
    play_case_full(0);
    pclk_step();
    check_counters("after the malformed case");
    check_case_counters();
  endtask

  // Register map
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] patterns [5];
    logic [13:0] registers [6];
    logic [13:0] unmapped [8];
    logic [31:0] values [6];
    int words [6];
    logic [31:0] word_before;
    bit stream_done;

    pclk_step();
    check_reset_values();

    // Read and write
    registers = '{CTRL, CONFIG, EDGE, TRAP, THIN, OVERRIDE};
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555, random_word()};
    foreach (registers[r]) begin
      foreach (patterns[p]) begin
        apb_write(registers[r], patterns[p], 1'b0);
        apb_read_check(registers[r], patterns[p] & register_mask(registers[r]));
      end
      apb_write(registers[r], 0, 1'b0);
    end

    // Address bits 1:0 are ignored
    apb_write(EDGE | 14'h3, 32'h0000_C0DE, 1'b0);
    apb_read_check(EDGE | 14'h1, 32'h0000_C0DE);
    apb_write(EDGE, 0, 1'b0);

    // Unmapped and read-only addresses
    unmapped = '{14'h0018, 14'h001C, 14'h0038, 14'h003C, 14'h0100, 14'h1000, 14'h1FFC, 14'h0FFC};
    foreach (unmapped[u]) begin
      apb_read(unmapped[u], data, 1'b1);
      apb_write(unmapped[u], random_word(), 1'b1);
    end
    apb_write(STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(PARAMS, 32'hFFFF_FFFF, 1'b1);
    apb_read_check(STATUS, 0);
    apb_read_check(PARAMS, 32'(expected_grad_planes));

    // Table words, upper write bits ignored
    words = '{0, 1, 255, 256, 510, 511};
    for (int t = 0; t < 4; t++)
      foreach (words[w])
        apb_write(table_address(t, words[w]), {random_word() & 32'hFFFF_0000} | (32'h1 << ((t * 6 + w) % 16)), 1'b0);
    for (int t = 0; t < 4; t++)
      foreach (words[w])
        apb_read_check(table_address(t, words[w]), 32'h1 << ((t * 6 + w) % 16));
    tables_loaded = 1'b0;

    // Guarded while enabled
    values = '{32'h1, 32'h5, 32'h0000_A55A, 32'h0000_3CC3, 32'h0000_0081, 32'h8005_02F0};
    for (int r = 1; r < 6; r++)
      apb_write(registers[r], values[r], 1'b0);
    apb_read(table_address(2, 9), word_before, 1'b0);
    set_enable(1'b1);
    apb_read_check(CTRL, 1);
    check_status(32'h1, 32'hF);
    for (int r = 1; r < 6; r++) begin
      apb_write(registers[r], ~values[r], 1'b1);
      apb_read_check(registers[r], values[r]);
    end
    for (int i = 0; i < 4; i++)
      apb_write(counter_address(i), 0, 1'b1);
    apb_write(table_address(2, 9), 32'h0000_0F0F, 1'b1);
    apb_read(table_address(2, 9), data, 1'b1);
    set_enable(1'b0);
    apb_read_check(CTRL, 0);
    apb_read_check(table_address(2, 9), word_before);

    // Dropped pixels while disabled
    clk_step();
    for (int i = 0; i < 37; i++) begin
      sr_valid = 1'b1;
      sr_data = {4'(random_word()), random_word()};
      sr_sol = i % 9 == 0;
      sr_sos = i == 18;
      clk_step();
    end
    drive_pixel_idle();
    pclk_step();
    check_counters("after pixels while disabled");
    clear_counters();
    check_counters("after a clear");

    // A strip, STATUS while running and after
    // The first two lines come one pixel every eleven cycles, so busy must read 1 throughout.
    // Reads land at every phase of the pixel period, so busy needs each of v0 to v10.
    prepare_case(main_case("workload"), 1'b1);
    stream_done = 1'b0;
    fork
      begin
        clk_step();
        play_input(1, last_entry_of_lines(SMALL_LINES), 2);
        check_play_done(1'b0);
        stream_done = 1'b1;
      end
      begin
        wait_for_position(1, 0, 8);
        pclk_step();
        while (strip_line < 2)
          check_status(32'h7, 32'hF);
        wait (stream_done);
        pclk_step();
        check_status(32'h3, 32'hF);
      end
    join
    check_counters("after the strip");

    // Distinct counter values: a strip start in mid-line, a strip start without a line
    // start, pixels dropped while waiting, and a new strip
    clk_step();
    for (int i = 0; i < 17; i++) begin
      sr_valid = 1'b1;
      sr_data = {4'(random_word()), random_word()};
      sr_sol = i == 0 || i == 4 || i == 16;
      sr_sos = i == 4 || i == 5 || i == 16;
      clk_step();
    end
    drive_pixel_idle();
    wait_outputs_done();
    pclk_step();
    check_counters("after malformed pixels");

    // Counts past 255: strip starts back to back, a strip start without a line start, pixels
    // dropped while waiting, and one more strip start
    clk_step();
    for (int i = 0; i < 782; i++) begin
      sr_valid = 1'b1;
      sr_data = {4'(random_word()), random_word()};
      sr_sol = i < 280 || i == 781;
      sr_sos = i <= 280 || i == 781;
      clk_step();
    end
    drive_pixel_idle();
    wait_outputs_done();
    pclk_step();
    check_counters("after long counts");

    // Every word of the register page
    for (int word = 0; word < 64; word++) begin
      case (word)
        0, 1, 2, 3, 4, 5:
          apb_read_check(14'(word * 4), register_shadow[word]);
        8:
          check_status(32'h3, 32'hF);
        9, 10, 11, 12:
          apb_read_check(14'(word * 4), counter_low[word - 9] & counter_width_mask(word - 9));
        13:
          apb_read_check(PARAMS, 32'(expected_grad_planes));
        default:
          apb_read(14'(word * 4), data, 1'b1);
      endcase
    end

    for (int i = 0; i < 4; i++)
      apb_write(counter_address(i), 0, 1'b1);
    set_enable(1'b0);
    check_status(32'h0, 32'hF);
  endtask
