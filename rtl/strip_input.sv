// Input register and stream control of the strip reader port.
// A pixel is accepted when it starts a strip, or in RUN when it arrives in sequence, and its
// acceptance leaves as valid0. The read address register always holds the next expected
// column, so the line buffers read each word at the same edge that accepts its pixel and
// read it again while the input waits.
module strip_input (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        sr_valid,
  input  logic [35:0] sr_data,
  input  logic        sr_sol,
  input  logic        sr_sos,
  input  logic        enable,
  output logic        valid0,
  output logic [35:0] pixel0,
  output logic [8:0]  column0,
  output logic [2:0]  marker0,
  output logic        read_enable,
  output logic [8:0]  read_address,
  output logic        running,
  output logic        strip_event,
  output logic        line_event,
  output logic        drop_event,
  output logic        error_event
);

  // Line within the strip, saturating at 7
  logic [2:0] line;

  // Position of the expected pixel
  logic column_first;
  logic column_last;
  logic line_top;

  assign column_first = (read_address == 9'd0);
  assign column_last  = (read_address == 9'd511);
  assign line_top     = (line == 3'd4);

  // Acceptance
  logic strip_start;
  logic in_sequence;
  logic out_of_sequence;
  logic accept;

  assign strip_start     = sr_valid & enable & sr_sos & sr_sol;
  assign in_sequence     = sr_valid & enable & running & ~sr_sos & (sr_sol == column_first);
  assign out_of_sequence = sr_valid & enable & running & ~strip_start & ~in_sequence;
  assign accept          = strip_start | in_sequence;

  // Markers of the expected pixel
  logic [2:0] marker_next;

  assign marker_next[0] = line[2] & (read_address >= 9'd4);
  assign marker_next[1] = line[2] & (read_address == 9'd4);
  assign marker_next[2] = line_top & (read_address == 9'd4);

  // Stream state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (!enable || out_of_sequence) begin
      running <= 1'b0;
    end else if (strip_start) begin
      running <= 1'b1;
    end
  end

  // Expected column, also the prefetch address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
    end else if (!enable || out_of_sequence) begin
      read_address <= '0;
    end else if (strip_start) begin
      read_address <= 9'd1;
    end else if (in_sequence) begin
      read_address <= read_address + 9'd1;
    end
  end

  // Line counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line <= '0;
    end else if (strip_start) begin
      line <= '0;
    end else if (in_sequence && column_last && line != 3'd7) begin
      line <= line + 3'd1;
    end
  end

  // Input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0  <= 1'b0;
      pixel0  <= '0;
      column0 <= '0;
      marker0 <= '0;
    end else begin
      valid0 <= accept;
      if (sr_valid) begin
        pixel0  <= sr_data;
        column0 <= sr_sos ? 9'd0 : read_address;
        marker0 <= sr_sos ? 3'd0 : marker_next;
      end
    end
  end

  // Status events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strip_event <= 1'b0;
      line_event  <= 1'b0;
      drop_event  <= 1'b0;
      error_event <= 1'b0;
    end else begin
      strip_event <= strip_start;
      line_event  <= in_sequence & column_last;
      drop_event  <= sr_valid & ~accept;
      error_event <= out_of_sequence | (strip_start & running & ~column_first);
    end
  end

  assign read_enable = enable;

endmodule
