// ============================================================================
// output_stage.sv  Luma, chroma gain and output buffer
// ============================================================================

module output_stage (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        advance,
  input  logic        frame_start,

  // Blended record
  input  logic        blend_valid,
  input  logic        blend_first,
  input  logic        blend_last,
  input  logic        blend_frame_end,
  input  logic [14:0] blend_value,
  input  logic [15:0] blend_code,

  output logic        hold_request,
  output logic        frame_done,

  // Output pixels
  output logic        pix_out_valid,
  input  logic        pix_out_ready,
  output logic [11:0] pix_out_luma,
  output logic [9:0]  pix_out_gain,
  output logic        pix_out_first,
  output logic        pix_out_last
);

  localparam int BUFFER_DEPTH = 3;
  localparam int RECORD_WIDTH = 25;

  // ==========================================================================
  // Exponent table
  // ==========================================================================
  // EXP[i] = round(4096 * 2^(i / 64)) and EXP[i + 1] - EXP[i]
  function automatic logic [20:0] exp_entry(input logic [5:0] index);
    logic [20:0] entry;
    case (index)
      6'd0 : entry = {14'd4096, 7'd45};
      6'd1 : entry = {14'd4141, 7'd45};
      6'd2 : entry = {14'd4186, 7'd45};
      6'd3 : entry = {14'd4231, 7'd46};
      6'd4 : entry = {14'd4277, 7'd47};
      6'd5 : entry = {14'd4324, 7'd47};
      6'd6 : entry = {14'd4371, 7'd48};
      6'd7 : entry = {14'd4419, 7'd48};
      6'd8 : entry = {14'd4467, 7'd48};
      6'd9 : entry = {14'd4515, 7'd50};
      6'd10: entry = {14'd4565, 7'd49};
      6'd11: entry = {14'd4614, 7'd50};
      6'd12: entry = {14'd4664, 7'd51};
      6'd13: entry = {14'd4715, 7'd52};
      6'd14: entry = {14'd4767, 7'd52};
      6'd15: entry = {14'd4819, 7'd52};
      6'd16: entry = {14'd4871, 7'd53};
      6'd17: entry = {14'd4924, 7'd54};
      6'd18: entry = {14'd4978, 7'd54};
      6'd19: entry = {14'd5032, 7'd55};
      6'd20: entry = {14'd5087, 7'd55};
      6'd21: entry = {14'd5142, 7'd56};
      6'd22: entry = {14'd5198, 7'd57};
      6'd23: entry = {14'd5255, 7'd57};
      6'd24: entry = {14'd5312, 7'd58};
      6'd25: entry = {14'd5370, 7'd58};
      6'd26: entry = {14'd5428, 7'd59};
      6'd27: entry = {14'd5487, 7'd60};
      6'd28: entry = {14'd5547, 7'd60};
      6'd29: entry = {14'd5607, 7'd61};
      6'd30: entry = {14'd5668, 7'd62};
      6'd31: entry = {14'd5730, 7'd63};
      6'd32: entry = {14'd5793, 7'd63};
      6'd33: entry = {14'd5856, 7'd63};
      6'd34: entry = {14'd5919, 7'd65};
      6'd35: entry = {14'd5984, 7'd65};
      6'd36: entry = {14'd6049, 7'd66};
      6'd37: entry = {14'd6115, 7'd67};
      6'd38: entry = {14'd6182, 7'd67};
      6'd39: entry = {14'd6249, 7'd68};
      6'd40: entry = {14'd6317, 7'd69};
      6'd41: entry = {14'd6386, 7'd69};
      6'd42: entry = {14'd6455, 7'd71};
      6'd43: entry = {14'd6526, 7'd71};
      6'd44: entry = {14'd6597, 7'd71};
      6'd45: entry = {14'd6668, 7'd73};
      6'd46: entry = {14'd6741, 7'd73};
      6'd47: entry = {14'd6814, 7'd75};
      6'd48: entry = {14'd6889, 7'd75};
      6'd49: entry = {14'd6964, 7'd75};
      6'd50: entry = {14'd7039, 7'd77};
      6'd51: entry = {14'd7116, 7'd78};
      6'd52: entry = {14'd7194, 7'd78};
      6'd53: entry = {14'd7272, 7'd79};
      6'd54: entry = {14'd7351, 7'd80};
      6'd55: entry = {14'd7431, 7'd81};
      6'd56: entry = {14'd7512, 7'd82};
      6'd57: entry = {14'd7594, 7'd83};
      6'd58: entry = {14'd7677, 7'd83};
      6'd59: entry = {14'd7760, 7'd85};
      6'd60: entry = {14'd7845, 7'd85};
      6'd61: entry = {14'd7930, 7'd86};
      6'd62: entry = {14'd8016, 7'd88};
      6'd63: entry = {14'd8104, 7'd88};
      default: entry = '0;
    endcase
    return entry;
  endfunction

  // ==========================================================================
  // Pipeline clock
  // ==========================================================================
  // Every pipeline register of the unit moves only with advance, so its
  // clock is gated by advance instead of a hold multiplexer on each flop.
  logic pipeline_clk;

  clock_gate u_pipeline_clock_gate (
    .clk       (core_clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (pipeline_clk)
  );

  // ==========================================================================
  // Stage 1: table and gain
  // ==========================================================================
  logic [3:0]         exponent;
  logic signed [17:0] gain_sum;
  logic signed [11:0] gain_shifted;
  logic [9:0]         gain;

  assign exponent     = blend_value[14:11];
  assign gain_sum     = $signed({3'b000, blend_value}) - $signed({2'b00, blend_code}) + 18'sd16416;
  assign gain_shifted = 12'(gain_sum >>> 6);

  always_comb begin
    if (gain_shifted < -12'sd512) begin
      gain = 10'h200;
    end else if (gain_shifted > 12'sd511) begin
      gain = 10'h1FF;
    end else begin
      gain = gain_shifted[9:0];
    end
  end

  logic        o1_valid;
  logic        o1_first;
  logic        o1_last;
  logic        o1_frame_end;
  logic [3:0]  o1_exponent;
  logic [4:0]  o1_step;
  logic [20:0] o1_entry;
  logic [9:0]  o1_gain;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      o1_valid <= 1'b0;
    end else begin
      o1_valid <= blend_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    o1_first     <= blend_first;
    o1_last      <= blend_last;
    o1_frame_end <= blend_frame_end;
    o1_exponent  <= exponent;
    o1_step      <= blend_value[4:0];
    o1_entry     <= exp_entry(blend_value[10:5]);
    o1_gain      <= gain;
  end

  // ==========================================================================
  // Stage 2: mantissa
  // ==========================================================================
  logic [11:0] interpolation;

  assign interpolation = (o1_entry[6:0] * o1_step + 12'd16) >> 5;

  logic        o2_valid;
  logic        o2_first;
  logic        o2_last;
  logic        o2_frame_end;
  logic [3:0]  o2_exponent;
  logic [13:0] o2_mantissa;
  logic [9:0]  o2_gain;

  always_ff @(posedge pipeline_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      o2_valid <= 1'b0;
    end else begin
      o2_valid <= o1_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    o2_first     <= o1_first;
    o2_last      <= o1_last;
    o2_frame_end <= o1_frame_end;
    o2_exponent  <= o1_exponent;
    o2_mantissa  <= o1_entry[20:7] + {2'b00, interpolation};
    o2_gain      <= o1_gain;
  end

  // Luma into the buffer
  // verilator lint_off UNUSEDSIGNAL
  logic [24:0] scaled;
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0] luma;

  assign scaled = {11'd0, o2_mantissa} << o2_exponent;
  assign luma   = scaled[24] ? 12'hFFF : scaled[23:12];

  logic                    push;
  logic [RECORD_WIDTH-1:0] record;

  assign push   = advance && o2_valid;
  assign record = {o2_frame_end, o2_first, o2_last, o2_gain, luma};

  // ==========================================================================
  // Output buffer
  // ==========================================================================
  // The output register is the head of the buffer. pix_out_ready only
  // selects between two next states formed from flops, so it reaches each
  // flop through one multiplexer.
  logic [BUFFER_DEPTH-1:0][RECORD_WIDTH-1:0] buffer;
  logic [1:0]              read_pointer;
  logic [1:0]              write_pointer;
  logic [1:0]              buffer_count;
  logic [RECORD_WIDTH-1:0] head;
  logic                    head_frame_end;

  always_comb begin
    case (read_pointer)
      2'd1:    head = buffer[1];
      2'd2:    head = buffer[2];
      default: head = buffer[0];
    endcase
  end

  function automatic logic [1:0] wrap_increment(input logic [1:0] pointer);
    return (pointer == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < BUFFER_DEPTH; e++) begin
      if (push && (write_pointer == 2'(e))) begin
        buffer[e] <= record;
      end
    end
  end

  // Next state when the output register is loaded, and when it is kept
  logic                    load_valid;
  logic [RECORD_WIDTH-1:0] load_record;
  logic [1:0]              load_read_pointer;
  logic [1:0]              load_write_pointer;
  logic [1:0]              load_count;
  logic                    keep_valid;
  logic [RECORD_WIDTH-1:0] keep_record;
  logic [1:0]              keep_read_pointer;
  logic [1:0]              keep_write_pointer;
  logic [1:0]              keep_count;
  logic [RECORD_WIDTH-1:0] output_record;

  assign output_record = {head_frame_end, pix_out_first, pix_out_last, pix_out_gain, pix_out_luma};

  always_comb begin
    load_read_pointer  = read_pointer;
    load_write_pointer = write_pointer;
    load_count         = buffer_count;
    if (buffer_count != 2'd0) begin
      load_valid        = 1'b1;
      load_record       = head;
      load_read_pointer = wrap_increment(read_pointer);
      if (push) begin
        load_write_pointer = wrap_increment(write_pointer);
      end else begin
        load_count = buffer_count - 2'd1;
      end
    end else begin
      load_valid  = push;
      load_record = record;
    end

    if (pix_out_valid) begin
      keep_valid         = 1'b1;
      keep_record        = output_record;
      keep_read_pointer  = read_pointer;
      keep_write_pointer = push ? wrap_increment(write_pointer) : write_pointer;
      keep_count         = push ? buffer_count + 2'd1 : buffer_count;
    end else begin
      keep_valid         = load_valid;
      keep_record        = load_record;
      keep_read_pointer  = load_read_pointer;
      keep_write_pointer = load_write_pointer;
      keep_count         = load_count;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pix_out_valid <= 1'b0;
      read_pointer  <= '0;
      write_pointer <= '0;
      buffer_count  <= '0;
    end else if (pix_out_ready) begin
      pix_out_valid <= load_valid;
      read_pointer  <= load_read_pointer;
      write_pointer <= load_write_pointer;
      buffer_count  <= load_count;
    end else begin
      pix_out_valid <= keep_valid;
      read_pointer  <= keep_read_pointer;
      write_pointer <= keep_write_pointer;
      buffer_count  <= keep_count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pix_out_ready) begin
      {head_frame_end, pix_out_first, pix_out_last, pix_out_gain, pix_out_luma} <= load_record;
    end else begin
      {head_frame_end, pix_out_first, pix_out_last, pix_out_gain, pix_out_luma} <= keep_record;
    end
  end

  // Stop the engine while a record pushed now could still fill the buffer
  logic [2:0] occupancy;

  assign occupancy    = {2'b00, pix_out_valid} + {1'b0, buffer_count} + {2'b00, push};
  assign hold_request = (occupancy >= 3'(BUFFER_DEPTH));

  // ==========================================================================
  // Frame end
  // ==========================================================================
  logic last_presented;

  assign last_presented = pix_out_valid && head_frame_end;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= !frame_start && (frame_done || (pix_out_ready && last_presented));
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (core_rst_n) begin
      push_into_free_entry : assert (!push || ({1'b0, buffer_count} + {2'b00, pix_out_valid} < 3'(BUFFER_DEPTH + 1)));
    end
  end

endmodule
