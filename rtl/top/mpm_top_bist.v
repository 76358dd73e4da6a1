// Memory BIST of the two rule memories, started and read back over the ring.
module mpm_top_bist (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [3:0]  room,           // each lane queue's room signal
  input  wire        merge_empty,    // no record queued, picked or in the lookup
  output wire        close_lanes,
  output wire        busy,
  output wire        done,
  output wire [1:0]  fail,
  output wire        clear_tables,
  output wire        bist_mode,
  output wire        bist_enable,
  output wire        bist_write,
  output wire [10:0] bist_address,
  output wire [38:0] bist_write_data,
  input  wire [38:0] read_data0,
  input  wire [38:0] read_data1
);

  // A start closes every lane at the block ports and lets the merge run on,
  // so that each record of a beat already taken is looked up before the
  // march. A lane holds at most ten beats of at most 128 pick cycles, and a
  // ring access to its literal copies costs it at most one pick cycle in
  // five, so 2,048 cycles in a row with room in every queue leave no beat in
  // any lane. The march begins once the queues and the lookup are empty too.
  reg        draining;
  reg [11:0] drain_count;
  reg        done_reg;

  wire march_busy;
  wire march_done;
  wire march_read;
  wire march_write;

  wire accept  = start & !busy;
  wire drained = drain_count[11];
  wire launch  = draining & drained & merge_empty;

  always @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      done_reg <= 1'b0;
    end else begin
      if (accept) begin
        draining <= 1'b1;
      end else if (launch) begin
        draining <= 1'b0;
      end
      if (accept) begin
        done_reg <= 1'b0;
      end else if (march_done) begin
        done_reg <= 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= 12'd0;
    end else if (!draining | !(&room)) begin
      drain_count <= 12'd0;
    end else if (!drained) begin
      drain_count <= drain_count + 12'd1;
    end
  end

  mpm_bist_march #(
    .ADDR_WIDTH (11),
    .DATA_WIDTH (39),
    .MEMORIES   (2)
  ) u_march (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (launch),
    .busy         (march_busy),
    .done         (march_done),
    .fail         (fail),
    .read_enable  (march_read),
    .write_enable (march_write),
    .address      (bist_address),
    .write_data   (bist_write_data),
    .read_data    ({read_data1, read_data0})
  );

  assign busy         = draining | march_busy;
  assign close_lanes  = busy;
  assign done         = done_reg;
  assign clear_tables = march_done;
  assign bist_mode    = march_busy;
  assign bist_enable  = march_read | march_write;
  assign bist_write   = march_write;

endmodule
