// Port drivers: clocks, resets, APB master, pixel source, BIST

  localparam real DRIVE_DELAY = 1.0;
  localparam real MIN_RESET_NS = 100.0;
  localparam int APB_TIMEOUT = 200;

  int apb_access_cycles = 0;

  localparam logic [13:0] CTRL = 14'h0000;
  localparam logic [13:0] CONFIG = 14'h0004;
  localparam logic [13:0] EDGE = 14'h0008;
  localparam logic [13:0] TRAP = 14'h000C;
  localparam logic [13:0] THIN = 14'h0010;
  localparam logic [13:0] OVERRIDE = 14'h0014;
  localparam logic [13:0] STATUS = 14'h0020;
  localparam logic [13:0] STRIPS_COUNT = 14'h0024;
  localparam logic [13:0] LINES_COUNT = 14'h0028;
  localparam logic [13:0] DROPPED_COUNT = 14'h002C;
  localparam logic [13:0] LINE_ERRORS_COUNT = 14'h0030;
  localparam logic [13:0] PARAMS = 14'h0034;
  localparam logic [13:0] TABLE_BASE = 14'h2000;

  // Writable bits per register
  function automatic logic [31:0] register_mask(logic [13:0] address);
    case (address & 14'h3FFC)
      CTRL:     return 32'h0000_0001;
      CONFIG:   return 32'h0000_0007;
      EDGE:     return 32'h0000_FFFF;
      TRAP:     return 32'h0000_FFFF;
      THIN:     return 32'h0000_00FF;
      OVERRIDE: return 32'h800F_03FF;
      default:  return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [13:0] counter_address(int counter);
    case (counter)
      STRIPS:  return STRIPS_COUNT;
      LINES:   return LINES_COUNT;
      DROPPED: return DROPPED_COUNT;
      default: return LINE_ERRORS_COUNT;
    endcase
  endfunction

  function automatic logic [31:0] counter_width_mask(int counter);
    return counter == DROPPED ? 32'hFFFF_FFFF : 32'h0000_FFFF;
  endfunction

  function automatic logic [13:0] table_address(int table_index, int word);
    return TABLE_BASE | 14'(table_index << 11) | 14'(word << 2);
  endfunction

  // Start of run
  task automatic initialize_bench();
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    sr_valid = 1'b0;
    sr_data = '0;
    sr_sol = 1'b0;
    sr_sos = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_addr = '0;
    bist_wdata = '0;
    bist_we = 1'b0;
    bist_re = 1'b0;
    clear_tracked_counters();
    expectations.delete();
    bist_expectations.delete();
  endtask

  // Drive points
  // Inputs change one nanosecond after the rising edge of their clock.
  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic clk_steps(int count);
    repeat (count) clk_step();
  endtask

  task automatic pclk_step();
    @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  task automatic pclk_steps(int count);
    repeat (count) pclk_step();
  endtask

  // Keep asynchronous reset edges off both clocks' rising edges
  function automatic longint distance_to_rise(longint now_ps, longint offset_ps, longint half_ps);
    longint phase;
    phase = (now_ps - offset_ps) % (2 * half_ps);
    if (phase < 0)
      phase += 2 * half_ps;
    return phase > half_ps ? phase - half_ps : half_ps - phase;
  endfunction

  task automatic avoid_clock_edges();
    longint now_ps;
    for (int tries = 0; tries < 20; tries++) begin
      now_ps = longint'($realtime * 1000.0 + 0.5);
      if (distance_to_rise(now_ps, 0, longint'(clk_half_ns * 1000.0 + 0.5)) > 300
          && distance_to_rise(now_ps, longint'(pclk_phase_ns * 1000.0 + 0.5), 10000) > 300)
        return;
      #0.35;
    end
  endtask

  // Resets
  task automatic power_on_reset();
    // Both resets fall first with scan_mode high, where the reset ports reach the flops
    // directly, so every asynchronous clear sees an edge from any start state. A reset
    // synchronizer that starts low gives no edge and leaves gated banks at their start value.
    scan_mode = 1'b1;
    #(DRIVE_DELAY);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(DRIVE_DELAY);
    scan_mode = 1'b0;
    repeat (3) @(posedge clk);
    core_checks_armed = 1'b1;
    repeat (3) @(posedge pclk);
    apb_checks_armed = 1'b1;
    pclk_steps(4);
    avoid_clock_edges();
    presetn = 1'b1;
    clk_step();
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  // The APB side sees the core leave reset about two clk and three pclk cycles after release
  task automatic wait_core_ready();
    pclk_steps(8);
  endtask

  // Exactly the minimum length, released just after a rising clk edge
  task automatic core_reset_pulse();
    int periods;
    real period;
    period = 2.0 * clk_half_ns;
    periods = $rtoi(MIN_RESET_NS / period) + 2;
    @(posedge clk);
    #(periods * period + DRIVE_DELAY - MIN_RESET_NS);
    rst_n = 1'b0;
    #(MIN_RESET_NS);
    rst_n = 1'b1;
  endtask

  // Minimum length from now, released at the next clk drive point
  task automatic core_reset_now();
    real release_time;
    avoid_clock_edges();
    release_time = $realtime + MIN_RESET_NS;
    rst_n = 1'b0;
    while ($realtime < release_time)
      clk_step();
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_now();
    avoid_clock_edges();
    presetn = 1'b0;
    #(MIN_RESET_NS);
    presetn = 1'b1;
  endtask

  // APB master
  task automatic apb_bus_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = random_word() % 2 == 1;
    apb_paddr = 14'(random_word());
    apb_pwdata = random_word();
    apb_transfer_active = 1'b0;
  endtask

  // Called at a pclk drive point, returns at one. A master in reset drops the transfer.
  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit completed);
    int waited;
    read_data = '0;
    error = 1'b0;
    completed = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : random_word();
    apb_transfer_active = 1'b1;
    apb_transfer_read = !write;
    pclk_step();
    apb_penable = 1'b1;
    apb_access_first_edge = pclk_cycle + 1;
    waited = 0;
    forever begin
      pclk_step();
      if (!presetn)
        break;
      if (apb_sampled_pready) begin
        apb_access_cycles = int'(pclk_cycle - apb_access_first_edge + 1);
        completed = 1'b1;
        error = apb_sampled_pslverr;
        read_data = apb_sampled_prdata;
        break;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        report_error($sformatf("apb_pready for 0x%04h", address), $sformatf("within %0d pclk cycles", APB_TIMEOUT), "none");
        break;
      end
    end
    apb_bus_idle();
  endtask

  task automatic apb_write(logic [13:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] read_data;
    bit error;
    bit completed;
    bit control;
    control = (address & 14'h3FFC) == CTRL;
    if (control && data[0] && tracked_enable != ENABLE_ON)
      tracked_enable = ENABLE_RISING;
    if (control && !data[0] && tracked_enable != ENABLE_OFF)
      tracked_enable = ENABLE_FALLING;
    apb_transfer(1'b1, address, data, read_data, error, completed);
    if (!completed) begin
      report_error($sformatf("APB write 0x%04h", address), "completed", "abandoned");
      return;
    end
    if (error != expect_error)
      report_error($sformatf("apb_pslverr on write 0x%04h", address), $sformatf("%0d", expect_error), $sformatf("%0d", error));
    if (!error && register_mask(address) != 0)
      register_shadow[address[4:2]] = data & register_mask(address);
    if (control && !error) begin
      tracked_enable = data[0] ? ENABLE_ON : ENABLE_OFF;
      if (!data[0])
        stream_running = 1'b0;
    end
    if (!error) begin
      for (int i = 0; i < 4; i++) begin
        if ((address & 14'h3FFC) == counter_address(i)) begin
          counter_low[i] = 0;
          counter_high[i] = 0;
        end
      end
    end
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] data, input bit expect_error);
    bit error;
    bit completed;
    apb_transfer(1'b0, address, '0, data, error, completed);
    if (!completed)
      report_error($sformatf("APB read 0x%04h", address), "completed", "abandoned");
    else if (error != expect_error)
      report_error($sformatf("apb_pslverr on read 0x%04h", address), $sformatf("%0d", expect_error), $sformatf("%0d", error));
    else if (error)
      check_value($sformatf("apb_prdata on failed read 0x%04h", address), 0, data);
  endtask

  task automatic apb_read_check(logic [13:0] address, logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    check_value($sformatf("apb_prdata of 0x%04h", address), expected, data);
  endtask

  // Configuration and tables
  task automatic reset_config_registers();
    apb_write(CONFIG, 0, 1'b0);
    apb_write(EDGE, 0, 1'b0);
    apb_write(TRAP, 0, 1'b0);
    apb_write(THIN, 0, 1'b0);
    apb_write(OVERRIDE, 0, 1'b0);
  endtask

  task automatic write_case_config();
    logic [13:0] address;
    reset_config_registers();
    for (int i = 1; i <= config_count; i++) begin
      address = config_address(i);
      if ((address & 14'h3FFC) == CTRL || address >= TABLE_BASE)
        continue;
      apb_write(address, config_data(i), 1'b0);
      apb_read_check(address, config_data(i) & register_mask(address));
    end
  endtask

  logic [15:0] loaded_tables [0:TABLE_DEPTH - 1];

  function automatic bit tables_match_case();
    if (!tables_loaded)
      return 1'b0;
    for (int i = 0; i < TABLE_DEPTH; i++)
      if (loaded_tables[i] != table_word(i + 1))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic load_case_tables();
    for (int i = 0; i < TABLE_DEPTH; i++) begin
      apb_write(TABLE_BASE + 14'(i * 4), 32'(table_word(i + 1)) | (random_word() << 16), 1'b0);
      loaded_tables[i] = table_word(i + 1);
    end
    tables_loaded = 1'b1;
  endtask

  task automatic check_table_samples(int count);
    int index;
    for (int i = 0; i < count; i++) begin
      index = i == 0 ? 0 : i == 1 ? TABLE_DEPTH - 1 : random_range(0, TABLE_DEPTH - 1);
      apb_read_check(TABLE_BASE + 14'(index * 4), 32'(table_word(index + 1)));
    end
  endtask

  task automatic clear_counters();
    for (int i = 0; i < 4; i++)
      apb_write(counter_address(i), random_word(), 1'b0);
  endtask

  task automatic check_counters(string where);
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] values [4];
    for (int i = 0; i < 4; i++) begin
      apb_read(counter_address(i), value, 1'b0);
      values[i] = value;
      mask = counter_width_mask(i);
      if (value < (counter_low[i] & mask) || value > (counter_high[i] & mask)) begin
        if (counter_low[i] == counter_high[i])
          report_error($sformatf("counter 0x%04h %s", counter_address(i), where), $sformatf("%0d", counter_low[i] & mask),
                       $sformatf("%0d", value));
        else
          report_error($sformatf("counter 0x%04h %s", counter_address(i), where),
                       $sformatf("%0d to %0d", counter_low[i] & mask, counter_high[i] & mask), $sformatf("%0d", value));
      end
    end
    $display("counters %s: strips %0d, lines %0d, dropped %0d, line errors %0d", where, values[0], values[1], values[2], values[3]);
  endtask

  // Counters against the model's counters.hex
  task automatic check_case_counters();
    logic [31:0] value;
    if (!case_has_counters) begin
      report_error({case_name, "/counters.hex"}, "four counter values", "missing");
      return;
    end
    for (int i = 0; i < 4; i++) begin
      apb_read(counter_address(i), value, 1'b0);
      check_value($sformatf("counter 0x%04h against %s/counters.hex", counter_address(i), case_name),
                  case_counters[i + 1][31:0] & counter_width_mask(i), value);
      if (counter_low[i] != case_counters[i + 1][31:0] || counter_high[i] != case_counters[i + 1][31:0])
        report_error($sformatf("bench stream tracker counter %0d against %s/counters.hex", i, case_name),
                     $sformatf("%0d", case_counters[i + 1][31:0]), $sformatf("%0d to %0d", counter_low[i], counter_high[i]));
    end
  endtask

  task automatic set_enable(bit value);
    apb_write(CTRL, 32'(value), 1'b0);
  endtask

  // Disable, configure and enable for one case
  // Tables that already hold the case's words are not written again, to keep runs short.
  task automatic prepare_case(string name, bit tables);
    set_enable(1'b0);
    load_case(name);
    write_case_config();
    if (tables && !tables_match_case()) begin
      load_case_tables();
      check_table_samples(4);
    end
    clear_counters();
    set_enable(1'b1);
    pclk_steps(2);
  endtask

  // Pixel source
  bit play_abort = 1'b0;
  task automatic drive_pixel_idle();
    sr_valid = 1'b0;
    sr_data = {4'(random_word()), random_word()};
    sr_sol = random_word() % 2 == 1;
    sr_sos = random_word() % 2 == 1;
  endtask

  task automatic drive_pixel(int index);
    sr_valid = 1'b1;
    sr_data = input_data(index);
    sr_sol = input_sol(index);
    sr_sos = input_sos(index);
  endtask

  // Index of the last input entry within the first line_limit lines
  function automatic int last_entry_of_lines(int line_limit);
    int lines;
    lines = 0;
    for (int i = 1; i <= input_count; i++) begin
      if (input_sol(i)) begin
        lines++;
        if (lines > line_limit)
          return i - 1;
      end
    end
    return input_count;
  endfunction

  // Gap modes: 0 none, 1 random with a gap after every column position, 2 one pixel every
  // eleven cycles in the first two lines, so that each pixel's v0 follows the last cycle of
  // the previous pixel's v10 and exactly one valid bit is set in every cycle
  function automatic int gap_after(int column, int line, int gap_mode);
    if (gap_mode == 0)
      return 0;
    if (gap_mode == 2)
      return line <= 2 ? 10 : 0;
    if (column == 511)
      return random_range(1, 24);
    if (column < 8 || column > 503 || (column + line) % 4 == 0)
      return random_range(1, 3);
    if (random_range(0, 199) == 0)
      return random_range(12, 40);
    if (random_range(0, 9) == 0)
      return random_range(1, 6);
    return 0;
  endfunction

  // Called at a clk drive point, returns at one with the input idle
  task automatic play_input(int first, int last, int gap_mode);
    int column;
    int line;
    output_sequence = 0;
    optional_cut = 1'b0;
    play_number++;
    play_abort = 1'b0;
    column = 0;
    line = 0;
    for (int i = first; i <= last && !play_abort; i++) begin
      if (input_sol(i)) begin
        column = 0;
        line++;
      end
      drive_pixel(i);
      clk_step();
      repeat (gap_after(column, line, gap_mode)) begin
        drive_pixel_idle();
        clk_step();
      end
      column++;
    end
    drive_pixel_idle();
  endtask

  task automatic wait_outputs_done();
    drive_pixel_idle();
    clk_steps(LATE_GIVE_UP + 4);
    if (expectations.size() != 0)
      report_error("pending outputs after drain", "0", $sformatf("%0d", expectations.size()));
  endtask

  // Outputs of the whole play, and of the whole case when it was played in full
  task automatic check_play_done(bit full_case);
    wait_outputs_done();
    if (full_case && output_sequence != expected_count)
      report_error($sformatf("accepted pixels with output in %s", case_name), $sformatf("%0d as in expected.hex", expected_count),
                   $sformatf("%0d by the stream rules", output_sequence));
  endtask

  task automatic play_case_lines(int line_limit, int gap_mode);
    clk_step();
    play_input(1, last_entry_of_lines(line_limit), gap_mode);
    check_play_done(1'b0);
  endtask

  task automatic play_case_full(int gap_mode);
    clk_step();
    play_input(1, input_count, gap_mode);
    check_play_done(1'b1);
  endtask

  // BIST port
  task automatic bist_idle_inputs();
    bist_we = 1'b0;
    bist_re = 1'b0;
    bist_sel = 4'(random_word());
    bist_addr = 9'(random_word());
    bist_wdata = random_word();
  endtask

  // Called at a clk drive point. The first access may follow at the returned drive point.
  task automatic bist_enter();
    bist_idle_inputs();
    bist_en = 1'b1;
    clk_steps(8);
  endtask

  task automatic bist_exit();
    bist_idle_inputs();
    bist_en = 1'b0;
    clk_step();
  endtask

  task automatic bist_write(int select, int address, logic [31:0] data);
    bist_we = 1'b1;
    bist_re = 1'b0;
    bist_sel = 4'(select);
    bist_addr = 9'(address);
    bist_wdata = data;
    clk_step();
    bist_idle_inputs();
  endtask

  // With both strobes high the access is a write and nothing is read back
  task automatic bist_write_and_read(int select, int address, logic [31:0] data);
    bist_we = 1'b1;
    bist_re = 1'b1;
    bist_sel = 4'(select);
    bist_addr = 9'(address);
    bist_wdata = data;
    clk_step();
    bist_idle_inputs();
  endtask

  task automatic bist_read(int select, int address, logic [31:0] expected);
    bist_expectation_t entry;
    bist_we = 1'b0;
    bist_re = 1'b1;
    bist_sel = 4'(select);
    bist_addr = 9'(address);
    entry.due_cycle = clk_cycle + 1 + 3;
    entry.data = expected;
    entry.select = select;
    entry.address = address;
    bist_expectations.push_back(entry);
    clk_step();
    bist_idle_inputs();
  endtask
