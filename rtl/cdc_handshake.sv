// APB slave and the four-phase request and acknowledge handshake into the core domain.
// The APB side loads address, write flag and data into held flops, raises a request level
// and waits for the acknowledge, which brings back the response that the core latched with it.
// The core side turns the synchronized request into a one-cycle request for the register file.
// A core-ready flag lets the APB side end transfers with an error while the core is in reset.
module cdc_handshake (
  // APB domain
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core domain
  input  logic        clk,
  input  logic        rst_n,
  output logic        request,
  output logic [13:0] request_address,
  output logic        request_write,
  output logic [31:0] request_write_data,
  input  logic        done,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  // Core flops seen from the APB side
  logic        acknowledge;
  logic        core_ready;
  logic [31:0] answer_data;
  logic        answer_error;

  // APB flop seen from the core side
  logic request_level;

  // Acknowledge into pclk
  logic acknowledge_seen;

  // An APB reset drops the request level, and the core drops its acknowledge within three
  // clk edges, because an acknowledge needs a high request. The minimum presetn length of
  // five clk periods covers that, so this synchronizer leaves reset on a low acknowledge.
  synchronizer u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (presetn_sync),
    .async_in (acknowledge),
    .sync_out (acknowledge_seen)
  );

  // Core-ready flag into pclk
  logic core_ready_seen;

  synchronizer u_core_ready_sync (
    .clk      (pclk),
    .rst_n    (presetn_sync),
    .async_in (core_ready),
    .sync_out (core_ready_seen)
  );

  // Settling after an APB reset
  logic [1:0] settle;
  logic       settled;

  // Hold off new transfers for two edges after an APB reset, until both synchronizers show
  // the core's real state. A transfer held in its access phase across the release is then
  // served rather than refused on the synchronizer's reset value.
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign settled = settle[1];

  // APB transfer control
  logic launch_pending;
  logic transfer_start;
  logic waiting;
  logic launch;
  logic finish_response;
  logic finish_error;

  assign transfer_start  = apb_psel & apb_penable & settled & ~launch_pending & ~request_level & ~apb_pready;
  assign waiting         = transfer_start | launch_pending;
  assign launch          = waiting & core_ready_seen & ~acknowledge_seen;
  assign finish_response = request_level & acknowledge_seen;
  assign finish_error    = (waiting | request_level & ~acknowledge_seen) & ~core_ready_seen;

  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      launch_pending <= 1'b0;
      request_level  <= 1'b0;
    end else begin
      launch_pending <= waiting & ~launch & ~finish_error;
      request_level  <= launch | request_level & ~finish_response & ~finish_error;
    end
  end

  // Held request fields
  logic field_clock;

  clock_gate u_field_gate (
    .clk         (pclk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (field_clock)
  );

  // No reset on these flops: they change only at a launch, which waits until the core has
  // dropped its acknowledge for the previous request, so an APB reset never moves them
  // while the core samples them.
  always_ff @(posedge field_clock) begin
    request_address    <= apb_paddr;
    request_write      <= apb_pwrite;
    request_write_data <= apb_pwdata;
  end

  // APB response
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= finish_response | finish_error;
      apb_pslverr <= finish_error | finish_response & answer_error;
      if (finish_response) begin
        apb_prdata <= answer_data;
      end else begin
        apb_prdata <= '0;
      end
    end
  end

  // Request into clk
  logic request_seen;

  // A core reset drops core_ready at once, and the APB side withdraws its request within
  // three pclk edges and raises no new one until core_ready is seen again. The minimum rst_n
  // length of five pclk periods therefore lets this synchronizer leave reset only on a low
  // request, so a request from before the reset is never executed.
  synchronizer u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_level),
    .sync_out (request_seen)
  );

  // Core side of the handshake
  logic core_busy;
  logic answer;

  assign request = request_seen & ~core_busy & ~acknowledge;
  assign answer  = core_busy & done & request_seen;

  // A request withdrawn by an APB reset while the register file works on it is still
  // finished, without an acknowledge. The longest request, a table access, is done six clk
  // cycles after it starts, well inside the minimum presetn length, so its done can never
  // meet a newer request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready  <= 1'b0;
      core_busy   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      core_ready  <= 1'b1;
      core_busy   <= request | core_busy & ~done;
      acknowledge <= answer | acknowledge & request_seen;
    end
  end

  // Response held for the APB side
  logic answer_clock;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  // No reset, so a core reset cannot change the response while the APB side samples it
  // behind an acknowledge that is still high in its synchronizer. The register file answers
  // writes and errors with zero data, so the APB side selects it with the acknowledge alone.
  always_ff @(posedge answer_clock) begin
    answer_data  <= response_data;
    answer_error <= response_error;
  end

endmodule
