// Line buffers LB0 to LB3, the tag buffer and their E1 read registers.
// Port A reads the prefetched column at every edge while the path is enabled, and the read
// registers take the word at the edge after an accepted pixel (valid0) or a BIST read. Port B
// takes the cascade write from the column register. The input pixel travels beside the words.
module line_buffers (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             bist_request,
  input  logic             valid0,
  input  logic [35:0]      pixel0,
  input  logic [8:0]       column0,
  input  logic [2:0]       marker0,
  input  logic             read_enable,
  input  logic [8:0]       read_address,
  input  logic             write_enable,
  input  logic [8:0]       write_address,
  input  logic [3:0][31:0] write_data,
  input  logic [15:0]      tag_write_data,
  input  logic [4:0]       bist_read_enable,
  input  logic [4:0]       bist_write_enable,
  input  logic [8:0]       bist_address,
  input  logic [31:0]      bist_write_data,
  input  logic [4:0]       bist_capture,
  output logic             valid1,
  output logic [35:0]      pixel1,
  output logic [8:0]       column1,
  output logic [2:0]       marker1,
  output logic [3:0][31:0] line_data1,
  output logic [15:0]      tag_data1
);

  // Macro read data
  logic [3:0][31:0] line_read;
  logic [15:0]      tag_read;

  // Contone line buffers
  sram_2p #(
    .WIDTH (32)
  ) u_line_buffer0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_request      (bist_request),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (line_read[0]),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data[0]),
    .bist_read_enable  (bist_read_enable[0]),
    .bist_write_enable (bist_write_enable[0]),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_2p #(
    .WIDTH (32)
  ) u_line_buffer1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_request      (bist_request),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (line_read[1]),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data[1]),
    .bist_read_enable  (bist_read_enable[1]),
    .bist_write_enable (bist_write_enable[1]),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_2p #(
    .WIDTH (32)
  ) u_line_buffer2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_request      (bist_request),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (line_read[2]),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data[2]),
    .bist_read_enable  (bist_read_enable[2]),
    .bist_write_enable (bist_write_enable[2]),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_2p #(
    .WIDTH (32)
  ) u_line_buffer3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_request      (bist_request),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (line_read[3]),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data[3]),
    .bist_read_enable  (bist_read_enable[3]),
    .bist_write_enable (bist_write_enable[3]),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  // Tag buffer
  sram_2p #(
    .WIDTH (16)
  ) u_tag_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_request      (bist_request),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (tag_read),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (tag_write_data),
    .bist_read_enable  (bist_read_enable[4]),
    .bist_write_enable (bist_write_enable[4]),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data[15:0])
  );

  // Read registers, one clock gate per macro so that each bank sits at its macro pins.
  // The macro output reaches the flop with no logic in between, because the read leaves
  // only about 1 ns for the wire at the slow corner.
  logic [4:0] read_load;
  logic [4:0] read_clk;

  assign read_load = {5{valid0}} | bist_capture;

  for (genvar i = 0; i < 5; i++) begin : g_read_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (read_load[i]),
      .test_enable (scan_en),
      .gated_clk   (read_clk[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : g_line_read
    logic [31:0] data;

    always_ff @(posedge read_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= line_read[i];
      end
    end

    assign line_data1[i] = data;
  end

  always_ff @(posedge read_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      tag_data1 <= '0;
    end else begin
      tag_data1 <= tag_read;
    end
  end

  // Input pixel, E1
  logic pipe_clk;

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (valid0),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel1  <= '0;
      column1 <= '0;
      marker1 <= '0;
    end else begin
      pixel1  <= pixel0;
      column1 <= column0;
      marker1 <= marker0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= valid0;
    end
  end

endmodule
