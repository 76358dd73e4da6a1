`timescale 1ns/1ps

package mpm_model_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int BUCKETS = 16;
  localparam int HASH_BITS = 4;
  localparam int FLOWS = 128;
  localparam int COPIES = 4;
  localparam int ENTRIES = 256;
  localparam int RULE_ENTRIES = 2048;
  localparam int HELD_BYTES = 11;
  localparam int NODES = 5;
  localparam int TOP_NODE = 4;

  // RING WORD
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_BROADCAST = 3'd3;

  localparam logic [3:0] TABLE_MASK = 4'd0;
  localparam logic [3:0] TABLE_SETTING = 4'd1;
  localparam logic [3:0] TABLE_LITERAL = 4'd2;
  localparam logic [3:0] TABLE_CONTROL = 4'd3;
  localparam logic [3:0] TABLE_RULE = 4'd4;

  localparam logic [31:0] BIST_DONE = 32'h2;
  // revision of the block: major 1, minor 3
  localparam logic [7:0] REVISION = 8'h13;

  typedef logic [BUCKETS-1:0] bucket_set_t;

  function automatic logic [63:0] ring_word(input logic [2:0] op, input logic [3:0] hop,
                                            input logic [3:0] table_number, input logic [19:0] index,
                                            input logic [31:0] data);
    return {1'b0, op, hop, table_number, index, data};
  endfunction

  function automatic logic [19:0] mask_index(input int offset, input int high, input int value);
    return 20'(offset * 32 + high * 16 + value);
  endfunction

  function automatic logic [19:0] literal_index(input logic [3:0] copies, input int entry, input int word);
    return {6'd0, copies, 8'(entry), 2'(word)};
  endfunction

  function automatic logic [19:0] rule_index(input int slot, input int group, input int id, input int word);
    return {7'd0, 1'(slot), 3'(group), 8'(id), 1'(word)};
  endfunction

  // REFERENCE MODEL
  // A class, so that its methods stay out of line in the simulators that inline functions.
  class mpm_model;

    // PSEUDORANDOM NUMBERS
    // Stimulus comes from this generator alone, so both simulators see the same run for a seed.
    logic [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

    function void random_seed(input int unsigned seed);
      random_state = {32'h9e37_79b9, seed} ^ 64'hd1b5_4a32_d192_ed03;
      if (random_state == 0) begin
        random_state = 64'h1;
      end
      repeat (8) begin
        void'(random32());
      end
    endfunction

    function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32];
    endfunction

    function int random_below(input int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(random32() % 32'(limit));
    endfunction

    function int random_range(input int low, input int high);
      return low + random_below(high - low + 1);
    endfunction

    function bit random_chance(input int numerator, input int denominator);
      return random_below(denominator) < numerator;
    endfunction

    // LANE TABLES
    bucket_set_t mask_lo [LANES][3][16];
    bucket_set_t mask_hi [LANES][3][16];
    logic [1:0] hash_length [LANES][BUCKETS];
    logic [23:0] hash_seed [LANES][BUCKETS];
    logic [127:0] literal [LANES][COPIES][ENTRIES];
    bit literal_known [LANES][COPIES][ENTRIES];
    logic [31:0] literal_held [LANES][3];
    logic tables_valid [LANES];

    // TOP TABLES
    logic [38:0] rule [2][RULE_ENTRIES];
    bit rule_known [2][RULE_ENTRIES];
    logic [31:0] rule_held;
    logic top_tables_valid;

    // BIST
    logic [31:0] bist_status [NODES];

    // FLOW STATE
    bit flow_open [LANES][FLOWS];
    int flow_count [LANES][FLOWS];
    logic [7:0] flow_bytes [LANES][FLOWS][HELD_BYTES];
    bucket_set_t flow_partial0 [LANES][FLOWS];
    bucket_set_t flow_partial1 [LANES][FLOWS];

    // RESULTS OF ONE BEAT
    logic [22:0] beat_records [$];
    int beat_candidates;
    int unknown_reads;

    // RESULTS OF ONE LANE RECORD
    logic [63:0] mapped_records [$];

    // RESET AND BIST EVENTS
    function void model_power_up();
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < COPIES; c++) begin
          for (int e = 0; e < ENTRIES; e++) begin
            literal[l][c][e] = '0;
            literal_known[l][c][e] = 0;
          end
        end
        for (int w = 0; w < 3; w++) begin
          literal_held[l][w] = '0;
        end
        for (int f = 0; f < FLOWS; f++) begin
          for (int k = 0; k < HELD_BYTES; k++) begin
            flow_bytes[l][f][k] = '0;
          end
          flow_count[l][f] = 0;
          flow_partial0[l][f] = '0;
          flow_partial1[l][f] = '0;
        end
      end
      for (int s = 0; s < 2; s++) begin
        for (int e = 0; e < RULE_ENTRIES; e++) begin
          rule[s][e] = '0;
          rule_known[s][e] = 0;
        end
      end
      rule_held = '0;
      model_core_reset();
    endfunction

    function void model_core_reset();
      for (int l = 0; l < LANES; l++) begin
        for (int o = 0; o < 3; o++) begin
          for (int v = 0; v < 16; v++) begin
            mask_lo[l][o][v] = '0;
            mask_hi[l][o][v] = '0;
          end
        end
        for (int b = 0; b < BUCKETS; b++) begin
          hash_length[l][b] = '0;
          hash_seed[l][b] = '0;
        end
        for (int f = 0; f < FLOWS; f++) begin
          flow_open[l][f] = 0;
        end
        tables_valid[l] = 0;
      end
      top_tables_valid = 0;
      for (int n = 0; n < NODES; n++) begin
        bist_status[n] = '0;
      end
    endfunction

    function void model_lane_bist(input int lane);
      for (int c = 0; c < COPIES; c++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          literal[lane][c][e] = '0;
          literal_known[lane][c][e] = 1;
        end
      end
      for (int f = 0; f < FLOWS; f++) begin
        flow_open[lane][f] = 0;
      end
      tables_valid[lane] = 0;
      bist_status[lane] = BIST_DONE;
    endfunction

    function void model_top_bist();
      for (int s = 0; s < 2; s++) begin
        for (int e = 0; e < RULE_ENTRIES; e++) begin
          rule[s][e] = '0;
          rule_known[s][e] = 1;
        end
      end
      top_tables_valid = 0;
      bist_status[TOP_NODE] = BIST_DONE;
    endfunction

    // FILTER
    function int effective_length(input int lane, input int bucket);
      return hash_length[lane][bucket] == 0 ? 3 : int'(hash_length[lane][bucket]);
    endfunction

    function bucket_set_t byte_mask(input int lane, input int offset, input logic [7:0] value);
      return mask_lo[lane][offset][value[3:0]] & mask_hi[lane][offset][value[7:4]];
    endfunction

    // buckets that ignore a byte missing at this offset
    function bucket_set_t missing_mask(input int lane, input int offset);
      bucket_set_t result;
      for (int b = 0; b < BUCKETS; b++) begin
        result[b] = effective_length(lane, b) <= offset;
      end
      return result;
    endfunction

    // Window of a beat: byte k of the flow (k = -11 to 31) sits at window[k + 11].
    function void fill_window(input int lane, input int flow, input logic [255:0] data,
                                        output logic [7:0] window [43]);
      for (int j = 0; j < HELD_BYTES; j++) begin
        window[10 - j] = flow_bytes[lane][flow][j];
      end
      for (int k = 0; k < 32; k++) begin
        window[11 + k] = data[8*k +: 8];
      end
    endfunction

    function int held_count(input int lane, input logic [15:0] side);
      int flow;
      flow = int'(side[15:9]);
      if (side[5] || !flow_open[lane][flow]) begin
        return 0;
      end
      return flow_count[lane][flow];
    endfunction

    function int beat_length(input logic [15:0] side);
      return side[4:0] == 0 ? 32 : int'(side[4:0]);
    endfunction

    function bucket_set_t position_hits(input int lane, input int flow, input int held,
                                                  input logic [7:0] window [43], input int position);
      bucket_set_t hits;
      hits = byte_mask(lane, 0, window[11 + position]);
      if (position >= 1) begin
        hits &= byte_mask(lane, 1, window[10 + position]);
      end
      else if (held > 0) begin
        hits &= flow_partial0[lane][flow];
      end
      else begin
        hits &= missing_mask(lane, 1) & missing_mask(lane, 2);
      end
      if (position >= 2) begin
        hits &= byte_mask(lane, 2, window[9 + position]);
      end
      else if (position == 1) begin
        hits &= held > 0 ? flow_partial1[lane][flow] : missing_mask(lane, 2);
      end
      return hits;
    endfunction

    // HASH AND COMPARE
    function logic [7:0] hash_index(input int bucket, input int length, input logic [7:0] byte0,
                                              input logic [7:0] byte1, input logic [7:0] byte2,
                                              input logic [23:0] seed);
      logic [23:0] folded;
      logic [HASH_BITS-1:0] hash;
      folded = {length == 3 ? byte2 : 8'd0, length >= 2 ? byte1 : 8'd0, byte0} ^ seed;
      hash = '0;
      for (int j = 0; j < 24; j++) begin
        hash[j % HASH_BITS] ^= folded[j];
      end
      return {4'(bucket), hash};
    endfunction

    function logic [7:0] candidate_index(input int lane, input int bucket,
                                                   input logic [7:0] window [43], input int position);
      int length;
      logic [7:0] byte1;
      logic [7:0] byte2;
      length = effective_length(lane, bucket);
      byte1 = window[10 + position];
      byte2 = window[9 + position];
      return hash_index(bucket, length, window[11 + position], byte1, byte2, hash_seed[lane][bucket]);
    endfunction

    function bit entry_matches(input logic [127:0] entry, input logic [7:0] window [43],
                                         input int position, input int held);
      int length;
      length = int'(entry[99:96]);
      if (length < 1 || length > 12 || length > position + 1 + held) begin
        return 0;
      end
      for (int k = 0; k < length; k++) begin
        if (window[11 + position - k] != entry[8*k +: 8]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // BEAT
    // Scans one beat as the lane does and updates the flow's carry state.
    function void model_beat(input int lane, input logic [255:0] data, input logic [15:0] side);
      logic [7:0] window [43];
      bucket_set_t hits;
      int flow;
      int held;
      int length;
      int rank;
      int copy;
      logic [7:0] index;
      logic [127:0] entry;

      beat_records.delete();
      beat_candidates = 0;
      flow = int'(side[15:9]);
      held = held_count(lane, side);
      length = beat_length(side);
      fill_window(lane, flow, data, window);

      rank = 0;
      for (int p = 0; p < length; p++) begin
        hits = position_hits(lane, flow, held, window, p);
        for (int b = 0; b < BUCKETS; b++) begin
          if (hits[b]) begin
            index = candidate_index(lane, b, window, p);
            copy = rank % COPIES;
            entry = literal[lane][copy][index];
            if (!literal_known[lane][copy][index]) begin
              unknown_reads++;
            end
            if (entry_matches(entry, window, p, held) && tables_valid[lane]) begin
              beat_records.push_back({side[15:9], side[8:6], 5'(p), entry[107:100]});
            end
            rank++;
          end
        end
      end
      beat_candidates = rank;

      // carry state for the flow's next beat
      for (int j = 0; j < HELD_BYTES; j++) begin
        flow_bytes[lane][flow][j] = window[10 + length - j];
      end
      flow_count[lane][flow] = held + length > HELD_BYTES ? HELD_BYTES : held + length;
      flow_open[lane][flow] = 1;
      flow_partial1[lane][flow] = byte_mask(lane, 2, window[10 + length]);
      flow_partial0[lane][flow] = byte_mask(lane, 1, window[10 + length]);
      if (flow_count[lane][flow] >= 2) begin
        flow_partial0[lane][flow] &= byte_mask(lane, 2, window[9 + length]);
      end
      else begin
        flow_partial0[lane][flow] &= missing_mask(lane, 2);
      end
    endfunction

    // Candidate positions of a beat without changing any state.
    function int count_candidates(input int lane, input logic [255:0] data, input logic [15:0] side,
                                            output bucket_set_t hits [32]);
      logic [7:0] window [43];
      int flow;
      int held;
      int total;
      flow = int'(side[15:9]);
      held = held_count(lane, side);
      fill_window(lane, flow, data, window);
      total = 0;
      for (int p = 0; p < 32; p++) begin
        hits[p] = p < beat_length(side) ? position_hits(lane, flow, held, window, p) : '0;
        total += $countones(hits[p]);
      end
      return total;
    endfunction

    // RULE MAPPING
    function void model_rule(input int lane, input logic [22:0] lane_record);
      logic [10:0] index;
      logic [38:0] entry;
      mapped_records.delete();
      if (!top_tables_valid) begin
        return;
      end
      index = {lane_record[15:13], lane_record[7:0]};
      for (int s = 0; s < 2; s++) begin
        entry = rule[s][index];
        if (!rule_known[s][index]) begin
          unknown_reads++;
        end
        if (entry[38]) begin
          mapped_records.push_back({2'(lane), lane_record[22:16], lane_record[12:8], lane_record[7:0],
                                    lane_record[15:13], 1'(s), entry[37:0]});
        end
      end
    endfunction

    // RING NODES
    function void lane_write(input int lane, input logic [3:0] table_number, input logic [19:0] index,
                                       input logic [31:0] data);
      case (table_number)
        TABLE_MASK: begin
          if (index[19:7] == 0 && index[6:5] != 3) begin
            if (index[4]) begin
              mask_hi[lane][index[6:5]][index[3:0]] = data[BUCKETS-1:0];
            end
            else begin
              mask_lo[lane][index[6:5]][index[3:0]] = data[BUCKETS-1:0];
            end
          end
        end
        TABLE_SETTING: begin
          if (index[19:4] == 0) begin
            hash_length[lane][index[3:0]] = data[25:24];
            hash_seed[lane][index[3:0]] = data[23:0];
          end
        end
        TABLE_LITERAL: begin
          if (index[19:14] == 0) begin
            if (index[1:0] != 3) begin
              literal_held[lane][index[1:0]] = data;
            end
            else begin
              for (int c = 0; c < COPIES; c++) begin
                if (index[10 + c]) begin
                  literal[lane][c][index[9:2]] = {data, literal_held[lane][2], literal_held[lane][1],
                                                  literal_held[lane][0]};
                  literal_known[lane][c][index[9:2]] = 1;
                end
              end
            end
          end
        end
        TABLE_CONTROL: begin
          // a BIST start is followed by the testbench, which sees when it ends
          if (index[19:0] == 0) begin
            tables_valid[lane] = data[0];
          end
        end
        default: begin
        end
      endcase
    endfunction

    function logic [31:0] lane_read(input int lane, input logic [3:0] table_number,
                                              input logic [19:0] index);
      case (table_number)
        TABLE_MASK: begin
          if (index[19:7] == 0 && index[6:5] != 3) begin
            return 32'(index[4] ? mask_hi[lane][index[6:5]][index[3:0]] : mask_lo[lane][index[6:5]][index[3:0]]);
          end
        end
        TABLE_SETTING: begin
          if (index[19:4] == 0) begin
            return {6'd0, hash_length[lane][index[3:0]], hash_seed[lane][index[3:0]]};
          end
        end
        TABLE_LITERAL: begin
          if (index[19:14] == 0) begin
            for (int c = 0; c < COPIES; c++) begin
              if (index[10 + c]) begin
                if (!literal_known[lane][c][index[9:2]]) begin
                  unknown_reads++;
                end
                return literal[lane][c][index[9:2]][32*index[1:0] +: 32];
              end
            end
          end
        end
        TABLE_CONTROL: begin
          if (index[19:2] == 0) begin
            if (index[1:0] == 0) begin
              return {31'd0, tables_valid[lane]};
            end
            if (index[1:0] == 1) begin
              return bist_status[lane];
            end
          end
        end
        default: begin
        end
      endcase
      return '0;
    endfunction

    function void top_write(input logic [3:0] table_number, input logic [19:0] index,
                                      input logic [31:0] data);
      if (table_number == TABLE_RULE && index[19:13] == 0) begin
        if (index[0] == 0) begin
          rule_held = data;
        end
        else begin
          rule[index[12]][index[11:1]] = {data[6:0], rule_held};
          rule_known[index[12]][index[11:1]] = 1;
        end
      end
      if (table_number == TABLE_CONTROL && index[19:0] == 0) begin
        top_tables_valid = data[0];
      end
    endfunction

    function logic [31:0] top_read(input logic [3:0] table_number, input logic [19:0] index);
      logic [38:0] entry;
      if (table_number == TABLE_RULE && index[19:13] == 0) begin
        if (!rule_known[index[12]][index[11:1]]) begin
          unknown_reads++;
        end
        entry = rule[index[12]][index[11:1]];
        return index[0] ? {25'd0, entry[38:32]} : entry[31:0];
      end
      if (table_number == TABLE_CONTROL && index[19:2] == 0) begin
        if (index[1:0] == 0) begin
          return {31'd0, top_tables_valid};
        end
        if (index[1:0] == 1) begin
          return bist_status[TOP_NODE];
        end
        if (index[1:0] == 3) begin
          return {24'd0, REVISION};
        end
      end
      return '0;
    endfunction

    // Executes a word as the five nodes do and gives the word that leaves the ring.
    function logic [63:0] model_ring(input logic [63:0] word);
      logic [2:0] op;
      logic [3:0] hop;
      logic [3:0] table_number;
      logic [19:0] index;
      logic [31:0] data;
      op = word[62:60];
      hop = word[59:56];
      table_number = word[55:52];
      index = word[51:32];
      data = word[31:0];
      if (op == OP_NONE || word[63]) begin
        return word;
      end
      if (op == OP_BROADCAST) begin
        for (int l = 0; l < LANES; l++) begin
          lane_write(l, table_number, index, data);
        end
        return {1'b1, word[62:0]};
      end
      if (op == OP_WRITE || op == OP_READ) begin
        for (int n = 0; n < NODES; n++) begin
          if (hop == 0) begin
            if (op == OP_WRITE) begin
              if (n == TOP_NODE) begin
                top_write(table_number, index, data);
              end
              else begin
                lane_write(n, table_number, index, data);
              end
            end
            else begin
              data = n == TOP_NODE ? top_read(table_number, index) : lane_read(n, table_number, index);
            end
            return {1'b1, op, 4'd0, table_number, index, data};
          end
          hop = hop - 1;
        end
        return {1'b0, op, hop, table_number, index, data};
      end
      // ops 4 to 7, marked ones among them, pass every node
      return word;
    endfunction

    // The word that leaves a block whose core is in reset. An untaken write or read addressed
    // beyond the block loses one hop for each of its nodes; one addressed to a node of the
    // block leaves with bit 2 of its op set, which no node executes.
    function logic [63:0] ring_bypass(input logic [63:0] word);
      logic [3:0] hop;
      hop = word[59:56];
      if (word[63] || (word[62:60] != OP_WRITE && word[62:60] != OP_READ)) begin
        return word;
      end
      if (hop >= NODES) begin
        return {word[63:60], hop - 4'(NODES), word[55:0]};
      end
      return word | 64'h4000_0000_0000_0000;
    endfunction

    // Where a write leaves the ring, without acting on the model.
    function logic [63:0] ring_route(input logic [63:0] word);
      logic [3:0] hop;
      hop = word[59:56];
      if (word[62:60] == OP_NONE || word[63]) begin
        return word;
      end
      if (word[62:60] == OP_BROADCAST) begin
        return {1'b1, word[62:0]};
      end
      if (hop < NODES) begin
        return {1'b1, word[62:60], 4'd0, word[55:0]};
      end
      return {1'b0, word[62:60], hop - 4'(NODES), word[55:0]};
    endfunction

    // SNAPSHOT
    bucket_set_t saved_lo [LANES][3][16];
    bucket_set_t saved_hi [LANES][3][16];
    logic [1:0] saved_length [LANES][BUCKETS];
    logic [23:0] saved_seed [LANES][BUCKETS];
    logic [127:0] saved_literal [LANES][COPIES][ENTRIES];
    bit saved_known [LANES][COPIES][ENTRIES];
    logic [31:0] saved_literal_held [LANES][3];
    logic saved_tables_valid [LANES];
    logic [38:0] saved_rule [2][RULE_ENTRIES];
    bit saved_rule_known [2][RULE_ENTRIES];
    logic [31:0] saved_rule_held;
    logic saved_top_tables_valid;
    bit saved_open [LANES][FLOWS];
    int saved_count [LANES][FLOWS];
    logic [7:0] saved_bytes [LANES][FLOWS][HELD_BYTES];
    bucket_set_t saved_partial0 [LANES][FLOWS];
    bucket_set_t saved_partial1 [LANES][FLOWS];

    // Whole arrays are copied a lane and a row at a time, so that no simulator unrolls them.
    function void model_copy(input bit save);
      for (int l = 0; l < LANES; l++) begin
        for (int o = 0; o < 3; o++) begin
          for (int v = 0; v < 16; v++) begin
            if (save) begin
              saved_lo[l][o][v] = mask_lo[l][o][v];
              saved_hi[l][o][v] = mask_hi[l][o][v];
            end
            else begin
              mask_lo[l][o][v] = saved_lo[l][o][v];
              mask_hi[l][o][v] = saved_hi[l][o][v];
            end
          end
        end
        for (int b = 0; b < BUCKETS; b++) begin
          if (save) begin
            saved_length[l][b] = hash_length[l][b];
            saved_seed[l][b] = hash_seed[l][b];
          end
          else begin
            hash_length[l][b] = saved_length[l][b];
            hash_seed[l][b] = saved_seed[l][b];
          end
        end
        for (int c = 0; c < COPIES; c++) begin
          for (int e = 0; e < ENTRIES; e++) begin
            if (save) begin
              saved_literal[l][c][e] = literal[l][c][e];
              saved_known[l][c][e] = literal_known[l][c][e];
            end
            else begin
              literal[l][c][e] = saved_literal[l][c][e];
              literal_known[l][c][e] = saved_known[l][c][e];
            end
          end
        end
        for (int w = 0; w < 3; w++) begin
          if (save) begin
            saved_literal_held[l][w] = literal_held[l][w];
          end
          else begin
            literal_held[l][w] = saved_literal_held[l][w];
          end
        end
        for (int f = 0; f < FLOWS; f++) begin
          if (save) begin
            saved_open[l][f] = flow_open[l][f];
            saved_count[l][f] = flow_count[l][f];
            saved_partial0[l][f] = flow_partial0[l][f];
            saved_partial1[l][f] = flow_partial1[l][f];
          end
          else begin
            flow_open[l][f] = saved_open[l][f];
            flow_count[l][f] = saved_count[l][f];
            flow_partial0[l][f] = saved_partial0[l][f];
            flow_partial1[l][f] = saved_partial1[l][f];
          end
          for (int k = 0; k < HELD_BYTES; k++) begin
            if (save) begin
              saved_bytes[l][f][k] = flow_bytes[l][f][k];
            end
            else begin
              flow_bytes[l][f][k] = saved_bytes[l][f][k];
            end
          end
        end
        if (save) begin
          saved_tables_valid[l] = tables_valid[l];
        end
        else begin
          tables_valid[l] = saved_tables_valid[l];
        end
      end
      for (int s = 0; s < 2; s++) begin
        for (int e = 0; e < RULE_ENTRIES; e++) begin
          if (save) begin
            saved_rule[s][e] = rule[s][e];
            saved_rule_known[s][e] = rule_known[s][e];
          end
          else begin
            rule[s][e] = saved_rule[s][e];
            rule_known[s][e] = saved_rule_known[s][e];
          end
        end
      end
      if (save) begin
        saved_rule_held = rule_held;
        saved_top_tables_valid = top_tables_valid;
      end
      else begin
        rule_held = saved_rule_held;
        top_tables_valid = saved_top_tables_valid;
      end
    endfunction

    function void model_save();
      model_copy(1);
    endfunction

    function void model_restore();
      model_copy(0);
    endfunction

    // TABLE COMPILER
    // Literal byte k is the k-th byte back from the literal's last byte.
    logic [95:0] compile_bytes [$];
    int compile_length [$];
    logic [7:0] compile_id [$];
    int plan_length [BUCKETS];

    bucket_set_t target_lo [3][16];
    bucket_set_t target_hi [3][16];
    logic [1:0] target_length [BUCKETS];
    logic [23:0] target_seed [BUCKETS];
    logic [127:0] target_entry [ENTRIES];
    bit target_used [ENTRIES];
    int literal_bucket [$];
    int literal_entry [$];

    function void compile_clear();
      compile_bytes.delete();
      compile_length.delete();
      compile_id.delete();
      for (int b = 0; b < BUCKETS; b++) begin
        plan_length[b] = 3;
      end
    endfunction

    function void compile_add(input logic [95:0] bytes, input int length, input logic [7:0] id);
      compile_bytes.push_back(bytes);
      compile_length.push_back(length);
      compile_id.push_back(id);
    endfunction

    // Literals of a length go to buckets of that hash length (three for longer ones).
    // The fold is linear in the seed, so a seed moves a bucket's indices but never separates two
    // of its literals: collisions are resolved by the choice of bucket.
    function bit compile_tables();
      int order [BUCKETS];
      int length;
      int chosen;
      int swap;
      int other;
      logic [7:0] index;
      logic [95:0] bytes;

      literal_bucket.delete();
      literal_entry.delete();
      for (int o = 0; o < 3; o++) begin
        for (int v = 0; v < 16; v++) begin
          target_lo[o][v] = '0;
          target_hi[o][v] = '0;
        end
      end
      for (int b = 0; b < BUCKETS; b++) begin
        target_length[b] = 2'(plan_length[b]);
        target_seed[b] = 24'(random32());
      end
      for (int e = 0; e < ENTRIES; e++) begin
        target_entry[e] = '0;
        target_used[e] = 0;
      end

      for (int i = 0; i < compile_bytes.size(); i++) begin
        bytes = compile_bytes[i];
        length = compile_length[i] > 3 ? 3 : compile_length[i];
        for (int b = 0; b < BUCKETS; b++) begin
          order[b] = b;
        end
        for (int b = BUCKETS - 1; b > 0; b--) begin
          other = random_below(b + 1);
          swap = order[b];
          order[b] = order[other];
          order[other] = swap;
        end
        chosen = -1;
        for (int j = 0; j < BUCKETS && chosen < 0; j++) begin
          if (plan_length[order[j]] == length) begin
            index = hash_index(order[j], length, bytes[7:0], bytes[15:8], bytes[23:16], target_seed[order[j]]);
            if (!target_used[index]) begin
              chosen = order[j];
            end
          end
        end
        if (chosen < 0) begin
          return 0;
        end
        index = hash_index(chosen, length, bytes[7:0], bytes[15:8], bytes[23:16], target_seed[chosen]);
        target_used[index] = 1;
        target_entry[index] = {20'd0, compile_id[i], 4'(compile_length[i]), bytes};
        literal_bucket.push_back(chosen);
        literal_entry.push_back(int'(index));
        for (int o = 0; o < 3; o++) begin
          if (o < length) begin
            target_lo[o][bytes[8*o +: 4]][chosen] = 1'b1;
            target_hi[o][bytes[8*o+4 +: 4]][chosen] = 1'b1;
          end
          else begin
            for (int v = 0; v < 16; v++) begin
              target_lo[o][v][chosen] = 1'b1;
              target_hi[o][v][chosen] = 1'b1;
            end
          end
        end
      end
      return 1;
    endfunction

    // Buckets whose masks let any byte through can raise candidates in their whole slice.
    function bit target_bucket_active(input int bucket);
      bit lo_any [3];
      bit hi_any [3];
      for (int o = 0; o < 3; o++) begin
        lo_any[o] = 0;
        hi_any[o] = 0;
        for (int v = 0; v < 16; v++) begin
          lo_any[o] |= target_lo[o][v][bucket];
          hi_any[o] |= target_hi[o][v][bucket];
        end
      end
      return lo_any[0] && hi_any[0] && lo_any[1] && hi_any[1] && lo_any[2] && hi_any[2];
    endfunction

    function logic [95:0] random_literal_bytes();
      return {random32(), random32(), random32()};
    endfunction

  endclass

  // TOP STATUS REGISTER
  // Register 2 of the top, one call of status_clock for each clk edge. The sticky bits are kept
  // as two sets, those that must read 1 and those that may. Output held comes from the pins and
  // is exact to the cycle. Room low, record dropped and top drained come from the bench's own
  // count of beats and records entered into the top and left it, which fixes them only at times:
  // a record's exact way through the queues and the merge is not modelled cycle by cycle.
  localparam int STATUS_HISTORY = 1024;
  localparam logic [5:0] STATUS_ROOM = 6'h0f;

  class mpm_status;
    logic [5:0] sure;
    logic [5:0] maybe;
    logic [5:0] event_sure;   // event registers beside the sources
    logic [5:0] event_maybe;
    bit known;

    // state after each edge, by cycle
    logic [5:0] history_sure [STATUS_HISTORY];
    logic [5:0] history_maybe [STATUS_HISTORY];
    bit history_busy [STATUS_HISTORY];
    bit history_empty [STATUS_HISTORY];
    bit history_known [STATUS_HISTORY];
    longint history_cycle [STATUS_HISTORY];

    // The core reset clears every bit and event register; until it has settled nothing is known.
    function void core_reset();
      sure = '0;
      maybe = '0;
      event_sure = '0;
      event_maybe = '0;
      known = 0;
    endfunction

    // Each queue's room register holds its reset value 0 for the first cycle after the reset,
    // so every room low bit is set once the reset has settled.
    function void reset_settled();
      sure = STATUS_ROOM;
      maybe = STATUS_ROOM;
      event_sure = '0;
      event_maybe = '0;
      known = 1;
    endfunction

    // One edge: the sticky bits take the event registers as they stood before it, less the bits
    // that a write executing in the cycle before cleared, and the registers take this edge's events.
    // Top drained reads the top's state in the cycle before, so the edge records that state.
    function void clock(input longint cycle, input logic [5:0] clear, input logic [5:0] new_sure,
                        input logic [5:0] new_maybe, input bit busy, input bit empty);
      int slot;
      sure = (sure & ~clear) | event_sure;
      maybe = (maybe & ~clear) | event_maybe;
      event_sure = new_sure;
      event_maybe = new_maybe | new_sure;
      slot = int'(cycle % STATUS_HISTORY);
      history_sure[slot] = sure;
      history_maybe[slot] = maybe;
      history_busy[slot] = busy;
      history_empty[slot] = empty;
      history_known[slot] = known;
      history_cycle[slot] = cycle;
    endfunction

    function bit can_check(input longint read_cycle);
      int slot;
      int previous;
      slot = int'(read_cycle % STATUS_HISTORY);
      previous = int'((read_cycle - 1) % STATUS_HISTORY);
      return history_cycle[slot] == read_cycle && history_cycle[previous] == read_cycle - 1 && history_known[slot] &&
             history_known[previous];
    endfunction

    // A read that executes in cycle `read_cycle` returns the bits as they stood after that
    // cycle's edge, and bit 8 the top's state in the cycle before. Gives "" when the value fits.
    function string check_read(input longint read_cycle, input logic [31:0] data);
      int slot;
      int previous;
      if (!can_check(read_cycle)) begin
        return "";
      end
      slot = int'(read_cycle % STATUS_HISTORY);
      previous = int'((read_cycle - 1) % STATUS_HISTORY);
      if (data[31:9] != 0 || data[7:6] != 0) begin
        return $sformatf("status %h has bits set outside [8] and [5:0]", data);
      end
      if ((data[5:0] & history_sure[slot]) != history_sure[slot] || (data[5:0] & ~history_maybe[slot]) != 0) begin
        return $sformatf("status %h in cycle %0d: sticky bits %b must read 1 and only %b may", data, read_cycle,
                         history_sure[slot], history_maybe[slot]);
      end
      if (history_busy[previous] && data[8]) begin
        return $sformatf("status %h in cycle %0d: top drained reads 1 with a beat or record in the top", data, read_cycle);
      end
      if (history_empty[previous] && !data[8]) begin
        return $sformatf("status %h in cycle %0d: top drained reads 0 with the top empty", data, read_cycle);
      end
      return "";
    endfunction

  endclass

endpackage
