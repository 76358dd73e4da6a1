// Top level of Llanberis-MPM: four lane partitions around the spine.
module mpm #(
  parameter TOP_SCAN_CHAINS = 32
) (
  input  wire                            clk,
  input  wire                            ring_clk,
  input  wire                            rst_n,
  input  wire                            ring_rst_n,
  input  wire [3:0]                      lane_valid,
  output wire [3:0]                      lane_ready,
  input  wire [1023:0]                   lane_data,
  input  wire [63:0]                     lane_side,
  output wire                            match_valid,
  input  wire                            match_ready,
  output wire [63:0]                     match_data,
  input  wire                            ring_in_valid,
  input  wire [63:0]                     ring_in_data,
  output wire                            ring_out_valid,
  output wire [63:0]                     ring_out_data,
  input  wire                            test_mode,
  input  wire                            scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [4*48+TOP_SCAN_CHAINS-1:0] scan_in,   // the top's own chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output wire [4*48+TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam LANE_SCAN_CHAINS = 48;

  // RESET SYNCHRONIZERS

  wire core_reset_n;       // rst_n on clk
  wire ring_reset_core_n;  // ring_rst_n on clk
  wire core_reset_ring_n;  // rst_n on ring_clk
  wire ring_reset_n;       // ring_rst_n on ring_clk

  mpm_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_n)
  );

  mpm_reset_sync u_ring_reset_core (
    .clk         (clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_reset_core_n)
  );

  mpm_reset_sync u_core_reset_ring (
    .clk         (ring_clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_ring_n)
  );

  mpm_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (ring_reset_n)
  );

  // RING

  // Node n takes its word from ring_valid[n] and passes it to ring_valid[n+1]:
  // lanes 0 to 3, then the top.
  wire [5:0]     ring_valid;
  wire [383:0]   ring_data;

  // A hop from one lane to the next crosses the spine, diagonally from lane 1
  // to lane 2, so each lane-to-lane hop is registered in the spine.
  wire [3:1]     hop_valid;
  wire [191:0]   hop_data;
  reg  [3:1]     hop_valid_reg;
  reg  [191:0]   hop_data_reg;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      hop_valid_reg <= 3'b000;
    end else begin
      hop_valid_reg <= hop_valid;
    end
  end

  always @(posedge clk) begin
    hop_data_reg <= hop_data;
  end

  assign ring_valid[3:1]    = hop_valid_reg;
  assign ring_data[64 +: 192] = hop_data_reg;

  mpm_ring_top u_ring (
    .ring_clk          (ring_clk),
    .clk               (clk),
    .ring_reset_n      (ring_reset_n),
    .core_reset_ring_n (core_reset_ring_n),
    .core_reset_n      (core_reset_n),
    .ring_reset_core_n (ring_reset_core_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .core_out_valid    (ring_valid[0]),
    .core_out_data     (ring_data[0 +: 64]),
    .core_in_valid     (ring_valid[5]),
    .core_in_data      (ring_data[5*64 +: 64]),
    .scan_en           (scan_en)
  );

  // LANE BOUNDARY

  wire [3:0]    part_rst_n;
  wire [3:0]    part_valid;
  wire [3:0]    part_ready;
  wire [1023:0] part_data;
  wire [63:0]   part_side;
  wire [15:0]   part_match_valid;
  wire [367:0]  part_match_data;
  wire [3:0]    part_room;
  wire [3:0]    room_low;
  wire          close_lanes;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : lane
      mpm_lane_port u_port (
        .clk        (clk),
        .rst_n      (core_reset_n),
        .close      (close_lanes),
        .port_valid (lane_valid[i]),
        .port_ready (lane_ready[i]),
        .port_data  (lane_data[256*i +: 256]),
        .port_side  (lane_side[16*i +: 16]),
        .lane_rst_n (part_rst_n[i]),
        .lane_valid (part_valid[i]),
        .lane_ready (part_ready[i]),
        .lane_data  (part_data[256*i +: 256]),
        .lane_side  (part_side[16*i +: 16])
      );
    end
  endgenerate

  // LANES

  mpm_lane u_lane0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .lane_valid     (part_valid[0]),
    .lane_ready     (part_ready[0]),
    .lane_data      (part_data[0 +: 256]),
    .lane_side      (part_side[0 +: 16]),
    .match_valid    (part_match_valid[0 +: 4]),
    .match_data     (part_match_data[0 +: 92]),
    .match_ready    (part_room[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0 +: 64]),
    .ring_out_valid (hop_valid[1]),
    .ring_out_data  (hop_data[0 +: 64]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0 +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[0 +: LANE_SCAN_CHAINS])
  );

  mpm_lane u_lane1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .lane_valid     (part_valid[1]),
    .lane_ready     (part_ready[1]),
    .lane_data      (part_data[256 +: 256]),
    .lane_side      (part_side[16 +: 16]),
    .match_valid    (part_match_valid[4 +: 4]),
    .match_data     (part_match_data[92 +: 92]),
    .match_ready    (part_room[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[64 +: 64]),
    .ring_out_valid (hop_valid[2]),
    .ring_out_data  (hop_data[64 +: 64]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  mpm_lane u_lane2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .lane_valid     (part_valid[2]),
    .lane_ready     (part_ready[2]),
    .lane_data      (part_data[512 +: 256]),
    .lane_side      (part_side[32 +: 16]),
    .match_valid    (part_match_valid[8 +: 4]),
    .match_data     (part_match_data[184 +: 92]),
    .match_ready    (part_room[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[128 +: 64]),
    .ring_out_valid (hop_valid[3]),
    .ring_out_data  (hop_data[128 +: 64]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  mpm_lane u_lane3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .lane_valid     (part_valid[3]),
    .lane_ready     (part_ready[3]),
    .lane_data      (part_data[768 +: 256]),
    .lane_side      (part_side[48 +: 16]),
    .match_valid    (part_match_valid[12 +: 4]),
    .match_data     (part_match_data[276 +: 92]),
    .match_ready    (part_room[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[192 +: 64]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[256 +: 64]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out       (scan_out[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // top chains tied low
  assign scan_out[4*LANE_SCAN_CHAINS +: TOP_SCAN_CHAINS] = {TOP_SCAN_CHAINS{1'b0}};

  // MATCH QUEUES

  wire [3:0]  queue_valid;
  wire [91:0] queue_data;
  wire [3:0]  queue_pop;

  generate
    for (i = 0; i < 4; i = i + 1) begin : queue
      mpm_match_queue u_queue (
        .clk          (clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .record_valid (part_match_valid[4*i +: 4]),
        .record_data  (part_match_data[92*i +: 92]),
        .room         (part_room[i]),
        .room_low     (room_low[i]),
        .head_valid   (queue_valid[i]),
        .head_data    (queue_data[23*i +: 23]),
        .pop          (queue_pop[i])
      );
    end
  endgenerate

  // MERGE

  wire        tables_valid;
  wire        bist_busy;
  wire        bist_mode;
  wire        pick_valid;
  wire [1:0]  pick_lane;
  wire [22:0] pick_record;
  wire        pick_take;
  wire        dropped;

  mpm_merge u_merge (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .queue_valid  (queue_valid),
    .queue_data   (queue_data),
    .queue_pop    (queue_pop),
    .hold         (bist_mode),
    .tables_valid (tables_valid),
    .pick_valid   (pick_valid),
    .pick_lane    (pick_lane),
    .pick_record  (pick_record),
    .pick_take    (pick_take),
    .dropped      (dropped)
  );

  // RULE LOOKUP

  wire        rule_enable;
  wire        rule_write;
  wire        rule_slot;
  wire [10:0] rule_address;
  wire [38:0] rule_write_data;
  wire [38:0] rule_read_data0;
  wire [38:0] rule_read_data1;
  wire        bist_enable;
  wire        bist_write;
  wire [10:0] bist_address;
  wire [38:0] bist_write_data;
  wire        out_full;
  wire        out_push;
  wire [63:0] out_push_data;
  wire        lookup_idle;
  wire        lookup_empty;

  mpm_rule_lookup u_lookup (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .pick_valid      (pick_valid),
    .pick_lane       (pick_lane),
    .pick_record     (pick_record),
    .pick_take       (pick_take),
    .ring_enable     (rule_enable),
    .ring_write      (rule_write),
    .ring_slot       (rule_slot),
    .ring_address    (rule_address),
    .ring_write_data (rule_write_data),
    .read_data0      (rule_read_data0),
    .read_data1      (rule_read_data1),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .out_full        (out_full),
    .out_valid       (out_push),
    .out_data        (out_push_data),
    .idle            (lookup_idle),
    .empty           (lookup_empty)
  );

  // OUTPUT

  wire        out_valid;
  wire [63:0] out_data;
  wire        out_ready;
  wire        held;

  mpm_out_queue u_out_queue (
    .clk        (clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .push       (out_push),
    .push_data  (out_push_data),
    .full       (out_full),
    .head_valid (out_valid),
    .head_data  (out_data),
    .head_ready (out_ready)
  );

  mpm_out_buffer u_out_buffer (
    .clk         (clk),
    .rst_n       (core_reset_n),
    .in_valid    (out_valid),
    .in_data     (out_data),
    .in_ready    (out_ready),
    .match_valid (match_valid),
    .match_data  (match_data),
    .match_ready (match_ready),
    .held        (held)
  );

  // TOP NODE AND BIST

  wire       bist_start;
  wire       bist_done;
  wire [1:0] bist_fail;
  wire       bist_clear;

  // Top drained: nothing in the spine's lane boundary registers, the lane
  // queues, the merge, the rule lookup, the output queue or the output buffer.
  wire top_drained = !(|part_valid) & !(|queue_valid) & !pick_valid & lookup_empty & !out_valid & !match_valid & out_ready;

  mpm_top_ring u_node (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .ring_in_valid   (ring_valid[4]),
    .ring_in_data    (ring_data[256 +: 64]),
    .ring_out_valid  (ring_valid[5]),
    .ring_out_data   (ring_data[320 +: 64]),
    .tables_valid    (tables_valid),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_mode       (bist_mode),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_clear      (bist_clear),
    .status_events   ({dropped, held, room_low}),
    .top_drained     (top_drained),
    .rule_enable     (rule_enable),
    .rule_write      (rule_write),
    .rule_slot       (rule_slot),
    .rule_address    (rule_address),
    .rule_write_data (rule_write_data),
    .rule_read_data0 (rule_read_data0),
    .rule_read_data1 (rule_read_data1)
  );

  mpm_top_bist u_bist (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .start           (bist_start),
    .room            (part_room),
    .merge_empty     (!(|queue_valid) & !pick_valid & lookup_idle),
    .close_lanes     (close_lanes),
    .busy            (bist_busy),
    .done            (bist_done),
    .fail            (bist_fail),
    .clear_tables    (bist_clear),
    .bist_mode       (bist_mode),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data),
    .read_data0      (rule_read_data0),
    .read_data1      (rule_read_data1)
  );

endmodule
