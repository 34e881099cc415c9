// Line buffers LB0 to LB3, the tag buffer and their E1 read registers, on single-port macros
// that hold columns 2k and 2k+1 in word k, 2k on the even bits and 2k+1 on the odd bits.
// A word is read once, at the edge after its odd predecessor column is accepted, and the E1
// registers pick their half as the columns arrive. Writes pair an even column, kept in a half
// register, with the odd column that follows it, and a write that meets a read waits one edge
// in a holding register. An even column whose partner has not come is written alone under the
// bit mask at the first edge with nothing else to do, or when the next even column of another
// word reaches the column register.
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]       read_address,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // Functional access outside BIST and its guard cycles. The schedule does not wait for it,
  // because the path is idle around a BIST_EN change, and the assertions below hold that rule.
  // Gating the schedule with it put the BIST request, the five guards and the shared schedule
  // in series in front of every A_MEN, 0.16 ns over the period at the slow corner.
  logic [4:0] ready;
  logic       ready_all;

  assign ready_all = &ready;

  // Read schedule
  // Word k is read at the edge after column 2k-1 is accepted, which is never later than the
  // edge that accepts column 2k. Reads are therefore at least two edges apart. The first two
  // columns of a strip see whatever word was read last, which feeds only its line 0.
  logic       read_request;
  logic [7:0] read_word;

  assign read_request = valid0 & column0[0] & read_enable;
  assign read_word    = read_address[8:1];

  // Write pairing
  logic       half_valid;
  logic [7:0] half_word;
  logic       write_even;
  logic       write_odd;
  logic       write_pair;
  logic       write_alone;
  logic       flush;
  logic       write_new;
  logic [1:0] new_halves;
  logic       hold_valid;

  assign write_even  = write_enable & ~write_address[0];
  assign write_odd   = write_enable & write_address[0];
  assign write_pair  = write_odd & half_valid & (half_word == write_address[8:1]);
  assign write_alone = write_even & half_valid & (half_word != write_address[8:1]);
  assign write_new   = write_odd | write_alone | flush;

  // A waiting even column goes out alone only into an edge that is free anyway, so the flush
  // never adds to a collision. An even column of the same word replaces it without a write,
  // because the new column overwrites that half; writing both would put three writes on three
  // edges after two strip starts in a row and overrun the holding register.
  assign flush = ~write_enable & half_valid & ~read_request & ~hold_valid;

  // Halves as {odd, even}
  always_comb begin
    if (write_pair) begin
      new_halves = 2'b11;
    end else if (write_odd) begin
      new_halves = 2'b10;
    end else begin
      new_halves = 2'b01;
    end
  end

  logic [7:0] new_word;

  assign new_word = write_odd ? write_address[8:1] : half_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_word  <= '0;
    end else if (write_even) begin
      half_valid <= 1'b1;
      half_word  <= write_address[8:1];
    end else if (write_pair || flush) begin
      half_valid <= 1'b0;
    end
  end

  // Holding register control
  logic [7:0] hold_word;
  logic [1:0] hold_halves;
  logic       write_slot;
  logic       issue_hold;
  logic       issue_new;
  logic       store_new;

  assign write_slot = ~read_request;
  assign issue_hold = hold_valid & write_slot;
  assign issue_new  = write_new & write_slot & ~hold_valid;
  assign store_new  = write_new & ~issue_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid  <= 1'b0;
      hold_word   <= '0;
      hold_halves <= '0;
    end else begin
      if (store_new) begin
        hold_valid  <= 1'b1;
        hold_word   <= new_word;
        hold_halves <= new_halves;
      end else if (issue_hold) begin
        hold_valid <= 1'b0;
      end
    end
  end

  // A word waits at most one edge: it is never replaced before its write
  /* verilator lint_off SYNCASYNCNET */
  hold_not_overwritten: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(store_new && hold_valid && !issue_hold)
  );

  half_not_overwritten: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(write_even && half_valid && half_word != write_address[8:1] && !write_new)
  );

  flush_never_held: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(flush && !issue_new)
  );

  read_not_refused: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(read_request && !ready_all)
  );

  write_not_refused: assert property (
    @(posedge clk) disable iff (!rst_n)
    !((issue_hold || issue_new) && !ready_all)
  );
  /* verilator lint_on SYNCASYNCNET */

  // Macro access fields
  logic       macro_read;
  logic       macro_write;
  logic [7:0] macro_address;
  logic [1:0] macro_halves;

  assign macro_read    = read_request;
  assign macro_write   = issue_hold | issue_new;
  assign macro_address = macro_read ? read_word : (hold_valid ? hold_word : new_word);
  assign macro_halves  = hold_valid ? hold_halves : new_halves;

  // Half select: the accepted column's parity, or the BIST address bit of the read
  logic       bist_half;
  logic [4:0] odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_half <= 1'b0;
    end else begin
      bist_half <= bist_address[0];
    end
  end

  for (genvar i = 0; i < 5; i++) begin : g_odd
    assign odd[i] = bist_capture[i] ? bist_half : column0[0];
  end

  // Contone line buffers
  logic [3:0][31:0] line_read;
  logic [15:0]      tag_read;

  sram_pair #(
    .WIDTH (32)
  ) u_line_buffer0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bist_request      (bist_request),
    .ready             (ready[0]),
    .read              (macro_read),
    .write             (macro_write),
    .address           (macro_address),
    .load_half         (write_even),
    .load_hold         (store_new),
    .from_hold         (hold_valid),
    .halves            (macro_halves),
    .column_data       (write_data[0]),
    .odd               (odd[0]),
    .read_data         (line_read[0]),
    .bist_read_enable  (bist_read_enable[0]),
    .bist_write_enable (bist_write_enable[0]),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data[31:0])
  );

  sram_pair #(
    .WIDTH (32)
  ) u_line_buffer1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bist_request      (bist_request),
    .ready             (ready[1]),
    .read              (macro_read),
    .write             (macro_write),
    .address           (macro_address),
    .load_half         (write_even),
    .load_hold         (store_new),
    .from_hold         (hold_valid),
    .halves            (macro_halves),
    .column_data       (write_data[1]),
    .odd               (odd[1]),
    .read_data         (line_read[1]),
    .bist_read_enable  (bist_read_enable[1]),
    .bist_write_enable (bist_write_enable[1]),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data[31:0])
  );

  sram_pair #(
    .WIDTH (32)
  ) u_line_buffer2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bist_request      (bist_request),
    .ready             (ready[2]),
    .read              (macro_read),
    .write             (macro_write),
    .address           (macro_address),
    .load_half         (write_even),
    .load_hold         (store_new),
    .from_hold         (hold_valid),
    .halves            (macro_halves),
    .column_data       (write_data[2]),
    .odd               (odd[2]),
    .read_data         (line_read[2]),
    .bist_read_enable  (bist_read_enable[2]),
    .bist_write_enable (bist_write_enable[2]),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data[31:0])
  );

  sram_pair #(
    .WIDTH (32)
  ) u_line_buffer3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bist_request      (bist_request),
    .ready             (ready[3]),
    .read              (macro_read),
    .write             (macro_write),
    .address           (macro_address),
    .load_half         (write_even),
    .load_hold         (store_new),
    .from_hold         (hold_valid),
    .halves            (macro_halves),
    .column_data       (write_data[3]),
    .odd               (odd[3]),
    .read_data         (line_read[3]),
    .bist_read_enable  (bist_read_enable[3]),
    .bist_write_enable (bist_write_enable[3]),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data[31:0])
  );

  // Tag buffer
  sram_pair #(
    .WIDTH (16)
  ) u_tag_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .bist_request      (bist_request),
    .ready             (ready[4]),
    .read              (macro_read),
    .write             (macro_write),
    .address           (macro_address),
    .load_half         (write_even),
    .load_hold         (store_new),
    .from_hold         (hold_valid),
    .halves            (macro_halves),
    .column_data       (tag_write_data),
    .odd               (odd[4]),
    .read_data         (tag_read),
    .bist_read_enable  (bist_read_enable[4]),
    .bist_write_enable (bist_write_enable[4]),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data[15:0])
  );

  // E1 read registers, one clock gate per macro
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
