`timescale 1ns/1ps

module delavan_tb;

  localparam int FRAME_BEATS = 169;
  localparam int DATA_BEATS = 256;
  localparam int IN_DEPTH = 1 << 17;
  localparam int EXP_DEPTH = 1 << 16;
  localparam int MAX_FRAMES = 1024;
  localparam int REPORT_LIMIT = 10;
  localparam longint STALL_LIMIT = 40000;
  localparam longint FRAME_CYCLES_LIMIT = 640;
  localparam longint LINE_BEATS = 257;
  localparam longint LINE_CYCLES = 640;
  localparam longint LINE_SLACK = 64;
  localparam longint CLEAR_MIN = 256;
  localparam longint RELEASE_EDGES = 2;
  localparam longint CLEAR_MAX = 300;
  localparam int FRAMES_IN_BLOCK = 6;
  localparam int BIST_READY_LIMIT = 20000;
  localparam int RACE_FRAMES = 7;
  localparam int READ_QUEUE = 64;
  localparam longint SWEEP_STALL_SPACING = 4;
  localparam longint ROW_SOLVE_MIN = 48;
  localparam real OUT_PERIOD = 8.0;
  localparam real OUT_PHASE = 1.37;
  localparam int LINK_DROPS = 3;
  localparam int LINK_FILL_EDGES = 64;
  localparam int LINK_SYNC_STAGES = 2;
  localparam real LINK_MARGIN = 1.0;
  localparam real LINK_WINDOW = 1.0;
  localparam int OUT_PULSES = 40;
  localparam int LATE_FIRST = 12;
  localparam int LATE_STALLED = 6;
  localparam int LATE_PAUSED = 4;
  localparam longint LATE_HEADER_CYCLES = 432;
  localparam int LATE_SHIFT_BEAT = 40;
  localparam int LATE_BIST_FRAME = 2;
  localparam int PULSE_WIDTHS = 8;
  localparam int PULSE_PHASES = 8;

  localparam int PACE_FULL = 0;
  localparam int PACE_RANDOM = 1;
  localparam int PACE_LINE = 2;

  // ports
  logic        clk_core = 1'b0;
  logic        clk_out = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_out_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_first = 1'b0;
  logic        in_lost = 1'b0;
  wire         in_ready;
  wire         out_valid;
  logic        out_ready = 1'b0;
  wire  [31:0] out_data;
  wire         out_first;
  wire         out_last;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        bist_en = 1'b0;
  wire         bist_ready;
  logic [3:0]  bist_sel = '0;
  logic [7:0]  bist_addr = '0;
  logic [31:0] bist_wdata = '0;
  logic        bist_we = 1'b0;
  logic        bist_re = 1'b0;
  wire  [31:0] bist_rdata;

  delavan dut (
    .clk_core   (clk_core),
    .clk_out    (clk_out),
    .rst_core_n (rst_core_n),
    .rst_out_n  (rst_out_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_first   (in_first),
    .in_lost    (in_lost),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_first  (out_first),
    .out_last   (out_last),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .bist_en    (bist_en),
    .bist_ready (bist_ready),
    .bist_sel   (bist_sel),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_we    (bist_we),
    .bist_re    (bist_re),
    .bist_rdata (bist_rdata)
  );

  // run settings
  string test_name = "";
  real   core_period = 7.1428;
  int    seed = 1;
  real   core_lead = 0.0;
  real   out_lead = 0.0;
  real   reset_latency = 0.0;
  int    pacing = PACE_FULL;
  bit    out_random_stalls = 1'b0;
  bit    out_long_stalls = 1'b0;
  bit    out_slow = 1'b0;
  bit    core_reset_test = 1'b0;
  bit    out_reset_test = 1'b0;
  bit    bist_test = 1'b0;
  bit    measure_figure = 1'b0;
  string figure_name = "";
  longint cycle_limit = 0;
  bit    schedule_check = 1'b0;

  // case files
  logic [35:0] in_lines [IN_DEPTH];
  logic [35:0] expected_lines [EXP_DEPTH];
  int          frame_of_beat [IN_DEPTH];
  int          in_beats = 0;
  int          frame_total = 0;

  // core edge samples
  longint      core_cycle = 0;
  logic [3:0]  request_sel = '0;
  logic [7:0]  request_addr = '0;
  logic [31:0] request_wdata = '0;
  logic        request_we = 1'b0;
  logic        request_re = 1'b0;
  bit          request_granted = 1'b0;
  bit          bist_active = 1'b0;
  int          bist_en_high_cycles = 0;
  int          bist_en_low_cycles = 0;
  int          bist_exits = 0;
  longint      bist_exit_cycle = 0;

  // output edge samples
  longint out_cycle = 0;
  longint out_edge_core_cycle = 0;
  int     core_reset_edges = 1000;
  int     core_resets_seen = 0;

  // core domain state
  bit     core_checks_on = 1'b0;
  int     core_reset_left = 0;
  int     core_reset_count = 0;
  int     core_resets_served = 0;
  bit     in_ready_seen = 1'b0;
  bit     bist_ready_seen = 1'b0;
  int     in_index = 0;
  int     data_left = 0;
  longint in_sent = 0;
  longint in_progress_cycle = 0;
  int     accepted_frame [MAX_FRAMES];
  int     accepted_total = 0;
  int     accepted_since_reset = 0;
  longint line_start = -1;
  int     held_header = -1;
  bit     line_failed = 1'b0;
  int     input_stall = 0;
  int     input_stall_max = 0;
  int     frame_ready_low = 0;
  int     frame_ready_low_max = 0;

  // late last data beats
  bit     late_test = 1'b0;
  bit     bubble_before_last [MAX_FRAMES];
  int     bubbles_made = 0;
  longint header_release = 0;
  int     last_beat_stalls = 0;
  int     shift_left = 0;
  bit     clear_watch = 1'b0;
  longint clear_from = 0;
  longint clear_min = CLEAR_MIN;
  string  clear_cause = "";
  int     bist_exits_served = 0;
  bit     block_full_reported = 1'b0;
  bit [2:0] ready_history = '0;
  bit [2:0] valid_history = '0;
  longint stall_last = -1;
  int     stalls_seen = 0;
  int     sweep_joins = 0;

  // memory test model
  logic [31:0] shadow_data [10][256];
  logic [31:0] shadow_known [10][256];
  logic [31:0] shadow_mask = '1;
  longint      read_cycle [READ_QUEUE];
  logic [31:0] read_value [READ_QUEUE];
  logic [31:0] read_known [READ_QUEUE];
  int          read_sel [READ_QUEUE];
  int          read_addr [READ_QUEUE];
  int          read_head = 0;
  int          read_tail = 0;
  logic [31:0] rdata_expected = '0;
  logic [31:0] rdata_known = '0;
  string       rdata_source = "";
  bit          rdata_tracking = 1'b0;
  longint      rdata_baseline_at = -1;
  bit          granted_before = 1'b0;
  int          bist_reads_checked = 0;

  // output domain state
  int          out_reset_left = 0;
  int          out_reset_count = 0;
  longint      out_reset_release = 0;
  real         out_rise_time = 0.0;
  real         out_step_time = 0.0;
  bit          out_valid_seen = 1'b0;
  bit          out_first_seen = 1'b0;
  bit          out_last_seen = 1'b0;
  logic [31:0] out_data_seen = '0;
  int          out_next = 0;
  int          out_beat = 0;
  int          out_frame = -1;
  int          out_alternate = -1;
  bit          skip_allowed = 1'b0;
  logic [33:0] frame_buffer [FRAME_BEATS];
  int          frames_checked = 0;
  int          frames_dropped = 0;
  longint      frame_done_cycle [MAX_FRAMES];
  longint      out_progress_cycle = 0;
  int          idle_cycles = 0;
  int          core_resets_closed = 0;
  int          core_reset_requests = 0;
  int          stall_left = 0;
  int          long_stall_left = 0;
  int          long_stalls_done = 0;

  // short output reset pulses
  int          out_pulses_started = 0;
  int          out_pulses_done = 0;
  int          out_pulse_frames_mark = 0;
  bit          out_pulse_wanted = 1'b0;
  bit          out_pulse_pending = 1'b0;
  bit          out_pulse_step = 1'b0;
  bit          first_after_reset = 1'b0;

  // placed link drops
  int          link_drops_started = 0;
  int          link_drops_placed = 0;
  int          link_fill_left = 0;
  int          link_frames_mark = 0;
  bit          link_stalled = 1'b0;
  bit          link_drop_wanted = 1'b0;
  longint      link_drop_edge = -1;

  int main_errors = 0;
  int core_errors = 0;
  int out_errors = 0;
  int mismatch_reports = 0;

  task automatic main_error(input string text);
    main_errors++;
    if (main_errors <= 20) $display("error: %t: %s", $realtime, text);
  endtask

  task automatic core_error(input string text);
    core_errors++;
    if (core_errors <= 20) $display("error: %t: core cycle %0d: %s", $realtime, core_cycle, text);
  endtask

  task automatic out_error(input string text);
    out_errors++;
    if (out_errors <= 20) $display("error: %t: %s", $realtime, text);
  endtask

  // with cell delays the registers see each clock a tree's insertion after the pin, and the port
  // budgets count from there, so a run on a delayed netlist moves the bench's own edges by as much

  // bist_* change only at falling edges and are read here, half a cycle later
  always @(posedge clk_core) begin
    if (core_lead > 0.0) #(core_lead);
    core_cycle = core_cycle + 1;
    request_sel = bist_sel;
    request_addr = bist_addr;
    request_wdata = bist_wdata;
    request_we = bist_we;
    request_re = bist_re;
    request_granted = bist_active;
    if (bist_en) begin
      bist_en_high_cycles = bist_en_high_cycles + 1;
      bist_en_low_cycles = 0;
    end else begin
      if (bist_en_high_cycles > 0) begin
        bist_exits = bist_exits + 1;
        bist_exit_cycle = core_cycle;
      end
      bist_en_high_cycles = 0;
      bist_en_low_cycles = bist_en_low_cycles + 1;
    end
  end

  always @(posedge clk_out) begin
    if (out_lead > 0.0) #(out_lead);
    out_cycle = out_cycle + 1;
    out_edge_core_cycle = core_cycle;
    out_rise_time = $realtime;
    core_resets_seen = core_reset_count;
    if (core_reset_edges < 1000) core_reset_edges = core_reset_edges + 1;
  end

  always @(negedge clk_core) begin
    if (core_lead > 0.0) #(core_lead);
    core_step();
  end

  task automatic core_step();
    bit transfer;
    transfer = in_valid && in_ready_seen;

    if (core_reset_count == 0) begin
      assert_core_reset(12);
      transfer = 1'b0;
    end else if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        rst_core_n = 1'b1;
        clear_watch = 1'b1;
        clear_from = core_cycle;
        clear_min = CLEAR_MIN + RELEASE_EDGES;
        clear_cause = "core reset release";
        rdata_baseline_at = core_cycle + 6;
      end
    end

    if (transfer) accept_beat();
    if (rst_core_n && in_valid && !transfer && data_left == 1) begin
      if (late_frame(accepted_frame[accepted_total - 1]) == 1) last_beat_stalls++;
      if (late_frame(accepted_frame[accepted_total - 1]) != 0 && frame_ready_low == 0)
        $display("note: %t: last data beat of frame %0d refused", $realtime, accepted_frame[accepted_total - 1]);
    end
    if (schedule_check) schedule_step();
    if (in_valid && !transfer) input_stall++;
    else input_stall = 0;
    if (input_stall > input_stall_max) input_stall_max = input_stall;

    if (core_checks_on) begin
      core_checks();
      bist_model_step();
    end
    core_checks_on = 1'b1;

    if (want_core_reset()) assert_core_reset(8);

    drive_input(transfer);
    in_ready_seen = in_ready;
    bist_ready_seen = bist_ready;
    if (!rst_core_n) begin
      in_ready_seen = 1'b0;
      bist_ready_seen = 1'b0;
    end

    // inside a frame in_ready is low for single cycles only
    if (rst_core_n && data_left > 0 && !in_ready_seen) frame_ready_low++;
    else frame_ready_low = 0;
    if (frame_ready_low == 2)
      core_error($sformatf("in_ready low for more than one cycle with %0d data beats of frame %0d to come", data_left,
                           accepted_frame[accepted_total - 1]));
    if (frame_ready_low > frame_ready_low_max) frame_ready_low_max = frame_ready_low;
  endtask

  // a write-back stall on a stream at full rate drops in_ready for one cycle, once every four
  // columns of a sweep, and a sweep that follows the last one without a gap moves the next stall
  // by one cycle; any other spacing below a row solve is a gap in the frame schedule
  task automatic schedule_step();
    longint spacing;
    ready_history = {ready_history[1:0], in_ready_seen};
    valid_history = {valid_history[1:0], in_valid};
    if (!rst_core_n || valid_history != 3'b111 || ready_history != 3'b101) return;
    stalls_seen++;
    if (stall_last >= 0) begin
      spacing = core_cycle - 1 - stall_last;
      if (spacing == SWEEP_STALL_SPACING + 1) sweep_joins++;
      else if (spacing > SWEEP_STALL_SPACING + 1 && spacing < ROW_SOLVE_MIN)
        core_error($sformatf("write-back stalls %0d cycles apart, a gap between sweeps", spacing));
    end
    stall_last = core_cycle - 1;
  endtask

  task automatic assert_core_reset(input int cycles);
    rst_core_n = 1'b0;
    core_reset_left = cycles;
    core_reset_count++;

    // count clk_out edges from the assertion itself, since one that falls between a clk_out sample
    // and the next output step would otherwise leave that step with the last reset's count
    core_reset_edges = 0;
    if (core_reset_count > 1) begin
      $display("note: %t: rst_core_n asserted, %0d frames accepted so far", $realtime, accepted_total);
      if (data_left > 0) begin
        $display("note: frame %0d cut by the core reset with %0d data beats left", accepted_frame[accepted_total - 1],
                 data_left);
        in_index += data_left;
        data_left = 0;
      end
    end
    accepted_since_reset = 0;
    shadow_mask = '1;
    read_head = read_tail;
    rdata_tracking = 1'b0;
    rdata_baseline_at = -1;
    clear_watch = 1'b0;
    in_ready_seen = 1'b0;
    bist_ready_seen = 1'b0;
  endtask

  function automatic bit want_core_reset();
    if (!rst_core_n) return 1'b0;
    if (core_reset_requests != core_resets_served) begin
      core_resets_served = core_reset_requests;
      return 1'b1;
    end
    if (!core_reset_test) return 1'b0;
    if (link_drop_wanted && link_drop_placed()) return 1'b1;
    // second reset with a frame half received and one decoding
    return core_reset_count == 2 && accepted_since_reset >= 2 && data_left == DATA_BEATS - 100;
  endfunction

  // rst_core_n falls at least LINK_MARGIN past a clk_out edge and the bench's sample of it, so both
  // agree on the next edge. core_reset_sync and request_sync take LINK_SYNC_STAGES edges, and the
  // edge after them sees link_ok low; out_ready is pulsed for that edge alone, with a full FIFO.
  // in a layout the assertion reaches the synchronizer through the reset tree, so the window ends
  // that much earlier (+reset_latency_ns, from the gate-level driver)
  function automatic bit link_drop_placed();
    real phase;
    real low;
    real high;
    real start;
    low = out_lead + LINK_MARGIN;
    high = OUT_PERIOD - LINK_MARGIN - reset_latency;

    // windows at the start, middle and end of the safe part of the period
    start = low + (high - low - LINK_WINDOW) * (link_drops_started - 1) / (LINK_DROPS - 1);
    phase = $realtime - OUT_PHASE;
    phase = phase - OUT_PERIOD * $floor(phase / OUT_PERIOD);
    if (phase < start || phase >= start + LINK_WINDOW) return 1'b0;

    link_drop_wanted = 1'b0;
    link_drop_edge = out_cycle + LINK_SYNC_STAGES + 1;
    $display("note: %t: link drop %0d placed %.3f ns after clk_out edge %0d, out_valid to fall at edge %0d",
             $realtime, link_drops_started, phase, out_cycle, link_drop_edge);
    return 1'b1;
  endfunction

  task automatic accept_beat();
    logic [35:0] beat;
    beat = in_lines[in_index];
    in_sent++;
    in_progress_cycle = core_cycle;
    if (line_start < 0) line_start = core_cycle;
    if (bist_ready_seen) core_error("input beat accepted while bist_ready is high");
    if (data_left > 0) begin
      data_left--;
    end else begin
      if (bist_en_high_cycles > 3)
        core_error($sformatf("packet beat %0d accepted while test access is requested", in_index));
      if (beat[34]) begin
        // the second frame of each late pair follows the first by a fixed time, so that its last
        // data beats arrive during the first frame's sweeps
        if (late_frame(frame_of_beat[in_index] + 1) == 1 && (frame_of_beat[in_index] + 1 - LATE_FIRST) % 2 == 1)
          header_release = core_cycle + LATE_HEADER_CYCLES;
        accepted_frame[accepted_total] = frame_of_beat[in_index];
        accepted_total++;
        accepted_since_reset++;
        data_left = DATA_BEATS;
      end
    end
    in_index++;
  endtask

  task automatic core_checks();
    int in_block;
    longint rise;
    if ($isunknown(in_ready)) core_error("in_ready is unknown");
    if ($isunknown(bist_ready)) core_error("bist_ready is unknown");
    if (!rst_core_n && in_ready !== 1'b0) core_error("in_ready high while rst_core_n is asserted");
    if (!rst_core_n && bist_ready !== 1'b0) core_error("bist_ready high while rst_core_n is asserted");
    if (bist_ready === 1'b1 && bist_en_low_cycles >= 3) core_error("bist_ready high without bist_en");

    // erasure-flag clear after reset and after test access
    if (bist_exits != bist_exits_served) begin
      bist_exits_served = bist_exits;
      clear_watch = 1'b1;
      clear_from = bist_exit_cycle;
      clear_min = CLEAR_MIN;
      clear_cause = "the end of test access";
    end
    if (clear_watch && rst_core_n) begin
      rise = core_cycle - clear_from;
      if (in_ready === 1'b1) begin
        // the logic leaves reset on the second edge after the release, which adds two edges to the clear
        if (rise < clear_min)
          core_error($sformatf("in_ready rose %0d cycles after %s, before the %0d that the clear needs", rise,
                               clear_cause, clear_min));
        clear_watch = 1'b0;
      end else if (rise > CLEAR_MAX) begin
        core_error($sformatf("in_ready still low %0d cycles after %s", rise, clear_cause));
        clear_watch = 1'b0;
      end
    end

    // six covers four slots, part of a frame in the output FIFO and a header in the skid buffer
    in_block = accepted_total - out_next;
    if (in_block > FRAMES_IN_BLOCK && !block_full_reported) begin
      core_error($sformatf("%0d frames accepted and not yet sent", in_block));
      block_full_reported = 1'b1;
    end

    if (pacing == PACE_LINE && line_start >= 0 && in_index < in_beats && !line_failed)
      if (line_due(core_cycle + 1) - in_sent > LINE_SLACK) begin
        core_error($sformatf("source %0d beats behind the line rate at beat %0d",
                             line_due(core_cycle + 1) - in_sent, in_index));
        line_failed = 1'b1;
      end
  endtask

  function automatic longint line_due(input longint cycle);
    return ((cycle - line_start) * LINE_BEATS) / LINE_CYCLES + 1;
  endfunction

  // 1 for a late frame that meets write-back stalls, 2 for one whose source pauses before its last data beat
  function automatic int late_frame(input int frame);
    if (!late_test || frame < LATE_FIRST || frame >= LATE_FIRST + LATE_STALLED + LATE_PAUSED) return 0;
    return frame < LATE_FIRST + LATE_STALLED ? 1 : 2;
  endfunction

  task automatic drive_input(input bit transfer);
    bit offer;
    offer = 1'b0;
    if (in_index < in_beats) begin
      case (pacing)
        PACE_RANDOM: offer = (in_valid && !transfer) || ($urandom_range(5) != 0);
        PACE_LINE: offer = line_start < 0 || in_sent < line_due(core_cycle + 1);
        default: offer = 1'b1;
      endcase
      if (in_index == held_header) offer = 1'b0;
      if (in_lines[in_index][34] && core_cycle + 1 < header_release) offer = 1'b0;
      // the first frame of each late pair waits for an empty block
      if (in_lines[in_index][34] && late_frame(frame_of_beat[in_index]) == 1
          && (frame_of_beat[in_index] - LATE_FIRST) % 2 == 0 && !(accepted_total == out_next && out_beat == 0))
        offer = 1'b0;
      // pauses of 0 to 2 cycles well before the end move a frame's beats against the write-back
      // stalls, which fall every four cycles during a sweep, and take three beats
      if (transfer && data_left == LATE_SHIFT_BEAT && late_frame(accepted_frame[accepted_total - 1]) == 1)
        shift_left = (accepted_frame[accepted_total - 1] - LATE_FIRST) / 2;
      if (shift_left > 0) begin
        shift_left--;
        offer = 1'b0;
      end

      // one cycle's pause of the source just before the last data beat
      if (transfer && data_left == 1 && bubble_before_last[accepted_frame[accepted_total - 1]]) begin
        bubble_before_last[accepted_frame[accepted_total - 1]] = 1'b0;
        bubbles_made++;
        offer = 1'b0;
        $display("note: %t: source pauses before the last data beat of frame %0d", $realtime,
                 accepted_frame[accepted_total - 1]);
      end
      {in_lost, in_first, in_data} = in_lines[in_index][33:0];
    end else begin
      {in_lost, in_first, in_data} = '0;
    end
    in_valid = offer;
  endtask

  // memory test model, request sampled at the last rising edge
  task automatic bist_model_step();
    logic [31:0] value;
    logic [31:0] known;
    if (request_granted && !granted_before) begin
      for (int m = 0; m < 10; m++)
        for (int a = 0; a < 256; a++) begin
          shadow_data[m][a] = '0;
          shadow_known[m][a] = m >= 8 ? '1 : '0;
        end
    end
    granted_before = request_granted;

    if (request_granted && (request_we || request_re)) begin
      if (!bist_ready_seen) core_error("memory test request made while bist_ready is low");
      if (request_we) begin
        bist_write_model(request_sel, request_addr, request_wdata);
      end else begin
        bist_read_model(request_sel, request_addr, value, known);
        if (read_tail - read_head >= READ_QUEUE) core_error("read queue overflow in the bench");
        read_cycle[read_tail % READ_QUEUE] = core_cycle;
        read_value[read_tail % READ_QUEUE] = value;
        read_known[read_tail % READ_QUEUE] = known;
        read_sel[read_tail % READ_QUEUE] = int'(request_sel);
        read_addr[read_tail % READ_QUEUE] = int'(request_addr);
        read_tail++;
      end
    end

    // data appears after the fourth rising edge and holds until the next read
    while (read_head != read_tail && read_cycle[read_head % READ_QUEUE] + 4 <= core_cycle) begin
      rdata_expected = read_value[read_head % READ_QUEUE];
      rdata_known = read_known[read_head % READ_QUEUE];
      rdata_source = $sformatf("read of target %0d address %0d sampled at cycle %0d", read_sel[read_head % READ_QUEUE],
                               read_addr[read_head % READ_QUEUE], read_cycle[read_head % READ_QUEUE]);
      rdata_tracking = 1'b1;
      bist_reads_checked++;
      read_head++;
    end
    if (rdata_baseline_at >= 0 && core_cycle >= rdata_baseline_at) begin
      rdata_expected = bist_rdata;
      rdata_known = '1;
      rdata_source = "value held since reset";
      rdata_tracking = 1'b1;
      rdata_baseline_at = -1;
    end
    if (rdata_tracking && rst_core_n && ((bist_rdata ^ rdata_expected) & rdata_known) != 0)
      core_error($sformatf("bist_rdata %h, expected %h (known bits %h) from the %s", bist_rdata, rdata_expected,
                           rdata_known, rdata_source));
  endtask

  function automatic int macro_of(input logic [3:0] sel);
    if (sel <= 4'd7) return int'(sel);
    if (sel == 4'd8 || sel == 4'd11) return 8;
    if (sel == 4'd9 || sel == 4'd12) return 9;
    return -1;
  endfunction

  task automatic bist_write_model(input logic [3:0] sel, input logic [7:0] addr, input logic [31:0] wdata);
    int m;
    logic [31:0] mask;
    m = macro_of(sel);
    if (sel == 4'd10) begin
      shadow_mask = wdata;
    end else if (m >= 0) begin
      mask = m < 8 ? (shadow_mask & 32'h0000_ffff) : shadow_mask;
      shadow_data[m][addr] = (shadow_data[m][addr] & ~mask) | (wdata & mask);
      shadow_known[m][addr] = shadow_known[m][addr] | mask;
    end
  endtask

  task automatic bist_read_model(input logic [3:0] sel, input logic [7:0] addr, output logic [31:0] value,
                                 output logic [31:0] known);
    int m;
    m = macro_of(sel);
    if (sel == 4'd10) begin
      value = shadow_mask;
      known = '1;
    end else if (m >= 0) begin
      value = shadow_data[m][addr];
      known = shadow_known[m][addr] | (m < 8 ? 32'hffff_0000 : 32'h0);
    end else begin
      value = '0;
      known = '1;
    end
  endtask

  always @(negedge clk_out) begin
    if (out_lead > 0.0) #(out_lead);
    out_step();
  end

  task automatic out_step();
    bit transfer;
    transfer = out_valid_seen && out_ready;

    if (out_reset_count == 0) begin
      assert_out_reset(10);
      transfer = 1'b0;
    end else if (out_reset_left > 0) begin
      out_reset_left--;
      if (out_reset_left == 0) begin
        rst_out_n = 1'b1;
        out_reset_release = out_cycle;
      end
    end

    // every frame in the block is lost once the output domain has seen the core reset
    if (core_resets_closed != core_resets_seen && core_reset_edges >= 5) begin
      core_resets_closed = core_resets_seen;
      link_frames_mark = frames_checked;
      abandon_frame("core reset");
      if (accepted_total > out_next)
        $display("note: frames %0d to %0d dropped at the core reset", accepted_frame[out_next],
                 accepted_frame[accepted_total - 1]);
      frames_dropped += accepted_total - out_next;
      out_next = accepted_total;
      skip_allowed = 1'b0;
    end

    if (transfer) take_beat();

    // a pulse between the last step and the rising edge stopped that edge's transfer
    out_pulse_step = out_pulse_pending;
    if (out_pulse_pending) begin
      out_pulse_pending = 1'b0;
      out_pulses_done++;
      abandon_frame("output reset pulse");
      out_pulse_frames_mark = out_next;
      skip_allowed = 1'b0;
      first_after_reset = 1'b1;
    end

    if (out_reset_count > 0 && core_reset_count > 0) out_checks();
    if (link_drop_edge >= 0) link_drop_checks();

    if (out_beat == 0 && !out_valid) idle_cycles++;
    else idle_cycles = 0;

    out_triggers();
    drive_out_ready();

    out_valid_seen = out_valid;
    out_first_seen = out_first;
    out_last_seen = out_last;
    out_data_seen = out_data;
    if (!rst_out_n) out_valid_seen = 1'b0;
    out_step_time = $realtime;
  endtask

  task automatic assert_out_reset(input int cycles);
    rst_out_n = 1'b0;
    out_reset_left = cycles;
    out_reset_count++;
    skip_allowed = 1'b0;
    if (out_reset_count > 1) begin
      $display("note: %t: rst_out_n asserted at beat %0d of the output stream", $realtime, out_beat);
      // the core may already be reading the next frame
      if (out_beat > 0) skip_allowed = FRAME_BEATS - out_beat <= 24;
      else skip_allowed = 1'b1;
      abandon_frame("output reset");
    end
    first_after_reset = 1'b1;
    out_valid_seen = 1'b0;
  endtask

  task automatic out_triggers();
    if (out_reset_test && rst_out_n) begin
      if (out_reset_count == 1 && out_next == 2 && out_beat == 60) assert_out_reset(4);
      else if (out_reset_count == 2 && frames_checked >= 5 && idle_cycles >= 20 && out_cycle - out_reset_release > 50)
        assert_out_reset(3);
      else if (out_reset_count == 3 && !out_pulse_wanted && !out_pulse_pending && out_pulses_started < OUT_PULSES
               && out_cycle - out_reset_release > 50 && out_next >= out_pulse_frames_mark
               && out_beat == 30 + (out_pulses_started * 37) % 90 && out_valid === 1'b1)
        out_pulse_wanted = 1'b1;
    end
    if (core_reset_test && core_reset_requests == 0 && out_next == 2 && out_beat == 80)
      core_reset_requests++;

    // link drops follow the two resets, each in a frame sent after the last reset closed; the
    // last waits on the final data beat, so the status word is the one that must not load
    if (core_reset_test && core_reset_count >= 3 && rst_core_n && !link_stalled && link_drops_started < LINK_DROPS
        && frames_checked > link_frames_mark && out_beat == link_drop_beat(link_drops_started) && out_valid === 1'b1)
    begin
      link_stalled = 1'b1;
      link_fill_left = LINK_FILL_EDGES;
      link_drops_started++;
    end
  endtask

  // rst_out_n pulses of 0.3 ns to a clk_core period, started at a clk_core edge plus a step of
  // that period, and placed in steps of the clk_out period against the last clk_out edge
  function automatic real pulse_width(input int pulse);
    case (pulse % PULSE_WIDTHS)
      0: return 0.3;
      PULSE_WIDTHS - 1: return core_period;
      default: return real'(pulse % PULSE_WIDTHS);
    endcase
  endfunction

  initial begin
    real offset;
    real width;
    real phase;
    real low;
    int  bin;
    forever begin
      wait (out_pulse_wanted);
      offset = core_period * (real'(out_pulses_started) + 0.5) / real'(OUT_PULSES);
      width = pulse_width(out_pulses_started);
      bin = (out_pulses_started * 3 + out_pulses_started / PULSE_WIDTHS) % PULSE_PHASES;
      low = OUT_PERIOD * real'(bin) / real'(PULSE_PHASES);
      do begin
        @(posedge clk_core);
        if (core_lead > 0.0) #(core_lead);
        phase = $realtime + offset - out_rise_time;
        phase = phase - OUT_PERIOD * $floor(phase / OUT_PERIOD);
      end while (phase < low || phase >= low + OUT_PERIOD / real'(PULSE_PHASES));
      #(offset);
      out_pulse_wanted = 1'b0;
      out_pulses_started++;
      $display("note: %t: rst_out_n pulse %0d of %.3f ns, %.3f ns after a clk_core edge and %.3f ns after a clk_out edge, at beat %0d",
               $realtime, out_pulses_started, width, offset, phase, out_beat);
      if (out_step_time > out_rise_time) out_valid_seen = 1'b0;
      out_pulse_pending = 1'b1;
      rst_out_n = 1'b0;
      #(width);
      rst_out_n = 1'b1;
    end
  end

  function automatic int link_drop_beat(input int drop);
    case (drop)
      0: return 40;
      1: return 100;
      default: return FRAME_BEATS - 2;
    endcase
  endfunction

  task automatic link_drop_checks();
    if (out_cycle == link_drop_edge - 1 && out_valid !== 1'b1)
      out_error($sformatf("link drop %0d: out_valid fell before clk_out edge %0d", link_drops_started,
                          link_drop_edge));
    if (out_cycle == link_drop_edge) begin
      if (out_valid !== 1'b0)
        out_error($sformatf("link drop %0d: out_valid still high after clk_out edge %0d", link_drops_started,
                            link_drop_edge));
      link_drop_edge = -1;
      link_stalled = 1'b0;
      link_drops_placed++;
    end
  endtask

  task automatic drive_out_ready();
    if (link_stalled) begin
      out_ready = link_drop_edge >= 0 && out_cycle == link_drop_edge - 1;
      if (link_fill_left > 0) begin
        link_fill_left--;
        if (link_fill_left == 0) link_drop_wanted = 1'b1;
      end
    end else if (long_stall_left > 0) begin
      long_stall_left--;
      out_ready = 1'b0;
    end else if (out_long_stalls && long_stalls_done == 0 && out_next == 1 && out_beat == 30) begin
      long_stall_left = 4000;
      long_stalls_done++;
      out_ready = 1'b0;
    end else if (out_long_stalls && long_stalls_done == 1 && out_next == 4 && out_beat == 100) begin
      long_stall_left = 6000;
      long_stalls_done++;
      out_ready = 1'b0;
    end else if (out_long_stalls && long_stalls_done == 2 && frames_checked >= 7 && out_beat == 0 && out_valid) begin
      long_stall_left = 3000;
      long_stalls_done++;
      out_ready = 1'b0;
    end else if (out_slow) begin
      out_ready = $urandom_range(3) == 0;
    end else if (out_random_stalls) begin
      if (stall_left > 0) begin
        stall_left--;
        out_ready = 1'b0;
      end else if ($urandom_range(7) == 0) begin
        stall_left = $urandom_range(5);
        out_ready = 1'b0;
      end else begin
        out_ready = 1'b1;
      end
    end else begin
      out_ready = 1'b1;
    end
  endtask

  task automatic out_checks();
    bit exempt;
    if ($isunknown(out_valid)) out_error("out_valid is unknown");
    if (out_valid === 1'b1 && ($isunknown(out_data) || $isunknown(out_first) || $isunknown(out_last)))
      out_error("out_data, out_first or out_last unknown while out_valid is high");
    if (!rst_out_n && out_valid !== 1'b0) out_error("out_valid high while rst_out_n is asserted");
    if (!rst_core_n && core_reset_edges >= 4 && out_valid !== 1'b0)
      out_error($sformatf("out_valid still high %0d clk_out edges into the core reset", core_reset_edges));

    // out_data_seen is the beat offered or held at the last step, so an edge at which out_valid
    // falls is held to the rule as well
    if (out_valid === 1'b0 && out_data !== out_data_seen && !out_pulse_step)
      out_error($sformatf("out_data changed while out_valid is low: %h to %h", out_data_seen, out_data));
    if (out_valid === 1'b0 && {out_first, out_last} !== 2'b00)
      out_error($sformatf("out_first %b out_last %b while out_valid is low", out_first, out_last));

    exempt = !rst_out_n || !rst_core_n || core_reset_edges <= 6 || out_pulse_step;
    if (out_valid_seen && !out_ready && !exempt) begin
      if (out_valid !== 1'b1)
        out_error($sformatf("out_valid fell without a transfer at beat %0d of the output stream", out_beat));
      else if ({out_data, out_first, out_last} !== {out_data_seen, out_first_seen, out_last_seen})
        out_error($sformatf("output beat changed while waiting for out_ready: %h to %h", out_data_seen, out_data));
    end
  endtask

  task automatic take_beat();
    out_progress_cycle = out_edge_core_cycle;
    if (out_first_seen && out_beat > 0) begin
      out_error($sformatf("out_first at beat %0d of frame %0d", out_beat, out_frame));
      abandon_frame("a new out_first");
    end
    if (out_beat == 0 && !out_first_seen)
      out_error($sformatf("first beat%s without out_first: out_data %h", first_after_reset ? " after an output reset" : "",
                          out_data_seen));
    first_after_reset = 1'b0;
    if (out_beat == 0) begin
      if (out_next >= accepted_total) begin
        out_error($sformatf("beat outside a frame: out_data %h out_first %b out_last %b", out_data_seen,
                            out_first_seen, out_last_seen));
        return;
      end
      out_frame = accepted_frame[out_next];
      out_alternate = skip_allowed && out_next + 1 < accepted_total ? accepted_frame[out_next + 1] : -1;
    end
    frame_buffer[out_beat] = {out_last_seen, out_first_seen, out_data_seen};
    out_beat++;
    if (out_beat == FRAME_BEATS) complete_frame();
  endtask

  function automatic int compare_frame(input int frame, input int beats, input bit report);
    int differ;
    logic [33:0] expected;
    differ = 0;
    for (int b = 0; b < beats; b++) begin
      expected = expected_lines[frame * FRAME_BEATS + b][33:0];
      if (frame_buffer[b] !== expected) begin
        differ++;
        if (report && mismatch_reports < REPORT_LIMIT) begin
          mismatch_reports++;
          $display("mismatch: frame %0d beat %0d: out_data %h out_first %b out_last %b, expected %h %b %b", frame, b,
                   frame_buffer[b][31:0], frame_buffer[b][32], frame_buffer[b][33], expected[31:0], expected[32],
                   expected[33]);
        end
      end
    end
    return differ;
  endfunction

  task automatic complete_frame();
    int differ;
    int chosen;
    chosen = out_frame;
    differ = compare_frame(out_frame, FRAME_BEATS, 1'b0);
    if (differ != 0 && out_alternate >= 0 && compare_frame(out_alternate, FRAME_BEATS, 1'b0) == 0) begin
      $display("note: frame %0d dropped at the output reset, frame %0d follows", out_frame, out_alternate);
      frames_dropped++;
      out_next++;
      chosen = out_alternate;
      differ = 0;
    end
    if (differ != 0) begin
      void'(compare_frame(out_frame, FRAME_BEATS, 1'b1));
      out_error($sformatf("frame %0d: %0d of %0d beats differ", out_frame, differ, FRAME_BEATS));
    end
    frame_done_cycle[chosen] = out_edge_core_cycle;
    frames_checked++;
    out_next++;
    out_beat = 0;
    skip_allowed = 1'b0;
  endtask

  task automatic abandon_frame(input string cause);
    int differ;
    if (out_beat == 0) return;
    differ = compare_frame(out_frame, out_beat, 1'b1);
    if (differ != 0)
      out_error($sformatf("frame %0d: %0d of the %0d beats sent before the %s differ", out_frame, differ, out_beat,
                          cause));
    $display("note: frame %0d dropped at the %s after %0d beats", out_frame, cause, out_beat);
    frames_dropped++;
    out_next++;
    out_beat = 0;
  endtask

  // case files
  task automatic load_cases();
    string in_path;
    string expected_path;
    int expected_count;
    int left;
    logic [35:0] line;
    in_path = {"tests/cases/", test_name, ".in.hex"};
    expected_path = {"tests/cases/", test_name, ".exp.hex"};
    for (int i = 0; i < IN_DEPTH; i++) begin
      in_lines[i] = '0;
      frame_of_beat[i] = -1;
    end
    for (int i = 0; i < EXP_DEPTH; i++) expected_lines[i] = '0;
    $readmemh(in_path, in_lines);
    $readmemh(expected_path, expected_lines);

    // $readmemh only warns about a missing file, and the end marker shows that the file was read
    in_beats = -1;
    for (int i = 0; i < IN_DEPTH && in_beats < 0; i++)
      if (in_lines[i][35] === 1'b1) in_beats = i;
    expected_count = -1;
    for (int i = 0; i < EXP_DEPTH && expected_count < 0; i++)
      if (expected_lines[i][35] === 1'b1) expected_count = i;
    if (in_beats < 0 || expected_count < 0) begin
      main_error($sformatf("no end marker in %s or %s", in_path, expected_path));
      return;
    end
    if (in_lines[in_beats] !== 36'h8_0000_0000 || expected_lines[expected_count] !== 36'h8_0000_0000)
      main_error("end marker is not 800000000");

    left = 0;
    for (int i = 0; i < in_beats; i++) begin
      line = in_lines[i];
      if ($isunknown(line)) main_error($sformatf("%s line %0d is unreadable", in_path, i));
      if (left > 0) begin
        if (line[34]) main_error($sformatf("%s beat %0d marked as a header inside a frame", in_path, i));
        left--;
      end else if (line[34]) begin
        if (!line[32] || line[31:24] != 8'ha5)
          main_error($sformatf("%s beat %0d marked as a header is not a frame header", in_path, i));
        frame_of_beat[i] = frame_total;
        frame_total++;
        left = DATA_BEATS;
      end else if (line[32] && line[31:24] == 8'ha5) begin
        main_error($sformatf("%s beat %0d is a frame header without the marker", in_path, i));
      end
    end
    if (left > 0) main_error($sformatf("%s ends inside a frame", in_path));
    if (frame_total == 0 || frame_total > MAX_FRAMES)
      main_error($sformatf("%s holds %0d frames", in_path, frame_total));
    if (expected_count != frame_total * FRAME_BEATS)
      main_error($sformatf("%s holds %0d beats for %0d frames", expected_path, expected_count, frame_total));
    for (int i = 0; i < expected_count; i++) begin
      line = expected_lines[i];
      if ($isunknown(line) || line[34] || line[32] != (i % FRAME_BEATS == 0) ||
          line[33] != (i % FRAME_BEATS == FRAME_BEATS - 1))
        main_error($sformatf("%s line %0d has wrong flags", expected_path, i));
    end
    $display("case %s: %0d input beats, %0d frames", test_name, in_beats, frame_total);
  endtask

  // memory test access
  task automatic bist_cycle(input logic [3:0] sel, input logic [7:0] addr, input logic [31:0] wdata, input bit we,
                            input bit re);
    bist_sel = sel;
    bist_addr = addr;
    bist_wdata = wdata;
    bist_we = we;
    bist_re = re;
    @(negedge clk_core);
    bist_we = 1'b0;
    bist_re = 1'b0;
  endtask

  task automatic bist_write(input logic [3:0] sel, input logic [7:0] addr, input logic [31:0] wdata);
    bist_cycle(sel, addr, wdata, 1'b1, 1'b0);
  endtask

  task automatic bist_read(input logic [3:0] sel, input logic [7:0] addr);
    bist_cycle(sel, addr, '0, 1'b0, 1'b1);
  endtask

  function automatic logic [31:0] pattern(input int target, input int addr);
    logic [31:0] x;
    x = (target * 256 + addr + 1) * 32'h9e37_79b1;
    return x ^ (x >> 15);
  endfunction

  task automatic bist_enter(input bit busy);
    int waited;
    int outstanding;
    longint start;
    start = core_cycle;
    bist_en = 1'b1;
    repeat (3) @(negedge clk_core);
    // with a frame still arriving access cannot be granted yet, and both requests must be ignored
    if (busy) begin
      if (bist_ready !== 1'b0) main_error("bist_ready high while a frame is arriving");
      bist_write(4'd10, 8'd0, 32'h0);
      bist_read(4'd10, 8'd0);
    end
    waited = 0;
    while (bist_ready !== 1'b1 && waited < BIST_READY_LIMIT) begin
      @(negedge clk_core);
      waited++;
    end
    if (bist_ready !== 1'b1) begin
      main_error($sformatf("bist_ready not high %0d cycles after bist_en", BIST_READY_LIMIT));
      finish_run();
    end
    outstanding = (accepted_total - out_next) * FRAME_BEATS - out_beat;
    $display("note: %t: bist_ready %0d cycles after bist_en, %0d output beats outstanding", $realtime,
             core_cycle - start, outstanding);
    if (outstanding > 24) main_error($sformatf("bist_ready high with %0d output beats outstanding", outstanding));
    bist_active = 1'b1;
    @(negedge clk_core);
  endtask

  task automatic bist_leave();
    repeat (6) @(negedge clk_core);
    bist_active = 1'b0;
    bist_en = 1'b0;
    repeat (3) @(negedge clk_core);
    if (bist_ready !== 1'b0) main_error("bist_ready still high three cycles after bist_en fell");
  endtask

  task automatic read_flags_clear();
    bist_read(4'd10, 8'd0);
    for (int a = 0; a < 256; a++) bist_read(a < 128 ? 4'd8 : 4'd11, 8'(a));
    for (int a = 0; a < 256; a++) bist_read(a < 128 ? 4'd12 : 4'd9, 8'(a));
  endtask

  task automatic memory_test();
    logic [3:0] write_sel [10];
    logic [3:0] read_sel_of [10];
    logic [3:0] masked_sel [12];
    write_sel = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd12};
    read_sel_of = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd11, 4'd9};
    masked_sel = '{4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd11, 4'd12};

    read_flags_clear();

    // every word of every macro, then its complement
    for (int pass = 0; pass < 2; pass++)
      for (int m = 0; m < 10; m++) begin
        for (int a = 0; a < 256; a++)
          bist_write(pass == 0 ? write_sel[m] : read_sel_of[m], 8'(a), pass == 0 ? pattern(m, a) : ~pattern(m, a));
        for (int a = 0; a < 256; a++) bist_read(pass == 0 ? read_sel_of[m] : write_sel[m], 8'(a));
      end

    // read in the cycle after a write
    for (int m = 0; m < 12; m++)
      for (int a = 0; a < 4; a++) begin
        bist_write(masked_sel[m], 8'(a * 67 + m), pattern(m + 20, a));
        bist_read(masked_sel[m], 8'(a * 67 + m));
      end

    // masked writes
    bist_write(4'd10, 8'd0, 32'h5a3c_96f0);
    bist_read(4'd10, 8'd0);
    for (int m = 0; m < 12; m++)
      for (int a = 0; a < 8; a++) bist_write(masked_sel[m], 8'(a * 31 + 5), $urandom);
    bist_write(4'd10, 8'd0, 32'hffff_0000);
    bist_read(4'd10, 8'd0);
    for (int m = 0; m < 12; m++)
      for (int a = 0; a < 8; a++) bist_write(masked_sel[m], 8'(a * 31 + 9), $urandom);
    bist_write(4'd10, 8'd0, 32'h0000_8001);
    for (int m = 0; m < 12; m++)
      for (int a = 0; a < 8; a++) bist_write(masked_sel[m], 8'(a * 31 + 13), $urandom);
    bist_write(4'd10, 8'd0, 32'hffff_ffff);
    bist_read(4'd10, 8'd0);
    for (int m = 0; m < 12; m++)
      for (int a = 0; a < 8; a++) begin
        bist_read(masked_sel[m], 8'(a * 31 + 5));
        bist_read(masked_sel[m], 8'(a * 31 + 9));
        bist_read(masked_sel[m], 8'(a * 31 + 13));
      end

    // a write with a read is only a write
    bist_cycle(4'd3, 8'd7, 32'h0000_1234, 1'b1, 1'b1);
    repeat (5) @(negedge clk_core);
    bist_cycle(4'd9, 8'd200, 32'h8765_4321, 1'b1, 1'b1);
    repeat (5) @(negedge clk_core);
    bist_read(4'd3, 8'd7);
    bist_read(4'd12, 8'd200);

    // a read returns the word as of its sampling edge, whatever is written after it
    for (int target = 0; target < 3; target++)
      for (int gap = 1; gap <= 3; gap++) begin
        bist_write(masked_sel[target * 5], 8'(gap * 41), 32'h1234_5678 ^ 32'(gap));
        bist_read(masked_sel[target * 5], 8'(gap * 41));
        repeat (gap - 1) @(negedge clk_core);
        bist_write(masked_sel[target * 5], 8'(gap * 41), 32'h9abc_def0 ^ 32'(gap));
        repeat (4) @(negedge clk_core);
      end
    bist_write(4'd10, 8'd0, 32'h1234_5678);
    for (int gap = 1; gap <= 3; gap++) begin
      bist_read(4'd10, 8'd0);
      repeat (gap - 1) @(negedge clk_core);
      bist_write(4'd10, 8'd0, 32'h9abc_def0);
      repeat (4) @(negedge clk_core);
      bist_write(4'd10, 8'd0, 32'h1234_5678);
    end
    bist_write(4'd10, 8'd0, 32'hffff_ffff);

    // unused targets
    for (int sel = 13; sel < 16; sel++) begin
      bist_write(4'(sel), 8'd1, 32'hffff_ffff);
      bist_read(4'd5, 8'd1);
      bist_read(4'(sel), 8'd1);
    end
    bist_read(4'd8, 8'd1);
    bist_read(4'd12, 8'd1);
  endtask

  task automatic bist_program();
    int trigger;
    int race_header [RACE_FRAMES];
    int found;
    int offset;
    if (frame_total < RACE_FRAMES + 3) begin
      main_error($sformatf("the bist case needs at least %0d frames", RACE_FRAMES + 3));
      return;
    end
    trigger = (frame_total - RACE_FRAMES) / 2;
    found = 0;
    for (int i = 0; i < in_beats; i++)
      if (frame_of_beat[i] >= frame_total - RACE_FRAMES) begin
        race_header[found] = i;
        found++;
      end
    held_header = race_header[0];

    // requests without bist_en are ignored while frame 0 arrives
    wait (accepted_total >= 1 && data_left > 0 && data_left < 200);
    @(negedge clk_core);
    bist_write(4'd10, 8'd0, 32'h0);
    bist_write(4'd8, 8'd3, 32'hffff_ffff);
    bist_write(4'd11, 8'd4, 32'hffff_ffff);
    bist_write(4'd0, 8'd5, 32'h0000_a5a5);
    bist_read(4'd10, 8'd0);
    bist_read(4'd8, 8'd3);

    // test access requested two beats before a last data beat that the source then holds back a cycle
    bubble_before_last[LATE_BIST_FRAME] = 1'b1;
    wait (accepted_total == LATE_BIST_FRAME + 1 && data_left == 3);
    $display("note: %t: bist_en raised with 3 data beats of frame %0d to come", $realtime, LATE_BIST_FRAME);
    bist_enter(1'b1);
    bist_read(4'd10, 8'd0);
    bist_leave();
    if (bubbles_made != 1) main_error("the source pause before the last data beat was not made");

    wait (accepted_total > trigger && data_left > 0 && data_left <= DATA_BEATS - 100);
    @(negedge clk_core);
    $display("note: %t: bist_en raised with frame %0d half received", $realtime, trigger);
    bist_enter(1'b1);
    memory_test();
    bist_write(4'd10, 8'd0, 32'h0f0f_3c3c);
    bist_leave();

    // bist_en raised from three cycles before to three cycles after a header is offered to an idle block
    for (int race = 0; race < RACE_FRAMES; race++) begin
      wait (in_index == race_header[race] && accepted_total == out_next && out_beat == 0 && in_ready === 1'b1);
      repeat (20) @(negedge clk_core);
      offset = race - RACE_FRAMES / 2;
      $display("note: %t: bist_en raised %0d cycles from the offer of the header of frame %0d", $realtime, offset,
               frame_total - RACE_FRAMES + race);
      if (offset < 0) begin
        bist_en = 1'b1;
        repeat (-offset) @(negedge clk_core);
      end
      held_header = race + 1 < RACE_FRAMES ? race_header[race + 1] : -1;
      if (offset > 0) repeat (offset) @(negedge clk_core);
      bist_enter(1'b0);
      bist_read(4'd10, 8'd0);
      bist_leave();
      repeat (int'(CLEAR_MAX) + 10) @(negedge clk_core);
    end
  endtask

  // the mask is kept across test access and set to all ones by a core reset
  task automatic bist_final_check();
    $display("note: %t: test access after the last frame", $realtime);
    bist_enter(1'b0);
    read_flags_clear();
    bist_leave();
    repeat (int'(CLEAR_MAX) + 10) @(negedge clk_core);

    core_reset_requests++;
    wait (!rst_core_n);
    wait (rst_core_n);
    repeat (int'(CLEAR_MAX) + 10) @(negedge clk_core);
    $display("note: %t: test access after a core reset", $realtime);
    bist_enter(1'b0);
    read_flags_clear();
    bist_leave();
    repeat (int'(CLEAR_MAX) + 10) @(negedge clk_core);
  endtask

  // completion
  task automatic wait_for_completion();
    do @(negedge clk_core);
    while (in_index < in_beats || data_left != 0 || out_next < accepted_total || out_beat != 0 || !rst_core_n ||
           !rst_out_n);
  endtask

  task automatic watchdog(input string cause);
    $display("state: input beat %0d of %0d, %0d frames accepted, %0d sent or dropped, output beat %0d", in_index,
             in_beats, accepted_total, out_next, out_beat);
    $display("state: in_valid %b in_ready %b out_valid %b out_ready %b bist_en %b bist_ready %b", in_valid, in_ready,
             out_valid, out_ready, bist_en, bist_ready);
    $display("BENCH FAIL watchdog: %s, %0d errors before", cause, main_errors + core_errors + out_errors);
    $finish;
  endtask

  task automatic final_checks();
    longint span;
    longint figure;
    repeat (1500) @(negedge clk_out);
    @(negedge clk_core);
    if (in_ready !== 1'b1) main_error("in_ready low with the block idle");
    if (out_valid !== 1'b0) main_error("out_valid high after the last frame");
    if (bist_ready !== 1'b0) main_error("bist_ready high after the run");
    if (clear_watch) main_error("in_ready never rose after the last clear");

    if (!core_reset_test && accepted_total != frame_total)
      main_error($sformatf("%0d of %0d frames accepted", accepted_total, frame_total));
    if (!core_reset_test && !out_reset_test && (frames_checked != frame_total || frames_dropped != 0))
      main_error($sformatf("%0d of %0d frames received, %0d dropped", frames_checked, frame_total, frames_dropped));
    if (core_reset_test && core_reset_count != 3 + LINK_DROPS) main_error("core reset triggers did not all fire");
    if (core_reset_test && link_drops_placed != LINK_DROPS)
      main_error($sformatf("%0d of %0d link drops placed", link_drops_placed, LINK_DROPS));
    if (out_reset_test && out_reset_count != 3) main_error("output reset triggers did not all fire");
    if (out_reset_test && out_pulses_done != OUT_PULSES)
      main_error($sformatf("%0d of %0d output reset pulses made", out_pulses_done, OUT_PULSES));
    if (out_reset_test && (frames_dropped < 1 + OUT_PULSES || frames_dropped > 3 + OUT_PULSES))
      main_error($sformatf("%0d frames dropped at two output resets and %0d pulses", frames_dropped, OUT_PULSES));
    if (out_long_stalls && long_stalls_done != 3) main_error("long output stalls did not all happen");
    if (bist_test && core_reset_count != 2) main_error("the core reset after test access did not happen");
    if (late_test && bubbles_made != LATE_PAUSED)
      main_error($sformatf("%0d of %0d source pauses before a last data beat made", bubbles_made, LATE_PAUSED));
    if (late_test && last_beat_stalls == 0) main_error("no write-back stall met a last data beat");
    if (bist_test && bist_reads_checked < 5000)
      main_error($sformatf("only %0d test reads checked", bist_reads_checked));
    $display("frames: %0d accepted, %0d checked, %0d dropped; longest input stall %0d cycles, %0d inside a frame",
             accepted_total, frames_checked, frames_dropped, input_stall_max, frame_ready_low_max);
    if (schedule_check) begin
      $display("schedule: %0d write-back stalls, %0d sweeps joined to the one before", stalls_seen, sweep_joins);
      if (sweep_joins < frame_total / 2)
        main_error($sformatf("only %0d of %0d frames started their sweep 1 without a gap", sweep_joins, frame_total));
    end

    if (measure_figure) begin
      if (frame_total < 6 || frame_done_cycle[4] < 0 || frame_done_cycle[frame_total - 1] < 0) begin
        main_error("frame cycles not measured");
      end else begin
        span = longint'(frame_total) - 5;
        figure = (frame_done_cycle[frame_total - 1] - frame_done_cycle[4] + span - 1) / span;
        $display("FIGURE %s %0d", figure_name, figure);
        if (test_name == "workload" && figure > FRAME_CYCLES_LIMIT)
          main_error($sformatf("%0d cycles a frame, more than %0d", figure, FRAME_CYCLES_LIMIT));
      end
    end
  endtask

  initial begin
    longint progress;
    wait (cycle_limit > 0);
    forever begin
      repeat (1000) @(negedge clk_core);
      progress = in_progress_cycle > out_progress_cycle ? in_progress_cycle : out_progress_cycle;
      if (core_cycle - progress > STALL_LIMIT) watchdog($sformatf("no beat moved for %0d cycles", STALL_LIMIT));
      if (core_cycle > cycle_limit) watchdog("run time limit reached");
    end
  end

  task automatic finish_run();
    int total;
    total = main_errors + core_errors + out_errors;
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", total);
    $finish;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 7.1428;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("core_lead_ns=%f", core_lead)) core_lead = 0.0;
    if (!$value$plusargs("out_lead_ns=%f", out_lead)) out_lead = 0.0;
    if (!$value$plusargs("reset_latency_ns=%f", reset_latency)) reset_latency = 0.0;
    void'($urandom(seed));
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_done_cycle[f] = -1;
      bubble_before_last[f] = 1'b0;
    end

    // an if chain, since Icarus takes the first item of a case on strings
    if (test_name == "workload") begin
      measure_figure = 1'b1;
      schedule_check = 1'b1;
      figure_name = "frame_cycles";
    end else if (test_name == "linerate") begin
      pacing = PACE_LINE;
      measure_figure = 1'b1;
      figure_name = "linerate_frame_cycles";
    end else if (test_name == "limits" || test_name == "config") begin
    end else if (test_name == "erasures") begin
      pacing = PACE_RANDOM;
    end else if (test_name == "dr2" || test_name == "heavy") begin
      pacing = PACE_RANDOM;
      out_random_stalls = 1'b1;
    end else if (test_name == "core_reset") begin
      core_reset_test = 1'b1;
    end else if (test_name == "out_reset") begin
      out_reset_test = 1'b1;
    end else if (test_name == "backpressure") begin
      out_random_stalls = 1'b1;
      out_long_stalls = 1'b1;
      late_test = 1'b1;
      for (int f = LATE_FIRST + LATE_STALLED; f < LATE_FIRST + LATE_STALLED + LATE_PAUSED; f++)
        bubble_before_last[f] = 1'b1;
    end else if (test_name == "bist") begin
      bist_test = 1'b1;
    end else if (test_name == "solve") begin
      out_slow = 1'b1;
    end else begin
      main_error($sformatf("unknown test %s", test_name));
    end

    if (core_reset_test && OUT_PERIOD - 2.0 * LINK_MARGIN - out_lead - reset_latency < LINK_WINDOW)
      main_error($sformatf("out_lead_ns %.3f and reset_latency_ns %.3f leave no window for the link drops", out_lead,
                           reset_latency));

    load_cases();
    if (main_errors != 0) finish_run();
    cycle_limit = longint'(in_beats) * 4 + 60000;

    fork
      forever #(core_period / 2.0) clk_core = ~clk_core;
      begin
        #(OUT_PHASE);
        forever begin
          clk_out = 1'b1;
          #(OUT_PERIOD / 2.0);
          clk_out = 1'b0;
          #(OUT_PERIOD / 2.0);
        end
      end
    join_none

    if (bist_test) bist_program();
    wait_for_completion();
    if (bist_test) bist_final_check();
    final_checks();
    finish_run();
  end

endmodule
