// Holds lane 2 out of reset, so that its control outputs keep their unknown start.
module mpm_reset_x_fault;
  initial force mpm_reset_x_tb.dut.u_lane2.rst_n = 1'b1;
endmodule
