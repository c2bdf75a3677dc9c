// ============================================================================
// config_decoder.sv  Configuration packets, frame alignment, pixel hand-off
// ============================================================================

module config_decoder
  import portolan_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Ingress FIFOs, {tlast, tuser[3:0], tdata[19:0]}
  input  logic [3:0]                       stream_valid,
  output logic [3:0]                       stream_ready,
  input  logic [3:0][24:0]                 stream_data,

  // Engine pixel inputs
  output logic [3:0]                       pix_valid,
  input  logic [3:0]                       pix_ready,
  output logic [3:0][PIXEL_WIDTH-1:0]      pix_data,
  output logic [3:0]                       pix_first,
  output logic [3:0]                       pix_last,

  // Configuration bus
  output logic [3:0]                       cfg_valid,
  output logic [7:0]                       cfg_addr,
  output logic [CFG_WIDTH-1:0]             cfg_data,

  // Frame boundary
  input  logic                             config_enable,
  input  logic                             frame_release,
  output logic                             config_done,
  output logic                             centres_needed,
  output logic [19:0]                      grid_z_step,

  output logic [7:0]                       status_cfg_errors
);

  // ==========================================================================
  // Beat fields
  // ==========================================================================

  logic [3:0][19:0] beat_data;
  logic [3:0][1:0]  beat_kind;
  logic [3:0][1:0]  beat_number;
  logic [3:0]       beat_last;
  logic [3:0]       beat_first_pixel;
  logic [3:0]       beat_packet;

  localparam logic [1:0] KIND_FIRST_PIXEL  = 2'b01;
  localparam logic [1:0] KIND_PACKET_WORD  = 2'b10;
  localparam logic [1:0] KIND_PACKET_START = 2'b11;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      beat_data[k]        = stream_data[k][19:0];
      beat_kind[k]        = stream_data[k][21:20];
      beat_number[k]      = stream_data[k][23:22];
      beat_last[k]        = stream_data[k][24];
      beat_first_pixel[k] = stream_valid[k] & (beat_kind[k] == KIND_FIRST_PIXEL);
      beat_packet[k]      = beat_kind[k][1];
    end
  end

  // ==========================================================================
  // Stream states
  // ==========================================================================

  typedef enum logic [2:0] {
    SEEK_PACKET,
    READ_PACKET,
    SEEK_FIRST,
    WAIT_RELEASE,
    PASS
  } stream0_state_t;

  stream0_state_t stream0_state;
  logic [3:1]     stream_passing;

  // ==========================================================================
  // Configuration copies
  // ==========================================================================

  // Pending holds the packet being read, committed the last released frame's
  typedef struct packed {
    logic [11:0]      height;
    logic [3:0][10:0] in_width;
    logic [3:0][5:0]  apron_left;
    logic [3:0][5:0]  apron_right;
    logic [3:0][11:0] first_column;
    logic [19:0]      grid_x_step;
    logic [19:0]      grid_y_step;
    logic [19:0]      grid_z_step;
  } geometry_t;

  geometry_t pending;
  geometry_t committed;
  logic      centres_owed;

  localparam geometry_t GEOMETRY_RESET = '{
    height       : RESET_HEIGHT,
    in_width     : {4{RESET_IN_WIDTH}},
    apron_left   : '0,
    apron_right  : '0,
    first_column : '0,
    grid_x_step  : RESET_GRID_STEP,
    grid_y_step  : RESET_GRID_STEP,
    grid_z_step  : RESET_GRID_Z_STEP
  };

  assign grid_z_step = committed.grid_z_step;

  // ==========================================================================
  // Packet word checks
  // ==========================================================================

  localparam int LAST_INDEX = PACKET_PAYLOAD;

  logic [7:0]  word_index;
  logic [1:0]  packet_number;
  logic        packet_error;

  logic [19:0] word;
  logic        word_bad;
  logic [3:0]  stripe_offset;
  logic [1:0]  stripe;
  logic [1:0]  stripe_field;
  logic [11:0] output_width;
  logic        word_is_last;

  assign word          = beat_data[0];
  assign stripe_offset = word_index[3:0] - 4'd2;
  assign stripe        = stripe_offset[3:2];
  assign stripe_field  = stripe_offset[1:0];
  assign output_width  = {1'b0, pending.in_width[stripe]}
                       - {6'b0, pending.apron_left[stripe]}
                       - {6'b0, word[5:0]};
  assign word_is_last  = word_index == LAST_INDEX[7:0];

  always_comb begin
    word_bad = 1'b0;
    if (word_index == 8'd0) begin
      word_bad = word[19:12] != PACKET_SYNC || word[11:0] != 12'(PACKET_PAYLOAD);
    end else if (word_index == 8'd1) begin
      word_bad = word[19:12] != '0 || word[11:0] < 12'd16 || word[11:0] > 12'd2160;
    end else if (word_index <= 8'd17) begin
      case (stripe_field)
        2'd0:    word_bad = word[19:11] != '0 || word[10:0] < 11'd64 || word[10:0] > 11'd1024;
        2'd1:    word_bad = word[19:6] != '0 || word[0] || word[5:0] > 6'd32;
        2'd2:    word_bad = word[19:6] != '0 || word[0] || word[5:0] > 6'd32
                            || output_width[11] || output_width < 12'd16;
        default: word_bad = word[19:12] != '0 || word[0];
      endcase
    end else if (word_index == 8'd18) begin
      word_bad = word < 20'd4369 || word > 20'd32768;
    end else if (word_index == 8'd19) begin
      word_bad = word < 20'd3884 || word > 20'd32768;
    end else if (word_index == 8'd20) begin
      word_bad = word == '0;
    end else if (word_index == 8'd21) begin
      word_bad = word[19:12] != '0;
    end else begin
      word_bad = word[19:16] != '0;
    end
  end

  // ==========================================================================
  // Frame-number alignment
  // ==========================================================================

  // A stream is newer than the packet when its number leads by 1 or 2
  logic [3:1] stream_holding;
  logic [3:1] stream_newer;
  logic [3:1] stream_older;
  logic [3:1] stream_equal;
  logic [3:1][1:0] number_lead;
  logic       aligning;
  logic       abandon_frame;
  logic       aligned;

  assign aligning = stream0_state == SEEK_FIRST;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      number_lead[k]    = beat_number[k] - packet_number;
      stream_holding[k] = !stream_passing[k] & beat_first_pixel[k];
      stream_newer[k]   = stream_holding[k] & (number_lead[k] == 2'd1 || number_lead[k] == 2'd2);
      stream_older[k]   = stream_holding[k] & number_lead[k] == 2'd3;
      stream_equal[k]   = stream_holding[k] & number_lead[k] == 2'd0;
    end
  end

  assign abandon_frame = aligning & (|stream_newer);
  assign aligned       = aligning & !abandon_frame & beat_first_pixel[0] & (&stream_equal);

  // ==========================================================================
  // Dropped frames
  // ==========================================================================

  logic frame_drop;

  assign frame_drop = stream0_state == SEEK_PACKET & beat_first_pixel[0];

  // A first pixel that stream 0 drops while it seeks a packet belongs to a
  // frame that can no longer be released, after a rejected packet or a
  // dropped frame. Streams 1 to 3 drop a held first pixel of that frame or
  // of the one before, until they hold a newer one or a packet is accepted.
  logic [1:0]      drop_number;
  logic [3:1]      drop_pending;
  logic [3:1][1:0] drop_lead;
  logic [3:1]      stream_stale;
  logic [3:1]      stream_past_drop;

  always_comb begin
    for (int k = 1; k < 4; k++) begin
      drop_lead[k]        = beat_number[k] - drop_number;
      stream_stale[k]     = stream_holding[k] & drop_pending[k]
                          & (drop_lead[k] == 2'd0 || drop_lead[k] == 2'd3);
      stream_past_drop[k] = stream_holding[k] & drop_pending[k]
                          & (drop_lead[k] == 2'd0 || drop_lead[k] == 2'd1 || drop_lead[k] == 2'd2);
    end
  end

  // ==========================================================================
  // Beat acceptance
  // ==========================================================================

  logic [3:0] output_free;
  logic [3:0] pass_beat;
  logic       stream0_ready;
  logic       stream0_pass;
  logic [3:1] other_ready;
  logic [3:1] other_pass;
  logic       read_word;
  logic       packet_cut;
  logic       stray_beat;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      output_free[k] = !pix_valid[k] | pix_ready[k];
    end
  end

  // Stream 0
  always_comb begin
    stream0_ready = 1'b0;
    stream0_pass  = 1'b0;
    read_word     = 1'b0;
    packet_cut    = 1'b0;
    stray_beat    = 1'b0;
    case (stream0_state)
      SEEK_PACKET: begin
        stream0_ready = beat_kind[0] != KIND_PACKET_START;
      end
      READ_PACKET: begin
        if (stream_valid[0]) begin
          if (word_index == 8'd0 || beat_kind[0] == KIND_PACKET_WORD) begin
            stream0_ready = 1'b1;
            read_word     = 1'b1;
          end else begin
            packet_cut    = 1'b1;
          end
        end
      end
      SEEK_FIRST: begin
        stream0_ready = beat_kind[0] != KIND_FIRST_PIXEL;
      end
      WAIT_RELEASE: begin
        stream0_ready = 1'b0;
      end
      PASS: begin
        if (beat_packet[0]) begin
          stream0_ready = 1'b1;
          stray_beat    = stream_valid[0];
        end else begin
          stream0_ready = output_free[0];
          stream0_pass  = stream_valid[0] & output_free[0];
        end
      end
      default: begin
        stream0_ready = 1'b0;
      end
    endcase
  end

  // Streams 1 to 3
  always_comb begin
    for (int k = 1; k < 4; k++) begin
      if (stream_passing[k]) begin
        other_ready[k] = beat_packet[k] | output_free[k];
        other_pass[k]  = stream_valid[k] & !beat_packet[k] & output_free[k];
      end else begin
        other_ready[k] = beat_kind[k] != KIND_FIRST_PIXEL || (aligning & stream_older[k])
                       || stream_stale[k];
        other_pass[k]  = 1'b0;
      end
    end
  end

  assign stream_ready = {other_ready, stream0_ready};
  assign pass_beat    = {other_pass, stream0_pass};

  // ==========================================================================
  // Frame counters
  // ==========================================================================

  logic [3:0][10:0] column;
  logic [3:0][11:0] row;
  logic [3:0]       frame_end;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      frame_end[k] = pass_beat[k]
                   & column[k] == committed.in_width[k] - 11'd1
                   & row[k] == committed.height - 12'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      row    <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (frame_release) begin
          column[k] <= '0;
          row[k]    <= '0;
        end else if (pass_beat[k]) begin
          if (column[k] == committed.in_width[k] - 11'd1) begin
            column[k] <= '0;
            row[k]    <= row[k] + 12'd1;
          end else begin
            column[k] <= column[k] + 11'd1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Grid extent
  // ==========================================================================

  // Every splatted sample must fall inside the grid, so that no cell takes
  // more samples than the step bounds allow. Once both steps are read, one
  // product a cycle checks the last splatted column of each stripe and the
  // last level-1 row, long before the packet's last word.
  logic [2:0]  extent_index;
  logic        extent_busy;
  logic        extent_error;
  logic [10:0] last_column;
  logic [12:0] extent_coordinate;
  logic [15:0] extent_step;
  logic [28:0] extent_product;
  logic        extent_bad;

  assign last_column = (pending.in_width[extent_index[1:0]] - {5'b0, pending.apron_right[extent_index[1:0]]}
                        - 11'd1) & ~11'd1;

  always_comb begin
    if (extent_index[2]) begin
      extent_coordinate = {1'b0, (pending.height - 12'd1) & ~12'd1};
      extent_step       = pending.grid_y_step[15:0];
    end else begin
      extent_coordinate = {1'b0, pending.first_column[extent_index[1:0]]} + {2'b0, last_column};
      extent_step       = pending.grid_x_step[15:0];
    end
    extent_product = extent_coordinate * extent_step;
    extent_bad     = extent_index[2] ? (extent_product[28:23] != '0) : (extent_product[28:24] != '0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      extent_index <= '0;
      extent_busy  <= 1'b0;
      extent_error <= 1'b0;
    end else if (stream0_state != READ_PACKET) begin
      extent_index <= '0;
      extent_busy  <= 1'b0;
      extent_error <= 1'b0;
    end else if (read_word & word_index == 8'd19) begin
      extent_index <= '0;
      extent_busy  <= 1'b1;
    end else if (extent_busy) begin
      extent_error <= extent_error | extent_bad;
      extent_index <= extent_index + 3'd1;
      if (extent_index == 3'd4) begin
        extent_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Stream 0 sequence
  // ==========================================================================

  logic packet_end;
  logic packet_accept;
  logic packet_reject;

  assign packet_end    = read_word & (word_is_last | beat_last[0]);
  assign packet_accept = packet_end & word_is_last & beat_last[0] & !packet_error & !word_bad
                       & !extent_busy & !extent_error;
  assign packet_reject = packet_cut | (packet_end & !packet_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream0_state <= SEEK_PACKET;
      word_index    <= '0;
      packet_error  <= 1'b0;
      packet_number <= '0;
    end else begin
      case (stream0_state)
        SEEK_PACKET: begin
          if (config_enable & stream_valid[0] & beat_kind[0] == KIND_PACKET_START) begin
            stream0_state <= READ_PACKET;
          end
          word_index   <= '0;
          packet_error <= 1'b0;
        end
        READ_PACKET: begin
          if (packet_accept) begin
            stream0_state <= SEEK_FIRST;
          end else if (packet_reject) begin
            stream0_state <= SEEK_PACKET;
          end
          if (read_word) begin
            word_index   <= word_index + 8'd1;
            packet_error <= packet_error | word_bad;
          end
          if (read_word & word_index == 8'd0) begin
            packet_number <= beat_number[0];
          end
        end
        SEEK_FIRST: begin
          if (abandon_frame) begin
            stream0_state <= SEEK_PACKET;
          end else if (aligned) begin
            stream0_state <= WAIT_RELEASE;
          end
        end
        WAIT_RELEASE: begin
          if (frame_release) begin
            stream0_state <= PASS;
          end
        end
        PASS: begin
          if (frame_end[0]) begin
            stream0_state <= SEEK_PACKET;
          end
        end
        default: begin
          stream0_state <= SEEK_PACKET;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_passing <= '0;
    end else begin
      for (int k = 1; k < 4; k++) begin
        if (frame_release) begin
          stream_passing[k] <= 1'b1;
        end else if (frame_end[k]) begin
          stream_passing[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_number  <= '0;
      drop_pending <= '0;
    end else if (frame_drop) begin
      drop_number  <= beat_number[0];
      drop_pending <= '1;
    end else if (packet_accept) begin
      drop_pending <= '0;
    end else begin
      for (int k = 1; k < 4; k++) begin
        if (stream_past_drop[k]) begin
          drop_pending[k] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Release request
  // ==========================================================================

  // The geometry is compared with the last released frame's, so a packet
  // whose frame is dropped changes nothing. Pending holds until alignment.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_done    <= 1'b0;
      centres_needed <= 1'b0;
      committed      <= GEOMETRY_RESET;
      centres_owed   <= 1'b1;
    end else begin
      config_done <= aligned;
      if (aligned) begin
        committed      <= pending;
        centres_needed <= centres_owed | (pending != committed);
        centres_owed   <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Pending geometry
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (read_word) begin
      if (word_index == 8'd1) begin
        pending.height <= word[11:0];
      end
      if (word_index >= 8'd2 && word_index <= 8'd17) begin
        case (stripe_field)
          2'd0:    pending.in_width[stripe]     <= word[10:0];
          2'd1:    pending.apron_left[stripe]   <= word[5:0];
          2'd2:    pending.apron_right[stripe]  <= word[5:0];
          default: pending.first_column[stripe] <= word[11:0];
        endcase
      end
      if (word_index == 8'd18) begin
        pending.grid_x_step <= word;
      end
      if (word_index == 8'd19) begin
        pending.grid_y_step <= word;
      end
      if (word_index == 8'd20) begin
        pending.grid_z_step <= word;
      end
    end
  end

  // ==========================================================================
  // Configuration bus
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= '0;
      if (read_word & word_index != 8'd0) begin
        if (word_index >= 8'd2 && word_index <= 8'd17) begin
          cfg_valid[stripe] <= 1'b1;
        end else begin
          cfg_valid <= 4'b1111;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_word) begin
      cfg_data <= word;
      if (word_index == 8'd1) begin
        cfg_addr <= CFG_HEIGHT;
      end else if (word_index <= 8'd17) begin
        cfg_addr <= CFG_IN_WIDTH + {6'b0, stripe_field};
      end else if (word_index <= 8'd21) begin
        cfg_addr <= CFG_GRID_X_STEP + (word_index - 8'd18);
      end else begin
        cfg_addr <= CFG_TONE_CURVE + (word_index - 8'd22);
      end
    end
  end

  // ==========================================================================
  // Pixel output registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (output_free[k]) begin
          pix_valid[k] <= pass_beat[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (pass_beat[k]) begin
        pix_data[k]  <= beat_data[k];
        pix_first[k] <= beat_kind[k][0];
        pix_last[k]  <= beat_last[k];
      end
    end
  end

  // ==========================================================================
  // Error count
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_cfg_errors <= '0;
    end else if ((packet_reject | stray_beat) & status_cfg_errors != 8'hFF) begin
      status_cfg_errors <= status_cfg_errors + 8'd1;
    end
  end

endmodule
