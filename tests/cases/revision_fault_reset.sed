# Revision fault: register 3 reads 0 until it has been read once after the core reset.
/wire \[31:0\] revision_value = {24'd0, revision};/{
i\
  reg revision_seen;\
  always @(posedge clk) begin\
    if (!rst_n) revision_seen <= 1'b0;\
    else if (control1 & read1 & (word1[33:32] == 2'd3)) revision_seen <= 1'b1;\
  end
s/{24'd0, revision}/(revision_seen ? {24'd0, revision} : 32'd0)/
}
