// Testbench of the single-port derivative's buffer schedule, through the block's ports
module edge_smoother_sp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Ports
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        scan_mode;
  logic        scan_en;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;
  logic        sr_valid;
  logic [35:0] sr_data;
  logic        sr_sol;
  logic        sr_sos;
  logic        vm_valid;
  logic [39:0] vm_data;
  logic        vm_sol;
  logic        vm_sos;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [13:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        bist_en;
  logic [3:0]  bist_sel;
  logic [8:0]  bist_addr;
  logic [31:0] bist_wdata;
  logic        bist_we;
  logic        bist_re;
  logic [31:0] bist_rdata;

  edge_smoother dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .sr_valid    (sr_valid),
    .sr_data     (sr_data),
    .sr_sol      (sr_sol),
    .sr_sos      (sr_sos),
    .vm_valid    (vm_valid),
    .vm_data     (vm_data),
    .vm_sol      (vm_sol),
    .vm_sos      (vm_sos),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .bist_en     (bist_en),
    .bist_sel    (bist_sel),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_rdata  (bist_rdata)
  );

  // Run settings
  string test_name;
  int unsigned seed;
  real clk_period_ns;
  real clk_half_ns = 5.0;
  real pclk_half_ns = 10.0;
  real pclk_phase_ns = 0.0;
  int expected_grad_planes;
  bit clocks_ready = 1'b0;

  // The top-level testbench's scoreboards, case loader and port drivers, shared as they are
  `include "bench_checks.svh"
  `include "bench_cases.svh"
  `include "bench_drivers.svh"

  `include "sp_buffer_model.svh"
  `include "sp_stimulus.svh"
  `include "sp_runs.svh"

  // Clocks
  initial begin
    clk = 1'b0;
    wait (clocks_ready);
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    wait (clocks_ready);
    #(pclk_phase_ns);
    forever begin
      #(pclk_half_ns);
      pclk = ~pclk;
    end
  end

  // Watchdog
  initial begin
    int unsigned limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us))
      limit_us = 5000;
    #(limit_us * 1000.0);
    report_error("watchdog", $sformatf("run ends within %0d us", limit_us), "still running");
    finish_sp_run();
  end

  initial begin
    wait (error_count >= 100);
    finish_sp_run();
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "full_rate";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 8.695;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    if (!$value$plusargs("grad_planes=%d", expected_grad_planes))
      expected_grad_planes = 4;
    random_state = 32'h6A09_E667 ^ (seed * 32'h0101_0101) ^ 32'h00C3_0000;
    void'(random_word());

    // Even picoseconds for clk and odd ones for pclk keep the two domains' events apart
    clk_half_ns = 2.0 * $rtoi(clk_period_ns * 250.0 + 0.5) / 1000.0;
    pclk_half_ns = 10.0;
    pclk_phase_ns = (2 * random_range(0, 9999) + 1) / 1000.0;
    $display("run %s seed %0d clk %0.3f ns pclk 20.000 ns phase %0.3f ns", test_name, seed, 2.0 * clk_half_ns, pclk_phase_ns);

    initialize_bench();
    initialize_buffer_model();
    clocks_ready = 1'b1;
    power_on_reset();

    case (test_name)
      "full_rate":     run_full_rate();
      "gap_patterns":  run_gap_patterns();
      "random_gaps":   run_random_gaps();
      "strip_start":   run_strip_start();
      "line_error":    run_line_error();
      "disable":       run_disable();
      "core_reset":    run_core_reset();
      "bist":          run_bist_halves();
      "random_events": run_random_events();
      default:         report_error("test", "a known run name", test_name);
    endcase

    finish_sp_run();
  end

endmodule
