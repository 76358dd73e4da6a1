# The first scan flop in the netlist has its scan input tied low.
0,/\.SI([^)]*)/s//.SI(1'b0)/
