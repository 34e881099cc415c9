// Two-port 512-word SRAM: port A reads, port B writes, in functional and in BIST mode.
// The BIST enable reaches the macro one cycle after bist_request. Every memory enable is
// held low in the cycle before, the cycle of and the cycle after that change, because the
// macro allows no access next to a BIST_EN edge.
module sram_2p #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             bist_request,
  input  logic             read_enable,
  input  logic [8:0]       read_address,
  output logic [WIDTH-1:0] read_data,
  input  logic             write_enable,
  input  logic [8:0]       write_address,
  input  logic [WIDTH-1:0] write_data,
  input  logic             bist_read_enable,
  input  logic             bist_write_enable,
  input  logic [8:0]       bist_address,
  input  logic [WIDTH-1:0] bist_write_data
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

  // Port enables
  logic a_men;
  logic b_men;
  logic a_bist_men;
  logic b_bist_men;

  assign a_men      = read_enable & ~guard;
  assign b_men      = write_enable & ~guard;
  assign a_bist_men = bist_read_enable & ~guard;
  assign b_bist_men = bist_write_enable & ~guard;

  // No memory enable next to a BIST_EN change
  // The first property covers the cycle before and the cycle of the change, the second the
  // cycle after it. Both stay out of reset, where the enables drop asynchronously.
  /* verilator lint_off SYNCASYNCNET */
  bist_change_quiet: assert property (
    @(posedge clk) disable iff (!rst_n)
    !((bist_active != $past(bist_active)) && (a_men || b_men || a_bist_men || b_bist_men || $past(a_men || b_men || a_bist_men || b_bist_men)))
  );

  bist_change_quiet_after: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(($past(bist_active) != $past(bist_active, 2)) && (a_men || b_men || a_bist_men || b_bist_men))
  );
  /* verilator lint_on SYNCASYNCNET */

  // Port B data output is unused because port B only writes
  /* verilator lint_off PINCONNECTEMPTY */
  generate
    if (WIDTH == 32) begin : g_512x32
      RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (read_address),
        .A_DIN       ({WIDTH{1'b0}}),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_active),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b1),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        ({WIDTH{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_active),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (1'b1),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_address),
        .B_BIST_DIN  (bist_write_data),
        .B_BIST_BM   ({WIDTH{1'b1}})
      );
    end else begin : g_512x16
      RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men),
        .A_WEN       (1'b0),
        .A_REN       (1'b1),
        .A_ADDR      (read_address),
        .A_DIN       ({WIDTH{1'b0}}),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        ({WIDTH{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_active),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b1),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  ({WIDTH{1'b0}}),
        .A_BIST_BM   ({WIDTH{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_men),
        .B_WEN       (1'b1),
        .B_REN       (1'b0),
        .B_ADDR      (write_address),
        .B_DIN       (write_data),
        .B_DLY       (1'b1),
        .B_DOUT      (),
        .B_BM        ({WIDTH{1'b1}}),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_active),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (1'b1),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (bist_address),
        .B_BIST_DIN  (bist_write_data),
        .B_BIST_BM   ({WIDTH{1'b1}})
      );
    end
  endgenerate
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
