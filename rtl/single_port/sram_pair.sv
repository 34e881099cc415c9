// Single-port SRAM holding two columns per word, bit-interleaved, with the half register,
// the holding register and the half select of its buffer
module sram_pair #(
  parameter int WIDTH = 32
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               bist_request,
  output logic               ready,
  input  logic               read,
  input  logic               write,
  input  logic [7:0]         address,
  input  logic               load_half,
  input  logic               load_hold,
  input  logic               from_hold,
  input  logic [1:0]         halves,
  input  logic [WIDTH-1:0]   column_data,
  input  logic               odd,
  output logic [WIDTH-1:0]   read_data,
  input  logic               bist_read_enable,
  input  logic               bist_write_enable,
  input  logic [8:0]         bist_address,
  input  logic [WIDTH-1:0]   bist_write_data
);

  // BIST enable stages and guard, as in the two-port wrapper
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
  assign ready = ~guard & ~bist_active;

  // Half register for the even column
  logic             half_clk;
  logic [WIDTH-1:0] half_data;

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (load_half),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_data <= '0;
    end else begin
      half_data <= column_data;
    end
  end

  // Word with the incoming column on the odd bits and the half register on the even bits
  logic [2*WIDTH-1:0] new_data;
  logic [2*WIDTH-1:0] write_mask;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      new_data[2*i]     = half_data[i];
      new_data[2*i+1]   = column_data[i];
      write_mask[2*i]   = halves[0];
      write_mask[2*i+1] = halves[1];
    end
  end

  // Holding register
  logic               hold_clk;
  logic [2*WIDTH-1:0] hold_data;
  logic [2*WIDTH-1:0] write_data;

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (load_hold),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
    end else begin
      hold_data <= new_data;
    end
  end

  assign write_data = from_hold ? hold_data : new_data;

  // Port enables
  logic men;
  logic bist_men;

  assign men      = (read | write) & ~guard;
  assign bist_men = (bist_read_enable | bist_write_enable) & ~guard;

  // BIST half-word view. Address bit 0 picks the even or the odd bits, and a write
  // lands on that half alone through the bit mask.
  logic [2*WIDTH-1:0] bist_din;
  logic [2*WIDTH-1:0] bist_mask;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      bist_din[2*i]      = bist_write_data[i];
      bist_din[2*i+1]    = bist_write_data[i];
      bist_mask[2*i]     = ~bist_address[0];
      bist_mask[2*i+1]   = bist_address[0];
    end
  end

  // No memory enable next to a BIST_EN change, and no functional access outside ready
  /* verilator lint_off SYNCASYNCNET */
  bist_change_quiet: assert property (
    @(posedge clk) disable iff (!rst_n)
    !((bist_active != $past(bist_active)) && (men || bist_men || $past(men || bist_men)))
  );

  bist_change_quiet_after: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(($past(bist_active) != $past(bist_active, 2)) && (men || bist_men))
  );

  access_when_ready: assert property (
    @(posedge clk) disable iff (!rst_n)
    !((read || write) && !ready)
  );

  read_or_write: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(read && write)
  );
  /* verilator lint_on SYNCASYNCNET */

  logic [2*WIDTH-1:0] macro_data;

  generate
    if (WIDTH == 32) begin : g_256x64
      RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_active),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_write_enable),
        .A_BIST_REN  (~bist_write_enable),
        .A_BIST_ADDR (bist_address[8:1]),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_mask)
      );
    end else begin : g_256x32
      RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BM        (write_mask),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_active),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_write_enable),
        .A_BIST_REN  (~bist_write_enable),
        .A_BIST_ADDR (bist_address[8:1]),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_mask)
      );
    end
  endgenerate

  // Half select ahead of the E1 register
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      read_data[i] = odd ? macro_data[2*i+1] : macro_data[2*i];
    end
  end

endmodule
