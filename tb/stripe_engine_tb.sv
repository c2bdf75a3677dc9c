// ============================================================================
// stripe_engine_tb.sv  Self-checking testbench of the stripe engine
// ============================================================================

`timescale 1ns / 1ps

module stripe_engine_tb;

  import portolan_pkg::*;
  import portolan_tb_pkg::split_words;
  import portolan_tb_pkg::parse_number;
  import portolan_tb_pkg::pattern_pixel;
  import portolan_tb_pkg::next_random;
  import portolan_tb_pkg::seed_state;
  import portolan_tb_pkg::crc32_beat;

  localparam int REGISTERS   = 9;
  localparam int SNAPSHOT    = REGISTERS + TONE_CURVE_ENTRIES;
  localparam int GRID_CELLS  = 1024;
  localparam int LINE_EXTRA  = 16 + 128;

  // ==========================================================================
  // Case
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
    int          grid;
    int          fill;
    int          cut_pixels;
    int          cut_length;
    int          listed;
    int          flush_first;
    int          flush_count;
  } frame_t;

  typedef enum int {
    STEP_WRITE,
    STEP_FRAME,
    STEP_RESET
  } step_kind_t;

  typedef struct {
    step_kind_t kind;
    int         address;
    int         value;
  } step_t;

  typedef struct {
    int          frame;
    int          group;
    int          cell_index;
    int unsigned sum;
    int          count;
  } flush_t;

  typedef struct {
    int          beats;
    logic [31:0] crc;
  } line_t;

  frame_t      frames[$];
  step_t       steps[$];
  flush_t      flushes[$];
  bit          flush_matched[$];
  line_t       expected_lines[longint];
  int unsigned grid_values[$];
  int          snapshots[$];

  string       case_name;
  string       case_folder;
  real         period_ns;
  int unsigned seed;
  int          stall_percent;
  int          gap_percent;
  int          grid_percent;
  longint      max_cycles;
  longint      stall_limit;

  function automatic longint line_key(int frame, int line);
    return (longint'(frame) << 32) | longint'(line);
  endfunction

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
    .stripe_id        (2'd1),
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
    if (error_count <= 12)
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

  function automatic void reset_registers(ref int registers[SNAPSHOT]);
    registers[CFG_HEIGHT]       = RESET_HEIGHT;
    registers[CFG_IN_WIDTH]     = RESET_IN_WIDTH;
    registers[CFG_APRON_LEFT]   = 0;
    registers[CFG_APRON_RIGHT]  = 0;
    registers[CFG_FIRST_COLUMN] = 0;
    registers[CFG_GRID_X_STEP]  = RESET_GRID_STEP;
    registers[CFG_GRID_Y_STEP]  = RESET_GRID_STEP;
    registers[CFG_GRID_Z_STEP]  = RESET_GRID_Z_STEP;
    registers[CFG_DETAIL_GAIN]  = RESET_DETAIL_GAIN;
    for (int entry = 0; entry < TONE_CURVE_ENTRIES; entry++)
      registers[REGISTERS + entry] = (24575 * entry) / (TONE_CURVE_ENTRIES - 1);
  endfunction

  // Register index of a cfg_ address, or -1
  function automatic int register_index(int address);
    if (address < REGISTERS)
      return address;
    if (address >= CFG_TONE_CURVE && address < CFG_TONE_CURVE + TONE_CURVE_ENTRIES)
      return REGISTERS + address - CFG_TONE_CURVE;
    return -1;
  endfunction

  function automatic string load_case(string path);
    int     file;
    int     line_number;
    int     entries;
    int     grid;
    int     fill;
    int     registers[SNAPSHOT];
    bit     engine;
    string  line;
    string  words[$];
    longint numbers[$];
    longint value;
    frame_t frame;
    step_t  step;
    flush_t flush;
    line_t  expected;
    longint key;
    bit     readable;

    file = $fopen(path, "r");
    if (file == 0)
      return $sformatf("cannot open %s", path);
    entries     = 0;
    grid        = -1;
    fill        = -1;
    engine      = 0;
    line_number = 0;
    reset_registers(registers);
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      split_words(line, words);
      if (words.size() == 0)
        continue;
      if (words[0] == "level") begin
        engine = words.size() == 2 && words[1] == "engine";
        continue;
      end

      // Hexadecimal fields
      numbers.delete();
      for (int index = 1; index < words.size(); index++) begin
        bit hexadecimal;
        hexadecimal = words[0] == "write" || words[0] == "grid" ||
                      (words[0] == "expect" && index == 4);
        if (!parse_number(words[index], hexadecimal, value)) begin
          $fclose(file);
          return $sformatf("%s line %0d: cannot read '%s'", path, line_number, words[index]);
        end
        numbers.push_back(value);
      end

      readable = 0;
      case (words[0])
        "entries": begin
          if (numbers.size() == 1 && entries == 0) begin
            entries  = int'(numbers[0]);
            readable = 1;
          end
        end

        "write": begin
          if (numbers.size() == 2 && register_index(int'(numbers[0])) >= 0) begin
            step.kind    = STEP_WRITE;
            step.address = int'(numbers[0]);
            step.value   = int'(numbers[1]);
            steps.push_back(step);
            registers[register_index(step.address)] = step.value;
            readable = 1;
          end
        end

        "grid": begin
          if (numbers.size() == GRID_CELLS) begin
            foreach (numbers[index])
              grid_values.push_back(numbers[index][31:0]);
            grid++;
            readable = 1;
          end
        end

        "fill": begin
          if (numbers.size() == 1 && numbers[0] <= 65535) begin
            fill     = int'(numbers[0]);
            readable = 1;
          end
        end

        "frame": begin
          if (numbers.size() == 3 && grid >= 0) begin
            frame.height       = registers[CFG_HEIGHT];
            frame.in_width     = registers[CFG_IN_WIDTH];
            frame.apron_left   = registers[CFG_APRON_LEFT];
            frame.apron_right  = registers[CFG_APRON_RIGHT];
            frame.first_column = registers[CFG_FIRST_COLUMN];
            frame.pattern      = int'(numbers[0]);
            frame.param        = numbers[1][31:0];
            frame.seed         = numbers[2][31:0];
            frame.grid         = grid;
            frame.fill         = fill;
            frame.cut_pixels   = -1;
            frame.cut_length   = 0;
            frame.listed       = 0;
            frame.flush_first  = 0;
            frame.flush_count  = 0;
            frames.push_back(frame);
            foreach (registers[index])
              snapshots.push_back(registers[index]);
            step.kind = STEP_FRAME;
            steps.push_back(step);
            fill     = -1;
            readable = 1;
          end
        end

        "cut": begin
          if (numbers.size() == 3 && frames.size() > 0 && numbers[2] >= 1 &&
              frames[$].cut_pixels < 0) begin
            frames[$].cut_pixels = int'(numbers[0] * frames[$].in_width + numbers[1]);
            frames[$].cut_length = int'(numbers[2]);
            reset_registers(registers);
            readable = frames[$].cut_pixels <= frames[$].height * frames[$].in_width;
          end
        end

        "reset": begin
          if (numbers.size() == 1 && numbers[0] >= 1) begin
            step.kind  = STEP_RESET;
            step.value = int'(numbers[0]);
            steps.push_back(step);
            reset_registers(registers);
            readable = 1;
          end
        end

        "expect": begin
          key = (numbers.size() == 4) ? line_key(int'(numbers[0]), int'(numbers[1])) : 0;
          if (numbers.size() == 4 && numbers[0] < frames.size() && !expected_lines.exists(key)) begin
            expected.beats      = int'(numbers[2]);
            expected.crc        = numbers[3][31:0];
            expected_lines[key] = expected;
            frames[numbers[0]].listed++;
            readable = 1;
          end
        end

        "flush": begin
          if (numbers.size() == 5 && numbers[0] < frames.size() &&
              (flushes.size() == 0 || flushes[$].frame <= numbers[0])) begin
            flush.frame = int'(numbers[0]);
            flush.group = int'(numbers[1]);
            flush.cell_index  = int'(numbers[2]);
            flush.sum   = numbers[3][31:0];
            flush.count = int'(numbers[4]);
            if (frames[flush.frame].flush_count == 0)
              frames[flush.frame].flush_first = flushes.size();
            frames[flush.frame].flush_count++;
            flushes.push_back(flush);
            flush_matched.push_back(1'b0);
            readable = 1;
          end
        end

        default: ;
      endcase

      if (!readable) begin
        $fclose(file);
        return $sformatf("%s line %0d: cannot read item '%s'", path, line_number, words[0]);
      end
    end
    $fclose(file);

    if (!engine)
      return $sformatf("%s is not an engine case", path);
    if (fill >= 0)
      return $sformatf("%s: 'fill' without a frame after it", path);
    if (entries != TONE_CURVE_ENTRIES)
      return $sformatf("case made for %0d tone-curve entries, the design has %0d", entries,
                       TONE_CURVE_ENTRIES);
    if (frames.size() == 0)
      return $sformatf("%s holds no frames", path);
    foreach (frames[index])
      if (frames[index].cut_pixels < 0 && frames[index].listed != frames[index].height)
        return $sformatf("%s lists %0d lines of frame %0d, which has %0d", path,
                         frames[index].listed, index, frames[index].height);
    return "";
  endfunction

  function automatic int out_width(int index);
    return frames[index].in_width - frames[index].apron_left - frames[index].apron_right;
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
  // Frame state
  // ==========================================================================

  // Frames released so far, the frame that runs (-1 for none) and the cycle
  // of its release
  int     released;
  int     running;
  longint release_cycle;
  int     current_grid;
  int     fill_value = -1;
  int     filled;
  bit     in_reset;

  // ==========================================================================
  // Pixel source
  // ==========================================================================

  // Every frame follows the one before without a gap, so the next frame's
  // first pixel waits at pix_in from the end of a frame until its release.
  // A cut frame stops at its cut, and a filled frame's second line waits
  // for the fill.
  int          source_frame;
  int          source_row;
  int          source_column;
  int unsigned source_state;
  longint      line_end_cycle;
  int          line_extra_worst;

  function automatic bit source_holds(int index, int row, int column);
    frame_t frame;
    if (index >= frames.size())
      return 1'b1;
    frame = frames[index];
    if (frame.cut_pixels >= 0 && row * frame.in_width + column >= frame.cut_pixels)
      return 1'b1;
    return frame.fill >= 0 && row >= 1 && filled < index;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_in_valid <= 1'b0;
    end else if (loaded) begin
      if (pix_in_valid && pix_in_ready) begin
        last_progress = cycle;
        if (released <= source_frame)
          report_error($sformatf("pixel (%0d, %0d) of frame %0d taken before the frame's release",
                                 source_row, source_column, source_frame));
        source_column++;
        if (source_column == frames[source_frame].in_width) begin
          if (stall_percent == 0 && gap_percent == 0 && grid_percent == 0 && source_row > 0 &&
              cycle - line_end_cycle > frames[source_frame].in_width + line_extra_worst)
            line_extra_worst = int'(cycle - line_end_cycle) - frames[source_frame].in_width;
          if (stall_percent == 0 && gap_percent == 0 && grid_percent == 0 && source_row > 0 &&
              cycle - line_end_cycle > frames[source_frame].in_width + LINE_EXTRA)
            report_error($sformatf("frame %0d line %0d taken %0d cycles after the line before",
                                   source_frame, source_row, cycle - line_end_cycle));
          line_end_cycle = cycle;
          source_column  = 0;
          source_row++;
          if (source_row == frames[source_frame].height) begin
            source_row = 0;
            source_frame++;
          end
        end
      end

      // A beat stays presented until it is taken; gaps fall between beats
      if (!(pix_in_valid && !pix_in_ready)) begin
        if (source_holds(source_frame, source_row, source_column) ||
            (gap_percent > 0 && next_random(source_state) % 100 < gap_percent)) begin
          pix_in_valid <= 1'b0;
          pix_in_data  <= (gap_percent > 0) ? PIXEL_WIDTH'(next_random(source_state)) : '0;
          pix_in_first <= 1'b0;
          pix_in_last  <= 1'b0;
        end else begin
          pix_in_valid <= 1'b1;
          pix_in_data  <= pattern_pixel(frames[source_frame].pattern, frames[source_frame].param,
                                        frames[source_frame].seed,
                                        frames[source_frame].first_column + source_column,
                                        source_row);
          pix_in_first <= source_row == 0 && source_column == 0;
          pix_in_last  <= source_column == frames[source_frame].in_width - 1;
        end
      end
    end
  end

  // ==========================================================================
  // Output sink
  // ==========================================================================

  int          out_frame;
  int          out_row;
  int          out_column;
  logic [31:0] out_crc;
  int unsigned sink_state;
  int          hold_cycles;
  longint      first_output_cycle[$];
  realtime     first_output_time[$];

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_out_ready <= 1'b0;
      hold_cycles   = 0;
    end else if (loaded) begin
      if (pix_out_valid && pix_out_ready) begin
        last_progress = cycle;
        if (out_frame >= frames.size() || out_frame >= released) begin
          report_error($sformatf("output beat for frame %0d, of %0d released", out_frame, released));
        end else begin
          if (out_row == 0 && out_column == 0) begin
            first_output_cycle.push_back(cycle);
            first_output_time.push_back($realtime);
          end
          if (pix_out_first !== (out_row == 0 && out_column == 0))
            report_error($sformatf("frame %0d pixel (%0d, %0d): first flag %b", out_frame, out_row,
                                   out_column, pix_out_first));
          if (pix_out_last !== (out_column == out_width(out_frame) - 1))
            report_error($sformatf("frame %0d pixel (%0d, %0d): last flag %b", out_frame, out_row,
                                   out_column, pix_out_last));
          if ($isunknown({pix_out_luma, pix_out_gain}))
            report_error($sformatf("frame %0d pixel (%0d, %0d): unknown bits", out_frame, out_row,
                                   out_column));
          out_crc = crc32_beat(out_crc, {pix_out_first, pix_out_last, pix_out_gain, pix_out_luma});
          out_column++;
          if (out_column == out_width(out_frame)) begin
            check_line(out_frame, out_row, out_column, ~out_crc);
            out_crc    = 32'hFFFFFFFF;
            out_column = 0;
            out_row++;
            if (out_row == frames[out_frame].height) begin
              out_row = 0;
              out_frame++;
            end
          end
        end
      end

      // Stalls of one cycle, and now and then a hold of up to 200 cycles
      if (hold_cycles > 0) begin
        hold_cycles--;
        pix_out_ready <= 1'b0;
      end else if (stall_percent > 0 && next_random(sink_state) % 500 == 0) begin
        hold_cycles = next_random(sink_state) % 200;
        pix_out_ready <= 1'b0;
      end else begin
        pix_out_ready <= (stall_percent == 0) || (next_random(sink_state) % 100 >= stall_percent);
      end
    end
  end

  function automatic void check_line(int frame, int line, int beats, logic [31:0] crc);
    longint key;
    key = line_key(frame, line);
    if (!expected_lines.exists(key)) begin
      if (frames[frame].cut_pixels < 0)
        report_error($sformatf("frame %0d line %0d is not listed", frame, line));
    end else if (expected_lines[key].beats != beats || expected_lines[key].crc != crc) begin
      report_error($sformatf("frame %0d line %0d: %0d beats, CRC %08x, expected %0d beats, CRC %08x",
                             frame, line, beats, crc, expected_lines[key].beats,
                             expected_lines[key].crc));
    end
  endfunction

  // ==========================================================================
  // Grid side
  // ==========================================================================

  // The bank section returns a credit for each request that leaves its
  // queue. It serves each queue's head in a cycle with a chance of
  // 100 - grid_pct percent, and answers a fetch 3 cycles after serving it,
  // or up to 6 cycles later under grid_pct, so answers may overtake each
  // other. Between answers the response bits carry noise.
  localparam int RESPONSE_DELAY = 3;

  int                    splat_queue;
  logic [CELL_WIDTH-1:0] fetch_queue[$];
  logic [CELL_WIDTH-1:0] answer_cell[$];
  longint                answer_due[$];
  int                    fetch_count;
  int unsigned           grid_state;

  function automatic logic [CODE_WIDTH-1:0] grid_value(logic [CELL_WIDTH-1:0] cell_index);
    int          index;
    logic [31:0] value;
    index = current_grid * GRID_CELLS + int'(cell_index);
    value = grid_values[index];
    return value[CODE_WIDTH-1:0];
  endfunction

  function automatic bit grid_idle();
    return fetch_queue.size() == 0 && answer_cell.size() == 0 && !slice_valid && !slice_resp_valid;
  endfunction

  function automatic bit served();
    return grid_percent == 0 || next_random(grid_state) % 100 >= grid_percent;
  endfunction

  // A flush matches an expected one of the running frame's oldest open group
  function automatic void check_flush(logic [CELL_WIDTH-1:0] cell_index, logic [SUM_WIDTH-1:0] sum,
                                      logic [COUNT_WIDTH-1:0] count);
    int group;
    int first;
    int last;

    if (running < 0) begin
      report_error($sformatf("flush of cell %0d while no frame runs", cell_index));
      return;
    end
    if (frames[running].cut_pixels >= 0)
      return;
    first = frames[running].flush_first;
    last  = first + frames[running].flush_count;
    group = -1;
    for (int index = first; index < last; index++)
      if (!flush_matched[index]) begin
        group = flushes[index].group;
        break;
      end
    for (int index = first; index < last && group >= 0; index++)
      if (!flush_matched[index] && flushes[index].group == group && flushes[index].cell_index == int'(cell_index)
          && flushes[index].sum == int'(sum) && flushes[index].count == int'(count)) begin
        flush_matched[index] = 1'b1;
        return;
      end
    report_error($sformatf("frame %0d: flush of cell %0d, sum %0d, count %0d not expected in group %0d",
                           running, cell_index, sum, count, group));
  endfunction

  function automatic int open_flushes(int index);
    int open;
    open = 0;
    for (int entry = frames[index].flush_first;
         entry < frames[index].flush_first + frames[index].flush_count; entry++)
      open += !flush_matched[entry];
    return open;
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      splat_queue = 0;
      fetch_queue.delete();
      answer_cell.delete();
      answer_due.delete();
      splat_credit     <= 1'b0;
      slice_credit     <= 1'b0;
      slice_resp_valid <= 1'b0;
      slice_resp_cell  <= '0;
      slice_resp_value <= '0;
    end else if (loaded) begin
      int answer;

      // Requests
      if (splat_valid) begin
        last_progress = cycle;
        if ($isunknown({splat_cell, splat_sum, splat_count}))
          report_error("flush with unknown bits");
        else
          check_flush(splat_cell, splat_sum, splat_count);
        splat_queue++;
        if (splat_queue > CREDITS)
          report_error($sformatf("%0d flushes held without credit", splat_queue));
      end
      if (slice_valid) begin
        if ($isunknown(slice_cell))
          report_error("slice fetch with unknown bits");
        fetch_queue.push_back(slice_cell);
        fetch_count++;
        if (fetch_queue.size() > CREDITS)
          report_error($sformatf("%0d slice fetches held without credit", fetch_queue.size()));
      end

      // Update queue
      splat_credit <= 1'b0;
      if (splat_queue > 0 && served()) begin
        splat_queue--;
        splat_credit <= 1'b1;
      end

      // Fetch queue
      slice_credit <= 1'b0;
      if (fetch_queue.size() > 0 && served()) begin
        answer_cell.push_back(fetch_queue.pop_front());
        answer_due.push_back(cycle + RESPONSE_DELAY +
                             ((grid_percent > 0) ? next_random(grid_state) % 7 : 0));
        slice_credit <= 1'b1;
      end

      // One answer a cycle, the earliest due
      answer = -1;
      foreach (answer_due[index])
        if (answer_due[index] <= cycle && (answer < 0 || answer_due[index] < answer_due[answer]))
          answer = index;
      if (answer >= 0) begin
        last_progress = cycle;
        slice_resp_valid <= 1'b1;
        slice_resp_cell  <= answer_cell[answer];
        slice_resp_value <= (fill_value >= 0) ? CODE_WIDTH'(fill_value) : grid_value(answer_cell[answer]);
        answer_cell.delete(answer);
        answer_due.delete(answer);
      end else begin
        slice_resp_valid <= 1'b0;
        slice_resp_cell  <= (grid_percent > 0) ? CELL_WIDTH'(next_random(grid_state)) : '0;
        slice_resp_value <= (fill_value >= 0) ? CODE_WIDTH'(fill_value) :
                            (grid_percent > 0) ? CODE_WIDTH'(next_random(grid_state)) : '0;
      end
    end
  end

  // ==========================================================================
  // Handshake and reset checks
  // ==========================================================================

  // A done level of the running frame may rise only once its work is out
  always @(posedge core_clk) begin
    if (loaded && core_rst_n && running >= 0 && frames[running].cut_pixels < 0 &&
        cycle > release_cycle + 2) begin
      if (frame_out_done === 1'b1 && out_frame <= running)
        report_error($sformatf("frame %0d: out done with line %0d of %0d next", running, out_row,
                               frames[running].height));
      if (frame_splat_done === 1'b1 && (open_flushes(running) > 0 || splat_queue > 0 || splat_valid))
        report_error($sformatf("frame %0d: splat done with %0d flushes open and %0d uncommitted",
                               running, open_flushes(running), splat_queue));
    end
    if (in_reset && !core_rst_n && (pix_in_ready !== 1'b0 || pix_out_valid !== 1'b0 ||
                                  splat_valid !== 1'b0 || slice_valid !== 1'b0))
      report_error($sformatf("in reset: ready %b, output valid %b, flush %b, fetch %b", pix_in_ready,
                             pix_out_valid, splat_valid, slice_valid));
  end

  // ==========================================================================
  // Frame steps
  // ==========================================================================

  task automatic write_register(int address, int value);
    cfg_valid  = 1'b1;
    cfg_addr   = 8'(address);
    cfg_data   = CFG_WIDTH'(value);
    @(negedge core_clk);
    cfg_valid  = 1'b0;
    cfg_addr   = (gap_percent > 0) ? 8'(next_random(source_state)) : '0;
    cfg_data   = (gap_percent > 0) ? CFG_WIDTH'(next_random(source_state)) : '0;
  endtask

  // The next step waits for both done levels of the running frame, as at
  // the top's frame boundary
  task automatic finish_frame();
    if (running < 0)
      return;
    while (!(frame_splat_done === 1'b1 && frame_out_done === 1'b1) || cycle <= release_cycle + 2)
      @(negedge core_clk);
    if (out_frame != running + 1)
      report_error($sformatf("frame %0d: done levels high with %0d output frames", running, out_frame));
    if (open_flushes(running) > 0)
      report_error($sformatf("frame %0d: done levels high with %0d flushes missing", running,
                             open_flushes(running)));
    running = -1;
  endtask

  task automatic release_frame(int index);
    current_grid = frames[index].grid;
    frame_release  = 1'b1;
    released      = index + 1;
    running       = index;
    release_cycle = cycle;
    fetch_count   = 0;
    @(negedge core_clk);
    frame_release  = 1'b0;
    @(negedge core_clk);
    if (frame_splat_done !== 1'b0 || frame_out_done !== 1'b0)
      report_error($sformatf("frame %0d: done levels %b %b in the cycle after the release", index,
                             frame_splat_done, frame_out_done));
  endtask

  // The reset falls and rises at falling clock edges. Every request in flight
  // at the grid is lost with it, as at the top.
  task automatic apply_reset(int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    in_reset   = 1'b1;
    running    = -1;
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    in_reset      = 1'b0;
    last_progress = cycle;
  endtask

  // The source stops at the cut. Once the listed lines are out, the reset
  // comes, and both ends move on to the next frame.
  task automatic cut_frame(int index);
    while (!(source_frame > index || source_row * frames[index].in_width + source_column
                                     >= frames[index].cut_pixels))
      @(negedge core_clk);
    while (out_frame == index && out_row < frames[index].listed)
      @(negedge core_clk);
    apply_reset(frames[index].cut_length);
    if (out_frame == index && out_row < frames[index].listed)
      report_error($sformatf("frame %0d: %0d of %0d listed lines out at the reset", index, out_row,
                             frames[index].listed));
    source_frame  = index + 1;
    source_row    = 0;
    source_column = 0;
    out_frame     = index + 1;
    out_row       = 0;
    out_column    = 0;
    out_crc       = 32'hFFFFFFFF;
  endtask

  // ==========================================================================
  // Cache fill in test mode
  // ==========================================================================

  // With functional clocks, test_mode opens every clock gate, so every
  // slice-cache word loads the fetch response register and every register
  // and curve entry the configuration bus. The fill is made after the
  // frame's first line, once the grid side is quiet, so no fetch can then
  // overwrite a word, and the registers are written again before the
  // second line is presented.
  localparam int FILL_QUIET  = 32;
  localparam int FILL_CYCLES = 4;

  task automatic fill_cache(int index);
    int quiet;
    int fetches;

    while (source_frame == index && source_row == 0)
      @(negedge core_clk);
    quiet = 0;
    while (quiet < FILL_QUIET) begin
      @(negedge core_clk);
      quiet = grid_idle() ? quiet + 1 : 0;
    end
    if (fetch_count == 0)
      report_error($sformatf("frame %0d: no slice fetch before the fill", index));

    fetches    = fetch_count;
    fill_value = frames[index].fill;
    repeat (2) @(negedge core_clk);
    test_mode  = 1'b1;
    repeat (FILL_CYCLES) @(negedge core_clk);
    test_mode  = 1'b0;
    repeat (2) @(negedge core_clk);
    fill_value = -1;

    // Registers lost in the fill
    for (int register = 0; register < SNAPSHOT; register++)
      write_register((register < REGISTERS) ? register : CFG_TONE_CURVE + register - REGISTERS,
                     snapshots[index * SNAPSHOT + register]);
    repeat (2) @(negedge core_clk);
    if (fetch_count != fetches || !grid_idle())
      report_error($sformatf("frame %0d: slice fetch during the fill", index));
    filled        = index;
    last_progress = cycle;
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // Output pixels of frame 0 over the cycles between the first output beats
  // of frames 0 and 1, which is also the power window
  task automatic report_figures();
    if (first_output_cycle.size() >= 2 && frames[0].cut_pixels < 0) begin
      $display("FIGURE pixels_per_clock %.3f", real'(out_width(0) * frames[0].height) /
                                               real'(first_output_cycle[1] - first_output_cycle[0]));
      $display("FIGURE window_start_ns %.1f", first_output_time[0]);
      $display("FIGURE window_end_ns %.1f", first_output_time[1]);
    end
    if (stall_percent == 0 && gap_percent == 0 && grid_percent == 0)
      $display("INFO most cycles beyond the width between two input lines: %0d", line_extra_worst);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    string problem;
    int    frame_index;

    cfg_valid        = 1'b0;
    cfg_addr         = '0;
    cfg_data         = '0;
    frame_release    = 1'b0;
    pix_in_data      = '0;
    pix_in_first     = 1'b0;
    pix_in_last      = 1'b0;
    source_frame     = 0;
    source_row       = 0;
    source_column    = 0;
    line_end_cycle   = 0;
    line_extra_worst = 0;
    released         = 0;
    running          = -1;
    release_cycle    = 0;
    current_grid     = 0;
    filled           = -1;
    in_reset         = 1'b0;
    fetch_count      = 0;
    out_frame        = 0;
    out_row          = 0;
    out_column       = 0;
    out_crc          = 32'hFFFFFFFF;

    period_ns     = 8.695;
    seed          = 1;
    stall_percent = 10;
    gap_percent   = 0;
    grid_percent  = 0;
    max_cycles    = 1000000;
    stall_limit   = 5000;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall_pct=%d", stall_percent));
    void'($value$plusargs("gap_pct=%d", gap_percent));
    void'($value$plusargs("grid_pct=%d", grid_percent));
    case_folder   = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));
    if (!$value$plusargs("case=%s", case_name))
      end_run("BENCH FAIL no +case=NAME given");
    problem = load_case({case_folder, "/", case_name, ".case"});
    if (problem != "")
      end_run($sformatf("BENCH FAIL %s", problem));
    source_state = seed_state(seed, 3);
    sink_state   = seed_state(seed, 7);
    grid_state   = seed_state(seed, 11);
    $display("INFO case %s: %0d frames, %0d flushes, period %.3f ns, seed %0d, stalls %0d%%, gaps %0d%%, grid %0d%%",
             case_name, frames.size(), flushes.size(), period_ns, seed, stall_percent, gap_percent,
             grid_percent);

    // The power-on reset falls after time zero, so that a netlist from a
    // random start sees its edge, and rises between clock edges
    loaded = 1'b1;
    #(period_ns * 0.2);
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    frame_index = 0;
    foreach (steps[index]) begin
      finish_frame();
      case (steps[index].kind)
        STEP_WRITE: write_register(steps[index].address, steps[index].value);
        STEP_RESET: apply_reset(steps[index].value);
        STEP_FRAME: begin
          repeat (2) @(negedge core_clk);
          release_frame(frame_index);
          last_progress = cycle;
          if (frames[frame_index].fill >= 0)
            fill_cache(frame_index);
          if (frames[frame_index].cut_pixels >= 0)
            cut_frame(frame_index);
          frame_index++;
        end
        default: ;
      endcase
    end
    finish_frame();

    // Nothing more may be taken or put out
    repeat (256) begin
      @(negedge core_clk);
      last_progress = cycle;
    end
    if (source_frame != frames.size() || out_frame != frames.size())
      report_error($sformatf("%0d frames taken in, %0d put out, of %0d", source_frame, out_frame,
                             frames.size()));
    report_figures();
    if (error_count == 0)
      end_run("BENCH PASS");
    else
      end_run($sformatf("BENCH FAIL %0d errors", error_count));
  end

endmodule
