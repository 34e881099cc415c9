// Line-buffer and tag-buffer contents that the accepted stream leaves behind

  localparam int COLUMNS = 512;

  // A read within this many edges of the same column's last acceptance may meet its write
  localparam int STALE_EDGES = 4;

  // Writes of columns accepted this close before a core reset may be lost
  localparam int RESET_EDGES = 8;

  logic [31:0] line_word [4][COLUMNS];
  bit          line_known [4][COLUMNS];
  logic [15:0] tag_word [COLUMNS];
  logic [3:0]  tag_known [COLUMNS];
  longint      column_accepted_at [COLUMNS];

  typedef struct {
    int column;
    logic [35:0] pixel;
    longint cycle;
    bit misread;
  } accepted_pixel_t;

  // Pixels that met a clear of enable, applied once the dropped count tells how many got in
  accepted_pixel_t unsure_pixels[$];

  longint model_cycle = 0;
  int model_edges_since_release = 0;
  bit model_running = 1'b0;
  bit model_first_line = 1'b0;
  int model_column = 0;
  int drops_while_off = 0;

  function automatic void initialize_buffer_model();
    for (int column = 0; column < COLUMNS; column++) begin
      for (int buffer = 0; buffer < 4; buffer++)
        line_known[buffer][column] = 1'b0;
      tag_known[column] = 4'h0;
      column_accepted_at[column] = -1000;
    end
    unsure_pixels.delete();
  endfunction

  // Cascade at one column
  // A misread word is one that the specification leaves undefined: columns 0 and 1 of the line
  // that a strip start begins, whose word is not read again for them, and any read that meets
  // the same column's write in flight. Both only feed context lines, so we check neither.
  function automatic void write_column(int column, logic [35:0] pixel, longint cycle, bit misread);
    bit stale;
    stale = misread || cycle - column_accepted_at[column] <= STALE_EDGES;
    for (int buffer = 3; buffer > 0; buffer--) begin
      line_word[buffer][column] = line_word[buffer - 1][column];
      line_known[buffer][column] = line_known[buffer - 1][column] && !stale;
    end
    line_word[0][column] = pixel[31:0];
    line_known[0][column] = 1'b1;
    tag_word[column] = {tag_word[column][11:0], pixel[35:32]};
    tag_known[column] = {tag_known[column][2:0] & {3{!stale}}, 1'b1};
    column_accepted_at[column] = cycle;
  endfunction

  function automatic void model_accept(logic [35:0] pixel, bit unsure, bit misread);
    accepted_pixel_t entry;
    entry.column = model_column;
    entry.pixel = pixel;
    entry.cycle = model_cycle;
    entry.misread = misread;
    if (unsure)
      unsure_pixels.push_back(entry);
    else
      write_column(model_column, pixel, model_cycle, misread);
    if (model_column == COLUMNS - 1)
      model_first_line = 1'b0;
    model_column = model_column == COLUMNS - 1 ? 0 : model_column + 1;
  endfunction

  // Stream control of the specification, on what the bench drives
  function automatic void model_track();
    bit unsure;
    bit misread;
    model_cycle++;
    if (!rst_n) begin
      model_edges_since_release = 0;
      model_running = 1'b0;
      return;
    end
    if (model_edges_since_release < 1000)
      model_edges_since_release++;
    if (tracked_enable == ENABLE_OFF || tracked_enable == ENABLE_RISING)
      model_running = 1'b0;
    if (model_edges_since_release <= 2 || !sr_valid)
      return;
    if (tracked_enable == ENABLE_OFF) begin
      drops_while_off++;
      return;
    end
    if (tracked_enable == ENABLE_RISING)
      return;
    unsure = tracked_enable == ENABLE_FALLING;

    if (sr_sos && sr_sol) begin
      model_running = 1'b1;
      model_first_line = 1'b1;
      model_column = 0;
      model_accept(sr_data, unsure, 1'b1);
    end else if (!model_running) begin
      return;
    end else if (sr_sos || (sr_sol != (model_column == 0))) begin
      model_running = 1'b0;
    end else begin
      model_accept(sr_data, unsure, model_column == 1 && model_first_line);
    end
  endfunction

  always @(posedge clk)
    model_track();

  // Core reset
  function automatic void forget_recent_writes();
    for (int column = 0; column < COLUMNS; column++) begin
      if (model_cycle - column_accepted_at[column] <= RESET_EDGES) begin
        for (int buffer = 0; buffer < 4; buffer++)
          line_known[buffer][column] = 1'b0;
        tag_known[column] = 4'h0;
      end
    end
    foreach (unsure_pixels[i]) begin
      for (int buffer = 0; buffer < 4; buffer++)
        line_known[buffer][unsure_pixels[i].column] = 1'b0;
      tag_known[unsure_pixels[i].column] = 4'h0;
    end
    unsure_pixels.delete();
  endfunction

  always @(negedge rst_n)
    forget_recent_writes();

  // Pixels around a clear of enable: the first ones were accepted, the rest dropped
  function automatic int resolve_unsure(int dropped);
    int accepted;
    int last_column;
    accepted = unsure_pixels.size() - dropped;
    last_column = -1;
    if (accepted < 0) begin
      report_error("dropped pixels around the clear of enable", $sformatf("at most %0d", unsure_pixels.size()),
                   $sformatf("%0d", dropped));
      accepted = 0;
    end
    for (int i = 0; i < accepted; i++) begin
      write_column(unsure_pixels[i].column, unsure_pixels[i].pixel, unsure_pixels[i].cycle, unsure_pixels[i].misread);
      last_column = unsure_pixels[i].column;
    end
    $display("clear of enable: %0d of %0d pixels accepted, last column %0d", accepted, unsure_pixels.size(), last_column);
    unsure_pixels.delete();
    return last_column;
  endfunction

  // BIST view
  function automatic void model_bist_write(int select, int address, logic [31:0] data);
    if (select < 4) begin
      line_word[select][address] = data;
      line_known[select][address] = 1'b1;
    end else if (select == 4) begin
      tag_word[address] = data[15:0];
      tag_known[address] = 4'hF;
    end
  endfunction

  function automatic bit word_known(int select, int address);
    if (select < 4)
      return line_known[select][address];
    return tag_known[address] == 4'hF;
  endfunction

  function automatic logic [31:0] word_expected(int select, int address);
    if (select < 4)
      return line_word[select][address];
    return 32'(tag_word[address]);
  endfunction
