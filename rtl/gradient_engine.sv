// Gradient engine for one plane of the 5x5 window. E3 keeps, for every window column, the
// weighted column sums and the vertical differences of both scales, and E4 combines them
// into the Sobel and 5x5 gradient components. E5 registers their magnitudes and the two
// scale strengths, and E6 picks the scale with the larger strength and registers its
// eight-way direction and 8-bit strength. PLANE selects a colorant level (0 to 3) or a
// shared density (4 for M and Y, 5 for C, M and Y).
module gradient_engine #(
  parameter int PLANE = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  valid2,
  // Only the newest column of the window is read, in one plane
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0][4:0][35:0] window,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]            direction,
  output logic [7:0]            strength
);

  localparam logic [2:0] DIRECTION_E  = 3'd0;
  localparam logic [2:0] DIRECTION_NE = 3'd1;
  localparam logic [2:0] DIRECTION_N  = 3'd2;
  localparam logic [2:0] DIRECTION_NW = 3'd3;
  localparam logic [2:0] DIRECTION_W  = 3'd4;
  localparam logic [2:0] DIRECTION_SW = 3'd5;
  localparam logic [2:0] DIRECTION_S  = 3'd6;
  localparam logic [2:0] DIRECTION_SE = 3'd7;

  function automatic logic [16:0] times13(input logic [11:0] value);
    return 17'({value, 3'b0}) + 17'({value, 2'b0}) + 17'(value);
  endfunction

  // Valid bits
  logic valid3;
  logic valid4;
  logic valid5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
    end else begin
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
    end
  end

  // Stage clocks
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic stage6_clk;

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  clock_gate u_stage4_gate (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  clock_gate u_stage5_gate (
    .clk         (clk),
    .enable      (valid4),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  clock_gate u_stage6_gate (
    .clk         (clk),
    .enable      (valid5),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  // Plane values of the newest column
  logic [4:0][7:0] level;

  for (genvar row = 0; row < 5; row++) begin : g_row
    if (PLANE == 4) begin : g_magenta_yellow
      assign level[row] = 8'((9'(window[row][4][15:8]) + 9'(window[row][4][23:16])) >> 1);
    end else if (PLANE == 5) begin : g_cyan_magenta_yellow
      logic [9:0] sum;

      // Times 85 over 256 is the density's approximation of a division by three
      assign sum        = 10'(window[row][4][7:0]) + 10'(window[row][4][15:8]) + 10'(window[row][4][23:16]);
      assign level[row] = 8'(({sum, 6'b0} + 16'({sum, 4'b0}) + 16'({sum, 2'b0}) + 16'(sum)) >> 8);
    end else begin : g_colorant
      assign level[row] = window[row][4][8*PLANE +: 8];
    end
  end

  // E3 column sums and differences
  // Only the newest column (the column register) is summed here. The other four columns
  // keep the values computed when they entered, shifted along with the window, because the
  // window shifts exactly at the edges that set valid2.
  logic [9:0]  column_sum3_next;
  logic [10:0] column_sum5_next;
  logic [8:0]  column_difference3_next;
  logic [9:0]  column_difference5_next;

  assign column_sum3_next        = 10'(level[1]) + {1'b0, level[2], 1'b0} + 10'(level[3]);
  assign column_sum5_next        = 11'(level[0]) + 11'({level[1], 1'b0}) + 11'({level[2], 1'b0})
                                   + 11'({level[3], 1'b0}) + 11'(level[4]);
  assign column_difference3_next = 9'(level[3]) - 9'(level[1]);
  assign column_difference5_next = 10'(level[3]) + 10'(level[4]) - 10'(level[1]) - 10'(level[0]);

  logic [4:1][9:0]  column_sum3;
  logic [4:0][10:0] column_sum5;
  logic [4:1][8:0]  column_difference3;
  logic [4:0][9:0]  column_difference5;

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_sum3        <= '0;
      column_sum5        <= '0;
      column_difference3 <= '0;
      column_difference5 <= '0;
    end else begin
      column_sum3        <= {column_sum3_next, column_sum3[4:2]};
      column_sum5        <= {column_sum5_next, column_sum5[4:1]};
      column_difference3 <= {column_difference3_next, column_difference3[4:2]};
      column_difference5 <= {column_difference5_next, column_difference5[4:1]};
    end
  end

  // E4 gradient components
  logic [10:0] gx3;
  logic [10:0] gy3;
  logic [12:0] gx5;
  logic [12:0] gy5;

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      gx3 <= '0;
      gy3 <= '0;
      gx5 <= '0;
      gy5 <= '0;
    end else begin
      gx3 <= 11'(column_sum3[3]) - 11'(column_sum3[1]);
      gx5 <= 13'(column_sum5[3]) + 13'(column_sum5[4]) - 13'(column_sum5[1]) - 13'(column_sum5[0]);
      gy3 <= 11'($signed(column_difference3[1])) + 11'($signed({column_difference3[2], 1'b0}))
             + 11'($signed(column_difference3[3]));
      gy5 <= 13'($signed(column_difference5[0])) + 13'($signed({column_difference5[1], 1'b0}))
             + 13'($signed({column_difference5[2], 1'b0})) + 13'($signed({column_difference5[3], 1'b0}))
             + 13'($signed(column_difference5[4]));
    end
  end

  // E5 magnitudes and strengths
  logic [9:0]  ax3_next;
  logic [9:0]  ay3_next;
  logic [11:0] ax5_next;
  logic [11:0] ay5_next;

  assign ax3_next  = gx3[10] ? 10'(-gx3) : gx3[9:0];
  assign ay3_next  = gy3[10] ? 10'(-gy3) : gy3[9:0];
  assign ax5_next  = gx5[12] ? 12'(-gx5) : gx5[11:0];
  assign ay5_next  = gy5[12] ? 12'(-gy5) : gy5[11:0];

  logic [9:0]  ax3;
  logic [9:0]  ay3;
  logic [11:0] ax5;
  logic [11:0] ay5;
  logic        gx3_negative;
  logic        gy3_negative;
  logic        gx5_negative;
  logic        gy5_negative;
  logic [10:0] strength3;
  logic [10:0] strength5;

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      ax3          <= '0;
      ay3          <= '0;
      ax5          <= '0;
      ay5          <= '0;
      gx3_negative <= 1'b0;
      gy3_negative <= 1'b0;
      gx5_negative <= 1'b0;
      gy5_negative <= 1'b0;
      strength3    <= '0;
      strength5    <= '0;
    end else begin
      ax3          <= ax3_next;
      ay3          <= ay3_next;
      ax5          <= ax5_next;
      ay5          <= ay5_next;
      gx3_negative <= gx3[10];
      gy3_negative <= gy3[10];
      gx5_negative <= gx5[12];
      gy5_negative <= gy5[12];
      strength3    <= 11'(ax3_next) + 11'(ay3_next);
      strength5    <= 11'((13'(ax5_next) + 13'(ay5_next)) >> 2);
    end
  end

  // E6 angle tests of both scales
  logic horizontal3;
  logic vertical3;
  logic horizontal5;
  logic vertical5;

  assign horizontal3 = {2'b0, ay3, 5'b0} <= times13(12'(ax3));
  assign vertical3   = {2'b0, ax3, 5'b0} <= times13(12'(ay3));
  assign horizontal5 = {ay5, 5'b0} <= times13(ax5);
  assign vertical5   = {ax5, 5'b0} <= times13(ay5);

  // E6 scale select
  logic        use3;
  logic        horizontal;
  logic        vertical;
  logic        gx_negative;
  logic        gy_negative;
  logic [7:0]  strength_next;

  assign use3          = strength3 >= strength5;
  assign horizontal    = use3 ? horizontal3 : horizontal5;
  assign vertical      = use3 ? vertical3 : vertical5;
  assign gx_negative   = use3 ? gx3_negative : gx5_negative;
  assign gy_negative   = use3 ? gy3_negative : gy5_negative;
  assign strength_next = use3 ? strength3[10:3] : strength5[10:3];

  // E6 direction code
  logic [2:0] direction_next;

  always_comb begin
    if (horizontal) begin
      direction_next = gx_negative ? DIRECTION_W : DIRECTION_E;
    end else if (vertical) begin
      direction_next = gy_negative ? DIRECTION_N : DIRECTION_S;
    end else begin
      case ({gx_negative, gy_negative})
        2'b01:   direction_next = DIRECTION_NE;
        2'b11:   direction_next = DIRECTION_NW;
        2'b10:   direction_next = DIRECTION_SW;
        default: direction_next = DIRECTION_SE;
      endcase
    end
  end

  always_ff @(posedge stage6_clk or negedge rst_n) begin
    if (!rst_n) begin
      direction <= DIRECTION_E;
      strength  <= '0;
    end else begin
      direction <= direction_next;
      strength  <= strength_next;
    end
  end

endmodule
