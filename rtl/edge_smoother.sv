// Contone anti-aliasing edge smoother, top level
module edge_smoother #(
  parameter int GRAD_PLANES = 4
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Scan
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out,

  // Strip reader, west
  input  logic        sr_valid,
  input  logic [35:0] sr_data,
  input  logic        sr_sol,
  input  logic        sr_sos,

  // Video modulator, east
  output logic        vm_valid,
  output logic [39:0] vm_data,
  output logic        vm_sol,
  output logic        vm_sos,

  // APB, south
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // SRAM BIST, south
  input  logic        bist_en,
  input  logic [3:0]  bist_sel,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        bist_we,
  input  logic        bist_re,
  output logic [31:0] bist_rdata
);

  // Reset synchronizers
  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .rst_n      (presetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_rst_n)
  );

  // Configuration
  logic        enable;
  logic        smooth_enable;
  logic        trap_enable;
  logic        thin_enable;
  logic [7:0]  edge_threshold;
  logic [7:0]  contrast_threshold;
  logic [7:0]  trap_low;
  logic [7:0]  trap_high;
  logic [7:0]  thin_amount;
  logic        override_enable;
  logic [3:0]  override_tag;
  logic [1:0]  override_phase;
  logic [7:0]  override_width;

  // Status
  logic        idle;
  logic        running;
  logic        strip_event;
  logic        line_event;
  logic        drop_event;
  logic        error_event;

  // Register requests
  logic        request;
  logic [13:0] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        done;
  logic [31:0] response_data;
  logic        response_error;

  // Table access
  logic        table_request;
  logic        table_write;
  logic [1:0]  table_select;
  logic [8:0]  table_address;
  logic [15:0] table_write_data;
  logic [15:0] table_read_data;
  logic        table_busy;

  // BIST
  logic             bist_request;
  logic             bist_active;
  logic [4:0]       lb_read_enable;
  logic [4:0]       lb_write_enable;
  logic [4:0]       lb_capture;
  logic [3:0]       pt_enable;
  logic             pt_write;
  logic [3:0]       pt_capture;
  logic [8:0]       bist_address;
  logic [31:0]      bist_write_data;
  logic [3:0][15:0] readback;

  // E0
  logic        valid0;
  logic [35:0] pixel0;
  logic [8:0]  column0;
  logic [2:0]  marker0;
  logic        read_enable;
  logic [8:0]  read_address;

  strip_input u_strip_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sr_valid     (sr_valid),
    .sr_data      (sr_data),
    .sr_sol       (sr_sol),
    .sr_sos       (sr_sos),
    .enable       (enable),
    .valid0       (valid0),
    .pixel0       (pixel0),
    .column0      (column0),
    .marker0      (marker0),
    .read_enable  (read_enable),
    .read_address (read_address),
    .running      (running),
    .strip_event  (strip_event),
    .line_event   (line_event),
    .drop_event   (drop_event),
    .error_event  (error_event)
  );

  // E1
  logic             valid1;
  logic [35:0]      pixel1;
  logic [8:0]       column1;
  logic [2:0]       marker1;
  logic [3:0][31:0] line_data1;
  logic [15:0]      tag_data1;
  logic             write_enable;
  logic [8:0]       write_address;
  logic [3:0][31:0] write_data;
  logic [15:0]      tag_write_data;

  line_buffers u_line_buffers (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bist_request      (bist_request),
    .valid0            (valid0),
    .pixel0            (pixel0),
    .column0           (column0),
    .marker0           (marker0),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .tag_write_data    (tag_write_data),
    .bist_read_enable  (lb_read_enable),
    .bist_write_enable (lb_write_enable),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data),
    .bist_capture      (lb_capture),
    .valid1            (valid1),
    .pixel1            (pixel1),
    .column1           (column1),
    .marker1           (marker1),
    .line_data1        (line_data1),
    .tag_data1         (tag_data1)
  );

  // E2
  logic                  valid2;
  logic [2:0]            marker2;
  logic [4:0][4:0][35:0] pixel_window;

  window u_window (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .valid1         (valid1),
    .pixel1         (pixel1),
    .line_data1     (line_data1),
    .tag_data1      (tag_data1),
    .column1        (column1),
    .marker1        (marker1),
    .valid2         (valid2),
    .marker2        (marker2),
    .window         (pixel_window),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .tag_write_data (tag_write_data)
  );

  // Gradient engines, E3 to E6. Engine k serves colorant k, and a shared engine also
  // serves the colorants that follow it, K aside.
  localparam int PLANE_FIRST  = (GRAD_PLANES == 2) ? 5 : 0;
  localparam int PLANE_SECOND = (GRAD_PLANES == 3) ? 4 : 1;

  logic [3:0][2:0] direction6;
  logic [3:0][7:0] strength6;

  gradient_engine #(
    .PLANE (PLANE_FIRST)
  ) u_gradient_engine0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .valid2    (valid2),
    .window    (pixel_window),
    .direction (direction6[0]),
    .strength  (strength6[0])
  );

  if (GRAD_PLANES >= 3) begin : g_engine1
    gradient_engine #(
      .PLANE (PLANE_SECOND)
    ) u_gradient_engine1 (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .valid2    (valid2),
      .window    (pixel_window),
      .direction (direction6[1]),
      .strength  (strength6[1])
    );
  end else begin : g_engine1_shared
    assign direction6[1] = direction6[0];
    assign strength6[1]  = strength6[0];
  end

  if (GRAD_PLANES == 4) begin : g_engine2
    gradient_engine #(
      .PLANE (2)
    ) u_gradient_engine2 (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .valid2    (valid2),
      .window    (pixel_window),
      .direction (direction6[2]),
      .strength  (strength6[2])
    );
  end else begin : g_engine2_shared
    assign direction6[2] = direction6[1];
    assign strength6[2]  = strength6[1];
  end

  gradient_engine #(
    .PLANE (3)
  ) u_gradient_engine3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .valid2    (valid2),
    .window    (pixel_window),
    .direction (direction6[3]),
    .strength  (strength6[3])
  );

  // Neighborhood features, E3 to E6
  logic [3:0]      stage_valid;
  logic            valid6;
  logic [2:0]      marker6;
  logic [35:0]     center6;
  logic [3:0][7:0] min6;
  logic [3:0][7:0] max6;
  logic [8:0]      pair6;
  logic            text_near6;

  neighborhood u_neighborhood (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .valid2      (valid2),
    .marker2     (marker2),
    .window      (pixel_window),
    .trap_low    (trap_low),
    .trap_high   (trap_high),
    .stage_valid (stage_valid),
    .valid6      (valid6),
    .marker6     (marker6),
    .center6     (center6),
    .min6        (min6),
    .max6        (max6),
    .pair6       (pair6),
    .text_near6  (text_near6)
  );

  // E7
  logic            valid7;
  logic [2:0]      marker7;
  logic [35:0]     center7;
  logic [3:0][2:0] class7;
  logic [2:0]      trap7;
  logic [2:0][7:0] trap_level7;

  edge_classifier #(
    .GRAD_PLANES (GRAD_PLANES)
  ) u_edge_classifier (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .valid6             (valid6),
    .marker6            (marker6),
    .center6            (center6),
    .min6               (min6),
    .max6               (max6),
    .pair6              (pair6),
    .text_near6         (text_near6),
    .direction6         (direction6),
    .strength6          (strength6),
    .smooth_enable      (smooth_enable),
    .trap_enable        (trap_enable),
    .edge_threshold     (edge_threshold),
    .contrast_threshold (contrast_threshold),
    .trap_low           (trap_low),
    .trap_high          (trap_high),
    .valid7             (valid7),
    .marker7            (marker7),
    .center7            (center7),
    .class7             (class7),
    .trap7              (trap7),
    .trap_level7        (trap_level7)
  );

  // E8
  logic            valid8;
  logic [2:0]      marker8;
  logic [3:0][7:0] level8;
  logic [3:0][2:0] class8;
  logic            override8;
  logic [3:0][8:0] address8;

  trap_thin u_trap_thin (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .valid7          (valid7),
    .marker7         (marker7),
    .center7         (center7),
    .class7          (class7),
    .trap7           (trap7),
    .trap_level7     (trap_level7),
    .thin_enable     (thin_enable),
    .thin_amount     (thin_amount),
    .override_enable (override_enable),
    .override_tag    (override_tag),
    .valid8          (valid8),
    .marker8         (marker8),
    .level8          (level8),
    .class8          (class8),
    .override8       (override8),
    .address8        (address8)
  );

  // E9 and E10
  logic valid9;
  logic valid10;

  pulse_stage u_pulse_stage (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .valid8           (valid8),
    .marker8          (marker8),
    .level8           (level8),
    .class8           (class8),
    .override8        (override8),
    .address8         (address8),
    .override_phase   (override_phase),
    .override_width   (override_width),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_address    (table_address),
    .table_write_data (table_write_data),
    .table_read_data  (table_read_data),
    .bist_request     (bist_request),
    .bist_enable      (pt_enable),
    .bist_write       (pt_write),
    .bist_address     (bist_address),
    .bist_write_data  (bist_write_data[15:0]),
    .bist_capture     (pt_capture),
    .readback         (readback),
    .valid9           (valid9),
    .valid10          (valid10),
    .vm_valid         (vm_valid),
    .vm_data          (vm_data),
    .vm_sol           (vm_sol),
    .vm_sos           (vm_sos)
  );

  // Pixel path idle
  assign idle = ~(valid0 | valid1 | valid2 | (|stage_valid) | valid7 | valid8 | valid9 | valid10);

  // Registers and APB
  apb_registers #(
    .GRAD_PLANES (GRAD_PLANES)
  ) u_apb_registers (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .done               (done),
    .response_data      (response_data),
    .response_error     (response_error),
    .idle               (idle),
    .running            (running),
    .bist_active        (bist_active),
    .strip_event        (strip_event),
    .line_event         (line_event),
    .drop_event         (drop_event),
    .error_event        (error_event),
    .enable             (enable),
    .smooth_enable      (smooth_enable),
    .trap_enable        (trap_enable),
    .thin_enable        (thin_enable),
    .edge_threshold     (edge_threshold),
    .contrast_threshold (contrast_threshold),
    .trap_low           (trap_low),
    .trap_high          (trap_high),
    .thin_amount        (thin_amount),
    .override_enable    (override_enable),
    .override_tag       (override_tag),
    .override_phase     (override_phase),
    .override_width     (override_width),
    .table_request      (table_request),
    .table_write        (table_write),
    .table_select       (table_select),
    .table_address      (table_address),
    .table_write_data   (table_write_data),
    .table_read_data    (table_read_data),
    .table_busy         (table_busy)
  );

  cdc_handshake u_cdc_handshake (
    .pclk               (pclk),
    .presetn_sync       (apb_rst_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .request            (request),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .done               (done),
    .response_data      (response_data),
    .response_error     (response_error)
  );

  // SRAM BIST
  bist_mux u_bist_mux (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .bist_en         (bist_en),
    .bist_sel        (bist_sel),
    .bist_addr       (bist_addr),
    .bist_wdata      (bist_wdata),
    .bist_we         (bist_we),
    .bist_re         (bist_re),
    .bist_rdata      (bist_rdata),
    .table_busy      (table_busy),
    .bist_request    (bist_request),
    .bist_active     (bist_active),
    .lb_read_enable  (lb_read_enable),
    .lb_write_enable (lb_write_enable),
    .lb_capture      (lb_capture),
    .line_data1      (line_data1),
    .tag_data1       (tag_data1),
    .pt_enable       (pt_enable),
    .pt_write        (pt_write),
    .pt_capture      (pt_capture),
    .readback        (readback),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
