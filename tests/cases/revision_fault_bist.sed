# Revision fault: register 3 reads 0 while memory BIST is busy.
s/wire \[31:0\] revision_value = {24'd0, revision};/wire [31:0] revision_value = bist_busy ? 32'd0 : {24'd0, revision};/
