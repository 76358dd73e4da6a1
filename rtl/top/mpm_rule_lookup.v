// Rule lookup that maps each picked lane record through both rule slots into match records.
module mpm_rule_lookup (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        pick_valid,
  input  wire [1:0]  pick_lane,
  input  wire [22:0] pick_record,
  output wire        pick_take,
  input  wire        ring_enable,
  input  wire        ring_write,
  input  wire        ring_slot,
  input  wire [10:0] ring_address,
  input  wire [38:0] ring_write_data,
  output wire [38:0] read_data0,
  output wire [38:0] read_data1,
  input  wire        bist_mode,
  input  wire        bist_enable,
  input  wire        bist_write,
  input  wire [10:0] bist_address,
  input  wire [38:0] bist_write_data,
  input  wire        out_full,
  output wire        out_valid,
  output wire [63:0] out_data,
  output wire        idle,
  output wire        empty         // no record in either stage
);

  // READ STAGE

  // The macros' outputs hold the last read only until the next access, so
  // a record kept here past a ring access reads its entry again.
  reg        lookup_valid;
  reg        lookup_fresh;
  reg [1:0]  lookup_lane;
  reg [22:0] lookup_record;

  // DATA STAGE

  reg         data_valid;
  reg         data_sent0;
  wire        data_clk;
  reg  [1:0]  data_lane;
  reg  [22:0] data_record;
  reg  [38:0] data_rule0;
  reg  [38:0] data_rule1;

  wire pending0  = data_rule0[38] & !data_sent0;
  wire pending1  = data_rule1[38];
  wire data_done = data_valid & (!(pending0 | pending1) | (!out_full & !(pending0 & pending1)));
  wire data_free = !data_valid | data_done;

  wire lookup_moves = lookup_valid & lookup_fresh & data_free;
  wire lookup_free  = !lookup_valid | lookup_moves;
  wire take         = pick_valid & lookup_free & !ring_enable & !bist_mode;
  wire reread       = lookup_valid & !lookup_fresh & !ring_enable & !bist_mode;

  always @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_fresh <= 1'b0;
    end else if (take) begin
      lookup_valid <= 1'b1;
      lookup_fresh <= 1'b1;
    end else if (lookup_moves) begin
      lookup_valid <= 1'b0;
      lookup_fresh <= 1'b0;
    end else if (lookup_valid) begin
      lookup_fresh <= reread | (lookup_fresh & !ring_enable);
    end
  end

  always @(posedge clk) begin
    if (take) begin
      lookup_lane   <= pick_lane;
      lookup_record <= pick_record;
    end
  end

  // RULE MEMORIES

  // Only a held record that lost its read uses its own address, so the
  // select is known from registers early in the cycle.
  wire [10:0] merge_address = (lookup_valid & !lookup_fresh) ? {lookup_record[15:13], lookup_record[7:0]} : {pick_record[15:13], pick_record[7:0]};
  wire        merge_read    = take | reread;
  wire [10:0] address       = ring_enable ? ring_address : merge_address;

  mpm_ram_rule u_rule_ram0 (
    .clk             (clk),
    .bist_mode       (bist_mode),
    .enable          (ring_enable ? !ring_slot : merge_read),
    .write           (ring_enable & ring_write & !ring_slot),
    .address         (address),
    .write_data      (ring_write_data),
    .read_data       (read_data0),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  mpm_ram_rule u_rule_ram1 (
    .clk             (clk),
    .bist_mode       (bist_mode),
    .enable          (ring_enable ? ring_slot : merge_read),
    .write           (ring_enable & ring_write & ring_slot),
    .address         (address),
    .write_data      (ring_write_data),
    .read_data       (read_data1),
    .bist_enable     (bist_enable),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // DATA CAPTURE

  // The read data goes straight into gated flops, with no logic ahead of
  // them, because the macros give it 240 ps into the cycle.
  mpm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (lookup_moves),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always @(posedge data_clk) begin
    data_lane   <= lookup_lane;
    data_record <= lookup_record;
    data_rule0  <= read_data0;
    data_rule1  <= read_data1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_sent0 <= 1'b0;
    end else if (lookup_moves) begin
      data_valid <= 1'b1;
      data_sent0 <= 1'b0;
    end else if (data_done) begin
      data_valid <= 1'b0;
      data_sent0 <= 1'b0;
    end else if (data_valid & !out_full) begin
      data_sent0 <= 1'b1;
    end
  end

  // MATCH RECORD

  wire        slot = !pending0;
  wire [37:0] rule = slot ? data_rule1[37:0] : data_rule0[37:0];

  assign out_valid = data_valid & (pending0 | pending1) & !out_full;
  assign out_data  = {data_lane, data_record[22:16], data_record[12:8], data_record[7:0], data_record[15:13], slot, rule};

  assign pick_take = take;
  assign idle      = !lookup_valid;
  assign empty     = !lookup_valid & !data_valid;

endmodule
