diff --git a/tb/mpm_model_pkg.sv b/tb/mpm_model_pkg.sv
index d2737a4..2d4b028 100644
--- a/tb/mpm_model_pkg.sv
+++ b/tb/mpm_model_pkg.sv
@@ -849,4 +849,103 @@ package mpm_model_pkg;
 
   endclass
 
+  // TOP STATUS REGISTER
+  // Register 2 of the top, one call of status_clock for each clk edge. The sticky bits are kept
+  // as two sets, those that must read 1 and those that may. Output held comes from the pins and
+  // is exact to the cycle. Room low, record dropped and top drained come from the bench's own
+  // count of beats and records entered into the top and left it, which fixes them only at times:
+  // a record's exact way through the queues and the merge is not modelled cycle by cycle.
+  localparam int STATUS_HISTORY = 1024;
+  localparam logic [5:0] STATUS_ROOM = 6'h0f;
+
+  class mpm_status;
+    logic [5:0] sure;
+    logic [5:0] maybe;
+    logic [5:0] event_sure;   // event registers beside the sources
+    logic [5:0] event_maybe;
+    bit known;
+
+    // state after each edge, by cycle
+    logic [5:0] history_sure [STATUS_HISTORY];
+    logic [5:0] history_maybe [STATUS_HISTORY];
+    bit history_busy [STATUS_HISTORY];
+    bit history_empty [STATUS_HISTORY];
+    bit history_known [STATUS_HISTORY];
+    longint history_cycle [STATUS_HISTORY];
+
+    // The core reset clears every bit and event register; until it has settled nothing is known.
+    function void core_reset();
+      sure = '0;
+      maybe = '0;
+      event_sure = '0;
+      event_maybe = '0;
+      known = 0;
+    endfunction
+
+    // Each queue's room register holds its reset value 0 for the first cycle after the reset,
+    // so every room low bit is set once the reset has settled.
+    function void reset_settled();
+      sure = STATUS_ROOM;
+      maybe = STATUS_ROOM;
+      event_sure = '0;
+      event_maybe = '0;
+      known = 1;
+    endfunction
+
+    // One edge: the sticky bits take the event registers as they stood before it, less the bits
+    // that a write executing in the cycle before cleared, and the registers take this edge's events.
+    // Top drained reads the top's state in the cycle before, so the edge records that state.
+    function void clock(input longint cycle, input logic [5:0] clear, input logic [5:0] new_sure,
+                        input logic [5:0] new_maybe, input bit busy, input bit empty);
+      int slot;
+      sure = (sure & ~clear) | event_sure;
+      maybe = (maybe & ~clear) | event_maybe;
+      event_sure = new_sure;
+      event_maybe = new_maybe | new_sure;
+      slot = int'(cycle % STATUS_HISTORY);
+      history_sure[slot] = sure;
+      history_maybe[slot] = maybe;
+      history_busy[slot] = busy;
+      history_empty[slot] = empty;
+      history_known[slot] = known;
+      history_cycle[slot] = cycle;
+    endfunction
+
+    function bit can_check(input longint read_cycle);
+      int slot;
+      int previous;
+      slot = int'(read_cycle % STATUS_HISTORY);
+      previous = int'((read_cycle - 1) % STATUS_HISTORY);
+      return history_cycle[slot] == read_cycle && history_cycle[previous] == read_cycle - 1 && history_known[slot] &&
+             history_known[previous];
+    endfunction
+
+    // A read that executes in cycle `read_cycle` returns the bits as they stood after that
+    // cycle's edge, and bit 8 the top's state in the cycle before. Gives "" when the value fits.
+    function string check_read(input longint read_cycle, input logic [31:0] data);
+      int slot;
+      int previous;
+      if (!can_check(read_cycle)) begin
+        return "";
+      end
+      slot = int'(read_cycle % STATUS_HISTORY);
+      previous = int'((read_cycle - 1) % STATUS_HISTORY);
+      if (data[31:9] != 0 || data[7:6] != 0) begin
+        return $sformatf("status %h has bits set outside [8] and [5:0]", data);
+      end
+      if ((data[5:0] & history_sure[slot]) != history_sure[slot] || (data[5:0] & ~history_maybe[slot]) != 0) begin
+        return $sformatf("status %h in cycle %0d: sticky bits %b must read 1 and only %b may", data, read_cycle,
+                         history_sure[slot], history_maybe[slot]);
+      end
+      if (history_busy[previous] && data[8]) begin
+        return $sformatf("status %h in cycle %0d: top drained reads 1 with a beat or record in the top", data, read_cycle);
+      end
+      if (history_empty[previous] && !data[8]) begin
+        return $sformatf("status %h in cycle %0d: top drained reads 0 with the top empty", data, read_cycle);
+      end
+      return "";
+    endfunction
+
+  endclass
+
 endpackage
