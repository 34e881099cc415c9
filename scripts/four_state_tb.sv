// Four-state check of the outputs after reset, on a gate netlist
`timescale 1ns/10ps

module four_state_tb;

  localparam real CLK_NS = 8.695;
  localparam real PCLK_NS = 20.0;

  // Minimum low time of both resets: five periods of each clock
  localparam real RESET_NS = 5 * PCLK_NS;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;

  wire        vm_valid;
  wire [39:0] vm_data;
  wire        vm_sol;
  wire        vm_sos;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [31:0] bist_rdata;

  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;
  int reads = 0;

  always #(CLK_NS / 2) clk = ~clk;
  always #(PCLK_NS / 2) pclk = ~pclk;

  // Streams and BIST idle, functional mode
  edge_smoother dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'b0),
    .scan_out(),
    .sr_valid(1'b0),
    .sr_data(36'b0),
    .sr_sol(1'b0),
    .sr_sos(1'b0),
    .vm_valid(vm_valid),
    .vm_data(vm_data),
    .vm_sol(vm_sol),
    .vm_sos(vm_sos),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'b0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .bist_en(1'b0),
    .bist_sel(4'b0),
    .bist_addr(9'b0),
    .bist_wdata(32'b0),
    .bist_we(1'b0),
    .bist_re(1'b0),
    .bist_rdata(bist_rdata)
  );

  wire [76:0] outputs = {vm_valid, vm_sol, vm_sos, apb_pready, apb_pslverr, vm_data, bist_rdata};

  task automatic sample(string clock);
    samples++;
    if ($isunknown(outputs)) begin
      unknown++;
      if (unknown <= 20)
        $display("UNKNOWN at %0.3f ns (%s): vm_valid %b vm_sol %b vm_sos %b apb_pready %b apb_pslverr %b vm_data %h bist_rdata %h",
                 $realtime, clock, vm_valid, vm_sol, vm_sos, apb_pready, apb_pslverr, vm_data, bist_rdata);
    end
  endtask

  // Every edge of either clock once reset has acted
  always @(posedge clk)
    if (checking)
      sample("clk");

  always @(posedge pclk)
    if (checking)
      sample("pclk");

  // Register read, judged only for known data
  task automatic read(logic [13:0] address);
    int cycles = 0;
    @(posedge pclk);
    #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 100);
    if (apb_pready !== 1'b1)
      $display("UNKNOWN read of %h ended without apb_pready after %0d cycles", address, cycles);
    else
      $display("read %h: apb_prdata %h apb_pslverr %b after %0d cycles", address, apb_prdata, apb_pslverr, cycles);
    if (apb_pready !== 1'b1 || $isunknown(apb_prdata))
      unknown++;
    reads++;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    // Unknown start, then both resets together at their minimum length
    repeat (3) @(posedge pclk);
    #3;
    $display("before reset: %0d of %0d output bits unknown", $countbits(outputs, 1'bx, 1'bz), $bits(outputs));
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(RESET_NS);
        rst_n = 1'b1;
        presetn = 1'b1;
      end
      begin
        repeat (2) @(posedge pclk);
        checking = 1'b1;
      end
    join

    // Idle, then reads of CTRL, CONFIG, STATUS, DROPPED and PARAMS and of an unmapped address
    repeat (20) @(posedge pclk);
    read(14'h0000);
    read(14'h0004);
    read(14'h0020);
    read(14'h002C);
    read(14'h0034);
    read(14'h1000);
    repeat (20) @(posedge pclk);

    $display("FOUR STATE %s %0d samples, %0d with an unknown output, %0d reads",
             unknown == 0 ? "PASS" : "FAIL", samples, unknown, reads);
    $finish;
  end

endmodule
