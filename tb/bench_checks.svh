// Scoreboards, port monitors and figures

  localparam int LATENCY = 10;
  localparam int LATENCY_LIMIT = 12;

  // A late pixel is still matched, so that the latency figure shows how late it was
  localparam int LATE_GIVE_UP = LATENCY_LIMIT + 4;
  localparam int PRINTED_ERRORS = 40;

  localparam int STRIPS = 0;
  localparam int LINES = 1;
  localparam int DROPPED = 2;
  localparam int LINE_ERRORS = 3;

  // Error reporting
  int error_count = 0;
  longint clk_cycle = 0;
  longint pclk_cycle = 0;

  function automatic void report_error(string signal, string expected, string got);
    error_count++;
    if (error_count <= PRINTED_ERRORS)
      $display("ERROR run=%s cycle=%0d time=%0.3fns signal=%s expected=%s got=%s",
               test_name, clk_cycle, $realtime, signal, expected, got);
    else if (error_count == PRINTED_ERRORS + 1)
      $display("ERROR run=%s further errors counted but not printed", test_name);
  endfunction

  function automatic void check_value(string signal, logic [63:0] expected, logic [63:0] got);
    if (got !== expected)
      report_error(signal, $sformatf("0x%0h", expected), $sformatf("0x%0h", got));
  endfunction

  // Pseudo-random numbers
  // The bench keeps its own generator, so a run repeats exactly for a given seed on every simulator.
  int unsigned random_state = 32'h1;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // Input stream tracker
  // The stream control of the specification, run on what the bench drives, decides which
  // pixels are accepted and where their output is due.
  typedef enum int {ENABLE_OFF, ENABLE_ON, ENABLE_RISING, ENABLE_FALLING} enable_knowledge_t;

  typedef struct {
    longint accept_cycle;
    int x;
    int y;
    int index;
    bit optional;
  } output_expectation_t;

  output_expectation_t expectations[$];
  enable_knowledge_t tracked_enable = ENABLE_OFF;
  bit stream_running = 1'b0;
  int expected_column = 0;
  int strip_line = 0;
  int core_edges_since_release = 0;
  int unsigned counter_low [4];
  int unsigned counter_high [4];
  int output_sequence = 0;
  int play_number = 0;
  longint idle_from_cycle = -1;
  bit optional_cut = 1'b0;
  bit tables_loaded = 1'b0;
  logic [31:0] register_shadow [8];

  function automatic void count_event(int counter, bit unsure);
    counter_high[counter]++;
    if (!unsure)
      counter_low[counter]++;
  endfunction

  function automatic void clear_tracked_counters();
    for (int i = 0; i < 4; i++) begin
      counter_low[i] = 0;
      counter_high[i] = 0;
    end
  endfunction

  function automatic void accept_pixel(bit unsure);
    output_expectation_t entry;
    if (unsure)
      counter_high[DROPPED]++;
    if (expected_column >= 4 && strip_line >= 4) begin
      entry.accept_cycle = clk_cycle;
      entry.x = expected_column - 2;
      entry.y = strip_line - 2;
      entry.index = output_sequence;
      entry.optional = unsure;
      expectations.push_back(entry);
      output_sequence++;
    end
    if (expected_column == 511) begin
      count_event(LINES, unsure);
      expected_column = 0;
      strip_line++;
    end else begin
      expected_column++;
    end
  endfunction

  function automatic void start_strip(bit unsure);
    count_event(STRIPS, unsure);
    stream_running = 1'b1;
    expected_column = 0;
    strip_line = 0;
    accept_pixel(unsure);
  endfunction

  function automatic void track_input();
    bit unsure;
    if (!rst_n) begin
      core_edges_since_release = 0;
      tracked_enable = ENABLE_OFF;
      stream_running = 1'b0;
      tables_loaded = 1'b0;
      for (int i = 0; i < 8; i++)
        register_shadow[i] = '0;
      clear_tracked_counters();
      return;
    end

    // Ignored at the first two edges after release
    if (core_edges_since_release < 1000)
      core_edges_since_release++;
    if (core_edges_since_release <= 2 || !sr_valid)
      return;

    if (tracked_enable == ENABLE_RISING) begin
      report_error("bench sequence", "no pixel while enable rises", "sr_valid");
      return;
    end
    if (tracked_enable == ENABLE_OFF) begin
      count_event(DROPPED, 1'b0);
      stream_running = 1'b0;
      return;
    end
    unsure = tracked_enable == ENABLE_FALLING;

    if (!stream_running) begin
      if (sr_sos && sr_sol)
        start_strip(unsure);
      else
        count_event(DROPPED, 1'b0);
    end else if (sr_sos && sr_sol) begin
      if (expected_column != 0)
        count_event(LINE_ERRORS, unsure);
      start_strip(unsure);
    end else if (sr_sos || (sr_sol != (expected_column == 0))) begin
      count_event(LINE_ERRORS, unsure);
      count_event(DROPPED, 1'b0);
      stream_running = 1'b0;
    end else begin
      accept_pixel(unsure);
    end
  endfunction

  always @(posedge clk) begin
    clk_cycle = clk_cycle + 1;
    track_input();
  end

  // Output figures
  int max_latency = -1;
  int matched_outputs = 0;
  int strip_outputs = 0;
  longint strip_first_cycle = 0;
  longint strip_last_cycle = 0;
  int min_rate_permille = -1;
  bit measure_rate = 1'b0;

  function automatic void close_strip_rate();
    int rate;
    if (measure_rate && strip_outputs > 0) begin
      rate = int'((longint'(strip_outputs) * 1000) / (strip_last_cycle - strip_first_cycle + 1));
      $display("strip rate: %0d outputs in %0d cycles, %0d per 1000", strip_outputs,
               strip_last_cycle - strip_first_cycle + 1, rate);
      if (min_rate_permille < 0 || rate < min_rate_permille)
        min_rate_permille = rate;
    end
    strip_outputs = 0;
  endfunction

  // Pixel output monitor
  // Outputs launched at edge k are judged at the falling edge after it.
  bit core_checks_armed = 1'b0;
  bit core_reset_seen = 1'b0;
  logic [39:0] last_vm_data = '0;

  always @(negedge rst_n) core_reset_seen = 1'b1;

  function automatic void check_output_pixel(output_expectation_t entry);
    int latency;
    logic [1:0] markers;
    latency = int'(clk_cycle - entry.accept_cycle);
    matched_outputs++;
    if (latency > max_latency)
      max_latency = latency;
    if (latency != LATENCY)
      report_error($sformatf("latency of (%0d, %0d)", entry.x, entry.y), $sformatf("%0d", LATENCY), $sformatf("%0d", latency));

    if (entry.index >= expected_count) begin
      report_error("vm_data", $sformatf("no output beyond %0d pixels of %s", expected_count, case_name),
                   $sformatf("pixel (%0d, %0d)", entry.x, entry.y));
    end else begin
      if (vm_data !== expected_data(entry.index + 1))
        report_error($sformatf("vm_data of (%0d, %0d)", entry.x, entry.y),
                     $sformatf("0x%010h", expected_data(entry.index + 1)), $sformatf("0x%010h", vm_data));
      markers = expected_markers(entry.index + 1);
      if (markers != {entry.x == 2 && entry.y == 2, entry.x == 2})
        report_error($sformatf("%s/expected.hex markers of entry %0d", case_name, entry.index + 1),
                     $sformatf("%0d%0d", entry.x == 2 && entry.y == 2, entry.x == 2), $sformatf("%02b", markers));
    end

    check_value($sformatf("vm_sol at (%0d, %0d)", entry.x, entry.y), entry.x == 2, vm_sol);
    check_value($sformatf("vm_sos at (%0d, %0d)", entry.x, entry.y), entry.x == 2 && entry.y == 2, vm_sos);

    if (entry.x == 2 && entry.y == 2) begin
      close_strip_rate();
      strip_first_cycle = clk_cycle;
    end
    strip_outputs++;
    strip_last_cycle = clk_cycle;
  endfunction

  function automatic void monitor_pixels();
    output_expectation_t entry;
    bit retire;

    if (!rst_n || core_reset_seen) begin
      core_reset_seen = 1'b0;
      expectations.delete();
      last_vm_data = '0;
      check_value("vm_valid in core reset", 0, vm_valid);
      check_value("vm_sol in core reset", 0, vm_sol);
      check_value("vm_sos in core reset", 0, vm_sos);
      check_value("vm_data in core reset", 0, vm_data);
      return;
    end

    // Retire what is overdue
    retire = 1'b1;
    while (retire && expectations.size() > 0) begin
      entry = expectations[0];
      retire = 1'b0;
      if (entry.optional && clk_cycle > entry.accept_cycle + LATENCY)
        optional_cut = 1'b1;
      if (entry.optional && optional_cut) begin
        void'(expectations.pop_front());
        retire = 1'b1;
      end else if (!entry.optional && clk_cycle > entry.accept_cycle + LATE_GIVE_UP) begin
        report_error($sformatf("vm_valid for (%0d, %0d) accepted at %0d", entry.x, entry.y, entry.accept_cycle),
                     "output", "none");
        void'(expectations.pop_front());
        retire = 1'b1;
      end
    end

    if (vm_valid && idle_from_cycle >= 0 && clk_cycle > idle_from_cycle)
      report_error("vm_valid after a guarded access completed", "idle pixel path", "output pixel");
    if (vm_valid) begin
      if (expectations.size() == 0 || expectations[0].accept_cycle >= clk_cycle) begin
        report_error("vm_valid", "0", "1");
      end else begin
        entry = expectations.pop_front();
        check_output_pixel(entry);
      end
      last_vm_data = vm_data;
    end else begin
      if (expectations.size() > 0 && !expectations[0].optional && clk_cycle == expectations[0].accept_cycle + LATENCY)
        report_error($sformatf("vm_valid for (%0d, %0d)", expectations[0].x, expectations[0].y), "1", "0");
      check_value("vm_data held without vm_valid", last_vm_data, vm_data);
      check_value("vm_sol without vm_valid", 0, vm_sol);
      check_value("vm_sos without vm_valid", 0, vm_sos);
    end
  endfunction

  // BIST read-back monitor
  typedef struct {
    longint due_cycle;
    logic [31:0] data;
    int select;
    int address;
  } bist_expectation_t;

  bist_expectation_t bist_expectations[$];

  function automatic void monitor_bist();
    if (!rst_n || core_reset_seen) begin
      bist_expectations.delete();
      check_value("bist_rdata in core reset", 0, bist_rdata);
      return;
    end
    if (bist_expectations.size() > 0 && bist_expectations[0].due_cycle == clk_cycle) begin
      check_value($sformatf("bist_rdata of macro %0d word %0d", bist_expectations[0].select, bist_expectations[0].address),
                  bist_expectations[0].data, bist_rdata);
      void'(bist_expectations.pop_front());
    end else begin
      check_value("bist_rdata outside a read return", 0, bist_rdata);
    end
  endfunction

  always @(negedge clk) begin
    if (core_checks_armed) begin
      monitor_bist();
      monitor_pixels();
    end
  end

  // APB monitor
  // The bench drives the bus just after each rising pclk edge and judges the slave's outputs at
  // the falling edge. A high apb_pready seen there completes the transfer at the next rising edge.
  bit apb_checks_armed = 1'b0;
  bit apb_reset_seen = 1'b0;
  bit apb_transfer_active = 1'b0;
  bit apb_transfer_read = 1'b0;
  longint apb_access_first_edge = 0;
  int pclk_edges_since_apb_release = 0;
  logic apb_sampled_pready = 1'b0;
  logic apb_sampled_pslverr = 1'b0;
  logic [31:0] apb_sampled_prdata = '0;

  always @(negedge presetn) apb_reset_seen = 1'b1;

  always @(posedge pclk) begin
    pclk_cycle = pclk_cycle + 1;
    if (!presetn)
      pclk_edges_since_apb_release = 0;
    else if (pclk_edges_since_apb_release < 1000)
      pclk_edges_since_apb_release++;
  end

  always @(negedge pclk) begin
    apb_sampled_pready = apb_pready;
    apb_sampled_pslverr = apb_pslverr;
    apb_sampled_prdata = apb_prdata;
    if (apb_checks_armed) begin
      if (!presetn || apb_reset_seen) begin
        apb_reset_seen = 1'b0;
        check_value("apb_pready in APB reset", 0, apb_pready);
        check_value("apb_pslverr in APB reset", 0, apb_pslverr);
        check_value("apb_prdata in APB reset", 0, apb_prdata);
      end else begin
        if (pclk_edges_since_apb_release <= 3)
          check_value($sformatf("apb_pready at pclk edge %0d after presetn release", pclk_edges_since_apb_release), 0, apb_pready);
        if (apb_pslverr && !apb_pready)
          report_error("apb_pslverr", "only with apb_pready", "without apb_pready");
        if (apb_pready && !(apb_transfer_active && apb_penable && apb_access_first_edge <= pclk_cycle))
          report_error("apb_pready", "only in an access phase", "outside one");
        if (apb_prdata != 0 && !(apb_pready && !apb_pslverr && apb_transfer_read))
          report_error("apb_prdata outside a read completion", "0", $sformatf("0x%08h", apb_prdata));
      end
    end
  end

  // Figures and verdict
  task automatic finish_run();
    close_strip_rate();
    if (measure_rate) begin
      if (min_rate_permille < 0)
        report_error("pixel rate", "a measured strip", "none");
      else
        $display("FIGURE pixel_rate_permille %0d", min_rate_permille);
    end
    if (max_latency < 0)
      report_error("latency", "at least one output pixel", "none");
    else
      $display("FIGURE latency_cycles %0d", max_latency);
    $display("run %s: %0d output pixels checked, %0d errors, %0d clk cycles", test_name, matched_outputs, error_count, clk_cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask
