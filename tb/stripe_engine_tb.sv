// ============================================================================
// stripe_engine_tb.sv  Engine testbench for pixel intake and frame steps
// ============================================================================

`timescale 1ns / 1ps

module stripe_engine_tb;

  import portolan_pkg::*;
  import portolan_tb_pkg::split_words;
  import portolan_tb_pkg::parse_number;
  import portolan_tb_pkg::pattern_pixel;
  import portolan_tb_pkg::next_random;
  import portolan_tb_pkg::seed_state;

  // ==========================================================================
  // Frames of the case
  // ==========================================================================

  typedef struct {
    int          height;
    int          in_width;
    int          apron_left;
    int          apron_right;
    int          first_column;
    int          pattern;
    int unsigned param;
    int unsigned seed;
    int          fill;
  } frame_t;

  frame_t      frames[$];
  string       case_name;
  real         period_ns;
  int unsigned seed;
  int          stall_percent;
  longint      max_cycles;
  longint      stall_limit;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b1;
  logic                   test_mode = 1'b0;
  logic [1:0]             scan_out;

  logic                   pix_in_valid;
  logic                   pix_in_ready;
  logic [PIXEL_WIDTH-1:0] pix_in_data;
  logic                   pix_in_first;
  logic                   pix_in_last;

  logic                   pix_out_valid;
  logic                   pix_out_ready;
  logic [LUMA_WIDTH-1:0]  pix_out_luma;
  logic [GAIN_WIDTH-1:0]  pix_out_gain;
  logic                   pix_out_first;
  logic                   pix_out_last;

  logic                   cfg_valid;
  logic [7:0]             cfg_addr;
  logic [CFG_WIDTH-1:0]   cfg_data;

  logic                   frame_release;
  logic                   frame_splat_done;
  logic                   frame_out_done;

  logic                   splat_valid;
  logic [CELL_WIDTH-1:0]  splat_cell;
  logic [SUM_WIDTH-1:0]   splat_sum;
  logic [COUNT_WIDTH-1:0] splat_count;
  logic                   splat_credit;

  logic                   slice_valid;
  logic [CELL_WIDTH-1:0]  slice_cell;
  logic                   slice_credit;
  logic                   slice_resp_valid;
  logic [CELL_WIDTH-1:0]  slice_resp_cell;
  logic [CODE_WIDTH-1:0]  slice_resp_value;

  stripe_engine dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
    .scan_in          (2'b00),
    .scan_out         (scan_out),
    .stripe_id        (2'd0),
    .pix_in_valid     (pix_in_valid),
    .pix_in_ready     (pix_in_ready),
    .pix_in_data      (pix_in_data),
    .pix_in_first     (pix_in_first),
    .pix_in_last      (pix_in_last),
    .pix_out_valid    (pix_out_valid),
    .pix_out_ready    (pix_out_ready),
    .pix_out_luma     (pix_out_luma),
    .pix_out_gain     (pix_out_gain),
    .pix_out_first    (pix_out_first),
    .pix_out_last     (pix_out_last),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .frame_release    (frame_release),
    .frame_splat_done (frame_splat_done),
    .frame_out_done   (frame_out_done),
    .splat_valid      (splat_valid),
    .splat_cell       (splat_cell),
    .splat_sum        (splat_sum),
    .splat_count      (splat_count),
    .splat_credit     (splat_credit),
    .slice_valid      (slice_valid),
    .slice_cell       (slice_cell),
    .slice_credit     (slice_credit),
    .slice_resp_valid (slice_resp_valid),
    .slice_resp_cell  (slice_resp_cell),
    .slice_resp_value (slice_resp_value)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  longint cycle         = 0;
  longint last_progress = 0;
  int     error_count   = 0;
  logic   loaded        = 1'b0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 8)
      $display("ERROR %.1f ns %s", $realtime, message);
  endfunction

  task automatic end_run(string verdict);
    $display("%s", verdict);
    $finish;
    wait (0);
  endtask

  // ==========================================================================
  // Case file
  // ==========================================================================

  // Items: 'entries N', then one 'frame HEIGHT IN_WIDTH APRON_LEFT
  // APRON_RIGHT FIRST_COLUMN PATTERN PARAM SEED' a line. 'fill VALUE' before
  // a frame fills the slice cache with VALUE in test mode after the frame's
  // first line.
  function automatic string load_frames(string path);
    int     file;
    int     line_number;
    int     entries;
    int     fill;
    string  line;
    string  words[$];
    longint numbers[$];
    longint value;
    frame_t frame;

    file = $fopen(path, "r");
    if (file == 0)
      return $sformatf("cannot open %s", path);
    entries     = 0;
    fill        = -1;
    line_number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      split_words(line, words);
      if (words.size() == 0)
        continue;
      numbers.delete();
      for (int index = 1; index < words.size(); index++) begin
        if (!parse_number(words[index], 0, value)) begin
          $fclose(file);
          return $sformatf("%s line %0d: cannot read '%s'", path, line_number, words[index]);
        end
        numbers.push_back(value);
      end
      if (words[0] == "entries" && numbers.size() == 1) begin
        entries = int'(numbers[0]);
      end else if (words[0] == "fill" && numbers.size() == 1 && numbers[0] >= 0
                   && numbers[0] <= 65535) begin
        fill = int'(numbers[0]);
      end else if (words[0] == "frame" && numbers.size() == 8 && entries != 0) begin
        frame.height       = int'(numbers[0]);
        frame.in_width     = int'(numbers[1]);
        frame.apron_left   = int'(numbers[2]);
        frame.apron_right  = int'(numbers[3]);
        frame.first_column = int'(numbers[4]);
        frame.pattern      = int'(numbers[5]);
        frame.param        = numbers[6][31:0];
        frame.seed         = numbers[7][31:0];
        frame.fill         = fill;
        fill               = -1;
        if (frame.fill >= 0 && (frame.pattern != 0 || frame.height < 2)) begin
          $fclose(file);
          return $sformatf("%s line %0d: a filled frame must be flat and two lines high",
                           path, line_number);
        end
        frames.push_back(frame);
      end else begin
        $fclose(file);
        return $sformatf("%s line %0d: cannot read item '%s'", path, line_number, words[0]);
      end
    end
    $fclose(file);
    if (fill >= 0)
      return $sformatf("%s: 'fill' without a frame after it", path);
    if (entries != TONE_CURVE_ENTRIES)
      return $sformatf("case made for %0d tone-curve entries, the design has %0d", entries,
                       TONE_CURVE_ENTRIES);
    if (frames.size() == 0)
      return $sformatf("%s holds no frames", path);
    return "";
  endfunction

  // ==========================================================================
  // Clock and watchdog
  // ==========================================================================

  initial begin
    wait (loaded);
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (cycle - last_progress > stall_limit)
      end_run($sformatf("BENCH FAIL watchdog: no transfer for %0d cycles (%0d errors before)",
                        stall_limit, error_count));
    if (cycle > max_cycles)
      end_run($sformatf("BENCH FAIL watchdog: run longer than %0d cycles (%0d errors before)",
                        max_cycles, error_count));
  end

  // ==========================================================================
  // Pixel source
  // ==========================================================================

  // Every frame follows the one before without a gap, so the first pixel of
  // the next frame is presented from the cycle after the last pixel of the
  // current one is taken, long before its release. A filled frame's second
  // line waits until the fill is over.
  int source_frame;
  int source_row;
  int source_column;
  int released;
  int filled;

  function automatic void present(int frame_index, int row, int column);
    frame_t frame;
    if (frame_index >= frames.size()) begin
      pix_in_valid <= 1'b0;
      return;
    end
    frame = frames[frame_index];
    if (frame.fill >= 0 && row >= 1 && filled < frame_index) begin
      pix_in_valid <= 1'b0;
      return;
    end
    pix_in_valid <= 1'b1;
    pix_in_data  <= pattern_pixel(frame.pattern, frame.param, frame.seed,
                                  frame.first_column + column, row);
    pix_in_first <= row == 0 && column == 0;
    pix_in_last  <= column == frame.in_width - 1;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_in_valid <= 1'b0;
    end else if (loaded && source_frame < frames.size()) begin
      if (pix_in_valid && pix_in_ready) begin
        last_progress = cycle;
        if (released <= source_frame)
          report_error($sformatf("pixel (%0d, %0d) of frame %0d taken before the frame's release",
                                 source_row, source_column, source_frame));
        source_column++;
        if (source_column == frames[source_frame].in_width) begin
          source_column = 0;
          source_row++;
          if (source_row == frames[source_frame].height) begin
            source_row = 0;
            source_frame++;
          end
        end
      end
      present(source_frame, source_row, source_column);
    end
  end

  // ==========================================================================
  // Output sink
  // ==========================================================================

  int          out_frame;
  int          out_row;
  int          out_column;
  int unsigned stall_state;

  logic [LUMA_WIDTH-1:0] flat_luma;
  logic [GAIN_WIDTH-1:0] flat_gain;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_out_ready <= 1'b0;
    end else begin
      if (pix_out_valid && pix_out_ready) begin
        last_progress = cycle;
        if (out_frame >= frames.size()) begin
          report_error("output beyond the last frame");
        end else begin
          if (pix_out_first !== (out_row == 0 && out_column == 0))
            report_error($sformatf("frame %0d pixel (%0d, %0d): first flag %b", out_frame, out_row,
                                   out_column, pix_out_first));
          if (pix_out_last !== (out_column == frames[out_frame].in_width - frames[out_frame].apron_left
                                              - frames[out_frame].apron_right - 1))
            report_error($sformatf("frame %0d pixel (%0d, %0d): last flag %b", out_frame, out_row,
                                   out_column, pix_out_last));
          if ($isunknown({pix_out_luma, pix_out_gain}))
            report_error($sformatf("frame %0d pixel (%0d, %0d): unknown bits", out_frame, out_row,
                                   out_column));

          // After a fill every cached grid value is the fill value, and the
          // interpolation of equal values returns that value, so the base is
          // the same at every pixel. A flat frame also has E = Y0 and L = 0
          // everywhere, so every output pixel of a filled frame is the same.
          if (frames[out_frame].fill >= 0) begin
            if (out_row == 0 && out_column == 0) begin
              flat_luma = pix_out_luma;
              flat_gain = pix_out_gain;
            end else if (pix_out_luma !== flat_luma || pix_out_gain !== flat_gain) begin
              report_error($sformatf("frame %0d pixel (%0d, %0d): luma %0d gain %0d, not %0d %0d",
                                     out_frame, out_row, out_column, pix_out_luma,
                                     $signed(pix_out_gain), flat_luma, $signed(flat_gain)));
            end
          end
          out_column++;
          if (pix_out_last) begin
            out_column = 0;
            out_row++;
            if (out_row == frames[out_frame].height) begin
              out_row = 0;
              out_frame++;
            end
          end
        end
      end
      pix_out_ready <= (stall_percent == 0) || (next_random(stall_state) % 100 >= stall_percent);
    end
  end

  // ==========================================================================
  // Grid side
  // ==========================================================================

  // The bank section returns one credit a cycle for each request taken from
  // its queue, and answers a fetch a fixed time later. Every fetched cell
  // holds its bin centre for the reset z step. In a filled frame the cells
  // fall by 4096 a grid column from 65535 instead, so that its output pixels
  // are equal only if the fill reached every cached word. While fill_value
  // is set, slice_resp_value holds it.
  localparam int RESPONSE_DELAY = 4;

  int                    splat_queue;
  logic [CELL_WIDTH-1:0] fetch_queue[$];
  logic [CELL_WIDTH-1:0] response_cell[RESPONSE_DELAY];
  logic                  response_valid[RESPONSE_DELAY];
  int                    fill_value = -1;
  int                    fetch_count;

  function automatic logic [CODE_WIDTH-1:0] grid_value(logic [CELL_WIDTH-1:0] fetched);
    int unsigned value;
    if (released > 0 && frames[released - 1].fill >= 0)
      return 16'hFFFF - {fetched[9:6], 12'h000};
    value = ((2 * int'(fetched[2:0]) + 1) << 19) / int'(RESET_GRID_Z_STEP);
    return (value > 65535) ? 16'hFFFF : value[15:0];
  endfunction

  function automatic bit grid_idle();
    bit idle;
    idle = fetch_queue.size() == 0 && !slice_valid && !slice_resp_valid;
    for (int stage = 0; stage < RESPONSE_DELAY; stage++)
      idle &= !response_valid[stage];
    return idle;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      splat_queue      = 0;
      fetch_queue.delete();
      for (int stage = 0; stage < RESPONSE_DELAY; stage++)
        response_valid[stage] = 1'b0;
      splat_credit     <= 1'b0;
      slice_credit     <= 1'b0;
      slice_resp_valid <= 1'b0;
    end else begin
      if (splat_valid)
        splat_queue++;
      if (slice_valid) begin
        fetch_queue.push_back(slice_cell);
        fetch_count++;
      end

      splat_credit <= splat_queue > 0;
      if (splat_queue > 0)
        splat_queue--;

      slice_resp_valid <= response_valid[RESPONSE_DELAY - 1];
      slice_resp_cell  <= response_cell[RESPONSE_DELAY - 1];
      slice_resp_value <= (fill_value >= 0) ? CODE_WIDTH'(fill_value)
                                            : grid_value(response_cell[RESPONSE_DELAY - 1]);
      for (int stage = RESPONSE_DELAY - 1; stage > 0; stage--) begin
        response_valid[stage] = response_valid[stage - 1];
        response_cell[stage]  = response_cell[stage - 1];
      end
      response_valid[0] = fetch_queue.size() > 0;
      response_cell[0]  = (fetch_queue.size() > 0) ? fetch_queue[0] : '0;
      slice_credit <= fetch_queue.size() > 0;
      if (fetch_queue.size() > 0)
        void'(fetch_queue.pop_front());
    end
  end

  // ==========================================================================
  // Frame steps
  // ==========================================================================

  task automatic write_register(logic [7:0] address, int value);
    cfg_valid <= 1'b1;
    cfg_addr  <= address;
    cfg_data  <= CFG_WIDTH'(value);
    @(posedge core_clk);
    cfg_valid <= 1'b0;
  endtask

  task automatic write_geometry(frame_t frame);
    write_register(CFG_HEIGHT, frame.height);
    write_register(CFG_IN_WIDTH, frame.in_width);
    write_register(CFG_APRON_LEFT, frame.apron_left);
    write_register(CFG_APRON_RIGHT, frame.apron_right);
    write_register(CFG_FIRST_COLUMN, frame.first_column);
  endtask

  // The next frame is configured and released once both done levels of the
  // frame before are high, as at the top's frame boundary
  task automatic release_frame(int index);
    write_geometry(frames[index]);
    repeat (2) @(posedge core_clk);
    frame_release <= 1'b1;
    released    = index + 1;
    fetch_count = 0;
    @(posedge core_clk);
    frame_release <= 1'b0;
    repeat (2) @(posedge core_clk);
  endtask

  // ==========================================================================
  // Cache fill in test mode
  // ==========================================================================

  // With functional clocks, test_mode opens every clock gate, so every
  // slice-cache word loads the fetch response register and every register
  // and curve entry the configuration bus. The fill is made after the
  // frame's first line, once the grid side is quiet. No fetch can then
  // overwrite a word, and the gated stages behind the line buffers hold no
  // pixel yet, since level-1 samples start at line 2 and output at line 4.
  // The registers are written again before the second line is presented.
  localparam int FILL_QUIET  = 32;
  localparam int FILL_CYCLES = 4;

  task automatic fill_cache(int index);
    int quiet;
    int fetches;

    while (source_frame == index && source_row == 0)
      @(posedge core_clk);
    quiet = 0;
    while (quiet < FILL_QUIET) begin
      @(posedge core_clk);
      quiet = grid_idle() ? quiet + 1 : 0;
    end
    if (fetch_count == 0)
      report_error($sformatf("frame %0d: no slice fetch before the fill", index));

    fetches    = fetch_count;
    fill_value = frames[index].fill;
    repeat (2) @(posedge core_clk);
    test_mode <= 1'b1;
    repeat (FILL_CYCLES) @(posedge core_clk);
    test_mode <= 1'b0;
    repeat (2) @(posedge core_clk);
    fill_value = -1;

    // Configuration lost in the fill
    write_geometry(frames[index]);
    write_register(CFG_GRID_X_STEP, RESET_GRID_STEP);
    write_register(CFG_GRID_Y_STEP, RESET_GRID_STEP);
    write_register(CFG_GRID_Z_STEP, RESET_GRID_Z_STEP);
    write_register(CFG_DETAIL_GAIN, RESET_DETAIL_GAIN);
    for (int entry = 0; entry < TONE_CURVE_ENTRIES; entry++)
      write_register(CFG_TONE_CURVE + 8'(entry), (24575 * entry) / (TONE_CURVE_ENTRIES - 1));
    repeat (2) @(posedge core_clk);
    if (fetch_count != fetches || !grid_idle())
      report_error($sformatf("frame %0d: slice fetch during the fill", index));
    filled        = index;
    last_progress = cycle;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    string problem;

    cfg_valid     = 1'b0;
    cfg_addr      = '0;
    cfg_data      = '0;
    frame_release = 1'b0;
    pix_in_data   = '0;
    pix_in_first  = 1'b0;
    pix_in_last   = 1'b0;
    source_frame  = 0;
    source_row    = 0;
    source_column = 0;
    released      = 0;
    filled        = -1;
    fetch_count   = 0;
    out_frame     = 0;
    out_row       = 0;
    out_column    = 0;

    period_ns     = 8.695;
    seed          = 1;
    stall_percent = 10;
    max_cycles    = 200000;
    stall_limit   = 5000;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_pct=%d", stall_percent));
    if (!$value$plusargs("case=%s", case_name))
      end_run("BENCH FAIL no +case=NAME given");
    problem = load_frames({"tests/cases/", case_name, ".case"});
    if (problem != "")
      end_run($sformatf("BENCH FAIL %s", problem));
    stall_state = seed_state(seed, 7);
    $display("INFO case %s: %0d frames, period %.3f ns, seed %0d, stalls %0d%%", case_name,
             frames.size(), period_ns, seed, stall_percent);

    // Reset falls at time zero and rises between clock edges
    core_rst_n = 1'b0;
    loaded     = 1'b1;
    repeat (8) @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);

    for (int index = 0; index < frames.size(); index++) begin
      if (index > 0) begin
        while (!(frame_splat_done && frame_out_done))
          @(posedge core_clk);
        if (out_frame != index)
          report_error($sformatf("frame %0d: done levels high after %0d output frames", index - 1,
                                 out_frame));
      end
      release_frame(index);
      last_progress = cycle;
      if (frames[index].fill >= 0)
        fill_cache(index);
    end
    while (!(frame_splat_done && frame_out_done))
      @(posedge core_clk);

    // Nothing more may be taken or put out
    repeat (256) begin
      @(posedge core_clk);
      last_progress = cycle;
    end
    if (source_frame != frames.size() || out_frame != frames.size())
      report_error($sformatf("%0d frames taken in, %0d put out, of %0d", source_frame, out_frame,
                             frames.size()));
    $display("INFO %0d frames in %0d cycles", frames.size(), cycle);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      end_run("BENCH PASS");
    else
      end_run($sformatf("BENCH FAIL %0d errors", error_count));
  end

endmodule
