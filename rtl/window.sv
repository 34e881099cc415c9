// Column register and 5x5 window, E2.
// On valid1 the window shifts left by one column and the column register, its rightmost
// column, takes the input pixel and the four buffered lines of the same column. The column
// register then drives the cascade write into the next buffer at its own column, at edge 3.
// Each colorant and the tags have their own clock gate, so every plane region keeps its bytes.
module window (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    valid1,
  input  logic [35:0]             pixel1,
  input  logic [3:0][31:0]        line_data1,
  input  logic [15:0]             tag_data1,
  input  logic [8:0]              column1,
  input  logic [2:0]              marker1,
  output logic                    valid2,
  output logic [2:0]              marker2,
  output logic [4:0][4:0][35:0]   window,
  output logic                    write_enable,
  output logic [8:0]              write_address,
  output logic [3:0][31:0]        write_data,
  output logic [15:0]             tag_write_data
);

  // Incoming column, row 0 oldest line
  logic [4:0][35:0] column;

  assign column[4] = pixel1;
  assign column[3] = {tag_data1[3:0],   line_data1[0]};
  assign column[2] = {tag_data1[7:4],   line_data1[1]};
  assign column[1] = {tag_data1[11:8],  line_data1[2]};
  assign column[0] = {tag_data1[15:12], line_data1[3]};

  // Colorant planes
  for (genvar c = 0; c < 4; c++) begin : g_level
    logic                  level_clk;
    logic [4:0][4:0][7:0]  level;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid1),
      .test_enable (scan_en),
      .gated_clk   (level_clk)
    );

    for (genvar r = 0; r < 5; r++) begin : g_row
      always_ff @(posedge level_clk or negedge rst_n) begin
        if (!rst_n) begin
          level[r] <= '0;
        end else begin
          level[r] <= {column[r][8*c +: 8], level[r][4:1]};
        end
      end
    end
  end

  // Tags, markers and column
  logic                 tag_clk;
  logic [4:0][4:0][3:0] tag;
  logic [8:0]           column2;

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  for (genvar r = 0; r < 5; r++) begin : g_tag_row
    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag[r] <= '0;
      end else begin
        tag[r] <= {column[r][35:32], tag[r][4:1]};
      end
    end
  end

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker2 <= '0;
      column2 <= '0;
    end else begin
      marker2 <= marker1;
      column2 <= column1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  // Window assembly
  for (genvar r = 0; r < 5; r++) begin : g_row
    for (genvar k = 0; k < 5; k++) begin : g_column
      assign window[r][k] = {tag[r][k], g_level[3].level[r][k], g_level[2].level[r][k], g_level[1].level[r][k], g_level[0].level[r][k]};
    end
  end

  // Cascade write, sampled by the macros at edge 3
  assign write_enable   = valid2;
  assign write_address  = column2;
  assign write_data[0]  = window[4][4][31:0];
  assign write_data[1]  = window[3][4][31:0];
  assign write_data[2]  = window[2][4][31:0];
  assign write_data[3]  = window[1][4][31:0];
  assign tag_write_data = {tag[1][4], tag[2][4], tag[3][4], tag[4][4]};

endmodule
