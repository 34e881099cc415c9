// Single-port 512x16 SRAM for a pulse table, with the same BIST enable guard as sram_2p
module sram_1p (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_request,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [15:0] bist_write_data
);

  logic bist_active;
  logic bist_active_d1;
  logic bist_active_d2;
  logic guard;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active    <= 1'b0;
      bist_active_d1 <= 1'b0;
      bist_active_d2 <= 1'b0;
    end else begin
      bist_active    <= bist_request;
      bist_active_d1 <= bist_active;
      bist_active_d2 <= bist_active_d1;
    end
  end

  assign guard = (bist_request ^ bist_active) | (bist_active ^ bist_active_d1) | (bist_active_d1 ^ bist_active_d2);

  // No memory enable next to a BIST_EN change
  // The first property covers the cycle before and the cycle of the change, the second the
  // cycle after it. Both stay out of reset, where the enables drop asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  bist_change_quiet: assert property (
    @(posedge clk) disable iff (!rst_n)
    !((bist_active != $past(bist_active)) && ((enable & ~guard) || (bist_enable & ~guard) || $past((enable & ~guard) || (bist_enable & ~guard))))
  );

  bist_change_quiet_after: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(($past(bist_active) != $past(bist_active, 2)) && ((enable & ~guard) || (bist_enable & ~guard)))
  );
  /* verilator lint_on SYNCASYNCNET */

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable & ~guard),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (16'hffff),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_active),
    .A_BIST_MEN  (bist_enable & ~guard),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (~bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   (16'hffff)
  );

endmodule
