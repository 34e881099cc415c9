// Scan shift through every chain of a stitched netlist
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD_NS = 40.0;

  // Shift pattern: alternating bits, a walking one in zeros, a walking zero in ones
  localparam int ALTERNATING = 32;
  localparam int RUN = 32;
  localparam int ONE_AT = ALTERNATING + RUN;
  localparam int ZERO_AT = ONE_AT + 2 * RUN + 1;
  localparam int PATTERN = ZERO_AT + RUN + 1;
  localparam int MOST_SHIFTS = 8192;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  bit clk_running = 1'b0;
  bit pclk_running = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  int length [CHAINS];
  int longest;
  int shifts;
  logic [CHAINS-1:0] pclk_chains;
  logic pattern [0:MOST_SHIFTS];
  logic [CHAINS-1:0] captured [0:MOST_SHIFTS];

  // Each clock runs alone while its own chains shift, so a flop of the other domain stops its chain
  always #(PERIOD_NS / 2) clk = clk_running ? ~clk : 1'b0;
  always #(PERIOD_NS / 2) pclk = pclk_running ? ~pclk : 1'b0;

  // Functional inputs idle, resets released, shift mode
  edge_smoother dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .scan_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sr_valid(1'b0),
    .sr_data(36'b0),
    .sr_sol(1'b0),
    .sr_sos(1'b0),
    .vm_valid(),
    .vm_data(),
    .vm_sol(),
    .vm_sos(),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(14'b0),
    .apb_pwdata(32'b0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .bist_en(1'b0),
    .bist_sel(4'b0),
    .bist_addr(9'b0),
    .bist_wdata(32'b0),
    .bist_we(1'b0),
    .bist_re(1'b0),
    .bist_rdata()
  );

  function automatic logic pattern_bit(int index);
    if (index < ALTERNATING)
      return index[0];
    if (index < ZERO_AT - RUN)
      return index == ONE_AT;
    return index != ZERO_AT;
  endfunction

  // After edge e, a chain of length L shows pattern bit e - L
  task automatic shift(bit on_pclk);
    logic [CHAINS-1:0] mask;
    mask = on_pclk ? pclk_chains : ~pclk_chains;
    clk_running = !on_pclk;
    pclk_running = on_pclk;
    scan_in = {CHAINS{pattern[0]}};
    for (int edge_count = 1; edge_count <= shifts; edge_count++) begin
      if (on_pclk)
        @(negedge pclk);
      else
        @(negedge clk);
      captured[edge_count] = (captured[edge_count] & ~mask) | (scan_out & mask);
      if (edge_count < shifts)
        scan_in = {CHAINS{pattern[edge_count]}};
    end
    clk_running = 1'b0;
    pclk_running = 1'b0;
  endtask

  // Shifts until the whole pattern has left the longest chain
  initial begin
    longest = 0;
    if (!$value$plusargs("pclk_chains=%b", pclk_chains)) begin
      $display("SCAN FAIL no +pclk_chains given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("SCAN FAIL no +length%0d given", chain);
        $finish;
      end
      length[chain] = given;
      if (length[chain] > longest)
        longest = length[chain];
    end
    shifts = longest + PATTERN;
    if (shifts > MOST_SHIFTS) begin
      $display("SCAN FAIL chain of %0d flops is longer than the bench allows", longest);
      $finish;
    end

    for (int index = 0; index < shifts; index++)
      pattern[index] = index < PATTERN ? pattern_bit(index) : 1'b0;

    for (int index = 0; index <= shifts; index++)
      captured[index] = 'x;
    shift(1'b0);
    shift(1'b1);
    report();
    $finish;
  end

  task automatic report();
    int failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches = 0;
      int unknown = 0;
      int first_bad = -1;
      int one_after = -1;
      string walking;
      for (int edge_count = length[chain]; edge_count <= shifts; edge_count++) begin
        logic expected;
        logic seen;
        expected = pattern[edge_count - length[chain]];
        seen = captured[edge_count][chain];
        if (seen !== expected) begin
          mismatches++;
          if ($isunknown(seen))
            unknown++;
          if (first_bad < 0)
            first_bad = edge_count;
        end
      end

      // Shifts that brought the walking one out: a lone 1 between two runs of 0
      for (int edge_count = RUN; edge_count <= shifts - RUN; edge_count++) begin
        bit lone = captured[edge_count][chain] === 1'b1;
        for (int offset = 1; offset < RUN && lone; offset++)
          lone = captured[edge_count - offset][chain] === 1'b0 && captured[edge_count + offset][chain] === 1'b0;
        if (lone && one_after < 0)
          one_after = edge_count - ONE_AT;
      end

      if (one_after < 0)
        walking = "walking one not seen";
      else
        walking = $sformatf("walking one out after %0d shifts", one_after);
      if (mismatches == 0 && one_after == length[chain])
        $display("chain %0d PASS %s, length %0d, %s", chain, pclk_chains[chain] ? "pclk" : "clk", length[chain], walking);
      else begin
        failures++;
        $display("chain %0d FAIL %s, length %0d, %s, %0d of %0d bits wrong (%0d unknown), first at shift %0d",
                 chain, pclk_chains[chain] ? "pclk" : "clk", length[chain], walking, mismatches,
                 shifts - length[chain] + 1, unknown, first_bad);
      end
    end
    $display("SCAN %s %0d chains, %0d shifts", failures == 0 ? "PASS" : "FAIL", CHAINS, shifts);
  endtask

endmodule
