// Trap result, text thinning and pulse-table address at E8
module trap_thin (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            valid7,
  input  logic [2:0]      marker7,
  input  logic [35:0]     center7,
  input  logic [3:0][2:0] class7,
  input  logic [2:0]      trap7,
  input  logic [2:0][7:0] trap_level7,
  input  logic            thin_enable,
  input  logic [7:0]      thin_amount,
  input  logic            override_enable,
  input  logic [3:0]      override_tag,
  output logic            valid8,
  output logic [2:0]      marker8,
  output logic [3:0][7:0] level8,
  output logic [3:0][2:0] class8,
  output logic            override8,
  output logic [3:0][8:0] address8
);

  localparam logic [2:0] CLASS_TEXT_E = 3'd4;
  localparam logic [2:0] CLASS_TEXT_W = 3'd5;
  localparam logic [2:0] CLASS_TEXT_V = 3'd6;
  localparam logic [2:0] CLASS_TRAP   = 3'd7;

  localparam logic [1:0] OBJECT_TEXT = 2'd2;

  // Valid bit and stage clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid8 <= 1'b0;
    end else begin
      valid8 <= valid7;
    end
  end

  logic stage8_clk;

  clock_gate u_stage8_gate (
    .clk         (clk),
    .enable      (valid7),
    .test_enable (scan_en),
    .gated_clk   (stage8_clk)
  );

  // Level and class per colorant
  logic            text_object;
  logic [3:0][7:0] level_next;
  logic [3:0][2:0] class_next;

  assign text_object = center7[33:32] == OBJECT_TEXT;

  for (genvar colorant = 0; colorant < 4; colorant++) begin : g_colorant
    logic [7:0] level;
    logic [8:0] thinned;
    logic       text_class;
    logic [7:0] edge_level;

    assign level      = center7[8*colorant +: 8];
    assign thinned    = {1'b0, level} - {1'b0, thin_amount};
    assign text_class = (class7[colorant] == CLASS_TEXT_E) || (class7[colorant] == CLASS_TEXT_W)
                        || (class7[colorant] == CLASS_TEXT_V);

    always_comb begin
      if (thin_enable && text_object && text_class) begin
        edge_level = thinned[8] ? 8'd0 : thinned[7:0];
      end else begin
        edge_level = level;
      end
    end

    // K is never spread
    if (colorant < 3) begin : g_trappable
      assign level_next[colorant] = trap7[colorant] ? trap_level7[colorant] : edge_level;
      assign class_next[colorant] = trap7[colorant] ? CLASS_TRAP : class7[colorant];
    end else begin : g_black
      assign level_next[colorant] = edge_level;
      assign class_next[colorant] = class7[colorant];
    end
  end

  // E8 registers
  always_ff @(posedge stage8_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker8   <= '0;
      level8    <= '0;
      class8    <= '0;
      override8 <= 1'b0;
    end else begin
      marker8   <= marker7;
      level8    <= level_next;
      class8    <= class_next;
      override8 <= override_enable && (center7[35:32] == override_tag);
    end
  end

  // Pulse-table address
  for (genvar colorant = 0; colorant < 4; colorant++) begin : g_address
    assign address8[colorant] = {class8[colorant], level8[colorant][7:2]};
  end

endmodule
