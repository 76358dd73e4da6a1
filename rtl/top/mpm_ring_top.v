// Ring crossings between ring_clk and clk, with the bypass used while the core is in reset.
module mpm_ring_top (
  input  wire        ring_clk,
  input  wire        clk,
  input  wire        ring_reset_n,       // ring_rst_n on ring_clk
  input  wire        core_reset_ring_n,  // rst_n on ring_clk
  input  wire        core_reset_n,       // rst_n on clk
  input  wire        ring_reset_core_n,  // ring_rst_n on clk
  input  wire        ring_in_valid,
  input  wire [63:0] ring_in_data,
  output wire        ring_out_valid,
  output wire [63:0] ring_out_data,
  output wire        core_out_valid,
  output wire [63:0] core_out_data,
  input  wire        core_in_valid,
  input  wire [63:0] core_in_data,
  input  wire        scan_en
);

  // Each side of both FIFOs stops while either domain is in reset, so a
  // reset of one domain flushes both and no word is read twice. Every reset
  // here changes at an edge of the clock that takes it, the bypass select too.
  wire ring_side_reset_n = ring_reset_n & core_reset_ring_n;
  wire core_side_reset_n = core_reset_n & ring_reset_core_n;
  wire bypass            = !core_reset_ring_n;

  // RING INPUT

  reg        in_valid;
  reg [63:0] in_data;

  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // CROSSINGS

  wire        egress_valid;
  wire [63:0] egress_data;

  mpm_ring_fifo #(
    .ADDRESS_WIDTH (2),
    .WIDTH         (64)
  ) u_ingress (
    .write_clk     (ring_clk),
    .write_reset_n (ring_side_reset_n),
    .write_valid   (in_valid),
    .write_data    (in_data),
    .read_clk      (clk),
    .read_reset_n  (core_side_reset_n),
    .read_valid    (core_out_valid),
    .read_data     (core_out_data),
    .scan_en       (scan_en)
  );

  // The ring side drains one word a ring cycle and sees a write up to three
  // ring cycles late, so this side holds up to five words. Its core side
  // clears its pointer within four core cycles of a reset pin falling, and the
  // ring side can see that one edge before its own reset holds. The stale
  // word it may then read reaches the output register in the cycle that the
  // same reset clears it or turns it to the bypass.
  mpm_ring_fifo #(
    .ADDRESS_WIDTH (3),
    .WIDTH         (64)
  ) u_egress (
    .write_clk     (clk),
    .write_reset_n (core_side_reset_n),
    .write_valid   (core_in_valid),
    .write_data    (core_in_data),
    .read_clk      (ring_clk),
    .read_reset_n  (ring_side_reset_n),
    .read_valid    (egress_valid),
    .read_data     (egress_data),
    .scan_en       (scan_en)
  );

  // BYPASS
  // A word that passes round the core leaves as the five nodes would pass
  // it if none executed it. A write or read for one of them is marked by
  // bit 2 of its op instead, so that no node further on executes it.
  localparam [3:0] NODES = 4'd5;

  wire        in_taken     = in_data[63];
  wire [2:0]  in_op        = in_data[62:60];
  wire [3:0]  in_hop       = in_data[59:56];
  wire        in_addressed = !in_taken & ((in_op == 3'd1) | (in_op == 3'd2));
  wire        in_beyond    = (in_hop >= NODES);
  wire [3:0]  bypass_hop   = (in_addressed & in_beyond) ? in_hop - NODES : in_hop;
  wire        bypass_mark  = in_addressed & !in_beyond;
  wire [63:0] bypass_data  = {in_taken, in_op[2] | bypass_mark, in_op[1:0], bypass_hop, in_data[55:0]};

  // RING OUTPUT

  reg        out_valid;
  reg [63:0] out_data;

  always @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= bypass ? in_valid : egress_valid;
    end
  end

  always @(posedge ring_clk) begin
    out_data <= bypass ? bypass_data : egress_data;
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data  = out_data;

endmodule
