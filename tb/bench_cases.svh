// Case files from the reference model

  localparam int CONFIG_DEPTH = 4096;
  localparam int TABLE_DEPTH = 2048;
  localparam int INPUT_DEPTH = 1 << 17;
  localparam int EXPECTED_DEPTH = 1 << 17;
  localparam int COUNTER_DEPTH = 4;

  string case_root;
  string case_name;
  logic [63:0] case_config [0:CONFIG_DEPTH];
  logic [63:0] case_tables [0:TABLE_DEPTH];
  logic [63:0] case_input [0:INPUT_DEPTH];
  logic [63:0] case_expected [0:EXPECTED_DEPTH];
  logic [63:0] case_counters [0:COUNTER_DEPTH];
  int config_count;
  int table_count;
  int input_count;
  int expected_count;
  int counter_count;
  bit case_has_counters;

  // Entry fields
  function automatic logic [13:0] config_address(int index);
    return case_config[index][45:32];
  endfunction

  function automatic logic [31:0] config_data(int index);
    return case_config[index][31:0];
  endfunction

  function automatic logic [15:0] table_word(int index);
    return case_tables[index][15:0];
  endfunction

  function automatic logic input_sos(int index);
    return case_input[index][37];
  endfunction

  function automatic logic input_sol(int index);
    return case_input[index][36];
  endfunction

  function automatic logic [35:0] input_data(int index);
    return case_input[index][35:0];
  endfunction

  function automatic logic [39:0] expected_data(int index);
    return case_expected[index][39:0];
  endfunction

  function automatic logic [1:0] expected_markers(int index);
    return case_expected[index][41:40];
  endfunction

  function automatic int entry_count(string kind, logic [63:0] first, int depth);
    if (first == '1) begin
      report_error({case_name, "/", kind}, "a readable case file", "missing");
      return 0;
    end
    if (first > 64'(depth)) begin
      report_error({case_name, "/", kind}, $sformatf("at most %0d entries", depth), $sformatf("%0d", first));
      return 0;
    end
    return int'(first);
  endfunction

  // Load one case
  // A missing file fails the run, because a check that cannot read its data has not run.
  task automatic load_case(string name);
    string directory;
    string expected_file;
    directory = {case_root, "/", name};
    expected_file = expected_grad_planes == 4 ? "expected.hex" : $sformatf("expected_planes%0d.hex", expected_grad_planes);
    case_name = name;
    config_count = 0;
    table_count = 0;
    input_count = 0;
    expected_count = 0;
    counter_count = 0;
    case_has_counters = 1'b0;

    // A file that is missing leaves the count word at its all-ones mark
    case_config[0] = '1;
    case_tables[0] = '1;
    case_input[0] = '1;
    case_expected[0] = '1;
    case_counters[0] = '1;
    $readmemh({directory, "/config.hex"}, case_config);
    $readmemh({directory, "/tables.hex"}, case_tables);
    $readmemh({directory, "/input.hex"}, case_input);
    $readmemh({directory, "/", expected_file}, case_expected);
    $readmemh({directory, "/counters.hex"}, case_counters);
    config_count = entry_count("config.hex", case_config[0], CONFIG_DEPTH);
    table_count = entry_count("tables.hex", case_tables[0], TABLE_DEPTH);
    input_count = entry_count("input.hex", case_input[0], INPUT_DEPTH);
    expected_count = entry_count(expected_file, case_expected[0], EXPECTED_DEPTH);
    if (table_count != TABLE_DEPTH)
      report_error({name, "/tables.hex"}, $sformatf("%0d words", TABLE_DEPTH), $sformatf("%0d", table_count));

    // Table writes in config.hex repeat tables.hex
    for (int i = 1; i <= config_count; i++) begin
      if (config_address(i) >= 14'h2000
          && config_data(i)[15:0] != table_word(int'((config_address(i) - 14'h2000) >> 2) + 1))
        report_error($sformatf("%s/config.hex entry %0d", name, i), "the tables.hex word", $sformatf("0x%0h", config_data(i)));
    end

    counter_count = entry_count("counters.hex", case_counters[0], COUNTER_DEPTH);
    case_has_counters = counter_count == COUNTER_DEPTH;

    $display("case %s: %0d config writes, %0d input pixels, %0d output pixels", name, config_count, input_count, expected_count);
  endtask
