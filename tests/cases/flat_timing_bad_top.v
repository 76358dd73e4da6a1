module mpm (clk, data_in, data_out, spine_in, spine_out);
  input clk;
  input [3:0] data_in;
  output [3:0] data_out;
  input spine_in;
  output spine_out;

  wire spine_qn;

  mpm_lane u_lane0 (.clk(clk), .lane_in(data_in[0]), .lane_out(data_out[0]));
  mpm_lane u_lane1 (.clk(clk), .lane_in(data_in[1]), .lane_out(data_out[1]));
  mpm_lane u_lane2 (.clk(clk), .lane_in(data_in[2]), .lane_out(data_out[2]));
  mpm_lane u_lane3 (.clk(clk), .lane_in(data_in[3]), .lane_out(data_out[3]));

  DFFHQNx1_ASAP7_75t_R spine (.CLK(clk), .D(spine_in), .QN(spine_qn));
  INVx2_ASAP7_75t_R spine_out_driver (.A(spine_qn), .Y(spine_out));
endmodule
