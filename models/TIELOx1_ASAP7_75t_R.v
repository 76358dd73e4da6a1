// Simulation model of the kit's tie-low cell, for the project's own runs.
module TIELOx1_ASAP7_75t_R (
  output wire L
);

  assign L = 1'b0;

endmodule