diff --git a/tb/mpm_tb.sv b/tb/mpm_tb.sv
index 1c52d68..b3f3cf4 100644
--- a/tb/mpm_tb.sv
+++ b/tb/mpm_tb.sv
@@ -78,6 +78,7 @@ module mpm_tb;
   localparam int READY_RANDOM = 2;
   localparam int READY_TOGGLE = 3;
   localparam int READY_PULSES = 4;
+  localparam int READY_PLANNED = 5;
 
   typedef struct packed {
     logic [15:0] side;
@@ -170,6 +171,9 @@ module mpm_tb;
     logic [31:0] tag;
     logic [63:0] sample_ps;
     logic [63:0] sent;
+    logic status_read;
+    logic probe;
+    logic [31:0] status_id;
   } ring_expect_t;
 
   typedef struct packed {
@@ -191,6 +195,61 @@ module mpm_tb;
   longint ring_words_out;
   longint ring_words_lost;
 
+  // TOP STATUS
+  // Lane records of the beats taken, each until its last match record leaves the pins. A record
+  // that maps to no rule (a ghost) leaves unseen, so it is dropped from the count once a later
+  // record of its lane has left, or after GHOST_LIMIT cycles.
+  localparam int STATUS_SETTLE_EDGES = 10;
+  localparam int GHOST_LIMIT = 1000;
+  localparam int ROOM_RECORDS = 48;
+  localparam int ROOM_CYCLES = 2000;
+
+  typedef struct packed {
+    logic [7:0] outputs;
+    logic [7:0] left;
+    logic drop;
+    logic [63:0] accepted;
+  } lane_record_t;
+
+  typedef struct packed {
+    logic [31:0] id;
+    logic [63:0] ring_write;
+    logic write;
+    logic [5:0] mask;
+    logic signed [7:0] plan;
+  } status_word_t;
+
+  typedef struct packed {
+    logic [31:0] tag;
+    logic [63:0] ring_write;
+  } timed_word_t;
+
+  mpm_status status = new();
+  lane_record_t owed [LANES][$];
+  int owed_ghosts;
+  int owed_drops;
+  int status_beats_in;
+  bit status_lanes_idle;
+  int status_backpressure [LANES];
+  longint status_invalid_since = -1;
+  longint status_drop_cleared;
+  bit status_drop_seen;
+
+  status_word_t status_words [$];
+  longint status_read_cycle [int];
+  logic [5:0] status_clears [longint];
+  bit status_ready_low [longint];
+  int status_next_id;
+  int status_plans [int];
+  bit ring_timed [int];
+  longint ring_timed_cycle [int];
+  timed_word_t timed_words [$];
+  int status_plan_missed;
+  int status_reads_checked;
+  int ring_probes;
+  int ring_stray_probes;
+  longint ring_stray_until_ps;
+
   // ERRORS
   int errors;
   int bench_faults;
@@ -309,6 +368,7 @@ module mpm_tb;
       track_bist(l);
     end
     track_top_bist();
+    status_clock();
     for (int l = 0; l < LANES; l++) begin
       drive_lane(l);
     end
@@ -360,6 +420,7 @@ module mpm_tb;
       end
       else begin
         check_record(lane, record);
+        status_output(lane);
       end
     end
   endfunction
@@ -416,6 +477,8 @@ module mpm_tb;
     end
     accepted[l]++;
     beats_total++;
+    status_beats_in++;
+    status_lanes_idle = 0;
     if (accepted[l] == 1) begin
       first_accept[l] = cycle;
     end
@@ -447,6 +510,7 @@ module mpm_tb;
     first = 1;
     foreach (records[i]) begin
       model.model_rule(l, records[i]);
+      status_owe(l, model.mapped_records.size());
       foreach (model.mapped_records[j]) begin
         expected[l].push_back('{record: model.mapped_records[j], beat_cycle: 64'(cycle), out_mark: 64'(records_out),
                                 first: first});
@@ -514,6 +578,7 @@ module mpm_tb;
       READY_RANDOM: return model.random_chance(ready_percent, 100);
       READY_TOGGLE: return !match_ready;
       READY_PULSES: return model.random_chance(ready_percent, 100) ? !match_ready : match_ready;
+      READY_PLANNED: return !status_ready_low.exists(cycle);
       default: return 1'b1;
     endcase
   endfunction
@@ -657,11 +722,13 @@ module mpm_tb;
     foreach (window_change[i]) begin
       void'(model.model_ring(window_change[i]));
     end
+    status_forget();
   endtask
 
   // RING MONITOR AND DRIVER
   always @(posedge ring_clk) begin
     ring_cycle++;
