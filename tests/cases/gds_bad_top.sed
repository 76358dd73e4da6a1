# u_lane2 is turned from FN to N, and the first M8 strap, of VDD, is ten times as wide.
/^ *- u_lane2 mpm_lane /s/) FN ;/) N ;/
0,/NEW M8 [0-9]* + SHAPE STRIPE/s/NEW M8 \([0-9]*\) /NEW M8 \10 /
