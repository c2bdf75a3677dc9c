// ============================================================================
// portolan_tb_pkg.sv  Case reader, patterns and checks for the testbench
// ============================================================================

`timescale 1ns / 1ps

package portolan_tb_pkg;

  // ==========================================================================
  // Case items
  // ==========================================================================

  typedef enum int {
    ITEM_PACKET,
    ITEM_FRAME,
    ITEM_BEAT
  } item_kind_t;

  typedef struct {
    item_kind_t  kind;
    int          segment;
    int          frame_number;
    int          in_width;
    int          height;
    int          first_column;
    int          pattern;
    int unsigned param;
    int unsigned seed;
    int          word_first;
    int          word_count;
    logic [19:0] tdata;
    logic [3:0]  tuser;
    logic        tlast;
  } item_t;

  typedef struct {
    bit core;
    int delay;
    int length;
  } reset_item_t;

  typedef struct {
    int          beats;
    logic [31:0] crc;
  } line_t;

  // Loaded case
  int          case_entries       = 0;
  item_t       stream_items[4][$];
  logic [19:0] packet_words[$];
  reset_item_t resets[$];
  line_t       expected_lines[longint];
  int          expected_line_count[longint];
  int          expected_frames[longint];
  int          expected_errors[int];
  int          segment_count      = 1;

  // Shared run state
  longint      core_cycle         = 0;
  longint      last_progress      = 0;
  int          error_count        = 0;
  int          error_kinds[string];
  longint      first_output_cycle[4][$];
  realtime     first_output_time[4][$];
  longint      frame_output_beats[int];
  longint      beats_taken[4]     = '{0, 0, 0, 0};
  longint      frame_end_taken[4][longint];
  int          held_frame[4]      = '{-1, -1, -1, -1};
  longint      beats_out[4]       = '{0, 0, 0, 0};

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // A kind is the text before the first colon without its numbers, and the
  // first four errors of each kind are printed
  function automatic void report_error(string message);
    string kind;
    byte   character;

    kind = "";
    for (int index = 0; index < message.len(); index++) begin
      character = message.getc(index);
      if (character == ":")
        break;
      if (character < "0" || character > "9")
        kind = {kind, string'(character)};
    end
    if (!error_kinds.exists(kind))
      error_kinds[kind] = 0;
    error_kinds[kind]++;

    error_count++;
    if (error_kinds[kind] <= 4)
      $display("ERROR %.1f ns %s", $realtime, message);
  endfunction

  function automatic void report_error_summary();
    foreach (error_kinds[kind])
      $display("INFO %0d errors of kind '%s'", error_kinds[kind], kind);
  endfunction

  // ==========================================================================
  // Keys
  // ==========================================================================

  function automatic longint line_key(int stream, int segment, int frame, int line);
    return (longint'(stream) << 56) | (longint'(segment) << 40) |
           (longint'(frame) << 24) | longint'(line);
  endfunction

  function automatic longint stream_key(int stream, int segment);
    return (longint'(stream) << 32) | longint'(segment);
  endfunction

  // ==========================================================================
  // CRC-32 (IEEE, reflected)
  // ==========================================================================

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] value);
    crc = crc ^ {24'h000000, value};
    for (int bit_index = 0; bit_index < 8; bit_index++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  // Three bytes of {tuser, tlast, tdata}, least significant first
  function automatic logic [31:0] crc32_beat(logic [31:0] crc, logic [23:0] value);
    crc = crc32_byte(crc, value[7:0]);
    crc = crc32_byte(crc, value[15:8]);
    crc = crc32_byte(crc, value[23:16]);
    return crc;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // A private generator keeps the stimulus the same in every simulator
  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int unsigned seed_state(int unsigned seed, int unsigned salt);
    int unsigned state;
    state = hash32(seed * 32'h9E3779B9 + salt * 32'h85EBCA6B + 32'h1234567);
    if (state == 0)
      state = 32'h6B43A9B5;
    return state;
  endfunction

  // ==========================================================================
  // Pixel patterns
  // ==========================================================================

  function automatic int unsigned hash32(int unsigned value);
    value = (value ^ (value >> 16)) * 32'h7FEB352D;
    value = (value ^ (value >> 15)) * 32'h846CA68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [19:0] pattern_pixel(int pattern, int unsigned param,
                                                int unsigned seed, int unsigned column,
                                                int unsigned row);
    int unsigned key;
    int unsigned hashed;
    int unsigned pixel;

    key    = column | (row << 12) | ((seed & 32'hFF) << 24);
    hashed = hash32(key);
    case (pattern)
      0: pixel = param & 32'hFFFFF;
      1: pixel = (column * param + row * 64) & 32'hFFFFF;
      2: pixel = hashed >> 12;
      3: pixel = (hashed >> 12) >> ((hashed >> 8) & 15);
      4: begin
        pixel = ((column * row * param) >> 8) + (hashed >> 22);
        if (pixel > 32'hFFFFF)
          pixel = 32'hFFFFF;
      end
      5: pixel = ((hashed >> 28) >= 12) ? 32'hFFFFF : (hashed >> 22);
      default: pixel = 0;
    endcase
    return pixel[19:0];
  endfunction

  // ==========================================================================
  // Case file reader
  // ==========================================================================

  function automatic void split_words(string line, ref string words[$]);
    string word;
    byte   character;

    words.delete();
    word = "";
    for (int index = 0; index < line.len(); index++) begin
      character = line.getc(index);
      if (character == "#")
        break;
      if (character == 8'h20 || character == 8'h09 || character == 8'h0A || character == 8'h0D) begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
  endfunction

  // Strict number parser: a stray character makes the line unreadable
  function automatic bit parse_number(string word, bit hexadecimal, output longint value);
    byte    character;
    longint digit;

    value = 0;
    if (word.len() == 0 || word.len() > 15)
      return 0;
    for (int index = 0; index < word.len(); index++) begin
      character = word.getc(index);
      if (character >= "0" && character <= "9")
        digit = character - "0";
      else if (hexadecimal && character >= "a" && character <= "f")
        digit = character - "a" + 10;
      else if (hexadecimal && character >= "A" && character <= "F")
        digit = character - "A" + 10;
      else
        return 0;
      value = value * (hexadecimal ? 16 : 10) + digit;
    end
    return 1;
  endfunction

  // Reads tests/cases/NAME.case; returns an empty string or the reason it failed
  function automatic string load_case(string path, int tone_curve_entries);
    int          file;
    int          line_number;
    int          segment;
    string       line;
    string       words[$];
    longint      numbers[$];
    longint      value;
    item_t       item;
    reset_item_t reset_item;
    line_t       expected;
    longint      key;
    bit          readable;

    file = $fopen(path, "r");
    if (file == 0)
      return $sformatf("cannot open %s", path);

    line_number = 0;
    segment     = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      line_number++;
      split_words(line, words);
      if (words.size() == 0)
        continue;

      // Numeric fields: hexadecimal where the format says so
      numbers.delete();
      for (int index = 1; index < words.size(); index++) begin
        bit hexadecimal;
        hexadecimal = (words[0] == "packet" && index >= 2) ||
                      (words[0] == "beat" && index >= 2 && index <= 3) ||
                      (words[0] == "expect" && index == 6);
        if (words[0] == "reset" && index == 1)
          continue;
        if (!parse_number(words[index], hexadecimal, value)) begin
          $fclose(file);
          return $sformatf("%s line %0d: cannot read '%s'", path, line_number, words[index]);
        end
        numbers.push_back(value);
      end

      if (case_entries == 0 && words[0] != "entries") begin
        $fclose(file);
        return $sformatf("%s line %0d: the first item must be 'entries'", path, line_number);
      end

      item     = '{kind: ITEM_BEAT, segment: segment, default: 0};
      readable = 0;
      case (words[0])
        "entries": begin
          if (numbers.size() == 1 && case_entries == 0) begin
            case_entries = int'(numbers[0]);
            readable     = 1;
          end
        end

        "packet": begin
          if (numbers.size() >= 2) begin
            item.kind         = ITEM_PACKET;
            item.frame_number = int'(numbers[0] & 3);
            item.word_first   = packet_words.size();
            item.word_count   = numbers.size() - 1;
            for (int index = 1; index < numbers.size(); index++)
              packet_words.push_back(numbers[index][19:0]);
            stream_items[0].push_back(item);
            readable = 1;
          end
        end

        "frame": begin
          if (numbers.size() == 8 && numbers[0] <= 3 && numbers[5] <= 5 &&
              numbers[2] > 0 && numbers[3] > 0) begin
            item.kind         = ITEM_FRAME;
            item.frame_number = int'(numbers[1] & 3);
            item.in_width     = int'(numbers[2]);
            item.height       = int'(numbers[3]);
            item.first_column = int'(numbers[4]);
            item.pattern      = int'(numbers[5]);
            item.param        = numbers[6][31:0];
            item.seed         = numbers[7][31:0];
            stream_items[numbers[0]].push_back(item);
            readable = 1;
          end
        end

        "beat": begin
          if (numbers.size() == 4 && numbers[0] <= 3 && numbers[3] <= 1) begin
            item.kind  = ITEM_BEAT;
            item.tdata = numbers[1][19:0];
            item.tuser = numbers[2][3:0];
            item.tlast = numbers[3][0];
            stream_items[numbers[0]].push_back(item);
            readable = 1;
          end
        end

        "reset": begin
          if (numbers.size() == 2 && words.size() == 4 && numbers[1] >= 1 &&
              (words[1] == "core" || words[1] == "fabric")) begin
            reset_item.core   = (words[1] == "core");
            reset_item.delay  = int'(numbers[0]);
            reset_item.length = int'(numbers[1]);
            resets.push_back(reset_item);
            segment++;
            readable = 1;
          end
        end

        "expect": begin
          key = (numbers.size() == 6) ?
                line_key(int'(numbers[0]), int'(numbers[1]), int'(numbers[2]), int'(numbers[3])) : 0;
          if (numbers.size() == 6 && numbers[0] <= 3 && !expected_lines.exists(key)) begin
            expected.beats      = int'(numbers[4]);
            expected.crc        = numbers[5][31:0];
            expected_lines[key] = expected;
            key = stream_key(int'(numbers[0]), int'(numbers[1]));
            if (!expected_line_count.exists(key))
              expected_line_count[key] = 0;
            expected_line_count[key]++;
            readable = 1;
          end
        end

        "expect_errors": begin
          if (numbers.size() == 2) begin
            expected_errors[int'(numbers[0])] = int'(numbers[1]);
            readable = 1;
          end
        end

        "expect_frames": begin
          if (numbers.size() == 3 && numbers[0] <= 3) begin
            expected_frames[stream_key(int'(numbers[0]), int'(numbers[1]))] = int'(numbers[2]);
            readable = 1;
          end
        end

        default: ;
      endcase

      if (!readable) begin
        $fclose(file);
        return $sformatf("%s line %0d: cannot read item '%s'", path, line_number, words[0]);
      end
      if (case_entries != tone_curve_entries) begin
        $fclose(file);
        return $sformatf("case made for %0d tone-curve entries, the design has %0d",
                         case_entries, tone_curve_entries);
      end
    end
    $fclose(file);

    if (case_entries == 0)
      return $sformatf("%s holds no items", path);
    segment_count = segment + 1;
    return "";
  endfunction

  // Items of one stream in one segment
  function automatic int segment_item_count(int stream, int segment);
    int count;
    count = 0;
    for (int index = 0; index < stream_items[stream].size(); index++)
      if (stream_items[stream][index].segment == segment)
        count++;
    return count;
  endfunction

  function automatic int segment_line_count(int stream, int segment);
    longint key;
    key = stream_key(stream, segment);
    return expected_line_count.exists(key) ? expected_line_count[key] : 0;
  endfunction

endpackage
