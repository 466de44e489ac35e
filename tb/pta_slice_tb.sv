// pta_slice testbench

`timescale 1ns/1ps

// Latency records of the RTL probes
`ifdef PTA_LATENCY_PROBES
package pta_latency_pkg;

  localparam int LOOP_LIMIT       = 6;
  localparam int WRITE_BACK_LIMIT = 10;

  bit     header_probe_bound = 1'b0;
  bit     loop_probe_bound   = 1'b0;
  longint header_cycles [$];
  int     issued        = 0;
  int     measured      = 0;
  int     unknown       = 0;
  int     cleared       = 0;
  int     pending       = 0;
  int     loop_worst    = 0;
  int     header_worst  = 0;
  int     header_spread [32];
  int     close_reads   = 0;
  int     forwarded     = 0;
  int     compared      = 0;
  int     loop_late     = 0;
  int     header_late   = 0;
  int     failures      = 0;

endpackage
`endif

module pta_slice_tb;

  parameter int PIXEL_LANES = 12;

  localparam int MAX_EVENTS     = 16384;
  localparam int MAX_EPOCHS     = 256;
  localparam int MAX_FLAGS      = 8192;
  localparam int MAX_CANDIDATES = 64;
  localparam int MAX_POSITIONS  = 64;
  localparam int ERROR_LIMIT    = 40;

  localparam int MODE_EXACT   = 0;
  localparam int MODE_ORDERED = 1;
  localparam int MODE_DROPPED = 2;
  localparam int MODE_ANY     = 3;

  localparam real DRIVE_NS  = 0.08;
  localparam real SAMPLE_NS = 0.05;
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_OUTPUT_DELAY_NS = 2.0;

  // ports
  logic         core_clk;
  logic         core_rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [255:0] rx_tdata;
  logic [31:0]  rx_tkeep;
  logic         rx_tlast;
  logic         rx_tuser;
  logic         rx_tvalid;
  logic         rx_tready;
  logic [79:0]  ptp_time;
  logic [15:0]  ptp_alarm;
  logic [63:0]  evt_tdata;
  logic         evt_tvalid;
  logic         evt_tready;
  logic         csr_req;
  logic         csr_write;
  logic [13:0]  csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // The lanes build passes PIXEL_LANES down; the sign-off build keeps the slice's default.
`ifdef PTA_LANES_OVERRIDE
  pta_slice #(.PIXEL_LANES(PIXEL_LANES)) dut (.*);
`else
  pta_slice dut (.*);
`endif

  // latency probes
  // The probes read signals inside the RTL, which sign-off's bench may not do and a netlist does not keep. They are
  // therefore built only with PTA_LATENCY_PROBES, which make latency sets.
