// Four-state run of the block from unknown state through both resets, with no control output unknown after them.
`timescale 1ns/1ps

module mpm_reset_x_tb;
  localparam real PERIOD_NS = 0.64;
  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_PHASE_NS = 1.3;
  localparam real UNKNOWN_NS = 8.0;   // inputs unknown before the resets
  localparam int TRAFFIC_CYCLES = 400;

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

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // CONTROL OUTPUTS
  // The block's and each partition's, sampled mid-cycle from the end of the resets on.
  bit checking;
  int unknown_samples;
  int samples;

  function automatic void expect_known(input string name, input logic [3:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 20) begin
        $display("%0.2f ns: %s is %b", $realtime, name, value);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      expect_known("lane_ready", lane_ready);
      expect_known("match_valid", {3'b000, match_valid});
      expect_known("u_lane0 lane_ready", {3'b000, dut.u_lane0.lane_ready});
      expect_known("u_lane1 lane_ready", {3'b000, dut.u_lane1.lane_ready});
      expect_known("u_lane2 lane_ready", {3'b000, dut.u_lane2.lane_ready});
      expect_known("u_lane3 lane_ready", {3'b000, dut.u_lane3.lane_ready});
      expect_known("u_lane0 match_valid", dut.u_lane0.match_valid);
      expect_known("u_lane1 match_valid", dut.u_lane1.match_valid);
      expect_known("u_lane2 match_valid", dut.u_lane2.match_valid);
      expect_known("u_lane3 match_valid", dut.u_lane3.match_valid);
      expect_known("u_lane0 ring_out_valid", {3'b000, dut.u_lane0.ring_out_valid});
      expect_known("u_lane1 ring_out_valid", {3'b000, dut.u_lane1.ring_out_valid});
      expect_known("u_lane2 ring_out_valid", {3'b000, dut.u_lane2.ring_out_valid});
      expect_known("u_lane3 ring_out_valid", {3'b000, dut.u_lane3.ring_out_valid});
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      samples++;
      expect_known("ring_out_valid", {3'b000, ring_out_valid});
    end
  end

  // TRANSFERS
  // Handshakes are sampled mid-cycle, where they hold the values that the next rising edge takes.
  bit [3:0] beat_taken;
  int beats;
  int records;
  int ring_words_out;

  always @(negedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      beat_taken[lane] = lane_valid[lane] === 1'b1 && lane_ready[lane] === 1'b1;
    end
    if (checking) begin
      beats += $countones(beat_taken);
      if (match_valid === 1'b1 && match_ready === 1'b1) records++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking && ring_out_valid === 1'b1) ring_words_out++;
  end

  // BEATS
  // Every byte is random but never 'A', and a few 'A's are planted; a literal of one 'A' then matches each.
  localparam logic [7:0] LETTER = 8'h41;
  bit driving;
  bit sending;

  function automatic logic [255:0] beat_payload();
    logic [255:0] payload;
    for (int position = 0; position < 32; position++) begin
      payload[8*position +: 8] = 8'($urandom_range(255));
      if (payload[8*position +: 8] == LETTER) payload[8*position +: 8] = 8'h00;
    end
    repeat ($urandom_range(6)) payload[8*$urandom_range(31) +: 8] = LETTER;
    return payload;
  endfunction

  always @(posedge clk) begin
    #(PERIOD_NS / 4.0);
    if (driving) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_valid[lane] === 1'b1 && !beat_taken[lane]) continue;
        lane_valid[lane] = sending && $urandom_range(3) != 0;
        // Data is unknown whenever no beat is offered.
        if (lane_valid[lane]) begin
          lane_data[256*lane +: 256] = beat_payload();
          lane_side[16*lane +: 16] = {7'($urandom_range(127)), 3'b000, 1'($urandom_range(1)), 5'($urandom_range(31))};
        end else begin
          lane_data[256*lane +: 256] = 'x;
          lane_side[16*lane +: 16] = 'x;
        end
      end
      match_ready = sending ? $urandom_range(4) != 0 : 1'b1;
    end
  end

  // RING
  // Word fields: taken, op, hop, table, index, data.
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_READ = 3'd2;
  localparam logic [2:0] OP_EVERY_LANE = 3'd3;
  localparam logic [3:0] TOP_HOP = 4'd4;

  function automatic logic [63:0] ring_word(input logic [2:0] op, input logic [3:0] hop, input logic [3:0] table_number,
                                            input logic [19:0] index, input logic [31:0] data);
    return {1'b0, op, hop, table_number, index, data};
  endfunction

  // Words enter back to back, one a ring cycle.
  task automatic ring_send(input logic [63:0] word);
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_in_valid = 1'b1;
    ring_in_data = word;
  endtask

  task automatic ring_idle();
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  // Bucket 0 hashes one byte with seed 0 and holds 'A' at offset 0; its unused offsets are all ones. The
  // literal's entry index is then {bucket 0, 'A'[3:0] ^ 'A'[7:4]}.
  localparam logic [7:0] LITERAL_ID = 8'd7;
  localparam logic [7:0] LITERAL_ENTRY = 8'h05;

  task automatic load_tables();
    ring_send(ring_word(OP_EVERY_LANE, 4'd0, 4'd0, {13'd0, 2'd0, 1'b0, LETTER[3:0]}, 32'd1));
    ring_send(ring_word(OP_EVERY_LANE, 4'd0, 4'd0, {13'd0, 2'd0, 1'b1, LETTER[7:4]}, 32'd1));
    for (int offset = 1; offset < 3; offset++) begin
      for (int high = 0; high < 2; high++) begin
        for (int value = 0; value < 16; value++) begin
          ring_send(ring_word(OP_EVERY_LANE, 4'd0, 4'd0, {13'd0, 2'(offset), 1'(high), 4'(value)}, 32'd1));
        end
      end
    end
    ring_send(ring_word(OP_EVERY_LANE, 4'd0, 4'd1, 20'd0, 32'h0100_0000));
    ring_send(ring_word(OP_EVERY_LANE, 4'd0, 4'd2, {6'd0, 4'hf, LITERAL_ENTRY, 2'd0}, {24'd0, LETTER}));
    ring_send(ring_word(OP_EVERY_LANE, 4'd0, 4'd2, {6'd0, 4'hf, LITERAL_ENTRY, 2'd1}, 32'd0));
    ring_send(ring_word(OP_EVERY_LANE, 4'd0, 4'd2, {6'd0, 4'hf, LITERAL_ENTRY, 2'd2}, 32'd0));
    ring_send(ring_word(OP_EVERY_LANE, 4'd0, 4'd2, {6'd0, 4'hf, LITERAL_ENTRY, 2'd3}, {20'd0, LITERAL_ID, 4'd1}));
    ring_send(ring_word(OP_EVERY_LANE, 4'd0, 4'd3, 20'd0, 32'd1));

    // Both rule slots at {group 0, literal}, slot 0 valid and slot 1 empty.
    ring_send(ring_word(OP_WRITE, TOP_HOP, 4'd4, {7'd0, 1'b0, 3'd0, LITERAL_ID, 1'b0}, 32'h1234_5678));
    ring_send(ring_word(OP_WRITE, TOP_HOP, 4'd4, {7'd0, 1'b0, 3'd0, LITERAL_ID, 1'b1}, 32'h0000_0040));
    ring_send(ring_word(OP_WRITE, TOP_HOP, 4'd4, {7'd0, 1'b1, 3'd0, LITERAL_ID, 1'b0}, 32'd0));
    ring_send(ring_word(OP_WRITE, TOP_HOP, 4'd4, {7'd0, 1'b1, 3'd0, LITERAL_ID, 1'b1}, 32'd0));
    ring_send(ring_word(OP_WRITE, TOP_HOP, 4'd3, 20'd0, 32'd1));

    for (int node = 0; node < 5; node++) begin
      ring_send(ring_word(OP_READ, 4'(node), 4'd3, 20'd0, 32'd0));
    end
    ring_idle();
  endtask

  // RUN
  real reset_ns;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns)) begin
      $error("RESET X FAIL: no reset length given (+reset_ns=NS)");
      $finish;
    end
    checking = 1'b0;
    driving = 1'b0;
    sending = 1'b0;
    unknown_samples = 0;
    samples = 0;
    beats = 0;
    records = 0;
    ring_words_out = 0;

    // Every input is unknown at first, the resets too.
    rst_n = 1'bx;
    ring_rst_n = 1'bx;
    lane_valid = 'x;
    lane_data = 'x;
    lane_side = 'x;
    match_ready = 1'bx;
    ring_in_valid = 1'bx;
    ring_in_data = 'x;
    test_mode = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
    #(UNKNOWN_NS);

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    ring_in_valid = 1'b0;
    driving = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;

    // Ring words are dropped until the synchronized ring reset ends.
    sending = 1'b1;
    repeat (4) @(posedge ring_clk);
    load_tables();
    repeat (TRAFFIC_CYCLES) @(posedge clk);
    sending = 1'b0;
    repeat (100) @(posedge clk);

    $display("FIGURE reset_ns %0.2f samples %0d unknown %0d beats %0d records %0d ring_words %0d", reset_ns, samples,
             unknown_samples, beats, records, ring_words_out);
    if (unknown_samples > 0) begin
      $error("RESET X FAIL: %0d unknown control outputs after the resets", unknown_samples);
    end else if (beats == 0 || records == 0 || ring_words_out == 0) begin
      $error("RESET X FAIL: the traffic did not reach every output (beats, records and ring words must all flow)");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

endmodule
