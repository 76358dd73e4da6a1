# Revision fault: a write to register 3 replaces the revision until the next reset.
/wire \[31:0\] revision_value = {24'd0, revision};/{
i\
  reg       revision_written;\
  reg [7:0] revision_write;\
  always @(posedge clk) begin\
    if (!rst_n) revision_written <= 1'b0;\
    else if (control1 & !read1 & (word1[33:32] == 2'd3)) begin\
      revision_written <= 1'b1;\
      revision_write   <= word1[7:0];\
    end\
  end
s/{24'd0, revision}/{24'd0, revision_written ? revision_write : revision}/
}
