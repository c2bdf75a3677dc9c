// ============================================================================
// portolan_tmo_tb.sv  Self-checking top-level testbench of Portolan-TMO
// ============================================================================

`timescale 1ns / 1ps

module portolan_tmo_tb;

  import portolan_tb_pkg::*;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       case_name;
  string       case_path;
  real         core_period_ns;
  real         fabric_period_ns;
  real         fabric_phase_ns;
  int unsigned seed;
  int          gap_percent;
  int          stall_percent;
  int          end_hold;
  longint      max_cycles;
  longint      stall_limit;
  logic        loaded;

  // Reset timing and the read DMA around a reset
  string       reset_edge;
  int          reset_offset_ps;
  int          reset_width_ps;
  int          fabric_lead_min_ps;
  int          fabric_lead_max_ps;
  string       offer;
  string       write_in_reset;
  logic        taking_in_reset;
  logic        take_all;
  realtime     fabric_rise_time;

  // Read DMA around a core reset: the segment that each stream may offer,
  // and the one granted once it has seen tready low after the fall
  int          offer_segment [4];
  int          granted_segment;
  bit          offer_after_stop;
  bit          watching_stop;
  bit          seen_stop [4];
  realtime     core_fall_time;
  int          core_low_edges;
  int          abort_tail_edges;

  // ==========================================================================
  // Clocks, resets and test inputs
  // ==========================================================================

  // Clocks start low and resets high, and the resets fall at time zero, so
  // that every asynchronous reset sees an edge and no clock edge comes
  // first, whatever the random start of the flops
  logic        core_clk     = 1'b0;
  logic        fabric_clk   = 1'b0;
  logic        core_rst_n   = 1'b1;
  logic        fabric_rst_n = 1'b1;
  logic        scan_en      = 1'b0;
  logic        test_mode    = 1'b0;
  logic [11:0] scan_in      = '0;
  logic [11:0] scan_out;
  logic [7:0]  status_cfg_errors;
  logic        powered_on;

  // ==========================================================================
  // Streams
  // ==========================================================================

  logic [19:0] rd_tdata  [4];
  logic [3:0]  rd_tuser  [4];
  logic        rd_tlast  [4];
  logic        rd_tvalid [4];
  logic        rd_tready [4];

  logic [21:0] wr_tdata  [4];
  logic        wr_tuser  [4];
  logic        wr_tlast  [4];
  logic        wr_tvalid [4];
  logic        wr_tready [4];

  // Barrier handshake with the sources and sinks
  int          run_segment;
  int          sent_segments [4];
  int          closed_segments;
  int          released_segments;
  logic        hold_ready;
  logic        hold_cut [4];
  logic        finish;
  logic        sink_complete [4];

  // ==========================================================================
  // Design under test
  // ==========================================================================

  portolan_tmo dut (
    .core_clk          (core_clk),
    .fabric_clk        (fabric_clk),
    .core_rst_n        (core_rst_n),
    .fabric_rst_n      (fabric_rst_n),
    .rd0_axis_tdata    (rd_tdata[0]),
    .rd0_axis_tuser    (rd_tuser[0]),
    .rd0_axis_tlast    (rd_tlast[0]),
    .rd0_axis_tvalid   (rd_tvalid[0]),
    .rd0_axis_tready   (rd_tready[0]),
    .rd1_axis_tdata    (rd_tdata[1]),
    .rd1_axis_tuser    (rd_tuser[1]),
    .rd1_axis_tlast    (rd_tlast[1]),
    .rd1_axis_tvalid   (rd_tvalid[1]),
    .rd1_axis_tready   (rd_tready[1]),
    .rd2_axis_tdata    (rd_tdata[2]),
    .rd2_axis_tuser    (rd_tuser[2]),
    .rd2_axis_tlast    (rd_tlast[2]),
    .rd2_axis_tvalid   (rd_tvalid[2]),
    .rd2_axis_tready   (rd_tready[2]),
    .rd3_axis_tdata    (rd_tdata[3]),
    .rd3_axis_tuser    (rd_tuser[3]),
    .rd3_axis_tlast    (rd_tlast[3]),
    .rd3_axis_tvalid   (rd_tvalid[3]),
    .rd3_axis_tready   (rd_tready[3]),
    .wr0_axis_tdata    (wr_tdata[0]),
    .wr0_axis_tuser    (wr_tuser[0]),
    .wr0_axis_tlast    (wr_tlast[0]),
    .wr0_axis_tvalid   (wr_tvalid[0]),
    .wr0_axis_tready   (wr_tready[0]),
    .wr1_axis_tdata    (wr_tdata[1]),
    .wr1_axis_tuser    (wr_tuser[1]),
    .wr1_axis_tlast    (wr_tlast[1]),
    .wr1_axis_tvalid   (wr_tvalid[1]),
    .wr1_axis_tready   (wr_tready[1]),
    .wr2_axis_tdata    (wr_tdata[2]),
    .wr2_axis_tuser    (wr_tuser[2]),
    .wr2_axis_tlast    (wr_tlast[2]),
    .wr2_axis_tvalid   (wr_tvalid[2]),
    .wr2_axis_tready   (wr_tready[2]),
    .wr3_axis_tdata    (wr_tdata[3]),
    .wr3_axis_tuser    (wr_tuser[3]),
    .wr3_axis_tlast    (wr_tlast[3]),
    .wr3_axis_tvalid   (wr_tvalid[3]),
    .wr3_axis_tready   (wr_tready[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .status_cfg_errors (status_cfg_errors)
  );

  // ==========================================================================
  // Stream agents
  // ==========================================================================

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    axis_source #(
      .STREAM (stream)
    ) u_source (
      .fabric_clk    (fabric_clk),
      .fabric_rst_n  (fabric_rst_n),
      .loaded        (loaded),
      .run_segment   (offer_segment[stream]),
      .seed          (seed),
      .gap_percent   (gap_percent),
      .stall_percent (stall_percent),
      .sent_segments (sent_segments[stream]),
      .tdata         (rd_tdata[stream]),
      .tuser         (rd_tuser[stream]),
      .tlast         (rd_tlast[stream]),
      .tvalid        (rd_tvalid[stream]),
      .tready        (rd_tready[stream])
    );

    axis_sink #(
      .STREAM (stream)
    ) u_sink (
      .fabric_clk        (fabric_clk),
      .fabric_rst_n      (fabric_rst_n),
      .loaded            (loaded),
      .seed              (seed),
      .stall_percent     (stall_percent),
      .end_hold          (end_hold),
      .hold_ready        (hold_ready || hold_cut[stream]),
      .take_all          (take_all),
      .abort_tail_edges  (abort_tail_edges),
      .closed_segments   (closed_segments),
      .released_segments (released_segments),
      .finish            (finish),
      .segment_complete  (sink_complete[stream]),
      .tdata             (wr_tdata[stream]),
      .tuser             (wr_tuser[stream]),
      .tlast             (wr_tlast[stream]),
      .tvalid            (wr_tvalid[stream]),
      .tready            (wr_tready[stream])
    );

    axis_monitor #(
      .NAME       ($sformatf("read stream %0d", stream)),
      .DATA_WIDTH (20),
      .USER_WIDTH (4)
    ) u_read_monitor (
      .fabric_clk   (fabric_clk),
      .fabric_rst_n (fabric_rst_n),
      .tdata        (rd_tdata[stream]),
      .tuser        (rd_tuser[stream]),
      .tlast        (rd_tlast[stream]),
      .tvalid       (rd_tvalid[stream]),
      .tready       (rd_tready[stream])
    );

    axis_monitor #(
      .NAME       ($sformatf("write stream %0d", stream)),
      .DATA_WIDTH (22),
      .USER_WIDTH (1)
    ) u_write_monitor (
      .fabric_clk   (fabric_clk),
      .fabric_rst_n (fabric_rst_n),
      .tdata        (wr_tdata[stream]),
      .tuser        (wr_tuser[stream]),
      .tlast        (wr_tlast[stream]),
      .tvalid       (wr_tvalid[stream]),
      .tready       (wr_tready[stream])
    );

    reset_checker #(
      .STREAM (stream)
    ) u_reset_checker (
      .fabric_clk        (fabric_clk),
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .fabric_rst_n      (fabric_rst_n),
      .test_mode         (test_mode),
      .check_errors      (powered_on && stream == 0),
      .status_cfg_errors (status_cfg_errors),
      .read_tready       (rd_tready[stream]),
      .write_tvalid      (wr_tvalid[stream]),
      .write_tready      (wr_tready[stream]),
      .write_tdata       (wr_tdata[stream]),
      .write_tuser       (wr_tuser[stream]),
      .write_tlast       (wr_tlast[stream])
    );
  end

  // ==========================================================================
  // Write backpressure before a reset
  // ==========================================================================

  // Once a stream has sent its part of a segment that ends in a reset and
  // every listed line is out, whatever else comes out belongs to a frame
  // that the reset cuts. Its write DMA stops taking beats, so that one is
  // still presented when the reset comes. With write_in_reset=take the
  // write DMA takes beats again from the reset's fall.
  always_comb begin
    for (int stream = 0; stream < 4; stream++)
      hold_cut[stream] = run_segment >= 0 && run_segment < segment_count - 1 &&
                         sent_segments[stream] > run_segment && sink_complete[stream] &&
                         !taking_in_reset;
  end

  // ==========================================================================
  // Frame boundary order
  // ==========================================================================

  // The next packet is read and the engines released only once the last
  // output pixel of every engine is in its egress FIFO. While a write stream
  // holds back the end of frame F, a read stream can therefore take no more
  // beats after frame F's last pixel than its ingress FIFO and output
  // register hold.
  localparam int BOUNDARY_BEATS = 17;

  always @(negedge fabric_clk) begin
    longint key;
    for (int held = 0; held < 4; held++) begin
      if (held_frame[held] < 0)
        continue;
      key = stream_key(held_frame[held], run_segment);
      for (int stream = 0; stream < 4; stream++)
        if (frame_end_taken[stream].exists(key) &&
            beats_taken[stream] - frame_end_taken[stream][key] > BOUNDARY_BEATS)
          report_error($sformatf("read stream %0d: %0d beats after frame %0d while write stream %0d holds its end",
                                 stream, beats_taken[stream] - frame_end_taken[stream][key],
                                 held_frame[held], held));
    end
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The periods do not divide, so the fabric phase drifts against the core
  initial begin
    core_clk = 1'b0;
    wait (loaded);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    wait (loaded);
    #(fabric_phase_ns);
    forever #(fabric_period_ns / 2.0) fabric_clk = ~fabric_clk;
  end

  always @(posedge fabric_clk)
    fabric_rise_time = $realtime;

  // ==========================================================================
  // Cycle count and watchdog
  // ==========================================================================

  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle - last_progress > stall_limit)
      abort_run($sformatf("watchdog: no transfer for %0d core cycles", stall_limit));
    if (core_cycle > max_cycles)
      abort_run($sformatf("watchdog: run longer than %0d core cycles", max_cycles));
  end

  // The simulator lets the calling process run on after $finish, so the
  // process stops here and nothing is printed after the verdict
  task automatic end_run(string verdict);
    $display("%s", verdict);
    $finish;
    wait (0);
  endtask

  task automatic abort_run(string reason);
    for (int stream = 0; stream < 4; stream++)
      $display("INFO stream %0d: %0d of %0d segments sent, %0d beats in, %0d beats out, tready %0b, tvalid %0b",
               stream, sent_segments[stream], segment_count, beats_taken[stream], beats_out[stream],
               rd_tready[stream], wr_tvalid[stream]);
    report_error_summary();
    end_run($sformatf("BENCH FAIL %s (%0d errors before)", reason, error_count));
  endtask

  // ==========================================================================
  // Checks at the end of a segment
  // ==========================================================================

  // The count changes at core_clk rising edges, so it is read mid-cycle
  task automatic check_errors(int segment);
    @(negedge core_clk);
    if (expected_errors.exists(segment)) begin
      if (status_cfg_errors !== expected_errors[segment][7:0])
        report_error($sformatf("segment %0d: status_cfg_errors %0d, expected %0d",
                               segment, status_cfg_errors, expected_errors[segment]));
      else
        $display("INFO segment %0d: status_cfg_errors %0d as expected", segment, status_cfg_errors);
    end
  endtask

  function automatic bit all_sent(int segments);
    for (int stream = 0; stream < 4; stream++)
      if (sent_segments[stream] < segments)
        return 0;
    return 1;
  endfunction

  // ==========================================================================
  // Reset barrier
  // ==========================================================================

  // A reset given a width in ps falls reset_offset_ps after a rising edge of
  // the clock that reset_edge names. After a core edge the next fabric edge
  // must follow within the lead window, so that a short pulse falls and
  // rises between the two edges.
  task automatic place_reset(output string timing);
    realtime lead_ns;
    int      cycles;

    if (reset_edge == "fabric") begin
      @(posedge fabric_clk);
      timing = $sformatf("for %0d ps, %0d ps after a fabric edge", reset_width_ps, reset_offset_ps);
    end else begin
      cycles = 0;
      do begin
        @(posedge core_clk);
        last_progress = core_cycle;
        cycles++;
        if (cycles > 1000)
          abort_run($sformatf("no core edge in 1000 with the next fabric edge %0d to %0d ps later",
                              fabric_lead_min_ps, fabric_lead_max_ps));
        lead_ns = fabric_rise_time + fabric_period_ns - $realtime;
      end while (lead_ns * 1000.0 < fabric_lead_min_ps || lead_ns * 1000.0 > fabric_lead_max_ps);
      timing = $sformatf("for %0d ps, %0d ps after a core edge with the next fabric edge %0d ps later",
                         reset_width_ps, reset_offset_ps, $rtoi(lead_ns * 1000.0 + 0.5));
    end
    #(reset_offset_ps / 1000.0);
  endtask

  // The write DMA holds tready low from shortly before the reset until after
  // its release, so that a write beat is presented across the reset. With
  // write_in_reset=take it takes beats again from the fall, and with
  // write_in_reset=send it takes every beat from the fabric edge before the
  // fall, so that the cut frame's output is being taken when the reset
  // comes. With offer=fall the read DMA presents the next segment from the
  // reset's fall, after a core reset once it has seen tready low.
  task automatic reset_barrier(int segment);
    reset_item_t barrier;
    int          lead;
    string       kind;
    string       timing;

    barrier = resets[segment];
    lead    = (barrier.delay > 2) ? barrier.delay - 2 : 0;
    for (int cycle = 0; cycle < barrier.delay; cycle++) begin
      if (cycle == lead)
        hold_ready = 1'b1;
      @(posedge core_clk);
      last_progress = core_cycle;
    end
    hold_ready = 1'b1;
    check_errors(segment);

    // The held output is taken from the edge that the fall follows
    if (write_in_reset == "send") begin
      @(negedge fabric_clk);
      taking_in_reset = 1'b1;
      hold_ready      = 1'b0;
      take_all        = 1'b1;
    end

    // Assert between core edges, release between edges of the reset's own clock
    if (reset_width_ps > 0) begin
      place_reset(timing);
    end else begin
      #(core_period_ns * 0.3);
      timing = $sformatf("for %0d cycles", barrier.length);
    end
    abort_tail_edges = barrier.core ? CORE_TAIL_EDGES : 0;
    closed_segments  = segment + 1;
    kind = barrier.core ? "core" : "fabric";
    $display("INFO %.3f ns %s reset after %0d core cycles, %s, write beats presented %b%b%b%b",
             $realtime, kind, barrier.delay, timing, wr_tvalid[3], wr_tvalid[2], wr_tvalid[1],
             wr_tvalid[0]);
    if (write_in_reset == "send")
      check_sending(barrier.core);
    if (barrier.core) begin
      watch_stop();
      core_rst_n = 1'b0;
    end else begin
      fabric_rst_n = 1'b0;
    end
    if (offer == "fall") begin
      run_segment = segment + 1;
      offer_next(segment + 1, barrier.core);
    end
    if (write_in_reset == "take") begin
      taking_in_reset = 1'b1;
      hold_ready      = 1'b0;
    end

    if (reset_width_ps > 0) begin
      #(reset_width_ps / 1000.0);
    end else if (barrier.core) begin
      repeat (barrier.length) @(posedge core_clk);
      #(core_period_ns * 0.3);
    end else begin
      repeat (barrier.length) @(posedge fabric_clk);
      #(fabric_period_ns * 0.3);
    end
    released_segments = segment + 1;
    core_rst_n        = 1'b1;
    fabric_rst_n      = 1'b1;
    run_segment       = segment + 1;
    taking_in_reset   = 1'b0;
    take_all          = 1'b0;
    last_progress     = core_cycle;

    // A core reset across the least width ends after tready has fallen
    if (offer == "release")
      offer_next(segment + 1, barrier.core && core_low_edges < LEAST_RESET_EDGES);
    if (barrier.core)
      $display("INFO %.3f ns core reset across %0d fabric edges, next segment offered %s",
               $realtime, core_low_edges, offer_after_stop ? "once tready is seen low" : "at once");

    repeat (4) @(posedge fabric_clk);
    hold_ready = 1'b0;
  endtask

  // ==========================================================================
  // Read DMA around a core reset
  // ==========================================================================

  // A core reset alone stops the read ports at the second or third fabric
  // edge after its fall, and beats taken up to then are dropped. A core
  // reset held low across three fabric edges has stopped them by its rise.
  // After a shorter one a stream offers new traffic only once it has seen
  // its tready low at a fabric edge after the fall.
  localparam int LEAST_RESET_EDGES = 3;

  // Fabric edges after a core reset's fall at which the write streams may
  // still load beats of the cut frame
  localparam int CORE_TAIL_EDGES = 3;

  task automatic watch_stop();
    core_fall_time = $realtime;
    core_low_edges = 0;
    for (int stream = 0; stream < 4; stream++)
      seen_stop[stream] = 0;
    watching_stop = 1;
  endtask

  task automatic offer_next(int next_segment, bit after_stop);
    granted_segment  = next_segment;
    offer_after_stop = after_stop;
    for (int stream = 0; stream < 4; stream++)
      if ((seen_stop[stream] || !after_stop) && offer_segment[stream] < next_segment)
        offer_segment[stream] = next_segment;
  endtask

  always @(posedge fabric_clk)
    if (watching_stop && core_rst_n === 1'b0 && core_low_edges < 1000)
      core_low_edges++;

  // A mid-cycle sample is what the DMA sees at the next rising edge
  always @(negedge fabric_clk) begin
    if (watching_stop && $realtime > core_fall_time) begin
      for (int stream = 0; stream < 4; stream++) begin
        if (rd_tready[stream] === 1'b0)
          seen_stop[stream] = 1;
        if (seen_stop[stream] && offer_segment[stream] < granted_segment)
          offer_segment[stream] = granted_segment;
      end
    end
  end

  // ==========================================================================
  // Core reset while the write streams send
  // ==========================================================================

  // With write_in_reset=send a core reset must fall with every read port
  // ready and idle, every write DMA taking and a cut frame's beat presented
  // on at least one stream, 1.5 to 6 ns before the next fabric edge
  localparam realtime SEND_LEAD_MIN_NS = 1.5;
  localparam realtime SEND_LEAD_MAX_NS = 6.0;

  task automatic check_sending(bit core);
    int      presenting;
    realtime lead_ns;

    presenting = 0;
    if (!core)
      report_error("send: the reset is a fabric reset, a core reset is needed");
    lead_ns    = fabric_rise_time + fabric_period_ns - $realtime;
    if (lead_ns < SEND_LEAD_MIN_NS || lead_ns > SEND_LEAD_MAX_NS)
      report_error($sformatf("send: reset falls %.3f ns before the next fabric edge, outside %.1f to %.1f ns",
                             lead_ns, SEND_LEAD_MIN_NS, SEND_LEAD_MAX_NS));
    for (int stream = 0; stream < 4; stream++) begin
      if (rd_tready[stream] !== 1'b1 || rd_tvalid[stream] !== 1'b0 || wr_tready[stream] !== 1'b1)
        report_error($sformatf("send: stream %0d at the fall has read tready %b, read tvalid %b, write tready %b, expected 1, 0, 1",
                               stream, rd_tready[stream], rd_tvalid[stream], wr_tready[stream]));
      if (wr_tvalid[stream] === 1'b1)
        presenting++;
    end
    if (presenting == 0)
      report_error("send: no write beat presented at the fall");
    $display("INFO send: %0d write streams presenting a beat, next fabric edge %.3f ns after the fall",
             presenting, lead_ns);
    fork
      check_quiet(lead_ns);
    join_none
  endtask

  // No stream port may change between a core reset's fall and the next
  // fabric edge; the ports are compared 1 ps before that edge
  task automatic check_quiet(realtime lead_ns);
    logic [25:0] at_fall [4];
    logic [25:0] at_edge [4];

    for (int stream = 0; stream < 4; stream++)
      at_fall[stream] = {rd_tready[stream], wr_tvalid[stream], wr_tuser[stream], wr_tlast[stream], wr_tdata[stream]};
    #(lead_ns - 0.001);
    for (int stream = 0; stream < 4; stream++) begin
      at_edge[stream] = {rd_tready[stream], wr_tvalid[stream], wr_tuser[stream], wr_tlast[stream], wr_tdata[stream]};
      if (at_edge[stream] !== at_fall[stream])
        report_error($sformatf("send: stream %0d ports changed before the first fabric edge after the fall",
                               stream));
    end
  endtask

  // ==========================================================================
  // Test mode
  // ==========================================================================

  // Test mode holds both resets inactive, so neither reset pin may empty the
  // read FIFOs or clear the error count. This runs last, as test mode also
  // opens every clock gate.
  task automatic check_test_mode();
    logic [3:0] ready_before;
    logic [7:0] errors_before;

    hold_ready = 1'b1;
    test_mode  = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    ready_before  = {rd_tready[3], rd_tready[2], rd_tready[1], rd_tready[0]};
    errors_before = status_cfg_errors;

    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (8) @(posedge core_clk);
    @(negedge core_clk);
    if ({rd_tready[3], rd_tready[2], rd_tready[1], rd_tready[0]} !== ready_before ||
        status_cfg_errors !== errors_before)
      report_error($sformatf("test mode: reset pins acted, tready %b to %b, status_cfg_errors %0d to %0d",
                             ready_before, {rd_tready[3], rd_tready[2], rd_tready[1], rd_tready[0]},
                             errors_before, status_cfg_errors));
    else
      $display("INFO test mode: both reset pins held low for 8 core cycles without effect");
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  // Output pixels of frame 0 over the core cycles between the first output
  // beats of frames 0 and 1. Both ends are taken at the write ports, because
  // the read side takes the first pixels of frame 1 into its FIFO early.
  task automatic report_throughput();
    longint  start_cycle;
    longint  end_cycle;
    realtime start_time;
    realtime end_time;

    for (int stream = 0; stream < 4; stream++)
      if (first_output_cycle[stream].size() < 2) begin
        report_error("workload: fewer than two output frames, no throughput figure");
        return;
      end

    start_cycle = first_output_cycle[0][0];
    end_cycle   = first_output_cycle[0][1];
    start_time  = first_output_time[0][0];
    end_time    = first_output_time[0][1];
    for (int stream = 1; stream < 4; stream++) begin
      if (first_output_cycle[stream][0] < start_cycle) begin
        start_cycle = first_output_cycle[stream][0];
        start_time  = first_output_time[stream][0];
      end
      if (first_output_cycle[stream][1] < end_cycle) begin
        end_cycle = first_output_cycle[stream][1];
        end_time  = first_output_time[stream][1];
      end
    end
    if (!frame_output_beats.exists(0) || end_cycle <= start_cycle) begin
      report_error("workload: frame 0 has no output, no throughput figure");
      return;
    end

    $display("INFO frame 0: %0d output pixels in %0d core cycles", frame_output_beats[0],
             end_cycle - start_cycle);
    $display("FIGURE pixels_per_clock %.3f",
             real'(frame_output_beats[0]) / real'(end_cycle - start_cycle));
    $display("FIGURE window_start_ns %.1f", start_time);
    $display("FIGURE window_end_ns %.1f", end_time);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  // Gate-level runs start every flop from a random value, so the design's
  // assertions are held off until the power-on reset has acted.
  initial begin
    $assertoff;
    @(posedge powered_on);
    $asserton;
  end

  initial begin : run
    string  problem;
    longint start_cycle;
    longint end_cycle;

    core_rst_n        = 1'b0;
    fabric_rst_n      = 1'b0;
    powered_on        = 1'b0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    loaded            = 1'b0;
    run_segment       = -1;
    offer_segment     = '{-1, -1, -1, -1};
    granted_segment   = -1;
    offer_after_stop  = 0;
    watching_stop     = 0;
    seen_stop         = '{0, 0, 0, 0};
    core_fall_time    = 0.0;
    core_low_edges    = 0;
    abort_tail_edges  = 0;
    take_all          = 1'b0;
    closed_segments   = 0;
    released_segments = 0;
    hold_ready        = 1'b0;
    taking_in_reset   = 1'b0;
    finish            = 1'b0;

    // Settings
    core_period_ns   = 8.695;
    fabric_period_ns = 7.518;
    seed             = 1;
    max_cycles       = 3000000;
    stall_limit      = 20000;
    case_name        = "";
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("stall_limit=%d", stall_limit));
    if (!$value$plusargs("case=%s", case_name))
      end_run("BENCH FAIL no +case=NAME given");

    // The workload measures throughput, so the DMA side never waits there
    gap_percent   = (case_name == "workload") ? 0 : 10;
    stall_percent = (case_name == "workload") ? 0 : 10;
    end_hold      = 0;
    void'($value$plusargs("gap_pct=%d", gap_percent));
    void'($value$plusargs("stall_pct=%d", stall_percent));
    void'($value$plusargs("end_hold=%d", end_hold));
    fabric_phase_ns = real'(hash32(seed) % 1000) / 1000.0 * fabric_period_ns;

    // Reset timing, in place of the case's cycle counts
    reset_edge         = "";
    reset_offset_ps    = 0;
    reset_width_ps     = 0;
    fabric_lead_min_ps = 0;
    fabric_lead_max_ps = $rtoi(fabric_period_ns * 1000.0) - 1;
    offer              = "release";
    write_in_reset     = "hold";
    void'($value$plusargs("reset_edge=%s", reset_edge));
    void'($value$plusargs("reset_offset_ps=%d", reset_offset_ps));
    void'($value$plusargs("reset_width_ps=%d", reset_width_ps));
    void'($value$plusargs("fabric_lead_min_ps=%d", fabric_lead_min_ps));
    void'($value$plusargs("fabric_lead_max_ps=%d", fabric_lead_max_ps));
    void'($value$plusargs("offer=%s", offer));
    void'($value$plusargs("write_in_reset=%s", write_in_reset));
    if (reset_edge != "" && reset_edge != "core" && reset_edge != "fabric")
      end_run("BENCH FAIL +reset_edge must be core or fabric");
    if ((reset_edge != "") != (reset_width_ps > 0))
      end_run("BENCH FAIL +reset_edge and +reset_width_ps are given together");
    if (reset_edge == "core" && reset_offset_ps + reset_width_ps >= fabric_lead_min_ps)
      end_run("BENCH FAIL the pulse must end before the fabric edge: offset and width below +fabric_lead_min_ps");
    if (offer != "release" && offer != "fall")
      end_run("BENCH FAIL +offer must be release or fall");
    if (write_in_reset != "hold" && write_in_reset != "take" && write_in_reset != "send")
      end_run("BENCH FAIL +write_in_reset must be hold, take or send");
    if (write_in_reset == "send" && reset_edge != "fabric")
      end_run("BENCH FAIL +write_in_reset=send needs +reset_edge=fabric");

    case_path = {"tests/cases/", case_name, ".case"};
    problem   = load_case(case_path, portolan_pkg::TONE_CURVE_ENTRIES);
    if (problem != "")
      end_run($sformatf("BENCH FAIL %s", problem));
    $display("INFO case %s: %0d segments, core %.3f ns, fabric %.3f ns, seed %0d, gaps %0d%%, stalls %0d%%, end hold %0d",
             case_name, segment_count, core_period_ns, fabric_period_ns, seed, gap_percent,
             stall_percent, end_hold);
    if (reset_width_ps > 0)
      $display("INFO resets of %0d ps, %0d ps after a %s edge", reset_width_ps, reset_offset_ps, reset_edge);
    if (offer != "release" || write_in_reset != "hold")
      $display("INFO next segment offered at the reset's %s, write beats in a reset: %s", offer, write_in_reset);
    loaded = 1'b1;

    // Power-on reset, given twice.  A simulated asynchronous reset acts only
    // on its falling edge, so logic behind a reset synchronizer that starts
    // at 0 from a random state is reset by the second pulse alone.
    for (int pulse = 0; pulse < 2; pulse++) begin
      if (pulse > 0) begin
        repeat (8) @(posedge core_clk);
        core_rst_n   = 1'b0;
        fabric_rst_n = 1'b0;
      end
      repeat (8) @(posedge fabric_clk);
      #(fabric_period_ns * 0.3);
      fabric_rst_n = 1'b1;
      repeat (12) @(posedge core_clk);
      #(core_period_ns * 0.3);
      core_rst_n = 1'b1;
    end
    powered_on  = 1'b1;
    start_cycle = core_cycle;
    run_segment = 0;
    offer_next(0, 0);

    // Segments and their reset barriers
    for (int segment = 0; segment < segment_count - 1; segment++) begin
      while (!all_sent(segment + 1))
        @(posedge fabric_clk);
      reset_barrier(segment);
    end

    // Last segment: every listed line out, then a short quiet spell in which
    // any extra output would start
    while (!all_sent(segment_count))
      @(posedge fabric_clk);
    wait (sink_complete[0] && sink_complete[1] && sink_complete[2] && sink_complete[3]);
    end_cycle = core_cycle;
    for (int cycle = 0; cycle < 512; cycle++) begin
      @(posedge core_clk);
      last_progress = core_cycle;
    end
    check_errors(segment_count - 1);
    finish = 1'b1;
    @(posedge core_clk);

    if (case_name == "workload" && gap_percent == 0 && stall_percent == 0)
      report_throughput();
    $display("FIGURE cycles %0d", end_cycle - start_cycle);
    check_test_mode();

    report_error_summary();
    if (error_count == 0)
      end_run("BENCH PASS");
    else
      end_run($sformatf("BENCH FAIL %0d errors", error_count));
  end

endmodule
