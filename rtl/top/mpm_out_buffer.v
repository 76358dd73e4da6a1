// Two-entry buffer at the match pins, loaded under the live match_ready.
module mpm_out_buffer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire [63:0] in_data,
  output wire        in_ready,
  output wire        match_valid,
  output wire [63:0] match_data,
  input  wire        match_ready,
  output wire        held          // status event: the output was held in the cycle before
);

  reg        head_valid;
  reg [63:0] head_data;
  reg        spare_valid;
  reg [63:0] spare_data;

  // The head takes a new record in the very cycle its record leaves, and the
  // spare entry catches the record already on its way when it does not.
  wire head_load = !head_valid | match_ready;
  wire accept    = in_valid & !spare_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_load) begin
      head_valid  <= spare_valid | accept;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid | accept;
    end
  end

  always @(posedge clk) begin
    if (head_load) begin
      head_data <= spare_valid ? spare_data : in_data;
    end
  end

  always @(posedge clk) begin
    if (!spare_valid) begin
      spare_data <= in_data;
    end
  end

  // STATUS EVENT
  // The live match_ready arrives late in the cycle at this edge of the block,
  // so the held output is registered here, beside the buffer, and counted in
  // the top's ring node one cycle later.
  reg held_reg;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_reg <= 1'b0;
    end else begin
      held_reg <= head_valid & !match_ready;
    end
  end

  assign held        = held_reg;
  assign in_ready    = !spare_valid;
  assign match_valid = head_valid;
  assign match_data  = head_data;

endmodule
