// Contone anti-aliasing edge smoother, top level
module edge_smoother #(
  parameter int GRAD_PLANES = 4
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Scan
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  // Strip reader, west
  input  logic        sr_valid,
  input  logic [35:0] sr_data,
  input  logic        sr_sol,
  input  logic        sr_sos,

  // Video modulator, east
  output logic        vm_valid,
  output logic [39:0] vm_data,
  output logic        vm_sol,
  output logic        vm_sos,

  // APB, south
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // SRAM BIST, south
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_we,
  input  logic        bist_re,
  output logic [31:0] bist_rdata
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
