// Spine registers between one lane's block ports and its partition.
module mpm_lane_port (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         close,        // memory test keeps the lane closed
  input  wire         port_valid,
  output wire         port_ready,
  input  wire [255:0] port_data,
  input  wire [15:0]  port_side,
  output wire         lane_rst_n,
  output wire         lane_valid,
  input  wire         lane_ready,
  output wire [255:0] lane_data,
  output wire [15:0]  lane_side
);

  reg         reset_copy;
  reg         ready_reg;
  reg         valid_reg;
  reg [255:0] data_reg;
  reg [15:0]  side_reg;

  // one copy of the reset for each partition
  always @(posedge clk) begin
    reset_copy <= rst_n;
  end

  // The partition takes every beat passed on, including those that were
  // accepted here after its own ready fell.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
      valid_reg <= 1'b0;
    end else begin
      ready_reg <= lane_ready & !close;
      valid_reg <= port_valid & ready_reg;
    end
  end

  always @(posedge clk) begin
    data_reg <= port_data;
    side_reg <= port_side;
  end

  assign port_ready = ready_reg;
  assign lane_rst_n = reset_copy;
  assign lane_valid = valid_reg;
  assign lane_data  = data_reg;
  assign lane_side  = side_reg;

endmodule
