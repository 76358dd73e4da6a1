`timescale 1ns/1ps

module mpm_model_tb;
  import mpm_model_pkg::*;

  mpm_model model = new();

  int errors;

  function automatic void expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      $display("error: %s is %h, expected %h", what, seen, wanted);
      errors++;
    end
  endfunction

  function automatic logic [255:0] text_beat(input string text);
    logic [255:0] data;
    data = '0;
    for (int k = 0; k < text.len(); k++) begin
      data[8*k +: 8] = text[k];
    end
    return data;
  endfunction

  // One literal in one bucket: its last bytes set the masks, all ones above its hash length.
  function automatic void place(input int lane, input int bucket, input int length_setting, input string text,
                                input logic [7:0] id);
    logic [127:0] entry;
    logic [7:0] index;
    int length;
    length = text.len();
    for (int o = 0; o < 3; o++) begin
      for (int v = 0; v < 16; v++) begin
        if (o >= length_setting) begin
          model.mask_lo[lane][o][v][bucket] = 1'b1;
          model.mask_hi[lane][o][v][bucket] = 1'b1;
        end
      end
      if (o < length_setting) begin
        model.mask_lo[lane][o][text[length - 1 - o] & 8'h0f][bucket] = 1'b1;
        model.mask_hi[lane][o][text[length - 1 - o] >> 4][bucket] = 1'b1;
      end
    end
    model.hash_length[lane][bucket] = 2'(length_setting);
    entry = '0;
    for (int k = 0; k < length; k++) begin
      entry[8*k +: 8] = text[length - 1 - k];
    end
    entry[99:96] = 4'(length);
    entry[107:100] = id;
    index = model.hash_index(bucket, length_setting, entry[7:0], entry[15:8], entry[23:16], model.hash_seed[lane][bucket]);
    for (int c = 0; c < COPIES; c++) begin
      model.literal[lane][c][index] = entry;
      model.literal_known[lane][c][index] = 1;
    end
  endfunction

  function automatic void empty_slice(input int lane, input int bucket);
    for (int c = 0; c < COPIES; c++) begin
      for (int h = 0; h < 16; h++) begin
        model.literal_known[lane][c][bucket * 16 + h] = 1;
      end
    end
  endfunction

  function automatic void beat(input int lane, input int flow, input bit sop, input string text);
    model.model_beat(lane, text_beat(text), {7'(flow), 3'd5, sop, 5'(text.len())});
  endfunction

  function automatic void expect_records(input string what, input logic [22:0] wanted [$]);
    expect_equal({what, ": record count"}, 64'(model.beat_records.size()), 64'(wanted.size()));
    foreach (wanted[i]) begin
      if (i < model.beat_records.size()) begin
        expect_equal($sformatf("%s: record %0d", what, i), 64'(model.beat_records[i]), 64'(wanted[i]));
      end
    end
  endfunction

  function automatic logic [22:0] lane_record(input int flow, input int position, input int id);
    return {7'(flow), 3'd5, 5'(position), 8'(id)};
  endfunction

  initial begin
    logic [63:0] word;
    mpm_model next_block;
    model.model_power_up();

    // HASH
    // {43 42 41}: nibbles 4^3^4^2^4^1 = 4; a seed of 00000f flips the low nibble to b
    expect_equal("hash of three bytes", 64'(model.hash_index(5, 3, 8'h41, 8'h42, 8'h43, 24'h0)), 64'h54);
    expect_equal("hash with a seed", 64'(model.hash_index(5, 3, 8'h41, 8'h42, 8'h43, 24'h00000f)), 64'h5b);
    expect_equal("hash of one byte", 64'(model.hash_index(5, 1, 8'h41, 8'h42, 8'h43, 24'h0)), 64'h55);
    expect_equal("hash of two bytes", 64'(model.hash_index(15, 2, 8'h41, 8'h42, 8'h43, 24'h100000)), 64'hf2);

    // FILTER AND COMPARE
    place(0, 2, 3, "needle", 8'd7);
    empty_slice(0, 2);
    model.tables_valid[0] = 1;
    beat(0, 3, 1, "xxneedlexx");
    expect_equal("candidates of a lone literal", 64'(model.beat_candidates), 64'd1);
    expect_records("lone literal", '{lane_record(3, 7, 7)});

    // across a beat, and not across a sop
    beat(0, 4, 1, "aaaane");
    expect_records("head of a literal", '{});
    beat(0, 4, 0, "edle");
    expect_records("tail across a beat", '{lane_record(4, 3, 7)});
    beat(0, 4, 1, "need");
    beat(0, 4, 1, "le");
    expect_records("tail after sop", '{});

    // three one-byte beats carry the count
    beat(0, 6, 1, "ne");
    beat(0, 6, 0, "e");
    beat(0, 6, 0, "d");
    beat(0, 6, 0, "l");
    beat(0, 6, 0, "e");
    expect_records("one byte at a time", '{lane_record(6, 0, 7)});

    // one and two byte literals; a missing byte passes only buckets that ignore it
    place(0, 0, 1, "q", 8'd20);
    place(0, 1, 2, "uv", 8'd21);
    empty_slice(0, 0);
    empty_slice(0, 1);
    beat(0, 8, 1, "qxuvq");
    expect_records("short literals", '{lane_record(8, 0, 20), lane_record(8, 3, 21), lane_record(8, 4, 20)});
    beat(0, 9, 1, "v");
    expect_records("two-byte literal with no byte ahead", '{});
    beat(0, 9, 1, "u");
    beat(0, 9, 0, "v");
    expect_records("two-byte literal across beats", '{lane_record(9, 0, 21)});
    beat(0, 12, 1, "uvxq");
    expect_records("two-byte literal at the start of a flow", '{lane_record(12, 1, 21), lane_record(12, 3, 20)});
    beat(0, 13, 1, "xq");
    expect_records("one-byte literal in byte 1 of a flow", '{lane_record(13, 1, 20)});

    // a flow never opened scans as fresh
    model.flow_open[0][10] = 0;
    model.flow_count[0][10] = 11;
    beat(0, 10, 0, "dle");
    expect_records("unopened flow", '{});

    // tables valid low masks records, not candidates
    model.tables_valid[0] = 0;
    beat(0, 11, 1, "needle");
    expect_records("tables not valid", '{});
    expect_equal("candidates with tables not valid", 64'(model.beat_candidates), 64'd1);
    model.tables_valid[0] = 1;

    // rule mapping
    model.top_tables_valid = 1;
    model.rule[0][{3'd5, 8'd7}] = {1'b1, 38'h12_3456_789a};
    model.rule[1][{3'd5, 8'd7}] = {1'b0, 38'h0};
    model.rule_known[0][{3'd5, 8'd7}] = 1;
    model.rule_known[1][{3'd5, 8'd7}] = 1;
    model.model_rule(2, lane_record(3, 7, 7));
    expect_equal("rule records", 64'(model.mapped_records.size()), 64'd1);
    expect_equal("rule record", model.mapped_records[0],
                 {2'd2, 7'd3, 5'd7, 8'd7, 3'd5, 1'b0, 38'h12_3456_789a});

    // RING
    word = model.model_ring(ring_word(OP_WRITE, 4'd2, TABLE_SETTING, 20'd3, 32'h0155_aa55));
    expect_equal("write to lane 2", word, {1'b1, 3'd1, 4'd0, 4'd1, 20'd3, 32'h0155_aa55});
    expect_equal("lane 2 seed", 64'(model.hash_seed[2][3]), 64'h55_aa55);
    expect_equal("lane 1 seed", 64'(model.hash_seed[1][3]), 64'h0);
    word = model.model_ring(ring_word(OP_READ, 4'd2, TABLE_SETTING, 20'd3, 32'h0));
    expect_equal("read of lane 2", word, {1'b1, 3'd2, 4'd0, 4'd1, 20'd3, 32'h0155_aa55});
    word = model.model_ring(ring_word(OP_READ, 4'd7, TABLE_SETTING, 20'd3, 32'h1234));
    expect_equal("read past every node", word, {1'b0, 3'd2, 4'd2, 4'd1, 20'd3, 32'h1234});
    word = model.model_ring(ring_word(OP_BROADCAST, 4'd9, TABLE_MASK, 20'h45, 32'h0001_8001));
    expect_equal("broadcast", word, {1'b1, 3'd3, 4'd9, 4'd0, 20'h45, 32'h0001_8001});
    expect_equal("broadcast in lane 3", 64'(model.mask_lo[3][2][5]), 64'h8001);
    word = model.model_ring(ring_word(OP_READ, 4'd4, TABLE_CONTROL, 20'd2, 32'h1));
    expect_equal("top register 2", word, {1'b1, 3'd2, 4'd0, 4'd3, 20'd2, 32'h0});
    void'(model.model_ring(ring_word(OP_WRITE, 4'd1, TABLE_LITERAL, literal_index(4'b0110, 9, 0), 32'h1111_1111)));
    void'(model.model_ring(ring_word(OP_WRITE, 4'd1, TABLE_LITERAL, literal_index(4'b0110, 9, 1), 32'h2222_2222)));
    void'(model.model_ring(ring_word(OP_WRITE, 4'd1, TABLE_LITERAL, literal_index(4'b0110, 9, 2), 32'h3333_3333)));
    void'(model.model_ring(ring_word(OP_WRITE, 4'd1, TABLE_LITERAL, literal_index(4'b0110, 9, 3), 32'h0000_0124)));
    expect_equal("literal copy 2", 64'(model.literal[1][2][9][127:64]), 64'h0000_0124_3333_3333);
    expect_equal("literal copy 0 untouched", 64'(model.literal[1][0][9][127:64]), 64'h0);
    word = model.model_ring(ring_word(OP_READ, 4'd1, TABLE_LITERAL, literal_index(4'b1100, 9, 1), 32'h0));
    expect_equal("literal read from copy 2", 64'(word[31:0]), 64'h2222_2222);

    // BYPASS
    // A block whose core is in reset passes words on as its five nodes would, untaken.
    expect_equal("bypass beyond the block", model.ring_bypass(ring_word(OP_WRITE, 4'd7, TABLE_SETTING, 20'd3, 32'h1)),
                 ring_word(OP_WRITE, 4'd2, TABLE_SETTING, 20'd3, 32'h1));
    expect_equal("bypass of a write for a node of the block", model.ring_bypass(ring_word(OP_WRITE, 4'd2, TABLE_SETTING, 20'd3, 32'h1)),
                 ring_word(3'd5, 4'd2, TABLE_SETTING, 20'd3, 32'h1));
    expect_equal("bypass of a read for the top", model.ring_bypass(ring_word(OP_READ, 4'd4, TABLE_CONTROL, 20'd0, 32'h0)),
                 ring_word(3'd6, 4'd4, TABLE_CONTROL, 20'd0, 32'h0));
    expect_equal("bypass of a broadcast", model.ring_bypass(ring_word(OP_BROADCAST, 4'd2, TABLE_SETTING, 20'd3, 32'h1)),
                 ring_word(OP_BROADCAST, 4'd2, TABLE_SETTING, 20'd3, 32'h1));
    expect_equal("bypass of a taken word", model.ring_bypass(64'h9200_0000_0000_0001), 64'h9200_0000_0000_0001);

    // the next block on the chip's ring executes only its own words
    next_block = new();
    next_block.model_power_up();
    word = next_block.model_ring(model.ring_bypass(ring_word(OP_WRITE, 4'd2, TABLE_SETTING, 20'd3, 32'h0000_0777)));
    expect_equal("marked word at the next block", word, ring_word(3'd5, 4'd2, TABLE_SETTING, 20'd3, 32'h0000_0777));
    expect_equal("next block lane 2 after a marked word", 64'(next_block.hash_seed[2][3]), 64'h0);
    word = next_block.model_ring(model.ring_bypass(ring_word(OP_WRITE, 4'd7, TABLE_SETTING, 20'd3, 32'h0000_0999)));
    expect_equal("next block's own word", word, {1'b1, 3'd1, 4'd0, 4'd1, 20'd3, 32'h0000_0999});
    expect_equal("next block lane 2 after its own word", 64'(next_block.hash_seed[2][3]), 64'h999);

    if (errors == 0) begin
      $display("MODEL PASS");
    end
    else begin
      $display("MODEL FAIL");
    end
    $finish;
  end

endmodule