`ifdef PTA_LATENCY_PROBES
  bind pta_parser pta_latency_header_probe u_latency_header_probe (
    .clk  (clk),
    .rst_n(rst_n),
    .issue(descriptor_valid)
  );

  bind pta_buffer_model pta_latency_loop_probe u_latency_loop_probe (
    .clk            (clk),
    .rst_n          (rst_n),
    .lookup_valid   (lookup_valid),
    .hit            (lookup_entry.hit),
    .flow           (lookup_entry.flow),
    .timing_enable  (timing_enable),
    .timing_write   (timing_write),
    .sequence_enable(sequence_enable),
    .sequence_write (sequence_write),
    .address        (state_address),
    .stage1         (in_stage1),
    .stage2         (in_stage2),
    .forward        (stage1_forward),
    .timing_use     (stage1_timing_use),
    .sequence_use   (stage1_sequence_use),
    .write_back     (in_stage4),
    .timing_update  (stage4_update_timing),
    .sequence_update(stage4_update_sequence),
    .taken_timing   ({trs_recip, vrx_limit, cmax_limit, drain_ref, vrx_fill_old, cmax_fill_old, vrx_peak_old,
                      cmax_peak_old}),
    .taken_sequence ({ssrc_old, highest_old, rtp_time_old}),
    .taken_counters ({lost_old, late_old, ssrc_mismatch_old, vrx_violations_old, cmax_violations_old,
                      reported_old}),
    .written_timing ({timing_write_data.trs_recip, timing_write_data.vrx_limit, timing_write_data.cmax_limit,
                      timing_write_data.drain_ref, timing_write_data.vrx_fill, timing_write_data.cmax_fill,
                      timing_write_data.vrx_peak, timing_write_data.cmax_peak}),
    .written_sequence({sequence_write_data.ssrc, sequence_write_data.highest, sequence_write_data.rtp_time}),
    .written_counters({sequence_write_data.lost, sequence_write_data.late, sequence_write_data.ssrc_mismatch,
                       sequence_write_data.vrx_violations, sequence_write_data.cmax_violations,
                       sequence_write_data.reported})
  );
`endif

  // run state
  string test_name;
  real   core_period = 0.941;
  int    errors = 0;
  bit    started = 0;
  bit    core_done = 0;
  bit    reg_done = 0;
  bit    flags [MAX_FLAGS];

  // statistics
  longint cycle = 0;
  int     beats_accepted = 0;
  int     packets_started = 0;
  int     events_received = 0;
  int     register_accesses = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == ERROR_LIMIT) $display("further errors are counted but not printed");
  endtask

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    core_clk = 1'b0;
    #0.37;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    reg_clk = 1'b0;
    #1.13;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // resets
  realtime core_release_time = 0;
  realtime core_assert_time = 0;
  realtime write_ack_time = 0;

  task automatic pulse_core_reset(input int delay_ps, input int length_ps);
    fork
      begin
        #(delay_ps / 1000.0);
        core_rst_n = 1'b0;
        #(length_ps / 1000.0);
        core_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic pulse_reg_reset(input int delay_ps, input int length_ps);
    fork
      begin
        #(delay_ps / 1000.0);
        reg_rst_n = 1'b0;
        #(length_ps / 1000.0);
        reg_rst_n = 1'b1;
      end
    join_none
  endtask

  initial begin
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = '0;
    #40;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    started    = 1'b1;
  end

  // event expectations
  logic [63:0] expected_word  [4][MAX_EVENTS];
  int          expected_epoch [4][MAX_EVENTS];
  bit          expected_optional [4][MAX_EVENTS];
  int          expected_group [4][MAX_EVENTS];
  bit          expected_taken [4][MAX_EVENTS];
  int          expected_count [4];
  int          expected_next  [4];
  int          mode_of        [MAX_EPOCHS][4];
  int          position_epoch [MAX_POSITIONS];
  int          position_index [MAX_POSITIONS];
  logic [63:0] position_word  [MAX_POSITIONS];
  int          position_count = 0;
  int          epoch = 0;
  int          epoch_events = 0;
  int          skipped_events = 0;
  longint      dropped_reported = 0;
  bit          allow_no_slot = 0;
  int          no_slot_seen = 0;
  int          no_slot_window_start = 0;

  // event queue overload window
  bit          overload_counting = 0;
  int          overload_events = 0;
  longint      overload_dropped = 0;
  int          overload_reports = 0;

  // unpacker rate, from the first packet's last beat to FRAME_SUMMARY
  bit          rate_armed = 0;
  bit          rate_started = 0;
  bit          rate_stopped = 0;
  longint      rate_first = 0;
  longint      rate_last = 0;
  int          rate_pixels = 0;
  int          rate_arrival = 0;
  int          rate_allowance = 0;

  // cost of a full-size packet, from two frames each timed from its first packet's last beat to FRAME_SUMMARY
  bit          cost_armed = 0;
  bit          cost_started = 0;
  int          cost_frame = 0;
  longint      cost_first = 0;
  longint      cost_cycles [2];
  bit          cost_timed [2];

  // alarm expectations, from the class registers as last written
  logic [31:0] alarm_class_low;
  logic [31:0] alarm_class_high;
  logic [15:0] alarm_enable;
  int          strobes_seen     [16];
  int          strobes_expected [16];

  function automatic int source_of(input logic [3:0] kind);
    case (kind)
      4'd0, 4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6: return 0;
      4'd7, 4'd12:                              return 1;
      4'd8, 4'd9, 4'd10, 4'd11:                 return 2;
      4'd15:                                    return 3;
      default:                                  return -1;
    endcase
  endfunction

  function automatic int alarm_class_of(input logic [3:0] kind);
    logic [63:0] classes;
    classes = {alarm_class_high, alarm_class_low};
    return int'(classes[kind * 4 +: 4]);
  endfunction

  task automatic reset_alarm_registers();
    alarm_class_low  = 32'h7654_3210;
    alarm_class_high = 32'hFEDC_BA98;
    alarm_enable     = 16'hFFFF;
  endtask

  task automatic clear_strobes();
    for (int k = 0; k < 16; k++) begin
      strobes_seen[k] = 0;
      strobes_expected[k] = 0;
    end
  endtask

  task automatic compare_strobes(input string where);
    for (int k = 0; k < 16; k++) begin
      if (strobes_seen[k] != strobes_expected[k])
        fail($sformatf("%s: ptp_alarm[%0d] strobed %0d times for %0d events of its class", where, k,
                       strobes_seen[k], strobes_expected[k]));
    end
    clear_strobes();
  endtask

  task automatic load_events();
    int    handle;
    string kind;
    string rest;
    int    entry_epoch;
    int    source;
    int    mode;
    int    index;
    int    group;
    logic [63:0] word;
    for (int e = 0; e < MAX_EPOCHS; e++)
      for (int s = 0; s < 4; s++)
        mode_of[e][s] = MODE_EXACT;
    handle = $fopen({"tests/cases/", test_name, ".events"}, "r");
    if (handle == 0) begin
      fail({"cannot open tests/cases/", test_name, ".events"});
      return;
    end
    while ($fscanf(handle, " %s", kind) == 1) begin
      if (kind == "//") begin
        void'($fgets(rest, handle));
      end else if (kind == "m") begin
        void'($fscanf(handle, " %d %d %d", entry_epoch, source, mode));
        mode_of[entry_epoch][source] = mode;
      end else if (kind == "g") begin
        void'($fscanf(handle, " %d %d %h", entry_epoch, index, word));
        position_epoch[position_count] = entry_epoch;
        position_index[position_count] = index;
        position_word[position_count] = word;
        position_count++;
      end else if (kind == "e" || kind == "o" || kind == "u") begin
        group = 0;
        if (kind == "u") void'($fscanf(handle, " %d", group));
        void'($fscanf(handle, " %d %h", entry_epoch, word));
        source = source_of(word[63:60]);
        expected_word[source][expected_count[source]] = word;
        expected_epoch[source][expected_count[source]] = entry_epoch;
        expected_optional[source][expected_count[source]] = kind == "o";
        expected_group[source][expected_count[source]] = group;
        expected_taken[source][expected_count[source]] = 1'b0;
        expected_count[source]++;
      end else begin
        fail({"unknown line in the events file: ", kind});
      end
    end
    $fclose(handle);
    $display("run %s: %0d model, %0d reorder, %0d picture and %0d queue events expected", test_name,
             expected_count[0], expected_count[1], expected_count[2], expected_count[3]);
  endtask

  task automatic check_event(input logic [63:0] word);
    int source;
    int mode;
    int next;
    int found;
    events_received++;
    source = source_of(word[63:60]);
    for (int p = 0; p < position_count; p++) begin
      if (position_epoch[p] == epoch && position_index[p] == epoch_events && position_word[p] != word)
        fail($sformatf("event %0d of epoch %0d is %016h, expected %016h", epoch_events, epoch, word, position_word[p]));
    end
    epoch_events++;
    if (source < 0) begin
      fail($sformatf("event of reserved type: %016h", word));
      return;
    end

    // alarms follow the classes in force
    if (alarm_enable[alarm_class_of(word[63:60])])
      strobes_expected[alarm_class_of(word[63:60])]++;
    if (source == 3)
      dropped_reported += longint'(word[31:0]);
    if (overload_counting) begin
      if (source == 0) overload_events++;
      if (source == 3) begin
        overload_dropped += longint'(word[31:0]);
        overload_reports++;
      end
    end
    if (rate_started && !rate_stopped && word[63:60] == 4'd11) begin
      rate_stopped = 1'b1;
      rate_last = cycle;
    end
    if (cost_armed && cost_started && word[63:60] == 4'd11) begin
      cost_armed = 1'b0;
      cost_cycles[cost_frame] = cycle - cost_first;
      cost_timed[cost_frame] = 1'b1;
    end

    // Payloads dropped for want of a slot are allowed where the core track says so.
    if (allow_no_slot && word[63:60] == 4'd12 && word[51:48] == 4'd0) begin
      no_slot_seen++;
      return;
    end

    mode = mode_of[epoch][source];
    next = expected_next[source];
    if (mode == MODE_ANY)
      return;
    if (mode == MODE_ORDERED || mode == MODE_DROPPED) begin
      found = -1;
      for (int i = next; i < expected_count[source] && expected_epoch[source][i] == epoch; i++) begin
        if (expected_word[source][i] == word) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("event %016h is not among the events still expected from source %0d", word, source));
        return;
      end
      if (mode == MODE_DROPPED) skipped_events += found - next;
      expected_next[source] = found + 1;
      return;
    end

    // events of one group, from holds that ended together, come in any order among themselves
    if (next < expected_count[source] && expected_epoch[source][next] == epoch &&
        expected_group[source][next] != 0) begin
      found = -1;
      for (int i = next; i < expected_count[source] && expected_epoch[source][i] == epoch &&
           expected_group[source][i] == expected_group[source][next]; i++) begin
        if (!expected_taken[source][i] && expected_word[source][i] == word) begin
          found = i;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("unexpected event %016h from source %0d, expected one of group %0d (first %016h)", word,
                       source, expected_group[source][next], expected_word[source][next]));
        return;
      end
      expected_taken[source][found] = 1'b1;
      while (next < expected_count[source] && expected_taken[source][next]) next++;
      expected_next[source] = next;
      return;
    end

    // optional events, of packets whose payload may have been dropped, can be passed over
    found = next;
    while (found < expected_count[source] && expected_epoch[source][found] == epoch &&
           expected_optional[source][found] && expected_word[source][found] != word)
      found++;
    if (found < expected_count[source] && expected_epoch[source][found] == epoch &&
        expected_word[source][found] == word)
      next = found;
    if (next >= expected_count[source] || expected_epoch[source][next] != epoch) begin
      fail($sformatf("unexpected event %016h from source %0d", word, source));
      return;
    end
    if (expected_word[source][next] != word)
      fail($sformatf("event from source %0d is %016h, expected %016h (number %0d of that source)", source, word,
                     expected_word[source][next], next));
    expected_next[source] = next + 1;
  endtask

  // A core reset ends an epoch: whatever its sources had not yet sent is lost with the queue.
  always @(negedge core_rst_n) begin
    core_assert_time = $realtime;
    if (started) begin
      $display("run %s: core reset at %0.3f ns, epoch %0d ends", test_name, $realtime, epoch);
      epoch++;
      epoch_events = 0;
      skipped_events = 0;
      dropped_reported = 0;
      no_slot_seen = 0;
      for (int s = 0; s < 4; s++)
        while (expected_next[s] < expected_count[s] && expected_epoch[s][expected_next[s]] < epoch)
          expected_next[s]++;
      clear_strobes();
      reset_alarm_registers();
    end
  end

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
  end

  always @(negedge reg_rst_n) begin
    if (started) $display("run %s: register port reset at %0.3f ns", test_name, $realtime);
  end

  task automatic finish_events();
    bit balance;
    balance = 1'b0;
    for (int s = 0; s < 4; s++) begin
      int remaining;
      remaining = 0;
      for (int i = expected_next[s]; i < expected_count[s]; i++)
        if (expected_epoch[s][i] == epoch && !expected_optional[s][i] && !expected_taken[s][i]) remaining++;
      if (mode_of[epoch][s] == MODE_DROPPED) begin
        skipped_events += remaining;
        balance = 1'b1;
      end else if (mode_of[epoch][s] == MODE_EXACT && remaining > 0) begin
        int first;
        first = expected_next[s];
        while (expected_optional[s][first] || expected_taken[s][first]) first++;
        fail($sformatf("%0d events of source %0d never came, the first %016h", remaining, s,
                       expected_word[s][first]));
      end
    end
    if (balance && skipped_events != dropped_reported)
      fail($sformatf("%0d expected events did not come, EVENTS_DROPPED reported %0d", skipped_events,
                     dropped_reported));
  endtask

  // core track
  int          core_file;
  string       command;
  string       text;
  bit          have_beat = 0;
  logic [2:0]  beat_flags;
  logic [31:0] beat_keep;
  logic [255:0] beat_data;
  logic [79:0] sop_time;
  int          idle_left = 0;
  int          waiting_flag = -1;
  int          ready_mode = 1;
  int          ready_percent = 0;
  bit          measuring = 0;
  bit          measure_started = 0;
  longint      measure_first = 0;
  longint      measure_last = 0;
  int          measure_beats = 0;
  int          tready_low_cycles = 0;
  logic        held_valid = 0;
  logic [63:0] held_word;
  real         watchdog_us = 20000.0;

  function automatic logic [79:0] next_time(input logic [79:0] now);
    logic [47:0] seconds;
    logic [31:0] nanoseconds;
    seconds = now[79:32];
    nanoseconds = now[31:0] + 32'd1;
    if (nanoseconds >= 32'd1_000_000_000) begin
      nanoseconds = 0;
      seconds = seconds + 48'd1;
    end
    return {seconds, nanoseconds};
  endfunction

  task automatic drive_idle();
    rx_tvalid = 1'b0;
    for (int k = 0; k < 8; k++) rx_tdata[32 * k +: 32] = $urandom;
    rx_tkeep = $urandom;
    rx_tlast = $urandom_range(0, 1);
    rx_tuser = $urandom_range(0, 1);
    ptp_time = next_time(ptp_time);
  endtask

  // Fetch core commands until one takes the cycle.
  task automatic core_fetch();
    int   value;
    int   second;
    forever begin
      if (waiting_flag >= 0) begin
        if (!flags[waiting_flag]) return;
        waiting_flag = -1;
      end
      if ($fscanf(core_file, " %s", command) != 1) begin
        fail("core track ended without E");
        core_done = 1'b1;
        return;
      end
      case (command)
        "//": void'($fgets(text, core_file));
        "Z": begin
          void'($fscanf(core_file, " %d", value));
          watchdog_us = value;
        end
        "B": begin
          void'($fscanf(core_file, " %h %h %h", beat_flags, beat_keep, beat_data));
          have_beat = 1'b1;
          return;
        end
        "P": void'($fscanf(core_file, " %h", sop_time));
        "G": begin
          void'($fscanf(core_file, " %d", idle_left));
          return;
        end
        "S": begin
          void'($fscanf(core_file, " %d", value));
          flags[value] = 1'b1;
        end
        "W": void'($fscanf(core_file, " %d", waiting_flag));
        "X": begin
          void'($fscanf(core_file, " %d %d", value, second));
          pulse_core_reset(value, second);
        end
        "Y": begin
          void'($fscanf(core_file, " %d %d", value, second));
          pulse_reg_reset(value, second);
        end
        "T": void'($fscanf(core_file, " %d %d", ready_mode, ready_percent));
        "N": begin
          void'($fscanf(core_file, " %d", value));
          allow_no_slot = value != 0;
          if (allow_no_slot) no_slot_window_start = no_slot_seen;
          if (!allow_no_slot && no_slot_seen > 0)
            $display("run %s: %0d payloads dropped for want of a reorder slot", test_name, no_slot_seen);
        end
        "D": begin
          void'($fscanf(core_file, " %d", value));
          if (no_slot_seen < value)
            fail($sformatf("%0d payloads dropped for want of a reorder slot, at least %0d expected", no_slot_seen, value));
        end
        "H": begin
          void'($fscanf(core_file, " %d", value));
          $display("run %s: %0d payloads dropped for want of a reorder slot in this window, at most %0d allowed",
                   test_name, no_slot_seen - no_slot_window_start, value);
          if (no_slot_seen - no_slot_window_start > value)
            fail($sformatf("%0d payloads dropped for want of a reorder slot, at most %0d allowed",
                           no_slot_seen - no_slot_window_start, value));
        end
        "Q": begin
          void'($fscanf(core_file, " %d", value));
          if (value == 1) begin
            overload_counting = 1'b1;
            overload_events = 0;
            overload_dropped = 0;
            overload_reports = 0;
          end else begin
            void'($fscanf(core_file, " %d %d", value, second));
            overload_counting = 1'b0;
            $display("run %s: overload: %0d events raised, %0d received, %0d dropped in %0d EVENTS_DROPPED words, at most %0d plus one a report may be dropped",
                     test_name, value, overload_events, overload_dropped, overload_reports, second);
            if (longint'(overload_events) + overload_dropped != longint'(value))
              fail($sformatf("overload: %0d events received and %0d reported dropped, but %0d were raised",
                             overload_events, overload_dropped, value));

            // Each report takes a word from the host, so it costs one event beyond the excess.
            if (overload_dropped > longint'(second) + overload_reports)
              fail($sformatf("overload: %0d events dropped, more than the %0d allowed with %0d reports",
                             overload_dropped, second + overload_reports, overload_reports));

            // At least three events come between two reports.
            if (overload_reports > overload_events / 3 + 1)
              fail($sformatf("overload: %0d reports among %0d events, more than one in three",
                             overload_reports, overload_events));
          end
        end
        "U": begin
          void'($fscanf(core_file, " %d %d %d", rate_pixels, rate_arrival, rate_allowance));
          rate_armed = 1'b1;
          rate_started = 1'b0;
          rate_stopped = 1'b0;
        end
        "V": begin
          int limit;
          // the pixels over the lanes or the arrival, whichever is longer, and the allowance
          limit = (rate_pixels + PIXEL_LANES - 1) / PIXEL_LANES;
          if (limit < rate_arrival) limit = rate_arrival;
          limit += rate_allowance;
          rate_armed = 1'b0;
          if (!rate_started || !rate_stopped) begin
            fail("unpacker rate: no FRAME_SUMMARY came after the measured packets");
          end else begin
            $display("run %s: unpacker rate: %0d pixels in %0d cycles from the first packet's last beat to FRAME_SUMMARY, %0.2f a cycle, at most %0d cycles allowed with %0d lanes",
                     test_name, rate_pixels, rate_last - rate_first,
                     real'(rate_pixels) / real'(rate_last - rate_first), limit, PIXEL_LANES);
            if (rate_last - rate_first > limit)
              fail($sformatf("unpacker rate: %0d pixels took %0d cycles, more than the %0d allowed with %0d lanes",
                             rate_pixels, rate_last - rate_first, limit, PIXEL_LANES));
          end
        end
        "K": begin
          void'($fscanf(core_file, " %d", cost_frame));
          cost_armed = 1'b1;
          cost_started = 1'b0;
          cost_timed[cost_frame] = 1'b0;
        end
        "J": begin
          int     format_code;
          int     pixels;
          int     words;
          int     beats;
          int     group;
          int     packets;
          int     allowance;
          int     limit;
          longint measured;
          void'($fscanf(core_file, " %d %d %d %d %d %d %d", format_code, pixels, words, beats, group, packets,
                        allowance));

          // the lanes, the words or the port, whichever is slowest
          // Where the lanes hold no whole number of groups, a step takes single pixels, and a segment may need one
          // more step for its last pixels.
          limit = (pixels + PIXEL_LANES - 1) / PIXEL_LANES + (PIXEL_LANES % group != 0 ? 1 : 0);
          if (limit < words) limit = words;
          if (limit < beats) limit = beats;
          if (!cost_timed[0] || !cost_timed[1]) begin
            fail($sformatf("packet cost of format %0d: a frame had no FRAME_SUMMARY", format_code));
          end else begin
            measured = cost_cycles[1] - cost_cycles[0];
            $display("run %s: packet cost of format %0d: %0d and %0d cycles to FRAME_SUMMARY, %0d cycles for %0d packets, %0.2f a packet, at most %0d a packet with %0d lanes",
                     test_name, format_code, cost_cycles[0], cost_cycles[1], measured, packets,
                     real'(measured) / real'(packets), limit, PIXEL_LANES);
            if (measured > longint'(packets * limit + allowance))
              fail($sformatf("packet cost of format %0d: %0d cycles for %0d packets of %0d pixels, more than the %0d allowed with %0d lanes",
                             format_code, measured, packets, pixels, packets * limit + allowance, PIXEL_LANES));
          end
        end
        "A": compare_strobes("alarm check");
        "M": begin
          void'($fscanf(core_file, " %d", value));
          if (value == 1) begin
            measuring = 1'b1;
            measure_started = 1'b0;
          end else begin
            measuring = 1'b0;
            $display("FIGURE workload_end_ns %0.1f", $realtime);
          end
        end
        "L": begin
          void'($fgets(text, core_file));
          $write("run %s: %s", test_name, text.substr(1, text.len() - 1));
        end
        "E": begin
          core_done = 1'b1;
          return;
        end
        default: begin
          fail({"unknown core command ", command});
          core_done = 1'b1;
          return;
        end
      endcase
    end
  endtask

  initial begin
    for (int f = 0; f < MAX_FLAGS; f++) flags[f] = 1'b0;
    for (int s = 0; s < 4; s++) begin
      expected_count[s] = 0;
      expected_next[s] = 0;
    end
    rx_tvalid = 1'b0;
    rx_tdata = '0;
    rx_tkeep = '0;
    rx_tlast = 1'b0;
    rx_tuser = 1'b0;
    ptp_time = {48'd1, 32'd0};
    evt_tready = 1'b1;
    ready_mode = 1;
    waiting_flag = -1;
    reset_alarm_registers();
    clear_strobes();
    if (test_name == "") begin
      fail("no +test given");
      core_done = 1'b1;
    end else begin
      load_events();
      core_file = $fopen({"tests/cases/", test_name, ".core"}, "r");
      if (core_file == 0) begin
        fail({"cannot open tests/cases/", test_name, ".core"});
        core_done = 1'b1;
      end
    end

    forever begin
      @(posedge core_clk);
      cycle++;
      #(DRIVE_NS);

      // stream and event ready for this cycle
      if (!core_done && !have_beat) begin
        if (idle_left > 0) idle_left--;
        if (idle_left == 0) core_fetch();
      end
      if (have_beat) begin
        rx_tvalid = 1'b1;
        rx_tdata = beat_data;
        rx_tkeep = beat_keep;
        rx_tlast = beat_flags[0];
        rx_tuser = beat_flags[1];
        ptp_time = beat_flags[2] ? sop_time : next_time(ptp_time);
      end else begin
        drive_idle();
      end
      case (ready_mode)
        0:       evt_tready = 1'b0;
        2:       evt_tready = $urandom_range(0, 99) < ready_percent;
        3:       evt_tready = cycle % ready_percent == 0;
        default: evt_tready = 1'b1;
      endcase

      // sample just before the edge
      #(core_period - DRIVE_NS - SAMPLE_NS);
      if (started && cycle > 4) begin
        if (!core_rst_n) begin
          if (rx_tready) fail("rx_tready high while core_rst_n is low");
          if (evt_tvalid) fail("evt_tvalid high while core_rst_n is low");
          if (ptp_alarm != 0) fail("ptp_alarm strobes while core_rst_n is low");
          tready_low_cycles = 0;
          held_valid = 1'b0;
        end else begin
          if (!rx_tready) begin
            tready_low_cycles++;
            if (tready_low_cycles == 6) fail("rx_tready low for more than five cycles out of reset");
          end else begin
            tready_low_cycles = 0;
          end
          if (held_valid && (!evt_tvalid || evt_tdata != held_word))
            fail($sformatf("event word %016h not held while evt_tready was low", held_word));
          for (int k = 0; k < 16; k++)
            if (ptp_alarm[k]) strobes_seen[k]++;
          if (evt_tvalid && evt_tready) check_event(evt_tdata);
          held_valid = evt_tvalid && !evt_tready;
          held_word = evt_tdata;
        end
      end
      if (rx_tvalid && rx_tready && core_rst_n) begin
        beats_accepted++;
        if (beat_flags[2]) packets_started++;
        if (rate_armed && !rate_started && beat_flags[0]) begin
          rate_started = 1'b1;
          rate_first = cycle;
        end
        if (cost_armed && !cost_started && beat_flags[0]) begin
          cost_started = 1'b1;
          cost_first = cycle;
        end
        if (measuring) begin
          if (!measure_started) begin
            measure_started = 1'b1;
            measure_first = cycle;
            measure_beats = 0;
            $display("FIGURE workload_start_ns %0.1f", $realtime);
          end
          measure_last = cycle;
          measure_beats++;
        end
        have_beat = 1'b0;
      end
    end
  end

  // register port invariants
  // A request that a core reset meets waits for the core, so csr_ack never rises while core_rst_n is low.
  realtime ack_rise_time = 0;
  realtime first_ack_rise_time = 0;
  bit      awaiting_ack = 1'b0;
  int      acks_in_reset = 0;

  always @(posedge csr_ack) begin
    ack_rise_time = $realtime;
    if (awaiting_ack) first_ack_rise_time = $realtime;
    awaiting_ack = 1'b0;
    if (started && !core_rst_n) begin
      acks_in_reset++;
      fail("csr_ack rose while core_rst_n was low");
    end
  end

  initial begin
    forever begin
      @(negedge reg_clk);
      #(REG_PERIOD_NS / 2.0 - 0.2);
      if (started && !reg_rst_n && csr_ack) fail("csr_ack high while reg_rst_n is low");
    end
  end

  // register track
  int          reg_file;
  longint      slot_value [4];
  bit          aborted = 0;
  logic [31:0] read_data;
  int          armed_reset_cycles = 0;
  int          armed_reset_ps = 0;
  realtime     armed_reset_end = 0;
  realtime     access_ack_time = 0;
  realtime     write_ack_rise_time = 0;

  task automatic reg_sample();
    @(negedge reg_clk);
    #(REG_PERIOD_NS / 2.0 - 0.2);
  endtask

  task automatic reg_drive();
    @(posedge reg_clk);
    #0.4;
  endtask

  // One four-phase access. A register port reset aborts it, as the host's own port would.
  task automatic reg_access(input bit write, input logic [13:0] address, input logic [31:0] data);
    int waited;
    aborted = 1'b0;
    register_accesses++;
    waited = 0;
    do begin
      reg_sample();
      waited++;
    end while ((!reg_rst_n || csr_ack) && waited < 2000);
    reg_drive();
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    awaiting_ack = 1'b1;

    // start an armed core reset a number of core cycles after the request rises
    if (armed_reset_cycles > 0) begin
      pulse_core_reset(int'(armed_reset_cycles * core_period * 1000.0), armed_reset_ps);
      armed_reset_end = $realtime + armed_reset_cycles * core_period + armed_reset_ps / 1000.0;
      armed_reset_cycles = 0;
    end
    waited = 0;
    forever begin
      reg_sample();
      waited++;
      if (!reg_rst_n) begin
        aborted = 1'b1;
        csr_req = 1'b0;
        break;
      end
      if (csr_ack) begin
        read_data = csr_rdata;
        break;
      end
      if (waited == 2500) begin
        fail($sformatf("no csr_ack for address %04h within 10 us", address));
        aborted = 1'b1;
        break;
      end
    end
    if (aborted) begin
      csr_req = 1'b0;
      do reg_sample(); while (!reg_rst_n);
      return;
    end
    access_ack_time = first_ack_rise_time;
    if (write) begin
      write_ack_time = $realtime;
      write_ack_rise_time = ack_rise_time;
      if (address == 14'h005) alarm_class_low = data;
      if (address == 14'h006) alarm_class_high = data;
      if (address == 14'h007) alarm_enable = data[15:0];
    end
    reg_drive();
    csr_req = 1'b0;
    waited = 0;
    do begin
      reg_sample();
      waited++;
    end while (csr_ack && reg_rst_n && waited < 2500);
    if (csr_ack && reg_rst_n) fail("csr_ack stayed high after csr_req fell");
    while ($realtime < armed_reset_end) reg_sample();
  endtask

  task automatic reg_read_check(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask);
    reg_access(1'b0, address, '0);
    if (aborted) return;
    if ((read_data & mask) != expected)
      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, read_data, expected, mask));
  endtask

  // Read held through a core reset
  // The host keeps csr_req high after it has seen csr_ack, and a core reset starts delay_ps after that sample. The
  // reset does not meet the access, so csr_ack must come back after it with the data read before it.
  task automatic reg_held_read(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input int delay_ps, input int length_ps);
    int waited;
    register_accesses++;
    waited = 0;
    do begin
      reg_sample();
      waited++;
    end while ((!reg_rst_n || csr_ack) && waited < 2000);
    reg_drive();
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = address;
    csr_wdata = '0;

    // wait for the acknowledge, then reset the core with the request still raised
    waited = 0;
    do begin
      reg_sample();
      waited++;
    end while (!csr_ack && waited < 2500);
    if (!csr_ack) begin
      fail($sformatf("no csr_ack for address %04h within 10 us", address));
      csr_req = 1'b0;
      return;
    end
    if ((csr_rdata & mask) != expected)
      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, csr_rdata, expected, mask));
    pulse_core_reset(delay_ps, length_ps);
    #((delay_ps + length_ps) / 1000.0);

    // expect the same acknowledge and data once the core is out of reset
    waited = 0;
    do begin
      reg_sample();
      waited++;
    end while (!csr_ack && waited < 2500);
    if (!csr_ack)
      fail($sformatf("no csr_ack for address %04h after a core reset %0d ps after its acknowledge", address, delay_ps));
    else if ((csr_rdata & mask) != expected)
      fail($sformatf("register %04h reads %08h after a core reset %0d ps after its acknowledge, expected %08h as before it",
                     address, csr_rdata, delay_ps, expected));
    reg_drive();
    csr_req = 1'b0;
    waited = 0;
    do begin
      reg_sample();
      waited++;
    end while (csr_ack && waited < 2500);
    if (csr_ack) fail("csr_ack stayed high after csr_req fell");
  endtask

  // PARAMETERS of this build
  function automatic logic [31:0] parameters_value();
    return {8'd0, 8'd8, 3'd0, 5'd8, 3'd0, 5'(PIXEL_LANES)};
  endfunction

  // Host with the port's output delay
  // This host takes csr_ack and csr_rdata 2.0 ns before each rising edge of reg_clk, which is the falling edge
  // before it, so a core reset that falls after that point is seen one edge later.
  task automatic reg_capture(output logic ack, output logic [31:0] data);
    @(negedge reg_clk);
    ack = csr_ack;
    data = csr_rdata;
  endtask

  task automatic reg_capture_until(input logic level, input string what, output bit timed_out);
    logic        ack;
    logic [31:0] data;
    int          waited;
    waited = 0;
    do begin
      reg_capture(ack, data);
      waited++;
    end while (ack !== level && waited < 2500);
    timed_out = ack !== level;
    if (timed_out) fail($sformatf("csr_ack not %0d within 10 us %s", level, what));
  endtask

  // Access after a core reset inside the capture window of a read of ID
  // The reset falls offset_ps before the edge at which the host has the acknowledge. The host keeps csr_req high
  // for hold more edges, lowers it, and raises the next access at the first edge at which csr_ack is low. That
  // access must be performed and acknowledged with its own result.
  task automatic reg_window_access(input int offset_ps, input int hold, input bit write, input logic [13:0] address,
                                   input logic [31:0] data, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] captured;
    bit          timed_out;
    string       where;
    where = $sformatf("after a core reset %0d ps before the edge at which the host had the acknowledge of ID, with csr_req held %0d more cycle%s",
                      offset_ps, hold, hold == 1 ? "" : "s");
    register_accesses += 2;
    reg_capture_until(1'b0, "before a read of ID", timed_out);
    if (timed_out) return;

    // read ID
    reg_drive();
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = 14'h000;
    csr_wdata = '0;
    reg_capture_until(1'b1, "for a read of ID", timed_out);
    if (timed_out) begin
      csr_req = 1'b0;
      return;
    end
    if (csr_rdata != 32'h5054_4101) fail($sformatf("register 0000 reads %08h, expected 50544101", csr_rdata));

    // reset the core inside the capture window, then hold the request over hold more edges
    pulse_core_reset(int'(REG_OUTPUT_DELAY_NS * 1000.0) - offset_ps, 20_000);
    repeat (hold + 1) @(posedge reg_clk);
    #0.4;
    csr_req = 1'b0;

    // raise the next access at the first edge at which csr_ack is low
    reg_capture_until(1'b0, {"after a read of ID ", where}, timed_out);
    if (timed_out) return;
    reg_drive();
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    reg_capture_until(1'b1, $sformatf("for address %04h %s", address, where), timed_out);
    if (timed_out) begin
      csr_req = 1'b0;
      return;
    end
    if (write) begin
      write_ack_time = $realtime;
      write_ack_rise_time = ack_rise_time;
    end
    captured = csr_rdata;
    if (!write && (captured & mask) != (expected & mask))
      fail($sformatf("register %04h reads %08h %s, expected %08h", address, captured, where, expected));
    reg_drive();
    csr_req = 1'b0;
    reg_capture_until(1'b0, "after csr_req fell", timed_out);
  endtask

  // Read held through a core reset inside the capture window
  // The host has the acknowledge and keeps csr_req high through the whole reset, which falls offset_ps before
  // that edge. csr_rdata must keep the value read whenever csr_ack is high, and csr_ack must come back after it.
  task automatic reg_window_held_read(input logic [13:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                      input int offset_ps, input int length_ps);
    logic        ack;
    logic [31:0] captured;
    bit          timed_out;
    bit          failed;
    realtime     reset_end;
    int          delay_ps;
    register_accesses++;
    reg_capture_until(1'b0, $sformatf("before a read of %04h", address), timed_out);
    if (timed_out) return;
    reg_drive();
    csr_req = 1'b1;
    csr_write = 1'b0;
    csr_addr = address;
    csr_wdata = '0;
    reg_capture_until(1'b1, $sformatf("for a read of %04h", address), timed_out);
    if (timed_out) begin
      csr_req = 1'b0;
      return;
    end
    if ((csr_rdata & mask) != expected)
      fail($sformatf("register %04h reads %08h, expected %08h under mask %08h", address, csr_rdata, expected, mask));

    // reset the core inside the capture window, keep csr_req high, and watch csr_rdata at every capture
    delay_ps = int'(REG_OUTPUT_DELAY_NS * 1000.0) - offset_ps;
    pulse_core_reset(delay_ps, length_ps);
    reset_end = $realtime + (delay_ps + length_ps) / 1000.0;
    failed = 1'b0;
    timed_out = 1'b1;
    for (int waited = 0; waited < 2500; waited++) begin
      reg_capture(ack, captured);
      if (ack && !failed && (captured & mask) != expected) begin
        failed = 1'b1;
        fail($sformatf("register %04h reads %08h with csr_req held through a core reset %0d ps before the edge at which the host had the acknowledge, expected %08h as before it",
                       address, captured, offset_ps, expected));
      end
      if (ack && $realtime > reset_end) begin
        timed_out = 1'b0;
        break;
      end
    end
    if (timed_out)
      fail($sformatf("no csr_ack for address %04h after a core reset %0d ps before the edge at which the host had its acknowledge",
                     address, offset_ps));
    reg_drive();
    csr_req = 1'b0;
    reg_capture_until(1'b0, "after csr_req fell", timed_out);
  endtask

  task automatic reg_read_words(input logic [13:0] address, input int words, output logic [127:0] value,
                                output bit complete);
    value = '0;
    complete = 1'b1;
    for (int w = 0; w < words; w++) begin
      reg_access(1'b0, address + 14'(w), '0);
      if (aborted) complete = 1'b0;
      value[32 * w +: 32] = read_data;
    end
  endtask

  task automatic reg_candidates(input logic [13:0] address, input int words);
    int           count;
    logic [127:0] mask;
    logic [127:0] candidate [MAX_CANDIDATES];
    logic [127:0] value;
    bit           complete;
    bit           matched;
    void'($fscanf(reg_file, " %d %h", count, mask));
    for (int c = 0; c < count; c++) void'($fscanf(reg_file, " %h", candidate[c]));
    reg_read_words(address, words, value, complete);
    if (!complete) return;
    matched = 1'b0;
    for (int c = 0; c < count; c++)
      if ((value & mask) == candidate[c]) matched = 1'b1;
    if (!matched)
      fail($sformatf("memory word at %04h reads %032h, which matches none of %0d candidates (first %032h, mask %032h)",
                     address, value & mask, count, candidate[0], mask));
  endtask

  // Register port reset shortly after a core reset, with the next request raised during it
  // The commit waits through the core reset, so the core still serves it when the port reset comes. The front end
  // takes the new request's fields during the port reset, and the core must keep the fields of the commit.
  task automatic port_reset_after_core_reset();
    logic [31:0] word_one;
    int          waited;
    $display("run %s: port resets 0 to 7.9 ns after a core reset that a commit waited through", test_name);
    for (int step = 0; step < 80; step++) begin
      word_one = 32'h5A00_0000 | 32'(step);

      // load a known word of timing row 200 into the snapshot
      reg_access(1'b1, 14'h0B20, 32'h1200_0000 | 32'(step));
      reg_access(1'b1, 14'h0B21, word_one);
      reg_access(1'b1, 14'h0B22, 32'h3400_0000 | 32'(step));
      reg_access(1'b1, 14'h0B23, 32'h4500_0000 | 32'(step));
      reg_access(1'b0, 14'h0B20, '0);

      // stage a commit of row 201 and raise it in a core reset
      reg_access(1'b1, 14'h0B24, 32'h6700_0000 | 32'(step));
      reg_access(1'b1, 14'h0B25, 32'h7800_0000 | 32'(step));
      reg_access(1'b1, 14'h0B26, 32'h8900_0000 | 32'(step));
      reg_drive();
      core_rst_n = 1'b0;
      csr_req = 1'b1;
      csr_write = 1'b1;
      csr_addr = 14'h0B27;
      csr_wdata = 32'h9A00_0000 | 32'(step);
      #25;
      core_rst_n = 1'b1;

      // cut it with a port reset and raise a read of snapshot word 1 while the reset lasts
      #(step * 0.1);
      reg_rst_n = 1'b0;
      csr_req = 1'b0;
      reg_drive();
      csr_req = 1'b1;
      csr_write = 1'b0;
      csr_addr = 14'h0B21;
      csr_wdata = '0;
      #25;
      reg_rst_n = 1'b1;
      waited = 0;
      do begin
        reg_sample();
        waited++;
      end while (!csr_ack && waited < 2500);
      if (!csr_ack) fail($sformatf("no csr_ack for the read after the port reset at step %0d", step));
      else if (csr_rdata != word_one)
        fail($sformatf("snapshot word 1 reads %08h after a port reset %0.1f ns after a core reset, expected %08h",
                       csr_rdata, step * 0.1, word_one));
      reg_drive();
      csr_req = 1'b0;
      do reg_sample(); while (csr_ack);
    end
  endtask

  task automatic reg_figures();
    longint descriptors;
    longint cycles;
    descriptors = slot_value[1] - slot_value[0];
    cycles = measure_last - measure_first + 1;
    if (!measure_started || descriptors <= 0 || measure_beats == 0) begin
      fail("workload figures could not be measured");
      return;
    end
    $display("run %s: %0d descriptors and %0d beats in %0d cycles", test_name, descriptors, measure_beats, cycles);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE descriptor_cycles %0.3f", real'(cycles) / real'(descriptors));
    $display("FIGURE beat_cycles %0.3f", real'(cycles) / real'(measure_beats));
  endtask

  initial begin
    logic [13:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] other;
    int          value;
    int          second;
    csr_req = 1'b0;
    csr_write = 1'b0;
    csr_addr = '0;
    csr_wdata = '0;
    if (test_name == "") begin
      reg_done = 1'b1;
    end else begin
      reg_file = $fopen({"tests/cases/", test_name, ".reg"}, "r");
      if (reg_file == 0) begin
        fail({"cannot open tests/cases/", test_name, ".reg"});
        reg_done = 1'b1;
      end
    end
    wait (started);
    while (!reg_done) begin
      string kind;
      string rest;
      if ($fscanf(reg_file, " %s", kind) != 1) begin
        fail("register track ended without E");
        break;
      end
      case (kind)
        "//": void'($fgets(rest, reg_file));
        "w": begin
          void'($fscanf(reg_file, " %h %h", address, data));
          reg_access(1'b1, address, data);
        end
        "r": begin
          void'($fscanf(reg_file, " %h %h %h", address, data, mask));
          reg_read_check(address, data, mask);
        end
        "c": begin
          logic [31:0] candidate [MAX_CANDIDATES];
          bit matched;
          void'($fscanf(reg_file, " %h %d %h", address, value, mask));
          for (int c = 0; c < value; c++) void'($fscanf(reg_file, " %h", candidate[c]));
          reg_access(1'b0, address, '0);
          if (!aborted) begin
            matched = 1'b0;
            for (int c = 0; c < value; c++)
              if ((read_data & mask) == candidate[c]) matched = 1'b1;
            if (!matched) fail($sformatf("register %04h reads %08h, none of %0d candidates", address, read_data, value));
          end
        end
        "q": begin
          void'($fscanf(reg_file, " %h", address));
          reg_candidates(address, 4);
        end
        "h": begin
          void'($fscanf(reg_file, " %h", address));
          reg_candidates(address, 2);
        end
        "j": begin
          bit after;
          void'($fscanf(reg_file, " %h %h %h %h", address, data, other, mask));
          reg_access(1'b0, address, '0);
          after = write_ack_time > core_release_time && write_ack_time > core_assert_time;
          if (!aborted && (read_data & mask) != ((after ? data : other) & mask))
            fail($sformatf("register %04h reads %08h, expected %08h for a write acknowledged %0s the last core reset",
                           address, read_data, after ? data : other, after ? "after" : "before or during"));
        end
        "x": void'($fscanf(reg_file, " %d %d", armed_reset_cycles, armed_reset_ps));
        "y": begin
          int  hold;
          bit  write;
          void'($fscanf(reg_file, " %d %d %d %h %h %h %h", value, hold, write, address, data, other, mask));
          if (!write && address == 14'h001) other = parameters_value();
          reg_window_access(value, hold, write, address, data, other, mask);
        end
        "i": begin
          void'($fscanf(reg_file, " %h %h %h %d %d", address, data, mask, value, second));
          reg_window_held_read(address, data, mask, value, second);
        end
        "l": begin
          void'($fscanf(reg_file, " %h %h %h %d %d", address, data, mask, value, second));
          reg_held_read(address, data, mask, value, second);
        end
        "a": begin
          bit after;
          void'($fscanf(reg_file, " %h %h %h %h", address, data, other, mask));
          reg_access(1'b0, address, '0);
          after = write_ack_rise_time > core_assert_time;
          if (!aborted && (read_data & mask) != ((after ? data : other) & mask))
            fail($sformatf("register %04h reads %08h after a core reset, expected %08h for a write acknowledged %0s the reset began",
                           address, read_data, after ? data : other, after ? "after" : "before"));
        end
        // A read whose csr_ack rose before the reset keeps that value, even if the host sampled it only after.
        "b": begin
          bit after;
          void'($fscanf(reg_file, " %h %h %h %h", address, other, data, mask));
          reg_access(1'b0, address, '0);
          after = access_ack_time > core_assert_time;
          if (!aborted && (read_data & mask) != ((after ? data : other) & mask))
            fail($sformatf("register %04h reads %08h in a read that a core reset met, expected %08h for a first acknowledge %0s the reset began",
                           address, read_data, after ? data : other, after ? "after" : "before"));
        end
        "p": begin
          void'($fscanf(reg_file, " %h", address));
          reg_read_check(address, parameters_value(), 32'hFFFF_FFFF);
        end
        "v": begin
          void'($fscanf(reg_file, " %h %d", address, value));
          reg_access(1'b0, address, '0);
          if (aborted) fail("workload counter read was aborted");
          slot_value[value] = read_data;
        end
        "k": begin
          void'($fscanf(reg_file, " %h %h", address, data));
          reg_read_check(address, data - 32'(no_slot_seen), 32'hFFFF_FFFF);
        end
        "n": begin
          void'($fscanf(reg_file, " %h", address));
          reg_read_check(address, 32'(no_slot_seen), 32'hFFFF_FFFF);
        end
        "o": begin
          void'($fscanf(reg_file, " %h %h", address, data));
          reg_read_check(address, data + 32'(no_slot_seen), 32'hFFFF_FFFF);
        end
        "z": begin
          void'($fscanf(reg_file, " %h", address));
          reg_read_check(address, 32'(dropped_reported), 32'hFFFF_FFFF);
        end
        "d": begin
          void'($fscanf(reg_file, " %d", value));
          #(value * 1.0);
        end
        "S": begin
          void'($fscanf(reg_file, " %d", value));
          flags[value] = 1'b1;
        end
        "W": begin
          void'($fscanf(reg_file, " %d", value));
          while (!flags[value]) reg_sample();
        end
        "R": begin
          void'($fscanf(reg_file, " %d %d", value, second));
          pulse_reg_reset(value, second);
        end
        "X": begin
          void'($fscanf(reg_file, " %d %d", value, second));
          pulse_core_reset(value, second);
        end
        "F": reg_figures();
        "L": begin
          void'($fgets(rest, reg_file));
          $write("run %s: %s", test_name, rest.substr(1, rest.len() - 1));
        end
        "E": reg_done = 1'b1;
        default: begin
          fail({"unknown register command ", kind});
          reg_done = 1'b1;
        end
      endcase
    end
    reg_done = 1'b1;
  end

  // latency figures of the run
  task automatic report_latency();
`ifdef PTA_LATENCY_PROBES
    import pta_latency_pkg::*;
    string spread;
    if (!header_probe_bound || !loop_probe_bound) begin
      fail("the latency probes are not bound to the RTL");
      return;
    end
    $display("run %s: latency descriptors %0d issued, %0d written back, %0d hit no flow, %0d cleared by core resets",
             test_name, issued, measured, unknown, cleared);
    $display("run %s: latency loop worst %0d cycles from read to write-back (limit %0d), %0d over", test_name,
             loop_worst, LOOP_LIMIT, loop_late);
    $display("run %s: latency header worst %0d cycles from E to write-back (limit %0d), %0d over", test_name,
             header_worst, WRITE_BACK_LIMIT, header_late);
    spread = "";
    for (int latency = 0; latency < 32; latency++)
      if (header_spread[latency] > 0) spread = {spread, $sformatf(" %0d at E+%0d", header_spread[latency], latency)};
    $display("run %s: latency header spread:%s", test_name, spread);
    $display("run %s: latency forwarding %0d of %0d reads inside the previous descriptor's loop, %0d compared with its write-back",
             test_name, forwarded, close_reads, compared);

    // account for every descriptor
    if (measured == 0) fail("latency: no descriptor wrote back, so no latency was measured");
    if (pending > 0) fail($sformatf("latency: %0d descriptors had not written back at the end of the run", pending));
    if (issued != measured + unknown + cleared + pending)
      fail($sformatf("latency: %0d descriptors issued, but %0d accounted for", issued, measured + unknown + cleared + pending));
    if (failures > 0) begin
      errors += failures;
      $display("run %s: %0d latency errors", test_name, failures);
    end
`else
    $display("run %s: latency probes not built (PTA_LATENCY_PROBES), latencies not measured", test_name);
`endif
  endtask

  // end of run
  initial begin
    wait (core_done && reg_done);
    repeat (300) @(posedge core_clk);
    $display("run %s: %0d packets started, %0d beats accepted, %0d register accesses", test_name,
             packets_started, beats_accepted, register_accesses);
    $display("run %s: checking events, %0d received", test_name, events_received);
    if (acks_in_reset > 0) $display("run %s: csr_ack rose %0d times while core_rst_n was low", test_name, acks_in_reset);
    finish_events();
    compare_strobes("end of run");
    if (test_name == "resets") port_reset_after_core_reset();
    report_latency();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // workload activity trace
  // Only make activity builds this, with --trace, because sign-off's bench may not write files. Verilator
  // ignores the scope of $dumpvars and $dumpoff, so the trace starts with the measured window and runs to the
  // end of the run, and the activity report cuts it at the window's end.
`ifdef PTA_ACTIVITY_TRACE
  initial begin
    string trace_path;
    if (!$value$plusargs("activity_vcd=%s", trace_path)) begin
      fail("no +activity_vcd given for the activity trace");
      trace_path = "/dev/null";
    end
    wait (measure_started);
    $display("run %s: activity trace from %0.1f ns into %s", test_name, $realtime, trace_path);
    $dumpfile(trace_path);
    $dumpvars(0, dut);
  end
`endif

  // watchdog
  initial begin
    #1000;
    while ($realtime < watchdog_us * 1000.0 && !(core_done && reg_done)) #1000;
    if (!(core_done && reg_done)) begin
      $display("run %s: watchdog after %0.0f us, core track %0s, register track %0s", test_name, watchdog_us,
               core_done ? "done" : "running", reg_done ? "done" : "running");
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule

`ifdef PTA_LATENCY_PROBES

// Descriptor issue probe

module pta_latency_header_probe (
  input logic clk,
  input logic rst_n,
  input logic issue
);

  longint cycle = 0;

  initial pta_latency_pkg::header_probe_bound = 1'b1;

  always @(posedge clk) cycle++;

  // record each issue cycle (E), sampled mid-cycle
  always @(negedge clk) begin
    if (rst_n && issue) begin
      pta_latency_pkg::issued++;
      pta_latency_pkg::header_cycles.push_back(cycle);
    end
  end

endmodule

// Flow-state loop probe

module pta_latency_loop_probe (
  input logic         clk,
  input logic         rst_n,
  input logic         lookup_valid,
  input logic         hit,
  input logic [7:0]   flow,
  input logic         timing_enable,
  input logic         timing_write,
  input logic         sequence_enable,
  input logic         sequence_write,
  input logic [7:0]   address,
  input logic         stage1,
  input logic         stage2,
  input logic         forward,
  input logic [3:0]   timing_use,
  input logic [3:0]   sequence_use,
  input logic         write_back,
  input logic [3:0]   timing_update,
  input logic [3:0]   sequence_update,
  input logic [127:0] taken_timing,
  input logic [79:0]  taken_sequence,
  input logic [44:0]  taken_counters,
  input logic [127:0] written_timing,
  input logic [79:0]  written_sequence,
  input logic [44:0]  written_counters
);

  import pta_latency_pkg::*;

  localparam int KIND_LOOP          = 0;
  localparam int KIND_HEADER        = 1;
  localparam int KIND_NOT_FORWARDED = 2;
  localparam int KIND_STRAY_FORWARD = 3;
  localparam int KIND_TIMING        = 4;
  localparam int KIND_SEQUENCE      = 5;
  localparam int KIND_COUNTERS      = 6;
  localparam int KIND_PROBE         = 7;
  localparam int KINDS              = 8;
  localparam int PRINT_LIMIT        = 3;

  typedef struct {
    int           number;
    longint       header;
    longint       read;
    logic [7:0]   flow;
    int           previous;
    bit           seen;
    bit           seen_late;
    logic [127:0] seen_timing;
    logic [79:0]  seen_sequence;
    logic [44:0]  seen_counters;
    logic [3:0]   seen_timing_use;
    logic [3:0]   seen_sequence_use;
    bit           prior;
    logic [127:0] prior_timing;
    logic [79:0]  prior_sequence;
    logic [44:0]  prior_counters;
    logic [3:0]   prior_timing_update;
    logic [3:0]   prior_sequence_update;
  } record_t;

  string   kind_name [KINDS] = '{"loop", "header", "forwarding", "forwarding", "forwarding", "forwarding",
                                 "forwarding", "probe"};
  int      kind_count [KINDS];
  record_t in_flight [$];
  longint  cycle = 0;
  int      next_number = 0;

  initial loop_probe_bound = 1'b1;

  always @(posedge clk) cycle++;

  task automatic flag(input int kind, input string message);
    failures++;
    kind_count[kind]++;
    if (kind_count[kind] <= PRINT_LIMIT) $error("latency %s: %s", kind_name[kind], message);
    if (kind_count[kind] == PRINT_LIMIT) $display("latency %s: further errors of this kind are counted but not printed", kind_name[kind]);
  endtask

  // expand the write mask groups in the field order of the ports
  function automatic logic [127:0] timing_groups(input logic [3:0] groups);
    return {{42{groups[0]}}, {38{groups[1]}}, {28{groups[2]}}, {20{groups[3]}}};
  endfunction

  function automatic logic [44:0] counter_groups(input logic [3:0] groups);
    return {{40{groups[1]}}, {5{groups[2]}}};
  endfunction

  // compare what a descriptor took at R+1 and R+2 with what its flow's previous descriptor wrote
  // Groups that a register commit merged into either word are left out, because the commit race run judges them.
  task automatic compare_words(input record_t record);
    logic [127:0] timing_mask;
    bit           sequence_compared;
    compared++;
    timing_mask = ~(timing_groups(record.seen_timing_use) | timing_groups(record.prior_timing_update));
    sequence_compared = !record.seen_sequence_use[0] && !record.prior_sequence_update[0];
    if (((record.seen_timing ^ record.prior_timing) & timing_mask) != '0)
      flag(KIND_TIMING, $sformatf("descriptor of flow %0d read at cycle %0d took timing word %032h, its flow's previous descriptor wrote %032h",
                                      record.flow, record.read, record.seen_timing & timing_mask,
                                      record.prior_timing & timing_mask));
    if (sequence_compared && record.seen_sequence != record.prior_sequence)
      flag(KIND_SEQUENCE, $sformatf("descriptor of flow %0d read at cycle %0d took sequence fields %020h, its flow's previous descriptor wrote %020h",
                                      record.flow, record.read, record.seen_sequence, record.prior_sequence));
  endtask

  task automatic compare_counters(input record_t record);
    logic [44:0] counter_mask;
    counter_mask = ~(counter_groups(record.seen_sequence_use) | counter_groups(record.prior_sequence_update));
    if (((record.seen_counters ^ record.prior_counters) & counter_mask) != '0)
      flag(KIND_COUNTERS, $sformatf("descriptor of flow %0d read at cycle %0d took counters %012h, its flow's previous descriptor wrote %012h",
                                      record.flow, record.read, record.seen_counters & counter_mask,
                                      record.prior_counters & counter_mask));
  endtask

  function automatic int find_read(input longint read);
    foreach (in_flight[i])
      if (in_flight[i].read == read) return i;
    return -1;
  endfunction

  always @(negedge clk) begin
    int     index;
    longint loop;
    longint latency;

    // check the state taken one cycle after the read
    if (stage1) begin
      index = find_read(cycle - 1);
      if (index < 0) begin
        flag(KIND_PROBE, $sformatf("stage R+1 at cycle %0d without a read in the cycle before", cycle));
      end else begin
        record_t record;
        record = in_flight[index];
        record.seen = 1'b1;
        record.seen_timing = taken_timing;
        record.seen_sequence = taken_sequence;
        record.seen_timing_use = timing_use;
        record.seen_sequence_use = sequence_use;
        in_flight[index] = record;
        if (record.previous >= 0) begin
          close_reads++;
          if (!forward)
            flag(KIND_NOT_FORWARDED, $sformatf("descriptor of flow %0d read at cycle %0d before its flow's previous descriptor wrote back, and was not forwarded",
                                            record.flow, record.read));
          else
            forwarded++;
          if (record.prior) compare_words(record);
        end else if (forward) begin
          flag(KIND_STRAY_FORWARD, $sformatf("descriptor of flow %0d read at cycle %0d was forwarded with no write-back of its flow in flight",
                                          record.flow, record.read));
        end
      end
    end

    // check the counters taken two cycles after the read
    if (stage2) begin
      index = find_read(cycle - 2);
      if (index < 0) begin
        flag(KIND_PROBE, $sformatf("stage R+2 at cycle %0d without a read two cycles before", cycle));
      end else begin
        record_t record;
        record = in_flight[index];
        record.seen_late = 1'b1;
        record.seen_counters = taken_counters;
        in_flight[index] = record;
        if (record.previous >= 0 && record.prior) compare_counters(record);
      end
    end

    // read at R, after the lookup
    if (lookup_valid) begin
      if (header_cycles.size() == 0) begin
        flag(KIND_PROBE, $sformatf("lookup result at cycle %0d with no descriptor issued", cycle));
      end else if (!hit) begin
        void'(header_cycles.pop_front());
        unknown++;
      end else begin
        record_t record;
        record = '{number: next_number, read: cycle, flow: flow, previous: -1, default: '0};
        record.header = header_cycles.pop_front();
        next_number++;
        if (!(timing_enable && !timing_write && sequence_enable && !sequence_write && address == flow))
          flag(KIND_PROBE, $sformatf("read of flow %0d at cycle %0d does not read both state words at its row", flow, cycle));
        foreach (in_flight[i])
          if (in_flight[i].flow == flow) record.previous = in_flight[i].number;
        in_flight.push_back(record);
      end
    end

    // write back, oldest read first
    if (write_back) begin
      if (in_flight.size() == 0 || in_flight[0].read >= cycle) begin
        flag(KIND_PROBE, $sformatf("write-back at cycle %0d with no descriptor in flight", cycle));
      end else begin
        record_t record;
        record = in_flight.pop_front();
        if (!(timing_enable && timing_write && sequence_enable && sequence_write && address == record.flow))
          flag(KIND_PROBE, $sformatf("write-back of flow %0d at cycle %0d does not write both state words at its row",
                                     record.flow, cycle));
        loop = cycle - record.read + 1;
        latency = cycle - record.header;
        measured++;
        if (loop > loop_worst) loop_worst = int'(loop);
        if (latency > header_worst) header_worst = int'(latency);
        header_spread[latency < 31 ? latency : 31]++;

        // hand the written words to a descriptor that read before this write
        foreach (in_flight[i]) begin
          record_t next;
          next = in_flight[i];
          if (next.previous == record.number) begin
            next.prior = 1'b1;
            next.prior_timing = written_timing;
            next.prior_sequence = written_sequence;
            next.prior_counters = written_counters;
            next.prior_timing_update = timing_update;
            next.prior_sequence_update = sequence_update;
            in_flight[i] = next;
            if (next.seen) compare_words(next);
            if (next.seen_late) compare_counters(next);
          end
        end
      end
    end

    // flag each descriptor once when its bound has passed without a write-back
    foreach (in_flight[i]) begin
      if (cycle - in_flight[i].read + 1 == LOOP_LIMIT) begin
        loop_late++;
        flag(KIND_LOOP, $sformatf("descriptor of flow %0d read at cycle %0d has not written back within %0d cycles",
                                  in_flight[i].flow, in_flight[i].read, LOOP_LIMIT));
      end
      if (cycle - in_flight[i].header == WRITE_BACK_LIMIT) begin
        header_late++;
        flag(KIND_HEADER, $sformatf("descriptor of flow %0d issued at cycle %0d (E) has not written back by E+%0d",
                                    in_flight[i].flow, in_flight[i].header, WRITE_BACK_LIMIT));
      end
    end
    foreach (header_cycles[i]) begin
      if (cycle - header_cycles[i] == WRITE_BACK_LIMIT) begin
        header_late++;
        flag(KIND_HEADER, $sformatf("descriptor issued at cycle %0d (E) has no lookup result by E+%0d",
                                    header_cycles[i], WRITE_BACK_LIMIT));
      end
    end

    // drop what a core reset clears
    if (!rst_n) begin
      cleared += in_flight.size() + header_cycles.size();
      in_flight.delete();
      header_cycles.delete();
    end
    pending = in_flight.size() + header_cycles.size();
  end

endmodule

`endif