+    status_words_written();
     if (ring_rst_n !== 1'b1) begin
       ring_low_edges++;
     end
@@ -691,15 +758,28 @@ module mpm_tb;
     end
     word = ring_out_data;
     ring_words_out++;
+    if (longint'($realtime * 1000.0) > ring_stray_until_ps) begin
+      ring_stray_probes = 0;
+    end
+    if (ring_stray_probes > 0 && word[55:52] == TABLE_CONTROL && word[51:32] == 20'd2 &&
+        (word[63:56] == {1'b1, OP_READ, 4'd0} || word[63:56] == {1'b0, OP_READ | 3'd4, 4'd4})) begin
+      ring_stray_probes--;
+      return;
+    end
     matched = 0;
     while (ring_expected.size() > 0 && !matched) begin
       head = ring_expected[0];
       if (head.capture ? word[63:32] === head.word[63:32] :
+          head.status_read ? word[63:32] === head.word[63:32] || (head.has_alternative && word === head.alternative) :
           (word === head.word || (head.has_alternative && word === head.alternative))) begin
         matched = 1;
+        if (head.status_read && word[63:32] === head.word[63:32]) begin
+          status_check(int'(head.status_id), word[31:0]);
+        end
         if (head.capture) begin
           ring_result[head.tag] = word[31:0];
         end
+        ring_probes -= int'(head.probe);
         if (head.defer) begin
           window_done = 1;
         end
@@ -713,10 +793,12 @@ module mpm_tb;
         if (head.capture) begin
           ring_result[head.tag] = 32'hdead_0000;
         end
+        ring_probes -= int'(head.probe);
         void'(ring_expected.pop_front());
       end
       else begin
         fail($sformatf("ring_out %s, expected %s", ring_text(word), ring_text(head.word)));
+        ring_probes -= int'(head.probe);
         void'(ring_expected.pop_front());
         matched = 1;
       end
@@ -749,6 +831,7 @@ module mpm_tb;
       else begin
         ring_words_lost++;
       end
+      ring_probes -= int'(head.probe);
       void'(ring_expected.pop_front());
     end
   endfunction
@@ -785,6 +868,9 @@ module mpm_tb;
     if (ring_queue.size() == 0 || model.random_chance(ring_idle_percent, 100)) begin
       ring_in_valid <= 1'b0;
       ring_in_data <= {model.random32(), model.random32()};
+      if (ring_queue.size() == 0) begin
+        status_probe();
+      end
       return;
     end
     send = ring_queue.pop_front();
@@ -815,6 +901,14 @@ module mpm_tb;
       entry.alternative = model.ring_bypass(send.word);
       entry.has_alternative = 1;
     end
+    if (send.capture && ring_timed.exists(int'(send.tag))) begin
+      timed_words.push_back('{tag: send.tag, ring_write: 64'(ring_cycle + 2)});
+    end
+    if (status_word(send.word) && fate == 0) begin
+      entry.status_id = 32'(status_note(send.word, send.capture && status_plans.exists(int'(send.tag)) ?
+                                        status_plans[int'(send.tag)] : STATUS_NO_PLAN));
+      entry.status_read = send.word[62:60] == OP_READ;
+    end
     ring_expected.push_back(entry);
   endfunction
 
@@ -886,7 +980,7 @@ module mpm_tb;
   task automatic ring_flush();
     longint start;
     start = cycle;
-    while (ring_queue.size() > 0 || ring_expected.size() > 0) begin
+    while (ring_queue.size() > 0 || ring_expected.size() > ring_probes) begin
       @(negedge clk);
       if (cycle - start > 60000) begin
         fail("the ring did not empty");
@@ -901,6 +995,223 @@ module mpm_tb;
     end
   endtask
 
+  // TOP STATUS ACCOUNTING
+  function automatic void status_owe(input int lane, input int outputs);
+    bit drop;
+    drop = outputs == 0 && !model.top_tables_valid;
+    owed[lane].push_back('{outputs: 8'(outputs), left: 8'(outputs), drop: drop, accepted: 64'(cycle)});
+    owed_ghosts += int'(outputs == 0);
+    owed_drops += int'(drop);
+  endfunction
+
+  // A ghost dropped for want of tables has surely set record dropped when the top's tables
+  // valid was 0 from well before its beat until now, and its beat came after the last clear.
+  function automatic void status_gone(input lane_record_t record);
+    owed_ghosts--;
+    if (record.drop) begin
+      owed_drops--;
+      if (status_invalid_since >= 0 && status_invalid_since + 100 <= longint'(record.accepted) &&
+          longint'(record.accepted) > status_drop_cleared) begin
+        status_drop_seen = 1;
+      end
+    end
+  endfunction
+
+  // A match record of this lane left the pins, so every ghost ahead of its lane record is gone.
+  function automatic void status_output(input int lane);
+    lane_record_t head;
+    while (owed[lane].size() > 0 && owed[lane][0].outputs == 0) begin
+      status_gone(owed[lane].pop_front());
+    end
+    if (owed[lane].size() == 0) begin
+      return;
+    end
+    head = owed[lane].pop_front();
+    head.left--;
+    if (head.left != 0) begin
+      owed[lane].push_front(head);
+    end
+  endfunction
+
+  function automatic void status_forget();
+    for (int l = 0; l < LANES; l++) begin
+      owed[l].delete();
+      status_backpressure[l] = 0;
+    end
+    owed_ghosts = 0;
+    owed_drops = 0;
+    status_lanes_idle = 0;
+  endfunction
+
+  function automatic void status_clock();
+    logic [5:0] clear;
+    logic [5:0] sure;
+    logic [5:0] maybe;
+    bit busy;
+    bit empty;
+    int total;
+
+    if (rst_n !== 1'b1) begin
+      status.core_reset();
+      status_forget();
+    end
+    else if (core_reset_seen && core_high_edges == STATUS_SETTLE_EDGES) begin
+      status.reset_settled();
+    end
+    if (model.top_tables_valid) begin
+      status_invalid_since = -1;
+    end
+    else if (status_invalid_since < 0) begin
+      status_invalid_since = cycle;
+    end
+
+    // ghosts past their limit
+    for (int l = 0; l < LANES; l++) begin
+      while (owed[l].size() > 0 && owed[l][0].outputs == 0 && cycle - longint'(owed[l][0].accepted) > GHOST_LIMIT) begin
+        status_gone(owed[l].pop_front());
+      end
+    end
+
+    // a write that executed in the cycle before clears at this edge
+    clear = '0;
+    if (status_clears.exists(cycle - 1)) begin
+      clear = status_clears[cycle - 1];
+      status_clears.delete(cycle - 1);
+      if (clear[5]) begin
+        status_drop_cleared = cycle;
+        status_drop_seen = 0;
+      end
+    end
+
+    // events of the cycle before this edge
+    sure = '0;
+    maybe = '0;
+    total = 0;
+    busy = status_beats_in > 0;
+    for (int l = 0; l < LANES; l++) begin
+      total += owed[l].size();
+      // With match_ready low nothing leaves, so a lane that owes more records than its queue's
+      // half and the stages behind it hold must fill its queue once its beats are picked.
+      if (match_ready === 1'b0 && owed[l].size() >= ROOM_RECORDS) begin
+        status_backpressure[l]++;
+      end
+      else begin
+        status_backpressure[l] = 0;
+      end
+      sure[l] = status_backpressure[l] >= ROOM_CYCLES;
+      maybe[l] = owed[l].size() > 32 || window_on;
+      if (owed[l].size() > 0 && owed[l][0].left != owed[l][0].outputs) begin
+        busy = 1;
+      end
+    end
+    sure[4] = match_valid === 1'b1 && match_ready === 1'b0;
+    maybe[4] = sure[4];
+    sure[5] = status_drop_seen;
+    maybe[5] = owed_drops > 0 || status_drop_seen;
+    status_drop_seen = 0;
+    busy |= status_lanes_idle && total > owed_ghosts;
+    empty = status_beats_in == 0 && total == 0 && !window_on;
+    status_beats_in = 0;
+    status.clock(cycle, clear, sure, maybe, busy, empty);
+
+    if (status_ready_low.exists(cycle - 1)) begin
+      status_ready_low.delete(cycle - 1);
+      if (match_valid !== 1'b1 || match_ready !== 1'b0) begin
+        status_plan_missed++;
+      end
+    end
+  endfunction
+
+  // TOP STATUS READS AND WRITES
+  // A word reaches the top node a fixed number of clk edges after its ring FIFO write: three
+  // to cross (two synchronizer flops and the read register), then three in each lane node and
+  // one in each spine hop register, and the top's first stage takes it at the next edge.
+  localparam int STATUS_CROSSING_EDGES = 19;
+  localparam int STATUS_NO_PLAN = -128;
+
+  function automatic bit status_word(input logic [63:0] word);
+    return !word[63] && (word[62:60] == OP_WRITE || word[62:60] == OP_READ) && word[59:56] == 4'd4 &&
+           word[55:52] == TABLE_CONTROL && word[51:32] == 20'd2;
+  endfunction
+
+  // The FIFO writes a word at the second ring edge after it is driven.
+  function automatic int status_note(input logic [63:0] word, input int plan);
+    status_next_id++;
+    status_words.push_back('{id: 32'(status_next_id), ring_write: 64'(ring_cycle + 2), write: word[62:60] == OP_WRITE,
+                             mask: word[5:0], plan: 8'(plan)});
+    return status_next_id;
+  endfunction
+
+  function automatic void status_words_written();
+    status_word_t word;
+    timed_word_t timed;
+    longint executes;
+    while (timed_words.size() > 0 && longint'(timed_words[0].ring_write) <= ring_cycle) begin
+      timed = timed_words.pop_front();
+      ring_timed_cycle[int'(timed.tag)] = cycle;
+    end
+    while (status_words.size() > 0 && longint'(status_words[0].ring_write) <= ring_cycle) begin
+      word = status_words.pop_front();
+      if (longint'(word.ring_write) != ring_cycle) begin
+        continue;
+      end
+      executes = cycle + STATUS_CROSSING_EDGES;
+      if (word.write) begin
+        status_clears[executes] = (status_clears.exists(executes) ? status_clears[executes] : 6'd0) | word.mask;
+      end
+      else begin
+        status_read_cycle[int'(word.id)] = executes;
+      end
+      if (int'(word.plan) != STATUS_NO_PLAN) begin
+        status_ready_low[executes - longint'(int'(word.plan))] = 1;
+      end
+    end
+  endfunction
+
+  // A read of the top's status in a ring slot that would otherwise stay empty, so that top
+  // drained is compared with the model in every run. It changes nothing in the block.
+  function automatic void status_probe();
+    ring_expect_t entry;
+    logic [63:0] word;
+    longint sample_ps;
+    if (!ring_judging || rst_n !== 1'b1 || ring_rst_n !== 1'b1 || core_high_edges < 40) begin
+      return;
+    end
+    sample_ps = longint'(($realtime + RING_PERIOD_NS) * 1000.0);
+    if (ring_fate(sample_ps) != 0) begin
+      return;
+    end
+    word = ring_word(OP_READ, 4'd4, TABLE_CONTROL, 20'd2, 32'd0);
+    ring_in_valid <= 1'b1;
+    ring_in_data <= word;
+    entry = '0;
+    entry.word = model.model_ring(word);
+    entry.sample_ps = 64'(sample_ps);
+    entry.sent = word;
+    entry.probe = 1;
+    entry.status_read = 1;
+    entry.status_id = 32'(status_note(word, STATUS_NO_PLAN));
+    ring_expected.push_back(entry);
+    ring_probes++;
+  endfunction
+
+  function automatic void status_check(input int id, input logic [31:0] data);
+    string message;
+    longint executed;
+    if (!status_read_cycle.exists(id)) begin
+      return;
+    end
+    executed = status_read_cycle[id];
+    status_read_cycle.delete(id);
+    if (status.can_check(executed)) begin
+      status_reads_checked++;
+    end
+    message = status.check_read(executed, data);
+    if (message != "") begin
+      fail({message, " (Top status)"});
+    end
+  endfunction
+
   // TRAFFIC
   function automatic beat_t make_beat(input int flow, input int group, input bit sop, input int length,
                                       input logic [7:0] bytes [$]);
@@ -920,7 +1231,7 @@ module mpm_tb;
     busy = 1;
     while (busy) begin
       @(negedge clk);
-      busy = ring_queue.size() > 0 || ring_expected.size() > 0;
+      busy = ring_queue.size() > 0 || ring_expected.size() > ring_probes;
       for (int l = 0; l < LANES; l++) begin
         busy |= beat_queue[l].size() > 0 || lane_offering[l] || expected[l].size() > 0;
       end
@@ -980,6 +1291,18 @@ module mpm_tb;
         ring_expected[i].has_alternative = 1;
       end
     end
+    // A status word in flight may execute at any time around the reset, or not at all. Probes
+    // all look alike, so those in flight leave the list and are only counted.
+    status_read_cycle.delete();
+    status_words.delete();
+    for (int i = ring_expected.size() - 1; i >= 0; i--) begin
+      if (ring_expected[i].probe) begin
+        ring_expected.delete(i);
+        ring_probes--;
+        ring_stray_probes++;
+      end
+    end
+    ring_stray_until_ps = longint'(($realtime + length_ns + (RESET_SETTLE_RING_CYCLES + 2.0) * RING_PERIOD_NS) * 1000.0);
     if (core) begin
       rst_n = 0;
       core_reset_seen = 1;
@@ -2309,6 +2632,7 @@ module mpm_tb;
     set_tables_valid(1, 1);
     ring_flush();
 
+    test_status();
   endtask
 
   // Beats that each hold one literal four times, one of them whole and three broken further
@@ -2750,6 +3074,8 @@ module mpm_tb;
     set_sources(SOURCE_STREAM, 0);
     wait_cycles(150);
     stop_sources();
+
+    test_status_bist();
   endtask
 
   // FLOW STARTS
@@ -2952,6 +3278,8 @@ module mpm_tb;
     end
     ring_check_read(TOP_NODE, TABLE_CONTROL, 20'd0);
     ring_flush();
+
+    test_status_resets();
   endtask
 
   // BIST UNDER BACKPRESSURE
@@ -3050,6 +3378,314 @@ module mpm_tb;
     ready_mode = READY_HIGH;
   endtask
 
+  // TOP STATUS TESTS
+  task automatic status_write(input logic [5:0] mask);
+    ring_send(ring_word(OP_WRITE, 4'd4, TABLE_CONTROL, 20'd2, {26'd0, mask}));
+  endtask
+
+  // A write with match_ready planned low in the cycle `plan` cycles before the write executes.
+  task automatic status_write_planned(input logic [5:0] mask, input int plan);
+    int tag;
+    tag = ring_send_capture(ring_word(OP_WRITE, 4'd4, TABLE_CONTROL, 20'd2, {26'd0, mask}));
+    status_plans[tag] = plan;
+  endtask
+
+  task automatic status_read(input int plan, output logic [31:0] data);
+    int tag;
+    tag = ring_send_capture(ring_word(OP_READ, 4'd4, TABLE_CONTROL, 20'd2, 32'd0));
+    if (plan != STATUS_NO_PLAN) begin
+      status_plans[tag] = plan;
+    end
+    ring_wait_result(tag, data);
+  endtask
+
+  task automatic status_expect(input string what, input logic [31:0] data, input logic [31:0] mask,
+                               input logic [31:0] value);
+    if ((data & mask) !== value) begin
+      fail($sformatf("%s: status %h, expected %h under mask %h (Top status)", what, data, value, mask));
+    end
+  endtask
+
+  task automatic lanes_to_idle();
+    stop_sources();
+    for (int l = 0; l < LANES; l++) begin
+      beat_queue[l].delete();
+    end
+    while (lane_offering[0] || lane_offering[1] || lane_offering[2] || lane_offering[3]) begin
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic test_status();
+    logic [31:0] data;
+    logic [31:0] earlier;
+    string held_reads;
+    string held_clears;
+    int lane_polls;
+    int busy_reads;
+    int tag_lane;
+    int tag_top;
+    int last_idle;
+    string lane_pattern;
+    longint middle;
+    longint limit;
+    beat_t beat;
+
+    compile_stall_table();
+    load_tables(1, 30);
+
+    // output held: match_ready low for one cycle, 0 to 4 cycles before a read executes, under
+    // a steady stream of match records
+    ready_mode = READY_PLANNED;
+    queue_dense_beats(10);
+    wait_cycles(150);
+    for (int offset = 0; offset <= 4; offset++) begin
+      status_write(6'h10);
+      status_read(offset, data);
+      held_reads = {held_reads, data[4] ? "1" : "0"};
+      status_expect($sformatf("held event %0d cycles before the read", offset), data, 32'h10, {27'd0, offset >= 2, 4'd0});
+    end
+
+    // a clearing write executing in cycle w, with the event in w-2 to w+1
+    for (int offset = -2; offset <= 1; offset++) begin
+      status_write(6'h10);
+      status_write_planned(6'h10, -offset);
+      status_read(STATUS_NO_PLAN, data);
+      held_clears = {held_clears, data[4] ? "1" : "0"};
+      status_expect($sformatf("held event %0d cycles from the clearing write", offset), data, 32'h10, {27'd0, offset >= -1, 4'd0});
+    end
+    if (status_plan_missed > 0) begin
+      fail($sformatf("%0d planned match_ready lows found no record at the pins", status_plan_missed));
+    end
+    lanes_to_idle();
+    ready_mode = READY_HIGH;
+    drain(10);
+    $display("status held: events 0 to 4 cycles before a read gave %s, events 2 before to 1 after a clear gave %s",
+             held_reads, held_clears);
+
+    // room low for each lane in turn, with the other lanes idle
+    status_write(6'h3f);
+    status_read(STATUS_NO_PLAN, data);
+    status_expect("all cleared, top idle", data, 32'hffff_ffff, 32'h100);
+    for (int l = 0; l < LANES; l++) begin
+      for (int b = 0; b < 6; b++) begin
+        beat_queue[l].push_back(dense_beat(model.random_below(FLOWS)));
+      end
+      ready_mode = READY_LOW;
+      wait_cycles(400);
+      status_read(STATUS_NO_PLAN, data);
+      status_expect($sformatf("lane %0d held back", l), data, 32'h11f, {23'd0, 1'b0, 3'd0, 1'b1, 4'((1 << (l + 1)) - 1)});
+      ready_mode = READY_HIGH;
+      drain(4);
+    end
+
+    // record dropped, with the top's tables valid at 0
+    ring_send(ring_word(OP_WRITE, 4'd4, TABLE_CONTROL, 20'd0, 32'd0));
+    ring_flush();
+    wait_cycles(100);
+    for (int l = 0; l < LANES; l++) begin
+      beat_queue[l].push_back(trigger_beat(model.random_below(FLOWS), 1, 4, 0, 4));
+    end
+    drain(4);
+    wait_cycles(GHOST_LIMIT);
+    status_read(STATUS_NO_PLAN, data);
+    status_expect("records dropped", data, 32'h13f, 32'h13f);
+    set_tables_valid(1, 1);
+    ring_flush();
+
+    // each bit cleared alone, the others left set
+    earlier = data;
+    for (int b = 0; b < 6; b++) begin
+      status_write(6'(1 << b));
+      status_read(STATUS_NO_PLAN, data);
+      status_expect($sformatf("bit %0d cleared", b), data, 32'h3f, earlier & ~(32'd1 << b) & 32'h3f);
+      earlier = data;
+    end
+
+    // register 3 reads 0 and a write to it does nothing
+    status_write(6'h00);
+    for (int l = 0; l < LANES; l++) begin
+      beat_queue[l].push_back(trigger_beat(model.random_below(FLOWS), 1, 4, 0, 4));
+    end
+    ready_mode = READY_LOW;
+    wait_cycles(100);
+    ready_mode = READY_HIGH;
+    drain(4);
+    status_read(STATUS_NO_PLAN, earlier);
+    ring_check_read(4, TABLE_CONTROL, 20'd3);
+    ring_send(ring_word(OP_WRITE, 4'd4, TABLE_CONTROL, 20'd3, 32'hffff_ffff));
+    status_read(STATUS_NO_PLAN, data);
+    status_expect("after a write to register 3", data, 32'h3f, earlier & 32'h3f);
+
+    // A lone record in lane 3 against a busy read of the lane: the beat is taken 14 to 6 cycles
+    // ahead of the read's middle stage. The latest beat whose read still gives 0 has its record
+    // in the match port register as the read samples busy. The top status read right behind
+    // must find the record, held at the pins, inside the top in every case.
+    status_write(6'h3f);
+    ring_flush();
+    ready_mode = READY_LOW;
+    last_idle = 99;
+    for (int offset = 14; offset >= 6; offset--) begin
+      tag_lane = ring_send_capture(ring_word(OP_READ, 4'd3, TABLE_CONTROL, 20'd2, 32'd0));
+      ring_timed[tag_lane] = 1;
+      tag_top = ring_send_capture(ring_word(OP_READ, 4'd4, TABLE_CONTROL, 20'd2, 32'd0));
+      limit = cycle + 2000;
+      while (!ring_timed_cycle.exists(tag_lane) && cycle < limit) begin
+        @(negedge clk);
+      end
+      middle = ring_timed_cycle[tag_lane] + STATUS_CROSSING_EDGES - 2;
+      ring_timed.delete(tag_lane);
+      ring_timed_cycle.delete(tag_lane);
+      beat = trigger_beat(model.random_below(FLOWS), 1, 1, 0, 1);
+      while (cycle < middle - offset - 2) begin
+        @(negedge clk);
+      end
+      beat_queue[3].push_back(beat);
+      ring_wait_result(tag_lane, data);
+      lane_pattern = {lane_pattern, data[0] ? "1" : "0"};
+      if (data[0] === 1'b0) begin
+        last_idle = offset;
+      end
+      ring_wait_result(tag_top, data);
+      status_expect($sformatf("top read behind lane 3's busy read, beat %0d cycles ahead", offset), data, 32'h100, 32'h0);
+      if (last_accept[3] != middle - offset) begin
+        fail($sformatf("the lone beat was taken in cycle %0d, planned for %0d", last_accept[3], middle - offset));
+      end
+      ready_mode = READY_HIGH;
+      drain(4);
+      ready_mode = READY_LOW;
+    end
+    for (int i = 0; i < lane_pattern.len(); i++) begin
+      if (lane_pattern[i] != (14 - i >= last_idle ? "0" : "1") || last_idle <= 6 || last_idle > 14) begin
+        fail($sformatf("lane 3 busy reads %s over beats 14 to 6 cycles ahead; expected 0s then 1s", lane_pattern));
+        break;
+      end
+    end
+    ready_mode = READY_HIGH;
+    $display("status: lane 3 busy over beats 14 to 6 cycles ahead of its read %s, top not drained behind each", lane_pattern);
+
+    // Table reload: stop the inputs, read each lane's busy bit until 0, then top drained
+    // until 1. The records of dense beats are still queued when the lanes go idle.
+    queue_dense_beats(6);
+    ready_mode = READY_RANDOM;
+    ready_percent = 50;
+    wait_cycles(200);
+    lanes_to_idle();
+    lane_polls = 0;
+    for (int l = 0; l < LANES; l++) begin
+      data = 32'h1;
+      while (data[0] !== 1'b0 && cycle < limit + 20000) begin
+        ring_read(l, TABLE_CONTROL, 20'd2, data);
+        lane_polls++;
+      end
+    end
+    status_lanes_idle = 1;
+    busy_reads = 0;
+    data = 32'h0;
+    while (data[8] !== 1'b1 && cycle < limit + 40000) begin
+      status_read(STATUS_NO_PLAN, data);
+      busy_reads += int'(data[8] === 1'b0);
+    end
+    if (busy_reads == 0) begin
+      fail("the top read drained at once after the lanes went idle, so the reload case was not reached");
+    end
+    load_rules(8'h0f, 80);
+    ring_flush();
+    status_lanes_idle = 0;
+    queue_dense_beats(2);
+    ready_mode = READY_HIGH;
+    drain(4);
+    $display("status reload: %0d lane busy reads to idle, then %0d top reads with drained 0 before it read 1 (%0d top reads checked in the run)",
+             lane_polls, busy_reads, status_reads_checked);
+  endtask
+
+  // Status across a reset of either domain alone, in mid-traffic, read as soon as it ends.
+  task automatic test_status_resets();
+    logic [31:0] first;
+    logic [31:0] ring_after;
+    logic [31:0] core_after;
+
+    load_lane_tables(0);
+    set_tables_valid(1, 1);
+    ring_flush();
+    stream_setup(10, 30, 5, 60, 20);
+    stream_groups = 4;
+    set_sources(SOURCE_STREAM, 0);
+    ready_mode = READY_LOW;
+    wait_cycles(150);
+    ready_mode = READY_RANDOM;
+    ready_percent = 85;
+    status_read(STATUS_NO_PLAN, first);
+    status_expect("before the resets", first, 32'h10, 32'h10);
+
+    apply_reset(0, 1, RESET_NS);
+    status_read(STATUS_NO_PLAN, ring_after);
+    status_expect("first read after ring_rst_n alone", ring_after, first & 32'h3f, first & 32'h3f);
+
+    wait_cycles(100);
+    apply_reset(1, 0, RESET_NS);
+    status_read(STATUS_NO_PLAN, core_after);
+    status_expect("first read after rst_n alone", core_after, 32'h3f, 32'h0f);
+    stop_sources();
+    ready_mode = READY_HIGH;
+    drain(4);
+    $display("status across resets: %h before, %h after ring_rst_n alone, %h after rst_n alone", first, ring_after, core_after);
+  endtask
+
+  // Memory BIST in the lanes keeps the bits, and a held record while it drains sets bit 4.
+  task automatic test_status_bist();
+    logic [31:0] data;
+    logic [31:0] earlier;
+    logic [31:0] during;
+    bit done;
+    longint start;
+    int tag;
+
+    stream_setup(16, 30, 5, 60, 0);
+    set_sources(SOURCE_STREAM, 0);
+    ready_mode = READY_LOW;
+    wait_cycles(100);
+    status_read(STATUS_NO_PLAN, earlier);
+    status_expect("before BIST", earlier, 32'h1f, 32'h1f);
+
+    for (int l = 0; l < LANES; l++) begin
+      bist_armed[l] = 1;
+    end
+    tag = ring_send_capture(ring_word(OP_BROADCAST, 4'd0, TABLE_CONTROL, 20'd1, 32'd1));
+    ring_wait_result(tag, data);
+    start = cycle;
+    stop_sources();
+    status_write(6'h10);
+    wait_cycles(100);
+    status_read(STATUS_NO_PLAN, during);
+    status_expect("BIST draining with match_ready low", during, 32'h3f, earlier & 32'h3f);
+    ready_mode = READY_HIGH;
+
+    for (int l = 0; l < LANES; l++) begin
+      done = 0;
+      while (!done) begin
+        wait_cycles(200);
+        ring_read(l, TABLE_CONTROL, 20'd1, data);
+        done = data[1] && !data[0];
+        if (cycle - start > 20000) begin
+          fail($sformatf("lane %0d BIST not done after 20,000 cycles: status %h", l, data));
+          done = 1;
+        end
+      end
+      if (bist_armed[l] && !lane_offering[l]) begin
+        model.model_lane_bist(l);
+        bist_armed[l] = 0;
+      end
+    end
+    status_read(STATUS_NO_PLAN, data);
+    status_expect("after BIST", data, 32'h3f, earlier & 32'h3f);
+    drain(4);
+    load_lane_tables(0);
+    set_tables_valid(1, 1);
+    ring_flush();
+    $display("status through lane BIST: %h before, %h while it drained, %h after", earlier, during, data);
+  endtask
+
   // RANDOM
   task automatic test_random();
     compile_random(model.random_range(6, 20), model.random_range(0, 4), 1, model.random_range(3, 12));
