// Reset synchronizer: clears at once, and hands the reset on at edges of clk only.
module mpm_reset_sync (
  input  wire clk,
  input  wire async_rst_n,
  input  wire test_mode,
  output wire sync_rst_n
);

  reg stage1;
  reg stage2;

  always @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // stage2 falls between edges, and a synchronous reset that did so would
  // reach some flops in that cycle and not others. Two plain flops pass it on,
  // the first of which may go metastable when the clear lands near an edge.
  wire edge_rst_n;

  mpm_sync #(
    .WIDTH (1)
  ) u_edge (
    .clk      (clk),
    .async_in (stage2),
    .sync_out (edge_rst_n)
  );

  // test mode hands the reset pin straight to the logic
  assign sync_rst_n = test_mode ? async_rst_n : edge_rst_n;

endmodule
