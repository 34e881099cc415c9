// Core-domain register file: configuration, status counters, the access decision and the
// pulse-table access sequence. Each handshake request is captured into core flops and
// decided in the next cycle. CTRL is always writable, while other configuration writes,
// counter clears and table accesses complete only when the core is disabled, idle and out
// of BIST. A table access answers three cycles after its decision.
module apb_registers #(
  parameter int GRAD_PLANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Handshake request and response
  input  logic        request,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] request_address,
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        done,
  output logic [31:0] response_data,
  output logic        response_error,

  // Pixel path and BIST state
  input  logic        idle,
  input  logic        running,
  input  logic        bist_active,
  input  logic        strip_event,
  input  logic        line_event,
  input  logic        drop_event,
  input  logic        error_event,

  // Configuration
  output logic        enable,
  output logic        smooth_enable,
  output logic        trap_enable,
  output logic        thin_enable,
  output logic [7:0]  edge_threshold,
  output logic [7:0]  contrast_threshold,
  output logic [7:0]  trap_low,
  output logic [7:0]  trap_high,
  output logic [7:0]  thin_amount,
  output logic        override_enable,
  output logic [3:0]  override_tag,
  output logic [1:0]  override_phase,
  output logic [7:0]  override_width,

  // Pulse-table access port
  output logic        table_request,
  output logic        table_write,
  output logic [1:0]  table_select,
  output logic [8:0]  table_address,
  output logic [15:0] table_write_data,
  input  logic [15:0] table_read_data,
  output logic        table_busy
);

  // Register word indices, address bits 5:2
  localparam logic [3:0] CTRL        = 4'h0;
  localparam logic [3:0] CONFIG      = 4'h1;
  localparam logic [3:0] EDGE        = 4'h2;
  localparam logic [3:0] TRAP        = 4'h3;
  localparam logic [3:0] THIN        = 4'h4;
  localparam logic [3:0] OVERRIDE    = 4'h5;
  localparam logic [3:0] STATUS      = 4'h8;
  localparam logic [3:0] STRIPS      = 4'h9;
  localparam logic [3:0] LINES       = 4'hA;
  localparam logic [3:0] DROPPED     = 4'hB;
  localparam logic [3:0] LINE_ERRORS = 4'hC;
  localparam logic [3:0] PARAMS      = 4'hD;

  // Request capture
  logic        capture_clock;
  logic        decide;
  logic [13:2] address;
  logic        write;
  logic [19:0] write_data;
  logic        write_data_top;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  // The APB side holds these fields from before the request until the acknowledge, but it
  // may reload them after an APB reset while a withdrawn request is still being finished,
  // so they are taken into core flops once and read from there.
  always_ff @(posedge capture_clock or negedge rst_n) begin
    if (!rst_n) begin
      address        <= '0;
      write          <= 1'b0;
      write_data     <= '0;
      write_data_top <= 1'b0;
    end else begin
      address        <= request_address[13:2];
      write          <= request_write;
      write_data     <= request_write_data[19:0];
      write_data_top <= request_write_data[31];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide <= 1'b0;
    end else begin
      decide <= request;
    end
  end

  // Pixel path state for the decision
  logic quiet;
  logic path_busy;

  // Idle is registered to keep the valid-bit OR of the whole pipeline off the decision path.
  // With enable also low in that cycle no pixel can have been accepted since, so the path
  // is still idle when the decision takes effect.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet     <= 1'b0;
      path_busy <= 1'b0;
    end else begin
      quiet     <= idle & ~enable;
      path_busy <= ~idle;
    end
  end

  // Address decode
  logic [3:0] index;
  logic       register_space;
  logic       table_space;
  logic       listed;
  logic       guarded;
  logic       read_only;
  logic       allowed;

  assign index          = address[5:2];
  assign register_space = (address[13:6] == '0);
  assign table_space    = address[13];
  assign listed         = register_space & (index <= OVERRIDE | index >= STATUS & index <= PARAMS);
  assign guarded        = register_space & (index >= CONFIG & index <= OVERRIDE | index >= STRIPS & index <= LINE_ERRORS);
  assign read_only      = register_space & (index == STATUS | index == PARAMS);
  assign allowed        = quiet & ~enable & ~bist_active;

  // Outcome
  logic        table_start;
  logic        refuse;
  logic        write_accept;
  logic [15:0] write_strobe;

  assign table_start  = decide & table_space & allowed;
  assign refuse       = ~table_space & ~listed | table_space & ~allowed | write & read_only | write & guarded & ~allowed;
  assign write_accept = decide & write & register_space & (index == CTRL | guarded & allowed);

  always_comb begin
    write_strobe = '0;
    write_strobe[index] = write_accept;
  end

  // CTRL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (write_strobe[CTRL]) begin
      enable <= write_data[0];
    end
  end

  // CONFIG
  logic config_clock;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_strobe[CONFIG]),
    .test_enable (scan_en),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      smooth_enable <= 1'b0;
      trap_enable   <= 1'b0;
      thin_enable   <= 1'b0;
    end else begin
      smooth_enable <= write_data[0];
      trap_enable   <= write_data[1];
      thin_enable   <= write_data[2];
    end
  end

  // EDGE
  logic edge_clock;

  clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (write_strobe[EDGE]),
    .test_enable (scan_en),
    .gated_clk   (edge_clock)
  );

  always_ff @(posedge edge_clock or negedge rst_n) begin
    if (!rst_n) begin
      edge_threshold     <= '0;
      contrast_threshold <= '0;
    end else begin
      edge_threshold     <= write_data[7:0];
      contrast_threshold <= write_data[15:8];
    end
  end

  // TRAP
  logic trap_clock;

  clock_gate u_trap_gate (
    .clk         (clk),
    .enable      (write_strobe[TRAP]),
    .test_enable (scan_en),
    .gated_clk   (trap_clock)
  );

  always_ff @(posedge trap_clock or negedge rst_n) begin
    if (!rst_n) begin
      trap_low  <= '0;
      trap_high <= '0;
    end else begin
      trap_low  <= write_data[7:0];
      trap_high <= write_data[15:8];
    end
  end

  // THIN
  logic thin_clock;

  clock_gate u_thin_gate (
    .clk         (clk),
    .enable      (write_strobe[THIN]),
    .test_enable (scan_en),
    .gated_clk   (thin_clock)
  );

  always_ff @(posedge thin_clock or negedge rst_n) begin
    if (!rst_n) begin
      thin_amount <= '0;
    end else begin
      thin_amount <= write_data[7:0];
    end
  end

  // OVERRIDE
  logic override_clock;

  clock_gate u_override_gate (
    .clk         (clk),
    .enable      (write_strobe[OVERRIDE]),
    .test_enable (scan_en),
    .gated_clk   (override_clock)
  );

  always_ff @(posedge override_clock or negedge rst_n) begin
    if (!rst_n) begin
      override_width  <= '0;
      override_phase  <= '0;
      override_tag    <= '0;
      override_enable <= 1'b0;
    end else begin
      override_width  <= write_data[7:0];
      override_phase  <= write_data[9:8];
      override_tag    <= write_data[19:16];
      override_enable <= write_data_top;
    end
  end

  // Status counters
  logic [15:0] strip_count;
  logic [15:0] line_count;
  logic [31:0] drop_count;
  logic [15:0] error_count;

  // A clear at the edge of an event leaves the counter at 1, so no event is lost.

  // STRIPS
  logic strip_clock;

  clock_gate u_strip_gate (
    .clk         (clk),
    .enable      (strip_event | write_strobe[STRIPS]),
    .test_enable (scan_en),
    .gated_clk   (strip_clock)
  );

  always_ff @(posedge strip_clock or negedge rst_n) begin
    if (!rst_n) begin
      strip_count <= '0;
    end else if (write_strobe[STRIPS]) begin
      strip_count <= 16'(strip_event);
    end else begin
      strip_count <= strip_count + 16'(strip_event);
    end
  end

  // LINES
  logic line_clock;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (line_event | write_strobe[LINES]),
    .test_enable (scan_en),
    .gated_clk   (line_clock)
  );

  always_ff @(posedge line_clock or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
    end else if (write_strobe[LINES]) begin
      line_count <= 16'(line_event);
    end else begin
      line_count <= line_count + 16'(line_event);
    end
  end

  // DROPPED
  logic drop_clock;

  clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (drop_event | write_strobe[DROPPED]),
    .test_enable (scan_en),
    .gated_clk   (drop_clock)
  );

  always_ff @(posedge drop_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (write_strobe[DROPPED]) begin
      drop_count <= 32'(drop_event);
    end else begin
      drop_count <= drop_count + 32'(drop_event);
    end
  end

  // LINE_ERRORS
  logic error_clock;

  clock_gate u_error_gate (
    .clk         (clk),
    .enable      (error_event | write_strobe[LINE_ERRORS]),
    .test_enable (scan_en),
    .gated_clk   (error_clock)
  );

  always_ff @(posedge error_clock or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else if (write_strobe[LINE_ERRORS]) begin
      error_count <= 16'(error_event);
    end else begin
      error_count <= error_count + 16'(error_event);
    end
  end

  // Register read
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (index)
      CTRL:        read_value[0] = enable;
      CONFIG:      read_value[2:0] = {thin_enable, trap_enable, smooth_enable};
      EDGE:        read_value[15:0] = {contrast_threshold, edge_threshold};
      TRAP:        read_value[15:0] = {trap_high, trap_low};
      THIN:        read_value[7:0] = thin_amount;
      OVERRIDE:    read_value = {override_enable, 11'd0, override_tag, 6'd0, override_phase, override_width};
      STATUS:      read_value[3:0] = {bist_active, path_busy, running, enable};
      STRIPS:      read_value[15:0] = strip_count;
      LINES:       read_value[15:0] = line_count;
      DROPPED:     read_value = drop_count;
      LINE_ERRORS: read_value[15:0] = error_count;
      PARAMS:      read_value[3:0] = 4'(GRAD_PLANES);
      default:     read_value = '0;
    endcase
  end

  // Table access sequence
  logic table_capture;
  logic table_finish;

  // Request at the cycle after the decision, macro read or write at its end, read-back
  // register at the next edge, and the word taken one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      table_capture <= 1'b0;
      table_finish  <= 1'b0;
      table_busy    <= 1'b0;
    end else begin
      table_request <= table_start;
      table_capture <= table_request;
      table_finish  <= table_capture;
      table_busy    <= table_start | table_busy & ~table_finish;
    end
  end

  logic table_clock;

  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_start),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock or negedge rst_n) begin
    if (!rst_n) begin
      table_write      <= 1'b0;
      table_select     <= '0;
      table_address    <= '0;
      table_write_data <= '0;
    end else begin
      table_write      <= write;
      table_select     <= address[12:11];
      table_address    <= address[10:2];
      table_write_data <= write_data[15:0];
    end
  end

  // Response
  logic response_clock;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (decide | table_finish),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock or negedge rst_n) begin
    if (!rst_n) begin
      response_data  <= '0;
      response_error <= 1'b0;
    end else if (table_finish) begin
      response_data  <= table_write ? '0 : {16'd0, table_read_data};
      response_error <= 1'b0;
    end else begin
      response_data  <= (write | refuse | table_space) ? '0 : read_value;
      response_error <= refuse;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= decide & ~table_start | table_finish;
    end
  end

endmodule
