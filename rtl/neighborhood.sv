// Neighborhood features of the center pixel, computed at E3 from the 3x3 part of the window
// and carried with the center pixel through E6 to meet the gradient engines' results. Each
// column's minimum, maximum and threshold flags are computed once, as the column enters the
// window, and shifted with it; the 3x3 results then combine three registered columns. The
// pair flags mark a neighbor that holds colorant c without colorant d, and the text flag any
// text or line-art pixel.
module neighborhood (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  valid2,
  input  logic [2:0]            marker2,
  // Rows 0 and 4 and column 0 are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [4:0][4:0][35:0] window,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]            trap_low,
  input  logic [7:0]            trap_high,
  output logic [3:0]            stage_valid,
  output logic                  valid6,
  output logic [2:0]            marker6,
  output logic [35:0]           center6,
  output logic [3:0][7:0]       min6,
  output logic [3:0][7:0]       max6,
  output logic [8:0]            pair6,
  output logic                  text_near6
);

  typedef struct packed {
    logic [2:0]      marker;
    logic [35:0]     center;
    logic [3:0][7:0] minimum;
    logic [3:0][7:0] maximum;
    logic [8:0]      pair;
    logic            text_near;
  } features_t;

  // Minimum and maximum of three levels, given as one 3-bit vector per bit, decided from the top
  function automatic logic [7:0] minimum3(input logic [7:0][2:0] bit_planes);
    logic [2:0] candidate;
    logic [2:0] zero;
    logic [7:0] result;
    candidate = '1;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      zero              = candidate & ~bit_planes[bit_index];
      result[bit_index] = ~|zero;
      if (|zero) begin
        candidate = zero;
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] maximum3(input logic [7:0][2:0] bit_planes);
    logic [2:0] candidate;
    logic [2:0] one;
    logic [7:0] result;
    candidate = '1;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      one               = candidate & bit_planes[bit_index];
      result[bit_index] = |one;
      if (|one) begin
        candidate = one;
      end
    end
    return result;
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
      valid6 <= 1'b0;
    end else begin
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  assign stage_valid = {valid6, valid5, valid4, valid3};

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

  // Column minimum and maximum of the newest column
  logic [3:0][7:0] entering_minimum;
  logic [3:0][7:0] entering_maximum;

  for (genvar colorant = 0; colorant < 4; colorant++) begin : g_entering_extremes
    logic [7:0][2:0] bit_planes;

    for (genvar row = 1; row <= 3; row++) begin : g_row
      for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
        assign bit_planes[bit_index][row - 1] = window[row][4][8*colorant + bit_index];
      end
    end

    assign entering_minimum[colorant] = minimum3(bit_planes);
    assign entering_maximum[colorant] = maximum3(bit_planes);
  end

  // Threshold flags of the newest column
  // Each pixel's flags are computed once, as its column enters the window, and shifted with
  // the window, which moves exactly at the edges that set valid2. The thresholds change only
  // while the pixel path is idle, and every 3x3 neighborhood that reaches the output entered
  // the window within its own line.
  logic [3:1][6:0] entering_flags;

  for (genvar row = 1; row <= 3; row++) begin : g_entering
    for (genvar colorant = 0; colorant < 3; colorant++) begin : g_holds
      assign entering_flags[row][colorant] = window[row][4][8*colorant +: 8] >= trap_high;
    end

    for (genvar colorant = 0; colorant < 4; colorant++) begin : g_lacks
      assign entering_flags[row][3 + colorant] = window[row][4][8*colorant +: 8] < trap_low;
    end
  end

  logic [3:1][3:1][6:0] flags;

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= {entering_flags, flags[3:2]};
    end
  end

  logic [3:1][3:0][7:0] column_minimum;
  logic [3:1][3:0][7:0] column_maximum;

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_minimum <= '0;
      column_maximum <= '0;
    end else begin
      column_minimum <= {entering_minimum, column_minimum[3:2]};
      column_maximum <= {entering_maximum, column_maximum[3:2]};
    end
  end

  // 3x3 minimum and maximum from the three columns
  features_t features3_next;

  for (genvar colorant = 0; colorant < 4; colorant++) begin : g_colorant
    logic [7:0][2:0] minimum_planes;
    logic [7:0][2:0] maximum_planes;

    for (genvar column = 1; column <= 3; column++) begin : g_column
      for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
        assign minimum_planes[bit_index][column - 1] = column_minimum[column][colorant][bit_index];
        assign maximum_planes[bit_index][column - 1] = column_maximum[column][colorant][bit_index];
      end
    end

    assign features3_next.minimum[colorant] = minimum3(minimum_planes);
    assign features3_next.maximum[colorant] = maximum3(maximum_planes);
  end

  // Pair flags over the eight neighbors
  logic [7:0][8:0] neighbor_pair;

  for (genvar neighbor = 0; neighbor < 8; neighbor++) begin : g_neighbor
    localparam int Position = (neighbor < 4) ? neighbor : neighbor + 1;
    localparam int Row      = 1 + Position / 3;
    localparam int Column   = 1 + Position % 3;

    for (genvar colorant = 0; colorant < 3; colorant++) begin : g_colorant
      for (genvar j = 0; j < 3; j++) begin : g_other
        localparam int Other = (j < colorant) ? j : j + 1;

        assign neighbor_pair[neighbor][3*colorant + j] = flags[Column][Row][colorant] & flags[Column][Row][3 + Other];
      end
    end
  end

  logic [8:0] pair_next;

  always_comb begin
    pair_next = '0;
    for (int neighbor = 0; neighbor < 8; neighbor++) begin
      pair_next = pair_next | neighbor_pair[neighbor];
    end
  end

  assign features3_next.pair = pair_next;

  // Text flag, center and markers
  logic [8:0] text_type;

  for (genvar position = 0; position < 9; position++) begin : g_text
    assign text_type[position] = window[1 + position / 3][1 + position % 3][33];
  end

  assign features3_next.text_near = |text_type;

  assign features3_next.center = window[2][2];
  assign features3_next.marker = marker2;

  // Feature pipeline, E3 to E6
  features_t features3;
  features_t features4;
  features_t features5;
  features_t features6;

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      features3 <= '0;
    end else begin
      features3 <= features3_next;
    end
  end

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      features4 <= '0;
    end else begin
      features4 <= features3;
    end
  end

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      features5 <= '0;
    end else begin
      features5 <= features4;
    end
  end

  always_ff @(posedge stage6_clk or negedge rst_n) begin
    if (!rst_n) begin
      features6 <= '0;
    end else begin
      features6 <= features5;
    end
  end

  assign marker6    = features6.marker;
  assign center6    = features6.center;
  assign min6       = features6.minimum;
  assign max6       = features6.maximum;
  assign pair6      = features6.pair;
  assign text_near6 = features6.text_near;

endmodule
