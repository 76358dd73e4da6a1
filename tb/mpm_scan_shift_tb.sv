// Scan shift through every chain of a netlist, checking each chain's length and polarity.
`timescale 1ns/1ps

module mpm_scan_shift_tb;
  parameter bit BLOCK = 0;   // 1: the block mpm, 0: the lane partition alone
  parameter int CHAINS = 48;

  localparam real PERIOD_NS = 10.0;
  localparam int CHECKED_BITS = 128;
  localparam int MAX_CYCLES = 1024;

  // PORTS
  logic clk;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  generate
    if (BLOCK) begin : block
      wire [3:0] lane_ready;
      wire match_valid;
      wire [63:0] match_data;
      wire ring_out_valid;
      wire [63:0] ring_out_data;

      // Both clocks take the shift clock, and the resets stay released.
      mpm dut (
        .clk            (clk),
        .ring_clk       (clk),
        .rst_n          (1'b1),
        .ring_rst_n     (1'b1),
        .lane_valid     (4'b0),
        .lane_ready     (lane_ready),
        .lane_data      (1024'b0),
        .lane_side      (64'b0),
        .match_valid    (match_valid),
        .match_ready    (1'b0),
        .match_data     (match_data),
        .ring_in_valid  (1'b0),
        .ring_in_data   (64'b0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
      );
    end else begin : lane
      wire lane_ready;
      wire [3:0] match_valid;
      wire [91:0] match_data;
      wire ring_out_valid;
      wire [63:0] ring_out_data;

      mpm_lane dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .lane_valid     (1'b0),
        .lane_ready     (lane_ready),
        .lane_data      (256'b0),
        .lane_side      (16'b0),
        .match_valid    (match_valid),
        .match_data     (match_data),
        .match_ready    (1'b0),
        .ring_in_valid  (1'b0),
        .ring_in_data   (64'b0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .test_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
      );
    end
  endgenerate

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // CHAIN TABLE
  int length [CHAINS];
  bit inverted [CHAINS];
  bit listed [CHAINS];
  int longest;
  int flops;

  task automatic read_table(input string path);
    int file;
    int index;
    int chain_length;
    int chain_inverted;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $error("SCAN FAIL: cannot open the chain table %s", path);
      $finish;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d", index, chain_length, chain_inverted) != 3 || index < 0 || index >= CHAINS
          || listed[index]) begin
        $error("SCAN FAIL: chain table line not understood: %s", line);
        $finish;
      end
      listed[index] = 1'b1;
      length[index] = chain_length;
      inverted[index] = chain_inverted[0];
    end
    $fclose(file);

    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $error("SCAN FAIL: chain %0d is not in the table", chain);
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
      flops += length[chain];
    end
  endtask

  // SHIFT
  // scan_out is sampled just before the next bit goes in, so a chain of L flops returns bit t at sample t + L.
  logic [CHAINS-1:0] shifted_in [MAX_CYCLES];
  logic [CHAINS-1:0] shifted_out [MAX_CYCLES];
  int cycles;

  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(PERIOD_NS / 5.0);
      shifted_out[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
      end
      shifted_in[cycle] = scan_in;
    end
  endtask

  // CHECK
  // A failing chain is searched for any chain and delay whose input its output does give, to help the diagnosis.
  function automatic bit returns(input int chain, input int source, input int delay, input bit flip);
    for (int cycle = delay; cycle < cycles; cycle++) begin
      if (shifted_out[cycle][chain] !== (shifted_in[cycle - delay][source] ^ flip)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string diagnosis(input int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 0; delay <= cycles - CHECKED_BITS; delay++) begin
        for (int flip = 0; flip < 2; flip++) begin
          if (returns(chain, source, delay, flip[0])) begin
            return $sformatf("it gives scan_in[%0d] back after %0d cycles%s", source, delay, flip ? ", inverted" : "");
          end
        end
      end
    end
    return "it gives no scan input back";
  endfunction

  int failed;

  function automatic void check_chain(input int chain);
    int wrong;
    int first_wrong;

    wrong = 0;
    first_wrong = -1;
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      if (shifted_out[cycle][chain] !== (shifted_in[cycle - length[chain]][chain] ^ inverted[chain])) begin
        wrong++;
        if (first_wrong < 0) first_wrong = cycle;
      end
    end
    if (wrong == 0) begin
      $display("chain %0d: %0d flops%s, pass", chain, length[chain], inverted[chain] ? ", inverted" : "");
      return;
    end
    failed++;
    $display("chain %0d: %0d flops%s, %0d of %0d bits wrong from cycle %0d; %s", chain, length[chain],
             inverted[chain] ? ", inverted" : "", wrong, cycles - length[chain], first_wrong,
             failed <= 8 ? diagnosis(chain) : "not searched");
  endfunction

  // RUN
  initial begin
    string table_path;
    int seed;

    scan_in = '0;
    if (!$value$plusargs("chains=%s", table_path)) begin
      $error("SCAN FAIL: no chain table given (+chains=FILE)");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    read_table(table_path);

    cycles = longest + CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $error("SCAN FAIL: the longest chain holds %0d flops, more than this bench shifts", longest);
      $finish;
    end
    shift();

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    $display("FIGURE chains %0d flops %0d longest %0d shift_cycles %0d period_ns %0.1f", CHAINS, flops, longest,
             cycles, PERIOD_NS);
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
