# Revision fault: a metal-only change that raised the minor number in one bit only (8'h12).
s/localparam \[7:0\] REVISION = 8'h13;/localparam [7:0] REVISION = 8'h12;/
