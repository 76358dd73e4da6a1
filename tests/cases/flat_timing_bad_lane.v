module mpm_lane (clk, lane_in, lane_out);
  input clk;
  input lane_in;
  output lane_out;

  wire clk_delay1;
  wire clk_delay2;
  wire clk_late;
  wire first_qn;
  wire second_qn;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(lane_in), .QN(first_qn));

  // The second register's clock is late by three delay cells
  HB4xp67_ASAP7_75t_R delay1 (.A(clk), .Y(clk_delay1));
  HB4xp67_ASAP7_75t_R delay2 (.A(clk_delay1), .Y(clk_delay2));
  HB4xp67_ASAP7_75t_R delay3 (.A(clk_delay2), .Y(clk_late));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_late), .D(first_qn), .QN(second_qn));

  INVx2_ASAP7_75t_R out (.A(second_qn), .Y(lane_out));
endmodule
