// Edge class per colorant and trap decision at E7. A colorant is an edge candidate when its
// own 3x3 contrast reaches the contrast threshold and, if it has its own gradient engine,
// that engine's strength reaches the edge threshold. Its direction group and the text flag
// give the class. C, M and Y receive a trap when the center lacks them and holds another
// colorant that a neighbor shows without them.
module edge_classifier #(
  parameter int GRAD_PLANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 valid6,
  input  logic [2:0]           marker6,
  input  logic [35:0]          center6,
  input  logic [3:0][7:0]      min6,
  input  logic [3:0][7:0]      max6,
  input  logic [8:0]           pair6,
  input  logic                 text_near6,
  input  logic [3:0][2:0]      direction6,
  // Colorants on a shared engine take only its direction
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0][7:0]      strength6,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 smooth_enable,
  input  logic                 trap_enable,
  input  logic [7:0]           edge_threshold,
  input  logic [7:0]           contrast_threshold,
  input  logic [7:0]           trap_low,
  input  logic [7:0]           trap_high,
  output logic                 valid7,
  output logic [2:0]           marker7,
  output logic [35:0]          center7,
  output logic [3:0][2:0]      class7,
  output logic [2:0]           trap7,
  output logic [2:0][7:0]      trap_level7
);

  localparam logic [2:0] CLASS_FLAT   = 3'd0;
  localparam logic [2:0] CLASS_EDGE_E = 3'd1;
  localparam logic [2:0] CLASS_TEXT_E = 3'd4;

  localparam int TAG_TRAP_INHIBIT   = 34;
  localparam int TAG_SMOOTH_INHIBIT = 35;

  // Valid bit and stage clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid7 <= 1'b0;
    end else begin
      valid7 <= valid6;
    end
  end

  logic stage7_clk;

  clock_gate u_stage7_gate (
    .clk         (clk),
    .enable      (valid6),
    .test_enable (scan_en),
    .gated_clk   (stage7_clk)
  );

  // Edge class
  logic [3:0][2:0] class_next;

  for (genvar colorant = 0; colorant < 4; colorant++) begin : g_class
    localparam bit OwnEngine = (colorant == 3) || (GRAD_PLANES == 4) || (colorant == 0 && GRAD_PLANES >= 3);

    logic [7:0] contrast;
    logic       candidate;
    logic [2:0] group_offset;

    assign contrast = max6[colorant] - min6[colorant];

    if (OwnEngine) begin : g_own
      assign candidate = (contrast >= contrast_threshold) && (strength6[colorant] >= edge_threshold);
    end else begin : g_shared
      assign candidate = contrast >= contrast_threshold;
    end

    // Direction groups: east 7, 0 and 1, west 3, 4 and 5, vertical 2 and 6
    always_comb begin
      case (direction6[colorant])
        3'd7, 3'd0, 3'd1: group_offset = 3'd0;
        3'd3, 3'd4, 3'd5: group_offset = 3'd1;
        default:          group_offset = 3'd2;
      endcase
    end

    always_comb begin
      if (!smooth_enable || center6[TAG_SMOOTH_INHIBIT] || !candidate) begin
        class_next[colorant] = CLASS_FLAT;
      end else if (text_near6) begin
        class_next[colorant] = CLASS_TEXT_E + group_offset;
      end else begin
        class_next[colorant] = CLASS_EDGE_E + group_offset;
      end
    end
  end

  // Trap decision
  logic [3:0] center_holds;
  logic [2:0] center_lacks;
  logic [2:0] trap_next;

  for (genvar colorant = 0; colorant < 4; colorant++) begin : g_holds
    assign center_holds[colorant] = center6[8*colorant +: 8] >= trap_high;
  end

  for (genvar colorant = 0; colorant < 3; colorant++) begin : g_trap
    logic [2:0] spread;

    assign center_lacks[colorant] = center6[8*colorant +: 8] < trap_low;

    for (genvar j = 0; j < 3; j++) begin : g_other
      localparam int Other = (j < colorant) ? j : j + 1;

      logic lighter;

      if (Other == 3) begin : g_black
        assign lighter = 1'b1;
      end else begin : g_colored
        assign lighter = max6[colorant] <= center6[8*Other +: 8];
      end

      assign spread[j] = center_holds[Other] & pair6[3*colorant + j] & lighter;
    end

    assign trap_next[colorant] = trap_enable & ~center6[TAG_TRAP_INHIBIT] & center_lacks[colorant] & (|spread);
  end

  // E7 registers
  always_ff @(posedge stage7_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker7     <= '0;
      center7     <= '0;
      class7      <= '0;
      trap7       <= '0;
      trap_level7 <= '0;
    end else begin
      marker7     <= marker6;
      center7     <= center6;
      class7      <= class_next;
      trap7       <= trap_next;
      trap_level7 <= max6[2:0];
    end
  end

endmodule
