`timescale 1ns/1ps

module mpm_tb;
  import mpm_model_pkg::*;

  mpm_model model = new();
  // the nodes of the block that follows this one on the chip's ring
  mpm_model next_block = new();
  bit next_block_on;

  // PORTS
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic [3:0] lane_valid;
  wire [3:0] lane_ready;
  logic [1023:0] lane_data;
  logic [63:0] lane_side;
  wire match_valid;
  logic match_ready;
  wire [63:0] match_data;
  logic ring_in_valid;
  logic [63:0] ring_in_data;
  wire ring_out_valid;
  wire [63:0] ring_out_data;
  logic test_mode;
  logic scan_en;
  logic [223:0] scan_in;
  wire [223:0] scan_out;

  mpm dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .lane_valid     (lane_valid),
    .lane_ready     (lane_ready),
    .lane_data      (lane_data),
    .lane_side      (lane_side),
    .match_valid    (match_valid),
    .match_ready    (match_ready),
    .match_data     (match_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RESET_NS = 16.0;
  // a reset holds each clock's logic from this rising edge after its pin falls, and a
  // bypassed or dropped ring word is certain this many ring cycles after a pin changes
  localparam int RESET_HOLD_EDGE = 4;
  localparam real RESET_SETTLE_RING_CYCLES = 6.0;
  localparam int READY_EARLIEST = 8;
  localparam int LATENCY_BOUND = 20;
  localparam int RING_AGE_LIMIT = 100;

  string test_name;
  int unsigned run_seed;
  real period_ns;
  real ring_phase_ns;
  longint cycle_limit;

  // CORE SIDE STATE
  localparam int SOURCE_QUEUE = 0;
  localparam int SOURCE_WORKLOAD = 1;
  localparam int SOURCE_STREAM = 2;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_PULSES = 4;
  localparam int READY_PLANNED = 5;

  typedef struct packed {
    logic [15:0] side;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic [63:0] record;
    logic [63:0] beat_cycle;
    logic [63:0] out_mark;
    logic first;
  } expect_t;

  longint cycle;
  bit judging;
  int core_low_edges;
  int core_high_edges;
  bit core_reset_seen;

  beat_t beat_queue [LANES][$];
  int lane_source [LANES];
  int lane_idle_percent [LANES];
  bit lane_offering [LANES];
  beat_t lane_offered [LANES];
  bit lane_hold [LANES];

  int ready_mode;
  int ready_percent;

  expect_t expected [LANES][$];
  longint records_out;
  longint last_record_cycle;
  longint beats_total;
  longint accepted [LANES];
  longint first_accept [LANES];
  longint last_accept [LANES];
  longint beats_over_four;
  longint candidates_total;
  int max_candidates;
  longint transfer_cycles [LANES][$];
  longint record_cycles [LANES][$];
  bit check_latency;
  int latency_worst;
  int latency_first_worst;
  bit last_match_valid;
  bit last_match_ready;
  logic [63:0] last_match_data;

  // BIST tracking: the model takes the lane's BIST once the lane has been closed for a while
  bit bist_armed [LANES];
  int bist_closed_cycles [LANES];
  // and the top's once every lane port has been closed for a while
  bit top_bist_armed;
  int top_bist_closed_cycles;

  // WINDOWS
  // Until a table change has come back round the ring, a beat or lane record may see the old
  // table (A) or the new one (B); each lane must show A for a prefix of its units and B after.
  // A beat accepted before the change was sent may still wait in the lane, so only the units
  // after its return are bound.
  localparam int UNIT_BEAT = 0;
  localparam int UNIT_RECORD = 1;

  bit window_on;
  int window_unit;
  logic [63:0] window_change [$];
  logic [63:0] unit_records_a [LANES][$];
  logic [63:0] unit_records_b [LANES][$];
  int unit_count_a [LANES][$];
  int unit_count_b [LANES][$];
  bit unit_forced_b [LANES][$];
  logic [63:0] window_seen [LANES][$];
  bit window_done;

  // RING SIDE STATE
  typedef struct packed {
    logic [63:0] word;
    logic capture;
    logic defer;
    logic [31:0] tag;
  } send_t;

  typedef struct packed {
    logic [63:0] word;
    logic [63:0] alternative;
    logic has_alternative;
    logic may_lose;
    logic capture;
    logic defer;
    logic [31:0] tag;
    logic [63:0] sample_ps;
    logic [63:0] sent;
    logic status_read;
    logic probe;
    logic [31:0] status_id;
  } ring_expect_t;

  typedef struct packed {
    logic core;
    logic ring;
    logic [63:0] assert_ps;
    logic [63:0] release_ps;
  } reset_window_t;

  longint ring_cycle;
  bit ring_judging;
  send_t ring_queue [$];
  ring_expect_t ring_expected [$];
  logic [31:0] ring_result [int];
  int ring_next_tag;
  int ring_idle_percent;
  reset_window_t reset_windows [$];
  int ring_low_edges;
  longint ring_words_out;
  longint ring_words_lost;

  // TOP STATUS
  // Lane records of the beats taken, each until its last match record leaves the pins. A record
  // that maps to no rule (a ghost) leaves unseen, so it is dropped from the count once a later
  // record of its lane has left, or after GHOST_LIMIT cycles.
  localparam int STATUS_SETTLE_EDGES = 10;
  localparam int GHOST_LIMIT = 1000;
  localparam int ROOM_RECORDS = 48;
  localparam int ROOM_CYCLES = 2000;

  typedef struct packed {
    logic [7:0] outputs;
    logic [7:0] left;
    logic drop;
    logic [63:0] accepted;
  } lane_record_t;

  typedef struct packed {
    logic [31:0] id;
    logic [63:0] ring_write;
    logic write;
    logic [5:0] mask;
    logic signed [7:0] plan;
  } status_word_t;

  typedef struct packed {
    logic [31:0] tag;
    logic [63:0] ring_write;
  } timed_word_t;

  mpm_status status = new();
  lane_record_t owed [LANES][$];
  int owed_ghosts;
  int owed_drops;
  int status_beats_in;
  bit status_lanes_idle;
  int status_backpressure [LANES];
  longint status_invalid_since = -1;
  longint status_drop_cleared;
  bit status_drop_seen;

  status_word_t status_words [$];
  longint status_read_cycle [int];
  logic [5:0] status_clears [longint];
  bit status_ready_low [longint];
  int status_next_id;
  int status_plans [int];
  bit ring_timed [int];
  longint ring_timed_cycle [int];
  timed_word_t timed_words [$];
  int status_plan_missed;
  int status_reads_checked;
  int ring_probes;
  int ring_stray_probes;
  longint ring_stray_until_ps;

  // ERRORS
  int errors;
  int bench_faults;
  bit finished;

  function automatic void fail(input string message);
    $display("error: %s (cycle %0d, time %0t)", message, cycle, $time);
    errors++;
    if (errors >= 5) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (model.unknown_reads > 0) begin
      $display("error: the bench let %0d reads reach table entries that it never wrote", model.unknown_reads);
      errors++;
    end
    $display("cycles %0d, beats %0d, records %0d", cycle, beats_total, records_out);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // CLOCKS AND START
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.64;
    end
    model.random_seed(run_seed * 7919 + 17);
    for (int i = 0; i < test_name.len(); i++) begin
      void'(model.random_range(0, int'(test_name[i])));
    end
    // a ring phase off the core grid, so no ring edge meets a core edge
    ring_phase_ns = 0.013 + 0.08 * model.random_below(50) + 0.001 * model.random_below(60);

    clk = 0;
    ring_clk = 0;
    rst_n = 0;
    ring_rst_n = 0;
    lane_valid = 0;
    lane_data = '0;
    lane_side = '0;
    match_ready = 0;
    ring_in_valid = 0;
    ring_in_data = '0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    model.model_power_up();

    fork
      begin
        forever begin
          #(period_ns / 2.0);
          clk = ~clk;
        end
      end
      begin
        #(ring_phase_ns);
        forever begin
          #(RING_PERIOD_NS / 2.0);
          ring_clk = ~ring_clk;
        end
      end
      begin
        run_test();
      end
      begin
        watchdog();
      end
    join_none
  end

  task automatic watchdog();
    wait (cycle_limit > 0);
    while (cycle < cycle_limit) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog: the run passed its limit of %0d cycles", cycle_limit));
    finish_run();
  endtask

  // CORE MONITOR AND DRIVERS
  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end
    else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    if (judging) begin
      check_core_outputs();
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_offering[l] && lane_ready[l] === 1'b1) begin
        accept_beat(l);
      end
      track_bist(l);
    end
    track_top_bist();
    status_clock();
    for (int l = 0; l < LANES; l++) begin
      drive_lane(l);
    end
    match_ready <= next_ready();
  end

  function automatic void check_core_outputs();
    logic [63:0] record;
    int lane;
    if ($isunknown(lane_ready) || $isunknown(match_valid)) begin
      fail($sformatf("unknown control output: lane_ready %b match_valid %b", lane_ready, match_valid));
    end
    if (core_low_edges > RESET_HOLD_EDGE) begin
      if (lane_ready !== 4'b0000) begin
        fail($sformatf("lane_ready %b while rst_n is low (Resets)", lane_ready));
      end
      if (match_valid !== 1'b0) begin
        fail("match_valid high while rst_n is low (Resets)");
      end
    end
    if (core_low_edges == 2) begin
      for (int l = 0; l < LANES; l++) begin
        expected[l].delete();
        window_seen[l].delete();
      end
    end
    if (core_reset_seen && core_high_edges >= 1 && core_high_edges <= READY_EARLIEST && lane_ready !== 4'b0000) begin
      fail($sformatf("lane_ready %b only %0d cycles after rst_n rose; the earliest is %0d (Resets)",
                     lane_ready, core_high_edges - 1, READY_EARLIEST));
    end
    if (core_low_edges == 0 && core_high_edges >= 2 && last_match_valid && !last_match_ready) begin
      if (match_valid !== 1'b1 || match_data !== last_match_data) begin
        fail($sformatf("match record %h withdrawn or changed before its transfer", last_match_data));
      end
    end
    last_match_valid = match_valid === 1'b1;
    last_match_ready = match_ready;
    last_match_data = match_data;
    if (match_valid === 1'b1 && match_ready && core_low_edges <= 1) begin
      record = match_data;
      if ($isunknown(record)) begin
        fail($sformatf("match record with unknown bits %h", record));
      end
      lane = int'(record[63:62]);
      records_out++;
      last_record_cycle = cycle;
      if (window_on) begin
        window_seen[lane].push_back(record);
      end
      else begin
        check_record(lane, record);
        status_output(lane);
      end
    end
  endfunction

  function automatic void check_record(input int lane, input logic [63:0] record);
    expect_t head;
    int latency;
    int ahead;
    if (expected[lane].size() == 0) begin
      fail($sformatf("unexpected record %s", record_text(record)));
      return;
    end
    head = expected[lane].pop_front();
    record_cycles[lane].push_back(cycle);
    if (head.record !== record) begin
      fail($sformatf("lane %0d record %s, expected %s", lane, record_text(record), record_text(head.record)));
      return;
    end
    latency = int'(cycle - longint'(head.beat_cycle)) - 1;
    ahead = int'(records_out - 1 - longint'(head.out_mark));
    if (check_latency) begin
      if (latency - ahead > latency_worst) begin
        latency_worst = latency - ahead;
      end
      if (head.first && ahead == 0 && latency > latency_first_worst) begin
        latency_first_worst = latency;
      end
      if (latency > LATENCY_BOUND + ahead) begin
        fail($sformatf("record %s came %0d cycles after its beat behind %0d other records; the bound is %0d (Match queues and merge)",
                       record_text(record), latency, ahead, LATENCY_BOUND));
      end
    end
  endfunction

  function automatic string record_text(input logic [63:0] record);
    return $sformatf("{lane %0d flow %0d pos %0d id %0d group %0d slot %0d rule %h}", record[63:62], record[61:55],
                     record[54:50], record[49:42], record[41:39], record[38], record[37:0]);
  endfunction

  function automatic void accept_beat(input int l);
    beat_t beat;
    beat = lane_offered[l];
    lane_offering[l] = 0;
    if (core_low_edges > 0) begin
      return;
    end
    if (bist_armed[l] && bist_closed_cycles[l] >= 100) begin
      model.model_lane_bist(l);
      bist_armed[l] = 0;
    end
    if (top_bist_armed && top_bist_closed_cycles >= 100) begin
      model.model_top_bist();
      top_bist_armed = 0;
    end
    accepted[l]++;
    beats_total++;
    status_beats_in++;
    status_lanes_idle = 0;
    if (accepted[l] == 1) begin
      first_accept[l] = cycle;
    end
    last_accept[l] = cycle;
    transfer_cycles[l].push_back(cycle);
    if (window_on) begin
      window_beat(l, beat);
      return;
    end
    model.model_beat(l, beat.data, beat.side);
    note_candidates();
    expect_lane_records(l);
  endfunction

  function automatic void note_candidates();
    candidates_total += model.beat_candidates;
    if (model.beat_candidates > 4) begin
      beats_over_four++;
    end
    if (model.beat_candidates > max_candidates) begin
      max_candidates = model.beat_candidates;
    end
  endfunction

  function automatic void expect_lane_records(input int l);
    logic [22:0] records [$];
    bit first;
    records = model.beat_records;
    first = 1;
    foreach (records[i]) begin
      model.model_rule(l, records[i]);
      status_owe(l, model.mapped_records.size());
      foreach (model.mapped_records[j]) begin
        expected[l].push_back('{record: model.mapped_records[j], beat_cycle: 64'(cycle), out_mark: 64'(records_out),
                                first: first});
        first = 0;
      end
    end
  endfunction

  function automatic void track_bist(input int l);
    if (!bist_armed[l]) begin
      bist_closed_cycles[l] = 0;
    end
    else if (lane_ready[l] === 1'b0) begin
      bist_closed_cycles[l]++;
    end
  endfunction

  function automatic void track_top_bist();
    if (!top_bist_armed) begin
      top_bist_closed_cycles = 0;
    end
    else if (lane_ready === 4'b0000) begin
      top_bist_closed_cycles++;
    end
  endfunction

  function automatic void drive_lane(input int l);
    beat_t beat;
    bit have;
    if (!lane_offering[l] && !lane_hold[l] && !model.random_chance(lane_idle_percent[l], 100)) begin
      have = 0;
      if (beat_queue[l].size() > 0) begin
        beat = beat_queue[l].pop_front();
        have = 1;
      end
      else if (lane_source[l] == SOURCE_WORKLOAD) begin
        beat = workload_beat(l);
        have = 1;
      end
      else if (lane_source[l] == SOURCE_STREAM) begin
        beat = stream_beat(l);
        have = 1;
      end
      if (have) begin
        lane_offering[l] = 1;
        lane_offered[l] = beat;
      end
    end
    if (lane_offering[l]) begin
      lane_valid[l] <= 1'b1;
      lane_data[256*l +: 256] <= lane_offered[l].data;
      lane_side[16*l +: 16] <= lane_offered[l].side;
    end
    else begin
      lane_valid[l] <= 1'b0;
      lane_data[256*l +: 256] <= {8{model.random32()}};
      lane_side[16*l +: 16] <= 16'(model.random32());
    end
  endfunction

  function automatic logic next_ready();
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return model.random_chance(ready_percent, 100);
      READY_TOGGLE: return !match_ready;
      READY_PULSES: return model.random_chance(ready_percent, 100) ? !match_ready : match_ready;
      READY_PLANNED: return !status_ready_low.exists(cycle);
      default: return 1'b1;
    endcase
  endfunction

  // WINDOW UNITS
  function automatic void window_beat(input int l, input beat_t beat);
    logic [22:0] records_a [$];
    logic [22:0] records_b [$];
    logic [63:0] list_a [$];
    logic [63:0] list_b [$];

    model.model_save();
    model.model_beat(l, beat.data, beat.side);
    records_a = model.beat_records;
    note_candidates();
    foreach (records_a[i]) begin
      model.model_rule(l, records_a[i]);
      list_a = {list_a, model.mapped_records};
    end
    model.model_restore();
    model.model_save();
    foreach (window_change[i]) begin
      void'(model.model_ring(window_change[i]));
    end
    model.model_beat(l, beat.data, beat.side);
    records_b = model.beat_records;
    foreach (records_b[i]) begin
      model.model_rule(l, records_b[i]);
      list_b = {list_b, model.mapped_records};
    end
    model.model_restore();
    model.model_beat(l, beat.data, beat.side);

    if (window_unit == UNIT_BEAT) begin
      add_unit(l, list_a, list_b);
    end
    else begin
      // rule changes: lane records are the same in A and B, and each is looked up on its own
      foreach (records_a[i]) begin
        list_a.delete();
        list_b.delete();
        model.model_rule(l, records_a[i]);
        list_a = model.mapped_records;
        model.model_save();
        foreach (window_change[j]) begin
          void'(model.model_ring(window_change[j]));
        end
        model.model_rule(l, records_a[i]);
        list_b = model.mapped_records;
        model.model_restore();
        add_unit(l, list_a, list_b);
      end
    end
  endfunction

  function automatic void add_unit(input int l, input logic [63:0] list_a [$], input logic [63:0] list_b [$]);
    unit_count_a[l].push_back(list_a.size());
    unit_count_b[l].push_back(list_b.size());
    foreach (list_a[i]) begin
      unit_records_a[l].push_back(list_a[i]);
    end
    foreach (list_b[i]) begin
      unit_records_b[l].push_back(list_b[i]);
    end
    unit_forced_b[l].push_back(window_done);
  endfunction

  task automatic window_begin(input int unit, input logic [63:0] change [$]);
    window_unit = unit;
    window_change = change;
    window_done = 0;
    for (int l = 0; l < LANES; l++) begin
      unit_records_a[l].delete();
      unit_records_b[l].delete();
      unit_count_a[l].delete();
      unit_count_b[l].delete();
      unit_forced_b[l].delete();
      window_seen[l].delete();
    end
    window_on = 1;
  endtask

  // Closes a window after the traffic has drained, and applies the change to the model.
  task automatic window_end(input string what);
    int units;
    int low;
    int high;
    int found;
    int position_a;
    int position_b;
    bit same;
    logic [63:0] trial [$];
    window_on = 0;
    for (int l = 0; l < LANES; l++) begin
      units = unit_count_a[l].size();
      low = 0;
      high = units;
      for (int i = units - 1; i >= 0; i--) begin
        if (unit_forced_b[l][i]) begin
          high = i;
        end
      end
      found = -1;
      for (int split = low; split <= high && found < 0; split++) begin
        trial.delete();
        position_a = 0;
        position_b = 0;
        for (int i = 0; i < units; i++) begin
          for (int k = 0; k < unit_count_a[l][i]; k++) begin
            if (i < split) begin
              trial.push_back(unit_records_a[l][position_a + k]);
            end
          end
          for (int k = 0; k < unit_count_b[l][i]; k++) begin
            if (i >= split) begin
              trial.push_back(unit_records_b[l][position_b + k]);
            end
          end
          position_a += unit_count_a[l][i];
          position_b += unit_count_b[l][i];
        end
        same = trial.size() == window_seen[l].size();
        for (int i = 0; i < trial.size() && same; i++) begin
          same = trial[i] === window_seen[l][i];
        end
        if (same) begin
          found = split;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s: lane %0d gave %0d records over %0d units that no split between old and new tables explains (splits %0d to %0d) (Tables during traffic)",
                       what, l, window_seen[l].size(), units, low, high));
        for (int i = 0; i < window_seen[l].size() && i < 8; i++) begin
          $display("  seen %s", record_text(window_seen[l][i]));
        end
      end
      else begin
        $display("%s: lane %0d switched to the new table after %0d of %0d units", what, l, found, units);
      end
    end
    foreach (window_change[i]) begin
      void'(model.model_ring(window_change[i]));
    end
    status_forget();
  endtask

  // RING MONITOR AND DRIVER
  always @(posedge ring_clk) begin
    ring_cycle++;
    status_words_written();
    if (ring_rst_n !== 1'b1) begin
      ring_low_edges++;
    end
    else begin
      ring_low_edges = 0;
    end
    if (judging && (ring_judging || ring_low_edges > RESET_HOLD_EDGE)) begin
      ring_judging = 1;
      check_ring_output();
    end
    age_ring();
    drive_ring();
  end

  function automatic void check_ring_output();
    ring_expect_t head;
    logic [63:0] word;
    bit matched;
    if ($isunknown(ring_out_valid)) begin
      fail("ring_out_valid unknown");
    end
    if (ring_low_edges > RESET_HOLD_EDGE && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid high while ring_rst_n is low (Resets)");
    end
    if (ring_out_valid !== 1'b1) begin
      return;
    end
    word = ring_out_data;
    ring_words_out++;
    if (longint'($realtime * 1000.0) > ring_stray_until_ps) begin
      ring_stray_probes = 0;
    end
    if (ring_stray_probes > 0 && word[55:52] == TABLE_CONTROL && word[51:32] == 20'd2 &&
        (word[63:56] == {1'b1, OP_READ, 4'd0} || word[63:56] == {1'b0, OP_READ | 3'd4, 4'd4})) begin
      ring_stray_probes--;
      return;
    end
    matched = 0;
    while (ring_expected.size() > 0 && !matched) begin
      head = ring_expected[0];
      if (head.capture ? word[63:32] === head.word[63:32] :
          head.status_read ? word[63:32] === head.word[63:32] || (head.has_alternative && word === head.alternative) :
          (word === head.word || (head.has_alternative && word === head.alternative))) begin
        matched = 1;
        if (head.status_read && word[63:32] === head.word[63:32]) begin
          status_check(int'(head.status_id), word[31:0]);
        end
        if (head.capture) begin
          ring_result[head.tag] = word[31:0];
        end
        ring_probes -= int'(head.probe);
        if (head.defer) begin
          window_done = 1;
        end
        if (next_block_on) begin
          void'(next_block.model_ring(word));
        end
        void'(ring_expected.pop_front());
      end
      else if (head.may_lose) begin
        ring_words_lost++;
        if (head.capture) begin
          ring_result[head.tag] = 32'hdead_0000;
        end
        ring_probes -= int'(head.probe);
        void'(ring_expected.pop_front());
      end
      else begin
        fail($sformatf("ring_out %s, expected %s", ring_text(word), ring_text(head.word)));
        ring_probes -= int'(head.probe);
        void'(ring_expected.pop_front());
        matched = 1;
      end
    end
    if (!matched) begin
      fail($sformatf("unexpected word at ring_out %s", ring_text(word)));
    end
  endfunction

  function automatic string ring_text(input logic [63:0] word);
    return $sformatf("{taken %0d op %0d hop %0d table %0d index %h data %h}", word[63], word[62:60], word[59:56],
                     word[55:52], word[51:32], word[31:0]);
  endfunction

  function automatic void age_ring();
    ring_expect_t head;
    longint now;
    now = longint'($realtime * 1000.0);
    while (ring_expected.size() > 0) begin
      head = ring_expected[0];
      if (now - longint'(head.sample_ps) <= longint'(RING_AGE_LIMIT * RING_PERIOD_NS * 1000.0)) begin
        break;
      end
      if (head.capture) begin
        ring_result[head.tag] = 32'hdead_0000;
      end
      if (!head.may_lose) begin
        fail($sformatf("ring word %s never left the ring", ring_text(head.word)));
      end
      else begin
        ring_words_lost++;
      end
      ring_probes -= int'(head.probe);
      void'(ring_expected.pop_front());
    end
  endfunction

  // Fate of a word by the time it is sampled: 0 normal, 1 dropped, 2 passed round the core,
  // 3 normal or lost, 4 normal, passed round the core or lost, 5 passed round the core or lost.
  function automatic int ring_fate(input longint sample_ps);
    longint settle_ps;
    int fate;
    settle_ps = longint'(RESET_SETTLE_RING_CYCLES * RING_PERIOD_NS * 1000.0);
    fate = 0;
    foreach (reset_windows[i]) begin
      if (reset_windows[i].ring && sample_ps > longint'(reset_windows[i].assert_ps) &&
          sample_ps <= longint'(reset_windows[i].release_ps)) begin
        return 1;
      end
      if (reset_windows[i].core && sample_ps > longint'(reset_windows[i].assert_ps) &&
          sample_ps <= longint'(reset_windows[i].release_ps)) begin
        fate = sample_ps <= longint'(reset_windows[i].assert_ps) + settle_ps ? 5 : 2;
      end
      if (sample_ps > longint'(reset_windows[i].release_ps) &&
          sample_ps <= longint'(reset_windows[i].release_ps) + settle_ps && fate == 0) begin
        fate = reset_windows[i].core ? 4 : 3;
      end
    end
    return fate;
  endfunction

  function automatic void drive_ring();
    send_t send;
    ring_expect_t entry;
    longint sample_ps;
    int fate;
    if (ring_queue.size() == 0 || model.random_chance(ring_idle_percent, 100)) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {model.random32(), model.random32()};
      if (ring_queue.size() == 0) begin
        status_probe();
      end
      return;
    end
    send = ring_queue.pop_front();
    ring_in_valid <= 1'b1;
    ring_in_data <= send.word;
    sample_ps = longint'(($realtime + RING_PERIOD_NS) * 1000.0);
    fate = ring_fate(sample_ps);
    if (fate == 1) begin
      if (send.capture) begin
        ring_result[send.tag] = 32'hdead_0000;
      end
      return;
    end
    entry = '0;
    entry.capture = send.capture;
    entry.defer = send.defer;
    entry.tag = send.tag;
    entry.sample_ps = 64'(sample_ps);
    entry.sent = send.word;
    entry.may_lose = fate >= 3;
    if (fate == 2 || fate == 5) begin
      entry.word = model.ring_bypass(send.word);
    end
    else begin
      entry.word = send.defer ? model.ring_route(send.word) : model.model_ring(send.word);
    end
    if (fate == 4) begin
      entry.alternative = model.ring_bypass(send.word);
      entry.has_alternative = 1;
    end
    if (send.capture && ring_timed.exists(int'(send.tag))) begin
      timed_words.push_back('{tag: send.tag, ring_write: 64'(ring_cycle + 2)});
    end
    if (status_word(send.word) && fate == 0) begin
      entry.status_id = 32'(status_note(send.word, send.capture && status_plans.exists(int'(send.tag)) ?
                                        status_plans[int'(send.tag)] : STATUS_NO_PLAN));
      entry.status_read = send.word[62:60] == OP_READ;
    end
    ring_expected.push_back(entry);
  endfunction

  // OUTPUT EDGES
  // Every output is a register of its own clock, so it may change only at a rising edge of that
  // clock. A reset that reached one between edges, as an asynchronously cleared flop would, reaches
  // the flops of the domain that keeps running behind it too.
  realtime core_edge_time;
  realtime ring_edge_time;

  always @(posedge clk) begin
    core_edge_time = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
  end

  always @(lane_ready or match_valid or match_data) begin
    if (judging && $realtime != core_edge_time) begin
      fail($sformatf("a core-clock output changed %0.3f ns after the last clk edge (Block ports)", $realtime - core_edge_time));
    end
  end

  always @(ring_out_valid or ring_out_data) begin
    if (judging && $realtime != ring_edge_time) begin
      fail($sformatf("a ring output changed %0.3f ns after the last ring_clk edge (Block ports)", $realtime - ring_edge_time));
    end
  end

  // RING ACCESS
  task automatic ring_send(input logic [63:0] word);
    ring_queue.push_back('{word: word, capture: 1'b0, defer: 1'b0, tag: 32'd0});
  endtask

  function automatic int ring_send_capture(input logic [63:0] word);
    ring_next_tag++;
    ring_queue.push_back('{word: word, capture: 1'b1, defer: 1'b0, tag: 32'(ring_next_tag)});
    return ring_next_tag;
  endfunction

  task automatic ring_wait_result(input int tag, output logic [31:0] data);
    longint start;
    start = cycle;
    while (!ring_result.exists(tag)) begin
      @(negedge clk);
      if (cycle - start > 4000) begin
        fail("a ring read never returned");
        data = '0;
        return;
      end
    end
    data = ring_result[tag];
    ring_result.delete(tag);
  endtask

  task automatic ring_read(input int node, input logic [3:0] table_number, input logic [19:0] index,
                           output logic [31:0] data);
    int tag;
    tag = ring_send_capture(ring_word(OP_READ, 4'(node), table_number, index, 32'(model.random32())));
    ring_wait_result(tag, data);
  endtask

  // Reads a word and compares it with the model's value at the time of the send.
  task automatic ring_check_read(input int node, input logic [3:0] table_number, input logic [19:0] index);
    ring_send(ring_word(OP_READ, 4'(node), table_number, index, 32'(model.random32())));
  endtask

  task automatic ring_flush();
    longint start;
    start = cycle;
    while (ring_queue.size() > 0 || ring_expected.size() > ring_probes) begin
      @(negedge clk);
      if (cycle - start > 60000) begin
        fail("the ring did not empty");
        return;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  // TOP STATUS ACCOUNTING
  function automatic void status_owe(input int lane, input int outputs);
    bit drop;
    drop = outputs == 0 && !model.top_tables_valid;
    owed[lane].push_back('{outputs: 8'(outputs), left: 8'(outputs), drop: drop, accepted: 64'(cycle)});
    owed_ghosts += int'(outputs == 0);
    owed_drops += int'(drop);
  endfunction

  // A ghost dropped for want of tables has surely set record dropped when the top's tables
  // valid was 0 from well before its beat until now, and its beat came after the last clear.
  function automatic void status_gone(input lane_record_t record);
    owed_ghosts--;
    if (record.drop) begin
      owed_drops--;
      if (status_invalid_since >= 0 && status_invalid_since + 100 <= longint'(record.accepted) &&
          longint'(record.accepted) > status_drop_cleared) begin
        status_drop_seen = 1;
      end
    end
  endfunction

  // A match record of this lane left the pins, so every ghost ahead of its lane record is gone.
  function automatic void status_output(input int lane);
    lane_record_t head;
    while (owed[lane].size() > 0 && owed[lane][0].outputs == 0) begin
      status_gone(owed[lane].pop_front());
    end
    if (owed[lane].size() == 0) begin
      return;
    end
    head = owed[lane].pop_front();
    head.left--;
    if (head.left != 0) begin
      owed[lane].push_front(head);
    end
  endfunction

  function automatic void status_forget();
    for (int l = 0; l < LANES; l++) begin
      owed[l].delete();
      status_backpressure[l] = 0;
    end
    owed_ghosts = 0;
    owed_drops = 0;
    status_lanes_idle = 0;
  endfunction

  function automatic void status_clock();
    logic [5:0] clear;
    logic [5:0] sure;
    logic [5:0] maybe;
    bit busy;
    bit empty;
    int total;

    if (rst_n !== 1'b1) begin
      status.core_reset();
      status_forget();
    end
    else if (core_reset_seen && core_high_edges == STATUS_SETTLE_EDGES) begin
      status.reset_settled();
    end
    if (model.top_tables_valid) begin
      status_invalid_since = -1;
    end
    else if (status_invalid_since < 0) begin
      status_invalid_since = cycle;
    end

    // ghosts past their limit
    for (int l = 0; l < LANES; l++) begin
      while (owed[l].size() > 0 && owed[l][0].outputs == 0 && cycle - longint'(owed[l][0].accepted) > GHOST_LIMIT) begin
        status_gone(owed[l].pop_front());
      end
    end

    // a write that executed in the cycle before clears at this edge
    clear = '0;
    if (status_clears.exists(cycle - 1)) begin
      clear = status_clears[cycle - 1];
      status_clears.delete(cycle - 1);
      if (clear[5]) begin
        status_drop_cleared = cycle;
        status_drop_seen = 0;
      end
    end

    // events of the cycle before this edge
    sure = '0;
    maybe = '0;
    total = 0;
    busy = status_beats_in > 0;
    for (int l = 0; l < LANES; l++) begin
      total += owed[l].size();
      // With match_ready low nothing leaves, so a lane that owes more records than its queue's
      // half and the stages behind it hold must fill its queue once its beats are picked.
      if (match_ready === 1'b0 && owed[l].size() >= ROOM_RECORDS) begin
        status_backpressure[l]++;
      end
      else begin
        status_backpressure[l] = 0;
      end
      sure[l] = status_backpressure[l] >= ROOM_CYCLES;
      maybe[l] = owed[l].size() > 32 || window_on;
      if (owed[l].size() > 0 && owed[l][0].left != owed[l][0].outputs) begin
        busy = 1;
      end
    end
    sure[4] = match_valid === 1'b1 && match_ready === 1'b0;
    maybe[4] = sure[4];
    sure[5] = status_drop_seen;
    maybe[5] = owed_drops > 0 || status_drop_seen;
    status_drop_seen = 0;
    busy |= status_lanes_idle && total > owed_ghosts;
    empty = status_beats_in == 0 && total == 0 && !window_on;
    status_beats_in = 0;
    status.clock(cycle, clear, sure, maybe, busy, empty);

    if (status_ready_low.exists(cycle - 1)) begin
      status_ready_low.delete(cycle - 1);
      if (match_valid !== 1'b1 || match_ready !== 1'b0) begin
        status_plan_missed++;
      end
    end
  endfunction

  // TOP STATUS READS AND WRITES
  // A word reaches the top node a fixed number of clk edges after its ring FIFO write: three
  // to cross (two synchronizer flops and the read register), then three in each lane node and
  // one in each spine hop register, and the top's first stage takes it at the next edge.
  localparam int STATUS_CROSSING_EDGES = 19;
  localparam int STATUS_NO_PLAN = -128;

  function automatic bit status_word(input logic [63:0] word);
    return !word[63] && (word[62:60] == OP_WRITE || word[62:60] == OP_READ) && word[59:56] == 4'd4 &&
           word[55:52] == TABLE_CONTROL && word[51:32] == 20'd2;
  endfunction

  // The FIFO writes a word at the second ring edge after it is driven.
  function automatic int status_note(input logic [63:0] word, input int plan);
    status_next_id++;
    status_words.push_back('{id: 32'(status_next_id), ring_write: 64'(ring_cycle + 2), write: word[62:60] == OP_WRITE,
                             mask: word[5:0], plan: 8'(plan)});
    return status_next_id;
  endfunction

  function automatic void status_words_written();
    status_word_t word;
    timed_word_t timed;
    longint executes;
    while (timed_words.size() > 0 && longint'(timed_words[0].ring_write) <= ring_cycle) begin
      timed = timed_words.pop_front();
      ring_timed_cycle[int'(timed.tag)] = cycle;
    end
    while (status_words.size() > 0 && longint'(status_words[0].ring_write) <= ring_cycle) begin
      word = status_words.pop_front();
      if (longint'(word.ring_write) != ring_cycle) begin
        continue;
      end
      executes = cycle + STATUS_CROSSING_EDGES;
      if (word.write) begin
        status_clears[executes] = (status_clears.exists(executes) ? status_clears[executes] : 6'd0) | word.mask;
      end
      else begin
        status_read_cycle[int'(word.id)] = executes;
      end
      if (int'(word.plan) != STATUS_NO_PLAN) begin
        status_ready_low[executes - longint'(int'(word.plan))] = 1;
      end
    end
  endfunction

  // A read of the top's status in a ring slot that would otherwise stay empty, so that top
  // drained is compared with the model in every run. It changes nothing in the block.
  function automatic void status_probe();
    ring_expect_t entry;
    logic [63:0] word;
    longint sample_ps;
    if (!ring_judging || rst_n !== 1'b1 || ring_rst_n !== 1'b1 || core_high_edges < 40) begin
      return;
    end
    sample_ps = longint'(($realtime + RING_PERIOD_NS) * 1000.0);
    if (ring_fate(sample_ps) != 0) begin
      return;
    end
    word = ring_word(OP_READ, 4'd4, TABLE_CONTROL, 20'd2, 32'd0);
    ring_in_valid <= 1'b1;
    ring_in_data <= word;
    entry = '0;
    entry.word = model.model_ring(word);
    entry.sample_ps = 64'(sample_ps);
    entry.sent = word;
    entry.probe = 1;
    entry.status_read = 1;
    entry.status_id = 32'(status_note(word, STATUS_NO_PLAN));
    ring_expected.push_back(entry);
    ring_probes++;
  endfunction

  function automatic void status_check(input int id, input logic [31:0] data);
    string message;
    longint executed;
    if (!status_read_cycle.exists(id)) begin
      return;
    end
    executed = status_read_cycle[id];
    status_read_cycle.delete(id);
    if (status.can_check(executed)) begin
      status_reads_checked++;
    end
    message = status.check_read(executed, data);
    if (message != "") begin
      fail({message, " (Top status)"});
    end
  endfunction

  // TRAFFIC
  function automatic beat_t make_beat(input int flow, input int group, input bit sop, input int length,
                                      input logic [7:0] bytes [$]);
    beat_t beat;
    beat.data = {8{model.random32()}};
    for (int k = 0; k < bytes.size() && k < 32; k++) begin
      beat.data[8*k +: 8] = bytes[k];
    end
    beat.side = {7'(flow), 3'(group), sop, 5'(length)};
    return beat;
  endfunction

  task automatic drain(input int quiet_cycles);
    longint start;
    bit busy;
    start = cycle;
    busy = 1;
    while (busy) begin
      @(negedge clk);
      busy = ring_queue.size() > 0 || ring_expected.size() > ring_probes;
      for (int l = 0; l < LANES; l++) begin
        busy |= beat_queue[l].size() > 0 || lane_offering[l] || expected[l].size() > 0;
      end
      busy |= window_on && cycle - last_record_cycle < 100;
      if (cycle - start > 60000) begin
        fail("traffic did not drain");
        for (int l = 0; l < LANES; l++) begin
          $display("  lane %0d: %0d beats queued, %0d records expected", l, beat_queue[l].size(), expected[l].size());
        end
        busy = 0;
      end
    end
    wait_cycles(quiet_cycles);
  endtask

  task automatic stop_sources();
    for (int l = 0; l < LANES; l++) begin
      lane_source[l] = SOURCE_QUEUE;
    end
  endtask

  task automatic set_sources(input int source, input int idle_percent);
    for (int l = 0; l < LANES; l++) begin
      lane_source[l] = source;
      lane_idle_percent[l] = idle_percent;
    end
  endtask

  task automatic wait_lanes_ready();
    longint start;
    start = cycle;
    while (lane_ready !== 4'b1111) begin
      @(negedge clk);
      if (cycle - start > 200) begin
        fail($sformatf("lane_ready %b long after reset", lane_ready));
        return;
      end
    end
  endtask

  // RESETS
  task automatic reset_window_add(input bit core, input bit ring, input real length_ns);
    longint now_ps;
    now_ps = longint'($realtime * 1000.0);
    reset_windows.push_back('{core: core, ring: ring, assert_ps: 64'(now_ps),
                              release_ps: 64'(now_ps + longint'(length_ns * 1000.0))});
  endtask

  // Asserts one or both resets now for length_ns and marks what they lose. A word still in the
  // ring domain when the core reset asserts may also leave round the core, not taken.
  task automatic apply_reset(input bit core, input bit ring, input real length_ns);
    reset_window_add(core, ring, length_ns);
    foreach (ring_expected[i]) begin
      ring_expected[i].may_lose = 1;
      if (core && !ring_expected[i].has_alternative) begin
        ring_expected[i].alternative = model.ring_bypass(ring_expected[i].sent);
        ring_expected[i].has_alternative = 1;
      end
    end
    // A status word in flight may execute at any time around the reset, or not at all. Probes
    // all look alike, so those in flight leave the list and are only counted.
    status_read_cycle.delete();
    status_words.delete();
    for (int i = ring_expected.size() - 1; i >= 0; i--) begin
      if (ring_expected[i].probe) begin
        ring_expected.delete(i);
        ring_probes--;
        ring_stray_probes++;
      end
    end
    ring_stray_until_ps = longint'(($realtime + length_ns + (RESET_SETTLE_RING_CYCLES + 2.0) * RING_PERIOD_NS) * 1000.0);
    if (core) begin
      rst_n = 0;
      core_reset_seen = 1;
      model.model_core_reset();
      for (int l = 0; l < LANES; l++) begin
        bist_armed[l] = 0;
      end
      top_bist_armed = 0;
    end
    if (ring) begin
      ring_rst_n = 0;
    end
    #(length_ns);
    if (core) begin
      rst_n = 1;
    end
    if (ring) begin
      ring_rst_n = 1;
    end
    wait_reset_settle();
  endtask

  // The ring side leaves its reset, and ends the bypass, some ring cycles after the core side.
  task automatic wait_reset_settle();
    #(RESET_SETTLE_RING_CYCLES * RING_PERIOD_NS);
  endtask

  task automatic start_run();
    rst_n = 0;
    ring_rst_n = 0;
    ready_mode = READY_HIGH;
    repeat (3) begin
      @(posedge clk);
    end
    judging = 1;
    #(RESET_NS);
    @(negedge ring_clk);
    rst_n = 1;
    ring_rst_n = 1;
    core_reset_seen = 1;
    wait_reset_settle();
    ring_judging = 1;
    wait_lanes_ready();
  endtask

  // TABLE LOADING
  // Writes the compiler's targets into every lane by broadcast, only where the model differs.
  task automatic load_lane_tables(input bit used_only);
    logic [31:0] value;
    bit differs;
    logic [127:0] entry;
    for (int o = 0; o < 3; o++) begin
      for (int h = 0; h < 2; h++) begin
        for (int v = 0; v < 16; v++) begin
          value = 32'(h ? model.target_hi[o][v] : model.target_lo[o][v]);
          differs = 0;
          for (int l = 0; l < LANES; l++) begin
            differs |= 32'(h ? model.mask_hi[l][o][v] : model.mask_lo[l][o][v]) != value;
          end
          if (differs) begin
            ring_send(ring_word(OP_BROADCAST, 4'(model.random32()), TABLE_MASK, mask_index(o, h, v),
                                value | {model.random32() & 32'hffff_0000}));
          end
        end
      end
    end
    for (int b = 0; b < BUCKETS; b++) begin
      differs = 0;
      for (int l = 0; l < LANES; l++) begin
        differs |= model.hash_length[l][b] != model.target_length[b] || model.hash_seed[l][b] != model.target_seed[b];
      end
      if (differs) begin
        ring_send(ring_word(OP_BROADCAST, 4'd0, TABLE_SETTING, 20'(b), {6'd0, model.target_length[b], model.target_seed[b]}));
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      entry = model.target_entry[e];
      differs = 0;
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < COPIES; c++) begin
          if (model.target_used[e]) begin
            differs |= !model.literal_known[l][c][e] || model.literal[l][c][e] != entry;
          end
          else if (!used_only && model.target_bucket_active(e / 16)) begin
            differs |= !model.literal_known[l][c][e] || model.literal[l][c][e][99:96] != 0;
          end
        end
      end
      if (differs && model.target_used[e]) begin
        for (int w = 0; w < 4; w++) begin
          ring_send(ring_word(OP_BROADCAST, 4'd0, TABLE_LITERAL, literal_index(4'hf, e, w), entry[32*w +: 32]));
        end
      end
      else if (differs) begin
        ring_send(ring_word(OP_BROADCAST, 4'd0, TABLE_LITERAL, literal_index(4'hf, e, 3), 32'd0));
      end
    end
  endtask

  task automatic set_tables_valid(input bit lanes, input bit top);
    ring_send(ring_word(OP_BROADCAST, 4'd0, TABLE_CONTROL, 20'd0, {31'd0, lanes}));
    ring_send(ring_word(OP_WRITE, 4'd4, TABLE_CONTROL, 20'd0, {31'd0, top}));
  endtask

  // Every lane's tables and all rule groups, marked valid, with the ring drained behind them.
  task automatic load_tables(input bit used_only, input int slot1_percent);
    load_lane_tables(used_only);
    load_rules(8'h0f, slot1_percent);
    set_tables_valid(1, 1);
    ring_flush();
  endtask

  // Rule entries for every compiled literal in the groups named, slot 1 valid for some.
  task automatic load_rules(input logic [7:0] groups, input int slot1_percent);
    logic [38:0] entry;
    bit done [256];
    for (int i = 0; i < model.compile_id.size(); i++) begin
      if (done[model.compile_id[i]]) begin
        continue;
      end
      done[model.compile_id[i]] = 1;
      for (int g = 0; g < 8; g++) begin
        if (groups[g]) begin
          for (int s = 0; s < 2; s++) begin
            entry = {s == 0 || model.random_chance(slot1_percent, 100), 6'(model.random32()), model.random32()};
            if (s == 1 && !entry[38]) begin
              entry = '0;
            end
            write_rule(s, g, int'(model.compile_id[i]), entry);
          end
        end
      end
    end
  endtask

  task automatic write_rule(input int slot, input int group, input int id, input logic [38:0] entry);
    logic [10:0] index;
    index = {3'(group), 8'(id)};
    if (model.rule_known[slot][index] && model.rule[slot][index] == entry) begin
      return;
    end
    ring_send(ring_word(OP_WRITE, 4'd4, TABLE_RULE, rule_index(slot, group, id, 0), entry[31:0]));
    ring_send(ring_word(OP_WRITE, 4'd4, TABLE_RULE, rule_index(slot, group, id, 1),
                        {model.random32() & 32'hffff_ff80} | 32'(entry[38:32])));
  endtask

  // Both words of a rule entry with the value it holds.
  task automatic rewrite_rule(input int slot, input int group, input int id);
    logic [38:0] entry;
    entry = model.rule[slot][{3'(group), 8'(id)}];
    ring_send(ring_word(OP_WRITE, 4'd4, TABLE_RULE, rule_index(slot, group, id, 0), entry[31:0]));
    ring_send(ring_word(OP_WRITE, 4'd4, TABLE_RULE, rule_index(slot, group, id, 1), 32'(entry[38:32])));
  endtask

  task automatic write_literal(input int node, input logic [3:0] copies, input int entry_index,
                               input logic [127:0] entry);
    for (int w = 0; w < 4; w++) begin
      ring_send(ring_word(node < 0 ? OP_BROADCAST : OP_WRITE, 4'(node < 0 ? 0 : node), TABLE_LITERAL,
                          literal_index(copies, entry_index, w), entry[32*w +: 32]));
    end
  endtask

  // Literals with random bytes: a few of one and two bytes, the rest three to twelve. Fewer
  // buckets in use mean fewer empty entries to write.
  task automatic compile_random(input int count, input int short_count, input bit allow_short, input int long_buckets);
    bit done;
    int length;
    logic [95:0] bytes;
    done = 0;
    for (int attempt = 0; attempt < 50 && !done; attempt++) begin
      model.compile_clear();
      for (int b = 0; b < BUCKETS; b++) begin
        model.plan_length[b] = b < long_buckets ? 3 : 0;
      end
      if (allow_short) begin
        model.plan_length[13] = 1;
        model.plan_length[14] = 2;
        model.plan_length[15] = 2;
      end
      for (int i = 0; i < count; i++) begin
        if (allow_short && i < short_count) begin
          length = 1 + (i % 2);
        end
        else begin
          length = model.random_range(3, 12);
        end
        bytes = model.random_literal_bytes();
        for (int k = length; k < 12; k++) begin
          bytes[8*k +: 8] = 8'd0;
        end
        model.compile_add(bytes, length, 8'(i + 1));
      end
      done = model.compile_tables();
    end
    if (!done) begin
      fail("the table compiler found no assignment");
    end
  endtask

  // Bytes of compiled literal i in stream order, first byte first.
  function automatic void literal_stream(input int i, output logic [7:0] bytes [$]);
    bytes.delete();
    for (int k = model.compile_length[i] - 1; k >= 0; k--) begin
      bytes.push_back(model.compile_bytes[i][8*k +: 8]);
    end
  endfunction

  function automatic void push_quiet(input int lane, input int count, ref logic [7:0] bytes [$]);
    for (int k = 0; k < count; k++) begin
      bytes.push_back(quiet_byte(lane));
    end
  endfunction

  // STREAM SOURCE
  // Each flow has a byte stream with literals planted at random; beats cut it at random lengths.
  logic [7:0] stream_bytes [LANES][FLOWS][$];
  int stream_flows;
  int stream_first_flow;
  int stream_short_percent;
  int stream_sop_percent;
  int stream_plant_percent;
  int stream_near_percent;
  int stream_groups;
  bit stream_quiet;
  int stream_round [LANES];

  function automatic logic [7:0] quiet_byte(input int lane);
    logic [7:0] value;
    for (int attempt = 0; attempt < 64; attempt++) begin
      value = 8'(model.random32());
      if (model.byte_mask(lane, 0, value) == 0) begin
        return value;
      end
    end
    return value;
  endfunction

  function automatic void stream_fill(input int l, input int flow, input int need);
    int broken;
    int pick;
    int length;
    logic [95:0] bytes;
    while (stream_bytes[l][flow].size() < need) begin
      if (model.compile_bytes.size() > 0 && model.random_chance(stream_plant_percent, 100)) begin
        pick = model.random_below(model.compile_bytes.size());
        bytes = model.compile_bytes[pick];
        length = model.compile_length[pick];
        if (length > 1 && model.random_chance(stream_near_percent, 100)) begin
          broken = model.random_range(1, length - 1);
          bytes[8*broken +: 8] ^= 8'(model.random_range(1, 255));
        end
        for (int k = length - 1; k >= 0; k--) begin
          stream_bytes[l][flow].push_back(bytes[8*k +: 8]);
        end
      end
      else begin
        stream_bytes[l][flow].push_back(stream_quiet ? quiet_byte(l) : 8'(model.random32()));
      end
    end
  endfunction

  function automatic beat_t stream_beat(input int l);
    int flow;
    int length;
    bit sop;
    logic [7:0] bytes [$];
    if (stream_flows <= 0) begin
      flow = stream_first_flow;
    end
    else if (stream_round[l] >= 0) begin
      flow = stream_first_flow + stream_round[l] % stream_flows;
      stream_round[l]++;
    end
    else begin
      flow = stream_first_flow + model.random_below(stream_flows);
    end
    flow = flow % FLOWS;
    length = model.random_chance(stream_short_percent, 100) ? model.random_range(1, 31) : 32;
    sop = !model.flow_open[l][flow] || model.random_chance(stream_sop_percent, 100);
    stream_fill(l, flow, length);
    for (int k = 0; k < length; k++) begin
      bytes.push_back(stream_bytes[l][flow].pop_front());
    end
    return make_beat(flow, model.random_below(stream_groups), sop, length % 32, bytes);
  endfunction

  task automatic stream_setup(input int flows, input int short_percent, input int sop_percent,
                              input int plant_percent, input int near_percent);
    stream_flows = flows;
    stream_first_flow = 0;
    stream_short_percent = short_percent;
    stream_sop_percent = sop_percent;
    stream_plant_percent = plant_percent;
    stream_near_percent = near_percent;
    stream_groups = 1;
    stream_quiet = 1;
    for (int l = 0; l < LANES; l++) begin
      stream_round[l] = -1;
      for (int f = 0; f < FLOWS; f++) begin
        stream_bytes[l][f].delete();
      end
    end
  endtask

  // WORKLOAD SOURCE
  // Four literal tails in every beat, most of them broken further back so the compare fails.
  int workload_exact_percent;

  function automatic beat_t workload_beat(input int l);
    beat_t beat;
    int flow;
    bit sop;
    int broken;
    int chosen [4];
    int length [4];
    int ends [4];
    int total;
    int free;
    int gaps [5];
    int position;
    bit plant [32];
    bucket_set_t wanted [32];
    bucket_set_t hits [32];
    logic [95:0] bytes;
    bit good;
    bit redrawn;
    logic [7:0] bytes_list [$];

    flow = model.random_below(FLOWS);
    sop = !model.flow_open[l][flow] || model.random_chance(1, 16);
    for (int attempt = 0; attempt < 200; attempt++) begin
      total = 0;
      for (int i = 0; i < 4; i++) begin
        chosen[i] = model.random_below(model.compile_bytes.size());
        length[i] = model.compile_length[chosen[i]];
        total += length[i];
      end
      free = 32 - total;
      for (int g = 0; g < 5; g++) begin
        gaps[g] = 0;
      end
      for (int k = 0; k < free; k++) begin
        gaps[model.random_below(5)]++;
      end
      for (int p = 0; p < 32; p++) begin
        plant[p] = 0;
        wanted[p] = '0;
      end
      beat.data = {8{model.random32()}};
      position = gaps[0];
      for (int i = 0; i < 4; i++) begin
        bytes = model.compile_bytes[chosen[i]];
        if (!model.random_chance(workload_exact_percent, 100)) begin
          broken = model.random_range(3, length[i] - 1);
          bytes[8*broken +: 8] ^= 8'(model.random_range(1, 255));
        end
        for (int k = 0; k < length[i]; k++) begin
          beat.data[8*(position + length[i] - 1 - k) +: 8] = bytes[8*k +: 8];
          plant[position + length[i] - 1 - k] = 1;
        end
        ends[i] = position + length[i] - 1;
        wanted[ends[i]][model.literal_bucket[chosen[i]]] = 1'b1;
        position += length[i] + gaps[i + 1];
      end
      beat.side = {7'(flow), 3'd0, sop, 5'd0};
      good = 0;
      for (int redraw = 0; redraw < 40; redraw++) begin
        void'(model.count_candidates(l, beat.data, beat.side, hits));
        good = 1;
        redrawn = 0;
        for (int p = 0; p < 32; p++) begin
          if (hits[p] != wanted[p]) begin
            good = 0;
            for (int q = p - 2; q <= p; q++) begin
              if (q >= 0 && !plant[q]) begin
                beat.data[8*q +: 8] = 8'(model.random32());
                redrawn = 1;
              end
            end
          end
        end
        if (good || !redrawn) begin
          break;
        end
      end
      if (good) begin
        return beat;
      end
    end
    bench_faults++;
    return beat;
  endfunction

  // TESTS
  task automatic run_test();
    // Sign-off takes twelve runs at most, so there the revision reads follow the reset run (+revision).
    bit with_revision;
    with_revision = $test$plusargs("revision");
    case (test_name)
      "workload": cycle_limit = 10000;
      "backpressure": cycle_limit = 40000;
      "resets": cycle_limit = with_revision ? 90000 : 45000;
      "bist": cycle_limit = 60000;
      "bist_backpressure": cycle_limit = 70000;
      "revision": cycle_limit = 45000;
      default: cycle_limit = 30000;
    endcase
    $display("test %s, seed %0d, clk %0.3f ns, ring phase %0.3f ns", test_name, run_seed, period_ns, ring_phase_ns);
    start_run();
    case (test_name)
      "workload": test_workload();
      "carry": test_carry();
      "stalls": test_stalls();
      "latency": test_latency();
      "backpressure": test_backpressure();
      "toggle": test_toggle();
      "ring": test_ring();
      "resets": begin
        test_resets();
        if (with_revision) begin
          test_revision();
        end
      end
      "bist": test_bist();
      "bist_backpressure": test_bist_backpressure();
      "revision": test_revision();
      "random": test_random();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    drain(40);
    if (bench_faults > 0) begin
      fail($sformatf("the bench could not build %0d beats as planned", bench_faults));
    end
    finish_run();
  endtask

  // WORKLOAD
  task automatic test_workload();
    real gbps;
    real least;
    bit done;
    logic [95:0] bytes;
    done = 0;
    for (int attempt = 0; attempt < 20 && !done; attempt++) begin
      model.compile_clear();
      for (int i = 0; i < 32; i++) begin
        bytes = model.random_literal_bytes();
        model.compile_add(bytes, model.random_range(4, 7), 8'(i + 1));
      end
      done = model.compile_tables();
    end
    load_lane_tables(1);
    load_rules(8'h01, 25);
    set_tables_valid(1, 1);
    ring_flush();

    workload_exact_percent = 3;
    for (int l = 0; l < LANES; l++) begin
      accepted[l] = 0;
    end
    beats_over_four = 0;
    set_sources(SOURCE_WORKLOAD, 0);
    while (cycle < 9900 - 60) begin
      @(negedge clk);
    end
    stop_sources();
    drain(8);

    least = 1.0e9;
    for (int l = 0; l < LANES; l++) begin
      gbps = 256.0 * accepted[l] / ((last_accept[l] - first_accept[l] + 1) * 0.64);
      $display("lane %0d: %0d beats over cycles %0d to %0d, %0.1f Gb/s", l, accepted[l], first_accept[l],
               last_accept[l], gbps);
      if (gbps < least) begin
        least = gbps;
      end
      if (last_accept[l] - first_accept[l] + 1 != accepted[l]) begin
        fail($sformatf("lane %0d missed %0d cycles with no beat over four candidates (Matching)", l,
                       last_accept[l] - first_accept[l] + 1 - accepted[l]));
      end
    end
    $display("FIGURE lane_gbps %0.1f", least);
    $display("FIGURE beats_over_four_candidates %0d", beats_over_four);
    $display("FIGURE cycles %0d", cycle);
    if (beats_over_four != 0) begin
      fail($sformatf("%0d workload beats had more than four candidates", beats_over_four));
    end
    if (candidates_total != 4 * beats_total) begin
      fail($sformatf("workload beats had %0d candidates, not four each", candidates_total));
    end
  endtask

  // CARRY
  int short_lengths [4] = '{1, 2, 3, 10};

  task automatic test_carry();
    logic [7:0] literal_bytes [$];
    logic [7:0] bytes [$];
    logic [7:0] rest [$];
    int length;
    int flow;
    int head;

    compile_random(14, 4, 1, 8);
    load_tables(0, 30);
    ready_mode = READY_HIGH;

    // literals of every length cut at every point, beats of one flow back to back
    for (int i = 0; i < model.compile_bytes.size(); i++) begin
      literal_stream(i, literal_bytes);
      length = literal_bytes.size();
      for (int cut = 1; cut < length; cut++) begin
        for (int l = 0; l < LANES; l++) begin
          flow = 10 + l;
          bytes.delete();
          push_quiet(l, model.random_range(0, 3), bytes);
          for (int k = 0; k < cut; k++) begin
            bytes.push_back(literal_bytes[k]);
          end
          beat_queue[l].push_back(make_beat(flow, l, 1, bytes.size(), bytes));
          bytes.delete();
          for (int k = cut; k < length; k++) begin
            bytes.push_back(literal_bytes[k]);
          end
          push_quiet(l, model.random_range(0, 2), bytes);
          beat_queue[l].push_back(make_beat(flow, l, 0, bytes.size() % 32, bytes));
        end
      end
    end
    drain(4);

    // one and two byte literals after each of the 256 byte values, one literal a lane
    for (int l = 0; l < LANES; l++) begin
      stream_bytes[l][40].delete();
      literal_stream(l, literal_bytes);
      for (int v = 0; v < 256; v++) begin
        stream_bytes[l][40].push_back(8'(v));
        foreach (literal_bytes[k]) begin
          stream_bytes[l][40].push_back(literal_bytes[k]);
        end
        stream_bytes[l][40].push_back(quiet_byte(l));
      end
      head = 1;
      while (stream_bytes[l][40].size() > 0) begin
        bytes.delete();
        length = model.random_range(1, 32);
        for (int k = 0; k < length && stream_bytes[l][40].size() > 0; k++) begin
          bytes.push_back(stream_bytes[l][40].pop_front());
        end
        beat_queue[l].push_back(make_beat(40, model.random_below(4), head, bytes.size() % 32, bytes));
        head = 0;
      end
    end
    drain(4);

    // reused flow IDs: a short sop beat of 1, 2, 3 or 10 bytes after the old flow's bytes.
    // A literal that began in the old flow must not match; one that begins in the sop beat must.
    for (int i = 0; i < model.compile_bytes.size(); i++) begin
      literal_stream(i, literal_bytes);
      length = literal_bytes.size();
      foreach (short_lengths[j]) begin
        for (int l = 0; l < LANES; l++) begin
          flow = 60 + l;
          head = length - short_lengths[j] - 1 > 1 ? length - short_lengths[j] - 1 : 1;
          bytes.delete();
          push_quiet(l, 4, bytes);
          for (int k = 0; k < head && k < length; k++) begin
            bytes.push_back(literal_bytes[k]);
          end
          beat_queue[l].push_back(make_beat(flow, 1, model.random_chance(1, 2), bytes.size(), bytes));
          bytes.delete();
          rest.delete();
          for (int k = head; k < length; k++) begin
            rest.push_back(literal_bytes[k]);
          end
          while (bytes.size() < short_lengths[j]) begin
            bytes.push_back(rest.size() > 0 ? rest.pop_front() : quiet_byte(l));
          end
          beat_queue[l].push_back(make_beat(flow, 2, 1, bytes.size(), bytes));
          push_quiet(l, 2, rest);
          beat_queue[l].push_back(make_beat(flow, 3, 0, rest.size(), rest));

          bytes.delete();
          rest.delete();
          for (int k = 0; k < length; k++) begin
            if (k < short_lengths[j] - 1 || (k == 0 && short_lengths[j] == 1)) begin
              bytes.push_back(literal_bytes[k]);
            end
            else begin
              rest.push_back(literal_bytes[k]);
            end
          end
          while (bytes.size() < short_lengths[j]) begin
            bytes.push_front(quiet_byte(l));
          end
          beat_queue[l].push_back(make_beat(flow, 1, 1, bytes.size(), bytes));
          push_quiet(l, 1, rest);
          beat_queue[l].push_back(make_beat(flow, 2, 0, rest.size(), rest));
        end
      end
    end
    drain(4);

    // interleaved flows at distances of zero to four beats, short beats, literals across them
    for (int distance = 1; distance <= 5; distance++) begin
      stream_setup(distance, 70, 3, 45, 30);
      stream_first_flow = 70 + distance * 5;
      stream_groups = 4;
      for (int l = 0; l < LANES; l++) begin
        stream_round[l] = 0;
      end
      set_sources(SOURCE_STREAM, 0);
      wait_cycles(120);
      stop_sources();
      drain(4);
    end

    // a flow's first beat after a reset takes no bytes from before it
    for (int l = 0; l < LANES; l++) begin
      for (int f = 100; f < 106; f++) begin
        literal_stream(f % model.compile_bytes.size(), literal_bytes);
        bytes.delete();
        push_quiet(l, 3, bytes);
        for (int k = 0; k < literal_bytes.size() - 1; k++) begin
          bytes.push_back(literal_bytes[k]);
        end
        beat_queue[l].push_back(make_beat(f, 0, 1, bytes.size(), bytes));
      end
    end
    drain(4);
    apply_reset(1, 0, RESET_NS);
    wait_cycles(6);
    wait_lanes_ready();
    load_lane_tables(0);
    set_tables_valid(1, 1);
    ring_flush();
    for (int l = 0; l < LANES; l++) begin
      for (int f = 100; f < 106; f++) begin
        literal_stream(f % model.compile_bytes.size(), literal_bytes);
        bytes.delete();
        bytes.push_back(literal_bytes[literal_bytes.size() - 1]);
        foreach (literal_bytes[k]) begin
          bytes.push_back(literal_bytes[k]);
        end
        beat_queue[l].push_back(make_beat(f, 0, 0, bytes.size(), bytes));
      end
    end
    drain(4);

    test_held_bytes();
    test_flow_starts();
    test_bucket_starts();
  endtask

  // HELD BYTES
  // A twelve-byte literal ends in the first byte of a beat behind a middle beat of 1 to 10
  // bytes, so the older held bytes pass through the short beat at every shift. The second
  // literal is the first one's complement, so every bit is carried both ways.
  task automatic test_held_bytes();
    logic [95:0] pattern;
    logic [7:0] literal_bytes [$];
    logic [7:0] bytes [$];
    longint records_before;
    int planted;
    int next;
    bit done;

    pattern = model.random_literal_bytes();
    done = 0;
    for (int attempt = 0; attempt < 20 && !done; attempt++) begin
      model.compile_clear();
      model.compile_add(pattern, 12, 8'd1);
      model.compile_add(~pattern, 12, 8'd2);
      done = model.compile_tables();
    end
    load_tables(0, 0);

    records_before = records_out;
    planted = 0;
    for (int i = 0; i < 2; i++) begin
      literal_stream(i, literal_bytes);
      for (int middle = 1; middle <= 10; middle++) begin
        for (int l = 0; l < LANES; l++) begin
          bytes.delete();
          push_quiet(l, model.random_range(0, 20), bytes);
          for (next = 0; next < 11 - middle; next++) begin
            bytes.push_back(literal_bytes[next]);
          end
          beat_queue[l].push_back(make_beat(110 + l, model.random_below(4), 1, bytes.size(), bytes));
          bytes.delete();
          for (; next < 11; next++) begin
            bytes.push_back(literal_bytes[next]);
          end
          beat_queue[l].push_back(make_beat(110 + l, model.random_below(4), 0, middle, bytes));
          bytes = '{literal_bytes[11]};
          push_quiet(l, model.random_range(0, 8), bytes);
          beat_queue[l].push_back(make_beat(110 + l, model.random_below(4), 0, bytes.size(), bytes));
          planted++;
        end
      end
    end
    drain(4);
    if (records_out - records_before != planted) begin
      fail($sformatf("held bytes: %0d records for %0d literals across a short beat (Beats and sideband)",
                     records_out - records_before, planted));
    end
  endtask

  // STALL TABLE
  // Bucket b takes the bytes 8'h1b and 8'h2b; 8'h1f and 8'h2f hit all sixteen buckets. Other
  // bytes raise no candidate, so a beat's candidate count is set by its trigger bytes.
  localparam logic [7:0] TRIGGER_ALL = 8'h2f;

  // Empty literal table, every bucket hashing the given length under a fresh seed
  task automatic clear_targets(input int length);
    model.compile_clear();
    for (int e = 0; e < ENTRIES; e++) begin
      model.target_entry[e] = '0;
      model.target_used[e] = 0;
    end
    for (int b = 0; b < BUCKETS; b++) begin
      model.target_length[b] = 2'(length);
      model.target_seed[b] = 24'(model.random32());
    end
  endtask

  task automatic compile_stall_table();
    logic [7:0] index;
    logic [127:0] entry;
    for (int o = 0; o < 3; o++) begin
      for (int v = 0; v < 16; v++) begin
        model.target_lo[o][v] = o == 0 ? (v == 15 ? 16'hffff : 16'(1 << v)) : 16'hffff;
        model.target_hi[o][v] = o == 0 ? ((v == 1 || v == 2) ? 16'hffff : 16'h0000) : 16'hffff;
      end
    end
    clear_targets(1);
    // near misses behind 8'h1b, single bytes behind 8'h2b, three bytes behind the all-bucket bytes
    for (int b = 0; b < BUCKETS; b++) begin
      for (int t = 0; t < 4; t++) begin
        case (t)
          0: entry = {20'd0, 8'(16 + b % 4), 4'd2, 80'd0, 8'h55, 8'(8'h10 + b)};
          1: entry = {20'd0, 8'(48 + b % 8), 4'd1, 88'd0, 8'(8'h20 + b)};
          2: entry = {20'd0, 8'(80 + b % 4), 4'd3, 72'd0, 8'h77, 8'h66, 8'h1f};
          default: entry = {20'd0, 8'd112, 4'd0, 88'd0, 8'h2f};
        endcase
        index = model.hash_index(b, 1, entry[7:0], 8'd0, 8'd0, model.target_seed[b]);
        if (b == 15 && t < 2) begin
          continue;
        end
        model.target_entry[index] = entry;
        model.target_used[index] = 1;
        if (b < 8 || t == 0) begin
          model.compile_add(entry[95:0], int'(entry[99:96]), entry[107:100]);
        end
      end
    end
    find_sure_matches();
  endtask

  // A beat with the given numbers of single and all-bucket triggers at random places.
  function automatic beat_t trigger_beat(input int flow, input bit sop, input int singles,
                                         input int alls, input int matching);
    logic [7:0] bytes [$];
    int place;
    for (int k = 0; k < 32; k++) begin
      bytes.push_back(8'h80 | 8'(model.random32()));
    end
    for (int i = 0; i < alls; i++) begin
      bytes[i] = TRIGGER_ALL;
    end
    for (int i = alls; i < alls + singles; i++) begin
      bytes[i] = i - alls < matching ? sure_matches[model.random_below(sure_matches.size())] : 8'(8'h10 + model.random_below(15));
    end
    for (int k = 31; k > 0; k--) begin
      place = model.random_below(k + 1);
      {bytes[k], bytes[place]} = {bytes[place], bytes[k]};
    end
    return make_beat(flow, model.random_below(4), sop, 0, bytes);
  endfunction

  // Single-bucket trigger bytes whose entry holds them as a one-byte literal; an entry can be
  // taken by another trigger of its bucket.
  logic [7:0] sure_matches [$];

  function automatic void find_sure_matches();
    logic [7:0] index;
    sure_matches.delete();
    for (int b = 0; b < 15; b++) begin
      index = model.hash_index(b, 1, 8'(8'h20 + b), 8'd0, 8'd0, model.target_seed[b]);
      if (model.target_entry[index][99:96] == 1 && model.target_entry[index][7:0] == 8'(8'h20 + b)) begin
        sure_matches.push_back(8'(8'h20 + b));
      end
    end
  endfunction

  // A beat of the given candidate count whose only match is its last candidate, if wanted.
  function automatic beat_t cost_beat(input int candidates, input bit last_match);
    logic [7:0] bytes [$];
    int places [$];
    bit taken [32];
    int place;
    for (int k = 0; k < 32; k++) begin
      bytes.push_back(8'h80 | 8'(model.random32()));
    end
    while (places.size() < candidates % 16 + candidates / 16) begin
      place = model.random_below(32);
      if (!taken[place]) begin
        taken[place] = 1;
        places.push_back(place);
      end
    end
    places.sort();
    foreach (places[i]) begin
      if (i == places.size() - 1) begin
        bytes[places[i]] = last_match ? sure_matches[model.random_below(sure_matches.size())] : 8'(8'h10 + model.random_below(15));
      end
      else if (i < candidates / 16) begin
        bytes[places[i]] = TRIGGER_ALL;
      end
      else begin
        bytes[places[i]] = 8'(8'h10 + model.random_below(15));
      end
    end
    return make_beat(model.random_below(FLOWS), 0, 1, 0, bytes);
  endfunction

  // STALLS
  task automatic test_stalls();
    int costs [8] = '{4, 5, 8, 9, 12, 33, 49, 65};
    longint lone [LANES];
    int count;
    int cost;
    longint span;
    int flow;
    logic [7:0] bytes [$];

    compile_stall_table();
    load_tables(1, 20);
    ready_mode = READY_HIGH;

    // the cost of each further four candidates, all lanes at full rate: a run of beats takes
    // its picks one after another, so its last record comes its picks after a lone beat's
    foreach (costs[i]) begin
      cost = (costs[i] + 3) / 4;
      count = cost > 4 ? 8 : 24;
      for (int l = 0; l < LANES; l++) begin
        transfer_cycles[l].delete();
        record_cycles[l].delete();
        beat_queue[l].push_back(cost_beat(costs[i], 1));
      end
      drain(2);
      for (int l = 0; l < LANES; l++) begin
        lone[l] = record_cycles[l][0] - transfer_cycles[l][0];
        transfer_cycles[l].delete();
        record_cycles[l].delete();
        for (int b = 0; b < count; b++) begin
          beat_queue[l].push_back(cost_beat(costs[i], b == count - 1));
        end
      end
      drain(2);
      for (int l = 0; l < LANES; l++) begin
        span = record_cycles[l][0] - transfer_cycles[l][0];
        if (span < lone[l] + cost * (count - 1) - 3 || span > lone[l] + cost * (count - 1) + 3) begin
          fail($sformatf("lane %0d: %0d beats of %0d candidates took %0d cycles to their last record, a lone one %0d; expected %0d more a beat (Matching)",
                         l, count, costs[i], span, lone[l], cost));
        end
      end
    end

    // 512 candidates a beat
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 2; b++) begin
        beat_queue[l].push_back(trigger_beat(20 + b, 1, 0, 32, 0));
      end
    end
    drain(2);

    // pick stalls of every length, random mixes
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 60; b++) begin
        count = model.random_range(0, 40);
        beat_queue[l].push_back(trigger_beat(model.random_below(8), model.random_chance(1, 3), count % 16 + model.random_below(3),
                                             model.random_below(count / 16 + 1), model.random_below(3)));
      end
    end
    drain(2);

    // a literal across the boundary of a beat held by stalls of 1 to 8 cycles, with ring reads
    // and rewrites of the literal copies in every cycle of the stall
    for (int stall = 1; stall <= 8; stall++) begin
      for (int phase = 0; phase < 7; phase++) begin
        for (int l = 0; l < LANES; l++) begin
          flow = 30 + l * 8;
          // heads: 8'h77 8'h66 ahead of 8'h1f, and 8'h55 ahead of 8'h1b
          bytes.delete();
          for (int k = 0; k < 30; k++) begin
            bytes.push_back(8'h80 | 8'(model.random32()));
          end
          bytes.push_back(8'h77);
          bytes.push_back(8'h66);
          beat_queue[l].push_back(make_beat(flow, 0, 1, 0, bytes));
          bytes[31] = 8'h55;
          beat_queue[l].push_back(make_beat(flow + 1, 0, 1, 0, bytes));
          for (int k = 0; k < phase; k++) begin
            beat_queue[l].push_back(trigger_beat(flow + 2, 1, 0, 0, 0));
          end
          beat_queue[l].push_back(trigger_beat(flow + 3, 1, 4 * stall + 1 - 16 * (stall / 4), stall / 4, 1));
          bytes.delete();
          bytes.push_back(8'h1f);
          for (int k = 1; k < 31; k++) begin
            bytes.push_back(8'h80 | 8'(model.random32()));
          end
          bytes.push_back(8'h77);
          beat_queue[l].push_back(make_beat(flow, 1, 0, 0, bytes));
          bytes[0] = 8'h1b;
          bytes[31] = 8'h55;
          beat_queue[l].push_back(make_beat(flow + 1, 2, 0, 0, bytes));
          bytes[0] = 8'h66;
          bytes[1] = 8'h1f;
          beat_queue[l].push_back(make_beat(flow, 3, 0, 5, bytes));
        end
        for (int w = 0; w < 6; w++) begin
          ring_stall_traffic();
        end
        drain(0);
      end
    end

    test_full_position();
    test_pair_masks();
  endtask

  // Sixteen candidates at one position that all match: each bucket's entry for the all-bucket
  // byte now holds it as a one-byte literal. Zero to three single triggers ahead of it move its
  // candidates through the four slots.
  task automatic test_full_position();
    logic [7:0] index;
    logic [7:0] bytes [$];
    int place;

    for (int b = 0; b < BUCKETS; b++) begin
      index = model.hash_index(b, 1, TRIGGER_ALL, 8'd0, 8'd0, model.target_seed[b]);
      model.target_entry[index] = {20'd0, 8'(128 + b), 4'd1, 88'd0, TRIGGER_ALL};
      model.target_used[index] = 1;
      model.compile_add({88'd0, TRIGGER_ALL}, 1, 8'(128 + b));
    end
    load_lane_tables(1);
    load_rules(8'h01, 20);
    ring_flush();

    for (int l = 0; l < LANES; l++) begin
      for (int ahead = 0; ahead < 4; ahead++) begin
        for (int copy = 0; copy < 2; copy++) begin
          bytes.delete();
          for (int k = 0; k < 32; k++) begin
            bytes.push_back(8'h80 | 8'(model.random32()));
          end
          for (int k = 0; k < ahead; k++) begin
            bytes[k] = 8'(8'h10 + model.random_below(15));
          end
          place = model.random_range(ahead, 31);
          bytes[place] = TRIGGER_ALL;
          beat_queue[l].push_back(make_beat(model.random_below(FLOWS), 0, 1, 0, bytes));
        end
      end
    end
    drain(2);
  endtask

  // Offset 1 rejects a trigger byte ahead of another, and bucket b takes the trigger 8'h3b as a
  // one-byte literal of hash length 1. A beat of triggers alone then has its only candidate at
  // position 0. Sixteen beats put each bucket's trigger at every position.
  task automatic test_pair_masks();
    logic [7:0] index;
    logic [95:0] literal_bytes;
    logic [7:0] bytes [$];
    longint records_before;

    for (int o = 0; o < 3; o++) begin
      for (int v = 0; v < 16; v++) begin
        model.target_lo[o][v] = o == 0 ? 16'(1 << v) : 16'hffff;
        model.target_hi[o][v] = o == 0 ? (v == 3 ? 16'hffff : 16'h0000) : (o == 1 && v == 3 ? 16'h0000 : 16'hffff);
      end
    end
    clear_targets(1);
    for (int b = 0; b < BUCKETS; b++) begin
      literal_bytes = {88'd0, 8'h30 | 8'(b)};
      index = model.hash_index(b, 1, literal_bytes[7:0], 8'd0, 8'd0, model.target_seed[b]);
      model.target_entry[index] = {20'd0, 8'(160 + b), 4'd1, literal_bytes};
      model.target_used[index] = 1;
      model.compile_add(literal_bytes, 1, 8'(160 + b));
    end
    load_lane_tables(1);
    load_rules(8'h01, 0);
    ring_flush();

    records_before = records_out;
    for (int l = 0; l < LANES; l++) begin
      for (int shift = 0; shift < 16; shift++) begin
        bytes.delete();
        for (int p = 0; p < 32; p++) begin
          bytes.push_back(8'h30 | 8'((p + shift) % 16));
        end
        beat_queue[l].push_back(make_beat(model.random_below(FLOWS), 0, 1, 0, bytes));
      end
    end
    drain(2);
    if (records_out - records_before != 16 * LANES) begin
      fail($sformatf("%0d records from %0d beats of triggers, each with one candidate (Matching)",
                     records_out - records_before, 16 * LANES));
    end
  endtask

  // Reads of the literal copies and rewrites of entries with their own contents.
  task automatic ring_stall_traffic();
    int lane;
    int entry;
    lane = model.random_below(LANES);
    entry = model.random_below(ENTRIES);
    while (!model.target_used[entry]) begin
      entry = model.random_below(ENTRIES);
    end
    if (model.random_chance(1, 2)) begin
      ring_check_read(lane, TABLE_LITERAL, literal_index(4'(model.random_range(1, 15)), entry, model.random_below(4)));
    end
    else if (model.literal_known[lane][0][entry] && model.literal_known[lane][1][entry] && model.literal_known[lane][2][entry] &&
             model.literal_known[lane][3][entry] && model.literal[lane][0][entry] == model.literal[lane][1][entry] &&
             model.literal[lane][0][entry] == model.literal[lane][2][entry] && model.literal[lane][0][entry] == model.literal[lane][3][entry]) begin
      write_literal(lane, 4'hf, entry, model.literal[lane][0][entry]);
    end
    else begin
      ring_send(ring_word(OP_NONE, 4'(model.random32()), 4'(model.random32()), 20'(model.random32()), model.random32()));
    end
  endtask

  // LATENCY
  task automatic test_latency();
    compile_stall_table();
    load_tables(1, 0);
    ready_mode = READY_HIGH;
    check_latency = 1;

    // lone beats of four matches
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 3; b++) begin
        beat_queue[l].push_back(trigger_beat(b, 1, 4, 0, 4));
        drain(model.random_below(5));
      end
    end

    // back-to-back four-match beats in all lanes, few enough that no queue fills
    for (int round = 0; round < 6; round++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < 6; b++) begin
          beat_queue[l].push_back(trigger_beat(b, model.random_chance(1, 2), 4, 0, 4));
        end
      end
      drain(model.random_below(8));
    end
    check_latency = 0;
    $display("FIGURE latency_cycles %0d", latency_first_worst);
    $display("FIGURE latency_net_cycles %0d", latency_worst);
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    logic [31:0] data;
    compile_stall_table();
    load_tables(1, 30);

    queue_dense_beats(40);
    ready_mode = READY_LOW;
    wait_cycles(10000);
    for (int l = 0; l < LANES; l++) begin
      if (beat_queue[l].size() == 0) begin
        fail($sformatf("lane %0d took all 40 beats with match_ready low for 10,000 cycles", l));
      end
      // the held lane is busy with some of the beats that it took
      ring_read(l, TABLE_CONTROL, 20'd2, data);
      if (data[31:16] !== 0 || data[7:0] !== 8'h01 || data[15:8] == 0 || data[15:8] > accepted[l]) begin
        fail($sformatf("lane %0d status %h with %0d beats taken and none finished (Control registers)", l, data, accepted[l]));
      end
    end
    ready_mode = READY_HIGH;
    wait_cycles(200);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    drain(10);

    // Every rule has both slots and the queues fill while match_ready is low. The merge holds
    // only while it sends each second record, so once released a record leaves in every cycle
    // until the queues run low.
    load_rules(8'h0f, 100);
    ring_flush();
    queue_dense_beats(12);
    ready_mode = READY_LOW;
    wait_cycles(600);
    ready_mode = READY_HIGH;
    merge_rate_check(200);
    drain(10);
  endtask

  // From the first record after match_ready rises, while more than the given number of
  // records are still to come, every cycle must carry one.
  task automatic merge_rate_check(input int margin);
    longint records_seen;
    longint start;
    int waiting;
    int gaps;
    int span;
    start = cycle;
    records_seen = records_out;
    while (records_out == records_seen && cycle - start < 200) begin
      @(negedge clk);
    end
    gaps = 0;
    span = 0;
    waiting = margin + 1;
    while (waiting > margin) begin
      records_seen = records_out;
      @(negedge clk);
      span++;
      if (records_out == records_seen) begin
        gaps++;
      end
      waiting = 0;
      for (int l = 0; l < LANES; l++) begin
        waiting += expected[l].size();
      end
    end
    $display("merge rate: %0d records in %0d cycles", span - gaps, span);
    if (gaps > 0 || span < 100) begin
      fail($sformatf("%0d cycles of %0d without a match record while more than %0d were waiting (Match queues and merge)",
                     gaps, span, margin));
    end
  endtask

  // Every valid byte is a single-bucket trigger with a one-byte literal behind it.
  function automatic beat_t dense_beat(input int flow);
    logic [7:0] bytes [$];
    for (int k = 0; k < 32; k++) begin
      bytes.push_back(sure_matches[model.random_below(sure_matches.size())]);
    end
    return make_beat(flow, model.random_below(4), model.random_chance(1, 2), model.random_chance(1, 4) ? model.random_range(1, 31) : 0, bytes);
  endfunction

  task automatic queue_dense_beats(input int count);
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < count; b++) begin
        beat_queue[l].push_back(dense_beat(model.random_below(FLOWS)));
      end
    end
  endtask

  // TOGGLE
  task automatic test_toggle();
    compile_random(16, 4, 1, 10);
    load_tables(0, 40);
    stream_setup(16, 30, 5, 70, 20);
    stream_groups = 4;
    set_sources(SOURCE_STREAM, 0);
    ready_mode = READY_TOGGLE;
    wait_cycles(400);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_cycles(600);
    ready_mode = READY_PULSES;
    ready_percent = 8;
    wait_cycles(800);
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    wait_cycles(400);
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    wait_cycles(400);
    stop_sources();
    ready_mode = READY_TOGGLE;
    drain(10);
  endtask

  // RING
  task automatic test_ring();
    logic [127:0] entry;
    logic [63:0] change [$];
    int node;
    int entry_index;
    int bucket;

    compile_random(16, 4, 1, 8);
    load_tables(0, 40);

    // read-back of every table kind, every lane and the top
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 96; i++) begin
        if (l == 0 || model.random_chance(1, 6)) begin
          ring_check_read(l, TABLE_MASK, 20'(i));
        end
      end
      for (int b = 0; b < BUCKETS; b++) begin
        ring_check_read(l, TABLE_SETTING, 20'(b));
      end
      for (int i = 0; i < 12; i++) begin
        entry_index = model.literal_entry[model.random_below(model.literal_entry.size())];
        ring_check_read(l, TABLE_LITERAL, literal_index(4'(model.random_range(1, 15)), entry_index, model.random_below(4)));
      end
      for (int r = 0; r < 4; r++) begin
        ring_check_read(l, TABLE_CONTROL, 20'(r));
      end
      ring_check_read(l, TABLE_MASK, mask_index(3, model.random_below(2), model.random_below(16)));
      ring_check_read(l, TABLE_SETTING, 20'h10 | 20'(model.random32() & 32'hffff0));
      ring_check_read(l, TABLE_LITERAL, literal_index(4'h0, model.literal_entry[0], 0));
      ring_check_read(l, 4'(model.random_range(4, 15)), 20'(model.random32()));
    end
    for (int i = 0; i < 16; i++) begin
      ring_check_read(4, TABLE_RULE, rule_index(model.random_below(2), model.random_below(4), int'(model.compile_id[model.random_below(model.compile_id.size())]),
                                                model.random_below(2)));
    end
    for (int r = 0; r < 4; r++) begin
      ring_check_read(4, TABLE_CONTROL, 20'(r));
    end
    ring_check_read(4, TABLE_MASK, 20'd0);
    ring_check_read(4, TABLE_LITERAL, literal_index(4'hf, 0, 0));
    ring_check_read(4, TABLE_RULE, 20'h2000);
    ring_flush();

    // hop addressing: each word goes to one node only, or past all of them
    for (int i = 0; i < 40; i++) begin
      node = model.random_below(16);
      case (model.random_below(5))
        0: ring_send(ring_word(OP_WRITE, 4'(node), TABLE_SETTING, 20'd15, {6'd0, 2'(model.random32()), 24'(model.random32())}));
        1: ring_send(ring_word(OP_READ, 4'(node), TABLE_SETTING, 20'd15, model.random32()));
        2: ring_send(ring_word(OP_NONE, 4'(node), 4'(model.random32()), 20'(model.random32()), model.random32()));
        3: ring_send(ring_word(model.random_chance(1, 2) ? OP_WRITE : OP_READ, 4'(node), TABLE_SETTING, 20'd14, model.random32()) | 64'h8000_0000_0000_0000);
        default: ring_send(ring_word(OP_BROADCAST, 4'(node), TABLE_SETTING, 20'd13, {6'd0, 2'(model.random32()), 24'(model.random32())}));
      endcase
    end
    for (int l = 0; l < LANES; l++) begin
      for (int b = 13; b < 16; b++) begin
        ring_check_read(l, TABLE_SETTING, 20'(b));
      end
    end
    ring_flush();
    // settings 13 to 15 back to the compiled ones
    load_lane_tables(0);
    ring_flush();

    // each copy with its own literal ID, seen by the slot of that number
    entry_index = model.literal_entry[4];
    for (int c = 0; c < COPIES; c++) begin
      entry = model.target_entry[entry_index];
      entry[107:100] = 8'(200 + c);
      write_literal(-1, 4'(1 << c), entry_index, entry);
    end
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < 16; c++) begin
        ring_check_read(l, TABLE_LITERAL, literal_index(4'(c), entry_index, 3));
      end
    end
    load_rules(8'h0f, 40);
    for (int id = 200; id < 204; id++) begin
      for (int g = 0; g < 4; g++) begin
        write_rule(0, g, id, {1'b1, 38'(model.random32())});
        write_rule(1, g, id, '0);
      end
    end
    ring_flush();
    stream_setup(4, 20, 5, 60, 0);
    stream_groups = 4;
    set_sources(SOURCE_STREAM, 0);
    wait_cycles(300);
    stop_sources();
    drain(4);
    write_literal(-1, 4'hf, entry_index, model.target_entry[entry_index]);
    ring_flush();

    // ring reads and same-value rewrites of every kind during traffic
    stream_setup(12, 30, 5, 60, 30);
    stream_groups = 4;
    set_sources(SOURCE_STREAM, 10);
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    for (int i = 0; i < 150; i++) begin
      node = model.random_below(LANES);
      case (model.random_below(6))
        0: ring_check_read(node, TABLE_LITERAL, literal_index(4'(model.random_range(1, 15)), model.literal_entry[model.random_below(model.literal_entry.size())], model.random_below(4)));
        1: begin
          entry_index = model.literal_entry[model.random_below(model.literal_entry.size())];
          write_literal(model.random_chance(1, 2) ? -1 : node, 4'hf, entry_index, model.literal[node][0][entry_index]);
        end
        2: begin
          bucket = model.random_below(96);
          ring_send(ring_word(OP_BROADCAST, 4'd0, TABLE_MASK, 20'(bucket), 32'(model_mask(0, bucket))));
        end
        3: ring_check_read(node, TABLE_MASK, 20'(model.random_below(96)));
        4: rewrite_rule(model.random_below(2), model.random_below(4),
                        int'(model.compile_id[model.random_below(model.compile_id.size())]));
        default: ring_check_read(4, TABLE_RULE, rule_index(model.random_below(2), model.random_below(4), int'(model.compile_id[model.random_below(model.compile_id.size())]), model.random_below(2)));
      endcase
      wait_cycles(model.random_range(1, 12));
    end
    stop_sources();
    ready_mode = READY_HIGH;
    drain(4);
    load_rules(8'h0f, 40);
    ring_flush();

    // a mask write while beats are in flight
    ring_window_test(0);
    // a literal write in the cycle of a compare
    ring_window_test(1);
    // a rule write in the cycle of a lookup
    ring_window_test(2);

    // idle status
    for (int l = 0; l < LANES; l++) begin
      ring_check_read(l, TABLE_CONTROL, 20'd2);
    end
    ring_flush();

    // tables valid low in the lanes, then in the top
    ring_send(ring_word(OP_BROADCAST, 4'd0, TABLE_CONTROL, 20'd0, 32'd0));
    ring_flush();
    stream_setup(8, 20, 5, 70, 0);
    set_sources(SOURCE_STREAM, 0);
    wait_cycles(150);
    stop_sources();
    drain(4);
    set_tables_valid(1, 0);
    ring_flush();
    set_sources(SOURCE_STREAM, 0);
    wait_cycles(150);
    stop_sources();
    drain(4);
    // The merge drops records by tables valid as it takes them, so every queued record must
    // pass it before the flag returns: 64 queued and 64 in flight a lane, one a cycle.
    wait_cycles(4 * 128 + 100);
    set_tables_valid(1, 1);
    ring_flush();

    test_status();
  endtask

  // Beats that each hold one literal four times, one of them whole and three broken further
  // back, and raise no other candidate.
  logic [7:0] window_bytes [$];

  function automatic bit window_template(input int chosen);
    logic [7:0] literal_bytes [$];
    bucket_set_t hits [32];
    beat_t beat;
    literal_stream(chosen, literal_bytes);
    window_bytes.delete();
    push_quiet(0, 32, window_bytes);
    for (int copy = 0; copy < 4; copy++) begin
      foreach (literal_bytes[k]) begin
        window_bytes[copy * 8 + k] = literal_bytes[k];
      end
      if (copy > 0) begin
        window_bytes[copy * 8] = ~window_bytes[copy * 8];
      end
    end
    beat = make_beat(0, 1, 1, 0, window_bytes);
    return model.count_candidates(0, beat.data, beat.side, hits) == 4;
  endfunction

  task automatic ring_window_test(input int kind);
    logic [63:0] change [$];
    logic [63:0] restore [$];
    logic [127:0] entry;
    logic [38:0] rule_entry;
    int chosen;
    int entry_index;
    int bucket;
    int value;

    chosen = -1;
    for (int i = 0; i < model.compile_bytes.size() && chosen < 0; i++) begin
      if (model.compile_length[i] >= 4 && model.compile_length[i] <= 8 && window_template(i)) begin
        chosen = i;
      end
    end
    if (chosen < 0) begin
      fail("no literal raises exactly four candidates for the window test");
      return;
    end
    entry_index = model.literal_entry[chosen];
    bucket = model.literal_bucket[chosen];
    case (kind)
      0: begin
        // the bucket leaves the mask of the literal's last byte
        value = int'(model.compile_bytes[chosen][3:0]);
        change.push_back(ring_word(OP_BROADCAST, 4'd0, TABLE_MASK, mask_index(0, 0, value),
                                   32'(model.mask_lo[0][0][value] & ~(16'd1 << bucket))));
        restore.push_back(ring_word(OP_BROADCAST, 4'd0, TABLE_MASK, mask_index(0, 0, value), 32'(model.mask_lo[0][0][value])));
      end
      1: begin
        // a new literal ID in every copy
        entry = model.literal[0][0][entry_index];
        for (int g = 0; g < 4; g++) begin
          write_rule(0, g, int'(entry[107:100] ^ 8'h80), {1'b1, 38'(model.random32())});
          write_rule(1, g, int'(entry[107:100] ^ 8'h80), '0);
        end
        restore.push_back(ring_word(OP_BROADCAST, 4'd0, TABLE_LITERAL, literal_index(4'hf, entry_index, 3), entry[127:96]));
        entry[107:100] = entry[107:100] ^ 8'h80;
        for (int w = 0; w < 3; w++) begin
          ring_send(ring_word(OP_BROADCAST, 4'd0, TABLE_LITERAL, literal_index(4'hf, entry_index, w), entry[32*w +: 32]));
        end
        change.push_back(ring_word(OP_BROADCAST, 4'd0, TABLE_LITERAL, literal_index(4'hf, entry_index, 3), entry[127:96]));
      end
      default: begin
        // a new rule in slot 0 of group 1
        rule_entry = {1'b1, 38'(model.random32())};
        ring_send(ring_word(OP_WRITE, 4'd4, TABLE_RULE, rule_index(0, 1, int'(model.compile_id[chosen]), 0), rule_entry[31:0]));
        change.push_back(ring_word(OP_WRITE, 4'd4, TABLE_RULE, rule_index(0, 1, int'(model.compile_id[chosen]), 1),
                                   32'(rule_entry[38:32])));
      end
    endcase
    ring_flush();

    // lane 0 at full rate, so a compare or lookup runs in nearly every cycle
    for (int l = 0; l < LANES; l++) begin
      lane_idle_percent[l] = l == 0 ? 0 : 80;
      for (int b = 0; b < (l == 0 ? 120 : 30); b++) begin
        beat_queue[l].push_back(make_beat(model.random_below(FLOWS), 1, 1, 0, window_bytes));
      end
    end
    window_begin(kind == 2 ? UNIT_RECORD : UNIT_BEAT, change);
    wait_cycles(20 + model.random_below(10));
    ring_queue.push_back('{word: change[0], capture: 1'b0, defer: 1'b1, tag: 32'd0});
    drain(4);
    window_end(kind == 0 ? "mask write" : kind == 1 ? "literal write" : "rule write");
    for (int l = 0; l < LANES; l++) begin
      lane_idle_percent[l] = 0;
    end
    foreach (restore[i]) begin
      ring_send(restore[i]);
    end
    ring_flush();
  endtask

  // RESETS
  task automatic test_resets();
    int kinds [3][2] = '{'{1, 0}, '{0, 1}, '{1, 1}};
    real offset;
    bit settings_checked;
    compile_random(6, 0, 0, 6);
    load_tables(0, 30);
    scratch_setup();

    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase < 7; phase++) begin
        stream_setup(10, 30, 5, 60, 20);
        stream_groups = 4;
        set_sources(SOURCE_STREAM, 0);
        ready_mode = READY_RANDOM;
        ready_percent = 85;
        for (int i = 0; i < 24; i++) begin
          scratch_word();
        end
        // odd phases wait until the first words leave ring_out, even ones strike them on the way in
        wait_cycles(phase % 2 ? model.random_range(70, 90) : model.random_range(25, 40));
        @(posedge ring_clk);
        offset = 0.05 + phase * period_ns + 0.02 * model.random_below(10);
        #(offset);
        apply_reset(kinds[kind][0], kinds[kind][1], RESET_NS);
        scratch_reset(kinds[kind][0]);
        wait_cycles(40);
        ring_flush();
        stop_sources();
        ready_mode = READY_HIGH;
        drain(2);
        wait_lanes_ready();
        scratch_check();
        if (kinds[kind][0]) begin
          ring_check_read(model.random_below(LANES), TABLE_MASK, 20'(model.random_below(96)));
          ring_check_read(4, TABLE_CONTROL, 20'd0);
          // once, every loaded bucket setting of every lane reads 0 after a core reset
          if (!settings_checked) begin
            for (int l = 0; l < LANES; l++) begin
              for (int b = 0; b < 15; b++) begin
                ring_check_read(l, TABLE_SETTING, 20'(b));
              end
            end
            settings_checked = 1;
          end
          load_lane_tables(0);
          set_tables_valid(1, 1);
          ring_flush();
          // the reload rewrites bucket 15's setting too
          for (int l = 0; l < LANES; l++) begin
            scratch_certain[l] = {6'd0, model.hash_length[l][15], model.hash_seed[l][15]};
          end
        end
        ring_check_read(model.random_below(LANES), TABLE_LITERAL, literal_index(4'hf, model.literal_entry[model.random_below(model.literal_entry.size())], model.random_below(4)));
        ring_check_read(4, TABLE_RULE, rule_index(model.random_below(2), model.random_below(4), int'(model.compile_id[model.random_below(model.compile_id.size())]), model.random_below(2)));
        ring_flush();
      end
    end
    stream_setup(10, 30, 5, 60, 20);
    set_sources(SOURCE_STREAM, 0);
    wait_cycles(150);
    stop_sources();
    drain(4);

    test_bypass();
  endtask

  function automatic bucket_set_t model_mask(input int lane, input int index);
    return index % 32 >= 16 ? model.mask_hi[lane][index / 32][index % 16] : model.mask_lo[lane][index / 32][index % 16];
  endfunction

  // Registers that traffic never uses: bucket 15's setting in each lane (bucket 15 has no mask bits),
  // and rule entries of group 7, literal ID 255. A word lost to a reset may or may not have acted,
  // so each register may hold its last certain value or any value written since.
  localparam int SCRATCH = 6;
  logic [31:0] scratch_certain [SCRATCH];
  logic [35:0] scratch_possible [$];
  int scratch_sent;

  function automatic logic [31:0] scratch_value(input int which);
    scratch_sent++;
    if (which < LANES) begin
      return {6'd0, 2'(model.random32()), 8'(scratch_sent >> 16), 16'(scratch_sent)};
    end
    return {8'(scratch_sent >> 16), 8'(model.random32()), 16'(scratch_sent)};
  endfunction

  task automatic scratch_setup();
    scratch_possible.delete();
    for (int b = 0; b < 3; b++) begin
      for (int v = 0; v < 16; v++) begin
        if (model.mask_lo[0][b][v][15] || model.mask_hi[0][b][v][15]) begin
          fail("scratch bucket 15 has mask bits");
        end
      end
    end
    for (int i = 0; i < SCRATCH; i++) begin
      scratch_certain[i] = scratch_value(i);
      scratch_write(i, scratch_certain[i]);
    end
    ring_flush();
  endtask

  task automatic scratch_write(input int which, input logic [31:0] value);
    if (which < LANES) begin
      ring_send(ring_word(OP_WRITE, 4'(which), TABLE_SETTING, 20'd15, value));
    end
    else begin
      ring_send(ring_word(OP_WRITE, 4'd4, TABLE_RULE, rule_index(which - LANES, 7, 255, 0), value));
      ring_send(ring_word(OP_WRITE, 4'd4, TABLE_RULE, rule_index(which - LANES, 7, 255, 1), {value[31:7], 7'h00}));
    end
  endtask

  // A scratch write or a plain word with unique data, so a repeat would show.
  task automatic scratch_word();
    int which;
    logic [31:0] value;
    if (model.random_chance(1, 2)) begin
      which = model.random_below(SCRATCH);
      value = scratch_value(which);
      scratch_possible.push_back({4'(which), value});
      scratch_write(which, value);
    end
    else begin
      scratch_sent++;
      ring_send(ring_word(OP_NONE, 4'(model.random32()), 4'(model.random32()), 20'(scratch_sent), model.random32()));
    end
  endtask

  // After a reset: a core reset clears the settings; the rule SRAMs keep their words.
  task automatic scratch_reset(input bit core);
    if (core) begin
      for (int i = 0; i < LANES; i++) begin
        scratch_certain[i] = '0;
      end
    end
  endtask

  // Rule word 0 is held in the top node for either slot, so a lost word 1 may have written a
  // word 0 sent for the other scratch entry.
  task automatic scratch_check();
    logic [31:0] data [SCRATCH];
    logic [31:0] word_one [SCRATCH];
    logic [31:0] allowed [$];
    bit found;
    for (int i = 0; i < SCRATCH; i++) begin
      if (i < LANES) begin
        ring_read(i, TABLE_SETTING, 20'd15, data[i]);
      end
      else begin
        ring_read(4, TABLE_RULE, rule_index(i - LANES, 7, 255, 0), data[i]);
        ring_read(4, TABLE_RULE, rule_index(i - LANES, 7, 255, 1), word_one[i]);
      end
    end
    for (int i = 0; i < SCRATCH; i++) begin
      allowed.delete();
      if (i < LANES) begin
        allowed.push_back(scratch_certain[i] & 32'h03ff_ffff);
        foreach (scratch_possible[j]) begin
          if (scratch_possible[j][35:32] == i) begin
            allowed.push_back(scratch_possible[j][31:0] & 32'h03ff_ffff);
          end
        end
      end
      else begin
        for (int k = LANES; k < SCRATCH; k++) begin
          allowed.push_back(scratch_certain[k]);
          foreach (scratch_possible[j]) begin
            if (scratch_possible[j][35:32] == k) begin
              allowed.push_back(scratch_possible[j][31:0]);
            end
          end
        end
        if (word_one[i] !== 32'd0) begin
          fail($sformatf("scratch rule %0d word 1 reads %h, written as 0", i - LANES, word_one[i]));
        end
      end
      found = 0;
      foreach (allowed[j]) begin
        found |= data[i] === allowed[j];
      end
      if (!found) begin
        fail($sformatf("scratch register %0d reads %h, neither its last write nor one lost to the reset (Resets)", i, data[i]));
      end
      if (i < LANES) begin
        model.hash_seed[i][15] = data[i][23:0];
        model.hash_length[i][15] = data[i][25:24];
      end
      else begin
        model.rule[i - LANES][{3'd7, 8'd255}] = {word_one[i][6:0], data[i]};
        model.rule_known[i - LANES][{3'd7, 8'd255}] = 1;
      end
    end
    for (int i = 0; i < SCRATCH; i++) begin
      scratch_certain[i] = data[i];
    end
    scratch_possible.delete();
    // A word 0 held since an earlier round may still meet a word 1 whose own word 0 a later
    // reset drops, so the held word is set to a certain value before the next round.
    ring_send(ring_word(OP_WRITE, 4'd4, TABLE_RULE, rule_index(0, 7, 255, 0), scratch_certain[LANES]));
  endtask

  // BIST
  task automatic test_bist();
    logic [31:0] data;
    logic [7:0] bytes [$];
    logic [95:0] literal_bytes;
    int length;
    int pick;
    longint start;
    bit done;

    compile_random(12, 0, 0, 8);
    load_tables(0, 30);

    // open all 128 flows, each ending in the head of a literal
    for (int l = 0; l < LANES; l++) begin
      for (int f = 0; f < FLOWS; f++) begin
        pick = (f + l) % model.compile_bytes.size();
        bytes.delete();
        for (int k = 0; k < 20; k++) begin
          bytes.push_back(quiet_byte(l));
        end
        literal_bytes = model.compile_bytes[pick];
        length = model.compile_length[pick];
        for (int k = length - 1; k >= 1; k--) begin
          bytes.push_back(literal_bytes[8*k +: 8]);
        end
        beat_queue[l].push_back(make_beat(f, 0, 1, bytes.size(), bytes));
      end
    end
    wait_cycles(100);
    stream_setup(FLOWS, 30, 0, 50, 0);
    set_sources(SOURCE_STREAM, 0);
    wait_cycles(100);

    // start in mid-traffic, then poll every lane until done
    for (int l = 0; l < LANES; l++) begin
      bist_armed[l] = 1;
    end
    ring_send(ring_word(OP_BROADCAST, 4'd0, TABLE_CONTROL, 20'd1, 32'd1));
    start = cycle;
    wait_cycles(80);
    stop_sources();
    for (int l = 0; l < LANES; l++) begin
      done = 0;
      while (!done) begin
        wait_cycles(200);
        ring_read(l, TABLE_CONTROL, 20'd1, data);
        done = data[1] && !data[0];
        if (l == 0 && cycle - start < 600 && data !== 32'h1) begin
          fail($sformatf("lane 0 BIST status %h early in the test, expected busy alone (Memory BIST)", data));
        end
        if (cycle - start > 20000) begin
          fail($sformatf("lane %0d BIST not done after 20,000 cycles: status %h", l, data));
          done = 1;
        end
      end
      if (data !== BIST_DONE) begin
        fail($sformatf("lane %0d BIST status %h, expected done without fail (Memory BIST)", l, data));
      end
      $display("lane %0d BIST done by cycle %0d", l, cycle - start);
      // no beat was waiting, so the model takes the BIST now
      if (bist_armed[l] && !lane_offering[l]) begin
        model.model_lane_bist(l);
        bist_armed[l] = 0;
      end
    end
    wait_cycles(200);
    for (int l = 0; l < LANES; l++) begin
      if (bist_armed[l]) begin
        fail($sformatf("lane %0d never closed for BIST", l));
      end
    end

    // no record until the reload: tables valid is low and every copy holds zeros
    for (int l = 0; l < LANES; l++) begin
      ring_check_read(l, TABLE_CONTROL, 20'd0);
      ring_check_read(l, TABLE_CONTROL, 20'd1);
      for (int i = 0; i < 4; i++) begin
        ring_check_read(l, TABLE_LITERAL, literal_index(4'(1 << i), model.literal_entry[model.random_below(model.literal_entry.size())], model.random_below(4)));
        ring_check_read(l, TABLE_MASK, 20'(model.random_below(96)));
      end
    end
    drain(4);

    // reload; every flow starts afresh with the tail of the literal it ended on
    load_lane_tables(0);
    set_tables_valid(1, 1);
    ring_flush();
    for (int l = 0; l < LANES; l++) begin
      for (int f = 0; f < FLOWS; f++) begin
        pick = (f + l) % model.compile_bytes.size();
        literal_bytes = model.compile_bytes[pick];
        bytes.delete();
        bytes.push_back(literal_bytes[7:0]);
        for (int k = model.compile_length[pick] - 1; k >= 0; k--) begin
          bytes.push_back(literal_bytes[8*k +: 8]);
        end
        beat_queue[l].push_back(make_beat(f, 0, 0, bytes.size(), bytes));
      end
    end
    drain(4);

    // top BIST with the lanes idle
    ring_send(ring_word(OP_WRITE, 4'd4, TABLE_CONTROL, 20'd1, 32'd1));
    start = cycle;
    done = 0;
    while (!done) begin
      wait_cycles(1000);
      ring_read(4, TABLE_CONTROL, 20'd1, data);
      done = data[1] && !data[0];
      if (cycle - start < 1500 && data !== 32'h1) begin
        fail($sformatf("top BIST status %h early in the test, expected busy alone (Memory BIST)", data));
      end
      if (cycle - start > 40000) begin
        fail($sformatf("top BIST not done after 40,000 cycles: status %h", data));
        done = 1;
      end
    end
    if (data !== BIST_DONE) begin
      fail($sformatf("top BIST status %h, expected done without fail (Memory BIST)", data));
    end
    $display("top BIST done by cycle %0d", cycle - start);
    model.model_top_bist();
    ring_check_read(4, TABLE_CONTROL, 20'd0);
    for (int i = 0; i < 8; i++) begin
      ring_check_read(4, TABLE_RULE, rule_index(model.random_below(2), model.random_below(8), model.random_below(256), model.random_below(2)));
    end
    ring_flush();
    stream_setup(16, 30, 5, 60, 0);
    set_sources(SOURCE_STREAM, 0);
    wait_cycles(100);
    stop_sources();
    drain(4);
    load_rules(8'h0f, 30);
    set_tables_valid(1, 1);
    ring_flush();
    set_sources(SOURCE_STREAM, 0);
    wait_cycles(150);
    stop_sources();

    test_status_bist();
  endtask

  // FLOW STARTS
  // One- and two-byte literals in the first bytes of a flow, where the bytes ahead of them are
  // missing. Every rule has slot 0 alone, so each literal found gives one record.
  localparam logic [7:0] START_ONE = 8'h7f;
  localparam logic [7:0] START_TWO_FIRST = 8'h61;
  localparam logic [7:0] START_TWO_LAST = 8'h62;

  int start_planted;

  task automatic start_beat(input int lane, input int flow, input bit sop, input int records,
                            input logic [7:0] head [$], input int length);
    logic [7:0] bytes [$];
    bytes = head;
    while (bytes.size() < length) begin
      bytes.push_back(quiet_byte(lane));
    end
    beat_queue[lane].push_back(make_beat(flow, model.random_below(4), sop, length % 32, bytes));
    start_planted += records;
  endtask

  task automatic start_check(input string what, input longint records_before);
    if (records_out - records_before != start_planted) begin
      fail($sformatf("%s: %0d records for %0d literals planted at flow starts (Matching)", what,
                     records_out - records_before, start_planted));
    end
    start_planted = 0;
  endtask

  task automatic test_flow_starts();
    logic [7:0] one [$];
    logic [7:0] two [$];
    bit done;
    longint records_before;
    int flow;

    done = 0;
    for (int attempt = 0; attempt < 20 && !done; attempt++) begin
      model.compile_clear();
      for (int b = 0; b < BUCKETS; b++) begin
        model.plan_length[b] = b < 2 ? 1 : b < 4 ? 2 : 3;
      end
      model.compile_add({88'd0, START_ONE}, 1, 8'd1);
      model.compile_add({80'd0, START_TWO_FIRST, START_TWO_LAST}, 2, 8'd2);
      done = model.compile_tables();
    end
    load_tables(0, 0);
    one = '{START_ONE};
    two = '{START_TWO_FIRST, START_TWO_LAST};

    // sop beats, long and short, with the literals in their first bytes
    records_before = records_out;
    start_planted = 0;
    for (int l = 0; l < LANES; l++) begin
      flow = 20 + 8 * l;
      start_beat(l, flow, 1, 1, one, 32);
      start_beat(l, flow + 1, 1, 1, '{quiet_byte(l), START_ONE}, 32);
      start_beat(l, flow + 2, 1, 1, two, 32);
      start_beat(l, flow + 3, 1, 1, one, 1);
      start_beat(l, flow + 4, 1, 1, two, 2);
      start_beat(l, flow + 5, 1, 2, '{START_ONE, START_ONE}, 2);
      // the last byte of the two-byte literal alone at the start matches nothing
      start_beat(l, flow + 6, 1, 1, '{START_TWO_LAST, START_TWO_FIRST, START_TWO_LAST}, 3);
      // a reused flow: the byte ahead belongs to the old flow
      start_beat(l, flow + 7, 1, 0, '{START_TWO_FIRST}, 1);
      start_beat(l, flow + 7, 1, 0, '{START_TWO_LAST}, 5);
      // a continued flow: the byte ahead is carried
      start_beat(l, flow + 6, 0, 0, '{START_TWO_FIRST}, 1);
      start_beat(l, flow + 6, 0, 2, '{START_TWO_LAST, START_ONE}, 9);
    end
    drain(4);
    start_check("sop beats", records_before);

    // flows never opened since a core reset start afresh without sop
    apply_reset(1, 0, RESET_NS);
    wait_cycles(6);
    wait_lanes_ready();
    load_tables(0, 0);
    records_before = records_out;
    for (int l = 0; l < LANES; l++) begin
      flow = 90 + 8 * l;
      start_beat(l, flow, 0, 1, one, 32);
      start_beat(l, flow + 1, 0, 1, two, 2);
      start_beat(l, flow + 2, 0, 0, '{START_TWO_LAST}, 4);
      start_beat(l, flow + 3, 0, 1, '{quiet_byte(l), START_ONE}, 2);
    end
    drain(4);
    start_check("first beats after a reset", records_before);
  endtask

  // Every bucket in turn has hash length 2, then 1, and a literal of that length that only a
  // flow's first bytes can raise. Byte 8'h3b is bucket b's last byte and 8'h5b the byte ahead.
  task automatic test_bucket_starts();
    logic [7:0] index;
    logic [95:0] bytes;
    longint records_before;

    for (int length = 2; length >= 1; length--) begin
      for (int o = 0; o < 3; o++) begin
        for (int v = 0; v < 16; v++) begin
          model.target_lo[o][v] = o == 2 ? 16'hffff : 16'(1 << v);
          model.target_hi[o][v] = o == 2 || v == (o == 0 ? 3 : 5) ? 16'hffff : 16'h0000;
        end
      end
      clear_targets(length);
      for (int b = 0; b < BUCKETS; b++) begin
        bytes = {80'd0, length == 2 ? 8'h50 | 8'(b) : 8'h00, 8'h30 | 8'(b)};
        index = model.hash_index(b, length, bytes[7:0], bytes[15:8], 8'd0, model.target_seed[b]);
        model.target_entry[index] = {20'd0, 8'(b + 1), 4'(length), bytes};
        model.target_used[index] = 1;
        model.compile_add(bytes, length, 8'(b + 1));
      end
      load_lane_tables(1);
      // both lengths use the same literal IDs
      if (length == 2) begin
        load_rules(8'h0f, 0);
      end
      set_tables_valid(1, 1);
      ring_flush();

      records_before = records_out;
      start_planted = 0;
      for (int l = 0; l < LANES; l++) begin
        for (int b = 0; b < BUCKETS; b++) begin
          if (length == 2) begin
            start_beat(l, 8 * b + l, 1, 1, '{8'h50 | 8'(b), 8'h30 | 8'(b)}, model.random_chance(1, 2) ? 2 : 32);
          end
          else begin
            start_beat(l, 8 * b + l, 1, 1, '{8'h30 | 8'(b)}, model.random_chance(1, 2) ? 1 : 32);
          end
        end
      end
      drain(4);
      start_check($sformatf("hash length %0d in every bucket", length), records_before);
    end
  endtask

  // BYPASS
  // While the core is in reset, ring words pass round it to the next block on the chip's ring,
  // whose nodes the second model stands for. A word for a node of this block must reach no node
  // there, and a word for a node of the next block must reach that node.
  localparam real BYPASS_NS = 700.0;

  task automatic test_bypass();
    logic [31:0] value_this [NODES];
    logic [31:0] value_next [NODES];
    logic [31:0] seen;

    next_block.model_power_up();
    next_block_on = 1;
    fork
      apply_reset(1, 0, BYPASS_NS);
      begin
        #(RESET_SETTLE_RING_CYCLES * RING_PERIOD_NS + 10.0);
        for (int n = 0; n < NODES; n++) begin
          value_this[n] = {6'd0, 2'(model.random32()), 24'(model.random32())};
          value_next[n] = {6'd0, 2'(model.random32()), 24'(model.random32())};
          if (n < LANES) begin
            ring_send(ring_word(OP_WRITE, 4'(NODES + n), TABLE_SETTING, 20'd15, value_next[n]));
            ring_send(ring_word(OP_WRITE, 4'(n), TABLE_SETTING, 20'd15, value_this[n]));
          end
          else begin
            ring_send(ring_word(OP_WRITE, 4'(NODES + n), TABLE_CONTROL, 20'd0, 32'd1));
            ring_send(ring_word(OP_WRITE, 4'(n), TABLE_CONTROL, 20'd0, 32'd0));
          end
        end
        // every hop of every operation, taken words and the operations no node executes
        for (int hop = 0; hop < 16; hop++) begin
          ring_send(ring_word(OP_READ, 4'(hop), TABLE_SETTING, 20'd14, model.random32()));
          ring_send(ring_word(OP_WRITE, 4'(hop), 4'(model.random_range(5, 15)), 20'(model.random32()), model.random32()));
          ring_send(ring_word(OP_BROADCAST, 4'(hop), TABLE_SETTING, 20'd14, model.random32()));
          ring_send(ring_word(OP_NONE, 4'(hop), 4'(model.random32()), 20'(model.random32()), model.random32()));
          ring_send(ring_word(OP_WRITE, 4'(hop), TABLE_SETTING, 20'd15, model.random32()) | 64'h8000_0000_0000_0000);
          ring_send(ring_word(3'(model.random_range(4, 7)), 4'(hop), TABLE_SETTING, 20'd15, model.random32()));
        end
        ring_flush();
      end
    join
    next_block_on = 0;
    if (ring_queue.size() > 0) begin
      fail("the bypass words were not all sent while the core was in reset");
    end
    for (int l = 0; l < LANES; l++) begin
      seen = {6'd0, next_block.hash_length[l][15], next_block.hash_seed[l][15]};
      if (seen !== value_next[l]) begin
        fail($sformatf("next block lane %0d holds setting %h; this block's word held %h and the next block's %h (The ring)",
                       l, seen, value_this[l], value_next[l]));
      end
    end
    if (next_block.top_tables_valid !== 1'b1) begin
      fail("the next block's top executed a word for this block's top, or missed its own (The ring)");
    end

    // this block executed none of them
    wait_cycles(6);
    wait_lanes_ready();
    for (int l = 0; l < LANES; l++) begin
      ring_check_read(l, TABLE_SETTING, 20'd15);
    end
    ring_check_read(TOP_NODE, TABLE_CONTROL, 20'd0);
    ring_flush();

    test_status_resets();
  endtask

  // BIST UNDER BACKPRESSURE
  // Both levels start BIST while match_ready has been low long enough that every queue is full
  // and every pick stands with beats behind it. Every record of a beat taken before the start
  // must still leave with the rules in force then, and both tests must end once match_ready rises.
  localparam int BIST_END_LIMIT = 45000;

  task automatic test_bist_backpressure();
    int tag_lanes;
    int tag_top;
    logic [31:0] data;
    longint released;
    bit done [NODES];
    bit all_done;
    int lost;

    compile_stall_table();
    load_tables(1, 30);

    queue_dense_beats(16);
    ready_mode = READY_LOW;
    wait_cycles(800);
    for (int l = 0; l < LANES; l++) begin
      if (beat_queue[l].size() == 0 || lane_ready[l] !== 1'b0) begin
        fail($sformatf("lane %0d is not held by backpressure before the BIST start", l));
      end
    end

    tag_lanes = ring_send_capture(ring_word(OP_BROADCAST, 4'd0, TABLE_CONTROL, 20'd1, 32'd1));
    tag_top = ring_send_capture(ring_word(OP_WRITE, 4'(TOP_NODE), TABLE_CONTROL, 20'd1, 32'd1));
    ring_wait_result(tag_lanes, data);
    ring_wait_result(tag_top, data);
    for (int l = 0; l < LANES; l++) begin
      bist_armed[l] = 1;
    end
    top_bist_armed = 1;
    wait_cycles(300);

    ready_mode = READY_RANDOM;
    ready_percent = 60;
    released = cycle;
    all_done = 0;
    while (!all_done) begin
      wait_cycles(1000);
      all_done = 1;
      for (int n = 0; n < NODES; n++) begin
        if (!done[n]) begin
          ring_read(n, TABLE_CONTROL, 20'd1, data);
          done[n] = data[1] && !data[0];
          if (done[n] && data !== BIST_DONE) begin
            fail($sformatf("node %0d BIST status %h, expected done without fail (Memory BIST)", n, data));
          end
          if (done[n]) begin
            $display("node %0d BIST done %0d cycles after match_ready rose", n, cycle - released);
          end
        end
        all_done &= done[n];
      end
      if (!all_done && cycle - released > BIST_END_LIMIT) begin
        fail($sformatf("BIST not done %0d cycles after match_ready rose: lanes %b%b%b%b, top %b (Memory BIST)",
                       cycle - released, done[3], done[2], done[1], done[0], done[4]));
        all_done = 1;
      end
    end

    // every record of the beats taken before the start has left by now
    lost = 0;
    for (int l = 0; l < LANES; l++) begin
      lost += expected[l].size();
    end
    if (lost > 0) begin
      fail($sformatf("%0d records of beats taken before the BIST start never left (Memory BIST)", lost));
      for (int l = 0; l < LANES; l++) begin
        expected[l].delete();
      end
    end

    // the held beats go in now, against cleared tables
    drain(4);
    for (int l = 0; l < LANES; l++) begin
      if (bist_armed[l]) begin
        model.model_lane_bist(l);
        bist_armed[l] = 0;
      end
    end
    if (top_bist_armed) begin
      model.model_top_bist();
      top_bist_armed = 0;
    end
    for (int n = 0; n < NODES; n++) begin
      ring_check_read(n, TABLE_CONTROL, 20'd0);
    end
    load_tables(0, 30);
    queue_dense_beats(6);
    ready_mode = READY_HIGH;
  endtask

  // TOP STATUS TESTS
  task automatic status_write(input logic [5:0] mask);
    ring_send(ring_word(OP_WRITE, 4'd4, TABLE_CONTROL, 20'd2, {26'd0, mask}));
  endtask

  // A write with match_ready planned low in the cycle `plan` cycles before the write executes.
  task automatic status_write_planned(input logic [5:0] mask, input int plan);
    int tag;
    tag = ring_send_capture(ring_word(OP_WRITE, 4'd4, TABLE_CONTROL, 20'd2, {26'd0, mask}));
    status_plans[tag] = plan;
  endtask

  task automatic status_read(input int plan, output logic [31:0] data);
    int tag;
    tag = ring_send_capture(ring_word(OP_READ, 4'd4, TABLE_CONTROL, 20'd2, 32'd0));
    if (plan != STATUS_NO_PLAN) begin
      status_plans[tag] = plan;
    end
    ring_wait_result(tag, data);
  endtask

  task automatic status_expect(input string what, input logic [31:0] data, input logic [31:0] mask,
                               input logic [31:0] value);
    if ((data & mask) !== value) begin
      fail($sformatf("%s: status %h, expected %h under mask %h (Top status)", what, data, value, mask));
    end
  endtask

  task automatic lanes_to_idle();
    stop_sources();
    for (int l = 0; l < LANES; l++) begin
      beat_queue[l].delete();
    end
    while (lane_offering[0] || lane_offering[1] || lane_offering[2] || lane_offering[3]) begin
      @(negedge clk);
    end
  endtask

  task automatic test_status();
    logic [31:0] data;
    logic [31:0] earlier;
    string held_reads;
    string held_clears;
    int lane_polls;
    int busy_reads;
    int tag_lane;
    int tag_top;
    int last_idle;
    string lane_pattern;
    longint middle;
    longint limit;
    beat_t beat;

    compile_stall_table();
    load_tables(1, 30);

    // output held: match_ready low for one cycle, 0 to 4 cycles before a read executes, under
    // a steady stream of match records
    ready_mode = READY_PLANNED;
    queue_dense_beats(10);
    wait_cycles(150);
    for (int offset = 0; offset <= 4; offset++) begin
      status_write(6'h10);
      status_read(offset, data);
      held_reads = {held_reads, data[4] ? "1" : "0"};
      status_expect($sformatf("held event %0d cycles before the read", offset), data, 32'h10, {27'd0, offset >= 2, 4'd0});
    end

    // a clearing write executing in cycle w, with the event in w-2 to w+1
    for (int offset = -2; offset <= 1; offset++) begin
      status_write(6'h10);
      status_write_planned(6'h10, -offset);
      status_read(STATUS_NO_PLAN, data);
      held_clears = {held_clears, data[4] ? "1" : "0"};
      status_expect($sformatf("held event %0d cycles from the clearing write", offset), data, 32'h10, {27'd0, offset >= -1, 4'd0});
    end
    if (status_plan_missed > 0) begin
      fail($sformatf("%0d planned match_ready lows found no record at the pins", status_plan_missed));
    end
    lanes_to_idle();
    ready_mode = READY_HIGH;
    drain(10);
    $display("status held: events 0 to 4 cycles before a read gave %s, events 2 before to 1 after a clear gave %s",
             held_reads, held_clears);

    // room low for each lane in turn, with the other lanes idle
    status_write(6'h3f);
    status_read(STATUS_NO_PLAN, data);
    status_expect("all cleared, top idle", data, 32'hffff_ffff, 32'h100);
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 6; b++) begin
        beat_queue[l].push_back(dense_beat(model.random_below(FLOWS)));
      end
      ready_mode = READY_LOW;
      wait_cycles(400);
      status_read(STATUS_NO_PLAN, data);
      status_expect($sformatf("lane %0d held back", l), data, 32'h11f, {23'd0, 1'b0, 3'd0, 1'b1, 4'((1 << (l + 1)) - 1)});
      ready_mode = READY_HIGH;
      drain(4);
    end

    // record dropped, with the top's tables valid at 0
    ring_send(ring_word(OP_WRITE, 4'd4, TABLE_CONTROL, 20'd0, 32'd0));
    ring_flush();
    wait_cycles(100);
    for (int l = 0; l < LANES; l++) begin
      beat_queue[l].push_back(trigger_beat(model.random_below(FLOWS), 1, 4, 0, 4));
    end
    drain(4);
    wait_cycles(GHOST_LIMIT);
    status_read(STATUS_NO_PLAN, data);
    status_expect("records dropped", data, 32'h13f, 32'h13f);
    set_tables_valid(1, 1);
    ring_flush();

    // each bit cleared alone, the others left set
    earlier = data;
    for (int b = 0; b < 6; b++) begin
      status_write(6'(1 << b));
      status_read(STATUS_NO_PLAN, data);
      status_expect($sformatf("bit %0d cleared", b), data, 32'h3f, earlier & ~(32'd1 << b) & 32'h3f);
      earlier = data;
    end

    // a write to register 3 does nothing
    status_write(6'h00);
    for (int l = 0; l < LANES; l++) begin
      beat_queue[l].push_back(trigger_beat(model.random_below(FLOWS), 1, 4, 0, 4));
    end
    ready_mode = READY_LOW;
    wait_cycles(100);
    ready_mode = READY_HIGH;
    drain(4);
    status_read(STATUS_NO_PLAN, earlier);
    ring_check_read(4, TABLE_CONTROL, 20'd3);
    ring_send(ring_word(OP_WRITE, 4'd4, TABLE_CONTROL, 20'd3, 32'hffff_ffff));
    status_read(STATUS_NO_PLAN, data);
    status_expect("after a write to register 3", data, 32'h3f, earlier & 32'h3f);

    // A lone record in lane 3 against a busy read of the lane: the beat is taken 14 to 6 cycles
    // ahead of the read's middle stage. The latest beat whose read still gives 0 has its record
    // in the match port register as the read samples busy. The top status read right behind
    // must find the record, held at the pins, inside the top in every case.
    status_write(6'h3f);
    ring_flush();
    ready_mode = READY_LOW;
    last_idle = 99;
    for (int offset = 14; offset >= 6; offset--) begin
      tag_lane = ring_send_capture(ring_word(OP_READ, 4'd3, TABLE_CONTROL, 20'd2, 32'd0));
      ring_timed[tag_lane] = 1;
      tag_top = ring_send_capture(ring_word(OP_READ, 4'd4, TABLE_CONTROL, 20'd2, 32'd0));
      limit = cycle + 2000;
      while (!ring_timed_cycle.exists(tag_lane) && cycle < limit) begin
        @(negedge clk);
      end
      middle = ring_timed_cycle[tag_lane] + STATUS_CROSSING_EDGES - 2;
      ring_timed.delete(tag_lane);
      ring_timed_cycle.delete(tag_lane);
      beat = trigger_beat(model.random_below(FLOWS), 1, 1, 0, 1);
      while (cycle < middle - offset - 2) begin
        @(negedge clk);
      end
      beat_queue[3].push_back(beat);
      ring_wait_result(tag_lane, data);
      lane_pattern = {lane_pattern, data[0] ? "1" : "0"};
      if (data[0] === 1'b0) begin
        last_idle = offset;
      end
      ring_wait_result(tag_top, data);
      status_expect($sformatf("top read behind lane 3's busy read, beat %0d cycles ahead", offset), data, 32'h100, 32'h0);
      if (last_accept[3] != middle - offset) begin
        fail($sformatf("the lone beat was taken in cycle %0d, planned for %0d", last_accept[3], middle - offset));
      end
      ready_mode = READY_HIGH;
      drain(4);
      ready_mode = READY_LOW;
    end
    for (int i = 0; i < lane_pattern.len(); i++) begin
      if (lane_pattern[i] != (14 - i >= last_idle ? "0" : "1") || last_idle <= 6 || last_idle > 14) begin
        fail($sformatf("lane 3 busy reads %s over beats 14 to 6 cycles ahead; expected 0s then 1s", lane_pattern));
        break;
      end
    end
    ready_mode = READY_HIGH;
    $display("status: lane 3 busy over beats 14 to 6 cycles ahead of its read %s, top not drained behind each", lane_pattern);

    // Table reload: stop the inputs, read each lane's busy bit until 0, then top drained
    // until 1. The records of dense beats are still queued when the lanes go idle.
    queue_dense_beats(6);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_cycles(200);
    lanes_to_idle();
    lane_polls = 0;
    for (int l = 0; l < LANES; l++) begin
      data = 32'h1;
      while (data[0] !== 1'b0 && cycle < limit + 20000) begin
        ring_read(l, TABLE_CONTROL, 20'd2, data);
        lane_polls++;
      end
    end
    status_lanes_idle = 1;
    busy_reads = 0;
    data = 32'h0;
    while (data[8] !== 1'b1 && cycle < limit + 40000) begin
      status_read(STATUS_NO_PLAN, data);
      busy_reads += int'(data[8] === 1'b0);
    end
    if (busy_reads == 0) begin
      fail("the top read drained at once after the lanes went idle, so the reload case was not reached");
    end
    load_rules(8'h0f, 80);
    ring_flush();
    status_lanes_idle = 0;
    queue_dense_beats(2);
    ready_mode = READY_HIGH;
    drain(4);
    $display("status reload: %0d lane busy reads to idle, then %0d top reads with drained 0 before it read 1 (%0d top reads checked in the run)",
             lane_polls, busy_reads, status_reads_checked);
  endtask

  // Status across a reset of either domain alone, in mid-traffic, read as soon as it ends.
  task automatic test_status_resets();
    logic [31:0] first;
    logic [31:0] ring_after;
    logic [31:0] core_after;

    load_lane_tables(0);
    set_tables_valid(1, 1);
    ring_flush();
    stream_setup(10, 30, 5, 60, 20);
    stream_groups = 4;
    set_sources(SOURCE_STREAM, 0);
    ready_mode = READY_LOW;
    wait_cycles(150);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    status_read(STATUS_NO_PLAN, first);
    status_expect("before the resets", first, 32'h10, 32'h10);

    apply_reset(0, 1, RESET_NS);
    status_read(STATUS_NO_PLAN, ring_after);
    status_expect("first read after ring_rst_n alone", ring_after, first & 32'h3f, first & 32'h3f);

    wait_cycles(100);
    apply_reset(1, 0, RESET_NS);
    status_read(STATUS_NO_PLAN, core_after);
    status_expect("first read after rst_n alone", core_after, 32'h3f, 32'h0f);
    stop_sources();
    ready_mode = READY_HIGH;
    drain(4);
    $display("status across resets: %h before, %h after ring_rst_n alone, %h after rst_n alone", first, ring_after, core_after);
  endtask

  // Memory BIST in the lanes keeps the bits, and a held record while it drains sets bit 4.
  task automatic test_status_bist();
    logic [31:0] data;
    logic [31:0] earlier;
    logic [31:0] during;
    bit done;
    longint start;
    int tag;

    stream_setup(16, 30, 5, 60, 0);
    set_sources(SOURCE_STREAM, 0);
    ready_mode = READY_LOW;
    wait_cycles(100);
    status_read(STATUS_NO_PLAN, earlier);
    status_expect("before BIST", earlier, 32'h1f, 32'h1f);

    for (int l = 0; l < LANES; l++) begin
      bist_armed[l] = 1;
    end
    tag = ring_send_capture(ring_word(OP_BROADCAST, 4'd0, TABLE_CONTROL, 20'd1, 32'd1));
    ring_wait_result(tag, data);
    start = cycle;
    stop_sources();
    status_write(6'h10);
    wait_cycles(100);
    status_read(STATUS_NO_PLAN, during);
    status_expect("BIST draining with match_ready low", during, 32'h3f, earlier & 32'h3f);
    ready_mode = READY_HIGH;

    for (int l = 0; l < LANES; l++) begin
      done = 0;
      while (!done) begin
        wait_cycles(200);
        ring_read(l, TABLE_CONTROL, 20'd1, data);
        done = data[1] && !data[0];
        if (cycle - start > 20000) begin
          fail($sformatf("lane %0d BIST not done after 20,000 cycles: status %h", l, data));
          done = 1;
        end
      end
      if (bist_armed[l] && !lane_offering[l]) begin
        model.model_lane_bist(l);
        bist_armed[l] = 0;
      end
    end
    status_read(STATUS_NO_PLAN, data);
    status_expect("after BIST", data, 32'h3f, earlier & 32'h3f);
    drain(4);
    load_lane_tables(0);
    set_tables_valid(1, 1);
    ring_flush();
    $display("status through lane BIST: %h before, %h while it drained, %h after", earlier, during, data);
  endtask

  // REVISION
  // Register 3 of the top is read in the first ring slot in which a word is certain to execute
  // after each reset, that is six ring cycles after the pin rises, and in the middle of memory
  // BIST and after it. The reads made before a reset must not look like the one made after it,
  // or a word lost to the reset would take its place in the list of expected words.
  int revision_reads;

  task automatic revision_read(input string when, input bit first_slot);
    logic [31:0] data;
    logic [31:0] expected;
    if (first_slot && ring_queue.size() > 0) begin
      fail($sformatf("%s: %0d ring words wait ahead of the revision read", when, ring_queue.size()));
    end
    expected = model.top_read(TABLE_CONTROL, 20'd3);
    ring_read(TOP_NODE, TABLE_CONTROL, 20'd3, data);
    revision_reads++;
    if (data !== expected) begin
      fail($sformatf("%s: register 3 reads %h, expected %h (Revision register)", when, data, expected));
    end
  endtask

  task automatic bist_expect_busy(input string what, input int node);
    logic [31:0] data;
    ring_read(node, TABLE_CONTROL, 20'd1, data);
    if (data !== 32'h1) begin
      fail($sformatf("%s: BIST status %h, expected busy alone (Memory BIST)", what, data));
    end
  endtask

  task automatic test_revision();
    int kinds [3][2] = '{'{1, 0}, '{0, 1}, '{1, 1}};
    string names [3] = '{"rst_n alone", "ring_rst_n alone", "both resets"};
    logic [31:0] writes [4];
    logic [31:0] data;
    longint start;
    bit done;

    compile_random(6, 0, 0, 6);
    load_tables(0, 30);
    revision_read("after the first reset", 0);

    // each reset in mid-traffic, with ring words in flight as it strikes
    for (int kind = 0; kind < 3; kind++) begin
      stream_setup(10, 30, 5, 60, 20);
      stream_groups = 4;
      set_sources(SOURCE_STREAM, 0);
      ready_mode = READY_RANDOM;
      ready_percent = 85;
      wait_cycles(model.random_range(60, 90));
      ring_send(ring_word(OP_WRITE, 4'd4, TABLE_CONTROL, 20'd3, model.random32()));
      ring_check_read(TOP_NODE, TABLE_CONTROL, 20'd0);
      ring_send(ring_word(OP_NONE, 4'(model.random32()), 4'(model.random32()), 20'(model.random32()), model.random32()));
      @(posedge ring_clk);
      #(0.05 + kind * period_ns + 0.02 * model.random_below(10));
      apply_reset(kinds[kind][0], kinds[kind][1], RESET_NS);
      revision_read({"first read after ", names[kind]}, 1);
      wait_cycles(40);
      ring_flush();
      stop_sources();
      ready_mode = READY_HIGH;
      drain(2);
      wait_lanes_ready();
      if (kinds[kind][0]) begin
        load_lane_tables(0);
        set_tables_valid(1, 1);
        ring_flush();
      end
    end

    // writes of every pattern change nothing, in register 3 or in the other registers
    writes[0] = 32'hffff_ffff;
    writes[1] = 32'h0000_0000;
    writes[2] = {24'hff_ffff, ~REVISION};
    writes[3] = model.random32();
    for (int i = 0; i < 4; i++) begin
      ring_send(ring_word(OP_WRITE, 4'd4, TABLE_CONTROL, 20'd3, writes[i]));
      revision_read($sformatf("after a write of %h", writes[i]), 0);
    end
    ring_check_read(TOP_NODE, TABLE_CONTROL, 20'd0);
    ring_check_read(TOP_NODE, TABLE_CONTROL, 20'd1);
    // register 3 of a lane, and an index of the top above the table's four registers, read 0
    ring_check_read(model.random_below(LANES), TABLE_CONTROL, 20'd3);
    ring_check_read(TOP_NODE, TABLE_CONTROL, 20'(4 << model.random_below(18)) | 20'd3);
    ring_flush();

    // lane BIST
    for (int l = 0; l < LANES; l++) begin
      bist_armed[l] = 1;
    end
    ring_send(ring_word(OP_BROADCAST, 4'd0, TABLE_CONTROL, 20'd1, 32'd1));
    bist_expect_busy("lane 0 before the revision read", 0);
    revision_read("during lane BIST", 0);
    bist_expect_busy("lane 3 after the revision read", 3);
    start = cycle;
    for (int l = 0; l < LANES; l++) begin
      done = 0;
      while (!done) begin
        wait_cycles(200);
        ring_read(l, TABLE_CONTROL, 20'd1, data);
        done = data[1] && !data[0];
        if (cycle - start > 20000) begin
          fail($sformatf("lane %0d BIST not done after 20,000 cycles: status %h", l, data));
          done = 1;
        end
      end
      if (bist_armed[l] && !lane_offering[l]) begin
        model.model_lane_bist(l);
        bist_armed[l] = 0;
      end
    end
    revision_read("after lane BIST", 0);

    // top BIST
    ring_send(ring_word(OP_WRITE, 4'd4, TABLE_CONTROL, 20'd1, 32'd1));
    bist_expect_busy("top before the revision read", TOP_NODE);
    revision_read("during top BIST", 0);
    bist_expect_busy("top after the revision read", TOP_NODE);
    start = cycle;
    done = 0;
    while (!done) begin
      wait_cycles(1000);
      ring_read(TOP_NODE, TABLE_CONTROL, 20'd1, data);
      done = data[1] && !data[0];
      if (cycle - start > 40000) begin
        fail($sformatf("top BIST not done after 40,000 cycles: status %h", data));
        done = 1;
      end
    end
    model.model_top_bist();
    ring_check_read(TOP_NODE, TABLE_CONTROL, 20'd1);
    revision_read("after top BIST", 0);
    $display("revision: %0d reads of register 3 checked against %h", revision_reads, REVISION);
  endtask

  // RANDOM
  task automatic test_random();
    compile_random(model.random_range(6, 20), model.random_range(0, 4), 1, model.random_range(3, 12));
    load_tables(0, 30);
    for (int round = 0; round < 10; round++) begin
      stream_setup(model.random_range(1, 128), model.random_range(0, 80), model.random_range(0, 20), model.random_range(20, 80),
                   model.random_range(0, 60));
      stream_groups = 4;
      stream_quiet = model.random_chance(1, 2);
      for (int l = 0; l < LANES; l++) begin
        lane_source[l] = SOURCE_STREAM;
        lane_idle_percent[l] = model.random_chance(1, 3) ? 0 : model.random_range(0, 60);
      end
      ready_mode = model.random_chance(1, 4) ? READY_PULSES : READY_RANDOM;
      ready_percent = model.random_range(5, 100);
      for (int i = 0; i < 40; i++) begin
        random_ring_word();
        wait_cycles(model.random_range(1, 20));
      end
    end
    stop_sources();
    ready_mode = READY_RANDOM;
    ready_percent = 60;
  endtask

  // Ring traffic that leaves the tables as they are.
  task automatic random_ring_word();
    int node;
    int entry_index;
    int index;
    node = model.random_below(LANES);
    case (model.random_below(7))
      0: ring_check_read(node, TABLE_LITERAL, literal_index(4'(model.random_range(1, 15)), model.literal_entry[model.random_below(model.literal_entry.size())], model.random_below(4)));
      1: begin
        entry_index = model.literal_entry[model.random_below(model.literal_entry.size())];
        write_literal(node, 4'hf, entry_index, model.literal[node][0][entry_index]);
      end
      2: ring_check_read(node, TABLE_MASK, 20'(model.random_below(96)));
      3: ring_check_read(model.random_below(5), TABLE_CONTROL, model.random_chance(1, 2) ? 20'd0 : 20'd1);
      4: begin
        index = model.random_below(96);
        ring_send(ring_word(OP_WRITE, 4'(node), TABLE_MASK, 20'(index), 32'(model_mask(node, index))));
      end
      5: ring_send(ring_word(OP_NONE, 4'(model.random32()), 4'(model.random32()), 20'(model.random32()), model.random32()));
      default: ring_send(ring_word(model.random_chance(1, 2) ? OP_READ : OP_WRITE, 4'(model.random_range(5, 15)), 4'(model.random32()),
                                   20'(model.random32()), model.random32()));
    endcase
  endtask

endmodule
