// SRAM BIST port registers, BIST mode, macro select and read-back.
// The bist_ inputs are registered at the pins, and the registered access drives the selected
// macro's BIST enables in the next cycle. A read is captured in the macro's own read or
// read-back register one edge later, and the word leaves through the bist_rdata register at
// the third edge after the one that sampled bist_re.
module bist_mux (
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             scan_en,
  /* verilator lint_on UNUSEDSIGNAL */

  // Ports
  input  logic             bist_en,
  input  logic [3:0]       bist_sel,
  input  logic [8:0]       bist_addr,
  input  logic [31:0]      bist_wdata,
  input  logic             bist_we,
  input  logic             bist_re,
  output logic [31:0]      bist_rdata,

  // Mode
  input  logic             table_busy,
  output logic             bist_request,
  output logic             bist_active,

  // Line and tag buffers, index 4 is the tag buffer
  output logic [4:0]       lb_read_enable,
  output logic [4:0]       lb_write_enable,
  output logic [4:0]       lb_capture,
  input  logic [3:0][31:0] line_data1,
  input  logic [15:0]      tag_data1,

  // Pulse tables
  output logic [3:0]       pt_enable,
  output logic             pt_write,
  output logic [3:0]       pt_capture,
  input  logic [3:0][15:0] readback,

  // Shared access fields
  output logic [8:0]       bist_address,
  output logic [31:0]      bist_write_data
);

  // Macro numbers on bist_sel
  localparam logic [3:0] TAG_BUFFER  = 4'd4;
  localparam logic [3:0] PULSE_TABLE = 4'd5;

  // Port registers
  logic       bist_en_last;
  logic [3:0] select;
  logic       write_port;
  logic       read_port;

  // Ungated, so their clock arrival stays near the mean for the 4 ns port budget.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_last    <= 1'b0;
      select          <= '0;
      bist_address    <= '0;
      bist_write_data <= '0;
      write_port      <= 1'b0;
      read_port       <= 1'b0;
    end else begin
      bist_en_last    <= bist_en;
      select          <= bist_sel;
      bist_address    <= bist_addr;
      bist_write_data <= bist_wdata;
      write_port      <= bist_we;
      read_port       <= bist_re;
    end
  end

  // BIST mode
  logic [2:0] mode_delay;

  // The mode holds while an accepted table access runs, because the wrappers' guard around
  // a BIST_EN change would block that access's memory enable. The delay line mirrors the
  // wrappers' BIST enable stages, so bist_active clears only after their last guard cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_request <= 1'b0;
      mode_delay   <= '0;
    end else begin
      if (!table_busy) begin
        bist_request <= bist_en_last;
      end
      mode_delay <= {mode_delay[1:0], bist_request};
    end
  end

  assign bist_active = bist_en_last | bist_request | (|mode_delay);

  // Access decode
  logic write_access;
  logic read_access;

  // A cycle with both bist_we and bist_re is taken as a write.
  assign write_access = bist_request & write_port;
  assign read_access  = bist_request & read_port & ~write_port;

  always_comb begin
    lb_read_enable  = '0;
    lb_write_enable = '0;
    pt_enable       = '0;
    for (int i = 0; i <= 4; i++) begin
      lb_read_enable[i]  = read_access & (select == 4'(i));
      lb_write_enable[i] = write_access & (select == 4'(i));
    end
    for (int t = 0; t < 4; t++) begin
      pt_enable[t] = (read_access | write_access) & (select == PULSE_TABLE + 4'(t));
    end
  end

  assign pt_write = write_access;

  // Read pipeline
  logic       read_capture;
  logic [3:0] select_capture;
  logic       read_return;
  logic [3:0] select_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture   <= 1'b0;
      select_capture <= '0;
      read_return    <= 1'b0;
      select_return  <= '0;
    end else begin
      read_capture   <= read_access;
      select_capture <= select;
      read_return    <= read_capture;
      select_return  <= select_capture;
    end
  end

  always_comb begin
    lb_capture = '0;
    pt_capture = '0;
    for (int i = 0; i <= 4; i++) begin
      lb_capture[i] = read_capture & (select_capture == 4'(i));
    end
    for (int t = 0; t < 4; t++) begin
      pt_capture[t] = read_capture & (select_capture == PULSE_TABLE + 4'(t));
    end
  end

  // Read-back select
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (select_return < TAG_BUFFER) begin
      read_word = line_data1[select_return[1:0]];
    end else if (select_return == TAG_BUFFER) begin
      read_word[15:0] = tag_data1;
    end else if (select_return < PULSE_TABLE + 4'd4) begin
      read_word[15:0] = readback[2'(select_return - PULSE_TABLE)];
    end
  end

  // Output register, zero outside the read's own cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_rdata <= '0;
    end else if (read_return) begin
      bist_rdata <= read_word;
    end else begin
      bist_rdata <= '0;
    end
  end

endmodule
