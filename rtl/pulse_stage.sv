// Pulse tables and output register, E9 and E10. At E9 every table reads its colorant's
// address while the fixed part of each output field (the override code or the flat level)
// and its select bits are registered beside the macros. At E10 only a two-way select per bit
// remains between the table word and that fixed field, ahead of the ungated output register.
// Table accesses from the register block and BIST reads return through one read-back
// register per table.
module pulse_stage (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             valid8,
  input  logic [2:0]       marker8,
  input  logic [3:0][7:0]  level8,
  input  logic [3:0][2:0]  class8,
  input  logic             override8,
  input  logic [3:0][8:0]  address8,
  input  logic [1:0]       override_phase,
  input  logic [7:0]       override_width,
  input  logic             table_request,
  input  logic             table_write,
  input  logic [1:0]       table_select,
  input  logic [8:0]       table_address,
  input  logic [15:0]      table_write_data,
  output logic [15:0]      table_read_data,
  input  logic             bist_request,
  input  logic [3:0]       bist_enable,
  input  logic             bist_write,
  input  logic [8:0]       bist_address,
  input  logic [15:0]      bist_write_data,
  input  logic [3:0]       bist_capture,
  output logic [3:0][15:0] readback,
  output logic             valid9,
  output logic             valid10,
  output logic             vm_valid,
  output logic [39:0]      vm_data,
  output logic             vm_sol,
  output logic             vm_sos
);

  localparam logic [2:0] CLASS_FLAT = 3'd0;

  // Table port per colorant
  // A table access and a pixel read never meet, because table accesses are refused
  // unless the pixel path is idle.
  logic [3:0]       table_enable;
  logic [3:0]       table_write_enable;
  logic [3:0][8:0]  table_port_address;
  logic [3:0][15:0] table_word;

  for (genvar colorant = 0; colorant < 4; colorant++) begin : g_port
    logic selected;

    assign selected                     = table_request && (table_select == 2'(colorant));
    assign table_enable[colorant]       = valid8 | selected;
    assign table_write_enable[colorant] = selected & table_write;
    assign table_port_address[colorant] = table_request ? table_address : address8[colorant];
  end

  // Pulse tables C, M, Y, K
  sram_1p u_pulse_table0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_request    (bist_request),
    .enable          (table_enable[0]),
    .write           (table_write_enable[0]),
    .address         (table_port_address[0]),
    .write_data      (table_write_data),
    .read_data       (table_word[0]),
    .bist_enable     (bist_enable[0]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_1p u_pulse_table1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_request    (bist_request),
    .enable          (table_enable[1]),
    .write           (table_write_enable[1]),
    .address         (table_port_address[1]),
    .write_data      (table_write_data),
    .read_data       (table_word[1]),
    .bist_enable     (bist_enable[1]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_1p u_pulse_table2 (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_request    (bist_request),
    .enable          (table_enable[2]),
    .write           (table_write_enable[2]),
    .address         (table_port_address[2]),
    .write_data      (table_write_data),
    .read_data       (table_word[2]),
    .bist_enable     (bist_enable[2]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  sram_1p u_pulse_table3 (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_request    (bist_request),
    .enable          (table_enable[3]),
    .write           (table_write_enable[3]),
    .address         (table_port_address[3]),
    .write_data      (table_write_data),
    .read_data       (table_word[3]),
    .bist_enable     (bist_enable[3]),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // Read-back registers
  // A table read is captured at the edge after the one where its macro samples the request.
  logic [3:0] read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      for (int colorant = 0; colorant < 4; colorant++) begin
        read_pending[colorant] <= table_request && !table_write && (table_select == 2'(colorant));
      end
    end
  end

  for (genvar colorant = 0; colorant < 4; colorant++) begin : g_readback
    logic        readback_clk;
    logic [15:0] captured;

    clock_gate u_readback_gate (
      .clk         (clk),
      .enable      (read_pending[colorant] | bist_capture[colorant]),
      .test_enable (scan_en),
      .gated_clk   (readback_clk)
    );

    always_ff @(posedge readback_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else begin
        captured <= table_word[colorant];
      end
    end

    assign readback[colorant] = captured;
  end

  assign table_read_data = readback[table_select];

  // E9 valid bit and stage clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid9 <= 1'b0;
    end else begin
      valid9 <= valid8;
    end
  end

  logic stage9_clk;

  clock_gate u_stage9_gate (
    .clk         (clk),
    .enable      (valid8),
    .test_enable (scan_en),
    .gated_clk   (stage9_clk)
  );

  // E9 fixed fields and selects
  // The table word arrives late in E10, so everything else about each field is settled here.
  logic [3:0][7:0] fixed_width_next;
  logic [3:0][1:0] fixed_phase_next;
  logic [3:0]      table_width_next;

  for (genvar colorant = 0; colorant < 4; colorant++) begin : g_fixed
    logic blank;

    assign blank = level8[colorant] == 8'd0;

    always_comb begin
      if (override8 && blank) begin
        fixed_width_next[colorant] = 8'd0;
        fixed_phase_next[colorant] = 2'd0;
      end else if (override8) begin
        fixed_width_next[colorant] = override_width;
        fixed_phase_next[colorant] = override_phase;
      end else begin
        fixed_width_next[colorant] = level8[colorant];
        fixed_phase_next[colorant] = 2'd0;
      end
    end

    assign table_width_next[colorant] = !override8 && (class8[colorant] != CLASS_FLAT);
  end

  logic [2:0]      marker9;
  logic [3:0][7:0] fixed_width9;
  logic [3:0][1:0] fixed_phase9;
  logic [3:0]      table_width9;
  logic            table_phase9;

  always_ff @(posedge stage9_clk or negedge rst_n) begin
    if (!rst_n) begin
      marker9      <= '0;
      fixed_width9 <= '0;
      fixed_phase9 <= '0;
      table_width9 <= '0;
      table_phase9 <= 1'b0;
    end else begin
      marker9      <= marker8;
      fixed_width9 <= fixed_width_next;
      fixed_phase9 <= fixed_phase_next;
      table_width9 <= table_width_next;
      table_phase9 <= !override8;
    end
  end

  // E10 phase and override select
  logic        output_load;
  logic [39:0] field;

  assign output_load = valid9 & marker9[0];

  for (genvar colorant = 0; colorant < 4; colorant++) begin : g_field
    assign field[10*colorant +: 8]     = table_width9[colorant] ? table_word[colorant][7:0] : fixed_width9[colorant];
    assign field[10*colorant + 8 +: 2] = table_phase9 ? table_word[colorant][9:8] : fixed_phase9[colorant];
  end

  // E10 output register, ungated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid10  <= 1'b0;
      vm_valid <= 1'b0;
      vm_sol   <= 1'b0;
      vm_sos   <= 1'b0;
      vm_data  <= '0;
    end else begin
      valid10  <= valid9;
      vm_valid <= output_load;
      vm_sol   <= valid9 & marker9[1];
      vm_sos   <= valid9 & marker9[2];
      if (output_load) begin
        vm_data <= field;
      end
    end
  end

endmodule
