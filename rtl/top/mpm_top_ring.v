// The top's ring node, holding the rule table port and the top's control registers.
module mpm_top_ring (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_in_valid,
  input  wire [63:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [63:0] ring_out_data,
  output wire        tables_valid,
  output wire        bist_start,
  input  wire        bist_busy,
  input  wire        bist_mode,
  input  wire        bist_done,
  input  wire [1:0]  bist_fail,
  input  wire        bist_clear,
  input  wire [5:0]  status_events,  // registered at their sources: room low 0 to 3, output held, record dropped
  input  wire        top_drained,
  output wire        rule_enable,
  output wire        rule_write,
  output wire        rule_slot,
  output wire [10:0] rule_address,
  output wire [38:0] rule_write_data,
  input  wire [38:0] rule_read_data0,
  input  wire [38:0] rule_read_data1
);

  // DECODE

  wire        in_taken     = ring_in_data[63];
  wire [2:0]  in_op        = ring_in_data[62:60];
  wire [3:0]  in_hop       = ring_in_data[59:56];
  wire [3:0]  in_table     = ring_in_data[55:52];
  wire [17:0] in_upper     = ring_in_data[51:34];
  wire        in_addressed = ring_in_valid & !in_taken & ((in_op == 3'd1) | (in_op == 3'd2));
  wire        in_execute   = in_addressed & (in_hop == 4'd0);
  wire        in_rule      = in_execute & (in_table == 4'd4) & (in_upper[17:11] == 7'd0);
  wire        in_control   = in_execute & (in_table == 4'd3) & (in_upper == 18'd0);

  // STAGE 1

  reg        valid1;
  reg        addressed1;
  reg        execute1;
  reg        rule1;
  reg        rule_port1;
  reg        control1;
  reg [63:0] word1;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid1     <= 1'b0;
      addressed1 <= 1'b0;
      execute1   <= 1'b0;
      rule1      <= 1'b0;
      rule_port1 <= 1'b0;
      control1   <= 1'b0;
    end else begin
      valid1     <= ring_in_valid;
      addressed1 <= in_addressed;
      execute1   <= in_execute;
      rule1      <= in_rule;
      rule_port1 <= in_rule & (in_op[1] | ring_in_data[32]);
      control1   <= in_control;
    end
  end

  always @(posedge clk) begin
    word1 <= ring_in_data;
  end

  wire read1        = word1[61];
  wire word_select1 = word1[32];

  // RULE TABLE PORT

  // Word 0 of an entry waits here for word 1, which writes both. While the
  // march runs, a ring access to the table is taken and does nothing.
  reg [31:0] held_word;

  always @(posedge clk) begin
    if (rule1 && !read1 && !word_select1) begin
      held_word <= word1[31:0];
    end
  end

  assign rule_enable     = rule_port1 & !bist_mode;
  assign rule_write      = !read1;
  assign rule_slot       = word1[44];
  assign rule_address    = word1[43:33];
  assign rule_write_data = {word1[6:0], held_word};

  // CONTROL REGISTERS

  reg tables_valid_reg;

  wire write_tables = control1 & !read1 & (word1[33:32] == 2'd0);
  wire write_bist   = control1 & !read1 & (word1[33:32] == 2'd1);

  always @(posedge clk) begin
    if (!rst_n) begin
      tables_valid_reg <= 1'b0;
    end else if (bist_clear) begin
      tables_valid_reg <= 1'b0;
    end else if (write_tables) begin
      tables_valid_reg <= word1[0];
    end
  end

  assign bist_start   = write_bist & word1[0];
  assign tables_valid = tables_valid_reg;

  // STATUS REGISTER
  // Each sticky bit is set by its event register, which stands beside the
  // event's source, and cleared by a write of 1 to it. An event that arrives
  // in the cycle of the clearing write wins, so none is lost. Top drained is
  // live: it follows the term of the cycle before.
  reg [5:0] status_sticky;
  reg       drained_reg;

  wire write_status = control1 & !read1 & (word1[33:32] == 2'd2);

  always @(posedge clk) begin
    if (!rst_n) begin
      status_sticky <= 6'd0;
    end else begin
      status_sticky <= (status_sticky & ~({6{write_status}} & word1[5:0])) | status_events;
    end
  end

  always @(posedge clk) begin
    drained_reg <= top_drained;
  end

  // REVISION REGISTER
  // Each bit is the output of its own pair of tie cells, so a metal-only
  // change sets a new revision by moving the bit's joint to the other cell.
  localparam [7:0] REVISION = 8'h13;  // major 1, minor 3

  wire [7:0] revision;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : gen_revision
      mpm_revision_bit #(
        .VALUE (REVISION[i])
      ) u_revision (
        .value (revision[i])
      );
    end
  endgenerate

  wire [31:0] tables_value  = {31'd0, tables_valid_reg};
  wire [31:0] bist_value    = {22'd0, bist_fail, 5'd0, |bist_fail, bist_done, bist_busy};
  wire [31:0] status_value  = {23'd0, drained_reg, 2'b00, status_sticky};
  wire [31:0] revision_value = {24'd0, revision};
  wire [31:0] control_value = !control1 ? 32'd0 : (word1[33:32] == 2'd0) ? tables_value : (word1[33:32] == 2'd1) ? bist_value : (word1[33:32] == 2'd2) ? status_value : revision_value;

  // STAGE 2

  reg        valid2;
  reg        rule_read2;
  reg        slot2;
  reg        word_select2;
  reg [63:0] word2;

  wire        taken1 = word1[63] | execute1;
  wire [3:0]  hop1   = word1[59:56] - {3'b000, addressed1 & !execute1};
  wire [31:0] data1  = (execute1 & read1) ? control_value : word1[31:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      valid2     <= 1'b0;
      rule_read2 <= 1'b0;
    end else begin
      valid2     <= valid1;
      rule_read2 <= rule_enable & read1;
    end
  end

  always @(posedge clk) begin
    slot2        <= rule_slot;
    word_select2 <= word_select1;
    word2        <= {taken1, word1[62:60], hop1, word1[55:32], data1};
  end

  // STAGE 3

  // The rule read data passes one select on its way into the output
  // register. The macros give it 240 ps into the cycle, which leaves room.
  reg        valid3;
  reg [63:0] word3;

  wire [38:0] rule_entry = slot2 ? rule_read_data1 : rule_read_data0;
  wire [31:0] rule_value = word_select2 ? {25'd0, rule_entry[38:32]} : rule_entry[31:0];

  always @(posedge clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always @(posedge clk) begin
    word3 <= {word2[63:32], rule_read2 ? rule_value : word2[31:0]};
  end

  assign ring_out_valid = valid3;
  assign ring_out_data  = word3;

endmodule
