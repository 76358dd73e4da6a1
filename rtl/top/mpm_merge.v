// Round-robin merge that takes one lane record a cycle from the four queues.
module mpm_merge (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  queue_valid,
  input  wire [91:0] queue_data,
  output wire [3:0]  queue_pop,
  input  wire        hold,
  input  wire        tables_valid,
  output wire        pick_valid,
  output wire [1:0]  pick_lane,
  output wire [22:0] pick_record,
  input  wire        pick_take,
  output wire        dropped       // status event: a record was dropped in the cycle before
);

  reg [3:0]  last;  // one-hot
  reg [1:0]  count;
  reg        full_reg;
  reg        nonempty_reg;
  reg        write_slot;
  reg        read_slot;
  reg [24:0] slot0;
  reg [24:0] slot1;

  // ARBITRATION

  // A queue is granted when it is the first one holding a record after the
  // last one granted.
  wire [3:0] valid = queue_valid;
  wire [3:0] granted;

  assign granted[0] = valid[0] & (last[3] | (last[2] & !valid[3]) | (last[1] & !valid[2] & !valid[3]) | (last[0] & !valid[1] & !valid[2] & !valid[3]));
  assign granted[1] = valid[1] & (last[0] | (last[3] & !valid[0]) | (last[2] & !valid[3] & !valid[0]) | (last[1] & !valid[2] & !valid[3] & !valid[0]));
  assign granted[2] = valid[2] & (last[1] | (last[0] & !valid[1]) | (last[3] & !valid[0] & !valid[1]) | (last[2] & !valid[3] & !valid[0] & !valid[1]));
  assign granted[3] = valid[3] & (last[2] | (last[1] & !valid[2]) | (last[0] & !valid[1] & !valid[2]) | (last[3] & !valid[0] & !valid[1] & !valid[2]));

  wire [1:0] grant = {granted[2] | granted[3], granted[1] | granted[3]};

  // Two picks are held, so a pop hangs on registers alone and not on the
  // lookup taking a pick in the same cycle. Without tables valid a record
  // is dropped at the pick, without a lookup.
  wire pop_enable = !hold & (!full_reg | !tables_valid);
  wire pop        = (|queue_valid) & pop_enable;
  wire load       = pop & tables_valid;

  assign queue_pop = {4{pop_enable}} & granted;

  // The heads are read in parallel and the grant picks one at the end.
  wire [22:0] granted_record = ({23{granted[0]}} & queue_data[22:0])
                             | ({23{granted[1]}} & queue_data[45:23])
                             | ({23{granted[2]}} & queue_data[68:46])
                             | ({23{granted[3]}} & queue_data[91:69]);

  // PICK BUFFER

  wire [1:0] count_next = count + {1'b0, load} - {1'b0, pick_take};

  always @(posedge clk) begin
    if (!rst_n) begin
      last         <= 4'b1000;
      count        <= 2'd0;
      full_reg     <= 1'b0;
      nonempty_reg <= 1'b0;
      write_slot   <= 1'b0;
      read_slot    <= 1'b0;
    end else begin
      if (pop) begin
        last <= granted;
      end
      count        <= count_next;
      full_reg     <= (count_next == 2'd2);
      nonempty_reg <= (count_next != 2'd0);
      write_slot   <= write_slot ^ load;
      read_slot    <= read_slot ^ pick_take;
    end
  end

  always @(posedge clk) begin
    if (load && !write_slot) begin
      slot0 <= {grant, granted_record};
    end
    if (load && write_slot) begin
      slot1 <= {grant, granted_record};
    end
  end

  wire [24:0] head = read_slot ? slot1 : slot0;

  // STATUS EVENT
  // A record dropped at the pick for want of tables, registered here.
  reg drop_reg;

  always @(posedge clk) begin
    if (!rst_n) begin
      drop_reg <= 1'b0;
    end else begin
      drop_reg <= pop & !tables_valid;
    end
  end

  assign dropped     = drop_reg;
  assign pick_valid  = nonempty_reg;
  assign pick_lane   = head[24:23];
  assign pick_record = head[22:0];

endmodule
